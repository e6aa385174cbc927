calicut_npd specification
=========================

calicut_npd is the noise-predictive Viterbi detector of the read channel. Each
core_clk cycle it takes one 8-bit equalized sample and returns one hard
decision, 39 cycles later. A small neural network predicts the
pattern-dependent noise of each sample from a window of five samples and four
tentative decisions, and the branch metrics of an 8-state trellis subtract that
prediction. The network's coefficients and the partial-response target come
from four 256x128 SRAMs (two 256x256 in the wide derivative), written by
firmware over APB and selected by head and zone. The block is hardened as one
flat macro in ASAP7, and the SoC places two copies.

The block is delivered as three products with the same function, registers
and ports. Each has a layout of its own, signed off at both speed grades
(Speed grades):

.. list-table::
   :header-rows: 1

   * -
     - Base
     - Wide derivative
     - Compact derivative
   * - Layout
     - release 6.1
     - release 6.1, its own, from the RTL by the same flow as the base
     - release 6.1
   * - SRAMs
     - four 256x128
     - two 256x256
     - four 256x128
   * - Outline
     - 197.1 x 98.55 um
     - 197.1 x 98.55 um
     - 172.8 x 98.55 um
   * - RTL
     - ``rtl/``
     - ``rtl/`` with ``NPD_WIDE_SRAM``
     - ``rtl/``, giving the base's netlist byte for byte
   * - Described in
     - this document
     - Wide derivative
     - Compact derivative

The ports, registers and load timing are in :doc:`interface`. The bit-exact
reference is ``model/npd_model.py``, which follows this document. The RTL is
frozen at commit 868c2bf (N = 8). A later RTL change needs a reason from a
report, a review or a failing test, written in its commit.

Data flow
---------

Samples run west to east through six units, each a module of its own.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - Windows
     - ``npd_window``
     - input registers, five-sample window, sample delay to the branch
       metrics, tentative decision delay
   * - Hidden layer
     - ``npd_hidden``
     - N neurons: products, sum, shift, round, ReLU, saturate
   * - Output layer
     - ``npd_output``
     - 8 predictions: products, sum, shift, round, saturate
   * - Branch metrics
     - ``npd_branch``
     - 16 errors, squares, shift, saturate
   * - Detector
     - ``npd_acs``
     - 8-state add-compare-select, register exchange, best-state selection,
       output registers
   * - Coefficient store
     - ``npd_coef``
     - SRAMs, APB slave, clock-domain crossing, set load, coefficient flops,
       ideal values

The top is ``calicut_npd``. Sizes, stage edges and the set map are in
``npd_pkg``. SRAMs, clock gates and synchronizers are used only through the
wrappers ``npd_sram``, ``npd_clock_gate`` and ``npd_sync``.

Pipeline
--------

Sample k is on the pins in cycle 0. Each row gives the edge at which the
stage register for sample k is written.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - 1
     - I
     - input register
   * - 2, 3
     - W1, W2
     - the window waits for x[k+2]
   * - 4
     - H1
     - Booth rows of the five sample products, decision rows, bias row,
       first compressor levels
   * - 5
     - H2
     - compressor to two rows, 16-bit adder
   * - 6
     - HA
     - shift, round, ReLU, saturate
   * - 7, 8
     - O1, O2
     - output-layer rows, compressor, adder
   * - 9
     - OA
     - shift, round, saturate
   * - 10
     - B1
     - errors of the 16 branches
   * - 11
     - B2
     - squares, shift, saturate; 0 for an invalid sample
   * - 12
     - A
     - ACS of sample k, which decides a[k-3]
   * - 38
     - A + 26
     - a[k] reaches the oldest (24th) survivor column
   * - 39
     - T
     - best state, oldest survivor bit into the output register

The decision-to-metric loop runs from T through two delay stages and H1 to B2
back into A, 12 stages. The tentative decisions for sample k are therefore
taken from the best state after the ACS of sample k - 12.

Numbers
-------

A decision bit of 1 stands for the level +1 and 0 for -1, written A(a) below.
Samples, weights, biases, taps, sums, predictions and errors are two's
complement. Shifts are unsigned.

The sample of a cycle is x = eq_sample when eq_valid is high, else 0.

Hidden layer
~~~~~~~~~~~~

The window of sample k is x[k-2], x[k-1], x[k], x[k+1], x[k+2] (taps 0 to 4),
and its tentative decisions are d0 = a[k-12], d1 = a[k-13], d2 = a[k-14] and
d3 = a[k-15] (see the detector below). Neuron n (0 to N - 1) forms

    sum_n = bh[n] + sum over i of wx[n][i] x[k-2+i] + sum over j of A(dj) wd[n][j]

wrapped to 16 bits. A(dj) wd is the weight or its negative, so a decision
weight of -32 and a decision of 0 give +32. The result is then shifted by the
hidden shift s and rounded half up, in 17 bits:

    r = (sign-extend-17(sum) + (s > 0 ? 2^(s-1) : 0)) >>> s

and h[n] = 0 if r < 0, 63 if r > 63, else r.

With 6-bit weights and 10-bit biases a hidden sum lies between -20,960 and
21,119, so the 16-bit wrap is never reached. The 17th bit matters: at s = 15 a
sum of 16,384 rounds to 1, where 16 bits would give -1.

Output layer
~~~~~~~~~~~~

Prediction m (0 to 7) forms

    sum_m = bo[m] + sum over n < N of wo[m][n] h[n]

wrapped to 16 bits, shifts and rounds it by the output shift in the same way,
and saturates to 8 bits: p[m] = min(127, max(-128, r)). An output sum lies
between -16,640 and 16,135.

Branch metrics
~~~~~~~~~~~~~~

A state holds the three previous decisions. State number
S = 4 a[k-1] + 2 a[k-2] + a[k-3] (bits 0 or 1). The branch from state p to
state q for sample k carries the pattern a[k], a[k-1], a[k-2], a[k-3], and its
number is b = 8 a[k] + 4 a[k-1] + 2 a[k-2] + a[k-3] = 2 q + (p mod 2).

The ideal value of branch b is

    ideal[b] = t0 A(a[k]) + t1 A(a[k-1]) + t2 A(a[k-2]) + t3 A(a[k-3])

with the four 8-bit target taps. It lies within 11 bits and changes only at a
load, so the 16 values are registered after each load (edge c + 11).

Branch b selects the prediction of its three newest bits,
m = 4 a[k] + 2 a[k-1] + a[k-2] = b >> 1, which is the number of the next
state. Its error and metric are::

    e[b] = x[k] - ideal[b] - p[m]
    bm[b] = 255 if |e| >= 256, else (e * e) >> 8

so bm lies between 0 and 255. e lies within -767 and 767. For an invalid
sample every bm is 0.

Detector
~~~~~~~~

Path metrics are 11 bits, modulo 2048. For each next state q, the two
predecessors are p0 = 2 (q mod 4) and p1 = p0 + 1, whose oldest bits are 0 and
1. The candidates are

    c0 = pm[p0] + bm[2q] and c1 = pm[p1] + bm[2q + 1], modulo 2048

and the survivor is p1 when (c1 - c0) modulo 2048, read as an 11-bit signed
number, is negative, else p0. Ties go to p0. The new metric of q is the
survivor's candidate, and its decision bit is 1 for p1 and 0 for p0. This
decision is a[k-3].

