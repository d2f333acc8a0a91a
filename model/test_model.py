# ============================================================================
# test_model.py : unit tests of the reference model
# ============================================================================

import pytest

from athabasca_model import (
    FULL_STROBE,
    Dispatcher,
    bank_address,
    beat_word,
    chunk_count,
    chunk_write_cycles,
    deal,
    estimate_cycles_per_task,
    expected_streams,
    launch_streams,
    line_count,
    spill_address,
    spill_lines,
)


def payload(length, seed=0x0101):
    return [beat_word(seed, index) for index in range(length)]


# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("length, chunks, lines", [
    (1, 1, 1),
    (4, 1, 2),
    (5, 2, 3),
    (8, 2, 4),
    (9, 3, 5),
    (13, 4, 7),
    (16, 4, 8),
])
def test_chunk_and_line_counts(length, chunks, lines):
    assert chunk_count(length - 1) == chunks
    assert line_count(length - 1) == lines


def test_beat_word():
    word = beat_word(0x1234, 5)
    assert word & 0xFFFFFFFF == 0x123450A5
    assert word >> 224 == 0x123450A5
    assert beat_word(0xABCDE, 15) & 0xFFFFFFFF == 0xBCDEF0A5


# ----------------------------------------------------------------------------
# Address map
# ----------------------------------------------------------------------------

def test_four_groups_chunk_is_one_row():
    assert [bank_address(10, beat, 4) for beat in range(4)] == [(0, 10), (1, 10), (2, 10), (3, 10)]
    assert chunk_write_cycles(10, 4, 4) == [[(0, 10), (1, 10), (2, 10), (3, 10)]]
    assert chunk_write_cycles(10, 2, 4) == [[(0, 10), (1, 10)]]


def test_three_groups_chunk_spans_two_rows():
    assert [bank_address(0, beat, 3) for beat in range(4)] == [(0, 0), (1, 0), (2, 0), (0, 1)]
    assert [bank_address(1, beat, 3) for beat in range(4)] == [(1, 1), (2, 1), (0, 2), (1, 2)]
    assert chunk_write_cycles(1, 4, 3) == [[(1, 1), (2, 1), (0, 2)], [(1, 2)]]
    assert len(chunk_write_cycles(1, 3, 3)) == 1


# ----------------------------------------------------------------------------
# Dealing and streams
# ----------------------------------------------------------------------------

def test_deal_eight_groups_keeps_start():
    per_core, next_start = deal(8, 0)
    assert per_core == [[0, 4], [1, 5], [2, 6], [3, 7]]
    assert next_start == 0


def test_deal_starts_after_previous_last_group():
    per_core, next_start = deal(5, 2)
    assert per_core == [[2], [3], [0, 4], [1]]
    assert next_start == 3
    per_core, next_start = deal(1, next_start)
    assert per_core == [[], [], [], [0]]
    assert next_start == 0


def test_deal_zero_and_255_groups():
    per_core, next_start = deal(0, 3)
    assert per_core == [[], [], [], []]
    assert next_start == 3
    per_core, next_start = deal(255, 1)
    assert [len(groups) for groups in per_core] == [63, 64, 64, 64]
    assert per_core[1][:3] == [0, 4, 8]
    assert next_start == 0


def test_stream_longer_than_payload():
    streams, _ = launch_streams(0, 5, 0, 7, payload(1))
    assert sorted(streams) == [0, 1, 2, 3]
    first, second = streams[0]
    assert (first.beat_valid, first.beat, first.group_valid, first.group, first.last) == (1, 0, 1, 0, 0)
    assert (second.beat_valid, second.beat, second.group_valid, second.group, second.last) == (0, 0, 1, 4, 1)
    assert second.data == 0
    assert len(streams[1]) == 1 and streams[1][0].last == 1


def test_stream_payload_longer_than_groups():
    data = payload(6, seed=0x55)
    streams, _ = launch_streams(5, 2, 3, 9, data)
    assert sorted(streams) == [0, 3]
    stream = streams[0]
    assert [t.beat for t in stream] == [0, 1, 2, 3, 4, 5]
    assert [t.group_valid for t in stream] == [1, 0, 0, 0, 0, 0]
    assert [t.group for t in stream] == [1, 0, 0, 0, 0, 0]
    assert [t.last for t in stream] == [0, 0, 0, 0, 0, 1]
    assert [t.data for t in stream] == data
    assert all(t.task == 9 for t in stream)


def test_sequence_skips_zero_group_tasks_when_dealing():
    streams = expected_streams([(0, 3, 1), (1, 0, 2), (0, 2, 3)])
    assert [(t.task, t.group) for t in streams[3]] == [(2, 0)]
    assert [(t.task, t.group) for t in streams[0]] == [(0, 0), (2, 1)]
    assert all(t.task != 1 for stream in streams.values() for t in stream)


