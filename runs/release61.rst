Release 6.1: commands taken after their request had ended
==========================================================

Release 6.1 mends one fault of the command handshake in ``npd_coef`` and lays
out every product again from the mended RTL.

The fault
---------

The core takes CMD, the clear flag and DATA0 to DATA3 at the edge at which it
accepts a command, but the request that its synchronizer shows at that edge
was sampled two edges earlier. A command that the APB side ends without an
acknowledge (CORE_READY low, or an APB reset) could therefore still be
accepted after its request had fallen, with fields that had changed since.
Two cases showed it:

- A clear command cut by an APB reset. The reset cleared the clear flag at
  the edge that dropped the request, and a core held off by a pending load
  accepted the request one edge later as the write that CMD still named, so
  DATA0 to DATA3 went into CMD's word.
- A write cut by a one-cycle core reset, with core_clk stopped after the
  edge that took the request into the synchronizer's first stage. Firmware
  saw apb_pslverr and staged data for a later command, and when core_clk ran
  again the core accepted the stale request and wrote that data into the cut
  write's word.

The locked testbench holds a check for each, ``clear_cut_by_apb_reset`` and
``write_cut_then_new_data`` in ``+test=resets``. On the RTL of release 6.0
(scratch build of the locked testbench with the simulator that sign-off
uses, same options):

.. list-table::
   :header-rows: 1

   * - RTL
     - Base, 714 ps
     - Base, 943 ps
     - Wide, 714 ps
     - Wide, 943 ps
   * - Release 6.0
     - 11 errors
     - 5 errors
     - 11 errors
     - 10 errors
   * - This release
     - pass
     - pass
     - pass
     - pass

::

   ERROR 13354800 ps: SRAM 1 word 209 reads 52565eec99a3c509a17bb2376c0a87a4, expected 422b67ff6f9346c616ff0b6aead5259e
   ERROR 17129800 ps: SRAM 3 word 215 reads 79af7c450e4b96f5a6e447834b981e4e, expected 4ebcc288f2bfb823d9aa4b0eec37de98 or the old value
   BENCH FAIL: 11 errors in resets

The mend
--------

The core now goes on from ISSUE and from ACCESS only while its synchronizer
still shows the command's own request (request and tag). At the edge that
ends ACCESS that is the request as it stood at the accept edge, so a command
that goes on took fields that belonged to a request still up. Otherwise the
core returns to IDLE: ISSUE selects no SRAM, the base's SRAM write at the end
of ACCESS becomes a read, and no LOAD_OVERLAP clear is made. The clear moves
from the edge that ends ISSUE to the edge that ends ACCESS, one edge before
the acknowledge. An APB reset now clears the clear flag, like the tag, only
at an edge that finds the request already low.

The first form gated the SRAM chip enables with the check. Synthesis then
put the check ahead of core_rst_n in the enable cone, and core_rst_n's
input delay left the paths into the SRAM clock gates short:

.. list-table::
   :header-rows: 1

   * - Layout flow's post-route figure, SS 714 ps
     - Base
     - Wide
     - Compact
   * - Release 6.0
     - +24.3 ps
     - +31.9 ps
     - +27.3 ps
   * - Chip enable gated
     - +0.8 ps (-0.9 ps before the ECO)
     - +34.8 ps
     - -8.1 ps, ECO stopped
   * - Write enable gated (this release)
     - +24.1 ps
     - +27.6 ps
     - +21.1 ps

The compact's worst path ran from ``core_rst_n`` (input delay 357 ps)
through an AO221 that also took the synchronized request into
``u_coef.u_gate_sram3.u_cell/ENA``::

     20.2  633.6 ^ core_rst_n (in)
     41.7  712.7 v _30742_/Y (AO221x2_ASAP7_75t_SL)
      2.4  776.3 ^ u_coef.u_gate_sram3.u_cell/ENA (ICGx1_ASAP7_75t_L)
                -8.1   slack (VIOLATED)

The base and the compact now gate the SRAM write enable, whose cone holds no
port. The wide derivative reads in ACCESS and writes two edges later, so its
return to IDLE is enough and its enables are as before.

