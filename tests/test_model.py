# Reference model tests

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import dse_model as m  # noqa: E402

MATCH_ALL = (1 << (1 << m.NUM_PREDICATES)) - 1


def random_page(rng):
    return rng.randbytes(m.PAGE_BYTES)


def random_stripe(rng, stripe, base):
    return m.make_stripe(stripe, base, [random_page(rng) for _ in range(m.DATA_PAGES)])


def engine_with(truth=MATCH_ALL, failed_map=0):
    engine = m.Engine()
    engine.set_truth(truth)
    assert engine.set_failed_map(failed_map)
    assert engine.commit()
    assert not engine.commit_busy
    return engine


def pages_out(engine):
    """Group result beats into {sequence: [beats]} and check tlast placement."""
    pages = {}
    order = []
    for beat in engine.results:
        if beat.sequence not in pages:
            pages[beat.sequence] = []
            order.append(beat.sequence)
        pages[beat.sequence].append(beat)
    for beats in pages.values():
        assert [b.last for b in beats] == [0] * (len(beats) - 1) + [1]
    return pages, order


def rows_of(beats):
    data = b""
    for beat in beats:
        if not beat.status:
            data += beat.data.to_bytes(m.BEAT_BYTES, "little")
    return data


def send(engine, pages):
    for tags, page in pages:
        engine.ingest_page(tags, page)


# CRC-32C

def test_crc_check_value():
    assert m.crc32c(b"123456789") == 0xE3069283
    assert m.crc32c(b"") == 0
    assert m.crc32c(b"6789", m.crc32c(b"12345")) == 0xE3069283


def test_crc_is_affine_over_odd_counts():
    rng = random.Random(1)
    pages = [random_page(rng) for _ in range(m.DATA_PAGES)]
    combined = 0
    for page in pages:
        combined ^= m.crc32c(page)
    assert m.crc32c(m.xor_pages(pages)) == combined

    # An even count leaves the CRC of a zero page as the constant term
    pair = pages[:2]
    zero = bytes(m.PAGE_BYTES)
    assert m.crc32c(m.xor_pages(pair)) == m.crc32c(pair[0]) ^ m.crc32c(pair[1]) ^ m.crc32c(zero)


def test_parity_page_rebuilds_any_data_page():
    rng = random.Random(2)
    stripe = random_stripe(rng, 7, 0)
    for missing in range(m.DIES):
        rest = [page for die, (_, page) in enumerate(stripe) if die != missing]
        assert m.xor_pages(rest) == stripe[missing][1]


# Filter

@pytest.mark.parametrize("operator, below, equal, above", [
    (m.OP_EQ, False, True, False),
    (m.OP_NE, True, False, True),
    (m.OP_LT, True, False, False),
    (m.OP_LE, True, True, False),
    (m.OP_GT, False, False, True),
    (m.OP_GE, False, True, True),
    (m.OP_TRUE, True, True, True),
    (m.OP_FALSE, False, False, False),
])
def test_filter_operator(operator, below, equal, above):
    constant = 0x80000000
    predicates = [m.Predicate(3, operator, 0xFFFFFFFF, constant)] + [m.Predicate()] * 7
    # Truth table: match when predicate 0 is true, whatever the others say
    truth = sum(1 << index for index in range(256) if index & 1)
    settings = m.Settings(tuple(predicates), truth)
    for value, expected in ((constant - 1, below), (constant, equal), (constant + 1, above)):
        row = bytearray(m.ROW_BYTES)
        row[12:16] = value.to_bytes(4, "little")
        assert m.row_matches(bytes(row), settings) == expected, hex(value)


def test_filter_mask_column_and_truth_table():
    predicates = [m.Predicate(0, m.OP_EQ, 0x0000FF00, 0x00001200),
                  m.Predicate(15, m.OP_GT, 0xFFFFFFFF, 10)] + [m.Predicate(0, m.OP_FALSE)] * 6
    both = 1 << 0b11
    settings = m.Settings(tuple(predicates), both)
    row = bytearray(m.ROW_BYTES)
    row[0:4] = (0xAB12CD).to_bytes(4, "little")
    row[60:64] = (11).to_bytes(4, "little")
    assert m.row_matches(bytes(row), settings)
    row[60:64] = (10).to_bytes(4, "little")
    assert not m.row_matches(bytes(row), settings)
    row[60:64] = (11).to_bytes(4, "little")
    row[1] = 0x13
    assert not m.row_matches(bytes(row), settings)


