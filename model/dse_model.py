# Cornerstone-DSE reference model

from dataclasses import dataclass, field

PAGE_BYTES = 4096
BEAT_BYTES = 32
BEATS_PER_PAGE = PAGE_BYTES // BEAT_BYTES
ROW_BYTES = 64
ROWS_PER_PAGE = PAGE_BYTES // ROW_BYTES
DIES = 16
DATA_PAGES = DIES - 1
NUM_PREDICATES = 8
STRIPE_ENTRIES = 4
OVERLAP_PAGES = 6
SEQ_MOD = 1 << 16

OP_EQ, OP_NE, OP_LT, OP_LE, OP_GT, OP_GE, OP_TRUE, OP_FALSE = range(8)


class ContractError(Exception):
    """Traffic or host action outside the back end ordering contract."""


# CRC-32C

CRC_POLY = 0x82F63B78


def _crc_table():
    table = []
    for index in range(256):
        value = index
        for _ in range(8):
            value = (value >> 1) ^ CRC_POLY if value & 1 else value >> 1
        table.append(value)
    return table


CRC_TABLE = _crc_table()


def crc32c(data, crc=0):
    value = crc ^ 0xFFFFFFFF
    for byte in data:
        value = CRC_TABLE[(value ^ byte) & 0xFF] ^ (value >> 8)
    return value ^ 0xFFFFFFFF


# Pages, beats and tags

def xor_pages(pages):
    total = 0
    for page in pages:
        total ^= int.from_bytes(page, "little")
    return total.to_bytes(PAGE_BYTES, "little")


def page_to_beats(page):
    return [int.from_bytes(page[BEAT_BYTES * b:BEAT_BYTES * (b + 1)], "little")
            for b in range(BEATS_PER_PAGE)]


def beats_to_page(beats):
    return b"".join(beat.to_bytes(BEAT_BYTES, "little") for beat in beats)


def parity_die(stripe):
    return stripe % DIES


def data_index(stripe, die):
    parity = parity_die(stripe)
    if die == parity:
        raise ValueError(f"die {die} holds the parity page of stripe {stripe}")
    return die if die < parity else die - 1


def die_of_index(stripe, index):
    return index if index < parity_die(stripe) else index + 1


@dataclass(frozen=True)
class Tags:
    sequence: int
    stripe: int
    die: int
    crc: int

    def pack(self):
        return (self.sequence | self.stripe << 16 | self.die << 32
                | self.crc << 36)

    @classmethod
    def unpack(cls, tuser):
        return cls(tuser & 0xFFFF, tuser >> 16 & 0xFFFF, tuser >> 32 & 0xF,
                   tuser >> 36 & 0xFFFFFFFF)


def make_stripe(stripe, base, data_pages):
    """Return the 16 (tags, page) pairs of a stripe, parity page included."""
    if len(data_pages) != DATA_PAGES:
        raise ValueError("a stripe has 15 data pages")
    pages = {}
    for index, page in enumerate(data_pages):
        die = die_of_index(stripe, index)
        pages[die] = (Tags((base + index) % SEQ_MOD, stripe, die, crc32c(page)), page)
    parity = xor_pages(data_pages)
    # The parity page's sequence field is not used; it carries the base.
    pages[parity_die(stripe)] = (Tags(base, stripe, parity_die(stripe), crc32c(parity)), parity)
    return [pages[die] for die in range(DIES)]


# Settings and filter

@dataclass(frozen=True)
class Predicate:
    column: int = 0
    operator: int = OP_EQ
    mask: int = 0
    value: int = 0


@dataclass(frozen=True)
class Settings:
    predicates: tuple = tuple(Predicate() for _ in range(NUM_PREDICATES))
    truth: int = 0
    failed_map: int = 0

    @property
    def failed_die(self):
        return self.failed_map.bit_length() - 1 if self.failed_map else None


def compare(operator, value, constant):
    if operator == OP_EQ:
        return value == constant
    if operator == OP_NE:
        return value != constant
    if operator == OP_LT:
        return value < constant
    if operator == OP_LE:
        return value <= constant
    if operator == OP_GT:
        return value > constant
    if operator == OP_GE:
        return value >= constant
    return operator == OP_TRUE


def row_column(row, column):
    return int.from_bytes(row[4 * column:4 * column + 4], "little")


def row_matches(row, settings):
    index = 0
    for number, predicate in enumerate(settings.predicates):
        value = row_column(row, predicate.column) & predicate.mask
        if compare(predicate.operator, value, predicate.value):
            index |= 1 << number
    return bool(settings.truth >> index & 1)


# Result stream

@dataclass(frozen=True)
class ResultBeat:
    data: int
    sequence: int
    row: int = 0
    half: int = 0
    status: int = 0
    last: int = 0

    @property
    def user(self):
        return self.sequence | self.row << 16 | self.half << 22 | self.status << 23


# Engine

@dataclass
class _Check:
    expected: int
    computed: int
    rebuilt: bool

    @property
    def failed(self):
        return self.expected != self.computed


