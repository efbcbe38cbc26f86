# ============================================================================
# test_model.py: tests of the reference model
# ============================================================================

import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import make_cases  # noqa: E402
import rlp_model as model  # noqa: E402
from rlp_model import KeyRun, PayloadRun  # noqa: E402


# ----------------------------------------------------------------------------
# Common steps
# ----------------------------------------------------------------------------

def table_word(entries):
    word = 0
    for entry, partition in entries.items():
        word = model.set_table_entry(word, entry, partition)
    return word


@pytest.fixture
def partitioner():
    # codes 0 to 3 go to partitions 0, 1, 17 and 63; code 21 to partition 0
    device = model.Partitioner()
    device.write_table(0, table_word({0: 0, 1: 1, 2: 17, 3: 63}))
    device.write_table(1, table_word({0: 0}))
    return device


def runs_of(word):
    return model.decode_word(word)[0]


# ----------------------------------------------------------------------------
# Page word format
# ----------------------------------------------------------------------------

def test_word_fields_sit_at_their_bits():
    runs = [(0x1111_2222_3333_4444, 7), (0x5555, 65535), (0xFFFF_FFFF_FFFF_FFFF, 1)]
    word = model.encode_word(runs, True, 5)
    assert word & ((1 << 64) - 1) == 0x1111_2222_3333_4444
    assert (word >> 64) & 0xFFFF == 7
    assert (word >> 80) & ((1 << 64) - 1) == 0x5555
    assert (word >> 144) & 0xFFFF == 65535
    assert (word >> 160) & ((1 << 64) - 1) == 0xFFFF_FFFF_FFFF_FFFF
    assert (word >> 224) & 0xFFFF == 1
    assert (word >> 240) & 0x3 == 3
    assert (word >> 242) & 0x1 == 1
    assert (word >> 243) & 0x7 == 5
    assert word >> 246 == 0


def test_unused_run_fields_are_zero():
    word = model.encode_word([(0xAB, 3)], False, 0)
    assert word == (1 << 240) | (3 << 64) | 0xAB


def test_table_entry_bits():
    word = table_word({0: 5, 20: 63})
    assert word & 0x3F == 5
    assert (word >> 120) & 0x3F == 63
    assert word >> 126 == 0
    assert model.word_position(21503) == (1023, 20)


# ----------------------------------------------------------------------------
# Run writing
# ----------------------------------------------------------------------------

def test_equal_values_merge_up_to_the_length_limit(partitioner):
    partitioner.run_batch(
        [KeyRun(0, 40000), KeyRun(21, 25535), KeyRun(0, 1, True)],
        [PayloadRun(9, 65535), PayloadRun(9, 1, True)],
    )
    words = partitioner.words(0)
    assert len(words) == 1
    assert runs_of(words[0]) == [(9, 65535), (9, 1)]


def test_sum_past_the_limit_starts_a_new_run(partitioner):
    partitioner.run_batch(
        [KeyRun(0, 40000), KeyRun(21, 30000, True)],
        [PayloadRun(9, 40000), PayloadRun(9, 30000, True)],
    )
    assert runs_of(partitioner.words(0)[0]) == [(9, 40000), (9, 30000)]


def test_three_runs_close_a_word_and_flush_closes_the_rest(partitioner):
    partitioner.run_batch(
        [KeyRun(1, 4, True)],
        [PayloadRun(1, 1), PayloadRun(2, 1), PayloadRun(3, 1), PayloadRun(4, 1, True)],
    )
    first, second = partitioner.words(1)
    assert model.decode_word(first) == ([(1, 1), (2, 1), (3, 1)], False, 0)
    assert model.decode_word(second) == ([(4, 1)], True, 1)
    assert model.page_last(second)
    assert not model.page_last(first)


