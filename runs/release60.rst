Release 6.0: the command handshake mended, three new layouts
==============================================================

Release 6.0 mends two faults of the command handshake in ``npd_coef`` and
lays out every product again from the mended RTL. The wide derivative is now
laid out from ``rtl/`` like the others, with release 4.1's SRAM enable change
folded into the RTL, so its metal-only ECO and the release 4.0 layout that
it started from are no longer built.

The two faults
--------------

A load was pending from its strobe's capture edge c + 1 to edge c + 10, and
a command waited for a cycle with no load pending. Strobes 9 cycles apart
capture the next strobe at edge c + 10, so no cycle was ever free. The
testbench's new check ``command_in_strobe_train`` (``+test=loads``) failed on
the previous RTL at 714 ps::

   ERROR 11669800 ps: a command during strobes 9 cycles apart waits 93 apb_clk cycles, more than 11
   BENCH FAIL: 1 errors in loads

A load has read both words by edge c + 9, so it is now pending to edge c + 9
only, and a command accepted at edge c + 10 reaches an SRAM after that edge's
coefficient write.

A command cut by a one-cycle core reset just before the core saw its request
ended with apb_pslverr on the APB side, while the core went on to carry it
out. When the core never saw the request's low gap before the next command,
its acknowledge ended that command. The check ``command_behind_cut_command``
(``+test=resets``) failed on the previous RTL::

   ERROR 10019800 ps: read of SRAM 3 word 239 right behind a command cut by a core reset: b260bc73bbd0cd57eea717d5b268e630, stored 381af2e87791dab354b41a724d9638a8
   BENCH FAIL: 2 errors in resets

A tag now names each request. The core takes the synchronized tag at accept,
acknowledges only while the request still carries it, and drops the
acknowledge when the request falls or its tag changes. The acknowledge
carries the tag, set two core_clk edges before it rises, and the APB side
ends a command, and fills DATA0 to DATA3, only on an acknowledge with its own
tag.

The tag took three forms before it was right:

.. list-table::
   :header-rows: 1

   * - Commit
     - Tag
     - Fault
   * - 185dfd7
     - toggled at the request's rise
     - request and tag change at one edge; a core that takes the request
       one edge before the tag accepts the command with the old tag, carries
       it out, withholds the acknowledge and carries it out again four
       core_clk cycles later (255 of 400 commands in a scratch simulation
       with 600 ps of skew between the two synchronizer inputs)
   * - f62cea1
     - request and tag as a two-bit Gray code
     - an APB reset from code 11 changes both bits, and a core that takes
       one bit first sees a request that no one made and can write DATA0 to
       DATA3 into the word that CMD names (scratch simulation with 600 ps of
       skew)
   * - this release
     - toggled one apb_clk edge after the request falls; an APB reset clears
       it only once the request is low
     - none known; every step changes one bit, at least one apb_clk cycle
       after the last

Both faults of the tag were found by reading the RTL, and the scratch
simulations that showed them were not kept. No committed simulation puts
skew between the request and tag bits, so the last form rests on its
construction, on the locked testbench and on the unit testbench.

Verification on the RTL
-----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Locked testbench, ``--only lock,design,bench``, base and wide
       derivative at 714 and 943 ps
     - 16 of 16 runs passed in each of the four
   * - Unit testbench of the wide derivative (``make write-bench``), 13
       runs including release 4.1's three ``reset_states`` runs
     - 13 of 13 passed
   * - Whole sign-off (coverage, mutants, gate-level simulation,
       equivalence, crossings), below
     - see Sign-off

The unit testbench's crossing model forces the synchronizer inputs. With
the tag in the same synchronizer the model forces only the request and
acknowledge bits, and the tags cross at once; forcing the whole two-bit
input at first held the tag at 0 and hung the two ``apb_reset_slow`` runs.

Layouts
-------

Every product was laid out again from the synthesized netlist of the mended
RTL. Two flow faults showed on the new netlists and were mended in
``flow/scan_order.tcl``, which leaves a layout without either case as it
was:

- The compact's repair had put a CKINVDCx20 inverter pair on a scan link.
  The reorder after the tree traced chains through buffers and inverters
  only and stopped there (``the chains hold 4476 of 4525 scan flops``).
  Clock inverters now count as repeaters.
- In the wide derivative's placement the port buffer of ``scan_in[4]`` went
  into the first flop of its chain. The repair after the tree leaves port
  nets alone, so the post-route ECO stopped at -32.7 ps hold (SS) on that
  link (``Error: eco.tcl, 320 Eco: violations left in mode func``). A chain
  start with no port buffer gets a BUFx2 again.

Hold cells then decided the flow settings:

.. list-table::
   :header-rows: 1

   * - Layout
     - Settings
     - Hold cells (scan, SRAM, ports, other)
     - Limit
   * - Base, first tag form
     - U-turn scan order
     - 1,188 (390, 64, 99, 635)
     - 1,165
   * - Base, first tag form
     - scan leaves by latency
     - 1,060 (291, 58, 96, 615)
     - 1,165
   * - Base, Gray code
     - scan leaves by latency
     - not counted: post-route setup -3.1 ps, -1.3 ps after the ECO
     - 1,165
   * - Base, final RTL
     - scan leaves by latency
     - 1,041 (313, 91, 93, 544)
     - 1,165
   * - Wide, first tag form
     - U-turn
     - 620 (262, 20, 111, 227)
     - 1,165
   * - Wide, final RTL
     - U-turn
     - 777 (287, 6, 112, 372)
     - 1,165
   * - Compact, first tag form
     - skew 30 ps, hold margin 15 ps
     - 1,166 (235, 26, 140, 765)
     - 1,024
   * - Compact, first tag form
     - skew 30 ps, hold margin 10 ps
     - 1,115 (206, 27, 146, 736); post-route setup +7.6 ps
     - 1,024
   * - Compact, Gray code
     - skew 20 ps, hold margin 15 ps
     - 1,010 (240, 69, 118, 583)
     - 1,024
   * - Compact, final RTL
     - skew 20 ps, hold margin 15 ps
     - 1,092 (210, 50, 130, 702)
     - 1,024
   * - Compact, final RTL
     - skew 20 ps, hold margin 10 ps
     - 1,047 (171, 38, 132, 706)
     - 1,024

In the base's U-turn order the scan links took 390 hold cells, and taking the
leaves from the latest clock at FF to the earliest, as the compact has done
since release 5.0, brought the total under its limit. The wide derivative
keeps the U-turn order.

In the compact, 378 to 524 of the "other" hold cells pad the load paths from
the hold register and the SRAMs into the coefficient flops. The coefficient
flops and the hold registers hang on gated branches of their own, and on the
first layout the coefficient branch came 26 ps later at FF than the hold
register's (FF path report of ``hold_south[222]`` into
``output_weight[350]``: clock at the launch 112.5 ps, at the capture
139.6 ps, slack +23.7 ps with two hold cells). Three settings were tried
against it: the hold margin of the repair after the tree at 10 ps in place
of 15 ps (those paths ended routed at +24 to +27 ps), the tree's skew bound
at 20 ps in place of 30 ps, and both. The best, both, gives 1,047, 23 over
the compact's limit of 1,024, and stays the compact's setting; the target is
open. These paths are false for hold in function, because the coefficient
flops take them only at edge c + 10 and while core_rst_n is low, and no
SRAM or hold register changes at edge c + 10. They are not excepted, because
a scan capture from a state that function never reaches can clock both at
one edge.

Sign-off
--------

