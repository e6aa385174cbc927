Release 3.0: a 1.40 GHz grade on a new base layout
===================================================

Release 3.0 is a new base layout with the function of release 2.1, closed at
core_clk 714 ps and signed off at 714 ps and at 943 ps on the same GDS
(``doc/specification.rst``, Speed grades). The figures below are of the
layout that ``make synth flow-final`` builds from commit 7967d91's sources
at the default six threads (no later commit changes an input of synthesis or
the flow), and of its whole sign-off runs with ``--record``
under both configurations::

    signoff run signoff/calicut_npd.toml --record
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=4579.4 wire_length_um=2.1073e+05 power_mw=20.724
             period_ns=0.714 setup_slack_ns=0.019107 hold_slack_ns=0.00905 ...
    SIGNOFF PASS calicut_npd: 29 passed; not applicable: frozen, antenna, levels, faults, record

    signoff run signoff/calicut_npd_standard.toml --record
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=4579.4 wire_length_um=2.1073e+05 power_mw=17.063
             period_ns=0.943 setup_slack_ns=0.14121 hold_slack_ns=0.00905 ...
    SIGNOFF PASS calicut_npd_standard: 29 passed; not applicable: frozen, antenna, levels, faults, record

The same layout then gave SIGNOFF PASS with ``--release`` under both
configurations at the release commit (Release runs, below). The figures
before the change are of release 2.1, as ``make release21`` rebuilt it in a
fresh clone (end of this record), timed at 714 ps with the 3.0 constraints.

What called for each change
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Report
     - Cause
     - Change
   * - Release 2.1 at 714 ps, sign-off parasitics: 7 hz endpoints at
       -43.2 ps, 278 ACS endpoints at -75.3 ps, 45 in the hidden layer at
       -82.1 ps, 139 in the output layer at -73.4 ps, 67 branch errors at
       -62.7 ps, 53 ideal values at -59.3 ps (table below)
     - paths sized for 943 ps; the hz budget of 470 ps leaves 244 ps inside
       the block at 714 ps, against 473 ps at 943 ps
     - the layout is built at 714 ps from placement on (``constraints/``,
       core_period 714 by default)
   * - Synthesis at 714 ps: 4,747 um² as scan flops, 55.2% of the fixed core
     - the outline of release 1.0 allows 53% at the start
     - synthesis maps at 943 ps (4,258.5 um², 52.6%); the floorplan script
       tests the starting utilization itself (``flow/floorplan.tcl``)
   * - First run at 714 ps, clock-tree stage: repair stopped at -31 ps with
       86 endpoints failing (reset into the SRAM gates -32.2 ps, output layer
       -31.0, hidden layer -24.0, ACS -9.1, branch -3.5)
     - the repair judged further steps not worth their area, and kept 120 ps
       of setup in hand as a target that 943 ps had room for
     - repair allowed more area per ps of slack (``tools/flow.mk``) and
       25 ps in hand at placement (``flow/config.mk``): +2.8 ps, TNS 0
       after the tree in that run
   * - First whole sign-off at 714 ps: ``electrical`` failed on port buffers
       of hz_head[0] and hz_head[2]
     - the repair after global routing folded their input buffers into an
       AO22
     - every signal net at a port is held against repair from the clock tree
       on (``flow/cts.tcl``)
   * - Same run: ``constrained`` failed in shift, scan_en pairs between the
       clocks without a bound
     - with scan_en free in shift, its paths that launch on one clock and
       end on the other had only a false path
     - one cycle of the capturing clock and no hold check
       (``constraints/calicut_npd.sdc``)
   * - Placement at 714 ps with half the period on scan_en: the scan_en tree
       to the SRAM clock gates was the worst path
     - scan_en is held at 0 in func, but the layout's constraints leave it
       free so that shift paths get hold repair
     - the layout's constraints give scan_en no input delay, and the shift
       sign-off mode times it under its 3 ns budget

