Integration notes
=================

calicut_npd is delivered as one hard macro of 197.1 x 98.55 um in ASAP7, with
four fakeram_256x128 SRAMs inside. The SoC places two copies, one per
actuator, both unmirrored, because samples enter on the west edge and
decisions leave on the east edge. From release 5.0 a compact derivative of
the same block, 172.8 x 98.55 um, can take its place (Release 5.0, at the
end). The base's current layout is release 3.0, a new
base layout with the function of release 2.1 that is signed off at two speed
grades, core_clk at 1.40 GHz (714 ps) and at 1.06 GHz (943 ps), on one GDS
with one pair of Liberty models (Release 3.0, at the end). Release 2.1
added the flag CANCELLED to LOAD_STATUS by rewiring spare cells of release 2.0
in metal (Release 2.1). Release 2.0 is a new base layout with the
function of release 1.1, clock gates on the SRAMs, fewer hold cells and spare
cells, which changes only the GDS and the Liberty models (Release 2.0).
Release 1.1 added one register by an ECO (Release 1.1). Every figure up to those sections is of release 1.0
and its views in ``views/``: it comes from the layout built from the sources
of commit 537e4b4 and its whole sign-off runs (``runs/closure.rst``,
``runs/release.rst``), unless another run is named. Each figure says whether
it was measured on the routed layout or on the RTL.

Measured behaviour
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 32 28

   * - Figure
     - Limit
     - Measured
     - Measured on
   * - Throughput
     - 1 decision per cycle
     - 1.0 decision per cycle over back-to-back sectors
     - RTL, testbench ``workload``; the same runs pass on the routed netlist
       in zero-delay simulation
   * - Sample in to decision out
     - at most 40 cycles, constant
     - 39 cycles, the same for every sample
     - RTL, testbench ``workload``, and the routed netlist as above
   * - Head/zone select to new set
     - within 16 cycles
     - coefficient flops written at edge c + 10 and ideal values at c + 11
       after a strobe in cycle c
     - RTL, testbench ``loads``, and the routed netlist as above
   * - Decision-to-metric loop
     - at most 12 cycles
     - 12 cycles (lags 10, 11, 13 and 14 all disagree with the design)
     - RTL, testbench ``workload``
   * - SLVT share
     - at most 25% of cells
     - 272 of 29,948 standard cells (0.91%)
     - routed netlist, ``make slvt-share``
   * - Worst ACS loop path at SS
     - slack not negative
     - +0.171 ns, ``u_acs.path_metric[77]`` to ``u_acs.path_metric[34]``
     - routed layout with sign-off's parasitics, ``make acs-path``
   * - core_clk setup slack, SS
     - 943 ps, 28 ps uncertainty, 5% OCV
     - +119.2 ps
     - routed layout, sign-off ``slack``
   * - Hold slack, FF and SS
     - 8 ps uncertainty
     - +13.3 ps at FF, +32.8 ps at SS
     - routed layout, sign-off ``slack``
   * - Static IR drop
     - 3% per rail for the block
     - 0.27% (1.89 mV), fed at the block's M9 pins
     - routed layout, sign-off ``ir``
   * - Power on the workload
     -
     - 28.4 mW at TT, of it 16.7 mW in the SRAMs
     - routed layout with the workload's activity, sign-off ``power``

The drop is measured from the block's own M9 supply pins. The SoC's grid adds
its own drop above them, so the two together must stay within the SoC's budget.

Outline, pins and supplies
--------------------------

The die is 197.1 x 98.55 um (19,424 um²) and is fixed: the flow stops on a
netlist that would need more. Signal pins lie on M4 to M7 on these edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - eq_sample, eq_valid, eq_sync
   * - east
     - ldpc_dec, ldpc_valid, ldpc_sync
   * - north
     - apb_* (with apb_clk), hz_load, hz_head, hz_zone
   * - south
     - core_clk, core_rst_n, scan_en, scan_in, scan_out

VDD and VSS are 18 vertical M9 straps each, 1.6 um wide at a pitch of 10.8
um, from y = 1.071 to 97.479 um. The abstract obstructs every layer from M1
to M9 over the whole block, so the top routes nothing across it and joins the
supplies on M9 from above or beside.

Ports and timing
----------------

