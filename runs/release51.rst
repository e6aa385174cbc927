Release 5.1: scan chain descriptions, manifests and the hand-off documents
==========================================================================

Release 5.1 changes no RTL, constraint, flow setting, ECO map or locked file,
so every layout is the one delivered before: the base is release 3.0's, the
wide derivative release 4.1's and the compact derivative release 5.0's. It
adds two hand-off files to each product and rewrites the documents that go
to chip integration for the products as they are now.

- ``calicut_npd_scan.def``: the 16 scan chains in the DEF SCANCHAINS syntax,
  written by ``scripts/scan_chains.py`` from the hand-off netlist with the
  routed DEF's component names (``views/``, ``views/wide41/``,
  ``views/compact/``).
- ``calicut_npd.sha256``: the SHA-256 of the eight hand-off files (GDS,
  abstract, Liberty at SS and FF, netlist, SPEF, SDC, scan chains) in the
  form that ``sha256sum -c`` reads, written by ``make views``.
- The hand-off GDS is now the merged stream with the dates of BGNLIB and
  BGNSTR set to zero (``scripts/gds_undated.py``), so that its hash repeats.
  The same rule compares it with the flow's GDS by ``scripts/gds_compare.py``.
- Both new files of each product are compared with the committed copies by
  ``[[rebuilt]]`` entries in its two sign-off configurations, and
  ``scan-sim`` ends by comparing the scan DEF with the chains that the
  simulation flushed.
- ``doc/integration.rst``, ``doc/interface.rst`` and ``doc/specification.rst``
  describe the three products as delivered, the history is in
  ``doc/releases.rst``, and the README is a short overview (rows R10 of
  ``doc/design_review.rst``).

Chain files
-----------

The chains as written, and as ``make scan-sim`` flushed them on each final
netlist in the rebuild below (``Scan chains: ... equals the flushed chains``
at both grades of every product):

.. list-table::
   :header-rows: 1

   * - Product
     - 287 flops, scan_out inverted
     - 288 flops, not inverted
     - apb_clk
     - Flops
   * - Base
     - 0, 2, 5, 7, 10, 12
     - 1, 3, 4, 6, 8, 9, 11, 13, 14
     - chain 15, 204, not inverted
     - 4,518
   * - Wide 4.1
     - 0, 2, 4, 6, 8, 10, 12
     - 1, 3, 5, 7, 9, 11, 13, 14
     - chain 15, 204, not inverted
     - 4,517
   * - Compact
     - 0, 2, 5, 7, 10, 12
     - 1, 3, 4, 6, 8, 9, 11, 13, 14
     - chain 15, 204, not inverted
     - 4,518