The first run's DEFs were not kept, so its figures are those of the flow's
reports and the path-class report of that run.

No RTL register moved. The review rows R6-3 and R6-4 record two RTL changes
that were tried and failed the locked testbench (a loop register moved, and
a registered reset).

Path classes
------------

Worst setup slack at SS in ps, with the failing endpoints in brackets, from
``scripts/path_classes.tcl`` at 714 ps. Release 2.1 is its rebuilt layout:
the placement of release 2.0 with the placement estimate, and the final 2.1
layout with the flow's and sign-off's parasitics. Release 3.0 is the base
layout of this record.

.. list-table::
   :header-rows: 1

   * - Class
     - 2.1 placed
     - 2.1 routed
     - 2.1 sign-off
     - 3.0 placed
     - 3.0 tree
     - 3.0 routed
     - 3.0 sign-off
     - 3.0 sign-off at 943 ps
   * - hz inputs
     - -1.0 (7)
     - -47.8 (7)
     - -43.2 (7)
     - +66.0
     - +21.9
     - +25.7
     - +19.1
     - +248.1
   * - reset fan-out
     - -6.4 (18)
     - +18.6
     - +21.5
     - +34.8
     - -1.7 (1)
     - +27.1
     - +26.7
     - +141.2
   * - samples
     - -24.6 (5)
     - +22.9
     - +29.0
     - +98.7
     - +69.3
     - +84.6
     - +82.5
     - +311.5
   * - decisions
     - +52.6
     - +59.6
     - +58.6
     - +64.0
     - +57.9
     - +90.4
     - +92.9
     - +321.9
   * - ACS
     - -144.3 (282)
     - -81.5 (278)
     - -75.3 (278)
     - +35.1
     - +34.4
     - +35.9
     - +41.5
     - +270.5
   * - hidden-layer sums
     - -72.9 (70)
     - -87.1 (85)
     - -82.1 (45)
     - +16.5
     - +5.8
     - +26.6
     - +30.5
     - +230.5
   * - output-layer sums
     - -86.1 (173)
     - -84.8 (159)
     - -73.4 (139)
     - +12.1
     - +12.0
     - +24.3
     - +32.2
     - +240.7
   * - branch metrics
     - -74.1 (67)
     - -68.7 (75)
     - -62.7 (67)
     - +12.4
     - +17.6
     - +27.1
     - +32.4
     - +158.8
   * - coefficient store
     - -99.8 (64)
     - -66.7 (57)
     - -59.3 (53)
     - +41.2
     - +20.4
     - +31.3
     - +37.4
     - +266.4
   * - SRAM clock gates
     - +62.3
     - +22.1
     - +23.7
     - +118.5
     - -1.7 (1)
     - +27.1
     - +26.7
     - +141.2

Placement figures take the clocks as ideal, the others as built. The tree
column is the flow's clock-tree stage with the placement estimate, after its
repair. The routed column uses the flow's own extraction, the sign-off
columns sign-off's SS parasitics. The one miss after the tree (core_rst_n
into the enable of ``u_gate_sram2``, -1.7 ps) was repaired at global routing.
The APB class is left out: at 3.0 it has over 1.7 ns in hand, and at 2.1 the
script counts the snapshot path between two spare flops of the 2.1 ECO
(-357 ps), which the 2.1 ECO constraints bound and the 3.0 constraints do not
name.

The worst endpoint of each unit at 3.0 sign-off: u_hidden +30.5, u_output
+32.2, u_branch +32.4, u_acs +34.2, u_coef +19.1, u_window +48.2, others
+92.9 ps. The flow's own reports at the same stages: +1.31 ps after the tree's
repair, +16.26 ps at global routing, +23.02 ps in the final report. The
scripted ECO stage on the routed database found nothing to repair::

    Eco: func setup WNS SS (ps)                    +24.2      +24.2
    Eco: func hold WNS FF (ps)                     +11.5      +11.5
    Eco: shift setup WNS SS (ps)                  +698.5     +698.5
    Eco: nothing fails in either mode, so 5_4_eco.odb is 5_3_fillcell.odb unchanged