Metrics of at most 255 and a memory of three bits bound the spread of the path
metrics to 765, and two candidates differ by at most 1,020, which is below
1,024. The sign of the 11-bit difference therefore always compares correctly.

Each state keeps 24 decided survivor columns, column 0 the newest. At the ACS,
the new column 0 of q is its decision bit and columns 1 to 23 are columns 0 to
22 of the chosen predecessor.

Best-state selection
~~~~~~~~~~~~~~~~~~~~

One selection serves both the output and the loop, in one stage (T). It finds
the state with the smallest path metric after the current ACS, comparing two
metrics by the sign of their 11-bit difference, and a tie goes to the lower
state number. Because the spread is below 1,024 this order is consistent, so a
tree of pairwise comparisons and a comparison of all 28 pairs give the same
state. From the same edge's survivors it selects

- column 23 of the best state, for the output register (ldpc_dec), and
- the state number and column 0 of the best state, for the tentative
  decisions.

After the ACS of sample j, the best state's number is a[j], a[j-1], a[j-2]
(bit 2 to bit 0) and its column 0 holds a[j-3]. The tentative decisions of
sample k are these four bits after the ACS of sample k - 12: d0 = bit 2,
d1 = bit 1, d2 = bit 0 and d3 = column 0.

The selection must never read a survivor column a cycle after the ACS that it
belongs to, because the next ACS has already moved it.

Start state
~~~~~~~~~~~

After a core reset every path metric, survivor bit, window sample, tentative
decision and coefficient is 0. An ACS on all-zero metrics and an invalid
sample leaves this state unchanged, so the pipeline's cycles before the first
sample after reset have no effect.

Coefficient sets
----------------

The SRAMs hold 128 sets (8 heads times 16 zones) of 1,024 bits. Set
s = 16 head + zone is split into eight 128-bit slices, and slice j is word
2s + (j mod 2) of SRAM j div 2. SRAMs 0 and 1 stand at the west end and hold
the hidden layer's fields. SRAMs 2 and 3 stand at the east end and hold the
output layer's fields, both shifts and the target. The two vectors keep the
names north and south from the plan, which laid the SRAMs along those edges
(Floorplan).

The north vector is the 512 bits {slice 3, slice 2, slice 1, slice 0} and the
south vector {slice 7, slice 6, slice 5, slice 4}, slice 0 in the lowest bits.
Fields are packed from bit 0 up:

.. list-table::
   :header-rows: 1

   * - Vector
     - Field
     - Bits
     - Index
   * - north
     - wx[n][i], sample weight, 6 bits
     - 6 (5n + i)
     - n = 0 to 7, i = 0 to 4 (x[k-2] to x[k+2])
   * - north
     - wd[n][j], decision weight, 6 bits
     - 240 + 6 (4n + j)
     - j = 0 to 3 (a[k-12] to a[k-15])
   * - north
     - bh[n], hidden bias, 10 bits
     - 432 + 10 n
     -
   * - south
     - wo[m][n], output weight, 6 bits
     - 6 (8m + n)
     - m = 0 to 7, n = 0 to 7
   * - south
     - bo[m], output bias, 10 bits
     - 384 + 10 m
     -
   * - south
     - hidden shift, 4 bits
     - 464
     -
   * - south
     - output shift, 4 bits
     - 468
     -
   * - south
     - t[i], target tap, 8 bits
     - 472 + 8 i
     - i = 0 to 3 (a[k] to a[k-3])

Bits 504 to 511 of the south vector are not used. The map is the same for
every N from 4 to 8. Fields of neurons N and above are stored but not read.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Setup uncertainty
     - Hold uncertainty
   * - core_clk
     - 714 ps (1.40 GHz grade), 943 ps (1.06 GHz grade)
     - 10 ns
     - 28 ps
     - 8 ps
   * - apb_clk
     - 5 ns
     - 10 ns
     - 150 ps
     - 8 ps

943 ps is 1.06 GHz and 714 ps is 1.40 GHz, each rounded down to a whole
picosecond. Each product's layout is signed off at both periods (see Speed
grades). The two clocks are asynchronous in both modes, capture included.
Timing is signed off at SS (0.63 V, 100 C) with 5% on-chip variation, and
hold also at FF. The SRAM has only a typical view, so its arcs carry a 10%
derate.

Only the coefficient store crosses between the clocks. The APB side and the
core exchange each command with a four-phase request and acknowledge through
two-stage synchronizers (``npd_sync``). The staging word and the command
fields are held by the APB side while the request is up and are taken by core
flops that the synchronized request enables. The read data is held by the core
until the next read and is taken by APB flops that the synchronized acknowledge
enables. The ready flag and LOAD_OVERLAP reach the APB side through
synchronizers. Every crossing path is bounded to 943 ps in the constraints,
one core_clk period of the 1.06 GHz grade, with the hold check removed, so
the bound stays visible to timing sign-off. The bound stays 943 ps at the
1.40 GHz grade, because it limits wires and gates and the handshakes below
leave it at least two core_clk periods (1,428 ps at 714 ps).

A tag bit tells which command an acknowledge belongs to. The APB side keeps
the request and its tag (``request_tag``) in two flops, which cross together
through the two-bit synchronizer ``u_sync_request``. A new request raises the
request alone. Its end, normal or with apb_pslverr, drops the request alone
and sets ``tag_toggle``, and the tag toggles at the next apb_clk edge, the one
that ends the access phase. The next request rises at the edge that ends the
next setup phase at the earliest, one edge later again. Each change is thus
one bit, at least one apb_clk cycle after the previous one, and with the
943 ps bound the core never sees two changes out of order. A request therefore
reaches the core with a tag that has settled, and skew between the bits cannot
make the core take a command twice. The core takes the synchronized tag at
accept, acknowledges only while the synchronized request is high with that
tag, and drops the acknowledge when the request falls or the tag changes. The
acknowledge carries the tag back. The core sets that tag at the edge that ends
ISSUE, two core_clk edges before the acknowledge rises, and keeps it through
core reset, so the APB side never sees an acknowledge with the other command's
tag. The APB side ends a command, and fills the staging word for a read, only
on an acknowledge with its own tag. A command that a core reset cut (it ends
with apb_pslverr) and that the core carries out later anyway, because it never
saw the low gap of its request (with core_clk slow or stopped), finds the next
request with the other tag. It thus ends no later command and loads no read
data into the staging word.

The core takes the command's fields (CMD, the clear flag and the staging
word) at the accept edge, but the request it sees there was sampled two
edges earlier. A command that the APB side ends without an acknowledge,
because CORE_READY fell or an APB reset came, may have lost its request in
between, and firmware may then change the fields at once. The core therefore
looks at the synchronized request and tag again. At the edge that ends ISSUE
they show the request as it stood one edge before the accept edge, and at
the edge that ends ACCESS as it stood at the accept edge. Where either no
longer shows the command's own request (``command_cut`` in ACCESS), the core
returns to IDLE. From ISSUE it then selects no SRAM; from ACCESS the base's
SRAM write of that edge becomes a read, and the LOAD_OVERLAP clear is not
made. The wide derivative only reads in ACCESS and writes two edges later, so
its return to IDLE is enough. The APB side changes no field while the request
is up, and an APB reset clears the clear flag, like the tag, only at an edge
that finds the request already low, so the fields of a command that goes on
are those it was set up with. The check adds no cycle: the SRAM access stays
at the edge that ends ACCESS, and the LOAD_OVERLAP clear is made at that
edge, one edge before the acknowledge. The base and the compact gate the SRAM
write enable, not the chip enable, whose cone core_rst_n enters late: with
the check in that cone the compact's first layout missed setup by 8.1 ps at
the SRAM clock gates.

