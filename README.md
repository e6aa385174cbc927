# calicut-npd

calicut_npd is the neural noise-predictive Viterbi detector of a dual-actuator
disk read channel. Each core_clk cycle it takes one 8-bit equalized sample on
its west edge and gives one hard decision on its east edge, 39 cycles later. A
small neural network (five samples and four tentative decisions in, eight
hidden neurons, eight pattern-dependent noise predictions out) corrects the
16 branch metrics of an 8-state trellis, whose 11-bit modulo add-compare-select
keeps 24 decided survivor columns. The coefficients of 128 head and zone sets
live in SRAMs that firmware writes over APB. The block is hardened in ASAP7 as
one flat macro in three products, each laid out from the RTL and signed off
on one layout at 1.40 GHz (core_clk 714 ps) and 1.06 GHz (943 ps). The base
has four 256x128 SRAMs in 197.1 x 98.55 um, the wide derivative two 256x256
with the base's function, pins and abstract, and the compact derivative is
the base's synthesized netlist in 172.8 x 98.55 um, 12.3% smaller, with the
base's west and east pin rows. Each product's hand-off netlist is its own,
written after its layout's clock tree, repair and scan stitching.

![layout of the base](runs/layout.png)

The base's layout, drawn by `make picture` from release 6.1's final DEF
(`runs/release61.rst`).

## Targets and results

Every figure below comes from release 6.1's runs on the layouts that commit
349997e builds (`runs/release61.rst`, `runs/signoff.csv`). Each is at
714 ps, with the 943 ps figure added where it differs. Slack is at SS unless
a corner is named. Power is at TT, where its goals were set; power, leakage
and drop at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) are from the SS
sign-off runs and `make power-corners`, drop on the worse rail.

| Target | Limit or goal | Base | Wide | Compact | From |
| --- | --- | --- | --- | --- | --- |
| core_clk setup | 5% OCV, 28 ps uncertainty, at least +100 ps at 943 ps | +24.9 ps, FF +114.6 (943 ps: +140.3, FF +253.8) | +29.6 ps, FF +116.4 (943 ps: +145.1, FF +271.6) | +23.7 ps, FF +113.3 (943 ps: +139.1, FF +255.4) | sign-off `slack`, `goals` |
| Hold | 8 ps uncertainty, SS and FF | +13.4 ps FF, +34.7 ps SS | +12.8 ps FF, +34.6 ps SS | +10.7 ps FF, +28.5 ps SS | sign-off `slack` |
| Input hold without a driver | not a limit, for the equalizer abutting | +3.7 ps FF (hz_zone[2]), +19.8 ps SS; eq_* +17.9 ps FF | **missed**: -0.3 ps FF at hz_head[2], +5.1 ps SS; eq_* +13.0 ps FF | +5.1 ps FF (hz_zone[2]), +24.0 ps SS; eq_* +15.5 ps FF | `make input-hold` |
| Worst ACS loop path | reported | +55 ps (943 ps: +284) | +65 ps (943 ps: +294) | +60 ps (943 ps: +289) | `make acs-path` |
| apb_clk | 5 ns, 150 ps uncertainty | met | met | met | sign-off `slack` |
| Port budgets | eq 380 ps in, ldpc 425 ps out, hz 470 ps in, APB 2.5 ns, at both grades | met, core_clk port-register skew 8.8 ps | met, 13.1 ps | met, 5.5 ps | sign-off `sdc`, `slack`, `clocks` |
| Scan shift | 100 MHz, 3 ns ports, scan_en timed | setup +734.6 ps, 16 chains flushed | setup +793.9 ps, 16 chains flushed with both SRAMs disabled | setup +757.8 ps, 16 chains flushed | sign-off, `make scan-sim` |
| Power at the workload | 23.5 mW at 714 ps, 19.0 mW at 943 ps (wide 17.5 mW), SRAMs at 1.2 mW each (wide 3.17 and 2.4 mW) | 20.79 mW, 14.8 pJ a decision of 16.8 allowed, SS 18.70 (943 ps: 17.12, SS 15.64) | 22.23 mW, SS 20.27 (943 ps: 16.99, SS 15.63) | 21.18 mW, SS 19.00 (943 ps: 17.41, SS 15.87) | sign-off `power`, `goals` |
| Leakage | recorded, for the SoC's standby budget | 1.10 mW at SS 100 C, 0.59 at TT, 0.56 at FF; SRAMs 0.52 of each, typical-only | 0.90 mW at SS, 0.35 at TT, 0.31 at FF; SRAMs 0.26 | 1.09 mW at SS, 0.59 at TT, 0.56 at FF; SRAMs 0.52 | sign-off `power`, `make power-corners` |
| SLVT share | at most 25% of cells | 18.45% (5,492 of 29,772) | 22.36% (6,651 of 29,740) | 17.94% (5,375 of 29,966) | `make slvt-share` |
| Starting utilization | 53% in a 2:1 outline | 52.5% at the floorplan, 54.4% routed | 52.7%, 54.5% routed | 60.0%, 62.2% routed, in its own outline | flow log, sign-off `placement` |
| Outline | die area at most 19,425 um² (compact 17,030 um²) | 197.1 x 98.55 um, 19,424 um², fixed | the base's | 172.8 x 98.55 um, 17,029 um² | sign-off `goals` |
| Pin edges | eq west, ldpc east, APB and hz north | as required, release 1.0's pins | the base's | the base's west pins and east rows, north and south pins in place | `scripts/check_floorplan.tcl`, `make abstract-pins` |
| Abstract | unchanged from release 1.0 | equal byte for byte | the base's, byte for byte | its own, held to the base's by pin, strap and obstruction | sign-off `rebuilt`, `make abstract-pins` |
| Layers | signals up to M7, M8 and M9 for power | nothing above M7 | nothing above M7 | nothing above M7 | sign-off `routing` |
| Static IR drop | 3% per rail at SS, block and chip grid together | 0.33%, 2.09 mV at SS (TT 0.33%, 2.33 mV; 943 ps: SS 0.25%, TT 0.25%) | 0.29%, 1.83 mV at SS (TT 0.28%, 1.96 mV; 943 ps: SS 0.22%, TT 0.21%) | 0.31%, 1.94 mV at SS (TT 0.30%, 2.12 mV; 943 ps: SS 0.23%, TT 0.23%) | sign-off `ir` |
| Throughput, latency, loop | 1 decision a cycle, at most 40 cycles and constant, at most 12 cycles | 1.0, 39, 12 | 1.0, 39, 12 | 1.0, 39, 12 | testbench `workload` |
| Size | about 48,000 placed cells | 29,772 with 810 spare cells, N = 8 | 29,740 | 29,966 | `runs/size.rst`, sign-off `placement` |
| DRC, LVS | no marker | 0 markers on the 40 of the die's 200 windows that sign-off's deck ran on, LVS clean (SRAMs as black boxes) | the same | the same | sign-off `drc`, `lvs` |
| Coverage, mutants | 90% of lines and branches, 85% and 70% of mutants | 99.2% and 98.6%, 100% and 95% | 99.2% and 98.7%, 100% and 95% | 99.2% and 98.6%, 100% and 95% | sign-off `coverage`, `mutants` |
| Hold cells | at most 1,165 (compact 1,024) | 965 | 520 | 989 | `make hold-cells` |
| Spare cells | about 2% of the cell area, every row within about 30 um | 810 in 15 clusters, 2.00%, 28.3 um | 810, 1.97%, 27.8 um | 810, 1.99%, 27.2 um | `make spare-cells` |

