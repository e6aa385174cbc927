Release 4.1: the wide derivative's SRAM enables without core_rst_n
==================================================================

Release 4.1 fixes the one check that still failed on a released product:
input hold with no driver on the wide derivative, missed by 3.0 ps at FF at
core_rst_n into the chip enable of ``u_coef.u_sram23.u_macro`` (rows R7-10,
R8-11 and R9-9 of ``doc/design_review.rst``). The fix is made where the path
starts, in the RTL, and built the way a block whose base layers are made is
changed: as a metal-only ECO on the routed release 4.0 wide layout. No cell
was added, removed, resized or moved, and only V1, M2, V2, M3, V3 and M4
differ from release 4.0. The base and the compact derivative are untouched.

The RTL and unit testbench of release 4.0 stay as they are.
``eco/wide41.patch`` makes the 4.1 copy (``make wide41-src``), and ``make
signoff`` builds the release 4.0 wide layout and then the ECO on its
database (``make flow-wide41``). The figures below are of the layout that
``make layout-wide`` builds from the sources of commit c8bb2bd (later commits
add testbench cases to the patch and change no RTL, flow setting or ECO map)
at the default six threads, and of its whole sign-off runs with ``--record``::

    signoff run signoff/calicut_npd_wide41.toml --record
    PASS  frozen       19 of 19 items passed, 180 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=26832 ... cell_area_um2=4592.7 wire_length_um=2.1345e+05 power_mw=22.18
             period_ns=0.714 setup_slack_ns=0.025109 hold_slack_ns=0.013684 ...
    SIGNOFF PASS calicut_npd_wide41: 30 passed; not applicable: antenna, levels, faults, record

    signoff run signoff/calicut_npd_wide41_standard.toml --record
    PASS  frozen       19 of 19 items passed, 248 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=4592.7 wire_length_um=2.1345e+05 power_mw=16.947
             period_ns=0.943 setup_slack_ns=0.1413 hold_slack_ns=0.013684 ...
    SIGNOFF PASS calicut_npd_wide41_standard: 30 passed; not applicable: antenna, levels, faults, record

The goals hold cells_added, cells_removed, cells_resized and cells_moved at
0 and record nets_rerouted (7), and keep release 4.0's: power at most
23.5 mW at 714 ps, and at most 17.5 mW with setup at least +100 ps at SS at
943 ps.

Release 4.0's figures come from sign-off runs of ``signoff/calicut_npd_wide.toml``
and ``signoff/calicut_npd_wide_standard.toml`` with ``--only
timing,layout,decks`` on the release 4.0 wide layout, rebuilt in the same
session (its final DEF has the SHA-256 that release 5.0 recorded,
4c3c2138dedb4569...), and from the own checks on it.

The change
----------

In the wide branch of ``npd_coef`` the macros' chip enables were
``sram_select & {MACROS{core_rst_n && !scan_en}}``, and the same net drives
each macro's chip enable and its clock gate's enable. ``sram_select`` is a
register with a synchronous reset, so the reset term only dropped the access
that was selected for the first edge at which core_rst_n is sampled low. It
gave the reset pin, with half a period of input delay, a path of a few gates
into a pin that must hold past the macro's clock, which arrives a whole tree
and a clock gate later. Release 4.1 drops the term and keeps ``!scan_en``::

    assign sram_enable = sram_select & {MACROS{!scan_en}};

The consequence for firmware is a single edge: a write whose WRITE step ends
at the reset's first edge now completes (``doc/interface.rst``, Core reset in
release 4.1). The synthesized netlist of the patched RTL (``make
wide41-synth``, 26,832 cells) is only the reference of the equivalence
checks. Timed on release 4.0's layout with its sign-off parasitics (``make
reset-paths``, ``scripts/reset_paths.tcl``, no driver at core_rst_n for hold):

