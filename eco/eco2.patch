diff -ruN a/rtl/npd_coef.sv b/rtl/npd_coef.sv
--- a/rtl/npd_coef.sv
+++ b/rtl/npd_coef.sv
@@ -3,8 +3,9 @@
 // core carries out between set loads. A strobe on hz_load reads the two words
 // of one set from every SRAM into the coefficient flops at fixed edges, and the
 // 16 ideal branch values are registered one edge later from the new taps.
-// LOAD_STATUS counts the completed loads in the core and crosses to apb_clk
-// as a snapshot that a free-running toggle handshake carries.
+// LOAD_STATUS counts the completed loads in the core, flags a cancelled load
+// and crosses to apb_clk as a snapshot that a free-running toggle handshake
+// carries.
 
 module npd_coef
   import npd_pkg::*;
@@ -45,7 +46,7 @@
   localparam logic [9:0] WORD_CMD = 10'd4;
   localparam logic [9:0] WORD_STATUS = 10'd5;
   localparam logic [9:0] WORD_LOAD_STATUS = 10'd6;
-  localparam int LOAD_STATUS_BITS = 16;
+  localparam int LOAD_STATUS_BITS = 17;
 
   localparam logic [3:0] STEP_READ_EVEN = 4'(LOAD_READ_EVEN_EDGE - 2);
   localparam logic [3:0] STEP_READ_ODD = 4'(LOAD_READ_ODD_EDGE - 2);
@@ -336,10 +337,24 @@
   end
 
   // load status (core_clk): the set, the loaded flag and the count of the
-  // last completed load, taken at the coefficient write (edge c + 10)
+  // last completed load, taken at the coefficient write (edge c + 10), and
+  // the cancelled flag, set at the edge that ends the cycle in which a strobe
+  // is seen while an earlier strobe's coefficient write is still pending
+  // (strobes 1 to 8 cycles apart), kept until a core reset
   logic [SET_BITS-1:0] status_set;
   logic                status_loaded;
   logic [7:0]          status_loads;
+  logic                status_cancelled;
+  logic                load_cancel;
+
+  assign load_cancel = load_strobe && load_step != '0 && load_step <= STEP_WRITE;
+
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n)
+      status_cancelled <= 1'b0;
+    else if (load_cancel)
+      status_cancelled <= 1'b1;
+  end
 
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
@@ -374,7 +389,7 @@
   always_ff @(posedge core_clk) begin
     snapshot_acknowledge <= snapshot_request_seen;
     if (snapshot_request_seen != snapshot_acknowledge)
-      snapshot_data <= {status_loads, status_loaded, status_set};
+      snapshot_data <= {status_cancelled, status_loads, status_loaded, status_set};
   end
 
   // hold register
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -121,7 +121,19 @@
        read. Reads and writes of LOAD_STATUS race every step back to back
        or a few cycles apart, and after each step the register must hold the
        count that the bench keeps itself. The decisions are compared
-       throughout.
+       throughout. The run then goes on with the load_cancel checks.
+   * - ``+test=load_cancel``
+     - CANCELLED (release 2.1) alone, as at the end of the load_status run.
+       Pairs of strobes 1 to 11 cycles apart, three times at each spacing,
+       each from a core reset and one completed load: with gaps, behind a
+       load that completes one cycle after the first strobe is captured, and
+       with valid samples between the strobes. LOAD_STATUS is checked before
+       and after each pair, with reads racing it. Then the state of single
+       edges (see below) for every spacing, one and two edges after the
+       second strobe is captured, with and without a load 9 cycles ahead.
+       Then the flag across APB resets of 1 to 6 cycles, with and without
+       loads, across later loads and across core resets, one of them in the
+       cycle after the cancelling strobe.
    * - ``+test=apb +core_period_ns=3.3``
      - The apb run with core_clk slower than apb_clk. The acknowledge of a
        command then stays high for some APB cycles after the command ends,