Which part each check covers
----------------------------

Each part of the mend was taken out in turn in a scratch copy of the RTL, and
the resets run (both seeds, both grades) and the apb run at core_clk 3.3 ns
were run on the base and the wide derivative:

.. list-table::
   :header-rows: 1

   * - Taken out
     - Locked testbench
     - ``clear_cut_slow``, 4500 and 6000 ps
   * - The check at the end of ACCESS
     - ``write_cut_then_new_data`` fails on the base (1 error in each resets
       run)
     - 2 and 10 words written
   * - The check at the end of ISSUE
     - every run passes
     - passes
   * - The APB reset's rule for the clear flag
     - every run passes
     - 5 and 5 words written
   * - All three (release 6.0's RTL)
     - see above
     - 43 and 76 words written

The clear flag's rule covers a request whose fall reaches the core's
synchronizer late, up to the crossing bound of 943 ps after the reset's
first edge, while the clear flag that the reset cleared is taken at once. In
the locked testbench every crossing is immediate, so it cannot show this.
The unit testbench of the wide derivative has a crossing model that delays
the fall by the bound, and its new test ``clear_cut_slow`` cuts clear
commands by APB resets of the minimum length with the core_clk phase swept,
at core_clk 4500 and 6000 ps, where some clears are accepted after the
reset's first edge (41 of 69 and 75 of 90). At 714 ps no clear is accepted
that late, and the test fails on that rather than pass with nothing shown.

The ISSUE check adds nothing that the ACCESS check misses unless the request
falls and rises again with the same tag between two core_clk edges. An end
with apb_pslverr toggles the tag, and the APB reset length of the interface's
Resets section keeps the request low for longer than a core_clk cycle. It
rests on the RTL's construction.

Verification on the RTL
-----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Locked testbench, all 12 runs of sign-off's bench at 714 and 943 ps,
       base and wide derivative (scratch build as above)
     - 48 of 48 passed
   * - Unit testbench of the wide derivative (``make write-bench``), with
       the two new ``clear_cut_slow`` runs
     - 15 of 15 passed
   * - Whole sign-off (bench, coverage, mutants, gate-level simulation,
       equivalence, crossings), below
     - see Sign-off

Layouts
-------

Every product was laid out again from the synthesized netlist of the mended
RTL, with the flow settings of release 6.0. The compact's first layout gave
SIGNOFF FAIL at all three of its configurations on one item::

   FAIL  electrical   12 of 13 items passed, 263 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

Placement's repair had taken the port buffer of scan_en into an OR2 of the
SRAM enable logic (``3_place.def``: scan_en drives four repeaters and
``_30725_``). The same layout had 1,058 hold cells and missed input hold with
no driver by -3.0 ps at FF. The step after the tree that gives a scan input
its port buffer again now does so for every input port whose net reaches a
gate (``flow/cts.tcl``); the log of the compact's next layout shows it::

   Ports: scan_en had no port buffer, port_buffer_scan_en added

On the base and the wide derivative no port qualifies, and their layouts
were not run again. The compact was run again from its placement.

Sign-off
--------

``make checks-base``, ``checks-wide`` and ``checks-compact`` ran with
``SIGNOFF_FLAGS=--record`` on the final layouts (the build inputs of
349997e; the base and the wide side by side, the compact after its second
layout), at ``-j5`` each: the whole sign-off at 714 ps, at 943 ps and at
714 ps with power at SS, the own checks and port path reports at both
grades, and ``make power-corners``. Every whole run ended in SIGNOFF PASS
with 29 checks passed (``frozen``, ``antenna``, ``levels`` and ``faults``
not applicable, ``record`` written)::

   SIGNOFF PASS calicut_npd: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS calicut_npd_wide: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS calicut_npd_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Wide
     - Compact
   * - Setup SS, 714 ps (FF)
     - +24.9 ps (+114.6)
     - +29.6 ps (+116.4)
     - +23.7 ps (+113.3)
   * - Setup SS, 943 ps (FF)
     - +140.3 ps (+253.8)
     - +145.1 ps (+271.6)
     - +139.1 ps (+255.4)
   * - Hold FF (SS)
     - +13.4 ps (+34.7)
     - +12.8 ps (+34.6)
     - +10.7 ps (+28.5)
   * - Shift setup SS
     - +734.6 ps
     - +793.9 ps
     - +757.8 ps
   * - Power TT, 714 ps (943 ps)
     - 20.79 mW (17.12)
     - 22.23 mW (16.99)
     - 21.18 mW (17.41)
   * - Power SS, 714 ps (943 ps)
     - 18.70 mW (15.64)
     - 20.27 mW (15.63)
     - 19.00 mW (15.87)
   * - Power FF, 714 ps
     - 25.68 mW
     - 27.17 mW
     - 26.19 mW
   * - Leakage TT, SS, FF
     - 0.593, 1.095, 0.562 mW
     - 0.345, 0.902, 0.311 mW
     - 0.592, 1.092, 0.562 mW
   * - Drop SS, 714 ps (TT; 943 ps SS)
     - 0.33%, 2.09 mV (0.33%; 0.25%)
     - 0.29%, 1.83 mV (0.28%; 0.22%)
     - 0.31%, 1.94 mV (0.30%; 0.23%)
   * - Placed cells, cell area
     - 29,772, 4,560.3 um²
     - 29,740, 4,612.9 um²
     - 29,966, 4,575.9 um²
   * - Utilization at the floorplan, routed
     - 52.5%, 54.4%
     - 52.7%, 54.5%
     - 60.0%, 62.2%
   * - Coverage lines, branches; mutants all, control
     - 99.2%, 98.6%; 100%, 95%
     - 99.2%, 98.7%; 100%, 95%
     - 99.2%, 98.6%; 100%, 95%
   * - Hold cells, scan, SRAM, ports, other (limit)
     - 965: 290, 61, 110, 504 (1,165)
     - 520: 248, 9, 108, 155 (1,165)
     - 989: 199, 28, 92, 670 (1,024)
   * - SLVT share
     - 18.45%
     - 22.36%
     - 17.94%
   * - Spare cells, worst row distance
     - 810, 2.00%, 28.25 um
     - 810, 1.97%, 27.80 um
     - 810, 1.99%, 27.22 um
   * - core_clk port-register skew, SS 714 ps
     - 8.8 ps
     - 13.1 ps
     - 5.5 ps
   * - SRAM clock leads, SS 714 ps
     - 19.1 to 26.6 ps
     - 20.1, 24.1 ps
     - 19.9 to 24.8 ps
   * - Worst ACS loop path, 714 ps (943 ps)
     - +55 ps (+284)
     - +65 ps (+294)
     - +60 ps (+289)
   * - Scan chains, flushed
     - 4,526 flops in 16
     - 4,525 in 16, both SRAMs disabled
     - 4,526 in 16

The surviving control mutant on every product is ``u_coef.ideal_write``
stuck at 1, which changes no output (``doc/releases.rst``, Release 1.0).

Own checks passed 9 of 9 at each grade on the base and the compact, and 8
of 9 on the wide derivative, whose input hold with no driver misses at FF at
both grades::

   Input hold: FF hz_*          -0.3 ps  hz_head[2] -> u_coef.load_set[6]$_DFFE_PP_/D  VIOLATED
   Input hold: FF all 84 data inputs, worst -0.3 ps

That is release 6.0's miss (-0.2 ps there), and the post-route repair does
not see it for the cause found then (``release60.rst``). The port delays
count from the register clock pin nearest the mean arrival. With both
corners loaded, as in the layout flow, that is
``u_coef.output_weight[133]`` (107.4 ps at FF), and the same path holds
+16.8 ps there (a scratch session on the wide's final database with the
flow's extraction). The own check loads FF alone and takes
``u_coef.output_weight[240]``, and with sign-off's parasitics the path holds
-0.3 ps. The base's hz_* inputs, which missed by
-1.6 ps at SS in release 6.0, hold +3.7 ps at FF and +19.8 ps at SS on the
new layout, and the compact's +5.1 ps and +24.0 ps. The eq_* inputs, which
the equalizer abuts, hold +13.0 ps or more at FF on every product.

The compact's hold cells, 1,047 in release 6.0 and 1,058 on its first layout
here, came to 989 on the layout with the scan_en port buffer, with the flow
settings of release 6.0. Its "other" class, the load paths into the
coefficient flops, is still the largest (670), so the count stays near its
limit and can move past it with any new layout.

Other figures of the documents
------------------------------

- Static drop per rail, 714 ps at SS (sign-off ``ir``, ``drop/VDD`` and
  ``drop/VSS``): base 0.32% 2.04 mV and 0.33% 2.09 mV (lowest points at
  ``sram_clock_driver_1`` and ``clkbuf_leaf_0_core_clk``); wide 0.29%
  1.83 mV and 0.26% 1.66 mV; compact 0.31% 1.94 mV and 0.27% 1.69 mV. At TT:
  base 0.32% and 0.33%, wide 0.28% and 0.26%, compact 0.30% and 0.26%.
- Leakage split (``make power-corners``, ``scripts/leakage_split.py``), mW,
  block / SRAMs / cells (SLVT, LVT): base TT 0.593 / 0.516 / 0.078 (0.048,
  0.030), SS 1.095 / 0.516 / 0.580 (0.296, 0.283), FF 0.562 / 0.516 / 0.047;
  wide TT 0.345 / 0.258 / 0.088, SS 0.902 / 0.258 / 0.644, FF 0.311 / 0.258
  / 0.053; compact TT 0.592 / 0.516 / 0.077, SS 1.092 / 0.516 / 0.577, FF
  0.562 / 0.516 / 0.046.
- Floorplan (flow log): cells 4,248.3 um² as scan flops on the base and the
  compact, 4,315.2 um² on the wide, with the SRAMs 52.5% and 52.7% of the
  194.94 x 96.39 um core, and 60.0% of the compact's 170.64 x 96.39 um.
- Logic band between the pin channels in front of the SRAMs, from the macro
  places in each final DEF, the macros' LEF widths and the 3 um channels:
  base 102.1 um, wide 122.4 um, compact 77.8 um, as in release 6.0.
- Port path hold at FF (``make port-paths``), base: eq_* +37 ps, hz_*
  +18 ps, ldpc_* +67 ps, at both grades.
- The standard cells leak 7.3 to 7.5 times more at SS than at TT.
- DRC ran on 40 of the die's 200 windows of the base and the wide, and on
  36 of 180 of the compact.

Not run: the ``ir`` variants with the SRAMs at 1.585 and 3.77 mW, and FF at
943 ps.

Rebuild and CI
--------------

``make signoff`` in a fresh clone of 349997e with an empty build folder ran
for 60 minutes and ended with make's exit status 2, because the wide
derivative's input hold with no driver misses; nothing else failed::

   make signoff: 60 minutes
   make signoff failed in: checks
   failed steps of wide: own-checks own-checks-standard

All nine whole configurations gave SIGNOFF PASS with 30 checks passed, the
record among them, and the six partial power runs passed every check they
ran. Each product's final DEF equals this build's byte for byte (SHA-256
ed2f318aa35c7659, b15502990645ae48 and 982dc20115ac82b0 for the base, wide
and compact), which also shows that the port buffer step leaves the base
and the wide as they were. Every manifest equals the committed one, and
``sha256sum -c`` passes on all eight files of each views folder. Every
figure of the nine whole runs equals the one above except the simulation's
run time, and the partial runs repeat theirs (943 ps at SS: 15.64, 15.63 and
15.87 mW; FF: 25.68, 27.17 and 26.19 mW).

CI (``.ci/run`` in a fresh clone of 1097bfd with an empty HOME) ran 14
steps in 407 s: ``14 passed, 0 failed``. CI on 3309944, with the unit
testbench's two new runs (15 of 15 passed), ran alone in 373 s with the same
result.
