Release 4.0: the wide derivative
================================

Release 4.0 adds a second product, the wide derivative, which holds the
coefficients in two of the kit's 256x256 SRAMs in place of four 256x128 and
keeps the function, registers, ports, pins and abstract of the base
(``doc/specification.rst``, Wide derivative). It is signed off at 714 ps and
at 943 ps on one layout. The figures below are of the layout that ``make
layout-wide`` builds from the sources of commit b31ac37 (no later commit changes an input of synthesis or the flow) at the default
six threads, and of its whole sign-off runs with ``--record`` under both
configurations::

    signoff run signoff/calicut_npd_wide.toml --record
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=4592.7 wire_length_um=2.1338e+05 power_mw=22.18
             period_ns=0.714 setup_slack_ns=0.023472 hold_slack_ns=0.013684 ...
    SIGNOFF PASS calicut_npd_wide: 29 passed; not applicable: frozen, antenna, levels, faults, record

    signoff run signoff/calicut_npd_wide_standard.toml --record
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=4592.7 wire_length_um=2.1338e+05 power_mw=16.947
             period_ns=0.943 setup_slack_ns=0.13797 hold_slack_ns=0.013684 ...
    SIGNOFF PASS calicut_npd_wide_standard: 29 passed; not applicable: frozen, antenna, levels, faults, record

The base is release 3.0 as released. Its netlist, synthesized from the
release 4.0 sources without the define, equals release 3.0's byte for byte
(``cmp`` with the netlist of ``make release30``), and its layout, built again
from the release 4.0 sources and settings, gave the same ``6_final.def`` and
``6_final.v`` as release 3.0 byte for byte. Release 3.0's figures below are
from ``runs/release30.rst``.

What called for each change
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Report
     - Cause
     - Change
   * - Review R7-2: at core_clk 6 ns an APB reset of the documented 4
       cycles lets an old write acknowledge the next command
     - a write reaches CAPTURE 5 core_clk cycles after accept, 2 more than
       a base command
     - ``request_lost``: a request seen low after accept withholds the
       acknowledge (``rtl/npd_coef.sv``); unit testbench run at 6 ns
   * - First layout: 1,212 hold cells against the limit of 1,165, 470 of
       them in front of the macros' wd_in pins
     - the merge's hold register and command flops stand beside the pins;
       the timer checks hold at every edge, but they change only at edges
       without a write
     - the constraints take the hold check off the write data, with an
       assertion in ``npd_coef`` that fails if such a register changes at a
       write edge
   * - Release 3.0 record: hold cells on scan links rose from 244 to 357
       (traced on the 2.1 and 3.0 layouts, row R7-9)
     - the floorplan's setup repair reads no cell list and sized 4,410 cells
       down to weak xp cells at 714 ps, which speed up clock-to-Q
     - ``FLOORPLAN_DONT_USE`` in ``flow/config_wide.mk``: scan hold cells
       344 (first layout) to 292 (second)
   * - First whole sign-off: ``power`` and ``ir`` ended in errors,
       ``power.macro_mw: fakeram_256x128 must be a macro of the layout``
     - the locked limits count the base's SRAM, which the derivative lacks
     - the derivative's configurations include
       ``signoff/calicut_npd_wide.limits.toml``, the locked limits without
       that entry, written and checked by ``scripts/wide_limits.py``
   * - Same run: ``exceptions`` found the four scan_en exceptions between the
       clocks matching no path
     - with the write-data hold exception given as ``-to`` pins (also
       ``-through`` pins, ``-from`` cells or ``-from`` pins) the check lost
       those paths, which the timer still reports under the exceptions
     - the exception runs from core_clk through the pins to core_clk, and
       all 22 exceptions match paths (runs of ``--only exceptions``, below)
   * - Own checks on the second layout: 2 of 357 rows 30.37 um from every
       spare cluster
     - the strip's top row midway between two strip clusters
     - the band's top row of clusters 3 um higher (``flow/spare_cells.tcl``)