def test_flush_word_can_hold_three_runs(partitioner):
    partitioner.run_batch([KeyRun(1, 3, True)], [PayloadRun(1, 1), PayloadRun(2, 1), PayloadRun(3, 1, True)])
    (word,) = partitioner.words(1)
    assert model.decode_word(word) == ([(1, 1), (2, 1), (3, 1)], True, 0)


def test_index_wraps_after_eight_words_and_restarts_after_flush(partitioner):
    rows = 3 * 9 + 1
    partitioner.run_batch([KeyRun(2, rows, True)], [PayloadRun(row, 1, row == rows - 1) for row in range(rows)])
    partitioner.run_batch([KeyRun(2, 1, True)], [PayloadRun(5, 1, True)])
    words = partitioner.words(17)
    indices = [model.decode_word(word)[2] for word in words]
    flushes = [model.decode_word(word)[1] for word in words]
    assert indices == [0, 1, 2, 3, 4, 5, 6, 7, 0, 1, 0]
    assert flushes == [False] * 9 + [True, True]
    assert [model.page_last(word) for word in words] == [False] * 7 + [True, False, True, True]


def test_writer_without_pieces_writes_nothing(partitioner):
    partitioner.run_batch([KeyRun(1, 2, True)], [PayloadRun(1, 2, True)])
    assert partitioner.words(0) == []
    assert len(partitioner.words(1)) == 1


def test_payload_run_across_key_runs_makes_one_piece_each(partitioner):
    partitioner.run_batch(
        [KeyRun(0, 2), KeyRun(1, 3), KeyRun(3, 1, True)],
        [PayloadRun(0xC, 6, True)],
    )
    assert partitioner.pieces == 3
    assert runs_of(partitioner.words(63)[0]) == [(0xC, 1)]


# ----------------------------------------------------------------------------
# Batch ends and errors
# ----------------------------------------------------------------------------

def test_zero_length_runs_are_counted_and_dropped(partitioner):
    partitioner.run_batch(
        [KeyRun(1, 4), KeyRun(0, 0), KeyRun(1, 3), KeyRun(0, 0, True)],
        [PayloadRun(7, 0), PayloadRun(8, 5), PayloadRun(8, 2, True)],
    )
    assert partitioner.counters.zero_runs == 3
    assert runs_of(partitioner.words(1)[0]) == [(8, 7)]
    assert not partitioner.batch_error


def test_empty_batch_is_closed_by_a_flush(partitioner):
    partitioner.run_batch([KeyRun(0, 0, True)], [PayloadRun(0, 0, True)])
    assert partitioner.counters.batches == 1
    assert partitioner.counters.zero_runs == 2
    assert all(partitioner.words(partition) == [] for partition in range(model.PARTITIONS))


def test_key_rows_left_over(partitioner):
    partitioner.run_batch([KeyRun(0, 3), KeyRun(1, 3), KeyRun(2, 5, True)], [PayloadRun(4, 4, True)])
    assert partitioner.counters.leftover_key == 7
    assert partitioner.batch_error
    assert runs_of(partitioner.words(1)[0]) == [(4, 1)]
    assert partitioner.words(17) == []


def test_payload_rows_left_over_and_next_batch_is_exact(partitioner):
    partitioner.run_batch([KeyRun(2, 5, True)], [PayloadRun(6, 2), PayloadRun(7, 9), PayloadRun(8, 4, True)])
    partitioner.run_batch([KeyRun(2, 2, True)], [PayloadRun(1, 2, True)])
    assert partitioner.counters.leftover_payload == 10
    assert [runs_of(word) for word in partitioner.words(17)] == [[(6, 2), (7, 3)], [(1, 2)]]


def test_zero_length_tlast_run_leaves_payload_rows_over(partitioner):
    partitioner.run_batch([KeyRun(0, 4), KeyRun(0, 0, True)], [PayloadRun(1, 6, True)])
    assert partitioner.counters.leftover_payload == 2
    assert partitioner.counters.zero_runs == 1