The length of a command follows from the same bounds. Take e as the apb_clk
edge that raises the request, the edge that ends the setup phase unless the
previous acknowledge is still seen. The request reaches the core within D
(943 ps), the core accepts at the third core_clk edge after it arrives (the
fourth when its synchronizer resolves late) and raises the acknowledge three
edges later, five for a write of the wide derivative. The acknowledge thus
reaches the APB side within 2D + 7 T\ :sub:`c` of e (2D + 9 T\ :sub:`c` for
that write). It passes two stages there, three when late, apb_pready rises at
the next edge and the access phase ends at the one after. With no load
pending the access phase thus lasts at most
4 + ceil((2D + 7 T\ :sub:`c`) / T\ :sub:`a`) apb_clk cycles, and never less
than 4. That is 6 at either grade and 9 at 3.3 ns, and with 9 T\ :sub:`c` for
a write of the wide derivative 6 at 714 ps and 7 at 943 ps. A command set up
right after the previous one ended first waits for that acknowledge to fall,
which takes up to 2D + 4 T\ :sub:`c` to come back from the edge that dropped
the request, and raises its request at the second apb_clk edge after the one
that takes the fall (the third when late). That adds up to
1 + ceil((2D + 4 T\ :sub:`c`) / T\ :sub:`a`) cycles, 2 at 714 ps and 3 at
943 ps. The two 943 ps figures, 7 for the write and 3 more, need the
synchronizers on both sides to resolve late, and with either one on time
they are 6 and 2. The tag adds nothing to these bounds. A rise leaves it as
it is, and it toggles at the edge that ends the previous access phase, before
any setup phase of the next command has ended.

An APB reset drops the request and clears ``tag_toggle`` at each of its edges,
and clears the tag and the clear flag at each edge that finds the request
already low. When a request is up, the tag thus changes one edge after the
request falls, and no step of a reset raises a request. A reset of two or
more cycles leaves tag 0, and so does a one-cycle reset that finds no request
up. A one-cycle reset that cuts a request leaves the tag, and the clear flag,
as they were. A command that the core still carries
out after an APB reset can therefore share its tag with the first request
after it, and Wide derivative, Meetings, gives the reset length and the
core_clk that keep its acknowledge from ending that request.

Resets are synchronous and active low, and each resets only its own domain
(see :doc:`interface`). There are two modes, ``func`` and ``shift``. In sign-off
``func`` holds scan_en at 0 by case analysis. ``shift`` times scan_en as an
input like any other, with 0 to 3 ns of the 10 ns cycle as its budget in
each domain, after that domain's own clock edge, so its rising and falling
edges are checked for setup and hold at SS and FF, and the capture paths are
timed at the shift clocks with it. The
layout flow's own constraints leave scan_en free with no input delay, because
a clock gate whose test enable is held at 1 passes no clock edge in the timer
and its registers would go unrepaired, and because half of 714 ps as its
budget made the scan_en tree the worst path at placement.

Scan is full scan with muxed scan flops (ASAP7 SDFH), 16 chains. Chain 15
holds the apb_clk flops and chains 0 to 14 the core_clk flops, so no chain
mixes clocks. Clock gates are ICG cells whose test enable is scan_en. The
scan ports stand in the RTL with scan_out tied low, and the layout flow swaps
the flops for their scan twins after the floorplan, stitches the chains by
location after global placement and stitches them again by clock leaf once
the clock tree stands (see Scan order and hold cells). The chains of each
product, and the files that describe them, are in :doc:`interface`, Scan.

Load status
-----------

The read-only APB register LOAD_STATUS at offset 0x018 lets firmware see
which coefficient set the detector runs with and count the loads that the
servo sequencer makes.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Contents
   * - 6:0
     - SET
     - 16 x head + zone of the last completed load
   * - 7
     - LOADED
     - At least one load has completed since the last core reset
   * - 15:8
     - LOADS
     - Loads completed since the last core reset, modulo 256
   * - 16
     - CANCELLED
     - A strobe has cancelled the write of an earlier strobe since the last
       core reset (see Cancelled loads)
   * - 31:17
     -
     - Read 0

A load is completed at the edge where it writes the coefficient flops, edge
c + 10 for a strobe in cycle c. At that edge three core_clk registers take
the new status: SET takes the set that the write stores, LOADED is set and
LOADS counts up by one. A write that a later strobe cancels does not happen,
so it is not counted. A core reset clears the three registers at every edge
at which core_rst_n is low, and it takes priority over a write at the same
edge. It also aborts a pending load, whose write then never happens, so a
strobe made before a core reset is never counted. Reads and writes of LOAD_STATUS end with no wait state and
apb_pslverr low, and a write changes nothing.

Strobes 9 cycles apart each complete a load, so the status can change every
9 core_clk cycles, faster than any synchronizer into apb_clk can follow, and
its fields must stay together. It therefore crosses as a 17-bit snapshot
under a free-running two-phase handshake:

* The APB side owns a request bit. The core passes it through a two-stage
  synchronizer, and a third core flop, the acknowledge, follows the
  synchronized request in every cycle. In a cycle in which the two differ the
  core copies the status into the snapshot register, so the snapshot and the
  acknowledge change at the same edge.
* The APB side passes the acknowledge through a two-stage synchronizer. In
  every apb_clk cycle in which the synchronized acknowledge equals the
  request, it toggles the request and copies the snapshot into the APB
  register that a read returns. The first such cycle after an APB reset only
  toggles the request.

So a new snapshot is taken in every round, whether the status changed or not.
The snapshot is held data. It changes only at an edge at which the core sees
a new request, and the APB side takes it only after the acknowledge of that
change has passed its synchronizer, so it has been stable for at least two
apb_clk periods when it is taken. The next request leaves the APB side at the
edge that takes it and needs at least two core_clk edges to pass the core's
synchronizer, so it also stays stable for two core_clk periods after that
edge. The constraints bound every path of the crossing (request, acknowledge
and snapshot) to 943 ps with ``set_max_delay`` at both grades, and the
two clocks are not declared asynchronous, so timing sign-off checks each
bound. 943 ps fits inside both windows, which are at least 1,428 ps long at
the 1.40 GHz grade and 1,886 ps at the 1.06 GHz grade.

A read therefore returns SET, LOADED, LOADS and CANCELLED of one state of
the core. The core takes its snapshots at increasing edges, and each one
replaces the previous one in the APB register, so two reads return states in
the order the core held them. A read may skip states, because a round takes 3 apb_clk
cycles at the specified clocks (4 when a synchronizer resolves late) and
loads can complete every 9 core_clk cycles.

