Releases
========

calicut_npd is the neural noise-predictive Viterbi detector of a dual-actuator
disk read channel, hardened in ASAP7 as one flat macro. This is its release
history, from the first hand-off to the three products delivered today, with
each release's figures and what a chip that took the release before had to
change.

Release 1.0
-----------

Release 1.0 is commit 2694fbf ("Release 1.0"), the first hand-off: one hard
macro of 197.1 x 98.55 um with four fakeram_256x128 SRAMs inside, its GDS,
its abstract, Liberty models at SS and FF, and the integration notes with the
measured latencies, the SLVT share, the port timing and the rules for
firmware and the sequencer. The network's coefficients and the
partial-response target come from the four SRAMs, written by firmware over APB
and selected by head and zone. The SoC places two copies, one per actuator,
both unmirrored, because samples enter on the west edge and decisions leave on
the east edge. Release 1.0 has no LOAD_STATUS, so an access to 0x018 ends with
apb_pslverr high, as an access to any other unused offset does, changing
nothing and reading 0.

Its figures come from the layout built from the sources of commit 537e4b4 and
its whole sign-off runs (``runs/closure.rst``, ``runs/release.rst``), unless
another run is named. Nothing in the RTL, the constraints or the layout
scripts changed after 537e4b4.

Measured behaviour
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 18 32 28

   * - Figure
     - Limit
     - Release 1.0
     - Measured on
   * - Throughput
     - 1 decision per cycle
     - 1.0 decision per cycle over back-to-back sectors
     - RTL, testbench ``workload``, and the routed netlist in zero-delay
       simulation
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
     - +119.2 ps (FF +238.8 ps)
     - routed layout, sign-off ``slack``
   * - Hold slack, FF and SS
     - 8 ps uncertainty
     - +13.3 ps at FF, +32.8 ps at SS
     - routed layout, sign-off ``slack``
   * - Shift setup, SS
     -
     - +779.4 ps
     - routed layout, sign-off ``slack``
   * - Static IR drop
     - 3% per rail for the block
     - 0.27% (1.89 mV), fed at the block's M9 pins
     - routed layout, sign-off ``ir``
   * - Power on the workload
     -
     - 28.4 mW at TT (28.429 mW), of it 16.7 mW in the SRAMs
     - routed layout with the workload's activity, sign-off ``power``
   * - Placed standard cells, area, utilization
     -
     - 29,948, 4,549.8 um², 54.3%
     - routed layout, sign-off ``placement``
   * - Hold cells
     -
     - 2,330 (scan 1,528, SRAM 140, ports 28, other 634), 1,926 of them
       BUFx2, 401 BUFx4 and 3 BUFx3
     - ``make hold-cells`` (``runs/release20.rst``)

The drop is measured from the block's own M9 supply pins. The SoC's grid adds
its own drop above them, and the two together must stay within the SoC's
budget. The worst setup path at SS and FF ran from core_rst_n, whose budget
is half the period, to the chip enable of SRAM 2.

Outline, pins and supplies
~~~~~~~~~~~~~~~~~~~~~~~~~~

The die is 197.1 x 98.55 um (19,424 um²) and is fixed, and the flow stops on a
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
supplies on M9 from above or beside. Every later release keeps these pins and
straps, and the base's abstract is release 1.0's byte for byte to this day.

The plan stood SRAMs 0 and 1 north, with the hidden layer's fields, and SRAMs 2
and 3 south, with the output layer's fields, both shifts and the target. The
floorplan trial replaced that with upright SRAM pairs at the west and east
ends (``runs/floorplan_trial.rst``), which every layout since keeps.

Ports and timing
~~~~~~~~~~~~~~~~

The block was closed with these budgets at SS (0.63 V, 100 C) with 5% on-chip
variation, and hold also at FF. Port delays count from the mean clock arrival
at the block's registers, which the block's own tree sets (192.9 ps at SS and
106.9 ps at FF for core_clk, 171.5 ps and 97.5 ps for apb_clk). Every
register on a port path lay within 6.2 ps of that mean.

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
behind a BUFx2 driver. Hold at every data input was closed with no driver and
the input delay at 0, so the inputs meet hold however strongly the top drives
them, the equalizer may abut the eq_* pins, and no buffer is needed at the
top for hold. Worst input hold with no driver on the routed layout with
sign-off's parasitics (``make input-hold``):

.. list-table::
   :header-rows: 1

   * - Inputs
     - SS
     - FF
   * - eq_*
     - +39.7 ps (eq_valid)
     - +14.8 ps (eq_sync)
   * - hz_*
     - +30.9 ps (hz_load)
     - +13.2 ps (hz_load)
   * - apb_p*
     - +22.3 ps (apb_pwdata[6])
     - +10.6 ps (apb_pwdata[6])
   * - core_rst_n
     - +32.2 ps
     - +16.8 ps
   * - scan_*
     - +45.0 ps (scan_in[15])
     - +17.3 ps (scan_in[15])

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
2 ps. A top that balances its tree to the block's insertion delay launches
the equalizer's data about that long after the edge at the block's pin,
which covers the hold values.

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
~~~~~~~~~~~~~~~~~~~~~~~

core_clk ran at 943 ps and apb_clk at 5 ns, asynchronous to each other, and
both at 10 ns in scan shift. Each reset is synchronous to its own clock. Scan
had 16 chains, chains 0 to 14 on core_clk (285 or 286 flops) and chain 15 on
apb_clk (183 flops). ASAP7's scan flop has only an inverted output, so a chain
of odd length inverts. ``make scan-sim`` flushed all 16 chains of the final
netlist.

Release 1.0 gave firmware and the sequencer these rules:

- Write the coefficient sets over APB before the first load. SRAM contents are
  undefined after a scan test, because a capture cycle can write an SRAM, so
  write them again after one.
- scan_en is a static test signal. Both sign-off modes hold it, so its own
  transitions are not timed. Change it with the clocks stopped, or at the
  shift clock with the 3 ns port budget of scan shift (release 3.0 times it).
- After a core reset every coefficient is 0. Send hz_load and wait 16 cycles
  before the first valid sample.
- Send no valid sample in the 16 cycles after hz_load. A sample there is still
  decoded but sets LOAD_OVERLAP.
- A command that ends with apb_pslverr after a reset may or may not have been
  carried out. Write the word again.

Estimates and views
~~~~~~~~~~~~~~~~~~~

- The kit has no layout for fakeram_256x128, so the GDS holds the SRAMs as
  empty cells with their abstract's pins. Sign-off's DRC and LVS took them as
  black boxes, and DRC ran on 40 of the die's 200 windows.
- The SRAM timing views are typical only, so paths to and from the SRAMs carry
  a 10% derate and are estimates. The worst setup path at SS ended at an SRAM
  chip enable.
- The SRAM power in sign-off's figure is the Liberty power of each SRAM
  (internal energy at every edge of its clock pin, and leakage) plus the
  1.2 mW per SRAM that the specification adds. In release 1.0 the clock pin's
  energy at every core_clk edge was most of it. The drop uses the same power.
- Sign-off's proof of the netlist against the RTL holds scan_en at 0, and 851
  of 13,973 compare points (the path metrics) rest on 20,000 random cycles.
  The proof of the placed netlist in CI compared and proved all 629 of its
  compare points.
- Throughput, latencies and the loop depth were measured by the testbench on
  the RTL, and the routed netlist passes the same runs in zero-delay
  simulation. Everything else was measured on the routed layout.

The abstract and the two timing models are committed in ``views/``, each with
a first line saying how it was made. ``make views`` writes them with the rest
of the views into ``build/views`` and reads the abstract and the models back
against the layout, every whole sign-off run compares the committed files
with a fresh build, and ``make views-update`` copies a new build into
``views/``.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - File
     - View
     - Corner
   * - ``views/calicut_npd.lef``
     - Abstract with the pins as placed (signals on M4 to M7, VDD and VSS on
       M9), every layer obstructed over the whole block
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

Sign-off and status
~~~~~~~~~~~~~~~~~~~

The release run with ``--release`` at commit daa4075 gave SIGNOFF PASS (30
passed, record 18 of 18, nothing pending), and the own checks passed 5 of 5.
``make signoff`` in a fresh clone of 2694fbf rebuilt the final DEF and the
views byte for byte and passed again in 18 minutes, and CI passed in a fresh
clone (8 steps, 8 minutes; ``runs/release.rst``).

Closed: every target of its table, the fixed outline, input hold with no
driver, the post-route ECO stage (it found nothing to repair,
``runs/eco.rst``), and the views, which sign-off holds to a fresh build.

Open, with reasons:

- The SRAMs are black boxes in the GDS and in DRC and LVS, and their timing
  and power are typical-only estimates, because the kit ships no layout and
  only a typical view for fakeram_256x128.
- One mutant survives the testbench (u_coef.ideal_write stuck at 1). It writes
  the value that the enable would have written, since the taps change only at
  a load write or a reset, so it changes no output and no test can catch it.
- The block has 29,948 placed cells against the planned 48,000, because no
  network from N = 4 to 8 comes within 10% of the plan (``runs/size.rst``).
  N = 8, the nearest and the largest network the set map holds, was taken,
  and the planned size is corrected to the measured one. Nothing was padded
  or cut. It stays the one figure of every later release away from the plan.

Release 1.1
-----------

Release 1.1 (commit dad10b9) adds the read-only APB register LOAD_STATUS at
0x018 (:doc:`interface`, Load status). It holds the set of the last completed
load, a loaded flag and a count of loads, and crosses into apb_clk as a
snapshot under a two-phase handshake, so that firmware can see which
coefficient set the detector runs with. Nothing else at the ports changes.
Decisions stay bit-exact, 39 cycles, one a cycle, and the loop 12.

Strobes 9 cycles apart each complete a load, so the status can change every 9
core_clk cycles, faster than any synchronizer into apb_clk can follow, and its
three fields must stay together. It therefore crosses as a 16-bit snapshot
under a free-running two-phase handshake, and a read returns SET, LOADED and
LOADS of one state of the core. The change adds 35 core_clk flops (the three
registers, the synchronizer, the acknowledge and the snapshot) and 20 apb_clk
flops (the request, the first-round flag, the synchronizer and the APB
register), and changes no other register, port or latency.

.. list-table:: LOAD_STATUS at 0x018 in release 1.1
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Contents
   * - 6:0
     - SET
     - the set of the last completed load
   * - 7
     - LOADED
     - a set has been loaded since the last core reset
   * - 15:8
     - LOADS
     - the count of completed loads
   * - 31:16
     -
     - read 0 (bit 16 becomes CANCELLED in release 2.1)

