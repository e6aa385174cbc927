diff -ruN a/rtl/npd_coef.sv b/rtl/npd_coef.sv
--- a/rtl/npd_coef.sv
+++ b/rtl/npd_coef.sv
@@ -3,6 +3,8 @@
 // core carries out between set loads. A strobe on hz_load reads the two words
 // of one set from every SRAM into the coefficient flops at fixed edges, and the
 // 16 ideal branch values are registered one edge later from the new taps.
+// LOAD_STATUS counts the completed loads in the core and crosses to apb_clk
+// as a snapshot that a free-running toggle handshake carries.
 
 module npd_coef
   import npd_pkg::*;
@@ -42,6 +44,8 @@
   localparam logic [9:0] WORD_STAGING_END = 10'(STAGING_WORDS);
   localparam logic [9:0] WORD_CMD = 10'd4;
   localparam logic [9:0] WORD_STATUS = 10'd5;
+  localparam logic [9:0] WORD_LOAD_STATUS = 10'd6;
+  localparam int LOAD_STATUS_BITS = 16;
 
   localparam logic [3:0] STEP_READ_EVEN = 4'(LOAD_READ_EVEN_EDGE - 2);
   localparam logic [3:0] STEP_READ_ODD = 4'(LOAD_READ_ODD_EDGE - 2);
@@ -295,6 +299,48 @@
     end
   end
 
