Interface of calicut_npd
========================

calicut_npd takes one equalized sample per core_clk cycle on its west edge and
returns one hard decision per cycle on its east edge, a fixed 39 cycles later.
Firmware writes the coefficient sets into the block's SRAMs over APB, and the
servo sequencer selects the set for the current head and zone with a strobe.
This document gives everything that can be seen at the ports and registers. It
holds for the three products, the base, the wide derivative and the compact
derivative, except where a section says otherwise (Resets, Scan, Wide
derivative, Compact derivative). The arithmetic of the detector is in
:doc:`specification`.

Cycles are counted from the cycle in which a sample or strobe is on the pins
(cycle 0). Edge n is the rising edge of core_clk that ends cycle n - 1, so a
value on the pins in cycle 0 is captured at edge 1.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - core_clk
     - in
     -
     - Core clock in functional mode, 1.40 GHz (714 ps) or 1.06 GHz (943 ps)
       by speed grade, and 100 MHz in scan shift.
   * - core_rst_n
     - in
     - core_clk
     - Synchronous reset of the core domain, active low.
   * - eq_sample[7:0]
     - in
     - core_clk
     - Equalized sample, two's complement.
   * - eq_valid
     - in
     - core_clk
     - eq_sample holds a sample in this cycle.
   * - eq_sync
     - in
     - core_clk
     - First sample of a sector. Meaningful only with eq_valid.
   * - ldpc_dec
     - out
     - core_clk
     - Hard decision (1 for the level +1, 0 for -1). 0 whenever ldpc_valid is low.
   * - ldpc_valid
     - out
     - core_clk
     - eq_valid delayed by 39 cycles.
   * - ldpc_sync
     - out
     - core_clk
     - eq_sync delayed by 39 cycles, also with eq_valid low, so it is
       meaningful only with ldpc_valid.
   * - hz_load
     - in
     - core_clk
     - One-cycle strobe that loads the set of hz_head and hz_zone.
   * - hz_head[2:0]
     - in
     - core_clk
     - Head of the set, sampled with hz_load.
   * - hz_zone[3:0]
     - in
     - core_clk
     - Zone of the set, sampled with hz_load.
   * - apb_clk
     - in
     -
     - APB clock, 200 MHz, asynchronous to core_clk.
   * - apb_presetn
     - in
     - apb_clk
     - Synchronous reset of the APB domain, active low.
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - apb_clk
     - APB control (AMBA APB3).
   * - apb_paddr[11:0]
     - in
     - apb_clk
     - Byte address. Bits 1:0 are ignored.
   * - apb_pwdata[31:0]
     - in
     - apb_clk
     - Write data.
   * - apb_prdata[31:0]
     - out
     - apb_clk
     - Read data, valid while apb_pready is high in the access phase of a read, else 0.
   * - apb_pready
     - out
     - apb_clk
     - Ends the access phase. Low from the first apb_clk edge that samples
       apb_presetn low until the reset ends.
   * - apb_pslverr
     - out
     - apb_clk
     - Error response, valid with apb_pready.
   * - scan_en
     - in
     - both
     - Scan shift enable. Held at 0 in functional operation.
   * - scan_in[15:0]
     - in
     - both
     - Scan chain inputs. Chain 15 holds the apb_clk flops, chains 0 to 14 the core_clk flops.
   * - scan_out[15:0]
     - out
     - both
     - Scan chain outputs, driven by the last flop of each chain.

Every output is driven straight from a flip-flop, so no path runs from an input
port to an output port inside a cycle.

The function is the same at any core_clk period of 714 ps or more and with
either clock stopped, provided that every APB reset meets the length and the
running core_clk that Resets gives for the period. Only the figures given as
formulas of T\ :sub:`core` change. While apb_clk is stopped the core runs on
and takes hz_load, and a command in flight ends once apb_clk runs again. A
command set up while core_clk is stopped ends once core_clk runs again.

Samples and decisions
---------------------

The pipeline advances in every cycle and never stalls. A cycle with eq_valid
low carries the sample 0 through the detector, and its branch metrics are 0,
so the trellis keeps running through gaps. Sectors of 4,096 samples follow each
other with no gap, and the trellis runs on across the boundary. eq_sync does
not reset anything inside the block.