The register is read-only, and a write ends without error and changes
nothing. A core reset clears the three fields with the rest of the core. In
release 1.1 an APB reset also clears LOAD_STATUS, which then reads 0 until the
first new copy of the core's state arrives. The core's side of the request
synchronizer is not reset by core_rst_n, and in release 1.1 neither is the
core's side of the LOAD_STATUS handshake.

It was made as a functional ECO on the routed database of release 1.0
(``runs/eco1.rst``, ``runs/release11.rst``). A patch of the RTL and testbench
was applied in a copy, the patch logic (257 cells) was placed in free sites
with every 1.0 cell locked, the changed nets were routed again, and a sign-off
configuration of its own held the layout to 1.0's with a ``[frozen]`` table.
The outline, the pins, the supplies and every placed cell of 1.0 stay where
they were. Those files live in its release commit, and from release 2.0 the
mainline carries its function in ``rtl/`` and ``tb/``.

Figures of release 1.1, from its whole sign-off runs (``runs/signoff.csv``,
name calicut_npd_eco1, and ``runs/release11.rst``) and the own checks and
port path report on its layout with that run's parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, core_clk at SS
     - +119.2 ps
     - +111.7 ps
   * - Hold, FF and SS
     - +13.3 ps and +32.8 ps
     - +10.3 ps and +29.1 ps
   * - Input hold with no driver, FF (SS)
     - +10.6 ps (+22.3)
     - eq_* +14.2 ps (+40.0), hz_* +10.8 ps (+28.0), apb_p* +11.5 ps
       (+23.2), core_rst_n +8.5 ps (+21.6)
   * - Port paths, setup SS and hold FF
     - eq_* +279 and +33 ps, hz_* +187 and +24 ps, ldpc_* +279 and +72 ps
     - eq_* +279 and +33 ps, hz_* +187 and +21 ps, ldpc_* +279 and +73 ps
   * - Standard cells, area
     - 29,948, 4,549.8 um²
     - 30,205, 4,586.7 um²
   * - SLVT share
     - 0.91%
     - 0.90% of 30,205
   * - Power at the workload, static drop
     - 28.4 mW, 0.27%
     - 28.5 mW (28.504 mW), 0.27%
   * - Scan
     - 16 chains of 285 or 286 flops, chain 15 of 183
     - chain 6 has 320 flops and chain 15 has 203, the other chains are
       unchanged
   * - Hold cells
     - 2,330
     - release 1.0's 2,330, and the ECO's 55 SI buffers

The models move by less than 2 ps at every port but three groups, whose new
loads come from the LOAD_STATUS logic. At 20 ps transitions
(``scripts/model_constraints.py``):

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

Firmware can read LOAD_STATUS to check each load. After the sequencer's
strobes in a servo gap, a read at least 8 apb_clk cycles after the last
completed load shows SET equal to the last set selected and LOADS higher by
the number of loads. A missing or cancelled strobe shows as a short count,
and LOADED low after a core reset says that no set has been loaded yet. An
APB reset clears the register for up to five apb_clk cycles.

Status: signed off. The record run at commit 7566443 gave SIGNOFF PASS (30
passed), and the release run, with the final testbench patch, SIGNOFF PASS
with ``--release`` (31 passed, record 18 of 18). The own checks passed 5 of 5,
and CI passed in a fresh clone (9 steps, 9.5 minutes). ``make signoff`` in a
fresh clone of dad10b9 rebuilt release 1.0 and then 1.1, each byte for byte,
and passed both in 37 minutes (``runs/release11.rst``).

Open in release 1.1: the minimum APB reset and the 8-cycle bound of
LOAD_STATUS are derived for the specified clocks. With a slower core_clk the
rules of :doc:`specification` apply, and only zero-delay simulation and the
timing constraints stand behind the crossing (no metastability is
simulated). At core_clk 3.3 ns the testbench holds the first reads after an
APB reset to the window R + 1 to R + 5 that the specification derives for the
specified clocks. A late synchronizer could stretch it to R + 7 there, which
no simulation shows. The release 1.0 testbench waits on clock edges inside
tasks, and Verilator was seen to skip an edge when a task began to wait on
one edge at the instant of the other (at core_clk 3.3 ns). The testbench of
release 1.1 and later waits on events instead.

.. list-table:: Taking release 1.1 after release 1.0
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - Masks
     - All, because the ECO placed 257 new cells in free sites and routed on
       every layer
   * - GDS
     - New: ``build/flow/results/eco1/final.gds`` of release commit dad10b9
       (``make release11`` builds it under ``build/release11/calicut-npd``)
   * - Liberty, SS and FF
     - New: ``views/eco1/calicut_npd_ss.lib`` and ``_ff.lib`` of dad10b9
   * - Abstract, pins, outline, supplies, blocked layers
     - Unchanged: ``views/calicut_npd.lef``, which the ECO layout rebuilds
       byte for byte
   * - Firmware
     - Nothing required. LOAD_STATUS is new and can be read as above
   * - Test patterns
     - Generated again, because chains 6 and 15 changed

The integrator swaps the GDS and the two Liberty models, keeps the abstract
and the floorplan, and times the top again.

Release 2.0
-----------

Release 2.0 recovers the power and area that release 1.0 left, in a new base
layout that the chip takes as a drop-in, and builds in spare cells for fixes
in metal only (``runs/release20.rst``; :doc:`specification`, Power, hold and
spare cells; review rows R4 in :doc:`design_review`). It keeps the function
of release 1.1 and the abstract of release 1.0, and changes three things in
the base layout. Its release commit is 49ac337, and its figures come from the
layout that ``make signoff`` builds from the sources of commit 0467eb0 at six
threads.

- The mainline RTL and testbench are those of release 1.1 (LOAD_STATUS), and
  ``tb/`` equals the testbench locked for it.
- Each SRAM is clocked through its own clock gate, whose enable is the SRAM's
  chip enable, so it sees only the edges at which it acts. The SRAM power at
  the workload fell from 16.7 mW to 5.3 mW, 4.8 mW of which is the allowance
  of 1.2 mW per SRAM in the limits.
- The scan chains are stitched again by clock leaf once the clock tree
  stands, and hold repair may use the kit's hold cells: 933 hold cells against
  2,330 in release 1.0 (scan links 244 against 1,528).
- 15 clusters of spare cells (810 cells, 2.01% of the cell area) stand fixed
  on a grid over the rows, out of the chains, with inputs tied and outputs
  open.
- The pins are placed from the hand-off abstract, which the new layout
  rebuilds byte for byte.
- ``make release11`` rebuilds and signs off releases 1.0 and 1.1 from the
  files of dad10b9 in ``build/release11/calicut-npd``. The copy's lock is the
  testbench and limits that the release commit itself holds, so its ``lock``
  item compares that commit with itself and cannot fail. It shows that the
  copy is whole, not that it matches the current lock.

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
     - 16.9 mW (16.948 mW, goal at most 19.0)
   * - of it SRAMs, clock network, sequential, combinational
     - 16.7, 1.7, 4.6, 5.6 mW
     - 5.3, 1.7, 4.5, 5.4 mW
   * - of it leakage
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
   * - Hold cells (scan, SRAM, ports, other)
     - 2,330 (1,528, 140, 28, 634) and 55 SI buffers
     - 933 (244, 78, 83, 528)
   * - SLVT share
     - 0.90%
     - 3.39% (996 of 29,388)
   * - ACS loop, SS
     - +171 ps
     - +171 ps
   * - Static drop
     - 0.27%
     - 0.35%
   * - Scan
     - 16 chains, up to 320 flops
     - chains 0 to 14 of 287 or 288 flops, chain 15 of 203
   * - DRC, LVS
     - 0, clean
     - 0, clean

The SRAM figure is each SRAM's Liberty power (0.13 mW, nearly all leakage,
since each SRAM clock now runs only in the 0.047% of the workload's cycles in
which the SRAM is enabled) and the 1.2 mW per SRAM that the specification adds
as if each read every cycle. That allowance makes 4.8 mW of the 16.9 mW, and
the SRAM power stays an estimate. The SRAM clock offsets were known only as
the flow's estimates at global routing.

Spare cells for fixes in metal: 15 clusters of 54 cells on a grid over the
rows, every row within 28.3 um of one (:doc:`specification`, Spare cells).
Each holds INVx1 and INVx2, BUFx2 and BUFx4, NAND2x1, NOR2x1, AND2x2, OR2x2,
AO21x1, AOI21x1, OAI21x1, XOR2x2, XNOR2x2, six SDFHx1 and twelve TIELOx1
(LVT), 91.0 um² in all. Every input is tied low and every output is open. The
instances are named ``spare_c<cluster>_<kind>_<n>`` and are in the GDS, the
netlist and the power and cell figures. They are in no scan chain and need
nothing from the SoC.

The block has full scan with 16 chains of muxed scan flops. Chain 15 holds the
apb_clk flops and chains 0 to 14 the core_clk flops, so no chain mixes clocks.
From release 2.0 each chain is stitched by clock leaf, chain 15 with its 203
apb_clk flops too. The last flop of each chain must be a reset flop that
captures from its own clock alone, as before, and a chain without one trades
its last flop for the nearest such flop of another core chain. Neighbours on
one leaf see the same clock edge, so most links need no hold cell. The
flop-to-flop scan wire fell from 10,514 um to 9,073 um. In shift mode both
clocks run at 100 MHz and scan_en is 1, and the clock gates pass the clock,
the new SRAM clock gates too, while the SRAM chip enables stay low, so shift
writes no SRAM. A capture cycle can, so the SRAM contents are undefined after
a scan test.

Status: signed off. The layout gave SIGNOFF PASS with ``--record`` (29
passed, goals of power at most 19.0 mW and setup at least +100 ps at SS met),
and again at release commit 49ac337 with ``--release`` (30 passed, nothing
pending, record 18 of 18). The own checks passed 8 of 8, and ``make
equivalence`` proved the placed netlist, spares included, equal to the RTL.
``make signoff`` in a fresh clone of the release commit rebuilt the layout and
the views byte for byte (the GDS but for its date stamps) and passed again in
23 minutes. ``make release11`` in a fresh clone of commit 5cf4bbb gave SIGNOFF
PASS for releases 1.0 and 1.1 in 38 minutes.

Closed: power, hold cells, spare cells, the unchanged abstract, the release
1.1 rebuild command, and the review rows R4 but R4-8 (scan_en timing).

Open: the items of releases 1.0 and 1.1. The SRAM clock offsets are known only
as the flow's estimates at global routing. scan_en stays a static test signal
whose own transitions are not timed, and a scan capture can write the SRAMs.
The count of hold cells by class rests on cell names and connectivity.

