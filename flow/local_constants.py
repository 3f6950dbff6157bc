# Local constant drivers for nextpnr-ecp5, run before packing (--pre-pack).
#
# The packer drives every constant input that no cell setting can absorb
# from one ground and one supply LUT, which the placer puts anywhere on the
# die. On the card those two nets have about 2,400 sinks, and every sink is
# an arc from that one LUT across the die. This script gives each group of
# such sinks a LUT of its own, with INIT all zeros or all ones and no inputs,
# which the placer puts beside them. The function is unchanged: each new LUT
# drives the value the sink had.
#
# A sink is moved only where the packer would route it (nextpnr-ecp5,
# "set_net_constant"): LUT inputs, flip-flop clock enables, the data pins of
# block RAM and multipliers, most carry inputs and the foldable resets are
# set by the cell's configuration and stay as they are.

GROUP = 12  # sinks per local driver

DSP_ROUTED = ("CLK", "CE", "RST", "SRO", "SRI", "RO", "MA", "MB", "CFB", "CIN", "SOURCE", "SIGNED", "OP")
CARRY_PARTNER = {"C0": "D0", "D0": "C0", "C1": "D1", "D1": "C1"}


def const_value(net):
    """0 or 1 when the net is driven by a constant cell, else None."""
    if net is None or net.driver.cell is None:
        return None
    kind = net.driver.cell.type
    if kind in ("GND", "VLO"):
        return 0
    if kind in ("VCC", "VHI"):
        return 1
    return None


def tied_high(cell, port):
    try:
        net = cell.ports[port].net
    except (KeyError, IndexError):
        return True
    return net is None or const_value(net) == 1


def routed(cell, port, value):
    """Whether the packer routes this constant input from its constant net."""
    kind = cell.type
    if kind == "LUT4" or kind == "DP16KD" or kind == "PDPW16KD":
        return False
    if kind == "TRELLIS_FF":
        if port == "CE":
            return False
        if port == "LSR":
            try:
                lsrmux = str(cell.params["LSRMUX"])
            except (KeyError, IndexError):
                lsrmux = "LSR"
            return not ((value == 0 and lsrmux == "LSR") or (value == 1 and lsrmux == "INV"))
        return True
    if kind == "CCU2C":
        if port in ("A0", "A1", "B0", "B1", "C0", "C1", "D0", "D1") and value == 1:
            return False
        if port in ("A0", "A1", "B0", "B1"):
            return False
        if port in CARRY_PARTNER:
            return not tied_high(cell, CARRY_PARTNER[port])
        return True
    if kind in ("MULT18X18D", "ALU54B"):
        return port.startswith(DSP_ROUTED)
    return True


def unit(name):
    """The top-level instance that a cell name starts with, else ""."""
    return name.split(".", 1)[0] if "." in name else ""


sinks = {0: [], 1: []}
for net_name, net in ctx.nets:
    value = const_value(net)
    if value is None:
        continue
    for user in net.users:
        if routed(user.cell, user.port, value):
            sinks[value].append((user.cell.name, user.port))

drivers = 0
for value, items in sinks.items():
    # One group per multiplier, and otherwise runs of sinks in name order
    # within one top-level instance: Yosys names a cell after the net it
    # drives, so neighbouring names are mostly one register or counter
    groups = {}
    for cell_name, port in sorted(items):
        cell = ctx.cells[cell_name]
        key = ("dsp", cell_name) if cell.type in ("MULT18X18D", "ALU54B") else ("unit", unit(cell_name))
        groups.setdefault(key, []).append((cell_name, port))
    for key in sorted(groups):
        members = groups[key]
        size = len(members) if key[0] == "dsp" else GROUP
        for start in range(0, len(members), size):
            name = "$local_const%d$%d" % (value, drivers)
            lut = ctx.createCell(name, "LUT4")
            for pin in ("A", "B", "C", "D"):
                lut.addInput(pin)
            lut.addOutput("Z")
            lut.setParam("INIT", ("1" if value else "0") * 16)
            ctx.createNet(name + "$net")
            ctx.connectPort(name + "$net", name, "Z")
            for cell_name, port in members[start:start + size]:
                ctx.disconnectPort(cell_name, port)
                ctx.connectPort(name + "$net", cell_name, port)
            drivers += 1

print("local_constants: %d ground and %d supply sinks on %d local drivers"
      % (len(sinks[0]), len(sinks[1]), drivers))
