Release 2.0: SRAM clock gates, hold at its cause, spare cells
=============================================================

Release 2.0 is a new base layout with the function of release 1.1 and the
abstract of release 1.0 (``doc/specification.rst``, Power, hold and spare
cells). The figures below are of the layout that ``make signoff`` builds
from commit 0467eb0's sources at the default six threads, and of its whole
sign-off run with ``--record``::

    SIGNOFF PASS calicut_npd: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... cell_area_um2=4529.3 wire_length_um=2.0449e+05 power_mw=16.948
             period_ns=0.943 setup_slack_ns=0.13624 hold_slack_ns=0.009169 ...

The same layout, at release commit 49ac337, then gave SIGNOFF PASS with
``--release`` (nothing pending, the record and the goals within bounds)::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS calicut_npd: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.1's figures come from its release run (``runs/release11.rst``),
which the rebuild of release 1.1 below repeated. Release 1.0's hold cell
classes come from ``make hold-cells`` on its routed netlist.

What called for each change
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Report
     - Cause
     - Change
   * - Power of release 1.1 at the workload: 28.5 mW, of it
       ``macro_power_mw`` 16.7; each SRAM 2.85 mW of clock-pin internal power,
       0.13 mW leakage and the 1.2 mW that the limits add
     - each SRAM clock pin took every core_clk edge, while the SRAMs are
       enabled in 0.047% of the workload's cycles (``make sram-clock`` on
       release 1.1)
     - a clock gate per SRAM whose enable is the chip enable
       (``rtl/npd_coef.sv``); in the layout the gate stands at the SRAM
       pin behind a driver from the register tree (``flow/cts.tcl``)
   * - ``make hold-cells`` on release 1.0: 2,330 hold cells, scan 1,528,
       SRAM 140, ports 28, other 634; all BUFx2 or BUFx4
     - chains stitched by location before the tree, so neighbours sat on
       different leaves, and the flow's cell list barred the kit's hold cells
     - chains stitched again by clock leaf after the tree
       (``flow/scan_order.tcl``); HB1xp67 to HB4xp67 freed for repair
       (``flow/config.mk``)
   * - ECO 1 needed 257 new cells in free sites and on every layer
     - the base has no spare cells
     - 15 spare clusters on a grid, fixed before placement
       (``flow/spare_cells.tcl``)

Three runs decided the layout of the SRAM clocks and the pins:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Seen
     - Cause
     - Fix
   * - setup +39.8 ps at SS after the tree's repair, on the enable of
       ``u_gate_sram0``
     - the gate stood beside the tree buffer at the core's centre, and its
       enable wire crossed the core
     - the gate stands at the SRAM pin and a BUFx12f at the tap drives the
       wire to it
   * - setup +76.8 ps after repair, on the enable of ``u_gate_sram3`` from
       core_rst_n
     - a 50 ps lead put the SRAM clocks 38 to 51 ps ahead at SS, and the
       gate's enable lost that much
     - lead of 20 ps: setup +110.5 ps after the tree's repair in that run;
       in the final layout the SRAM clocks are 18 to 25 ps ahead at SS and
       9 to 14 ps at FF at global routing
   * - the abstract differed from ``views/calicut_npd.lef`` in 74 pin shapes
     - the pin placer follows the new placement
     - pins fixed at the abstract's shapes before the pin placer
       (``flow/pins.tcl``); the abstract is now equal byte for byte

The early layouts (the first two rows) were judged after the tree and after
global routing; none of them was routed in detail or signed off.

Before and after
----------------

Power at TT on the workload (sign-off ``power``, final netlist, activity of
the workload run on it). The SRAM share is ``macro_power_mw``, which holds
the four SRAMs' Liberty power and the 4 x 1.2 mW that the limits add.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - Power
     - 28.50 mW
     - 16.95 mW (goal at most 19.0)
   * - SRAMs (macros)
     - 16.73 mW
     - 5.32 mW
   * - Clock network
     - 1.67 mW
     - 1.68 mW
   * - Sequential
     - 4.56 mW
     - 4.55 mW
   * - Combinational
     - 5.55 mW
     - 5.40 mW
   * - Leakage (included above)
     - 0.56 mW
     - 0.56 mW

The SRAM clock pins see 0.047% of the core_clk edges, the same share as
their enables (``make sram-clock``). The four SRAMs now take 0.13 mW each
in Liberty power, nearly all leakage, and the limits' 1.2 mW each. The four
gates take under 1 uW each and the four wire drivers 14 to 17 uW each.