The ports and their protocols are in :doc:`interface`. The block was closed
with these budgets at SS (0.63 V, 100 C) with 5% on-chip variation, and hold
also at FF. Port delays count from the mean clock arrival at the block's
registers, which the block's own tree sets (192.9 ps at SS, 106.9 ps at FF
for core_clk; 171.5 ps and 97.5 ps for apb_clk). Every register on a port path
lies within 6.2 ps of that mean.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Budget inside the block
   * - eq_sample, eq_valid, eq_sync
     - west
     - core_clk
     - input arrives 380 ps after the clock
   * - ldpc_dec, ldpc_valid, ldpc_sync
     - east
     - core_clk
     - output is needed 425 ps before the next clock, into 10 fF
   * - hz_load, hz_head, hz_zone
     - north
     - core_clk
     - input arrives 470 ps after the clock
   * - apb_*
     - north
     - apb_clk
     - 2.5 ns in and out
   * - core_rst_n
     - south
     - core_clk
     - half the period
   * - scan_*
     - south
     -
     - 3 ns in shift mode

Every output comes straight from a flip-flop. Setup at the inputs was closed
behind a BUFx2 driver. Hold at every data input was closed with no driver at
all and the input delay at 0, so the inputs meet hold however strongly the top
drives them, and the equalizer may abut the eq_* pins. No buffer is needed at
the top for hold. Worst input hold with no driver, routed layout with
sign-off's parasitics (``make input-hold``):

.. list-table::
   :header-rows: 1

   * - Inputs
     - SS
     - FF
   * - eq_*
     - +39.7 ps
     - +14.8 ps
   * - hz_*
     - +30.9 ps
     - +13.2 ps
   * - apb_p*
     - +22.3 ps
     - +10.6 ps

The Liberty models carry these constraints against the clock edge at the
block's clock pin, with ideal edges on clock and data (``make views``, then
``scripts/model_constraints.py views/calicut_npd_ss.lib
views/calicut_npd_ff.lib``). They include the clock tree inside the block and
the on-chip variation derate. A positive hold value means the data must stay
put for that long after the edge at the pin.

.. list-table::
   :header-rows: 1

   * - Inputs
     - Clock
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - eq_*
     - core_clk
     - 54.9 ps (eq_valid)
     - 82.6 ps (eq_sync)
     - 21.4 ps (eq_valid)
     - 57.2 ps (eq_sync)
   * - hz_*
     - core_clk
     - 64.0 ps (hz_load)
     - 92.2 ps (hz_load)
     - 31.0 ps (hz_load)
     - 58.0 ps (hz_load)
   * - apb_p*
     - apb_clk
     - 591.4 ps (apb_paddr[3])
     - 92.8 ps (apb_pwdata[6])
     - 299.5 ps (apb_paddr[3])
     - 56.7 ps (apb_pwdata[6])

With 20 ps transitions on both clock and data the values move by less than
2 ps. A top that balances its tree to the block's insertion delay (above)
launches the equalizer's data about that long after the edge at the block's
pin, which covers the hold values.

Read path across the SRAM pairs
-------------------------------

The SRAM pairs stand at the west and east ends, so the sample inputs cross the
west pair before their first register and the decisions cross the east pair
after their last one. Worst paths of each group on the routed layout, with
sign-off's parasitics and a BUFx2 on the inputs (``make port-paths``):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup slack SS
     - Wire on the path
     - Layers
     - Hold slack FF
   * - eq_*
     - +279 ps (eq_valid)
     - 127.0 um
     - M2 to M5, M7
     - +33 ps
   * - hz_*
     - +187 ps (hz_load)
     - 61.6 um
     - M2 to M7
     - +24 ps
   * - ldpc_*
     - +279 ps (ldpc_sync)
     - 141.3 um
     - M2 to M7
     - +72 ps

The port net of the samples runs 32 um on M4 past the west pair, and the
decision path 64 um on M6 across the east pair. Each group keeps over 180 ps
of setup, so the floorplan costs the ports no timing that binds.

Clocks, resets and scan
-----------------------

core_clk runs at 943 ps and apb_clk at 5 ns, asynchronous to each other. Both
run at 10 ns in scan shift. Each reset is synchronous to its own clock. Scan
has 16 chains: chains 0 to 14 on core_clk (285 or 286 flops), chain 15 on
apb_clk (183 flops). ASAP7's scan flop has only an inverted output, so a chain
of odd length inverts. ``make scan-sim`` flushes all 16 chains of the final
netlist.

Firmware and sequencer rules
----------------------------

- Write the coefficient sets over APB before the first load. SRAM contents are
  undefined after a scan test, because a capture cycle can write an SRAM, so
  write them again after one.