# ----------------------------------------------------------------------------
# Spill lines
# ----------------------------------------------------------------------------

def test_spill_address_uses_record_and_line():
    assert spill_address(0x123400, 9, 0) == 0x12_3400_1200
    assert spill_address(0x123400, 9, 7) == 0x12_3400_13C0
    assert spill_address(0xFFFFFF, 127, 7) == 0xFF_FFFF_FFC0


@pytest.mark.parametrize("length", [1, 2, 3, 16])
def test_spill_lines_strobes(length):
    data = payload(length, seed=0x77)
    lines = spill_lines(0x10, 3, data)
    assert len(lines) == line_count(length - 1)
    assert [line.address for line in lines] == [0x10_0000 + 3 * 512 + 64 * n for n in range(len(lines))]
    sent = [word for line in lines for word in line.data]
    strobes = [strobe for line in lines for strobe in line.strobes]
    assert sent[:length] == data
    assert strobes[:length] == [FULL_STROBE] * length
    if length % 2:
        assert strobes[-1] == 0 and sent[-1] == 0
    else:
        assert len(sent) == length


def test_base_is_captured_at_reservation():
    dispatcher = Dispatcher(spill_enable=True, watermark=0, spill_base=0x123400)
    grant = dispatcher.arbitrate({0: (2, 1)})
    assert grant.spilled
    dispatcher.spill_base = 0
    lines = dispatcher.complete(grant.record, payload(3))
    assert [line.address for line in lines] == [0x12_3400_0000, 0x12_3400_0040]
    for _ in lines:
        dispatcher.write_response()
    assert dispatcher.prefetch() == [0x12_3400_0000, 0x12_3400_0040]


def test_prefetch_waits_for_all_write_responses():
    dispatcher = Dispatcher(spill_enable=True, watermark=0)
    grant = dispatcher.arbitrate({1: (3, 4)})
    lines = dispatcher.complete(grant.record, payload(4))
    assert len(lines) == 2
    dispatcher.write_response()
    assert dispatcher.prefetch() is None
    dispatcher.write_response()
    assert len(dispatcher.prefetch()) == 2


def test_staging_space_limits_prefetch():
    dispatcher = Dispatcher(spill_enable=True, watermark=0)
    records = []
    for _ in range(9):
        grant = dispatcher.arbitrate({0: (15, 1)})
        dispatcher.complete(grant.record, payload(16))
        records.append(grant.record)
    for _ in range(9 * 8):
        dispatcher.write_response()
    for _ in range(8):
        assert dispatcher.prefetch() is not None
    assert dispatcher.prefetch() is None
    dispatcher.staged(records[0])
    dispatcher.launch()
    assert dispatcher.prefetch() is not None


# ----------------------------------------------------------------------------
# Release rules
# ----------------------------------------------------------------------------

def test_resident_zero_group_task_is_released_when_complete():
    dispatcher = Dispatcher()
    grant = dispatcher.arbitrate({0: (7, 0)})
    assert dispatcher.in_use == 2
    dispatcher.complete(grant.record, payload(8))
    assert dispatcher.released == [grant.record]
    assert dispatcher.in_use == 0
    assert not dispatcher.launch_queue


def test_spilled_zero_group_task_holds_record_until_responses():
    dispatcher = Dispatcher()
    for _ in range(127):
        assert dispatcher.arbitrate({2: (0, 1)}) is not None
    dispatcher.spill_enable = True
    dispatcher.watermark = 0
    task_a = dispatcher.arbitrate({0: (1, 0)})
    assert task_a.spilled and task_a.record == 127
    dispatcher.complete(task_a.record, payload(2, seed=0xA))
    assert task_a.record not in dispatcher.released
    assert dispatcher.arbitrate({1: (1, 1)}) is None
    assert dispatcher.write_response() == task_a.record
    assert dispatcher.released == [task_a.record]
    task_b = dispatcher.arbitrate({1: (1, 1)})
    assert task_b.record == task_a.record
    dispatcher.complete(task_b.record, payload(2, seed=0xB))
    assert dispatcher.prefetch() is None
    dispatcher.write_response()
    assert dispatcher.prefetch() == [spill_address(0, 127, 0)]


def test_release_needs_every_receiving_core():
    dispatcher = Dispatcher()
    grant = dispatcher.arbitrate({0: (0, 2)})
    dispatcher.complete(grant.record, payload(1))
    streams = dispatcher.launch()
    assert sorted(streams) == [0, 1]
    dispatcher.accept_last(grant.record, 1)
    assert dispatcher.released == []
    assert dispatcher.in_use == 1
    with pytest.raises(AssertionError):
        dispatcher.accept_last(grant.record, 2)
    dispatcher.accept_last(grant.record, 0)
    assert dispatcher.released == [grant.record]
    assert dispatcher.in_use == 0


