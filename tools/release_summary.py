#!/usr/bin/env python3
"""Summary of a release run (tools/release.sh): every step with its verdict and figures."""
import argparse
import os
import re
import subprocess
import sys

STEPS = ["synth", "pnr", "hold", "pnr-check", "setup-paths", "bitstream", "fallback-pnr",
         "flash-image", "fullrun", "coverage", "netlist-smoke", "xcheck"]


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError:
        return None


def step_status(out, name):
    status = read(os.path.join(out, name + ".rc"))
    if status is None:
        return "FAIL", "did not run"
    status = status.strip()
    if status != "0":
        return "FAIL", "exit status %s, see %s.log" % (status, name)
    return "pass", ""


def clocks(report, log):
    """Clock lines of tools/pnr_summary.py for one routed seed."""
    if not (os.path.exists(report) and os.path.exists(log)):
        return False, ["no report or log"]
    run = subprocess.run([sys.executable, "tools/pnr_summary.py", report, log],
                         capture_output=True, text=True)
    lines = [line.strip() for line in run.stdout.splitlines() if " MHz against " in line]
    if not lines:
        return False, ["no clock in the report: " + (run.stderr.strip() or "empty output")]
    return run.returncode == 0, lines


BUS_VERDICT = re.compile(r"^bus_timing: 18 pins, read data spread -?[0-9.]+ ns, release spread -?[0-9.]+ ns, "
                         r"bound [0-9.]+ ns, (passed|FAILED)$", re.M)


def bus_timing(build, seed):
    """Verdict line of tools/bus_timing.py for one routed seed, on the extract of make hold."""
    pnr = os.path.join(build, "pnr")
    files = [os.path.join(pnr, "routed_seed%s.json" % seed), os.path.join(build, "hold", "delays_seed%s.json" % seed),
             os.path.join(pnr, "report_seed%s.json" % seed)]
    for path in files:
        if not os.path.exists(path):
            return False, "bus timing FAILED: no %s" % path
    run = subprocess.run([sys.executable, "tools/bus_timing.py", files[0], files[1], "--report", files[2]],
                         capture_output=True, text=True)
    lines = [line for line in run.stdout.splitlines() if line.startswith("bus_timing:")]
    if run.returncode != 0:
        return False, "bus timing FAILED: " + (lines[-1] if lines else run.stderr.strip()[-200:] or "no output")
    if len(lines) != 1 or BUS_VERDICT.findall(lines[0]) != ["passed"]:
        return False, "bus timing FAILED, verdict not understood: %s" % (lines or "none")
    return True, lines[0]


def last_line(path, pattern):
    text = read(path)
    if text is None:
        return None
    found = re.findall(pattern, text, re.M)
    return found[-1] if found else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("--seeds", default="1 2 3 4")
    parser.add_argument("--fallback-seeds", default="1 2")
    parser.add_argument("--committed", default="1")
    args = parser.parse_args()
    out = os.path.join(args.build, "release")
    failed = []

    start = read(os.path.join(out, "start.txt")) or ""
    print("Release run")
    for line in start.splitlines():
        print("  " + line)
    if re.search(r"^local changes [1-9]", start, re.M):
        failed.append("checkout has local changes")

    print("Steps")
    for name in STEPS:
        verdict, note = step_status(out, name)
        if verdict != "pass":
            failed.append(name)
        print("  %-14s %-5s %s" % (name, verdict, note))

    print("Card, place and route")
    met, bus = {}, {}
    for seed in args.seeds.split():
        pnr = os.path.join(args.build, "pnr")
        ok, lines = clocks(os.path.join(pnr, "report_seed%s.json" % seed), os.path.join(pnr, "seed%s.log" % seed))
        hold = last_line(os.path.join(args.build, "hold", "hold_seed%s.txt" % seed), r"^.*endpoints.*$")
        hold_ok = read(os.path.join(args.build, "hold", "hold_seed%s.json" % seed)) is not None
        met[seed] = ok and hold_ok
        print("  seed %s: %s" % (seed, "every clock met" if ok else "NOT MET"))
        for line in lines:
            print("    " + line)
        print("    hold: %s" % (hold or "no hold result"))
        crossing = "no crossing result"
        hold_json = os.path.join(args.build, "hold", "hold_seed%s.json" % seed)
        if hold_ok and os.path.exists(os.path.join(pnr, "seed%s.log" % seed)):
            run = subprocess.run([sys.executable, "tools/crossings.py", os.path.join(pnr, "seed%s.log" % seed),
                                  "--hold", hold_json], capture_output=True, text=True)
            found = re.findall(r"^crossings: .*$", run.stdout, re.M)
            crossing = found[-1] if found and run.returncode == 0 else "FAILED: " + (found[-1] if found else run.stderr.strip())
            met[seed] = met[seed] and run.returncode == 0
        else:
            met[seed] = False
        print("    %s" % crossing)
        bus_ok, bus_line = bus_timing(args.build, seed)
        bus[seed] = bus_ok
        print("    %s" % bus_line)
    committed = met.get(args.committed, False)
    others = [seed for seed, ok in met.items() if ok and seed != args.committed]
    print("  committed seed %s met: %s; other seeds met: %s" %
          (args.committed, "yes" if committed else "NO", " ".join(others) or "none"))
    if not committed or not others:
        failed.append("card timing")
    if not bus.get(args.committed, False):
        failed.append("register-bus output spread on the committed seed")

    print("Fallback image, place and route")
    for seed in args.fallback_seeds.split():
        pnr = os.path.join(args.build, "fallback", "pnr")
        ok, lines = clocks(os.path.join(pnr, "report_seed%s.json" % seed), os.path.join(pnr, "seed%s.log" % seed))
        print("  seed %s: %s" % (seed, "every clock met" if ok else "NOT MET"))
        for line in lines:
            print("    " + line)

    print("Figures")
    coverage = last_line(os.path.join(out, "coverage.log"), r"^.*(?:[Tt]otal|lines).*%.*$")
    print("  coverage: %s" % (coverage or "no figure"))
    for case in ("orbit", "readout_rate"):
        verdict = last_line(os.path.join(args.build, "fullrun", case, "check.txt"), r"^\S.*$")
        print("  full-length %s: %s" % (case, verdict or "no result"))
    smoke = last_line(os.path.join(args.build, "netlist", "smoke", "run.log"), r"^\d+ passed, \d+ failed$")
    print("  netlist smoke: %s" % (smoke or "no result"))
    xcheck = last_line(os.path.join(out, "xcheck.log"), r"^\d+ samples, .*$")
    print("  four-state run: %s" % (xcheck or "no result"))

    if failed:
        print("RELEASE CHECKS FAILED: %s" % ", ".join(failed))
        return 1
    print("Every release check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