Global routing ended with no overflow, and detailed routing with no
violation.

SLVT
----

``make slvt-share`` on the routed netlist: 4,178 SLVT of 29,946 standard
cells, 13.95% against the 25% ceiling (3.39% in release 2.0). By unit, each
cell counted for the unit of the registers it feeds:

.. list-table::
   :header-rows: 1

   * - Unit
     - LVT
     - SLVT
     - Cells
     - SLVT share
   * - u_acs
     - 1,600
     - 411
     - 2,011
     - 20.44%
   * - u_branch
     - 2,147
     - 221
     - 2,368
     - 9.33%
   * - u_coef
     - 5,462
     - 1,185
     - 6,647
     - 17.83%
   * - u_hidden
     - 7,298
     - 674
     - 7,972
     - 8.45%
   * - u_output
     - 8,112
     - 1,641
     - 9,753
     - 16.83%
   * - u_window
     - 244
     - 36
     - 280
     - 12.86%
   * - ports (spares, output buffers, ties)
     - 905
     - 10
     - 915
     - 1.09%

No cell is RVT. Synthesis maps with LVT first, and repair swaps cells to
SLVT where a path needs them.

Power
-----

Power at TT on the workload (sign-off ``power``, final netlist, activity of
the workload run at each period). The SRAM share holds the four SRAMs'
Liberty power and the 4 x 1.2 mW of the limits at both grades.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (943 ps)
     - 3.0 at 714 ps
     - 3.0 at 943 ps
   * - Power, goal
     - 16.95 mW
     - 20.72 mW, at most 23.5
     - 17.06 mW, at most 19.0
   * - Energy a decision
     - 16.0 pJ
     - 14.8 pJ
     - 16.1 pJ
   * - SRAMs (macros)
     - 5.32 mW
     - 5.32 mW
     - 5.32 mW
   * - Clock network
     - 1.68 mW
     - 2.20 mW
     - 1.67 mW
   * - Sequential
     - 4.55 mW
     - 5.95 mW
     - 4.52 mW
   * - Combinational
     - 5.40 mW
     - 7.25 mW
     - 5.54 mW
   * - Leakage (included above)
     - 0.56 mW
     - 0.58 mW
     - 0.58 mW

The energy a decision is the power over the decision rate. At 714 ps it is
lower than at 943 ps because the fixed 4.8 mW of the SRAM allowance is
spread over more decisions. Without it, 3.0 takes 11.4 pJ a decision at
714 ps and 11.6 pJ at 943 ps, against 11.5 pJ in release 2.0. Leakage is
0.02 mW higher than in release 2.0, with four times as many SLVT cells.

Timing and layout
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (943 ps)
     - 3.0 at 714 ps
     - 3.0 at 943 ps
   * - func setup SS, FF
     - +136.0, not recorded
     - +19.1, +110.6
     - +141.2, +251.2
   * - func hold SS, FF
     - +34.3, +9.2
     - +34.3, +9.1
     - +34.3, +9.1
   * - shift setup SS, FF (scan_en timed)
     - +763.8, not recorded (scan_en held)
     - +709.2, +826.4
     - +709.2, +826.4
   * - shift hold SS, FF
     - +34.3, +13.8
     - +34.3, +9.1
     - +34.3, +9.1
   * - input hold with no driver, FF (SS)
     - +15.1 (+30.2)
     - +1.2 at hz_head[0] (+7.7)
     - the same
   * - ACS loop, SS
     - +171
     - +51
     - +280
   * - Port paths, setup SS: eq_*, hz_*, ldpc_*
     - +258, +185, +287
     - +82, +19, +93
     - +311, +248, +322
   * - Port paths, hold FF: eq_*, hz_*, ldpc_*
     - +38, +29, +71
     - +29, +20, +69
     - the same
   * - Placed standard cells, area, utilization
     - 29,388, 4,529.3 um², 54.2%
     - 29,946, 4,579.4 um², 54.5%
     - the same layout
   * - Synthesized cells
     - 26,588
     - 26,639
     - the same
   * - Hold cells: total; scan, SRAM, ports, other
     - 933; 244, 78, 83, 528 (release 2.0)
     - 1,024; 357, 61, 89, 517
     - the same layout
   * - Spare cells
     - 810, 2.01%, rows within 28.3 um
     - 810, 90.98 um², 1.99%, rows within 28.25 um
     - the same layout
   * - Chains (core_clk, apb_clk)
     - 287 to 289, 204
     - 287 or 288, 204
     - the same layout
   * - Wire, vias
     - 204,668 um
     - 210,733 um, 272,075 vias
     - the same layout
   * - Static IR drop, SRAMs at 1.2 mW
     - 0.35%
     - 0.39% (2.74 mV)
     - 0.30% (2.08 mV)
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean

