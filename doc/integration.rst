Integration notes
=================

calicut_npd is delivered as one hard macro of 197.1 x 98.55 um in ASAP7, with
four fakeram_256x128 SRAMs inside. The SoC places two copies, one per
actuator, both unmirrored, because samples enter on the west edge and
decisions leave on the east edge. Every figure below comes from the sign-off
run of the layout recorded in ``runs/first_route.rst`` unless another run is
named.

Measured behaviour
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run
   * - Throughput
     - 1 decision per cycle
     - 1.0 decision per cycle over back-to-back sectors
     - testbench ``workload`` on the RTL and on both netlists
   * - Sample in to decision out
     - at most 40 cycles, constant
     - 39 cycles, the same for every sample
     - testbench ``workload``
   * - Decision-to-metric loop
     - at most 12 cycles
     - 12 cycles (lags 10, 11, 13 and 14 all disagree with the design)
     - testbench ``workload``
   * - SLVT share
     - at most 25% of cells
     - 45 of 29,421 standard cells (0.15%)
     - ``make slvt-share`` on the final netlist
   * - Worst ACS loop path at SS
     - slack not negative
     - +0.152 ns, ``u_acs.path_metric[34]`` to ``u_acs.path_metric[55]``
     - ``make acs-path`` with the sign-off parasitics
   * - Static IR drop
     - 3% per rail for the block
     - 0.26% (1.8 mV), fed at the block's M9 pins
     - sign-off ``ir``
   * - Power on the workload
     -
     - 28.4 mW at TT, of it 16.7 mW in the SRAMs
     - sign-off ``power``

The drop is measured from the block's own M9 supply pins. The SoC's grid adds
its own drop above them, so the two together must stay within the SoC's budget.

Ports and timing
----------------

The ports and their protocols are in :doc:`interface`. The block was closed
with these budgets at SS (0.63 V, 100 C) with 5% on-chip variation, and hold
also at FF. Port delays count from the mean clock arrival at the block's
registers, which the block's own tree sets (202 ps at SS, 110 ps at FF for
core_clk).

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
   * - core_clk, apb_clk, scan_*
     - south (apb_clk north)
     -
     - scan ports 3 ns in shift mode

Every output comes straight from a flip-flop. Input hold inside the block was
signed off with a BUFx2 driver on every input. Without a driver the flat hold
slack at SS of ``apb_pwdata[7]`` is -8.7 ps (views run), so the top must drive
the inputs through at least a small buffer.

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
  undefined after a scan test.
- After a core reset every coefficient is 0. Send hz_load and wait 16 cycles
  before the first valid sample.
- Send no valid sample in the 16 cycles after hz_load. A sample there is still
  decoded but sets LOAD_OVERLAP.
- A command that ends with apb_pslverr after a reset may or may not have been
  carried out. Write the word again.

GDS and SRAMs
-------------

The kit has no layout for fakeram_256x128, so the GDS holds the SRAMs as empty
cells with their abstract's pins. Sign-off took them as black boxes, and its
DRC and LVS passed on that basis. The SRAM timing views are typical only, so
paths to and from the SRAMs carry a 10% derate and are estimates.

Views
-----

The make target ``views`` (``tools/views.mk``) writes the views of the routed
macro into ``build/views`` and reads the abstract and the timing models back.
All of them come from one run of the layout.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - File
     - View
     - Corner
   * - ``calicut_npd.lef``
     - Abstract with the pins as placed (signals on M4 to M7, VDD and VSS
       on M9). Every layer that the block uses is obstructed over the whole
       block, so nothing of the top can be routed across it.
     -
   * - ``calicut_npd_ss.lib``
     - Liberty timing model
     - SS
   * - ``calicut_npd_ff.lib``
     - Liberty timing model
     - FF
   * - ``calicut_npd.v``
     - Final netlist, without fill, tap and decap cells
     -
   * - ``calicut_npd.spef``
     - Parasitics of the routed design
     - SS, and FF too, because the platform has one set of extraction rules
   * - ``calicut_npd.sdc``
     - Functional constraints as the layout was timed with them (scan_en
       free), with the port delays taken against the routed clock tree
     - SS, whose library the driving cells name
   * - ``calicut_npd.gds``
     - Final GDS
     -

The setup and hold arcs of the models include the block's on-chip variation
derate. The delay arcs do not, and match the routed design once the top
applies the same derate to them as to its own cells.
