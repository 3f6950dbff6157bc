"""Internal consistency checks of the model and of written vectors.

Run as ``python3 -m djtmodel.selftest [--vectors DIR --case CASE] [--inject]``.
"""

import argparse
import json
import random
import sys

from . import params as P
from .frame import (crc8, crc8_bitwise, build_frame, check_frame, open_frame, whitening_bits,
                    STREAM_MAP, stream_nibble, stream_tower, region_to_lane_payloads,
                    lane_payloads_to_region)
from .config import Config
from .decode import ratio, decode_region
from .features import window_raw_features, bin_features, window_features
from .overlap import ranked_winners
from .output import output_payload, parse_output, split_output, Candidate
from .overlap import PAIRS, survivors, block_of
from .samples import random_ensemble, random_region, empty_region, tower_word, upgrade_ensemble
from .scorer import Bank, bank_words, nested_score

FAILURES = []


def expect(condition, message):
    """Record a failed check."""
    if not condition:
        FAILURES.append(message)


def check_framing(rng):
    """CRC, whitening and frame round trips."""
    for _ in range(200):
        line = rng.getrandbits(64)
        bits = [(line >> k) & 1 for k in range(64)]
        expect(crc8(line) == crc8_bitwise(bits), "table CRC differs from bitwise CRC")
    sequence = whitening_bits(2 * 32767)
    expect(sequence[:32767] == sequence[32767:], "whitening period is not 32767")
    expect(sum(sequence[:32767]) == 16384, "whitening is not a maximal-length sequence")
    for _ in range(200):
        payload, event = rng.getrandbits(63), rng.randrange(P.EVENTS_PER_ORBIT)
        frame = build_frame(payload, event, event == 0)
        expect(check_frame(frame), "built frame fails its check")
        expect(open_frame(frame, event) == (int(event == 0), payload), "frame round trip")
        expect(not check_frame(frame ^ (1 << rng.randrange(72))), "single bit error passes the check")
    expect(build_frame(0, 0, 1) & 1 == 1 and build_frame(0, 1, 0) & 1 == 0, "marker position")


def check_lane_map(rng):
    """Lane bit map covers every payload bit once and rows complete on time."""
    used = {}
    for s, position in enumerate(STREAM_MAP):
        expect(position not in used, f"stream bits {used.get(position)} and {s} share a lane bit")
        used[position] = s
    expect(len(used) == P.LANES_PER_SIDE * P.PAYLOAD_BITS, "lane payload bits left unused")
    for row in range(P.ROWS):
        last = max(stream_nibble(s) for s in range(84 * row, 84 * row + 84))
        expect(last == P.ROW_COMPLETE_NIBBLE[row], f"row {row} completes at nibble {last}")
        expect(all(stream_tower(s)[0] == row for s in range(84 * row, 84 * row + 84)), "row order")
    for _ in range(20):
        region = random_region(rng)
        expect(lane_payloads_to_region(region_to_lane_payloads(region)) == region, "region round trip")


def check_bitwise(rng):
    """Chunked lane packing and whitening masks against bit-by-bit forms of the rules."""
    region = random_region(rng)
    payloads = [0] * P.LANES
    for side in range(2):
        for s, (lane, bit) in enumerate(STREAM_MAP):
            row, column, tower_bit = stream_tower(s)
            value = (region[row][3 * side + column] >> tower_bit) & 1
            payloads[P.LANES_PER_SIDE * side + lane] |= value << bit
    expect(payloads == region_to_lane_payloads(region), "chunked lane packing")
    sequence = whitening_bits(64 * P.EVENTS_PER_ORBIT)
    for event in (0, 1, 297, 593):
        payload = rng.getrandbits(63)
        frame = build_frame(payload, event, event == 0)
        bits = [(frame >> j) & 1 for j in range(72)]
        want = [int(event == 0)] + [((payload >> (j - 1)) & 1) ^ sequence[64 * event + j] for j in range(1, 64)]
        expect(bits[:64] == want, f"whitening of event {event}")
        crc = crc8_bitwise(want)
        expect(bits[64:] == [(crc >> (7 - k)) & 1 for k in range(8)], f"CRC bit order of event {event}")