def test_codes_past_the_table_are_counted(partitioner):
    partitioner.run_batch(
        [KeyRun(1, 2), KeyRun(model.CODE_LIMIT, 3), KeyRun(0xFFFF, 2), KeyRun(1, 2, True)],
        [PayloadRun(5, 6), PayloadRun(6, 3, True)],
    )
    assert partitioner.counters.code_errors == 5
    assert runs_of(partitioner.words(1)[0]) == [(5, 2), (6, 2)]


def test_errored_key_run_rows_count_once(partitioner):
    partitioner.run_batch(
        [KeyRun(0, 2), KeyRun(model.CODE_LIMIT + 7, 10, True)],
        [PayloadRun(5, 5), PayloadRun(6, 3, True)],
    )
    assert partitioner.counters.code_errors == 6
    assert partitioner.counters.leftover_key == 4
    assert partitioner.batch_error


def test_zero_length_runs_left_over_set_no_error(partitioner):
    partitioner.run_batch([KeyRun(0, 3), KeyRun(1, 0, True)], [PayloadRun(5, 3, True)])
    assert not partitioner.batch_error
    assert partitioner.counters.leftover_key == 0


def test_entries_past_the_writer_count_are_counted():
    device = model.Partitioner(writers=12)
    device.write_table(0, table_word({0: 12, 1: 0x3F, 2: 0x1B}))
    device.run_batch([KeyRun(0, 2), KeyRun(1, 3), KeyRun(2, 1, True)], [PayloadRun(1, 6, True)])
    assert device.counters.partition_errors == 5
    assert len(device.words(0x1B)) == 1


def test_malformed_batch_is_refused(partitioner):
    with pytest.raises(ValueError):
        partitioner.run_batch([KeyRun(0, 1)], [PayloadRun(0, 1, True)])


def test_fields_past_their_width_are_refused():
    with pytest.raises(ValueError):
        PayloadRun(0, 65536)
    with pytest.raises(ValueError):
        KeyRun(0x10000, 1)


def test_counters_wrap():
    counters = model.Counters(batches=0xFFFF_FFFF)
    counters.add("batches", 1)
    assert counters.batches == 0


# ----------------------------------------------------------------------------
# Registers and resets
# ----------------------------------------------------------------------------

def test_register_reset_values():
    device = model.Partitioner()
    expected = {model.ID: 0x524C_5003, model.SCRATCH: 0, model.STATUS: 1, model.LUT_INDEX: 0}
    for address in range(256):
        assert device.read_register(address) == expected.get(address, 0)


def test_table_access_through_registers():
    device = model.Partitioner()
    device.write_register(model.LUT_INDEX, 0xFFFF_FC05)
    assert device.read_register(model.LUT_INDEX) == 0x005
    for slot, address in enumerate(model.LUT_WDATA):
        device.write_register(address, 0x1000 + slot)
    device.write_register(model.LUT_CMD, 3)
    assert device.read_register(model.LUT_RDATA[0]) == 0
    device.write_register(model.LUT_CMD, 2)
    assert [device.read_register(address) for address in model.LUT_RDATA] == [0x1000, 0x1001, 0x1002, 0x1003]
    assert device.read_register(model.LUT_CMD) == 0


def test_clear_and_read_only_registers(partitioner):
    partitioner.run_batch([KeyRun(0, 3, True)], [PayloadRun(1, 1, True)])
    assert partitioner.read_register(model.STATUS) == 3
    partitioner.write_register(model.BATCHES, 0)
    partitioner.write_register(model.ID, 0)
    assert partitioner.read_register(model.BATCHES) == 1
    assert partitioner.read_register(model.ID) == model.ID_VALUE
    partitioner.write_register(model.CLEAR, 0)
    assert partitioner.read_register(model.STATUS) == 1
    assert partitioner.counters.as_tuple() == (0,) * 6
    partitioner.write_register(model.PAGE_WORDS, 7)
    partitioner.page.settle()
    assert partitioner.read_register(model.PAGE_WORDS) == 0