In cycle k + 39, ldpc_valid follows eq_valid and ldpc_sync follows eq_sync
of cycle k, each on its own, and ldpc_dec is the decision for the sample of
cycle k. The latency does not depend on gaps, loads or APB traffic. The
decisions are defined bit for bit in :doc:`specification` and by the
reference model ``model/npd_model.py``.

Head and zone select
--------------------

A strobe on hz_load in cycle c selects set s = 16 hz_head + hz_zone. The
block then reads words 2s and 2s + 1 of all four SRAMs (of both macros in the
wide derivative) and writes the coefficient flops at fixed edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - c + 1
     - hz_load, hz_head and hz_zone are captured.
   * - c + 8
     - The SRAMs read word 2s.
   * - c + 9
     - The SRAMs read word 2s + 1. Word 2s is held in a register.
   * - c + 10
     - Every coefficient flop takes the new set.
   * - c + 11
     - The 16 ideal branch values are computed from the new target taps.

Each stage reads its coefficients from the flops while it works on a sample, so
a sample switches to the new value of a field when its stage passes the write
edge. For a strobe in cycle c, sample k (on the pins in cycle k) uses the new
value of each field when:

.. list-table::
   :header-rows: 1

   * - Fields
     - Read at edge
     - New set from sample
   * - sample weights, decision weights, hidden biases
     - k + 4
     - c + 7
   * - hidden shift
     - k + 6
     - c + 5
   * - output weights, output biases
     - k + 7
     - c + 4
   * - output shift
     - k + 9
     - c + 2
   * - ideal branch values (from the target taps)
     - k + 10
     - c + 2

So every sample up to cycle c + 1 uses only the old set, and every sample
from cycle c + 7 uses only the new one. The servo sequencer must send no valid
sample in cycles c + 1 to c + 16. A valid sample in that window is still
processed, with the fields that the table gives, and sets the sticky status bit
LOAD_OVERLAP. The window of 16 cycles leaves room for a later change of the
edges.

A strobe in cycle c' cancels the write of an earlier strobe in cycle c when the
write is still ahead, that is when c' is at most c + 8. The load then
restarts, and the old set stays in the flops until edge c' + 10. A strobe in
cycle c + 9 lets the first write happen at edge c + 10 and writes again at
edge c + 19. A strobe that cancels a write also sets the flag CANCELLED in
LOAD_STATUS (see Cancelled loads).

A load has priority over SRAM commands from APB. The core accepts no command
at edges c + 2 to c + 9, while the load reads the SRAMs, so a command whose
request arrives then waits for that load with apb_pready low. It is accepted
at edge c + 10 at the earliest, and reaches an SRAM after the coefficient
write of that edge. A strobe in cycle c' = c + 1 to c + 8 restarts the load
and moves that edge to c' + 10, but a strobe in cycle c + 9 does not hold the
command back. Strobes 9 cycles apart therefore leave one accept edge each,
and a command waits only for the load in progress.

The request of a command leaves the APB side at the apb_clk edge that ends
the setup phase (later when the previous command's acknowledge has not yet
fallen, see Commands) and reaches the core within 943 ps. The core accepts
the command at the third core_clk edge after its request arrives (the fourth
when the synchronizer resolves late), unless a load is pending. A load whose
strobe is captured at or after that edge reads the data that the command
writes, and a load captured earlier reads the old word. This holds for the
wide derivative too, whose write reaches the macro two edges later.

hz_load is accepted in every cycle in which core_rst_n is high, whatever the
state of the APB side.

APB registers
-------------

The APB slave follows AMBA APB3. Register accesses complete with no wait
state. Writes to CMD, and writes of 1 to STATUS bit 1, start a command to the
core and hold apb_pready low until the command ends.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 68

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - DATA0
     - RW
     - Bits 31:0 of the 128-bit staging word.
   * - 0x004
     - DATA1
     - RW
     - Bits 63:32 of the staging word.
   * - 0x008
     - DATA2
     - RW
     - Bits 95:64 of the staging word.
   * - 0x00C
     - DATA3
     - RW
     - Bits 127:96 of the staging word.
   * - 0x010
     - CMD
     - RW
     - Bits 7:0 ADDRESS (SRAM word), bits 9:8 SRAM (0 to 3), bit 16 WRITE.
       Other bits read 0. A write starts the command. A write updates the
       register even when its command ends with apb_pslverr.
   * - 0x014
     - STATUS
     - RO, bit 1 W1C
     - Bit 0 CORE_READY, bit 1 LOAD_OVERLAP. Other bits read 0.
   * - 0x018
     - LOAD_STATUS
     - RO
     - Bits 6:0 SET, bit 7 LOADED, bits 15:8 LOADS, bit 16 CANCELLED. Other
       bits read 0. A write ends without error and changes nothing.

