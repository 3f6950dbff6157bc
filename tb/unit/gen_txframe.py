#!/usr/bin/env python3
"""Cycle vectors and expected lane nibbles for tb_tx_frame."""

import argparse
import os
import random

MAGIC = 0x54584652
EVENTS_PER_ORBIT = 594
EVENT_CYCLES = 18
EMPTY = 63


def crc8(bits):
    crc = 0xFF
    for d in bits:
        f = (crc >> 7 & 1) ^ d
        crc = (crc << 1) & 0xFF
        if f:
            crc ^= 0x07
    return crc


def whitening_steps(state, count):
    bits = []
    for _ in range(count):
        x = (state >> 14 ^ state >> 13) & 1
        state = (state << 1 | x) & 0x7FFF
        bits.append(x)
    return state, bits


# The frame of event 593 restarts the whitening from its own state
LAST_START = whitening_steps(0x7FFF, 64 * (EVENTS_PER_ORBIT - 1))[0]


def bits_of(value, width):
    return [value >> i & 1 for i in range(width)]


def random_candidates(rng):
    count = rng.randint(0, 8)
    value = 0
    for q in range(8):
        if q < count:
            record = rng.randrange(40) | rng.getrandbits(16) << 6 | rng.getrandbits(8) << 22
        else:
            record = EMPTY
        value |= record << (38 * q)
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="output directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--events", type=int, default=640)
    parser.add_argument("--out-start", type=int, default=22)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit, to show that the testbench fails")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    out_start = args.out_start
    delay = out_start - 2
    slot = rng.randrange(6)

    # Event frame: fc runs on, with jumps that lose an fc == 17. A jump from
    # fc == f restarts the output frame at nibble f.
    cycles = EVENT_CYCLES * args.events + out_start + 40
    fc = [0] * cycles
    fn = [0] * cycles
    fvalid = [1] * cycles
    rst = [0] * cycles
    jumps = {30: 8, 50: 16, 70: 0}
    count, number, event = 5, EVENTS_PER_ORBIT - 6, 0
    for c in range(cycles):
        fc[c], fn[c] = count, number
        if count == 17 or jumps.get(event) == count:
            count, number, event = 0, (number + 1) % EVENTS_PER_ORBIT, event + 1
        else:
            count += 1
    for c in range(EVENT_CYCLES * 40, EVENT_CYCLES * 44):
        fvalid[c] = 0
    reset_at = EVENT_CYCLES * 60 + 7
    for c in range(reset_at, reset_at + 3):
        rst[c] = 1
    # A second reset ends just before an fc == 17
    end = next(c for c in range(EVENT_CYCLES * 80, cycles) if fc[c] == 17)
    for c in range(end - 3, end):
        rst[c] = 1

    # Flags and results of each event, relative to its fc == 17
    flag_valid = [0] * cycles
    flag_word = [0] * cycles
    res_valid = [0] * cycles
    res_word = [0] * cycles
    late_event = None
    ends = [c for c in range(cycles) if fc[c] == 17]
    for n, end in enumerate(ends):
        flag_at = end + rng.choice([2, 5, out_start - 3])
        if rng.random() > 0.05 and flag_at < cycles:
            data_err = int(rng.random() < 0.15)
            timing_err = int(rng.random() < 0.05)
            flag_valid[flag_at] = 1
            flag_word[flag_at] = fn[end] | data_err << 10 | timing_err << 11
        # The frame of this event shows nibble 0 at end + out_start, and its
        # result is taken up to the cycle before.
        if n == len(ends) - 8:
            arrive = end + out_start
            late_event = fn[end]
        elif rng.random() < 0.06:
            continue
        else:
            arrive = end + rng.choice([out_start - 37, 3, 10, out_start - 4, out_start - 3,
                                       out_start - 2, out_start - 1, out_start - 1])
        if 0 <= arrive < cycles and not res_valid[arrive]:
            res_valid[arrive] = 1
            res_word[arrive] = fn[end] | rng.getrandbits(1) << 10 | random_candidates(rng) << 11

    # Output model
    line = [(0, 0, 0)] * delay
    running, nibble, frame_fn = 0, 0, 0
    white = 0x7FFF
    sent = [[] for _ in range(6)]
    lanes = [[0] * 64 for _ in range(6)]
    results = {}
    flags = {}
    decided = (0, 1, 0)
    late = 0
    ro_next = 0
    tx_nib = 0
    tx_last = 0
    pay = 0
    requested = 0
    ro_entries = [(rng.getrandbits(63), int(rng.random() < 0.2)) for _ in range(args.events + 8)]
    ro_changed_at = 0
    ro_stable_at = 0

    tally = dict.fromkeys(["marker", "plain", "candidates", "data error", "timing error",
                           "no start strobe", "restart", "readout marker",
                           "result in the last cycle", "result a cycle earlier"], 0)
    stim = []
    expect = []
    for c in range(cycles):
        # Readout handshake: after ro_next the payload may change for up to
        # 7 cycles before it settles on the next entry
        if ro_changed_at <= c < ro_stable_at:
            ro_shown = (rng.getrandbits(63), rng.getrandbits(1))
        else:
            ro_shown = ro_entries[requested]

        expect.append(tx_nib | ro_next << 24 | late << 25 | tx_last << 26 | pay << 27)
        stim.append(rst[c] | fc[c] << 1 | fn[c] << 6 | fvalid[c] << 16 | slot << 17
                    | res_valid[c] << 20 | res_word[c] << 21
                    | flag_valid[c] << 336 | flag_word[c] << 337
                    | ro_shown[0] << 349 | ro_shown[1] << 412)

        launch, launch_fn, launch_fvalid = line[-1]
        load = launch or (running and nibble == 17)
        load_fn = launch_fn if launch else (0 if frame_fn == EVENTS_PER_ORBIT - 1 else frame_fn + 1)
        first = running and nibble == 0
        rfn = res_word[c] & 0x3FF

        # Result lanes, in the cycle before nibble 0: a result arriving now
        # comes before the stored entry of the same event
        next_pay = 0
        if first and not rst[c]:
            data_err, timing_base = decided[0], decided[1]
            now = res_valid[c] and rfn == frame_fn
            entry = results.get(frame_fn & 1)
            if now:
                result = (rfn, res_word[c] >> 10 & 1, res_word[c] >> 11)
            elif entry is not None and entry[0] == frame_fn:
                result = entry
            else:
                result = None
            timing_err = int(timing_base or result is None)
            bank = result[1] if result else 0
            cands = result[2] if (result and not data_err and not timing_err) else \
                sum(EMPTY << (38 * q) for q in range(8))
            crossing = (slot + 6 * frame_fn) & 0xFF
            stream = bits_of(crossing, 8) + [data_err, timing_err, bank] + bits_of(cands, 304)
            assert len(stream) == 315
            marker = int(frame_fn == 0)
            tally["marker" if marker else "plain"] += 1
            tally["data error" if data_err else "timing error" if timing_err else "candidates"] += 1
            if now and not data_err and not timing_err:
                tally["result in the last cycle"] += 1
            elif result and res_valid[c - 1] and (res_word[c - 1] & 0x3FF) == frame_fn \
                    and not data_err and not timing_err:
                tally["result a cycle earlier"] += 1
            for q in range(5):
                lanes[q] = [marker] + stream[63 * q: 63 * q + 63]
            payload = sum(b << i for i, b in enumerate(stream))
            next_pay = 1 | frame_fn << 1 | data_err << 11 | timing_err << 12 | bank << 13 \
                | payload << 14

        # Nibble on the lanes in the next cycle
        next_nib = 0
        next_white = white
        if running and not rst[c]:
            if nibble < 16:
                if nibble == 0 and frame_fn == 0:
                    base = 0x7FFF
                elif nibble == 0 and frame_fn == EVENTS_PER_ORBIT - 1:
                    base = LAST_START
                else:
                    base = white
                next_white, wbits = whitening_steps(base, 4)
                for q in range(6):
                    if nibble == 0:
                        sent[q] = []
                    plain = lanes[q][4 * nibble: 4 * nibble + 4]
                    coded = [plain[i] ^ (wbits[i] if (nibble, i) != (0, 0) else 0) for i in range(4)]
                    sent[q] += coded
                    next_nib |= sum(b << i for i, b in enumerate(coded)) << (4 * q)
            else:
                for q in range(6):
                    assert len(sent[q]) == 64
                    check = crc8(sent[q])
                    shift = 7 if nibble == 16 else 3
                    nib = sum((check >> (shift - i) & 1) << i for i in range(4))
                    next_nib |= nib << (4 * q)

        # Late results
        next_late = late
        if res_valid[c] and running and not first and rfn == frame_fn:
            next_late = 1

        # Flags and start strobe, three cycles before nibble 0, and the
        # readout payload a cycle later
        if load and not rst[c]:
            fentry = flags.get(load_fn & 3)
            flag_hit = fentry is not None and fentry[0] == load_fn
            decided = (int(flag_hit and fentry[1]),
                       int(not (launch and launch_fvalid) or not flag_hit or fentry[2]))
            tally["no start strobe"] += int(not launch)
            tally["restart"] += int(launch and running and nibble != 17)
            tally["readout marker"] += ro_shown[1]
            lanes[5] = [ro_shown[1]] + bits_of(ro_shown[0], 63)

        # Register updates
        if rst[c]:
            line = [(0, 0, 0)] * delay
            running, nibble, frame_fn = 0, 0, 0
            white = 0x7FFF
            results, flags = {}, {}
            late, ro_next, tx_nib, tx_last, pay = 0, 0, 0, 0, 0
            continue
        line = [(int(fc[c] == 17), fn[c], fvalid[c])] + line[:-1]
        tx_nib = next_nib if running else 0
        tx_last = int(running and nibble == 17)
        pay = next_pay
        if running and nibble < 16:
            white = next_white
        if ro_next:
            requested += 1
            ro_changed_at = c + 1
            ro_stable_at = c + 1 + rng.randrange(8)
        ro_next = int(load)
        late = next_late
        if load:
            running, nibble, frame_fn = 1, 0, load_fn
        elif running:
            nibble += 1
        if res_valid[c]:
            w = res_word[c]
            results[w & 1] = (w & 0x3FF, w >> 10 & 1, w >> 11)
        if flag_valid[c]:
            w = flag_word[c]
            flags[w & 3] = (w & 0x3FF, w >> 10 & 1, w >> 11 & 1)

    frames = sum(1 for e in expect if e >> 26 & 1)
    if args.corrupt:
        target = next(c for c in range(cycles) if expect[c] >> 26 & 1)
        expect[target - 3] ^= 1 << 5

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "txframe_stim.hex"), "w") as f:
        for word in stim:
            f.write("%0104x\n" % word)
    with open(os.path.join(args.out, "txframe_expect.hex"), "w") as f:
        for word in expect:
            f.write("%090x\n" % word)
    with open(os.path.join(args.out, "txframe_meta.hex"), "w") as f:
        f.write("%08x\n%08x\n%08x\n%08x\n" % (MAGIC, cycles, frames, out_start))
    print("gen_txframe: %d cycles, %d frames, slot %d, late results of event %s"
          % (cycles, frames, slot, late_event))
    print("gen_txframe: " + ", ".join("%s %d" % item for item in tally.items()))


if __name__ == "__main__":
    main()