def check_hand_example():
    """One tower worked by hand through decode, features and bins."""
    config = Config([[16 * code for code in range(64)] for _ in range(P.TABLES)], deep_start=2,
                    ratio_cut=178, tclass=[0] * 9 + [2] + [0] * 6, cand_cut=160,
                    weights=[[1, 1, 1, 1], [-2, -1, 1, 2], [0, 0, 1, -128]],
                    shifts=[0, 0, 0, 2, 0, 0, 0, 1] + [0] * 8)
    region = empty_region()
    region[5][2] = tower_word((1, 2, 3, 4), 9)
    decoded = decode_region(config, region)
    tower = decoded[5][2]
    expect((tower.total, tower.deep, tower.ratio, tower.tclass) == (160, 112, 178, 2), "hand tower decode")
    raw = window_raw_features(config, decoded, 17)
    expect(raw[:8] == [160, 160, 112, 48 - 8192, 178, 1, 1, 160], f"hand window features {raw[:8]}")
    expect(bin_features(config, raw)[:8] == [160, 160, 112, 0, 178, 1, 1, 80], "hand window bins")
    expect(window_raw_features(config, decoded, 16)[4] == 0, "centre ratio of a neighbour")
    features = window_features(config, decoded)
    expect([w for w in range(P.WINDOWS) if features[w][2]] == [12, 13, 14, 16, 17, 18, 20, 21, 22],
           "candidate windows of one tower")
    scores = [0] * P.WINDOWS
    scores[18], scores[13] = 5, 5
    candidate = [f[2] for f in features]
    expect(ranked_winners(scores, candidate) == [13], "tie between overlapping windows")
    scores[22] = 9
    expect(ranked_winners(scores, candidate) == [22], "highest score wins")