.. list-table:: Taking release 2.0 after release 1.1
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - Masks
     - All, because the layout is new
   * - GDS
     - New: ``build/views/calicut_npd.gds`` of release commit 49ac337
       (``make signoff``, or ``make synth flow-final views``)
   * - Liberty, SS and FF
     - New: ``views/calicut_npd_ss.lib`` and ``_ff.lib``
   * - Abstract, pins, outline, supplies, blocked layers
     - Unchanged: ``views/calicut_npd.lef``
   * - Firmware
     - Nothing. Function, registers and latency are release 1.1's
       (LOAD_STATUS at 0x018), and decisions are bit-exact
   * - Test patterns
     - Generated again, because the chains were stitched afresh

The integrator swaps the GDS and the two Liberty models and times the top
again. Release 1.1's views stay in its release commit dad10b9, and ``make
release11`` rebuilds and signs them off.

Release 2.1
-----------

Release 2.1 adds LOAD_STATUS bit 16, CANCELLED, as a change in metal only on
the routed release 2.0 layout (``runs/release21.rst``; :doc:`interface`,
Cancelled loads; :doc:`specification`, Spare cells; review rows R5 in
:doc:`design_review`). Its release commit is f5ce740, and its figures come
from the layout that ``make flow-eco2`` builds from the sources of commit
5c507c9. No cell was added, removed, resized or moved, so the base layers,
M1, V4 to V9, M5 to M9 and the power grid are those of release 2.0.

- CANCELLED is set when a strobe on hz_load comes 1 to 8 cycles after an
  earlier one and so cancels its coefficient write, and is cleared only by a
  core reset. LOADS does not count a cancelled load, so without the flag
  firmware saw a strobe sent too soon after another only as a missing load.
  The flag crosses in the same snapshot as SET, LOADED and LOADS, now 17 bits,
  and an APB reset does not reach it, so the first copy after an APB reset
  carries CANCELLED as the core holds it. Bits 31:17 read 0, and nothing else
  changes at the ports. The decisions stay bit for bit those of release 2.0,
  39 cycles after their samples, one a cycle, with the 12-stage loop.
- The function adds 2 core_clk flops (the flag and its bit of the snapshot)
  and 1 apb_clk flop (its bit of the APB register).
- The RTL and testbench of release 2.0 stayed as they were, and
  ``eco/eco2.patch`` of f5ce740 made the 2.1 copy (``make eco2-src``). The
  patched bench checks every LOAD_STATUS read as 17 bits, strobe pairs 1 to
  11 cycles apart and the resets around the setting edge.
- The logic sits on 14 spare cells of cluster c5 (three SDFHx1 and eleven
  gates), wired as ``eco/eco2_map.tcl`` lists, by ``flow/metal_eco.tcl`` on
  the final 2.0 database. 38 nets were routed on M2 to M4.
- The new flops are on the leaves of their scan neighbours and in the chains
  of their own clock, the two core flops between load_step[2] and
  load_step[3] in chain 5 and the APB flop ahead of apb_state[0] in chain 15,
  with scan enable from a scan_en leaf that runs on M2 to M4 only. Chain 5 has
  289 flops and chain 15 has 204, whose scan_out no longer inverts, so test
  patterns of release 2.0 do not fit release 2.1.
- ``make clock-arrival`` measures the SRAM clock leads and the port
  registers' offsets from sign-off's parasitics, ``make eco2-masks`` compares
  the masks, and ``scripts/eco_report.py`` and ``scripts/release_compare.py``
  report the spares used and the figures before and after.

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
   * - Static drop, DRC, LVS
     - 0.35%, 0, clean
     - 0.35%, 0, clean
   * - Mean clock arrival core_clk, SS and FF
     - 204.5 ps, 115.6 ps
     - 204.5 ps, 115.6 ps
   * - Port registers from their clock's mean, SS
     - within 7.3 ps
     - within 7.3 ps
   * - SRAM clock leads over the core_clk registers, SS (FF), routed
     - +14.4 to +20.0 ps (+6.4 to +10.7)
     - +14.4 to +20.0 ps (+6.4 to +10.7)
   * - Placed standard cells, area
     - 29,388, 810 spares, 4,529.3 um²
     - 29,388, 4,529.3 um², 14 spares in use, 796 left
   * - Chains
     - 287 or 288 flops, chain 15 of 203
     - chain 5 of 289, chain 15 of 204 (not inverting)
   * - Masks that differ from release 2.0
     -
     - V1, M2, V2, M3, V3, M4

Firmware that sees LOADS lower than it expected reads CANCELLED. Newly set
means a strobe came too soon after another, and still clear means a strobe
went missing.

Cluster c5 stands 2 to 10 um from the load step logic and 10 to 25 um from the
LOAD_STATUS flops. The RTL of the flag was mapped by hand onto the gates at
hand, with the nets of release 2.0 that already carry the terms it needs
(:doc:`specification`, Spare cells):

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Spare
     - Function
   * - ``spare_c5_sdfh_0``
     - CANCELLED (core_clk, clknet_leaf_43_core_clk). D =
       AOI21(QN, OR2(not load_strobe, NAND2(step <= 9, step != 0)),
       not core_rst_n)
   * - ``spare_c5_sdfh_1``
     - Snapshot bit 16 (core_clk, same leaf). D = OAI21(hold, QN of the
       flag, OR2(take, QN)), with hold and take from XNOR2 and XOR2 of the
       request synchronizer and the acknowledge
   * - ``spare_c5_sdfh_2``
     - LOAD_STATUS bit 16 (apb_clk, clknet_leaf_3_apb_clk). D = AOI21(hold,
       QN, AO21(INV(hold), QN of the snapshot bit, not apb_presetn))
   * - ``spare_c5_oai21_1``
     - apb_prdata[16] D = OAI21(word 6 not read, QN of bit 16, old term), in
       place of the old inverter's output

Status: signed off. The layout gave SIGNOFF PASS with ``--record`` under
``signoff/calicut_npd_eco2.toml`` (30 passed, ``frozen`` with ports, pins,
pin order, outline, placement, base layers and the held layers M1, V4 to V9
and M5 to M9, goals of no cell added, removed, resized or moved, power at most
19.0 mW and setup at least +100 ps at SS, ``equiv`` and ``rtl`` against the
patched RTL), and again with ``--release`` (31 passed, nothing pending,
record 18 of 18). Release 2.0 passed its own configuration in the same
session (30 passed). The own checks passed 9 of 9 on each layout. ``make
signoff`` in a fresh clone of release commit f5ce740 rebuilt both layouts and
the 2.1 views byte for byte and passed both in 49 minutes, and CI passed there
(9 steps, 11.7 minutes).

Closed: the function, the metal-only ECO with the masks held, the review rows
R5, and the measured SRAM clock offsets.

Open: the items of releases 1.0, 1.1 and 2.0 but the SRAM clock offsets.
Sign-off's ``frozen`` item layer/M1 counts each V1 via landing as an M1
change, so its except list names the 34 nets whose V1 vias changed (two name
patterns and 12 names), and the M1 mask itself is held by the own mask
comparison. Test patterns for the new chains are not generated here. The
strobe-pair checks ride in the run ``load_status``, because sign-off takes 12
runs.

.. list-table:: Taking release 2.1 after release 2.0
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - Masks
     - New V1, M2, V2, M3, V3 and M4. Every other mask as in release 2.0
   * - GDS
     - New: ``build/views_eco2/calicut_npd.gds`` of f5ce740 (``make
       signoff``, or ``make synth flow-final eco2-synth flow-eco2
       eco2-views``)
   * - Liberty, SS and FF
     - New: ``views/eco2/calicut_npd_ss.lib`` and ``_ff.lib``
   * - Abstract, pins, outline, supplies, blocked layers
     - Unchanged: ``views/calicut_npd.lef``
   * - Firmware
     - Nothing required. LOAD_STATUS bit 16 CANCELLED is new, and decisions
       are bit-exact, latency 39, loop 12
   * - Test patterns
     - Generated again, because chains 5 and 15 changed

The integrator swaps the GDS and the two Liberty models and times the top
again. At f5ce740 release 2.0's views stay in ``views/``, and ``make
signoff`` of that commit rebuilds and signs off both releases.

Release 3.0
-----------

Release 3.0 adds a 1.40 GHz speed grade, closed in a new base layout that the
chip takes as a drop-in, and signs off the same layout at the standard
1.06 GHz (``runs/release30.rst``; :doc:`specification`, Speed grades; review
rows R6 in :doc:`design_review`). Its release commit is 55d61f9. This layout
is the base product to this day.

- The mainline RTL and testbench are those of release 2.1, whose CANCELLED
  flag was a metal change on release 2.0 and is now part of the RTL, and
  ``tb/`` equals the testbench locked for it. Decisions, the registers, the 39
  cycles and the loop of 12 are unchanged.
- core_clk is 714 ps in the functional constraints and the design file of
  the fast grade, and 943 ps under ``constraints/standard.sdc`` and
  ``design_standard.json``. The neighbours' port budgets stay the same
  absolute times.
- Synthesis maps at 943 ps, because its 714 ps netlist would start at 55.2%
  of the fixed core, and the layout closes 714 ps by repair with 25 ps in hand
  at placement, sizing and SLVT (13.95% of the cells). No RTL register moved.
- scan_en is timed in shift mode as an input like any other, with 0 to 3 ns
  of the 10 ns cycle as its budget in both domains, so its rising and falling
  edges are checked for setup and hold at SS and FF (row R4-8 of release
  2.0), and its tree is built for it. Up to release 2.1 shift held it at 1.
- The port buffers are held through repair. The scan_en paths that launch on
  one clock and end on the other get one cycle of the capturing clock as
  their bound, with no hold check.
- The chains are stitched afresh, with the CANCELLED flops as ordinary flops
  of the RTL (``make scan-sim`` traces them from the netlist).
- The floorplan script tests the starting utilization itself and prints the
  sizing rule's die for information. Up to release 2.1 it stopped when the
  rule's die for the netlist came out larger than the fixed one. With the
  release 2.1 function (three flops and a few gates more) the cells come to
  4,258.5 um², and the rule's die rounds up by one row and a few sites to
  197.64 x 98.82 um, although the netlist fills only 52.6% of the fixed core.
- ``make release21`` rebuilds and signs off releases 2.0 and 2.1 from the
  files of f5ce740.

Releases up to 2.1 have the 943 ps grade only. The chip picks the grade by its
core_clk. The models' arcs do not depend on the period, so the same two
Liberty files serve both grades, and the top is timed with its own core_clk. The block's constraints take the period from the
Tcl variable ``core_period_value`` or the environment variable
``CORE_PERIOD_VALUE`` (in ps, 714 by default), and ``constraints/standard.sdc``
sets 943 ahead of ``constraints/calicut_npd.sdc``. The port budgets are the
same absolute times at both grades (eq_* 380 ps in, ldpc_* 425 ps out, hz_*
470 ps in, APB 2.5 ns), so the neighbours see no change. core_rst_n and the
scan ports in functional mode keep half the period, 357 ps at 714 ps.
Functional mode still holds scan_en at 0, the tester may change it at the
shift clock within the 3 ns budget, and the capture paths are timed at the
shift clocks. A scan capture can still write an SRAM. The LOAD_STATUS bound
stays 8 apb_clk cycles and the minimum APB reset one apb_clk cycle at both
grades (:doc:`specification`, Load status).