Timing (sign-off ``slack``, ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 2.0
   * - func setup SS, FF
     - +119.2, +238.8
     - +111.7, +238.0
     - +136.2, +253.5
   * - func hold SS, FF
     - +32.8, +13.3
     - +29.1, +10.3
     - +34.3, +9.2
   * - shift setup SS, FF
     - +779.4, not recorded
     - +755.4, +847.6
     - +763.8, +850.4
   * - shift hold SS, FF
     - not recorded
     - +29.1, +10.3
     - +34.3, +13.8
   * - input hold with no driver, FF (SS)
     - +10.6 (+22.3)
     - +8.5 (+21.6)
     - +15.0 (+30.1)
   * - ACS loop, SS
     - +171
     - +171
     - +171
   * - SRAM clock gates, func: ENA setup SS, hold FF
     - no gates
     - no gates
     - +138.4 (from core_rst_n), +94.9 (from sram_select)

The SRAM gates' checks come from sign-off's timing tables
(``timing/func/SS/sta.tsv`` and ``FF``). In shift their enables and test
enables are constants under case analysis, so no gating check applies there.

Layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 2.0
   * - Placed standard cells (with spares and ties)
     - 29,948
     - 30,205
     - 29,388 (810 spares)
   * - Cell area, utilization
     - 4,549.8 um², 54.3%
     - 4,586.7 um², 54.5%
     - 4,529.3 um², 54.2%
   * - Hold cells, total
     - 2,330
     - 2,330, and the ECO's 55 SI buffers
     - 933
   * - Hold cells: scan, SRAM, ports, other
     - 1,528, 140, 28, 634
     - as release 1.0
     - 244, 78, 83, 528
   * - Hold cell types
     - 1,926 BUFx2, 401 BUFx4, 3 BUFx3 (SLVT)
     - as release 1.0, and 55 BUFx2
     - 852 HB1xp67, 41 HB1xp67 (SLVT), 24 HB2xp67, 4 HB3xp67, 12 HB4xp67
   * - Spare cells
     - none
     - none
     - 15 clusters, 810 cells, 91.0 um² (2.01%), every row within 28.3 um
   * - Chains (core_clk, apb_clk)
     - 285 or 286, 183
     - up to 320, 203
     - 287 or 288, 203
   * - Flop-to-flop scan wire
     - not measured
     - not measured
     - 10,514 um by location, 9,073 um by leaf
   * - Wire
     - 202,252 um
     - 204,631 um
     - 204,488 um
   * - Static IR drop
     - 0.27%
     - 0.27%
     - 0.35% (2.4 mV)
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - SLVT share
     - 0.91%
     - not recorded
     - 3.39% (996 of 29,388)

On release 1.1 the script counts release 1.0's 2,330 cells, because the
ECO's 55 SI buffers carry names of their own. The hold-cell count includes the input buffers that
repair resized into hold cells, so it is an upper bound on the cells added.
The scan wire is the sum of the Manhattan distances between neighbouring
flops of all chains, as the reorder reports it before and after.

SRAM clocks against the registers' mean arrival at global routing (the flow's
estimate): SS -18.9, -20.6, -24.7 and -17.9 ps, FF -9.9, -10.4, -13.7 and
-9.0 ps, for SRAMs 0 to 3. Sign-off's port-register skew is 7.3 ps
(``port_skew_ns``), the register clock skew 13.7 ps.

.. image:: layout.png

The picture (``make picture``) labels the 15 spare clusters and the four SRAM
clock gates, which stand at the SRAM pins in the strip across the top.

Checks
------

- Sign-off: SIGNOFF PASS with ``--record`` (above). Coverage 98.8% lines and
  97.6% branches, mutants 100% and 95% (the survivor ``u_coef.ideal_write``
  of release 1.0 stays), gatesim 24 of 24, equivalence and the RTL proof
  pass with the spares in, throughput 1.0, latency 39, loop 12.
- Own checks, 8 of 8 (``make own-checks`` with the record run's
  parasitics): scan shift flushed all 16 chains (27,648 bits), the
  four-state reset simulation left no unknown control output, SLVT 3.39%,
  ACS loop +171 ps, input hold +15.0 ps at FF, hold cells 933 (limit 1,165),
  spare cells as above, SRAM clocks at the enables' share.
- Port paths (``make port-paths``): eq_* setup +258 ps and hold +38 ps,
  hz_* +185 and +29 ps, ldpc_* +287 and +71 ps.
- ``make equivalence`` (the placed netlist against the RTL): equivalent,
  with the spares in.

Not checked: scan_en's own transitions (it is held in both modes, as in
release 1.0); the SRAM clock offsets at sign-off (only the flow's
estimates above); power with cell delays (sign-off's activity has none).
The count of hold cells by class rests on names and connectivity, so a run
of repair buffers ahead of a hold cell puts it under other.

Fresh clone of the release commit
---------------------------------

``make signoff`` in a fresh clone of release commit 49ac337, with an empty
build folder, took 23 minutes and exited 0:

.. code-block:: text

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS calicut_npd: 30 passed; not applicable: frozen, antenna, levels, faults
    Hold cells: 933 (scan 244, sram 78, port 83, other 528); ...
    8 of 8 own checks passed

It rebuilt the final DEF, the abstract and both Liberty models byte for byte,
and the GDS too but for its date stamps (894 bytes in the date fields of the
library and its structures, the same size). Every sign-off figure and own
check equals the record run's.

Release 1.1 rebuilt from its release commit
-------------------------------------------

``make release11`` copies the files of release commit dad10b9 into
``build/release11/calicut-npd`` (``git archive``), puts the testbench and
limits that were locked at that release, as that commit holds them, into
``build/release11/shared/lock``, and runs that copy's ``make signoff``: release
1.0 from the RTL to GDS with its sign-off and own checks, then ECO 1 with its
sign-off and own checks. It passes only if both sign-offs say SIGNOFF PASS.
Because that lock comes from the commit under test, the copy's ``lock`` item
compares the commit with itself and cannot fail. It ran once in a fresh clone of commit 5cf4bbb with an empty build folder, in
38 minutes, beside other runs:

.. code-block:: text

    SIGNOFF PASS calicut_npd: 30 passed; not applicable: frozen, antenna, levels, faults
    5 of 5 own checks passed
    SIGNOFF PASS calicut_npd_eco1: 31 passed; not applicable: antenna, levels, faults
    5 of 5 own checks passed

Both runs passed ``rebuilt`` (the views of each release equal its committed
ones) and ``record`` (18 of 18 figures within 2% of that commit's
``runs/signoff.csv``): setup +119.2 and +111.7 ps, hold +13.3 and +10.3 ps,
power 28.429 and 28.504 mW, as recorded at the releases.