def test_core_reset_keeps_table_and_clears_the_rest(partitioner):
    partitioner.write_register(model.SCRATCH, 0x77)
    partitioner.write_register(model.LUT_INDEX, 9)
    partitioner.run_batch(
        [KeyRun(1, 4, True)],
        [PayloadRun(1, 1), PayloadRun(2, 1), PayloadRun(3, 1), PayloadRun(4, 1, True)],
    )
    partitioner.core_reset()
    assert partitioner.read_register(model.SCRATCH) == 0x77
    assert partitioner.read_register(model.LUT_INDEX) == 0
    assert partitioner.counters.as_tuple() == (0,) * 6
    partitioner.run_batch([KeyRun(1, 1, True)], [PayloadRun(5, 1, True)])
    assert len(partitioner.words(1, segment=0)) == 2
    assert partitioner.segments[0].cut_by_reset
    assert model.decode_word(partitioner.words(1)[0]) == ([(5, 1)], True, 0)


def test_register_reset_keeps_core_registers(partitioner):
    partitioner.write_register(model.SCRATCH, 0x77)
    partitioner.write_register(model.LUT_INDEX, 9)
    partitioner.register_reset()
    assert partitioner.read_register(model.SCRATCH) == 0
    assert partitioner.read_register(model.LUT_INDEX) == 9


# ----------------------------------------------------------------------------
# Page-port counters
# ----------------------------------------------------------------------------

def drive(counters, trace):
    """Applies (valid, ready) pairs, one for each edge, and returns (words, stalls) after each."""
    readings = []
    for valid, ready in trace:
        counters.edge(valid, ready)
        readings.append((counters.words, counters.stalls))
    return readings


def events_between(trace, first, last):
    """Words and stalls at edges first to last of a trace, both included."""
    if last < first:
        return 0, 0
    words = sum(1 for valid, ready in trace[first:last + 1] if valid and ready)
    stalls = sum(1 for valid, ready in trace[first:last + 1] if valid and not ready)
    return words, stalls


def mixed_trace(seed, edges):
    rng = random.Random(seed)
    return [(rng.random() < 0.8, rng.random() < 0.5) for _ in range(edges)]


def test_port_events_are_sorted_by_valid_and_ready():
    counters = model.PageCounters()
    drive(counters, [(True, True), (True, False), (False, True), (False, False), (True, False)])
    counters.settle()
    assert (counters.words, counters.stalls) == (1, 2)


def test_an_event_is_counted_four_edges_late():
    counters = model.PageCounters()
    readings = drive(counters, [(True, True)] + [(False, False)] * 5)
    assert readings == [(0, 0)] * 4 + [(1, 0)] * 2
    counters = model.PageCounters()
    readings = drive(counters, [(True, False)] + [(False, True)] * 5)
    assert readings == [(0, 0)] * 4 + [(0, 1)] * 2


def test_burst_that_ends_is_counted_whole():
    counters = model.PageCounters()
    trace = [(True, True)] * 37 + [(False, True)] * 3
    readings = drive(counters, trace)
    assert readings[-1] == (36, 0)
    counters.settle()
    assert (counters.words, counters.stalls) == (37, 0)


def test_stall_right_after_a_transfer():
    counters = model.PageCounters()
    trace = [(True, True), (True, False), (True, False), (True, True), (True, False), (False, False)]
    drive(counters, trace)
    counters.settle()
    assert (counters.words, counters.stalls) == (2, 3)


def test_ready_toggling_every_edge():
    counters = model.PageCounters()
    trace = [(True, edge % 2 == 0) for edge in range(101)]
    readings = drive(counters, trace)
    for edge, reading in enumerate(readings):
        assert reading == events_between(trace, 0, edge - model.PAGE_COUNT_DELAY)
    counters.settle()
    assert (counters.words, counters.stalls) == (51, 50)


