Floorplan trial
===============

calicut_npd is laid out as one flat macro on a 2:1 die of 194.4 x 97.2 um.
The four SRAMs stand upright in pairs, SRAMs 0 and 1 at the west end and 2
and 3 at the east end, with their pin edges facing the datapath band between
them. The plan had them lying on their sides along the north and south
edges, but the router cannot reach the pins of a turned SRAM, so we took
the fallback. This record derives the outline, shows why the turned SRAMs
fail, and gives the grid and the placement of the full design on the
upright floorplan.

All runs used the N = 6 netlist of ``runs/size.rst`` (25,552 cells, 3,856
flops) and ``constraints/calicut_npd.sdc``, in the layout flow at 4 threads.

Outline
-------

The floorplan hook sizes the core from the netlist before the flow
initializes it. Every flop is counted as its scan twin, because the swap
right after the floorplan makes it one, and the SRAMs count with their LEF
outline.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - From
   * - Standard cells
     - 3,936.9 um²
     - 3,655.8 um² synthesized, plus 0.0729 um² for each of the 3,856 flops
   * - SRAMs
     - 5,617.9 um²
     - 4 x 16.72 x 84 um
   * - Core area at 53%
     - 18,028 um²
     - 9,554.8 / 0.53
   * - Core height
     - 95.04 um
     - sqrt(18,028 / 2) = 94.94 um, rounded to 352 rows of 0.27 um
   * - Die
     - 194.4 x 97.2 um
     - core height plus a margin of 1.08 um each side, width twice the height
   * - Core width
     - 192.24 um
     - 3,560 sites of 0.054 um
   * - Utilization at the floorplan
     - 52.3%
     - 9,554.8 / (192.24 x 95.04)

The margin of 1.08 um is a whole number of sites and rows. It also puts the
pins of an SRAM turned at the west core edge under M5 tracks, which the
turned trial needed. The planning estimate of 200 x 100 um assumed 5,000 um²
of cells.

SRAM places and channels
------------------------

Each pair stands on the south core edge, its outer SRAM flush with the west
or east core edge. The SRAMs sit 0.024 um above the core edge, which puts
every pin centre on an M4 track. Between the two SRAMs of a pair runs a
10 um channel, through which the outer SRAM's wires escape on M4 and climb
over the inner one. A placement blockage keeps cells out of the channel,
where rows would be too short for taps, and a 3 um blockage in front of
every pin edge keeps the escapes free of cells.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Fields
     - Orientation
     - x (um)
     - Pins face
   * - 0
     - hidden layer
     - MY
     - 1.08 to 17.80
     - east, into the channel
   * - 1
     - hidden layer
     - MY
     - 27.80 to 44.52
     - east, into the band
   * - 2
     - output layer, shifts, target
     - R0
     - 149.88 to 166.60
     - west, into the band
   * - 3
     - output layer, shifts, target
     - R0
     - 176.60 to 193.32
     - west, into the channel

All four span y = 1.104 to 85.104 um. The band between the pairs is 99 um
wide over the full core height, and above the pairs the rows run the full
width of the core. Sides of an SRAM that face rows get a halo of 2 um.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
   * - ``eq_*``
     - west, y = 87.1 to 96.1 um, above SRAM 0
     - M4, M6
   * - ``ldpc_*``
     - east, y = 87.1 to 96.1 um, above SRAM 3
     - M4, M6
   * - ``apb_*``, ``hz_*``
     - north
     - M5, M7
   * - ``core_clk``, ``core_rst_n``, ``scan_*``
     - south
     - M5, M7

The side pins keep off the stretch where an SRAM stands, because the SRAM
blocks M4 there. The placer sets each pin along its edge next to the cells
it serves, after a first global placement without pins.

Turned SRAMs
------------

Turned by 90 degrees, an SRAM has its 267 signal pins along its 84 um edge
on M4, which runs along that edge. The SRAM's M4 obstruction covers its
whole outline, pins included, and each pin is 24 x 24 nm. Any via onto the
pin (V3 or V4) has an M4 enclosure longer than the pin along the edge, so it
reaches into the obstruction on both sides.

