# Smoke case on the synthesized card

`make netlist-smoke` writes the release netlist as Verilog, builds the card
testbench on it with the ECP5 cell models and plays the smoke case against
the model. We ran its steps by hand on a copy of commit c9dbf9e and the
target itself on a copy of 0d8e028, each synthesized from its own RTL with
`flow/synth.tcl` (flattened) and played with the testbench and model of the
same commit.

## Result

| Commit | LUT4 | TRELLIS_FF | DP16KD | MULT18X18D | Frames | Checks |
|---|---|---|---|---|---|---|
| c9dbf9e | 46,659 | 41,509 | 141 | 78 | 467 passed, 0 failed | 20,045 passed |
| 0d8e028 | 45,114 | 44,064 | 145 | 78 | 467 passed, 0 failed | 20,045 passed |
| 89c8721 | 41,007 | 46,929 | 145 | 78 | 467 passed, 0 failed | 20,045 passed |

On every netlist each frame came out 36 cycles after its last input word,
as in the RTL run. The netlist of commit 89c8721 is the first with the slice
primitives of the leaf select and the row cut-out, and it took 3,300 s with
the machine placing and routing. The log of 0d8e028:

```
configuration done: 19566 accesses, 0 failed
frames: 467 passed, 0 failed
bus accesses: 19578 passed, 0 failed
20045 passed, 0 failed
```

## Time

| Step | c9dbf9e | 0d8e028 |
|---|---|---|
| Synthesis, one core | 1,118 s | 1,479 s |
| Netlist to Verilog | 10 s | 10 s |
| Verilator, C++ at -O1 on two cores | 400 s + 758 s | 1,153 s |
| Smoke case, one core | 2,042 s | 2,146 s |
| `make netlist-smoke` in all | | 4,791 s |

The whole target takes 70 to 80 minutes, so it runs outside CI. The RTL run
of the same case takes about 2 minutes. Before the internal names were
hidden, Verilator wrote 566 MB of C++ for the netlist, and after 8 minutes
at -O2 only 3 of its 200 files were compiled, so we stopped it. With short
names it wrote 131 MB.

## Models

The installed Yosys has no behaviour for DP16KD and MULT18X18D, so the
models in `sim/ecp5/netlist` were written for this run. `make netlist-cells`
compares them with their RTL on a small design that holds every form the
card uses: an 18-bit true dual-port RAM with read before write, an
initialized ROM, a 36-bit pseudo dual-port RAM, and a multiplier with and
without the output register. It passes with 17,952 compared cycles. With
the two halves of the 36-bit read swapped, 17,941 cycles differ, and with
read before write replaced by no output change on a write, 4,561 differ.

The smoke run fails when the expected output is wrong: with one bit of one
expected nibble flipped, the c9dbf9e netlist gave

```
ERROR: lane 0 frame at cycle 4043: nibble 0 is 2, expected 3
frames: 466 passed, 1 failed
```

## Not checked

Only the smoke case was run on the netlist. The netlist has no timing, so
the run shows the logic of synthesis and not the routed delays. The cell
models follow our reading of the vendor documents and have not been compared
with hardware.
