"""RX_DELAY written while the card runs, and RX_DELAY + 3 slot at and below its limit."""

import pytest

from djtmodel import frame, params, vectors
from djtmodel.output import parse_output
from djtmodel.readout import Derandomizer, Record


def move_case(**extra):
    case = {"name": "unit", "seed": 6, "geo": 11, "rx_delay": 80, "l1_latency": 48, "ttc_phase": 1,
            "bc0_crossing": 1300, "ncyc": 15600, "config_kind": "realistic",
            "ensemble": {"trees": 4, "kind": "mixed"}, "skew": "none", "host": "fast",
            "accepts": [30, 545], "rx_delay_write": {"event": 520, "value": 85}}
    case.update(extra)
    return case


@pytest.fixture(scope="module")
def moved():
    return vectors.Timeline(move_case()).build()


def test_move_lands_on_the_next_event_0(moved):
    assert moved.move_event == 594
    assert moved.arrival(593) == 3 * moved.crossing_of(593) + 80 + 5
    assert moved.arrival(592) == 3 * moved.crossing_of(592) + 80
    assert moved.lane_arrival(600) == 3 * moved.crossing_of(600) + 80
    assert moved.skipped == {593}


def test_dropped_events_lie_between_write_and_move(moved):
    flagged = sorted(moved.flagged)
    assert flagged == list(range(flagged[0], 593))
    assert moved.lane_arrival(flagged[0]) - vectors.FRAME_MARGIN > moved.move_at + moved.move_settle
    for g in range(519, flagged[0]):
        assert not moved.checked[g]
    assert moved.checked[518] and moved.checked[594]


def test_dropped_event_sends_both_flags_and_no_candidate(moved):
    g = min(moved.flagged) + 3
    assert moved.checked[g]
    header, candidates = parse_output(moved.outputs[g])
    assert header == {"crossing": moved.bx(g) & 0xFF, "data_error": 1, "timing_error": 1, "bank": 0}
    assert all(window == params.EMPTY_WINDOW and score == 0 for window, score, _, _ in candidates)
    header, _ = parse_output(moved.outputs[594])
    assert header["data_error"] == 0 and header["timing_error"] == 0 and header["bank"] == 1


def test_accept_of_a_dropped_event_gets_a_truncated_record(moved):
    headers = [(m, record) for m, record, index in moved.readout_log if index == 0]
    record = [record for _, record in headers if record.crossing == moved.bx(545)][0]
    assert record.truncated and record.length == 2
    assert (record.data_error, record.timing_error, record.bank) == (1, 0, 0)
    assert moved.truncated_count == 1


def test_lane_frames_stay_in_place(moved):
    lanes = moved.lane_lines()
    for g in (590, 600):
        end = moved.lane_arrival(g)
        word = sum(((lanes[end - 17 + k] >> 4 * 7) & 0xF) << (4 * k) for k in range(18))
        assert frame.check_frame(word)


def test_output_frames_move_by_the_change(moved):
    settings = dict(moved.settings())
    assert settings["move_rx_delay"] == 85
    assert settings["move_cycle"] == moved.output_start(594)
    assert moved.output_start(594) - moved.output_start(592) == 36 + 5
    expect = moved.expect_lines()
    for cycle in range(moved.output_start(592) + 18, moved.output_start(594)):
        assert expect[cycle] >> 24 & 0x3F == 0


def test_write_and_status_reads(moved):
    ops = [op for _, op in moved.busrun]
    assert (params.BUS_WRITE, params.REG_RX_DELAY, 85, 0) in ops
    assert (params.BUS_READ, params.REG_CORE_STATUS, 0, params.STATUS_SYNCHRONIZED) in ops
    assert (params.BUS_READ, params.REG_LANE_LOCK_LO, 0, 0xFFFF) in ops


@pytest.mark.parametrize("change, message", [
    ({"rx_delay_write": {"event": 520, "value": 80}}, "change it"),
    ({"rx_delay_write": {"event": 520, "value": 105}}, "change it"),
    ({"rx_delay_write": {"event": 520, "value": 85}, "skew": [96] * 32}, "skew window"),
    ({"rx_delay_write": {"event": 570, "value": 85}}, "too few"),
])
def test_moves_the_model_refuses(change, message):
    with pytest.raises(ValueError, match=message):
        vectors.Timeline(move_case(**change)).build()


def limit_case(rx_delay, **extra):
    case = {"name": "unit", "seed": 7, "geo": 11, "rx_delay": rx_delay, "l1_latency": 48, "ttc_phase": 2,
            "bc0_crossing": 1300, "ncyc": 16600, "config_kind": "realistic",
            "ensemble": {"trees": 4, "kind": "mixed"}, "skew": "none", "host": "fast"}
    case.update(extra)
    return case


def test_limit_is_83_cycles():
    timeline = vectors.Timeline(limit_case(68)).build()
    assert timeline.first_synced == 0 and timeline.checked[0]
    with pytest.raises(ValueError, match="before BC0"):
        vectors.Timeline(limit_case(67))
    with pytest.raises(ValueError, match="not below"):
        vectors.Timeline(limit_case(68, below_limit=True))


@pytest.mark.parametrize("rx_delay, ttc_phase", [(67, 2), (63, 2), (61, 0)])
def test_between_the_card_edge_and_the_limit_is_refused(rx_delay, ttc_phase):
    with pytest.raises(ValueError, match="card's edge"):
        vectors.Timeline(limit_case(rx_delay, ttc_phase=ttc_phase, below_limit=True, bus_start_event=597))


def test_below_the_limit_the_first_orbit_is_lost():
    timeline = vectors.Timeline(limit_case(62, below_limit=True, bus_start_event=597)).build()
    assert timeline.first_synced == 594
    assert not any(timeline.checked.get(g) for g in range(594))
    assert timeline.checked[594]
    ops = [op for _, op in timeline.busrun]
    assert (params.BUS_READ, params.REG_CORE_STATUS, 0, params.STATUS_SYNCHRONIZED) in ops
    with pytest.raises(ValueError, match="after the first synchronized"):
        vectors.Timeline(limit_case(62, below_limit=True))


def test_record_of_an_event_not_in_the_buffer_is_truncated():
    queue = Derandomizer()
    record = queue.accept(Record(35, 0, False, 1, 0, 0, 0, 11, present=False))
    assert record.truncated and queue.truncated_count == 1 and queue.last_full is None


@pytest.mark.parametrize("value, kept", [(72, 10), (78, 16)])
def test_lowering_cuts_the_old_frame_of_event_592(value, kept):
    timeline = vectors.Timeline(move_case(rx_delay_write={"event": 520, "value": value},
                                          skew=[40] * 32, l1_latency=50)).build()
    expect = timeline.expect_lines()
    start = timeline.output_start(592)
    assert timeline.output_start(593) - start == kept
    enables = [expect[start + k] >> 24 & 0x3F for k in range(18)]
    assert enables == [0x3F] * kept + [0] * (18 - kept)
    first = timeline.output_start(594)
    assert [expect[first + k] >> 24 & 0x3F for k in range(18)] == [0x3F] * 18
