Release 1.1
===========

The ECO's files (``eco/``, ``signoff/calicut_npd_eco1.toml``,
``flow/functional_eco.tcl``, ``tools/eco.mk``) are in release commit dad10b9.
Release 2.0 took the function into ``rtl/`` and ``tb/`` and removed them from
the mainline; ``make release11`` rebuilds release 1.1 from that commit.

Release 1.1 hands over the ECO layout of ``eco1.rst``: release 1.0's final
database with LOAD_STATUS added by ``flow/functional_eco.tcl``, the Liberty
models in ``views/eco1/`` (of that commit) and the unchanged abstract ``views/calicut_npd.lef``.
The scripts that build the ECO layout have not changed since commit 0e1b592,
and the RTL and testbench patch not since 3043e8f.

Record and release runs
-----------------------

``signoff run signoff/calicut_npd_eco1.toml --record -j 8`` ran at commit
7566443 in 18 minutes and wrote the 16 main figures to ``signoff.csv``::

    SIGNOFF PASS calicut_npd_eco1: 30 passed; not applicable: antenna, levels, faults, record

The final testbench patch (3043e8f) then went into the copy; make rebuilt the
patched netlist, the ECO layout and the views, all byte for byte the same.
``signoff run signoff/calicut_npd_eco1.toml --release -j 8`` ran on them in
17 minutes, with nothing on the pending list::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  frozen       5 of 5 items passed, 208 s
    PASS  equiv        6 of 6 items passed, 209 s
    PASS  crossings    10 of 10 items passed, 214 s
    PASS  gatesim      24 of 24 items passed, 793 s
    PASS  ir           2 of 2 items passed, 797 s
    PASS  mutants      2 of 2 items passed, 1009 s
    PASS  goals        5 of 5 items passed, 0 s
            note: cells_added = 257, with no bound
            note: cells_resized = 0, with no bound
            note: nets_rerouted = 381, with no bound
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_decisions_per_cycle=1 bench_latency_cycles=39 bench_loop_cycles=12 synth_cells=26673 die_area_um2=19424 core_area_um2=18790 cell_area_um2=4586.7 wire_length_um=2.0463e+05 power_mw=28.504 period_ns=0.943 setup_slack_ns=0.11166 hold_slack_ns=0.010283 timed_endpoints=19290 exceptions=17 excepted_endpoints=1160 max_delays_ns=0.943
    SIGNOFF PASS calicut_npd_eco1: 31 passed; not applicable: antenna, levels, faults

The one mutant that survives is release 1.0's (``u_coef.ideal_write`` stuck
at 1). Mutant draws with seeds 2 to 6 on the patched RTL left survivors only
in release 1.0 logic once the load_status run checked that a read's state was
made at least two apb_clk edges before its setup phase (seed 3 had drawn
``snapshot_request_seen != snapshot_acknowledge`` inverted, which that check
catches).

The own checks and the port path report then ran on the ECO layout with the
release run's parasitics (``make own-checks port-paths`` with the ECO 1
settings of the Makefile): 5 of 5 checks passed, scan shift flushed all 16
chains (4,515 flops, longest 320), the four-state reset left no control
output unknown, SLVT 0.90% of 30,205 cells, ACS loop +0.171 ns, input hold
+11.5 ps at FF and +23.2 ps at SS (core_rst_n +8.5 ps and +21.6 ps).

CI
--

``bash .ci/run`` ran in a fresh clone of commit 145d87e, whose sources equal
those of the release for everything that CI reads, with an empty HOME and an
empty build folder, and ended ``9 passed, 0 failed`` in 9.5 minutes. The new
step ``eco1-bench`` applied the patch and passed lock, design and bench on the
patched RTL.

Rebuild from a fresh clone
--------------------------

``make signoff`` ran in a fresh clone of the release commit dad10b9 with an
empty build folder, in 37 minutes. For release 1.0 it synthesized the same
netlist and laid out the same block (the final DEF equals that of
``release.rst`` byte for byte, and the post-route stage found nothing to
repair), wrote views equal to ``views/`` and signed off::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS calicut_npd: 30 passed; not applicable: frozen, antenna, levels, faults

Its own checks passed 5 of 5 (SLVT 0.91%, ACS loop +0.171 ns, input hold
+10.6 ps at FF and +22.3 ps at SS) and the port paths were those of
``closure.rst``. It then applied the patch, synthesized the patched RTL
(equal byte for byte to the netlist signed off above), ran the layout ECO
(257 cells added, 335 nets routed; the post-route stage found nothing to
repair), wrote the release 1.1 views (the abstract equal to
``views/calicut_npd.lef`` and the models equal to ``views/eco1/``, byte for
byte) and signed off::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS calicut_npd_eco1: 31 passed; not applicable: antenna, levels, faults

The final DEF equals the one signed off above byte for byte, and of the 102
figures in its report all equal those of the release run but the simulator's
run time. The own checks on the ECO layout passed 5 of 5 with the figures
above (scan shift: 16 chains, 30,720 bits compared), and the port paths were
eq_* +279 ps, hz_* +187 ps and ldpc_* +279 ps of setup at SS and +33, +21
and +73 ps of hold at FF. Every figure in the README's release 1.1 table
agrees with this run.
