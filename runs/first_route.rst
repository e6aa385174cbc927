First route
===========

This run takes the N = 8 netlist from placement to a routed, filled layout
with its GDS and final DEF, and then through a whole sign-off run. The
layout meets setup and hold at every corner, routes with no marker and
passes every sign-off check but ``record``, which wants a row in
``runs/signoff.csv``.

The netlist had 26,390 cells after synthesis (``build/synth/calicut_npd.v``
of 17:23). The floorplan hook sized the die at 197.1 x 98.55 um for it, with
the SRAMs upright at the west and east ends as in ``runs/floorplan_trial.rst``.
All layout runs used 6 threads, and the stages from the netlist to the GDS
took about 90 s together.

.. image:: layout.png
   :width: 100%

The picture shows the routed block without fill, supply nets, M8 and M9.

Clock tree
----------

Both clocks enter on the south edge. The farthest registers sit about
195 um (Manhattan) from the core_clk pin, in the strips above the SRAM
pairs, so the tree needs at least three buffer stages of trunk ahead of its
leaves. The settings in ``flow/config.mk`` follow from that and from the
sign-off limits.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - Clock wire estimate
     - M5 (19.3 ohm/um, 0.172 fF/um)
     - the trees are routed on M5 to M7, and the platform's clock estimate
       (51.4 ohm/um) is for lower layers
   * - Buffers
     - BUFx4f, BUFx8, BUFx12f (LVT)
     - the flops' Vt, and the tree sizes each buffer by its load
   * - Leaf cluster
     - 20 sinks within 15 um
     - 20 flop clock pins of 0.46 fF and about 12 fF of local wire keep a
       leaf near 20 fF
   * - Buffer distance
     - 60 um
     - 60 um of M5 is 1.16 kohm and 10.3 fF, about 6 ps of wire delay
   * - Skew bound
     - 30 ps
     - sign-off allows registers on port paths 47 ps off the mean arrival
       (5% of 943 ps), and a spread of 30 ps keeps every register inside it
   * - Sink slew aim
     - 60 ps
     - the sign-off limit at TT, here asked of the slow corner

.. list-table:: Trees as built (SS, placement estimates)
   :header-rows: 1

   * - Clock
     - Sinks
     - Buffers
     - Leaf buffers
     - Depth
     - Latency (ps)
     - Skew (ps)
     - Largest sink slew (ps)
     - Wire (um)
   * - core_clk
     - 4,277
     - 346
     - 316
     - 4 to 5
     - 185.1 to 200.7
     - 15.5
     - 32.3
     - 7,468
   * - apb_clk
     - 183
     - 39
     - 29
     - 6
     - 158.4 to 162.6
     - 4.2
     - 22.8
     - 562

Both clock ports and all 12 clock gates drive a buffer of the tree, so
apb_clk has a tree of its own down to the 11 flops behind ``u_gate_cmd``.
The clock gates sit higher in the tree than the registers (core_clk reaches
them about 130 ps before its last register), which the skew reports count
as skew.

SRAM clocks
~~~~~~~~~~~

``flow/cts_pre.tcl`` takes the four SRAM clock pins off core_clk before the
tree is built, and ``flow/cts.tcl`` joins them to the register tree after
it. An SRAM clock pin loads 25 fF, as much as 54 flops, and lies 40 to
60 um from the nearest leaf buffer, so each SRAM gets two buffers: one
beside a tree buffer, which drives the long wire, and one at the pin. The
pair is tried below the nearest leaf buffer and below each buffer above it,
and stays where the SRAM comes closest to the mean register arrival at both
corners.

Two simpler joins came out worse. One buffer at the pin, fed from the
input net of the nearest leaf buffer, left the SRAMs 30 to 50 ps late at SS
on the earlier N = 6 placement. A single buffer beside the tree, climbing
it until the SRAM was no longer late, reached the root for SRAMs 0 and 3
and still left them 40 to 50 ps late at FF, because the long wire does not
speed up with the cells.