Hold cells by type: 854 HB1xp67 and 120 HB1xp67 in SLVT, 33 HB2xp67, 1
HB3xp67, 14 HB4xp67 and 2 BUFx2. That is 91 more than in release 2.0: 113
more on scan links, 17 fewer at the SRAMs, 6 more at ports and 11 fewer
elsewhere. The chains were stitched afresh on the new placement, and the rise
on scan links was not traced further. The count stays under the limit of
1,165. Chains 0, 2,
5, 7, 10 and 12 have 287 flops and invert, the others of chains 0 to 14 have
288, and chain 15 has 204 and does not invert (4,518 flops).

The drop was analysed again with each SRAM at 1.585 mW, the limits' figure
scaled to 1.40 GHz (``signoff run signoff/calicut_npd_ir.toml --only ir``)::

    PASS  ir           2 of 2 items passed, 893 s
    SIGNOFF PARTIAL calicut_npd_ir (not signed off): 1 passed; not run: ...

It gave 0.39% (2.74 mV) again. The SRAMs' power rose from 1.33 to 1.72 mW
each in the analysis, but the lowest VDD point is the clock buffer
``clkbuf_leaf_0_core_clk`` at (101.4, 34.3) um in the logic band, at
0.6973 V in both runs, away from the SRAMs' grid.

Clock arrivals (``make clock-arrival``, sign-off parasitics; the same at both
grades):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - core_clk registers, mean (min to max)
     - 215.3 ps (211.2 to 220.6)
     - 121.3 ps
   * - apb_clk registers, mean
     - 168.3 ps
     - 96.4 ps
   * - SRAM clock leads over the core_clk mean, SRAMs 0 to 3
     - +14.9, +21.5, +22.9, +17.3 ps
     - +5.6, +12.0, +13.2, +8.7 ps
   * - core_clk port registers from the mean
     - within 4.6 ps
     - within 4.3 ps

Sign-off gives a register clock skew of 10.3 ps and a port-register skew of
5.4 ps.

.. image:: layout.png

The picture (``make picture``) labels the 15 spare clusters and the four SRAM
clock gates.

Checks
------

- Sign-off at both grades: SIGNOFF PASS with ``--record`` (above). Bench 16
  of 16 at each period, coverage 98.8% lines and 97.7% branches, mutants
  100% and 95% (the survivor ``u_coef.ideal_write`` of release 1.0 stays),
  gatesim 24 of 24, equivalence and the RTL proof, throughput 1.0, latency
  39, loop 12, at both grades.