An access to any other offset ends with apb_pslverr high, changes nothing and
reads 0. DATA0 to DATA3 and CMD are not reset by apb_presetn, and their value
after power-up is undefined.

Commands
--------

A write to CMD with WRITE set copies the staging word into the addressed SRAM
word. With WRITE clear it reads the SRAM word into the staging word, and DATA0
to DATA3 then return it. A write of 1 to STATUS bit 1 clears LOAD_OVERLAP in the
core. Each command takes a four-phase request and acknowledge handshake with
the core, through two-stage synchronizers. With no load pending, the access
phase of a command lasts 4 to 6 apb_clk cycles at either grade, and a write
of the wide derivative can take one more at 943 ps. A command set up right
after the previous one ends first waits for the previous acknowledge to
fall, which can add up to two cycles at 714 ps and three at 943 ps. The
bounds are derived in :doc:`specification`, Clocks, resets and modes.

A command ends with apb_pslverr high, and is not carried out, when CORE_READY is
low at the edge that ends its setup phase, as the APB side sees it through its
synchronizer. A command that has started ends with apb_pslverr high
if CORE_READY falls before the core acknowledges it. In that case it may or may
not have been carried out: the SRAM word holds its old or its new value, and
firmware writes it again. A read that ends without error always returns the
stored word. A read command that ends with apb_pslverr leaves DATA0 to DATA3
unchanged.

The request crosses to the core with a tag bit. A new request leaves the tag
as it is. The end of the request, with or without apb_pslverr, drops the
request, and the tag toggles one apb_clk edge later, before the next request
can rise. Each request thus carries the opposite tag to the one before it,
except across an APB reset (Resets). The core returns the tag of the command
it carried out with its acknowledge, and the APB side ends a command only on
an acknowledge with the command's own tag. A command that a core reset cut,
and that the core carries out later anyway, therefore cannot end the next
command or load its read data into DATA0 to DATA3, and the next command waits
for its own acknowledge.

The write data and address of a command are taken from DATA0 to DATA3 and CMD,
which no APB transfer can change while the command runs, because apb_pready is
low. Once a command has ended with apb_pslverr, or an APB reset has cut it,
firmware may write them at once. The core takes them at the core_clk edge at
which it accepts the command and goes on only if the request was still up at
that edge, which its synchronizer shows before the SRAM access. A command that
the APB side has already ended is therefore carried out with its own fields or
not at all: it never writes data staged after it, and a cut clear writes no
SRAM word.

Status
------

CORE_READY is the core's ready flag, seen through a two-stage synchronizer. A
core reset clears the flag. The core sets it again in the first cycle after the
reset in which it sees the APB request low, so even a one-cycle core reset is
seen by the APB side when the core has already seen the request of a pending
command. A reset of a few core_clk cycles that ends before the request has
crossed can go unseen, and the command is then carried out normally.

LOAD_OVERLAP is set in the core by a valid sample in cycles c + 1 to c + 16 of
a strobe in cycle c, at edge k + 2 for a sample in cycle k, and stays set until
a clear command or a core reset. A core reset clears it at every edge at which
core_rst_n is low, ahead of a sample at that edge. It is read through a
two-stage synchronizer. The core clears the flag one core_clk edge before it
acknowledges the clear command, so a STATUS read set up after a clear command
has ended returns LOAD_OVERLAP 0 unless a valid sample in a load window has
set it since.

Load status
-----------

LOAD_STATUS tells firmware which coefficient set the detector runs with, how
many loads have completed and whether a strobe has cancelled a load:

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
       core reset
   * - 31:17
     -
     - Read 0

A load is completed at the coefficient write, edge c + 10 of a strobe in
cycle c. A strobe whose write a later strobe cancels is not counted, and
neither is a load that a core reset aborts, even at the write edge itself. The
register is a copy of the core's state that a free-running handshake renews
every 3 or 4 apb_clk cycles, so:

* A read returns SET, LOADED, LOADS and CANCELLED of one state of the core,
  never fields of two loads.
* Two reads return states in the order the core held them. A read may skip
  loads, since loads can complete every 9 core_clk cycles.