- scan_en is a static test signal: both sign-off modes hold it, so its own
  transitions are not timed. Change it with the clocks stopped, or at the
  shift clock with the 3 ns port budget of scan shift.
- After a core reset every coefficient is 0. Send hz_load and wait 16 cycles
  before the first valid sample.
- Send no valid sample in the 16 cycles after hz_load. A sample there is still
  decoded but sets LOAD_OVERLAP.
- A command that ends with apb_pslverr after a reset may or may not have been
  carried out. Write the word again.

Estimates and what is not in the views
--------------------------------------

- The kit has no layout for fakeram_256x128, so the GDS holds the SRAMs as
  empty cells with their abstract's pins. Sign-off's DRC and LVS took them as
  black boxes, and DRC ran on 40 of the die's 200 windows.
- The SRAM timing views are typical only, so paths to and from the SRAMs carry
  a 10% derate and are estimates. The worst setup path at SS ends at an SRAM
  chip enable. The SRAM power in sign-off's figure is the Liberty power of each
  SRAM (internal energy at every edge of its clock pin, and leakage) plus the
  1.2 mW per SRAM that the specification adds; in release 1.0 the clock pin's
  energy at every core_clk edge was most of it (Release 2.0). The drop uses the
  same power.
- Sign-off's proof of the netlist against the RTL holds scan_en at 0, and 851
  of 13,973 compare points (the path metrics) rest on 20,000 random cycles.
- Throughput, latencies and the loop depth were measured by the testbench on
  the RTL. The routed netlist passes the same runs in zero-delay simulation.
  Everything else above was measured on the routed layout.

Views
-----

The abstract and the two timing models are committed in ``views/``, each with
a first line saying how it was made. ``make views`` writes them with the
rest of the views into ``build/views``, reads the abstract and the models back
against the layout, and every whole sign-off run compares the committed files
with a fresh build. ``make views-update`` copies a new build into ``views/``.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - File
     - View
     - Corner
   * - ``views/calicut_npd.lef``
     - Abstract with the pins as placed (signals on M4 to M7, VDD and VSS
       on M9), every layer obstructed over the whole block
     -
   * - ``views/calicut_npd_ss.lib``
     - Liberty timing model
     - SS
   * - ``views/calicut_npd_ff.lib``
     - Liberty timing model
     - FF
   * - ``build/views/calicut_npd.v``
     - Final netlist, without fill, tap and decap cells
     -
   * - ``build/views/calicut_npd.spef``
     - Parasitics of the routed design
     - SS, and FF too, because the platform has one set of extraction rules
   * - ``build/views/calicut_npd.sdc``
     - Functional constraints as the layout was timed with them (scan_en
       free), with the port delays taken against the routed clock tree
     - SS, whose library the driving cells name
   * - ``build/views/calicut_npd.gds``
     - Final GDS
     -

Each model was written in a session with only its own corner loaded, from
constraints without driving cells. The setup and hold arcs include the
block's on-chip variation derate. The delay arcs do not, and match the routed
design once the top applies the same derate to them as to its own cells.

Release 1.1
-----------

Release 1.1 adds the read-only register LOAD_STATUS at 0x018 (:doc:`interface`,
Load status). It was made as a functional ECO on the final layout of release
1.0, so the outline, the pins, the supplies and every placed cell of 1.0 stay
where they were (``runs/eco1.rst``). For the SoC this means:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.1
   * - GDS
     - New: ``build/flow/results/eco1/final.gds`` of release commit dad10b9
       (``make release11`` builds it under ``build/release11/calicut-npd``)
   * - Liberty, SS and FF
     - New: ``views/eco1/calicut_npd_ss.lib`` and ``_ff.lib`` of release
       commit dad10b9
   * - Abstract
     - Unchanged: ``views/calicut_npd.lef``, which the ECO layout rebuilds
       byte for byte
   * - Pins, outline, supplies, blocked layers
     - Unchanged

So the integrator swaps the GDS and the two Liberty models, keeps the
abstract and the floorplan, and times the top again. The models move by less
than 2 ps at every port but three groups, whose new loads come from the
LOAD_STATUS logic. At 20 ps transitions (``scripts/model_constraints.py``):

.. list-table::
   :header-rows: 1

   * - Constraint
     - Release 1.0
     - Release 1.1
   * - apb_p* setup, SS
     - 591.9 ps (apb_paddr[3])
     - 645.6 ps (apb_paddr[3])
   * - apb_p* setup, FF
     - 301.1 ps (apb_paddr[3])
     - 338.1 ps (apb_paddr[2])
   * - core_rst_n hold, SS
     - 94.3 ps
     - 103.4 ps
   * - core_rst_n hold, FF
     - 55.3 ps
     - 62.0 ps

