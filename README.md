# calicut-npd

calicut_npd is the neural noise-predictive Viterbi detector of a dual-actuator
disk read channel. Each core_clk cycle it takes one 8-bit equalized sample on
its west edge and gives one hard decision on its east edge, 39 cycles later. A
small neural network (five samples and four tentative decisions in, eight
hidden neurons, eight pattern-dependent noise predictions out) corrects the
16 branch metrics of an 8-state trellis, whose 11-bit modulo add-compare-select
keeps 24 decided survivor columns. The coefficients of 128 head and zone sets
live in four 256x128 SRAMs that firmware writes over APB. The block is
hardened in ASAP7 as one flat macro of 197.1 x 98.55 um, and one layout is
signed off at two speed grades, 1.40 GHz (core_clk 714 ps) and 1.06 GHz
(943 ps). A second product, the wide derivative, holds the coefficients in
two 256x256 SRAMs instead, with the same function, registers, pins and
abstract. A third, the compact derivative, is the base's netlist in an outline
of 172.8 x 98.55 um, 12.3% smaller, with the west and east pin rows of the
base.

The base layout, the wide derivative's layout and the compact derivative's
layout:

![layout](runs/layout.png)

![layout of the wide derivative](runs/layout_wide.png)

![layout of the compact derivative](runs/layout_compact.png)

## Status