def test_reset_settings_match_nothing():
    engine = m.Engine()
    engine.commit()
    rng = random.Random(3)
    send(engine, random_stripe(rng, 1, 0))
    assert engine.results == []
    assert engine.counters["pages_dropped"] == 1


# Ordering

def test_pages_leave_in_sequence_order_with_overlap():
    rng = random.Random(4)
    engine = engine_with()
    stripes = [random_stripe(rng, 20 + n, 15 * n) for n in range(4)]
    arrival = []
    held_back = []
    for number, stripe in enumerate(stripes):
        pages = stripe[:]
        rng.shuffle(pages)
        # Send up to six pages of this stripe before the last page of the previous one
        arrival.extend(pages[:6])
        arrival.extend(held_back)
        held_back = pages[6:]
        if number == 0:
            arrival.extend(held_back[:-1])
            held_back = held_back[-1:]
    arrival.extend(held_back)
    send(engine, arrival)

    pages, order = pages_out(engine)
    assert order == list(range(60))
    for number, stripe in enumerate(stripes):
        for tags, page in stripe:
            if tags.die != m.parity_die(tags.stripe):
                assert rows_of(pages[tags.sequence]) == page
    assert engine.counters["pages_dropped"] == 4
    assert engine.counters["rows_matched"] == 60 * m.ROWS_PER_PAGE
    assert engine.pending_pages == []


def test_result_beats_carry_rows_and_halves():
    rng = random.Random(5)
    # Match rows whose column 0 is even
    engine = m.Engine()
    engine.set_predicate(0, 0, m.OP_EQ, 1, 0)
    engine.set_truth(sum(1 << index for index in range(256) if index & 1))
    engine.commit()
    stripe = random_stripe(rng, 0, 40)
    send(engine, stripe)
    pages, order = pages_out(engine)
    tags, page = stripe[1]
    expected_rows = [row for row in range(m.ROWS_PER_PAGE) if page[64 * row] % 2 == 0]
    beats = pages[tags.sequence]
    assert [(b.row, b.half) for b in beats] == [(row, half) for row in expected_rows for half in (0, 1)]
    assert beats[0].user == tags.sequence | expected_rows[0] << 16


def test_sequence_numbers_wrap():
    rng = random.Random(6)
    engine = engine_with(failed_map=1 << 0)
    stripes = [random_stripe(rng, 65535, 65530), random_stripe(rng, 0, (65530 + 15) % m.SEQ_MOD)]
    send(engine, stripes[0] + stripes[1])
    _, order = pages_out(engine)
    assert order == [(65530 + n) % m.SEQ_MOD for n in range(30)]


# Rebuild

def test_degraded_stripe_is_rebuilt():
    rng = random.Random(7)
    failed = 5
    engine = engine_with(failed_map=1 << failed)
    stripe = random_stripe(rng, 3, 100)
    survivors = [pair for die, pair in enumerate(stripe) if die != failed]
    rng.shuffle(survivors)
    send(engine, survivors)

    pages, order = pages_out(engine)
    assert order == list(range(100, 115))
    missing_tags, missing_page = stripe[failed]
    assert rows_of(pages[missing_tags.sequence]) == missing_page
    assert engine.counters["pages_rebuilt"] == 1
    assert engine.counters["crc_errors"] == 0
    assert engine.counters["pages_dropped"] == 0


def test_failed_die_page_is_dropped():
    rng = random.Random(8)
    failed = 0
    engine = engine_with(failed_map=1 << failed)
    stripe = random_stripe(rng, 2, 0)
    send(engine, stripe)
    pages, order = pages_out(engine)
    assert order == list(range(15))
    assert rows_of(pages[0]) == stripe[0][1]
    assert engine.counters["pages_dropped"] == 1
    assert engine.counters["pages_accepted"] == 16