.. list-table:: SRAM clock against the mean core_clk arrival, final layout
   :header-rows: 1

   * - SRAM
     - Pair below
     - SS (ps)
     - FF (ps)
   * - 0
     - ``clkbuf_1_0_0_core_clk``
     - -15.8
     - -6.0
   * - 1
     - ``clkbuf_1_0_0_core_clk``
     - -22.0
     - -10.8
   * - 2
     - ``clkbuf_3_7__f_core_clk``
     - +14.3
     - +8.7
   * - 3
     - ``clkbuf_leaf_1_core_clk``
     - -23.3
     - -11.0

An early SRAM clock helps hold into the SRAM, whose inputs need 50 ps of
hold, and costs setup on paths into it. In the final layout no path at SS
has less than 126 ps, and 119 SRAM inputs have a hold buffer in front of
them.

Port registers
~~~~~~~~~~~~~~

After the tree the constraints are sourced again with
``::clock_tree_built`` set, so the port delays count from the register
nearest the mean arrival. The 10 registers behind ``eq_*``, the 8 behind
``hz_*`` and the 3 ahead of ``ldpc_*`` stayed within 5 ps of the mean at
every stage. Sign-off counts 1,769 core_clk registers on port paths, scan
included, and found them within 8.6 ps (limit 47 ps).

Stages
------

Slack is in ps, at SS and FF with the functional constraints and scan_en
free. Hold repair aims 15 ps past the 8 ps hold uncertainty. Cells exclude
the 1,524 taps, the 4 SRAMs and fill.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
     - TNS setup, hold
     - Cells
     - Cell area (um²)
   * - Placement, ideal clocks
     - +96.9 (worst corner)
     -
     -
     -
     - 0, not timed
     - 27,244
     - 4,303
   * - Tree built, before repair
     - +41.5
     - +188.2
     - -13.8
     - -12.4
     - 0, -154.5
     - 27,637
     -
   * - Tree, after repair
     - +109.8
     - +220.0
     - +31.1
     - +15.0
     - 0, 0
     - 29,013
     - 4,480
   * - Global route, after repair
     - +113.0
     - +236.2
     - +30.4
     - +15.0
     - 0, 0
     - 29,421
     - 4,515
   * - Detailed route, extracted
     - +126.9
     - +253.3
     - +29.0
     - +12.5
     - 0, 0
     - 29,421
     - 4,515
   * - Sign-off
     - +129.1
     - +252.9
     - +28.9
     - +10.9
     - 0, 0
     - 29,421
     - 4,515

Before repair the setup paths were met and the worst hold misses were scan
inputs (``u_coef.hold_north[55]`` at SS, ``u_coef.core_data[37]`` at FF).
Repair after the tree sized 947 cells, removed 63 buffers, added 12 and
added 1,504 hold buffers. About 70% of these end on scan inputs, where the
QN of one flop drives the SI of the next directly. Global routing added 408
more hold buffers (180 endpoints) once the wires were known. In all the
cell area grew 5% from placement to the routed layout, and the core is 54%
full. At sign-off the worst setup path at SS runs from ``core_rst_n``,
whose budget is half the period, to ``u_coef.core_state[1]``, and at TT
and FF from ``core_rst_n`` to an SRAM chip enable. The worst hold path runs
from ``eq_sample[3]`` into its input register.

Global routing used M2 to M7. The first pass overflowed on about 1,350
gcell edges, and the congestion rounds cleared all of it. The final
congestion report shows no overflow on any layer, 16% of the routing
resources in use and the tightest gcell at 76%. The global wire was
252,870 um.

Detailed routing ended with no marker after six passes (1,855, 426, 191,
63, 24 and 0 markers). The routed wire is 199,754 um, 29,000 um of it on
M5 and 15,200 um on M7, and nothing above M7. Fill put 42,605 filler and
decap cells into every gap of the rows and kept the taps. The flow's drop
analysis at its stock sources gave 1.66% on VDD and 1.40% on VSS.

The GDS is the flow's merge of the final DEF with the cell GDS. The kit
ships no GDS for fakeram_256x128, so the merge leaves that cell empty
(``GDS_ALLOW_EMPTY`` is ``fakeram.*`` in the platform), and sign-off takes
the SRAMs as black boxes with their LEF pins. ``make flow-final`` copies
the final DEF and GDS to ``build/flow/results/final.def`` and ``final.gds``,
where ``signoff/calicut_npd.toml`` reads them.

