Closure under the fixed outline
===============================

This run rebuilt the N = 8 block with four changes to the flow and signed it
off again. The die is now fixed at 197.1 x 98.55 um, hold at the data inputs
is repaired for an ideal edge with no driver, the post-route ECO stage of
``eco.rst`` runs between detailed routing and the final stage, and the
abstract and the SS and FF models are committed in ``views/`` and compared
with a fresh build by every whole sign-off run. The RTL and the netlist did
not change (synthesis gave the same netlist byte for byte). The layout was
built from the sources of commit 537e4b4 with ``make flow-clean flow-final``
on 6 threads in about 90 s, and signed off by ``signoff run
signoff/calicut_npd.toml --record`` in 17 minutes.

Outline
-------

The floorplan takes ``DIE_AREA`` and ``CORE_AREA`` from ``flow/config.mk``
and applies the sizing rule of the specification only to check that the
netlist fits. For the frozen netlist the rule gives exactly the fixed
outline::

    Floorplan: cells 4217.5 um2 as scan flops, SRAMs 5617.9 um2, target 53%
    Floorplan: the rule gives a die of 197.100 x 98.550 um, the fixed outline is 197.100 x 98.550 um
    Floorplan: die 197.100 x 98.550 um, core 194.940 x 96.390 um in 357 rows, utilization 52.3%

The floorplan DEF came out equal to the one of ``first_route.rst``, apart
from its header. With the die set to 190.0 x 95.04 um on the make command
line, the floorplan stopped::

    Error: floorplan.tcl, 5 the netlist needs a die of 197.100 x 98.550 um, larger than the fixed outline of 190.0 x 95.04 um

and the floorplan check failed on a placed DEF whose die was 0.216 um wider.
The die area that sign-off measured is 19,424 um² against the goal of at
most 19,425 um².

Input hold without a driver
---------------------------

The layout of ``first_route.rst`` was signed off with a BUFx2 on every input.
Timed with no driver, its worst input hold at FF was -5.2 ps at
``eq_sample[3]``, -0.9 ps at ``hz_zone[2]`` and -6.0 ps at
``apb_pwdata[7]``, and at SS -12.1 ps at ``apb_pwdata[7]`` (sign-off's
parasitics of that layout).

Sign-off's constraint check wants a driving cell for both min and max on
every input, so the sign-off modes keep the BUFx2 for both. The layout flow
reads ``constraints/calicut_npd.sdc`` without the mode variable and then
gives the data inputs the BUFx2 for setup only, so that hold repair after the
tree and at global routing sees an ideal edge. The repair after the tree found
1,582 endpoints under the 15 ps margin and added 1,652 hold buffers (1,504 on
the earlier layout), and global routing added 678 more for 264 endpoints
(408 before). The block grew by 527 cells to 29,948 and by 35 um² of cell
area.

``make input-hold`` on the routed layout, with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Inputs
     - Worst hold, SS (ps)
     - Worst hold, FF (ps)
   * - eq_*
     - +39.7 (eq_valid)
     - +14.8 (eq_sync)
   * - hz_*
     - +30.9 (hz_load)
     - +13.2 (hz_load)
   * - apb_p*
     - +22.3 (apb_pwdata[6])
     - +10.6 (apb_pwdata[6])
   * - core_rst_n
     - +32.2
     - +16.8
   * - scan_*
     - +45.0 (scan_in[15])
     - +17.3 (scan_in[15])

The same check failed on the earlier layout, at -7.0 ps with the flow's own
parasitics.

ECO stage
---------

Nothing failed on the routed layout, so the stage copied it unchanged::

    Eco: func setup WNS SS (ps)                   +118.6     +118.6
    Eco: func hold WNS SS (ps)                     +32.2      +32.2
    Eco: func hold WNS FF (ps)                     +13.5      +13.5
    Eco: shift setup WNS SS (ps)                  +774.2     +774.2
    Eco: standard cells                            29948      29948
    Eco: nothing fails in either mode, so 5_4_eco.odb is 5_3_fillcell.odb unchanged

