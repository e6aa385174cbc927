# calicut-npd

calicut_npd is the neural noise-predictive Viterbi detector of a dual-actuator
disk read channel. Each core_clk cycle it takes one 8-bit equalized sample on
its west edge and gives one hard decision on its east edge, 39 cycles later. A
small neural network (five samples and four tentative decisions in, eight
hidden neurons, eight pattern-dependent noise predictions out) corrects the
16 branch metrics of an 8-state trellis, whose 11-bit modulo add-compare-select
keeps 24 decided survivor columns. The coefficients of 128 head and zone sets
live in SRAMs that firmware writes over APB. The block is hardened in ASAP7 as
one flat macro in three products, each signed off on one layout at 1.40 GHz
(core_clk 714 ps) and 1.06 GHz (943 ps). The base has four 256x128 SRAMs in
197.1 x 98.55 um, the wide derivative two 256x256 with the base's function,
pins and abstract, and the compact derivative is the base's synthesized
netlist in 172.8 x 98.55 um, 12.3% smaller, with the base's west and east pin
rows. Each product's hand-off netlist is its own, written after its layout's
clock tree, repair and scan stitching.

![layout of the base](runs/layout.png)

The base's layout, drawn by `make picture` from release 3.0's final DEF
(`runs/release30.rst`).

## Targets and results

Base figures come from release 3.0's runs (`runs/release30.rst`), wide 4.1
figures from release 4.1's (`runs/release41.rst`) and compact figures from
release 5.0's (`runs/release50.rst`). Each is at 714 ps, with the 943 ps
figure added where it differs. Slack is at SS unless a corner is named.
Both port-register skews of each product are from release 5.1's rebuild of
the same layouts (`runs/release51.rst`). Power is at TT, where its goals were
set; power, leakage and drop at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) are
from release 5.2's runs (`runs/release52.rst`), drop on the worse rail, VDD.