Every figure comes from the layout that ``make synth flow-final`` builds from
the sources of commit 7967d91 (no later commit changes an input of synthesis
or the flow) at the default six threads, from its whole sign-off runs with
``--record`` under both configurations (``signoff/calicut_npd.toml`` at
714 ps, ``signoff/calicut_npd_standard.toml`` at 943 ps) and from the own
checks with each run's parasitics (``runs/release30.rst``,
``runs/signoff.csv``). Release 2.1's column is its layout as ``make
release21`` rebuilt it, timed at 943 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (943 ps)
     - 3.0 at 1.40 GHz (714 ps)
     - 3.0 at 1.06 GHz (943 ps)
   * - Setup, core_clk at SS (FF)
     - +136.0 ps
     - +19.1 ps (+110.6)
     - +141.2 ps (+251.2)
   * - Hold, FF and SS
     - +9.2 ps and +34.3 ps
     - +9.1 ps and +34.3 ps
     - +9.1 ps and +34.3 ps
   * - Shift setup SS, hold FF
     - +763.8 ps (scan_en held), +13.8 ps
     - +709.2 ps, +9.1 ps
     - +709.2 ps, +9.1 ps
   * - Power at the workload (TT), goal
     - 16.95 mW
     - 20.72 mW, at most 23.5
     - 17.06 mW, at most 19.0
   * - of it SRAMs, clock network, sequential, combinational
     - 5.32, 1.68, 4.55, 5.40 mW
     - 5.32, 2.20, 5.95, 7.25 mW
     - 5.32, 1.67, 4.52, 5.54 mW
   * - of it leakage
     - 0.56 mW
     - 0.58 mW
     - 0.58 mW
   * - Energy a decision
     - 16.0 pJ (release 2.0)
     - 14.8 pJ (16.8 pJ allowed)
     - 16.1 pJ
   * - Port paths, setup SS and hold FF
     - eq_* +258 and +38 ps, hz_* +185 and +29 ps, ldpc_* +287 and +71 ps
     - eq_* +82 and +29 ps, hz_* +19 and +20 ps, ldpc_* +93 and +69 ps
     - eq_* +311 and +29 ps, hz_* +248 and +20 ps, ldpc_* +322 and +69 ps
   * - Input hold with no driver, FF (SS)
     - +15.1 ps (+30.2)
     - +1.2 ps at hz_head[0] (+7.7)
     - the same
   * - ACS loop, SS
     - +171 ps
     - +51 ps
     - +280 ps
   * - Static drop
     - 0.35%
     - 0.39%, also with SRAMs at 1.585 mW
     - 0.30%
   * - Placed standard cells, area
     - 29,388, 4,529.3 um²
     - 29,946 with 810 spare cells, 4,579.4 um²
     - the same layout
   * - Utilization at the floorplan, routed
     -
     - 52.6%, 54.5%
     - the same layout
   * - SLVT share
     - 3.39%
     - 13.95% (4,178 of 29,946)
     - the same layout
   * - Hold cells (scan, SRAM, ports, other)
     - 933 (244, 78, 83, 528), release 2.0
     - 1,024 (357, 61, 89, 517)
     - the same layout
   * - Spare cells
     - 810, 2.01%, 14 in use
     - 810 in 15 clusters, 1.99%, rows within 28.3 um
     - the same layout
   * - Chains
     - 287 to 289, 204
     - 0, 2, 5, 7, 10 and 12 of 287 (inverting), the others of 288, chain
       15 of 204 (not inverting)
     - the same layout
   * - Port-register skew, sign-off's worst of both modes and all corners
     - 7.3 ps
     - 5.4 ps (4.6 ps in the functional mode at SS)
     - the same
   * - DRC, LVS, coverage, mutants
     - 0, clean
     - 0, clean, 98.8% and 97.7%, 100% and 95%
     - the same

The worst setup path at 714 ps runs from hz_zone into the coefficient store,
whose 470 ps budget leaves 244 ps inside the block. The 16.8 pJ allowed is
the 23.5 mW goal over one decision every 714 ps.

Status: signed off at both grades. The layout gave SIGNOFF PASS in a whole run
of each configuration with ``--record`` (29 passed each, goals of power at
most 23.5 mW at 714 ps, and power at most 19.0 mW and setup at least +100 ps
at SS at 943 ps, met), and again with ``--release`` at release commit 55d61f9
(30 passed each, nothing pending, record 18 of 18). The own checks passed 9 of
9 at each grade, and ``make equivalence`` proved the final netlist, spares
included, equal to the RTL. ``make signoff`` in a fresh clone of 55d61f9
rebuilt the layout and the views byte for byte (the GDS but for its date
stamps) and passed both grades again in 45 minutes, and CI passed there (9
steps, 10.5 minutes). ``make release21`` in a fresh clone of 7967d91 rebuilt
releases 2.0 and 2.1 and passed both in 54 minutes.

Closed: the 1.40 GHz grade with its power goal, the standard grade on the same
layout with its setup and power goals, the review rows R6, scan_en's timing in
shift mode (R4-8), and the SLVT split by unit.

Open: the items of releases 1.0 to 2.1 but R4-8. Sign-off's drop check counts
each SRAM at the 1.2 mW of the limits, a figure for 1.06 GHz. The drop with
1.585 mW per SRAM comes from a run of sign-off's ``ir`` check alone under
``signoff/calicut_npd_ir.toml``, which cannot include the locked limits
because they set that figure. It gave the same 0.39%, since the lowest point
lies in the logic. At 714 ps the block has +19.1 ps of setup at SS and, with
no driver at its inputs, +1.2 ps of hold at hz_head[0] at FF. Test patterns
for the 3.0 chains are not generated here. The hold-cell count by class rests
on cell names and connectivity.

.. list-table:: Taking release 3.0 after release 2.1
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - Masks
     - All, because the layout is new
   * - GDS
     - New: ``build/views/calicut_npd.gds`` (``make signoff``, or ``make
       synth flow-final views``)
   * - Liberty, SS and FF
     - New: ``views/calicut_npd_ss.lib`` and ``_ff.lib``, one pair for both
       grades
   * - Abstract, pins, outline, supplies, blocked layers
     - Unchanged: ``views/calicut_npd.lef``
   * - Firmware
     - Nothing. Function, registers and latency are release 2.1's
       (LOAD_STATUS with CANCELLED), decisions bit-exact, latency 39, loop 12
   * - Test patterns
     - Generated again, because the chains were stitched afresh

Release 2.1's views stay in its release commit f5ce740, and ``make
release21`` rebuilds and signs off releases 2.0 and 2.1 from it.

Release 4.0
-----------

Release 4.0 adds a second product, the wide derivative, for a chip that takes
the kit's 256x256 SRAM (``runs/release40.rst``; :doc:`specification`, Wide
derivative; :doc:`interface`, Wide derivative; review rows R7 in
:doc:`design_review`). It holds the coefficients in two 256x256 SRAMs in place
of the four 256x128 (fakeram7_256x256, 33.25 x 84 um, 256-bit words, no
write mask), and keeps the function, the register map, the ports, the pins and
the abstract of the base, so the chip's floorplan and firmware take
either product unchanged. Its release commit is dd9d603. The base stays as
released: its netlist, built from the release 4.0 sources, and its layout are
those of release 3.0 byte for byte.

- The define ``NPD_WIDE_SRAM``, which ``design_wide.json`` and
  ``design_wide_standard.json`` give, selects the derivative's coefficient
  store and SRAM wrapper. SRAMs 0 and 1, and 2 and 3, are the two halves of
  the words of ``u_coef.u_sram01`` and ``u_coef.u_sram23``. A load reads them
  at the same edges as before, and a write command becomes a
  read-modify-write through the hold register, two core_clk cycles longer. A
  request seen low after accept withholds the acknowledge (``request_lost``,
  row R7-2).
- The layout (``flow/config_wide.mk``) keeps the outline, pins and grid of the
  base, with one macro upright at each end of the core, pins facing the logic,
  the spare clusters spread over the wider band, and the floorplan's repair
  held to the flow's cell list.
- The write data pins keep no hold check, because the registers behind the
  merge never change at a write edge, and an assertion in ``npd_coef`` checks
  that in every simulation. Without that, the first layout took 1,212 hold
  cells, over the limit.
- Sign-off refuses the locked limits' power figure for the 256x128 on a layout
  without it, so the derivative's configurations include
  ``signoff/calicut_npd_wide.limits.toml``, which ``scripts/wide_limits.py``
  writes from the locked limits without that entry and ``make wide-limits``
  checks.
- The own checks, pictures and flow reports take the SRAM master, and ``make
  PRODUCT=wide`` runs every target on the derivative in ``build/wide``.
  ``make signoff`` builds and signs off both products, and ``make release30``
  rebuilds release 3.0 from 55d61f9.

Firmware is the same for both products. It writes SRAMs 0 to 3 with 128-bit
words, and in the derivative each pair shares the words of one macro. A write
command there reads the macro word, merges the staging word into its half and
writes it back, so apb_pready of a write can come ceil(2 T\ :sub:`core` /
T\ :sub:`apb`) apb_clk cycles later than in the base, one at either grade.
Reads, clears and set loads take exactly as long as in the base, and the
load timing, LOAD_STATUS and its bound K = 8, and the minimum APB reset of one
cycle do not change (:doc:`specification`, Wide derivative).

At a core reset or CORE_READY falling, release 4.0 makes no macro edge while
core_rst_n is low, because the chip enables are gated by core_rst_n and the
enable register is reset. A reset before a write's macro edge leaves the word
as it was, and a reset after it leaves the new half. The other half is written
only with its own value, read by the same command. CORE_READY falls with the
reset, the APB side ends the command with apb_pslverr, as the base does, and
the addressed SRAM word then holds its old or its new value.

The kit's models give the 256x256 the leakage of the 256x128 (128.9 uW), so
the derivative's two SRAMs leak half of what the base's four do. Its sign-off
counts each 256x256 at 3.17 mW at 714 ps and 2.4 mW at 943 ps, twice the
256x128's allowance for twice the bits a read, where the base counts each
256x128 at 1.2 mW at both grades. Both allowances are estimates for a read in
every cycle, but the base's only at 943 ps, since at 714 ps such a read takes
1.585 mW a 256x128 (:doc:`integration`, Power and IR drop). The kit's SRAM
views are typical only. The limits of the
derivative are those of the base with the SRAM power of its configurations.

