"""Timing-line commands, accept latency and the vector files."""

import pytest

from djtmodel import frame, params, vectors
from djtmodel.config import Config


def small_case(**extra):
    case = {"name": "unit", "seed": 3, "geo": 11, "rx_delay": 70, "l1_latency": 42,
            "bc0_crossing": 300, "ncyc": 2400, "config_kind": "realistic",
            "ensemble": {"trees": 4, "kind": "mixed"}, "skew": "none", "accepts": [2]}
    case.update(extra)
    return case


@pytest.fixture(scope="module")
def timeline():
    return vectors.Timeline(small_case()).build()


@pytest.mark.parametrize("rx_delay, low, high", [
    (0, 16, 180), (40, 30, 166), (41, 30, 166), (42, 30, 166), (43, 31, 165), (72, 40, 156),
])
def test_l1_latency_limits(rx_delay, low, high):
    config = Config([[0] * 64] * 288, rx_delay=rx_delay)
    assert config.latency_limits() == (low, high)


def test_slot_is_geographic_address_mod_6():
    assert [Config([], geo=g).slot for g in (0, 5, 6, 13, 31)] == [0, 5, 0, 1, 1]


def test_command_bits_by_hand():
    # BC0: code 0001, argument 0, one 1 in the body, so parity 0
    assert vectors.command_bits(1, 0) == [1, 0, 0, 0, 1] + [0] * 12 + [0]
    # Code 5, argument 0x0A5: six ones, so parity 1
    bits = vectors.command_bits(5, 0x0A5)
    assert bits == [1, 0, 1, 0, 1, 0, 0, 0, 0, 1, 0, 1, 0, 0, 1, 0, 1, 1]
    assert len(bits) == 18 and sum(bits[1:]) % 2 == 1


def test_event_crossings_and_latency(timeline):
    # Slot 5, first BC0 at timeline crossing 300: event g is crossing 305 + 6g
    assert timeline.slot == 5
    assert timeline.crossing_of(2) == 317
    assert timeline.arrival(2) == 3 * 317 + 70
    assert timeline.output_start(2) == 3 * 317 + 70 + 36
    assert timeline.bx(2) == 17


def test_accept_crossing(timeline):
    ttc = timeline.ttc_lines()
    accepted = [x for x, value in enumerate(ttc) if value & 2]
    assert accepted == [timeline.crossing_of(2) + 42]
    # The accepted crossing is one of this card's: (c - L1_LATENCY - BC0) mod 6 = slot
    assert (accepted[0] - 42 - 300) % 6 == 5


def test_foreign_accept_for_this_card_is_refused():
    with pytest.raises(ValueError):
        vectors.Timeline(small_case(foreign_accepts=[305 + 42])).build()
    vectors.Timeline(small_case(foreign_accepts=[306 + 42])).build()


def test_first_bc0_on_the_command_line(timeline):
    ttc = timeline.ttc_lines()
    assert [value & 1 for value in ttc[300:318]] == vectors.command_bits(1, 0)


def test_vector_files(timeline, tmp_path):
    files = timeline.write(str(tmp_path))
    meta = [int(line, 16) for line in (tmp_path / "meta.hex").read_text().split()]
    assert meta == [2400, len(files["config.hex"]), 70, 11, len(files["busrun.hex"]), 36]
    assert all(len(line) == 13 for line in files["config.hex"])
    assert all(len(line) == 19 for line in files["busrun.hex"])
    assert len(files["ttc.hex"]) == 800
    assert len(files["lanes.hex"]) == 2400 and all(len(line) == 32 for line in files["lanes.hex"])
    assert len(files["expect.hex"]) == 2400 and all(len(line) == 8 for line in files["expect.hex"])
    assert [int(v, 16) for v in files["skew.hex"]] == [0] * 32


def test_lane_frames_end_at_reference_arrival(timeline):
    lanes = timeline.lane_lines()
    for g in (1, 2, 3):
        end = timeline.arrival(g)
        n = timeline.event_number(g)
        for lane in (0, 16, 31):
            word = sum(((lanes[end - 17 + k] >> (4 * lane)) & 0xF) << (4 * k) for k in range(18))
            assert frame.check_frame(word)
            assert word & 1 == int(n == 0)


def test_expected_output_frames(timeline):
    expect = timeline.expect_lines()
    g = 3
    start = timeline.output_start(g)
    assert start % 18 == (3 * 300 + 3 * 5 + 70 + 36) % 18
    for lane in range(5):
        word = sum(((expect[start + k] >> (4 * lane)) & 0xF) << (4 * k) for k in range(18))
        assert frame.check_frame(word)
        assert all((expect[start + k] >> (24 + lane)) & 1 for k in range(18))
        marker, payload = frame.open_frame(word, timeline.event_number(g))
        assert payload == ((timeline.outputs[g] >> (63 * lane)) & ((1 << 63) - 1))
    header = timeline.outputs[g] & 0x7FF
    assert header & 0xFF == timeline.bx(g) & 0xFF


def test_accept_across_the_orbit_boundary():
    # Event 593 of slot 5 is crossing 3563; its accept arrives 42 crossings
    # later, in the next orbit, and must still name crossing 3563
    case = small_case(bc0_crossing=200, ncyc=3 * (200 + 3564 + 400), accepts=[593])
    timeline = vectors.Timeline(case).build()
    ttc = timeline.ttc_lines()
    accepted = [x for x, value in enumerate(ttc) if value & 2]
    assert accepted == [200 + 5 + 6 * 593 + 42]
    assert (accepted[0] - 42 - 200) % params.ORBIT_CROSSINGS == 3563
    assert [value & 1 for value in ttc[200 + 3564:200 + 3564 + 18]] == vectors.command_bits(1, 0)
    timeline.expect_lines()
    headers = [record for _, record, index in timeline.readout_log if index == 0]
    assert [record.crossing for record in headers] == [3563]
    assert field_of(headers[0].header(), 0, 12) == 3563


def field_of(value, low, width):
    return (value >> low) & ((1 << width) - 1)


@pytest.mark.parametrize("ttc_phase, header_event", [(1, 7), (2, 7)])
def test_header_leaves_eight_cycles_after_the_sample(ttc_phase, header_event):
    # The accept for event 2 is sampled 3 * 48 + ttc_phase cycles after the
    # start of its crossing, 65 or 66 cycles after its reference arrival.
    case = small_case(rx_delay=80, l1_latency=48, ttc_phase=ttc_phase, ncyc=3000)
    timeline = vectors.Timeline(case).build()
    headers = [m for m, _, index in timeline.readout_log if index == 0]
    assert headers == [header_event]
    sample = timeline.accept_sample(2)
    assert timeline.arrival(header_event - 1) - sample < 8 <= timeline.arrival(header_event) - sample
