# Fallback image on the smaller receivers

`make fallback-pnr SEEDS="1 2"` on commit 89c8721, from a clean worktree and
build folder, placed with `--placer static` and routed with router1, no
allow-fail or allow-unconstrained option. Against the run of commit e1777df
the image has the receivers with fewer logic cells, the registered probe
checks of the eye centring and the registered spy frame increment.

| Clock | Seed 1 | Seed 2 | Required |
|---|---|---|---|
| clk120 | 123.7 MHz | 127.3 MHz | 120 MHz |
| clk50 | 121.8 MHz | 120.6 MHz | 50 MHz |
| sclk, left | 346.7 MHz | 347.1 MHz | 120 MHz |
| sclk, right | 369.0 MHz | 322.5 MHz | 120 MHz |
| clk40 (buffered) | 1154.7 MHz | 1154.7 MHz | 40 MHz |

Both seeds meet every clock with 11,351 of 83,640 logic cells (13.6%,
12,121 before). `make hold` checked 19,454 endpoints per seed and found none
below zero slack, the worst within clk120 at 0.333 ns. All 12 domain pairs
are inside their bounds, the lower bounds included. clk120 is 4 to 5 MHz
slower than on commit e1777df. On both seeds the worst path runs from a
PHY's nibble output into its receiver's frame check (8.09 and 7.86 ns, of
which 6.07 and 5.84 ns are routing), the same family as in the card.

Files: `summary_seed*.txt`, `hold_seed*.txt`, `crossings_seed*.txt`,
`placement_seed1.png` (legend in `placement_legend.txt`).