Figures of the wide derivative, from the layout that ``make layout-wide``
builds from the sources of commit b31ac37 at six threads, its whole sign-off
runs with ``--record`` and its own checks (``runs/release40.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Wide, 714 ps
     - Wide, 943 ps
   * - Setup, core_clk at SS (FF)
     - +23.5 ps (+111.7)
     - +138.0 ps (+259.5)
   * - Hold, FF and SS
     - +13.7 ps and +36.7 ps
     - the same
   * - Shift setup SS
     - +793.8 ps
     - the same
   * - Input hold with no driver, FF (SS)
     - -3.0 ps at core_rst_n into the chip enable of ``u_sram23`` (+11.6),
       hz_* +0.3 ps
     - the same
   * - ACS loop, SS
     - +48 ps
     - +277 ps
   * - Port paths, setup SS: eq_*, hz_*, ldpc_*
     - +67, +25, +93 ps
     - +296, +254, +322 ps
   * - Power at the workload, goal
     - 22.18 mW, at most 23.5
     - 16.95 mW (16.947 mW), at most 17.5
   * - of it SRAMs, clock, sequential, combinational, leakage
     - 6.61, 2.19, 5.93, 7.45, 0.34 mW
     - 5.07, 1.67, 4.51, 5.71, 0.34 mW
   * - Power without the SRAM allowance
     - 15.84 mW (base 15.92)
     - 12.15 mW (base 12.26)
   * - Static drop
     - 0.29%, also with each macro at 3.77 mW
     - 0.22%
   * - Placed standard cells, area, utilization
     - 29,716 with 810 spare cells, 4,592.7 um², 52.6% at the floorplan,
       54.4% routed
     - the same layout
   * - SLVT share
     - 18.82% (5,593 of 29,716), u_acs alone 25.07%
     - the same layout
   * - Hold cells (scan, SRAM, ports, other), limit 1,165
     - 649 (232, 21, 140, 256)
     - the same layout
   * - Spare cells
     - 810 in 15 clusters, 1.98%, rows within 27.8 um
     - the same layout
   * - Chains
     - 0, 2, 4, 6, 8, 10 and 12 of 287 (inverting), 1, 3, 5, 7, 9, 11, 13
       and 14 of 288, chain 15 of 204 (4,517 flops)
     - the same layout
   * - SRAM clock leads on the registers' mean, SS (FF)
     - +25.8 and +27.6 ps (+13.7 and +15.4)
     - the same
   * - core_clk port-register skew, functional mode at SS (sign-off
       ``clocks``)
     - 5.8 ps
     - the same
   * - Coverage, mutants
     - 98.8% and 97.8%, 30 of 30 and 19 of 20
     - the same

Status: the derivative gave SIGNOFF PASS in a whole run of each configuration
with ``--record`` (29 passed each, goals of power at most 23.5 mW at 714 ps,
and power at most 17.5 mW and setup at least +100 ps at SS at 943 ps, met).
``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 16433e0
rebuilt both products and passed all four configurations with the release
bars (SIGNOFF PASS with 30 passed and record 18 of 18 each). The recipe of that
commit stopped at the derivative's failing own check, and its remaining steps
ran by hand in the same clone. From commit ce4ce3f ``make signoff`` runs every
step of both products and fails at the end if any failed. The equivalence
checker proved the derivative's final netlist equal to its RTL. The own
checks passed 8 of 9 on the derivative at each grade (input hold with no
driver missed) and 9 of 9 on the base. ``make release30``, ``make release21``
and ``make release11`` rebuilt release 3.0, releases 2.0 and 2.1, and releases
1.0 and 1.1 from their release commits in a fresh clone of 06b6325, with
SIGNOFF PASS for each of the six (55, 54 and 56 minutes, beside other runs),
and their recipes have not changed since. CI passed in a fresh clone (12 steps, 0 failed, 16 minutes beside the sign-off
runs).

Closed: the wide derivative at both grades on one layout with its goals, the
abstract of release 1.0 on it byte for byte, the review rows R7 but R7-10,
the cause of the release 3.0 rise in scan hold cells (R7-9, whose fix the
derivative applies), and the rebuilds of every earlier release by their
commands.

Open: the derivative misses the own check of input hold with no driver by
3.0 ps at FF, at core_rst_n into the chip enable of ``u_sram23`` (R7-10).
Sign-off's hold with the specified BUFx2 driver is met with +13.7 ps, and hz_*
there has +0.3 ps. Its u_acs reaches 25.07% SLVT by itself (the 25% limit is
on the block, 18.82%). Its SRAM figure is the limits' figure scaled by width,
below the kit's 3.77 mW for a read in every 714 ps cycle, and the drop with
3.77 mW is the same 0.29%. The derivative's layout steps are not in CI but in
``make signoff``. Test patterns for the derivative's chains are not
generated. The base keeps the open items of release 3.0.

.. list-table:: Taking release 4.0
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Base (four 256x128)
     - Wide derivative (two 256x256), new
   * - Masks
     - Nothing changes
     - All, a product of its own
   * - GDS
     - ``build/views/calicut_npd.gds``
     - ``build/wide/views/calicut_npd.gds`` (``make signoff``, or ``make
       layout-wide``)
   * - Liberty, SS and FF, both grades
     - ``views/calicut_npd_ss.lib`` and ``_ff.lib``
     - ``views/wide/calicut_npd_ss.lib`` and ``_ff.lib``
   * - Abstract, pins, outline, supplies, blocked layers
     - ``views/calicut_npd.lef``, as release 1.0
     - ``views/wide/calicut_npd.lef``, equal to ``views/calicut_npd.lef``
       byte for byte
   * - SRAMs
     - four fakeram_256x128
     - two fakeram7_256x256 (``u_coef.u_sram01``, ``u_coef.u_sram23``)
   * - Firmware
     - Nothing
     - Nothing. A write command takes two more core_clk cycles
   * - Test patterns
     - Nothing, chains of release 3.0
     - Generated for its own chains (:doc:`interface`, Wide derivative)

The chip picks the product by the GDS and Liberty it places. Both products
take the same core_clk grades and port budgets.

Release 4.1
-----------

Release 4.1 changes the wide derivative only, by a metal-only ECO on its
routed release 4.0 layout (``runs/release41.rst``; :doc:`specification`,
Wide derivative, Macro chip enables; :doc:`interface`, Wide derivative, Core
reset; review rows R9 in :doc:`design_review`). It came after release 5.0, and
the base and the compact derivative are unchanged. Its release commit is
d3eb314, and its figures come from the ECO layout that ``make layout-wide``
builds from the sources of commit c8bb2bd (later commits change no RTL, flow
setting or ECO map) at six threads on release 4.0's layout.

- The wide derivative's SRAM chip enables no longer take core_rst_n, whose
  short path into ``u_sram23``'s chip enable missed input hold with no driver
  by 3.0 ps at FF (R7-10). The enable register has a synchronous reset, so
  the only change is at the reset's first edge: an access selected for that
  edge completes, which matters only for a write cut in its WRITE step. The
  change is ``eco/wide41.patch`` on a copy of the RTL (``make wide41-src``), as
  the requirements ask of an ECO, and the mainline RTL stays release 4.0's.
- ``eco/wide41_map.tcl`` rewires the routed release 4.0 database
  (``flow/metal_eco.tcl``, as in release 2.1). One OR3 input goes to a spare
  tie, and a spare OR2 stands in front of ``u_sram23``'s chip enable, because
  the reset net into its OR3 climbs to M5. Seven nets were routed on M2 to M4,
  and only V1, M2, V2, M3, V3 and M4 differ (``make wide41-masks``).
- ``signoff/calicut_npd_wide41.toml`` and ``calicut_npd_wide41_standard.toml``
  sign the ECO layout off at both grades against the release 4.0 layout
  (``[frozen]``), with no cell added, removed, resized or moved as goals.
  ``views/wide41`` holds its Liberty models, and the abstract stays the
  base's.
- The unit testbench's copy gains ``+test=reset_states`` (``make
  write-bench-41``, 13 runs), a core reset in each command step and at each
  cycle of a load's reads, with every touched word read back over APB. The
  scan flush now watches every SRAM's chip enable through the shift, and the
  four-state reset simulation checks that the SRAMs start unknown and stay
  disabled in reset, on every product. ``make reset-paths``
  (``scripts/reset_paths.tcl``) reports core_rst_n's paths into the chip
  enables and SRAM clock gates.
- ``PRODUCT=wide`` now runs the checks on the ECO layout, with
  ``signoff/calicut_npd_wide41*.toml`` and the patched copy in
  ``build/wide41``, and builds the release 4.0 layout in ``build/wide``.
- ``make signoff`` builds the release 4.0 wide layout and the ECO on it, and
  signs off the base, the wide derivative at release 4.1 and the compact
  derivative. ``make release40`` still rebuilds release 4.0.

Figures of release 4.1 against release 4.0, from the 714 ps runs (``make
wide41-compare``) and the own checks (``runs/release41.rst``). The limits are
those of the base with the SRAM power of the derivative's configurations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0
     - Release 4.1
   * - Setup, core_clk at SS (FF)
     - +23.5 ps (+111.7)
     - +25.1 ps (+111.7)
   * - Setup at 943 ps, SS (FF)
     - +138.0 ps (+259.5)
     - +141.3 ps (+272.7)
   * - Hold, FF and SS
     - +13.7 ps and +36.7 ps
     - the same
   * - Shift setup SS, hold FF
     - +793.8 ps, +13.7 ps
     - the same
   * - Input hold with no driver, FF
     - -3.0 ps, core_rst_n into ``u_sram23``'s chip enable
     - +0.3 ps at hz_head[2], core_rst_n +28.8 ps (into
       ``u_acs.survivor[24]``), +11.6 ps at SS
   * - SRAM clock gates, setup SS / hold FF
     - +23.5 / +97.0 ps
     - +307.8 / +119.6 ps
   * - ACS loop, SS
     - +48 ps (943 ps: +277)
     - the same
   * - Power at the workload
     - 22.180 mW (943 ps: 16.947 mW)
     - the same
   * - Leakage, static drop
     - 0.34 mW, 0.29% (943 ps: 0.22%)
     - the same
   * - Placed cells, cell area
     - 29,716, 4,592.7 um²
     - the same
   * - Wire, vias
     - 213,384 um, 285,950
     - 213,449 um, 285,963
   * - Spare cells
     - 810 left
     - 1 used, 809 left, rows within 27.8 um
   * - Hold cells (scan, SRAM, ports, other), limit 1,165
     - 649 (232, 21, 140, 256)
     - the same
   * - SLVT share
     - 18.82% (5,593 of 29,716)
     - the same
   * - Sign-off's clock skew at the registers, and at the port registers
       worst of both modes and all corners
     - 13.2 ps, 6.7 ps
     - the same
   * - Mean clock arrival core_clk, apb_clk, SS
     - 215.1 ps, 151.4 ps
     - the same
   * - Chains
     - release 4.0's
     - the same chains and lengths
   * - Coverage, mutants
     - 98.8% and 97.8%, 100% and 95%
     - 98.8% and 97.8% (943 ps: 99.2% and 98.6%), 100% and 95%
   * - Unit testbench
     - 10 runs (``make write-bench``)
     - 13 of 13 runs (714 ps to 6 ns), 140 reset cases
       (``make write-bench-41``)
   * - Masks that differ from release 4.0
     -
     - V1, M2, V2, M3, V3, M4

