"""Timeline vectors for the top-level testbench.

Run as ``python3 -m djtmodel.vectors --case tests/cases/NAME.json --out DIR``.
"""

import argparse
import json
import os

from . import params as P
from . import bus
from .frame import build_frame, frame_nibbles, region_to_lane_payloads, lane_bits_of_towers
from .output import score_event, output_payload, split_output
from .readout import Derandomizer, Record
from .samples import make_config, random_ensemble, mixed_region, eight_region, rng_for
from .scorer import Bank, bank_words

# Lanes lock when the marker of event 0 is read, so event 0 of the first orbit
# may still carry a data error and checks start one event later.
FIRST_CHECKED_EVENT = 1

# The card learns of BC0 only after the command's last bit, so the frames of
# event 0 must be read after that or the lanes cannot lock in the first orbit.
BC0_SETTLE_CYCLES = 12

# A bank swap reaches an event whose first window enters after the command.
# Entry lies within these bounds of the reference arrival, and events in
# between are left unchecked.
ENTRY_EARLIEST = -11
ENTRY_LATEST = 24

DEFAULTS = {
    "seed": 1, "geo": 9, "rx_delay": 80, "l1_latency": 48, "ttc_phase": 0,
    "bc0_crossing": 1300, "ncyc": 5460, "config_kind": "random", "config": {},
    "ensemble": {"trees": 16, "kind": "full", "extreme": 0.1},
    "accepts": [], "accept_rule": None, "foreign_accepts": [],
    "regions": "mixed", "skew": "random", "lane_mask": 0, "corrupt": [], "swap": None,
    "bus_spacing": 120, "bus_start_event": 2,
}


def command_bits(code, argument):
    """18 ttc_cmd bits: start, code, argument, odd parity."""
    body = [(code >> (3 - k)) & 1 for k in range(4)] + [(argument >> (11 - k)) & 1 for k in range(12)]
    return [1] + body + [1 - (sum(body) & 1)]


