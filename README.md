# calicut-npd

calicut_npd is the neural noise-predictive Viterbi detector of a dual-actuator
disk read channel. Each core_clk cycle it takes one 8-bit equalized sample on
its west edge and gives one hard decision on its east edge, 39 cycles later. A
small neural network (five samples and four tentative decisions in, eight
hidden neurons, eight pattern-dependent noise predictions out) corrects the
16 branch metrics of an 8-state trellis, whose 11-bit modulo add-compare-select
keeps 24 decided survivor columns. The coefficients of 128 head and zone sets
live in four 256x128 SRAMs that firmware writes over APB. The block is
hardened in ASAP7 at 1.06 GHz as one flat macro of 197.1 x 98.55 um.

![layout](runs/layout.png)

## Status

Release 1.1, which adds the register LOAD_STATUS by an ECO on the routed
layout of release 1.0, is the current hand-off and is signed off under its own
configuration (see Release 1.1 below). Release 1.0 is signed off. The layout built from the sources of commit 537e4b4
gave SIGNOFF PASS in a whole run of `signoff run signoff/calicut_npd.toml`
(`runs/closure.rst`) and again with `--release` (`runs/release.rst`, which
also records `make signoff` in a fresh clone of the release commit). The
RTL, constraints and layout scripts have not changed since 537e4b4, and every
figure below comes from that layout and its sign-off runs, with the main
figures in `runs/signoff.csv`. The CI flow (`make ci`) passes from a clean
checkout. RTL is frozen at commit 868c2bf: an RTL change needs a reason from a
report, a review or a failing test, written in its commit.

| Target | Limit | Measured | From |
| --- | --- | --- | --- |
| core_clk | 943 ps (1.06 GHz) at SS, 5% OCV, 28 ps uncertainty | setup slack +119.2 ps (SS), +238.8 ps (FF) | sign-off `slack` |
| Hold | 8 ps uncertainty, SS and FF | +13.3 ps (FF), +32.8 ps (SS) | sign-off `slack` |
| Input hold without a driver | not in the limits; for the equalizer abutting | +10.6 ps (FF), +22.3 ps (SS) | `make input-hold` |
| Worst ACS loop path | reported at SS | +171 ps slack | `make acs-path` |
| apb_clk | 5 ns, 150 ps uncertainty | met in both modes | sign-off `slack` |
| Port budgets | eq 380 ps in, ldpc 425 ps out, hz 470 ps in, APB 2.5 ns | met, port registers within 6.2 ps of the mean arrival | sign-off `sdc`, `slack`, `clocks` |
| Scan shift mode | 100 MHz, 3 ns ports | setup +779 ps, hold +13.3 ps; 16 chains flushed | sign-off, `make scan-sim` |
| SLVT share | at most 25% of cells | 0.91% (272 of 29,948) | `make slvt-share` |
| Starting utilization | 53%, 2:1 outline | 52.3% at the floorplan, 54.3% routed | `runs/closure.rst`, sign-off `placement` |
| Outline | die area at most 19,425 um² | 197.1 x 98.55 um, 19,424 um², fixed | sign-off `goals` |
| Pin edges | eq west, ldpc east, APB and hz north | as required | `scripts/check_floorplan.tcl` |
| Layers | signals up to M7, M8 and M9 for power | nothing above M7 | sign-off `routing` |
| Static IR drop | 3% per rail, SRAMs at 1.2 mW | 0.27% | sign-off `ir` |
| Throughput | 1 decision per cycle | 1.0 | testbench `workload` |
| Latency | at most 40 cycles, constant | 39 | testbench `workload` |
| Decision-to-metric loop | at most 12 cycles | 12 | testbench `workload` |
| Size | about 48,000 placed cells | 29,948 at N = 8, the largest network the set map holds | `runs/size.rst` |
| DRC, LVS | no marker | 0 markers, LVS clean (SRAMs as black boxes) | sign-off `drc`, `lvs` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 98.7% and 97.4%; 100% and 95% | sign-off `coverage`, `mutants` |

