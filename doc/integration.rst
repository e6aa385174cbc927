Integration notes
=================

calicut_npd is a hard macro in ASAP7 that takes one equalized sample per
core_clk cycle on its west edge and gives one hard decision per cycle on its
east edge, 39 cycles later. It is delivered as three products with the same
ports, registers, firmware and speed grades. Each one is signed off at
1.40 GHz (core_clk 714 ps) and at 1.06 GHz (943 ps) on a single layout, and
the chip picks the grade by the core_clk it runs. The SoC places two
instances of one product, one per actuator, and picks the product by the
GDS, abstract and Liberty models it takes.

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * -
     - Base
     - Wide derivative
     - Compact derivative
   * - Layout
     - release 6.1
     - release 6.1, its own, from the RTL by the same flow as the base
     - release 6.1, the base's synthesized netlist byte for byte in a
       narrower outline
   * - SRAMs
     - four fakeram_256x128
     - two fakeram7_256x256
     - four fakeram_256x128
   * - Outline
     - 197.1 x 98.55 um
     - 197.1 x 98.55 um
     - 172.8 x 98.55 um
   * - Sign-off at 714 ps
     - ``signoff/calicut_npd.toml``
     - ``signoff/calicut_npd_wide.toml``
     - ``signoff/calicut_npd_compact.toml``
   * - Sign-off at 943 ps
     - ``signoff/calicut_npd_standard.toml``
     - ``signoff/calicut_npd_wide_standard.toml``
     - ``signoff/calicut_npd_compact_standard.toml``
   * - Sign-off at 714 ps, power, leakage and drop at SS
     - ``signoff/calicut_npd_ss.toml``
     - ``signoff/calicut_npd_wide_ss.toml``
     - ``signoff/calicut_npd_compact_ss.toml``
   * - GDS
     - ``build/views/calicut_npd.gds``
     - ``build/wide/views/calicut_npd.gds``
     - ``build/compact/views/calicut_npd.gds``
   * - Abstract
     - ``views/calicut_npd.lef``
     - ``views/wide/calicut_npd.lef``, equal to the base's byte for byte
     - ``views/compact/calicut_npd.lef``
   * - Liberty, SS and FF
     - ``views/calicut_npd_ss.lib``, ``views/calicut_npd_ff.lib``
     - ``views/wide/calicut_npd_ss.lib``, ``views/wide/calicut_npd_ff.lib``
     - ``views/compact/calicut_npd_ss.lib``, ``views/compact/calicut_npd_ff.lib``
   * - Netlist, SPEF, SDC
     - ``calicut_npd.v``, ``.spef``, ``.sdc`` in ``build/views/``
     - the same names in ``build/wide/views/``
     - the same names in ``build/compact/views/``
   * - Scan chains
     - ``views/calicut_npd_scan.def``
     - ``views/wide/calicut_npd_scan.def``
     - ``views/compact/calicut_npd_scan.def``
   * - Manifest
     - ``views/calicut_npd.sha256``
     - ``views/wide/calicut_npd.sha256``
     - ``views/compact/calicut_npd.sha256``
   * - Figures from
     - release 6.1 (``runs/release61.rst``)
     - release 6.1 (``runs/release61.rst``)
     - release 6.1 (``runs/release61.rst``)

The last row names the record behind the figures in this note. It covers
the three layouts built from the sources of commit 349997e, whose views are
committed there, and the runs that ``make checks-base``, ``checks-wide`` and
``checks-compact`` made on them: the whole sign-off at 714 ps, at 943 ps and
at 714 ps with power at SS, the own checks and port paths at each grade, and
``make power-corners``. ``make signoff`` in a fresh clone of 349997e
rebuilt the layouts and views byte for byte and repeated these figures. The
own checks that read parasitics take the sign-off run's of their grade. Where a figure comes from another run, that
run is named beside it. The history of the releases, with what each one
changed, is in :doc:`releases`.

Every whole sign-off run passed its 29 checks. These runs wrote
``runs/signoff.csv``, so their record check did not apply. The base and the
compact pass all nine own checks at each grade. The wide derivative passes
eight, and the ninth, input hold with no driver, misses by 0.3 ps at FF on
one hz_* input (Input hold with no driver, below).

The compact shares the base's synthesized netlist, but each product's
hand-off netlist is its own. It is written after that product's clock tree,
repair and scan stitching, so the compact's has other buffers, hold cells and
chain order than the base's, and 29,966 cells against 29,772.

On every product the detector takes one decision per cycle, 39 cycles after
its sample, with a decision-to-metric loop of 12 cycles, at both grades
(testbench ``workload`` in each whole sign-off run, ``runs/signoff.csv``).
Sign-off's gate-level simulation of each final netlist passed 24 of 24 runs
at each grade.

.. figure:: ../runs/layout.png

   Base, release 6.1 (``make picture``, ``runs/release61.rst``).

.. figure:: ../runs/layout_wide.png

   Wide derivative, release 6.1 (``make picture PRODUCT=wide``,
   ``runs/release61.rst``).

.. figure:: ../runs/layout_compact.png

   Compact derivative, release 6.1 (``make picture PRODUCT=compact``,
   ``runs/release61.rst``).

Outline, pins and supplies
--------------------------

The wide derivative keeps the base's outline, pins, supplies and abstract, so
a chip's floorplan takes either one unchanged. The compact is 24.3 um
narrower, cut at the east end, and keeps the base's height, so its west and
east pins stay on the same rows. The outline of each product is fixed, and the
flow stops on a netlist that would need more.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * -
     - Base
     - Wide derivative
     - Compact derivative
   * - Die
     - 197.1 x 98.55 um, 19,424 um²
     - 197.1 x 98.55 um, 19,424 um²
     - 172.8 x 98.55 um, 17,029 um²
   * - Core
     - 194.94 x 96.39 um
     - 194.94 x 96.39 um
     - 170.64 x 96.39 um
   * - SRAM places
     - SRAMs 0 and 1 at the west end, 2 and 3 at the east end, pins facing
       the logic band
     - ``u_sram01`` at the west end (mirrored, pins east), ``u_sram23`` at
       the east end (pins west)
     - as the base
   * - Logic band between the SRAMs
     - 102.1 um
     - 122.4 um
     - 77.8 um
   * - East pins (ldpc_*)
     - on the edge at x 197.1 um
     - as the base
     - on the edge at x 172.8 um, same rows, layers and sizes
   * - M9 supply straps
     - 18 a net
     - as the base
     - the base's 16 a net that lie within 172.8 um, at the same places
   * - Placed standard cells, area
     - 29,772, 4,560.3 um²
     - 29,740, 4,612.9 um²
     - 29,966, 4,575.9 um²