In the first trial the pins were under M5 tracks but off the M4 tracks, and
the router found no access at all::

    [ERROR DRT-0073] No access point for u_coef.u_sram0.u_macro/rd_out[0] (fakeram_256x128). 1068 pins have none

With the pin centres also on M4 tracks, which ``flow/floorplan.tcl`` now does
for turned SRAMs, the router reaches every pin but leaves one short per pin,
each against the SRAM itself, and spacing markers to the SRAM's M4 supply
stripes that end at the pin edge::

    violation type: Short
        srcs: net:core_clk inst:u_coef.u_sram2.u_macro
        bbox = (1.4770, 17.8080) - (1.5610, 17.8320) on Layer M4

.. list-table::
   :header-rows: 1

   * - Arrangement
     - SRAM pins with wire
     - Router markers
     - Near an SRAM pin
     - Shorts
     - SRAM M4 stripes on the grid
   * - turned, pins off M4 tracks
     - route stopped (DRT-0073)
     -
     -
     -
     - not checked
   * - turned, pins on M4 tracks
     - 1,068 of 1,068
     - 2,737
     - 2,726
     - 1,069
     - 219 of 219 each
   * - upright
     - 1,068 of 1,068
     - 0
     - 0
     - 0
     - 219 of 219 each

The turned SRAMs would need an abstract that leaves the pins clear of the
M4 obstruction, and sign-off holds the layout to the shipped LEF, so we
stand them upright. Each trial routed the placed design in full. Global
routing skipped ``core_clk`` and the three gated clocks of more than 200
pins, which have no tree yet, and the detailed router wired them without
guides.

Two smaller findings came out of the turned trial and stay in the scripts.
On a test netlist of four SRAMs with registers on their pins, pdngen put no
via on the M4 stripes within about 2.8 um of the neighbouring SRAM's
obstruction, so abutting SRAMs in a pair left 8 stripes open. A gap of 1, 2
and 3 um left 6, 3 and 0 open, and turned pairs now have 3 um. An
SRAM's halo also keeps pdngen's vias off the stripes of the SRAM next to it,
so a side against another SRAM gets no halo, or one that reaches exactly to
it.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Role
   * - M1, M2
     - 0.018
     - 0.54
     - rails on the rows
   * - M5
     - 0.12
     - 2.7
     - straps, and the via onto each upright SRAM stripe
   * - M6
     - 0.288
     - 5.4
     - straps
   * - M7
     - 0.544
     - 10.8
     - straps, 12% of the M7 tracks
   * - M8
     - 1.6
     - 10.8
     - mesh
   * - M9
     - 1.6
     - 10.8
     - mesh, the block's supply pins

V6 and V8 arrays use cut pitches of 0.078 and 0.114 um, after signoff help
closing, section Power. Every M4 supply stripe of every SRAM has a via from
the grid (219 of 219 on each SRAM).

We sized the straps for the 3% drop limit with the static analysis of the
layout tool on the placed design. Cells took their power at TT, 0.7 V, with
an activity of 0.5 on every input, which gave 69 mW in the cells. Each SRAM
drew 1.2 mW. Layers and vias had the sheet and cut resistances that sign-off
uses, and the sources were points every 5 um along the M9 straps. The
first grid was far over the limit, and the M5 pitch mattered most. All but
the last row were measured on an earlier placement of the same netlist,
with the grid rebuilt for each row.

.. list-table::
   :header-rows: 1

   * - M5 / M6 / M7 / M8 and M9 pitch (um)
     - VDD drop
     - VSS drop
   * - 10.8 / 10.8 / 21.6 / 21.6
     - 10.75%
     - 9.92%
   * - 10.8 / 5.4 / 21.6 / 21.6
     - 8.02%
     - 8.04%
   * - 5.4 / 10.8 / 21.6 / 21.6
     - 5.04%
     - 4.56%
   * - 5.4 / 5.4 / 21.6 / 21.6
     - 3.37%
     - 3.36%
   * - 5.4 / 5.4 / 10.8 / 10.8
     - 2.18%
     - 2.18%
   * - 2.7 / 5.4 / 10.8 / 10.8, built by the flow
     - 1.22%
     - 1.11%