def test_released_record_is_reused_first():
    dispatcher = Dispatcher()
    grants = [dispatcher.arbitrate({0: (0, 0)}) for _ in range(3)]
    assert [g.record for g in grants] == [0, 1, 2]
    dispatcher.complete(1, payload(1))
    assert dispatcher.arbitrate({0: (0, 0)}).record == 1
    assert dispatcher.arbitrate({0: (0, 0)}).record == 3


# ----------------------------------------------------------------------------
# Watermark and arbitration
# ----------------------------------------------------------------------------

def test_watermark_edge():
    dispatcher = Dispatcher(spill_enable=True, watermark=5)
    assert not dispatcher.arbitrate({0: (15, 1)}).spilled
    assert dispatcher.in_use == 4
    assert not dispatcher.arbitrate({0: (3, 1)}).spilled
    assert dispatcher.in_use == 5
    spilled = dispatcher.arbitrate({0: (0, 1)})
    assert spilled.spilled
    assert dispatcher.in_use == 5


def test_watermark_zero_and_spill_disabled():
    assert Dispatcher(spill_enable=True, watermark=0).arbitrate({0: (0, 1)}).spilled
    assert not Dispatcher(spill_enable=False, watermark=0).arbitrate({0: (0, 1)}).spilled


def test_full_store_spills_at_reset_watermark_and_waits_above_capacity():
    for watermark, expected in ((256, "spill"), (300, None)):
        dispatcher = Dispatcher(spill_enable=True, watermark=watermark)
        for _ in range(64):
            assert not dispatcher.arbitrate({0: (15, 1)}).spilled
        assert dispatcher.in_use == 256
        assert dispatcher.decide(0) == expected


def test_three_groups_hold_192_chunks():
    dispatcher = Dispatcher(bank_groups=3)
    for _ in range(48):
        assert dispatcher.arbitrate({0: (15, 1)}) is not None
    assert dispatcher.in_use == 192
    assert dispatcher.arbitrate({0: (0, 1)}) is None


def test_waiting_port_keeps_its_turn():
    dispatcher = Dispatcher()
    for _ in range(63):
        dispatcher.arbitrate({1: (15, 1)})
    small = dispatcher.arbitrate({1: (7, 1)})
    assert dispatcher.in_use == 254
    requests = {0: (15, 1), 2: (3, 1), 3: (0, 1)}
    dispatcher.pointer = 0
    assert dispatcher.arbitrate(requests) is None
    dispatcher.complete(small.record, payload(8))
    dispatcher.launch()
    dispatcher.accept_last(small.record, 0)
    assert dispatcher.in_use == 252
    assert dispatcher.arbitrate(requests).port == 0
    assert dispatcher.arbitrate({2: (3, 1), 3: (0, 1)}) is None


def test_round_robin_over_requesting_ports():
    dispatcher = Dispatcher()
    requests = {0: (0, 1), 2: (0, 1), 3: (0, 1)}
    assert [dispatcher.arbitrate(requests).port for _ in range(4)] == [0, 2, 3, 0]


def test_prefetch_follows_completion_order():
    dispatcher = Dispatcher(spill_enable=True, watermark=0)
    first = dispatcher.arbitrate({0: (15, 1)})
    second = dispatcher.arbitrate({1: (0, 1)})
    dispatcher.complete(second.record, payload(1))
    assert dispatcher.prefetch() is None
    dispatcher.write_response()
    assert dispatcher.prefetch() == [spill_address(0, second.record, 0)]
    dispatcher.complete(first.record, payload(16))
    for _ in range(8):
        dispatcher.write_response()
    assert len(dispatcher.prefetch()) == 8


def test_spill_queue_full_waits():
    dispatcher = Dispatcher(spill_enable=True, watermark=0, spill_queue_depth=2)
    held = [dispatcher.arbitrate({0: (0, 1)}) for _ in range(2)]
    assert all(grant.spilled for grant in held)
    assert dispatcher.arbitrate({0: (0, 1)}) is None
    dispatcher.complete(held[0].record, payload(1))
    dispatcher.write_response()
    assert dispatcher.prefetch() is not None
    assert dispatcher.arbitrate({0: (0, 1)}).spilled


# ----------------------------------------------------------------------------
# Cycle estimate
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("bank_groups, cycles", [(4, 5.0), (3, 7.0)])
def test_sustained_rate(bank_groups, cycles):
    assert estimate_cycles_per_task(bank_groups=bank_groups) == pytest.approx(cycles, abs=0.01)