@@ -172,18 +184,19 @@
 every edge of a core reset, the value goes into a history together with the
 time of the edge and the first apb_clk edge after it. The model counts a load
 at edge c + 10 of its strobe, unless a strobe in cycles c + 1 to c + 8 has
-restarted it or a core reset has cleared it. A monitor on the APB pins takes
-every access to offsets 0x018 to 0x01B, in every run. The access must end
-in its first access cycle with pslverr low, and a read must return 0 in bits
-31:16 and one whole entry of the history in bits 15:0. The entry may be no
-older than that of the previous read and no older than the newest entry that
-completed K apb_clk cycles before the setup phase, with
+restarted it or a core reset has cleared it. Such a strobe in cycle c' sets
+CANCELLED at edge c' + 2, unless core_rst_n is low in cycle c' + 1. A monitor
+on the APB pins takes every access to offsets 0x018 to 0x01B, in every run.
+The access must end in its first access cycle with pslverr low, and a read
+must return 0 in bits 31:17 and one whole entry of the history in bits 16:0.
+The entry may be no older than that of the previous read and no older than
+the newest entry that completed K apb_clk cycles before the setup phase, with
 K = 7 + ceil(4 T\ :sub:`core` / T\ :sub:`apb`), which is 8 at the specified
-clocks and 10 at core_clk 3.3 ns. For a read set up in cycle s the entry
-must also have been made before the apb_clk edge that starts cycle s - 2,
-because the snapshot has been held for two apb_clk periods when the APB side
-takes it. Of several equal entries the oldest allowed one is taken, so LOADS
-can wrap without false errors.
+clocks and 10 at core_clk 3.3 ns. For a read set up in cycle s the entry must
+also have been made before the apb_clk edge that starts cycle s - 2, because
+the snapshot has been held for two apb_clk periods when the APB side takes
+it. Of several equal entries the oldest allowed one is taken, so LOADS can
+wrap without false errors.
 
 An APB reset clears the register, and R is the last apb_clk cycle with
 apb_presetn low. The request toggles at the end of cycle R + 1, and its
@@ -197,8 +210,20 @@
 handshake out of step for a while, so after one the monitor checks no read
 of LOAD_STATUS until the next reset that is long enough.
 
+The history check allows any state from a window of several core_clk
+edges, so it cannot see the flag set one edge early or late. The load_cancel
+checks therefore also take the state of one known edge. An APB reset with
+core_clk running empties the handshake, and the bench stops core_clk two edges
+before the edge it wants. After the reset the first request passes the
+core's synchronizer at the next two edges, and the third edge takes the
+snapshot of the state after the second. core_clk stops again after it, so no
+later snapshot can replace it, and the read that follows must return exactly
+the model's state of that edge. This relies on the synchronizers resolving
+at the first edge, as they do in simulation.
+
 The load_status run prints the number of reads, of reads that saw a newer
-state, of LOADS wraps seen and of reads that found the cleared register.
+state, of LOADS wraps seen and of reads that found the cleared register, and
+both runs the number of single-edge states that had CANCELLED clear and set.
 
 Figures
 -------
diff -ruN a/tb/calicut_npd_tb.sv b/tb/calicut_npd_tb.sv
--- a/tb/calicut_npd_tb.sv
+++ b/tb/calicut_npd_tb.sv
@@ -29,6 +29,7 @@
   int status_bound = 8;
   bit core_clk = 0;
   bit apb_clk = 0;
+  bit core_hold = 0;
 
   logic core_rst_n = 0;
   logic [7:0] eq_sample = '0;
@@ -91,9 +92,11 @@
     // LOAD_STATUS bounds in apb_clk cycles: K, and the shortest APB reset
     status_bound = 7 + $rtoi($ceil(4.0 * period_ns / APB_PERIOD));
     status_reset_cycles = $rtoi($ceil((3.0 * period_ns + 2.0 * CROSSING_NS) / APB_PERIOD));