def test_corrupted_survivor_gives_status_beats():
    rng = random.Random(9)
    failed = 9
    engine = engine_with(truth=0, failed_map=1 << failed)
    stripe = random_stripe(rng, 4, 200)
    tags, page = stripe[2]
    corrupt = bytearray(page)
    corrupt[1000] ^= 0x40
    stripe[2] = (tags, bytes(corrupt))
    send(engine, [pair for die, pair in enumerate(stripe) if die != failed])

    pages, order = pages_out(engine)
    missing = stripe[failed][0].sequence
    assert order == sorted([tags.sequence, missing])
    survivor_status = pages[tags.sequence][-1]
    assert survivor_status.status == 1 and survivor_status.row == 0 and survivor_status.half == 0
    assert survivor_status.data & 0xFFFFFFFF == tags.crc
    assert survivor_status.data >> 32 & 0xFFFFFFFF == m.crc32c(bytes(corrupt))
    assert survivor_status.data >> 64 == 0
    rebuilt_status = pages[missing][-1]
    assert rebuilt_status.data >> 64 == 1
    assert rebuilt_status.data & 0xFFFFFFFF == stripe[failed][0].crc
    assert engine.counters["crc_errors"] == 2
    assert engine.first_crc_error == tags.sequence


def test_healthy_pages_are_not_checked():
    rng = random.Random(10)
    engine = engine_with(truth=0)
    stripe = random_stripe(rng, 4, 0)
    tags, page = stripe[7]
    stripe[7] = (tags, bytes(m.PAGE_BYTES))
    send(engine, stripe)
    assert engine.results == []
    assert engine.counters["crc_errors"] == 0


# Commits and generations

def test_commit_mid_stripe_keeps_the_stamped_generation():
    rng = random.Random(11)
    engine = engine_with(failed_map=1 << 6)
    first = random_stripe(rng, 8, 0)
    second = random_stripe(rng, 9, 15)
    third = random_stripe(rng, 10, 30)
    send(engine, first[:10])
    send(engine, second[:2])

    # Match nothing from here on
    engine.set_truth(0)
    assert engine.commit()
    assert engine.status & 0b100 == 0
    send(engine, first[10:])
    send(engine, second[2:])
    send(engine, third)

    pages, order = pages_out(engine)
    # Stripes 8 and 9 were opened before the commit and keep matching every row
    assert order == list(range(30))
    assert all(len(pages[sequence]) == 2 * m.ROWS_PER_PAGE for sequence in order)
    assert engine.pending_pages == []


def test_two_die_map_is_refused():
    engine = m.Engine()
    assert not engine.set_failed_map(0b11)
    assert engine.working.failed_map == 0
    assert engine.set_failed_map(1 << 15)


def test_map_commit_waits_for_open_stripes():
    rng = random.Random(12)
    engine = engine_with()
    stripe = random_stripe(rng, 1, 0)
    send(engine, stripe[:5])
    engine.set_failed_map(1 << 3)
    assert engine.commit()
    assert engine.commit_busy
    assert not engine.commit()
    send(engine, stripe[5:])
    assert not engine.commit_busy
    assert engine.in_force.failed_die == 3

    # A page that opens a stripe while the commit waits is a contract breach
    engine.set_failed_map(0)
    second = random_stripe(rng, 2, 15)
    send(engine, second[:1])
    assert engine.commit()
    with pytest.raises(m.ContractError):
        send(engine, random_stripe(rng, 3, 30)[:1])


def test_abort_and_resend_rebuilds_the_failed_die():
    rng = random.Random(13)
    engine = engine_with()
    stripe = random_stripe(rng, 5, 0)
    failed = 12
    before = [pair for die, pair in enumerate(stripe) if die < 8]
    send(engine, before)

    engine.set_failed_map(1 << failed)
    assert engine.commit(abort=True)
    assert not engine.commit_busy
    send(engine, [pair for die, pair in enumerate(stripe) if die != failed])

    pages, order = pages_out(engine)
    assert order == list(range(15))
    missing_tags, missing_page = stripe[failed]
    assert rows_of(pages[missing_tags.sequence]) == missing_page
    assert engine.counters["pages_rebuilt"] == 1
    assert engine.pending_pages == []


