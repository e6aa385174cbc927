Release 5.0: the compact derivative
===================================

Release 5.0 adds a third product, the compact derivative: the base's netlist,
SRAMs and pins by edge in an outline of 172.8 x 98.55 um, 12.3% smaller
(``doc/specification.rst``, Compact derivative). It is signed off at 714 ps
and at 943 ps on one layout. The figures below are of the layout that ``make
layout-compact`` builds from the sources of commit df2d575 (no later commit
changes an input of synthesis or the flow) at the default six threads, and of
its whole sign-off runs with ``--record`` under both configurations::

    signoff run signoff/calicut_npd_compact.toml --record
    figures: ... die_area_um2=17029 cell_area_um2=4569.6 wire_length_um=2.1577e+05
             power_mw=20.853 period_ns=0.714 setup_slack_ns=0.023068 hold_slack_ns=0.011506 ...
    SIGNOFF PASS calicut_npd_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

    signoff run signoff/calicut_npd_compact_standard.toml --record
    figures: ... die_area_um2=17029 cell_area_um2=4569.6 wire_length_um=2.1577e+05
             power_mw=17.164 period_ns=0.943 setup_slack_ns=0.13757 hold_slack_ns=0.011506 ...
    SIGNOFF PASS calicut_npd_compact_standard: 29 passed; not applicable: frozen, antenna, levels, faults, record

The compact's synthesized netlist equals the base's byte for byte (``make
compact-netlist``). The base and the wide derivative stay as released: built
again from the release 5.0 sources (commit df2d575, fresh clone, six threads),
their synthesized netlists and final DEFs equal those of release 4.0 byte for
byte. Release 3.0's figures below are from ``runs/release30.rst``.

The die saved is 2,394.6 um² an instance (19,424.0 to 17,029.4 um²) and
4,789 um² on a chip with two instances.

What called for each change
---------------------------