The logic band is the space between the 3 um pin channels in front of the
SRAMs, taken from the macros' places in each final DEF and their widths in
the kit's abstracts (x 47.5 to 149.6 um on the base, 37.3 to 159.8 um on the
wide derivative and 47.5 to 125.3 um on the compact). These and the cell
figures are from ``runs/release61.rst``.

Signal pins lie on M4 to M7, on these edges of every product:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - eq_sample, eq_valid, eq_sync
   * - east
     - ldpc_dec, ldpc_valid, ldpc_sync
   * - north
     - apb_clk and every apb_* port, hz_load, hz_head, hz_zone
   * - south
     - core_clk, core_rst_n, scan_en, scan_in, scan_out

The compact keeps the base's west pins in place and its north pins (x 0.8 to
115.7 um) and south pins (x 49.3 to 146.8 um) at the same distance from the
west edge. ``make abstract-pins`` compares its abstract with the base's pin
by pin, strap by strap and obstruction by obstruction.

VDD and VSS are vertical M9 straps, 1.6 um wide, one of each net every
10.8 um, from y 1.071 to 97.479 um. The compact lacks the four that the base
has between x 175.78 and 190.78 um, and the others stand where they were.

Placement rules for the top:

- Place each instance unmirrored. Samples enter on the west edge and
  decisions leave on the east edge, and the two instances face the same way.
- The abstract obstructs every metal layer from M1 to M9 and the
  threshold-voltage layers over the whole outline. The top places nothing
  over the block and routes nothing across it.
- The block routes its signals on M2 to M7 and none above, and the mesh of
  its grid is on M8 and M9. The top joins the supplies at the M9 straps.
- The die has a margin of 1.08 um around the core on every side. The
  equalizer abuts the west edge at the eq_* pins, which meet hold with no
  driver (Input hold with no driver, below). On the east, the LDPC front end
  keeps its channel on the rows of the ldpc_* pins. To take the compact in
  place of the base, the chip moves the east neighbour 24.3 um west, and the
  routes to the north and south edges stay as they were.
- Sign-off's DRC deck ran on the block alone and on 40 of the die's 200
  windows (36 of 180 on the compact), as sign-off chooses them in every run
  of the project (``runs/release61.rst``). Its 0 markers say nothing of the
  other windows. The chip must run DRC over the whole merged GDS of every
  instance, not only at the abutments, and that run also checks the spacing
  to the neighbours.
- The top routes both clocks, the resets, the APB, the head and zone select,
  the scan ports and the data ports to the pins, and balances its clock tree
  to the block's insertion delay (Clock arrival, below).

Ports and timing
----------------

The ports and their protocols are in :doc:`interface`. Every product was
closed and signed off with the same port budgets at both grades, in absolute
time, so the neighbours see no change between grades or products. Timing is
signed off at SS (0.63 V, 100 C) with 5% on-chip variation, and hold also at
FF. The setup uncertainty is 28 ps on core_clk and 150 ps on apb_clk, and
the hold uncertainty 8 ps on both. Port delays count from the mean clock
arrival at the block's registers.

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
     - half the period, 357 ps at 714 ps and 471.5 ps at 943 ps
   * - scan_in, scan_out
     - south
     - core_clk (chains 0 to 14), apb_clk (chain 15)
     - half the period of that clock in functional mode, 3 ns in scan shift
   * - scan_en
     - south
     - both
     - held at 0 in functional mode, in scan shift 3 ns after the edge of
       each clock (Test protocol)

Every output comes straight from a flip-flop, and no path runs from an input
to an output. Setup at the inputs was closed behind a BUFx2 driver. Hold at
the data inputs was closed with no driver at all and the input delay at 0,
so that they meet hold however strongly the top drives them. This is open on
hz_* of the wide derivative, which misses by 0.3 ps at FF (Input hold with no
driver, below).

Sign-off figures of each product, from release 6.1's runs
(``runs/release61.rst``):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Base
     - Wide derivative
     - Compact derivative
   * - Setup, SS, 714 ps (FF)
     - +24.9 ps (+114.6)
     - +29.6 ps (+116.4)
     - +23.7 ps (+113.3)
   * - Setup, SS, 943 ps (FF)
     - +140.3 ps (+253.8)
     - +145.1 ps (+271.6)
     - +139.1 ps (+255.4)
   * - Worst setup path at 714 ps
     - hz_load into ``load_strobe``
     - hz_load into ``load_strobe``
     - hz_load into ``load_set[0]``
   * - Hold, FF (SS), both grades
     - +13.4 ps (+34.7)
     - +12.8 ps (+34.6)
     - +10.7 ps (+28.5)
   * - Scan shift setup, SS, both grades
     - +734.6 ps
     - +793.9 ps
     - +757.8 ps
   * - Worst ACS loop path, SS, 714 ps and 943 ps (``make acs-path``)
     - +55 ps, +284 ps
     - +65 ps, +294 ps
     - +60 ps, +289 ps
   * - SLVT share of the cells, at most 25% (``make slvt-share``)
     - 18.45% (5,492 of 29,772)
     - 22.36% (6,651 of 29,740)
     - 17.94% (5,375 of 29,966)