Every other figure of this note holds for release 1.1 as well, with these
changes, all from its whole sign-off runs (``runs/signoff.csv``, name
calicut_npd_eco1, and ``runs/release11.rst``) and the own checks and port
path report on its layout with that run's parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
   * - Setup, core_clk at SS
     - +111.7 ps
   * - Hold, FF and SS
     - +10.3 ps and +29.1 ps
   * - Input hold with no driver, FF (SS)
     - eq_* +14.2 ps (+40.0), hz_* +10.8 ps (+28.0), apb_p* +11.5 ps (+23.2),
       core_rst_n +8.5 ps (+21.6)
   * - Port paths, setup SS and hold FF
     - eq_* +279 and +33 ps, hz_* +187 and +21 ps, ldpc_* +279 and +73 ps
   * - Standard cells, area
     - 30,205, 4,586.7 um²
   * - Power at the workload, static drop
     - 28.5 mW, 0.27%
   * - Scan
     - chain 6 has 320 flops and chain 15 has 203, the other chains are
       unchanged

Firmware can read LOAD_STATUS to check each load: after the sequencer's
strobes in a servo gap, a read at least 8 apb_clk cycles after the last
completed load shows SET equal to the last set selected and LOADS higher by
the number of loads. A missing or cancelled strobe shows as a short count, and
LOADED low after a core reset says that no set has been loaded yet. An APB
reset clears the register for up to five apb_clk cycles.

Release 2.0
-----------

Release 2.0 is a new base layout with the function of release 1.1. The outline,
the pins, their order and shapes, the supplies and the blocked layers stay as
in release 1.0, and its abstract equals ``views/calicut_npd.lef`` byte for
byte, so the chip takes it as a drop-in. For the SoC this means:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 2.0
   * - GDS
     - New: ``build/views/calicut_npd.gds`` (``make signoff``, or ``make
       synth flow-final views``)
   * - Liberty, SS and FF
     - New: ``views/calicut_npd_ss.lib`` and ``_ff.lib``
   * - Abstract
     - Unchanged: ``views/calicut_npd.lef``
   * - Pins, outline, supplies, blocked layers
     - Unchanged
   * - Function, registers, latency
     - As release 1.1 (LOAD_STATUS at 0x018), decisions bit-exact

The integrator swaps the GDS and the two Liberty models and times the top
again. Release 1.1's views stay in its release commit dad10b9, and ``make
release11`` rebuilds and signs them off.

Figures of release 2.0, from its whole sign-off run with ``--record``
(``runs/release20.rst``, ``runs/signoff.csv``) and the own checks and port
path report on its layout with that run's parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - Power at the workload (TT)
     - 28.5 mW
     - 16.9 mW
   * - of it: SRAMs, clock network, sequential, combinational
     - 16.7, 1.7, 4.6, 5.6 mW
     - 5.3, 1.7, 4.5, 5.4 mW
   * - of it: leakage
     - 0.56 mW
     - 0.56 mW
   * - Setup, core_clk at SS
     - +111.7 ps
     - +136.2 ps
   * - Hold, FF and SS
     - +10.3 ps and +29.1 ps
     - +9.2 ps and +34.3 ps
   * - Input hold with no driver, FF (SS)
     - +8.5 ps (+21.6)
     - +15.0 ps (+30.1)
   * - Port paths, setup SS and hold FF
     - eq_* +279 and +33 ps, hz_* +187 and +21 ps, ldpc_* +279 and +73 ps
     - eq_* +258 and +38 ps, hz_* +185 and +29 ps, ldpc_* +287 and +71 ps
   * - Placed standard cells, area
     - 30,205, 4,586.7 um²
     - 29,388 with 810 spare cells, 4,529.3 um²
   * - Static drop
     - 0.27%
     - 0.35%
   * - Scan
     - 16 chains, up to 320 flops
     - chains 0 to 14 of 287 or 288 flops, chain 15 of 203

The SRAM figure is each SRAM's Liberty power (0.13 mW, nearly all leakage,
since each SRAM clock now runs only in the 0.047% of the workload's cycles in
which the SRAM is enabled) and the 1.2 mW per SRAM that the specification adds
as if each read every cycle. That allowance makes 4.8 mW of the 16.9 mW, and
the SRAM power stays an estimate (Estimates above).