The hold exception was tried in seven forms, in the first whole sign-off
and in runs of ``signoff run signoff/calicut_npd_wide.toml --only
exceptions`` on the second layout: without it, 21 exceptions
and 10,234 excepted endpoints, all matching; with ``-to`` pins, ``-through``
pins, ``-from`` cells, ``-from`` pins or ``-from core_clk -to`` pins, 22
exceptions and 2,188 endpoints, the scan_en ones matching none; with a hold
multicycle instead, the same; from core_clk through the pins to core_clk, 22
and 11,258, all matching. The form does not change the layout: the
second layout and the one built with the final form are the same DEF byte for
byte.

A second way to the hold-cell limit was tried without any exception: the SRAM
clock gates' driver chosen for 32 ps of lead in place of 20. That layout had
903 hold cells (SRAM 283) and +21.5 ps of setup, but its SRAM clocks led the
registers by 43.9 ps at SS, outside the 0 to 35 ps that ``make
clock-arrival`` allows, and every ps of lead comes off the setup of the gate
enables. It was not taken.

Input hold with no driver, the own check for an abutting neighbour, is
-3.0 ps at FF on the final layout, at core_rst_n into the chip enable of
``u_sram23``. A post-route ECO pass in the layout's own constraints raised it
from -1.8 ps to +5.5 ps on the flow's extraction with 12 cells, but the
mode's worst setup fell from +22.4 ps to +8.2 ps, and the ECO's rule that no
slack may get worse refused the result. It was not taken (row R7-10).

Floorplan and global routing
----------------------------

The floorplan puts ``u_sram01`` at the west end (mirrored, pins facing
east) and ``u_sram23`` at the east end (pins facing west), each with a 3 um
pin channel. The logic band is 122.5 um wide against 102.1 um in the base.
The netlist starts at 52.6% of the fixed core (53% allowed; base 52.6%).

The first placement was judged at global routing before any detailed
routing: the first routes overflowed 1,139 tracks on 850 gcell edges, the
rerouting passes took that to none, 17.2% of the tracks were used (base
16.9%), and the tightest area lay in the band at (123.1, 42.2) um, not at a
macro. The 523 pins of each macro and the 256 merge paths in front of it did
not show in the congestion. The final layout's global routing ended with one
track of overflow on one M2 gcell edge, tightest area (114.0, 39.9) um at
91%, and detailed routing left no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (release 3.0)
     - Derivative
   * - Tracks used at global routing, overflow
     - 16.9%, 0
     - 17.2%, 1 track on one M2 edge
   * - Wire, vias
     - 210,733 um, 272,075
     - 213,383 um, 285,950
   * - Router violations
     - 0
     - 0
   * - Placed standard cells, area, utilization
     - 29,946, 4,579.4 um², 54.5%
     - 29,716, 4,592.7 um², 54.4%
   * - Synthesized cells (sign-off figure)
     - 26,639
     - 26,910

``make congestion`` draws the demand of the router's guides over the tracks
of M2 to M7 in each gcell (``runs/congestion.png`` for the base,
``runs/congestion_wide.png`` for the derivative, blue low, red full, white
above the tracks). The derivative's mean is 18.0% (base 17.6%), with 37
gcells above 100% (base 16), all inside the band, the highest 114.7% at
(116.3, 92.9) um. The strips in front of the macros, where the 523 pins and
the merge paths lie, stay low. The map counts guides, not wires, and knows
no blockage, so it is an estimate beside the router's own figures above.

The picture ``runs/layout_wide.png`` (``make picture PRODUCT=wide``) shows
the two macros, the spare clusters and the SRAM clock gates, beside the
base's ``runs/layout.png``.

Path classes
------------

Worst setup slack at SS in ps, with failing endpoints in brackets, from
``scripts/path_classes.tcl`` at 714 ps. The derivative's placed and tree
columns use the placement estimate, the routed column the flow's
extraction, the sign-off columns sign-off's SS parasitics.

