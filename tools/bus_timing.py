#!/usr/bin/env python3
"""Register-bus outputs of a routed ECP5 design: clk50 to every bus ball, and the spreads that the bus budget allows."""
import argparse
import json
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from crossings import name_of  # noqa: E402
from hold_check import PIP_SCALE, CheckError, Clocks, Timing, load_timing, model_of  # noqa: E402

PERIOD = 20.0
SPREAD = 12.0
# The database gives the global spines no delay, so the skew between two
# registers of clk50 takes the figure assumed for clk120.
SPINE_SKEW = 0.15
DATA_PORT = "bus_ad"
HANDSHAKE_PORTS = ("bus_ack_n", "bus_err_n")
TOLERANCE = 0.1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="routed JSON written by nextpnr")
    parser.add_argument("delays", help="net delays written by tools/hold_extract.py from the same routed JSON")
    parser.add_argument("--report", required=True, help="nextpnr --report JSON of the same run")
    parser.add_argument("--spread", type=float, default=SPREAD,
                        help="ns by which bus_ad may trail bus_ack_n and bus_err_n at the balls (default %(default)s)")
    parser.add_argument("--trellis", default="/usr/local/share/trellis", help="Project Trellis share folder")
    parser.add_argument("--speed", default="8")
    args = parser.parse_args()
    try:
        return run(args)
    except CheckError as error:
        print("bus_timing: FAILED: %s" % error)
        return 1