- Own checks 9 of 9 at each grade (``make own-checks`` and ``make
  own-checks-standard``, each with its run's parasitics): scan shift flushed
  all 16 chains (27,648 bits), the four-state reset simulation left none of
  21 outputs unknown, SLVT 13.95%, ACS loop +51 and +280 ps, input hold as
  above, hold cells 1,024, spare cells as above, SRAM clocks at the enables'
  share (0.047% of 1.401e9 edges a second at 714 ps), clock arrivals as
  above.
- ``make equivalence EQ_DB=build/flow/results/asap7/calicut_npd/base/6_final.odb``
  (the final netlist against the RTL): equivalent, scan_en held at 0.
- ``make port-paths`` and ``make port-paths-standard``: the figures above.

The input-hold script's line for all data inputs had taken the worst path of
the first path group only. It gave +15.6 ps at FF while its hz_* line gave
+1.2 ps. The check judged each group's line, which were right, and the
all-inputs line now takes the minimum over the groups. In the 2.0 and 2.1
records that line equals the worst group's.

Not checked: power with cell delays (sign-off's activity has none); the SRAM
figures beyond their typical view; test patterns for the 3.0 chains.

Release runs
------------

At release commit 55d61f9 the same layout gave SIGNOFF PASS with
``--release`` under both configurations, nothing pending, the record and the
goals within bounds::

    signoff run signoff/calicut_npd.toml --release
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS calicut_npd: 30 passed; not applicable: frozen, antenna, levels, faults

    signoff run signoff/calicut_npd_standard.toml --release
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS calicut_npd_standard: 30 passed; not applicable: frozen, antenna, levels, faults

Fresh clone of the release commit
---------------------------------

``make signoff`` in a fresh clone of release commit 55d61f9, with an empty
build folder, took 45 minutes and exited 0:

.. code-block:: text

    SIGNOFF PASS calicut_npd: 30 passed; not applicable: frozen, antenna, levels, faults
    9 of 9 own checks passed
    Port paths: hz_*    setup SS  0.019 ns, ... hold FF  0.020 ns
    SIGNOFF PASS calicut_npd_standard: 30 passed; not applicable: frozen, antenna, levels, faults
    9 of 9 own checks passed
    Port paths: hz_*    setup SS  0.248 ns, ... hold FF  0.020 ns

It rebuilt the synthesized netlist, the final DEF, the abstract, both Liberty
models, the netlist and the SPEF of ``build/views`` byte for byte (compared
with this record's build), and the
GDS too but for its date stamps (1,020 bytes in the date fields of the
library and of 169 structures, the same size). Every sign-off figure and
own check equals the record runs'.

CI (``bash .ci/run`` with an empty HOME in a fresh clone of 55d61f9, with an
empty build folder) ended ``9 passed, 0 failed`` in 10.5 minutes. Its
sign-off items found no lock beside the clone and said so (``lock`` N/A),
as CI names no folder outside the checkout.

Release 2.1 rebuilt from its release commit
-------------------------------------------

``make release21`` copies the files of release commit f5ce740 into
``build/release21/calicut-npd`` (``git archive``), puts the testbench and
limits that f5ce740 holds into ``build/release21/shared/lock``, and runs that
copy's ``make signoff``: release 2.0 from the RTL to GDS with its sign-off and
own checks, then the 2.1 ECO with its sign-off and own checks. It passes only
if both sign-offs say SIGNOFF PASS. Because that lock comes from the commit
under test, the copy's ``lock`` item compares the commit with itself and
cannot fail. It ran once in a fresh clone of commit 7967d91 with an empty
build folder, in 54 minutes, beside other runs:

.. code-block:: text

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS calicut_npd: 30 passed; not applicable: frozen, antenna, levels, faults
    9 of 9 own checks passed
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS calicut_npd_eco2: 31 passed; not applicable: antenna, levels, faults
    9 of 9 own checks passed

Both passed ``rebuilt`` (the views of each release equal its committed ones)
and ``record`` (18 of 18 figures within 2% of f5ce740's ``runs/signoff.csv``):
setup +136.2 and +136.0 ps, power 16.948 and 16.952 mW, as recorded at
release 2.1. The release 2.1 columns of the path-class table come from this
build.