At 714 ps the hz_* budget of 470 ps leaves 244 ps inside the block, which is
why the head and zone select paths lead every product's list. At 943 ps the
worst path of each product starts at core_rst_n, whose budget is half the
period. On the base it ends at the enable of an SRAM clock gate.

Port paths
~~~~~~~~~~

On every product the SRAMs stand at the west and east ends of the core, so
the sample inputs cross the west SRAMs before their first register and the
decisions cross the east SRAMs after their last one. ``make port-paths`` and
``make port-paths-standard`` report the worst path of each group with
sign-off's parasitics and a BUFx2 on
the inputs. Worst setup slack at SS:

.. list-table::
   :header-rows: 1

   * - Ports, grade
     - Base
     - Wide derivative
     - Compact derivative
   * - eq_*, 714 ps
     - +62 ps
     - +65 ps
     - +53 ps
   * - eq_*, 943 ps
     - +291 ps
     - +294 ps
     - +282 ps
   * - hz_*, 714 ps
     - +25 ps
     - +30 ps
     - +24 ps
   * - hz_*, 943 ps
     - +254 ps
     - +259 ps
     - +253 ps
   * - ldpc_*, 714 ps
     - +97 ps
     - +104 ps
     - +96 ps
   * - ldpc_*, 943 ps
     - +326 ps
     - +333 ps
     - +325 ps

The figures are from ``runs/release61.rst``. On the base the same report
gives hold slacks at FF of +37 ps (eq_*), +18 ps (hz_*) and +67 ps (ldpc_*),
the same in the 714 ps and the 943 ps run.

Liberty models
~~~~~~~~~~~~~~

Each product has one pair of models, SS and FF, for both grades, because
their arcs do not depend on the period. The top is timed with its own
core_clk. The models carry setup and hold against the clock edge at the
block's clock pin, with ideal edges on clock and data, so they include the
clock tree inside the block and the on-chip variation derate. A positive hold
value means the data must stay put for that long after the edge at the pin.
The delay arcs do not include the derate, and they match the routed design
once the top applies the same derate to them as to its own cells. Each model
was written in a session with only its own corner loaded, from constraints
without driving cells. To list the setup and hold that a pair of models asks
of each input group, at 0 and 20 ps transitions:

.. code-block:: text

   python3 scripts/model_constraints.py views/calicut_npd_ss.lib views/calicut_npd_ff.lib

A top that balances its clock tree to the block's insertion delay launches
its data that much later than the edge at the block's pin, and that delay
counts against the hold values of the models.

Clock arrival
~~~~~~~~~~~~~