Sign-off
--------

``signoff run signoff/calicut_npd.toml --out build/signoff/first`` took
about 13 minutes, alone on the sign-off slot::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for calicut_npd: run once with --record, and commit it
    SIGNOFF FAIL calicut_npd (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - slack
     - pass, 36 of 36
     - setup +129.1 ps (SS), hold +10.9 ps (FF, ``eq_sample[3]``)
   * - clocks
     - pass, 16 of 16
     - mean latency 203 ps at SS, 143 at TT and 110 at FF, skew 14.7 ps,
       port skew 8.6 ps, clock slew 22.5 ps at TT (limit 60)
   * - routing
     - pass, 5 of 5
     - no router marker, no open or short, nothing above M7
   * - drc
     - pass, 3 of 3
     - no judged marker on 40 of the 200 windows
   * - lvs
     - pass, 7 of 7
     - SRAMs as black boxes
   * - power, ir
     - pass
     - 28.4 mW (16.7 mW in the SRAMs, 1.7 mW in the clock trees), drop
       0.26% fed over the M9 pins
   * - rtl, equiv
     - pass
     - 851 of 13,973 compare points (path metrics) rest on 20,000 random
       cycles rather than a proof
   * - bench, coverage, mutants, gatesim
     - pass
     - six mutants survive
   * - all others
     - pass or not applicable
     - utilization 54.2%

The row in ``runs/signoff.csv`` comes from a run with ``--record``, which
we left to the commit that takes this layout in.

An earlier pass of the same flow ran before the scan stitch named its
scan_en buffer nets apart from the buffers. Sign-off then failed in 12
checks. Every check that reads the layout's netlist stopped at::

    error run: yosys exited with 1: .../layout/final.v:126685: ERROR: Cannot add cell `\scan_en_leaf_0' because a signal with the same name was already created at .../layout/final.v:33536.7-33536.21!

and ``parasitics`` missed those 204 nets. With the nets renamed in a copy
of that layout, rtl, structure, crossings, equiv, parasitics, power and ir
passed. That pass also met timing (setup +115.6 ps, hold +12.4 ps at
sign-off) and routed clean.

Repeatability
-------------

The two passes started from the same synthesized netlist, but the scan
chains changed between them, so the placements differ (worst setup at
placement +122.0 and +96.9 ps) and so does all that follows. Whether the
flow repeats exactly on an unchanged input was not checked.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier pass
     - This pass
   * - Setup at sign-off, SS (ps)
     - +115.6
     - +129.1
   * - Hold at sign-off, FF (ps)
     - +12.4
     - +10.9
   * - Hold buffers
     - 2,104
     - 1,912
   * - Cells
     - 29,637
     - 29,421
   * - Routed wire (um)
     - 200,681
     - 199,754

Open points
-----------

- The 1,912 hold buffers are 6.5% of the cells, two thirds of them on scan
  inputs. Sign-off reads 10.9 ps of hold at FF, so the 15 ps margin can
  hardly come down. Fewer buffers would need another cure for the QN to SI
  links, such as a delay cell placed by the stitch.
- The SRAM clocks sit up to 23 ps off the mean. A pair can only tap a
  buffer output of the tree, and these lie 30 to 40 ps apart, so a finer
  match would need a delay cell or a wire of chosen length.
- The SRAM power is what their Liberty and ``macro_mw`` state.
- DRC ran on 40 of the die's 200 windows, as sign-off does at this size.

To repeat, from the project's root (``make flow-clean`` first when the
netlist is newer than ``build/flow/results/asap7/calicut_npd/base/3_place.odb``)::

    make flow-final FLOW_THREADS=6
    signoff run signoff/calicut_npd.toml --out build/signoff/first

The picture comes from OpenROAD: ``read_lef`` of the technology, the LVT and
SLVT cells and the SRAM, ``read_def build/flow/results/final.def``, and
``save_image -resolution 0.19`` from ``gui::show`` with
``QT_QPA_PLATFORM=offscreen``, with physical instances, M8, M9 and the
supply nets hidden, then reduced to 800 px and 64 colors for the README.