def test_long_stall_and_wrap():
    counters = model.PageCounters()
    drive(counters, [(True, False)] * 70000)
    counters.settle()
    assert counters.stalls == 70000
    counters.stalls = model.COUNTER_MASK - 1
    drive(counters, [(True, False)] * 3)
    counters.settle()
    assert counters.stalls == 1
    assert counters.words == 0


@pytest.mark.parametrize("clear_edge", [0, 1, 3, 4, 5, 17, 58, 59])
def test_clear_keeps_exactly_the_events_after_its_edge(clear_edge):
    trace = mixed_trace(clear_edge, 60)
    counters = model.PageCounters()
    readings = []
    for edge, (valid, ready) in enumerate(trace):
        if edge == clear_edge:
            counters.clear()
        counters.edge(valid, ready)
        readings.append((counters.words, counters.stalls))

    # the old counts go on until edge c + 4, and from there only events after c count
    for edge, reading in enumerate(readings):
        if edge < clear_edge + model.PAGE_COUNT_DELAY:
            assert reading == events_between(trace, 0, edge - model.PAGE_COUNT_DELAY)
        else:
            assert reading == events_between(trace, clear_edge + 1, edge - model.PAGE_COUNT_DELAY)
    counters.settle()
    assert (counters.words, counters.stalls) == events_between(trace, clear_edge + 1, len(trace) - 1)


def test_clear_during_a_stall_and_during_a_burst():
    counters = model.PageCounters()
    drive(counters, [(True, False)] * 10)
    counters.clear()
    drive(counters, [(True, False)] * 6 + [(True, True)] * 8)
    counters.clear()
    drive(counters, [(True, True)] * 5 + [(True, False)])
    counters.settle()
    assert (counters.words, counters.stalls) == (4, 1)


def test_clear_reaches_the_page_counters_after_the_others(partitioner):
    partitioner.run_batch([KeyRun(0, 3, True)], [PayloadRun(1, 1, True)])
    drive(partitioner.page, [(True, False), (True, True)])
    partitioner.page.settle()
    partitioner.write_register(model.CLEAR, 0)
    assert partitioner.read_register(model.ROWS_LEFTOVER_KEY) == 0

    # edges c to c + 3 leave the old counts, and edge c + 4 clears them
    for _ in range(model.PAGE_COUNT_DELAY + 1):
        assert (partitioner.read_register(model.PAGE_WORDS), partitioner.read_register(model.PAGE_STALLS)) == (1, 1)
        partitioner.page.edge(True, True)
    assert (partitioner.read_register(model.PAGE_WORDS), partitioner.read_register(model.PAGE_STALLS)) == (0, 0)
    partitioner.page.settle()
    assert partitioner.read_register(model.PAGE_WORDS) == model.PAGE_COUNT_DELAY


def test_page_counters_are_read_only_and_follow_the_resets(partitioner):
    drive(partitioner.page, [(True, True), (True, False), (True, False)])
    partitioner.page.settle()
    partitioner.write_register(model.PAGE_WORDS, 0x55)
    partitioner.write_register(model.PAGE_STALLS, 0x55)
    partitioner.register_reset()
    assert (partitioner.read_register(model.PAGE_WORDS), partitioner.read_register(model.PAGE_STALLS)) == (1, 2)

    # events still in flight at a core reset are lost with the counts
    drive(partitioner.page, [(True, True)] * 2)
    partitioner.core_reset()
    partitioner.page.settle()
    assert (partitioner.read_register(model.PAGE_WORDS), partitioner.read_register(model.PAGE_STALLS)) == (0, 0)


# ----------------------------------------------------------------------------
# Committed case
# ----------------------------------------------------------------------------

def test_committed_case_is_up_to_date():
    assert make_cases.CASE_FILE.read_text() == make_cases.build_case()


def test_case_depends_on_the_writer_count():
    assert make_cases.build_case(writers=12) != make_cases.build_case(writers=16)