* A load that completed 8 or more apb_clk cycles before the setup phase of a
  read is always seen by that read, as long as core_clk runs. In general
  the bound is K = 7 + ceil((943 ps + 4 T\ :sub:`core`) / T\ :sub:`apb`)
  cycles, 943 ps being the bound of the crossing paths.

For example, firmware that expects the sequencer to have made three loads
since its last read, and reads LOAD_STATUS at least 8 apb_clk cycles after the
last of them, finds LOADS higher by exactly three and SET equal to the last
set selected. The derivation is in :doc:`specification`, Load status.

Cancelled loads
~~~~~~~~~~~~~~~

LOADS counts completed loads only, so a strobe that cancels an earlier one
shows up as a count lower than firmware expected, the same as a strobe that
never came. CANCELLED tells the two apart: the first is a strobe sent too
soon after another, the second a missing one.

CANCELLED is set by a strobe in cycle c' that cancels the write of an earlier
strobe in cycle c, which is the case when c' - c is 1 to 8 cycles. The strobe
is captured at edge c' + 1, and the flag is set at the next edge, c' + 2:

.. list-table::
   :header-rows: 1

   * - c' - c
     - Write of the strobe in cycle c
     - CANCELLED
   * - 1 to 8
     - cancelled
     - set at edge c' + 2, which is edge c + 3 to c + 10
   * - 9 or more
     - at edge c + 10
     - unchanged

For example, strobes in cycles 100 and 108 set the flag at edge 110, the edge
at which the first write would have happened. Strobes in cycles 100 and 109
leave it as it was, because the first load completes at edge 110 and the
second at edge 119. In a chain of close strobes each one that cancels the one
before sets the flag, which does not count them. A strobe in a cycle with
core_rst_n low is not taken, and a core reset aborts every pending load, so
no strobe cancels one made before a core reset.

The flag stays set until a core reset, whatever loads follow. A core reset
clears it at every edge at which core_rst_n is low, and takes priority over a
strobe at the same edge, so a strobe in cycle c' followed by core_rst_n low in
cycle c' + 1 leaves the flag clear. A read set up 8 or more apb_clk cycles
after the last edge of a core reset (the bound above for a slower core_clk)
returns 0x00000000, with SET, LOADED, LOADS and CANCELLED all 0, until the
next load or cancelling strobe.

CANCELLED crosses in the same snapshot as the other three fields, so the
rules above hold for it too. A read never returns it with fields of another
state, and a flag set 8 or more apb_clk cycles before the setup phase of a
read is always seen by that read. An APB reset does not clear the flag, which
is held in the core. The register reads 0 after an APB reset until the first
new snapshot arrives, as for the other fields, and that snapshot shows the
flag again.

Firmware that finds LOADS lower than it expected reads CANCELLED. If the flag
was clear at the previous read and is set now, the sequencer sent a strobe
too soon after another. If it is still clear, a strobe went missing. A flag
that was already set at the previous read says nothing about the new
interval, because only a core reset clears it. For example, firmware that
expects three loads, finds LOADS higher by two and sees CANCELLED newly set
knows that at least one strobe came 8 or fewer cycles after the one before
it.

Resets
------

core_rst_n and apb_presetn are synchronous to their own clocks and each resets
only its own domain.

A core reset clears the path metrics, survivors, sample window, tentative
decisions, the valid and sync delay lines, the coefficient flops and ideal
values, any pending load, LOAD_OVERLAP, the ready flag and the fields of
LOAD_STATUS (SET, LOADED, LOADS and CANCELLED). The datapath registers between
the window and the branch metrics are not reset, because the cleared valid
line masks them. After a core reset every coefficient is 0 until the next
load, so the sequencer must complete an hz_load before the first valid sample.
Samples and strobes are accepted from the first cycle in which core_rst_n is
high again, and the decisions of those samples are exactly those of a detector
that starts from the cleared state. The core's SRAM read-data register is not
reset and changes only when a read command completes.