+  // load status (core_clk): the set, the loaded flag and the count of the
+  // last completed load, taken at the coefficient write (edge c + 10)
+  logic [SET_BITS-1:0] status_set;
+  logic                status_loaded;
+  logic [7:0]          status_loads;
+
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      status_set <= '0;
+      status_loaded <= 1'b0;
+      status_loads <= '0;
+    end else if (coef_write) begin
+      status_set <= load_set;
+      status_loaded <= 1'b1;
+      status_loads <= status_loads + 8'd1;
+    end
+  end
+
+  // Snapshot of the status for the APB side. Each toggle of the APB request
+  // takes one snapshot into snapshot_data, and the acknowledge follows the
+  // request. The snapshot then holds until the APB side has taken it and
+  // toggled again. No core reset reaches the handshake, so a core reset
+  // cannot disturb a snapshot in flight; it clears the status, and the next
+  // snapshot carries the cleared state.
+  logic                        snapshot_request;
+  logic                        snapshot_request_seen;
+  logic                        snapshot_acknowledge;
+  logic [LOAD_STATUS_BITS-1:0] snapshot_data;
+
+  npd_sync u_sync_snapshot_request (
+    .clk   (core_clk),
+    .rst_n (1'b1),
+    .d     (snapshot_request),
+    .q     (snapshot_request_seen)
+  );
+
+  always_ff @(posedge core_clk) begin
+    snapshot_acknowledge <= snapshot_request_seen;
+    if (snapshot_request_seen != snapshot_acknowledge)
+      snapshot_data <= {status_loads, status_loaded, status_set};
+  end
+
   // hold register
   logic [1:0][SRAM_BITS-1:0] hold_north;
   logic [1:0][SRAM_BITS-1:0] hold_south;
@@ -461,6 +507,9 @@
   logic        cmd_update;
   logic        staging_fill;
   logic [31:0] register_value;
+  logic        snapshot_acknowledge_seen;
+  logic        snapshot_primed;
+  logic [LOAD_STATUS_BITS-1:0] load_status;
 
   npd_sync u_sync_acknowledge (
     .clk   (apb_clk),
@@ -480,7 +529,7 @@
   assign apb_word = apb_paddr[11:2];
   assign apb_setup = apb_psel && !apb_penable && apb_state == APB_IDLE;
   assign access_end = apb_psel && apb_penable && apb_pready;
-  assign word_known = apb_word <= WORD_STATUS;
+  assign word_known = apb_word <= WORD_LOAD_STATUS;
   assign start_command = apb_pwrite
                       && (apb_word == WORD_CMD || (apb_word == WORD_STATUS && apb_pwdata[1]));
 
@@ -492,6 +541,8 @@
       register_value = {15'b0, cmd_write, 6'b0, cmd_sram, cmd_address};
     else if (apb_word == WORD_STATUS)
       register_value = {30'b0, overlap_seen, ready_seen};
+    else if (apb_word == WORD_LOAD_STATUS)
+      register_value = 32'(load_status);
   end
 
   always_ff @(posedge apb_clk) begin
@@ -592,4 +643,28 @@
     assign staging[word] = value;
   end
 
+  // LOAD_STATUS (apb_clk). Once the acknowledge has caught up with the
+  // request, the snapshot is taken and the request toggles again. The first
+  // round after an APB reset only starts the handshake, so that no snapshot
+  // from before the reset is taken.
+  npd_sync u_sync_snapshot_acknowledge (
+    .clk   (apb_clk),
+    .rst_n (apb_presetn),
+    .d     (snapshot_acknowledge),
+    .q     (snapshot_acknowledge_seen)
+  );
+
+  always_ff @(posedge apb_clk) begin
+    if (!apb_presetn) begin
+      snapshot_request <= 1'b0;
+      snapshot_primed <= 1'b0;
+      load_status <= '0;
+    end else if (snapshot_acknowledge_seen == snapshot_request) begin
+      snapshot_request <= !snapshot_request;
+      snapshot_primed <= 1'b1;
+      if (snapshot_primed)
+        load_status <= snapshot_data;
+    end
+  end
+
 endmodule
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -7,8 +7,10 @@
 independent of the RTL and of ``model/npd_model.py``. The model is fed the
 same pin values as the design, so any stimulus can be checked: random
 channels, loads in the guard window, resets at any point. APB transfers check
-themselves against the register map, and LOAD_OVERLAP is compared with the
-model through STATUS reads.
+themselves against the register map, LOAD_OVERLAP is compared with the
+model through STATUS reads, and a monitor on the APB pins checks every read
+of LOAD_STATUS against the states that the model has gone through (see
+below).
 
 Files
 -----
@@ -19,8 +21,9 @@
    * - File
      - Contents
    * - ``npd_reference.sv``
-     - coefficient sets and their SRAM words, the SRAM image, the cycle model
-       with its loop lag as a constructor argument
+     - coefficient sets and their SRAM words, the SRAM image, the history of
+       LOAD_STATUS values, the cycle model with its loop lag as a constructor
+       argument
    * - ``npd_stimulus.sv``
      - random numbers, the channel generator, coefficient set builders
    * - ``calicut_npd_tb.sv``
@@ -30,7 +33,10 @@
 declare classes that the top uses. The stimulus comes from its own xorshift
 generator, so every simulator draws the same samples for a seed. Inputs
 change a quarter period after the rising edge, and outputs are read at the
-falling edge.
+falling edge. Tasks wait for clock edges through the events ``core_rise``,
+``apb_rise`` and ``apb_fall`` and never on a clock itself, because Verilator
+skipped an edge in the monitors when a task began to wait on one clock edge
+at the instant of the opposite edge.
 
 Running
 -------
@@ -77,12 +83,14 @@
        and with the model, and the model with ``expected.hex``.
    * - ``+test=apb``
      - Every register at 0 and 1 in each bit, address bits 1:0 ignored,
-       STATUS writes that start no command, unmapped offsets (pslverr, read 0,
-       nothing changed), SRAM writes and reads over every address bit of all
-       four SRAMs, CMD read-back, commands back to back (each set up in the
-       cycle after the previous one ends), cycles of another slave on the
-       bus (psel low, the other lines writing each register) that change
-       nothing, sets 0 and 127 loaded and used.
+       STATUS writes that start no command, unmapped offsets from 0x01C on
+       (pslverr, read 0, nothing changed), SRAM writes and reads over every
+       address bit of all four SRAMs, CMD read-back, commands back to back
+       (each set up in the cycle after the previous one ends), cycles of
+       another slave on the bus (psel low, the other lines writing each
+       register) that change nothing, sets 0 and 127 loaded and used.
+       LOAD_STATUS after the resets and after one and three loads, read back
+       to back across the last two loads, and written without effect.
    * - ``+test=resets``
      - A core reset at eight phases of an SRAM command, an access in the
        first APB cycle after a core reset, commands again after one core and
@@ -104,10 +112,21 @@
    * - ``+test=probes``
      - 64 hidden probe sets, four neurons at a time, and 48 output probe sets,
        each with 40 or 96 probe samples (see below).
+   * - ``+test=load_status``
+     - LOAD_STATUS after both resets, writes to it and accesses to offsets
+       beyond it, a train of 300 strobes 9 cycles apart (LOADS wraps), pairs
+       of strobes 1 to 20 cycles apart, trains at random spacings with valid
+       samples between them, 36 core resets at 1 to 12 cycles after a strobe
+       and 30 APB resets of 1 to 8 cycles, some in the setup phase of a
+       read. Reads and writes of LOAD_STATUS race every step back to back
+       or a few cycles apart, and after each step the register must hold the
+       count that the bench keeps itself. The decisions are compared
+       throughout.
    * - ``+test=apb +core_period_ns=3.3``
      - The apb run with core_clk slower than apb_clk. The acknowledge of a
        command then stays high for some APB cycles after the command ends,
-       so a command set up behind it has to wait for it to fall.
+       so a command set up behind it has to wait for it to fall. LOAD_STATUS
+       crosses with K = 10.
    * - ``+test=resets +seed=2``, ``+test=loads +seed=2``,
        ``+test=extremes +seed=2``
      - The same with other samples and other random sets.
@@ -146,6 +165,41 @@
 is served. The word must hold the new value, or the old one where the command
 ended with pslverr, and the image follows what was read.
 
+LOAD_STATUS
+-----------
+
+After every core_clk edge at which the model's LOAD_STATUS changes, and at
+every edge of a core reset, the value goes into a history together with the
+time of the edge and the first apb_clk edge after it. The model counts a load
+at edge c + 10 of its strobe, unless a strobe in cycles c + 1 to c + 8 has
+restarted it or a core reset has cleared it. A monitor on the APB pins takes
+every access to offsets 0x018 to 0x01B, in every run. The access must end
+in its first access cycle with pslverr low, and a read must return 0 in bits
+31:16 and one whole entry of the history in bits 15:0. The entry may be no
+older than that of the previous read and no older than the newest entry that
+completed K apb_clk cycles before the setup phase, with
+K = 7 + ceil(4 T\ :sub:`core` / T\ :sub:`apb`), which is 8 at the specified
+clocks and 10 at core_clk 3.3 ns. For a read set up in cycle s the entry
+must also have been made before the apb_clk edge that starts cycle s - 2,
+because the snapshot has been held for two apb_clk periods when the APB side
+takes it. Of several equal entries the oldest allowed one is taken, so LOADS
+can wrap without false errors.
+
+An APB reset clears the register, and R is the last apb_clk cycle with
+apb_presetn low. The request toggles at the end of cycle R + 1, and its
+acknowledge needs the core's synchronizer and then two apb_clk stages, so
+reads set up in cycles R + 1 to R + 4 must return 0. A read set up in cycle
+R + 5 may return 0 or an entry no older than the last read before the reset,
+and from R + 6 on the rules above apply. These rules need apb_presetn low
+for at least ceil((3 T\ :sub:`core` + 2 x 943 ps) / T\ :sub:`apb`) cycles
+(one at the specified clocks, three at core_clk 3.3 ns), and the bench
+keeps to that wherever it reads LOAD_STATUS. A shorter reset can leave the
+handshake out of step for a while, so after one the monitor checks no read
+of LOAD_STATUS until the next reset that is long enough.
+
+The load_status run prints the number of reads, of reads that saw a newer
+state, of LOADS wraps seen and of reads that found the cleared register.
+
 Figures
 -------
 
diff -ruN a/tb/calicut_npd_tb.sv b/tb/calicut_npd_tb.sv
--- a/tb/calicut_npd_tb.sv
+++ b/tb/calicut_npd_tb.sv
@@ -10,11 +10,13 @@
   localparam bit [11:0] DATA0 = 12'h000;
   localparam bit [11:0] CMD = 12'h010;
   localparam bit [11:0] STATUS = 12'h014;
+  localparam bit [11:0] LOAD_STATUS = 12'h018;
   localparam bit [31:0] CMD_MASK = 32'h0001_03FF;
   localparam bit [31:0] CMD_WRITE = 32'h0001_0000;
   localparam bit [31:0] OVERLAP_BIT = 32'h2;
   localparam real APB_PERIOD = 5.0;
   localparam real APB_SKEW = 1.0;
+  localparam real CROSSING_NS = 0.943;
   localparam int SECTOR = 4096;
   localparam int CASE_LINES = 1 << 16;
   localparam int LAGS = 5;
@@ -23,6 +25,8 @@
   // clocks and pins
   real period_ns = 0.943;
   real core_skew = 0.2;
+  int status_reset_cycles = 1;
+  int status_bound = 8;
   bit core_clk = 0;
   bit apb_clk = 0;
 
@@ -84,6 +88,9 @@
       period_ns = 0.943;
     high = $floor(period_ns * 500.0) / 1000.0;
     core_skew = $floor(period_ns * 250.0) / 1000.0;
+    // LOAD_STATUS bounds in apb_clk cycles: K, and the shortest APB reset
+    status_bound = 7 + $rtoi($ceil(4.0 * period_ns / APB_PERIOD));
+    status_reset_cycles = $rtoi($ceil((3.0 * period_ns + 2.0 * CROSSING_NS) / APB_PERIOD));
     forever begin
       #(period_ns - high) core_clk = 1;
       #(high) core_clk = 0;
@@ -95,6 +102,18 @@
     forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
   end
 
+  // Tasks wait for clock edges through these events. When a task began to
+  // wait on a clock edge at the instant of the opposite edge, Verilator
+  // skipped that edge in the always blocks below, and the model fell a
+  // cycle behind the design.
+  event core_rise;
+  event apb_rise;
+  event apb_fall;
+
+  always @(posedge core_clk) -> core_rise;
+  always @(posedge apb_clk) -> apb_rise;
+  always @(negedge apb_clk) -> apb_fall;
+
   // bench state
   string test_name = "workload";
   int seed = 1;
@@ -232,11 +251,164 @@
     apb_was_reset = apb_presetn !== 1'b1;
   end
 
+  // LOAD_STATUS checker. The model's status after every core_clk edge that
+  // changes it or resets the core goes into the history, and every read of
+  // LOAD_STATUS on the pins must return one entry of it: no older than the
+  // entry of the previous read, and no older than the newest entry that
+  // completed status_bound (K) apb_clk cycles before the setup phase.
+  // Cycles are counted from the apb_clk edge that starts them.
+  npd_status_history status_history;
+  longint apb_cycle = 0;
+  realtime apb_edge_at[4] = '{default: 0.0};
+  longint reset_cycle = -1000;
+  int reset_length = 0;
+  bit status_started = 0;
+  bit [15:0] status_recorded = '0;
+  longint status_low = 0;
+  bit [15:0] status_last = '0;
+  bit status_fresh = 0;
+  int status_reads = 0;
+  int status_changes = 0;
+  int status_wraps = 0;
+  int status_cleared = 0;
+
+  always @(posedge core_clk) begin
+    if (model != null && model.known) begin
+      automatic bit [15:0] value = model.load_status();
+      if (!status_started || model.reset_edge || value != status_recorded)
+        status_history.record(value, model.reset_edge, $realtime);
+      status_started = 1;
+      status_recorded = value;
+    end
+  end
+
+  always @(posedge apb_clk) begin
+    apb_cycle++;
+    apb_edge_at[apb_cycle & 3] = $realtime;
+    if (status_history != null)
+      status_history.apb_edge(apb_cycle, $realtime);
+    if (apb_presetn !== 1'b1) begin
+      reset_length = reset_cycle == apb_cycle - 2 ? reset_length + 1 : 1;
+      reset_cycle = apb_cycle - 1;
+      status_fresh = 0;
+    end
+  end
+
+  function automatic void report_status(string what, bit [15:0] value, longint low, realtime limit);
+    longint older = status_history.find(value, 0, limit);
+    longint newer = status_history.find(value, low, $realtime);
+    string oldest = $sformatf("%04h of %0t ps", status_history.value_at(low),
+                              status_history.time_at(low));
+    if (older >= 0 && older < low)
+      fail($sformatf("%s: %04h, a state older than %s", what, value, oldest));
+    else if (newer >= 0)
+      fail($sformatf("%s: %04h, a state of %0t ps, after the last snapshot it can come from (%0t ps)",
+                     what, value, status_history.time_at(newer), limit));
+    else
+      fail($sformatf("%s: %04h, not a state of the core (oldest allowed %s, newest %04h)", what,
+                     value, oldest, status_history.value_at(status_history.newest())));
+  endfunction
+
+  // A snapshot is held for two apb_clk periods before the APB side takes it,
+  // and prdata is loaded at the end of the setup phase, so a read set up in
+  // cycle s returns a state made before the edge that starts cycle s - 2.
+  //
+  // After an APB reset in cycle R the register reads 0 until the first
+  // snapshot lands, at the end of cycle R + 5 at the latest. The request
+  // toggles at the end of cycle R + 1, and its acknowledge needs the core's
+  // synchronizer and two apb_clk stages, so reads set up in cycles R + 1 to
+  // R + 4 must still return 0. A reset shorter than the documented minimum
+  // can leave the handshake out of step, so reads after it are not checked
+  // until the next reset that is long enough.
+  function automatic void check_load_status(bit write, longint setup, int waits, realtime limit,
+                                            logic [31:0] data, logic error);
+    string what = $sformatf("LOAD_STATUS read set up in APB cycle %0d", setup);
+    bit window = setup <= reset_cycle + 5;
+    longint low;
+    longint index;
+    if (write)
+      what = $sformatf("LOAD_STATUS write set up in APB cycle %0d", setup);
+    if (error !== 1'b0 || waits != 0)
+      fail($sformatf("%s: pslverr %b, %0d wait states", what, error, waits));
+    if (write)
+      return;
+    status_reads++;
+    if ($isunknown(data) || data[31:16] !== '0) begin
+      fail($sformatf("%s: %08h", what, data));
+      return;
+    end
+    if (setup > reset_cycle && setup <= reset_cycle + 4 && data != '0) begin
+      fail($sformatf("%s: %04h in cycle R + %0d of an APB reset, expected 0", what, data[15:0],
+                     setup - reset_cycle));
+      return;
+    end
+    if (reset_length < status_reset_cycles)
+      return;
+    if (window && data == '0 && !status_fresh) begin
+      status_cleared++;
+      return;
+    end
+    if (status_history.empty()) begin
+      fail($sformatf("%s: %04h before any core reset", what, data[15:0]));
+      return;
+    end
+    low = status_low;
+    if (!window) begin
+      index = status_history.seen_by(setup + 1 - status_bound);
+      if (index > low)
+        low = index;
+    end
+    index = status_history.find(data[15:0], low, limit);
+    if (index < 0) begin
+      report_status(what, data[15:0], low, limit);
+      return;
+    end
+    if (index > status_low)
+      status_changes++;
+    if (status_last[7] && data[7] && data[15:8] < status_last[15:8] &&
+        !status_history.reset_between(status_low, index))
+      status_wraps++;
+    status_low = index;
+    status_last = data[15:0];
+    status_fresh = 1;
+    status_history.drop_before(index);
+  endfunction
+
+  // transfers on the pins
+  bit transfer_open = 0;
+  bit transfer_write = 0;
+  bit [11:0] transfer_address = '0;
+  longint transfer_setup = 0;
+  int transfer_waits = 0;
+  realtime transfer_limit = 0.0;
+
+  always @(negedge apb_clk) begin
+    if (apb_presetn !== 1'b1 || apb_psel !== 1'b1) begin
+      transfer_open = 0;
+    end else if (apb_penable !== 1'b1) begin
+      transfer_open = 1;
+      transfer_write = apb_pwrite;
+      transfer_address = apb_paddr;
+      transfer_setup = apb_cycle;
+      transfer_waits = 0;
+      transfer_limit = apb_edge_at[(apb_cycle - 2) & 3];
+    end else if (transfer_open) begin
+      if (apb_pready === 1'b1) begin
+        transfer_open = 0;
+        if (transfer_address[11:2] == LOAD_STATUS[11:2])
+          check_load_status(transfer_write, transfer_setup, transfer_waits, transfer_limit,
+                            apb_prdata, apb_pslverr);
+      end else begin
+        transfer_waits++;
+      end
+    end
+  end
+
   // Core pins, one cycle per call. Inputs change a quarter period after the
   // rising edge, because Verilator can let a change made at the edge itself
   // reach the design at that same edge.
   task automatic core_edge();
-    @(posedge core_clk);
+    @(core_rise);
     #(core_skew);
   endtask
 
@@ -308,7 +480,7 @@
   realtime apb_drive_time = -1.0;
 
   task automatic apb_edge();
-    @(posedge apb_clk);
+    @(apb_rise);
     #(APB_SKEW);
     apb_drive_time = $realtime;
   endtask
@@ -332,7 +504,7 @@
     rdata = '0;
     error = 1;
     forever begin
-      @(negedge apb_clk);
+      @(apb_fall);
       if (apb_pready === 1'b1) begin
         rdata = apb_prdata;
         error = apb_pslverr;
@@ -348,7 +520,7 @@
         return;
       end
       waits++;
-      @(posedge apb_clk);
+      @(apb_rise);
     end
     apb_edge();
     apb_psel = 1'b0;
@@ -442,7 +614,7 @@
     for (int attempt = 0; attempt < 12; attempt++) begin
       sram_command(sram, address, 0, error, aborted);
       if (aborted)
-        @(posedge apb_clk);
+        @(apb_rise);
       if (!error && !aborted) begin
         unstage(data);
         if (data !== new_word && !(may_be_old && data === old_word))
@@ -453,7 +625,7 @@
         memory.write(sram, address, data);
         return;
       end
-      repeat (8) @(posedge apb_clk);
+      repeat (8) @(apb_rise);
     end
     fail($sformatf("reads of SRAM %0d word %0d keep failing", sram, address));
   endtask
@@ -476,7 +648,7 @@
   // STATUS against the model, once the synchronizers have settled
   task automatic check_status();
     bit [31:0] value;
-    repeat (4) @(posedge apb_clk);
+    repeat (4) @(apb_rise);
     reg_read(STATUS, value);
     if (value !== {30'b0, model.load_overlap, 1'b1})
       fail($sformatf("STATUS %08h, expected %08h", value, {30'b0, model.load_overlap, 1'b1}));
@@ -503,6 +675,18 @@
     fail("CORE_READY stays low");
   endtask
 
+  function automatic bit [31:0] status_word(bit loaded, int loads, int set);
+    return {16'b0, 8'(loads), loaded, 7'(set)};
+  endfunction
+
+  // LOAD_STATUS once the last load has had K cycles to cross
+  task automatic status_expect(bit [31:0] expected);
+    repeat (status_bound + 1) @(apb_rise);
+    if (32'(model.load_status()) !== expected)
+      fail($sformatf("model: LOAD_STATUS %04h, expected %08h", model.load_status(), expected));
+    reg_expect(LOAD_STATUS, expected);
+  endtask
+
   // Common start: both resets, then CORE_READY
   task automatic start_up();
     fork
@@ -513,7 +697,7 @@
       begin
         apb_edge();
         apb_presetn = 1'b0;
-        repeat (3) apb_edge();
+        repeat (status_reset_cycles > 3 ? status_reset_cycles : 3) apb_edge();
         apb_presetn = 1'b1;
         repeat (2) apb_edge();
       end
@@ -523,7 +707,7 @@
 
   task automatic finish_run();
     core_idle(DECISION_LATENCY + 8);
-    @(posedge apb_clk);
+    @(apb_rise);
     check_status();
     if (model.unwritten_reads != 0)
       fail($sformatf("%0d loads read SRAM words that the bench never wrote", model.unwritten_reads));
@@ -575,7 +759,7 @@
     workload_active = 1;
     foreach (group_set[g])
       group_set[g] = strong_set(set_rng, channel);
-    @(posedge apb_clk);
+    @(apb_rise);
     store_set(set_index[0], group_set[0]);
     for (int g = 0; g < GROUPS; g++) begin
       fork
@@ -588,7 +772,7 @@
           core_idle(40);
         end
         begin
-          @(posedge apb_clk);
+          @(apb_rise);
           if (g + 1 < GROUPS)
             store_set(set_index[g + 1], group_set[g + 1]);
           check_status();
@@ -627,7 +811,7 @@
       if (case_stimulus[n][10] === 1'b1)
         named[16 * case_stimulus[n][13:11] + case_stimulus[n][17:14]] = 1;
 
-    @(posedge apb_clk);
+    @(apb_rise);
     foreach (named[s])
       if (named[s])
         for (int j = 0; j < SRAMS; j++)
@@ -651,8 +835,8 @@
     core_idle(DECISION_LATENCY + 8);
     case_name = "";
 
-    @(posedge apb_clk);
-    repeat (4) @(posedge apb_clk);
+    @(apb_rise);
+    repeat (4) @(apb_rise);
     reg_read(STATUS, status);
     if (status[1] !== case_expected[length - 1][3])
       fail($sformatf("case %s: LOAD_OVERLAP %0d, expected.hex %0d", name, status[1],
@@ -728,11 +912,13 @@
     bit [31:0] staging[4];
     bit [31:0] command;
     bit [31:0] status;
+    bit [31:0] load_status;
     for (int r = 0; r < 4; r++)
       reg_read(DATA0 + 12'(4 * r), staging[r]);
     reg_read(CMD, command);
     reg_read(STATUS, status);
-    for (int r = 0; r < 6; r++)
+    reg_read(LOAD_STATUS, load_status);
+    for (int r = 0; r < 7; r++)
       for (int enable = 0; enable < 2; enable++) begin
         apb_edge();
         apb_psel = 1'b0;
@@ -747,6 +933,7 @@
       reg_expect(DATA0 + 12'(4 * r), staging[r]);
     reg_expect(CMD, command);
     reg_expect(STATUS, status);
+    reg_expect(LOAD_STATUS, load_status);
   endtask
 
   // Register map, unmapped offsets and SRAM commands
@@ -754,8 +941,9 @@
     npd_channel channel = new(channel_rng, 22, 38, 26, 10);
     int busy_set = 60;
     int addresses[11] = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 254, 255};
-    bit [11:0] unmapped[14] = '{12'h018, 12'h01C, 12'h020, 12'h02C, 12'h030, 12'h040, 12'h080,
-                                12'h100, 12'h200, 12'h400, 12'h800, 12'hFFC, 12'h810, 12'h417};
+    bit [11:0] unmapped[15] = '{12'h01C, 12'h020, 12'h02C, 12'h030, 12'h040, 12'h080, 12'h098,
+                                12'h100, 12'h200, 12'h400, 12'h800, 12'hFFC, 12'h810, 12'h417,
+                                12'h418};
     bit [31:0] staging[4];
     bit [31:0] command;
     word_t word;
@@ -764,8 +952,14 @@
     bit aborted;
     int waits;
     bit traffic_done = 0;
+    bit loads_done = 0;
 
-    @(posedge apb_clk);
+    // LOAD_STATUS after both resets, and a write that changes nothing
+    status_expect(0);
+    reg_write(LOAD_STATUS, 32'hFFFF_FFFF);
+    reg_expect(LOAD_STATUS, 0);
+
+    @(apb_rise);
     store_set(busy_set, channel_set(set_rng, channel));
     fork
       begin
@@ -791,6 +985,11 @@
             reg_expect(DATA0 + 12'(4 * r) + 12'(round == 5 ? 3 - r : 0), staging[r]);
         end
 
+        // LOAD_STATUS after one load, address bits 1:0 ignored
+        status_expect(status_word(1, 1, busy_set));
+        for (int offset = 1; offset < 4; offset++)
+          reg_expect(LOAD_STATUS + 12'(offset), status_word(1, 1, busy_set));
+
         // STATUS: only a 1 in bit 1 starts a command
         reg_expect(STATUS, 32'h1);
         reg_write(STATUS, 32'h0);
@@ -841,9 +1040,15 @@
           if (!error || aborted)
             fail($sformatf("write of %03h: pslverr %0d", unmapped[u], error));
         end
+
+        // writes to LOAD_STATUS change nothing either
+        for (int offset = 0; offset < 4; offset++)
+          reg_write(LOAD_STATUS + 12'(offset),
+                    offset[0] ? 32'hFFFF_FFFF : command_word(offset, 255, 1));
         for (int r = 0; r < 4; r++)
           reg_expect(DATA0 + 12'(4 * r), staging[r]);
         reg_expect(CMD, command);
+        reg_expect(LOAD_STATUS, status_word(1, 1, busy_set));
         for (int j = 0; j < SRAMS; j++)
           foreach (addresses[a])
             sram_check(j, addresses[a]);
@@ -852,16 +1057,25 @@
       end
     join
 
-    // sets at both ends of the address range, and LOAD_OVERLAP
-    @(posedge apb_clk);
+    // sets at both ends of the address range, and LOAD_OVERLAP, with
+    // LOAD_STATUS read back to back across both loads
+    @(apb_rise);
     store_set(0, threshold_set(40, 0, 0));
     store_set(127, threshold_set(-40, 200, 1));
-    core_load_quiet(0);
-    core_uniform(60, -90, 90);
-    core_load(127, 1, 8'd17);
-    core_uniform(60, -90, 90);
-    core_idle(DECISION_LATENCY);
-    @(posedge apb_clk);
+    fork
+      begin
+        core_load_quiet(0);
+        core_uniform(60, -90, 90);
+        core_load(127, 1, 8'd17);
+        core_uniform(60, -90, 90);
+        core_idle(DECISION_LATENCY);
+        loads_done = 1;
+      end
+      while (!loads_done)
+        reg_read(LOAD_STATUS, rdata);
+    join
+    status_expect(status_word(1, 3, 127));
+    @(apb_rise);
     check_status();
     if (!model.load_overlap)
       fail("model: no LOAD_OVERLAP after a sample in the load window");
@@ -914,11 +1128,11 @@
         restart_after_reset(channel, index % 3);
       end
       begin
-        @(posedge apb_clk);
+        @(apb_rise);
         if (read) begin
           sram_command(sram, address, 0, error, aborted);
           if (aborted)
-            @(posedge apb_clk);
+            @(apb_rise);
           if (!error && !aborted) begin
             unstage(data);
             if (data !== old_word)
@@ -929,7 +1143,7 @@
           stage(new_word);
           sram_command(sram, address, 1, error, aborted);
           if (aborted)
-            @(posedge apb_clk);
+            @(apb_rise);
           settle_word(sram, address, old_word, new_word, error || aborted);
         end
       end
@@ -948,7 +1162,7 @@
     bit aborted;
     int waits;
     int seen = core_releases;
-    @(posedge apb_clk);
+    @(apb_rise);
     if (model.load_overlap)
       clear_overlap();
     stage(new_word);
@@ -968,13 +1182,13 @@
           0: begin
             sram_command(sram, address, 1, error, aborted);
             if (aborted)
-              @(posedge apb_clk);
+              @(apb_rise);
             settle_word(sram, address, old_word, new_word, error || aborted);
           end
           1: begin
             sram_command(sram, address, 0, error, aborted);
             if (aborted)
-              @(posedge apb_clk);
+              @(apb_rise);
             if (!error && !aborted) begin
               unstage(data);
               if (data !== old_word)
@@ -999,7 +1213,7 @@
     int seen = core_releases;
     bit error;
     bit aborted;
-    @(posedge apb_clk);
+    @(apb_rise);
     stage(data);
     fork
       begin
@@ -1010,9 +1224,9 @@
       end
       begin
         wait (core_releases != seen);
-        @(posedge core_clk);
-        @(posedge apb_clk);
-        repeat (3) @(posedge apb_clk);
+        @(core_rise);
+        @(apb_rise);
+        repeat (3) @(apb_rise);
         sram_command(3, 215, 1, error, aborted);
         if (error || aborted)
           fail("a command after a core reset and three APB cycles ends with pslverr");
@@ -1044,7 +1258,7 @@
     bit strobed = 0;
     int seen;
 
-    @(posedge apb_clk);
+    @(apb_rise);
     stage(new_word);
     seen = command_starts;
     fork
@@ -1092,7 +1306,7 @@
             endcase
           end
         join
-        @(posedge apb_clk);
+        @(apb_rise);
         settle_word(sram, address, old_word, new_word, error || aborted);
         sram_check(sram, other);
         if (index == 0 && memory.word[sram][other] !== other_old)
@@ -1121,7 +1335,7 @@
     bit apb_done = 0;
     int seen;
 
-    @(posedge apb_clk);
+    @(apb_rise);
     stage(new_word);
     seen = command_starts;
     fork
@@ -1142,7 +1356,7 @@
         sram_command(sram, other, 1, error, aborted);
         handoff_refused += error;
         if (aborted)
-          @(posedge apb_clk);
+          @(apb_rise);
         settle_word(sram, other, other_old, new_word, error || aborted);
         sram_check(sram, address);
         apb_done = 1;
@@ -1168,13 +1382,13 @@
     core_load(TRAFFIC_SET, 1, channel.next());
     core_channel(channel, 30);
     core_idle(5);
-    @(posedge apb_clk);
+    @(apb_rise);
     check_status();
     if (!model.load_overlap)
       fail("model: no LOAD_OVERLAP after a sample in the load window");
     core_reset(2);
     core_idle(10);
-    @(posedge apb_clk);
+    @(apb_rise);
     check_status();
     core_load_quiet(TRAFFIC_SET);
     core_channel(channel, 40);
@@ -1183,7 +1397,7 @@
 
   task automatic run_resets();
     npd_channel channel = new(channel_rng, 22, 38, 26, 10);
-    @(posedge apb_clk);
+    @(apb_rise);
     store_set(TRAFFIC_SET, strong_set(set_rng, channel));
     // the reset tests use word w of SRAM w mod 4
     for (int address = 200; address < 240; address++)
@@ -1257,7 +1471,7 @@
     core_load(from, 1, 8'(core_rng.range(low, high)));
     core_uniform(40, low, high);
     core_idle(DECISION_LATENCY);
-    @(posedge apb_clk);
+    @(apb_rise);
     check_status();
     if (!model.load_overlap)
       fail("model: no LOAD_OVERLAP after a sample in the load window");
@@ -1276,7 +1490,7 @@
       core_uniform(1, -90, 90);
     end
     core_idle(30);
-    @(posedge apb_clk);
+    @(apb_rise);
     check_status();
     if (model.load_overlap != expected)
       fail($sformatf("model: LOAD_OVERLAP %0d for a sample at c + %0d", model.load_overlap, offset));
@@ -1296,7 +1510,7 @@
     end
     core_uniform(50, -90, 90);
     core_idle(DECISION_LATENCY);
-    @(posedge apb_clk);
+    @(apb_rise);
     check_status();
     clear_overlap();
   endtask
@@ -1329,7 +1543,7 @@
         core_idle(1);
       end
       begin
-        @(posedge apb_clk);
+        @(apb_rise);
         stage(words[3][1]);
         wait (strobe_sent);
         apb_edge();
@@ -1350,7 +1564,7 @@
     core_load_quiet(MIDDLE);
     core_uniform(60, -90, 90);
     core_idle(1);
-    @(posedge apb_clk);
+    @(apb_rise);
     sram_store(3, 2 * MIDDLE + 1, original);
 
     // a command in flight when the strobe comes, on a word of another set
@@ -1377,7 +1591,7 @@
         end
       join
       core_idle(DECISION_LATENCY);
-      @(posedge apb_clk);
+      @(apb_rise);
       clear_overlap();
     end
 
@@ -1392,19 +1606,19 @@
         core_idle(1);
       end
       begin
-        @(posedge apb_clk);
+        @(apb_rise);
         sram_store(3, 2 * MIDDLE + 1, words[3][1]);
         command_done = 1;
       end
     join
     core_idle(DECISION_LATENCY);
-    @(posedge apb_clk);
+    @(apb_rise);
     clear_overlap();
     sram_store(3, 2 * MIDDLE + 1, original);
   endtask
 
   task automatic run_loads();
-    @(posedge apb_clk);
+    @(apb_rise);
     store_load_sets();
 
     // field by field, both ways
@@ -1430,7 +1644,7 @@
     core_idle(GUARD_CYCLES);
     core_uniform(100, -90, 90);
     core_idle(1);
-    @(posedge apb_clk);
+    @(apb_rise);
     check_status();
 
     // strobes that cancel or follow each other
@@ -1498,7 +1712,7 @@
     // path metrics wrap every few samples
     extremes[11] = threshold_set(0, 511, 0);
 
-    @(posedge apb_clk);
+    @(apb_rise);
     foreach (extremes[e])
       store_set(index[e], extremes[e]);
 
@@ -1572,7 +1786,7 @@
 
   task automatic run_probes();
     int rounds = HIDDEN_ROUNDS + OUTPUT_ROUNDS;
-    @(posedge apb_clk);
+    @(apb_rise);
     store_set(PROBE_SET, probe_set(0));
     for (int round = 0; round < rounds; round++) begin
       int slot = round % 2;
@@ -1592,6 +1806,272 @@
     end
   endtask
 
+  // LOAD_STATUS against strobe trains, cancelled strobes and both resets at
+  // many phases, with reads racing every change. The bench counts the loads
+  // itself, apart from the model.
+  int status_sets[6] = '{0, 127, 85, 42, 17, 98};
+  int strobe_gaps[12] = '{1, 2, 5, 7, 8, 8, 9, 9, 9, 10, 13, 20};
+  int train_loads = 0;
+  bit train_loaded = 0;
+  int train_set = 0;
+  bit status_traffic = 0;
+  bit [31:0] saved_registers[6];
+
+  function automatic bit [31:0] train_status();
+    return status_word(train_loaded, train_loads, train_set);
+  endfunction
+
+  task automatic train_reset(int cycles);
+    core_reset(cycles);
+    train_loads = 0;
+    train_loaded = 0;
+    train_set = 0;
+  endtask
+
+  // Strobes at the given spacing, or at random ones, and last_gap cycles
+  // after the last. A strobe completes a load when the next one comes 9 or
+  // more cycles later.
+  task automatic strobe_train(int count, int spacing, int last_gap = GUARD_CYCLES + 1);
+    for (int i = 0; i < count; i++) begin
+      int set = status_sets[core_rng.range(0, 5)];
+      int gap = spacing > 0 ? spacing : strobe_gaps[core_rng.range(0, 11)];
+      if (i == count - 1)
+        gap = last_gap;
+      core_load(set);
+      if (gap > 1)
+        core_idle(gap - 1);
+      if (gap >= READ_ODD_EDGE) begin
+        train_loads++;
+        train_loaded = 1;
+        train_set = set;
+      end
+    end
+  endtask
+
+  // Accesses back to back or with a few idle cycles, mostly LOAD_STATUS
+  // reads, until the core side is done
+  task automatic race_reads();
+    bit [31:0] value;
+    bit error;
+    bit aborted;
+    int waits;
+    while (status_traffic) begin
+      int pick = apb_rng.range(0, 19);
+      int r = apb_rng.range(0, 3);
+      bit [11:0] unmapped = 12'h01C + 12'(4 * r);
+      case (pick)
+        0: reg_write(LOAD_STATUS + 12'(r), 32'(apb_rng.next()));
+        1: apb_edge();
+        2: repeat (apb_rng.range(2, 5)) apb_edge();
+        3: reg_expect(DATA0 + 12'(4 * r), saved_registers[r]);
+        4: begin
+          apb_transfer(apb_rng.flip(), unmapped, 32'(apb_rng.next()), value, error, waits, aborted);
+          if (!error || aborted || value !== '0)
+            fail($sformatf("access to %03h: pslverr %0d, data %08h", unmapped, error, value));
+        end
+        default: reg_read(LOAD_STATUS + 12'(r), value);
+      endcase
+    end
+  endtask
+
+  task automatic save_registers();
+    for (int r = 0; r < 4; r++)
+      reg_read(DATA0 + 12'(4 * r), saved_registers[r]);
+    reg_read(CMD, saved_registers[4]);
+    reg_read(STATUS, saved_registers[5]);
+  endtask
+
+  task automatic registers_unchanged();
+    for (int r = 0; r < 4; r++)
+      reg_expect(DATA0 + 12'(4 * r), saved_registers[r]);
+    reg_expect(CMD, saved_registers[4]);
+    reg_expect(STATUS, saved_registers[5]);
+  endtask
+
+  // A core reset offset cycles after the last strobe of a train, alone or
+  // in the middle of samples, then a load at once, samples before a load,
+  // or nothing for K cycles
+  task automatic core_reset_trial(npd_channel channel, int trial);
+    int offset = 1 + trial % 12;
+    int width = 1 + trial % 3;
+    status_traffic = 1;
+    fork
+      begin
+        core_idle(core_rng.range(0, 7));
+        if (trial % 4 == 3) begin
+          strobe_train(2, READ_ODD_EDGE);
+          core_channel(channel, 10 + offset);
+        end else begin
+          strobe_train(1 + trial % 5, READ_ODD_EDGE, offset);
+        end
+        train_reset(width);
+        case (trial % 3)
+          0: strobe_train(1, 0);
+          1: begin
+            core_channel(channel, 20);
+            strobe_train(1, 0);
+            core_channel(channel, 30);
+          end
+          default: core_idle(1);
+        endcase
+        status_traffic = 0;
+      end
+      race_reads();
+    join
+    status_expect(train_status());
+  endtask
+
+  // An APB reset between accesses or in the setup phase of a read, then
+  // accesses back to back from cycle R + 1, while loads go on
+  task automatic apb_reset_trial(npd_channel channel, int trial);
+    int widths[5] = '{1, 2, 3, 5, 8};
+    int width = widths[trial % 5];
+    bit [31:0] value;
+    bit error;
+    bit aborted;
+    int waits;
+    if (width < status_reset_cycles)
+      width = status_reset_cycles;
+    status_traffic = 1;
+    fork
+      begin
+        while (status_traffic) begin
+          strobe_train(core_rng.range(1, 6), READ_ODD_EDGE);
+          core_channel(channel, core_rng.range(2, 30));
+        end
+        core_idle(1);
+      end
+      begin
+        repeat (apb_rng.range(0, 4))
+          reg_read(LOAD_STATUS, value);
+        repeat (apb_rng.range(0, 3))
+          apb_edge();
+        if (trial % 4 == 3) begin
+          if (width < 2)
+            width = 2;
+          fork
+            apb_transfer(0, LOAD_STATUS, 0, value, error, waits, aborted);
+            begin
+              wait (apb_psel === 1'b1);
+              apb_presetn = 1'b0;
+              repeat (width) apb_edge();
+              apb_presetn = 1'b1;
+            end
+          join
+          if (!aborted)
+            fail("a read set up in an APB reset ends with pready high");
+        end else begin
+          apb_edge();
+          apb_presetn = 1'b0;
+          repeat (width) apb_edge();
+          apb_presetn = 1'b1;
+        end
+        case (trial % 3)
+          0: reg_write(LOAD_STATUS, 32'(apb_rng.next()));
+          1: begin
+            apb_transfer(0, 12'h01C, 0, value, error, waits, aborted);
+            if (!error || aborted || waits != 0)
+              fail($sformatf("access to 01C after an APB reset: pslverr %0d, %0d wait states",
+                             error, waits));
+          end
+          default: ;
+        endcase
+        repeat (12)
+          reg_read(LOAD_STATUS, value);
+        status_traffic = 0;
+      end
+    join
+    status_expect(train_status());
+  endtask
+
+  task automatic run_load_status();
+    npd_channel channel = new(channel_rng, 22, 38, 26, 10);
+    bit [11:0] unmapped[8] = '{12'h01C, 12'h020, 12'h058, 12'h098, 12'h118, 12'h418, 12'h818,
+                               12'hFF8};
+    bit [31:0] value;
+    bit error;
+    bit aborted;
+    int waits;
+
+    @(apb_rise);
+    foreach (status_sets[i])
+      store_set(status_sets[i], channel_set(set_rng, channel));
+
+    // after both resets, writes, and offsets beyond LOAD_STATUS
+    save_registers();
+    status_expect(0);
+    reg_write(LOAD_STATUS, 32'hFFFF_FFFF);
+    reg_write(LOAD_STATUS + 12'h2, 32'h0000_FFFF);
+    reg_expect(LOAD_STATUS + 12'h1, 0);
+    foreach (unmapped[u]) begin
+      apb_transfer(0, unmapped[u], 0, value, error, waits, aborted);
+      if (!error || aborted || value !== '0)
+        fail($sformatf("read of %03h: pslverr %0d, data %08h", unmapped[u], error, value));
+      apb_transfer(1, unmapped[u], 32'(apb_rng.next()), value, error, waits, aborted);
+      if (!error || aborted)
+        fail($sformatf("write of %03h: pslverr %0d", unmapped[u], error));
+    end
+    registers_unchanged();
+
+    // one load, then strobes 9 cycles apart until LOADS wraps
+    strobe_train(1, 0);
+    core_channel(channel, 40);
+    status_expect(train_status());
+    status_traffic = 1;
+    fork
+      begin
+        strobe_train(300, READ_ODD_EDGE);
+        status_traffic = 0;
+      end
+      race_reads();
+    join
+    status_expect(train_status());
+    if (status_wraps == 0)
+      fail("LOADS never seen to wrap");
+
+    // cancelled strobes, c + 1, c + 8 and c + 9
+    foreach (strobe_gaps[g]) begin
+      status_traffic = 1;
+      fork
+        begin
+          strobe_train(2, strobe_gaps[g]);
+          status_traffic = 0;
+        end
+        race_reads();
+      join
+      status_expect(train_status());
+    end
+
+    // random spacings with samples between the trains
+    status_traffic = 1;
+    fork
+      begin
+        for (int t = 0; t < 40; t++) begin
+          strobe_train(core_rng.range(1, 6), 0);
+          core_channel(channel, core_rng.range(1, 40));
+        end
+        core_idle(1);
+        status_traffic = 0;
+      end
+      race_reads();
+    join
+    status_expect(train_status());
+    registers_unchanged();
+
+    // core resets and APB resets at many phases
+    for (int trial = 0; trial < 36; trial++)
+      core_reset_trial(channel, trial);
+    for (int trial = 0; trial < 30; trial++)
+      apb_reset_trial(channel, trial);
+    registers_unchanged();
+
+    $display("LOAD_STATUS reads: %0d, newer states seen: %0d, LOADS wraps seen: %0d", status_reads,
+             status_changes, status_wraps);
+    $display("LOAD_STATUS reads of the cleared register after an APB reset: %0d", status_cleared);
+    if (status_cleared == 0)
+      fail("no read saw the cleared register after an APB reset");
+  endtask
+
   // Run selection and watchdog
   initial begin
     realtime limit;
@@ -1603,6 +2083,7 @@
     channel_rng = new(4 * seed + 4);
     memory = new();
     model = new(memory);
+    status_history = new();
     if (test_name == "workload")
       foreach (lag_model[i])
         lag_model[i] = new(memory, FIRST_LAG + i);
@@ -1626,6 +2107,7 @@
       "loads": run_loads();
       "extremes": run_extremes();
       "probes": run_probes();
+      "load_status": run_load_status();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
diff -ruN a/tb/npd_reference.sv b/tb/npd_reference.sv
--- a/tb/npd_reference.sv
+++ b/tb/npd_reference.sv
@@ -190,6 +190,93 @@
     endfunction
   endclass
 
+  // LOAD_STATUS values in the order the core held them, one entry for each
+  // core_clk edge that changed the value or reset the core. Entry i stands
+  // at index first + i, so indices stay valid when old entries are dropped.
+  class npd_status_history;
+    typedef struct {
+      bit [15:0] value;
+      bit reset;
+      realtime at;
+      longint apb_edge;
+    } state_t;
+
+    local state_t state[$];
+    local longint first;
+    local int unseen;
+
+    function new();
+      first = 0;
+      unseen = 0;
+    endfunction
+
+    function void record(bit [15:0] value, bit reset, realtime at);
+      state_t entry;
+      entry.value = value;
+      entry.reset = reset;
+      entry.at = at;
+      entry.apb_edge = -1;
+      state.push_back(entry);
+    endfunction
+
+    function bit empty();
+      return state.size() == 0;
+    endfunction
+
+    function longint newest();
+      return first + state.size() - 1;
+    endfunction
+
+    function bit [15:0] value_at(longint index);
+      return state[index - first].value;
+    endfunction
+
+    function realtime time_at(longint index);
+      return state[index - first].at;
+    endfunction
+
+    // Every entry made before this apb_clk edge takes it as its first
+    // apb_clk edge. An entry made at the same instant waits for the next one.
+    function void apb_edge(longint edge_index, realtime at);
+      while (unseen < state.size() && state[unseen].at < at) begin
+        state[unseen].apb_edge = edge_index;
+        unseen++;
+      end
+    endfunction
+
+    // newest entry whose first apb_clk edge is at or before the given one
+    function longint seen_by(longint edge_index);
+      for (int i = unseen - 1; i >= 0; i--)
+        if (state[i].apb_edge <= edge_index)
+          return first + i;
+      return -1;
+    endfunction
+
+    // oldest entry from index low on, made before limit, that holds value
+    function longint find(bit [15:0] value, longint low, realtime limit);
+      longint start = low > first ? low - first : 0;
+      for (longint i = start; i < state.size() && state[i].at < limit; i++)
+        if (state[i].value == value)
+          return first + i;
+      return -1;
+    endfunction
+
+    function bit reset_between(longint from, longint to);
+      for (longint i = from + 1; i <= to; i++)
+        if (state[i - first].reset)
+          return 1;
+      return 0;
+    endfunction
+
+    function void drop_before(longint index);
+      while (first < index && unseen > 1) begin
+        void'(state.pop_front());
+        first++;
+        unseen--;
+      end
+    endfunction
+  endclass
+
   class npd_model;
     localparam int RING = 64;
     localparam int COEF_RING = 16;
@@ -203,6 +290,12 @@
     bit out_valid;
     bit out_sync;
     bit load_overlap;
+    bit reset_edge;
+
+    // LOAD_STATUS fields, taken at the coefficient write
+    int status_set;
+    bit status_loaded;
+    int status_loads;
 
     int wraps;
     int unwritten_reads;
@@ -236,6 +329,7 @@
       unwritten_reads = 0;
       cycle = 1000;
       foreach (load_words[j, w]) load_words[j][w] = '0;
+      reset_edge = 0;
       clear(cycle);
     endfunction
 
@@ -262,6 +356,9 @@
       strobe_seen = 0;
       strobe_cycle = 0;
       load_overlap = 0;
+      status_set = 0;
+      status_loaded = 0;
+      status_loads = 0;
       dec = 0;
       out_valid = 0;
       out_sync = 0;
@@ -279,6 +376,10 @@
       load_overlap = 0;
     endfunction
 
+    function bit [15:0] load_status();
+      return {8'(status_loads), status_loaded, 7'(status_set)};
+    endfunction
+
     function int best_state();
       int best = 0;
       for (int s = 1; s < STATES; s++)
@@ -364,6 +465,7 @@
       int best;
 
       cycle++;
+      reset_edge = !rst_n;
       if (!rst_n) begin
         clear(e);
         known = 1;
@@ -388,6 +490,9 @@
           coef = new();
           coef.from_words(load_words);
           pending = 0;
+          status_set = load_set;
+          status_loaded = 1;
+          status_loads = (status_loads + 1) % 256;
         end
       end
       if (load) begin