The size is the one figure away from the plan. No hidden-neuron count from 4
to 8 comes within 10% of 48,000 cells, so N = 8, the nearest, was taken and
the planned size is corrected to the measured one. Nothing was padded or cut.

## Release 1.0

Release 1.0 is the commit whose message begins "Release 1.0". It hands over
the GDS (built by `make views`), the abstract and the Liberty models at SS and
FF in `views/`, and the note `doc/integration.rst` with the measured
latencies, the SLVT share, the port timing and the rules for firmware and the
sequencer. Its figures come from the layout of commit 537e4b4's sources.

Closed: every target in the table above, the fixed outline, input hold with
no driver, the post-route ECO stage (it found nothing to repair,
`runs/eco.rst`), and the views, which sign-off holds to a fresh build.

Open, with reasons:

- The SRAMs are black boxes in the GDS and in DRC and LVS, and their timing
  and power are typical-only estimates, because the kit ships no layout and
  only a typical view for fakeram_256x128.
- One mutant survives the testbench (u_coef.ideal_write stuck at 1). It writes
  the value that the enable would have written, since the taps change only at
  a load write or a reset, so it changes no output and no test can catch it.
- The block has 29,948 placed cells against the planned 48,000, because no
  network from N = 4 to 8 comes within 10% of the plan (`runs/size.rst`).

## Release 1.1

Release 1.1 adds the read-only APB register LOAD_STATUS at 0x018 (the set of
the last completed load, a loaded flag and a count of loads, crossing into
apb_clk as a snapshot under a two-phase handshake), for firmware to see which
coefficient set the detector runs with (`doc/interface.rst`, Load status).
Nothing else at the ports changes: decisions stay bit-exact, 39 cycles, one a
cycle, loop 12.

It was made as a functional ECO on the routed database of release 1.0, as a
block is changed after hand-off. The RTL and scripts of 1.0 are unchanged, and
`make signoff` still rebuilds and signs off the 1.0 layout first.
`eco/eco1.patch` makes the new RTL and testbench in a copy, and
`flow/functional_eco.tcl` places the patch logic (`eco/eco1_patch.sv`) in free
sites of the 1.0 layout with every 1.0 cell locked, routes the changed nets
again and hands the layout to the post-route ECO stage (`runs/eco1.rst`). The
ECO has its own sign-off configuration, `signoff/calicut_npd_eco1.toml`, with
the same locked limits, a `[frozen]` table against the 1.0 layout and goals on
the cells it moved.

Status: signed off. `signoff run signoff/calicut_npd_eco1.toml` gave SIGNOFF
PASS in a whole run with `--record` (30 passed) and again with `--release`
(`runs/release11.rst`), and `make signoff` in a fresh clone rebuilt release
1.0, signed it off, then rebuilt the ECO and signed it off too. The figures
below come from the ECO layout of commit 0e1b592's scripts, which later
commits did not change, and its record run (`runs/signoff.csv`, name
calicut_npd_eco1):

| Figure | Release 1.0 | Release 1.1 |
| --- | --- | --- |
| Setup, core_clk, SS | +119.2 ps | +111.7 ps |
| Hold, FF (SS) | +13.3 ps (+32.8) | +10.3 ps (+29.1) |
| Scan shift setup, SS | +779.4 ps | +755.4 ps |
| Placed standard cells, area | 29,948, 4,549.8 um² | 30,205, 4,586.7 um² |
| Cells added, moved, removed, resized by the ECO | | 257, 0, 0, 0 |
| Nets routed again by the ECO | | 381 |
| Power at the workload, static drop | 28.4 mW, 0.27% | 28.5 mW, 0.27% |
| DRC, LVS | 0 markers, clean | 0 markers, clean |
| Coverage, mutants | 98.7/97.4%, 100/95% | 98.8/97.6%, 100/95% |
| Throughput, latency, loop | 1.0, 39, 12 | 1.0, 39, 12 |

