ECO 1: LOAD_STATUS on the routed layout of release 1.0
=======================================================

The ECO's files (``eco/``, ``signoff/calicut_npd_eco1.toml``,
``flow/functional_eco.tcl``, ``tools/eco.mk``) are in release commit dad10b9.
Release 2.0 took the function into ``rtl/`` and ``tb/`` and removed them from
the mainline; ``make release11`` rebuilds release 1.1 from that commit.

Release 1.1 adds the read-only register LOAD_STATUS and its crossing
(``doc/specification.rst``, Load status) as a functional ECO on the final
database of release 1.0, so that the abstract and the pins stay as they were
handed over. The RTL and scripts of 1.0 are unchanged. ``eco/eco1.patch``
makes the new RTL and testbench in a copy (``make eco1-src``), which is
synthesized for the reference netlist of the ECO's equivalence
(``make eco1-synth``).

How the layout was changed
--------------------------

No tool here computes a functional patch, so the change is written a second
time as patch logic in terms of the 1.0 netlist (``eco/eco1_patch.sv``). Its
inputs are the QN nets of the 1.0 flops it reads, the buffered APB and reset
inputs, and the old next state of the APB response registers, and its
outputs are their new next state. The 55 new flops are inside it. It was
synthesized alone (202 cells) with port delays that stand for the layout
around it (``constraints/calicut_npd_eco1_patch.sdc``). A first synthesis
without them merged the core reset into the LOADS counter, which missed
setup by 37.7 ps after placement.

``flow/functional_eco.tcl`` (``make flow-eco1``) then works on the final
1.0 database, with ``eco/eco1_map.tcl`` naming what each port of the patch
joins. It finds every object by query: flops by their register names, an
input's nets by walking its buffer tree, the clock leaves by name and by the
flops they clock, scan_en by the nearest scan flop, and the chain ends from
the scan_out ports. Every 1.0 cell is locked while detailed placement puts
the new cells into free sites near the mean of the pins they join. The new
flops become scan flops on the nearest ungated leaf of their clock (at most
four new sinks a leaf) and go at the end of a chain of their own clock:
the 20 apb_clk flops after ``u_coef.apb_prdata[6]`` on chain 15, the 35
core_clk flops after ``u_coef.load_strobe`` on chain 6, each SI fed through a
BUFx2. The D pins of ``apb_prdata[15:0]`` and ``apb_pslverr`` move to the
patch outputs. The nets whose pins changed lose their wires and are routed
again (incremental global route, then detailed route), fill goes back in, and
the post-route ECO stage of release 1.0 (``flow/eco.tcl``) checks both modes
and repairs what fails. ORFS's final stage then writes the GDS in the variant
``eco1``.

Three choices came from failed runs of the first script:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Seen
     - Cause
     - Fix
   * - ``clocks`` failed port skew: three status registers at 105 ps against a
       mean of 193 ps at SS (88 ps of skew, limit 47 ps)
     - the nearest net named as a leaf fed clock gates and the next tree
       level, so it arrives a gate early
     - only leaves that clock 1.0 flops are taken
   * - setup -37.7 ps at SS before repair, core_rst_n to ``status_loads[7]``
     - the new reset pins hung on the reset's root net at the south edge
     - each pin joins the net of the input's buffer tree whose driver is
       nearest
   * - hold +2.6 ps at FF, ``status_loaded`` QN to ``status_set[5]`` SI
     - chain neighbours on different clock leaves
     - a BUFx2 ahead of every new SI, which made it +10.3 ps

Result
------

Sign-off of ``signoff/calicut_npd_eco1.toml`` on the layout of commit
0e1b592's scripts, in its whole run with ``--record`` (``release11.rst``);
the figures of release 1.0 are its release run (``release.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1
   * - func setup WNS, SS
     - +119.2 ps
     - +111.7 ps
   * - func setup WNS, FF
     - +238.8 ps
     - +238.0 ps
   * - func hold WNS, SS
     - +32.8 ps
     - +29.1 ps
   * - func hold WNS, FF
     - +13.3 ps
     - +10.3 ps
   * - shift setup WNS, SS
     - +779.4 ps
     - +755.4 ps
   * - shift hold WNS, SS and FF
     - +32.8 ps, +13.3 ps
     - +29.1 ps, +10.3 ps
   * - placed standard cells
     - 29,948
     - 30,205
   * - standard-cell area
     - 4,549.8 um²
     - 4,586.7 um²
   * - utilization
     - 54.3%
     - 54.5%
   * - power at the workload
     - 28.4 mW
     - 28.5 mW
   * - static IR drop, VDD
     - 0.27%
     - 0.27%
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

``frozen`` passed with ports, pins, pin order, outline and placement held to
the 1.0 database: cells added 257 (202 of the patch and 55 SI buffers),
removed 0, resized 0, moved 0, nets routed again 381. The post-route stage
found nothing to repair. ``equiv`` proved the ECO netlist equal to the
synthesized patched RTL, and ``rtl`` matched it to the patched RTL (857 of
14,138 points, the path metrics, rest on random cycles, as in release 1.0).
``crossings`` found the three new crossings with their listed schemes. The
abstract written from the ECO layout is byte for byte that of release 1.0.
The longest scan chain is now chain 6 with 320 flops (285 before), and the
scan shift simulation flushed all 16 chains.

The region of the new cells, with the cells highlighted, is
``runs/eco1_region.png`` (``make eco1-picture``). The patch sits in one
cluster beside the APB registers of u_coef, and the SI buffers beside their
flops.

What was not exercised
----------------------

The script stops on a name that the map gives but the layout lacks (seen once,
when the layout's escaped bus names were not yet read), on a 1.0 cell that
detailed placement moved, on an unrouted net and on a routing marker. Only the
first was seen to fire. The post-route stage found nothing to repair on the
final ECO layout, so its repair path ran only on the earlier ECO layouts in
the table above (85 hold buffers on the second). The patch logic is the RTL
change written again by hand, and only the equivalence checks tie the two
together: ``equiv`` proves the layout equal to the synthesized patched RTL,
and ``rtl`` matches it to the patched RTL itself.
