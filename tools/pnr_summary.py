#!/usr/bin/env python3
"""Summarize a nextpnr-ecp5 JSON report and log: utilization, every clock against its constraint, worst paths."""
import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="JSON written by nextpnr --report")
    parser.add_argument("log", help="nextpnr log")
    parser.add_argument("--paths", type=int, default=3, help="critical paths to list")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        with open(args.log) as handle:
            log = handle.read()
    except (OSError, ValueError) as error:
        sys.exit("pnr_summary: cannot read the run: %s" % error)
    for section in ("utilization", "fmax", "critical_paths"):
        if section not in report:
            sys.exit("pnr_summary: report has no %s section" % section)
    if not report["fmax"]:
        sys.exit("pnr_summary: report lists no clock")

    print("Utilization")
    for bel in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "TRELLIS_IO",
                "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "IOLOGIC", "SIOLOGIC", "DCCA"):
        if bel in report["utilization"]:
            use = report["utilization"][bel]
            print("  %-14s %6d / %6d" % (bel, use["used"], use["available"]))

    failed = []
    print("Clocks")
    for clock, figures in sorted(report["fmax"].items()):
        achieved, constraint = figures["achieved"], figures["constraint"]
        verdict = "met" if achieved >= constraint else "FAILED"
        if verdict != "met":
            failed.append(clock)
        print("  %-40s %7.1f MHz against %6.1f MHz  %s" % (clock, achieved, constraint, verdict))

    print("Worst paths")
    for path in report["critical_paths"][: args.paths]:
        steps = path.get("path", [])
        total = sum(step.get("delay", 0.0) for step in steps)
        logic = sum(step.get("delay", 0.0) for step in steps if step.get("type") == "logic")
        start = steps[0]["from"]["cell"] if steps else "?"
        end = steps[-1]["to"]["cell"] if steps else "?"
        print("  %s -> %s: %.2f ns (%.2f ns logic, %d steps)" % (path.get("from"), path.get("to"), total, logic, len(steps)))
        print("    from %s" % start[:110])
        print("    to   %s" % end[:110])

    unconstrained = re.findall(r"(?m)^.*[Uu]nconstrained.*$", log)
    for line in unconstrained[:5]:
        print("  log: " + line.strip()[:150])
    if "ERROR" in log:
        failed.append("log has ERROR")
    if failed:
        print("Timing not met: %s" % ", ".join(failed))
        sys.exit(1)
    print("Every clock met")


if __name__ == "__main__":
    main()