Closed: the register and its crossing, reviewed before the RTL (rows R3 of
`doc/design_review.rst`); the testbench's LOAD_STATUS monitor and run; the
ECO layout under its own configuration, with frozen ports, pins, pin order,
outline and placement, equivalence to the patched RTL and the new crossings
declared; the views; the own checks on the ECO layout (scan shift through
all 16 chains with the new flops, four-state reset, SLVT share, ACS path,
input hold).

Open: the items of release 1.0 below stay open for 1.1. The minimum APB reset
and the 8-cycle bound of LOAD_STATUS are derived for the specified clocks;
with a slower core_clk the rules of `doc/specification.rst` apply, and only
zero-delay simulation and the timing constraints stand behind the crossing
(no metastability is simulated). At core_clk 3.3 ns the testbench holds the
first reads after an APB reset to the window R + 1 to R + 5 that the
specification derives for the specified clocks; a late synchronizer could
stretch it to R + 7 there, which no simulation shows. The release 1.0
testbench, which stays as it was, waits on clock edges inside tasks, and
Verilator was seen to skip an edge when a task began to wait on one edge at
the instant of the other (at core_clk 3.3 ns, in the release 1.1 runs). Its
runs pass, and the release 1.1 testbench waits on events instead.

The current hand-off is release 1.1: the GDS of the ECO layout (`make
flow-eco1`, then `build/flow/results/eco1/final.gds`), the Liberty models in
`views/eco1/`, and the abstract `views/calicut_npd.lef`, which the ECO layout
rebuilds byte for byte. `views/calicut_npd_ss.lib` and `_ff.lib` stay the
views of release 1.0. The integrator takes the new GDS and Liberty only
(`doc/integration.rst`, Release 1.1).

![ECO region](runs/eco1_region.png)

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | the RTL, one module per file; `npd_pkg.sv` holds sizes, stage edges and the set map |
| `tb/` | the self-checking testbench with its own reference model |
| `model/` | the bit-exact Python model, the channel and coefficient generator, and their tests |
| `tests/cases/` | test cases written by the model |
| `constraints/` | the SDC of each mode |
| `flow/` | floorplan, grid, pins, scan, clock tree, routing, ECO and view scripts, with `config.mk` |
| `views/` | the committed abstract and Liberty models of release 1.0, and in `views/eco1/` the Liberty models of release 1.1 |
| `eco/` | ECO 1 (release 1.1): the RTL and testbench patch, the patch logic in terms of the 1.0 netlist, its map onto the layout, and the design file of the patched copy |
| `scripts/` | the project's own checks: floorplan, placed design, scan shift, reset, SLVT share, ACS path, input hold, views; port path and model reports |
| `signoff/` | the sign-off configuration and its locked limits |
| `doc/` | the specification, the interface, the design review and the integration notes |
| `runs/` | records of the runs that decided something, and the layout picture |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
model's tests, the testbench with coverage and mutants, the release 1.1
testbench on the patched RTL (`eco1-bench`), synthesis, placement,
the floorplan and placed-design checks, the equivalence proof of the placed
netlist against the RTL, and the early sign-off check, and ends with a line
`N passed, M failed`.

`make signoff` rebuilds the block from the RTL to GDS, with the post-route ECO
stage, writes the hand-off views (GDS, abstract, Liberty at SS and FF,
netlist, SPEF, SDC) into `build/views`, runs the whole sign-off, which
compares the views with those in `views/`, and then the own checks and the
port path report. It then does the same for ECO 1: the patched copy, its
synthesis, the layout ECO on the 1.0 database (`flow-eco1`), the release 1.1
views, sign-off of `signoff/calicut_npd_eco1.toml`, and the own checks and
port paths on the ECO layout. It takes about 45 minutes.

Required tools: the installed `signoff` command, which is the project's
sign-off (only SIGNOFF PASS counts), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Verilator, Python 3 with numpy and pytest, and the tools
listed in `tools/README.rst`. Make `build/` a link to a folder outside the
checkout if the checkout is short-lived.
