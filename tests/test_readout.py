"""Readout records, derandomizer depth and busy."""

import pytest

from djtmodel import params
from djtmodel.readout import Derandomizer, Record


def record(crossing=7, number=0, geo=9):
    return Record(crossing, number, False, 0, 0, 1, 0, geo,
                  [1000 + lane for lane in range(32)], [2000 + lane for lane in range(5)])


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def test_full_record_has_39_frames():
    r = record()
    assert r.length == 39
    assert [r.payload(k, 0) for k in range(1, 33)] == [1000 + lane for lane in range(32)]
    assert [r.payload(k, 0) for k in range(33, 38)] == [2000 + lane for lane in range(5)]
    assert r.payload(38, 5) == 7 | (5 << 12)


def test_header_fields():
    r = Record(0xABC, 0x123456, False, 1, 0, 1, 31, 0x15)
    header = r.header()
    assert field(header, 0, 12) == 0xABC
    assert field(header, 12, 24) == 0x123456
    assert field(header, 36, 6) == 39
    assert field(header, 42, 1) == 0
    assert field(header, 43, 1) == 1
    assert field(header, 44, 1) == 0
    assert field(header, 45, 1) == 1
    assert field(header, 46, 5) == 31
    assert field(header, 51, 5) == 0x15
    assert header >> 56 == 0


def test_truncated_record_has_2_frames():
    r = Record(100, 3, True, 0, 1, 0, 16, 2)
    assert r.length == 2
    assert field(r.header(), 36, 6) == 2
    assert field(r.header(), 42, 1) == 1
    assert r.payload(1, 9) == 100 | (9 << 12)


def test_derandomizer_truncates_after_16_full_records():
    queue = Derandomizer()
    records = [queue.accept(record(number=k)) for k in range(18)]
    assert [r.truncated for r in records] == [False] * 16 + [True] * 2
    assert [r.waiting for r in records] == list(range(18))
    assert queue.truncated_count == 2


def test_readout_order_and_markers():
    queue = Derandomizer()
    first = queue.accept(record(number=0))
    for _ in range(15):
        queue.accept(record(number=1))
    truncated = queue.accept(record(number=2))
    assert truncated.truncated
    frames = []
    while True:
        item = queue.next_frame()
        if item is None:
            break
        frames.append(item)
    assert len(frames) == 16 * 39 + 2
    assert frames[0][0] == 1 and frames[0][2] is first
    assert all(marker == (index == 0) for marker, _, _, index in frames)
    assert frames[-2][1] == truncated.header()
    assert frames[-1][1] == truncated.crossing | (1 << 12)


def test_waiting_frees_when_record_sent():
    queue = Derandomizer()
    queue.accept(record())
    for _ in range(39):
        assert queue.waiting() == 1
        queue.next_frame()
    assert queue.waiting() == 0
    assert queue.next_frame() is None


def test_busy_from_ten_waiting_records():
    queue = Derandomizer()
    states = []
    for k in range(12):
        states.append(queue.busy())
        queue.accept(record(number=k))
    states.append(queue.busy())
    assert states == [False] * 10 + [True] * 3
    assert params.BUSY_LEVEL == 10


def test_record_held_until_ten_cycles_after_its_trailer():
    queue = Derandomizer()
    queue.accept(record(), sample=0)
    arrivals = [7 + 18 * k for k in range(39)]
    for arrival in arrivals:
        queue.next_frame(arrival)
    trailer = arrivals[-1]
    assert queue.waiting(trailer + 9) == 1
    assert queue.waiting(trailer + 10) == 0


def test_full_record_within_copy_time_is_truncated():
    queue = Derandomizer()
    first = queue.accept(record(number=0), sample=100)
    second = queue.accept(record(number=1), sample=116)
    third = queue.accept(record(number=2), sample=136)
    assert [r.truncated for r in (first, second, third)] == [False, True, False]


def test_accept_with_31_waiting_is_dropped_and_counted():
    queue = Derandomizer()
    records = [queue.accept(record(number=k)) for k in range(32)]
    assert records[30] is not None and records[31] is None
    assert queue.waiting() == 31
    assert queue.truncated_count == 16