@dataclass
class _Slot:
    page: bytes
    settings: Settings
    check: _Check = None


@dataclass
class _Stripe:
    failed: int
    settings: Settings
    base: int = None
    count: int = 0
    accumulator: int = 0
    stored_crcs: int = 0


@dataclass
class _Incoming:
    tags: Tags
    beats: list = field(default_factory=list)


class Engine:
    """dse_top seen at its ports, without timing.

    Pages enter beat by beat through ingest(), settings through the working
    registers and commit(), and result beats collect in results.
    """

    def __init__(self):
        self.working = Settings()
        self.held = None
        self.in_force = Settings()
        self.generation = 0
        self.commit_busy = False
        self.stripes = {}
        self.slots = {}
        self.head = None
        self.first_stripe = None
        self.incoming = None
        self.decision = None
        self.results = []
        self.counters = dict(pages_accepted=0, pages_dropped=0, pages_rebuilt=0,
                             crc_errors=0, rows_matched=0)
        self.first_crc_error = None
        self.ahead = {}

    # Registers

    def set_predicate(self, number, column, operator, mask, value):
        predicates = list(self.working.predicates)
        predicates[number] = Predicate(column, operator, mask, value)
        self.working = Settings(tuple(predicates), self.working.truth, self.working.failed_map)

    def set_truth(self, truth):
        self.working = Settings(self.working.predicates, truth, self.working.failed_map)

    def set_failed_map(self, mask):
        """Write FAILED_DIE_MAP; a mask with two or more bits is refused."""
        if bin(mask & 0xFFFF).count("1") > 1:
            return False
        self.working = Settings(self.working.predicates, self.working.truth, mask & 0xFFFF)
        return True

    def commit(self, abort=False):
        """Write CONTROL.COMMIT; returns False when refused.

        A commit with ABORT replaces a load that still waits.
        """
        if self.commit_busy and not abort:
            return False
        self.held = self.working
        if abort:
            self.stripes.clear()
        self.commit_busy = True
        self._try_load()
        return True

    def _try_load(self):
        if not self.commit_busy:
            return
        if self.held.failed_map != self.in_force.failed_map and self.stripes:
            return
        self.in_force = self.held
        self.generation ^= 1
        self.commit_busy = False

    # Ingest

    def ingest(self, data, tuser, last):
        tags = Tags.unpack(tuser)
        if self.incoming is None:
            self.incoming = _Incoming(tags)
            self.decision = self._classify(tags)
        elif tags != self.incoming.tags:
            raise ContractError("tuser changed inside a page")
        self.incoming.beats.append(data)
        count = len(self.incoming.beats)
        if bool(last) != (count == BEATS_PER_PAGE):
            raise ContractError(f"tlast on beat {count - 1}")
        if last:
            page = beats_to_page(self.incoming.beats)
            self.incoming = None
            self._finish(tags, page, self.decision)
            self.decision = None

    def ingest_page(self, tags, page):
        for number, beat in enumerate(page_to_beats(page)):
            self.ingest(beat, tags.pack(), number == BEATS_PER_PAGE - 1)

    def _check_contract(self, stripe):
        if self.first_stripe is None:
            self.first_stripe = stripe
        for older in self.stripes:
            distance = (stripe - older) % SEQ_MOD
            if 2 <= distance < SEQ_MOD // 2:
                raise ContractError(f"page of stripe {stripe} before stripe {older} is complete")
            if distance == 1:
                self.ahead[stripe] = self.ahead.get(stripe, 0) + 1
                if self.ahead[stripe] > OVERLAP_PAGES:
                    raise ContractError(f"more than {OVERLAP_PAGES} pages of stripe {stripe} "
                                        f"before stripe {older} is complete")

    def _base_of(self, stripe, tags):
        if tags.die != parity_die(stripe):
            return (tags.sequence - data_index(stripe, tags.die)) % SEQ_MOD
        return None

    # A resent page that is held in a slot or already sent feeds only the
    # rebuild partition. A page behind the head is never held by the window.
    def _seen(self, sequence):
        if sequence in self.slots:
            return True
        if self.head is None:
            return False
        behind = (self.head - sequence) % SEQ_MOD
        return 0 < behind < SEQ_MOD // 2

    def _classify(self, tags):
        """Decide at a page's first beat, as the tracker does."""
        self._check_contract(tags.stripe)
        self.counters["pages_accepted"] += 1
        entry = self.stripes.get(tags.stripe)
        if entry is None:
            failed = self.in_force.failed_die
        else:
            failed = entry.failed
        parity = parity_die(tags.stripe)
        degraded = failed is not None and failed != parity
        if tags.die == failed or (tags.die == parity and not degraded):
            self.counters["pages_dropped"] += 1
            return None

        if entry is None:
            if self.commit_busy and self.held.failed_map != self.in_force.failed_map:
                raise ContractError("page opens a stripe while a map commit waits for open stripes")
            if len(self.stripes) == STRIPE_ENTRIES:
                raise ContractError("page opens a fifth stripe")
            entry = _Stripe(failed, self.in_force)
            self.stripes[tags.stripe] = entry

        base = self._base_of(tags.stripe, tags)
        if base is not None:
            entry.base = base
            if self.head is None and tags.stripe == self.first_stripe:
                self.head = base
            elif self.head is None:
                self.head = (base - DATA_PAGES * ((tags.stripe - self.first_stripe) % SEQ_MOD)) % SEQ_MOD

        data = tags.die != parity
        slotted = data and not self._seen(tags.sequence)
        if slotted:
            self.slots[tags.sequence] = None
        return dict(entry=entry, degraded=degraded, slotted=slotted, settings=entry.settings)

    def _finish(self, tags, page, decision):
        if decision is None:
            return
        entry = decision["entry"]
        check = None

        # Check and accumulate a survivor
        if decision["degraded"]:
            check = _Check(tags.crc, crc32c(page), False)
            if check.failed:
                self._count_crc_error(tags.sequence)
            entry.accumulator ^= int.from_bytes(page, "little")
            entry.stored_crcs ^= tags.crc

        if decision["slotted"]:
            self.slots[tags.sequence] = _Slot(page, decision["settings"], check)

        # Complete the stripe
        entry.count += 1
        if entry.count == DATA_PAGES:
            del self.stripes[tags.stripe]
            self.ahead.pop((tags.stripe + 1) % SEQ_MOD, None)
            if decision["degraded"]:
                self._rebuild(tags.stripe, entry)
            self._try_load()
        self._drain()

    def _rebuild(self, stripe, entry):
        sequence = (entry.base + data_index(stripe, entry.failed)) % SEQ_MOD

        # Drop the rebuilt copy when the die failed after its page arrived
        if self._seen(sequence):
            return
        page = entry.accumulator.to_bytes(PAGE_BYTES, "little")
        check = _Check(entry.stored_crcs, crc32c(page), True)
        self.counters["pages_rebuilt"] += 1
        if check.failed:
            self._count_crc_error(sequence)
        self.slots[sequence] = _Slot(page, entry.settings, check)

    def _count_crc_error(self, sequence):
        self.counters["crc_errors"] += 1
        if self.first_crc_error is None:
            self.first_crc_error = sequence

    # Merge

    def _drain(self):
        while self.head is not None and self.slots.get(self.head) is not None:
            slot = self.slots.pop(self.head)
            self._emit(self.head, slot)
            self.head = (self.head + 1) % SEQ_MOD

    def _emit(self, sequence, slot):
        beats = []
        for row in range(ROWS_PER_PAGE):
            data = slot.page[ROW_BYTES * row:ROW_BYTES * (row + 1)]
            if row_matches(data, slot.settings):
                self.counters["rows_matched"] += 1
                for half in range(2):
                    word = int.from_bytes(data[BEAT_BYTES * half:BEAT_BYTES * (half + 1)], "little")
                    beats.append(ResultBeat(word, sequence, row, half))
        if slot.check is not None and slot.check.failed:
            word = slot.check.expected | slot.check.computed << 32 | int(slot.check.rebuilt) << 64
            beats.append(ResultBeat(word, sequence, status=1))
        if beats:
            closing = beats[-1]
            beats[-1] = ResultBeat(closing.data, closing.sequence, closing.row,
                                   closing.half, closing.status, 1)
        self.results.extend(beats)

    # Status

    @property
    def status(self):
        return int(self.commit_busy) | 1 << 1 | self.generation << 2

    @property
    def pending_pages(self):
        return sorted(self.slots)


