Release 1.0
===========

Release 1.0 hands over the layout of ``closure.rst``, built from the sources
of commit 537e4b4, with the views in ``views/`` and the note
``doc/integration.rst``. Nothing in the RTL, the constraints or the layout
scripts changed after 537e4b4.

Release run
-----------

``signoff run signoff/calicut_npd.toml --release -j 8`` ran on that layout
at commit daa4075 in 17 minutes, with nothing on the pending list::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  drc          3 of 3 items passed, 981 s
    PASS  mutants      2 of 2 items passed, 1010 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_decisions_per_cycle=1 bench_latency_cycles=39 bench_loop_cycles=12 synth_cells=26390 die_area_um2=19424 core_area_um2=18790 cell_area_um2=4549.8 wire_length_um=2.0225e+05 power_mw=28.429 period_ns=0.943 setup_slack_ns=0.11923 hold_slack_ns=0.013309 timed_endpoints=19070 exceptions=11 excepted_endpoints=1088 max_delays_ns=0.943
    SIGNOFF PASS calicut_npd: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals that of the closure run, so ``record`` passed all 18
items. The own checks and the port path report then ran on this run's
parasitics (``make own-checks port-paths``) and gave the figures of
``closure.rst``: 5 of 5 checks passed, SLVT 0.91%, ACS loop +0.171 ns, input
hold +10.6 ps at FF and +22.3 ps at SS.

CI
--

``bash .ci/run`` ran in a fresh clone of commit d32956c, whose sources equal
those of the release for everything that CI reads, with an empty HOME and an
empty build folder, and ended ``8 passed, 0 failed`` in 8 minutes. Its
equivalence step proved all 629 compare points of the placed netlist against
the RTL (``Verdict: EQUIVALENT (exit 0)``, none open) in 16 s. Verilator and
make were on the machine, so the step of ``.ci/run`` that installs them with
apt-get did not run; ``apt-get install -s verilator`` showed the package
available.

Rebuild from a fresh clone
--------------------------

``make signoff`` ran in a fresh clone of the release commit 2694fbf with an
empty build folder, in 18 minutes. It synthesized the same netlist, laid out the same block (the final
DEF equals the one signed off above byte for byte, and the ECO stage found
nothing to repair), wrote views equal to those in ``views/`` byte for byte,
and signed off::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS calicut_npd: 30 passed; not applicable: frozen, antenna, levels, faults

Of the 97 figures in its report, all equal those of the release run but the
simulator's run time. The abstract and model checks passed (16 figures
within 2.0 ps of the routed design), the five own checks passed with the
figures above, and the port path report gave those of ``closure.rst``. Every
figure in the README table agrees with this run.
