"""Register-bus output spreads of tools/bus_timing.py on a small routed design and doctored copies of it."""

import json
import os
import subprocess
import sys

import pytest

TOOL = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tools", "bus_timing.py")

TRELLIS = "/usr/local/share/trellis"
CLOCK_NET = "clk50$TRELLIS_IO_IN"
CLOCK_TO_Q = 395


def pad(bit, ball, direction):
    return {"type": "TRELLIS_IO", "attributes": {"IO_TYPE": "LVCMOS33", "LOC": ball},
            "parameters": {"DIR": direction}, "connections": {"B": [bit]}}


def flip_flop():
    return {"type": "TRELLIS_FF", "attributes": {}, "parameters": {}, "connections": {}}


# Route delays in ps: 16 data registers, one enable register with an inverter
# per pin, and the acknowledge and error registers, all on clk50
def design(data_route=3000, enable_route=600, ack_route=3400, err_route=3300):
    cells = {"clk50$tr_io": pad(2, "B11", "INPUT")}
    ports = {"clk50": {"direction": "input", "bits": [2]},
             "bus_ad": {"direction": "inout", "bits": list(range(10, 26))},
             "bus_ack_n": {"direction": "output", "bits": [30]},
             "bus_err_n": {"direction": "output", "bits": [31]}}
    nets = {CLOCK_NET: {"driver": ["clk50$tr_io", "O"], "users": []}}

    def register(name):
        cells[name] = flip_flop()
        nets[CLOCK_NET]["users"].append([name, "CLK", 80, 120, 2, ""])

    register("u_regbus.bus_ad_oe")
    nets["bus_ad_oe"] = {"driver": ["u_regbus.bus_ad_oe", "Q"], "users": []}
    for index in range(16):
        data = "u_regbus.bus_ad_out_%d" % index
        inverter, ball = "bus_ad[%d]$tr_io$invert_T" % index, "bus_ad[%d]$tr_io" % index
        register(data)
        cells[inverter] = {"type": "TRELLIS_COMB", "attributes": {}, "parameters": {"MODE": "LOGIC"},
                           "connections": {}}
        cells[ball] = pad(10 + index, "D%d" % (11 + index), "BIDIR")
        nets["bus_ad_oe"]["users"].append([inverter, "A", 300, 400, 3, ""])
        nets["bus_ad_out[%d]" % index] = {"driver": [data, "Q"],
                                          "users": [[ball, "I", data_route - 500, data_route, 12, ""]]}
        nets["%s$conn$Z" % inverter] = {"driver": [inverter, "F"],
                                        "users": [[ball, "T", enable_route - 100, enable_route, 6, ""]]}
    for name, bit, route in (("bus_ack_n", 30, ack_route), ("bus_err_n", 31, err_route)):
        register(name + "_reg")
        cells[name + "$tr_io"] = pad(bit, "E%d" % bit, "OUTPUT")
        nets[name + "$TRELLIS_IO_OUT"] = {"driver": [name + "_reg", "Q"],
                                          "users": [[name + "$tr_io", "I", route - 400, route, 14, ""]]}
    return {"modules": {"top": {"ports": ports, "cells": cells}}}, {"nets": nets, "mismatched": []}


def speed_data(celltype, source, sink):
    with open(os.path.join(TRELLIS, "database", "ECP5", "timing", "speed_8", "cells.json")) as handle:
        entries = json.load(handle)[celltype]
    return [entry for entry in entries if entry["type"] == "IOPath" and entry["from_pin"] == source
            and entry["to_pin"] == sink][0]


def step(kind, delay, source, target, net=None):
    found = {"type": kind, "delay": delay / 1000.0, "from": {"cell": source[0], "port": source[1]},
             "to": {"cell": target[0], "port": target[1]}}
    if net:
        found["net"] = net
    return found


# nextpnr's worst clk50 to pin path, the longest of the design above
def report(delays):
    lut = max(speed_data("SLOGICB", "A0", "F0")["rising"][2], speed_data("SLOGICB", "A0", "F0")["falling"][2])
    nets = delays["nets"]
    paths = []
    for net, info in nets.items():
        driver = tuple(info["driver"])
        if net == CLOCK_NET or driver[1] != "Q":
            continue
        for cell, port, low, high, pips, status in info["users"]:
            steps = [step("clk-to-q", CLOCK_TO_Q, driver, driver), step("routing", high, driver, (cell, port), net)]
            if cell.endswith("$invert_T"):
                after = "%s$conn$Z" % cell
                ball, _, _, last, _, _ = nets[after]["users"][0]
                steps += [step("logic", lut, (cell, "A"), (cell, "F")),
                          step("routing", last, (cell, "F"), (ball, "T"), after)]
            paths.append(steps)
    worst = max(paths, key=lambda steps: sum(item["delay"] for item in steps))
    return {"critical_paths": [{"from": "posedge $glbnet$%s" % CLOCK_NET, "to": "<async>", "path": worst}],
            "fmax": {}, "utilization": {}}


