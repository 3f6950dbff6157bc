"""Timeline vectors for the top-level testbench.

Run as ``python3 -m djtmodel.vectors --case tests/cases/NAME.json --out DIR``.
"""

import argparse
import dataclasses
import json
import math
import os
import sys

from . import params as P
from . import bus
from .frame import (build_frame, frame_nibbles, region_to_lane_payloads, lane_payloads_to_region,
                    lane_bits_of_towers, WHITENING_MASKS)
from .output import score_event, output_payload, split_output
from .readout import Derandomizer, Record
from .samples import (make_config, random_ensemble, random_nested, mixed_region, eight_region, late_region,
                      empty_region, upgrade_ensemble, compat_ensemble, rng_for)
from .scorer import HostBank, bank_words, expand, tree_words

# Checks start at event 0 of the first orbit, which the event frame makes
# whole; a lane that is not yet locked there gives it the data error, which
# the model predicts.
FIRST_CHECKED_EVENT = 0

# The card learns of BC0 only after the command's last bit, so the frames of
# event 0 must be read after that or the lanes cannot lock in the first orbit.
BC0_SETTLE_CYCLES = 12

# The card can force its frame to event 0 from orbit cycle 61 + TTC_PHASE
# after the BC0 start bit (the last command bit sampled, its decode, the
# adopted count and 7 cycles of settling), so it synchronizes in the first
# orbit when RX_DELAY + 3 slot is at least FORCE_EDGE + TTC_PHASE. Between
# that and the rule's 83 cycles the generator refuses a case.
FORCE_EDGE = 76

# The event frame of event g runs from about 12 cycles before its reference
# arrival to 5 cycles after it. An RX_DELAY write drops the frame at the end
# of the first event after the write is taken, and the frame starts again at
# the new place at the next event 0. Events within this many cycles of an
# event boundary that the model cannot place exactly are left unchecked.
FRAME_MARGIN = 18

# Line bit that a corrupted frame has inverted. The CRC stays that of the
# correct frame, so the frame fails its check.
CORRUPT_BITS = {"payload": 20, "crc": 66, "marker": 0}

# A bank swap reaches an event whose first window enters after the command.
# Entry lies within these bounds of the reference arrival, and events in
# between are left unchecked.
ENTRY_EARLIEST = -11
ENTRY_LATEST = 24

# With "swap_timing": "exact" an event takes the new bank when its first
# window, FIRST_ENTRY cycles after its reference arrival, enters after the
# command is decoded. The decode is taken to fall within SWAP_DECODE_SPREAD
# cycles after the sample of the parity bit, and commands are placed so that
# no event falls inside that spread, so every event is checked.
FIRST_ENTRY = 4
SWAP_DECODE_SPREAD = 6

# Shadow writes reopen after the leaf read of the old bank's last window: it
# enters LAST_ENTRY cycles after its reference arrival and reads its leaves
# LEAF_READ cycles later. The host is given REOPEN_SLACK more cycles before a
# plain write to the shadow bank, and a write that must land in the first
# cycle that reopens is repeated while it is refused, at most RETRY_ATTEMPTS times.
LAST_ENTRY = 14
LEAF_READ = 8
REOPEN_SLACK = 40
RETRY_ATTEMPTS = 1000
RETRY_LEAD = 240

# Ensemble accesses wait for a free node memory port, so a block of them is
# given more time than other accesses of the fast host.
ENSEMBLE_ACCESS_CYCLES = 64

# A lane that has lost 4 frames in a row searches again. It aligns after at
# least 64 and at most about 140 frames (72 offsets, then 64 passing frames)
# and locks on the next event 0 it reads after that. A lock that falls
# between the two bounds is undecided, and the generator refuses the case.
LOSS_FRAMES = 4
ALIGN_EVENTS = 64
RELOCK_EVENTS = 160

# A lane reset takes effect within this many events of its step.
LANE_RESET_EVENTS = 25

# Time the card is given to be ready again after each reset step, in
# microseconds, above the specification's maxima for core ready.
READY_US = {"soft": 20, "clock": 400, "pin": 400}
STEP_CODES = {"lane": P.STEP_LANE, "soft": P.STEP_SOFT, "clock": P.STEP_CLOCK, "pin": P.STEP_PIN}
CYCLES_PER_US = 120

# Lanes left to the eye scan. The edge tap of a lane is where its bit edges
# meet the sampling edges, which lie on the bit boundaries of the timeline, and
# every search tap must be clear of the edges so that a lane aligns at whichever
# one it is parked on.
BIT_PS = 25000 / 12
TAP_PS = 25
SEARCH_TAPS = (64, 32, 96)
EDGE_CLEARANCE_TAPS = 3

# Eye scan bounds in cycles, from the timing of the engine in the
# specification. A lane cannot be centred before it has aligned (64 frames)
# and made 3 probes of at least 0.75 us. It is centred at the latest after a
# move of 127 taps (5.1 us), alignment within RELOCK_EVENTS frames and the
# scans of every lane of its side that waits with it, 48 us each.
EYE_EARLIEST = 64 * 18 + 3 * 90
EYE_SETTLE = 612 + RELOCK_EVENTS * 18
EYE_SCAN = 5760

# Bus access times in cycles, used to keep blocks of accesses apart
ACCESS_CYCLES = {"standard": 70, "fast": 50, "slow": 800}

DEFAULTS = {
    "seed": 1, "geo": 9, "rx_delay": 80, "l1_latency": 48, "ttc_phase": 0,
    "bc0_crossing": 1300, "ncyc": 5460, "config_kind": "random", "config": {},
    "ensemble": {"trees": 16, "kind": "full", "extreme": 0.1},
    "accepts": [], "accept_rule": None, "foreign_accepts": [],
    "regions": "mixed", "skew": "random", "lane_mask": 0, "corrupt": [], "swap": None,
    "bus_spacing": 120, "bus_start_event": 2,
    "host": "standard", "clocks": {}, "lost": [], "spy": [], "resets": [], "bus_test": None,
    "arm_before_reset": False, "lock_events": [], "flash": [],
    "delays": "manual", "bus_during_run": True, "phases_ps": None,
    "rx_delay_write": None, "below_limit": False,
    "model_release": "1.1", "program": [], "swap_timing": "window", "bank_checks": False,
    "late_shifts": None, "no_candidates": False,
}


def command_bits(code, argument):
    """18 ttc_cmd bits: start, code, argument, odd parity."""
    body = [(code >> (3 - k)) & 1 for k in range(4)] + [(argument >> (11 - k)) & 1 for k in range(12)]
    return [1] + body + [1 - (sum(body) & 1)]