The first trial took the base's settings in the new outline, with the
spare clusters spread over the narrower band and the floorplan's repair held
to the flow's cell list (row R7-9). Each later layout changed what the
reports of the one before called for.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Report
     - Cause
     - Change
   * - First trial, tree: SRAM clocks 27 to 38 ps ahead of the registers'
       mean at SS (estimate), global route worst -5.5 ps at core_rst_n into
       the enable of ``u_gate_sram0``
     - the leaves stand closer to the SRAM pins in the narrower core, and
       the strongest driver, the only one tried, lost no time on the shorter
       wire; each ps of lead comes off the gate enables' setup
     - the SRAM clock driver is chosen among the tree's three buffer sizes
       as well as its nets (``SRAM_CLOCK_DRIVERS``)
   * - Second layout, routed: hz_load into ``load_set[4]`` +4.8 ps,
       core_rst_n into ``u_gate_sram0`` ENA +3.8 ps (flow extraction);
       sram3's clock led by 35.3 ps at SS against the 35 ps bound; input hold
       with no driver +0.3 ps at hz_head[1]
     - the hz port buffers and ``load_set`` lay 80 um south of their pins
       (the base's 60 um), so the top's BUFx2 charged 20 fF of wire; the
       driver choice aimed at 20 ps of lead, and routing added 4 to 7 ps to
       the tree's estimate at SS
     - the eight hz registers stay in a 10 x 5 um box under their pins
       (``PORT_REGIONS``, ``flow/port_regions.tcl``); the SRAM clocks aim at
       15 ps
   * - Third layout: routed setup +28.0 ps, but 1,183 hold cells against the
       bar of 1,024 (scan 385, SRAM 141, ports 123, other 534)
     - aimed at 15 ps the SRAM inputs need more of their 50 ps hold from
       the data (SRAM class 21 to 141); scan links between clock leaves in
       the U-turn order take one to three hold cells each
     - the SRAM clocks aim at 18 ps (``SRAM_CLOCK_LEAD``); the chains run
       from the latest leaf to the earliest at FF (``SCAN_LEAF_ORDER``):
       963 hold cells (scan 251, SRAM 50)
   * - Release 4.0 record: the ECO times shift with scan_en held at 0 (row
       R8-10)
     - func's case analysis stays when the ECO reads shift
     - the compact's ECO clears it first (``ECO_MODE_CLEAR``)

Two other ways to fewer hold cells were judged at global routing, from the
third layout's placement with 18 ps of lead: a hold margin of 15 ps (the
flow's) gave 1,025 hold and delay cells, and 10 ps gave 1,006. The margin
buys little, and the smaller one leaves less hold at sign-off, so it was not
taken. The scan order by leaf latency adds 6.4 mm of scan wire
(9.8 mm to 16.1 mm flop to flop) for 134 fewer scan hold cells.

Floorplan and global routing
----------------------------

The floorplan puts SRAMs 0 and 1 at the west end (x 1.08 and 27.80, mirrored,
pins east) and 2 and 3 at the east end (x 128.28 and 155.00, pins west), as
in the base. The band between the pairs is 77.8 um wide against 102.1 um. The
netlist starts at 60.1% of the core (base 52.6%), and the placer saw 51.1% of
the free area filled at global placement (base 40.1%), at the base's target
density of 0.60.

Each layout was judged at global routing before its detailed route. On the
final one the first routes overflowed 1,459 tracks on 1,366 gcell edges (base
1,215 on 1,198), the rerouting passes took that to 5 tracks on 5 edges (base
4 on 4), 20.5% of the tracks were used (base 16.9%), and the tightest area
lay in the band at (93.5, 44.5) um at 90% (base 76%). Detailed routing left
no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (release 3.0)
     - Compact
   * - Die, core
     - 197.1 x 98.55 um, 194.94 x 96.39 um
     - 172.8 x 98.55 um, 170.64 x 96.39 um
   * - Utilization at the floorplan, routed
     - 52.6%, 54.5%
     - 60.1%, 62.2%
   * - Tracks used at global routing, overflow left
     - 16.9%, 4 tracks
     - 20.5%, 5 tracks
   * - Wire, vias
     - 210,733 um, 272,075
     - 215,770 um, 272,746
   * - Router violations
     - 0
     - 0
   * - Placed standard cells, area
     - 29,946, 4,579.4 um²
     - 29,910, 4,569.6 um²

``make congestion PRODUCT=compact`` draws the demand of the router's guides
over the tracks of M2 to M7 (``runs/congestion_compact.png``, beside the
base's ``runs/congestion.png``). The compact's mean is 20.4% (base 17.6%),
with 30 gcells above 100% (base 16), all inside the band, the highest 114.7%
at (59.3, 45.0) um. The map counts guides, not wires, and knows no blockage.
The picture ``runs/layout_compact.png`` (``make picture PRODUCT=compact``)
shows the four SRAMs, the spare clusters and the SRAM clock gates.

Path classes
------------

Worst setup slack at SS in ps, with failing endpoints in brackets, from
``scripts/path_classes.tcl`` at 714 ps. The placed column takes the clocks as
ideal, the tree column is the flow's clock-tree stage after its repair with
the placement estimate, the routed column uses the flow's extraction and the
sign-off columns sign-off's SS parasitics.

.. list-table::
   :header-rows: 1

   * - Class
     - 3.0 placed
     - 3.0 tree
     - 3.0 routed
     - 3.0 sign-off
     - 5.0 placed
     - 5.0 tree
     - 5.0 routed
     - 5.0 sign-off
     - 5.0 at 943 ps
   * - hz inputs
     - +66.0
     - +21.9
     - +25.7
     - +19.1
     - +72.4
     - +25.2
     - +32.9
     - +35.0
     - +264.0
   * - reset fan-out
     - +34.8
     - -1.7 (1)
     - +27.1
     - +26.7
     - +15.7
     - +1.6
     - +22.6
     - +23.1
     - +137.6
   * - samples
     - +98.7
     - +69.3
     - +84.6
     - +82.5
     - +100.0
     - +49.2
     - +55.3
     - +59.6
     - +288.6
   * - decisions
     - +64.0
     - +57.9
     - +90.4
     - +92.9
     - +53.3
     - +54.3
     - +77.3
     - +73.5
     - +302.5
   * - ACS
     - +35.1
     - +34.4
     - +35.9
     - +41.5
     - +19.6
     - +30.7
     - +35.1
     - +43.3
     - +272.3
   * - hidden-layer sums
     - +16.5
     - +5.8
     - +26.6
     - +30.5
     - +4.8
     - +19.4
     - +21.9
     - +25.1
     - +235.1
   * - output-layer sums
     - +12.1
     - +12.0
     - +24.3
     - +32.2
     - +10.1
     - +18.0
     - +24.1
     - +29.4
     - +188.3
   * - branch metrics
     - +12.4
     - +17.6
     - +27.1
     - +32.4
     - +14.3
     - +20.2
     - +30.5
     - +35.2
     - +153.9
   * - coefficient store
     - +41.2
     - +20.4
     - +31.3
     - +37.4
     - +29.9
     - +27.2
     - +34.1
     - +38.8
     - +267.8
   * - SRAM clock gates
     - +118.5
     - -1.7 (1)
     - +27.1
     - +26.7
     - +49.3
     - +4.4
     - +26.6
     - +26.3
     - +140.8

The worst path at 714 ps is core_rst_n into the chip enable of ``u_sram0``
(+23.1 ps), against the base's hz_zone into the coefficient store
(+19.1 ps). The hz inputs gain 16 ps over the base with their registers
under the pins.

SLVT
----

``make slvt-share PRODUCT=compact``: 4,695 SLVT of 29,910 standard cells,
15.70% against the 25% of the requirements (base 13.95%). By unit, each cell
counted for the unit of the registers it feeds:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - SLVT share
   * - u_acs
     - 1,913
     - 22.22%
   * - u_branch
     - 2,376
     - 9.76%
   * - u_coef
     - 6,589
     - 19.11%
   * - u_hidden
     - 7,994
     - 9.48%
   * - u_output
     - 9,849
     - 19.80%
   * - u_window
     - 267
     - 17.60%
   * - ports
     - 922
     - 2.60%

Power
-----

Power at TT on the workload (sign-off ``power``), with the four SRAMs at the
limits' 1.2 mW each, as the base counts them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base at 714 ps
     - Compact at 714 ps
     - Base at 943 ps
     - Compact at 943 ps
   * - Power, goal
     - 20.72 mW, at most 23.5
     - 20.85 mW, at most 23.5
     - 17.06 mW, at most 19.0
     - 17.16 mW, at most 19.0
   * - SRAMs (macros)
     - 5.32 mW
     - 5.32 mW
     - 5.32 mW
     - 5.32 mW
   * - Clock network
     - 2.20 mW
     - 2.13 mW
     - 1.67 mW
     - 1.62 mW
   * - Sequential
     - 5.95 mW
     - 5.98 mW
     - 4.52 mW
     - 4.55 mW
   * - Combinational
     - 7.25 mW
     - 7.42 mW
     - 5.54 mW
     - 5.68 mW
   * - Leakage (included above)
     - 0.58 mW
     - 0.59 mW
     - 0.58 mW
     - 0.59 mW
   * - Energy a decision, workload
     - 14.8 pJ
     - 14.9 pJ
     - 16.1 pJ
     - 16.2 pJ

The energy a decision is the workload's energy over its decisions (18,309.8 ns
at 714 ps, 23,994.8 ns at 943 ps, one decision a cycle). The compact takes
0.13 mW more at 714 ps, from the more SLVT cells and the combinational
share, and its clock network 0.07 mW less on the shorter tree.

Static drop
-----------

Sign-off's ``ir``: 0.34% at 714 ps and 0.26% at 943 ps, against 0.39% and
0.30% in the base, with 16 M9 straps a net against 18. The drop was analysed
again with each SRAM at 1.585 mW (``signoff run
signoff/calicut_npd_compact_ir.toml --only ir``, row R8-6): 0.34%, the same,
because the lowest point lies in the logic.

Hold cells, spares, chains and clocks
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (release 3.0)
     - Compact
   * - Hold cells: total; scan, SRAM, ports, other (bar 1,024)
     - 1,024; 357, 61, 89, 517
     - 963; 251, 50, 132, 530
   * - Spare cells
     - 810, 1.99%, rows within 28.25 um
     - 810, 90.98 um², 1.99%, rows within 27.22 um
   * - Chains (core_clk, apb_clk)
     - 0, 2, 5, 7, 10, 12 of 287 inverting, others 288; 15 of 204
     - 0, 2, 5, 7, 10, 12 of 287 inverting, others 288; 15 of 204
       (4,518 flops, stitched afresh)
   * - SRAM clock lead on the registers' mean, SS; FF
     - 14.9 to 22.9 ps; 5.6 to 13.2 ps
     - 18.0 to 27.5 ps; 12.3 to 16.7 ps
   * - SRAM clock edges, share of core_clk edges on the workload
     - 0.047% each
     - 0.047% each
   * - core_clk mean arrival SS, FF; port register spread SS
     - 215.3, 121.3 ps; 5.4 ps
     - 214.9, 121.3 ps; 7.6 ps
   * - DRC, LVS
     - 0, clean
     - 0, clean

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base at 714 ps
     - Compact at 714 ps
     - Base at 943 ps
     - Compact at 943 ps
   * - func setup SS, FF
     - +19.1, +110.6
     - +23.1, +120.4
     - +141.2, +251.2
     - +137.6, +250.4
   * - func hold FF, SS
     - +9.1, +34.3
     - +11.5, +35.1
     - +9.1, +34.3
     - +11.5, +35.1
   * - shift setup SS
     - +709.2
     - +716.2
     - +709.2
     - +716.2
   * - ACS loop, SS
     - +51
     - +43
     - +280
     - +272
   * - Port paths, setup SS: eq_*, hz_*, ldpc_*
     - +82, +19, +93
     - +60, +35, +74
     - +311, +248, +322
     - +289, +264, +303
   * - Input hold with no driver, FF (SS)
     - +1.2 at hz_head[0] (+7.7)
     - +1.6 at hz_zone[2] (+19.3); core_rst_n +8.5
     - the same
     - the same

The compact's ECO found nothing to repair in either mode. Its table read
shift setup +718.2 ps with scan_en timed as an input (sign-off +716.2 ps).

Verification
------------

- The locked testbench passed on the compact in both whole sign-off runs (16
  of 16 at each grade, latency 39, loop 12, one decision a cycle), with
  coverage of 98.8% lines and 97.7% branches and 100% and 95% of mutants
  caught.
- Gate-level simulation (sign-off ``gatesim``): 24 of 24 at each grade.
- ``make scan-sim PRODUCT=compact``: 16 chains flushed, 27,648 bits.
  ``make reset-sim PRODUCT=compact``: 21 outputs known.
- The equivalence checker (``make equivalence`` with ``PRODUCT=compact`` and the final
  database): EQUIVALENT (exit 0), the final netlist with the spare cells
  against the RTL, with scan_en held at 0 and the four SRAMs compared at
  their pins.
- Own checks: 9 of 9 at each grade.
- ``make abstract-pins``: the compact's abstract keeps the base's west pins,
  the rows of the east pins, the places of the north and south pins, and the
  base's straps within its outline (16 of 18 a net); it failed on a deleted,
  a moved and an added strap, a missing obstruction and a north pin moved by
  one M5 track.
- ``make floorplan-check PRODUCT=compact`` passed with the compact's targets
  and failed with the base's (utilization, die and aspect).

Runs table rows are in ``runs/README.rst``.

Release runs
------------

``make signoff SIGNOFF_FLAGS=--release`` ran once in a fresh clone of commit
2c751fa (an empty build folder, the lock beside it), from 23:38 to 01:00 UTC
(82 minutes by the target's own line; CI ran beside it for the first 13
minutes). It built the three products from synthesis, two layouts side by
side and then the third, and signed off each product's two configurations
with the release bars, the three products' checks side by side at five cores
a sign-off. The three layouts with their views were done by 23:45, and the
checks took the rest. It ended with exit status 2, and its last lines named the one
failed step, the wide derivative's own checks at each grade (input hold with
no driver, -3.0 ps at core_rst_n into u_sram23's chip enable at FF, row
R7-10, open since release 4.0)::

  base: SIGNOFF PASS calicut_npd: 30 passed; not applicable: frozen, antenna, levels, faults
  base: 9 of 9 own checks passed
  base: SIGNOFF PASS calicut_npd_standard: 30 passed; not applicable: frozen, antenna, levels, faults
  base: 9 of 9 own checks passed
  wide: SIGNOFF PASS calicut_npd_wide: 30 passed; not applicable: frozen, antenna, levels, faults
  wide: 8 of 9 own checks passed
  wide: SIGNOFF PASS calicut_npd_wide_standard: 30 passed; not applicable: frozen, antenna, levels, faults
  wide: 8 of 9 own checks passed
  wide: failed steps of wide: own-checks own-checks-standard
  compact: SIGNOFF PASS calicut_npd_compact: 30 passed; not applicable: frozen, antenna, levels, faults
  compact: 9 of 9 own checks passed
  compact: SIGNOFF PASS calicut_npd_compact_standard: 30 passed; not applicable: frozen, antenna, levels, faults
  compact: 9 of 9 own checks passed
  make signoff: 82 minutes
  make signoff failed in: checks