An APB reset clears the command state, the request, the APB sides of the
synchronizers and the response registers. It clears the tag, and the flag that
marks a command as a clear, at each edge that finds the request already low,
so a reset of two or more cycles leaves tag 0, and a one-cycle reset that cuts
a command leaves both as they were. No step of a reset raises a request. apb_pready is low from the first apb_clk edge that
samples apb_presetn low until the reset ends. Take cycle R as the last apb_clk
cycle with apb_presetn low. A transfer whose setup phase is in cycle R + 1 is
served with no wait state, but CORE_READY reads 0 until the synchronizer has
filled, so a command set up in cycle R + 1 or R + 2 ends with apb_pslverr.
Commands set up in cycle R + 3 or later are carried out when the core is
ready. If the core had already accepted a command when the APB reset came, it
completes the SRAM access, and with a reset as long as given below no command
after the reset ends on its acknowledge. A command that the core accepts after
the first apb_clk edge that samples apb_presetn low is not carried out, or,
where the two edges nearly meet, carried out as it was set up. A read command
that an APB reset cuts leaves DATA0 to DATA3 with their old value or the word
read.

An APB reset also clears LOAD_STATUS, which then reads 0 until the first new
copy of the core's state arrives. That copy carries CANCELLED as the core
holds it, since an APB reset does not reach the flag. A read set up in cycles
R + 1 to R + K - 3, which is R + 5 at the specified clocks, returns 0 or that
copy, and later reads follow the rules of Load status. Either value is one
whole state, and the copy is newer than any state read before the reset. The
order rule and the bound K do not reach across an APB reset, and a read of 0
there does not mean that no load has completed. For this, and for the command
rule below, core_clk must run from the first apb_clk edge that samples
apb_presetn low until at least 943 ps + 6 T\ :sub:`core` after it, and
apb_presetn must stay low for at least ceil((3 T\ :sub:`core` + 1,886 ps) /
T\ :sub:`apb`) apb_clk cycles, which is one cycle at the specified clocks,
three with core_clk at 3.3 ns and four with both clocks at the 10 ns of scan
shift. In the base and the compact derivative a command that the core accepted
as the reset came must also have finished before the first request after the
reset reaches the core, because the two carry the same tag when the old
command's tag is 0 (every odd request after a reset that left tag 0) or a
one-cycle reset cut it. That needs at least ceil((943 ps + 4 T\ :sub:`core`) /
T\ :sub:`apb`) - 2 cycles, longer than the bound above only with core_clk
slower than 943 ps + 2 T\ :sub:`apb` (10.9 ns).

The core's side of the request synchronizer is not reset by core_rst_n, and
neither is the core's side of the LOAD_STATUS handshake. A command that is
pending at a core reset therefore keeps the ready flag low until the APB side
has ended it with apb_pslverr. With no command pending, the ready flag is set
again at the core_clk edge that ends the first cycle with core_rst_n high.
Commands whose setup phase starts at the third apb_clk edge after that
core_clk edge or later (the fourth when the synchronizer resolves late) are
carried out. The flag crosses within 943 ps, so one edge earlier is enough
when the first apb_clk edge comes 943 ps or more after the core_clk edge.
Commands set up earlier either succeed or end with apb_pslverr.

If a valid sample sets LOAD_OVERLAP in the same cycle in which a clear command
clears it, the flag stays set. A core reset also ends the guard window of a
strobe made before it.

Both resets are needed at power-up and after every scan test. From power-up
core_rst_n and apb_presetn are held low with both clocks running, and no APB
command, hz_load or valid sample comes before both are high. After a scan
test every flop holds scan data, so both resets are applied again once both
clocks run at their functional frequencies, before any APB command or
hz_load, with apb_presetn as long as the bound above. The sequence is in
:doc:`integration`, Firmware and sequencer rules.

SRAM contents are kept through either reset. They are undefined after a scan
test, and firmware writes them again. In the base and the compact derivative
the SRAM chip enable is held low while scan_en is high or core_rst_n is low.
The wide derivative holds its macros' chip enables low while scan_en is high,
and at a core reset it completes the access selected for the first edge that
samples core_rst_n low and enables no macro after that edge until core_rst_n
is high again (Wide derivative, Core reset).

Scan
----

Every product has full scan with 16 chains of muxed scan flops. Chain 15
holds the apb_clk flops and chains 0 to 14 the core_clk flops, so no chain
mixes clocks. Spare flops are in no chain.

In shift, scan_en is 1 and both clocks run at 10 ns (100 MHz). Each chain
moves one bit at every rising edge of its clock, from scan_in[n] to
scan_out[n]. Clock gates pass the clock while scan_en is 1, the SRAM clock
gates too. The shift constraints are ``constraints/shift.sdc``, read ahead of
``constraints/calicut_npd.sdc``.