+    // core_hold stops core_clk after its next falling edge
     forever begin
       #(period_ns - high) core_clk = 1;
       #(high) core_clk = 0;
+      wait (!core_hold);
     end
   end
 
@@ -263,9 +266,9 @@
   longint reset_cycle = -1000;
   int reset_length = 0;
   bit status_started = 0;
-  bit [15:0] status_recorded = '0;
+  status_t status_recorded = '0;
   longint status_low = 0;
-  bit [15:0] status_last = '0;
+  status_t status_last = '0;
   bit status_fresh = 0;
   int status_reads = 0;
   int status_changes = 0;
@@ -274,7 +277,7 @@
 
   always @(posedge core_clk) begin
     if (model != null && model.known) begin
-      automatic bit [15:0] value = model.load_status();
+      automatic status_t value = model.load_status();
       if (!status_started || model.reset_edge || value != status_recorded)
         status_history.record(value, model.reset_edge, $realtime);
       status_started = 1;
@@ -294,18 +297,18 @@
     end
   end
 
-  function automatic void report_status(string what, bit [15:0] value, longint low, realtime limit);
+  function automatic void report_status(string what, status_t value, longint low, realtime limit);
     longint older = status_history.find(value, 0, limit);
     longint newer = status_history.find(value, low, $realtime);