.. list-table::
   :header-rows: 1

   * - Class
     - 3.0 sign-off
     - 4.0 placed
     - 4.0 tree
     - 4.0 routed
     - 4.0 sign-off
     - 4.0 sign-off at 943 ps
   * - hz inputs
     - +19.1
     - +76.6
     - +25.8
     - +22.9
     - +25.1
     - +254.1
   * - reset fan-out
     - +26.7
     - +19.7
     - -20.1 (4)
     - +22.4
     - +23.5
     - +138.0
   * - samples
     - +82.5
     - +92.4
     - +72.0
     - +62.3
     - +67.2
     - +296.2
   * - decisions
     - +92.9
     - +60.8
     - +60.2
     - +93.0
     - +93.0
     - +322.0
   * - ACS
     - +41.5
     - +33.5
     - +30.7
     - +38.4
     - +43.7
     - +272.7
   * - hidden-layer sums
     - +30.5
     - +14.8
     - -5.7 (2)
     - +24.8
     - +30.6
     - +207.9
   * - output-layer sums
     - +32.2
     - +1.9
     - -6.5 (2)
     - +24.4
     - +28.4
     - +231.7
   * - branch metrics
     - +32.4
     - +8.1
     - +8.8
     - +32.6
     - +36.7
     - +154.6
   * - coefficient store
     - +37.4
     - +40.7
     - +27.6
     - +42.7
     - +48.1
     - +277.1
   * - SRAM clock gates
     - +26.7
     - +115.4
     - -20.1 (2)
     - +22.4
     - +23.5
     - +138.0

The misses after the tree's repair were repaired at global routing. The
worst path at 714 ps is core_rst_n into the enable of ``u_gate_sram01``
(+23.5 ps), where the base's was hz_zone into the coefficient store
(+19.1 ps).

SLVT
----

``make slvt-share PRODUCT=wide``: 5,593 SLVT of 29,716 standard cells,
18.82% against the 25% of the requirements (base 13.95%). By unit, each cell
counted for the unit of the registers it feeds:

.. list-table::
   :header-rows: 1

   * - Unit
     - SLVT share, base
     - SLVT, derivative
     - Cells, derivative
     - SLVT share, derivative
   * - u_acs
     - 20.44%
     - 470
     - 1,875
     - 25.07%
   * - u_branch
     - 9.33%
     - 425
     - 2,399
     - 17.72%
   * - u_coef
     - 17.83%
     - 1,396
     - 6,424
     - 21.73%
   * - u_hidden
     - 8.45%
     - 908
     - 8,024
     - 11.32%
   * - u_output
     - 16.83%
     - 2,358
     - 9,799
     - 24.06%
   * - u_window
     - 12.86%
     - 24
     - 279
     - 8.60%
   * - ports
     - 1.09%
     - 12
     - 916
     - 1.31%

The limit is on the whole block. u_acs alone reaches 25.07%.

Power
-----

Power at TT on the workload (sign-off ``power``). The derivative's SRAM
share holds the two macros' Liberty power and 2 x 3.17 mW at 714 ps or
2 x 2.4 mW at 943 ps; the base's holds four macros and 4 x 1.2 mW at both
grades. The last rows take the allowance out, and put the base's 4.8 mW in
its place, so that the two products compare like for like.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base at 714 ps
     - Derivative at 714 ps
     - Base at 943 ps
     - Derivative at 943 ps
   * - Power, goal
     - 20.72 mW, at most 23.5
     - 22.18 mW, at most 23.5
     - 17.06 mW, at most 19.0
     - 16.95 mW, at most 17.5
   * - SRAMs (macros)
     - 5.32 mW
     - 6.61 mW
     - 5.32 mW
     - 5.07 mW
   * - Clock network
     - 2.20 mW
     - 2.19 mW
     - 1.67 mW
     - 1.67 mW
   * - Sequential
     - 5.95 mW
     - 5.93 mW
     - 4.52 mW
     - 4.51 mW
   * - Combinational
     - 7.25 mW
     - 7.45 mW
     - 5.54 mW
     - 5.71 mW
   * - Leakage (included above)
     - 0.58 mW
     - 0.34 mW
     - 0.58 mW
     - 0.34 mW
   * - Power with 4 x 1.2 mW of SRAM allowance
     - 20.72 mW
     - 20.64 mW
     - 17.06 mW
     - 16.95 mW
   * - Power without the allowance
     - 15.92 mW
     - 15.84 mW
     - 12.26 mW
     - 12.15 mW
   * - Energy a decision, without the allowance
     - 11.4 pJ
     - 11.3 pJ
     - 11.6 pJ
     - 11.5 pJ