core_clk and apb_clk are asynchronous in every mode, shift and capture
included, and no path between them has a hold check. scan_en is timed into
each domain against that domain's clock, at SS and FF, together with capture
at the shift clocks. It may change up to 3 ns after a core_clk shift edge
for chains 0 to 14 and up to 3 ns after an apb_clk shift edge for chain 15.
A tester that changes it while both clocks run must meet both windows, for
example with both shift clocks in phase, or it stops the clocks around the
change. A capture pulses one clock at a time. A pattern that pulses both in
one capture must mask the flops that capture across the clocks, which are
the first stages of the synchronizers and the coefficient store's registers
that take the staging word, command fields, read data and LOAD_STATUS
snapshot from the other domain.

The SRAM chip enables stay low while scan_en is 1, so shift neither reads nor
writes an SRAM. A capture cycle can write one, so the SRAM contents are
undefined after a scan test and firmware writes them again. The chains cannot
test the SRAMs at block level, and neither can they test the SRAMs' shadow
logic, the gates between the SRAM pins and the nearest flops.

ASAP7's scan flop (SDFH) has only an inverted output, so a chain with an odd
number of inversions between scan_in and scan_out inverts the bits it shifts.
Patterns must take each chain's inversion into account.

Each product's chains are stitched on its own layout, so test patterns of one
product do not fit another. The compact derivative has the base's lengths and
inversions in another order of flops. The scan shift simulation (``make
scan-sim``, with ``PRODUCT=wide`` or ``PRODUCT=compact`` for a derivative)
traced the chains from each product's final netlist, as recorded in
``runs/release61.rst``. Each cell gives the chain's flops, and "inv." marks a
chain whose scan_out inverts:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Base
     - Wide derivative
     - Compact derivative
   * - 0
     - core_clk
     - 287, inv.
     - 287, inv.
     - 287, inv.
   * - 1
     - core_clk
     - 288
     - 288
     - 288
   * - 2
     - core_clk
     - 288
     - 288
     - 288
   * - 3
     - core_clk
     - 288
     - 288
     - 288
   * - 4
     - core_clk
     - 288
     - 288
     - 288
   * - 5
     - core_clk
     - 288
     - 287, inv.
     - 288
   * - 6
     - core_clk
     - 288
     - 288
     - 288
   * - 7
     - core_clk
     - 287, inv.
     - 288
     - 287, inv.
   * - 8
     - core_clk
     - 288
     - 288
     - 288
   * - 9
     - core_clk
     - 288
     - 288
     - 288
   * - 10
     - core_clk
     - 288
     - 287, inv.
     - 288
   * - 11
     - core_clk
     - 288
     - 288
     - 288
   * - 12
     - core_clk
     - 288
     - 288
     - 288
   * - 13
     - core_clk
     - 288
     - 288
     - 288
   * - 14
     - core_clk
     - 288
     - 288
     - 288
   * - 15
     - apb_clk
     - 208
     - 208
     - 208
   * - All
     -
     - 4,526
     - 4,525
     - 4,526

The chain description of each product lists every chain's flops in shift
order, from scan_in to scan_out, in the SCANCHAINS syntax of DEF, with the
instance names of the product's final netlist. It is written from that
netlist by ``scripts/scan_chains.py``. Each chain is one entry whose PARTITION
names its clock and whose MAXBITS is its length. DEF has no field for the
inversion at scan_out, so each file states the clock, length and inversion of
every chain in comment lines ahead of the SCANCHAINS section.

.. list-table::
   :header-rows: 1

   * - File
     - Base
     - Wide derivative
     - Compact derivative
   * - Chain description
     - ``views/calicut_npd_scan.def``
     - ``views/wide/calicut_npd_scan.def``
     - ``views/compact/calicut_npd_scan.def``
   * - Netlist
     - ``build/views/calicut_npd.v``
     - ``build/wide/views/calicut_npd.v``
     - ``build/compact/views/calicut_npd.v``
   * - SRAM black box
     - fakeram_256x128
     - fakeram7_256x256
     - fakeram_256x128

No test patterns are generated for the block, since no pattern generator at
hand takes a block of this size. Patterns are generated at chip level from
the chain description, the shift protocol above with its constraints
(``constraints/shift.sdc`` and ``constraints/calicut_npd.sdc``), the
netlist, the kit's models of the ASAP7 standard cells that the netlist
instantiates (asap7sc7p5t, LVT and SLVT, from OpenROAD-flow-scripts' asap7
platform) and the SRAMs of that platform as black boxes. The block's Liberty
models are one timing cell for the whole block and serve the chip's timing,
not pattern generation (:doc:`integration`, Test protocol).

