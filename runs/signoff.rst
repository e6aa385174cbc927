Whole sign-off
==============

The layout of ``runs/first_route.rst`` (second pass, N = 8) was signed off by
``signoff run signoff/calicut_npd.toml --record``, alone on the machine, in
15 minutes. The sources were those of commit d6e60ed for the layout and of
the commit that adds this record for the configuration. The run wrote the 16
main figures to ``runs/signoff.csv``.

``make signoff`` was then run in a fresh clone of commit 34dd9a5, with an
empty build folder. It synthesized, laid out and signed off the block again
in about 20 minutes and gave the same layout: every figure above came out
equal, the record check passed its 18 items, and the verdict was SIGNOFF PASS
with 29 checks passed. The own checks passed (16 chains flushed, no control
output unknown after reset, SLVT 0.15%, ACS loop +0.152 ns) and the views
were written and read back.

::

    PASS  slack        36 of 36 items passed, 264 s
    PASS  clocks       16 of 16 items passed, 570 s
    PASS  routing      5 of 5 items passed, 717 s
    PASS  gatesim      18 of 18 items passed, 753 s
    PASS  drc          3 of 3 items passed, 896 s
    PASS  mutants      2 of 2 items passed, 903 s
    PASS  ir           2 of 2 items passed, 903 s
    SIGNOFF PASS calicut_npd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS / TT / FF (func)
     - +129.1 / +216.6 / +252.9 ps
   * - Hold slack, SS / TT / FF
     - +28.9 / +19.6 / +10.9 ps
   * - Setup slack in shift, SS
     - +777.0 ps
   * - core_clk latency and skew, SS
     - 202.8 ps, 14.7 ps
   * - Registers on port paths from the mean arrival
     - 8.6 ps at most
   * - Clock slew at the registers, TT
     - 22.5 ps
   * - Die, core
     - 197.1 x 98.55 um, 194.94 x 96.39 um
   * - Placed cells, cell area, utilization
     - 29,421, 4,515 um², 54.2%
   * - Wire, vias
     - 199,755 um, 267,854
   * - Power on the workload (TT), SRAMs
     - 28.4 mW, 16.7 mW
   * - Static drop
     - 0.26% (1.8 mV)
   * - Line and branch coverage
     - 97.8%, 95.6% (98.7%, 97.4% after the bench was extended)
   * - Mutants caught, all and control
     - 90%, 85% (100%, 95% after the bench was extended)
   * - DRC markers judged, LVS
     - 0, clean

What the run left out or estimated, in its own notes: the SRAMs have no
layout, so DRC and LVS took them as their LEF pins; their timing views are
typical only, so paths through them carry a 10% derate and are estimates,
and so are their power and the drop; DRC ran on 40 of the die's 200 windows;
equivalence compared only with scan_en at 0, and 851 of 13,973 compare points
of the RTL check (the path metrics) rest on 20,000 random cycles; the drop is
static, fed at the 18 M9 pin shapes of each rail; glitch power is not
counted. Six mutants survived, within the bars. The testbench then gained the
``probes`` run and more APB and reset cases (commit "Testbench catches the
surviving mutants"), after which 30 of 30 and 19 of 20 mutants were caught.
The one left, the enable of the ideal-value registers stuck at 1, writes the
value that the enable would have written, because the taps change only at a
load write or a reset, so it changes no output.

After the bench was extended, ``signoff run signoff/calicut_npd.toml`` ran
once more on the same layout at commit e00f583 and gave SIGNOFF PASS with 29
checks passed, record included, and the figures above unchanged. The CI
command ran in a fresh clone of that commit with an empty HOME and ended
``8 passed, 0 failed``.

The block was later rebuilt under the fixed outline, with input hold repaired
for an ideal edge, and signed off again with ``--record``
(``closure.rst``). ``runs/signoff.csv`` now holds the figures of that run,
and the release runs are in ``release.rst``.