Leakage falls by 0.24 mW, of which 0.26 mW is the two SRAMs fewer in the
kit's models (128.9 uW each, the same for both sizes); the more SLVT cells
take back a little. Without the allowance the derivative takes 0.08 mW less
at 714 ps.

Static drop
-----------

Sign-off's ``ir`` with the configurations' SRAM figures: 0.29% at 714 ps
(2.06 mV, lowest point at the clock buffer ``clkbuf_3_8__f_core_clk`` at
(119.8, 84.5) um) and 0.22% at 943 ps, against 0.39% and 0.30% in the base.
The drop was analysed again with each macro at 3.77 mW, the kit's 1.345 pJ a
clock transition at a read in every 714 ps cycle (``signoff run
signoff/calicut_npd_wide_ir.toml --only ir``, row R7-4). That gave 0.29%
(2.06 mV) at the same clock buffer, the same as with 3.17 mW, because the
lowest point lies in the logic, away from the macros' grid (0.28% on the
second layout).

Hold cells, spares, chains and clocks
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (release 3.0)
     - Derivative
   * - Hold cells: total; scan, SRAM, ports, other (limit 1,165)
     - 1,024; 357, 61, 89, 517
     - 649; 232, 21, 140, 256
   * - Spare cells
     - 810, 1.99%, rows within 28.25 um
     - 810, 90.98 um², 1.98%, rows within 27.80 um
   * - Chains (core_clk, apb_clk)
     - 0, 2, 5, 7, 10, 12 of 287 inverting, others 288; 15 of 204
     - 0, 2, 4, 6, 8, 10, 12 of 287 inverting, 1, 3, 5, 7, 9, 11, 13, 14 of
       288; 15 of 204 (4,517 flops)
   * - SRAM clock lead on the registers' mean, SS and FF
     - 14.9 to 22.9 ps
     - SS +25.8 and +27.6 ps, FF +13.7 and +15.4 ps
   * - SRAM clock edges, share of core_clk edges on the workload
     - 0.047% each of four
     - 0.117% each of two (ce 0.117%)
   * - Port register spread, SS
     - 5.4 ps
     - 5.8 ps
   * - DRC, LVS
     - 0, clean
     - 0, clean

The derivative has 1 fewer flop than the base (2 fewer SRAM enables, 1
``request_lost``).

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base at 714 ps
     - Derivative at 714 ps
     - Base at 943 ps
     - Derivative at 943 ps
   * - func setup SS, FF
     - +19.1, +110.6
     - +23.5, +111.7
     - +141.2, +251.2
     - +138.0, +259.5
   * - func hold FF, SS
     - +9.1, +34.3
     - +13.7, +36.7
     - +9.1, +34.3
     - +13.7, +36.7
   * - shift setup SS
     - +709.2
     - +793.8
     - +709.2
     - +793.8
   * - ACS loop, SS
     - +51
     - +48
     - +280
     - +277
   * - Port paths, setup SS: eq_*, hz_*, ldpc_*
     - +82, +19, +93
     - +67, +25, +93
     - +311, +248, +322
     - +296, +254, +322
   * - Input hold with no driver, FF (SS)
     - +1.2 at hz_head[0] (+7.7)
     - -3.0 at core_rst_n into the chip enable of u_sram23 (+11.6); hz_* +0.3
     - the same
     - the same

Verification
------------

- The locked testbench passed on the derivative's RTL in both whole sign-off
  runs (16 of 16 at 714 ps and at 943 ps, latency 39, loop 12, one decision a
  cycle), with coverage of 98.8% lines and 97.8% branches and 30 of 30 and
  19 of 20 mutants caught.