Wide derivative
---------------

The wide derivative holds the coefficients in two 256x256 SRAMs in place of
four 256x128 (:doc:`specification`, Wide derivative). Its ports, pins,
abstract, registers, load timing and decisions are those above, so firmware
and the chip's floorplan take either product unchanged. Firmware still
addresses SRAMs 0 to 3 with 128-bit words, and each pair of them shares the
words of one macro, one half each.

A read command and a clear take as long as in the base. A write command
reads the macro word, merges the staging word into its half and writes the
word back, two core_clk cycles more than in the base. apb_pready of a write
therefore can come ceil(2 T\ :sub:`core` / T\ :sub:`apb`) apb_clk cycles
later, one cycle at either grade and two with core_clk at 3.3 ns. The
neighbouring SRAM's half of the word keeps its value in every case, including
a write that a core reset or CORE_READY falling cuts short, where the
addressed half holds its old or its new value.

A command that the core had accepted when an APB reset came completes its SRAM
access, and its acknowledge is withheld if the core has seen the request low
at any time after accepting it. The first of the two APB reset lengths in
Resets therefore applies unchanged at every core_clk period. Without that
rule the write's two extra cycles would need a longer reset once core_clk is
slower than about 3.65 ns.

Core reset
~~~~~~~~~~

The wide derivative's macro chip enables do not take core_rst_n
(:doc:`specification`, Wide derivative, Macro chip enables). The enable
register is reset synchronously, so the derivative differs from the base and
the compact derivative only at the first core_clk edge that samples
core_rst_n low, which we call edge R. An access that the core had selected
for edge R completes, where the base and the compact derivative drop it. From
edge R on, no macro is enabled until core_rst_n is high again. What a command
cut by the reset leaves behind depends on its step in the cycle that ends at
edge R:

.. list-table::
   :header-rows: 1

   * - Step in the cycle ending at R
     - The command's own access at R
     - Addressed half afterwards
   * - IDLE, ISSUE
     - none
     - old value
   * - ACCESS (read, write or clear)
     - read of word a, not captured
     - old value
   * - MERGE
     - none
     - old value
   * - WRITE
     - the merged write of word a
     - new value
   * - CAPTURE, ACK
     - none
     - new value for a write, written at the end of WRITE
   * - a load's read steps (edges c + 8 and c + 9)
     - read of both macros, not captured
     - unchanged

A load in flight can select a read of both macros at edge R in any step of
a command, and that read is not captured either. In every case the other
half of the macro word keeps its value, and the command ends as on the base:
CORE_READY falls, and the APB side ends the command with apb_pslverr unless
the acknowledge got through in ACK. A read that was cut in ACCESS loads
nothing, so DATA0 to DATA3 return what they held before, and a later read
command returns the word as the table gives it. A load cut by the reset is
aborted, and every coefficient is 0 until the next load. Firmware that
repeats a write after apb_pslverr gets the word it writes, whichever step the
reset cut.

At power-up the registers are unknown until edge R, the enable register
included, so one access with an unknown write enable, address and data can
happen at edge R. This does no harm. The SRAM contents are undefined at
power-up, and no command can run before the reset ends, because CORE_READY
is low until then, so such a write can only hit a word that firmware has not
written yet. The ready flag is itself unknown until edge R, so this holds
only under the power-up rule of Resets: core_rst_n low from power-up with
core_clk running, and no APB command before both resets are high. After
edge R the enable register is 0, so both clock gates stay
closed for the rest of the reset. The coefficient flops and ideal values are
cleared through their own gates while core_rst_n is low, so no SRAM output
reaches them, and the hold register is filled from the macro again before a
merge or a load uses it.

The base and the compact derivative keep core_rst_n in their chip enables, so
the products differ only at edge R.

Compact derivative
------------------

The compact derivative is the base in an outline of 172.8 x 98.55 um
(:doc:`specification`, Compact derivative), delivered from release 5.0. Its
ports, registers, load timing, decisions and both speed grades are the
base's, and so are its pins but the three ldpc_* outputs, which stand on the
same rows of the narrower east edge. Firmware takes it unchanged. Its chains
have the base's lengths and inversions in another order of flops (Scan).