| Target | Limit or goal | Base | Wide 4.1 | Compact | From |
| --- | --- | --- | --- | --- | --- |
| core_clk setup | 5% OCV, 28 ps uncertainty, at least +100 ps at 943 ps | +19.1 ps, FF +110.6 (943 ps: +141.2, FF +251.2) | +25.1 ps, FF +111.7 (943 ps: +141.3, FF +272.7) | +23.1 ps, FF +120.4 (943 ps: +137.6, FF +250.4) | sign-off `slack`, `goals` |
| Hold | 8 ps uncertainty, SS and FF | +9.1 ps FF, +34.3 ps SS | +13.7 ps FF, +36.7 ps SS | +11.5 ps FF, +35.1 ps SS | sign-off `slack` |
| Input hold without a driver | not a limit, for the equalizer abutting | +1.2 ps FF (hz_head[0]), +7.7 ps SS | +0.3 ps FF (hz_head[2]), core_rst_n +28.8 ps, +11.6 ps SS | +1.6 ps FF (hz_zone[2]), eq_* +15.9 ps, +19.3 ps SS | `make input-hold` |
| Worst ACS loop path | reported | +51 ps (943 ps: +280) | +48 ps (943 ps: +277) | +43 ps (943 ps: +272) | `make acs-path` |
| apb_clk | 5 ns, 150 ps uncertainty | met | met | met | sign-off `slack` |
| Port budgets | eq 380 ps in, ldpc 425 ps out, hz 470 ps in, APB 2.5 ns, at both grades | met, core_clk port-register skew 4.6 ps (functional, SS), 5.4 ps (worst of both modes and all corners) | met, 5.8 and 6.7 ps | met, 7.6 and 7.6 ps | sign-off `sdc`, `slack`, `clocks` |
| Scan shift | 100 MHz, 3 ns ports, scan_en timed | setup +709.2 ps, hold +9.1 ps FF, 16 chains flushed | setup +793.8 ps, hold +13.7 ps FF, 16 chains flushed with both SRAMs disabled | setup +716.2 ps, 16 chains flushed | sign-off, `make scan-sim` |
| Power at the workload | 23.5 mW at 714 ps, 19.0 mW at 943 ps (wide 17.5 mW), SRAMs at 1.2 mW each (wide 3.17 and 2.4 mW) | 20.72 mW, 14.8 pJ a decision of 16.8 allowed, SS 18.53 (943 ps: 17.06, SS 15.50) | 22.18 mW, SS 20.12 (943 ps: 16.95, SS 15.50) | 20.85 mW, SS 18.68 (943 ps: 17.16, SS 15.63) | sign-off `power`, `goals` |
| Leakage | recorded, for the SoC's standby budget | 1.04 mW at SS 100 C, 0.58 at TT, 0.56 at FF; SRAMs 0.52 of each, typical-only | 0.85 mW at SS, 0.34 at TT, 0.31 at FF; SRAMs 0.26 | 1.06 mW at SS, 0.59 at TT, 0.56 at FF; SRAMs 0.52 | sign-off `power`, `make power-corners` |
| SLVT share | at most 25% of cells | 13.95% (4,178 of 29,946) | 18.82% (5,593 of 29,716) | 15.70% (4,695 of 29,910) | `make slvt-share` |
| Starting utilization | 53% in a 2:1 outline | 52.6% at the floorplan, 54.5% routed | 52.6%, 54.4% routed | 60.1%, 62.2% routed, in its own outline | flow log, sign-off `placement` |
| Outline | die area at most 19,425 um² (compact 17,030 um²) | 197.1 x 98.55 um, 19,424 um², fixed | the base's | 172.8 x 98.55 um, 17,029 um² | sign-off `goals` |
| Pin edges | eq west, ldpc east, APB and hz north | as required, release 1.0's pins | the base's | the base's west pins and east rows, north and south pins in place | `scripts/check_floorplan.tcl`, `make abstract-pins` |
| Abstract | unchanged from release 1.0 | equal byte for byte | the base's, byte for byte | its own, held to the base's by pin, strap and obstruction | sign-off `rebuilt`, `make abstract-pins` |
| Layers | signals up to M7, M8 and M9 for power | nothing above M7 | nothing above M7 | nothing above M7 | sign-off `routing` |
| Static IR drop | 3% per rail at SS, block and chip grid together | 0.39%, 2.45 mV at SS (TT 0.39%, 2.74 mV; 943 ps: SS 0.30%, TT 0.30%); TT 0.39% with SRAMs at 1.585 mW | 0.31%, 1.93 mV at SS (TT 0.29%, 2.06 mV; 943 ps: SS 0.23%, TT 0.22%) | 0.35%, 2.19 mV at SS (TT 0.34%, 2.41 mV; 943 ps: SS 0.27%, TT 0.26%); TT 0.34% with SRAMs at 1.585 mW | sign-off `ir` |
| Throughput, latency, loop | 1 decision a cycle, at most 40 cycles and constant, at most 12 cycles | 1.0, 39, 12 | 1.0, 39, 12 | 1.0, 39, 12 | testbench `workload` |
| Size | about 48,000 placed cells | 29,946 with 810 spare cells, N = 8 | 29,716 | 29,910 | `runs/size.rst`, sign-off `placement` |
| DRC, LVS | no marker | 0 markers on the 40 of the die's 200 windows that sign-off's deck ran on, LVS clean (SRAMs as black boxes) | the same | the same | sign-off `drc`, `lvs` |
| Coverage, mutants | 90% of lines and branches, 85% and 70% of mutants | 98.8% and 97.7%, 100% and 95% | 98.8% and 97.8% (943 ps: 99.2% and 98.6%), 100% and 95% | 98.8% and 97.7%, 100% and 95% | sign-off `coverage`, `mutants` |
| Hold cells | at most 1,165 (compact 1,024) | 1,024 | 649 | 963 | `make hold-cells` |
| Spare cells | about 2% of the cell area, every row within about 30 um | 810 in 15 clusters, 1.99%, 28.3 um | 810, 1.98%, 27.8 um, 1 used | 810, 1.99%, 27.2 um | `make spare-cells` |

The size is the one figure away from the plan, because no hidden-neuron count
from 4 to 8 comes near 48,000 cells (`doc/releases.rst`, Release 1.0).