Take T\ :sub:`c` and T\ :sub:`a` as the core_clk and apb_clk periods, a load
that completes at core_clk edge E, and a\ :sub:`1` as the first apb_clk edge
after E, the edge that ends the apb_clk cycle in which the load completed. In
the worst case a snapshot is taken at E itself, still with the old state. Its
acknowledge reaches the APB side's second stage at a\ :sub:`3` at the latest
(a\ :sub:`2` with no metastability), and the APB side takes it and toggles
the request at a\ :sub:`4`. The toggled request reaches the core's first
synchronizer stage within D, the 943 ps bound of the crossing, and the core
takes the next snapshot at most 4 T\ :sub:`c` after that (two stages, one
more edge for metastability, and the snapshot edge). That is before
a\ :sub:`5`, because D + 4 T\ :sub:`c` is 4,715 ps at the 1.06 GHz grade and
3,799 ps at the 1.40 GHz grade, less than T\ :sub:`a` = 5,000 ps. That snapshot holds the new state, and the
APB side takes it at a\ :sub:`8` at the latest. A read whose setup phase
starts at a\ :sub:`8` or later returns it, since apb_prdata is loaded from
the register at the edge that ends the setup phase. So a load that completed
K = 8 or more apb_clk cycles before the setup phase of a read is always seen
by that read, at either grade. For a slower core_clk, as in the testbench run at 3.3 ns,
K = 7 + ceil((D + 4 T\ :sub:`c`) / T\ :sub:`a`), which is 10 at 3.3 ns. The
testbench leaves D out of this sum, which gives the same K at 714 ps, 943 ps
and 3.3 ns. The bound
needs core_clk to run. While it is stopped the snapshot keeps the state of its
last edge.

A core reset clears the status in the core, and the next snapshot carries the
cleared state. No core reset reaches the handshake, so a reset cannot disturb
a snapshot in flight, and a read set up K or more apb_clk cycles after the
last edge of a core reset returns LOADED = 0 unless a load has completed since.
The order rule holds across a core reset only in the sense that the cleared
state is the newest one.

An APB reset clears the request, the APB stages of the acknowledge
synchronizer and the APB register, which then reads 0, the state that a core
reset gives. Take R as the last apb_clk cycle with apb_presetn low. At the
edge that ends cycle R + 1 the APB side toggles the request without taking a
snapshot. That toggle stands where a\ :sub:`4` stands above, so the APB side
takes the first snapshot at the latest at the edge that ends cycle R + K - 3,
R + 5 at the specified clocks. A read set up in cycles R + 1 to R + K - 3
returns 0 or that snapshot, and from cycle R + K - 2 on the rules above
apply. Either value is a whole state, and the first snapshot is newer than
every state read before the reset. The order rule and the bound K do not
reach across an APB reset: a read of 0 there does not mean that no load has
completed.

This needs the acknowledge that answers the cleared request to have reached
the first APB stage by the edge that ends cycle R + 1, where that stage samples
again. After the first apb_clk edge that samples apb_presetn low, the cleared
request takes up to D (the 943 ps bound) to reach the core, the core takes up
to 3 T\ :sub:`c` to pass it through its synchronizer and answer, and the
acknowledge takes up to D back. apb_presetn must therefore stay low for at
least ceil((3 T\ :sub:`c` + 2 D) / T\ :sub:`a`) apb_clk cycles with core_clk
running. At the 1.06 GHz grade that is 4,715 ps against 5,000 ps, so one
cycle is enough, with 285 ps to spare, and the two 943 ps bounds are what make
it so. At the 1.40 GHz grade it is 4,028 ps, one cycle with 972 ps to spare. With core_clk at 3.3 ns it is three cycles. A shorter reset can leave a
stale acknowledge in the synchronizer. The handshake then runs one transition
out of step until a pair cancels, and several snapshots can be taken while
they change, so reads can mix two states for a while.

The register takes 37 core_clk flops (SET, LOADED, LOADS and CANCELLED, the
synchronizer, the acknowledge and the snapshot) and 21 apb_clk flops (the
request, the first-round flag, the synchronizer and the APB register). It
touches no other register, port or latency.

Cancelled loads
~~~~~~~~~~~~~~~

CANCELLED, bit 16 of LOAD_STATUS, tells a cancelled load from a missing one.
LOADS does not count a load that a later strobe cancels, so without the flag
firmware would see a strobe sent too soon after another only as a missing load
(:doc:`interface`, Cancelled loads). The flag changes nothing else at the
ports or in the decisions.

The core follows a load with a step count. A strobe in cycle c is captured at
edge c + 1, and the count then runs from 2 in cycle c + 2 to 10 in cycle
c + 10, so that it equals j in cycle c + j. Each action of the load is decoded
in the cycle that ends at its edge, the coefficient write in cycle c + 9 for
edge c + 10. A later strobe in cycle c' is seen in cycle c' + 1, and the write
is still pending there when the count is 2 to 9, that is when c' - c is 1 to
8. Such a strobe suppresses the write and restarts the count, and the flag
register takes the same condition at the end of that cycle, edge c' + 2. At
the largest spacing, 8, that is edge c + 10, the edge of the write that did not
happen. A strobe in cycle c + 9 is seen in cycle c + 10, when the count is 10
and the write is done, so it sets nothing and starts a load of its own.

A core reset clears the flag at every edge at which core_rst_n is low and
takes priority over a cancelling strobe at the same edge. No load ever clears
it. The flag joins the snapshot as bit 16 and the APB register takes it with
the other fields, so the handshake, the bound K and the reset rules above hold
as they stand, with the edge that sets the flag in place of the edge of a
completed load. An APB reset clears only the APB register, and the first
snapshot after it carries the flag again. After a core reset every field,
the flag included, reads 0 once the cleared state has crossed.

The flag takes 2 of the register's core_clk flops (the flag and its bit of
the snapshot) and 1 of its apb_clk flops (its bit of the APB register).

Power, hold and spare cells
---------------------------

Every product clocks its SRAMs through clock gates, orders its scan chains
by clock leaf and carries spare cells over its rows. Release 2.0 brought the
three into the base layout.

SRAM clock gates
~~~~~~~~~~~~~~~~