Spare cells for fixes in metal: 15 clusters of 54 cells on a grid over the rows,
every row within 28.3 um of one (``doc/specification.rst``, Spare cells). Each
holds INVx1 and INVx2, BUFx2 and BUFx4, NAND2x1, NOR2x1, AND2x2, OR2x2, AO21x1,
AOI21x1, OAI21x1, XOR2x2, XNOR2x2, six SDFHx1 and twelve TIELOx1 (LVT), 91.0 um²
in all. Every input is tied low and every output is open; the instances are
named ``spare_c<cluster>_<kind>_<n>`` and are in the GDS, the netlist and the
power and cell figures. They are in no scan chain and need nothing from the
SoC.

Release 2.1
-----------

Release 2.1 adds bit 16 of LOAD_STATUS, CANCELLED, which tells firmware that
a strobe on hz_load cancelled an earlier one (:doc:`interface`, Cancelled
loads). It was made on the routed layout of release 2.0 by rewiring 14 of its
spare cells, as after the base layers had gone to the mask shop. No cell was
added, removed, resized or moved, so the base layers, M1, V4 to V9, M5 to M9
and the power grid are those of release 2.0 (``runs/release21.rst``, Masks).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 2.1
   * - Masks
     - New V1, M2, V2, M3, V3 and M4; every other mask as in release 2.0
   * - GDS
     - New: ``build/views_eco2/calicut_npd.gds`` (``make signoff``, or
       ``make synth flow-final eco2-synth flow-eco2 eco2-views``)
   * - Liberty, SS and FF
     - New: ``views/eco2/calicut_npd_ss.lib`` and ``_ff.lib``
   * - Abstract
     - Unchanged: ``views/calicut_npd.lef``
   * - Pins, outline, supplies, blocked layers
     - Unchanged
   * - Function
     - LOAD_STATUS bit 16 CANCELLED, set by a strobe 1 to 8 cycles after an
       earlier one, cleared only by a core reset; bits 31:17 read 0.
       Decisions bit-exact, latency 39, loop 12
   * - Scan
     - Chain 5 has 289 flops and chain 15 has 204, whose scan_out no longer
       inverts; test patterns must be generated again

The integrator swaps the GDS and the two Liberty models and times the top
again. Firmware that sees LOADS lower than it expected reads CANCELLED: newly
set means a strobe came too soon after another, still clear means a strobe
went missing. Release 2.0's views stay in ``views/``, and ``make signoff``
rebuilds and signs off both releases.

