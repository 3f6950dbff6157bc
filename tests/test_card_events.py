"""Lost lanes, spy and playback, reset steps and clock settings in the timeline."""

import pytest

from djtmodel import bus, frame, params, vectors
from djtmodel.output import output_payload, score_event


def case(**extra):
    base = {"name": "unit", "seed": 5, "geo": 11, "rx_delay": 70, "l1_latency": 42, "ttc_phase": 0,
            "bc0_crossing": 1000, "ncyc": 14400, "config_kind": "realistic",
            "ensemble": {"trees": 4, "kind": "mixed"}, "skew": "none"}
    base.update(extra)
    return base


def frame_of(words, start, lane):
    return sum(((words[start + k] >> (4 * lane)) & 0xF) << (4 * k) for k in range(params.NIBBLES))


@pytest.fixture(scope="module")
def lost():
    return vectors.Timeline(case(
        lane_mask=1 << 27,
        lost=[{"lanes": [9], "events": [40, 41]}, {"lanes": [27], "events": [45, 48]},
              {"lanes": [14], "events": [60, 200]}],
        lock_events=[80])).build()


def test_lost_lane_sends_nothing(lost):
    lanes = lost.lane_lines()
    start = lost.arrival(100) - 17
    assert frame_of(lanes, start, 14) == 0
    assert frame.check_frame(frame_of(lanes, start, 13))


def test_data_error_while_a_lane_is_lost_and_until_it_relocks(lost):
    # Two lost frames leave lane 9 locked; 141 lost frames unlock lane 14
    # until event 0 of the next orbit.
    assert [lost.data_error(g) for g in (39, 40, 41, 42)] == [False, True, True, False]
    assert all(lost.data_error(g) for g in range(60, 594))
    assert lost.data_error(594) is None and not lost.checked[594]
    assert lost.data_error(595) is False and lost.checked[595]


def test_masked_lost_lane_is_taken_as_zero(lost):
    g = 50
    assert lost.checked[g] and lost.data_error(g) is False
    assert lost.core_input(g)[0][27] == 0
    expect = lost.expect_lines()
    start = lost.output_start(g)
    enables = [(expect[start + k] >> 24) & 0x3F for k in range(params.NIBBLES)]
    assert [e & 0x1F for e in enables] == [0x1F] * 18


def test_lane_lock_reads(lost):
    reads = [op for _, op in lost.busrun if op[1] in (params.REG_LANE_LOCK_LO, params.REG_LANE_LOCK_HI)]
    # lane 14 reads 0, masked lane 27 reads 0, lane 9 has returned
    assert (params.BUS_READ, params.REG_LANE_LOCK_LO, 0xBFFF, 0xFFFF) in reads
    assert (params.BUS_READ, params.REG_LANE_LOCK_HI, 0xF7FF, 0xFFFF) in reads


def test_undecided_relock_is_refused():
    # The lane returns 103 events before event 0, between the 64 and 160
    # frames that alignment can take.
    with pytest.raises(ValueError):
        vectors.Timeline(case(lost=[{"lanes": [3], "events": [400, 490]}])).build()


@pytest.fixture(scope="module")
def spy():
    return vectors.Timeline(case(
        corrupt=[{"lane": 12, "events": [83], "where": "payload"}],
        spy=[{"action": "capture", "event": 80, "frames": 8},
             {"action": "playback", "event": 600, "frames": 8}],
        accepts=[602], ncyc=14600)).build()


def test_spy_words_hold_the_plain_nibbles_of_the_lanes(spy):
    lanes = spy.lane_lines()
    for f in (0, 3, 7):
        g = 80 + f
        for group in (0, 3, 7):
            for nibble in (0, 5, 15):
                word = 0
                for q in range(4):
                    line = frame_of(lanes, spy.arrival(g) - 17, 4 * group + q)
                    plain = line ^ frame.WHITENING_MASKS[spy.event_number(g)]
                    word |= ((plain >> (4 * nibble)) & 0xF) << (4 * q)
                assert spy._spy_word(group, f, nibble, 0) == (word, 0xFFFF)
    # lane 12 failed its check in frame 3, lane 13 did not
    assert spy._spy_word(3, 3, 0, 1) == (0, 1)
    assert spy._spy_word(3, 3, 1, 1) == (1, 1)
    assert spy._spy_word(3, 3, 4, 1) == (0, 0)


def test_played_events_score_the_captured_regions(spy):
    bank = spy.bank_of(600)[1]
    for f in (0, 2, 5):
        g = 600 + f
        result = score_event(spy.config, bank, spy.regions[80 + f])
        assert spy.outputs[g] == output_payload(spy.bx(g), result.candidates, False, False, 1)
    # the captured frame with a failed check gives error-marked results
    assert spy.data_error(603) is True
    assert spy.core_input(602)[0] == spy.lane_payloads[82]


def test_spy_commands(spy):
    commands = {code: (crossing, argument) for crossing, code, argument in spy.commands
                if code in (params.CMD_SPY_START, params.CMD_PLAYBACK_START)}
    for code, g in ((params.CMD_SPY_START, 80), (params.CMD_PLAYBACK_START, 600)):
        crossing, argument = commands[code]
        assert argument == spy.bx(g) - 2
        assert 3 * (crossing + params.COMMAND_CROSSINGS) <= spy.arrival(g - 2)
    controls = [op for _, op in spy.busrun if op[1] == params.REG_SPY_CTRL]
    assert controls == [bus.write(params.REG_SPY_CTRL, 7), bus.write(params.REG_SPY_CTRL, 0x107)]