In release 1.1 each SRAM clock pin takes every core_clk edge, and each edge
charges about 2.7 pJ of internal energy in the pin (1.345 pJ a transition in
the SRAM's Liberty), 2.85 mW per SRAM at 1.06 GHz. An SRAM only acts at an
edge where its chip enable is high, which happens during set loads and
commands. From release 2.0 each SRAM is therefore clocked through its own
clock gate (``u_coef.u_gate_sram0`` to ``u_gate_sram3``, the kit's ICG), and
each macro of the wide derivative through one of its own (Wide derivative):

.. list-table::
   :header-rows: 1

   * - Gate pin
     - Signal
   * - CLK
     - core_clk
   * - ENA
     - the SRAM's chip enable, sram_select & core_rst_n & !scan_en
       (sram_select & !scan_en in the wide derivative)
   * - SE
     - scan_en
   * - GCLK
     - the SRAM's clk pin

The gate latches ENA while core_clk is low, so the SRAM gets a rising edge
exactly at the edges where its chip enable is high, the only edges at which it
reads or writes. Decisions, latency and loop are unchanged. Between enabled
edges the SRAM's read data holds its last value, where a free clock left it
undefined in the kit's model. Nothing reads it there: the hold register, the
coefficient flops and the command read each take it one cycle after an
enabled edge. A core reset closes the gate with the chip enable, in the wide
derivative after the reset's first edge (Wide derivative, Macro chip
enables).
In scan shift the test enable opens the gate while the chip enable stays low,
so shift never writes an SRAM. A scan capture can, and the SRAM contents are
undefined after a scan test.

Each gate stands at its SRAM's clock pin and drives the pin through a BUFx12f.
A BUFx12f beside a buffer of the register tree drives the wire to the gate.
The layout flow tries that driver on the nearest leaf and on each buffer above
it, and keeps the one that brings the SRAM clock closest to 20 ps ahead of the
registers' mean arrival at SS and FF. The compact derivative aims at 18 ps and
also tries the tree's smaller buffers (Compact derivative). The SRAM inputs
need 50 ps of hold, and an earlier SRAM clock saves hold cells there, but it
costs the same amount of setup on the gate's enable, whose path starts at
core_rst_n with half the period as its budget. In release 2.0's layout a
50 ps lead left that path at +76.8 ps before routing (``runs/release20.rst``).

Scan order and hold cells
~~~~~~~~~~~~~~~~~~~~~~~~~

The chains are stitched by location after the first placement, and stitched
again once the clock tree stands. The reorder groups the flops of each clock
by clock leaf (the net at the flop's CLK pin) and takes the leaves west to
east. The core_clk flops, leaf after leaf, are cut into 15 chains of equal
length (287 or 288 flops), so that each cut splits at most one leaf, and
chain 15 takes the 208 apb_clk flops. Within a chain the flops of one leaf
follow the shortest next step, and ``SCAN_LEAF_ORDER`` sets the order of the
leaves:

- ``latency`` (``flow/config.mk``, so the base and the compact derivative)
  takes the leaves from the latest clock arrival at FF to the earliest, so
  that a link between two leaves launches no earlier than it captures and
  needs no hold cell.
- ``uturn`` (``flow/config_wide.mk``, the wide derivative) runs the leaves
  north along the western half of the chain and back south along the
  eastern half.

The last flop of each chain must be a reset flop that captures from its own
clock alone, and a chain without one trades its last flop for the nearest
such flop of another core chain. Neighbours on one leaf see the same clock
edge, so most links need no hold cell. The base takes the latency order
because in the U-turn order its scan links took 390 hold cells, 1,188 in all
against the limit of 1,165, on the first netlist of release 6.0
(``runs/release60.rst``). The wide derivative keeps the U-turn order.

Where a path still misses hold, repair may use the kit's hold cells (HB1xp67
to HB4xp67), which the flow's cell list used to bar with the other weak xp
cells. One of them replaces a chain of two or three BUFx2. The flow repairs
hold to 15 ps in hand and builds the clock tree to a skew bound of 30 ps.

The compact derivative holds the tree's skew to 20 ps and repairs hold to
10 ps in hand (``CLOCK_SKEW_LIMIT = 20`` and ``HOLD_SLACK_MARGIN = 10`` in
``flow/config_compact.mk``). Its coefficient flops and hold registers hang on
gated branches of their own, and on its first layout of release 6.0 the
coefficient branch came 26 ps later at FF than the hold register's, so hold
cells padded the load paths from the hold registers and the SRAMs into the
coefficient flops. With both settings it took 1,047 hold cells, and with
the skew bound alone 1,092 (``runs/release60.rst``). The layouts of release
6.1 keep every setting of this section.

The hold cells of each product's layout, against the limit of 1,165 (1,024
for the compact derivative, see Compact derivative):

.. list-table::
   :header-rows: 1

   * - Hold cells
     - Base
     - Wide derivative
     - Compact derivative
   * - On scan links
     - 290
     - 248
     - 199
   * - At the SRAMs
     - 61
     - 9
     - 28
   * - At ports
     - 110
     - 108
     - 92
   * - Elsewhere
     - 504
     - 155
     - 670
   * - Total
     - 965
     - 520
     - 989
   * - Run
     - ``runs/release61.rst``
     - ``runs/release61.rst``
     - ``runs/release61.rst``

Every product is within its limit, the compact derivative with 35 hold
cells to spare.

Spare cells
~~~~~~~~~~~

Fifteen clusters of spare cells stand on a grid over the rows: four columns
by three rows in the band between the SRAM pairs and three in the strip across
the top. No point of any row lies farther than 30 um from a cluster centre.
Each cluster holds 54 cells:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - INVx1, INVx2
     - 4, 2
   * - BUFx2, BUFx4
     - 4, 2
   * - NAND2x1, NOR2x1
     - 4, 4
   * - AND2x2, OR2x2, AO21x1
     - 2, 2, 2
   * - AOI21x1, OAI21x1
     - 3, 3
   * - XOR2x2, XNOR2x2
     - 2, 2
   * - SDFHx1 (scan flop)
     - 6
   * - TIELOx1, each tying up to 8 inputs
     - 12

Every input is tied low through the cluster's own tie cells and every output
is open. The spare flops' clock, D, SI and SE are tied like any input, so no
spare joins a clock tree or a chain until a fix wires it. The clusters are
placed and fixed after the power grid and the taps, ahead of the first global
placement, so the rest places around them. Their names follow
``spare_c<cluster>_<kind>_<n>`` (``spare_c3_nand2_1``, ``spare_c3_tie_0``).
They take 91.0 um², about 2% of the standard-cell area.

No product uses a spare cell.

Speed grades
------------

Each product's layout serves two speed grades. The 1.40 GHz grade runs
core_clk at 714 ps and the 1.06 GHz grade at 943 ps, the longest period that
the limits accept. Both are signed off on the product's one GDS, with the same
abstract and the same pair of Liberty models, because the models' arcs do not
depend on the period. Only the constraints differ: ``core_period_value`` in
the constraints, or the environment variable ``CORE_PERIOD_VALUE``, picks the
period, and the default is 714 ps. Everything else is as the requirements
state for 943 ps, at SS with 5% OCV and 28 ps uncertainty for setup, at SS and
FF with 8 ps for hold. The function, the latency of 39 cycles, one decision a
cycle and the loop of 12 cycles are the same at both grades.

The neighbours' budgets do not shrink with this block's clock, so the ports
keep them in absolute time: eq_* 380 ps in, ldpc_* 425 ps out, hz_* 470 ps
in, APB 2.5 ns. The other functional ports keep half the period, which at
714 ps leaves 357 ps of the core_rst_n input delay for the reset's fan-out.
At 714 ps every register path and the fixed port budgets lose 229 ps against
the 943 ps grade, and paths from and to half-period ports lose 114.5 ps.

Synthesis maps the logic at 943 ps. Mapped at 714 ps in release 3.0, the
netlist, with the flops counted as their scan twins, took 4,747 um², 55.2% of
the fixed core (``runs/release30.rst``), and the base's outline, fixed since
release 1.0, allows a start at 53% at most. The 943 ps netlist of release 6.1
takes 4,248.3 um², 52.5% (``runs/release61.rst``). The layout closes 714 ps
from placement on: repair sizes the cells and uses SLVT where a path needs it,
with 25 ps of setup in hand at the placement's estimate. No RTL register was
moved.
The loop's 12 cycles could in principle be rebalanced, but a register moved
across the loop can change the edge at which the coefficients are read
relative to a load step, and any such change must keep that edge.

The power goals are 23.5 mW at 714 ps and 19.0 mW at 943 ps, both at the
workload and leakage included, at TT (0.70 V, 25 C), the corner of the
figures they were set on. Each product's 714 ps sign-off at SS holds the same
goal, and at SS the lower supply leaves it more room. No goal is set at FF.
Release 2.0 took 16.95 mW at 943 ps, 16.0 pJ a decision. At 1.40 GHz the same energy is 22.4 mW, and 23.5 mW allows 16.8 pJ,
5% more, for the sizing and SLVT that the fast grade needs. The wide
derivative's goal at 943 ps is 17.5 mW (Wide derivative). SLVT stays at most
25% of the cells at both grades, since it is one layout.