The script was run once on four copies of the compact's hand-off netlist,
each with one fault made by rewiring pins, and once on the netlist as built.
Each copy failed with the fault named, and the netlist as built passed::

  one link broken (SI of chain 0's 101st flop on an open wire):
    exit 1: Scan chains: FAIL: chain 0: breaks after u_coef.decision_weight[68]$_SDFF_PP0_ (100 flops)
  a flop in two chains (QN of a chain 1 flop onto a net of chain 0):
    exit 1: Scan chains: FAIL: chain 1: reaches u_coef.decision_weight[148]$_SDFF_PP0_ of chain 0 after u_coef.sample_weight[17]$_SDFF_PP0_
  a scan flop in no chain (chain 0's 21st flop bypassed, its SI tied low):
    exit 1: Scan chains: FAIL: 1 scan flops are in no chain, such as u_coef.decision_weight[159]$_SDFF_PP0_
  a loop (QN of chain 0's 31st flop onto the net of its 28th):
    exit 1: Scan chains: FAIL: chain 0: loops back to u_coef.decision_weight[18]$_SDFF_PP0_ after u_coef.decision_weight[4]$_SDFF_PP0_
  unchanged:
    exit 0: Scan chains: 4518 flops in 16 chains written to ...

The comparison with the flushed chains failed on the base's chain table
with chain 3's inversion flipped, and on the base's scan DEF with one flop
line taken out of chain 0::

  Scan chains: chain 3: the note ('core_clk', 288, False) disagrees with the flush (288 flops, inverts True)
  Scan chains: chain 0: 286 flops and MAXBITS 287 in the scan DEF, 287 flushed

A first version of the GDS writer read the stream into KLayout and wrote it
again without dates. ``gds_compare.py`` failed on it at the first structure
name, because KLayout writes the structures in another order, so the writer
now changes the date bytes alone.

Rebuild
-------

``make signoff`` ran in a fresh clone of commit efac4b0 with an empty build
folder. Later commits change only documents and run records, so the build
inputs are those of the release commit. It built the three layouts, the
wide ECO and every view, signed off all six configurations and ran every own
check, and ended with exit status 0 after 40 minutes::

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
  make signoff: 40 minutes

Each run passed ``rebuilt`` (5 of 5 items for the base and the compact, 6 of
6 for the wide 4.1) and ``record`` (18 of 18, every figure equal to
``runs/signoff.csv``). The final DEFs have the SHA-256 of release 4.1's:
f09e053fbb9f28f1 (base), 4c3c2138dedb4569 (wide 4.0 start),
b5a7316ab98e012b (wide 4.1) and b0e374b679296341 (compact). The scan DEFs
and manifests equal the committed ones, ``sha256sum -c`` passed all eight
files in each views folder, and the hand-off GDS of each product had the
same bytes as that of an earlier build of the same sources in another folder,
while the flow's own GDS differed in its dates::

  GDS undated: build/views/calicut_npd.gds, 170 dates set to zero
  GDS compare: equal, 4429273 records, 170 dates left out
  GDS undated: build/wide41/views/calicut_npd.gds, 167 dates set to zero
  GDS compare: equal, 4717396 records, 167 dates left out
  GDS undated: build/compact/views/calicut_npd.gds, 164 dates set to zero
  GDS compare: equal, 4304204 records, 164 dates left out

``make signoff SIGNOFF_FLAGS=--release`` then ran in a fresh clone of
commit 715a956, which adds the documents and this record's first version,
with an empty build folder and CI beside it for its first 8 minutes. It ran
from 15:13 to 16:06 UTC and ended with exit status 0, all six
configurations SIGNOFF PASS under the release bars (``rebuilt`` and
``record`` passed in each) and the own checks 9 of 9 for every product and
grade. Its final DEFs had the same four SHA-256, and its hand-off GDS files
and manifests equalled those of the run above byte for byte.

Figures of the rebuild, each equal to the one that the documents give from
the product's release runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Wide 4.1
     - Compact
   * - Setup at SS, 714 and 943 ps
     - +19.1, +141.2 ps
     - +25.1, +141.3 ps
     - +23.1, +137.6 ps
   * - Hold at FF
     - +9.05 ps
     - +13.68 ps
     - +11.51 ps
   * - Power at TT, 714 and 943 ps
     - 20.724, 17.063 mW
     - 22.180, 16.947 mW
     - 20.853, 17.164 mW
   * - Leakage at TT
     - 0.583 mW
     - 0.337 mW
     - 0.586 mW
   * - Static drop, 714 and 943 ps
     - 0.39% (2.74 mV), 0.30% (2.08 mV)
     - 0.29% (2.06 mV), 0.22% (1.56 mV)
     - 0.34% (2.41 mV), 0.26% (1.83 mV)
   * - Placed cells, die
     - 29,946, 19,424 um²
     - 29,716, 19,424 um²
     - 29,910, 17,029 um²
   * - core_clk port-register skew, functional at SS; worst of both modes and all corners
     - 4.6 ps; 5.4 ps
     - 5.8 ps; 6.7 ps
     - 7.6 ps; 7.6 ps

The own checks give figures that the release records did not all list, and
the documents now cite them from here. Input hold with no driver, worst
input of each group at FF (at SS in parentheses), in ps, the same at both
grades:

.. list-table::
   :header-rows: 1

   * - Group
     - Base
     - Wide 4.1
     - Compact
   * - eq_*
     - +12.6 (+29.9), eq_sample[4]
     - +15.3 (+28.7), eq_valid
     - +15.9 (+38.6), eq_sample[0]
   * - hz_*
     - +1.2 (+7.7), hz_head[0]
     - +0.3 (+11.6), hz_head[2]
     - +1.6 (+19.3), hz_zone[2]
   * - apb_p*
     - +15.6 (+33.9)
     - +15.4 (+40.5)
     - +14.9 (+30.4)
   * - core_rst_n
     - +11.3 (+52.7), into ``u_sram0``'s chip enable
     - +28.8 (+46.1), into ``u_acs.survivor[24]``
     - +8.5 (+44.1), into ``u_sram3``'s chip enable
   * - scan_*
     - +20.0 (+46.8)
     - +14.5 (+33.3)
     - +26.4 (+61.9)

Mean clock arrival at the registers, SS and FF (``make clock-arrival``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Base
     - Wide 4.1
     - Compact
   * - core_clk
     - 215.3, 121.3 ps
     - 215.1, 120.9 ps
     - 214.9, 121.3 ps
   * - apb_clk
     - 168.3, 96.4 ps
     - 151.4, 85.4 ps
     - 173.0, 98.5 ps

Review
------

A reviewer with only the requirements, the README and ``doc/`` worked six
integration cases through them: two base instances at 1.40 GHz, the compact
in place of the base, the wide 4.1 on a chip that took 4.0, chip-level
resets and scan, firmware bring-up after a scan test, and the power budget at
each grade. It opened a cited record or view only to check a cited figure.
Its 17 findings are rows R10-4 to R10-20 of ``doc/design_review.rst``, each
fixed in the documents, beside R10-1 to R10-3 (the stale integration notes,
the long README, no chain description). None needed a change to the design,
the layouts or the views.

Not run: test pattern generation, for which no tool that handles a block of
this size is installed; leakage at any corner but TT; the DRC deck on the
windows that sign-off did not draw (it ran on 40 of the die's 200, as in
every run of the project).
