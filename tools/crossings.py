#!/usr/bin/env python3
"""Check every clock-domain pair in a nextpnr log against the crossing table's routed-delay bounds."""
import re
import sys

# (from, to): bound in ns and the synchronizer that makes the crossing safe
BOUNDS = {
    ("sclk_left", "clk120"): (8.33, "rx_phy phase-compensation buffer, pointers a fixed distance apart"),
    ("sclk_right", "clk120"): (8.33, "rx_phy phase-compensation buffer, pointers a fixed distance apart"),
    ("clk120", "clk240"): (4.17, "tx_phy load at the clk240 edge that meets a clk120 edge"),
    ("clk40_pll", "clk120"): (8.33, "clock_gen toggle sampled by a two-flop chain"),
    ("clk50", "clk120"): (16.67, "regbus to core_regs handshake, data held for two synchronizer cycles"),
    ("clk120", "clk50"): (20.0, "core_regs to regbus handshake and status, two-flop synchronizers"),
    ("clk50", "sclk_left"): (8.33, "rx_phy start-up and tap controller, two-flop synchronizers"),
    ("clk50", "sclk_right"): (8.33, "rx_phy start-up and tap controller, two-flop synchronizers"),
    ("clk40_in", "clk50"): (20.0, "clock_monitor toggle, two-flop synchronizer"),
    ("async", "clk120"): (8.33, "timing-line pins and reset synchronizers"),
    ("async", "clk50"): (20.0, "bus pins, geographic address and reset synchronizers"),
    ("clk120", "async"): (20.0, "output pins and status lights, no receiving clock on the card"),
    ("clk50", "async"): (20.0, "bus pins and status lights, no receiving clock on the card"),
}

NAMES = [
    (r"u_rx_left\.sclk", "sclk_left"), (r"u_rx_right\.sclk", "sclk_right"), (r"clk240", "clk240"),
    (r"clk120", "clk120"), (r"clk50", "clk50"), (r"clk40_pll", "clk40_pll"), (r"clk40_p", "clk40_in"),
    (r"<async>", "async"),
]


def name_of(text):
    for pattern, name in NAMES:
        if re.search(pattern, text):
            return name
    return None


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: crossings.py NEXTPNR_LOG")
    try:
        log = open(sys.argv[1]).read()
    except OSError as error:
        sys.exit("crossings: %s" % error)
    # the last block of cross-domain delays is the routed one
    blocks = re.split(r"Info: Max frequency for clock", log)
    lines = re.findall(r"Info: Max delay (.+?)\s+->\s+(.+?)\s*: ([0-9.]+) ns", blocks[-1])
    if not lines:
        sys.exit("crossings: no cross-domain delay lines in the routed report")
    failures = 0
    for source, sink, delay in lines:
        key = (name_of(source), name_of(sink))
        delay = float(delay)
        if key not in BOUNDS:
            print("%-12s -> %-12s %6.2f ns  NOT IN THE CROSSING TABLE" % (key[0], key[1], delay))
            failures += 1
            continue
        bound, how = BOUNDS[key]
        verdict = "within" if delay <= bound else "EXCEEDS"
        failures += verdict != "within"
        print("%-12s -> %-12s %6.2f ns  bound %6.2f ns  %s  (%s)" % (key[0], key[1], delay, bound, verdict, how))
    print("crossings: %d pairs, %d outside the table or its bounds" % (len(lines), failures))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