The size is the one figure away from the plan, because no hidden-neuron count
from 4 to 8 comes near 48,000 cells (`doc/releases.rst`, Release 1.0).

At 714 ps the base and compact power counts each 256x128 at 1.2 mW, the rate
of a read every 943 ps cycle. At FF, where no goal is set, each product takes
more than 23.5 mW at 714 ps: 25.68, 27.17 and 26.19 mW.

## Products

| Product | SRAMs | Outline | Sign-off configurations (714 ps, 943 ps, 714 ps with power at SS) | Hand-off files |
| --- | --- | --- | --- | --- |
| Base | four 256x128 | 197.1 x 98.55 um | `signoff/calicut_npd.toml`, `signoff/calicut_npd_standard.toml`, at SS `signoff/calicut_npd_ss.toml` | `build/views/calicut_npd.gds`, `.v`, `.spef`, `.sdc`, `views/calicut_npd.lef`, `views/calicut_npd_ss.lib`, `_ff.lib`, `views/calicut_npd_scan.def`, `views/calicut_npd.sha256` |
| Wide derivative | two 256x256 | 197.1 x 98.55 um | `signoff/calicut_npd_wide.toml`, `signoff/calicut_npd_wide_standard.toml`, at SS `signoff/calicut_npd_wide_ss.toml` | `build/wide/views/calicut_npd.gds`, `.v`, `.spef`, `.sdc`, `views/wide/calicut_npd.lef` (the base's), `views/wide/calicut_npd_ss.lib`, `_ff.lib`, `views/wide/calicut_npd_scan.def`, `views/wide/calicut_npd.sha256` |
| Compact derivative | four 256x128 | 172.8 x 98.55 um | `signoff/calicut_npd_compact.toml`, `signoff/calicut_npd_compact_standard.toml`, at SS `signoff/calicut_npd_compact_ss.toml` | `build/compact/views/calicut_npd.gds`, `.v`, `.spef`, `.sdc`, `views/compact/calicut_npd.lef`, `views/compact/calicut_npd_ss.lib`, `_ff.lib`, `views/compact/calicut_npd_scan.def`, `views/compact/calicut_npd.sha256` |

Up to release 5.2 the wide derivative was release 4.1, a metal-only ECO of
the release 4.0 wide layout. Its patch (`eco/wide41.patch`, now part of
`rtl/`), ECO map and scripts (`eco/`, `flow/metal_eco.tcl`,
`tools/wide41.mk`, `signoff/calicut_npd_wide41*.toml`, `views/wide41/`) stay
in the tree outside the build and CI, and run in commit fd8ef1b (release
5.2), whose `make signoff` builds them.

## Status

This is release 6.1. It mends a fault of the command handshake in
`npd_coef`: the core could carry out a command that the APB side had already
ended without an acknowledge, with CMD, the clear flag or DATA0 to DATA3 as
firmware had changed them since, so a clear cut by an APB reset wrote DATA0
to DATA3 into CMD's word and a write cut by a core reset could store data
staged after it. The mend is on every product, and all three are laid out
again from the mended RTL (`doc/releases.rst`, Release 6.1;
`runs/release61.rst`). The figures above come from the whole sign-off runs
and own checks of the layouts that commit 349997e builds. Its `make signoff`
in a fresh clone ran 60 minutes and rebuilt every layout and view byte for
byte, with SIGNOFF PASS for all nine whole configurations (30 checks each,
the record among them) and the six partial power runs passed; it ended with
exit status 2 because of the one own-check miss below. CI on 1097bfd and
on 3309944: 14 passed, 0 failed (407 s and 373 s).

Closed: every sign-off item of the three products at both grades and at
714 ps with power at SS (SIGNOFF PASS in all nine whole runs), every target
above but the one marked missed, the compact's hold cells (989 against
1,024) and the base's input hold with no driver, the command faults of
releases 6.0 and 6.1 (testbench checks `command_in_strobe_train`,
`command_behind_cut_command`, `clear_cut_by_apb_reset` and
`write_cut_then_new_data`), and thirteen interface statements that a reader
of the ports could not verify.

