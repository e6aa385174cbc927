Release 5.2: power, leakage and static drop at SS, leakage at FF
================================================================

Release 5.2 changes no RTL, constraint, flow setting, ECO map, view or
locked file. It signs off each product's power, leakage and static drop at
the kit's SS corner (0.63 V, 100 C), where the specification states its
targets, and records leakage at FF (0.77 V, 0 C). Before it, every figure of
record came from sign-off's default power corner, TT (0.70 V, 25 C).

Configurations
--------------

``scripts/corner_configs.py write`` makes nine configurations from the six
TT ones, each its source with a comment header and ``corner = "SS"`` or
``"FF"`` in ``[power]``:

.. list-table::
   :header-rows: 1

   * - Made
     - From
     - Run
   * - ``calicut_npd_ss``, ``calicut_npd_wide41_ss``,
       ``calicut_npd_compact_ss``
     - the 714 ps configuration
     - whole, in ``make signoff``
   * - ``calicut_npd_standard_ss``, ``calicut_npd_wide41_standard_ss``,
       ``calicut_npd_compact_standard_ss``
     - the 943 ps configuration
     - ``--only power,ir``, ``make power-corners``
   * - ``calicut_npd_ff``, ``calicut_npd_wide41_ff``,
       ``calicut_npd_compact_ff``
     - the 714 ps configuration
     - ``--only power``, ``make power-corners``

The base and the compact take their SRAM allowance from the locked limits,
so their SS and FF files add a ``[power]`` table of one line; sign-off merged
it with the included one, and the SRAM power stayed 5.32 mW (probe run of
``calicut_npd_ss`` with ``--only power,ir`` before the whole runs). The wide
derivative's files add the line to their own ``[power]`` table.

``make corner-configs`` (``scripts/corner_configs.py check``) was seen to
fail on a copy of ``signoff/`` with a goal changed in
``calicut_npd_ss.toml``, the corner of ``calicut_npd_compact_standard_ss.toml``
set to TT and ``calicut_npd_wide41_ff.toml`` deleted (``FAIL: 3 of 9``, one
line each), and on a copy whose ``calicut_npd_compact_standard.toml`` named a
corner (``already names a corner``). It passes on the committed files.

Runs
----

The whole SS runs ran on the build of release 5.1's rebuild (final DEFs
f09e053fbb9f28f1, b5a7316ab98e012b and b0e374b679296341) with ``-j5`` side by
side and ``--record``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Checks
   * - ``calicut_npd_ss``
     - SIGNOFF PASS
     - 29 passed; frozen, antenna, levels, faults N/A; record written
   * - ``calicut_npd_wide41_ss``
     - SIGNOFF PASS
     - 30 passed (frozen included); antenna, levels, faults N/A; record
       written
   * - ``calicut_npd_compact_ss``
     - SIGNOFF PASS
     - 29 passed; frozen, antenna, levels, faults N/A; record written

Each holds its TT configuration's goals: power at most 23.5 mW, the die area
and the workload's throughput, latency and loop. Every figure of these runs but the
power figures, the drop and the RTL simulation's run time equals the TT
configuration's in the same build (``report.json``), setup and hold
included, and of the 16 figures recorded in ``runs/signoff.csv`` only
``power_mw`` differs. ``make power-corners`` then ran for each product: the 943 ps
SS and the FF runs ended SIGNOFF PARTIAL with their checks passed (power and
ir, or power), and the leakage split passed.

Before and after
----------------

TT is release 5.1's rebuild (``runs/release51.rst``), equal in this
release's rebuild below; SS at 714 ps is from the whole runs, SS at 943 ps
and FF from the partial runs. Power and leakage in mW; drop in percent of
the corner's supply and in mV.