Figures of release 2.1, from its whole sign-off run with ``--record`` and the
own checks on its layout with that run's parasitics, against release 2.0's
run of the same session (``runs/release21.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Setup, core_clk at SS, func and shift
     - +136.2 ps, +763.8 ps
     - +136.0 ps, +763.8 ps
   * - Hold, FF and SS
     - +9.2 ps and +34.3 ps
     - +9.2 ps and +34.3 ps
   * - Input hold with no driver, FF (SS)
     - +15.0 ps (+30.1)
     - +15.1 ps (+30.2)
   * - Power at the workload (TT)
     - 16.948 mW
     - 16.952 mW
   * - Static drop
     - 0.35%
     - 0.35%
   * - Mean clock arrival core_clk, SS and FF
     - 204.5 ps, 115.6 ps
     - 204.5 ps, 115.6 ps
   * - Port registers from their clock's mean, SS
     - within 7.3 ps
     - within 7.3 ps
   * - SRAM clock leads over the core_clk registers, SS (FF)
     - +14.4 to +20.0 ps (+6.4 to +10.7)
     - +14.4 to +20.0 ps (+6.4 to +10.7)
   * - Placed standard cells, area
     - 29,388, 4,529.3 um²
     - 29,388, 4,529.3 um², 14 spares in use, 796 left

Release 3.0
-----------

Release 3.0 is a new base layout with the function of release 2.1, closed at
core_clk 714 ps (1.40 GHz) and signed off at 714 ps and at 943 ps (1.06 GHz)
on the same GDS. The outline, the pins, their order and shapes, the supplies
and the blocked layers stay as in release 1.0, and its abstract equals
``views/calicut_npd.lef`` byte for byte, so the chip takes it as a drop-in at
either grade.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 3.0
   * - GDS
     - New: ``build/views/calicut_npd.gds`` (``make signoff``, or ``make
       synth flow-final views``)
   * - Liberty, SS and FF
     - New: ``views/calicut_npd_ss.lib`` and ``_ff.lib``, one pair for both
       grades
   * - Abstract
     - Unchanged: ``views/calicut_npd.lef``
   * - Pins, outline, supplies, blocked layers
     - Unchanged
   * - Function, registers, latency
     - As release 2.1 (LOAD_STATUS with CANCELLED), decisions bit-exact,
       latency 39, loop 12
   * - Scan
     - New chains: 0 to 14 of 287 or 288 flops, 15 of 204; test patterns
       must be generated again

The chip picks the grade by its core_clk. The models' arcs do not depend on
the period, so the same two Liberty files serve both grades, and the top is
timed with its own core_clk. The block's constraints take the period from the
Tcl variable ``core_period_value`` or the environment variable
``CORE_PERIOD_VALUE`` (in ps, 714 by default); ``constraints/standard.sdc``
sets 943 ahead of ``constraints/calicut_npd.sdc``. The port budgets are the
same absolute times at both grades (eq_* 380 ps in, ldpc_* 425 ps out, hz_*
470 ps in, APB 2.5 ns), so the neighbours see no change. core_rst_n and the
scan ports in functional mode keep half the period, 357 ps at 714 ps.

scan_en is now timed in shift mode as an input with the 3 ns budget of scan
shift, at SS and FF, setup and hold, so the tester may change it at the shift
clock within that budget, and the capture paths are timed at the shift
clocks. Functional mode still holds scan_en at 0. A scan capture can still
write an SRAM, as in release 2.0.

The LOAD_STATUS bound stays 8 apb_clk cycles and the minimum APB reset one
apb_clk cycle at both grades (:doc:`specification`, Load status).

Figures of release 3.0, from the whole sign-off runs of both configurations
on the one layout (``signoff/calicut_npd.toml`` at 714 ps,
``signoff/calicut_npd_standard.toml`` at 943 ps) and the own checks with
each run's parasitics (``runs/release30.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.40 GHz (714 ps)
     - 1.06 GHz (943 ps)
   * - Setup, core_clk at SS (FF)
     - +19.1 ps (+110.6)
     - +141.2 ps (+251.2)
   * - Hold, FF and SS
     - +9.1 ps and +34.3 ps
     - +9.1 ps and +34.3 ps
   * - Shift setup SS, hold FF
     - +709.2 ps, +9.1 ps
     - +709.2 ps, +9.1 ps
   * - Power at the workload (TT), goal
     - 20.72 mW, at most 23.5
     - 17.06 mW, at most 19.0
   * - of it: SRAMs, clock network, sequential, combinational
     - 5.32, 2.20, 5.95, 7.25 mW
     - 5.32, 1.67, 4.52, 5.54 mW
   * - of it: leakage
     - 0.58 mW
     - 0.58 mW
   * - Port paths, setup SS and hold FF
     - eq_* +82 and +29 ps, hz_* +19 and +20 ps, ldpc_* +93 and +69 ps
     - eq_* +311 and +29 ps, hz_* +248 and +20 ps, ldpc_* +322 and +69 ps
   * - Input hold with no driver, FF (SS)
     - +1.2 ps at hz_head[0] (+7.7)
     - the same
   * - Static drop
     - 0.39%
     - 0.30%
   * - Placed standard cells, area
     - 29,946 with 810 spare cells, 4,579.4 um²
     - the same layout
   * - SLVT share
     - 13.95% (4,178 of 29,946)
     - the same layout

The worst setup path at 714 ps runs from hz_zone into the coefficient store,
whose 470 ps budget leaves 244 ps inside the block. Release 2.1's views stay
in its release commit f5ce740, and ``make release21`` rebuilds and signs off
releases 2.0 and 2.1 from it.

Release 4.0
-----------

Release 4.0 adds a second product, the wide derivative, for a chip that takes
the kit's 256x256 SRAM. It holds the coefficients in two 256x256 SRAMs in
place of the four 256x128, and keeps the function, the register map, the
ports, the pins and the abstract of the base, so the chip's floorplan and
firmware take either product unchanged. The base stays as released: its
netlist, built from the release 4.0 sources, and its layout are those of
release 3.0 byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - View
     - Base (four 256x128)
     - Wide derivative (two 256x256)
   * - GDS
     - ``build/views/calicut_npd.gds`` (``make signoff``)
     - ``build/wide/views/calicut_npd.gds`` (``make signoff``, or ``make
       layout-wide``)
   * - Liberty, SS and FF, both grades
     - ``views/calicut_npd_ss.lib`` and ``_ff.lib``
     - ``views/wide/calicut_npd_ss.lib`` and ``_ff.lib``
   * - Abstract
     - ``views/calicut_npd.lef``
     - ``views/wide/calicut_npd.lef``, equal to ``views/calicut_npd.lef``
       byte for byte
   * - Pins, outline, supplies, blocked layers
     - as release 1.0
     - as release 1.0
   * - SRAMs
     - four fakeram_256x128
     - two fakeram7_256x256 (``u_coef.u_sram01``, ``u_coef.u_sram23``)
   * - Function, registers, latency
     - as release 2.1
     - as release 2.1; a write command takes two more core_clk cycles
   * - Scan
     - chains of release 3.0
     - chains of its own (:doc:`interface`, Wide derivative); test patterns
       must be generated for it

The chip picks the product by the GDS and Liberty it places. Both products
take the same core_clk grades and port budgets (Release 3.0 above).
Firmware is the same for both: it writes SRAMs 0 to 3 with 128-bit
words, and in the derivative each pair shares the words of one macro. A write
command there reads the macro word, merges the staging word into its half and
writes it back, so apb_pready of a write can come ceil(2 T\ :sub:`core` /
T\ :sub:`apb`) apb_clk cycles later than in the base, one at either grade.
Reads, clears and set loads take exactly as long as in the base, and the
load timing, LOAD_STATUS and its bound K = 8, and the minimum APB reset of one
cycle do not change (:doc:`specification`, Wide derivative).

The kit's models give the 256x256 the leakage of the 256x128 (128.9 uW), so
the derivative's two SRAMs leak half of what the base's four do. Its
sign-off counts each 256x256 at 3.17 mW at 714 ps and 2.4 mW at 943 ps, twice
the 256x128's allowance for twice the bits a read, where the base counts each
256x128 at 1.2 mW at both grades. Both allowances are estimates for a read in
every cycle, and the kit's SRAM views are typical only.


Release 5.0
-----------

Release 5.0 adds a third product, the compact derivative, for a chip that is
costed on die area. It is the base's netlist, byte for byte, with the four
256x128 SRAMs, in an outline of 172.8 x 98.55 um: 2,394.6 um² less an
instance (12.3%) and 4,789 um² less on a chip with two. The function, the
register map, the firmware, both speed grades and the port budgets are the
base's. The base and the wide derivative stay as released.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - View
     - Base
     - Compact derivative
   * - GDS
     - ``build/views/calicut_npd.gds`` (``make signoff``)
     - ``build/compact/views/calicut_npd.gds`` (``make signoff``, or ``make
       layout-compact``)
   * - Liberty, SS and FF, both grades
     - ``views/calicut_npd_ss.lib`` and ``_ff.lib``
     - ``views/compact/calicut_npd_ss.lib`` and ``_ff.lib``
   * - Abstract
     - ``views/calicut_npd.lef``, 197.1 x 98.55 um
     - ``views/compact/calicut_npd.lef``, 172.8 x 98.55 um
   * - West pins (eq_*)
     - release 1.0
     - the same places
   * - East pins (ldpc_*)
     - release 1.0, on the edge at x 197.1 um
     - the same rows, layers and sizes, on the edge at x 172.8 um
   * - North pins (apb_*, hz_*) and south pins (clocks, reset, scan)
     - release 1.0
     - the same places, measured from the west edge
   * - Supplies
     - 18 M9 straps a net
     - the 16 of them that lie within 172.8 um, at the same places
   * - Scan
     - chains of release 3.0
     - chains of its own, of the same lengths; test patterns must be
       generated for it

The chip picks the product by the GDS, abstract and Liberty it places. To
take the compact in place of the base, the chip's floorplan moves the block's
east neighbour, the LDPC front end, 24.3 um west, with its channel on the
same rows. The equalizer abuts the west edge as before, and the APB, head and
zone select, clock, reset and scan connections keep their places, so the
routes to the north and south edges do not change. The supply straps that the
base had at x 175.8 to 190.8 um are gone with the block's east end, and the
others stand where they were. ``make abstract-pins`` checks all of this
against the base's abstract.

The Liberty models are new, because the layout is new. The block's tree gives
core_clk a mean arrival of 214.9 ps at SS and 121.3 ps at FF, and apb_clk
173.0 ps and 98.5 ps; a top that balances its tree to the block's insertion
delay takes these from the models. The SRAM clocks lead the registers by 18.0
to 27.5 ps at SS, inside the 0 to 35 ps window of the base. Power at the
workload is 20.85 mW at 714 ps and 17.16 mW at 943 ps (base 20.72 and
17.06 mW), with the SRAMs counted at 1.2 mW each, and leakage 0.59 mW. The
static drop inside the block is 0.34% at 714 ps with the supplies taken as
ideal at the straps, also with each SRAM at 1.585 mW. Input hold with no
driver is met at every data input at FF, by +15.9 ps at the eq_* pins that
the equalizer abuts and by +1.6 ps at hz_zone[2], the worst, so no buffer is
needed at the top for hold (``runs/release50.rst``).


Release 4.1
-----------

Release 4.1 changes the wide derivative only, by a metal-only ECO on its
release 4.0 layout: core_rst_n no longer reaches the macros' chip enables
(:doc:`specification`, Release 4.1 of the wide derivative). Every cell stays
where it was, so a chip that has taken release 4.0 re-spins six masks, V1,
M2, V2, M3, V3 and M4, and keeps the base layers, M1 and V4 to M9
(``runs/release41.rst``, Masks). The base and the compact derivative are
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - View
     - Wide derivative, release 4.0
     - Wide derivative, release 4.1
   * - GDS
     - ``build/wide/views/calicut_npd.gds``
     - ``build/wide41/views/calicut_npd.gds`` (``make signoff``, or ``make
       layout-wide``)
   * - Liberty, SS and FF, both grades
     - ``views/wide/calicut_npd_ss.lib`` and ``_ff.lib``
     - ``views/wide41/calicut_npd_ss.lib`` and ``_ff.lib``
   * - Abstract
     - ``views/wide/calicut_npd.lef``
     - unchanged, equal to ``views/calicut_npd.lef`` byte for byte
   * - Scan chains
     - chains of release 4.0
     - the same chains and lengths
   * - Reset
     - no SRAM access at any edge with core_rst_n low
     - the access selected for the first such edge completes

The Liberty models are written again from the ECO layout. Their arcs differ
from release 4.0's by the rewired nets only: the block's clock tree, its
port registers and the clock arrivals at them are unchanged (core_clk's mean arrival 215.1 ps at SS and 120.9 ps at FF,
apb_clk's 151.4 ps and 85.4 ps, the SRAM clocks +25.8 and +27.6 ps ahead at
SS).
Power at the workload is 22.18 mW at 714 ps and 16.95 mW at 943 ps, and
the static drop 0.29% and 0.22%, all as in release 4.0.

For firmware, the one difference is a write command that a core reset cuts
at its WRITE step, the last cycle before its macro write. That write now
completes, and the addressed half reads back new, where release 4.0 kept it
old. The command still ends with apb_pslverr, as before, and a firmware that
repeats a write after apb_pslverr writes the same word in either release.
Every other step, a load in flight and the power-up sequence are as before
(:doc:`interface`, Core reset in release 4.1).

Input hold with no driver
~~~~~~~~~~~~~~~~~~~~~~~~~

The check drives each data input with an ideal edge, no input delay (the
limits' minimum of 0) and no driver. Wire and buffers that the top puts
ahead of a pin add to the margin, and a top whose data arrives earlier than
that edge, by clock skew between its launching register and the block or a
faster launch, takes the difference from it. The worst margin of each
product at FF, where each is tightest (``make input-hold``,
``runs/release41.rst``):

.. list-table::
   :header-rows: 1

   * - Product
     - Worst data input
     - eq_* (abutting the equalizer)
     - core_rst_n
   * - Base
     - +1.2 ps, hz_head[0]
     - +12.6 ps
     - +11.3 ps, into ``u_sram0``'s chip enable
   * - Wide derivative, release 4.1
     - +0.3 ps, hz_head[2]
     - +15.3 ps
     - +28.8 ps, into a survivor flop's reset
   * - Compact derivative
     - +1.6 ps, hz_zone[2]
     - +15.9 ps
     - +8.5 ps, into ``u_sram3``'s chip enable

The figures are the same at both grades, because hold does not depend on the
period. At SS every product has +7.7 ps or more. The hz_* inputs are the
tightest on every product: they end at the load_set flops, whose D pins also
take the setup-critical hz_load path, so the layout could not pad them (row
R7-10). A top whose hz_* data can change less than these margins after the
block's clock edge at its pins must add delay ahead of them. The
base and the compact keep core_rst_n in their chip enables, and their
margins there are met, so nothing changes in their layouts.