def test_abort_after_the_failed_page_arrived():
    rng = random.Random(14)
    engine = engine_with()
    stripe = random_stripe(rng, 5, 0)
    failed = 2
    send(engine, stripe[:8])
    engine.set_failed_map(1 << failed)
    engine.commit(abort=True)
    send(engine, [pair for die, pair in enumerate(stripe) if die != failed])

    pages, order = pages_out(engine)
    assert order == list(range(15))
    assert rows_of(pages[stripe[failed][0].sequence]) == stripe[failed][1]
    # The page already held its slot, so the rebuilt copy is not placed
    assert engine.counters["pages_rebuilt"] == 0


def test_abort_with_new_predicates_splits_the_resent_stripe():
    rng = random.Random(15)
    engine = engine_with()
    stripe = random_stripe(rng, 5, 0)
    send(engine, stripe[:4])
    engine.set_truth(0)
    engine.set_failed_map(1 << 9)
    engine.commit(abort=True)
    send(engine, [pair for die, pair in enumerate(stripe) if die != 9])

    pages, order = pages_out(engine)
    # Pages that held slots before the abort keep the old settings
    assert order == [tags.sequence for tags, _ in stripe[:4]]


def test_abort_replaces_a_waiting_commit():
    rng = random.Random(16)
    engine = engine_with()
    stripe = random_stripe(rng, 1, 0)
    failed = 12
    send(engine, [pair for die, pair in enumerate(stripe) if die < 5])

    # A map commit waits for the open stripe, and a plain commit is refused
    engine.set_failed_map(1 << 3)
    assert engine.commit()
    assert engine.commit_busy
    assert not engine.commit()

    # The die fails before its page is read, and the abort takes the load over
    engine.set_failed_map(1 << failed)
    assert engine.commit(abort=True)
    assert not engine.commit_busy
    assert engine.in_force.failed_die == failed
    send(engine, [pair for die, pair in enumerate(stripe) if die != failed])

    pages, order = pages_out(engine)
    assert order == list(range(15))
    missing_tags, missing_page = stripe[failed]
    assert rows_of(pages[missing_tags.sequence]) == missing_page
    assert engine.counters["pages_rebuilt"] == 1
    assert engine.pending_pages == []


# Ingest contract

def test_tlast_must_close_beat_127():
    engine = engine_with()
    tags = m.Tags(0, 0, 1, 0)
    with pytest.raises(m.ContractError):
        engine.ingest(0, tags.pack(), True)


def test_no_page_of_stripe_two_ahead():
    rng = random.Random(16)
    engine = engine_with()
    send(engine, random_stripe(rng, 0, 0)[:3])
    with pytest.raises(m.ContractError):
        send(engine, random_stripe(rng, 2, 30)[:1])


def test_at_most_six_pages_of_the_next_stripe():
    rng = random.Random(17)
    engine = engine_with()
    send(engine, random_stripe(rng, 0, 0)[:3])
    following = random_stripe(rng, 1, 15)
    send(engine, following[:6])
    with pytest.raises(m.ContractError):
        send(engine, following[6:7])


# Result port

HOLD = 300


def page_beats(sequence, rows, status=False):
    beats = [m.ResultBeat(sequence << 8 | 2 * row + half, sequence, row, half)
             for row in range(rows) for half in range(2)]
    if status:
        beats.append(m.ResultBeat(0xBAD, sequence, status=1))
    closing = beats[-1]
    beats[-1] = m.ResultBeat(closing.data, closing.sequence, closing.row, closing.half, closing.status, 1)
    return beats


def toggling(cycles, first=0):
    return [(first + c) % 2 for c in range(cycles)]


