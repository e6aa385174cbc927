Post-route ECO
==============

The layout flow now has an ECO stage between detailed routing and the final
stage (``flow/eco.tcl``, make target ``flow-eco``, which ``flow-final`` and so
``make signoff`` run). It reads the routed and filled layout
(``5_3_fillcell.odb``), extracts it with the platform's RC rules, and times it
in both sign-off modes, ``func`` and ``shift``, with the port delays counted
from the extracted tree. In each mode it reads setup at SS, hold at SS and FF,
and the slew, capacitance and fanout limits of Liberty and the SDC.

Where nothing fails, the stage copies the routed layout unchanged to
``5_4_eco.odb``. Where a mode fails, it repairs that mode in a fixed order:
limits by ``repair_design`` and setup by sizing and Vt swaps alone, then hold
by buffers. Every cell that the repair did not add, resize or move is locked
while the new ones are legalized, and only the nets whose pins changed or
moved lose their wires and are routed again in an incremental global route
and a detailed route. Fill goes back in, the layout is extracted again, and
both modes are timed again.

The stage stops with an error, and leaves its layout in
``5_4_eco-failed.odb``, if a violation or a routing marker is left, or if a
figure got worse. A TNS or a violation count is worse when it grows, and a
WNS when it ends more than 0.5 ps below its starting value, which allows for
the noise of extracting the rerouted nets again. The setup margin is the flow's (0), and hold is padded to 5 ps rather
than the flow's 15 ps, because every net that the ECO does not touch is
already extracted. The margin table below shows what that choice saves.

The result replaces ``5_route.odb``, which the final stage reads. The make
rule keys on ``5_3_fillcell.odb``, the script and the constraints, so a second
``make flow-final`` on a finished tree runs no ECO and no final stage again.

Each run prints one table, the lines marked ``Eco:`` in ``5_4_eco.log``, and
make shows them.

Present layout, signed-off constraints
--------------------------------------

The routed layout of the second pass of First route was copied and the
stage run on the copy, with the constraints of commit 123ab48, which it was
signed off with. Nothing fails, so nothing changed. The stage took 9 s, and
its ``5_4_eco.odb`` is byte for byte the routed database.

::

    Eco: figure                                   before      after
    Eco: func setup WNS SS (ps)                   +126.8     +126.8
    Eco: func setup TNS SS (ps)                      0.0        0.0
    Eco: func hold WNS SS (ps)                     +29.0      +29.0
    Eco: func hold WNS FF (ps)                     +12.5      +12.5
    Eco: func hold TNS SS and FF (ps)                0.0        0.0
    Eco: func max slew violations                      0          0
    Eco: func max capacitance violations               0          0
    Eco: func max fanout violations                    0          0
    Eco: shift setup WNS SS (ps)                  +773.3     +773.3
    Eco: shift setup TNS SS (ps)                     0.0        0.0
    Eco: shift hold WNS SS (ps)                    +29.0      +29.0
    Eco: shift hold WNS FF (ps)                    +12.5      +12.5
    Eco: shift hold TNS SS and FF (ps)               0.0        0.0
    Eco: shift max slew violations                     0          0
    Eco: shift max capacitance violations              0          0
    Eco: shift max fanout violations                   0          0
    Eco: standard cells                            29421      29421
    Eco: nothing fails in either mode, so 5_4_eco.odb is 5_3_fillcell.odb unchanged

Sign-off had this layout at +129.1 ps of setup at SS, +28.9 ps of hold at SS
and +10.9 ps at FF, and +777.0 ps of setup in shift. The stage reads setup
2.3 ps lower and hold at FF 1.6 ps higher.

Present layout, ideal-edge input hold
-------------------------------------

The constraints of commit bcc3c96 time input hold with no driving cell in
both modes, so the inputs switch with an ideal edge on the early side. On the
same routed layout that leaves hold misses at the input registers in both
modes, and 20 endpoints under the 5 ps margin. The stage added 51 hold
buffers and resized 67 cells, routed 203 nets again and took 20 s.

.. list-table::
   :header-rows: 1

   * - Figure (func, ps)
     - Before
     - After
   * - Setup WNS SS
     - +126.8
     - +126.8
   * - Hold WNS SS
     - -12.3
     - +29.1
   * - Hold WNS FF
     - -6.8
     - +12.9
   * - Hold TNS, SS and FF
     - -45.1
     - 0
   * - Standard cells
     - 29,421
     - 29,472

Shift read the same, but for hold at FF (+13.5 ps after). Slew, capacitance
and fanout had no violation before or after. This layout was not taken
through the final stage or sign-off.

Layout without hold repair
--------------------------

To see a real repair, the synthesized N = 8 netlist was laid out again with
a copy of the flow of commit 123ab48 in which the timing repair after the
tree asks for setup only and global routing repairs nothing
(``SKIP_INCREMENTAL_REPAIR = 1``), on 4 threads, with the signed-off
constraints. It reached detailed routing in 2 min 3 s with 27,511 standard
cells, against 29,421 in the present layout. This variant was not committed.

``make flow-final`` then ran the ECO stage (29 s, with the DEF writes of the
earlier stages) and the final stage. The hold repair found 277 endpoints under
5 ps, added 1,302 buffers and resized 18 cells. Detailed routing of the 2,509
changed nets started at 47 markers and ended at none in 3 s.