At 714 ps the base and compact power counts each 256x128 at 1.2 mW, the rate
of a read every 943 ps cycle. At the 1.585 mW of a read every 714 ps cycle
they would take about 22.26 and 22.39 mW, an estimate by arithmetic, not a
run. At FF, where no goal is set, each product takes more than 23.5 mW at
714 ps: 25.61, 27.12 and 25.75 mW (`runs/release52.rst`).

## Products

| Product | SRAMs | Outline | Sign-off configurations (714 ps, 943 ps, 714 ps with power at SS) | Hand-off files |
| --- | --- | --- | --- | --- |
| Base (release 3.0's layout) | four 256x128 | 197.1 x 98.55 um | `signoff/calicut_npd.toml`, `signoff/calicut_npd_standard.toml`, at SS `signoff/calicut_npd_ss.toml` | `build/views/calicut_npd.gds`, `.v`, `.spef`, `.sdc`, `views/calicut_npd.lef`, `views/calicut_npd_ss.lib`, `_ff.lib`, `views/calicut_npd_scan.def`, `views/calicut_npd.sha256` |
| Wide derivative, release 4.1 | two 256x256 | 197.1 x 98.55 um | `signoff/calicut_npd_wide41.toml`, `signoff/calicut_npd_wide41_standard.toml`, at SS `signoff/calicut_npd_wide41_ss.toml` | `build/wide41/views/calicut_npd.gds`, `.v`, `.spef`, `.sdc`, `views/wide/calicut_npd.lef` (the base's), `views/wide41/calicut_npd_ss.lib`, `_ff.lib`, `views/wide41/calicut_npd_scan.def`, `views/wide41/calicut_npd.sha256` |
| Compact derivative (release 5.0) | four 256x128 | 172.8 x 98.55 um | `signoff/calicut_npd_compact.toml`, `signoff/calicut_npd_compact_standard.toml`, at SS `signoff/calicut_npd_compact_ss.toml` | `build/compact/views/calicut_npd.gds`, `.v`, `.spef`, `.sdc`, `views/compact/calicut_npd.lef`, `views/compact/calicut_npd_ss.lib`, `_ff.lib`, `views/compact/calicut_npd_scan.def`, `views/compact/calicut_npd.sha256` |

Wide 4.1 is a metal-only ECO of the release 4.0 wide layout, whose
configurations (`signoff/calicut_npd_wide.toml`, `_standard.toml`) and
`views/wide/` models stay for that start and `make release40`.

## Status

This is release 5.2, which signs off each product's power, leakage and
static drop at SS, the specification's corner, and records leakage at FF,
with no change to any layout or view. The layouts are those that the sources
of commits 7967d91 (base), c8bb2bd (wide 4.1) and df2d575 (compact) build,
and the figures come from their whole sign-off runs and own checks
(`runs/signoff.csv`). Release 5.2's rebuild was `make signoff` in a fresh
clone of commit 169ff89, whose build inputs equal the release commit's
(later commits change only documents and records). It ran 67 minutes and
exited 0, with SIGNOFF PASS for all nine whole configurations, the partial
SS and FF power runs passed, 9 of 9 own checks per product and grade, every
view equal to the committed one, and every figure above
(`runs/release52.rst`).

Closed: every target above on all three products at both grades, the wide
derivative's input hold with no driver (release 4.1), a machine-readable
scan chain description of each product, and the static drop at SS.
Open:

- No test patterns are generated at block level, because no ATPG tool
  installed here handles a block of this size. Chip-level pattern generation
  gets the scan chain description (`views/.../calicut_npd_scan.def`), the
  shift protocol and constraints (`doc/integration.rst`,
  `constraints/shift.sdc` with `constraints/calicut_npd.sdc`), the netlist,
  the kit's ASAP7 standard-cell models of the cells in it and the SRAMs as
  black boxes. The block's Liberty models serve chip timing only.
- DRC ran on 40 of the die's 200 windows, as sign-off chooses them in every
  run, so the chip runs DRC over each block's whole merged GDS.
- The SRAMs are black boxes in the GDS, DRC and LVS, with typical-only timing
  and power estimates, because the kit ships no layout and only a typical
  view. Sign-off counts each 256x128 at 1.2 mW, a 1.06 GHz figure, at both
  grades, and each 256x256 at twice the 256x128's figure for its grade, below
  the kit's 3.77 mW. The `ir` check alone at 1.585 and 3.77 mW gave the same
  drops at TT; it was not run at SS.
- Power corners: power, leakage and drop are signed off at TT (six
  configurations) and at SS for 714 ps (three whole runs); SS at 943 ps
  (power and drop) and FF at 714 ps (power and leakage) are partial runs,
  and FF at 943 ps was not run. The kit has SS, TT and FF only, no fast and
  hot corner. The SRAMs' part is the typical view and the fixed allowance at
  every corner, so their leakage at SS 100 C is unknown (an estimate by
  arithmetic is in `doc/integration.rst`). FF power at 714 ps exceeds the
  23.5 mW that the goal sets at TT.
- SRAM contents are undefined after a scan capture. No simulation shows an
  access with an unknown chip enable, which the kit's model takes as none.
- Input hold with no driver has only +1.2, +0.3 and +1.6 ps at FF (table).
  The compact's starting utilization (60.1%) and aspect (1.75:1) depart from
  the floorplan rule's 53% and 2:1, by its outline. The wide u_acs alone
  reaches 25.07% SLVT (the limit is on the block).
- One mutant survives (u_coef.ideal_write stuck at 1), an equivalent one,
  because the taps change only at a load write or a reset.
- The LOAD_STATUS bound and minimum APB reset are derived for the specified
  clocks, and only zero-delay simulation and the constraints cover the
  crossing. At core_clk 3.3 ns a late synchronizer could stretch the
  first-read window after an APB reset from R + 5 to R + 7.
- Hold cells are classed by cell names and connectivity. Sign-off's `frozen`
  layer/M1 item counts each V1 landing as an M1 change, so the ECOs' except
  lists name those nets and the own mask comparison holds M1.
- The strobe-pair checks of CANCELLED ride in the testbench run `load_status`,
  and the derivatives' layout steps run in `make signoff`, not in CI.

## Building and testing

`make ci` is the test command, and CI runs it through `.ci/run`. It runs the
model's tests, the wide limits, corner configuration and compact abstract
checks, the testbench (with
coverage and mutants at 714 ps and on the wide patched RTL, alone at 943 ps),
the wide unit testbench, and the base's synthesis, placement, placed checks,
equivalence and early sign-off check, and ends with `N passed, M failed`
within 20 minutes.

`make signoff` builds the three products from the RTL to GDS with their
hand-off views (`build/views`, `build/wide41/views`, `build/compact/views`),
then runs each product's whole sign-off at both grades (which compares the
views with the committed ones), its own checks and port path reports, its
whole sign-off at 714 ps with power at SS, and the partial power runs at SS
(943 ps) and FF with the leakage split (`make power-corners`), with
each product's log in `build/checks_PRODUCT.log`. A failed step fails the
target. `SIGNOFF_FLAGS=--release` applies the release bars, `sha256sum -c
calicut_npd.sha256` in a views folder checks its manifest, and `PRODUCT=wide`
or `PRODUCT=compact` points every target at a derivative.

`make release40`, `release30`, `release21` and `release11` rebuild and sign
off earlier releases from the git history (`doc/releases.rst`).

The project's sign-off is the installed `signoff` command, and only SIGNOFF
PASS counts. The flow also needs OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Verilator, and Python 3 with numpy and pytest. The
synthesis, layout, simulation and equivalence tools, with their versions and
steps, are listed in `tools/README.rst`.

## Repository

`rtl/` RTL, `tb/` testbench, `model/` reference model (cases in `tests/cases/`),
`tests/wide/` and `eco/` the wide unit testbench and ECO, `constraints/` SDC by
mode, `flow/` layout scripts and settings, `scripts/` own checks
(`scripts/README.rst`), `signoff/` sign-off configurations and limits,
`views/` committed views, `doc/` the documents (`doc/releases.rst` holds the
history), `runs/` run records (`runs/README.rst`), `tools/` the tools' make
includes and `tools/README.rst`.
