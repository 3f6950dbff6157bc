#!/usr/bin/env python3
"""Frame lock sweep: no wrong bit offset may pass 64 frames in a row."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from djtmodel import params as P  # noqa: E402
from djtmodel.frame import build_frame, _CRC_TABLE, _REVERSE  # noqa: E402

LOCK_FRAMES = 64
FIRST_EVENT = -60
FRAMES = 720


def payloads(kind, rng):
    """Plain payload for each frame of a named pattern."""
    ones = (1 << P.PAYLOAD_BITS) - 1
    if kind == "zero":
        return lambda k: 0
    if kind == "ones":
        return lambda k: ones
    if kind == "alternating":
        return lambda k: ones // 3
    if kind == "period-7":
        word = sum(1 << b for b in range(P.PAYLOAD_BITS) if b % 7 < 3)
        return lambda k: word
    if kind == "single-bit":
        return lambda k: 1 << 9
    if kind == "frame-toggle":
        return lambda k: ones if k % 2 else 0
    values = [rng.getrandbits(P.PAYLOAD_BITS) for _ in range(FRAMES)]
    return lambda k: values[k]


def crc(line, seed):
    """CRC-8 (0x07) of line bits 0 to 63 from a given seed."""
    value = seed
    for index in range(8):
        value = _CRC_TABLE[value ^ _REVERSE[(line >> (8 * index)) & 0xFF]]
    return value


def bad_frame(payload, event, marker):
    """Frame without whitening and with a zero CRC seed, which must false-lock."""
    line = int(bool(marker)) | (payload << 1)
    return line | (_REVERSE[crc(line, 0)] << 64)


def line_stream(pattern, builder):
    """Serial line of FRAMES frames as one integer, bit 0 first."""
    line = 0
    for k in range(FRAMES):
        event = (FIRST_EVENT + k) % P.EVENTS_PER_ORBIT
        line |= builder(pattern(k), event, event == 0) << (P.FRAME_BITS * k)
    return line


def passes(line, start, seed_zero):
    """Frame check of the 72 line bits from bit `start`."""
    frame = (line >> start) & ((1 << P.FRAME_BITS) - 1)
    return _REVERSE[crc(frame & ((1 << 64) - 1), 0 if seed_zero else 0xFF)] == frame >> 64


def longest_runs(line, seed_zero):
    """Longest run of passing frames at each offset 0..71."""
    runs = []
    for offset in range(P.FRAME_BITS):
        best = run = 0
        for k in range(FRAMES - 1):
            if passes(line, P.FRAME_BITS * k + offset, seed_zero):
                run += 1
                best = max(best, run)
            else:
                run = 0
        runs.append(best)
    return runs


def search(line, start_offset, seed_zero):
    """Offset at which the receiver's search reaches 64 passes, or None."""
    offset, position, run = start_offset, start_offset, 0
    while position + P.FRAME_BITS <= P.FRAME_BITS * FRAMES:
        if passes(line, position, seed_zero):
            run += 1
            if run == LOCK_FRAMES:
                return offset % P.FRAME_BITS
            position += P.FRAME_BITS
        else:
            run = 0
            offset += 1
            position += P.FRAME_BITS + 1
    return None


def main():
    """Sweep every pattern and offset and exit non-zero on a false lock."""
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest-bad", action="store_true",
                        help="sweep frames without whitening and with a zero CRC seed, which must fail")
    args = parser.parse_args()
    rng = random.Random(11)
    builder = bad_frame if args.selftest_bad else build_frame
    failed = False
    print(f"{'payload':14s} {'right offset':>12s} {'longest wrong run':>18s} {'at offset':>9s} {'search locks at':>16s}")
    for kind in ("zero", "ones", "alternating", "period-7", "single-bit", "frame-toggle", "random"):
        line = line_stream(payloads(kind, rng), builder)
        runs = longest_runs(line, args.selftest_bad)
        wrong = max(range(1, P.FRAME_BITS), key=lambda o: runs[o])
        locks = {search(line, start, args.selftest_bad) for start in range(P.FRAME_BITS)}
        right = runs[0] == FRAMES - 1
        false_lock = runs[wrong] >= LOCK_FRAMES or locks != {0}
        failed |= false_lock or not right
        offsets = sorted(locks, key=lambda v: -1 if v is None else v)
        shown = ",".join(str(v) for v in offsets[:4]) + (",..." if len(offsets) > 4 else "")
        print(f"{kind:14s} {'passes' if right else 'FAILS':>12s} {runs[wrong]:>18d} {'+' + str(wrong):>9s} "
              f"{shown:>16s}" + ("  FALSE LOCK" if false_lock else ""))
    print(f"{FRAMES} frames per pattern from event {FIRST_EVENT % P.EVENTS_PER_ORBIT}, across one orbit restart; "
          f"search started at every offset")
    if failed:
        print("lock_sweep: FAIL")
        return 1
    print("lock_sweep: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