Sign-off timed the routed layout before the ECO (its slack and electrical
checks, on a DEF of ``5_3_fillcell.odb``) and the final layout after it (the
whole timing group). Before, its slack check failed on hold only::

    FAIL  slack        30 of 36 items passed, 265 s
            fail hold/func/SS: -0.015854 ns (at least 0), scan_in[9] to u_coef.core_data[37]$_DFF_P_/SI; 12 of 9343 endpoints miss, by 0.1189 ns in all
            fail hold/func/FF: -0.012221 ns (at least 0), scan_in[9] to u_coef.core_data[37]$_DFF_P_/SI; 66 of 9343 endpoints miss, by 0.2 ns in all

After, all eight timing checks passed (parasitics, electrical, slack,
corners, constrained, clocks, exceptions, sdc)::

    PASS  slack        36 of 36 items passed, 258 s
    figures: period_ns=0.943 setup_slack_ns=0.11967 hold_slack_ns=0.008557 timed_endpoints=19070 exceptions=11 excepted_endpoints=1088 max_delays_ns=0.943

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Stage before
     - Sign-off before
     - Stage after
     - Sign-off after
   * - func setup WNS SS
     - +118.2
     - +119.7
     - +118.2
     - +119.7
   * - func hold WNS SS
     - -15.0
     - -15.9
     - +25.7
     - +25.8
   * - func hold WNS FF
     - -12.7
     - -12.2
     - +8.9
     - +8.6
   * - func hold TNS, SS and FF
     - -184.3
     -
     - 0
     -
   * - shift setup WNS SS
     - +769.7
     - +774.2
     - +769.7
     - +774.2
   * - shift hold WNS SS and FF
     - -15.0, -12.7
     - -15.9, -12.2
     - +25.7, +8.9
     - +25.8, +8.6
   * - Standard cells
     - 27,511
     -
     - 28,813
     -

The stage and sign-off agree on hold within 1 ps before and after. Setup in
shift reads 4.5 ps lower here than in sign-off. Hold at TT, which the stage
does not time, was +16.3 ps in sign-off after the ECO.

Hold margin
-----------

The same two layouts were repaired with hold margins of 0, 5 and 15 ps. The
repair also pads endpoints that only just meet the margin, so the buffer count
does not follow the count of failing endpoints.

.. list-table::
   :header-rows: 1

   * - Layout
     - Margin (ps)
     - Endpoints under it
     - Hold buffers
     - Nets routed again
     - Hold WNS SS / FF after (ps)
   * - Without hold repair
     - 0
     - 50
     - 828
     - 1,638
     - +24.0 / +6.6
   * - Without hold repair
     - 5
     - 277
     - 1,302
     - 2,509
     - +25.7 / +8.9
   * - Without hold repair
     - 15
     - 1,589
     - 2,423
     - 4,601
     - +34.2 / +15.1
   * - Present, ideal-edge input hold
     - 0
     - 13
     - 21
     - 116
     - +14.9 / +8.4
   * - Present, ideal-edge input hold
     - 5
     - 20
     - 51
     - 203
     - +29.1 / +12.9
   * - Present, ideal-edge input hold
     - 15
     - 83
     - 1,089
     - 3,216
     - +37.7 / +15.5

At 15 ps the stage added 2,423 buffers to the layout without hold repair,
more than the 1,910 cells by which the present layout, repaired after the
tree, outnumbers it. On the four layouts that both timed, sign-off read hold
at FF within 1.6 ps of this stage, and at SS within 3.3 ps (the 15 ps repair
of the layout without hold repair, +30.9 against +34.2 ps). A margin of 5 ps
covers that gap and keeps the ECO small.

Present layout, core_clk at 700 ps
----------------------------------

To check that a run which cannot close fails, the stage ran on the present
layout with a copy of the constraints in which core_clk has a period of
700 ps. Sizing and Vt swaps took setup at SS from -104.3 to -11.8 ps (TNS
from -35,190 to -25.0 ps) with 1,533 cells resized, 1,401 of them by a Vt swap. The
stage then stopped with

::

    Eco: violations left in mode func (layout in 5_4_eco-failed.odb)

and make exited with status 2, leaving ``5_4_eco.odb`` and ``5_route.odb``
as they were.

Runtimes
--------

All runs used 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Time
   * - ECO stage, nothing to repair
     - 9 s
   * - ECO stage, 51 hold buffers
     - 20 s
   * - ECO stage, 1,302 hold buffers
     - 29 s
   * - ECO stage, core_clk at 700 ps (fails)
     - 24 s
   * - Layout without hold repair, netlist to detailed routing
     - 2 min 3 s
   * - ECO and final stage, with the DEF writes of every stage
     - 1 min 5 s
   * - Sign-off, slack and electrical checks (before)
     - 4 min 27 s
   * - Sign-off, timing group (after)
     - 7 min 24 s

Not checked
-----------

- The fallback for a detailed route that stops on a pin without an access
  point (every signal net routed again from its guides) never ran.
- The rule on worse figures did not fire in any run of the stage in its
  present form. An earlier rule, which let a slack above its repair margin
  fall, fired once with a hold margin of 15 ps, when the 700 ps run took hold
  at FF from +12.5 to +6.6 ps. The layout without hold repair was repaired
  again with the present rule and gave the same table.
- Sign-off ran only its timing group on the repaired layout. DRC, LVS,
  antennas, equivalence and the own checks were not run on it, and the only
  routing check is the router's own count of markers, which was 0.
- No layout that fails a slew, capacitance or fanout limit was at hand, so
  ``repair_design`` in this stage never ran.