.. list-table::
   :header-rows: 1

   * - Product, grade
     - Corner
     - Power
     - Leakage
     - Drop VDD
     - Drop VSS
   * - Base, 714 ps
     - TT
     - 20.724
     - 0.583
     - 0.391%, 2.74 mV
     - 0.314%, 2.20 mV
   * - Base, 714 ps
     - SS
     - 18.527
     - 1.038
     - 0.389%, 2.45 mV
     - 0.316%, 1.99 mV
   * - Base, 714 ps
     - FF
     - 25.606
     - 0.556
     - not run
     - not run
   * - Base, 943 ps
     - TT
     - 17.063
     - 0.583
     - 0.297%, 2.08 mV
     - 0.239%, 1.67 mV
   * - Base, 943 ps
     - SS
     - 15.501
     - 1.039
     - 0.297%, 1.87 mV
     - 0.242%, 1.52 mV
   * - Wide 4.1, 714 ps
     - TT
     - 22.180
     - 0.337
     - 0.294%, 2.06 mV
     - 0.264%, 1.85 mV
   * - Wide 4.1, 714 ps
     - SS
     - 20.122
     - 0.850
     - 0.307%, 1.93 mV
     - 0.270%, 1.70 mV
   * - Wide 4.1, 714 ps
     - FF
     - 27.116
     - 0.305
     - not run
     - not run
   * - Wide 4.1, 943 ps
     - TT
     - 16.947
     - 0.337
     - 0.223%, 1.56 mV
     - 0.201%, 1.40 mV
   * - Wide 4.1, 943 ps
     - SS
     - 15.504
     - 0.851
     - 0.234%, 1.48 mV
     - 0.206%, 1.30 mV
   * - Compact, 714 ps
     - TT
     - 20.853
     - 0.586
     - 0.344%, 2.41 mV
     - 0.270%, 1.89 mV
   * - Compact, 714 ps
     - SS
     - 18.682
     - 1.059
     - 0.348%, 2.19 mV
     - 0.274%, 1.72 mV
   * - Compact, 714 ps
     - FF
     - 25.754
     - 0.558
     - not run
     - not run
   * - Compact, 943 ps
     - TT
     - 17.164
     - 0.586
     - 0.261%, 1.83 mV
     - 0.205%, 1.44 mV
   * - Compact, 943 ps
     - SS
     - 15.625
     - 1.059
     - 0.266%, 1.67 mV
     - 0.209%, 1.32 mV

The lowest point of each rail is the one of TT at both corners, but for the
base's VSS at SS (both grades), which lies at ``sram_clock_driver_0``
(101.2, 34.0) um, next to TT's ``clkbuf_leaf_0_core_clk``. At each corner the 943 ps drop is
below the 714 ps one, as the bound in ``doc/integration.rst`` says. At FF the
714 ps power is 22% to 24% above TT and above the 23.5 mW TT goal; no goal is
set there (R11-3).

Leakage by part (``scripts/leakage_split.py``, base):

.. code-block:: text

   run    corner   block   SRAMs   cells    SLVT     LVT     RVT      x2
   TT     TT       0.583   0.516   0.067   0.036   0.031   0.000   1.166
   SS     SS       1.038   0.516   0.523   0.225   0.297   0.000   2.076
   FF     FF       0.556   0.516   0.040   0.023   0.017   0.000   1.111

Wide 4.1: SRAMs 0.258 at every corner, cells 0.079, 0.593 and 0.048 at TT,
SS and FF. Compact: SRAMs 0.516, cells 0.071, 0.543 and 0.042. The script
was seen to fail on four copies of the base's TT output: a leakage field
``abc`` (``line 100: leakage 'abc'``), a cell of no known kind (``line 200:
cell DECAPx1_SC7_75t_X is of no known kind``), the SRAM rows dropped
(``instances add up to 0.0674 mW, sign-off gives 0.5830 mW``) and a power
item without its corner (``no corner in the power check's total item``).

Rebuild
-------

``make signoff`` in a fresh clone of commit 169ff89 (the build inputs of
the release; later commits change only documents and records) with an empty
build folder ran for 67 minutes on the shared 15-core machine and exited 0:

- SIGNOFF PASS for all nine whole configurations: the base's and the
  compact's 30 passed each (``record`` compared, frozen, antenna, levels and
  faults N/A), the wide derivative's 31 each (``frozen`` included). The
  three SS configurations compared their figures with the rows recorded
  above and passed.
- Own checks 9 of 9 for each product at each grade.
- ``make power-corners``: SIGNOFF PARTIAL with every run check passed for
  the six partial runs, and the leakage split passed for each product.
- Every figure of the fifteen runs equals the one of the runs above (all
  ``report.json`` figures but run times), and the three leakage splits are
  equal line for line.
- Final DEF SHA-256 prefixes f09e053fbb9f28f1 (base), 4c3c2138dedb4569
  (wide, release 4.0 start), b5a7316ab98e012b (wide 4.1) and
  b0e374b679296341 (compact), each the recorded one.
- All 17 committed files under ``views/`` equal the built ones byte for
  byte, ``rebuilt`` passed in the nine whole runs, and ``sha256sum -c
  calicut_npd.sha256`` passed in ``build/views``, ``build/wide41/views`` and
  ``build/compact/views``.

CI
--

``.ci/run`` in a clone of df18f44 without the lock beside it, with an empty
HOME: 15 passed, 0 failed (the new step ``corner-configs`` among them), in
444 seconds.