Each of the six runs passed its ``record`` item 18 of 18 and its ``rebuilt``
item, and ``cmp`` found the abstract and both Liberty models that the clone
built equal to the committed ones for all three products. The compact's
figures came out as in the tables above (setup +23.1 ps at 714 ps and
+137.6 ps at 943 ps, hold +11.5 ps, 20.853 and 17.164 mW, 215,770 um of wire,
4,569.6 um² of cells, input hold with no driver +1.6 ps at hz_zone[2]), and
its synthesized netlist is the base's. The compact's earlier build was not
kept, so at first its final DEF was compared with nothing; its SHA-256 begins
b0e374b679296341 (base f09e053fbb9f28f1, wide 4c3c2138dedb4569). Two later
rebuilds matched all three: ``make signoff`` in a fresh clone of the release
commit 1090d15 with an empty build folder (44 minutes, every figure as
above), and the release 4.1 run of ``make signoff SIGNOFF_FLAGS=--release``
in a fresh clone of c1c9355, whose compact sources are unchanged
(``runs/release41.rst``). So the compact rebuilds byte for byte.

Release 4.0's two layouts were then built again from ``git archive dd9d603``
with ``make layout-base layout-wide`` in a folder of their own (01:01 to 01:05
UTC), and ``make release40-compare`` (its Makefile and
``scripts/gds_compare.py`` copied into the clone, as committed in 2277d25)
compared them with the clone's base and wide builds::

  release40-compare: 14 files equal byte for byte
  GDS compare: equal, 4429273 records, 170 dates left out
  GDS compare: equal, 4717229 records, 167 dates left out

So the base's and the wide derivative's synthesized netlists, final DEFs,
netlists, SPEF, abstracts and Liberty models, built from the release 5.0
sources, are release 4.0's byte for byte, and their GDS differ only in the
dates of the library and its structures.

``make release40`` ran once in a fresh clone of commit be8d5da (the recipe as
it stands) with an empty build folder: 101 minutes beside other runs, exit
status 0, four SIGNOFF PASS lines (30 passed each) for ``calicut_npd``,
``calicut_npd_standard``, ``calicut_npd_wide`` and
``calicut_npd_wide_standard``, own checks 9 of 9 on the base and 8 of 9 on
the wide derivative at each grade (input-hold, as release 4.0 lists). Its
lock copy is the testbench and limits held by dd9d603 itself, with the wide
derivative's limits, so its ``lock`` item compares that commit with itself.

CI (``bash .ci/run`` with an empty HOME and ``CI=true``) in a fresh clone of
commit 2c751fa, from 23:39 to 23:52 UTC beside the layouts of ``make
signoff``: 13 passed, 0 failed, in 13 minutes 26 seconds.