def port_faults(beats, cycles, taken):
    """Break the result stream rules that a trace shows, as text."""
    faults = []
    edges = {edge for edge, _ in taken}
    for edge, index in taken:
        if not cycles[edge].ready:
            faults.append(f"beat {index} taken at edge {edge} with result_tready low")
        elif not cycles[edge].valid or cycles[edge].beat != beats[index]:
            faults.append(f"beat {index} taken at edge {edge} but not offered")
    for edge, cycle in enumerate(cycles):
        if cycle.valid and cycle.ready and edge not in edges:
            faults.append(f"offered beat not taken at edge {edge} with result_tready high")
        if cycle.valid and not cycle.ready and edge + 1 < len(cycles):
            following = cycles[edge + 1]
            if not following.valid:
                faults.append(f"result_tvalid fell after edge {edge} with result_tready low")
            elif following.beat != cycle.beat:
                faults.append(f"beat changed after edge {edge} with result_tready low")
    seen = set()
    for _, index in taken:
        if index in seen:
            faults.append(f"beat {index} taken twice")
        elif index != len(seen):
            faults.append(f"beat {len(seen)} lost before beat {index}")
        seen.add(index)
    if len(seen) < len(beats):
        faults.append(f"{len(beats) - len(seen)} beats never taken")
    return faults


def missed_edges(beats, cycles, taken):
    """Edges with result_tready high inside a page's output that took nothing."""
    edges = dict(taken)
    missed = []
    leaving = False
    for edge, cycle in enumerate(cycles):
        if edge in edges:
            leaving = not beats[edges[edge]].last
        elif leaving and cycle.ready:
            missed.append(edge)
    return missed


def taken_edges(taken):
    return [edge for edge, _ in taken]


def test_port_beats_leave_on_consecutive_edges():
    beats = page_beats(7, 5)
    cycles, taken = m.result_port(beats, [1] * 14)
    assert port_faults(beats, cycles, taken) == []
    assert taken_edges(taken) == list(range(1, 11))


def test_port_ready_toggling_mid_page():
    beats = page_beats(3, 8)
    ready = [1] * 4 + toggling(24) + [1] * 12
    cycles, taken = m.result_port(beats, ready)
    assert port_faults(beats, cycles, taken) == []
    assert missed_edges(beats, cycles, taken) == []
    high = [edge for edge in range(4, 28) if ready[edge]]
    assert [edge for edge in taken_edges(taken) if 4 <= edge < 28] == high


@pytest.mark.parametrize("status", [False, True])
@pytest.mark.parametrize("first", [0, 1])
def test_port_ready_toggling_at_page_ends(status, first):
    leading = page_beats(1, 3, status)
    following = page_beats(2, 4)
    beats = leading + following
    arrival = [0] * len(leading) + [20 + n for n in range(len(following))]
    cycles, taken = m.result_port(beats, toggling(60, first), arrival)
    assert port_faults(beats, cycles, taken) == []
    assert missed_edges(beats, cycles, taken) == []
    lasts = [index for _, index in taken if beats[index].last]
    assert lasts == [len(leading) - 1, len(beats) - 1]


def test_port_ready_held_low_mid_page():
    beats = page_beats(4, 6)
    ready = [1] * 4 + [0] * HOLD + [1] * 16
    cycles, taken = m.result_port(beats, ready)
    assert port_faults(beats, cycles, taken) == []
    assert [edge for edge in taken_edges(taken) if 4 <= edge < 4 + HOLD] == []
    held = {cycle.beat for cycle in cycles[4:4 + HOLD]}
    assert held == {beats[3]} and all(cycle.valid for cycle in cycles[4:4 + HOLD])

    # The offered beat goes at the rising edge and the waiting one at the next
    after = [(edge, index) for edge, index in taken if edge >= 4 + HOLD]
    assert after[:2] == [(4 + HOLD, 3), (5 + HOLD, 4)]