The current hand-off has three products: the base (release 3.0's layout),
the wide derivative at release 4.1 (a metal-only ECO of its release 4.0
layout) and the compact derivative (release 5.0):

| Product | SRAMs | Sign-off configurations | Hand-off views | Figures from |
| --- | --- | --- | --- | --- |
| Base | four 256x128 | `signoff/calicut_npd.toml` (714 ps), `signoff/calicut_npd_standard.toml` (943 ps) | `views/calicut_npd.lef`, `views/calicut_npd_ss.lib`, `_ff.lib`, GDS `build/views/calicut_npd.gds` | release 3.0's layout, unchanged (table below) |
| Wide derivative, release 4.1 | two 256x256 | `signoff/calicut_npd_wide41.toml` (714 ps), `signoff/calicut_npd_wide41_standard.toml` (943 ps) | `views/wide/calicut_npd.lef` (equal to the base's), `views/wide41/calicut_npd_ss.lib`, `_ff.lib`, GDS `build/wide41/views/calicut_npd.gds` | its ECO layout (Release 4.1 below) |
| Compact derivative | four 256x128 | `signoff/calicut_npd_compact.toml` (714 ps), `signoff/calicut_npd_compact_standard.toml` (943 ps) | `views/compact/calicut_npd.lef` (172.8 x 98.55 um), `views/compact/calicut_npd_ss.lib`, `_ff.lib`, GDS `build/compact/views/calicut_npd.gds` | its layout (Release 5.0 below) |

The base is release 3.0 as released. Rebuilt from the current sources, the
base's and the wide derivative's netlists and layouts are those of release
4.0 byte for byte (the base's are release 3.0's), and the compact's those of
release 5.0. The wide derivative's product is release 4.1, the ECO on that
release 4.0 layout; release 4.0's configurations
(`signoff/calicut_npd_wide.toml`, `_standard.toml`) and views
(`views/wide/`) stay for its start layout and for `make release40`. Every base figure comes
from the layout that
`make synth flow-final` builds from the sources of commit 7967d91 (no later commit changes an input of synthesis or the flow) at the
default six threads, from its whole sign-off runs with `--record` under both
configurations (`signoff/calicut_npd.toml` at 714 ps,
`signoff/calicut_npd_standard.toml` at 943 ps) and from the own checks with
each run's parasitics (`runs/release30.rst`, `runs/signoff.csv`). Releases
1.0 to 5.0 stay signed off: `make release40` rebuilds and signs off release
4.0 from its release commit, `make release30` release 3.0, `make release21`
releases 2.0 and 2.1, and `make release11` releases 1.0 and 1.1. The CI flow (`make ci`) passes from a clean
checkout.

Base, the release 3.0 layout:

| Target | Limit or goal | 1.40 GHz (714 ps) | 1.06 GHz (943 ps) | From |
| --- | --- | --- | --- | --- |
| core_clk setup | SS, 5% OCV, 28 ps uncertainty; goal at least +100 ps at 943 ps | +19.1 ps (FF +110.6) | +141.2 ps (FF +251.2) | sign-off `slack`, `goals` |
| Hold | 8 ps uncertainty, SS and FF | +9.1 ps (FF), +34.3 ps (SS) | the same | sign-off `slack` |
| Input hold without a driver | not in the limits; for the equalizer abutting | +1.2 ps (FF, hz_head[0]), +7.7 ps (SS) | the same | `make input-hold` |
| Worst ACS loop path | reported at SS | +51 ps | +280 ps | `make acs-path` |
| apb_clk | 5 ns, 150 ps uncertainty | met in both modes | met in both modes | sign-off `slack` |
| Port budgets | eq 380 ps in, ldpc 425 ps out, hz 470 ps in, APB 2.5 ns, at both grades | met, port registers within 5.4 ps of the mean arrival | met | sign-off `sdc`, `slack`, `clocks` |
| Scan shift mode | 100 MHz, 3 ns ports, scan_en timed | setup +709.2 ps, hold +9.1 ps; 16 chains flushed | the same | sign-off, `make scan-sim` |
| Power at the workload | at most 23.5 mW at 714 ps, 19.0 mW at 943 ps | 20.72 mW (16.8 pJ a decision allowed, 14.8 used) | 17.06 mW | sign-off `power`, `goals` |
| Leakage | recorded | 0.58 mW | 0.58 mW | sign-off `power` |
| Hold cells | at most half of release 1.0's 2,330 | 1,024 | the same layout | `make hold-cells` |
| Spare cells | about 2% of the cell area, rows within about 30 um | 810 cells in 15 clusters, 1.99%, 28.3 um | the same layout | `make spare-cells` |
| Abstract | unchanged from release 1.0 | equal byte for byte | the same | sign-off `rebuilt` |
| SLVT share | at most 25% of cells | 13.95% (4,178 of 29,946) | the same layout | `make slvt-share` |
| Starting utilization | 53%, 2:1 outline | 52.6% at the floorplan, 54.5% routed | the same layout | flow log, sign-off `placement` |
| Outline | die area at most 19,425 um² | 197.1 x 98.55 um, 19,424 um², fixed | the same | sign-off `goals` |
| Pin edges | eq west, ldpc east, APB and hz north | as required, the pins of release 1.0 | the same | `scripts/check_floorplan.tcl`, sign-off `rebuilt` |
| Layers | signals up to M7, M8 and M9 for power | nothing above M7 | the same | sign-off `routing` |
| Static IR drop | 3% per rail, SRAMs at 1.2 mW | 0.39%; 0.39% with SRAMs at 1.585 mW | 0.30% | sign-off `ir` |
| Throughput | 1 decision per cycle | 1.0 | 1.0 | testbench `workload` |
| Latency | at most 40 cycles, constant | 39 | 39 | testbench `workload` |
| Decision-to-metric loop | at most 12 cycles | 12 | 12 | testbench `workload` |
| Size | about 48,000 placed cells | 29,946 with 810 spare cells, at N = 8, the largest network the set map holds | the same layout | `runs/size.rst` |
| DRC, LVS | no marker | 0 markers, LVS clean (SRAMs as black boxes) | the same | sign-off `drc`, `lvs` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 98.8% and 97.7%; 100% and 95% | the same | sign-off `coverage`, `mutants` |

The size is the one figure away from the plan. No hidden-neuron count from 4
to 8 comes within 10% of 48,000 cells, so N = 8, the nearest, was taken and
the planned size is corrected to the measured one. Nothing was padded or cut.

Wide derivative, release 4.1, from the ECO layout that `make layout-wide`
builds from the sources of commit c8bb2bd (later commits change no RTL, flow
setting or ECO map) at six threads on release 4.0's layout,
its whole sign-off runs with `--record` and its own checks
(`runs/release41.rst`). The limits are those of the base, the requirements'
limits, with the SRAM power of the derivative's configurations.

| Target | Limit or goal | 1.40 GHz (714 ps) | 1.06 GHz (943 ps) | From |
| --- | --- | --- | --- | --- |
| core_clk setup | SS, 5% OCV, 28 ps uncertainty; goal at least +100 ps at 943 ps | +25.1 ps (FF +111.7; release 4.0 +23.5) | +141.3 ps (FF +272.7) | sign-off `slack`, `goals` |
| Hold | 8 ps uncertainty, SS and FF | +13.7 ps (FF), +36.7 ps (SS) | the same | sign-off `slack` |
| Input hold without a driver | not in the limits; for the equalizer abutting | +0.3 ps (FF, hz_head[2]); core_rst_n +28.8 ps (release 4.0: -3.0 ps into u_sram23's chip enable); +11.6 ps (SS) | the same | `make input-hold PRODUCT=wide` |
| ECO | no cell added, removed, resized or moved; V1 to M4 only | 0, 0, 0, 0; 7 nets routed; V1, M2, V2, M3, V3, M4 changed | the same layout | sign-off `frozen`, `goals`; `make wide41-masks` |
| Worst ACS loop path | reported at SS | +48 ps | +277 ps | `make acs-path PRODUCT=wide` |
| Port budgets | as the base | met, port registers within 5.8 ps of the mean arrival | met | sign-off `sdc`, `slack`, `clocks` |
| Scan shift mode | 100 MHz, 3 ns ports, scan_en timed | setup +793.8 ps, hold +13.7 ps; 16 chains flushed, SRAMs disabled at every shift edge | the same | sign-off, `make scan-sim PRODUCT=wide` |
| Power at the workload | at most 23.5 mW at 714 ps, 17.5 mW at 943 ps, SRAMs at 3.17 and 2.4 mW | 22.18 mW | 16.95 mW | sign-off `power`, `goals` |
| Leakage | recorded | 0.34 mW | the same | sign-off `power` |
| Hold cells | at most 1,165 | 649 (scan 232, SRAM 21, ports 140, other 256) | the same layout | `make hold-cells PRODUCT=wide` |
| Spare cells | about 2% of the cell area, rows within about 30 um | 810 cells in 15 clusters, 1.98%, 27.8 um; 1 used, 809 left | the same layout | `make spare-cells PRODUCT=wide` |
| Abstract | that of the base | equal to `views/calicut_npd.lef` byte for byte | the same | sign-off `rebuilt` |
| SLVT share | at most 25% of cells | 18.82% (5,593 of 29,716) | the same layout | `make slvt-share PRODUCT=wide` |
| Starting utilization | 53%, the base's outline | 52.6% at the floorplan, 54.4% routed | the same layout | flow log, sign-off `placement` |
| Layers | signals up to M7 | nothing above M7 | the same | sign-off `routing` |
| Static IR drop | 3% per rail | 0.29% | 0.22% | sign-off `ir` |
| Throughput, latency, loop | 1, at most 40, at most 12 | 1.0, 39, 12 | 1.0, 39, 12 | testbench `workload` |
| Size | about 48,000 placed cells | 29,716 with 810 spare cells | the same layout | sign-off `placement` |
| DRC, LVS | no marker | 0 markers, LVS clean (SRAMs as black boxes) | the same | sign-off `drc`, `lvs` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 98.8% and 97.8%; 100% and 95% | 99.2% and 98.6%; 100% and 95% | sign-off `coverage`, `mutants` |
| Unit testbench | writes meeting loads, resets in each command step, scan | 13 of 13 runs (714 ps to 6 ns), 140 reset cases | | `make write-bench-41` |

Compact derivative, from the layout that `make layout-compact` builds from
the sources of commit df2d575 (no later commit changes an input of synthesis
or the flow) at six threads, its whole sign-off runs with `--record` and its
own checks (`runs/release50.rst`). The limits are the base's, with the die
area at most 17,030 um² (`signoff/calicut_npd_compact.limits.toml`, locked).

| Target | Limit or goal | 1.40 GHz (714 ps) | 1.06 GHz (943 ps) | From |
| --- | --- | --- | --- | --- |
| core_clk setup | SS, 5% OCV, 28 ps uncertainty; goal at least +100 ps at 943 ps | +23.1 ps (FF +120.4) | +137.6 ps (FF +250.4) | sign-off `slack`, `goals` |
| Hold | 8 ps uncertainty, SS and FF | +11.5 ps (FF), +35.1 ps (SS) | the same | sign-off `slack` |
| Input hold without a driver | not in the limits; for the equalizer abutting | +1.6 ps (FF, hz_zone[2]); eq_* +15.9 ps; +19.3 ps (SS) | the same | `make input-hold PRODUCT=compact` |
| Worst ACS loop path | reported at SS | +43 ps | +272 ps | `make acs-path PRODUCT=compact` |
| Port budgets | as the base | met, port registers within 7.6 ps of the mean arrival | met | sign-off `sdc`, `slack`, `clocks` |
| Scan shift mode | 100 MHz, 3 ns ports, scan_en timed | setup +716.2 ps, hold +11.5 ps; 16 chains flushed | the same | sign-off, `make scan-sim PRODUCT=compact` |
| Power at the workload | at most 23.5 mW at 714 ps, 19.0 mW at 943 ps | 20.85 mW | 17.16 mW | sign-off `power`, `goals` |
| Leakage | recorded | 0.59 mW | the same | sign-off `power` |
| Hold cells | at most 1,024 (release 3.0's count) | 963 (scan 251, SRAM 50, ports 132, other 530) | the same layout | `make hold-cells PRODUCT=compact` |
| Spare cells | about 2% of the cell area, rows within about 30 um | 810 cells in 15 clusters, 1.99%, 27.2 um | the same layout | `make spare-cells PRODUCT=compact` |
| Abstract | the base's west and east pin rows | west pins, east rows, north and south places and the straps within the outline as the base's | the same | `make abstract-pins`, sign-off `rebuilt` |
| SLVT share | at most 25% of cells | 15.70% (4,695 of 29,910) | the same layout | `make slvt-share PRODUCT=compact` |
| Starting utilization | the compact's outline | 60.1% at the floorplan (the base's rule: 53%, 2:1), 62.2% routed | the same layout | flow log, sign-off `placement` |
| Outline | die area at most 17,030 um² | 172.8 x 98.55 um, 17,029 um² | the same | sign-off `goals` |
| Layers | signals up to M7 | nothing above M7 | the same | sign-off `routing` |
| Static IR drop | 3% per rail | 0.34%; 0.34% with SRAMs at 1.585 mW | 0.26% | sign-off `ir` |
| Throughput, latency, loop | 1, at most 40, at most 12 | 1.0, 39, 12 | 1.0, 39, 12 | testbench `workload` |
| Size | about 48,000 placed cells | 29,910 with 810 spare cells | the same layout | sign-off `placement` |
| DRC, LVS | no marker | 0 markers, LVS clean (SRAMs as black boxes) | the same | sign-off `drc`, `lvs` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 98.8% and 97.7%; 100% and 95% | the same | sign-off `coverage`, `mutants` |

## Release 4.1

Release 4.1 changes the wide derivative only, by a metal-only ECO on its
routed release 4.0 layout (`runs/release41.rst`; design in
`doc/specification.rst`, Release 4.1 of the wide derivative, and
`doc/interface.rst`, Core reset in release 4.1; integration in
`doc/integration.rst`, Release 4.1; review rows R9 in
`doc/design_review.rst`). The base and the compact derivative are unchanged.

- The wide derivative's SRAM chip enables no longer take core_rst_n, whose
  short path into `u_sram23`'s chip enable missed input hold with no driver
  by 3.0 ps at FF (R7-10). The enable register has a synchronous reset, so
  the only change is at the reset's first edge: an access selected for that
  edge completes, which matters only for a write cut in its WRITE step. The
  change is `eco/wide41.patch` on a copy of the RTL (`make wide41-src`), as
  the requirements ask of an ECO, and the mainline RTL stays release 4.0's.
- `eco/wide41_map.tcl` rewires the routed release 4.0 database
  (`flow/metal_eco.tcl`, as in release 2.1): one OR3 input to a spare tie,
  and a spare OR2 in front of `u_sram23`'s chip enable, because the reset
  net into its OR3 climbs to M5. Seven nets were routed on M2 to M4, and
  only V1, M2, V2, M3, V3 and M4 differ (`make wide41-masks`).
- `signoff/calicut_npd_wide41.toml` and `calicut_npd_wide41_standard.toml`
  sign the ECO layout off at both grades against the release 4.0 layout
  (`[frozen]`), with no cell added, removed, resized or moved as goals.
  `views/wide41` holds its Liberty models; the abstract stays the base's.
- The unit testbench's copy gains `+test=reset_states` (`make
  write-bench-41`, 13 runs): a core reset in each command step and at each
  cycle of a load's reads, with every touched word read back over APB. The
  scan flush now watches every SRAM's chip enable through the shift, and the
  four-state reset simulation checks that the SRAMs start unknown and stay
  disabled in reset, on every product.
- `make signoff` builds the release 4.0 wide layout and the ECO on it, and
  signs off the base, the wide derivative at release 4.1 and the compact
  derivative. `make release40` still rebuilds release 4.0.

Status: both release 4.1 configurations gave SIGNOFF PASS in a whole run
with `--record` (30 passed each; `frozen` 19 of 19; goals: no cell added,
removed, resized or moved, 7 nets rerouted, power at most 23.5 mW at 714 ps
and at most 17.5 mW with setup at least +100 ps at SS at 943 ps). Input hold
with no driver is met at every input at FF and SS at both grades, worst
+0.3 ps at hz_head[2], and core_rst_n has +28.8 ps, where release 4.0 missed
by 3.0 ps. The own checks passed 9 of 9 at each grade. The equivalence
checker proved the final 4.1 netlist, spare cells included, equal to the
patched RTL, and found release 4.0's netlist not equal to it at
`u_sram01`'s chip enable. `make signoff SIGNOFF_FLAGS=--release` in a fresh
clone of commit c1c9355 with an empty build folder rebuilt all three
products and the ECO, gave SIGNOFF PASS for all six configurations with the
release bars (30 passed each, 31 for the two wide 4.1 runs with `frozen`)
and 9 of 9 own checks for each, and ended with exit status 0 after 101
minutes. Its final DEFs of the base, the wide 4.0 start and the compact are
release 5.0's byte for byte, so the compact rebuilds byte for byte, and its
4.1 layout, netlists and views are this build's (`runs/release41.rst`,
Release runs). CI in a fresh clone of c1c9355: 14 passed, 0 failed, in 15
minutes 39 seconds alone (21 minutes 24 seconds beside the sign-off checks).

Closed: input hold with no driver on the wide derivative (R7-10, R8-11 and
R9-9), so every own check of every product passes and `make signoff` ends
with exit 0; the review rows R9; the compact's rebuild compared byte for byte.

Open: release 4.1 must re-spin six masks of a chip that took release 4.0
(V1, M2, V2, M3, V3, M4). The wide derivative's hz_head[2] meets input hold
with no driver by only +0.3 ps, the base's hz_head[0] by +1.2 ps and the
compact's hz_zone[2] by +1.6 ps (`doc/integration.rst`, Release 4.1). No
simulation shows an SRAM access with an unknown chip enable, which the
kit's model takes as none (R9-5). Test patterns for the wide derivative's
chains are not generated. The layout steps of the wide derivative and its ECO
run in `make signoff`, not in CI. The compact keeps its release 5.0 items
and the base its release 3.0 items.

## Release 5.0

Release 5.0 adds the compact derivative, the base in an outline of 172.8 x
98.55 um for chips costed on die area (`runs/release50.rst`; design in
`doc/specification.rst`, Compact derivative; integration in
`doc/integration.rst`, Release 5.0; review rows R8 in `doc/design_review.rst`).
The base and the wide derivative are unchanged.

- The compact's design files name the base's sources, and its netlist is the
  base's byte for byte (`make compact-netlist`). Its flow settings
  (`flow/config_compact.mk`) narrow the outline by 24.3 um at the base's
  height, so that the west and east pins keep their rows; the east pins move
  with the east edge, and the north and south pins keep their places.
- Three settings of its own came from the first layouts' reports: the hz
  registers held under their pins, the SRAM clock driver chosen among the
  tree's buffers for an 18 ps lead, and the chains after the tree run from
  the latest clock leaf to the earliest. The post-route repair times shift
  with scan_en as an input, as sign-off does (R8-10). None of these applies
  to the base or the wide derivative, whose layouts stay byte for byte.
- `make abstract-pins` compares the compact's abstract with the base's by
  pin, strap and obstruction, in CI. The floorplan check holds each product
  to its own outline and starting utilization.
- `make signoff` builds the three products, two layouts side by side, and
  signs them off at both grades with their own checks, the three products'
  checks side by side. `make release40` rebuilds and signs off release 4.0.

Status: both compact configurations gave SIGNOFF PASS in a whole run with
`--record` (29 passed each, goals met: power at most 23.5 mW at 714 ps, and
19.0 mW with setup at least +100 ps at SS at 943 ps). The equivalence checker proved the
compact's final netlist, spare cells included, equal to the RTL. The own
checks passed 9 of 9 at each grade. `make signoff SIGNOFF_FLAGS=--release`
in a fresh clone of commit 2c751fa with an empty build folder rebuilt the
three products and gave SIGNOFF PASS for all six configurations with the
release bars (30 passed each, record 18 of 18), the compact's figures as in
the table above, and the views equal to the committed ones. Its only failed
step was the wide derivative's input hold with no driver (-3.0 ps, open since
release 4.0), so the target ended with exit status 2. `make
release40-compare` then found the base's and the wide derivative's netlists,
final DEFs and views equal byte for byte to release 4.0's rebuilt from
dd9d603, and their GDS equal but for the dates. CI in a fresh clone of
2c751fa: 13 passed, 0 failed, in 13 minutes 26 seconds beside the layouts
(`runs/release50.rst`, Release runs).

Closed: the compact derivative at both grades on one layout with its goals,
in 17,029 um², its abstract with the base's west and east rows, the review
rows R8.

Open: the compact's starting utilization (60.1%) and aspect (1.75:1) depart
from the 53% and 2:1 of the floorplan rule, by the outline that this release
sets. Its input hold with no driver is met by only +1.6 ps at hz_zone[2] at
FF. Test patterns for the compact's chains are not generated. The compact's
layout steps are in `make signoff`, not in CI. The wide derivative keeps its
release 4.0 open items, among them input hold with no driver at -3.0 ps, and
the base its release 3.0 items.

## Release 4.0

Release 4.0 adds the wide derivative, a product for chips that take the kit's
256x256 SRAM (`runs/release40.rst`; design in `doc/specification.rst`, Wide
derivative, and `doc/interface.rst`, Wide derivative; integration in
`doc/integration.rst`, Release 4.0; review rows R7 in
`doc/design_review.rst`). The base is unchanged.

- The define `NPD_WIDE_SRAM`, which `design_wide.json` and
  `design_wide_standard.json` give, selects the derivative's coefficient store
  and SRAM wrapper. SRAMs 0 and 1, and 2 and 3, are the two halves of the words
  of `u_coef.u_sram01` and `u_coef.u_sram23`. A load reads them at the same
  edges as before, and a write command becomes a read-modify-write through the
  hold register, two core_clk cycles longer. A request seen low after accept
  withholds the acknowledge (`request_lost`, review row R7-2).
- The layout (`flow/config_wide.mk`) keeps the outline, pins and grid of the
  base, with one macro upright at each end of the core, pins facing the logic,
  the spare clusters spread over the wider band, and the floorplan's repair
  held to the flow's cell list.
- The write data pins keep no hold check, because the registers behind the
  merge never change at a write edge, and an assertion in `npd_coef` checks
  that in every simulation. Without that, the first layout took 1,212 hold
  cells, over the limit.
- Sign-off refuses the locked limits' power figure for the 256x128 on a layout
  without it, so the derivative's configurations include
  `signoff/calicut_npd_wide.limits.toml`, which `scripts/wide_limits.py`
  writes from the locked limits without that entry and `make wide-limits`
  checks.
- The own checks, pictures and flow reports take the SRAM master, and `make
  PRODUCT=wide` runs every target on the derivative in `build/wide`. `make
  signoff` builds and signs off both products, and `make release30` rebuilds
  release 3.0.

Status: the derivative gave SIGNOFF PASS in a whole run of each configuration
with `--record` (29 passed each; goals power at most 23.5 mW at 714 ps, and
power at most 17.5 mW and setup at least +100 ps at SS at 943 ps, met), and
`make signoff SIGNOFF_FLAGS=--release` in a fresh clone of commit 16433e0
rebuilt both products and passed all four configurations with the release
bars (SIGNOFF PASS with 30 passed and record 18 of 18 each of the four configurations; the recipe of that commit stopped at the derivative's failing own check, and its remaining steps ran by hand in the same clone). The equivalence checker proved the derivative's final netlist equal
to its RTL. The own checks passed 8 of 9 on the derivative at each grade
(input hold with no driver missed) and 9 of 9 on the base. `make release30`,
`make release21` and `make release11` rebuilt release 3.0, releases 2.0 and
2.1, and releases 1.0 and 1.1 from their release commits in a fresh clone,
with SIGNOFF PASS for each of the six (55, 54 and 56 minutes, beside other
runs). CI passed in a fresh clone (12 steps, 0 failed, 16 minutes beside the
sign-off runs).

Closed: the wide derivative at both grades on one layout with its goals, the
abstract of release 1.0 on it byte for byte, the review rows R7 but R7-10,
the cause of the release 3.0 rise in scan hold cells (R7-9; the derivative
applies the fix), and the rebuilds of every earlier release by their
commands.

Open: the derivative misses the own check of input hold with no driver by 3.0 ps
at FF, at core_rst_n into the chip enable of `u_sram23` (R7-10; sign-off's
hold with the specified BUFx2 driver is met with +13.7 ps), and hz_* there has
+0.3 ps. Its u_acs reaches 25.07% SLVT by itself (the 25% limit is on the
block, 18.82%). Its SRAM figure is the limits' figure scaled by width, below
the kit's 3.77 mW for a read in every 714 ps cycle; the drop with 3.77 mW is
the same 0.29%. The derivative's layout steps are not in CI but in `make
signoff`. Test patterns for the derivative's chains are not generated. The
base keeps the open items of release 3.0 below.

## Release 3.0

Release 3.0 adds a 1.40 GHz speed grade, closed in a new base layout that the
chip takes as a drop-in, and signs off the same layout at the standard
1.06 GHz (`runs/release30.rst`; design in `doc/specification.rst`, Speed
grades; integration in `doc/integration.rst`, Release 3.0; review rows R6 in
`doc/design_review.rst`).

- The mainline RTL and testbench are those of release 2.1, whose CANCELLED
  flag was a metal change on release 2.0 and is now part of the RTL, and
  `tb/` equals the testbench locked for it. Decisions, the registers, the 39
  cycles and the loop of 12 are unchanged.
- core_clk is 714 ps in the functional constraints and the design file of
  the fast grade, and 943 ps under `constraints/standard.sdc` and
  `design_standard.json`. The neighbours' port budgets stay the same absolute
  times.
- Synthesis maps at 943 ps, because its 714 ps netlist would start at 55.2%
  of the fixed core, and the layout closes 714 ps by repair with 25 ps in hand
  at placement, sizing and SLVT (13.95% of the cells). No RTL register moved.
- scan_en is timed in shift mode as an input under the 3 ns budget, at SS and
  FF, setup and hold (row R4-8 of release 2.0), and its tree is built for it.
- The port buffers are held through repair. The scan_en paths that launch
  on one clock and end on the other get one cycle of the capturing clock as
  their bound, with no hold check.

Status: signed off at both grades. The layout gave SIGNOFF PASS in a whole
run of each configuration with `--record` (29 passed each; goals power at
most 23.5 mW at 714 ps, and power at most 19.0 mW and setup at least +100 ps
at SS at 943 ps, met), and again with `--release` at release commit 55d61f9
(30 passed each, nothing pending, record 18 of 18; `runs/release30.rst`). The own checks passed 9 of 9 at each grade, and
`make equivalence` proved the final netlist, spares included, equal to the
RTL. `make signoff` in a fresh clone of release commit 55d61f9 rebuilt the
layout and the views byte for byte (the GDS but for its date stamps) and
passed both grades again in 45 minutes, and CI passed there (9 steps, 10.5
minutes). `make release21` in a fresh clone rebuilt releases 2.0 and 2.1 and
passed both.

Closed: the 1.40 GHz grade with its power goal, the standard grade on the same
layout with its setup and power goals, the review rows R6, scan_en's timing in
shift mode (R4-8), and the SLVT split by unit.

Open: the items of releases 1.0 to 2.1 below but R4-8. Sign-off's drop check
counts each SRAM at the 1.2 mW of the limits, a figure for 1.06 GHz. The drop
with 1.585 mW per SRAM comes from a run of sign-off's `ir` check alone under
`signoff/calicut_npd_ir.toml`, which cannot include the locked limits because
they set that figure. It gave the same 0.39%, since the lowest point lies in
the logic. At 714 ps the block has +19.1 ps of setup at SS and, with no
driver at its inputs, +1.2 ps of hold at hz_head[0] at FF. Test patterns for
the 3.0 chains are not generated here. The hold-cell count by class rests on
cell names and connectivity.

Release 3.0's hand-off, which stays that of the base product in release 4.0: the GDS that `make signoff` writes
(`build/views/calicut_npd.gds`), the Liberty models `views/calicut_npd_ss.lib`
and `_ff.lib` for both grades, and the abstract `views/calicut_npd.lef`,
unchanged since release 1.0 (`doc/integration.rst`, Release 3.0).

## Release 2.1

Release 2.1 adds LOAD_STATUS bit 16, CANCELLED, as a change in metal only on
the routed release 2.0 layout (`runs/release21.rst`; function in
`doc/interface.rst`, Cancelled loads; spares in `doc/specification.rst`,
Spare cells; review rows R5 in `doc/design_review.rst`).

- CANCELLED is set when a strobe on hz_load comes 1 to 8 cycles after an
  earlier one and so cancels its coefficient write, and is cleared only by a
  core reset. It crosses in the same snapshot as SET, LOADED and LOADS. Bits
  31:17 read 0, and nothing else changes at the data ports.
- At release 2.1 the RTL and testbench of release 2.0 stayed as they were,
  and `eco/eco2.patch` of f5ce740 made the 2.1 copy (`make eco2-src`); the patched bench checks every
  LOAD_STATUS read as 17 bits, strobe pairs 1 to 11 cycles apart and the
  resets around the setting edge.
- The logic sits on 14 spare cells of cluster c5 (three SDFHx1 and eleven
  gates), wired as `eco/eco2_map.tcl` lists, by `flow/metal_eco.tcl` on the
  final 2.0 database. 38 nets were routed on M2 to M4; no cell was added,
  removed, resized or moved.
- The new flops are on the leaves of their scan neighbours and in the chains:
  chain 5 has 289 flops and chain 15 has 204, so the test patterns change.
- `make clock-arrival` measures the SRAM clock leads and the port registers'
  offsets from sign-off's parasitics; `make eco2-masks` compares the masks.

| Figure | Release 2.0 | Release 2.1 |
| --- | --- | --- |
| Setup, core_clk, SS | +136.2 ps | +136.0 ps |
| Hold, FF (SS) | +9.2 ps (+34.3) | +9.2 ps (+34.3) |
| Power at the workload | 16.948 mW | 16.952 mW |
| SRAM clock leads at SS (FF), routed | +14.4 to +20.0 ps (+6.4 to +10.7) | the same |
| Cells | 29,388, 810 spares | 29,388, 14 spares used, 796 left |
| Masks that differ from release 2.0 | | V1, M2, V2, M3, V3, M4 |
| Chains | 287 or 288 flops, chain 15 of 203 | chain 5 of 289, chain 15 of 204 (not inverting) |
| Static drop, DRC, LVS | 0.35%, 0, clean | 0.35%, 0, clean |

Status: signed off. The layout that `make flow-eco2` builds from the sources
of commit 5c507c9 gave SIGNOFF PASS with `--record` under
`signoff/calicut_npd_eco2.toml` (30 passed; `frozen` with ports, pins, pin
order, outline, placement, base layers and the held layers M1, V4 to V9 and M5
to M9; goals of no cell added, removed, resized or moved, power at most
19.0 mW and setup at least +100 ps at SS; `equiv` and `rtl` against the
patched RTL), and again with `--release` (31 passed, nothing pending, record
18 of 18). Release 2.0 passed its own configuration in the same session (30
passed). The own checks passed 9 of 9 on each layout. `make signoff` in a
fresh clone of release commit f5ce740 rebuilt both layouts and the 2.1 views
byte for byte and passed both in 49 minutes, and CI passed there (9 steps,
11.7 minutes; `runs/release21.rst`).

Closed: the function, the metal-only ECO with the masks held, the review rows
R5, and the measured SRAM clock offsets (release 2.0's open item).

Open: the items of releases 1.0, 1.1 and 2.0 below, but the SRAM clock
offsets. sign-off's `frozen` item layer/M1 counts each V1 via landing as an M1
change, so its except list names the 34 nets whose V1 vias changed (two name patterns and 12 names), and the
M1 mask itself is held by the own mask comparison. Test patterns for the new
chains are not generated here. The strobe-pair checks ride in the run
`load_status`, because sign-off takes 12 runs.

Release 2.1's views: at its release commit f5ce740, the GDS that `make
signoff` writes (`build/views_eco2/calicut_npd.gds`), the Liberty models
`views/eco2/calicut_npd_ss.lib` and `_ff.lib`, and the abstract
`views/calicut_npd.lef`, unchanged since release 1.0 (`doc/integration.rst`,
Release 2.1). `make release21` rebuilds them.

## Release 2.0

Release 2.0 recovers the power and area that release 1.0 left, in a new base
layout that the chip takes as a drop-in, and builds spare cells in for fixes in
metal only (`runs/release20.rst`; design in `doc/specification.rst`, Power,
hold and spare cells; review rows R4 in `doc/design_review.rst`).

- The mainline RTL and testbench are those of release 1.1 (LOAD_STATUS), and
  `tb/` equals the testbench locked for it.
- Each SRAM is clocked through its own clock gate, whose enable is the SRAM's
  chip enable, so it sees only the edges at which it acts. The SRAM power at
  the workload fell from 16.7 mW to 5.3 mW, 4.8 mW of which is the allowance
  of 1.2 mW per SRAM in the limits.
- The scan chains are stitched again by clock leaf once the clock tree
  stands, and hold repair may use the kit's hold cells: 933 hold cells against
  2,330 in release 1.0 (scan links 244 against 1,528).
- 15 clusters of spare cells (810 cells, 2.01% of the cell area) stand fixed on
  a grid over the rows, out of the chains, with inputs tied and outputs open.
- The pins are placed from the hand-off abstract, which the new layout
  rebuilds byte for byte.

| Figure | Release 1.1 | Release 2.0 |
| --- | --- | --- |
| Power at the workload | 28.5 mW | 16.9 mW |
| of it SRAMs, clock, sequential, combinational (leakage) | 16.7, 1.7, 4.6, 5.6 (0.56) mW | 5.3, 1.7, 4.5, 5.4 (0.56) mW |
| Setup, core_clk, SS | +111.7 ps | +136.2 ps |
| Hold, FF (SS) | +10.3 ps (+29.1) | +9.2 ps (+34.3) |
| Placed standard cells, area | 30,205, 4,586.7 um² | 29,388 with 810 spares, 4,529.3 um² |
| Hold cells (scan, SRAM, ports, other) | 2,330 (1,528, 140, 28, 634) and 55 SI buffers | 933 (244, 78, 83, 528) |
| Chains | up to 320 flops | 287 or 288 flops, chain 15 of 203 |
| Static drop, DRC, LVS | 0.27%, 0, clean | 0.35%, 0, clean |

Status: signed off. The layout of commit 0467eb0's sources gave SIGNOFF PASS
with `--record` (29 passed; goals power at most 19.0 mW and setup at least
+100 ps at SS met), and again at release commit 49ac337 with `--release`
(30 passed, nothing pending, record 18 of 18). The own checks passed 8 of 8,
and `make equivalence` proved the placed netlist, spares included, equal to
the RTL. `make signoff` in a fresh clone of the release commit rebuilt the
layout and the views byte for byte and passed again (`runs/release20.rst`).

Closed: power, hold cells, spare cells, the unchanged abstract, the release
1.1 rebuild command, and the review rows R4 but R4-8 (scan_en timing), which
stays open as stated below.

Open: the items of releases 1.0 and 1.1 below. The SRAM clock offsets were
known only as the flow's estimates at global routing until release 2.1's
`make clock-arrival` measured them on the routed layout. scan_en stays a static
test signal whose own transitions are not timed, and a scan capture can write
the SRAMs (`doc/integration.rst`). The count of hold cells by class rests on
cell names and connectivity.

Release 2.0's views: at its release commit 49ac337, the GDS that `make
signoff` writes (`build/views/calicut_npd.gds`), the Liberty models
`views/calicut_npd_ss.lib` and `_ff.lib`, and the abstract `views/calicut_npd.lef`, unchanged since
release 1.0 (`doc/integration.rst`, Release 2.0).

## Release 1.1

Release 1.1 adds the read-only APB register LOAD_STATUS at 0x018 (the set of
the last completed load, a loaded flag and a count of loads, crossing into
apb_clk as a snapshot under a two-phase handshake), for firmware to see which
coefficient set the detector runs with (`doc/interface.rst`, Load status).
Nothing else at the ports changes: decisions stay bit-exact, 39 cycles, one a
cycle, loop 12. Its release commit is dad10b9.

It was made as a functional ECO on the routed database of release 1.0: a patch
of the RTL and testbench applied in a copy, the patch logic placed in free
sites with every 1.0 cell locked, the changed nets routed again, and a sign-off
configuration of its own with a `[frozen]` table against the 1.0 layout
(`runs/eco1.rst`, `runs/release11.rst`). Those files live in its release
commit; the mainline carries its function in `rtl/` and `tb/`. `make
release11` rebuilds release 1.0 and then release 1.1 from the files of
dad10b9 in `build/release11/calicut-npd` and signs off both; from a fresh
clone it gave SIGNOFF PASS for both with the views and records of that
commit (`runs/release20.rst`).

Open in release 1.1: the minimum APB reset and the 8-cycle bound of LOAD_STATUS
are derived for the specified clocks; with a slower core_clk the rules of
`doc/specification.rst` apply, and only zero-delay simulation and the timing
constraints stand behind the crossing (no metastability is simulated). At
core_clk 3.3 ns the testbench holds the first reads after an APB reset to the
window R + 1 to R + 5 that the specification derives for the specified
clocks; a late synchronizer could stretch it to R + 7 there, which no
simulation shows. The release 1.0 testbench waits on clock edges inside tasks,
and Verilator was seen to skip an edge when a task began to wait on one edge
at the instant of the other (at core_clk 3.3 ns); the testbench of release 1.1
and later waits on events instead.

## Release 1.0

Release 1.0 is commit 2694fbf ("Release 1.0"). It handed over the GDS, the
abstract and the Liberty models at SS and FF, and the note
`doc/integration.rst` with the measured latencies, the SLVT share, the port
timing and the rules for firmware and the sequencer. Its figures come from the
layout of commit 537e4b4's sources (`runs/closure.rst`, `runs/release.rst`):
setup +119.2 ps, hold +13.3 ps at FF, power 28.4 mW, 29,948 placed cells.

Closed: every target of its table, the fixed outline, input hold with
no driver, the post-route ECO stage (it found nothing to repair,
`runs/eco.rst`), and the views, which sign-off holds to a fresh build.

Open, with reasons, and still open in release 2.0:

- The SRAMs are black boxes in the GDS and in DRC and LVS, and their timing
  and power are typical-only estimates, because the kit ships no layout and
  only a typical view for fakeram_256x128.
- One mutant survives the testbench (u_coef.ideal_write stuck at 1). It writes
  the value that the enable would have written, since the taps change only at
  a load write or a reset, so it changes no output and no test can catch it.
- The block has 29,948 placed cells (29,388 in release 2.0, spares included)
  against the planned 48,000, because no network from N = 4 to 8 comes within
  10% of the plan (`runs/size.rst`).

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | the RTL, one module per file; `npd_pkg.sv` holds sizes, stage edges and the set map |
| `tb/` | the self-checking testbench with its own reference model |
| `tests/wide/` | the unit testbench of the wide derivative's coefficient store |
| `eco/` | release 4.1 of the wide derivative: the patch of the RTL and unit testbench, the design files of the patched copy and the ECO map |
| `model/` | the bit-exact Python model, the channel and coefficient generator, and their tests |
| `tests/cases/` | test cases written by the model |
| `constraints/` | the SDC of each mode |
| `flow/` | floorplan, grid, pins, port regions, spare cells, scan, clock tree, routing, ECO and view scripts, with `config.mk` (base), `config_wide.mk` and `config_compact.mk` (derivatives) |
| `views/` | the committed abstract (unchanged since release 1.0) and the Liberty models of release 3.0, which serve both grades; `views/wide/` and `views/compact/` the derivatives' abstracts and models, `views/wide41/` the models of release 4.1 |
| `scripts/` | the project's own checks: floorplan, placed design, abstract pins, scan shift, reset, SLVT share, ACS path, input hold, hold cells, spare cells, SRAM clocks, clock arrival, views; port path, path class and model reports; the GDS comparison of `make release40-compare`; the mask, ECO and release comparison scripts of release 2.1; the reset path report of release 4.1 |
| `signoff/` | the sign-off configurations of the three products at both grades, the drop runs with higher SRAM power, and the locked limits |
| `doc/` | the specification, the interface, the design review and the integration notes |
| `runs/` | records of the runs that decided something, and the layout picture |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
model's tests, the check of the derivative's limits, the compact's abstract
check on the committed views, the testbench with coverage and mutants at
714 ps, the testbench at 943 ps, the testbench with coverage and mutants on
the wide derivative's patched RTL, its unit testbench on release 4.0's RTL
and on the patched copy (`write-bench`, `write-bench-41`), and for the base synthesis,
placement, the floorplan and placed-design checks, the equivalence proof of
the placed netlist against the RTL and the early sign-off check, and ends
with a line `N passed, M failed`. The derivatives' layout steps are left to
`make signoff`, which keeps CI under 20 minutes.

`PRODUCT=wide` points every target at the wide derivative (its design file,
`flow/config_wide.mk`, `views/wide/` and `build/wide` for its release 4.0
layout, and for its checks the release 4.1 ECO: `signoff/calicut_npd_wide41*.toml`,
the patched copy in `build/wide41` and the ECO layout) and `PRODUCT=compact` at the compact derivative
(`flow/config_compact.mk`, `views/compact/`, `build/compact`); the default
is `PRODUCT=base`. `make signoff` builds the three products from the RTL to
GDS, two layouts side by side and then the third, with the post-route ECO
stage and the hand-off views (GDS, abstract, Liberty at SS and FF, netlist,
SPEF, SDC) in `build/views`, `build/wide/views` and `build/compact/views`,
and then the wide derivative's metal-only ECO of release 4.1 on its layout,
with its views in `build/wide41/views` (`tools/wide41.mk`).
It then runs each product's checks beside the others': the whole sign-off at
714 ps, which compares the views with the committed ones, the own checks and
the port path report, the whole sign-off at 943 ps with its own checks and
port paths, for the compact the netlist comparison and the floorplan
check, and for the wide derivative the mask comparison with release 4.0. Each sign-off takes `SIGNOFF_CORES` cores (5), and each product's
output is in `build/checks_PRODUCT.log`. The target fails at the end if any
step failed, and prints its wall time. `SIGNOFF_FLAGS=--release` applies the
release bars. In a fresh clone of commit c1c9355 it took 101 minutes with
the release bars, with CI beside it for 21 of them, and ended with exit
status 0 (`runs/release41.rst`, Release runs).

`make release40` rebuilds and signs off release 4.0 (both products at both
grades) from the files of release commit dd9d603 in
`build/release40/calicut-npd`, `make release30` release 3.0 from 55d61f9,
`make release21` releases 2.0 and 2.1 from f5ce740, and `make release11`
releases 1.0 and 1.1 from dad10b9. Each needs the git history. The copy's
lock is the testbench and limits that the release commit itself holds (for
release 4.0 also the wide derivative's limits, locked since), so its `lock`
item compares that commit with itself and cannot fail: it shows that the copy
is whole, not that it matches the current lock. `make release30`, `release21`
and `release11` pass only with two SIGNOFF PASS lines. `make release40` passes
with four, and with the one failure that release 4.0 lists open, the wide
derivative's input-hold own check at each grade, as the only failed step.
`make release40` ran once in a fresh clone of commit be8d5da (101 minutes,
beside other runs): four SIGNOFF PASS, 30 passed each, own checks 9 of 9 on
the base and 8 of 9 on the wide derivative, and both final DEFs byte for
byte those of release 4.0. `make release40-compare` compares this checkout's
base and wide builds with release 4.0's (`RELEASE40_BUILD`, by default the
build of `make release40`): netlists, final DEFs and views with `cmp`, GDS by
`scripts/gds_compare.py`, which leaves out only the dates. `make release30`, `make release21` and `make release11`
last ran in a fresh clone of commit 06b6325 (55, 54 and 56 minutes); their
recipes have not changed since.

Required tools: the installed `signoff` command, which is the project's
sign-off (only SIGNOFF PASS counts), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Verilator, Python 3 with numpy and pytest, and the tools
listed in `tools/README.rst`. Make `build/` a link to a folder outside the
checkout if the checkout is short-lived.