def test_load_while_playing_is_refused():
    with pytest.raises(ValueError):
        vectors.Timeline(case(spy=[{"action": "playback", "event": 60, "frames": 8},
                                   {"action": "load", "frame": 1, "event": 58}])).build()


def test_reset_steps_and_unchecked_events():
    timeline = vectors.Timeline(case(
        ncyc=35600, host="fast", arm_before_reset=True,
        resets=[{"step": "soft", "event": 100}, {"step": "pin", "event": 600, "ready_us": 60}])).build()
    steps = [(cycle, op) for cycle, op in timeline.busrun if op[0] == params.BUS_RESET_STEP]
    assert [op[1] for _, op in steps] == [params.STEP_SOFT, params.STEP_PIN]
    assert steps[0][0] == timeline.arrival(100)
    # soft reset: events from the first cut frame to event 0 of the next orbit
    first, last = timeline.dark[0]
    assert timeline.output_start(first) + params.NIBBLES > timeline.arrival(100)
    assert timeline.output_start(first - 1) + params.NIBBLES <= timeline.arrival(100)
    assert last == 594 and not timeline.checked[594] and timeline.checked[595]
    # the swap is armed before the first core reset
    arm = [cycle for cycle, op in timeline.busrun if op == bus.write(params.REG_BANK_CTRL, 1)]
    assert arm[0] < timeline.arrival(100)
    # after the card reset the host sets the card up again and swaps to bank 1
    swaps = [crossing for crossing, code, _ in timeline.commands if code == params.CMD_BANK_SWAP]
    assert len(swaps) == 2 and 3 * swaps[1] > arm[1] > steps[1][0]
    last = timeline.dark[1][1]
    assert last % 594 == 0 and 3 * timeline.bc0_crossing(last) > 3 * swaps[1] and timeline.checked[last + 1]
    assert timeline.bank_of(last + 1)[0] == 1


def test_flash_step_keeps_every_event_checked():
    plain = vectors.Timeline(case(accepts=[3])).build()
    timeline = vectors.Timeline(case(accepts=[3], flash=[{"event": 100, "events": 300}])).build()
    steps = [(cycle, op) for cycle, op in timeline.busrun if op[0] == params.BUS_FLASH_STEP]
    assert steps == [(timeline.arrival(100), bus.flash_step(300))]
    assert bus.format_op(steps[0][1], steps[0][0]).startswith(f"{timeline.arrival(100):06X}B")
    assert timeline.checked == plain.checked and not timeline.dark


def test_bus_operations_inside_a_flash_step_are_refused():
    with pytest.raises(ValueError):
        vectors.Timeline(case(flash=[{"event": 1, "events": 300}])).build()


def test_clock_settings_and_count_range():
    timeline = vectors.Timeline(case(clocks={"clk50_ppm": -100, "clk40_ppm": -100, "clk40_drift_ppm": 200,
                                             "count_events": [100]})).build()
    assert dict(timeline.settings())["clk40_drift_ppm"] == 200
    reads = [op for _, op in timeline.busrun if op[0] == params.BUS_READ_RANGE]
    # 4096 x 0.8 = 3276.8 edges, from 1.0 to 1.0002 times that
    assert reads == [bus.read_range(params.REG_CLOCK_COUNT, 3275, 3279)]


def test_blocks_that_collide_are_refused():
    with pytest.raises(ValueError):
        vectors.Timeline(case(bus_test={"event": 3})).build()


@pytest.fixture(scope="module")
def marker():
    return vectors.Timeline(case(corrupt=[{"lane": 7, "events": [114], "where": "marker"},
                                          {"lane": 22, "events": [594], "where": "marker"}])).build()


@pytest.mark.parametrize("lane, g, bit", [(7, 114, 0), (22, 594, 1)])
def test_marker_error_fails_the_check_of_its_own_frame(marker, lane, g, bit):
    lanes = marker.lane_lines()
    line = frame_of(lanes, marker.lane_arrival(g) - 17, lane)
    assert not frame.check_frame(line)
    assert line & 1 != bit
    assert frame.check_frame(line ^ 1)


def test_marker_error_costs_its_own_event_only(marker):
    assert [marker.data_error(g) for g in (113, 114, 115, 593, 594, 595)] == [False, True, False, False, True, False]
    assert all(marker.checked[g] for g in (114, 115, 594, 595))


def test_unknown_corruption_is_refused():
    with pytest.raises(ValueError, match="unknown corruption"):
        vectors.Timeline(case(corrupt=[{"lane": 7, "events": [114], "where": "timing"}])).build()


def test_empty_regions_and_no_candidate_setting():
    timeline = vectors.Timeline(case(regions="empty", no_candidates=True, ncyc=5460,
                                     config={"cand_cut": 1})).build()
    assert all(payload == 0 for g in (0, 50) for payload in timeline.lane_payloads[g])
    assert ("no_candidates", 1) in timeline.settings()
    assert all(not timeline.results[g][1].candidates for g in timeline.results)