class Timeline:
    """Events, commands, bus operations and expected outputs of one case."""

    def __init__(self, case, release=P.RELEASE):
        self.case = dict(DEFAULTS, **case)
        c = self.case
        # The image is the release of the card under test, the model release
        # the one whose rules give the expected frames.
        self.image = release
        self.model_release = c["model_release"] if release != "1.0" else "1.0"
        if release == "1.0" and self.needs_upgrade():
            raise ValueError("the case needs release 1.1")
        self.ncyc = c["ncyc"] - c["ncyc"] % 3
        self.crossings = self.ncyc // 3
        self.bc0 = c["bc0_crossing"]
        self.config = make_config(rng_for(c["seed"], "config"), c["config_kind"], **c["config"])
        for key in ("geo", "rx_delay", "l1_latency", "ttc_phase", "lane_mask"):
            setattr(self.config, key, c[key])
        if c["late_shifts"] is not None:
            self.config.shifts[8:10] = c["late_shifts"]
        if c["delays"] not in ("manual", "automatic"):
            raise ValueError(f"unknown delay mode {c['delays']}")
        self.automatic = c["delays"] == "automatic"
        self.config.automatic_delays = self.automatic
        if self.automatic and c["resets"]:
            raise ValueError("reset steps are not modelled with automatic delays")
        low, high = self.config.latency_limits()
        if not low <= self.config.l1_latency <= high:
            raise ValueError(f"L1_LATENCY must lie in {low}..{high}")
        self.slot = self.config.slot
        # Below the limit the frame misses the event 0 of the first BC0's
        # orbit and starts at the next one, so checks begin an orbit later.
        self.first_synced = 0
        if self.config.rx_delay + 3 * self.slot - 17 < 3 * P.COMMAND_CROSSINGS + BC0_SETTLE_CYCLES:
            if not c["below_limit"]:
                raise ValueError("event 0 is read before BC0 is decoded, raise RX_DELAY")
            if self.config.rx_delay + 3 * self.slot >= FORCE_EDGE + self.config.ttc_phase:
                raise ValueError("RX_DELAY + 3 slot lies between the card's edge and the rule's limit")
            self.first_synced = P.EVENTS_PER_ORBIT
        elif c["below_limit"]:
            raise ValueError("below_limit is set, but RX_DELAY + 3 slot is not below its limit")
        if self.first_synced and c["bus_during_run"] and c["bus_start_event"] <= self.first_synced:
            raise ValueError("the run's bus operations must start after the first synchronized event")
        if c["host"] not in ACCESS_CYCLES:
            raise ValueError(f"unknown host style {c['host']}")
        self.move = c["rx_delay_write"]
        self.flagged = set()
        self.skipped = set()
        if self.move:
            self._plan_move()
        self.commands = []
        self.l1a = set()
        self.busrun = []
        self.blocks = []
        self.dark = []
        self.played = {}
        self.spy_memory = {}
        self.spy_busy = []
        self.spy_loads = []

    def needs_upgrade(self):
        """True when the case writes second-score settings, which release 1.0 refuses."""
        c = self.case
        return bool(c["ensemble"].get("kind") == "upgrade" or c["program"] or c["bank_checks"]
                    or c["swap_timing"] != "window")

    # Event timing

    def crossing_of(self, g):
        """Timeline crossing of event g (event 0 of the first orbit is g = 0)."""
        return self.bc0 + self.slot + 6 * g

    def rx_delay_of(self, g):
        """RX_DELAY in effect for event g."""
        if self.move and g >= self.move_event - 1:
            return self.move["value"]
        return self.config.rx_delay

    def arrival(self, g):
        """Reference arrival cycle of event g (last input nibble at the pins)."""
        return 3 * self.crossing_of(g) + self.rx_delay_of(g)

    def lane_arrival(self, g):
        """Cycle in which the lanes deliver the last nibble of event g, which an RX_DELAY write does not move."""
        return 3 * self.crossing_of(g) + self.config.rx_delay

    def output_start(self, g):
        """Cycle of the first output nibble of event g."""
        return self.arrival(g) + P.LATENCY

    def accept_sample(self, g):
        """Cycle in which the accept for event g is sampled."""
        return 3 * (self.crossing_of(g) + self.config.l1_latency) + self.config.ttc_phase

    def event_number(self, g):
        """Event number within its orbit."""
        return g % P.EVENTS_PER_ORBIT

    def bx(self, g):
        """Crossing number b of event g."""
        return 6 * self.event_number(g) + self.slot

    def bc0_crossing(self, g0):
        """Timeline crossing of the BC0 command that starts the orbit of event g0."""
        return self.bc0 + P.ORBIT_CROSSINGS * (g0 // P.EVENTS_PER_ORBIT)

    # RX_DELAY written in the run

    def _plan_move(self):
        """Place the write, its settling time and the event 0 from which the frame runs at the new RX_DELAY."""
        c = self.case
        value = self.move["value"]
        shift = value - self.config.rx_delay
        if not -P.CYCLES_PER_EVENT < shift <= P.SKEW_WINDOW_CYCLES or shift == 0:
            raise ValueError("an RX_DELAY write in the run must change it by -17 to 24 cycles")
        if c["resets"] or c["lost"] or c["spy"] or c["flash"] or self.automatic or c["phases_ps"] is not None:
            raise ValueError("an RX_DELAY write in the run is modelled only with steady lanes")
        low, high = dataclasses.replace(self.config, rx_delay=value).latency_limits()
        if not low <= self.config.l1_latency <= high:
            raise ValueError(f"L1_LATENCY must lie in {low}..{high} for the new RX_DELAY")
        # The lanes keep their place, so each one is earlier than the new reference by its skew plus the shift
        for lane, bits in enumerate(self.skew_values()):
            if not 0 <= bits + 4 * shift <= 4 * P.SKEW_WINDOW_CYCLES:
                raise ValueError(f"lane {lane} leaves the skew window at the new RX_DELAY")
        self.move_at = self.lane_arrival(self.move["event"])
        self.move_settle = 2 * c["bus_spacing"] + ACCESS_CYCLES[c["host"]] + 2 * P.CYCLES_PER_EVENT
        # The frame is forced to its new place a few cycles before the new
        # event 0 begins, and only once the write has dropped it.
        self.move_event = (self.move["event"] // P.EVENTS_PER_ORBIT + 1) * P.EVENTS_PER_ORBIT
        while 3 * self.crossing_of(self.move_event) + value - 12 - 2 * FRAME_MARGIN <= self.move_at + self.move_settle:
            self.move_event += P.EVENTS_PER_ORBIT
        self.skipped = {self.move_event - 1}

    def _build_move(self):
        """Events around the move: unchecked where the drop is not placed exactly, flagged after it."""
        if not self.move:
            return
        settled = self.move_at + self.move_settle
        for g in range(self.g_first, min(self.move_event, self.g_last + 1)):
            arrival = self.lane_arrival(g)
            if arrival + FRAME_MARGIN < self.move_at:
                continue
            if g < self.move_event - 1 and arrival - FRAME_MARGIN > settled:
                state = "unlocked"
                self.flagged.add(g)
            else:
                state = "unknown"
            for lane in range(P.LANES):
                self._mark(lane, g, g, state)
        if len(self.flagged) < 12:
            raise ValueError("write RX_DELAY earlier, too few events are left between the write and event 0")

    def _build_move_ops(self):
        """The write, a read-back, the dropped frame seen in the registers, and the frame back after event 0."""
        if not self.move:
            return
        value = self.move["value"]
        self._block(self.move_at, [bus.write(P.REG_RX_DELAY, value), bus.read(P.REG_RX_DELAY, value)])
        middle = sorted(self.flagged)[4]
        self._block(self.arrival(middle), [bus.read(P.REG_CORE_STATUS, 0, P.STATUS_SYNCHRONIZED),
                                           bus.read(P.REG_LANE_LOCK_LO, 0), bus.read(P.REG_LANE_LOCK_HI, 0)])
        after = self.move_event + 3
        locks = self._lock_masks(after, after + 8)
        self._block(self.arrival(after), [bus.read(P.REG_CORE_STATUS, P.STATUS_SYNCHRONIZED, P.STATUS_SYNCHRONIZED),
                                          bus.read(P.REG_LANE_LOCK_LO, locks[0], locks[0]),
                                          bus.read(P.REG_LANE_LOCK_HI, locks[1], locks[1])])

    def _build_late_sync_ops(self):
        """Below the limit the frame is not valid and no lane locks in the first orbit."""
        if not self.first_synced or not self.case["bus_during_run"]:
            return
        self._block(self.arrival(self.first_synced // 2),
                    [bus.read(P.REG_CORE_STATUS, 0, P.STATUS_SYNCHRONIZED),
                     bus.read(P.REG_LANE_LOCK_LO, 0), bus.read(P.REG_LANE_LOCK_HI, 0)])

    # Build

    def build(self):
        """Generate every event and the expected outputs."""
        self.g_first = -((self.config.rx_delay + 3 * (self.bc0 + self.slot)) // 18)
        while self.arrival(self.g_first) < 0:
            self.g_first += 1
        self.g_last = self.g_first
        while self.arrival(self.g_last + 1) - 17 < self.ncyc:
            self.g_last += 1

        self._build_banks()
        self._build_commands()
        self._build_regions()
        self._build_lane_states()
        self._build_busrun()
        self._build_move_ops()
        self._build_late_sync_ops()
        self._build_program()
        self._build_resets()
        self._build_flash()
        self._build_bus_test()
        self._build_spy()
        self._build_clock_checks()
        self._build_lock_checks()
        self._score_events()
        self._build_accepts()
        self._build_readout()
        self._finish_busrun()
        return self

    def _ensemble(self, rng, spec):
        """(bank memory, nested trees) of an ensemble described in a case."""
        kind = spec.get("kind", "full")
        if kind == "upgrade":
            return upgrade_ensemble(rng, spec["score2_trees"], spec.get("rank_key", 0), spec.get("score2_shift", 0),
                                    spec.get("count"), spec.get("trees_kind", "full"), spec.get("extreme", 0.1),
                                    spec.get("wide_extreme"), spec.get("late", 0.4))
        if kind == "compat":
            return compat_ensemble(rng, spec.get("extreme", 0.1))
        trees, nested = random_ensemble(rng, spec["trees"], kind, spec.get("extreme", 0.1))
        return bank_words(trees), nested

    def snapshot(self, index):
        """The bank that a swap to `index` makes active, or None when the host has not written all of it."""
        host = self.hosts[index]
        return host.bank(self.model_release) if host.known() else None

    def _build_banks(self):
        c = self.case
        self.shadow, self.nested = self._ensemble(rng_for(c["seed"], "ensemble"), c["ensemble"])
        self.hosts = {0: HostBank(), 1: HostBank(self.shadow)}
        self.config_bank_ops = self._illegal_ops(self.hosts[1], restore=True) if c["bank_checks"] else []
        if c["swap"]:
            self.swap_memory, _ = self._ensemble(rng_for(c["seed"], "swap"), dict(c["swap"]))

    def _add_command(self, crossing, code, argument=0):
        self.commands.append((crossing, code, argument))

    def _command_free(self, crossing):
        return all(abs(crossing - other) > P.COMMAND_CROSSINGS + 1 for other, _, _ in self.commands)

    def _command_near(self, crossing, code, argument=0, step=-1):
        """Place a command at the first free crossing from `crossing` on, going in `step`."""
        while not self._command_free(crossing):
            crossing += step
        self._add_command(crossing, code, argument)
        return crossing

    def _build_commands(self):
        # Bank 0 is active after reset and the configuration fills bank 1, so
        # the first swap comes before BC0.
        self._add_command(self.bc0 - 100, P.CMD_RESYNC)
        self._add_command(self.bc0 - 70, P.CMD_BANK_SWAP)
        self.swaps = [(self.bc0 - 70, 1, self.snapshot(1))]
        self.active = 1
        self.retries = []
        self.retry_ends = {}
        self._add_command(self.bc0 - 40, P.CMD_EC0)
        crossing = self.bc0
        while crossing + P.COMMAND_CROSSINGS < self.crossings:
            self._add_command(crossing, P.CMD_BC0)
            crossing += P.ORBIT_CROSSINGS

    def swap_side(self, g, crossing):
        """Whether event g comes "after" or "before" a swap command at `crossing`, None when undecided."""
        if self.case["swap_timing"] == "exact":
            first = self.arrival(g) + FIRST_ENTRY
            decode = 3 * (crossing + P.COMMAND_CROSSINGS - 1) + self.config.ttc_phase
            if first > decode + SWAP_DECODE_SPREAD:
                return "after"
            return "before" if first <= decode else None
        if self.arrival(g) + ENTRY_EARLIEST > 3 * (crossing + P.COMMAND_CROSSINGS) + 3:
            return "after"
        return "before" if self.arrival(g) + ENTRY_LATEST < 3 * crossing else None

    def bank_of(self, g):
        """(active bank index, Bank or None, certain) for event g."""
        index, bank, certain = 0, None, True
        for crossing, new_index, new_bank in sorted(self.swaps, key=lambda swap: swap[0]):
            side = self.swap_side(g, crossing)
            if side == "after":
                index, bank = new_index, new_bank
            elif side == "before":
                break
            else:
                certain = False
                break
        return index, bank, certain

    def _build_regions(self):
        c = self.case
        self.masked_bits = set()
        for lane in range(P.LANES):
            if (c["lane_mask"] >> lane) & 1:
                self.masked_bits |= lane_bits_of_towers(lane)
        self.regions, self.lane_payloads = {}, {}
        for g in range(self.g_first, self.g_last + 1):
            rng = rng_for(c["seed"], "region", g)
            if c["regions"] == "eight":
                region = eight_region(rng, rng.choice((0, 0, 0, 1, 2)))
            elif c["regions"] == "late":
                region = late_region(rng)
            elif c["regions"] == "empty":
                region = empty_region()
            else:
                region = mixed_region(rng)
            self.regions[g] = self._masked(region)
            self.lane_payloads[g] = region_to_lane_payloads(self.regions[g])
        self.corrupt = {}
        for item in c["corrupt"]:
            if item.get("where", "payload") not in CORRUPT_BITS:
                raise ValueError(f"unknown corruption {item['where']}")
            for g in item["events"]:
                self.corrupt.setdefault(g, []).append((item["lane"], item.get("where", "payload")))

    def _masked(self, region):
        for row, column, bit in self.masked_bits:
            region[row][column] &= ~(1 << bit)
        return region

    # Lane states

    def _lanes_of(self, item):
        lanes = item["lanes"]
        return list(range(P.LANES)) if lanes == "all" else list(lanes)

    def _relock_event(self, earliest, latest):
        """Event 0 on which a lane locks when its search starts between cycles earliest and latest."""
        g0 = -(-(self.g_first) // P.EVENTS_PER_ORBIT) * P.EVENTS_PER_ORBIT
        while True:
            if self.arrival(g0) - latest >= 18 * RELOCK_EVENTS:
                return g0
            if self.arrival(g0) - earliest >= 18 * ALIGN_EVENTS:
                raise ValueError(f"lock on event {g0} is undecided, move the lane loss or reset")
            g0 += P.EVENTS_PER_ORBIT

    def _mark(self, lane, first, last, state):
        for g in range(max(first, self.g_first), min(last, self.g_last) + 1):
            if self.lane_state[lane].get(g) != "corrupt":
                self.lane_state[lane][g] = state

    def _build_lane_states(self):
        """Per lane and event: corrupt, lost, unlocked or unknown; a lane absent from the map is good."""
        self.lane_state = [dict() for _ in range(P.LANES)]
        self.lost_frames = set()

        for g, items in self.corrupt.items():
            for lane, _ in items:
                self.lane_state[lane][g] = "corrupt"
        self._build_phases()
        for lane in range(P.LANES):
            self._mark(lane, 0, self.first_synced - 1, "unlocked")
        self._build_move()
        if self.automatic:
            for lane in range(P.LANES):
                self._eye_relock(lane, self.g_first, 0, P.LANES_PER_SIDE)
        for item in self.case["lost"]:
            first, last = item["events"]
            last = self.g_last if last is None else last
            lanes = self._lanes_of(item)
            for lane in lanes:
                for g in range(first, last + 1):
                    self.lost_frames.add((lane, g))
                self._mark(lane, first, last, "lost")
                if last - first + 1 >= LOSS_FRAMES and last < self.g_last:
                    start = self.arrival(last + 1) - 17
                    if self.automatic:
                        side = [other // P.LANES_PER_SIDE for other in lanes].count(lane // P.LANES_PER_SIDE)
                        self._eye_relock(lane, last + 1, start, side)
                        continue
                    g0 = self._relock_event(start, start)
                    self._mark(lane, last + 1, g0 - 1, "unlocked")
                    self._mark(lane, g0, g0, "unknown")

    def _event_zero_from(self, cycle):
        """First event 0 after BC0 whose reference arrival is at or after `cycle`."""
        g0 = max(0, -(-self.g_first // P.EVENTS_PER_ORBIT) * P.EVENTS_PER_ORBIT)
        while self.arrival(g0) < cycle:
            g0 += P.EVENTS_PER_ORBIT
        return g0

    def _eye_relock(self, lane, first, start, waiting):
        """States of an automatic lane whose frames return at cycle `start`, `waiting` lanes of its side with it."""
        earliest = self._event_zero_from(start + EYE_EARLIEST)
        latest = self._event_zero_from(start + EYE_SETTLE + waiting * EYE_SCAN + 18)
        self._mark(lane, first, earliest - 1, "unlocked")
        self._mark(lane, earliest, latest, "unknown")

    # Lane phases

    def _build_phases(self):
        """Phase changes (cycle, lane, ps): every lane from cycle 0, then lost lanes halfway through their loss."""
        c = self.case
        self.phase_changes = []
        if c["phases_ps"] is None:
            if any("phases_ps" in item for item in c["lost"]):
                raise ValueError("new phases for lost lanes need phases_ps for every lane")
            return
        if len(c["phases_ps"]) != P.LANES:
            raise ValueError(f"phases_ps needs {P.LANES} values")
        for lane, ps in enumerate(c["phases_ps"]):
            self._check_phase(lane, ps)
            self.phase_changes.append((0, lane, ps))
        for item in c["lost"]:
            if "phases_ps" not in item:
                continue
            first, last = item["events"]
            lanes = self._lanes_of(item)
            if last is None or last - first + 1 < LOSS_FRAMES or len(item["phases_ps"]) != len(lanes):
                raise ValueError("a phase moves only during a loss of at least 4 frames, one phase per lost lane")
            cycle = (self.arrival(first) - 17 + self.arrival(last)) // 2
            for lane, ps in zip(lanes, item["phases_ps"]):
                self._check_phase(lane, ps)
                self.phase_changes.append((cycle, lane, ps))
        if not self.automatic and len(self.phase_changes) > P.LANES:
            raise ValueError("a lane in manual mode keeps its phase")

    def _check_phase(self, lane, ps):
        if not 0 <= ps < BIT_PS:
            raise ValueError(f"phase {ps} ps of lane {lane} is not within one bit")
        period = BIT_PS / TAP_PS
        edge = (-ps % BIT_PS) / TAP_PS
        for tap in SEARCH_TAPS:
            distance = (tap - edge) % period
            if min(distance, period - distance) < EDGE_CLEARANCE_TAPS:
                raise ValueError(f"lane {lane} at {ps} ps has a bit edge at tap {edge:.1f}, too near search tap {tap}")

    def _lock_masks(self, first, last):
        """LANE_LOCK words of the lanes that stay locked from event first to last."""
        words = [0, 0]
        for lane in range(P.LANES):
            if all(self.lane_state[lane].get(g) in (None, "corrupt") for g in range(first, last + 1)):
                words[lane // 16] |= 1 << (lane % 16)
        return words

    def status(self, lane, g):
        """True when the lane gives a valid frame for event g, False when not, None when undecided."""
        state = self.lane_state[lane].get(g)
        return True if state is None else (None if state == "unknown" else False)

    def received(self, lane, g):
        """Plain payload the card takes from a lane for event g, or None when undecided."""
        state = self.lane_state[lane].get(g)
        if state is None:
            return self.lane_payloads[g][lane]
        if state == "corrupt":
            where = dict(self.corrupt[g])[lane]
            return self.lane_payloads[g][lane] ^ ((1 << 19) if where == "payload" else 0)
        return None

    def core_input(self, g):
        """(payloads, statuses) after playback, None where undecided. A masked lane's payload is 0."""
        if g in self.played:
            payloads, statuses = self.played[g]
        else:
            payloads = [self.received(lane, g) for lane in range(P.LANES)]
            statuses = [self.status(lane, g) for lane in range(P.LANES)]
        mask = self.case["lane_mask"]
        return ([0 if (mask >> lane) & 1 else payload for lane, payload in enumerate(payloads)], statuses)

    def _error_of(self, statuses):
        unmasked = [s for lane, s in enumerate(statuses) if not (self.case["lane_mask"] >> lane) & 1]
        if False in unmasked:
            return True
        return None if None in unmasked else False

    def data_error(self, g):
        """True when an unmasked lane gives no valid frame for event g, None when undecided."""
        return self._error_of(self.core_input(g)[1])

    def in_dark(self, g):
        return any(first <= g <= last for first, last in self.dark)

    def _score_events(self):
        self.results, self.outputs, self.checked = {}, {}, {}
        for g in range(self.g_first, self.g_last + 1):
            index, bank, certain = self.bank_of(g)
            synchronized = g >= self.first_synced
            flagged = g in self.flagged
            payloads, statuses = self.core_input(g)
            error = self._error_of(statuses)
            known = None not in payloads
            self.checked[g] = (synchronized and g >= FIRST_CHECKED_EVENT and certain and bank is not None
                               and error is not None and not self.in_dark(g))
            if bank is None:
                continue
            region = lane_payloads_to_region(payloads) if known else self.regions[g]
            result = score_event(self.config, bank, region)
            self.results[g] = (index, result)
            # A dropped frame finds no result, so it sends bank bit 0
            stream = output_payload(self.bx(g), result.candidates, bool(error), not synchronized or flagged,
                                    0 if flagged else index)
            self.outputs[g] = stream

    def _build_accepts(self):
        c = self.case
        events = list(c["accepts"])
        if c["accept_rule"]:
            events += self._bucket_accepts(*c["accept_rule"]["events"])
        for g in events:
            if g in self.flagged and self.checked.get(g):
                continue
            if not self.checked.get(g) or None in self.core_input(g)[0]:
                raise ValueError(f"accept for event {g}, which is not checked or has undecided payloads")
        self.accepted = sorted(set(events))
        for g in self.accepted:
            self.l1a.add(self.crossing_of(g) + self.config.l1_latency)
        for crossing in c["foreign_accepts"]:
            if (crossing - self.bc0 - self.config.l1_latency) % P.CARDS == self.slot:
                raise ValueError(f"foreign accept at {crossing} is for this card")
            self.l1a.add(crossing)

    def _bucket_accepts(self, first, last):
        """Accept every event the leaky bucket of depth 8 at 150 kHz allows."""
        size, leak = P.ACCEPT_RATE_CROSSINGS
        level, previous, out = 0, None, []
        for g in range(first, last + 1):
            crossing = self.crossing_of(g)
            if previous is not None:
                level = max(0, level - leak * (crossing - previous))
            previous = crossing
            if level + size <= P.ACCEPT_BUCKET_DEPTH * size and self.checked.get(g) and g not in self.corrupt:
                level += size
                out.append(g)
        return out

    def _build_readout(self):
        """Readout lane frames per output slot, in event time."""
        derandomizer = Derandomizer()
        pending = sorted((self.accept_sample(g), g) for g in self.accepted)
        self.readout_log, self.readout_frames, self.records, self.trailers = [], {}, [], {}
        count, started = 0, False
        for m in range(self.g_first, self.g_last + 1):
            while pending and pending[0][0] + P.HEADER_LEAD <= self.arrival(m):
                sample, g = pending.pop(0)
                if g in self.flagged:
                    # A dropped frame leaves its event out of the accept buffer
                    record = Record(self.bx(g), count, True, 1, 0, 0, 0, self.config.geo, present=False)
                else:
                    index, result = self.results[g]
                    record = Record(self.bx(g), count, False, int(self.data_error(g)), 0, index, 0,
                                    self.config.geo, self.core_input(g)[0], split_output(self.outputs[g]))
                count += 1
                if derandomizer.accept(record, sample) is not None:
                    self.records.append((sample, record))
            item = derandomizer.next_frame(self.arrival(m))
            if item is not None and m in self.skipped:
                raise ValueError(f"a readout record is still being sent in event {m}, where the frame moves")
            n = self.event_number(m)
            if item is None:
                frame = build_frame(0, n, False)
            else:
                if self.in_dark(m):
                    raise ValueError(f"a readout record is still being sent in event {m}, during a reset")
                marker, payload, record, index = item
                frame = build_frame(payload, n, marker)
                started = True
                self.readout_log.append((m, record, index))
                if index == record.length - 1:
                    self.trailers[id(record)] = self.arrival(m)
            self.readout_frames[m] = (frame, started and not self.in_dark(m))
        self.truncated_count = derandomizer.truncated_count

    # Bus operations during the timeline

    def _bus(self, cycle, op):
        self._block(cycle, [op], 0)

    def _block(self, cycle, ops, spacing=None):
        """Queue a block of bus operations from `cycle`, `spacing` cycles apart; returns the cycle after it."""
        spacing = self.case["bus_spacing"] if spacing is None else spacing
        entries = []
        for op in ops:
            entries.append((cycle, op))
            cycle += spacing
        self.blocks.append(entries)
        self.busrun.extend(entries)
        return cycle

    def _access(self, style):
        return ACCESS_CYCLES[{P.HOST_STANDARD: "standard", P.HOST_FAST: "fast", P.HOST_SLOW: "slow"}[style]]

    def _build_busrun(self):
        c = self.case
        if not c["bus_during_run"]:
            self.bus_cycle = 0
            return
        spacing = c["bus_spacing"]
        cycle = self.arrival(c["bus_start_event"])
        status = (P.STATUS_SYNCHRONIZED | P.STATUS_ACTIVE_BANK | P.STATUS_SWAP_ARMED)
        locks = self._lock_masks(c["bus_start_event"], c["bus_start_event"] + 8)
        for op in [bus.read(P.REG_CORE_STATUS, P.STATUS_SYNCHRONIZED | P.STATUS_ACTIVE_BANK, status),
                   bus.read(P.REG_LANE_LOCK_LO, locks[0], locks[0]), bus.read(P.REG_LANE_LOCK_HI, locks[1], locks[1]),
                   bus.write_error(P.REG_CAND_CUT, self.config.cand_cut ^ 1),
                   bus.read(P.REG_CAND_CUT, self.config.cand_cut),
                   bus.write(P.REG_MEM_SELECT, P.MEM_ACTIVE),
                   bus.write(P.REG_MEM_ADDR, P.TREE_COUNT_WORD),
                   bus.read(P.REG_MEM_DATA, self.shadow[P.TREE_COUNT_WORD]),
                   bus.write(P.REG_MEM_ADDR, 33),
                   bus.read(P.REG_MEM_DATA, self.shadow[33])]:
            self._bus(cycle, op)
            cycle += spacing

        if c["swap"]:
            memory = self.swap_memory
            ops = bus.memory_writes(P.MEM_SHADOW, memory)
            ops += bus.memory_reads(P.MEM_SHADOW, memory, (0, 63, P.TREE_COUNT_WORD))
            ops += [bus.write(P.REG_BANK_CTRL, 1),
                    bus.read(P.REG_CORE_STATUS, P.STATUS_SWAP_ARMED | P.STATUS_ACTIVE_BANK,
                             P.STATUS_SWAP_ARMED | P.STATUS_ACTIVE_BANK),
                    bus.write(P.REG_MEM_ADDR, 0),
                    bus.write_error(P.REG_MEM_DATA, memory[0] ^ 1)]
            for op in ops:
                self._bus(cycle, op)
                cycle += spacing
            swap_crossing = cycle // 3 + 2 * spacing // 3
            while any(abs(swap_crossing - crossing) <= P.COMMAND_CROSSINGS + 1 for crossing, _, _ in self.commands):
                swap_crossing += P.COMMAND_CROSSINGS + 2
            self._add_command(swap_crossing, P.CMD_BANK_SWAP)
            for word, value in sorted(memory.items()):
                self.hosts[0].write(word, value)
            self.swaps.append((swap_crossing, 0, self.snapshot(0)))
            self.active = 0
            cycle = 3 * (swap_crossing + P.COMMAND_CROSSINGS) + 10 * P.CYCLES_PER_EVENT
            after = [bus.read(P.REG_CORE_STATUS, 0, P.STATUS_SWAP_ARMED | P.STATUS_ACTIVE_BANK),
                     bus.write(P.REG_MEM_SELECT, P.MEM_ACTIVE),
                     bus.write(P.REG_MEM_ADDR, P.TREE_COUNT_WORD),
                     bus.read(P.REG_MEM_DATA, memory[P.TREE_COUNT_WORD]),
                     bus.write(P.REG_MEM_SELECT, P.MEM_SHADOW),
                     bus.write(P.REG_MEM_ADDR, 5),
                     bus.write(P.REG_MEM_DATA, 0x1234),
                     bus.write(P.REG_MEM_ADDR, 5),
                     bus.read(P.REG_MEM_DATA, 0x1234)]
            self.hosts[1].write(5, 0x1234)
            for op in after:
                self._bus(cycle, op)
                cycle += spacing
        self.bus_cycle = cycle

    # Bank program of the release 1.1 cases

    def _build_program(self):
        """In-run steps on the ensemble banks, one after the other from the end of the run-start checks."""
        program = self.case["program"]
        self.before_program = self.bus_cycle
        self.program_first = None
        if not program:
            return
        if not self.case["bus_during_run"]:
            raise ValueError("a bank program needs bus operations during the run")
        cycle = self.bus_cycle
        for step in program:
            if "event" in step:
                cycle = max(cycle, self.arrival(step["event"]))
            handler = getattr(self, "_step_" + step["step"], None)
            if handler is None:
                raise ValueError(f"unknown program step {step['step']}")
            if self.program_first is None:
                self.program_first = cycle
            cycle = handler(cycle, step)
        self.bus_cycle = cycle

    def _ensemble_block(self, cycle, ops):
        self._block(cycle, ops, 0)
        return cycle + len(ops) * ENSEMBLE_ACCESS_CYCLES + self.case["bus_spacing"]

    def _shadow_writes(self, memory):
        """Write words to the shadow bank in loader order, every one of them taken."""
        host = self.hosts[1 - self.active]
        for word, value in sorted(memory.items()):
            if not host.write(word, value):
                raise ValueError(f"shadow word {word} = {value} would be refused")
        return bus.memory_writes(P.MEM_SHADOW, memory)

    def _register_reads(self, select, host):
        ops = [bus.write(P.REG_MEM_SELECT, select), bus.write(P.REG_MEM_ADDR, P.TREE_COUNT_WORD)]
        ops += [bus.read(P.REG_MEM_DATA, host.get(word))
                for word in range(P.TREE_COUNT_WORD, P.SCORE2_SHIFT_WORD + 1)]
        return ops

    def _step_load(self, cycle, step):
        """Load a generated ensemble into the shadow bank, only the trees listed when given."""
        memory, _ = self._ensemble(rng_for(self.case["seed"], "load", step.get("label", cycle)), step["bank"])
        if "trees" in step:
            memory = {word: value for word, value in memory.items()
                      if word >= P.TREE_COUNT_WORD or word // P.WORDS_PER_TREE in step["trees"]}
        ops = self._shadow_writes(memory)
        host = self.hosts[1 - self.active]
        first = min(memory)
        ops += [bus.write(P.REG_MEM_ADDR, first), bus.read(P.REG_MEM_DATA, host.get(first))]
        ops += self._register_reads(P.MEM_SHADOW, host)
        return self._ensemble_block(cycle, ops)

    def _step_reload(self, cycle, step):
        """A release 1.0 loader rewrites the listed trees of the shadow bank and its tree count.

        The new trees use slots 8 to 15 at half of their nodes, which release 1.0 reads as 0.
        """
        rng = rng_for(self.case["seed"], "reload", step.get("label", cycle))
        memory = {}
        for tree in step["trees"]:
            node = random_nested(rng, P.DEPTH, step.get("extreme", 0.1), full=True, late=0.5)
            for word, value in enumerate(tree_words(expand(node))):
                memory[P.WORDS_PER_TREE * tree + word] = value
        memory[P.TREE_COUNT_WORD] = step["count"]
        ops = self._shadow_writes(memory)
        ops += self._register_reads(P.MEM_SHADOW, self.hosts[1 - self.active])
        return self._ensemble_block(cycle, ops)

    def _step_registers(self, cycle, step):
        """Write the shadow bank's tree count and second-score registers in loader order."""
        memory = {}
        for word, name in ((P.TREE_COUNT_WORD, "count"), (P.SCORE2_TREES_WORD, "score2_trees"),
                           (P.RANK_KEY_WORD, "rank_key"), (P.SCORE2_SHIFT_WORD, "score2_shift")):
            if name in step:
                memory[word] = step[name]
        ops = self._shadow_writes(memory)
        ops += self._register_reads(P.MEM_SHADOW, self.hosts[1 - self.active])
        return self._ensemble_block(cycle, ops)

    def _exact_crossing(self, earliest):
        """First free crossing from `earliest` on where a swap command leaves no event undecided."""
        crossing = earliest
        while True:
            near = (3 * crossing - self.arrival(0)) // P.CYCLES_PER_EVENT
            if self._command_free(crossing) and all(self.swap_side(g, crossing) is not None
                                                    for g in range(near - 2, near + 8)):
                return crossing
            crossing += 1

    def _first_event_after(self, crossing):
        g = (3 * crossing - self.arrival(0)) // P.CYCLES_PER_EVENT - 2
        while self.swap_side(g, crossing) != "after":
            g += 1
        return g

    def _step_swap(self, cycle, step):
        """Arm and swap in the shadow bank. With "retry" the host writes RANK_KEY and SCORE2_SHIFT
        of the old bank in the first cycle that shadow writes reopen after the swap."""
        if self.case["swap_timing"] != "exact":
            raise ValueError("a swap in a bank program needs exact swap timing")
        spacing = self.case["bus_spacing"]
        shadow = 1 - self.active
        bank = self.snapshot(shadow)
        if bank is None:
            raise ValueError(f"bank {shadow} is swapped in before the host has written all of it")
        retry = step.get("retry")
        ops = []
        if retry:
            ops += [bus.write(P.REG_MEM_SELECT, P.MEM_SHADOW), bus.write(P.REG_MEM_ADDR_HI, 0),
                    bus.write(P.REG_MEM_ADDR, P.RANK_KEY_WORD)]
        ops += [bus.write(P.REG_BANK_CTRL, 1),
                bus.read(P.REG_CORE_STATUS, P.STATUS_SWAP_ARMED | P.STATUS_SHADOW_BLOCKED,
                         P.STATUS_SWAP_ARMED | P.STATUS_SHADOW_BLOCKED)]
        cycle = self._block(cycle, ops)

        # The retry starts while the swap is armed, RETRY_LEAD cycles before
        # the reopen and `offset` cycles later than that.
        earliest = cycle + 2 * spacing
        if retry:
            earliest = cycle + RETRY_LEAD
        crossing = self._exact_crossing(-(-earliest // 3))
        self._add_command(crossing, P.CMD_BANK_SWAP)
        self.swaps.append((crossing, shadow, bank))
        old = self.active
        self.active = shadow
        g_new = self._first_event_after(crossing)
        reopen = self.arrival(g_new - 1) + LAST_ENTRY + LEAF_READ + 1
        if not retry:
            return max(cycle, reopen + REOPEN_SLACK)
        start = reopen - RETRY_LEAD + step.get("offset", 0)
        if start < cycle:
            raise ValueError("the retry would start before the swap is armed")

        host = self.hosts[old]
        for word, name in ((P.RANK_KEY_WORD, "rank_key"), (P.SCORE2_SHIFT_WORD, "score2_shift")):
            if not host.write(word, retry[name]):
                raise ValueError(f"{name} {retry[name]} would be refused by bank {old}")
        self._block(start, [bus.write_retry(P.REG_MEM_DATA, retry["rank_key"], RETRY_ATTEMPTS),
                            bus.write(P.REG_MEM_DATA, retry["score2_shift"])], 0)
        self.retry_ends[start] = reopen + REOPEN_SLACK
        self.retries.append((start, crossing, reopen, g_new, old, retry["rank_key"], retry["score2_shift"]))
        end = reopen + REOPEN_SLACK + 2 * ACCESS_CYCLES["fast"]
        return self._block(end, [bus.write(P.REG_MEM_ADDR, P.RANK_KEY_WORD),
                                 bus.read(P.REG_MEM_DATA, retry["rank_key"]),
                                 bus.read(P.REG_MEM_DATA, retry["score2_shift"])])

    def _step_sweep(self, cycle, step):
        """Pairs of swaps: out of the upgrade bank with a write at the reopen, and back in.

        The retry starts `offset` cycles later in each pair, so the taken write
        falls at a different point of the host's access rhythm after the reopen.
        """
        keys, shifts = step["rank_keys"], step["score2_shifts"]
        for pair in range(step["pairs"]):
            retry = {"rank_key": keys[pair % len(keys)], "score2_shift": shifts[pair % len(shifts)]}
            cycle = self._step_swap(cycle, {"retry": retry, "offset": step["offset_step"] * pair})
            cycle = self._step_wait(cycle, {"events": step.get("hold_events", 4)})
            cycle = self._step_swap(cycle, {})
            cycle = self._step_wait(cycle, {"events": step.get("hold_events", 4)})
        return cycle

    def _step_wait(self, cycle, step):
        return cycle + P.CYCLES_PER_EVENT * step["events"]

    def _illegal_ops(self, host, select=P.MEM_SHADOW, restore=False):
        """Every kind of illegal second-score setting on a bank, each read back unchanged.

        With `restore` the bank's registers are written back to their values
        at the start, so that the loaded ensemble is the one that is scored.
        """
        saved = {word: host.get(word) for word in range(P.TREE_COUNT_WORD, P.SCORE2_SHIFT_WORD + 1)}
        sequence = [
            (P.TREE_COUNT_WORD, 12), (P.SCORE2_TREES_WORD, 4), (P.RANK_KEY_WORD, 2), (P.SCORE2_SHIFT_WORD, 7),
            (P.TREE_COUNT_WORD, 0), (P.TREE_COUNT_WORD, 17), (P.TREE_COUNT_WORD, 0x8010),
            (P.SCORE2_TREES_WORD, 1), (P.SCORE2_TREES_WORD, 3), (P.SCORE2_TREES_WORD, 5),
            (P.SCORE2_TREES_WORD, 6), (P.SCORE2_TREES_WORD, 7), (P.SCORE2_TREES_WORD, 0x0104),
            (P.SCORE2_TREES_WORD, 0), (P.RANK_KEY_WORD, 3), (P.RANK_KEY_WORD, 0x8001),
            (P.SCORE2_SHIFT_WORD, 16), (P.SCORE2_SHIFT_WORD, 0xFFFF), (P.SCORE2_SHIFT_WORD, 15),
            (P.TREE_COUNT_WORD, 14), (P.SCORE2_TREES_WORD, 4), (P.RANK_KEY_WORD, 1), (P.RANK_KEY_WORD, 2),
            (P.SCORE2_TREES_WORD, 2), (P.RANK_KEY_WORD, 1), (P.SCORE2_TREES_WORD, 0), (P.RANK_KEY_WORD, 0),
            (P.SCORE2_TREES_WORD, 0), (P.TREE_COUNT_WORD, 16), (P.SCORE2_TREES_WORD, 2),
            (P.SCORE2_TREES_WORD, 4), (P.RANK_KEY_WORD, 1), (P.SCORE2_SHIFT_WORD, 3),
            (P.TREE_COUNT_WORD, 13), (P.SCORE2_TREES_WORD, 4), (P.SCORE2_TREES_WORD, 2),
            (P.RANK_KEY_WORD, 2), (P.TREE_COUNT_WORD, 15),
        ]
        ops = [bus.write(P.REG_MEM_SELECT, select), bus.write(P.REG_MEM_ADDR_HI, 0)]
        refused = 0
        for word, value in sequence:
            ops.append(bus.write(P.REG_MEM_ADDR, word))
            if host.write(word, value):
                ops += [bus.write(P.REG_MEM_DATA, value), bus.read(P.REG_MEM_ADDR, word + 1)]
            else:
                refused += 1
                ops += [bus.write_error(P.REG_MEM_DATA, value), bus.read(P.REG_MEM_ADDR, word)]
            ops += self._register_reads(select, host)[1:]

        # nothing behind word 1027
        for word in (P.SCORE2_SHIFT_WORD + 1, 1500, P.BANK_WORDS - 1, P.BANK_WORDS, 0xFFFF):
            ops += [bus.write(P.REG_MEM_ADDR, word), bus.write_error(P.REG_MEM_DATA, 0),
                    bus.read_error(P.REG_MEM_DATA), bus.read(P.REG_MEM_ADDR, word)]
        if refused < 20:
            raise AssertionError("the illegal-setting sequence refuses too few writes")

        if restore:
            restored = {word: value for word, value in saved.items() if word == P.TREE_COUNT_WORD or value}
            for word, value in sorted(restored.items()):
                if not host.write(word, value):
                    raise AssertionError(f"restoring word {word} is refused")
                ops += [bus.write(P.REG_MEM_ADDR, word), bus.write(P.REG_MEM_DATA, value)]
            ops += self._register_reads(select, host)[1:]
        return ops

    def _step_illegal(self, cycle, step):
        """Illegal settings on the shadow bank, and register writes to the active bank, all refused."""
        ops = self._illegal_ops(self.hosts[1 - self.active])
        active = self.hosts[self.active]
        ops += [bus.write(P.REG_MEM_SELECT, P.MEM_ACTIVE)]
        for word in range(P.TREE_COUNT_WORD, P.SCORE2_SHIFT_WORD + 1):
            ops += [bus.write(P.REG_MEM_ADDR, word), bus.write_error(P.REG_MEM_DATA, 0),
                    bus.read(P.REG_MEM_ADDR, word)]
        ops += self._register_reads(P.MEM_ACTIVE, active)
        return self._ensemble_block(cycle, ops)

    def armed_ops(self):
        """With "bank_checks", writes of the armed shadow bank's registers, each refused, and their read-back."""
        if not self.case["bank_checks"]:
            return []
        host = self.hosts[1]
        ops = [bus.write(P.REG_MEM_SELECT, P.MEM_SHADOW)]
        for word, value in ((P.TREE_COUNT_WORD, 3), (P.SCORE2_TREES_WORD, 2), (P.RANK_KEY_WORD, 0),
                            (P.SCORE2_SHIFT_WORD, 9)):
            ops += [bus.write(P.REG_MEM_ADDR, word), bus.write_error(P.REG_MEM_DATA, value)]
        return ops + self._register_reads(P.MEM_SHADOW, host)[1:]

    def _step_active(self, cycle, step):
        """Read the registers of the active bank."""
        return self._ensemble_block(cycle, self._register_reads(P.MEM_ACTIVE, self.hosts[self.active]))

    def _step_copies(self, cycle, step):
        """Read the registers of the active bank from every scorer copy."""
        active = self.hosts[self.active]
        ops = []
        for copy in range(P.SCORERS):
            ops += [bus.write(P.REG_MEM_COPY, copy)] + self._register_reads(P.MEM_ACTIVE, active)
        ops.append(bus.write(P.REG_MEM_COPY, 0))
        return self._ensemble_block(cycle, ops)

    # Reset steps

    def _first_cut(self, cycle):
        """First event whose output frames may be cut by a reset at `cycle`."""
        g = self.g_first
        while self.output_start(g) + P.NIBBLES <= cycle:
            g += 1
        return g

    def _resync_event(self, ready, after_crossing=None):
        """Event 0 from which a card that is ready at cycle `ready` sends checked results again."""
        g0 = -(-max(self.g_first, 0) // P.EVENTS_PER_ORBIT) * P.EVENTS_PER_ORBIT
        while (3 * self.bc0_crossing(g0) < ready or self.arrival(g0) < ready + 18 * RELOCK_EVENTS
               or (after_crossing is not None and self.bc0_crossing(g0) <= after_crossing + P.COMMAND_CROSSINGS)):
            g0 += P.EVENTS_PER_ORBIT
        return g0

    def _build_resets(self):
        c = self.case
        spacing = c["bus_spacing"]
        self.step_spans = []
        self.core_resets = []
        armed = False
        for step in c["resets"]:
            kind = step["step"]
            cycle = self.arrival(step["event"])
            if kind == "lane":
                lane = step["lane"]
                latest = cycle + 18 * LANE_RESET_EVENTS
                g0 = self._relock_event(cycle, latest)
                first = self.g_first
                while self.arrival(first) + 36 < cycle:
                    first += 1
                last = first
                while self.arrival(last + 1) <= latest:
                    last += 1
                self._mark(lane, first, last, "unknown")
                self._mark(lane, last + 1, g0 - 1, "unlocked")
                self._mark(lane, g0, g0, "unknown")
                end = self.arrival(g0) + 30 * 18
                self._bus(cycle, bus.reset_step(P.STEP_LANE, lane, -(-(end - cycle) // 18)))
                self.step_spans.append((cycle, end))
                continue

            if c["arm_before_reset"] and not armed:
                self._block(cycle - 3 * spacing, [bus.write(P.REG_BANK_CTRL, 1),
                                                  bus.read(P.REG_CORE_STATUS, P.STATUS_SWAP_ARMED,
                                                           P.STATUS_SWAP_ARMED)])
                armed = True
            ready = cycle + CYCLES_PER_US * (step.get("ready_us", READY_US[kind]) + step.get("stop_us", 10) * (kind == "clock"))
            argument = step.get("stop_us", 10) if kind == "clock" else 0
            self._bus(cycle, bus.reset_step(STEP_CODES[kind], argument, -(-(ready - cycle) // 18)))
            self.step_spans.append((cycle, ready))
            self.core_resets.append(cycle)
            after = None
            end = ready
            if kind == "pin":
                # Registers return to their reset values and bank 0 is active
                # again, so the host sets the card up again and swaps to bank 1.
                ops = bus.register_writes(self.config)
                ops += [bus.write(P.REG_BANK_CTRL, 1),
                        bus.read(P.REG_CORE_STATUS, P.STATUS_SWAP_ARMED, P.STATUS_SWAP_ARMED | P.STATUS_ACTIVE_BANK),
                        bus.write(P.REG_CORE_CTRL, P.CORE_RUN | P.CORE_ACCEPT_ENABLE)]
                end = self._block(ready, ops)
                after = self._command_near(end // 3 + 2, P.CMD_BANK_SWAP, 0, step=1)
                self.swaps.append((after, 1, self.snapshot(1)))
                self._bus(3 * (after + P.COMMAND_CROSSINGS) + 2 * spacing,
                          bus.read(P.REG_CORE_STATUS, P.STATUS_ACTIVE_BANK, P.STATUS_SWAP_ARMED | P.STATUS_ACTIVE_BANK))
                armed = False
            g0 = self._resync_event(end if kind == "pin" else ready, after)
            self.dark.append((self._first_cut(cycle), g0))
            for lane in range(P.LANES):
                self._mark(lane, g0, g0, "unknown")

    # Flash sequences

    def _build_flash(self):
        """The flash master works beside the traffic, so every event stays checked."""
        kinds = {"sequence": P.FLASH_SEQUENCE, "update": P.FLASH_UPDATE, "refusals": P.FLASH_REFUSALS}
        for item in self.case["flash"]:
            kind = item.get("kind", "sequence")
            if kind not in kinds:
                raise ValueError(f"unknown flash step {kind}")
            cycle = self.arrival(item["event"])
            self._bus(cycle, bus.flash_step(item["events"], kinds[kind]))
            self.step_spans.append((cycle, cycle + 18 * item["events"]))

    # Register bus stalls and requests that meet

    def _build_bus_test(self):
        test = self.case["bus_test"]
        if not test:
            return
        spacing = self.case["bus_spacing"]
        home = {"standard": P.HOST_STANDARD, "fast": P.HOST_FAST, "slow": P.HOST_SLOW}[self.case["host"]]
        rng = rng_for(self.case["seed"], "bus")
        tree_one = {P.WORDS_PER_TREE + w: rng.randrange(1 << 16) for w in range(2, 32)}
        table_words = {4096 + k: self.config.tables[64][k] for k in range(8)}
        leaves = {32 + k: self.shadow[32 + k] for k in range(8)}

        slow = [bus.host_style(P.HOST_SLOW),
                bus.read(P.REG_VERSION, P.VERSIONS[self.image]),
                bus.read(P.REG_CORE_STATUS, P.STATUS_SYNCHRONIZED | P.STATUS_ACTIVE_BANK,
                         P.STATUS_SYNCHRONIZED | P.STATUS_ACTIVE_BANK | P.STATUS_SWAP_ARMED),
                bus.write(P.REG_MEM_SELECT, P.MEM_SHADOW),
                bus.write(P.REG_MEM_ADDR_HI, 0),
                bus.write(P.REG_MEM_ADDR, 5),
                bus.write(P.REG_MEM_DATA, 0x1234),
                bus.write(P.REG_MEM_ADDR, 5),
                bus.read(P.REG_MEM_DATA, 0x1234)]
        cycle = self._block(self.arrival(test["event"]), slow, ACCESS_CYCLES["slow"] + spacing)

        # strobe held low for 4 us after every acknowledge
        held = [bus.host_style(P.HOST_STANDARD, 4000),
                bus.write(P.REG_MEM_ADDR, 6),
                bus.write(P.REG_MEM_DATA, 0x2345),
                bus.read(P.REG_MEM_ADDR, 7),
                bus.read(P.REG_SLOT, self.slot, 0x7),
                bus.write(P.REG_MEM_ADDR, 6),
                bus.read(P.REG_MEM_DATA, 0x2345)]
        cycle = self._block(cycle, held, 5 * spacing)

        # back to back, blocks without new address phases
        fast = [bus.host_style(P.HOST_FAST)]
        fast += bus.memory_writes(P.MEM_SHADOW, tree_one)
        fast += [bus.write(P.REG_MEM_ADDR, min(tree_one))] + [bus.read(P.REG_MEM_DATA, tree_one[a]) for a in sorted(tree_one)]
        fast += [bus.write(P.REG_MEM_SELECT, P.MEM_DECODE), bus.write(P.REG_MEM_ADDR, 4096)]
        fast += [bus.read(P.REG_MEM_DATA, table_words[a], 0x3FF) for a in sorted(table_words)]
        fast += [bus.write(P.REG_MEM_ADDR, 4100),
                 bus.write_error(P.REG_MEM_DATA, table_words[4100] ^ 1),
                 bus.read(P.REG_MEM_ADDR, 4100),
                 bus.read(P.REG_MEM_DATA, table_words[4100], 0x3FF),
                 bus.read(P.REG_MEM_ADDR, 4101)]
        fast += [bus.write(P.REG_MEM_SELECT, P.MEM_ACTIVE), bus.write(P.REG_MEM_ADDR, 32)]
        fast += [bus.read(P.REG_MEM_DATA, leaves[a]) for a in sorted(leaves)]
        if test.get("copies"):
            fast += bus.copy_reads(P.MEM_ACTIVE, self.shadow)
        fast += [bus.host_style(home)]
        cycle = self._block(cycle, fast, 0)
        cycle += len(fast) * ACCESS_CYCLES["fast"]

        # a bank swap command with nothing armed leaves the active bank
        crossing = self._command_near(cycle // 3 + 10, P.CMD_BANK_SWAP, 0, step=1)
        self._bus(3 * (crossing + P.COMMAND_CROSSINGS) + 4 * spacing,
                  bus.read(P.REG_CORE_STATUS, P.STATUS_ACTIVE_BANK, P.STATUS_SWAP_ARMED | P.STATUS_ACTIVE_BANK))

    # Spy and playback

    def _spy_line(self, lane, g):
        payload = self.received(lane, g)
        if payload is None:
            return None
        return int(self.event_number(g) == 0) | (payload << 1)

    def _spy_word(self, group, frame, nibble, half):
        """(value, mask) of one host word of the spy memory; mask 0 where undecided."""
        value = mask = 0
        if half == 0:
            for q in range(4):
                line, _ = self.spy_memory.get((4 * group + q, frame), (None, None))
                if line is not None:
                    value |= ((line >> (4 * nibble)) & 0xF) << (4 * q)
                    mask |= 0xF << (4 * q)
        elif nibble < 4:
            _, status = self.spy_memory.get((4 * group + nibble, frame), (None, None))
            if status is not None:
                value, mask = int(status), 0x1
        return value, mask

    def _spy_address(self, group, frame, nibble=0, half=0):
        return P.SPY_GROUP_WORDS * group + 2 * (P.SPY_NIBBLES * frame + nibble) + half

    def _spy_command(self, g, code):
        """Place a start command for event g with an argument two crossings before its own."""
        if self.bx(g) < 6:
            raise ValueError(f"spy or playback event {g} is too close to the orbit start")
        latest = (self.arrival(g - 2)) // 3 - P.COMMAND_CROSSINGS - 1
        crossing = self._command_near(latest, code, self.bx(g) - 2)
        decode = 3 * (crossing + P.COMMAND_CROSSINGS)
        for first, last in self.spy_busy:
            if first <= g and decode <= self.arrival(last) + 36:
                raise ValueError(f"spy command for event {g} would cut the spy run of events {first} to {last}")
        for start, end in self.spy_loads:
            if decode <= end + 2 * self.case["bus_spacing"]:
                raise ValueError(f"spy command for event {g} comes before the host has written the memory")
        return crossing

    def _spy_readback(self, cycle, frames):
        ops = [bus.write(P.REG_MEM_SELECT, P.MEM_SPY), bus.write(P.REG_MEM_ADDR_HI, 0)]
        for frame in (0, frames - 1):
            for group in (0, 7):
                ops.append(bus.write(P.REG_MEM_ADDR, self._spy_address(group, frame)))
                for nibble in range(8):
                    for half in (0, 1):
                        value, mask = self._spy_word(group, frame, nibble, half)
                        ops.append(bus.read(P.REG_MEM_DATA, value, mask))
        return self._block(cycle, ops)

    def _spy_capture(self, g, frames, read_during):
        spacing = self.case["bus_spacing"]
        crossing = self._spy_command(g, P.CMD_SPY_START)
        before_ops = [bus.write(P.REG_SPY_CTRL, frames - 1)]
        old = dict(self.spy_memory)
        for frame in range(frames):
            if g + frame in self.played:
                raise ValueError(f"capture of event {g + frame} during playback")
            for lane in range(P.LANES):
                self.spy_memory[(lane, frame)] = (self._spy_line(lane, g + frame), self.status(lane, g + frame))

        # One word is read while its frame is captured, and may be the old or the new one.
        middle = frames // 2
        if read_during:
            address = self._spy_address(0, middle, 8)
            new, new_mask = self._spy_word(0, middle, 8, 0)
            saved, self.spy_memory = self.spy_memory, old
            before, old_mask = self._spy_word(0, middle, 8, 0)
            self.spy_memory = saved
            if new_mask != 0xFFFF or old_mask != 0xFFFF:
                raise ValueError("the word read during the capture is undecided")
            before_ops += [bus.write(P.REG_MEM_SELECT, P.MEM_SPY), bus.write(P.REG_MEM_ADDR_HI, 0),
                           bus.write(P.REG_MEM_ADDR, address)]
        self._block(3 * crossing - (len(before_ops) + 1) * spacing, before_ops)
        if read_during:
            self._bus(self.arrival(g + middle) - 40, bus.read_either(P.REG_MEM_DATA, before, new))
        self._bus(self.arrival(g + middle) + spacing, bus.read(P.REG_SPY_STATUS, P.SPY_CAPTURING, P.SPY_CAPTURING))
        self.spy_busy.append((g, g + frames - 1))

        cycle = self.arrival(g + frames) + 4 * P.CYCLES_PER_EVENT
        self._bus(cycle, bus.read(P.REG_SPY_STATUS, P.SPY_DONE, 0x7))
        self._spy_readback(cycle + spacing, frames)

    def _spy_playback(self, g, frames):
        spacing = self.case["bus_spacing"]
        crossing = self._spy_command(g, P.CMD_PLAYBACK_START)
        self._bus(3 * crossing - 2 * spacing, bus.write(P.REG_SPY_CTRL, (frames - 1) | P.SPY_PLAYBACK_MODE))
        for frame in range(frames):
            payloads, statuses = [], []
            for lane in range(P.LANES):
                line, status = self.spy_memory.get((lane, frame), (None, None))
                payloads.append(None if line is None else (line >> 1) & ((1 << P.PAYLOAD_BITS) - 1))
                statuses.append(status)
            self.played[g + frame] = (payloads, statuses)
        self._bus(self.arrival(g + frames // 2), bus.read(P.REG_SPY_STATUS, P.SPY_PLAYING, P.SPY_PLAYING))
        self._bus(self.arrival(g + frames) + 4 * P.CYCLES_PER_EVENT, bus.read(P.REG_SPY_STATUS, P.SPY_DONE, 0x7))
        self.spy_busy.append((g, g + frames - 1))

    def _spy_load(self, frame, g):
        """The host writes one generated frame for every lane, as on a bench without front-end cards."""
        region = self._masked(mixed_region(rng_for(self.case["seed"], "load", frame)))
        payloads = region_to_lane_payloads(region)
        for lane in range(P.LANES):
            self.spy_memory[(lane, frame)] = (payloads[lane] << 1, True)
        ops = [bus.write(P.REG_MEM_SELECT, P.MEM_SPY), bus.write(P.REG_MEM_ADDR_HI, 0)]
        for group in range(8):
            ops.append(bus.write(P.REG_MEM_ADDR, self._spy_address(group, frame)))
            for nibble in range(P.SPY_NIBBLES):
                for half in (0, 1):
                    ops.append(bus.write(P.REG_MEM_DATA, self._spy_word(group, frame, nibble, half)[0]))
        start = self.arrival(g)
        end = self._block(start, ops)
        self.spy_loads.append((start, end))
        for first, last in self.spy_busy:
            if self.arrival(first) - 36 <= end and start <= self.arrival(last) + 36:
                raise ValueError("the host writes the spy memory while it is in use")

    def _build_spy(self):
        for item in self.case["spy"]:
            action = item["action"]
            if action == "capture":
                self._spy_capture(item["event"], item["frames"], item.get("read_during", False))
            elif action == "playback":
                self._spy_playback(item["event"], item["frames"])
            elif action == "load":
                self._spy_load(item["frame"], item["event"])
            else:
                raise ValueError(f"unknown spy action {action}")

    def _build_lock_checks(self):
        """LANE_LOCK reads: locked lanes read 1 and lanes that lost their frames read 0."""
        for g in self.case["lock_events"]:
            ops = []
            for half, address in enumerate((P.REG_LANE_LOCK_LO, P.REG_LANE_LOCK_HI)):
                value = mask = 0
                for bit in range(16):
                    states = self.lane_state[16 * half + bit]
                    if all(states.get(e) in (None, "corrupt") for e in range(g, g + 9)):
                        value |= 1 << bit
                        mask |= 1 << bit
                    elif (all(states.get(e) == "unlocked" for e in range(g, g + 9))
                          or all(states.get(e) == "lost" for e in range(g - LOSS_FRAMES, g + 9))):
                        mask |= 1 << bit
                ops.append(bus.read(address, value, mask))
            self._block(self.arrival(g), ops)

    # Clocks

    def settings(self):
        """Testbench settings, one name and integer a line."""
        clocks = self.case["clocks"]
        style = {"standard": P.HOST_STANDARD, "fast": P.HOST_FAST, "slow": P.HOST_SLOW}[self.case["host"]]
        values = [("bus_style", style), ("clk50_ppm", clocks.get("clk50_ppm", 0)),
                  ("clk40_ppm", clocks.get("clk40_ppm", 0)), ("clk40_drift_ppm", clocks.get("clk40_drift_ppm", 0))]
        if not self.case["bus_during_run"]:
            values.append(("bus_silent", 1))
        if self.automatic:
            values.append(("eye_checks", 1))
        if self.move:
            values += [("move_cycle", self.output_start(self.move_event)), ("move_rx_delay", self.move["value"])]
        if self.case["no_candidates"]:
            values.append(("no_candidates", 1))
        return values

    def _build_clock_checks(self):
        clocks = self.case["clocks"]
        if not clocks.get("count_events"):
            return
        low40 = clocks.get("clk40_ppm", 0)
        high40 = low40 + clocks.get("clk40_drift_ppm", 0)
        low40, high40 = min(low40, high40), max(low40, high40)
        oscillator = 1.0 + 1e-6 * clocks.get("clk50_ppm", 0)
        nominal = 4096 * 40.0 / 50.0
        low = math.floor(nominal * (1.0 + 1e-6 * low40) / oscillator) - 1
        high = math.ceil(nominal * (1.0 + 1e-6 * high40) / oscillator) + 1
        for g in clocks["count_events"]:
            self._bus(self.arrival(g), bus.read_range(P.REG_CLOCK_COUNT, low, high))

    def _finish_busrun(self):
        spacing = self.case["bus_spacing"]
        cycle = self.bus_cycle
        if self.accepted and self.case["bus_during_run"]:
            last = 3 * (self.crossing_of(self.accepted[-1]) + self.config.l1_latency) + 4 * P.CYCLES_PER_EVENT
            cycle = max(self.before_program, last)
            if self.program_first is not None and cycle + 3 * spacing > self.program_first:
                cycle = max(self.bus_cycle, last)
            # A core reset clears the counts, so they are read only when none comes between.
            if any(last <= reset <= cycle + 3 * spacing for reset in self.core_resets):
                cycle = self.ncyc
            counts = [(cycle, bus.read(P.REG_ACCEPT_COUNT, len(self.accepted))),
                      (cycle + spacing, bus.read(P.REG_TRUNC_COUNT, self.truncated_count))]

            # derandomizer level, read halfway between two record ends
            ends = sorted(t for t in self.trailers.values() if t > cycle + 2 * spacing)
            if len(ends) >= 2:
                middle = (ends[0] + ends[1]) // 2
                waiting = sum(1 for sample, record in self.records
                              if sample <= middle and self.trailers.get(id(record), self.ncyc) >= middle)
                status = waiting | (0x100 if waiting >= P.BUSY_LEVEL else 0)
                counts.append((middle, bus.read(P.REG_DERAND_STATUS, status, 0x11F)))

            # these reads are left out of timelines too short to hold them
            for when, op in counts:
                if when < self.ncyc - spacing:
                    self._bus(when, op)

        self.busrun = [entry for block in sorted(self.blocks, key=lambda b: b[0][0]) for entry in block]
        if self.busrun and not self.case["bus_during_run"]:
            raise ValueError("the case asks for bus operations during the run and forbids them")
        self._check_schedule()
        cycles = [cycle for cycle, _ in self.busrun]
        if cycles and cycles[-1] >= self.ncyc - spacing:
            raise ValueError("bus operations run past the end of the timeline")

    def _check_schedule(self):
        """Walk the host through its operations and refuse blocks that would start late."""
        style = {"standard": P.HOST_STANDARD, "fast": P.HOST_FAST, "slow": P.HOST_SLOW}[self.case["host"]]
        hold = 0
        free = 0
        for block in sorted(self.blocks, key=lambda b: b[0][0]):
            if free > block[0][0] + 2 * self.case["bus_spacing"]:
                raise ValueError(f"bus operations at cycle {block[0][0]} start late, at about {free}")
            for cycle, op in block:
                start = max(free, cycle)
                if op[0] == P.BUS_HOST_STYLE:
                    style, hold = op[1], op[2] * 10
                    free = start
                elif op[0] in (P.BUS_RESET_STEP, P.BUS_FLASH_STEP):
                    free = start + 18 * op[3]
                elif op[0] == P.BUS_WRITE_RETRY:
                    free = max(start, self.retry_ends[cycle])
                else:
                    free = start + self._access(style) + hold * CYCLES_PER_US // 1000
        for cycle, end in getattr(self, "step_spans", []):
            for block in self.blocks:
                first = block[0][0]
                if cycle < first < end:
                    raise ValueError(f"bus operations at cycle {first} fall inside the step at {cycle}")

    # Output files

    def ttc_lines(self):
        """One value per crossing: bit 0 ttc_cmd, bit 1 ttc_l1a."""
        cmd = [0] * self.crossings
        busy_until = -1
        for crossing, code, argument in sorted(self.commands):
            if crossing <= busy_until + 1:
                raise ValueError(f"command at crossing {crossing} overlaps the previous one")
            for k, bit in enumerate(command_bits(code, argument)):
                if crossing + k < self.crossings:
                    cmd[crossing + k] = bit
            busy_until = crossing + P.COMMAND_CROSSINGS - 1
        return [cmd[x] | (2 if x in self.l1a else 0) for x in range(self.crossings)]

    def lane_lines(self):
        """Per cycle the 32 lane nibbles as a 128-bit value."""
        words = [0] * self.ncyc
        for g in range(self.g_first, self.g_last + 1):
            n = self.event_number(g)
            start = self.lane_arrival(g) - 17
            corrupt = dict(self.corrupt.get(g, []))
            for lane, payload in enumerate(self.lane_payloads[g]):
                if (lane, g) in self.lost_frames:
                    continue
                frame = build_frame(payload, n, n == 0)
                if lane in corrupt:
                    frame ^= 1 << CORRUPT_BITS[corrupt[lane]]
                for k, nibble in enumerate(frame_nibbles(frame)):
                    if 0 <= start + k < self.ncyc:
                        words[start + k] |= nibble << (4 * lane)
        return words

    def expect_lines(self):
        """Per cycle the six tx lane nibbles and check enables."""
        words = [0] * self.ncyc

        # After a write that lowers RX_DELAY the old frame of event 592 is
        # still being sent when event 593 begins at the new place. Its nibbles
        # from there on are cut, and are left unchecked.
        cut = self.output_start(self.move_event - 1) if self.move else self.ncyc

        def put(cycle0, lane, frame, enable):
            for k, nibble in enumerate(frame_nibbles(frame)):
                cycle = cycle0 + k
                if 0 <= cycle < self.ncyc:
                    kept = cycle0 >= cut or cycle < cut
                    words[cycle] |= nibble << (4 * lane) | (int(enable and kept) << (24 + lane))

        for g in range(self.g_first, self.g_last + 1):
            if g in self.outputs and g not in self.skipped:
                n = self.event_number(g)
                for lane, payload in enumerate(split_output(self.outputs[g])):
                    put(self.output_start(g), lane, build_frame(payload, n, n == 0), self.checked[g])

        for m, (frame, enable) in self.readout_frames.items():
            if m not in self.skipped:
                put(self.output_start(m), P.READOUT_LANE, frame, enable)
        return words

    def skew_values(self):
        """Earliness of each lane in bits, 0 to 96."""
        c = self.case
        if isinstance(c["skew"], list):
            return c["skew"]
        if c["skew"] == "none":
            return [0] * P.LANES
        rng = rng_for(c["seed"], "skew")
        values = [rng.randint(0, 4 * P.SKEW_WINDOW_CYCLES) for _ in range(P.LANES)]
        values[0], values[P.LANES - 1] = 0, 4 * P.SKEW_WINDOW_CYCLES
        return values

    def event_text(self):
        """Readable list of checked events."""
        lines = [f"# case {self.case.get('name', '')}, slot {self.slot}, first BC0 at timeline crossing {self.bc0}",
                 "# g = event index from the first BC0, n = event in orbit, b = crossing, X = timeline crossing",
                 "# out = cycle of the first output nibble; candidates as window:score:energy_bin, "
                 "and :score2 field where the bank has a second score"]
        for g in range(self.g_first, self.g_last + 1):
            if not self.checked.get(g) or self.output_start(g) >= self.ncyc:
                continue
            index, result = self.results[g]
            flags = []
            if self.data_error(g):
                flags.append("data_error")
            if g in self.accepted:
                flags.append("accepted")
            if g in self.played:
                flags.append("played")
            if g in self.flagged:
                flags.append("frame_dropped")
            candidates = [] if self.data_error(g) else result.candidates
            bank = self.bank_of(g)[1]
            if bank.score2_trees:
                flags.append(f"score2_trees={bank.score2_trees} rank_key={bank.rank_key} "
                             f"score2_shift={bank.score2_shift}")
                text = " ".join(f"{c.window}:{c.score}:{c.energy_bin}:{c.score2}" for c in candidates) or "-"
            else:
                text = " ".join(f"{c.window}:{c.score}:{c.energy_bin}" for c in candidates) or "-"
            lines.append(f"g={g} n={self.event_number(g)} b={self.bx(g)} X={self.crossing_of(g)} "
                         f"out={self.output_start(g)} bank={0 if g in self.flagged else index} {' '.join(flags)}".rstrip()
                         + f"\n    {text}")
        lines.append("# readout frames: slot event, record crossing, frame index")
        for m, record, index in self.readout_log:
            if self.output_start(m) < self.ncyc and index in (0, record.length - 1):
                kind = "header" if index == 0 else "trailer"
                lines.append(f"slot g={m} out={self.output_start(m)} {kind} b={record.crossing} "
                             f"accept={record.accept_number} waiting={record.waiting} truncated={int(record.truncated)}")
        for first, last in self.dark:
            lines.append(f"# unchecked around a reset: g={first} to g={last}")
        if self.move:
            lines.append(f"# RX_DELAY {self.move['value']} written at cycle {self.move_at}, "
                         f"frame dropped for g={min(self.flagged)} to g={max(self.flagged)}, "
                         f"moved at g={self.move_event}")
        for start, crossing, reopen, g_new, old, key, shift in self.retries:
            lines.append(f"# retry from cycle {start}: swap at crossing {crossing}, first event g={g_new} of the new "
                         f"bank, shadow writes reopen in cycle {reopen}, bank {old} takes RANK_KEY {key} and "
                         f"SCORE2_SHIFT {shift}")
        return "\n".join(lines) + "\n"

    def write(self, out):
        """Write every vector file into directory `out`."""
        os.makedirs(out, exist_ok=True)
        copies = bool(self.case["bus_test"] and self.case["bus_test"].get("copies"))
        config = bus.config_ops(self.config, self.shadow, copies, P.VERSIONS[self.image], self.config_bank_ops,
                                self.armed_ops())
        files = {
            "meta.hex": [f"{v:X}" for v in (self.ncyc, len(config), self.config.rx_delay,
                                           self.config.geo, len(self.busrun), P.LATENCY)],
            "config.hex": [bus.format_op(op) for op in config],
            "busrun.hex": [bus.format_op(op, cycle) for cycle, op in self.busrun],
            "ttc.hex": [f"{v:X}" for v in self.ttc_lines()],
            "lanes.hex": [f"{v:032X}" for v in self.lane_lines()],
            "skew.hex": [f"{v:X}" for v in self.skew_values()],
            "expect.hex": [f"{v:08X}" for v in self.expect_lines()],
            "settings.txt": [f"{name} {value}" for name, value in self.settings()],
        }
        if self.phase_changes:
            files["phases.txt"] = [f"{cycle} {lane} {ps}" for cycle, lane, ps in sorted(self.phase_changes)]
        for name, lines in files.items():
            with open(os.path.join(out, name), "w") as handle:
                handle.write("\n".join(lines) + "\n")
        with open(os.path.join(out, "events.txt"), "w") as handle:
            handle.write(self.event_text())
        return files


def main(argv=None):
    """Command line entry."""
    parser = argparse.ArgumentParser(description="Write testbench vectors for one case.")
    parser.add_argument("--case", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--release", choices=sorted(P.VERSIONS), default=P.RELEASE,
                        help="release of the card under test")
    args = parser.parse_args(argv)
    with open(args.case) as handle:
        case = json.load(handle)
    timeline = Timeline(case, args.release).build()
    if timeline.arrival(0) < 18 * RELOCK_EVENTS:
        print(f"{args.case}: warning, the lanes start too late to lock on event 0 of the first orbit, "
              "move the first BC0 later", file=sys.stderr)
    files = timeline.write(args.out)
    checked = sum(1 for g, flag in timeline.checked.items() if flag and timeline.output_start(g) + 17 < timeline.ncyc)
    print(f"{args.out}: {timeline.ncyc} cycles, {len(files['config.hex'])} config ops, "
          f"{len(timeline.busrun)} run ops, {checked} checked events, {len(timeline.accepted)} accepts")


if __name__ == "__main__":
    main()