Open:

- Input hold with no driver misses at hz_head[2] of the wide derivative
  (-0.3 ps at FF, at both grades). It is not a limit; the eq_* inputs, which
  the equalizer abuts, hold +13.0 ps or more at FF on every product. The
  layout flow's post-route view of these paths differs from the own check's
  by up to 32 ps, because the two count the port delays from different
  clock pins, so its repair did not see them (`runs/release60.rst`).
- Because of this own check, `make signoff` ends with exit status 2 after
  SIGNOFF PASS for every configuration.
- One part of the mend, the check at the end of ISSUE, rests on the RTL's
  construction, because no committed simulation fails without it: under the
  reset rules of `doc/interface.rst`, Resets, the check at the end of ACCESS
  covers every case it covers. `runs/release61.rst` shows the runs with each
  part taken out.
- No committed simulation puts skew between the request and tag bits of the
  command handshake; the tag's safety against it rests on its construction
  (`doc/design_review.rst`, R12-3).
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
  grades, and each 256x256 at twice the 256x128's figure for its grade. The
  `ir` variants with the SRAMs at 1.585 and 3.77 mW were not run on the
  layouts of release 6.0 or 6.1.
- Power corners: power, leakage and drop are signed off at TT and at SS for
  714 ps; SS at 943 ps (power and drop) and FF at 714 ps (power and leakage)
  are partial runs, and FF at 943 ps was not run. The kit has SS, TT and FF
  only, no fast and hot corner. The SRAMs' leakage at SS 100 C is unknown.
  FF power at 714 ps exceeds the 23.5 mW that the goal sets at TT.
- SRAM contents are undefined after a scan capture. No simulation shows an
  access with an unknown chip enable, which the kit's model takes as none.
- The compact's starting utilization (60.0%) and aspect (1.75:1) depart from
  the floorplan rule's 53% and 2:1, by its outline.
- Hold cells are classed by cell names and connectivity.
- The strobe-pair checks of CANCELLED ride in the testbench run `load_status`,
  and the derivatives' layout steps run in `make signoff`, not in CI.

## Building and testing

`make ci` is the test command, and CI runs it through `.ci/run`. It runs the
model's tests, the wide limits, corner configuration and compact abstract
checks, the testbench (with
coverage and mutants at 714 ps and on the wide derivative's RTL, alone at
943 ps),
the wide unit testbench, and the base's synthesis, placement, placed checks,
equivalence and early sign-off check, and ends with `N passed, M failed`
within 20 minutes.

`make signoff` builds the three products from the RTL to GDS with their
hand-off views (`build/views`, `build/wide/views`, `build/compact/views`),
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
`tests/wide/` the wide unit testbench, `eco/` release 4.1's ECO, `constraints/` SDC by
mode, `flow/` layout scripts and settings, `scripts/` own checks
(`scripts/README.rst`), `signoff/` sign-off configurations and limits,
`views/` committed views, `doc/` the documents (`doc/releases.rst` holds the
history), `runs/` run records (`runs/README.rst`), `tools/` the tools' make
includes and `tools/README.rst`.