The Liberty models are written again from the ECO layout. Their arcs differ
from release 4.0's by the rewired nets only. The block's clock tree, its port
registers and the clock arrivals at them are unchanged (core_clk's mean
arrival 215.1 ps at SS and 120.9 ps at FF, apb_clk's 151.4 ps and 85.4 ps,
the SRAM clocks +25.8 and +27.6 ps ahead at SS). The FF arrivals were
measured again in release 5.1's rebuild of the same layout
(``runs/release51.rst``).

The change is confined to the first core_clk edge that samples core_rst_n
low, edge R. An access that the core had selected for edge R now completes,
where release 4.0 and the base drop it, and from edge R on no macro is enabled
until core_rst_n is high again. At power-up the registers are unknown until
edge R, the enable register included, so one access with an unknown write
enable, address and data can happen at edge R, where release 4.0 made none
while core_rst_n was low. This does no harm, for the reasons given in
:doc:`interface`, Wide derivative, Core reset.

For firmware, the one difference is a write command that a core reset cuts
at its WRITE step, the last cycle before its macro write. That write now
completes, and the addressed half reads back new, where release 4.0 kept it
old. In every case the other half of the macro word keeps its value, and the
command ends as in release 4.0. CORE_READY falls, and the APB side ends the
command with apb_pslverr unless the acknowledge got through in ACK. A firmware
that repeats a write after apb_pslverr writes the same word in either
release. Every other step, a load in flight and the power-up sequence are as
before (:doc:`interface`, Wide derivative, Core reset).

Status: both release 4.1 configurations gave SIGNOFF PASS in a whole run with
``--record`` (30 passed each, ``frozen`` 19 of 19, goals of no cell added,
removed, resized or moved, 7 nets rerouted, power at most 23.5 mW at 714 ps
and at most 17.5 mW with setup at least +100 ps at SS at 943 ps). Input hold
with no driver is met at every input at FF and SS at both grades. The own
checks passed 9 of 9 at each grade. The equivalence checker proved the final
4.1 netlist, spare cells included, equal to the patched RTL, and found release
4.0's netlist not equal to it at ``u_sram01``'s chip enable. ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of commit c1c9355 with an empty
build folder rebuilt all three products and the ECO, gave SIGNOFF PASS for all
six configurations with the release bars (30 passed each, 31 for the two wide
4.1 runs with ``frozen``) and 9 of 9 own checks for each, and ended with exit
status 0 after 101 minutes, with CI beside it for 21 of them. Its final DEFs
of the base, the wide 4.0 start and the compact are release 5.0's byte for
byte, so the compact rebuilds byte for byte, and its 4.1 layout, netlists and
views are this build's. CI in a fresh clone of c1c9355 passed 14 steps, 0
failed, in 15 minutes 39 seconds alone (21 minutes 24 seconds beside the
sign-off checks).

Closed: input hold with no driver on the wide derivative (R7-10, R8-11 and
R9-9), so every own check of every product passes and ``make signoff`` ends
with exit 0, the review rows R9, and the compact's rebuild compared byte for
byte.

Open: the wide derivative's hz_head[2] meets input hold with no driver by only
+0.3 ps, the base's hz_head[0] by +1.2 ps and the compact's hz_zone[2] by
+1.6 ps. No simulation shows an SRAM access with an unknown chip enable, which
the kit's model takes as none (R9-5). Test patterns for the wide derivative's
chains are not generated. The layout steps of the wide derivative and its ECO
run in ``make signoff``, not in CI. The compact keeps its release 5.0 items
and the base its release 3.0 items.

Input hold with no driver
~~~~~~~~~~~~~~~~~~~~~~~~~

The check drives each data input with an ideal edge, no input delay (the
limits' minimum of 0) and no driver. Wire and buffers that the top puts ahead
of a pin add to the margin, and a top whose data arrives earlier than that
edge, by clock skew between its launching register and the block or a faster
launch, takes the difference from it. The table gives the worst margins of
each product at FF, where each is tightest (``make input-hold``).
``runs/release41.rst`` records
the wide derivative's worst input and core_rst_n, and release 5.1's rebuild
of the same three layouts records every figure of the table, per input group
(``runs/release51.rst``):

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
tightest on every product. They end at the load_set flops, whose D pins also
take the setup-critical hz_load path, so the layout could not pad them (row
R7-10). A top whose hz_* data can change less than these margins after the
block's clock edge at its pins must add delay ahead of them. The base and the
compact keep core_rst_n in their chip enables, and their margins there are
met, so nothing changes in their layouts.

.. list-table:: Taking release 4.1 after release 4.0 (wide derivative)
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - Masks
     - New V1, M2, V2, M3, V3 and M4. The base layers, M1 and V4 to M9 stay
       release 4.0's
   * - GDS
     - New: ``build/wide41/views/calicut_npd.gds`` (``make signoff``, or
       ``make layout-wide``)
   * - Liberty, SS and FF, both grades
     - New: ``views/wide41/calicut_npd_ss.lib`` and ``_ff.lib``
   * - Netlist, SPEF, SDC
     - New: ``calicut_npd.v``, ``.spef`` and ``.sdc`` in
       ``build/wide41/views``. A chip that keeps release 4.0's netlist for
       gate-level simulation or pattern generation models the old reset
       behaviour at the chip enables
   * - Abstract, pins, outline, supplies
     - Unchanged, equal to ``views/calicut_npd.lef`` byte for byte
   * - Firmware
     - Nothing required. A write cut by a core reset at its WRITE step now
       completes, and repeating a write after apb_pslverr gives the same word
       as before
   * - Test patterns
     - The same chains and lengths, but the spare OR2 changes the logic in
       front of ``u_sram23``'s chip enable, so patterns made on the release
       4.0 netlist do not describe release 4.1. Patterns must be generated
       again from the release 4.1 netlist. Its chain description
       (``views/wide41/calicut_npd_scan.def``) came only with release 5.1
   * - Base, compact derivative
     - Nothing

Release 5.0
-----------

Release 5.0 adds a third product, the compact derivative, for chips that are
costed on die area. It is the base, with its RTL, synthesized netlist, four
256x128 SRAMs, register map and both speed grades, in an outline of
172.8 x 98.55 um (``runs/release50.rst``; :doc:`specification`, Compact derivative;
:doc:`interface`, Compact derivative; review rows R8 in :doc:`design_review`).
Its release commit is 1090d15, and its figures come from the layout that
``make layout-compact`` builds from the sources of commit df2d575 (no later
commit changes an input of synthesis or the flow) at six threads. The
outline saves 2,394.6 um² an instance (12.3%, 19,424.0 to 17,029.4 um²) and
4,789 um² on a chip with two. The firmware and the port budgets are the
base's. The base and the wide derivative stay as
released, and built from the release 5.0 sources their netlists and final
DEFs are release 4.0's byte for byte.

- The compact's design files name the base's sources, and its synthesized
  netlist is the base's byte for byte (``make compact-netlist``). Its flow settings
  (``flow/config_compact.mk``) narrow the outline by 24.3 um at the base's
  height, so that the west and east pins keep their rows. The east pins move
  with the east edge, and the north and south pins keep their places.
- Three settings of its own came from the first layouts' reports: the hz
  registers held under their pins, the SRAM clock driver chosen among the
  tree's buffers for an 18 ps lead, and the chains after the tree run from
  the latest clock leaf to the earliest. The post-route repair times shift
  with scan_en as an input, as sign-off does (R8-10). None of these applies
  to the base or the wide derivative, whose layouts stay byte for byte.
- ``make abstract-pins`` compares the compact's abstract with the base's by
  pin, strap and obstruction, in CI. The floorplan check holds each product
  to its own outline and starting utilization.
- ``make signoff`` builds the three products, two layouts side by side, and
  signs them off at both grades with their own checks, the three products'
  checks side by side.
- ``make release40`` rebuilds and signs off release 4.0 (both products at both
  grades) from the files of dd9d603 in ``build/release40/calicut-npd``. Its
  lock copy also takes the wide derivative's limits from dd9d603, so its
  ``lock`` item again compares that commit with itself. It passes with four
  SIGNOFF PASS lines and with the one failure that release 4.0 lists open,
  the wide derivative's input-hold own check at each grade, as the only
  failed step. ``make release30``, ``release21`` and ``release11`` pass only
  with two SIGNOFF PASS lines.
- ``make release40-compare`` compares this checkout's base and wide builds
  with release 4.0's (``RELEASE40_BUILD``, by default the build of ``make
  release40``), the netlists, final DEFs and views with ``cmp`` and the GDS by
  ``scripts/gds_compare.py``, which leaves out only the dates.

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
173.0 ps and 98.5 ps, and a top that balances its tree to the block's
insertion delay takes these from the models. The apb_clk arrivals were
measured again in release 5.1's rebuild of the same layout
(``runs/release51.rst``). Figures of the compact, from its
whole sign-off runs with ``--record`` and its own checks
(``runs/release50.rst``). The limits are the base's, with the die area at
most 17,030 um² (``signoff/calicut_npd_compact.limits.toml``, locked).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, release 3.0
     - Compact, 714 ps
     - Compact, 943 ps
   * - Setup, core_clk at SS (FF)
     - +19.1 ps (+110.6), 943 ps: +141.2 ps (+251.2)
     - +23.1 ps (+120.4)
     - +137.6 ps (+250.4)
   * - Hold, FF and SS
     - +9.1 ps and +34.3 ps
     - +11.5 ps and +35.1 ps
     - the same
   * - Shift setup SS
     - +709.2 ps
     - +716.2 ps
     - the same
   * - Input hold with no driver, FF (SS)
     - +1.2 ps at hz_head[0] (+7.7)
     - +1.6 ps at hz_zone[2] (+19.3), eq_* +15.9 ps, core_rst_n +8.5 ps
     - the same
   * - ACS loop, SS
     - +51 ps (943 ps: +280)
     - +43 ps
     - +272 ps
   * - Port paths, setup SS: eq_*, hz_*, ldpc_*
     - +82, +19, +93 ps (943 ps: +311, +248, +322)
     - +60, +35, +74 ps
     - +289, +264, +303 ps
   * - Power at the workload, goal
     - 20.72 mW (943 ps: 17.06 mW)
     - 20.85 mW (20.853), at most 23.5
     - 17.16 mW (17.164), at most 19.0
   * - Leakage, energy a decision
     - 0.58 mW, 14.8 pJ (943 ps: 16.1 pJ)
     - 0.59 mW, 14.9 pJ
     - 0.59 mW, 16.2 pJ
   * - Static drop
     - 0.39% (943 ps: 0.30%)
     - 0.34%, also with SRAMs at 1.585 mW
     - 0.26%
   * - Die, utilization at the floorplan and routed
     - 197.1 x 98.55 um, 52.6%, 54.5%
     - 172.8 x 98.55 um, 17,029 um², 60.1% (the base's rule is 53% and 2:1),
       62.2%
     - the same layout
   * - Placed standard cells, area
     - 29,946, 4,579.4 um²
     - 29,910 with 810 spare cells, 4,569.6 um²
     - the same layout
   * - SLVT share
     - 13.95%
     - 15.70% (4,695 of 29,910)
     - the same layout
   * - Hold cells (scan, SRAM, ports, other)
     - 1,024 (357, 61, 89, 517)
     - 963 (251, 50, 132, 530), bar 1,024
     - the same layout
   * - Spare cells
     - 810, 1.99%, rows within 28.3 um
     - 810 in 15 clusters, 1.99%, rows within 27.2 um
     - the same layout
   * - Chains
     - 0, 2, 5, 7, 10, 12 of 287 inverting, the others 288, 15 of 204
     - the same lengths, stitched afresh (4,518 flops)
     - the same layout
   * - SRAM clock leads on the registers' mean, SS
     - 14.9 to 22.9 ps
     - 18.0 to 27.5 ps, inside the 0 to 35 ps window
     - the same
   * - core_clk port-register skew, functional mode at SS; worst of both
       modes and all corners
     - 4.6 ps; 5.4 ps
     - 7.6 ps; 7.6 ps
     - the same
   * - Abstract
     - release 1.0's
     - the base's west pins, east rows, north and south places and straps
       within the outline (``make abstract-pins``)
     - the same
   * - Coverage, mutants, DRC, LVS
     - 98.8% and 97.7%, 100% and 95%, 0, clean
     - the same
     - the same

The static drop of the compact is taken with the supplies ideal at its
straps. Input hold with no driver is met at every data input at FF. No
buffer is needed at the top for hold as long as the data at the pins
changes no sooner than the clock edge at the block's clock pin. A top whose
hz_* data can change sooner than the +1.6 ps margin allows adds delay ahead
of those pins, which is the current rule (:doc:`integration`, Input hold
with no driver).
The worst-of-all-modes skew of the compact is from release 5.1's rebuild of
the same layout (``runs/release51.rst``).

Status: both compact configurations gave SIGNOFF PASS in a whole run with
``--record`` (29 passed each, goals met). The equivalence checker proved the
compact's final netlist, spare cells included, equal to the RTL. The own
checks passed 9 of 9 at each grade. ``make signoff SIGNOFF_FLAGS=--release``
in a fresh clone of commit 2c751fa with an empty build folder rebuilt the
three products and gave SIGNOFF PASS for all six configurations with the
release bars (30 passed each, record 18 of 18), the compact's figures as in
the table above, and the views equal to the committed ones. Its only failed
step was the wide derivative's input hold with no driver (-3.0 ps, open since
release 4.0), so the target ended with exit status 2. ``make
release40-compare`` then found the base's and the wide derivative's netlists,
final DEFs and views equal byte for byte to release 4.0's rebuilt from
dd9d603, and their GDS equal but for the dates. CI in a fresh clone of
2c751fa passed 13 steps, 0 failed, in 13 minutes 26 seconds beside the
layouts. ``make release40`` ran once in a fresh clone of commit be8d5da (101
minutes, beside other runs) with four SIGNOFF PASS lines, 30 passed each, and
own checks 9 of 9 on the base and 8 of 9 on the wide derivative. ``make
signoff`` in a fresh clone of
the release commit 1090d15 rebuilt the compact's final DEF byte for byte in
44 minutes.