class Timeline:
    """Events, commands, bus operations and expected outputs of one case."""

    def __init__(self, case):
        self.case = dict(DEFAULTS, **case)
        c = self.case
        self.ncyc = c["ncyc"] - c["ncyc"] % 3
        self.crossings = self.ncyc // 3
        self.bc0 = c["bc0_crossing"]
        self.config = make_config(rng_for(c["seed"], "config"), c["config_kind"], **c["config"])
        for key in ("geo", "rx_delay", "l1_latency", "ttc_phase", "lane_mask"):
            setattr(self.config, key, c[key])
        low, high = self.config.latency_limits()
        if not low <= self.config.l1_latency <= high:
            raise ValueError(f"L1_LATENCY must lie in {low}..{high}")
        self.slot = self.config.slot
        if self.config.rx_delay + 3 * self.slot - 17 < 3 * P.COMMAND_CROSSINGS + BC0_SETTLE_CYCLES:
            raise ValueError("event 0 is read before BC0 is decoded, raise RX_DELAY")
        self.commands = []
        self.l1a = set()
        self.busrun = []

    # Event timing

    def crossing_of(self, g):
        """Timeline crossing of event g (event 0 of the first orbit is g = 0)."""
        return self.bc0 + self.slot + 6 * g

    def arrival(self, g):
        """Reference arrival cycle of event g (last input nibble at the pins)."""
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
        self._build_busrun()
        self._score_events()
        self._build_accepts()
        self._build_readout()
        self._finish_busrun()
        return self

    def _build_banks(self):
        c = self.case
        e = c["ensemble"]
        trees, self.nested = random_ensemble(rng_for(c["seed"], "ensemble"), e["trees"], e["kind"], e.get("extreme", 0.1))
        self.shadow = bank_words(trees)
        self.banks = {1: Bank(self.shadow)}
        if c["swap"]:
            s = c["swap"]
            trees_b, _ = random_ensemble(rng_for(c["seed"], "swap"), s["trees"], s.get("kind", "full"), s.get("extreme", 0.1))
            self.swap_memory = bank_words(trees_b)
            self.banks[0] = Bank(self.swap_memory)

    def _add_command(self, crossing, code, argument=0):
        self.commands.append((crossing, code, argument))

    def _build_commands(self):
        # Bank 0 is active after reset and the configuration fills bank 1, so
        # the first swap comes before BC0.
        self._add_command(self.bc0 - 100, P.CMD_RESYNC)
        self._add_command(self.bc0 - 70, P.CMD_BANK_SWAP)
        self.swaps = [(self.bc0 - 70, 1)]
        self._add_command(self.bc0 - 40, P.CMD_EC0)
        crossing = self.bc0
        while crossing + P.COMMAND_CROSSINGS < self.crossings:
            self._add_command(crossing, P.CMD_BC0)
            crossing += P.ORBIT_CROSSINGS

    def bank_of(self, g):
        """(active bank index, Bank or None, certain) for event g."""
        index, certain = 0, True
        for crossing, new_index in sorted(self.swaps):
            if self.arrival(g) + ENTRY_EARLIEST > 3 * (crossing + P.COMMAND_CROSSINGS) + 3:
                index = new_index
            elif self.arrival(g) + ENTRY_LATEST < 3 * crossing:
                break
            else:
                certain = False
                break
        return index, self.banks.get(index), certain

    def _build_regions(self):
        c = self.case
        masked_bits = set()
        for lane in range(P.LANES):
            if (c["lane_mask"] >> lane) & 1:
                masked_bits |= lane_bits_of_towers(lane)
        self.regions, self.lane_payloads = {}, {}
        for g in range(self.g_first, self.g_last + 1):
            rng = rng_for(c["seed"], "region", g)
            if c["regions"] == "eight":
                region = eight_region(rng, rng.choice((0, 0, 0, 1, 2)))
            else:
                region = mixed_region(rng)
            for row, column, bit in masked_bits:
                region[row][column] &= ~(1 << bit)
            self.regions[g] = region
            self.lane_payloads[g] = region_to_lane_payloads(region)
        self.corrupt = {}
        for item in c["corrupt"]:
            for g in item["events"]:
                self.corrupt.setdefault(g, []).append((item["lane"], item.get("where", "payload")))

    def data_error(self, g):
        """True when an unmasked lane's frame of event g fails its check."""
        return any(not (self.case["lane_mask"] >> lane) & 1 for lane, _ in self.corrupt.get(g, []))

    def _score_events(self):
        self.results, self.outputs, self.checked = {}, {}, {}
        for g in range(self.g_first, self.g_last + 1):
            index, bank, certain = self.bank_of(g)
            synchronized = g >= 0
            self.checked[g] = synchronized and g >= FIRST_CHECKED_EVENT and certain and bank is not None
            if bank is None:
                continue
            result = score_event(self.config, bank, self.regions[g])
            self.results[g] = (index, result)
            stream = output_payload(self.bx(g), result.candidates, self.data_error(g), not synchronized, index)
            self.outputs[g] = stream

    def _build_accepts(self):
        c = self.case
        events = list(c["accepts"])
        if c["accept_rule"]:
            events += self._bucket_accepts(*c["accept_rule"]["events"])
        for g in events:
            if not self.checked.get(g) or g in self.corrupt:
                raise ValueError(f"accept for event {g}, which is not checked or has a corrupt frame")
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
                index, result = self.results[g]
                record = Record(self.bx(g), count, False, int(self.data_error(g)), 0, index, 0,
                                self.config.geo, self.lane_payloads[g], split_output(self.outputs[g]))
                count += 1
                if derandomizer.accept(record, sample) is not None:
                    self.records.append((sample, record))
            item = derandomizer.next_frame(self.arrival(m))
            n = self.event_number(m)
            if item is None:
                frame = build_frame(0, n, False)
            else:
                marker, payload, record, index = item
                frame = build_frame(payload, n, marker)
                started = True
                self.readout_log.append((m, record, index))
                if index == record.length - 1:
                    self.trailers[id(record)] = self.arrival(m)
            self.readout_frames[m] = (frame, started)
        self.truncated_count = derandomizer.truncated_count

    # Bus operations during the timeline

    def _bus(self, cycle, op):
        self.busrun.append((cycle, op))

    def _build_busrun(self):
        c = self.case
        spacing = c["bus_spacing"]
        cycle = self.arrival(c["bus_start_event"])
        status = (P.STATUS_SYNCHRONIZED | P.STATUS_ACTIVE_BANK | P.STATUS_SWAP_ARMED)
        for op in [bus.read(P.REG_CORE_STATUS, P.STATUS_SYNCHRONIZED | P.STATUS_ACTIVE_BANK, status),
                   bus.read(P.REG_LANE_LOCK_LO, 0xFFFF), bus.read(P.REG_LANE_LOCK_HI, 0xFFFF),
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
            self.swaps.append((swap_crossing, 0))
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
            for op in after:
                self._bus(cycle, op)
                cycle += spacing
        self.bus_cycle = cycle

    def _finish_busrun(self):
        spacing = self.case["bus_spacing"]
        cycle = self.bus_cycle
        if self.accepted:
            last = 3 * (self.crossing_of(self.accepted[-1]) + self.config.l1_latency) + 4 * P.CYCLES_PER_EVENT
            cycle = max(cycle, last)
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
        cycles = [cycle for cycle, _ in self.busrun]
        if cycles != sorted(cycles):
            raise ValueError("bus operations out of cycle order")
        if cycles and cycles[-1] >= self.ncyc - spacing:
            raise ValueError("bus operations run past the end of the timeline")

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
            start = self.arrival(g) - 17
            corrupt = dict(self.corrupt.get(g, []))
            for lane, payload in enumerate(self.lane_payloads[g]):
                frame = build_frame(payload, n, n == 0)
                if lane in corrupt:
                    frame ^= 1 << (20 if corrupt[lane] == "payload" else 66)
                for k, nibble in enumerate(frame_nibbles(frame)):
                    if 0 <= start + k < self.ncyc:
                        words[start + k] |= nibble << (4 * lane)
        return words

    def expect_lines(self):
        """Per cycle the six tx lane nibbles and check enables."""
        words = [0] * self.ncyc

        def put(cycle0, lane, frame, enable):
            for k, nibble in enumerate(frame_nibbles(frame)):
                cycle = cycle0 + k
                if 0 <= cycle < self.ncyc:
                    words[cycle] |= nibble << (4 * lane) | (int(enable) << (24 + lane))

        for g in range(self.g_first, self.g_last + 1):
            if g in self.outputs:
                n = self.event_number(g)
                for lane, payload in enumerate(split_output(self.outputs[g])):
                    put(self.output_start(g), lane, build_frame(payload, n, n == 0), self.checked[g])

        for m, (frame, enable) in self.readout_frames.items():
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
                 "# out = cycle of the first output nibble; candidates as window:score:energy_bin"]
        for g in range(self.g_first, self.g_last + 1):
            if not self.checked.get(g) or self.output_start(g) >= self.ncyc:
                continue
            index, result = self.results[g]
            flags = []
            if self.data_error(g):
                flags.append("data_error")
            if g in self.accepted:
                flags.append("accepted")
            candidates = [] if self.data_error(g) else result.candidates
            text = " ".join(f"{c.window}:{c.score}:{c.energy_bin}" for c in candidates) or "-"
            lines.append(f"g={g} n={self.event_number(g)} b={self.bx(g)} X={self.crossing_of(g)} "
                         f"out={self.output_start(g)} bank={index} {' '.join(flags)}".rstrip()
                         + f"\n    {text}")
        lines.append("# readout frames: slot event, record crossing, frame index")
        for m, record, index in self.readout_log:
            if self.output_start(m) < self.ncyc and index in (0, record.length - 1):
                kind = "header" if index == 0 else "trailer"
                lines.append(f"slot g={m} out={self.output_start(m)} {kind} b={record.crossing} "
                             f"accept={record.accept_number} waiting={record.waiting} truncated={int(record.truncated)}")
        return "\n".join(lines) + "\n"

    def write(self, out):
        """Write every vector file into directory `out`."""
        os.makedirs(out, exist_ok=True)
        config = bus.config_ops(self.config, self.shadow)
        files = {
            "meta.hex": [f"{v:X}" for v in (self.ncyc, len(config), self.config.rx_delay,
                                           self.config.geo, len(self.busrun), P.LATENCY)],
            "config.hex": [bus.format_op(op) for op in config],
            "busrun.hex": [bus.format_op(op, cycle) for cycle, op in self.busrun],
            "ttc.hex": [f"{v:X}" for v in self.ttc_lines()],
            "lanes.hex": [f"{v:032X}" for v in self.lane_lines()],
            "skew.hex": [f"{v:X}" for v in self.skew_values()],
            "expect.hex": [f"{v:08X}" for v in self.expect_lines()],
        }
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
    args = parser.parse_args(argv)
    with open(args.case) as handle:
        case = json.load(handle)
    timeline = Timeline(case).build()
    files = timeline.write(args.out)
    checked = sum(1 for g, flag in timeline.checked.items() if flag and timeline.output_start(g) + 17 < timeline.ncyc)
    print(f"{args.out}: {timeline.ncyc} cycles, {len(files['config.hex'])} config ops, "
          f"{len(timeline.busrun)} run ops, {checked} checked events, {len(timeline.accepted)} accepts")


if __name__ == "__main__":
    main()