====================================== ================== ================== ================== ==================
Endpoint                               4.0 hold FF (ps)   4.0 setup SS (ps)  4.1 hold FF        4.1 setup SS
====================================== ================== ================== ================== ==================
``u_coef.u_sram01.u_macro/ce_in``      +4.3               +28.8              no path            no path
``u_coef.u_sram23.u_macro/ce_in``      -3.0               +51.2              no path            no path
``u_coef.u_gate_sram01.u_cell/ENA``    +79.6              +23.5              no path            no path
``u_coef.u_gate_sram23.u_cell/ENA``    +79.5              +23.6              no path            no path
====================================== ================== ================== ================== ==================

Both sets come from the 714 ps sign-off runs' parasitics. At SS the hold of
these paths was +27.3 ps and more on release 4.0, and at FF their setup
+145.0 ps and more. The 943 ps run's parasitics give the same "no path" on
release 4.1 at both corners.

The reset's setup paths into the SRAM clock gates' enables were also the
worst functional setup paths of release 4.0 at 714 ps (+23.5 ps at SS,
``u_gate_sram01``, in sign-off's ``sta.tsv``). On release 4.1 the worst is
hz_load into ``load_set[5]`` at +25.1 ps, and the enables' worst paths start
at ``sram_select``, with +307.8 ps of setup at SS (``u_gate_sram23``) and
+44.3 ps of hold at FF (``u_sram01``'s chip enable) in sign-off's 714 ps
run.

The ECO
-------

In release 4.0's netlist the reset reaches each macro's chip enable through
an inverter of the core_rst_n input buffer into input A of an OR3, whose
other inputs are scan_en and the ``sram_select`` complement and whose output
drives the INVx6 in front of the chip enable and the clock gate's enable.
``eco/wide41_map.tcl`` names every pin that changes:

* ``u_sram01``: OR3 ``_31032_`` input A leaves ``net1237`` for
  ``spare_c1_tie_11_low``, a tie-low net of spare cluster c1. ``net1237``
  runs on M2 and M3 only, so its wire is removed whole. The inverter
  ``rebuffer1253`` keeps its input on the reset buffer's net and drives
  nothing, so that net keeps its wire, which reaches M7, and every other
  core_rst_n path keeps its load.
* ``u_sram23``: the reset inverter's net ``net2018`` to OR3 ``_31305_`` climbs
  to M5, so cutting it would change V4 and M5 or leave a dead end of wire.
  Instead the spare OR2 ``spare_c10_or2_1`` takes scan_en (``net3828``, the
  hold cell that fed the OR3's input B) and the ``sram_select[1]``
  complement (``net3787``, the hold cell behind the flop's QN, which also
  feeds a scan link), and drives the INVx6 ``_31306_`` through the new net
  ``wide41_sram23_disable``. ``_05321_``, from the OR3 to that inverter,
  runs on M2 and M3 and is removed whole, so the OR3 keeps its inputs and
  drives nothing.

``flow/metal_eco.tcl``, unchanged since release 2.1, rewired the pins on the
final 4.0 database, held the changed nets to M2 to M4, routed them and
checked that no cell changed::

    Eco: 1 spare cells used, 1 nets new, 3 routed again, 3 branched
    Eco: routed again: _05321_ net1237 spare_c10_tie_9_low
    Eco: branched: net3787 net3828 spare_c1_tie_11_low
    Eco: branched, with wire above M4:
    [INFO DRT-9862] 3 nets go on from parts of the wires that an incremental global route took off.
    [INFO DRT-9905] check_wiring: 0 faults.

The rewired nets in the final DEF (wire by layer, from its ROUTED segments):

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - M2, M3, M4 (um)
     - Total (um)
   * - ``net1237``
     - ``rebuffer1253``/Y only
     - none
     - 0
   * - ``_05321_``
     - ``_31305_``/Y only
     - none
     - 0
   * - ``spare_c1_tie_11_low``
     - the tie, four spare inverters, ``_31032_``/A
     - 4.4, 13.1, 8.2
     - 25.7
   * - ``net3828`` (scan_en)
     - ``hold4038``/Y, ``_31305_``/B, ``spare_c10_or2_1``/A
     - 3.2, 5.3, 5.4
     - 13.9
   * - ``net3787`` (``sram_select[1]`` complement)
     - ``hold3997``/Y, ``output_bias[73]``/SI, ``spare_c10_or2_1``/B
     - 0.0, 16.6, 16.8
     - 33.4
   * - ``wide41_sram23_disable``
     - ``spare_c10_or2_1``/Y, ``_31306_``/A
     - 2.1, 8.7, 6.3
     - 17.1
   * - ``spare_c10_tie_9_low``
     - the tie and the other spares of cluster c10 that it held
     - 2.1, 1.8, 0.0
     - 3.9

``runs/wide41_region.png`` (``make wide41-picture``) shows the region from x
77 to 119 um and y 10 to 86 um, M5 and above hidden, with the seven routed
nets highlighted: ``u_sram01``'s tie at the bottom and the spare OR2 and its
nets at the top.

``make spare-cells`` with the map: 1 used, 809 left, every unused spare still
tied. The chains are release 4.0's: ``make scan-sim`` traced the same 16
chains and lengths on the 4.1 netlist.

Masks
-----

``make wide41-masks`` (``scripts/mask_diff.py``) compares the merged GDS of
release 4.0 and release 4.1 layer by layer, the base layers and M1, V4 to V9
and M5 to M9 held, and the DEF's power grid and cells::

    layer    held  same   added um2  pieces  removed um2  pieces
    M1       yes   yes          0.0       0          0.0       0
    V1       no    no        0.0016       5       0.0019       6
    M2       no    no        0.1229       8       0.0618       9
    V2       no    no        0.0032      10       0.0032      10
    M3       no    no         0.774      12       0.3199       4
    V3       no    no         0.006      14          0.0       0
    M4       no    no        0.8889       7          0.0       0
    V4       yes   yes          0.0       0          0.0       0
    M5       yes   yes          0.0       0          0.0       0
    ... every other layer, base layers included: same, 0 added, 0 removed
    DEF SPECIALNETS: equal
    DEF COMPONENTS: equal
    Masks: 6 of 34 layers differ (V1 M2 V2 M3 V3 M4); held layers or DEF sections that differ: none

So the masks to make again are V1, M2, V2, M3, V3 and M4. Sign-off's
``frozen`` table keeps ports, pins, pin order, outline, placement and the base
layers, and the layers M1, V4 to V9 and M5 to M9. Its layer/M1 item counts a
V1 via landing as an M1 change: the first run failed there on the seven ECO
nets (``_05321_ (VIA12 gone from 104.328 68.265), net1237 ...``), whose
landings all lie inside M1 pins, as the mask comparison shows, so the except
list names those seven nets with that reason
(``signoff/calicut_npd_wide41.toml``).

Before and after
----------------

Generated by ``scripts/release_compare.py`` (``make wide41-compare``) from
the 714 ps runs of both releases and the chains that ``make scan-sim``
traced:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0
     - Release 4.1
   * - Setup, func, SS (ps)
     - 23.5
     - 25.1
   * - Setup, func, FF (ps)
     - 111.7
     - 111.7
   * - Hold, func, SS (ps)
     - 36.7
     - 36.7
   * - Hold, func, FF (ps)
     - 13.7
     - 13.7
   * - Setup, shift, SS (ps)
     - 793.8
     - 793.8
   * - Setup, shift, FF (ps)
     - 865.0
     - 865.0
   * - Hold, shift, SS (ps)
     - 36.7
     - 36.7
   * - Hold, shift, FF (ps)
     - 13.7
     - 13.7
   * - Clock gate enables, setup SS / hold FF (ps)
     - 23.5 / 60.0
     - 26.8 / 60.0
   * - SRAM clock gates, setup SS / hold FF (ps)
     - 23.5 / 97.0
     - 307.8 / 119.6
   * - Power at the workload (mW)
     - 22.180
     - 22.180
   * - of it SRAMs, clock, sequential, combinational, leakage (mW)
     - 6.61, 2.19, 5.93, 7.45, 0.34
     - 6.61, 2.19, 5.93, 7.45, 0.34
   * - Static drop (%)
     - 0.29
     - 0.29
   * - DRC violations
     - 0
     - 0
   * - LVS
     - pass
     - pass
   * - Clock skew at the registers, ports (ps, SS)
     - 13.2, 6.7
     - 13.2, 6.7
   * - Mean clock arrival core_clk / apb_clk, SS (ps)
     - 215.1 / 151.4
     - 215.1 / 151.4
   * - Placed cells, cell area (um²)
     - 29716, 4592.7
     - 29716, 4592.7
   * - Wire (um), vias
     - 213384, 285950
     - 213449, 285963
   * - Scan chains (flops)
     - 0-14: 287 to 288; 5: 288; 15: 204
     - 0-14: 287 to 288; 5: 288; 15: 204

The 943 ps runs (the same script on ``calicut_npd_wide_standard`` and
``calicut_npd_wide41_standard``) differ from these only in the rows that
follow the period:

.. list-table::
   :header-rows: 1

   * - Figure, 943 ps
     - Release 4.0
     - Release 4.1
   * - Setup, func, SS / FF (ps)
     - 138.0 / 259.5
     - 141.3 / 272.7
   * - Clock gate enables, setup SS / hold FF (ps)
     - 138.0 / 60.0
     - 141.3 / 60.0
   * - SRAM clock gates, setup SS / hold FF (ps)
     - 138.0 / 97.0
     - 536.8 / 119.6
   * - Power at the workload (mW)
     - 16.947
     - 16.947
   * - of it SRAMs, clock, sequential, combinational, leakage (mW)
     - 5.07, 1.67, 4.51, 5.71, 0.34
     - 5.07, 1.67, 4.51, 5.71, 0.34
   * - Static drop (%)
     - 0.22
     - 0.22

Every figure is release 4.0's but for the paths that the ECO removed and the
seven routed nets. On release 4.0 the reset's paths into the SRAM clock
gates were the worst setup paths of the block at SS at both grades, and its
path into ``u_sram01``'s chip enable the worst at FF at 943 ps, and with them gone the worst setup rises by 1.6 ps at 714 ps and
3.3 ps at 943 ps. The SRAM gates' enables now start at ``sram_select``, with
hundreds of picoseconds to spare. The ECO added 65 um of wire and 13 vias.
Power, leakage, drop, clock arrivals and skew, cells and area are unchanged
to the figures shown.

Own checks
----------

``make own-checks PRODUCT=wide`` runs on the 4.1 layout with the
parasitics of each grade's whole sign-off run: 9 of 9 passed at 714 ps and 9
of 9 at 943 ps. The same checks on release 4.0 with its own runs' parasitics
passed 8 of 9, input hold failing, as released.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 4.0, 714 ps
     - Release 4.1, 714 ps
     - Release 4.1, 943 ps
   * - Input hold with no driver, FF, all 84 data inputs
     - -3.0 ps, core_rst_n into ``u_sram23``/ce_in (VIOLATED)
     - +0.3 ps, hz_head[2] into ``load_set[6]``
     - +0.3 ps, the same
   * - core_rst_n, FF, worst endpoint
     - -3.0 ps, ``u_sram23``/ce_in
     - +28.8 ps, ``u_acs.survivor[24]``/D
     - +28.8 ps
   * - Input hold, SS, all data inputs
     - +11.6 ps
     - +11.6 ps
     - +11.6 ps
   * - Scan flush
     - 16 chains, 27,648 bits; both SRAMs disabled at 4,042 shift edges
     - the same
     - the same
   * - Four-state reset
     - 21 outputs known; both SRAMs start unknown and stay disabled
     - the same
     - the same
   * - SLVT share
     - 18.82% of 29,716
     - 18.82%
     - 18.82%
   * - ACS loop, SS
     - +48 ps
     - +48 ps
     - +277 ps
   * - Hold cells
     - 649
     - 649
     - 649
   * - Spare cells
     - 810 left
     - 1 used, 809 left, rows within 27.8 um
     - the same
   * - SRAM clock, share of core_clk edges
     - 0.117% each
     - 0.117% each
     - 0.118% each
   * - Clock arrival, SS: core_clk mean, SRAM leads
     - 215.1 ps; +25.8, +27.6 ps
     - the same
     - the same

The core_rst_n hold path that binds on release 4.1 ends at a survivor flop's
synchronous reset, which the 4.0 layout had at the same margin: the ECO
touched no net of the reset tree. hz_head[2] at +0.3 ps is release 4.0's
figure, on a path that the ECO did not touch (row R7-10 lists it).

The scan flush and the four-state reset simulation watch the SRAMs from this
release on (row R9-2 and R9-5). The scan watch failed, as it should, on a
copy of the 4.1 netlist whose spare OR2 took a tie-low in place of scan_en
(chip enable high at 887 of 2,021 shift edges), and the reset watch on a chip
enable driven high in reset and on an SRAM model that starts known.
``make reset-paths`` stops with an error on a layout it cannot read and
reports "no path" only where the timer finds none, as its release 4.0
figures above show.

Function and equivalence
------------------------

In each whole run on the 4.1 layout: the locked testbench passed its 16
runs on the patched RTL, coverage 98.8% of lines and 97.8% of branches at
714 ps (99.2% and 98.6% at 943 ps), mutants 100% and 95% (the survivor is the
known equivalent ``u_coef.ideal_write`` stuck at 1), gate-level simulation of
the 4.1 netlist 24 of 24, ``equiv`` and ``rtl`` against the patched RTL,
``crossings`` 12 of 12, DRC 0 (on 40 of the die's 200 windows, as every run
of the project), LVS clean, and ``rebuilt``: the abstract written from the
4.1 layout equals ``views/calicut_npd.lef`` byte for byte and the Liberty
models equal ``views/wide41/``.

``make wide41-equivalence`` proved the final 4.1 netlist, spare cells
included, equal to the synthesized patched RTL: EQUIVALENT, exit 0. The same
job with the release 4.0 netlist in its place
(``EQ_DB`` at the 4.0 ``6_final.odb``) ended NOT-EQUIVALENT at
``u_sram01``'s chip enable, so the proof does see the one-edge change.

``make write-bench-41`` ran the patched unit testbench on the patched RTL: 13
of 13 runs, ``reset_states`` with 140 cases and 0 failures in each of its
three runs and in the four ``all_*`` runs. It covers a write, a read and a
clear cut in each command step, resets of 1 and 3 cycles, each SRAM, a load
cut at each cycle from c + 3 to c + 11, a load strobed right after a reset in
WRITE, and a command accepted with a load strobe and cut in ACK while the
load's read is selected. On the release 4.0 RTL the three ``states`` runs
fail with 24 mismatches each: the 8 writes cut in WRITE keep their old word,
and the 8 loads after them load it. ``make write-bench``, the release 4.0
bench on the mainline RTL, passed its 10 runs in CI.

What went unchecked or stays open
---------------------------------

* Input hold with no driver at hz_head[2] is met by only +0.3 ps at FF, as
  in release 4.0.
* No SRAM access with an unknown chip enable can be shown in simulation: the
  kit's model takes it as no access. The power-up case rests on the argument
  in ``doc/interface.rst`` (row R9-5).
* The unit testbench runs each case with one seed, and ``reset_states``
  reaches ACK only in its first cycle, and a command with a load in flight
  only in ACK. At 714 and 943 ps every command cut by a reset ends with
  apb_pslverr; only ``all_3300`` reaches an acknowledge before the reset.
* The write-data hold exception also applies to scan capture, which no run
  covers (row R9-7).
* Test patterns for the wide derivative's chains are still not generated.
  The chains are release 4.0's, but the spare OR2 changes the logic in front
  of ``u_sram23``'s chip enable.
* ``u_acs`` alone reaches 25.07% SLVT, as in release 4.0 (the limit is on
  the block, 18.82%).
* The layout steps of the wide derivative, the ECO included, run in ``make
  signoff``, not in CI.

Release runs
------------

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
c1c9355 with an empty build folder, from 03:52 to 05:33 UTC, with CI beside
it for its first 21 minutes. It built the three layouts and the ECO, signed
off all six configurations with the release bars and ran every own check,
and ended with exit status 0::

  Eco: 1 spare cells used, 1 nets new, 3 routed again, 3 branched
  Masks: 6 of 34 layers differ (V1 M2 V2 M3 V3 M4); held layers or DEF sections that differ: none
  base: SIGNOFF PASS calicut_npd: 30 passed; not applicable: frozen, antenna, levels, faults
  base: 9 of 9 own checks passed
  base: SIGNOFF PASS calicut_npd_standard: 30 passed; not applicable: frozen, antenna, levels, faults
  base: 9 of 9 own checks passed
  wide: SIGNOFF PASS calicut_npd_wide41: 31 passed; not applicable: antenna, levels, faults
  wide: 9 of 9 own checks passed
  wide: SIGNOFF PASS calicut_npd_wide41_standard: 31 passed; not applicable: antenna, levels, faults
  wide: 9 of 9 own checks passed
  compact: SIGNOFF PASS calicut_npd_compact: 30 passed; not applicable: frozen, antenna, levels, faults
  compact: 9 of 9 own checks passed
  compact: SIGNOFF PASS calicut_npd_compact_standard: 30 passed; not applicable: frozen, antenna, levels, faults
  compact: 9 of 9 own checks passed
  make signoff: 101 minutes

Each run passed its ``record`` item 18 of 18 and its ``rebuilt`` item. The
clone's builds match the build that this record describes and the earlier
releases:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 prefix
     - Matches
   * - base ``6_final.def``
     - f09e053fbb9f28f1
     - release 5.0's record, which release 4.0's rebuild matched
   * - wide ``6_final.def`` (the ECO's start)
     - 4c3c2138dedb4569
     - the same
   * - compact ``6_final.def``
     - b0e374b679296341
     - release 5.0's record
   * - wide 4.1 ``final.def``
     - b5a7316ab98e012b
     - this record's build
   * - wide 4.1 ``6_final.v``
     - 30250f430c25d0ad
     - this record's build
   * - synthesized patched RTL
     - 071f7e6d433a5b21
     - this record's build

The wide 4.1 GDS equals this record's but for its dates
(``scripts/gds_compare.py``: 4,717,396 records, 167 dates left out), its
abstract equals ``views/calicut_npd.lef`` and its models ``views/wide41/``,
and the release 4.0 wide views, netlist and SPEF that it rebuilt equal this
build's and the committed ``views/wide/``. ``make compact-netlist`` passed in
the run, and the base's and the wide derivative's synthesized netlists equal
this build's. ``make release40`` was not run again: its recipe is unchanged
since release 5.0, which ran it.

CI (``bash .ci/run`` with an empty HOME and ``CI=true``) in a fresh clone of
c1c9355 beside the sign-off checks above: 14 passed, 0 failed, in 21 minutes
24 seconds (``write-bench-41`` is the new step). Alone, in a second fresh clone of
c1c9355 from 05:35 UTC with nothing else running: 14 passed, 0 failed, in 15
minutes 39 seconds.