The static drop limit, 3% per rail, holds at SS (0.63 V, 100 C), the corner
of the targets, and sign-off checks it at SS at 714 ps and at TT at both
grades. The 714 ps grade bounds the 943 ps one at each corner
(:doc:`integration`, Power and IR drop). At SS and 714 ps the worse rail drops
0.33% on the base, 0.29% on the wide derivative and 0.31% on the compact
derivative (``runs/release61.rst``). The check counts each SRAM at the
1.2 mW of the limits, a figure for 1.06 GHz, at every corner. Scaled with
the clock it is 1.585 mW at 1.40 GHz, so the drop was analysed a second time
with that figure, at TT, on release 3.0's layout (``runs/release30.rst``),
and the derivatives with their own SRAM figures on release 4.0's wide layout
(``runs/release40.rst``) and release 5.0's compact layout
(``runs/release50.rst``). These analyses were not repeated on the layouts of
release 6.0 or 6.1.

Wide derivative
---------------

The wide derivative is a second product for chips that take the kit's 256x256
SRAM (fakeram7_256x256, 33.25 x 84 um, 256-bit words, no write mask). It holds
the coefficients in two of them in place of the four 256x128, and keeps the
function, the register map, the ports, the pins and the abstract of the base,
so a chip's floorplan and firmware take either product unchanged. The
derivative is the same RTL built with the define ``NPD_WIDE_SRAM``, which its
design files (``design_wide.json`` and ``design_wide_standard.json``) give.
Only the coefficient store and its SRAM wrapper change, and the macros' chip
enables do not take core_rst_n (Macro chip enables). The product is built and
signed off as calicut_npd_wide (``PRODUCT=wide``), laid out from the RTL by
the same flow as the base.

Word map
~~~~~~~~

Firmware still addresses four SRAMs of 128-bit words. SRAM n at ADDRESS a is
one half of word a of macro n div 2, bits 127:0 for an even n and bits 255:128
for an odd n:

.. list-table::
   :header-rows: 1

   * - Macro
     - Bits 127:0
     - Bits 255:128
     - Place
   * - ``u_coef.u_sram01``
     - SRAM 0
     - SRAM 1
     - west end, hidden layer's fields
   * - ``u_coef.u_sram23``
     - SRAM 2
     - SRAM 3
     - east end, output layer's fields, shifts and target

A set load reads words 2s and 2s + 1 of both macros at edges c + 8 and
c + 9, exactly where the base reads its four SRAMs, and each macro's 256 bits
are the two slices that the base read from a pair. The north vector thus comes
from ``u_sram01`` and the south vector from ``u_sram23``, bit for bit as in the
base, and the load's edges, the 16-cycle window, the decisions, the latency of
39 cycles, one decision a cycle and the 12-stage loop stay as they are.

Commands
~~~~~~~~

A read takes the whole word and keeps the addressed half, so it takes as long
as in the base. The macro has no write mask, so a write of one 128-bit half is
a read-modify-write. The core's command steps are then:

.. list-table::
   :header-rows: 1

   * - Cycle after accept
     - Step
     - Action
   * - 1
     - ISSUE
     - chip enable and address registered for a read of word a
   * - 2
     - ACCESS
     - the macro reads word a at the edge that ends the cycle
   * - 3
     - MERGE
     - the hold register of that macro takes the word, and the chip enable
       and write enable are registered again
   * - 4
     - WRITE
     - the macro writes the staging word into the addressed half and the
       other half from the hold register
   * - 5
     - CAPTURE
     - acknowledge, as in the base

The hold register is the one that a load uses for its even words, so the
merge needs no new storage, only a 2:1 multiplexer in front of each macro's
write data. A write thus takes two core_clk cycles more than in the base,
1.43 ns at 714 ps and 1.89 ns at 943 ps, so apb_pready of a write can come up
to ceil(2 T\ :sub:`c` / T\ :sub:`a`) apb_clk cycles later, one at either
grade and two with core_clk at 3.3 ns. Reads and clears take the same time as
before.

Each macro has its own clock gate (``u_coef.u_gate_sram01`` and
``u_gate_sram23``), whose enable is the macro's chip enable, as each SRAM has
in the base. A load enables both macros at two edges, a read one macro at one
edge and a write one macro at two.

Meetings
~~~~~~~~

A load strobe. The core accepts no command at edges c + 2 to c + 9 of a
strobe in cycle c. A command accepted at edge c + 1, the strobe's capture
edge, reads at edge c + 3 and writes at edge c + 5. The load reads at edges
c + 8 and c + 9 and fills the hold register at edge c + 9, so it sees the
written word, and the merge is done before the load needs the hold register.
A command accepted after that is accepted at edge c + 10 at the earliest,
after the load has filled the hold register and at the edge of its
coefficient write. It reads at edge c + 12, fills the hold register at edge
c + 13 and writes at edge c + 14, so a strobe in cycle c + 9, whose reads are
at edges c + 17 and c + 18, sees the written word. The interface rules
(:doc:`interface`, Head and zone select) hold as written.

LOAD_STATUS. The snapshot handshake does not touch the command logic, so K is
still derived from D + 4 T\ :sub:`c` and stays 8 at both grades.

A core reset or CORE_READY falling. The enable register is reset
synchronously, so after the first edge that samples core_rst_n low (edge R)
no macro edge happens while core_rst_n is low. The access selected for edge R
itself completes (Macro chip enables). A reset whose edge R
comes before the write edge leaves the word as it was, and a reset whose edge
R is the write edge or a later one leaves the new half. The other half is
written only with its own value, read by the same command. CORE_READY falls
with the reset, and the APB side ends the command with apb_pslverr, as the
base does, and the addressed SRAM word then holds its old or its new value.

An APB reset. The core completes every step of a command that it accepted
before the reset's first edge, the write included, and none of one that it
accepts after that edge, unless the two edges nearly meet (Clocks, resets and
modes). A new request must not reach the CAPTURE of the old command. After
the first apb_clk edge that samples apb_presetn low, the old request needs up
to D + 3 T\ :sub:`c` to leave the core's synchronizer, and a write can still
reach CAPTURE 5 T\ :sub:`c` later (3 T\ :sub:`c` for a base command). A new
request can only be raised L + 2 apb_clk edges after that first edge, L being
the length of the reset in cycles, because CORE_READY must pass its
synchronizer again first. Timing alone would therefore need L of at least
ceil((D + 6 T\ :sub:`c`) / T\ :sub:`a`) - 2, more than the LOAD_STATUS term
ceil((3 T\ :sub:`c` + 2 D) / T\ :sub:`a`) once core_clk is slower than 3.65 ns.
The derivative adds one core flop instead, ``request_lost``, which is set when
the core sees the request low after accepting a command and makes CAPTURE
withhold the acknowledge. An old command then never answers a new request,
provided that core_clk runs until the drop has left the synchronizer, and the
minimum APB reset stays the LOAD_STATUS term at every period. An old command
that reached CAPTURE before the drop reached the core still acknowledges, as
in the base, and that acknowledge has reached the APB side by cycle R + 3 when
the reset meets the LOAD_STATUS term. The base and the compact derivative have
no such flop, and their CAPTURE comes 3 T\ :sub:`c` after accept. They need L
of at least ceil((D + 4 T\ :sub:`c`) / T\ :sub:`a`) - 2, which exceeds the
LOAD_STATUS term only with core_clk slower than D + 2 T\ :sub:`a` (10.9 ns),
and core_clk running until that CAPTURE, at most D + 6 T\ :sub:`c` after the
first edge that samples apb_presetn low. The tag covers only part of this
case. The old command shares its tag with the first new request when its own
tag is 0, which every odd request after a reset that left tag 0 carries, and
when a one-cycle reset cut it, since that reset leaves the tag as it was
(Clocks, resets and modes). Otherwise the tags differ and its acknowledge
cannot end the new command.