``make checks-base``, ``checks-wide`` and ``checks-compact`` ran side by side
with ``SIGNOFF_FLAGS=--record`` on the final layouts (the build inputs of
d348835), at ``-j5`` each: the whole sign-off at 714 ps, at 943 ps and at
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
     - +27.8 ps (+108.2)
     - +35.4 ps (+114.2)
     - +25.4 ps (+119.0)
   * - Setup SS, 943 ps (FF)
     - +142.3 ps (+252.9)
     - +152.2 ps (+276.1)
     - +139.9 ps (+247.4)
   * - Hold FF (SS)
     - +9.8 ps (+34.5)
     - +10.9 ps (+23.1)
     - +11.7 ps (+32.2)
   * - Shift setup SS
     - +747.0 ps
     - +786.4 ps
     - +768.4 ps
   * - Power TT, 714 ps (943 ps)
     - 20.78 mW (17.11)
     - 22.21 mW (16.97)
     - 21.17 mW (17.40)
   * - Power SS, 714 ps (943 ps)
     - 18.63 mW (15.59)
     - 20.18 mW (15.55)
     - 19.00 mW (15.88)
   * - Power FF, 714 ps
     - 25.67 mW
     - 27.14 mW
     - 26.15 mW
   * - Leakage TT, SS, FF
     - 0.586, 1.056, 0.558 mW
     - 0.340, 0.871, 0.308 mW
     - 0.593, 1.099, 0.562 mW
   * - Drop SS, 714 ps (TT; 943 ps SS)
     - 0.31%, 1.93 mV (0.30%; 0.23%)
     - 0.41%, 2.58 mV (0.41%; 0.31%)
     - 0.29%, 1.81 mV (0.28%; 0.22%)
   * - Placed cells, cell area
     - 29,966, 4,568.3 um²
     - 30,038, 4,627.1 um²
     - 30,188, 4,594.9 um²
   * - Utilization at the floorplan, routed
     - 52.5%, 54.4%
     - 52.7%, 54.6%
     - 60.0%, 62.3%
   * - Coverage lines, branches; mutants all, control
     - 99.2%, 98.5%; 100%, 90%
     - 99.2%, 98.6%; 100%, 90%
     - 99.2%, 98.5%; 100%, 90%
   * - Hold cells (limit)
     - 1,041 (1,165)
     - 777 (1,165)
     - 1,047 (1,024), missed
   * - SLVT share
     - 15.21%
     - 20.36%
     - 17.77%
   * - Spare cells, worst row distance
     - 810, 1.99%, 28.25 um
     - 810, 1.97%, 27.80 um
     - 810, 1.98%, 27.22 um
   * - core_clk port-register skew, SS 714 ps
     - 7.1 ps
     - 8.3 ps
     - 3.3 ps
   * - SRAM clock leads, SS 714 ps
     - 18.8 to 22.9 ps
     - 19.4, 23.4 ps
     - 18.4 to 24.9 ps
   * - Worst ACS loop path, 714 ps (943 ps, from the rebuild)
     - +56 ps (+285)
     - +56 ps (+285)
     - +47 ps (+276)
   * - Scan chains, flushed
     - 4,526 flops in 16
     - 4,525 in 16, both SRAMs disabled
     - 4,526 in 16

Own checks passed 8 of 9 at each grade on each product. The one miss of each:

.. list-table::
   :header-rows: 1

   * - Product
     - Check
     - 714 ps
     - 943 ps (rebuild)
   * - Base
     - input hold with no driver
     - hz_zone[2] -1.6 ps SS, +0.5 ps FF
     - the same
   * - Wide
     - input hold with no driver
     - hz_zone[3] +1.8 ps SS, -0.2 ps FF
     - the same
   * - Compact
     - hold cells
     - 1,047 against 1,024
     - the same layout