def read_run(args):
    try:
        with open(args.routed) as handle:
            top = json.load(handle)["modules"]["top"]
        with open(args.delays) as handle:
            extracted = json.load(handle)
        with open(args.report) as handle:
            report = json.load(handle)
        cells, module_ports, nets = top["cells"], top["ports"], extracted["nets"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError("cannot read the run: %s" % error)
    if not isinstance(nets, dict) or not nets:
        raise CheckError("the delay file lists no net")
    return cells, module_ports, nets, report


# Every row of the delay file is checked before use, so that a damaged file
# stops the check instead of dropping a path.
def net_graph(cells, nets):
    sinks, drivers, ports = {}, {}, defaultdict(dict)
    for net, info in nets.items():
        try:
            driver = tuple(info["driver"])
            users = list(info["users"])
            if len(driver) != 2:
                raise ValueError("driver %r" % (driver,))
        except (KeyError, TypeError, ValueError) as error:
            raise CheckError("net %s of the delay file cannot be parsed: %s" % (net, error))
        if driver[0] not in cells:
            raise CheckError("the delay file names cell %s, which the routed design lacks, so it belongs to"
                             " another run" % driver[0])
        drivers[net] = driver
        ports[driver[0]][driver[1]] = "output"
        for row in users:
            try:
                cell, port, low, high, pips, status = row
                low, high = float(low), float(high)
                if not isinstance(status, str) or low < 0 or high < low:
                    raise ValueError
            except (TypeError, ValueError):
                raise CheckError("net %s has a user row that cannot be parsed: %r" % (net, row))
            if cell not in cells:
                raise CheckError("the delay file names cell %s, which the routed design lacks" % cell)
            sinks[(cell, port)] = (net, low / PIP_SCALE / 1000.0, high / 1000.0, status)
            ports[cell][port] = "input"
    return sinks, drivers, ports


# Arrival: earliest and latest from the clk50 root with the register that
# launches each, and the latest without the clock route, as nextpnr counts it
def merge(old, new):
    if old is None:
        return new
    early = old[:2] if old[0] <= new[0] else new[:2]
    late = old[2:4] if old[2] >= new[2] else new[2:4]
    return early + late + (max(old[4], new[4]),)


def shifted(arrival, low, high):
    return (arrival[0] + low, arrival[1], arrival[2] + high, arrival[3], arrival[4] + high)


def run(args):
    timing = Timing(*load_timing(os.path.join(args.trellis, "database", "ECP5", "timing",
                                              "speed_" + args.speed, "cells.json")))
    late = Timing(timing.arcs, timing.checks, late=True)
    cells, module_ports, nets, report = read_run(args)
    sinks, drivers, ports = net_graph(cells, nets)
    clocks = Clocks(cells, sinks, drivers, {})
    models, outputs = {}, {}

    def model(name):
        if name not in models:
            models[name] = (model_of(name, cells[name], ports[name], timing),
                            model_of(name, cells[name], ports[name], late))
        return models[name]

    def at_output(cell, port):
        key = (cell, port)
        if key in outputs:
            if outputs[key] is None:
                raise CheckError("the logic in front of %s.%s has a loop" % key)
            return outputs[key][0]
        outputs[key] = None
        early_model, late_model = model(cell)
        found = None
        if port in early_model.launch:
            pin = early_model.launch[port][0]
            if pin is None:
                raise CheckError("%s.%s (%s) reaches a bus output and is not a register"
                                 % (cell, port, cells[cell]["type"]))
            if (cell, pin) not in sinks:
                raise CheckError("the clock pin of %s has no route" % cell)
            domain, clock_low, clock_high = clocks.of(cell, pin)
            if domain != "clk50":
                raise CheckError("%s launches a bus output on %s, not on clk50" % (cell, domain))
            early, latest = early_model.launch[port][1] / 1000.0, late_model.launch[port][1] / 1000.0
            found = (clock_low + early, cell, clock_high + latest, cell, latest)
        for (source, sink, low), (_, _, high) in zip(early_model.arcs, late_model.arcs):
            if sink == port and (cell, source) in sinks:
                before = at_input(cell, source)
                if before is not None:
                    found = merge(found, shifted(before, low / 1000.0, high / 1000.0))
        outputs[key] = (found,)
        return found

    # None when only constants drive the input
    def at_input(cell, port):
        net, low, high, status = sinks[(cell, port)]
        if status:
            raise CheckError("route %s -> %s.%s is incomplete (%s)" % (net, cell, port, status))
        before = at_output(*drivers[net])
        return None if before is None else shifted(before, low, high)

    # Bus balls
    pads = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_IO":
            pads[tuple(cell["connections"].get("B", []))] = name
    pins = []
    for port, direction in [(DATA_PORT, "inout")] + [(name, "output") for name in HANDSHAKE_PORTS]:
        if port not in module_ports:
            raise CheckError("the routed design has no port %s" % port)
        if module_ports[port]["direction"] != direction:
            raise CheckError("%s is an %s port, not an %s port" % (port, module_ports[port]["direction"], direction))
        bits = module_ports[port]["bits"]
        for index, bit in enumerate(bits):
            pins.append((port, "%s[%d]" % (port, index) if len(bits) > 1 else port, bit))
    if len(pins) != 18:
        raise CheckError("the bus has %d output balls, not 18" % len(pins))

    # Each ball through its output buffer: the data input I of every pin, and
    # for bus_ad also the enable T, which turns the pin around
    rows = []
    for port, pin_name, bit in pins:
        pad = pads.get((bit,))
        if pad is None:
            raise CheckError("%s has no pad cell" % pin_name)
        io_type = cells[pad]["attributes"].get("IO_TYPE")
        if io_type is None:
            raise CheckError("the pad of %s has no IO_TYPE" % pin_name)
        celltype = "PIO:IOTYPE=" + io_type
        figures = {}
        for pad_pin, arc in (("I", "PADDO"), ("T", "PADDT")):
            if pad_pin == "T" and port != DATA_PORT:
                continue
            if (pad, pad_pin) not in sinks:
                raise CheckError("%s has no routed %s input at its pad" % (pin_name, pad_pin))
            arrival = at_input(pad, pad_pin)
            if arrival is None:
                raise CheckError("%s is driven by constants only at its pad %s input" % (pin_name, pad_pin))
            low, high = timing.arc(celltype, arc, "PAD") / 1000.0, late.arc(celltype, arc, "PAD") / 1000.0
            figures[pad_pin] = (arrival[0] + low, arrival[1], arrival[2] + high, arrival[3], arrival[4])
        rows.append((port, pin_name, cells[pad]["attributes"].get("LOC", "?"), figures))

    checked = cross_check(report, sinks, drivers, model, rows)

    # Common part of the clock, the clk50 ball and its input buffer
    root = clocks.roots.get("clk50", (None,))[0]
    if root is None or cells[root]["type"] != "TRELLIS_IO":
        raise CheckError("clk50 does not come from a pin")
    root_type = "PIO:IOTYPE=" + cells[root]["attributes"].get("IO_TYPE", "?")
    clock_ball = cells[root]["attributes"].get("LOC", "?")
    buffer_low = timing.arc(root_type, "PAD", "PADDI") / 1000.0
    buffer_high = late.arc(root_type, "PAD", "PADDI") / 1000.0

    print("Register-bus outputs of %s (speed %s)" % (args.routed, args.speed))
    print("From the clk50 ball %s through its input buffer, the clock route, the register, the routes and the"
          " output buffer to each ball." % clock_ball)
    print("Routes from the routed design (minimum divided by %.1f), clock spines without delay." % PIP_SCALE)
    print("nextpnr's worst clk50 to pin path: %s" % checked)
    print()
    print("%-13s %-5s %-6s %8s %8s  %s" % ("pin", "ball", "path", "min ns", "max ns", "latest register"))
    for port, pin_name, ball, figures in rows:
        for pad_pin, (low, _, high, register, _) in sorted(figures.items()):
            print("%-13s %-5s %-6s %8.3f %8.3f  %s" % (pin_name, ball, "data" if pad_pin == "I" else "enable",
                                                       buffer_low + low, buffer_high + high, register[:70]))
    print()

    # Read data and its enable are launched one clk50 cycle before the
    # acknowledge, and the enable falls in the cycle that raises it.
    data = max((figures[pad_pin][2], pin_name) for port, pin_name, _, figures in rows if port == DATA_PORT
               for pad_pin in figures)
    release = max((figures["T"][2], pin_name) for port, pin_name, _, figures in rows if port == DATA_PORT)
    handshake = min((figures["I"][0], pin_name) for port, pin_name, _, figures in rows if port in HANDSHAKE_PORTS)
    spreads = []
    for what, (latest, latest_pin) in (("read data", data), ("release", release)):
        spread = latest - handshake[0] + SPINE_SKEW
        spreads.append(spread)
        print("%-9s spread %6.3f ns  bound %6.3f ns  %s  (%s latest %.3f ns, %s earliest %.3f ns, spine skew"
              " %.2f ns)" % (what, spread, args.spread, "within" if spread <= args.spread else "EXCEEDS",
                             latest_pin, buffer_high + latest, handshake[1], buffer_low + handshake[0], SPINE_SKEW))
    print("Read data leads bus_ack_n and bus_err_n at the balls by at least %.3f ns." % (PERIOD - spreads[0]))
    ack = next(figures["I"] for port, _, _, figures in rows if port == "bus_ack_n")
    error = next(figures["I"] for port, _, _, figures in rows if port == "bus_err_n")
    print("bus_err_n against bus_ack_n, launched by the same edge, not bounded here: %+.3f to %+.3f ns"
          % (error[0] - ack[2], error[2] - ack[0]))
    print()
    failed = max(spreads) > args.spread
    print("bus_timing: %d pins, read data spread %.3f ns, release spread %.3f ns, bound %.3f ns, %s"
          % (len(rows), spreads[0], spreads[1], args.spread, "FAILED" if failed else "passed"))
    return 1 if failed else 0


# nextpnr's worst clk50 path to a pin, recomputed here, must agree with its
# own figure, and no bus path here may be longer. Neither counts the clock
# route or the output buffer.
def cross_check(report, sinks, drivers, model, rows):
    paths = [path for path in report.get("critical_paths", []) if isinstance(path, dict)
             and name_of(str(path.get("from", ""))) == "clk50" and name_of(str(path.get("to", ""))) == "async"]
    if not paths:
        raise CheckError("the report has no clk50 to pin path")
    ours = 0.0
    try:
        steps = paths[0]["path"]
        if not steps:
            raise CheckError("the report's clk50 to pin path has no step")
        total = sum(float(step["delay"]) for step in steps)
        for step in steps:
            source = (step["from"]["cell"], step["from"]["port"])
            target = (step["to"]["cell"], step["to"]["port"])
            if step["type"] == "clk-to-q":
                ours += model(source[0])[1].launch[source[1]][1] / 1000.0
            elif step["type"] == "routing":
                if target not in sinks or drivers[sinks[target][0]] != source:
                    raise CheckError("the report's route %s.%s -> %s.%s is not in the loaded design"
                                     % (source + target))
                ours += sinks[target][2]
            elif step["type"] == "logic":
                arcs = [arc[2] for arc in model(source[0])[1].arcs if arc[:2] == (source[1], target[1])]
                if not arcs:
                    raise CheckError("the report's step %s.%s -> %s.%s has no arc here" % (source + target))
                ours += arcs[0] / 1000.0
            else:
                raise CheckError("the report's clk50 to pin path has a %s step" % step["type"])
        end = target
    except (KeyError, TypeError, ValueError, IndexError) as error:
        raise CheckError("the report's clk50 to pin path cannot be parsed: %s" % error)
    if abs(ours - total) > TOLERANCE:
        raise CheckError("nextpnr's clk50 to pin path to %s.%s is %.3f ns, and %.3f ns here"
                         % (end + (total, ours)))
    longest = max((figures[pad_pin][4], pin_name) for _, pin_name, _, figures in rows for pad_pin in figures)
    if longest[0] > total + TOLERANCE:
        raise CheckError("the bus path to %s is %.3f ns here, longer than nextpnr's worst clk50 to pin path"
                         " (%.3f ns)" % (longest[1], longest[0], total))
    return "%.3f ns to %s.%s, %.3f ns here, bus pins at most %.3f ns" % (total, end[0], end[1], ours, longest[0])


if __name__ == "__main__":
    sys.exit(main())