def check_ratio():
    """Ratio corner values."""
    expect(ratio(0, 0) == 0, "ratio of an empty tower")
    expect(ratio(1, 1) == 255, "ratio saturates at 255")
    expect(ratio(4092, 0) == 0, "ratio with no deep energy")
    expect(ratio(200, 100) == 127, "ratio of one half")
    expect(ratio(4092, 2046) == 126, "ratio of one half after the shift")
    for total in range(1, 4093, 7):
        for deep in (0, total // 3, total // 2, total):
            exact = min(255, 256 * deep // total)
            expect(abs(exact - ratio(total, deep)) <= 6, f"ratio {total} {deep} far from {exact}")


def check_scorer(rng):
    """Expanded and memory-encoded trees score like the nested trees."""
    for kind in ("full", "shallow", "mixed"):
        trees, nested = random_ensemble(rng, 16, kind, extreme=0.3)
        for count in (1, 7, 16):
            bank = Bank(bank_words(trees[:count]))
            for _ in range(50):
                bins = [rng.choice((0, 255, rng.randrange(256))) for _ in range(P.USED_FEATURES)] + [0] * 8
                expected = sum(nested_score(node, bins) for node in nested[:count])
                expect(bank.score(bins) == expected, f"{kind} ensemble of {count} scores wrong")
    trees, _ = random_ensemble(rng, 16, "full", extreme=1.0)
    bank = Bank(bank_words(trees))
    expect(-32768 <= bank.score([255] * 16) <= 32752, "score range")


def check_second_score(rng):
    """Both scores, the key and the field of generated release 1.1 banks against their nested trees."""
    for second, key, shift in ((2, 1, 0), (4, 2, 3), (4, 0, 15), (2, 2, 6)):
        memory, nested = upgrade_ensemble(rng, second, key, shift, extreme=0.3)
        bank = Bank(memory)
        for _ in range(50):
            bins = [rng.choice((0, 255, rng.randrange(256))) for _ in range(P.WIDE_FEATURES)] + [7] * 6
            narrow = bins[:P.USED_FEATURES] + [0] * 8
            wide = bins[:P.WIDE_FEATURES] + [0] * 6
            leaves = [nested_score(node, wide if t >= P.FIRST_WIDE_TREE else narrow) for t, node in enumerate(nested)]
            first, z = sum(leaves[:P.TREES - second]), sum(leaves[P.TREES - second:])
            field = min(127, max(-128, z >> shift))
            expect(bank.evaluate(bins) == (first, z, (first, z, max(first, z))[key], field),
                   f"second score of a bank with {second} trees, key {key}")
        expect(Bank(memory, "1.0").evaluate(bins)[1:] == (0, Bank(memory, "1.0").evaluate(bins)[0], 0),
               "release 1.0 rules leave no second score")


def check_overlap(rng):
    """Pair count, one survivor per block, ties by index."""
    expect(len(PAIRS) == 288, f"{len(PAIRS)} overlap pairs")
    for _ in range(200):
        scores = [rng.randrange(-4, 4) for _ in range(P.WINDOWS)]
        candidate = [rng.random() < 0.7 for _ in range(P.WINDOWS)]
        blocks = [block_of(w) for w in survivors(scores, candidate)]
        expect(len(blocks) == len(set(blocks)), "two survivors in one block")
    expect(survivors([0] * P.WINDOWS, [True] * P.WINDOWS)[0] == 0, "tie goes to the lower index")


def check_output(rng):
    """Output payload round trip."""
    candidates = [Candidate(rng.randrange(40), rng.randint(-32768, 32767), rng.randrange(256)) for _ in range(8)]
    stream = output_payload(1234, candidates, False, True, 1)
    header, fields = parse_output(stream)
    expect(header == {"crossing": 1234 & 0xFF, "data_error": 0, "timing_error": 1, "bank": 1}, "header fields")
    expect([f[:3] for f in fields] == [(c.window, c.score, c.energy_bin) for c in candidates], "candidate fields")
    _, fields = parse_output(output_payload(5, candidates, True, False, 0))
    expect(all(f == (63, 0, 0, 0) for f in fields), "data error leaves every slot empty")
    expect(stream >> 315 == 0 and len(split_output(stream)) == 5, "payload width")


def read_hex(path):
    """Integers of a hex file, one per line."""
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def check_vectors(directory, case_path, inject=False, release=P.RELEASE):
    """Decode written vector files and compare them with a fresh timeline."""
    from .vectors import Timeline
    with open(case_path) as handle:
        timeline = Timeline(json.load(handle), release).build()
    meta = read_hex(f"{directory}/meta.hex")
    lanes = read_hex(f"{directory}/lanes.hex")
    expected = read_hex(f"{directory}/expect.hex")
    ttc = read_hex(f"{directory}/ttc.hex")
    if inject:
        expected[timeline.output_start(5) + 3] ^= 1 << 2
    ncyc = meta[0]
    expect(len(lanes) == ncyc and len(expected) == ncyc and len(ttc) == ncyc // 3, "file lengths")
    expect(meta[2] == timeline.config.rx_delay and meta[5] == P.LATENCY, "meta values")
    expect(len(read_hex(f"{directory}/config.hex")) == meta[1], "config length")
    expect(len(read_hex(f"{directory}/busrun.hex")) == meta[4], "busrun length")

    def frame_at(words, start, lane):
        frame = 0
        for k in range(P.NIBBLES):
            frame |= ((words[start + k] >> (4 * lane)) & 0xF) << (4 * k)
        return frame

    checked = 0
    for g in range(timeline.g_first, timeline.g_last + 1):
        start = timeline.arrival(g) - 17
        n = timeline.event_number(g)
        if start >= 0 and start + 17 < ncyc:
            payloads = []
            for lane in range(P.LANES):
                frame = frame_at(lanes, start, lane)
                if (lane, g) in timeline.lost_frames:
                    expect(frame == 0, f"event {g} lane {lane} sends while lost")
                    payloads.append(timeline.lane_payloads[g][lane])
                    continue
                bad = lane in dict(timeline.corrupt.get(g, []))
                expect(check_frame(frame) != bad, f"event {g} lane {lane} frame check")
                marker, payload = open_frame(frame, n)
                expect(bad or marker == int(n == 0), f"event {g} lane {lane} marker")
                payloads.append(payload)
            if g not in timeline.corrupt:
                expect(lane_payloads_to_region(payloads) == timeline.regions[g], f"event {g} region")
        out = timeline.output_start(g)
        if not timeline.checked.get(g) or out + 17 >= ncyc:
            continue
        enables = [(expected[out + k] >> 24) & 0x1F for k in range(P.NIBBLES)]
        expect(all(e == 0x1F for e in enables), f"event {g} output checks not enabled")
        stream = 0
        for lane in range(P.OUTPUT_LANES):
            frame = frame_at(expected, out, lane)
            expect(check_frame(frame), f"event {g} output lane {lane} CRC")
            marker, payload = open_frame(frame, n)
            expect(marker == int(n == 0), f"event {g} output lane {lane} marker")
            stream |= payload << (P.PAYLOAD_BITS * lane)
        header, fields = parse_output(stream)
        index, result = timeline.results[g]
        expect(header["crossing"] == timeline.bx(g) & 0xFF and header["bank"] == index, f"event {g} header")
        expect(header["data_error"] == int(timeline.data_error(g)), f"event {g} data error flag")
        sent = [] if timeline.data_error(g) else result.candidates
        want = [(c.window, c.score, c.energy_bin, c.score2) for c in sent] + [(63, 0, 0, 0)] * (8 - len(sent))
        expect(fields == want, f"event {g} candidates")
        checked += 1
    expect(checked > 0, "no checked events")

    records, numbers = 0, []
    for m, record, index in timeline.readout_log:
        out = timeline.output_start(m)
        if out + 17 >= ncyc:
            continue
        frame = frame_at(expected, out, P.READOUT_LANE)
        enabled = all((expected[out + k] >> (24 + P.READOUT_LANE)) & 1 for k in range(P.NIBBLES))
        expect(enabled, f"readout slot {m} check enable")
        expect(check_frame(frame), f"readout slot {m} CRC")
        marker, payload = open_frame(frame, timeline.event_number(m))
        expect(marker == int(index == 0), f"readout slot {m} marker")
        if index == 0:
            expect((payload >> 36) & 0x3F == record.length and payload & 0xFFF == record.crossing, "record header")
            numbers.append((payload >> 12) & 0xFFFFFF)
            records += 1
        elif index == record.length - 1:
            expect(payload & 0xFFF == record.crossing, f"readout slot {m} trailer")
        elif index <= P.LANES:
            accepted = [g for g in timeline.accepted if timeline.bx(g) == record.crossing][0]
            lane_payload = timeline.core_input(accepted)[0]
            expect(payload == lane_payload[index - 1], f"readout slot {m} lane payload")
    expect(numbers == list(range(records)), "records out of accept order")
    return checked, records


def main(argv=None):
    """Run every check and exit non-zero on a failure."""
    parser = argparse.ArgumentParser(description="Model consistency checks.")
    parser.add_argument("--vectors", help="directory written by djtmodel.vectors")
    parser.add_argument("--case", help="case file the vectors were written from")
    parser.add_argument("--inject", action="store_true", help="corrupt one expected nibble first")
    parser.add_argument("--release", choices=sorted(P.VERSIONS), default=P.RELEASE,
                        help="release of the card the vectors were written for")
    args = parser.parse_args(argv)
    rng = random.Random(7)
    check_framing(rng)
    check_lane_map(rng)
    check_bitwise(rng)
    check_hand_example()
    check_ratio()
    check_scorer(rng)
    check_second_score(rng)
    check_overlap(rng)
    check_output(rng)
    summary = ""
    if args.vectors:
        if not args.case:
            parser.error("--vectors needs --case")
        checked, records = check_vectors(args.vectors, args.case, args.inject, args.release)
        summary = f", {checked} events and {records} readout records decoded from {args.vectors}"
    for message in FAILURES[:20]:
        print("FAIL", message)
    if FAILURES:
        print(f"selftest: {len(FAILURES)} failures")
        return 1
    print("selftest: pass" + summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