@pytest.mark.parametrize("left, status", [
    (1, False),   # tlast beat on the port
    (1, True),    # status beat on the port
    (2, True),    # last row beat on the port, status beat waiting
    (0, True),    # just after tlast, the next page arrives in the hold
])
def test_port_ready_held_low_at_page_ends(left, status):
    leading = page_beats(5, 4, status)
    following = page_beats(6, 3)
    beats = leading + following
    arrival = [0] * len(leading) + [40 + n for n in range(len(following))]
    sent = len(leading) - left
    ready = [0] + [1] * sent + [0] * HOLD + [1] * 20
    cycles, taken = m.result_port(beats, ready, arrival)
    assert port_faults(beats, cycles, taken) == []
    hold = range(sent + 1, sent + 1 + HOLD)
    assert [edge for edge in taken_edges(taken) if edge in hold] == []
    waiting = beats[sent]
    assert all(cycles[edge].valid and cycles[edge].beat == waiting for edge in hold[45:])
    assert [index for _, index in taken] == list(range(len(beats)))


def test_port_with_engine_beats():
    rng = random.Random(18)
    failed = 3
    engine = engine_with(failed_map=1 << failed)
    stripe = random_stripe(rng, 1, 500)
    tags, page = stripe[6]
    stripe[6] = (m.Tags(tags.sequence, tags.stripe, tags.die, tags.crc ^ 1), page)
    send(engine, [pair for die, pair in enumerate(stripe) if die != failed])
    beats = engine.results
    assert sum(beat.status for beat in beats) == 2

    # Toggle for a while, hold around the first status beat, then toggle to the end
    status_index = next(index for index, beat in enumerate(beats) if beat.status)
    ready = [1] * status_index + [0] * HOLD + toggling(4 * len(beats), 1)
    cycles, taken = m.result_port(beats, ready)
    assert port_faults(beats, cycles, taken) == []
    assert missed_edges(beats, cycles, taken) == []
    assert cycles[status_index + HOLD - 1].beat == beats[status_index - 1]
    assert cycles[status_index + HOLD - 1].valid


def test_port_counters_lag_three_edges():
    beats = page_beats(9, 2, status=True)
    cycles, taken = m.result_port(beats, [1] * 10)
    edges = taken_edges(taken)
    assert m.counted_at(beats, taken, edges[1] + 2) == (0, None)
    assert m.counted_at(beats, taken, edges[1] + 3) == (1, None)
    assert m.counted_at(beats, taken, edges[4] + 2) == (2, None)
    assert m.counted_at(beats, taken, edges[4] + 3) == (2, 9)


def _repeat(taken):
    return taken[:3] + [(taken[3][0], taken[2][1])] + taken[4:]


def _lose(taken):
    return taken[:2] + [(edge, index + 1) for edge, index in taken[2:-1]]


def _early(taken):
    return [(edge - 1, index) for edge, index in taken]


def _change(cycles):
    cycles[6] = m.PortCycle(True, cycles[12].beat, cycles[6].ready)
    return cycles


def _drop(cycles):
    cycles[7] = m.PortCycle(False, None, cycles[7].ready)
    return cycles


@pytest.mark.parametrize("name, spoil_taken, spoil_cycles, fault", [
    ("repeated beat", _repeat, None, "twice"),
    ("lost beat", _lose, None, "lost"),
    ("taken with ready low", _early, None, "result_tready low"),
    ("changed while held", None, _change, "beat changed"),
    ("valid fell while held", None, _drop, "result_tvalid fell"),
])
def test_port_rules_catch_bad_traces(name, spoil_taken, spoil_cycles, fault):
    beats = page_beats(2, 6)
    ready = [1] * 4 + [0] * 6 + toggling(20)
    cycles, taken = m.result_port(beats, ready)
    assert port_faults(beats, cycles, taken) == []
    if spoil_taken:
        taken = spoil_taken(taken)
    if spoil_cycles:
        cycles = spoil_cycles(list(cycles))
    faults = port_faults(beats, cycles, taken)
    assert any(fault in text for text in faults), (name, faults)


def test_port_toggle_check_catches_a_missed_edge():
    beats = page_beats(2, 6)
    cycles, taken = m.result_port(beats, [1] * 3 + toggling(20))
    assert missed_edges(beats, cycles, taken) == []
    skipped = taken[:3] + [(edge + 2, index) for edge, index in taken[3:]]
    assert missed_edges(beats, cycles, skipped) == [taken[3][0]]
