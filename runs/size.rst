Size sweep over the hidden layer
================================

The block is planned at 48,000 placed cells. The number of hidden neurons N
(``HIDDEN`` in ``npd_pkg``) is the one size that the set map leaves open, from
4 to 8, so we synthesized the whole design at N = 4, 6 and 8 to see which one
lands nearest the plan.

Each run took the RTL of commit 662f24b with ``HIDDEN`` edited in a scratch
copy of ``npd_pkg.sv``, and the same script and constraints as ``make synth``
(slow corner, LVT cells, registers kept as written, 943 ps on core_clk). The
N = 6 netlist is byte for byte the one that ``make synth`` writes.

Synthesized size
----------------

.. list-table::
   :header-rows: 1

   * - N
     - Cells
     - Logic cells
     - Flops
     - Cell area (um²)
     - Without SRAMs (um²)
   * - 4
     - 18,951
     - 18,934
     - 3,316
     - 8,280
     - 2,777
   * - 6
     - 25,552
     - 25,535
     - 3,856
     - 9,160
     - 3,656
   * - 8
     - 32,315
     - 32,187
     - 4,324
     - 10,047
     - 4,543

Logic cells leave out buffers and tie cells (17 at N = 4 and 6, 128 at
N = 8). Every count includes the 12 clock gates and the four SRAMs, and the
SRAMs are 5,504 um² of the cell area. Each neuron adds about 3,300 cells and
250 flops, of which about 160 are coefficient flops and 85 sit in the hidden
layer.

Placed count
------------

We estimate the placed count as the synthesized cells plus 10 to 15% for tap
cells, the clock tree, and hold and timing repair. To check the share of the
taps, each netlist was floorplanned in OpenROAD as a square core at 45% and
60% utilization (SRAMs included), with the SRAMs in a row along one edge, and
given taps and end caps at the platform's tap distance of 25 um.

.. list-table::
   :header-rows: 1

   * - N
     - Placed, +10%
     - Placed, +15%
     - Taps in the trial floorplans
   * - 4
     - 20,800
     - 21,800
     - 3,060 to 3,580
   * - 6
     - 28,100
     - 29,400
     - 3,140 to 3,700
   * - 8
     - 35,500
     - 37,200
     - 3,470 to 3,930

Taps alone are 11 to 12% of the cells at N = 8, and more at smaller N because
their number follows the core area rather than the logic. So the upper end of
the band is the likelier one. The hold buffers on the 552 SRAM input pins and
on the scan chains were not measured, and they are the largest remaining
unknown.

Recommendation
--------------

N = 8 comes nearest, at about 35,500 to 37,200 placed cells, which is 23 to
26% below 48,000. No N comes within 10% of the plan (43,200 to 52,800). At
3,300 cells a neuron the plan would take about 11 or 12 neurons, beyond the
eight that the set map holds. Nothing was padded or cut to close the gap, so
either the plan or the network size has to move.

Timing at synthesis
-------------------

The slacks below come from the synthesis timer, with ideal clocks and wires
by fan-out, on paths between registers of core_clk. Each row gives the worst
endpoint of a stage. The RTL is the place to fix the negative ones, and N = 8
makes the output layer's bias row the first of them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Endpoint
     - N = 4 (ps)
     - N = 6 (ps)
     - N = 8 (ps)
   * - H1
     - ``u_hidden.stored_bias``
     - 50
     - -14
     - -35
   * - H2
     - ``u_hidden.sum``
     - 32
     - 18
     - -1
   * - HA
     - ``u_hidden.hidden``
     - 96
     - 118
     - 21
   * - O1
     - ``u_output.stored_bias``
     - 5
     - -44
     - -210
   * - O2
     - ``u_output.sum``
     - 28
     - 17
     - -58
   * - OA
     - ``u_output.prediction``
     - 39
     - -10
     - 39
   * - B1
     - ``u_branch.error``
     - 152
     - 154
     - 157
   * - B2
     - ``u_branch.metric``
     - 74
     - 48
     - 23
   * - A
     - ``u_acs.path_metric``
     - 49
     - 11
     - -39
   * - T
     - ``u_acs.tentative``, ``ldpc_*``
     - 137
     - 126
     - 148
   * - load, c + 11
     - ``u_coef.ideal``
     - 3
     - -29
     - -74

The worst path between registers at N = 6 and 8 starts at the output weights
and ends in the O1 bias row, which takes the Booth negation correction of
every digit off the output bias. That is a chain of 3N terms from coefficient
flops alone, and it lost 49 ps from N = 4 to 6 and 166 ps from N = 6 to 8. The
hidden layer's bias row (H1) has the same shape from the sample and decision
weights. The ideal branch values are the third path, from the target taps to
``u_coef.ideal``. At N = 8 the O1 miss is large enough that synthesis relaxes
the whole clock, so the detector loop (A) and O2 come out negative there too,
although their logic does not depend on N.

core_rst_n has to reach 1,350 to 1,800 flops (N = 4 to 8) and the enables of
four clock gates within the half period that the limits give it (471.5 ps).
Synthesis leaves that tree to the layout. Its own estimate, which counts the
buffers, puts the enable of ``u_gate_north`` 91 ps late at N = 8 and leaves
the enable of ``u_gate_read`` 19 ps of slack at N = 6, so the reset tree is
worth watching in the floorplan.

Input and output ports have 317 ps (hz_load) or more at N = 6, and apb_clk has
at least 819 ps against the crossing bound and 1.7 ns elsewhere. The summary
line of the N = 6 run reports the clock missed by 31 ps on a path from
apb_presetn into the acknowledge synchronizer. That figure comes from the
tool's layout estimate alone, and its timer and OpenSTA both give that path
over 2 ns of slack.

Decision and result
-------------------

We set N = 8, the count nearest the plan. Before that, the coefficient-only
rows were rebuilt as carry-save trees (commit "Coefficient-only rows as
carry-save trees"), which took the O1 bias row from -210 ps to +161 ps at
synthesis and cut the N = 8 netlist from 32,315 to 26,394 cells, because
synthesis no longer had to rescue a clock that one path missed by far.

.. list-table::
   :header-rows: 1

   * - N = 8
     - Cells
     - From
   * - Synthesis
     - 26,394 (4,460 flops)
     - ``make synth``
   * - Placed, after the tree, repair and routing
     - 29,637 standard cells and 4 SRAMs (1,524 taps and the fill not
       counted)
     - ``runs/first_route.rst``

The routed block has 29,637 cells, 38% below the planned 48,000. The planned
size is corrected to that figure. Nothing was padded or cut.