Closed: the compact derivative at both grades on one layout with its goals,
in 17,029 um², its abstract with the base's west and east rows, the review
rows R8.

Open: the compact's starting utilization (60.1%) and aspect (1.75:1) depart
from the 53% and 2:1 of the floorplan rule, by the outline that this release
sets. Its input hold with no driver is met by only +1.6 ps at hz_zone[2] at
FF. Test patterns for the compact's chains are not generated. The compact's
layout steps are in ``make signoff``, not in CI. The wide derivative keeps its
release 4.0 open items, among them input hold with no driver at -3.0 ps, and
the base its release 3.0 items.

.. list-table:: Taking release 5.0
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Base and wide derivative
     - Compact derivative in place of the base
   * - Masks
     - Nothing changes
     - All, a layout of its own
   * - GDS
     - as released
     - ``build/compact/views/calicut_npd.gds`` (``make signoff``, or ``make
       layout-compact``)
   * - Liberty, SS and FF, both grades
     - as released
     - ``views/compact/calicut_npd_ss.lib`` and ``_ff.lib``
   * - Abstract
     - as released
     - ``views/compact/calicut_npd.lef``, 172.8 x 98.55 um
   * - Netlist, SPEF, SDC
     - as released
     - ``calicut_npd.v``, ``.spef`` and ``.sdc`` in ``build/compact/views``,
       the compact's own (its synthesized netlist is the base's, its final
       netlist is not)
   * - West pins (eq_*)
     - release 1.0's
     - the same places
   * - East pins (ldpc_*)
     - release 1.0's, on the edge at x 197.1 um
     - the same rows, layers and sizes, on the edge at x 172.8 um
   * - North pins (apb_*, hz_*) and south pins (clocks, reset, scan)
     - release 1.0's
     - the same places, measured from the west edge
   * - Supplies
     - 18 M9 straps a net
     - the 16 of them that lie within 172.8 um, at the same places
   * - Chip floorplan
     - Nothing
     - the LDPC front end moves 24.3 um west
   * - Firmware
     - Nothing
     - Nothing
   * - Test patterns
     - Nothing
     - Generated for its own chains, of the same lengths

Release 5.1
-----------

Release 5.1 (build inputs of commit efac4b0, ``runs/release51.rst``) changes no
layout, RTL, constraint, flow setting or ECO map. It adds a machine-readable
description of each product's scan chains and a manifest of its hand-off
files, and the documents describe the three current products in place of
release 1.0 and its list of differences. The layouts, Liberty models and
abstracts stay as they were. The base is release 3.0's layout (sources of commit
7967d91), the wide derivative release 4.1's (c8bb2bd) and the compact
derivative release 5.0's (df2d575).

- ``scripts/scan_chains.py`` writes the chains of each product's final
  netlist in DEF SCANCHAINS syntax, with the layout's component names, to
  ``views/calicut_npd_scan.def``, ``views/wide41/calicut_npd_scan.def`` and
  ``views/compact/calicut_npd_scan.def``. ``make signoff`` builds them with
  the other views, and sign-off's ``rebuilt`` check compares them with the
  committed copies. There are 16 chains, chains 0 to 14 on core_clk and chain
  15 on apb_clk, with the lengths of :doc:`interface`, Scan.
- Each product's views folder gets a manifest of its hand-off files (GDS,
  abstract, Liberty at SS and FF, netlist, SPEF, SDC and scan chains) in
  sha256sum format, ``calicut_npd.sha256``, which ``sha256sum -c`` checks in
  that folder. The committed copies are ``views/calicut_npd.sha256``,
  ``views/wide41/calicut_npd.sha256`` and ``views/compact/calicut_npd.sha256``.
  The hand-off GDS is the merged stream written again without its dates
  (``scripts/gds_undated.py``), so that its bytes repeat from one build to
  the next.
- The integration notes, the interface and the specification describe the
  base, the wide derivative at release 4.1 and the compact derivative as
  delivered, and the history of the releases is collected here. The README is
  a short overview with one table of targets for the three products.

No test patterns are generated at block level, because no ATPG tool
installed here handles a block of this size. For chip-level pattern
generation the block hands off the scan chain description, the shift protocol
and constraints (:doc:`integration`, Test protocol and Constraints;
``constraints/shift.sdc`` with ``constraints/calicut_npd.sdc``) and the
netlist. The chip adds the kit's ASAP7 standard-cell models of the cells in
that netlist and the SRAMs as black boxes, because the block's Liberty models
are one timing cell for the whole block and serve chip timing only. Shift
runs with scan_en high and both clocks at 10 ns (100 MHz). The SRAMs,
disabled during shift, are not testable at block level, and neither is their
shadow logic. SRAM contents are undefined after capture.

``make signoff`` in a fresh clone of commit efac4b0 with an empty build
folder ran for 40 minutes and exited 0, with SIGNOFF PASS for all six
configurations and the own checks 9 of 9 per product and grade
(``runs/release51.rst``). Later commits change only documents and run
records, so its build inputs are those of the release commit. Its figures
are those of the current products:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Wide 4.1
     - Compact
   * - Setup at SS, 714 ps and 943 ps
     - +19.1 ps, +141.2 ps
     - +25.1 ps, +141.3 ps
     - +23.1 ps, +137.6 ps
   * - Hold at FF
     - +9.05 ps
     - +13.68 ps
     - +11.51 ps
   * - Input hold with no driver, FF, worst
     - +1.2 ps (hz_head[0])
     - +0.3 ps (hz_head[2]), core_rst_n +28.8 ps (into
       ``u_acs.survivor[24]``)
     - +1.6 ps (hz_zone[2])
   * - Power, 714 ps and 943 ps
     - 20.724 mW, 17.063 mW
     - 22.180 mW, 16.947 mW
     - 20.853 mW, 17.164 mW
   * - Static drop, 714 ps and 943 ps
     - 0.39%, 0.30%
     - 0.29%, 0.22%
     - 0.34%, 0.26%
   * - Placed cells
     - 29,946
     - 29,716 (leakage 0.337 mW)
     - 29,910 (die 17,029 um²)
   * - Final DEF, SHA-256 prefix
     - f09e053fbb9f28f1
     - b5a7316ab98e012b (release 4.0 start 4c3c2138dedb4569)
     - b0e374b679296341

.. list-table:: Taking release 5.1
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - Masks, GDS contents, Liberty, abstract
     - Nothing, on every product
   * - New files
     - The scan chain description ``calicut_npd_scan.def`` and the manifest
       ``calicut_npd.sha256`` of the product taken
   * - Firmware and test
     - No change of the design. The documents now state the power-up reset
       order, both resets after every scan test with the APB reset long
       enough for the clocks then running, and one capture clock at a time
       (:doc:`integration`, Firmware and sequencer rules and Test protocol)
   * - Test patterns
     - Generated at chip level from the scan chain description, the shift
       constraints, the netlist, the kit's ASAP7 standard-cell models and
       the SRAMs as black boxes
   * - Constraints
     - Nothing changes. The shift and 943 ps constraints come from
       ``constraints/`` of the release commit, outside the manifest