-    string oldest = $sformatf("%04h of %0t ps", status_history.value_at(low),
+    string oldest = $sformatf("%05h of %0t ps", status_history.value_at(low),
                               status_history.time_at(low));
     if (older >= 0 && older < low)
-      fail($sformatf("%s: %04h, a state older than %s", what, value, oldest));
+      fail($sformatf("%s: %05h, a state older than %s", what, value, oldest));
     else if (newer >= 0)
-      fail($sformatf("%s: %04h, a state of %0t ps, after the last snapshot it can come from (%0t ps)",
+      fail($sformatf("%s: %05h, a state of %0t ps, after the last snapshot it can come from (%0t ps)",
                      what, value, status_history.time_at(newer), limit));
     else
-      fail($sformatf("%s: %04h, not a state of the core (oldest allowed %s, newest %04h)", what,
+      fail($sformatf("%s: %05h, not a state of the core (oldest allowed %s, newest %05h)", what,
                      value, oldest, status_history.value_at(status_history.newest())));
   endfunction
 
@@ -333,12 +336,12 @@
     if (write)
       return;
     status_reads++;
-    if ($isunknown(data) || data[31:16] !== '0) begin
+    if ($isunknown(data) || data[31:17] !== '0) begin
       fail($sformatf("%s: %08h", what, data));
       return;
     end
     if (setup > reset_cycle && setup <= reset_cycle + 4 && data != '0) begin
-      fail($sformatf("%s: %04h in cycle R + %0d of an APB reset, expected 0", what, data[15:0],
+      fail($sformatf("%s: %05h in cycle R + %0d of an APB reset, expected 0", what, data[16:0],
                      setup - reset_cycle));
       return;
     end
@@ -349,7 +352,7 @@
       return;
     end
     if (status_history.empty()) begin
-      fail($sformatf("%s: %04h before any core reset", what, data[15:0]));
+      fail($sformatf("%s: %05h before any core reset", what, data[16:0]));
       return;
     end
     low = status_low;
@@ -358,9 +361,9 @@
       if (index > low)
         low = index;
     end
-    index = status_history.find(data[15:0], low, limit);
+    index = status_history.find(data[16:0], low, limit);
     if (index < 0) begin
-      report_status(what, data[15:0], low, limit);
+      report_status(what, data[16:0], low, limit);
       return;
     end
     if (index > status_low)
@@ -369,7 +372,7 @@
         !status_history.reset_between(status_low, index))
       status_wraps++;
     status_low = index;
-    status_last = data[15:0];
+    status_last = data[16:0];
     status_fresh = 1;
     status_history.drop_before(index);
   endfunction
@@ -675,15 +678,15 @@
     fail("CORE_READY stays low");
   endtask
 
-  function automatic bit [31:0] status_word(bit loaded, int loads, int set);
-    return {16'b0, 8'(loads), loaded, 7'(set)};
+  function automatic bit [31:0] status_word(bit loaded, int loads, int set, bit cancelled = 0);
+    return {15'b0, cancelled, 8'(loads), loaded, 7'(set)};
   endfunction
 
   // LOAD_STATUS once the last load has had K cycles to cross
   task automatic status_expect(bit [31:0] expected);
     repeat (status_bound + 1) @(apb_rise);
     if (32'(model.load_status()) !== expected)
-      fail($sformatf("model: LOAD_STATUS %04h, expected %08h", model.load_status(), expected));
+      fail($sformatf("model: LOAD_STATUS %05h, expected %08h", model.load_status(), expected));
     reg_expect(LOAD_STATUS, expected);
   endtask
 
@@ -1814,23 +1817,29 @@
   int train_loads = 0;
   bit train_loaded = 0;
   int train_set = 0;
+  bit train_cancelled = 0;
   bit status_traffic = 0;
   bit [31:0] saved_registers[6];
 
   function automatic bit [31:0] train_status();
-    return status_word(train_loaded, train_loads, train_set);
+    return status_word(train_loaded, train_loads, train_set, train_cancelled);
   endfunction
 
-  task automatic train_reset(int cycles);
-    core_reset(cycles);
+  function automatic void train_clear();
     train_loads = 0;
     train_loaded = 0;
     train_set = 0;
+    train_cancelled = 0;
+  endfunction
+
+  task automatic train_reset(int cycles);
+    core_reset(cycles);
+    train_clear();
   endtask
 
   // Strobes at the given spacing, or at random ones, and last_gap cycles
   // after the last. A strobe completes a load when the next one comes 9 or
-  // more cycles later.
+  // more cycles later, and a closer one sets CANCELLED.
   task automatic strobe_train(int count, int spacing, int last_gap = GUARD_CYCLES + 1);
     for (int i = 0; i < count; i++) begin
       int set = status_sets[core_rng.range(0, 5)];
@@ -1844,6 +1853,8 @@
         train_loads++;
         train_loaded = 1;
         train_set = set;
+      end else if (i < count - 1) begin
+        train_cancelled = 1;
       end
     end
   endtask
@@ -2072,6 +2083,251 @@
       fail("no read saw the cleared register after an APB reset");
   endtask
 
+  // CANCELLED (release 2.1). Strobe pairs at every spacing from 1 to 11
+  // cycles, each from a core reset and one completed load, with reads racing
+  // the pair, then the flag sampled at single core_clk edges, and the flag
+  // across both resets. The bench keeps its own flag in train_cancelled.
+  localparam int CANCEL_SPACINGS = 11;
+  localparam int CANCEL_ROUNDS = 3;
+  int cancel_samples[2] = '{0, 0};
+
+  // Two strobes spacing cycles apart, with gaps or valid samples between
+  // them, and the guard window after the second
+  task automatic strobe_pair(npd_channel channel, int spacing, bit samples);
+    int first = status_sets[core_rng.range(0, 5)];
+    int second = status_sets[core_rng.range(0, 5)];
+    core_load(first, samples, channel.next());
+    for (int i = 1; i < spacing; i++) begin
+      if (samples)
+        core_channel(channel, 1);
+      else
+        core_idle(1);
+    end
+    core_load(second, samples, channel.next());
+    core_idle(GUARD_CYCLES);
+    if (spacing >= READ_ODD_EDGE)
+      train_loads++;
+    else
+      train_cancelled = 1;
+    train_loads++;
+    train_loaded = 1;
+    train_set = second;
+  endtask
+
+  // Round 1 puts a completed load one cycle after the first strobe of the
+  // pair is captured, so that LOADS and CANCELLED change a few edges apart.
+  // Round 2 sends valid samples between the strobes.
+  task automatic cancel_race(npd_channel channel, int spacing, int round);
+    train_reset(1 + round);
+    strobe_train(1, READ_ODD_EDGE);
+    core_channel(channel, 20);
+    core_idle(1);
+    status_expect(train_status());
+    status_traffic = 1;
+    fork
+      begin
+        core_idle(core_rng.range(0, 7));
+        if (round == 1)
+          strobe_train(1, 0, READ_ODD_EDGE);
+        strobe_pair(channel, spacing, round == 2);
+        core_channel(channel, 20);
+        core_idle(1);
+        status_traffic = 0;
+      end
+      race_reads();
+    join
+    status_expect(train_status());
+  endtask
+
+  // LOAD_STATUS of one known core_clk edge, the one that ends cycle
+  // c' + offset - 1 for a second strobe in cycle c'. An APB reset with
+  // core_clk running empties the handshake, and core_clk stops two edges
+  // before the sampled one. The first request after the reset then passes
+  // the core's synchronizer at the next two edges, and the third edge takes
+  // the snapshot of the state after the second. With core_clk stopped again
+  // nothing replaces it, so a read must return exactly that state.
+  task automatic cancel_sample(int spacing, int offset, bit lead);
+    int strobe_at[$];
+    int sampled;
+    int first = status_sets[core_rng.range(0, 5)];
+    int second = status_sets[core_rng.range(0, 5)];
+    status_t expected;
+    bit [31:0] value;
+
+    train_reset(1);
+    strobe_train(1, READ_ODD_EDGE);
+    core_idle(1);
+    status_expect(train_status());
+
+    if (lead)
+      strobe_at.push_back(0);
+    strobe_at.push_back(lead ? READ_ODD_EDGE : 0);
+    strobe_at.push_back(strobe_at[$] + spacing);
+    sampled = strobe_at[$] + offset;
+
+    // APB reset, then at least three core_clk edges with the request low
+    apb_edge();
+    apb_presetn = 1'b0;
+    apb_edge();
+    core_idle(4);
+
+    for (int cycle = 0; cycle <= sampled + 1; cycle++) begin
+      bit strobe = 0;
+      foreach (strobe_at[i])
+        strobe |= strobe_at[i] == cycle;
+      if (strobe)
+        core_load(cycle == strobe_at[$] ? second : first);
+      else
+        core_idle(1);
+      if (cycle == sampled)
+        expected = model.load_status();
+      if (cycle == sampled - 2) begin
+        core_hold = 1;
+        repeat (status_reset_cycles) apb_edge();
+        apb_presetn = 1'b1;
+        repeat (4) apb_edge();
+        core_hold = 0;
+      end
+    end
+    core_hold = 1;
+    repeat (4) apb_edge();
+    reg_read(LOAD_STATUS, value);
+    core_hold = 0;
+
+    if (expected[16] != (offset >= 2 && spacing < READ_ODD_EDGE))
+      fail($sformatf("model: CANCELLED %0d at c' + %0d for strobes %0d cycles apart", expected[16],
+                     offset, spacing));
+    if (value !== 32'(expected))
+      fail($sformatf("LOAD_STATUS of the edge c' + %0d for strobes %0d cycles apart: %08h, expected %08h",
+                     offset, spacing, value, 32'(expected)));
+    cancel_samples[expected[16]]++;
+
+    if (lead)
+      train_loads++;
+    if (spacing >= READ_ODD_EDGE)
+      train_loads++;
+    else
+      train_cancelled = 1;
+    train_loads++;
+    train_loaded = 1;
+    train_set = second;
+    core_idle(GUARD_CYCLES);
+    status_expect(train_status());
+  endtask
+
+  // An APB reset of the given width while loads go on, reads back to back
+  // from its first cycle
+  task automatic cancel_apb_reset(int width, bit loads);
+    bit [31:0] value;
+    if (width < status_reset_cycles)
+      width = status_reset_cycles;
+    status_traffic = 1;
+    fork
+      begin
+        if (loads)
+          strobe_train(3, READ_ODD_EDGE);
+        else
+          core_idle(GUARD_CYCLES);
+        status_traffic = 0;
+      end
+      begin
+        apb_edge();
+        apb_presetn = 1'b0;
+        repeat (width) apb_edge();
+        apb_presetn = 1'b1;
+        while (status_traffic)
+          reg_read(LOAD_STATUS, value);
+        repeat (4)
+          reg_read(LOAD_STATUS, value);
+      end
+    join
+    status_expect(train_status());
+  endtask
+
+  // A strobe that cancels a load, and a core reset in cycle c' + offset of
+  // it for one cycle. At offset 0 the strobe is not taken, at offset 1 the
+  // reset wins at the edge that would set the flag, and at offset 2 it
+  // clears the flag one edge after it was set.
+  task automatic cancel_core_reset(int offset);
+    train_reset(1);
+    strobe_train(1, READ_ODD_EDGE);
+    core_load(status_sets[core_rng.range(0, 5)]);
+    core_idle(3);
+    if (offset == 0) begin
+      core_cycle(0, 0, 0, 0, 1, status_sets[core_rng.range(0, 5)]);
+      train_clear();
+    end else begin
+      core_load(status_sets[core_rng.range(0, 5)]);
+      core_idle(offset - 1);
+      train_reset(1);
+    end
+    core_idle(GUARD_CYCLES);
+    status_expect(train_status());
+  endtask
+
+  task automatic cancel_resets(npd_channel channel);
+    int widths[4] = '{1, 2, 3, 6};
+
+    // flag set, then APB resets: the register reads 0 for a few cycles and
+    // then shows the flag again
+    train_reset(2);
+    strobe_pair(channel, 5, 0);
+    status_expect(train_status());
+    foreach (widths[w])
+      cancel_apb_reset(widths[w], w % 2);
+
+    // later loads count on and leave the flag set
+    strobe_train(4, READ_ODD_EDGE);
+    status_expect(train_status());
+
+    // a core reset with reads racing it clears every field
+    status_traffic = 1;
+    fork
+      begin
+        core_idle(core_rng.range(0, 7));
+        train_reset(1);
+        strobe_train(1, READ_ODD_EDGE);
+        status_traffic = 0;
+      end
+      race_reads();
+    join
+    status_expect(train_status());
+    train_reset(3);
+    core_idle(1);
+    status_expect(0);
+
+    for (int offset = 0; offset < 3; offset++)
+      cancel_core_reset(offset);
+  endtask
+
+  task automatic run_load_cancel();
+    npd_channel channel = new(channel_rng, 22, 38, 26, 10);
+    @(apb_rise);
+    foreach (status_sets[i])
+      if (!memory.set_written(status_sets[i]))
+        store_set(status_sets[i], channel_set(set_rng, channel));
+    save_registers();
+
+    for (int spacing = 1; spacing <= CANCEL_SPACINGS; spacing++)
+      for (int round = 0; round < CANCEL_ROUNDS; round++)
+        cancel_race(channel, spacing, round);
+
+    for (int spacing = 1; spacing <= CANCEL_SPACINGS; spacing++)
+      for (int offset = 1; offset <= 2; offset++)
+        for (int lead = 0; lead < 2; lead++)
+          cancel_sample(spacing, offset, lead[0]);
+
+    cancel_resets(channel);
+    if (model.load_overlap)
+      clear_overlap();
+    registers_unchanged();
+
+    $display("CANCELLED samples at single edges: %0d clear, %0d set", cancel_samples[0],
+             cancel_samples[1]);
+    if (cancel_samples[0] == 0 || cancel_samples[1] == 0)
+      fail("the edge samples never saw CANCELLED both clear and set");
+  endtask
+
   // Run selection and watchdog
   initial begin
     realtime limit;
@@ -2107,7 +2363,11 @@
       "loads": run_loads();
       "extremes": run_extremes();
       "probes": run_probes();
-      "load_status": run_load_status();
+      "load_status": begin
+        run_load_status();
+        run_load_cancel();
+      end
+      "load_cancel": run_load_cancel();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
diff -ruN a/tb/npd_reference.sv b/tb/npd_reference.sv
--- a/tb/npd_reference.sv
+++ b/tb/npd_reference.sv
@@ -193,9 +193,11 @@
   // LOAD_STATUS values in the order the core held them, one entry for each
   // core_clk edge that changed the value or reset the core. Entry i stands
   // at index first + i, so indices stay valid when old entries are dropped.
+  typedef bit [16:0] status_t;
+
   class npd_status_history;
     typedef struct {
-      bit [15:0] value;
+      status_t value;
       bit reset;
       realtime at;
       longint apb_edge;
@@ -210,7 +212,7 @@
       unseen = 0;
     endfunction
 
-    function void record(bit [15:0] value, bit reset, realtime at);
+    function void record(status_t value, bit reset, realtime at);
       state_t entry;
       entry.value = value;
       entry.reset = reset;
@@ -227,7 +229,7 @@
       return first + state.size() - 1;
     endfunction
 
-    function bit [15:0] value_at(longint index);
+    function status_t value_at(longint index);
       return state[index - first].value;
     endfunction
 
@@ -253,7 +255,7 @@
     endfunction
 
     // oldest entry from index low on, made before limit, that holds value
-    function longint find(bit [15:0] value, longint low, realtime limit);
+    function longint find(status_t value, longint low, realtime limit);
       longint start = low > first ? low - first : 0;
       for (longint i = start; i < state.size() && state[i].at < limit; i++)
         if (state[i].value == value)
@@ -292,10 +294,11 @@
     bit load_overlap;
     bit reset_edge;
 
-    // LOAD_STATUS fields, taken at the coefficient write
+    // LOAD_STATUS fields, taken at the coefficient write, and CANCELLED
     int status_set;
     bit status_loaded;
     int status_loads;
+    bit status_cancelled;
 
     int wraps;
     int unwritten_reads;
@@ -319,6 +322,7 @@
     local set_words_t load_words;
     local bit strobe_seen;
     local int strobe_cycle;
+    local bit cancel_seen;
 
     function new(npd_sram_image sram, int lag = DEFAULT_LAG);
       this.sram = sram;
@@ -359,6 +363,8 @@
       status_set = 0;
       status_loaded = 0;
       status_loads = 0;
+      status_cancelled = 0;
+      cancel_seen = 0;
       dec = 0;
       out_valid = 0;
       out_sync = 0;
@@ -376,8 +382,8 @@
       load_overlap = 0;
     endfunction
 
-    function bit [15:0] load_status();
-      return {8'(status_loads), status_loaded, 7'(status_set)};
+    function status_t load_status();
+      return {status_cancelled, 8'(status_loads), status_loaded, 7'(status_set)};
     endfunction
 
     function int best_state();
@@ -479,6 +485,11 @@
       if (valid && strobe_seen && t > strobe_cycle && t <= strobe_cycle + GUARD_CYCLES)
         load_overlap = 1;
 
+      // CANCELLED lands one edge after the strobe that restarted a load
+      if (cancel_seen)
+        status_cancelled = 1;
+      cancel_seen = 0;
+
       // set load, with a later strobe restarting it
       ideal_ring[coef_slot(e)] = coef;
       if (pending) begin
@@ -496,6 +507,7 @@
         end
       end
       if (load) begin
+        cancel_seen = pending;
         pending = 1;
         load_cycle = t;
         load_set = 16 * int'(head) + int'(zone);
