# avocado-djt

Level-1 displaced-jet tagger card for hadron-calorimeter triggers, on one
LFE5U-85F (speed grade 8, 381-ball package). The card receives one 72-tower
region per event on 32 LVDS lanes at 480 Mb/s, scores all 40 core windows
with a tree ensemble at 120 MHz, removes overlapping windows and sends the
best eight candidates on five LVDS lanes a fixed 36 core cycles (12 bunch
crossings) after the last input word. Accepted events are read out on a
sixth lane.

The design is described in `doc/specification.rst` (formats, timing,
registers), `doc/microarchitecture.rst` (units and their interfaces) and
`doc/design_review.rst` (cases that broke the plan and their fixes).

## Test command

```
make ci
```

`.ci/run` installs what this uses and runs it. It lints the RTL, runs the
model's checks and unit tests, the pin check, the unit testbenches, the
top-level testbench against the bit-exact model, a four-state run in Icarus,
and synthesizes and packs the whole design for the device.

Full-size place and route runs outside CI with `make pnr` (seeds 1 to 4 side
by side). Make `build` a link to a folder under `/var/cache` first.

## Status

Work in progress; see the known issues below.

## Known issues
