#!/usr/bin/env python3
"""Generate rtl/lane_map.vh from the lane bit map and check the scorer intake schedule."""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from djtmodel import params as P  # noqa: E402
from djtmodel.frame import STREAM_MAP, stream_tower  # noqa: E402

OUTPUT = os.path.join(ROOT, "rtl", "lane_map.vh")


def row_complete(stream_map):
    """Nibble at whose end each tower row is complete."""
    return [max((stream_map[s][1] + 1) // 4 for s in range(84 * r, 84 * r + 84)) for r in range(P.ROWS)]


def check_map(stream_map, expected_rows):
    """Errors in the lane bit map."""
    errors = []
    seen = {}
    for s, position in enumerate(stream_map):
        lane, bit = position
        if not (0 <= lane < P.LANES_PER_SIDE and 0 <= bit < P.PAYLOAD_BITS):
            errors.append(f"stream bit {s} maps outside the frame: {position}")
        if position in seen:
            errors.append(f"stream bits {seen[position]} and {s} share lane {lane} bit {bit}")
        seen[position] = s
    if len(seen) != P.LANES_PER_SIDE * P.PAYLOAD_BITS:
        errors.append(f"{len(seen)} of {P.LANES_PER_SIDE * P.PAYLOAD_BITS} lane payload bits used")
    rows = row_complete(stream_map)
    if rows != list(expected_rows):
        errors.append(f"rows complete at nibbles {rows}, expected {list(expected_rows)}")
    return errors


def check_schedule(schedule, rows):
    """Errors in the scorer entry schedule against the row completion nibbles."""
    errors = []
    window_done = [rows[i + 2] for i in range(P.WINDOW_ROWS)]
    entries = {}
    pattern = set(schedule[0][1])
    slots = len(pattern) * len(schedule)
    for scorer, (windows, cycles) in enumerate(schedule):
        if len(windows) != len(cycles):
            errors.append(f"scorer {scorer}: {len(windows)} windows for {len(cycles)} entry cycles")
        if not set(cycles) <= pattern:
            errors.append(f"scorer {scorer} enters outside the common pattern {sorted(pattern)}")
        for w, cycle in zip(windows, cycles):
            if w in entries:
                errors.append(f"window {w} enters scorers {entries[w][0]} and {scorer}")
            entries[w] = (scorer, cycle)
            if cycle < window_done[w // P.WINDOW_COLUMNS]:
                errors.append(f"window {w} enters at {cycle}, before its row completes at {window_done[w // P.WINDOW_COLUMNS]}")

        # port use across back-to-back events
        for port in ("A", "B"):
            busy = []
            for cycle in cycles:
                for level, offset in P.NODE_READ_OFFSETS.items():
                    if P.NODE_READ_PORT[level] == port:
                        busy.append((cycle + offset) % P.CYCLES_PER_EVENT)
            if len(set(busy)) != len(busy):
                errors.append(f"scorer {scorer} port {port} reads twice in one cycle")
            if P.CYCLES_PER_EVENT - len(set(busy)) < 4:
                errors.append(f"scorer {scorer} port {port} has fewer than 4 free cycles")
        for a in cycles:
            for b in cycles:
                if (a - b) % P.CYCLES_PER_EVENT == 4:
                    errors.append(f"scorer {scorer} entries {b} and {a} are 4 cycles apart")
        if len(set(cycles)) != len(cycles):
            errors.append(f"scorer {scorer} takes two windows in one cycle")

    missing = sorted(set(range(P.WINDOWS)) - set(entries))
    if missing:
        errors.append(f"windows without an entry: {missing}")
    if slots != 42 or len(entries) != P.WINDOWS:
        errors.append(f"{len(entries)} windows in {slots} entry slots, expected 40 in 42")
    last_row = [entries[w][1] - window_done[-1] for w in entries if w // P.WINDOW_COLUMNS == P.WINDOW_ROWS - 1]
    if last_row and max(last_row) != 1:
        errors.append(f"last window row waits up to {max(last_row)} cycles, expected 1")
    return errors


def packed(name, width, values, group):
    """Verilog localparam of equal fields, entry 0 in the low bits, one line per group."""
    chunks = []
    for start in range(0, len(values), group):
        part = values[start:start + group]
        bits = 0
        for index, value in enumerate(part):
            bits |= value << (width * index)
        digits = (width * len(part) + 3) // 4
        chunks.append(f"{width * len(part)}'h{bits:0{digits}x}")
    body = ",\n    ".join(reversed(chunks))
    return f"localparam [{width * len(values)}-1:0] {name} = {{\n    {body}}};\n"


def generate(stream_map):
    """Text of rtl/lane_map.vh."""
    rows = row_complete(stream_map)
    lane, nibble, bit = [], [], []
    for side in range(2):
        for s in range(P.SIDE_STREAM_BITS):
            local, payload_bit = stream_map[s]
            lane.append(local + P.LANES_PER_SIDE * side)
            nibble.append((payload_bit + 1) // 4)
            bit.append((payload_bit + 1) % 4)
    inverse = [1023] * (16 * P.LANES_PER_SIDE * 4)
    for s, (local, payload_bit) in enumerate(stream_map):
        line_bit = payload_bit + 1
        inverse[(16 * (line_bit // 4) + local) * 4 + line_bit % 4] = s
    scorer_of = [0] * P.WINDOWS
    entry_of = [0] * P.WINDOWS
    for scorer, (ws, cycles) in enumerate(P.ENTRY_SCHEDULE):
        for w, cycle in zip(ws, cycles):
            scorer_of[w], entry_of[w] = scorer, cycle

    text = ["// Generated by tools/lanemap.py from the lane bit map, do not edit.\n",
            "\n",
            "// Bit k of tower row r on side h (0 left, 1 right) is entry i = 1008 h + 84 r + k.\n",
            "// It belongs to tower column 3 h + k / 28, tower bit k % 28, and arrives on\n",
            "// lane LANE_MAP_LANE[5i +: 5] in nibble LANE_MAP_NIBBLE[4i +: 4], nibble bit\n",
            "// LANE_MAP_BIT[2i +: 2].\n",
            packed("LANE_MAP_LANE", 5, lane, 84),
            packed("LANE_MAP_NIBBLE", 4, nibble, 84),
            packed("LANE_MAP_BIT", 2, bit, 84),
            "\n",
            "// Side stream bit carried by nibble n, lane l of the side, nibble bit q, at\n",
            "// LANE_MAP_STREAM[10 (64 n + 4 l + q) +: 10], 1023 for the marker and CRC bits.\n",
            packed("LANE_MAP_STREAM", 10, inverse, 64),
            "\n",
            "// Nibble at whose end tower row r is complete\n",
            packed("LANE_MAP_ROW_DONE", 4, rows, 12),
            "\n",
            "// Scorer and entry cycle of window w\n",
            packed("SCORER_OF_WINDOW", 3, scorer_of, 40),
            packed("SCORER_ENTRY_CYCLE", 5, entry_of, 40)]
    return "".join(text)


def run_checks(stream_map, rows_expected, schedule):
    """All map and schedule errors."""
    errors = check_map(stream_map, rows_expected)
    errors += check_schedule(schedule, row_complete(stream_map))
    return errors


def main():
    """Generate or check the lane map."""
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="fail when rtl/lane_map.vh differs from the generated text")
    parser.add_argument("--selftest-bad", action="store_true", help="run the checks on corrupted tables, which must fail")
    args = parser.parse_args()

    stream_map = list(STREAM_MAP)
    schedule = [tuple(map(tuple, entry)) for entry in P.ENTRY_SCHEDULE]
    if args.selftest_bad:
        stream_map[1007], stream_map[1006] = stream_map[40], stream_map[1006]
        windows, cycles = schedule[3]
        schedule[3] = (windows, (7, 8, 12, 14, 15, 16))
    errors = run_checks(stream_map, P.ROW_COMPLETE_NIBBLE, schedule)
    if any(stream_tower(s)[0] != s // 84 for s in range(P.SIDE_STREAM_BITS)):
        errors.append("stream rows out of order")
    for message in errors:
        print("lanemap: FAIL", message)
    if errors:
        return 1

    text = generate(stream_map)
    if args.check:
        with open(OUTPUT) as handle:
            if handle.read() != text:
                print("lanemap: FAIL rtl/lane_map.vh is out of date")
                return 1
        print("lanemap: map, schedule and rtl/lane_map.vh agree")
        return 0
    with open(OUTPUT, "w") as handle:
        handle.write(text)
    print(f"lanemap: checks pass, wrote {os.path.relpath(OUTPUT, ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
