"""Lane frame: CRC, whitening, marker and the lane bit map."""

import random

import pytest

from djtmodel import frame, params


def reference_crc(bits, seed=0xFF):
    crc = seed
    for bit in bits:
        feedback = (crc >> 7) ^ bit
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def reference_whitening(count):
    state = 0x7FFF
    out = []
    for _ in range(count):
        bit = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | bit) & 0x7FFF
        out.append(bit)
    return out


def line_of_bytes(data):
    bits = [(byte >> (7 - k)) & 1 for byte in data for k in range(8)]
    return sum(bit << j for j, bit in enumerate(bits)), bits


def bits_of(value, count):
    return [(value >> j) & 1 for j in range(count)]


# CRC

def test_reference_crc_check_value():
    # CRC-8 with polynomial 0x07 and zero seed gives 0xF4 on "123456789"
    _, bits = line_of_bytes(b"123456789")
    assert reference_crc(bits, seed=0) == 0xF4


def test_crc_of_zero_byte_by_hand():
    # Seed 0xFF over eight zero bits: six feedback steps, one plain shift, one more feedback
    assert frame.crc8(0, nbits=8) == 0xF3


def test_crc_matches_bitwise_rule():
    line, bits = line_of_bytes(b"123456789")
    assert frame.crc8(line, nbits=72) == reference_crc(bits)
    rng = random.Random(7)
    for _ in range(200):
        line = rng.getrandbits(64)
        assert frame.crc8(line) == reference_crc(bits_of(line, 64))


def test_crc_bits_sent_msb_first():
    rng = random.Random(8)
    for event in (0, 1, 593):
        payload = rng.getrandbits(63)
        word = frame.build_frame(payload, event, event == 0)
        crc = reference_crc(bits_of(word, 64))
        sent = [(word >> (64 + k)) & 1 for k in range(8)]
        assert sent == [(crc >> (7 - k)) & 1 for k in range(8)]
        assert frame.check_frame(word)
        assert not frame.check_frame(word ^ (1 << rng.randrange(72)))


def test_all_zero_line_has_nonzero_check():
    assert frame.crc8(0) == reference_crc([0] * 64) != 0


# Whitening

def test_whitening_first_bits():
    # Fourteen zeros while both taps still see the loaded ones, then 1, then
    # w(i) = w(i-15) xor w(i-14)
    expected = [0] * 14 + [1] + [0] * 13 + [1, 1]
    assert frame.whitening_bits(30) == expected


def test_whitening_is_maximal_length():
    bits = reference_whitening(2 * 32767)
    assert bits[:32767] == bits[32767:]
    assert frame.whitening_bits(200) == bits[:200]


def test_whitening_of_event_zero_frame():
    w = reference_whitening(64)
    word = frame.build_frame(0, 0, True)
    assert word & 1 == 1
    assert [(word >> j) & 1 for j in range(1, 64)] == w[1:64]


def test_whitening_runs_across_frames():
    w = reference_whitening(64 * 4)
    for event in (1, 2, 3):
        word = frame.build_frame(0, event, False)
        assert word & 1 == 0
        assert [(word >> j) & 1 for j in range(1, 64)] == w[64 * event + 1:64 * event + 64]


def test_whitening_restarts_every_orbit():
    rng = random.Random(9)
    payload = rng.getrandbits(63)
    w = reference_whitening(64 * 594)
    last = frame.build_frame(payload, 593, False)
    expected = sum((((payload >> (j - 1)) & 1) ^ w[64 * 593 + j]) << j for j in range(1, 64))
    assert last & ((1 << 64) - 1) == expected
    assert frame.build_frame(payload, 594, True) == frame.build_frame(payload, 0, True)


def test_marker_and_crc_not_whitened():
    plain = frame.build_frame(0, 0, True) ^ frame.build_frame(0, 0, False)
    assert plain & ((1 << 64) - 1) == 1


def test_open_frame_inverts_build():
    rng = random.Random(10)
    for event in (0, 17, 300, 593):
        payload = rng.getrandbits(63)
        assert frame.open_frame(frame.build_frame(payload, event, event == 0), event) == (int(event == 0), payload)


def test_nibbles_earliest_bit_first():
    word = frame.build_frame(0x123456789ABCDEF & ((1 << 63) - 1), 3, False)
    nibbles = frame.frame_nibbles(word)
    assert len(nibbles) == 18
    for k, nibble in enumerate(nibbles):
        assert nibble == sum(((word >> (4 * k + b)) & 1) << b for b in range(4))


# Lane bit map

def lane_bit_rule(s):
    if s < 48:
        return s // 3, s % 3
    t = s - 48
    return (t % 64) // 4, 3 + 4 * (t // 64) + t % 4


def payloads_by_rule(towers):
    payloads = [0] * 32
    for side in range(2):
        for s in range(1008):
            row, column, bit = s // 84, (s % 84) // 28 + 3 * side, s % 28
            lane, payload_bit = lane_bit_rule(s)
            payloads[16 * side + lane] |= ((towers[row][column] >> bit) & 1) << payload_bit
    return payloads


def test_stream_position_rule():
    for s in range(1008):
        assert frame.stream_position(s) == lane_bit_rule(s)


def test_lane_map_is_a_bijection():
    seen = {lane_bit_rule(s) for s in range(1008)}
    assert seen == {(lane, bit) for lane in range(16) for bit in range(63)}


def test_lane_payloads_follow_the_map():
    rng = random.Random(11)
    for _ in range(5):
        towers = [[rng.getrandbits(28) for _ in range(6)] for _ in range(12)]
        payloads = frame.region_to_lane_payloads(towers)
        assert payloads == payloads_by_rule(towers)
        assert frame.lane_payloads_to_region(payloads) == towers


def test_single_tower_bits():
    towers = [[0] * 6 for _ in range(12)]
    towers[0][0] = 1
    assert frame.region_to_lane_payloads(towers) == [1] + [0] * 31
    towers[0][0] = 0
    towers[11][5] = 1 << 27
    payloads = frame.region_to_lane_payloads(towers)
    # Stream bit 1007 of the right side: t = 959, lane 15, payload bit 62
    assert payloads == [0] * 31 + [1 << 62]


def test_rows_complete_at_listed_nibbles():
    complete = []
    for row in range(12):
        last = max((lane_bit_rule(s)[1] + 1) // 4 for s in range(84 * row, 84 * row + 84))
        complete.append(last)
    assert complete == [1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14, 15]
    assert tuple(complete) == params.ROW_COMPLETE_NIBBLE
    for s in range(1008):
        assert frame.stream_nibble(s) == (lane_bit_rule(s)[1] + 1) // 4


@pytest.mark.parametrize("lane", [0, 5, 15, 16, 31])
def test_lane_carries_63_tower_bits(lane):
    assert len(frame.lane_bits_of_towers(lane)) == 63
