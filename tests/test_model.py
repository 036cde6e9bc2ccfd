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
