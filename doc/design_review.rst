Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later on the same basis. The
Load status section of release 1.1 (rows R3) was reviewed before its RTL by a
reviewer who had only the requirements and that section. The plan of release
2.0 (rows R4: SRAM clock gates, scan order and hold cells, spare cells) was
reviewed before its RTL and flow changes in the same way. The plan of release
2.1 (rows R5: the CANCELLED flag and its metal-only ECO on the spare cells)
was reviewed after a first ECO layout, by a reviewer with only the
requirements and the plan of the function and the ECO. The plan of release
3.0 (rows R6: the 1.40 GHz grade, the timing of scan_en in shift mode and
sign-off at both grades on one layout) was reviewed before its RTL and flow
changes, by a reviewer with only the requirements and that plan. The plan
of release 4.0 (rows R7: the wide derivative with two 256x256 SRAMs, its
read-modify-write, layout and targets) was reviewed before its RTL and
floorplan changes in the same way. Rows R7-9 and R7-10 carry two findings of
the release 3.0 record, traced on the release 2.1 and 3.0 layouts, and rows
R7-11 and R7-12 two points that the derivative's unit testbench found in the
interface document. The plan of release 5.0 (rows R8: the compact
derivative's outline, pins, floorplan, targets and checks) was reviewed
before its floorplan was settled, by a reviewer with only the requirements
and that plan, who also read the first trial layout's logs. Rows R8-10 and
R8-11 carry two findings of the release 4.0 record. The plan of release 4.1
(rows R9: the wide derivative's SRAM enables without core_rst_n, the reset
behaviour that follows and the metal-only ECO) was reviewed after the first
ECO layout, by a reviewer with only the requirements and that plan, who also
read the RTL, the netlists and the layouts and ran timing, equivalence and
simulation of their own. Row R9-9 closes R7-10. The hand-off documents of
release 5.1 (rows R10) were reviewed after they were written, by a reviewer
with only the requirements, the README and the documents, who opened a cited
record or view only to check a cited figure, and worked integration cases
through them. Rows R11-1 and R11-2 (release 5.2) come from reading release
5.1's power figures against the corners of the specification's targets and
of the kit's libraries, and row R11-3 from release 5.2's own FF run. Rows
R12-1 and R12-2 (release 6.0) are two faults of the command handshake, each
with a failing case that the testbench now holds as a check, and row R12-3
two faults of the first mends, found by reading their RTL and shown in
simulations with skew between the synchronized bits. Row R12-5 is a fault
found by the same reading, mended in release 6.1 together with row R13-1, a
second case of the same cause. Row R12-4 gathers
thirteen statements of the interface document and the integration notes
that a reader with only those documents could not verify, each checked
against the RTL. Each
finding below came with a failing case. The fixes are in :doc:`specification`
and :doc:`interface`, and the last column names the test or run that covers
each one. Test names are the testbench runs (``+test=NAME``) and the cases of
``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Best-state selection read the survivors one ACS late, so in a clean
       run ldpc_dec in cycle k + 38 carried a[k+1] while valid and sync
       belonged to sample k, and the fourth tentative bit came from the wrong
       path.
     - serious
     - One selection in one stage reads the survivor columns of the same
       edge. The three newest tentative bits are the best state's number and
       the fourth is its column 0.
     - ``vectors`` (case ``noisy``, survivors not merged) and ``workload``
       against the reference model; ``FIGURE loop_cycles``.
   * - DR-2
     - With 24 columns counted from the ACS, three were undecided and the
       latency came to 41 cycles against the limit of 40.
     - serious
     - 24 decided columns, best state and 8:1 select in one stage straight
       into the output register, latency 39.
     - ``workload``: ``FIGURE latency_cycles``, asserted constant; the models
       keep 24 decided columns.
   * - DR-3
     - A two-cycle core reset was missed by the APB side's synchronizer, which
       then ran a stale request, and a reset between the SRAM write and the
       acknowledge reported an error for a word that was written.
     - serious
     - Core ready flag, cleared by core reset, returned through a
       synchronizer and set again only after the core sees the request low.
       While it is low commands end with apb_pslverr. A command in flight at
       either reset may or may not be carried out.
     - ``resets``: each reset alone at several phases of a command, old or
       new word accepted, an access in the first cycle after each reset.
   * - DR-4
     - The plan added a rule (hz_load at least 12 cycles after the last
       sample) that the requirements lack, and a load in the first gap cycle
       mixed two sets in the sector's last decisions.
     - serious
     - The load writes every coefficient flop at edge c + 10 and the ideal
       values at c + 11, after every sample up to the strobe has passed B1.
       The only rule left is no valid sample in the 16 cycles after a strobe,
       flagged by LOAD_OVERLAP. A second strobe restarts the load.
     - ``loads`` and case ``overlap``: a strobe in the first gap cycle, valid
       samples in the window, two strobes in a row, against the model.
   * - DR-5
     - The fallback floorplan (upright SRAMs in one column) did not fit, and
       pin access to turned SRAMs was unproven.
     - serious
     - A floorplan trial proves pin access and the macro grid before the
       outline is frozen. The trial left 2,726 router markers at the pins of
       turned SRAMs, so the SRAMs stand upright in pairs at the west and east
       ends, where every pin routed with no marker.
     - Floorplan trial, ``runs/floorplan_trial.rst``; ``scripts/check_floorplan.tcl``
       in CI.
   * - DR-6
     - The rounding add overflowed 16 bits (21,119 at shift 15 gave -1), and
       half an LSB was undefined at shift 0.
     - minor
     - Round in 17 bits after the wrap and add nothing at shift 0.
     - Case ``extremes`` and ``extremes`` run; model unit tests.
   * - DR-7
     - At N = 8 the hidden fields and the hidden shift (516 bits) overflowed
       the north SRAM pair (512 bits).
     - minor
     - Both shifts stand in the south pair, which then holds 504 bits.
     - Set map in :doc:`specification`; model pack and unpack tests.
   * - DR-8
     - The plan read two words from each SRAM at once, but the SRAM has one
       port.
     - minor
     - Two reads on successive edges, all four SRAMs in parallel.
     - ``loads``: the load edges against the model.
   * - DR-9
     - decisions_per_cycle read 0.998 because gaps and loads entered it.
     - minor
     - Count over each group of back-to-back sectors only.
     - ``workload``: ``FIGURE decisions_per_cycle``.
   * - DR-10
     - Some ports had budgets in one mode only, though they are live in both.
     - minor
     - Every port is held in both modes, to half the period where no figure
       is given in func and to 3 ns in shift.
     - Sign-off timing checks in both modes; the early check in CI.
   * - DR-11
     - Scan data in the enable registers wrote the SRAM at the first edge
       after scan_en fell.
     - minor
     - The chip enable is held low while scan_en is high or core_rst_n is
       low. SRAM contents are undefined after scan.
     - ``resets`` (no write during core reset); scan-shift simulation.
   * - DR-12
     - scan_en held at 1 in the flow's constraints left the clock-gated
       registers untimed in the flow.
     - minor
     - The flow's SDC leaves scan_en free. Only the sign-off modes set it.
     - Sign-off timing, mode ``shift``.
   * - R2-1
     - After a one-cycle core reset with a command pending, the core ignored
       samples and hz_load for up to 20 cycles, so a strobe five cycles after
       reset was lost or kept depending on firmware traffic.
     - serious
     - The ready flag gates only SRAM commands. Samples and strobes are
       accepted from the first cycle with core_rst_n high.
     - ``resets``: strobe and samples right after a core reset with a
       command pending; case ``reset``.
   * - R2-2
     - A core reset between the acknowledge and its capture on the APB side
       cleared the read-data register, so firmware got zeros without an
       error.
     - serious
     - The core's read-data register is not reset and changes only when a
       read completes.
     - ``resets``: core reset at several phases of a read, the word or an
       error accepted.
   * - R2-3
     - The coefficient set after a core reset was not defined, so the model
       and the RTL could disagree.
     - minor
     - A core reset aborts any load and clears the coefficient flops and
       ideal values. The sequencer loads a set before the first valid sample.
     - Case ``reset`` against the model.
   * - R3-1
     - Release 1.1, LOAD_STATUS. The minimum APB reset left out the two
       crossing bounds: with core_clk at 1.24 ns a one-cycle APB reset, which
       the first rule allowed, left a stale acknowledge in the synchronizer,
       and later captures mixed SET from one load with LOADS of another.
     - minor at the specified clocks, serious with a slower core_clk
     - The rule is ceil((3 T\ :sub:`core` + 2 x 943 ps) / T\ :sub:`apb`)
       cycles with core_clk running, one cycle at the specified clocks with
       285 ps to spare, three at 3.3 ns. The two 943 ps bounds carry it and
       are timed at sign-off.
     - ``load_status``: APB resets of 1 to 8 cycles, never below the rule,
       at random phases of a round, every read checked for whole states in
       order; ``apb +core_period_ns=3.3`` with K = 10. A 1-cycle APB reset at
       core_clk 3.3 ns, below the rule, was seen to fail the checker.
   * - R3-2
     - Release 1.1. After an APB reset a read returns 0, so a read before the
       reset with LOADS 0x2A and one after it with 0 broke the order rule,
       which allows only a core reset between the reads.
     - minor
     - The interface states that the order rule and the bound K do not reach
       across an APB reset, and that 0 there does not mean that no load has
       completed. The first snapshot after the reset is newer than any state
       read before it.
     - ``load_status``: 30 APB resets of 1 to 8 cycles with reads from
       cycle R + 1, which must return 0 up to R + 4, 0 or a state no older
       than the last read before the reset at R + 5, and follow the order
       and K rules from R + 6.
   * - R3-3
     - Release 1.1. The section did not say whether a write at the last edge
       of a core reset is counted, nor whether a load strobed before a core
       reset can complete after it.
     - minor
     - A core reset wins over a write at the same edge and aborts a pending
       load, which is never counted. The round takes 3 or 4 apb_clk cycles
       (the section said 3 to 5), the bound needs core_clk to run, and the
       clocks that the general formula serves are named.
     - ``load_status``: 36 core resets 1 to 12 cycles after a strobe, at
       random phases of a round, against the reference model's count.
   * - R4-1
     - Release 2.0. The plan set the SRAM clocks 20 to 30 ps ahead of the
       registers without naming a corner. The reviewer estimated that this is
       too little for the 50 ps SRAM hold at FF and too much for the +100 ps
       setup target at SS, since every path into an SRAM loses the lead.
     - serious
     - The lead is now a setting of the tree script, aimed at both corners
       and recorded with the lags it gives. The first layout ran with a
       50 ps lead. It put the SRAM clocks 38 to 51 ps ahead at SS, which left
       only +76.8 ps of setup on the clock gate's enable from core_rst_n, so
       the lead is 20 ps. In the final layout the SRAM clocks are 18 to 25 ps
       ahead at SS and 9 to 14 ps at FF, the SRAM inputs take 78 hold cells
       (140 in release 1.0) and setup at SS is +136.2 ps.
     - Stage figures of ``runs/release20.rst``; sign-off slack and the goal
       on ``setup_slack_func_SS_ns``; ``make hold-cells`` (class sram).
   * - R4-2
     - Release 2.0. Cutting the chains by count can end a chain on a flop
       with no reset, such as ``sram_address``, whose scan_out is then
       unknown after reset. Chain 15, which holds every apb_clk flop, cannot
       be within one flop of the others.
     - serious
     - The reorder keeps the rule: a chain with no reset flop that captures
       from its own clock alone trades its last flop for the nearest such
       flop of another core chain, and that flop then moves to the end. The
       core chains are balanced to one flop, and chain 15 keeps all 203
       apb_clk flops.
     - ``make scan-sim`` (all 16 chains flushed on the final netlist);
       ``make reset-sim`` (no unknown control output after reset, scan_out
       included).
   * - R4-3
     - Release 2.0. If the gated clock nets got no activity of their own,
       the power report would charge every SRAM clock at full rate and show
       about 28.5 mW.
     - serious
     - No change. Sign-off takes the activity from the workload simulated on
       the final netlist, clock pins included, so the gated nets carry their
       own toggles. An own check compares each SRAM's clock edges with its
       enable.
     - Sign-off ``power`` (goal ``power_mw`` at most 19.0); ``make
       sram-clock``, which fails on the free-running clocks of release 1.1.
   * - R4-4
     - Release 2.0. ICGx1, the weakest gate of the kit, would drive the long
       wire from the tree to the SRAM: about 90 ps and a 176 ps transition at
       SS for 100 um.
     - minor
     - The gate stands at the SRAM pin and drives only a BUFx12f there,
       while a BUFx12f beside the chosen tree buffer drives the long wire, as
       in release 1.0. With the gate beside the tree instead, its enable
       wire ran across the core and left +39.8 ps of setup.
     - Sign-off ``electrical`` and ``clocks``; stage figures of
       ``runs/release20.rst``.
   * - R4-5
     - Release 2.0. Spare flops with a tied clock could count as unclocked
       endpoints, and an exception naming them could match nothing before
       they exist. Equivalence and the chain checks could object to them.
     - unclear
     - No exception is needed: the early run on the placed layout with the
       spares in passed ``constrained``, ``exceptions`` and ``sdc``. The
       scan stitch, the reorder, the floorplan check and the scan trace leave
       out the instances named ``spare_*``, and the spare check fails if one
       is in a chain.
     - ``make early``; sign-off ``equiv``, ``rtl`` and ``constrained``;
       ``make spare-cells``; ``make scan-sim``.
   * - R4-6
     - Release 2.0. Between enabled edges the SRAM read data now holds where
       the kit's model made it unknown, so a read in the wrong cycle would
       return plausible stale data instead of X.
     - minor
     - No RTL change. Every capture of the read data (hold register at
       c + 9 after the even read at c + 8, coefficient flops at c + 10 after
       the odd read at c + 9, command read in CAPTURE) follows an enabled
       edge of that SRAM by one cycle, and a core reset clears
       the load and command state before the next capture. No assertion was
       added, because the testbench is locked.
     - ``resets``, ``loads`` and ``load_status`` (core resets at every phase
       of a load and of a command, decisions and APB reads against the
       reference model); gate-level runs of sign-off ``gatesim``.
   * - R4-7
     - Release 2.0. Hold repair with no setup margin could spend the setup
       that the +100 ps target needs.
     - minor
     - The flow repairs setup to 120 ps in hand (``SETUP_SLACK_MARGIN``),
       and the sign-off configuration has the goal. A link that one hold
       cell cannot cover gets a second, and the count includes it.
     - Sign-off ``slack`` and ``goals``; ``make hold-cells``.
   * - R4-8
     - Release 2.0. scan_en is held constant in both sign-off modes, so its
       own transitions at the clock gates and SE pins are never timed.
     - unclear
     - As in release 1.0, scan_en is a static test signal. The integration
       note says that the tester changes it with the clocks stopped or at
       the shift clock, with 3 ns of settling.
     - Not covered by timing in release 2.0; stated in :doc:`integration`.
       From release 3.0 the shift mode times scan_en as an input under the
       3 ns budget, at SS and FF, setup and hold: sign-off ``slack`` and
       ``constrained`` in mode shift.
   * - R4-9
     - Release 2.0. The SRAM has a typical view only, so its 50 ps hold, its
       218 ps access and its clock-pin energy serve every corner, and its
       model ORs a write into the old word.
     - unclear
     - The SRAM figures stay estimates, as the specification says. The
       gate-level runs of sign-off use the kit's model with the ORed write
       corrected.
     - Sign-off notes on the estimates; ``apb`` (commands write and read the
       SRAMs).
   * - R4-10
     - Release 2.0. Smaller points: the cell count with ties and spares, rows
       outside the band, port hold at sign-off, what holds the abstract to
       the byte, and SRAM writes during scan capture.
     - minor
     - The cell figures count spares and ties and say so. The rows are the
       band, the top strip and three short pieces beside it, all within
       reach of a cluster. Port hold stays as in release 1.0 (repaired for
       an ideal edge, checked by an own check). ``[[rebuilt]]`` compares the
       whole abstract. The integration note says to load the coefficients
       again after a scan test.
     - ``make spare-cells``, ``make input-hold``, sign-off ``rebuilt``;
       :doc:`integration`.
   * - R5-1
     - Release 2.1. The new flops change the chains at the scan ports:
       chain 5 grows from 287 to 289 flops and chain 15 from 203 to 204,
       whose scan_out then no longer inverts. Release 2.0 patterns applied to
       a 2.1 part compare scan_out[5] two shifts late and scan_out[15]
       inverted and one shift late.
     - serious
     - Joining the chains is what the release asks for, so the lengths
       change in any case and the test patterns must be generated again from
       the 2.1 netlist. No inverter is added to keep chain 15's polarity. The
       interface and integration documents give the 2.1 chain lengths and
       polarities.
     - ``make scan-sim`` on the 2.1 netlist (16 chains flushed, lengths and
       polarities from the traced chains); :doc:`interface`, Scan.
   * - R5-2
     - Release 2.1. The flow's final stage of the ECO read the 2.0
       constraints alone, which lack the bound of the new snapshot crossing,
       so its report timed spare_c5_sdfh_1 to spare_c5_sdfh_2 as a path
       within one clock and showed WNS -349 ps.
     - serious
     - The ECO's flow constraints are 2.0's written constraints with
       ``constraints/calicut_npd_eco2.sdc`` appended, whose commands are
       written out for that purpose. The final report shows WNS 0.
     - ``6_finish.rpt`` of the ECO; sign-off ``sdc``, ``exceptions`` and
       ``slack`` in both modes.
   * - R5-3
     - Release 2.1. Two early sign-off runs of the ECO failed ``frozen``
       (layer/M1 counted 34 via landings, then three names of the except
       list matched no change), and no whole run had yet covered DRC, LVS,
       gate-level simulation, the mutants or the rebuilt views.
     - serious
     - The except list names exactly the nets whose V1 vias change, with
       the reason, and the release rests on whole sign-off runs of both
       configurations.
     - Whole sign-off runs of ``signoff/calicut_npd_eco2.toml`` (with
       ``--release``) and ``signoff/calicut_npd.toml``
       (``runs/release21.rst``).
   * - R5-4
     - Release 2.1. The plan said that a net which only gains a pin keeps
       its wire. The router log shows that the incremental global route took
       stretches off nine such nets near their new branches
       (``clknet_leaf_43_core_clk``, ``scan_en_leaf_85_out``, ``_05653_``
       and others), which were drawn again.
     - minor
     - The plan and the script's comment now say so. Every net that the ECO
       touches is held to M2 to M4 unless its old wire reached above M4, and
       none did, so the redrawn stretches stay within the masks that change.
       DRC and LVS of the ECO layout are part of its sign-off.
     - Sign-off ``drc``, ``lvs`` and ``routing``; ``make eco2-masks``
       (merged GDS layers M1, V4 to V9 and M5 to M9 equal).
   * - R5-5
     - Release 2.1. The ``[frozen]`` table does not hold the power grid on
       M2 to M4, nor V9, and its except list names whole nets, clock and
       scan enable leaves among them, so an M1 change on those nets would
       pass it. The start layout is the rebuilt 2.0, not the one handed off.
     - minor
     - V9 joins the held layers. The grid and the cells are compared in the
       DEF (SPECIALNETS and COMPONENTS equal), and M1 is compared as merged
       mask geometry for every net, by the own mask script. The rebuilt 2.0
       DEF and GDS equal the handed-off ones, which ``make signoff`` checks
       for the abstract and the models through ``[[rebuilt]]``.
     - ``make eco2-masks``; sign-off ``frozen`` and ``rebuilt``.
   * - R5-6
     - Release 2.1. By the nearest sink, clknet_leaf_42_core_clk (1.7 um)
       is nearer to the two core flops than the chosen
       clknet_leaf_43_core_clk (1.9 um), and clknet_leaf_4_apb_clk (6.3 um)
       nearer to the APB flop than clknet_leaf_3_apb_clk (8.6 um). No skew
       figure was on record.
     - minor
     - The chosen leaves are those of the scan neighbours (load_step[3] and
       apb_state[0]), so each new scan link stays within one leaf, and
       clknet_leaf_4_apb_clk is routed on M5 and above, where a branch would
       touch a held mask. The record gives each new flop's arrival and the
       shift of every sink on its leaf at SS and FF.
     - ``scripts/eco_report.py`` tables in ``runs/release21.rst``;
       sign-off ``clocks`` and hold slack of the new scan links.
   * - R5-7
     - Release 2.1. The ECO routes with the antenna cure left out, and a
       metal-only change could not add a diode.
     - minor
     - The kit's LEF has no antenna rules, so there is nothing to cure or
       check, and sign-off reports ``antenna`` as not applicable. The record
       says so.
     - Sign-off ``antenna`` (N/A); ``runs/release21.rst``.
   * - R5-8
     - Release 2.1. Unclear points: whether the flag is set at the capture
       edge c' + 1 or the next one, and what "nearest leaf" is measured by.
     - unclear
     - The flag is set at edge c' + 2, the edge at which the restarted load
       step is taken (:doc:`interface`, Cancelled loads). The leaf choice is
       as in R5-6.
     - ``load_status`` (single-edge samples of the flag at every spacing
       from 1 to 11 cycles); R5-6.
   * - R6-1
     - Release 3.0. Synthesis at 714 ps gives a netlist whose cells, as scan
       flops, take 4,747 um², 55.2% of the fixed core, against the 53%
       starting utilization of the requirements. The outline of release 1.0
       cannot grow, so the floorplan would start over the limit.
     - serious
     - Synthesis maps at 943 ps (4,258.5 um² as scan flops, 52.6%), and the
       layout closes 714 ps by placement-driven repair, sizing and SLVT. The
       floorplan script stops with an error when the netlist fills more than
       53% of the core, and prints the die that the utilization rule would
       give.
     - Floorplan log of the base layout; ``make floorplan-check``.
   * - R6-2
     - Release 3.0. The plan named the hz inputs, the reset, the ACS and the
       neuron sums as the classes to close, and missed two. At placement at
       714 ps, 44 endpoints in u_branch from the window registers missed by
       up to 62.7 ps, and 14 from the coefficient target to the ideal values
       by up to 59.3 ps. The second cannot be a multicycle path, because the
       ideal values change on every load step.
     - serious
     - Every class of core_clk endpoint, branch errors and ideal values
       included, is listed with its worst path by ``scripts/path_classes.tcl``
       at placement, after routing and at sign-off. Both classes close by
       repair in the base layout, and no multicycle path was added.
     - ``scripts/path_classes.tcl`` tables in ``runs/release30.rst``;
       sign-off ``slack``.
   * - R6-3
     - Release 3.0. Moving a register across the loop to rebalance its 12
       cycles can move the edge at which the coefficients are read relative
       to a load step. A trial that did so failed the run ``loads``.
     - serious
     - No loop register was moved. The loop stays as in release 2.1, and the
       specification states that any rebalancing must keep the coefficient
       read edge.
     - ``loads`` and ``workload`` (FIGURE loop_cycles 12) at both grades;
       equivalence of the final netlist to the RTL.
   * - R6-4
     - Release 3.0. Registering core_rst_n once inside the block, to take
       the reset's fan-out off the input budget, delays every reset by one
       cycle. A trial failed the run ``resets`` with 717 mismatches, since
       the first cycle after the reset no longer matches the interface.
     - serious
     - The reset is not registered. Its fan-out is buffered by repair, and
       the reset paths meet half the period at both grades.
     - ``resets`` at both grades; reset class in ``runs/release30.rst``;
       sign-off ``slack``.
   * - R6-5
     - Release 3.0. The new base stitches its chains afresh, so the chain
       lengths of release 2.1 (chain 5 of 289 flops, chain 15 of 204) do
       not hold, and 2.1 test patterns do not apply.
     - serious
     - :doc:`interface` gives the 3.0 chain lengths and polarities, which
       the scan simulation traces from the netlist. Test patterns must be
       generated again from the 3.0 netlist.
     - ``make scan-sim`` on the 3.0 netlist; :doc:`interface`, Scan.
   * - R6-6
     - Release 3.0. The plan said that the 943 ps crossing bound is one
       period, which is no longer so at 714 ps, and the derivation of the
       LOAD_STATUS bound K counted 4 T\ :sub:`c` after the toggle, leaving
       out the crossing delay D of the toggled request.
     - minor
     - The specification and the constraints give the bound as 943 ps at
       both grades, with the handshake windows of at least 1,428 ps, and K
       is derived from D + 4 T\ :sub:`c` (3,799 ps at 714 ps, 4,715 ps at
       943 ps), which gives K = 8 at both grades.
     - ``load_status`` at both grades; sign-off ``exceptions``.
   * - R6-7
     - Release 3.0. The static drop check counts each SRAM at 1.2 mW. At
       1.40 GHz an SRAM read on every cycle takes 1.585 mW, so the check
       understates the SRAM current at the fast grade.
     - minor
     - The drop is also analysed with each SRAM at 1.585 mW, in a run of
       its own, and recorded beside the sign-off figure.
     - Sign-off ``ir`` and the drop run with 1.585 mW (``runs/release30.rst``).
   * - R6-8
     - Release 3.0. Figures derived from 943 ps stood in the layout settings
       and the clock-arrival check: the comment on the port budgets, and the
       SRAM clock lead window.
     - minor
     - The settings give the 714 ps budgets (229 ps less period, 114.5 ps
       less on the half-period ports, nothing less on the fixed ones), and
       the clock-arrival check judges the SRAM leads against the 0 to 35 ps
       window at both grades.
     - ``make clock-arrival`` at both grades.
   * - R6-9
     - Release 3.0. Unclear points: how the scan_en tree is built if the
       layout's constraints leave scan_en free, whether one pair of Liberty
       models serves both grades, and whether the power goal of 23.5 mW
       includes leakage.
     - unclear
     - The layout's constraints give scan_en no input delay, so repair
       builds its tree for the shift budget that sign-off times. One pair
       of models serves both grades, because the arcs do not depend on the
       period. The goal is the total at the workload, leakage included.
     - Sign-off ``slack`` in shift mode; :doc:`releases`, Release 3.0;
       sign-off ``power``.
   * - R7-1
     - Release 4.0. The requirements name four 256x128 SRAMs, and the locked
       limits count only that SRAM (1.2 mW). The derivative's SRAM figure,
       on which its power and drop checks rest, stands in unlocked
       configurations, so an edit of it would pass the lock.
     - serious
     - The base keeps the four 256x128 and is unchanged. The derivative is a
       second product. Sign-off refuses the locked SRAM figure for a layout
       without that SRAM, so both derivative configurations include
       ``signoff/calicut_npd_wide.limits.toml``, which
       ``scripts/wide_limits.py`` writes from the locked limits without that
       one entry, and ``make wide-limits`` fails on any other difference.
       Every other locked bar thus applies to the derivative. Its SRAM
       figure (3.17 mW at 714 ps, 2.4 mW at 943 ps) is derived in
       :doc:`specification`, Wide derivative, and the record check holds its
       power and drop figures within 2% of ``runs/signoff.csv``.
     - ``make wide-limits`` (in CI; fails on a copy with ir_drop_pct at 5);
       sign-off ``record`` on ``calicut_npd_wide`` and
       ``calicut_npd_wide_standard``.
   * - R7-2
     - Release 4.0. A write reaches CAPTURE 5 core_clk cycles after accept.
       At core_clk 6 ns, an APB reset of the documented 4 cycles just after
       a write is accepted lets the new command's request, raised in R + 3,
       reach the old write's CAPTURE, which acknowledges it. A read then ends
       without apb_pslverr and returns stale data.
     - serious
     - The core flop ``request_lost`` records a request seen low after
       accept, and CAPTURE then withholds the acknowledge, so an old command
       never answers a new request at any core_clk period.
     - ``make write-bench``, run ``apb_reset_slow_6000``: 1,350 cases pass;
       5 fail on the RTL without the flag.
   * - R7-3
     - Release 4.0. At 3.3 ns the two extra cycles of a write take 6.6 ns,
       so apb_pready can come two apb_clk cycles later, not one. Statements
       on four SRAMs, gate names, the chains and the floorplan did not cover
       the derivative.
     - minor
     - A write comes up to ceil(2 T\ :sub:`c` / T\ :sub:`a`) apb_clk
       cycles later. :doc:`specification` and :doc:`interface` have parts on
       the derivative, with its word map, gates, chains and floorplan.
     - ``make write-bench`` measures the wait states (714 ps: 4 for a
       write, 3 for a read; 943 ps: 4 and 4; 3.3 ns: 8 and 7);
       ``make scan-sim`` on the derivative.
   * - R7-4
     - Release 4.0. By the kit's Liberty (1.345 pJ a clock transition) a
       256x256 reading every cycle takes 2.85 mW at 943 ps and 3.77 mW at
       714 ps, above the 2.4 mW and 3.17 mW that the configurations count.
     - minor
     - The configurations keep the figure of the limits scaled by width, and
       the drop is analysed again with 3.77 mW a macro in a run of its own
       (``signoff/calicut_npd_wide_ir.toml``).
     - Sign-off ``ir`` and the 3.77 mW drop run (``runs/release40.rst``).
   * - R7-5
     - Release 4.0. The 17.5 mW goal at 943 ps is not derived, and at
       714 ps the derivative counts 6.34 mW of SRAM allowance where release
       3.0 counted 4.8 mW, so the two figures do not compare as they stand.
     - minor
     - The goals are 23.5 mW and 17.5 mW, and 17.5 mW keeps release 3.0's
       17.06 mW with the same 4.8 mW allowance and 0.44 mW to spare.
       ``runs/release40.rst`` gives the power of both products with the
       SRAMs counted as release 3.0 counts them and without the allowance.
     - Sign-off ``power`` and ``goals`` in both configurations;
       ``runs/release40.rst``.
   * - R7-6
     - Release 4.0. All 523 signal pins of a macro lie on one 84 um edge,
       and the merge adds 256 paths from rd_out through the hold register
       to wd_in in front of each macro, with no routing budget in the plan.
     - minor
     - The first placement was judged at global routing before any detailed
       routing: no overflow, 17.2% of the tracks used (base 16.9%), the
       tightest area in the band, not at a macro. The router then left no
       violation.
     - Global-route and router logs of the derivative
       (``runs/release40.rst``); sign-off ``drc`` and ``routing``.
   * - R7-7
     - Release 4.0. The kit's 256x256 model ORs each write into the stored
       word, the own checks named the 256x128 and its four instances, and
       nothing showed that the base RTL is unchanged.
     - minor
     - Sign-off corrects the kit's model for its benches. The unit testbench
       runs on the kit's model and on a copy whose writes replace the word.
       The own checks take the SRAM master and find the SRAMs by it. The
       base netlist synthesized from the new RTL equals release 3.0's byte
       for byte.
     - ``make write-bench``; ``make own-checks PRODUCT=wide``; ``cmp`` of
       the base netlist with that of ``make release30``.
   * - R7-8
     - Release 4.0. CI ran nothing of the derivative, and the floorplan
       check knew only arrangements of four SRAMs.
     - minor
     - CI runs the locked testbench, coverage and mutants on the derivative's
       RTL and its unit testbench. The floorplan check knows the wide
       arrangement. The derivative's flow to placement, equivalence and
       early sign-off are left to ``make signoff``, because CI would pass 20
       minutes with them.
     - ``make ci`` (``runs/release40.rst``); ``make floorplan-check
       PRODUCT=wide``.
   * - R7-9
     - Release 3.0 record. Hold cells on scan links rose from 244 (release
       2.1) to 357. The floorplan's setup repair, which reads no cell list,
       sized 4,410 cells down to weak xp cells (1,840 INVxp33 against 36)
       at 714 ps. Their light loads cut the clock-to-Q of scan flops from
       31.8 to 28.3 ps, and 62 links between flops of one clock leaf fell
       under the 15 ps hold margin against 4.
     - minor
     - The derivative applies the flow's cell list in the floorplan's repair
       (``FLOORPLAN_DONT_USE``). The base keeps its released layout.
     - ``make hold-cells PRODUCT=wide``: scan 292, against 344 in the first
       derivative layout without the setting.
   * - R7-10
     - Release 3.0 record. Input hold is +1.2 ps at hz_head[0] at FF. Every
       hz input ends at a load_set flop whose D pin also takes the
       setup-critical hz_load path, which had less than the 25 ps setup
       margin at the placement estimate, so repair could not pad the hold
       side.
     - minor
     - The base stays as released. The derivative's layout was checked the
       same way: hz_* +0.3 ps, but core_rst_n into the chip enable of
       ``u_sram23`` -3.0 ps at FF. A post-route ECO in the layout's own
       mode raised that hold by 7.3 ps, while the mode's worst setup fell
       by 14.2 ps, and the ECO's no-worse rule refused it. The miss stays
       open.
     - ``make input-hold PRODUCT=wide`` (``runs/release40.rst``), failing.
   * - R7-11
     - Interface. A core reset of a few core_clk cycles that ends before a
       command's request has crossed into the core leaves the ready flag low
       for too short a time for the APB side to see, so the statement that
       even a one-cycle reset is seen did not hold in that window. The
       command is carried out correctly. The base behaves the same.
     - minor
     - :doc:`interface`, Status, states that the reset is seen once the core
       has seen the request, and that a shorter one can go unseen.
     - ``make write-bench``, run ``reset_meets_write``.
   * - R7-12
     - Interface. "CORE_READY low at its access phase" read as the value
       during the access phase does not hold: a core reset that ends just
       before the setup phase can give apb_pslverr for a command that the
       core then carries out. The base behaves the same.
     - minor
     - :doc:`interface`, Commands, takes CORE_READY at the edge that ends
       the setup phase, as the APB side sees it. A command that started
       before CORE_READY fell may or may not be carried out, as stated.
     - ``make write-bench``, run ``reset_meets_write``.
   * - R8-1
     - Release 5.0. At the compact's first route the two port classes that
       bind the base closed with a few ps: hz_load into ``load_set`` +4.8 ps
       and core_rst_n into the enable of ``u_gate_sram0`` +3.8 ps at SS, and
       hz_* input hold with no driver +0.3 ps at FF. The hz port buffers and
       registers lay 80 um from their pins, and the SRAM clock gates led the
       registers by up to 96 ps at SS. The plan named these paths but no
       means to move them.
     - serious
     - The hz registers are held in a 10 x 5 um box under their pins, and
       the SRAM clocks aim at an 18 ps lead with the driver chosen among
       the tree's buffers (:doc:`specification`, Compact derivative). No
       budget changed.
     - Sign-off ``slack`` at both grades; ``make input-hold PRODUCT=compact``
       and the path classes at placement, tree, route and sign-off
       (``runs/release50.rst``).
   * - R8-2
     - Release 5.0. ``make signoff`` built and signed off only the base and
       the wide derivative, CI ran nothing of the compact, and nothing
       showed that its netlist is the base's.
     - serious
     - ``make signoff`` builds all three products and runs their checks
       side by side; the compact's checks include ``make compact-netlist``
       (``cmp`` with the base's netlist) and its floorplan check, and CI runs
       the abstract check on the committed views.
     - ``make signoff`` in a fresh clone (``runs/release50.rst``);
       ``make ci``.
   * - R8-3
     - Release 5.0. The floorplan check took the compact's outline and
       utilization from the flow settings it checks, so an edited outline
       would pass, and the plan did not say that the compact leaves the 53%
       start and the 2:1 outline of the floorplan rule.
     - serious
     - The check holds each product to targets written in it (the compact:
       172.8 x 98.55 um, 60%). :doc:`specification`, Compact derivative,
       states both departures and why.
     - ``make floorplan-check PRODUCT=compact``; with the base's targets it
       fails on the utilization, the die and the aspect.
   * - R8-4
     - Release 5.0. The abstract check compared north and south pins by
       order only and skipped the supply pins, so a pin moved along its
       edge or a lost M9 strap would pass. The compact has 16 straps a net
       where the base has 18.
     - serious
     - ``make abstract-pins`` compares north and south pins by place, and
       requires the compact's straps to be exactly the base's within its
       outline, and its obstructions to cover the outline.
     - ``make abstract-pins`` (in CI); it failed on a deleted, a moved and an
       added strap, a missing obstruction and a north pin moved by one M5
       track.
   * - R8-5
     - Release 5.0. The compact's bar of 1,024 hold cells, release 3.0's
       count, is below the specification's 1,165, and a smaller SRAM clock
       lead, which relieves the gate enables' setup, costs hold cells at the
       SRAM inputs.
     - minor
     - The bar stays 1,024, as the release sets it. The trade was measured:
       aimed at 15 ps the SRAM inputs took 141 hold cells, at 18 ps 50.
     - ``make hold-cells PRODUCT=compact`` (``runs/release50.rst``).
   * - R8-6
     - Release 5.0. The plan counted the SRAMs at the limits' 1.2 mW only,
       which R6-7 found low for 714 ps, in a smaller die with two fewer
       strap pairs.
     - minor
     - ``signoff/calicut_npd_compact_ir.toml`` runs the drop with 1.585 mW
       a SRAM.
     - ``signoff run signoff/calicut_npd_compact_ir.toml --only ir``
       (``runs/release50.rst``).
   * - R8-7
     - Release 5.0. The plan told the chip that only the east neighbour
       moves, but the compact also changes the supply straps (16 a net), the
       scan chains, the clock insertion delays and both Liberty models.
     - minor
     - :doc:`releases`, Release 5.0, lists what changes for the chip.
     - ``make abstract-pins``, ``make scan-sim PRODUCT=compact`` and
       ``make clock-arrival PRODUCT=compact``.
   * - R8-8
     - Release 5.0. The plan said that the ECO times shift with scan_en at 1.
       Sign-off's shift mode sets no case analysis and times scan_en as an
       input under its 3 ns budget.
     - minor
     - The flow settings and :doc:`specification` say so.
     - The compact's ECO table beside sign-off's shift setup
       (``runs/release50.rst``).
   * - R8-9
     - Release 5.0. Figures of the plan: the SRAM is 16.72 um wide, not
       18.5; the placer saw 51% of the free area filled, not 46%; what fits
       is 16 straps a net; the SLVT limit is on the block.
     - minor
     - :doc:`specification`, Compact derivative, and ``runs/release50.rst``
       give the measured figures, and the first placement was judged at
       global routing before any detailed route.
     - Floorplan, placement and global-route logs (``runs/release50.rst``);
       ``make slvt-share PRODUCT=compact``.
   * - R8-10
     - Release 4.0 record. The post-route ECO reads func and then shift,
       and func's case analysis on scan_en stays, so the ECO timed shift
       with scan_en held at 0 and could not see a shift miss.
     - minor
     - The compact's ECO clears the case analysis before it reads a mode
       (``ECO_MODE_CLEAR``). The base and the wide derivative keep their
       released ECO, whose layouts would otherwise move; sign-off times
       their shift mode in full.
     - The compact's ECO table, shift setup beside sign-off's
       (``runs/release50.rst``).
   * - R8-11
     - Release 4.0 record. R7-10's cause: ``npd_coef`` gates the SRAM chip
       enables and the SRAM clock-gate enables with core_rst_n
       combinationally, so the reset pin sees a short path into each SRAM's
       enable and a long one from the tree of its own, and the wide layout
       missed input hold with no driver by 3.0 ps there. The compact shares
       the RTL.
     - minor
     - The RTL stays, since the compact is the base's netlist. The
       compact's layout keeps the path within the window: the input-hold
       check with no driver is met at core_rst_n at both grades.
     - ``make input-hold PRODUCT=compact`` at both grades
       (``runs/release50.rst``).
   * - R9-1
     - Release 4.1. The plan tied the OR3's C input low, but in the wide
       netlist the reset inverter drives input A and C is the
       ``sram_select`` complement: tying C low enables both SRAMs in every
       cycle, and the equivalence checker finds that netlist not equivalent
       at ce_in. The reset inverter's net to ``u_sram23``'s OR3 also climbs
       to M5, so cutting it changes V4 and M5 or leaves a dead end.
     - serious
     - ``eco/wide41_map.tcl`` ties input A of ``u_sram01``'s OR3, whose
       reset net stays on M2 and M3, and takes ``u_sram23``'s chip enable
       from a spare OR2 of scan_en and the ``sram_select[1]`` complement,
       leaving that OR3 with no load.
     - ``make wide41-equivalence`` (EQUIVALENT), ``make wide41-masks`` and
       sign-off's ``frozen`` (``runs/release41.rst``).
   * - R9-2
     - Release 4.1. Nothing checked the scan_en term of the chip enables in
       the netlist. Equivalence holds scan_en at 0, and the scan flush did
       not look at the SRAMs, so a map that lost scan_en on the spare OR2
       also proved equivalent while the macro read and wrote in shift.
     - serious
     - The scan flush watches every SRAM's chip enable at each clock edge of
       the shift, from the macros that it finds in the netlist.
     - ``make scan-sim PRODUCT=wide``, seen to fail on a netlist copy with
       the spare OR2's scan_en input tied low (``runs/release41.rst``).
   * - R9-3
     - Release 4.1. The documents said that the chip enable is held low
       while core_rst_n is low, and that no macro edge happens in a reset. A
       write whose WRITE step ends at the reset's first edge now completes,
       and a load strobed right after that reset loads the new half.
     - minor
     - :doc:`interface`, Wide derivative, Core reset, and :doc:`specification`,
       Wide derivative, Macro chip enables.
     - ``+test=reset_states`` of the unit testbench (``make
       write-bench-41``), which fails on the release 4.0 RTL in the 16
       cases of a reset in WRITE.
   * - R9-4
     - Release 4.1. The plan said that no SRAM access happens at the
       reset's first edge in IDLE, ISSUE, MERGE, CAPTURE and ACK. A load in
       flight still selects both macros then: a write accepted with a load
       strobe and cut in ACK at the load's read has both macros read at that
       edge.
     - minor
     - The interface table gives the command's own access, and the load's
       reads as a row of their own. Those reads are never captured.
     - ``+test=reset_states``, commands cut in ACK with the load's read
       selected at the first reset edge.
   * - R9-5
     - Release 4.1. At power-up one access with unknown write enable,
       address and data can happen at the reset's first edge. The kit's
       model takes an unknown chip enable as no access, so no simulation
       shows it, and the four-state reset simulation watched only the
       outputs.
     - minor
     - The documents give the reason it is harmless: at power-up no word
       holds anything that firmware wrote, and from that edge on the
       enables stay low. The reset simulation checks that every SRAM starts
       unknown and that each chip enable is low at every SRAM clock edge
       after the first while core_rst_n is low.
     - ``make reset-sim PRODUCT=wide``.
   * - R9-6
     - Release 4.1. Other core_rst_n paths into clock-gate enables
       (``u_gate_read``, ``u_gate_north``, ``u_gate_south``,
       ``u_gate_ideal``) might share the fault. They do not: each gate's
       enable holds against the gate's own clock pin, upstream of the
       gated branch.
     - note
     - None needed.
     - ``make input-hold PRODUCT=wide`` and ``make reset-paths
       PRODUCT=wide`` at both grades (``runs/release41.rst``).
   * - R9-7
     - Release 4.1. The write-data hold exception is also applied in shift
       mode, and a scan capture edge can write a macro from a scan-loaded
       state with the hold register's gate open at the same edge.
     - note
     - The exception rests on functional operation, and the SRAM contents
       are undefined after a scan test anyway. :doc:`specification`, Wide
       derivative, says so. The constraints of the released layout stay.
     - None: the project has no capture patterns, and the assertion covers
       every functional simulation.
   * - R9-8
     - Release 4.1. The kit's SRAM model ORs a write into the stored word,
       so it cannot show a half taking a new value that clears bits.
     - note
     - The reset_states runs read back against the model's rule, and one
       run uses the copy whose write replaces the word.
     - ``states_714_overwrite`` of ``make write-bench-41``.
   * - R9-9
     - Release 4.0 record, R7-10 and R8-11: input hold with no driver missed
       by 3.0 ps at FF at core_rst_n into ``u_sram23``'s chip enable.
     - minor
     - Closed by release 4.1: core_rst_n no longer reaches any chip enable
       or SRAM clock gate of the wide derivative.
     - ``make input-hold PRODUCT=wide`` and ``make reset-paths
       PRODUCT=wide`` at both grades on the release 4.1 layout
       (``runs/release41.rst``).
   * - R10-1
     - Release 5.1. The body of the integration notes described release 1.0,
       and the current products appeared only as seven release sections,
       each a difference from the one before. A chip placing the base at
       1.40 GHz read an SLVT share of 0.91% (the layout has 13.95%), a
       core_clk of 943 ps only, the ACS path at +171 ps and chains of 285 or
       286 and 183 flops (the layout has 287 or 288 and 204). The interface
       had the same pattern in Scan.
     - serious
     - :doc:`integration` describes the three products as delivered, by
       topic, with a column per product where they differ. The history is
       in :doc:`releases`, one section per release with what a chip taking
       it must change. Superseded passages of :doc:`interface` and
       :doc:`specification` moved there too.
     - This review (R10-4 to R10-20); chain tables against the scan DEFs
       (``runs/release51.rst``).
   * - R10-2
     - Release 5.1. The README was 651 lines, with three pictures, three
       target tables and eight release sections.
     - moderate
     - One picture, one table of targets with a column per product, a
       products table, status, building and tools; the release sections
       are in :doc:`releases`.
     - ``README.md``.
   * - R10-3
     - Release 5.1. A full-scan block with 16 chains handed off no
       machine-readable chain description, so chip-level pattern generation
       had only the prose of the interface.
     - moderate
     - ``calicut_npd_scan.def`` of each product in DEF SCANCHAINS syntax,
       from the hand-off netlist, with its clock, length and inversion per
       chain. No patterns are generated at block level (no tool for this
       size is installed), and the README lists that as open.
     - ``scan-sim`` compares the file with the flushed chains; sign-off's
       ``rebuilt`` holds the committed copy; the script failed on four
       faulty netlists (``runs/release51.rst``).
   * - R10-4
     - Release 5.1 review, two base instances. The README reported 0 DRC
       markers, but sign-off's deck ran on 40 of the die's 200 windows,
       which only an SRAM note of the integration notes said.
     - moderate
     - The README and the integration notes say which windows the deck ran
       on, and the placement rules ask for DRC of the whole merged GDS at
       chip level.
     - Sign-off ``drc`` note of each run (``runs/release51.rst``).
   * - R10-5
     - Release 5.1 review, two base instances. The 3% IR drop limit was
       given to the block, with no share left for the chip's grid, although
       the drops of the levels add.
     - moderate
     - The integration notes give the block's measured share per product
       and grade and the rest for the chip grid (base at 714 ps: 0.39%,
       2.61% left).
     - Sign-off ``ir`` of the rebuild (``runs/release51.rst``).
   * - R10-6
     - Release 5.1 review, power at 1.40 GHz. The base's and the compact's
       714 ps power counts each SRAM at 1.2 mW, the limits' figure, but the
       notes called that a read in every cycle, which at 714 ps is 1.585 mW.
     - moderate
     - The notes and the README say how the SRAMs are counted and give the
       figure at 1.585 mW as an estimate by arithmetic (+1.54 mW an
       instance).
     - Sign-off ``power`` (``runs/release51.rst``); the 1.585 mW figure is
       arithmetic, not a run.
   * - R10-7
     - Release 5.1 review, compact in place of the base. Clock arrivals
       needed to balance the chip's tree were "not recorded" in one document
       and given without a record in another (wide at FF, compact apb_clk).
     - moderate
     - Every product's arrivals at SS and FF are recorded and the documents
       cite that record.
     - ``make clock-arrival`` in the rebuild (``runs/release51.rst``).
   * - R10-8
     - Release 5.1 review. Input hold per port group (eq_*, core_rst_n) was
       cited from a record that did not hold it.
     - minor
     - The per-group figures of all three products are recorded and cited.
     - ``make input-hold`` in the rebuild (``runs/release51.rst``).
   * - R10-9
     - Release 5.1 review. Release 5.0's note said no top buffer is needed
       for hold, the integration notes that a top whose data changes early
       must add delay.
     - minor
     - The release note states the condition, and the integration notes'
       rule is the current one.
     - :doc:`releases`, Release 5.0.
   * - R10-10
     - Release 5.1 review. "The base's netlist" could be read as the
       hand-off netlist, which differs for the compact (own tree, repair and
       chain order).
     - minor
     - The documents say the base's synthesized netlist, and that each
       product's hand-off netlist is its own.
     - Manifests of the three products (``views/*/calicut_npd.sha256``).
   * - R10-11
     - Release 5.1 review, wide 4.1 on a 4.0 chip. "Taking release 4.1" and
       "Taking release 5.0" left out the new netlist, SPEF and SDC.
     - minor
     - Both tables list them, and that patterns are made again.
     - :doc:`releases`.
   * - R10-12
     - Release 5.1 review. The same wide layout had port-register skews of
       5.8 and 6.7 ps in two places.
     - minor
     - The documents name the two measures: functional mode at SS (5.8 ps)
       and the worst of both modes and all corners (6.7 ps).
     - Sign-off ``clocks`` of the rebuild (``runs/release51.rst``).
   * - R10-13
     - Release 5.1 review, bring-up after a scan test. No rule said to reset
       both domains after a test, and the one-cycle APB reset is too short
       while the clocks still run at 10 ns (the bound gives four cycles).
     - moderate
     - The firmware rules give the order after a test: functional clocks,
       both resets with the APB reset long enough for the clocks running,
       then SRAM writes and a load.
     - :doc:`integration`, Firmware and sequencer rules; the bound of
       :doc:`interface`, Resets.
   * - R10-14
     - Release 5.1 review, resets. The wide derivative's argument about its
       first reset edge relies on no command before the reset ends, but no
       power-up reset order was stated.
     - moderate
     - A power-up rule: both resets low with both clocks running, and no
       command, load or sample before both are released.
     - :doc:`integration`, Firmware and sequencer rules.
   * - R10-15
     - Release 5.1 review, chip-level scan. The documents did not say how
       the two clocks relate in shift and capture, while hold is not checked
       between them.
     - moderate
     - The clocks are asynchronous in every mode, and a capture pulses one
       clock at a time or masks the flops that capture across them.
     - Sign-off ``shift`` mode and the crossing bounds of
       ``constraints/calicut_npd.sdc``.
   * - R10-16
     - Release 5.1 review, chip-level scan. The inputs listed for pattern
       generation named the block's Liberty models, a timing model of the
       whole block, and not the cell and SRAM models that a netlist needs.
     - moderate
     - The hand-off lists name the kit's standard-cell models and the SRAMs
       as black boxes for pattern generation.
     - :doc:`integration`, Test protocol.
   * - R10-17
     - Release 5.1 review. The shift and 943 ps constraints were named for
       pattern generation but are not in the views folder or its manifest.
     - moderate
     - The documents list each constraint file, its role and read order, and
       say that the manifest covers the views folder only.
     - :doc:`integration`, Views.
   * - R10-18
     - Release 5.1 review. The release commit was a placeholder and the
       rebuild it cited had no record.
     - moderate
     - The documents name the release commit and cite release 5.1's own
       rebuild.
     - ``runs/release51.rst``.
   * - R10-19
     - Release 5.1 review. The manifest check as written failed with
       ``build/`` a link, as the README advises.
     - minor
     - The command runs ``sha256sum -c`` inside the build's views folder.
     - ``sha256sum -c`` in each views folder of the rebuild
       (``runs/release51.rst``).
   * - R10-20
     - Release 5.1 review, power budget. Leakage was given at TT only,
       without saying so, while the chip's standby budget is set hot.
     - moderate
     - The documents say that power and leakage are at TT, that no other
       corner was run, and list it as open.
     - Sign-off ``power`` at TT; other corners not run.
   * - R11-1
     - Release 5.2, power corners. The integration notes said that TT is
       sign-off's only power corner, so every static drop of record was at
       TT, while the specification states its targets, the 3% drop among
       them, at SS (0.63 V, 100 C). A configuration's ``[power]`` table
       takes a corner.
     - moderate
     - Each product is signed off whole at 714 ps with power, leakage and
       drop at SS (``signoff/*_ss.toml``, made from the TT configurations by
       ``scripts/corner_configs.py`` and held to them by ``make
       corner-configs`` in CI). The 943 ps grade at SS ran as a partial
       run, and the documents give the bound of 714 ps over 943 ps with its
       reason. Drop at SS: 0.39%, 0.31% and 0.35% on VDD at 714 ps.
     - Three whole SS runs, SIGNOFF PASS, and the partial ``power,ir`` runs
       of ``make power-corners`` (``runs/release52.rst``).
   * - R11-2
     - Release 5.2, standby leakage. The SLVT cap serves the SoC's
       spin-standby leakage budget, but leakage was handed off at TT only.
       In the kit's libraries an INVx2 leaks 7.7 (SLVT), 12.7 (LVT) and
       19.6 (RVT) times more at SS 100 C than at TT, so the figure a chip
       needs was several times the one given. Closes R10-20.
     - moderate
     - Leakage at TT, SS 100 C and FF 0 C for each product, split into
       standard cells by threshold voltage and the SRAMs' typical-only
       part, with the two instances of the SoC (``scripts/leakage_split.py``,
       seen to fail on four bad inputs). The cells leak 7.5 to 7.8 times
       more at SS than at TT. The SRAMs' leakage at SS stays unknown.
     - The SS and FF runs of ``make power-corners`` (``runs/release52.rst``);
       :doc:`integration`, Leakage for the standby budget.
   * - R11-3
     - Release 5.2, FF run. At FF (0.77 V, 0 C) each product takes 25.61,
       27.12 and 25.75 mW at 714 ps on the workload, above the 23.5 mW that
       the goal sets at TT. No goal is set at FF, and no document said so.
     - minor
     - The specification states that the power goals are TT figures and
       that none is set at FF; the integration notes and the README give
       the FF figures for a chip that budgets peak power there. No design
       change.
     - Partial FF runs of ``make power-corners`` (``runs/release52.rst``).
   * - R12-1
     - Release 6.0, strobe trains. A command that reached the core while a
       load was pending waited until no load was pending, and a load stayed
       pending from its strobe's capture edge c + 1 to edge c + 10. Strobes
       9 cycles apart, which the firmware rules allow, capture the next
       strobe at edge c + 10, so no edge was ever free: a command waited 93
       apb_clk cycles in a train of 80 strobes and held the APB bus. A write
       could also miss the load of its own set 9 cycles later.
     - serious
     - A load is pending to edge c + 9, at which it has read both words. A
       command accepted at edge c + 10 reaches an SRAM after that edge's
       coefficient write, so the load edges, the hold register and the
       write-data assertion stay as they were. :doc:`interface`, Head and
       zone select.
     - Testbench check ``command_in_strobe_train`` in ``+test=loads`` (93
       wait states against a bound of 11 before the mend, seen to fail).
   * - R12-2
     - Release 6.0, a command cut by a core reset. With core_rst_n low for
       one core_clk cycle just before the core's synchronizer passed the
       request, the APB side ended the command with apb_pslverr, while the
       core went on to carry it out. When the low gap before the next
       request never reached the core (a slow core_clk, or core_clk stopped
       for 20 to 30 ns), its acknowledge ended the next command, and a read
       of word B returned the cut command's data.
     - serious
     - A tag bit names each request. The core takes it with the command,
       acknowledges only while the request still carries it and drops the
       acknowledge when it changes, and the APB side ends a command only on
       an acknowledge with its own tag. :doc:`interface`, Commands.
     - Testbench check ``command_behind_cut_command`` in ``+test=resets``
       (a read behind a cut command returned another word before the mend,
       seen to fail), on the base and the wide derivative at both grades.
   * - R12-3
     - Release 6.0, the first two forms of the tag. Toggled at the
       request's rise, the tag changed at the same apb_clk edge as the
       request, and a core that took the request one edge before the tag
       carried the command out twice, four core_clk cycles late (255 of 400
       commands with 600 ps of skew between the bits). As a two-bit Gray
       code the request and tag had one step with two changes, an APB reset
       from an idle code, which could show the core a request that no one
       made and write DATA0 to DATA3 into the word that CMD names.
     - serious
     - The tag toggles one apb_clk edge after the request falls, and an APB
       reset clears it only once the request is low, so each step changes
       one bit at least one apb_clk cycle after the last.
     - By construction in the RTL (``tag_toggle`` in ``npd_coef``). The
       locked testbench and the unit testbench pass on it; no committed
       simulation puts skew between the request and tag bits
       (``runs/release60.rst``).
   * - R12-4
     - Release 6.0, the documents for a reader of the ports: ldpc_sync with
       eq_valid low, the LOAD_STATUS window after an APB reset, the command
       length, CMD and DATA0 to DATA3 after apb_pslverr or an APB reset,
       LOAD_OVERLAP against a core reset and after a clear, apb_clk stopped,
       the first command after a core reset, apb_pready in the first cycle
       of an APB reset, which load sees a command's data, and the supported
       core_clk periods.
     - minor
     - One sentence each where a reader of that port or register looks,
       written from the RTL. :doc:`interface`, :doc:`integration`.
     - Document change; the statements were checked against
       ``rtl/npd_coef.sv`` and ``rtl/calicut_npd.sv``.
   * - R12-5
     - Release 6.0, a clear command cut by an APB reset. The reset clears
       the clear flag at once, while the core can still accept the cut
       request for up to about 943 ps + 2 T\ :sub:`core` after the reset's
       first edge. It then carries out the read or write that CMD names, so
       a clear set up after a write command, with new data in DATA0 to
       DATA3, can write that data into CMD's word (a scratch simulation
       with 3-cycle APB resets: 50 of 100 cases at core_clk 3.3 ns, 15 of
       200 at 714 ps with a load pending). The same holds in releases 5.2
       and earlier.
     - serious
     - Release 6.1: the core goes on from ISSUE and from ACCESS only while
       its synchronizer still shows the command's own request, which in
       ACCESS is the request as it stood at the accept edge, and returns to
       IDLE otherwise, with no SRAM write and no LOAD_OVERLAP clear. An APB
       reset clears the clear flag, like the tag, only at an edge that
       finds the request already low. :doc:`specification`, Clocks, resets
       and modes; :doc:`interface`, Commands and Resets.
     - Testbench check ``clear_cut_by_apb_reset`` in ``+test=resets``
       (before the mend 11 and 5 errors on the base, 11 and 10 on the wide
       derivative, at 714 and 943 ps, with R13-1's check), on the base and
       the wide derivative at both grades. The clear flag's reset rule
       guards a request whose fall reaches the core late, up to the
       crossing bound after the reset's first edge, which the locked
       testbench cannot show: the unit testbench's ``clear_cut_slow`` runs
       at core_clk 4500 and 6000 ps (``make write-bench``) fail without it
       (``runs/release61.rst``).
   * - R13-1
     - Release 6.1, a write cut by a core reset with new data staged after
       it. With core_rst_n low for one core_clk cycle just before the write's
       request reached the core, and core_clk stopped after the edge that
       took the request into the synchronizer's first stage, the APB side
       ended the write with apb_pslverr and firmware staged data for a later
       command. When core_clk ran again the core accepted the request that
       its synchronizer still held and wrote that later data into the cut
       write's word, which then held neither its old nor its new value. With
       core_clk at 10 ns and no stop, the word mixed the later DATA0 with the
       cut write's DATA1 to DATA3.
     - serious
     - The mend of R12-5, which has the same cause: the core took the
       fields at accept from a request that the APB side had already
       dropped.
     - Testbench check ``write_cut_then_new_data`` in ``+test=resets``
       (failed before the mend, with R12-5's check; see there), on the base
       and the wide derivative at both grades. The check at the end of
       ISSUE adds nothing that the check at the end of ACCESS misses under
       the reset rules of :doc:`interface`, Resets, and the testbench also
       passes without it (``runs/release61.rst``).
