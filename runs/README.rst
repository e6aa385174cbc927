Runs
====

Each row is a layout run that decided something. Slack is in ps at SS for
setup and at the worse corner for hold, with the functional constraints.
Area is the standard-cell area in um², without taps, fill and the SRAMs,
where the run measured it. The records give the reports, the diagnosis and
the fix.

.. list-table::
   :header-rows: 1
   :widths: 22 5 12 8 7 8 8 8 8 18

   * - Run
     - N
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC markers
     - Area
     - Outcome
   * - Floorplan trial, SRAMs turned (``floorplan_trial.rst``)
     - 6
     - detailed route
     -
     -
     -
     - 0
     - 2,737
     -
     - 2,726 markers at SRAM pins; turned SRAMs dropped
   * - Floorplan trial, SRAMs upright (``floorplan_trial.rst``)
     - 6
     - detailed route
     -
     -
     -
     - 0
     - 0
     -
     - all 1,068 SRAM pins reached, every supply stripe on the grid
   * - First placement (``floorplan_trial.rst``)
     - 6
     - placement
     - +64.7
     - 0
     - +8.6
     -
     -
     -
     - 27,731 cells, 3,145 SLVT from repair; 9,655 um² with SRAMs and taps
   * - First route, first pass (``first_route.rst``)
     - 8
     - GDS, sign-off
     - +115.6
     - 0
     - +12.4
     - 0
     - 0
     -
     - sign-off failed on scan_en buffers and nets of one name, and on the bench's reset test
   * - First route, second pass (``first_route.rst``)
     - 8
     - GDS, sign-off
     - +129.1
     - 0
     - +10.9
     - 0
     - 0
     - 4,515
     - every sign-off check passed but record; 54% of the core
   * - ECO stage on the second pass (``eco.rst``)
     - 8
     - ECO
     - +126.8
     - 0
     - +12.5
     -
     -
     - 4,515
     - nothing fails, layout unchanged
   * - ECO stage, ideal-edge input hold (``eco.rst``)
     - 8
     - ECO
     - +126.8
     - 0
     - +12.9
     -
     - 0
     -
     - hold at FF from -6.8 ps, 51 buffers; not taken further
   * - Layout without hold repair, then ECO (``eco.rst``)
     - 8
     - GDS, sign-off timing
     - +119.7
     - 0
     - +8.6
     -
     - 0
     -
     - hold at FF from -12.2 ps, 1,302 buffers; sign-off's timing group passed
   * - ECO stage, core_clk at 700 ps (``eco.rst``)
     - 8
     - ECO
     - -11.8
     - -25.0
     -
     -
     -
     -
     - stopped with an error, as it should
   * - Outline too small (``closure.rst``)
     - 8
     - floorplan
     -
     -
     -
     -
     -
     -
     - stopped: the netlist needs 197.1 x 98.55 um
   * - Closure under the fixed outline (``closure.rst``)
     - 8
     - GDS, sign-off
     - +119.2
     - 0
     - +13.3
     - 0
     - 0
     - 4,550
     - SIGNOFF PASS, 29 checks; 29,948 cells
   * - Release run, ``--release`` (``release.rst``)
     - 8
     - sign-off
     - +119.2
     - 0
     - +13.3
     - 0
     - 0
     - 4,550
     - SIGNOFF PASS, 30 checks, nothing pending
   * - Release, fresh clone, ``make signoff`` (``release.rst``)
     - 8
     - GDS, sign-off
     - +119.2
     - 0
     - +13.3
     - 0
     - 0
     - 4,550
     - same layout and views byte for byte; SIGNOFF PASS, 30 checks
   * - ECO 1, first script, patch built without port delays (``eco1.rst``)
     - 8
     - ECO
     - +0.7
     - 0
     - +11.6
     - 0
     - 0
     -
     - -37.7 ps before repair (reset into the LOADS counter); patch rebuilt
   * - ECO 1, patch with port delays (``eco1.rst``)
     - 8
     - GDS, sign-off groups
     - +112.2
     - 0
     - +12.8
     - 0
     - 0
     - 4,588
     - ``clocks`` failed: three flops on a leaf that feeds clock gates, 88 ps
       of port skew
   * - ECO 1, leaves that clock flops (``eco1.rst``)
     - 8
     - GDS, sign-off groups
     - +112.2
     - 0
     - +2.6
     - 0
     -
     - 4,583
     - hold +2.6 ps at FF on new QN to SI hops; BUFx2 ahead of each new SI
   * - ECO 1, SI buffers (``eco1.rst``)
     - 8
     - GDS, sign-off groups
     - +111.7
     - 0
     - +10.3
     - 0
     - 0
     - 4,587
     - 257 cells added, 0 moved, 0 resized; logic, layout, timing, DRC and LVS
       pass
   * - ECO 1, record run, ``--record`` (``release11.rst``)
     - 8
     - sign-off
     - +111.7
     - 0
     - +10.3
     - 0
     - 0
     - 4,587
     - SIGNOFF PASS, 30 checks; 16 figures recorded
   * - ECO 1, release run, ``--release`` (``release11.rst``)
     - 8
     - sign-off
     - +111.7
     - 0
     - +10.3
     - 0
     - 0
     - 4,587
     - SIGNOFF PASS, 31 checks, nothing pending, record 18 of 18
   * - Release 1.1, fresh clone, ``make signoff`` (``release11.rst``)
     - 8
     - GDS, sign-off
     - +111.7
     - 0
     - +10.3
     - 0
     - 0
     - 4,587
     - 1.0 and ECO 1 rebuilt byte for byte; SIGNOFF PASS for both (30 and 31
       checks)
   * - Release 2.0, SRAM gate beside the tree (``release20.rst``)
     - 8
     - global route
     - +43.7
     - 0
     - +15.0
     - 0
     -
     -
     - gate's enable wire across the core (+39.8 ps after the tree); 847
       hold cells; gate moved to the SRAM pin
   * - Release 2.0, gate at the pin, 50 ps lead (``release20.rst``)
     - 8
     - clock tree
     - +76.8
     - 0
     - +15.0
     -
     -
     -
     - SRAM clocks 38 to 51 ps ahead; the gate's enable from core_rst_n binds;
       lead cut to 20 ps
   * - Release 2.0, 20 ps lead, pins by the placer (``release20.rst``)
     - 8
     - GDS, sign-off
     - +117.0
     - 0
     - +12.8
     - 0
     - 0
     - 4,531
     - 16.97 mW, 983 hold cells; ``rebuilt`` failed: 74 pin shapes moved;
       pins fixed from the abstract
   * - Release 2.0, pins from the abstract, ``--record`` (``release20.rst``)
     - 8
     - sign-off
     - +136.2
     - 0
     - +9.2
     - 0
     - 0
     - 4,529
     - SIGNOFF PASS, 29 checks; 16.95 mW, 933 hold cells, abstract equal
   * - Release 2.0, release run, ``--release`` (``release20.rst``)
     - 8
     - sign-off
     - +136.2
     - 0
     - +9.2
     - 0
     - 0
     - 4,529
     - SIGNOFF PASS, 30 checks, nothing pending, record 18 of 18
   * - Release 2.0, fresh clone, ``make signoff`` (``release20.rst``)
     - 8
     - GDS, sign-off
     - +136.2
     - 0
     - +9.2
     - 0
     - 0
     - 4,529
     - layout and views rebuilt byte for byte; SIGNOFF PASS, 30 checks; 8 of 8
       own checks
   * - Release 1.1 rebuilt by ``make release11`` in a fresh clone
       (``release20.rst``)
     - 8
     - GDS, sign-off
     - +111.7
     - 0
     - +10.3
     - 0
     - 0
     - 4,587
     - 1.0 and 1.1 rebuilt from dad10b9; SIGNOFF PASS for both (30 and 31
       checks)

   * - Release 2.1 ECO, first try, scan enable from the neighbours' leaves
       (``release21.rst``)
     - 8
     - detailed route
     -
     -
     -
     - 0
     - 0
     - 4,529
     - router drew scan_en_leaf_72_out anew on M2 to M4 and branched
       scan_en_leaf_180_out on M5 to M7; scan enable moved to a leaf on M2 to
       M4 only
   * - Release 2.1 ECO, metal only (``release21.rst``)
     - 8
     - GDS, sign-off
     - +136.0
     - 0
     - +9.2
     - 0
     - 0
     - 4,529
     - 14 spares used, 38 nets on M2 to M4, no cell changed; only V1 to M4
       differ; SIGNOFF PASS, 30 checks, with ``--record``; 31 with
       ``--release``
   * - Release 2.1, fresh clone, ``make signoff`` (``release21.rst``)
     - 8
     - GDS, sign-off
     - +136.0
     - 0
     - +9.2
     - 0
     - 0
     - 4,529
     - both layouts rebuilt byte for byte; SIGNOFF PASS for 2.0 (30 checks)
       and 2.1 (31 checks); 9 of 9 own checks on each
   * - Release 3.0, first run at 714 ps, the repair's default area
       allowance (``release30.rst``)
     - 8
     - clock tree
     - -31
     -
     -
     -
     -
     -
     - repair stopped with 86 endpoints failing; more area per ps of slack
       and 25 ps in hand at placement
   * - Release 3.0, first base layout (``release30.rst``)
     - 8
     - GDS, sign-off
     - +25.8
     - 0
     - +10.0
     - 0
     - 0
     - 4,567
     - sign-off failed ``electrical`` (hz_head port buffers folded by repair)
       and ``constrained`` (scan_en pairs between the clocks in shift); port
       nets held, pairs bounded
   * - Release 3.0 base layout (``release30.rst``)
     - 8
     - GDS, sign-off
     - +19.1
     - 0
     - +9.1
     - 0
     - 0
     - 4,579
     - SIGNOFF PASS at 714 ps (29 checks) and at 943 ps (setup +141.2 ps),
       each with ``--record``; 9 of 9 own checks at each grade
   * - Release 3.0, fresh clone, ``make signoff`` (``release30.rst``)
     - 8
     - GDS, sign-off
     - +19.1
     - 0
     - +9.1
     - 0
     - 0
     - 4,579
     - layout and views rebuilt byte for byte; SIGNOFF PASS at both grades
       (30 checks each); 9 of 9 own checks at each
   * - Release 2.1 rebuilt by ``make release21`` in a fresh clone
       (``release30.rst``)
     - 8
     - GDS, sign-off
     - +136.0
     - 0
     - +9.2
     - 0
     - 0
     - 4,529
     - 2.0 and 2.1 rebuilt from f5ce740; SIGNOFF PASS for both (30 and 31
       checks); 9 of 9 own checks on each
   * - Release 4.0 derivative, first layout (``release40.rst``)
     - 8
     - GDS
     - +22.0
     - 0
     - +12.8
     - 0
     - 0
     -
     - 1,212 hold cells over the limit of 1,165, 470 at the wd_in pins;
       write-data hold exception with an assertion, floorplan repair held
       to the cell list
   * - Release 4.0 derivative, second layout (``release40.rst``)
     - 8
     - GDS, sign-off
     - +24.2
     - 0
     - +9.7
     - 0
     - 0
     - 4,624
     - 837 hold cells; sign-off errors at ``power``/``ir`` (base SRAM figure)
       and ``exceptions`` (scan_en exceptions lost); derived limits, exception
       from core_clk to core_clk; spare rows 30.37 um from a cluster
   * - Release 4.0 derivative, SRAM clock lead 32 ps, no exception
       (``release40.rst``)
     - 8
     - GDS
     - +21.5
     - 0
     - +9.4
     - 0
     - 0
     -
     - 903 hold cells, but SRAM clocks 43.9 ps ahead at SS, outside the 0 to
       35 ps window; not taken
   * - Release 4.0 derivative layout (``release40.rst``)
     - 8
     - GDS, sign-off
     - +23.5
     - 0
     - +13.7
     - 1
     - 0
     - 4,593
     - SIGNOFF PASS at 714 ps (29 checks) and at 943 ps (setup +138.0 ps),
       each with ``--record``; 649 hold cells; own checks 8 of 9 (input hold
       with no driver -3.0 ps)
   * - Release 4.0 derivative, post-route ECO in the layout's own mode
       (``release40.rst``)
     - 8
     - ECO
     - +8.2
     - 0
     - +5.5
     - 0
     -
     -
     - input hold with no driver -1.8 to +5.5 ps, setup +22.4 to +8.2 ps;
       refused by the ECO's rule, not taken
   * - Release 4.0, fresh clone, ``make signoff SIGNOFF_FLAGS=--release``
       (``release40.rst``)
     - 8
     - GDS, sign-off
     - +23.5
     - 0
     - +13.7
     - 1
     - 0
     - 4,593
     - both products rebuilt byte for byte (DEF, netlists, views; GDS but
       its date stamps); SIGNOFF PASS with
       ``--release`` for all four configurations (30 checks each, record 18
       of 18); own checks 9 of 9 on the base, 8 of 9 on the derivative
   * - Release 3.0 rebuilt by ``make release30`` in a fresh clone
       (``release40.rst``)
     - 8
     - GDS, sign-off
     - +19.1
     - 0
     - +9.1
     - 0
     - 0
     - 4,579
     - layout and views byte for byte those of release 3.0; SIGNOFF PASS at
       both grades (30 checks each); 9 of 9 own checks at each
   * - Releases 2.0 and 2.1 rebuilt by ``make release21`` in a fresh clone
       (``release40.rst``)
     - 8
     - GDS, sign-off
     - +136.0
     - 0
     - +9.2
     - 0
     - 0
     - 4,529
     - SIGNOFF PASS for both (30 and 31 checks); 9 of 9 own checks on each
   * - Releases 1.0 and 1.1 rebuilt by ``make release11`` in a fresh clone
       (``release40.rst``)
     - 8
     - GDS, sign-off
     - +119.2
     - 0
     - +13.3
     - 0
     - 0
     - 4,550
     - 1.0 and 1.1 rebuilt from dad10b9; SIGNOFF PASS for both (30 and 31
       checks); 5 of 5 own checks on each
   * - Release 5.0, compact first trial, base settings (``release50.rst``)
     - 8
     - global route
     - -5.5
     - -29.3
     -
     - 17
     -
     -
     - SRAM clocks 27 to 38 ps ahead at the tree; core_rst_n into the SRAM
       gate enables the worst path; SRAM clock driver chosen among the
       buffer sizes
   * - Release 5.0, compact second layout (``release50.rst``)
     - 8
     - GDS
     - +4.4
     - 0
     - +14.5
     - 1
     - 0
     -
     - hz +4.8 ps with its registers 80 um from the pins, sram3 lead 35.3 ps,
       1,229 hold cells; hz registers held under their pins
   * - Release 5.0, compact third layout (``release50.rst``)
     - 8
     - GDS
     - +28.0
     - 0
     - +12.6
     - 1
     - 0
     -
     - 1,183 hold cells (SRAM 141 at a 15 ps lead, scan 385); lead 18 ps,
       chains by leaf latency
   * - Release 5.0, hold margins 15 and 10 ps at an 18 ps lead
       (``release50.rst``)
     - 8
     - global route
     -
     -
     -
     - 1
     -
     -
     - 1,025 and 1,006 hold and delay cells; margin not changed
   * - Release 5.0, compact final layout, sign-off with ``--record``
       (``release50.rst``)
     - 8
     - GDS, sign-off
     - +23.1
     - 0
     - +11.5
     - 5
     - 0
     - 4,570
     - SIGNOFF PASS at both grades (29 checks each, record written); 963
       hold cells; own checks 9 of 9 at each grade; 17,029 um² die
   * - Release 5.0, fresh clone, ``make signoff SIGNOFF_FLAGS=--release``
       (``release50.rst``)
     - 8
     - GDS, sign-off
     - +23.1
     - 0
     - +11.5
     - 5
     - 0
     - 4,570
     - the three products rebuilt, the compact's figures and views as
       recorded; SIGNOFF PASS with ``--release`` for all six configurations
       (30 checks each, record 18 of 18); base and wide equal to release 4.0
       (``make release40-compare``); the wide derivative's input hold
       (-3.0 ps) the one failed step
   * - Release 4.0 rebuilt by ``make release40`` in a fresh clone
       (``release50.rst``), the wide derivative's figures
     - 8
     - GDS, sign-off
     - +23.5
     - 0
     - +13.7
     - 1
     - 0
     - 4,593
     - SIGNOFF PASS for all four configurations (30 checks each); own checks
       9 of 9 base, 8 of 9 wide, as release 4.0 lists; target passed
   * - Release 4.1, wide ECO first layout, whole sign-off at 714 ps
       (``release41.rst``)
     - 8
     - GDS, sign-off
     - +25.1
     - 0
     - +13.7
     - 1
     - 0
     - 4,593
     - SIGNOFF FAIL only on ``frozen`` layer/M1 (V1 landings of the seven ECO
       nets, M1 mask equal) and ``record`` (no row yet); except list added
   * - Release 4.1, wide ECO, sign-off with ``--record`` (``release41.rst``)
     - 8
     - GDS, sign-off
     - +25.1
     - 0
     - +13.7
     - 1
     - 0
     - 4,593
     - SIGNOFF PASS at both grades (30 checks each, record written); no cell
       changed, 7 nets routed, V1 to M4 only; input hold +0.3 ps, own checks
       9 of 9 at each grade
   * - Release 4.0 wide layout, ``--only timing,layout,decks``, before the
       ECO (``release41.rst``)
     - 8
     - GDS, sign-off
     - +23.5
     - 0
     - +13.7
     - 1
     - 0
     - 4,593
     - SIGNOFF PARTIAL at both grades (16 checks each); own checks 8 of 9,
       input hold -3.0 ps at core_rst_n into ``u_sram23``'s chip enable
   * - Release 4.1, fresh clone, ``make signoff SIGNOFF_FLAGS=--release``
       (``release41.rst``)
     - 8
     - GDS, sign-off
     - +25.1
     - 0
     - +13.7
     - 1
     - 0
     - 4,593
     - the three products and the ECO rebuilt byte for byte; SIGNOFF PASS
       with ``--release`` for all six configurations; own checks 9 of 9 for
       each; exit status 0 after 101 minutes
   * - Release 5.1, fresh clone of efac4b0, ``make signoff``
       (``release51.rst``)
     - 8
     - GDS, sign-off
     - +19.1
     - 0
     - +9.1
     -
     - 0
     - 4,579
     - the three products rebuilt byte for byte with their scan chain files
       and manifests; SIGNOFF PASS for all six configurations; own checks 9
       of 9 for each; exit status 0 after 40 minutes; figures of the base
       (wide 4.1 +25.1 and +13.7, compact +23.1 and +11.5)
   * - Release 5.1, fresh clone of 715a956, ``make signoff
       SIGNOFF_FLAGS=--release`` (``release51.rst``)
     - 8
     - GDS, sign-off
     - +19.1
     - 0
     - +9.1
     -
     - 0
     - 4,579
     - as the row above, with the release bars: SIGNOFF PASS for all six
       configurations, own checks 9 of 9, exit status 0 after 52 minutes
   * - Release 5.2, sign-off at SS of the three products' 714 ps layouts,
       and ``make power-corners`` (``release52.rst``)
     - 8
     - sign-off
     - +19.1
     - 0
     - +9.1
     -
     - 0
     - 4,579
     - SIGNOFF PASS for the three SS configurations; drop at SS 0.39%,
       0.31% and 0.35% (VDD), leakage at SS 1.04, 0.85 and 1.06 mW; FF
       power 25.6 to 27.1 mW; figures of the base
   * - Release 5.2, fresh clone of 169ff89, ``make signoff``
       (``release52.rst``)
     - 8
     - GDS, sign-off
     - +19.1
     - 0
     - +9.1
     -
     - 0
     - 4,579
     - the three products rebuilt byte for byte, views and manifests equal;
       SIGNOFF PASS for all nine whole configurations, the six partial
       power runs with every check passed; own checks 9 of 9 for each; exit status 0 after
       67 minutes
   * - Release 6.0, first layouts of the new RTL (``release60.rst``)
     - 8
     - GDS
     -
     -
     -
     -
     -
     -
     - compact: scan reorder stopped at a CKINVDC pair on a link; wide:
       post-route ECO stopped at -32.7 ps hold behind ``scan_in[4]``, which
       had lost its port buffer; base: 1,188 hold cells; the reorder and the
       base's scan order mended
   * - Release 6.0, final RTL, whole sign-off of the three products with
       ``--record`` (``release60.rst``)
     - 8
     - GDS, sign-off
     - +27.8
     - 0
     - +9.8
     -
     - 0
     - 4,568
     - SIGNOFF PASS for all nine whole configurations; own checks 8 of 9 for
       each: input hold with no driver at hz_* of the base (-1.6 ps SS) and
       the wide (-0.2 ps FF), compact hold cells 1,047 against 1,024; figures
       of the base (wide +35.4 and +10.9, compact +25.4 and +11.7)
   * - Release 6.0, fresh clone of d348835, ``make signoff``
       (``release60.rst``)
     - 8
     - GDS, sign-off
     - +27.8
     - 0
     - +9.8
     -
     - 0
     - 4,568
     - the three products rebuilt byte for byte, views and manifests equal;
       SIGNOFF PASS for all nine whole configurations (30 checks each), the
       six partial power runs passed; own checks 8 of 9 for each, as above;
       exit status 2 after 64 minutes
   * - Release 6.1, SRAM chip enables gated by the command check
       (``release61.rst``)
     - 8
     - post-route ECO
     - -8.1
     -
     -
     -
     -
     -
     - compact: ECO stopped at -8.1 ps setup into the SRAM clock gates
       (core_rst_n entered the enable cone ahead of the check); base +0.8;
       the write enable is gated instead
   * - Release 6.1, compact, first layout of the final RTL
       (``release61.rst``)
     - 8
     - GDS, sign-off
     - +20.2
     - 0
     - +10.5
     -
     - 0
     - 4,603.7
     - SIGNOFF FAIL at all three configurations on ``electrical``: scan_en
       met an OR2 with no port buffer; 1,058 hold cells; the flow gives such
       a port its buffer again after the tree
   * - Release 6.1, final, whole sign-off of the three products with
       ``--record`` (``release61.rst``)
     - 8
     - GDS, sign-off
     - +24.9
     - 0
     - +13.4
     -
     - 0
     - 4,560
     - SIGNOFF PASS for all nine whole configurations; own checks 9 of 9 on
       the base and the compact, 8 of 9 on the wide (input hold with no
       driver -0.3 ps FF at hz_head[2]); compact hold cells 989 against
       1,024; figures of the base (wide +29.6 and +12.8, compact +23.7 and
       +10.7)
   * - Release 6.1, fresh clone of 349997e, ``make signoff``
       (``release61.rst``)
     - 8
     - GDS, sign-off
     - +24.9
     - 0
     - +13.4
     -
     - 0
     - 4,560
     - the three products rebuilt byte for byte, views and manifests equal;
       SIGNOFF PASS for all nine whole configurations (30 checks each), the
       six partial power runs passed; own checks as above; exit status 2
       after 60 minutes

The ECO rows and the release 2.0 rows give the stage's own figures after its
repair, and sign-off's where it ran. The ECO 1 rows are the functional ECO of release 1.1 on the
final layout of release 1.0, signed off by ``signoff/calicut_npd_eco1.toml`` of
release commit dad10b9. The release 2.1 rows are the metal-only ECO on the
final layout of release 2.0, signed off by ``signoff/calicut_npd_eco2.toml``,
and the release 4.1 rows the metal-only ECO on the release 4.0 wide layout,
signed off by ``signoff/calicut_npd_wide41.toml`` and its 943 ps twin.
The size sweep that set N is in ``size.rst``.