Scan. In shift the chip enables are held low by scan_en and the clock gates
pass the clock, as in the base, so shift neither reads nor writes a macro. A
capture cycle can, and the contents are undefined after a scan test.

Layout
~~~~~~

The derivative has its own layout in the same outline (197.1 x 98.55 um), with
the base's pins, and its abstract equals ``views/calicut_npd.lef`` byte for
byte. ``u_sram01`` stands upright at the west end of the core, mirrored so
that its pins face east, and ``u_sram23`` at the east end with its pins facing
west. Each keeps a 3 um pin channel. The two macros take 5,586 um² against
5,618 um² for the four, and the band between their pin channels is 122.4 um
wide against 102.1 um (``runs/release61.rst``). All 523 signal pins of a
macro lie on its inner edge, 267 more than on one 256x128, which makes pin
escape and the channel in front of each macro the floorplan's main risk. The
grid, the clock gates at the macros' clock pins and the spare cells
(15 clusters over the wider band) follow the base, and the scan chains are
stitched in the U-turn order (Scan order and hold cells). Both grades are
signed off on this one layout, with the port budgets of the base.

The write data of each macro comes from the command flops and the hold
register through the merge multiplexer, all of which stand beside the pins.
Those registers change only at edges at which no macro writes: the command
flops at accept, the hold register at MERGE and at a load's hold capture,
when the macro reads or is idle. The same-edge hold check at wd_in is
therefore false, and the constraints remove it (from core_clk through the
wd_in pins to core_clk). An assertion in ``npd_coef`` checks the rule in
every simulation of the derivative: in a cycle that ends with a write edge,
neither hold register's clock gate nor the command gate may be enabled. The
exception rests on functional operation. A scan capture edge can write a
macro from a scan-loaded state while a hold register takes a new value, which
does no harm, since the SRAM contents are undefined after a scan test.
Without the exception, the first layout of release 4.0 took 470 hold cells at
wd_in and 1,212 in all, over the limit of 1,165 (``runs/release40.rst``). The
floorplan's setup repair of the derivative also keeps to the flow's cell list
(``FLOORPLAN_DONT_USE``), which the base's repair does not. Without it, that
repair sized cells down to weak xp cells, whose light loads speed up
clock-to-Q on scan links and cost hold cells there.

In the kit's models the 256x256 has the same leakage as the 256x128,
128.9 uW, and the same internal energy at a clock edge, so two macros leak half
of what four do. That saving is the models', which give both sizes the same
figures. The limits count each 256x128 at
1.2 mW as if it read every cycle at 1.06 GHz. The derivative's configurations
count each 256x256 at twice that, for twice the bits a read: 2.4 mW at 943 ps
and 3.17 mW at 714 ps (2.4 mW scaled by 943 / 714). Sign-off refuses a power
figure for a macro that the layout lacks, so the derivative's configurations
include the locked limits without their 256x128 entry
(``signoff/calicut_npd_wide.limits.toml``, written and checked by
``scripts/wide_limits.py``). The power goals are
23.5 mW at 714 ps, that of the base, and 17.5 mW at 943 ps, where the base
(release 3.0) took 17.06 mW with the same SRAM allowance of 4.8 mW
(``runs/release30.rst``).

Macro chip enables
~~~~~~~~~~~~~~~~~~

The macros' chip enables take no core_rst_n term, where the base's SRAMs
have ``sram_select & core_rst_n & !scan_en``:

.. code-block:: systemverilog

   assign sram_enable = sram_select & {MACROS{!scan_en}};

The same net drives each macro's chip enable and its clock gate's enable, so
a reset term gives the reset pin a short path of a few gates into a pin that
must hold past the macro's clock, which arrives after the whole tree and the
gate. In release 4.0's wide layout that path missed input hold with no
driver by 3.0 ps at FF, into the chip enable of ``u_sram23``, and the
post-route repair that raised it by 7.3 ps took 14.2 ps from the mode's worst
setup (``runs/release40.rst``, :doc:`design_review`, R7-10).

A reset term would do nothing that the enable register does not already do.
``sram_select`` has a synchronous reset, so it is 0 from the first edge that
samples core_rst_n low (edge R) until the reset ends, and the term would only
drop the access selected for edge R itself. Without it that access
completes, which makes a difference only to a write whose WRITE step ends at
edge R: the word then takes its new value (:doc:`interface`, Wide derivative,
Core reset). Every other step reads or does nothing at edge R, and a read at
edge R is never captured, because the command and any load end there. The
base and the compact derivative keep the term. With no reset term, the worst
input hold of core_rst_n with no driver at FF is +26.8 ps, into
``u_coef.sample_weight[210]`` (``runs/release61.rst``).

The scan enable term stays, so no macro is enabled in shift, and the rule
behind the write-data hold exception holds: ``sram_write`` is high only in
WRITE, in which neither hold register's gate nor the command gate is
enabled. The assertion in ``npd_coef`` checks it in every simulation, reset
cycles included.

At power-up the enable register is unknown until edge R, so one access of
unknown kind can happen there. The SRAM contents are undefined at power-up,
and no firmware write can come before the reset ends, provided core_rst_n
is low from power-up with core_clk running and no APB command comes before
both resets are high (:doc:`integration`, Firmware and sequencer rules).
The clock gates are closed from edge R to the end of the reset, and the
coefficient flops and ideal values are reset through their own gates, so no
unknown SRAM output reaches them.

Compact derivative
------------------

The compact derivative, from release 5.0, is a third product for chips that
are costed on die area: the base, with its RTL, netlist, four 256x128 SRAMs,
register map and both speed grades, in an outline of 172.8 x 98.55 um. That is
17,029 um² against 19,424 um², 12.3% less an instance and 4,790 um² less on a
chip that carries two. The design files ``design_compact.json`` and
``design_compact_standard.json`` name the base's sources without a define, so
synthesis gives the base's netlist byte for byte, and ``make compact-netlist``
compares the two.

Outline and pins
~~~~~~~~~~~~~~~~

The height stays 98.55 um, so the west and east pins keep their rows: the
equalizer abuts the west edge as before, and the LDPC front end's channel
keeps its rows on the east edge. The core keeps the margin of 1.08 um, which
gives 170.64 x 96.39 um (357 rows of 3,160 sites). The base's netlist, with
the flops counted as their scan twins, and the four SRAMs take 9,866.2 um²,
60.0% of this core against 52.5% in the base (``runs/release61.rst``). The
compact thus departs from the 53% start and the 2:1 outline of the floorplan
rule above, by the choice of its outline. ``flow/floorplan.tcl`` stops above
61%, and the floorplan check holds the compact to 172.8 x 98.55 um and 60%.

Every signal pin keeps the layer and the shape of ``views/calicut_npd.lef``.
The west pins keep their place, and the three east pins (ldpc_*) move with the
east edge, 24.3 um west, on their rows. The north pins (APB and head/zone
select, x 0.8 to 115.7 um) and the south pins (clocks, core reset and scan,
x 49.3 to 146.8 um) all lie inside the narrower edges, so they keep their x
from the west edge and their order. A chip's north and south connections
therefore stay where they were, and only the east neighbour moves. The
abstract is ``views/compact/calicut_npd.lef``, and ``make abstract-pins``
compares it with the base's pin by pin, together with the supply straps and
the obstructions.