# Result port

RESULT_ENTRIES = 2
COUNTER_LAG_EDGES = 3


@dataclass(frozen=True)
class PortCycle:
    valid: bool
    beat: object
    ready: bool


def result_port(beats, ready, arrival=None):
    """Play result beats through the two-entry result stage.

    ready[c] is result_tready in cycle c, sampled at edge c that ends it.
    arrival[i] is the first edge at which beat i can enter the stage, 0 for
    every beat by default. Returns the port in each cycle and the taken
    beats as (edge, index) pairs.
    """
    if arrival is None:
        arrival = [0] * len(beats)
    entries = []
    following = 0
    cycles = []
    taken = []
    for edge, level in enumerate(ready):
        offered = entries[0] if entries else None
        cycles.append(PortCycle(offered is not None,
                                None if offered is None else beats[offered], bool(level)))

        # An entry emptied at this edge takes a beat from the next edge on
        free = len(entries) < RESULT_ENTRIES
        if offered is not None and level:
            taken.append((edge, entries.pop(0)))
        if free and following < len(beats) and arrival[following] <= edge:
            entries.append(following)
            following += 1
    return cycles, taken


def counted_at(beats, taken, edge):
    """ROWS_MATCHED and FIRST_CRC_ERROR as they stand just after an edge."""
    rows = 0
    first_error = None
    for taken_edge, index in taken:
        if taken_edge + COUNTER_LAG_EDGES > edge:
            break
        beat = beats[index]
        if beat.status and first_error is None:
            first_error = beat.sequence
        elif not beat.status and beat.half:
            rows += 1
    return rows, first_error