The block's own tree sets the clock arrival at its registers
(``make clock-arrival`` and sign-off's ``clocks``, with sign-off's
parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Wide derivative
     - Compact derivative
   * - core_clk, mean arrival at SS (FF)
     - 209.5 ps (118.2)
     - 206.2 ps (116.2)
     - 265.5 ps (147.9)
   * - apb_clk, mean arrival at SS (FF)
     - 159.8 ps (90.3)
     - 151.7 ps (85.3)
     - 185.6 ps (105.5)
   * - core_clk port-register skew, functional mode at SS (limit 35.7 ps at
       714 ps)
     - 8.8 ps
     - 6.4 ps
     - 4.1 ps
   * - core_clk port-register skew, worst of both modes and all corners
     - 8.8 ps
     - 13.1 ps
     - 5.5 ps
   * - SRAM clocks ahead of the core_clk mean, SS
     - +19.1 to +26.6 ps
     - +20.1 and +24.1 ps
     - +19.9 to +24.8 ps
   * - The same at FF
     - +8.8 to +14.9 ps
     - +9.6 and +14.1 ps
     - +13.4 to +15.4 ps

The figures are from the 714 ps runs (``runs/release61.rst``), where
``make clock-arrival`` and sign-off's ``clocks`` give the same mean arrivals.
The first skew is sign-off's ``clocks`` item for the functional mode at SS,
which ``make clock-arrival`` also gives as the port registers' distance from
the mean, and the second is sign-off's port-skew figure over both modes and
every corner. The 943 ps runs give the same arrivals and leads, inside the
0 to 35 ps window that ``make clock-arrival`` allows.

Input hold with no driver
~~~~~~~~~~~~~~~~~~~~~~~~~

``make input-hold`` drives each data input with an ideal edge, no input delay
and no driver, on the routed layout with sign-off's parasitics. Wire and
buffers that the top puts ahead of a pin add to the margin. A top whose data
arrives earlier than that edge, by clock skew between its launching register
and the block or by a faster launch, takes the difference from it. Hold does
not depend on the period, so the margins serve both grades. Worst margin of
each input group at FF, with SS in parentheses, from the 714 ps runs
(``runs/release61.rst``):

.. list-table::
   :header-rows: 1

   * - Inputs
     - Base
     - Wide derivative
     - Compact derivative
   * - eq_*
     - +17.9 ps (+36.5), eq_sample[7] (eq_sample[6] at SS)
     - +13.0 ps (+21.7), eq_sample[7] (eq_sample[0] at SS)
     - +15.5 ps (+28.9), eq_sample[2]
   * - hz_*
     - +3.7 ps (+19.8), hz_zone[2] into ``load_set[2]``
     - -0.3 ps (+5.1), hz_head[2] into ``load_set[6]``
     - +5.1 ps (+24.0), hz_zone[2] into ``load_set[2]``
   * - apb_p*
     - +14.1 ps (+30.2)
     - +11.6 ps (+30.8)
     - +16.9 ps (+34.9)
   * - core_rst_n
     - +10.5 ps (+48.4), into ``u_coef.u_sram3.u_macro/ce_in`` at FF
     - +26.8 ps (+47.9), into ``u_coef.sample_weight[210]``
     - +9.3 ps (+43.9), into ``u_coef.u_sram3.u_macro/ce_in``
   * - scan_*
     - +17.0 ps (+39.2)
     - +23.4 ps (+52.6)
     - +18.8 ps (+36.9)
   * - All 84 data inputs
     - +3.7 ps (+19.8)
     - -0.3 ps (+5.1)
     - +5.1 ps (+24.0)

The 943 ps runs of the same check, on the same layouts and the 943 ps
sign-off runs' parasitics, give the same figures.

The hz_* inputs are the tightest on every product. Each ends at a
``load_set`` flop whose D pin also takes the setup-critical hz_load path, so
the layout could not pad their hold (:doc:`design_review`, row R7-10). On
the wide derivative hz_head[2] misses hold with no driver by 0.3 ps at FF,
so ``make input-hold`` fails on that product at both grades. The check is
not one of the limits, and it stays open there. A top that takes the wide
derivative must put at least that much delay, in wire or buffers, ahead of
the hz_* pins, and more where its hz_* data can change sooner after the
block's clock edge at its pins. The base and the compact meet it, by
+3.7 ps and +5.1 ps at FF on hz_zone[2]. The eq_* inputs, which the
equalizer abuts, hold +13.0 ps or more at FF on every product, and no buffer
is needed at the top for hold at the inputs other than hz_*.

Clocks, resets and scan
-----------------------

core_clk runs at 714 ps or 943 ps by grade, and apb_clk at 5 ns (200 MHz).
The two are asynchronous to each other in every mode, scan shift included,
where both run at 10 ns. The block's constraints take the core_clk period
from the Tcl variable ``core_period_value`` or the environment variable
``CORE_PERIOD_VALUE``, in ps and 714 by default, and
``constraints/standard.sdc`` sets 943 ahead of ``constraints/calicut_npd.sdc``.
Only the coefficient store crosses between the clocks, through two-stage
synchronizers, and every crossing path is bounded to 943 ps in the
constraints at both grades with no hold check (:doc:`specification`, Clocks,
resets and modes).

Each reset is synchronous to its own clock, active low, and resets only its
own domain, so it acts only at edges of that clock. An APB reset also needs
core_clk to run. From power-up the registers that a reset clears are
unknown until the first edge that samples that reset low, so both resets
must be held low from power-up with both clocks running (Firmware and
sequencer rules, below). The four-state reset simulation (``make
reset-sim``) leaves none of the 21 outputs unknown on any product.

The base and the compact hold every SRAM chip enable low while core_rst_n is
low, so no SRAM edge happens in a core reset. The wide derivative leaves
core_rst_n out of its macros' chip enables, whose enable register is reset
synchronously. The one difference is at the first edge that samples
core_rst_n low, which we call edge R: an access that the core had selected
for edge R completes there, where the base and the compact drop it.
Firmware sees this only for a write cut in its WRITE step, whose addressed
half then reads back new (:doc:`interface`, Wide derivative, Core reset).
With no short path from core_rst_n into a macro's chip enable, core_rst_n
meets hold with no driver by +26.8 ps at FF (``runs/release61.rst``).

Scan is full scan with muxed scan flops (SDFH) in 16 chains. Chains 0 to 14
hold the core_clk flops and chain 15 the apb_clk flops, so no chain mixes
clocks. scan_in[n] feeds chain n and scan_out[n] comes from its last flop.
The clock gates pass the clock while scan_en is high, the SRAM clock gates
too, while the SRAM chip enables stay low. ASAP7's scan flop has only an
inverted output, so a chain whose count of inversions is odd inverts the
data it shifts.

The chains are stitched on each layout, so every product has its own order
of flops, and test patterns of one product do not fit another. Lengths and
inversion, as ``make scan-sim`` traced them on each final netlist
(``runs/release61.rst``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Flops
     - scan_out
     - Base chains
     - Wide derivative chains
     - Compact derivative chains
   * - core_clk
     - 287
     - inverted
     - 0, 7
     - 0, 5, 10
     - 0, 7
   * - core_clk
     - 288
     - not inverted
     - 1 to 6, 8 to 14
     - 1 to 4, 6 to 9, 11 to 14
     - 1 to 6, 8 to 14
   * - apb_clk
     - 208
     - not inverted
     - 15
     - 15
     - 15
   * - All
     -
     -
     - 4,526 flops
     - 4,525 flops
     - 4,526 flops

The wide derivative has one flop fewer than the base, with two SRAM enables
fewer and one more, ``request_lost``. The spare flops are in no chain.

Test protocol
-------------

Shift runs with scan_en high and both clocks at 10 ns (100 MHz). The shift
constraints are ``constraints/shift.sdc`` read ahead of
``constraints/calicut_npd.sdc``, which give every port 3 ns of the 10 ns
cycle. Capture takes scan_en low for the capture cycle at the shift clocks,
and sign-off times the capture paths in the same mode. The functional mode
holds scan_en at 0.

The two clocks stay asynchronous in shift and capture. No chain mixes them,
and no path between them has a hold check. scan_en is timed into each domain
against that domain's own clock, at SS and FF, setup and hold, so it may
change up to 3 ns after a core_clk shift edge for chains 0 to 14 and up to
3 ns after an apb_clk shift edge for chain 15. A tester that changes scan_en
while both clocks run must meet both windows, for example by pulsing the two
shift clocks in phase from one tester clock, or it stops both clocks around
the change.

Because no hold is checked between the clocks, a capture must pulse one
clock at a time. If the pattern generator lets both clocks capture in the
same cycle, it must mask the flops that capture across the clocks: the first
stages of the synchronizers and the coefficient store's crossing registers,
which take the staging word and command fields, the read data and the
LOAD_STATUS snapshot from the other clock (the crossing endpoints in
``constraints/calicut_npd.sdc``).

In shift the SRAM chip enables are held low, so shift neither reads nor
writes an SRAM. ``make scan-sim`` flushes all 16 chains of each final netlist
(27,648 bits) and watches every SRAM chip enable through the shift. The
SRAMs stayed disabled at all their shift edges, 8,084 over the four SRAMs of
the base and of the compact and 4,042 over the two macros of the wide
derivative (``runs/release61.rst``).

What a block-level test cannot cover:

- The SRAMs themselves. The block has no memory self-test and no bypass
  around its SRAMs, and the kit has no layout for them, only a typical
  timing view and a behavioural model.
- The logic in their shadow. The address, data and enable logic that only
  feeds SRAM inputs is observed only through the SRAMs, and the logic behind
  their read data is controlled only by their contents, so a test that takes
  the SRAMs as black boxes cannot cover either.
- SRAM contents after a test. A capture edge can enable an SRAM from a
  state that shift loaded into the enable registers, and then write it, so
  the contents are undefined after a scan test and firmware writes them
  again. On the wide derivative such a capture can write a macro while its
  hold register takes a new value, so the write data can change at the write
  edge, where the constraints take the hold check off the write data. No
  run covers that case, and it does no harm, since the contents are
  undefined anyway.

The scan chain files describe each product's chains in the DEF SCANCHAINS
syntax, with the component names of its layout. Each chain is one entry with
its clock as the partition, its length as MAXBITS, START PIN scan_in[n], the
ordered flops from SI to their output, and STOP PIN scan_out[n]. A comment
line per chain gives its clock, length and whether scan_out inverts.
``scripts/scan_chains.py`` writes the file from the final netlist and the
routed DEF. ``make signoff`` builds it with the other views, and the
sign-off's ``rebuilt`` check compares it with the committed copy in
``views/``.

No test patterns are generated at block level. The project's tools include
no pattern generator that handles a block of this size, so the chip's
pattern generation takes the block as it is handed off. It needs:

- the product's chain description and final netlist,
- the shift protocol above, with ``constraints/shift.sdc`` and
  ``constraints/calicut_npd.sdc`` (Views, Constraints),
- the kit's models of the standard cells that the netlist instantiates, the
  ASAP7 asap7sc7p5t library as OpenROAD-flow-scripts' asap7 platform carries
  it (the netlist uses the LVT and SLVT cells, whose names end in ``_L`` and
  ``_SL``, and the SDC names the RVT ``BUFx2_ASAP7_75t_R`` as driver),
- the SRAMs as black boxes, fakeram_256x128 or fakeram7_256x256 from the
  same platform.

The block's own Liberty models hold one timing cell for the whole block.
They serve the chip's timing, not pattern generation.

Power and IR drop
-----------------

Sign-off's ``power`` gives the power on the final netlist with the workload's
activity at each period, and ``ir`` the static drop at that power. Each
configuration names the corner of its cell libraries: the kit's TT (0.70 V,
25 C) in the six configurations of the table at the top, SS (0.63 V, 100 C),
the corner at which :doc:`specification` states its targets, in the
``_ss`` configurations, and FF (0.77 V, 0 C) in the ``_ff`` ones. Each
product is signed off whole at 714 ps with power, leakage and drop at SS
(``signoff/calicut_npd_ss.toml``, ``signoff/calicut_npd_wide_ss.toml``,
``signoff/calicut_npd_compact_ss.toml``). The 943 ps grade at SS and the FF
corner ran as partial runs, ``--only power,ir`` and ``--only power`` (``make
power-corners``). Each of these configurations is its TT one with one line
added, the corner (``scripts/corner_configs.py``). The kit has no fast and
hot corner, so SS at 100 C is its hottest.

The SRAM views of the kit are typical-only, so at every corner the SRAMs'
part is their typical Liberty figure (nearly all leakage, below) plus the
fixed allowance per SRAM, which does not scale with the supply.

Figures in mW, from release 6.1's runs (``runs/release61.rst``). TT is from
the whole runs at each grade, SS at 714 ps from the whole SS runs, and SS at
943 ps and FF from the partial runs.

.. list-table::
   :header-rows: 1

   * - Product, grade, corner
     - Power
     - Goal
     - SRAMs
     - Clock network
     - Sequential
     - Combinational
     - Leakage
   * - Base, 714 ps, TT
     - 20.79
     - at most 23.5
     - 5.32
     - 2.21
     - 5.95
     - 7.31
     - 0.59
   * - Base, 714 ps, SS
     - 18.70
     - at most 23.5
     - 5.32
     - 1.77
     - 4.97
     - 6.63
     - 1.10
   * - Base, 714 ps, FF
     - 25.68
     - none at FF
     - 5.32
     - 2.94
     - 7.71
     - 9.71
     - 0.56
   * - Base, 943 ps, TT
     - 17.12
     - at most 19.0
     - 5.32
     - 1.68
     - 4.52
     - 5.59
     - 0.59
   * - Base, 943 ps, SS
     - 15.64
     - not judged (partial run)
     - 5.32
     - 1.35
     - 3.81
     - 5.16
     - 1.10
   * - Wide derivative, 714 ps, TT
     - 22.23
     - at most 23.5
     - 6.61
     - 2.20
     - 5.95
     - 7.46
     - 0.35
   * - Wide derivative, 714 ps, SS
     - 20.27
     - at most 23.5
     - 6.61
     - 1.77
     - 4.97
     - 6.92
     - 0.90
   * - Wide derivative, 714 ps, FF
     - 27.17
     - none at FF
     - 6.61
     - 2.93
     - 7.72
     - 9.91
     - 0.31
   * - Wide derivative, 943 ps, TT
     - 16.99
     - at most 17.5
     - 5.07
     - 1.67
     - 4.53
     - 5.72
     - 0.35
   * - Wide derivative, 943 ps, SS
     - 15.63
     - not judged (partial run)
     - 5.07
     - 1.35
     - 3.81
     - 5.41
     - 0.90
   * - Compact derivative, 714 ps, TT
     - 21.18
     - at most 23.5
     - 5.32
     - 2.44
     - 5.97
     - 7.45
     - 0.59
   * - Compact derivative, 714 ps, SS
     - 19.00
     - at most 23.5
     - 5.32
     - 1.96
     - 4.99
     - 6.73
     - 1.09
   * - Compact derivative, 714 ps, FF
     - 26.19
     - none at FF
     - 5.32
     - 3.24
     - 7.73
     - 9.90
     - 0.56
   * - Compact derivative, 943 ps, TT
     - 17.41
     - at most 19.0
     - 5.32
     - 1.85
     - 4.54
     - 5.70
     - 0.59
   * - Compact derivative, 943 ps, SS
     - 15.87
     - not judged (partial run)
     - 5.32
     - 1.49
     - 3.82
     - 5.24
     - 1.09

The power goals were set on TT figures (:doc:`specification`, Speed
grades), so the TT configurations hold them, and the SS configurations hold
the same goals with more room, since the lower supply takes less switching
and internal power than the higher leakage adds. At FF the supply is 10%
above TT and each product takes 22% to 24% more power at 714 ps: 25.68,
27.17 and 26.19 mW, above the 23.5 mW that the goal sets at TT. No goal is
set at FF, and FF was run for its leakage; a chip that budgets its peak
power at FF takes these figures, which count the SRAMs at the same
allowance as TT. The 943 ps grade was not run at FF.

Leakage is included in the other columns. The SRAM column is mostly an
allowance. Each SRAM is clocked through its own gate and sees only the edges
at which it is enabled, 0.047% of core_clk's edges on the workload for each
256x128 and 0.117% to 0.118% for each 256x256 (``make sram-clock``,
``runs/release61.rst``), so its Liberty power is nearly all leakage.
Sign-off adds to it a fixed power per SRAM, at every corner:

- 1.2 mW per 256x128 at both grades, the figure of the specification's IR
  limit, which stands for a read in every cycle at 1.06 GHz. The four take
  4.8 mW of the base's and the compact's 5.32 mW.
- 3.17 mW per 256x256 at 714 ps and 2.4 mW at 943 ps in the wide
  derivative's configurations, twice the 256x128's allowance for twice the
  bits a read, scaled with the clock at 714 ps.

At 714 ps the base and the compact therefore count their SRAMs at the
1.06 GHz rate. A read every 714 ps cycle takes 1.585 mW a 256x128
(:doc:`specification`, Speed grades), and counting the four at that figure
adds 4 x 0.385 = 1.54 mW an instance. The base then takes about 22.33 mW
and the compact 22.72 mW at 714 ps and TT, still within 23.5 mW. These two
figures are arithmetic on the table, not runs. The wide derivative's
22.23 mW already counts its SRAMs at the 714 ps rate, so it compares with
them and not with the base's 20.79 mW.

Leakage for the standby budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Leakage in mW at each corner, split by ``scripts/leakage_split.py`` from
each run's instance table (``make power-corners``, ``runs/release61.rst``).
TT and SS come from the whole 714 ps runs and FF from the partial run.
Leakage does not depend on the grade, and the 943 ps runs give the same
figures within 0.001 mW. The SoC carries two instances of one product.

.. list-table::
   :header-rows: 1

   * - Product, corner
     - Block
     - Standard cells (SLVT, LVT)
     - SRAMs, typical-only
     - Two instances
   * - Base, TT
     - 0.593
     - 0.078 (0.048, 0.030)
     - 0.516
     - 1.19
   * - Base, SS 100 C
     - 1.095
     - 0.580 (0.296, 0.283)
     - 0.516
     - 2.19
   * - Base, FF 0 C
     - 0.562
     - 0.047 (0.031, 0.016)
     - 0.516
     - 1.12
   * - Wide derivative, TT
     - 0.345
     - 0.088 (0.058, 0.030)
     - 0.258
     - 0.69
   * - Wide derivative, SS 100 C
     - 0.902
     - 0.644 (0.358, 0.286)
     - 0.258
     - 1.80
   * - Wide derivative, FF 0 C
     - 0.311
     - 0.053 (0.037, 0.016)
     - 0.258
     - 0.62
   * - Compact derivative, TT
     - 0.592
     - 0.077 (0.046, 0.030)
     - 0.516
     - 1.18
   * - Compact derivative, SS 100 C
     - 1.092
     - 0.577 (0.285, 0.292)
     - 0.516
     - 2.18
   * - Compact derivative, FF 0 C
     - 0.562
     - 0.046 (0.029, 0.017)
     - 0.516
     - 1.12

No product has RVT cells. From TT to SS at 100 C the standard cells leak
7.3 to 7.5 times more (SLVT 6.2 times, LVT 9.6 times on the base), and at FF
0 C about 0.6 times. The SRAMs' part is the kit's typical figure, 128.9 uW
a macro, at every corner, because the kit has no other SRAM view, and their
real leakage at SS 100 C is not known here. As arithmetic only, not a run:
if the SRAMs rose by the standard cells' factor of about 7.5, the base and
the compact would leak about 4.4 mW at SS 100 C (8.9 mW for two instances)
and the wide derivative about 2.6 mW (5.2 mW). A standby budget set hot
takes the SS figures, and the SRAMs' part with its own margin.

Static IR drop
~~~~~~~~~~~~~~

Static IR drop is measured from the block's own M9 straps, with the supplies
ideal there. The specification's 3% per rail, at SS, is the limit for the
block and the chip's grid together, because the chip's grid adds its own
drop above the straps. The block's share is its measured drop below, and the
chip's grid has the rest, for example 3% - 0.33% = 2.67% for the base at
714 ps. Each figure is sign-off's ``ir`` at the power of the table above,
in percent of the corner's supply (630 mV at SS, 700 mV at TT), from release
6.1's runs (``runs/release61.rst``). SS at 714 ps comes from the whole runs
and SS at 943 ps from the partial ones.

.. list-table::
   :header-rows: 1

   * - Product, rail
     - SS, 714 ps
     - SS, 943 ps
     - TT, 714 ps
     - TT, 943 ps
   * - Base, VDD
     - 0.32% (2.04 mV)
     - 0.25% (1.56 mV)
     - 0.32% (2.23 mV)
     - 0.24% (1.69 mV)
   * - Base, VSS
     - 0.33% (2.09 mV)
     - 0.25% (1.59 mV)
     - 0.33% (2.33 mV)
     - 0.25% (1.77 mV)
   * - Wide derivative, VDD
     - 0.29% (1.83 mV)
     - 0.22% (1.40 mV)
     - 0.28% (1.96 mV)
     - 0.21% (1.49 mV)
   * - Wide derivative, VSS
     - 0.26% (1.66 mV)
     - 0.20% (1.27 mV)
     - 0.26% (1.79 mV)
     - 0.19% (1.36 mV)
   * - Compact derivative, VDD
     - 0.31% (1.94 mV)
     - 0.23% (1.48 mV)
     - 0.30% (2.12 mV)
     - 0.23% (1.61 mV)
   * - Compact derivative, VSS
     - 0.27% (1.69 mV)
     - 0.21% (1.29 mV)
     - 0.26% (1.81 mV)
     - 0.20% (1.38 mV)

At SS the drop in millivolts is lower than at TT, because the block draws
less current, and as a share of the lower supply it stays within about
0.01 points of TT on every product. The 714 ps grade bounds the 943 ps one
at the same corner: on the same layout and workload every instance draws at
most its 714 ps current at 943 ps (the same energy a cycle over a longer
cycle, the same leakage, an SRAM allowance equal or lower), and in the grid,
a network of resistors fed at fixed voltages, the drop at every node does
not fall when any current rises. The 943 ps runs agree. The lowest point of each
product lies in the logic band, away from the SRAMs' grid: on the base the
SRAM clock driver ``sram_clock_driver_1`` at (99.1, 37.5) um on VDD and the
clock buffer ``clkbuf_leaf_0_core_clk`` at (99.1, 37.3) um on VSS, at TT.

The ``ir`` check was also run alone with more SRAM power, at TT, on the
earlier layouts: 0.39% on the base with 1.585 mW per SRAM
(``signoff/calicut_npd_ir.toml``, release 3.0's layout,
``runs/release30.rst``), 0.29% on the wide derivative with 3.77 mW per macro
(``signoff/calicut_npd_wide_ir.toml``, release 4.0's layout,
``runs/release40.rst``) and 0.34% on the compact with 1.585 mW per SRAM
(``signoff/calicut_npd_compact_ir.toml``, release 5.0's layout,
``runs/release50.rst``). 1.585 mW is the 1.2 mW allowance scaled to
1.40 GHz, and 3.77 mW is the kit's energy for a read in every 714 ps cycle.
The drop did not move with them, because the lowest point of each layout lay
in the logic. These runs were not repeated at SS or on the layouts of
release 6.0 or 6.1.

Firmware and sequencer rules
----------------------------

These hold for every product at both grades unless a product is named.

- From power-up, hold core_rst_n and apb_presetn low with both clocks
  running, core_rst_n for at least one core_clk edge and apb_presetn for at
  least the APB reset length below. Send no APB command, hz_load or valid
  sample before both are high. The wide derivative's case that the unknown
  access at edge R after power-up does no harm rests on this order
  (:doc:`interface`, Wide derivative, Core reset).
- Write the coefficient sets over APB before the first load. SRAM contents
  are kept through either reset, but they are undefined at power-up and
  after a scan test, so write them again after either one and then load a
  set.
- After a core reset every coefficient is 0. Send hz_load and wait 16 cycles
  before the first valid sample.
- Send no valid sample in the 16 cycles after hz_load. A sample there is
  still decoded but sets LOAD_OVERLAP.
- Keep strobes on hz_load at least 9 cycles apart. A strobe 1 to 8 cycles
  after another cancels the earlier one's write and sets CANCELLED in
  LOAD_STATUS (:doc:`interface`, Cancelled loads).
- To check the loads, read LOAD_STATUS at least 8 apb_clk cycles after the
  last completed load. SET then equals the last set selected, and LOADS is
  higher by the number of loads. If LOADS is short, CANCELLED newly set means
  a strobe came too soon after another, and CANCELLED still clear means a
  strobe went missing (:doc:`interface`, Load status).
- Hold apb_presetn low for at least ceil((3 T\ :sub:`core` + 1,886 ps) /
  T\ :sub:`apb`) apb_clk cycles, with core_clk running from the reset's first
  apb_clk edge until at least 943 ps + 6 T\ :sub:`core` after it
  (:doc:`interface`, Resets). That is one cycle at the functional clocks of
  either grade, and four if both clocks still run at the 10 ns of shift. The
  base and the compact need a longer reset only with core_clk slower than
  10.9 ns, so that a command that the reset cuts cannot end the first command
  after it. A reset shorter than the first bound can leave a stale
  acknowledge, and reads of LOAD_STATUS can then mix two states. With R as the
  last cycle of the reset, a command set up in cycle R + 1 or R + 2 ends with
  apb_pslverr, and a read of LOAD_STATUS set up in cycles R + 1 to R + K - 3,
  which is R + 5 at the specified clocks, returns 0 or the first new snapshot
  (K as in :doc:`specification`, Load status).
- After a scan test, end the shift, bring both clocks to their functional
  frequencies and then apply both resets, core_rst_n and apb_presetn, before
  any APB command or hz_load. Every flop holds scan data until then.
- A command that ends with apb_pslverr after a core reset may or may not
  have been carried out. Write the word again. The repeated write gives the
  same word on every product, although on the wide derivative a write cut in
  its WRITE step has already completed. DATA0 to DATA3 and CMD may be written
  for the next command straight away, after apb_pslverr or an APB reset: a
  cut command runs, if at all, with its own fields.
- On the wide derivative apb_pready of a write can come one apb_clk cycle
  later than on the base, at either grade, because the write reads the macro
  word and merges the staging word into its half. Reads, clears and loads
  take as long as on the base (:doc:`interface`, Wide derivative).
- Hold scan_en at 0 in functional operation. In test, change it with both
  clocks stopped, or within 3 ns after a core_clk edge and within 3 ns after
  an apb_clk edge (Test protocol).

Estimates and what the views leave out
--------------------------------------

- The kit has no layout for fakeram_256x128 or fakeram7_256x256, so the GDS
  holds the SRAMs as empty cells with their abstract's pins. Sign-off's DRC
  and LVS take them as black boxes, and DRC ran on 40 of the die's 200
  windows, 36 of 180 on the compact (``runs/release61.rst``), so the chip
  runs DRC over the whole block (Outline, pins and supplies).
- The SRAM timing views are typical only, so paths to and from the SRAMs
  carry a 10% derate in the constraints and are estimates. At 943 ps the
  base's worst setup path ends at the enable of an SRAM clock gate, whose
  enable is the SRAM's chip enable.
- The SRAM power in the power and drop figures is the allowance above. It
  stands for a read in every cycle at 943 ps on every product, but at 714 ps
  only on the wide derivative. The base and the compact count the 943 ps
  rate at 714 ps too.
- Power, leakage and drop are signed off at TT and, at 714 ps, at SS; the
  943 ps grade at SS and the FF corner are partial runs, and the 943 ps
  grade was not run at FF. The SRAMs' part is the typical-only view and the
  fixed allowance at every corner, so at SS 100 C it understates their
  leakage by an unknown factor (Leakage for the standby budget). The kit has
  no fast and hot corner. The allowance does not scale with the supply.
- At FF each product takes more power at 714 ps than the 23.5 mW goal that
  the specification sets at TT (Power and IR drop).
- Power comes from the workload's activity without cell delays
  (``runs/release61.rst``).
- Equivalence proves each final netlist, spare cells included, equal to its
  RTL with scan_en held at 0 and the SRAMs compared at their pins. The scan
  paths are covered by the scan flush simulation instead.
- On the wide derivative no simulation can show an SRAM access with an
  unknown chip enable, because the kit's model takes it as none. The one
  such access that can happen, at edge R after power-up, rests on the
  argument in :doc:`specification`, Wide derivative, Macro chip enables, and
  on the power-up rule of Firmware and sequencer rules.
- Throughput, latency and the loop depth were measured by the testbench on
  the RTL, and the final netlists passed sign-off's gate-level simulation.
  Every other figure of this note was measured on the routed layout.

Views
-----

Each product's hand-off set is eight hand-off files and the manifest, the
nine files of the table below in its build's views folder (``build/views``,
``build/wide/views``, ``build/compact/views``). The folder's ``logs`` and
``work`` subfolders belong to the build and are not handed off. The
abstract, the two Liberty models, the scan chain file and the manifest are
also committed in ``views/``, ``views/wide/`` and ``views/compact/``, each
with a first line that says how it was made. The wide derivative's abstract
equals the base's.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - File
     - View
     - Corner
   * - ``calicut_npd.gds``
     - Final GDS, with the SRAMs as empty cells
     -
   * - ``calicut_npd.lef``
     - Abstract with the pins as placed (signals on M4 to M7, VDD and VSS
       on M9), every layer obstructed over the whole block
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
     - Functional constraints of the 1.40 GHz grade (core_clk 714 ps) as the
       layout was timed with them (scan_en free), with propagated clocks and
       the port delays taken against the routed clock tree
     - SS, whose library the driving cells name
   * - ``calicut_npd_scan.def``
     - Scan chains in DEF SCANCHAINS syntax
     -
   * - ``calicut_npd.sha256``
     - Manifest of the eight hand-off files above
     -