Floorplan
~~~~~~~~~

The SRAMs stand as in the base, SRAMs 0 and 1 at the west end and 2 and 3 at
the east end, pins facing the band, with the 10 um channel inside each pair
and the 3 um pin channel in front of it. Each 256x128 is 16.72 x 84 um. The
band between the pairs narrows from 102.1 um to 77.8 um (x 47.5 to 125.3),
and the strip across the top (y 87.2 to 97.5) runs over the SRAMs as before.
The data flow is the base's: samples in on the west, the layers and the
branch metrics in the band, the detector toward the east pair and decisions
out on the east edge.

The grid is the base's, counted from the same origin. Its M9 straps, the
supply pins, keep their places, and 16 of each net's 18 fit the narrower
outline. The spare cells stay at 15 clusters of 54 cells (810 cells), four
columns over the narrower band at three heights and three clusters over the
top strip, so that no point of a row is farther than 30 um from a cluster.

Three settings of the compact's layout follow from its first route
(``runs/release50.rst``). The wide derivative uses none of them, and the base
takes the third as well:

- The eight registers that capture from hz_* are held in a 10 x 5 um box on
  the north edge, under their pins. Placed freely they went 80 um south, and
  the top's driver then charged that wire on the 470 ps budget.
- The driver of each SRAM clock is chosen among the tree's three buffer
  sizes as well as its nets, for a lead of 18 ps at the tree's estimate. The
  leaves lie closer to the SRAM pins in the narrower core, and the largest
  driver alone brought the SRAM clocks up to 38 ps early, outside the 0 to
  35 ps window of the SRAM clock gates.
- The scan chains, stitched again after the tree, take their clock leaves
  from the latest arrival at FF to the earliest, so that a link between two
  leaves launches no earlier than it captures and needs no hold cell.

Its first layout of release 6.0 added two settings of its own, a clock tree
skew bound of 20 ps and a hold margin of 10 ps in the repair after the tree
(Scan order and hold cells).

The post-route repair of the compact times the shift mode as sign-off does,
with scan_en an input under the 3 ns budget. The base's repair keeps the case
analysis that func sets on scan_en when it reads shift, so it times shift
with scan_en held at 0. Both grades are signed off on the one layout with the
base's port budgets.

The targets are those of the base: 23.5 mW at 714 ps, 19.0 mW and at least
+100 ps of setup at SS at 943 ps, and the locked limits with a die area of at
most 17,030 um². Hold cells stay at most 1,024, the base's count in release
3.0, and the own checks pass at both grades. The layout of release 6.1 meets
both, with 989 hold cells and all 9 own checks passed at each grade
(``runs/release61.rst``).

Verification
------------

The reference model ``model/npd_model.py`` follows this document and the
interface document cycle by cycle at the core_clk ports. It also writes the
test cases in ``tests/cases`` from a channel model: random NRZ data through a
4-tap target with transition jitter, a dibit shift, correlated noise and
baseline wander, and coefficient sets whose output layer is fitted to that
noise. Over 200,000 bits the fitted sets cut the bit errors from 1.94e-2 to
4.31e-3 on one zone and from 6.75e-3 to 5.22e-3 on the other, against the same
detector with every prediction 0 (``python3 model/npd_channel.py --ber
200000``, N = 8).

The self-checking testbench in ``tb/`` has its own reference model, written
from this specification, and compares every output in every cycle after reset.
Its runs are listed in ``tb/README.rst``.

Floorplan
---------

calicut_npd is one flat macro with a 2:1 outline, wide east-west. The outline
was derived once from the frozen netlist and is now fixed. The wide derivative
keeps it, and the compact derivative departs from it by the choice of its own
(Compact derivative). The rule takes the cell area, with every flop counted as
its scan twin, plus the four SRAMs, over a starting utilization of 53%, makes
the core twice as wide as it is high, rounds it to whole rows and sites and
adds a margin of 1.08 um on each side. For the N = 8 netlist (26,390 cells)
the cells come to 4,217.5 um² and the SRAMs to 5,617.9 um², so the core needs
18,556 um². Whole rows and sites give a core of 194.94 x 96.39 um (357 rows)
and a die of 197.1 x 98.55 um, 19,424 um², at a starting utilization of 52.3%.

The layout flow takes the die and the core from ``DIE_AREA`` and
``CORE_AREA`` in ``flow/config.mk``. ``flow/floorplan.tcl`` stops with an
error if the netlist it is given fills more than 53% of that core (61% for
the compact derivative), and the floorplan check in CI fails on any other
die. A larger netlist therefore breaks the build instead of moving the
outline that the hand-off carries. The script tests the starting utilization
itself and prints the rule's die only for information, because the rule can
round up a netlist that fits. The base's cells as they stand come to
4,248.3 um² (synthesized at 943 ps, Speed grades), and with the four SRAMs
they fill 52.5% of the fixed core. The wide derivative's come to 4,315.2 um²
and fill 52.7% with its two macros, and the rule's die for them rounds up by
one row and a few sites to 197.64 x 98.82 um (``runs/release61.rst``).

The SRAMs stand upright in pairs, SRAMs 0 and 1 at the west end and 2 and 3 at
the east end, each pair with a 10 um channel between its two SRAMs and with
every pin edge facing the band in the middle. The plan laid them on their
sides along the north and south edges, but the floorplan trial showed that the
router can't reach the pins of a turned SRAM: every via onto a turned M4 pin
reaches into the abstract's M4 obstruction (``runs/floorplan_trial.rst``). The
wide derivative stands one macro at each end in place of each pair (Wide
derivative, Layout). The datapath band runs west to east between the pairs,
with the window at the west end, the two layers and the branch metrics in the
middle and the detector at the east end beside the decision outputs. The
sample pins stand on the west edge and the decision pins on the east edge, in
the strips above the SRAM pairs. The APB and head/zone pins stand on the north
edge, and the clocks, the core reset and the scan ports on the south edge.

Signals route on M2 to M7. The grid has M1 and M2 rails, M5, M6 and M7 straps
and an M8 and M9 mesh whose M9 straps are the block's supply pins, and every
M4 supply stripe of every SRAM has a via from the grid. The straps were sized
for the 3% limit on static drop, with each SRAM counted at 1.2 mW. The clock
trees run on M5 and above, and the SRAM clock gates join the register tree
after it is built. Taps stand within 30 um of every cell.

Size
----

The hidden-neuron count N sets the size. Synthesis gave 18,951, 25,552 and
32,315 cells at N = 4, 6 and 8 (``runs/size.rst``), so no N in the allowed
range comes within 10% of the planned 48,000 placed cells, and N = 8 comes
nearest. After the coefficient-only rows were rebuilt as carry-save trees the
N = 8 netlist had 26,390 cells, and the routed block of release 1.0 had
29,948 standard cells and the four SRAMs (``runs/closure.rst``). The planned
size is corrected to that figure. Nothing was padded or cut.

The layouts delivered have these standard cells, with the SRAMs of each
product:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Wide derivative
     - Compact derivative
   * - Placed standard cells
     - 29,772
     - 29,740
     - 29,966
   * - Standard-cell area
     - 4,560.3 um²
     - 4,612.9 um²
     - 4,575.9 um²
   * - Run
     - ``runs/release61.rst``
     - ``runs/release61.rst``
     - ``runs/release61.rst``