Release 5.2
-----------

Release 5.2 (build inputs of commit 169ff89, ``runs/release52.rst``) changes
no layout, RTL, constraint, flow setting, ECO map, view or locked file. It
adds sign-off of power, leakage and static drop at SS (0.63 V, 100 C), the
corner of the specification's targets, and the leakage at SS and FF that
the SoC's standby budget needs. Before it every power, leakage and drop
figure of record was at TT (0.70 V, 25 C), sign-off's default power corner.

- Each product gains a whole sign-off configuration at 714 ps with power at
  SS (``signoff/calicut_npd_ss.toml``, ``signoff/calicut_npd_wide41_ss.toml``,
  ``signoff/calicut_npd_compact_ss.toml``), run by ``make signoff`` with the
  six TT configurations and recorded in ``runs/signoff.csv``. Each holds the
  same limits and goals as its TT configuration; the wide derivative's keeps
  its ``[frozen]`` table and SRAM allowance.
- ``make power-corners`` runs the 943 ps grade at SS with ``--only
  power,ir`` and the 714 ps grade at FF (0.77 V, 0 C) with ``--only power``,
  each into its own folder under ``build/corners``, and splits the leakage
  of the TT, SS and FF runs into standard cells and SRAMs
  (``scripts/leakage_split.py``).
- These configurations are made from the TT ones by
  ``scripts/corner_configs.py``, which adds only the corner, and ``make
  corner-configs`` (a CI step) fails on any other difference.
- :doc:`integration`, Power and IR drop, gives power, leakage and drop per
  rail at TT and SS for both grades, FF power and leakage at 714 ps, and
  leakage by part for two instances. :doc:`specification` names the corner
  of the power goals and of the drop limit.

``make signoff`` in a fresh clone of commit 169ff89 with an empty build
folder ran for 67 minutes and exited 0, with SIGNOFF PASS for all nine whole
configurations, the partial runs passed, the own checks 9 of 9 per product
and grade, and every layout and view equal to release 5.1's byte for byte
(``runs/release52.rst``). Figures (TT from release 5.1's rebuild, equal in
this one):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Wide 4.1
     - Compact
   * - Drop, VDD, 714 ps, SS (TT)
     - 0.39%, 2.45 mV (0.39%, 2.74 mV)
     - 0.31%, 1.93 mV (0.29%, 2.06 mV)
     - 0.35%, 2.19 mV (0.34%, 2.41 mV)
   * - Power, 714 ps, SS (TT, FF)
     - 18.53 mW (20.72, 25.61)
     - 20.12 mW (22.18, 27.12)
     - 18.68 mW (20.85, 25.75)
   * - Leakage, SS 100 C (TT, FF)
     - 1.038 mW (0.583, 0.556)
     - 0.850 mW (0.337, 0.305)
     - 1.059 mW (0.586, 0.558)
   * - SRAMs' part of the leakage, typical-only
     - 0.516 mW
     - 0.258 mW
     - 0.516 mW

.. list-table:: Taking release 5.2
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - Masks, GDS, Liberty, abstract, scan chains, manifest
     - Nothing, on every product
   * - Standby budget
     - Leakage of two instances at SS 100 C: 2.08 mW (base), 1.70 mW
       (wide), 2.12 mW (compact), against 1.17, 0.67 and 1.17 mW at TT, with
       the SRAMs at their typical figure; their leakage at SS is not known
       from the kit (:doc:`integration`, Leakage for the standby budget)
   * - Supply grid
     - The block's share of the 3% drop at SS is 0.39%, 0.31% or 0.35% at
       714 ps, so the chip's grid keeps 2.61%, 2.69% or 2.65%
   * - Peak power
     - At FF each product takes 25.6 to 27.1 mW at 714 ps, above the TT goal
       of 23.5 mW; no goal is set at FF

Release 6.0
-----------

Release 6.0 (build inputs of commit d348835, ``runs/release60.rst``) mends
two faults of the command handshake in ``npd_coef`` and lays out every
product again from the mended RTL. Firmware sees the same register map,
command lengths and load edges.

- A load is pending to edge c + 9, not c + 10. A command that reaches the
  core during strobes 9 cycles apart waits for the load in progress, where
  it waited for the whole train before (93 wait states in a train of 80
  strobes), and a write is no longer held behind the next load of its own
  set (review row R12-1).
- A tag names each command request. The core acknowledges a command only
  while the request carries the command's own tag, and the APB side ends a
  command only on an acknowledge with its tag. A command that a one-cycle
  core reset cut, and that the core carried out later, can no longer end the
  next command or load its read data into DATA0 to DATA3 (row R12-2). The
  tag toggles one apb_clk edge after the request falls, so that the request
  and the tag never change at one edge (row R12-3).
- The wide derivative is laid out from ``rtl/`` with ``NPD_WIDE_SRAM``, with
  release 4.1's SRAM enables folded into the RTL, as ``calicut_npd_wide``
  (``signoff/calicut_npd_wide*.toml``, ``views/wide/``). Release 4.1's ECO
  is not built any more and stays in the tree for commit fd8ef1b.
- Layout flow: the scan reorder after the tree traces chains through clock
  inverters and gives a scan input its port buffer again where placement
  took it. The base takes its scan chains by clock leaf latency, and the
  compact bounds the tree's skew to 20 ps and repairs hold to 10 ps in hand.
- :doc:`interface` and :doc:`integration` state thirteen points for readers
  of the ports (row R12-4): among them the command length, DATA0 to DATA3
  and CMD after apb_pslverr and after an APB reset, the LOAD_STATUS window
  after an APB reset, which load sees a command's data, and the supported
  core_clk periods.

Every product gave SIGNOFF PASS in its whole sign-off at both grades and at
714 ps with power at SS, and ``make signoff`` in a fresh clone of d348835
rebuilt every layout and view byte for byte in 64 minutes. Two own checks miss: the compact's hold cells
(1,047 against 1,024) and the input hold with no driver at hz_* inputs of the
base and the wide derivative, which is not a limit. Figures (714 ps, SS
unless named):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Wide
     - Compact
   * - Setup (943 ps)
     - +27.8 ps (+142.3)
     - +35.4 ps (+152.2)
     - +25.4 ps (+139.9)
   * - Hold, FF
     - +9.8 ps
     - +10.9 ps
     - +11.7 ps
   * - Power, TT (SS, FF)
     - 20.78 mW (18.63, 25.67)
     - 22.21 mW (20.18, 27.14)
     - 21.17 mW (19.00, 26.15)
   * - Leakage, SS 100 C (TT)
     - 1.056 mW (0.586)
     - 0.871 mW (0.340)
     - 1.099 mW (0.593)
   * - Drop, SS
     - 0.31%, 1.93 mV
     - 0.41%, 2.58 mV
     - 0.29%, 1.81 mV
   * - Placed cells, hold cells
     - 29,966, 1,041
     - 30,038, 777
     - 30,188, 1,047

.. list-table:: Taking release 6.0
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - Abstract
     - Unchanged on every product, byte for byte
   * - GDS, netlist, SPEF, Liberty, scan chains, manifest
     - New on every product: new layouts from new RTL. The scan chain
       order and lengths change (chain 15 holds 208 apb_clk flops)
   * - Firmware
     - No change is needed for these mends. Commands during strobe trains
       end sooner, and a command after one that a core reset cut returns
       its own data or ends with apb_pslverr. A clear command cut by an APB
       reset can still write DATA0 to DATA3 into CMD's word, as in earlier
       releases (:doc:`design_review`, R12-5)
   * - Wide derivative's configurations and views
     - ``calicut_npd_wide*`` and ``views/wide/`` in place of
       ``calicut_npd_wide41*`` and ``views/wide41/``

Release 6.1
-----------

Release 6.1 (build inputs of commit 349997e, ``runs/release61.rst``) mends
one fault of the command handshake in ``npd_coef`` and lays out every
product again from the mended RTL. Firmware sees the same register map,
command lengths and load edges.

- The core could accept a command whose request the APB side had already
  dropped without an acknowledge (CORE_READY low or an APB reset), and then
  carried it out with CMD, the clear flag and DATA0 to DATA3 as they stood
  at the accept edge. A clear cut by an APB reset wrote DATA0 to DATA3 into
  the word that CMD named (review row R12-5), and a write cut by a core
  reset could store data that firmware staged after it (row R13-1). The core
  now goes on only while its synchronizer still shows the command's own
  request at the ends of ISSUE and ACCESS, and otherwise returns to IDLE
  with no SRAM write and no LOAD_OVERLAP clear. LOAD_OVERLAP is cleared one
  core_clk edge before the clear's acknowledge, where it was two. An APB
  reset clears the clear flag only once the request is low.
- Layout flow: an input port whose buffer placement took into a gate gets a
  buffer again after the tree (scan_en of the compact).

Every product gave SIGNOFF PASS in its whole sign-off at both grades and at
714 ps with power at SS. The compact's hold cells (989 against 1,024) and
the base's input hold with no driver are now met. One own check misses:
input hold with no driver at hz_head[2] of the wide derivative (-0.3 ps at
FF), which is not a limit. Figures (714 ps, SS unless named):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Wide
     - Compact
   * - Setup (943 ps)
     - +24.9 ps (+140.3)
     - +29.6 ps (+145.1)
     - +23.7 ps (+139.1)
   * - Hold, FF
     - +13.4 ps
     - +12.8 ps
     - +10.7 ps
   * - Power, TT (SS, FF)
     - 20.79 mW (18.70, 25.68)
     - 22.23 mW (20.27, 27.17)
     - 21.18 mW (19.00, 26.19)
   * - Leakage, SS 100 C (TT)
     - 1.095 mW (0.593)
     - 0.902 mW (0.345)
     - 1.092 mW (0.592)
   * - Drop, SS
     - 0.33%, 2.09 mV
     - 0.29%, 1.83 mV
     - 0.31%, 1.94 mV
   * - Placed cells, hold cells
     - 29,772, 965
     - 29,740, 520
     - 29,966, 989

.. list-table:: Taking release 6.1
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - Abstract
     - Unchanged on every product, byte for byte
   * - GDS, netlist, SPEF, Liberty, scan chains, manifest
     - New on every product: new layouts from new RTL
   * - Firmware
     - No change is needed. The workaround of release 6.0 for a clear cut
       by an APB reset (writing CMD's word again) is no longer needed, and
       DATA0 to DATA3 and CMD may be written straight after a command that
       ended with apb_pslverr or was cut by an APB reset
