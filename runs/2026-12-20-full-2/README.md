# Full card, second place and route: router2 did not converge

The second netlist (synthesized at 17:49 from the work tree of commit
2231abd, flattened) carries the latency cuts of the second round and the
fixes of the first run: kept copies of the link read control per group of
eight lanes and of the bank register per scorer. It was placed with
`--placer static` and routed with `--router router2` on seeds 1 to 4 side by
side, because router1 had needed 74 to 100 minutes on the first netlist.

## Result

Packing: 73,855 of 83,640 TRELLIS_COMB (88%), 39,686 FF, 141 DP16KD, 78
MULT18X18D. The logic grew by 2,500 cells over the first run, mostly in the
decode, which now forms the per-tower moments.

The placer's estimates for clk120 were 80.8, 70.5, 93.2 and 91.7 MHz on
seeds 1 to 4 (the first run's seed 2 estimate was 68.2 MHz and routed at
91.0 MHz). Router2 did not converge. After 16 to 22 iterations (about 30
minutes) the overused wires had come down from about 100,000 to 10,500 to
13,000 and then rose again to 12,500 to 23,000 on every seed:

```
seed 2  iter=7   overused=15570
seed 2  iter=16  overused=10574
seed 2  iter=22  overused=15959
seed 3  iter=16  overused=22677
```

The four runs were stopped, so this run has no routed timing. The placement
estimates and the router's progress per seed are in `router2_seeds.txt`.

## Cause and next step

The device is 88% full in logic cells, and router2's congestion handling
did not find a legal routing at that density in the time router1 needs.
The same netlist was restarted with router1 (the first run's router) on
seeds 1 to 4, and its results are recorded in `runs/2026-12-20-full-3`.
The lasting fix is less logic: the scorers' feature selects take about
3,300 LUT4 per scorer (about 20,000 in all), and the link receivers about
5,700. Both are candidates for a smaller structure. Letting synthesis use
the slice multiplexers does not help: one scorer synthesized without
`-nowidelut` came out at 12,375 LUT4 with 4,866 PFUMX and 3,418 L6MUX21,
against 5,308 LUT4 with `-nowidelut`, with the same 276 CCU2C and 4,054 FF.