The eq_* inputs, which the equalizer abuts, hold +13.0 ps or more at FF on
every product. The post-route ECO times the same hz_* paths at +30 ps and
more with no driver at SS; the own check's path report of the base (SS,
sign-off parasitics) counts the input delay from the clock pin of
``u_hidden.sum[19]`` at 182.8 ps, while ``u_coef.load_set[2]`` is clocked at
212.6 ps::

   0.0  182.8 v input external delay
  25.4  208.2 v input249/Y (HB1xp67_ASAP7_75t_SL)
  16.7  224.9 v _31984_/Y (AO32x1_ASAP7_75t_SL)
   0.5  212.6 ^ u_coef.load_set[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        -1.6   slack (VIOLATED)

A third view of the repair after the ECO's two modes, the layout flow's own
constraints with no driver, was tried and found nothing to repair for the
same reason, so it was not kept. The misses stay open; input hold with no
driver is not a limit.

Other figures of the documents
------------------------------

- Static drop per rail, 714 ps at SS (sign-off ``ir``, ``drop/VDD`` and
  ``drop/VSS``): base 0.29% 1.84 mV and 0.31% 1.93 mV (lowest points at
  ``clkbuf_leaf_117_core_clk`` and ``sram_clock_driver_3``); wide 0.41%
  2.58 mV and 0.25% 1.60 mV; compact 0.29% 1.81 mV and 0.27% 1.69 mV. At TT:
  base 0.29% and 0.30%, wide 0.41% and 0.25%, compact 0.28% and 0.26%.
- Leakage split (``make power-corners``, ``scripts/leakage_split.py``), mW,
  block / SRAMs / cells (SLVT, LVT): base TT 0.586 / 0.516 / 0.071 (0.040,
  0.030), SS 1.056 / 0.516 / 0.541 (0.248, 0.292), FF 0.558 / 0.516 / 0.042;
  wide TT 0.340 / 0.258 / 0.083, SS 0.871 / 0.258 / 0.614, FF 0.308 / 0.258
  / 0.050; compact TT 0.593 / 0.516 / 0.077, SS 1.099 / 0.516 / 0.583, FF
  0.562 / 0.516 / 0.046. The cells leak 7.4 to 7.7 times more at SS than at
  TT.
- Floorplan (flow log): base 52.5%, wide 52.7% of the 194.94 x 96.39 um
  core; compact 60.0% of 170.64 x 96.39 um.
- Logic band between the pin channels in front of the SRAMs, from the macro
  places in each final DEF, the macros' LEF widths and the 3 um channels:
  base 102.1 um, wide 122.4 um, compact 77.8 um.
- SRAM clock share (``make sram-clock``, wide): 0.117% of core_clk edges at
  714 ps and 0.118% at 943 ps for each macro, equal to its chip enable duty.

The own checks at 943 ps of this build read the layout flow's parasitics,
because the layouts were written again (unchanged) after the 943 ps
sign-off runs had extracted theirs, and gave -2.2 ps SS and -1.4 ps FF on
the base's hz_* inputs, -0.6 ps FF on the wide's, and ACS loop slacks of
+280, +279 and +269 ps. The 943 ps figures given here come from the rebuild
below, which reads sign-off's parasitics.

Rebuild and CI
--------------

``make signoff`` in a fresh clone of d348835 with an empty build folder ran
for 64 minutes and ended with make's exit status 2, because the three own
checks above miss; nothing else failed::

   make signoff: 64 minutes
   make signoff failed in: checks
   failed steps of base: own-checks own-checks-standard
   failed steps of compact: own-checks own-checks-standard
   failed steps of wide: own-checks own-checks-standard

All nine whole configurations gave SIGNOFF PASS with 30 checks passed, the
record among them, and the six partial power runs passed every check they
ran. Each product's final DEF equals this build's byte for byte (SHA-256
747bd143713536a1, cea6a7ff7c534947 and 0d95277ef539ceff for the base, wide
and compact), every manifest equals the committed one and ``sha256sum -c``
passes on all eight files of each views folder. The partial runs repeat the
figures above (943 ps at SS: 15.59, 15.55 and 15.88 mW; FF: 25.67, 27.14
and 26.15 mW).

CI (``.ci/run`` in a fresh clone of d348835 with an empty HOME, beside the
rebuild) ran 14 steps in 9 minutes: ``14 passed, 0 failed``. CI on
992e08f, whose later commits change only documents and records, ran alone
in 408 s with the same result.