def run(tmp_path, routed, delays, the_report=None, *options):
    files = []
    for name, content in (("routed", routed), ("delays", delays), ("report", the_report or report(delays))):
        path = tmp_path / ("%s.json" % name)
        path.write_text(content if isinstance(content, str) else json.dumps(content))
        files.append(str(path))
    result = subprocess.run([sys.executable, TOOL, files[0], files[1], "--report", files[2]] + list(options),
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_sound_design_passes(tmp_path):
    code, output = run(tmp_path, *design())
    assert code == 0, output
    assert "bus_timing: 18 pins" in output and output.rstrip().endswith("passed")
    table = [line.split()[:3] for line in output.splitlines() if line.split()[2:3] in (["data"], ["enable"])]
    assert len(table) == 34 and ["bus_ad[15]", "D26", "enable"] in table


def test_spread_is_latest_data_against_earliest_handshake(tmp_path):
    # Latest data (clock route, clock-to-out, route, output buffer) against
    # the earliest of the two handshake lines, here bus_err_n
    code, output = run(tmp_path, *design(data_route=11000, enable_route=200))
    assert code == 0, output
    buffer = speed_data("PIO:IOTYPE=LVCMOS33", "PADDO", "PAD")["rising"]
    latest = 0.120 + 0.395 + 11.000 + buffer[2] / 1000.0
    earliest = 0.080 / 1.1 + 0.328 + 2.900 / 1.1 + buffer[0] / 1000.0
    figure = float(output.split("read data spread ")[-1].split()[0])
    assert abs(figure - (latest - earliest + 0.15)) < 0.002, output


def test_late_data_fails(tmp_path):
    code, output = run(tmp_path, *design(data_route=16000))
    assert code == 1
    assert "EXCEEDS" in output and output.rstrip().endswith("FAILED")


def test_late_release_fails(tmp_path):
    code, output = run(tmp_path, *design(enable_route=16000))
    assert code == 1
    assert "release   spread" in output and "EXCEEDS" in output


def test_tighter_bound_fails(tmp_path):
    code, output = run(tmp_path, *design(), None, "--spread", "0.5")
    assert code == 1 and "FAILED" in output


@pytest.mark.parametrize("pin,port", [("bus_ack_n$tr_io", "I"), ("bus_err_n$tr_io", "I"),
                                      ("bus_ad[7]$tr_io", "I"), ("bus_ad[7]$tr_io", "T")])
def test_missing_pin_fails(tmp_path, pin, port):
    routed, delays = design()
    the_report = report(delays)
    for info in delays["nets"].values():
        info["users"] = [user for user in info["users"] if (user[0], user[1]) != (pin, port)]
    code, output = run(tmp_path, routed, delays, the_report)
    assert code == 1
    assert "no routed %s input" % port in output


def test_missing_port_fails(tmp_path):
    routed, delays = design()
    del routed["modules"]["top"]["ports"]["bus_err_n"]
    code, output = run(tmp_path, routed, delays)
    assert code == 1 and "no port bus_err_n" in output


def test_unparsed_row_fails(tmp_path):
    routed, delays = design()
    the_report = report(delays)
    delays["nets"]["bus_ad_out[3]"]["users"][0][3] = "3.1 ns"
    code, output = run(tmp_path, routed, delays, the_report)
    assert code == 1 and "cannot be parsed" in output


def test_incomplete_route_fails(tmp_path):
    routed, delays = design()
    delays["nets"]["bus_ack_n$TRELLIS_IO_OUT"]["users"][0][5] = "missing 1234"
    code, output = run(tmp_path, routed, delays)
    assert code == 1 and "incomplete" in output


def test_truncated_file_fails(tmp_path):
    routed, delays = design()
    code, output = run(tmp_path, routed, json.dumps(delays)[:5000], report(delays))
    assert code == 1 and "cannot read the run" in output


def test_report_without_the_path_fails(tmp_path):
    routed, delays = design()
    code, output = run(tmp_path, routed, delays, {"critical_paths": [], "fmax": {}, "utilization": {}})
    assert code == 1 and "no clk50 to pin path" in output


def test_report_of_another_run_fails(tmp_path):
    routed, delays = design()
    the_report = report(delays)
    the_report["critical_paths"][0]["path"][1]["delay"] += 1.0
    code, output = run(tmp_path, routed, delays, the_report)
    assert code == 1 and "here" in output


def test_register_on_another_clock_fails(tmp_path):
    routed, delays = design()
    delays["nets"]["clk120"] = {"driver": ["clk50$tr_io", "O"], "users": [["bus_ack_n_reg", "CLK", 80, 120, 2, ""]]}
    delays["nets"][CLOCK_NET]["users"] = [user for user in delays["nets"][CLOCK_NET]["users"]
                                          if user[0] != "bus_ack_n_reg"]
    code, output = run(tmp_path, routed, delays)
    assert code == 1 and "not on clk50" in output