``make signoff`` builds all three products from the RTL, with the views of
each. One product alone is built by ``make layout-base``,
``make layout-wide`` or ``make layout-compact``. ``make views`` reads the
abstract and the models back against the layout, and every whole sign-off
run compares the committed files with the fresh build (``rebuilt``).
``make views-update`` (with ``PRODUCT=wide`` or ``PRODUCT=compact`` for a
derivative) copies a new build into the product's folder in ``views/``.

The manifest lists the SHA-256 of every hand-off file in ``sha256sum``
format, by its name in the views folder. The build writes it into that
folder, and sign-off's ``rebuilt`` check holds it equal to the committed
copy. The GDS is written without the dates of its library and structures, so
a rebuild of the same layout gives the same bytes and the same hash. In
release 5.1's rebuild each product's hand-off GDS had the same bytes as an
earlier build of the same sources, and its manifests equalled the committed
ones (``runs/release51.rst``). To check a hand-off set, run ``sha256sum -c``
in the build's views folder, for example:

.. code-block:: text

   cd build/compact/views && sha256sum -c calicut_npd.sha256

The command works the same when ``build`` is a link to a folder outside the
checkout.

Every product carries 810 spare cells in 15 clusters of 54, with every
input tied low and every output open, named ``spare_c<cluster>_<kind>_<n>``
(:doc:`specification`, Spare cells). They are in the GDS, the netlist and
the power and cell figures above, they are in no scan chain and they need
nothing from the chip. No product uses one.

Constraints
~~~~~~~~~~~

The views folder holds only the written functional SDC of the 1.40 GHz
grade. The chip takes the other modes and the 1.06 GHz grade from the
constraint files of the release commit, which the manifest does not cover:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Use
   * - ``constraints/calicut_npd.sdc``
     - The clocks, port budgets, drivers, derates and crossing bounds of
       every mode and grade
   * - ``constraints/func.sdc``
     - Functional mode, scan_en held at 0
   * - ``constraints/shift.sdc``
     - Scan shift and capture, both clocks at 10 ns and 3 ns on every port
   * - ``constraints/standard.sdc``
     - The 1.06 GHz grade, core_clk at 943 ps in place of 714 ps

``calicut_npd.sdc`` is always read last. Sign-off reads ``func.sdc`` ahead
of it at 714 ps, ``func.sdc`` and ``standard.sdc`` at 943 ps, and
``shift.sdc`` alone for shift at either grade. ``calicut_npd.sdc`` takes
the reference pin of each port delay from the procedure ``at_mean_arrival``
of the sign-off installation, which must be at hand where the file is read.
The written SDC in the views folder has those pins filled in.