- ``make write-bench`` (the derivative's unit testbench, ten runs from 714 ps
  to 6 ns) passed, and failed on a swapped merge, a skipped merge capture, a
  command taken during a pending load, a zeroed other half and an RTL
  without ``request_lost``. The write-data assertion fired when the hold
  register was also clocked at WRITE.
- Gate-level simulation (sign-off ``gatesim``): 24 of 24 at each grade.
- ``make scan-sim PRODUCT=wide``: 16 chains flushed, 27,648 bits.
  ``make reset-sim PRODUCT=wide``: 21 outputs known.
- The equivalence checker (``make equivalence`` with ``PRODUCT=wide`` and the final
  database): EQUIVALENT (exit 0), the final netlist against the derivative's RTL with scan_en held at 0 and the two macros compared at their pins.
- Own checks: 8 of 9 at each grade, input-hold failing at both (-3.0 ps, above).
- A weakness found by reading the ECO script: its shift mode keeps the case
  analysis that func sets on scan_en, so the ECO times shift with scan_en at
  0. On this layout the ECO's shift setup (+791.3 ps) is within 3 ps of
  sign-off's (+793.8 ps), and sign-off times shift on its own. The script is
  left as it is, so that the base's layout does not move.

Runs table rows are in ``runs/README.rst``. The record of the release runs,
the rebuilds of the earlier releases and CI follows.

Release runs
------------

``make signoff SIGNOFF_FLAGS=--release`` ran once in a fresh clone of commit
16433e0 (an empty build folder, the lock beside it), from 16:52 to 18:12 UTC (79 minutes, beside the rebuilds of the earlier releases and CI). It built
both layouts side by side, each from synthesis, and the synthesized
netlists, the final DEFs and the hand-off views came out byte for byte equal
to those of this record (the GDS files differ only in their date stamps).
It then signed off the configurations with the release bars, one at a time.
The recipe of that commit stopped at the first failed step, which was the
derivative's own checks at 714 ps (input hold with no driver, 8 of 9), so the
remaining steps (port paths at 714 ps, the 943 ps sign-off, its own checks and
port paths) were run by hand in the same clone right after, with the same
commands. From commit ce4ce3f ``make signoff`` runs every step of both
products and fails at the end if any failed.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Own checks
   * - ``calicut_npd`` (base, 714 ps)
     - SIGNOFF PASS, 30 passed, record 18 of 18
     - 9 of 9
   * - ``calicut_npd_standard`` (base, 943 ps)
     - SIGNOFF PASS, 30 passed, record 18 of 18
     - 9 of 9
   * - ``calicut_npd_wide`` (derivative, 714 ps)
     - SIGNOFF PASS, 30 passed, record 18 of 18
     - 8 of 9 (input-hold)
   * - ``calicut_npd_wide_standard`` (derivative, 943 ps)
     - SIGNOFF PASS, 30 passed, record 18 of 18
     - 8 of 9 (input-hold)

The earlier releases were rebuilt by their commands in a fresh clone of
commit 06b6325, each from its release commit with an empty build folder, one
after another beside the runs of this record (two whole sign-offs at a time
at most, at up to 11 GB of memory in use):

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make release30`` (55d61f9)
     - 55 minutes
     - SIGNOFF PASS for ``calicut_npd`` and ``calicut_npd_standard`` (30
       passed each), 9 of 9 own checks each; netlist, DEF and views byte for
       byte those of release 3.0
   * - ``make release21`` (f5ce740)
     - 54 minutes
     - SIGNOFF PASS for 2.0 (30 passed) and 2.1 (31 passed), 9 of 9 own
       checks each
   * - ``make release11`` (dad10b9)
     - 56 minutes
     - SIGNOFF PASS for 1.0 (30 passed) and 1.1 (31 passed), 5 of 5 own
       checks each

Each copy's lock is the testbench and limits of its own release commit, so
its ``lock`` item compares that commit with itself.

CI (``bash .ci/run`` with an empty HOME) in a fresh clone of commit 3279fcc:
12 passed, 0 failed, in 16 minutes 15 seconds, beside the sign-off runs
above.