Slew, capacitance and fanout had no violation in either mode.

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 167 s
    PASS  clocks       16 of 16 items passed, 374 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  drc          3 of 3 items passed, 946 s
    SIGNOFF PASS calicut_npd: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``first_route.rst``
     - This run
   * - Setup slack, SS / TT / FF (func)
     - +129.1 / +216.6 / +252.9 ps
     - +119.2 / +195.5 / +238.8 ps
   * - Hold slack, SS / TT / FF
     - +28.9 / +19.6 / +10.9 ps
     - +32.8 / +21.5 / +13.3 ps
   * - Setup slack in shift, SS
     - +777.0 ps
     - +779.4 ps
   * - core_clk latency and skew, SS
     - 202.8 ps, 14.7 ps
     - 192.9 ps, 10.7 ps
   * - Registers on port paths from the mean arrival
     - 8.6 ps
     - 6.2 ps
   * - Clock slew at the registers, TT
     - 22.5 ps
     - 22.0 ps
   * - Placed cells, cell area, utilization
     - 29,421, 4,515 um², 54.2%
     - 29,948, 4,550 um², 54.3%
   * - Wire, vias
     - 199,755 um, 267,854
     - 202,252 um, 269,772
   * - Power on the workload (TT), SRAMs
     - 28.4 mW, 16.7 mW
     - 28.4 mW, 16.7 mW
   * - Static drop
     - 0.26%
     - 0.27% (1.89 mV)
   * - DRC markers judged, LVS
     - 0, clean
     - 0, clean

The worst setup path at SS and FF runs from ``core_rst_n``, whose budget is
half the period, to the chip enable of SRAM 2, and is an estimate because the
SRAM view is typical only. It is 10 ps shorter of slack than the worst path
of the earlier layout; the difference was not traced further. The worst
hold path at FF runs between two scan flops of the hidden layer. The own
checks passed on this layout (``scripts/README.rst``): SLVT 272 of 29,948
cells (0.91%), ACS loop +0.171 ns, 16 chains flushed, every control output
known after reset.

Port paths across the SRAM pairs
--------------------------------

``make port-paths`` on this layout, with sign-off's parasitics and the func
constraints (BUFx2 drivers):

.. list-table::
   :header-rows: 1

   * - Ports
     - Worst setup path, SS
     - Slack, SS
     - Wire on the path
     - Hold slack, FF
   * - eq_*
     - ``eq_valid`` to ``u_window.input_sample[4]``
     - +279 ps
     - 127.0 um: M2 15.4, M3 7.0, M4 51.7, M5 41.6, M7 11.3
     - +33 ps
   * - hz_*
     - ``hz_load`` to ``u_coef.load_set[1]``
     - +187 ps
     - 61.6 um: M2 4.6, M3 14.4, M4 1.0, M5 38.4, M6 1.5, M7 1.6
     - +24 ps
   * - ldpc_*
     - ``u_acs.ldpc_sync`` to ``ldpc_sync``
     - +279 ps
     - 141.3 um: M2 10.6, M3 5.6, M4 47.8, M5 0.4, M6 66.2, M7 10.8
     - +72 ps

On the sample side the port net runs 32 um on M4 past the west pair to its
input buffer. On the decision side the flop's net runs 72 um, 45 um of it on
M4, and the port net 64 um, 45 um of it on M6 across the east pair. The
wire of a net counts its branches to other loads too. Each of the three
groups keeps over 180 ps of setup at SS, so the upright pairs cost the ports
no timing that binds. On the layout of ``first_route.rst`` the same report
gave +314, +210 and +253 ps of setup and +11, +17 and +82 ps of hold.

Equivalence in CI
-----------------

``make equivalence`` on the placed netlist of this run (``3_place.odb``)
against the RTL gave::

    Verdict: EQUIVALENT (exit 0)

All 629 compare points were compared and proved (37 outputs, 556 SRAM input
pins and 36 register inputs), with 4,472 registers on each side, none left open and no
difference, in 16 s. The proof holds scan_en at 0 and starts from both
resets.

Not checked
-----------

Sign-off ran whole, so every check of the list above was judged. The
input-hold check times only the ideal edge and the minimum input delay of 0;
the top's own wire to the pins is its own to time. The port path report
gives one path per group, not every pin.
