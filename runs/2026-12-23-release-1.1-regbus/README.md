# Release 1.1 with the register-bus mend: the release run of commit 58a5c17

## Cause and fix

An access whose address phase started as `rst_n` rose could end between the
fourth and fifth `clk50` edges, before `regbus` had sampled it, and its
data phase was then served at the address register's reset value 0 (ID).
Commit 080a591 adds `address_taken`, cleared by `rst50` and set where the
address is sampled, and the idle state serves a strobe only with it. The
`tb_regbus` sweep of commit 4e70371 (5,602 accesses across the first eight
`clk50` cycles after `rst_n` rises) fails on the earlier `regbus` and
passes on the mended one. The card testbench's read of ID in the first
cycle after the reset pin had passed only because the unsampled address
was 0. With the mend it ends with a bus error, which commit 58a5c17 now
accepts together with ID's own value, and the host model sends the address
again after the reset.

| `tb_regbus` reset-release sweep | Before the mend (commit b09115e) | After (commit 4e70371) |
|---|---|---|
| served, bus errors | 5,495, 107 | 5,440, 162 |
| served reads not returning 0x0101 | 55 (all 0xD17A) | 0 |
| decodes at another address | 110 | 0 |
| checks | 156 passed, 2 failed | 158 passed, 0 failed |

## The run

`make release` ran on commit 58a5c17 from a fresh clone with no local
changes and a fresh build folder (`build` a link to a folder under
`/var/cache`), with the default seeds 1 to 4 for the card and 1 and 2 for
the fallback image, from 16:42 UTC. The release netlist had been
synthesized in the same clone at commit 080a591 from 15:26 to 16:28, with
the same RTL and command, and the release's synthesis step took it by its
content stamp. Place and route started at 16:43 and the routers at about
17:09.

At 17:48 the routers ran at the pace of the previous release run's seed 1,
which needed 10,501 s of router time, more than the flow's 3-hour time-out
leaves after placement. The time-out was therefore lifted by hand on all
four seeds (nextpnr set to ignore the time-out's signal).

All four seeds came down to a few hundred overused wires after about
12,000 s of router time and then stalled, each thousand iterations taking
100 to 600 s instead of 10. At 21:44, with 101 to 361 overused wires left
after 15,800 to 16,200 s, the four seeds were stopped by hand, so that the
run could end and be recorded. No seed wrote a routed
design, so there is no placement picture or path report of this run.
`router_progress.txt` has the router's lines.

| Card seed | Overused wires at the stop | Router time, s | clk120 estimate after placement, MHz |
|---|---|---|---|
| 1 (committed) | 299 | 16,194 | 84.85 |
| 2 | 101 | 15,812 | 91.80 |
| 3 | 113 | 15,893 | 96.53 |
| 4 | 361 | 16,199 | 94.83 |

The run ended at 21:44 in "RELEASE CHECKS FAILED: hold, pnr-check,
setup-paths, bitstream, flash-image, card timing, register-bus output
spread on the committed seed". Every failed step fails because no card
seed was routed. The other steps passed.

| Check | Result |
|---|---|
| Card, every clock on the committed seed and one of three others | **not shown**, no seed routed |
| Fallback image, seeds 1 and 2 | every clock met, clk120 at 149.9 and 139.2 MHz, hold met on 19,752 endpoints, 12 crossings in bounds |
| Full-length runs | one orbit on all lanes (4,061 frames) and 1,008 accepts at 150.02 kHz, busy never raised |
| Line coverage | 94.7% (3,057 of 3,227 lines), `regbus` 163 of 171, every case passes in the coverage build |
| Netlist smoke case | 20,117 checks passed, none failed (7,356 s) |
| Four-state run | 204,549 samples of the control outputs, none unknown, 472 frames equal to the model's |

The card packs 69,430 of 83,640 logic cells (83.0%) and 52,221
flip-flops, 31 cells and one flip-flop more than commit 265cc60.

## What limits it

At 83.0% fill the router needs about three hours per seed even when it
converges, and on this netlist none of the four seeds converged in four
and a half hours. The RTL change itself is a flip-flop and a gate in
`regbus`, so we take the stall to come from the congestion of these four
placements rather than from the change; that was not checked. Not run: a
second attempt with other seeds or with a longer time.