At an input activity of 0.2 the cells drew 54 mW and the drop was 1.02%
(VDD). The clock tree will add current that this estimate leaves out.

Placement
---------

The full design went through global and detailed placement on this
floorplan, with the scan flops swapped in after the floorplan, the 16 chains
stitched after the first global placement and a two-level buffer tree on
``scan_en`` (15 buffers driving 173, each of these at most 24 flops). Timing
is at SS with the functional constraints, ideal clocks and placement
parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - WNS, TNS (setup)
     - 0, 0
   * - Worst setup slack
     - +64.7 ps, core_clk
   * - Worst hold slack (FF)
     - +8.6 ps
   * - Cells
     - 27,731, of them 4 SRAMs, 1,340 taps and end caps, 3,145 SLVT cells from repair
   * - Cell area over the core
     - 9,655 um², 53%

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Worst slack (ps)
   * - coefficient store (``u_coef.output_weight``)
     - output layer bias fold (``u_output.stored_bias``)
     - 64.7
   * - output layer bias
     - output layer sum
     - 76.0
   * - hidden layer carry-save rows
     - hidden layer sum
     - 78.7
   * - ``scan_en``
     - SRAM 3 chip enable
     - 117.7
   * - branch errors
     - branch metrics
     - 119.7
   * - path metrics
     - ``ldpc_dec``
     - 126.4

The cells gather in the band and leave the strips above the SRAM pairs
nearly empty. The estimated congestion (RUDY) shows no hot spot outside the
SRAMs themselves. The pictures are in ``build/flow/pictures``, drawn by
OpenROAD from the DEF of each run.

The swap of the flops first lost the clock-crossing exceptions of the
constraints, which named the old instances. Placement then showed a WNS of
-251 ps on ``u_coef.core_read_data[89]`` to
``u_coef.g_staging[2].value[25]``, timed as a path between the two clocks.
The swap now reads the synthesis constraints again, which brings back the
exceptions on the scan flops under the same names.

Checks
------

``scripts/check_floorplan.tcl`` passes all 66 items on the placed design.
On a copy of the placed DEF with ``eq_sample[0]`` moved to the east edge it
fails and exits with 1::

    FAIL 10 eq_* pins on the left edge, not {eq_sample[0] (right)}
    FAILED: 1 failed

The early sign-off run on the placed DEF passed lock, placement (taps, by
all 26,387 cells on rows), exceptions, constrained and sdc, and ended
``SIGNOFF PARTIAL`` as an early run does.

To repeat, from the project's root::

    make flow-sram-trial
    make flow-sram-trial SRAM_ARRANGEMENT=turned FLOW_WORK=build/flow/turned
    FLOW_HOME=/opt/orfs/flow PLACED_DEF=build/flow/results/asap7/calicut_npd/base/3_place.def \
      FLOORPLAN_DEF=build/flow/results/asap7/calicut_npd/base/2_floorplan.def \
      openroad -exit scripts/check_floorplan.tcl
    signoff run signoff/calicut_npd.toml --early build/flow/results/asap7/calicut_npd/base/3_place.def

Not checked
-----------

- No clock tree was built, so timing and hold are for ideal clocks, and the
  clock nets were not routed in the trial.
- The drop was computed with an estimated activity, not the workload, and
  without the clock tree.
- The grid's via arrays were not put through sign-off's DRC, and the router
  reported no marker on them.
- The eq and ldpc pins sit in the 9 um above the SRAM pairs, 45 um from the
  ends of the band. Their paths met timing at placement with 285 ps or more
  to spare, which the clock tree will take some of.
