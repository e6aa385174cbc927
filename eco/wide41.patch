--- a/rtl/npd_coef.sv
+++ b/rtl/npd_coef.sv
@@ -272,7 +272,11 @@
   assign sram_write_data[0] = core_sram[0] ? {core_data, hold_north[0]} : {hold_north[1], core_data};
   assign sram_write_data[1] = core_sram[0] ? {core_data, hold_south[0]} : {hold_south[1], core_data};
 
-  assign sram_enable = sram_select & {MACROS{core_rst_n && !scan_en}};
+  // The enable takes no core_rst_n: sram_select is reset synchronously, and
+  // the reset pin's short path into the chip enable could not hold against
+  // the SRAM clock. An access already selected at the first reset edge
+  // completes.
+  assign sram_enable = sram_select & {MACROS{!scan_en}};
 
   logic [MACROS-1:0] sram_clk;
 
--- a/tests/wide/npd_coef_wide_tb.sv
+++ b/tests/wide/npd_coef_wide_tb.sv
@@ -157,6 +157,39 @@
     if (dut.accept === 1'b1)
       accept_at = $time;
 
+  // core reset watch
+  //
+  // Only test_reset_states arms it. Taken at the edge ahead of the design's
+  // updates, the samples are those of the cycle that the edge ends, so the
+  // first low edge records the state of the cycle that ends at R. Every later
+  // edge that ends a cycle begun with core_rst_n low must find no chip enable.
+  bit         reset_watch = 0;
+  bit         reset_low_before = 0;
+  bit         reset_seen;
+  string      reset_what;
+  longint     reset_at;
+  logic [2:0] reset_state;
+  logic       reset_accept;
+  logic [1:0] reset_select;
+  logic [1:0] reset_enable;
+
+  always @(posedge core_clk) begin
+    if (reset_watch) begin
+      if (reset_low_before && dut.sram_enable !== '0)
+        fail($sformatf("%s: SRAM enable %b at %0t, %0d ps after R with core_rst_n low before it",
+                       reset_what, dut.sram_enable, $time, $time - reset_at));
+      if (core_rst_n === 1'b0 && !reset_low_before && !reset_seen) begin
+        reset_seen = 1;
+        reset_at = $time;
+        reset_state = dut.core_state;
+        reset_accept = dut.accept;
+        reset_select = dut.sram_select;
+        reset_enable = dut.sram_enable;
+      end
+    end
+    reset_low_before = core_rst_n === 1'b0;
+  end
+
   // reference state
   word_t sram [SRAMS][SRAM_WORDS];
   word_t last_read;
@@ -376,6 +409,11 @@
   task automatic strobe(int set, output longint captured);
     @(posedge core_clk);
     #(DRIVE);
+    strobe_in_cycle(set, captured);
+  endtask
+
+  // hz_load from now to the end of the current cycle
+  task automatic strobe_in_cycle(int set, output longint captured);
     hz_load = 1;
     hz_head = 3'(set >> 4);
     hz_zone = 4'(set);
@@ -1020,6 +1058,510 @@
     $display("scan: 200 shift cycles, %0d words read back, %0d failures", SRAMS * SRAM_WORDS, failures - earlier);
   endtask
 
+  // core resets by command state
+
+  function automatic string state_name(logic [2:0] state);
+    case (state)
+      dut.CORE_IDLE: return "IDLE";
+      dut.CORE_ISSUE: return "ISSUE";
+      dut.CORE_ACCESS: return "ACCESS";
+      dut.CORE_MERGE: return "MERGE";
+      dut.CORE_WRITE: return "WRITE";
+      dut.CORE_CAPTURE: return "CAPTURE";
+      dut.CORE_ACK: return "ACK";
+      default: return $sformatf("%b", state);
+    endcase
+  endfunction
+
+  // Drives core_rst_n low for cycles core_clk cycles from the first cycle
+  // in which the core is in state, so that this cycle ends at R. IDLE counts
+  // only in the cycle that would accept the command.
+  task automatic core_reset_in_state(logic [2:0] state, int cycles, int limit, output bit hit,
+                                     output longint first_low);
+    hit = 0;
+    for (int i = 0; i < limit && !hit; i++) begin
+      @(posedge core_clk);
+      #(DRIVE);
+      hit = dut.core_state === state && (state !== dut.CORE_IDLE || dut.accept === 1'b1);
+    end
+    if (!hit)
+      return;
+    core_rst_n = 0;
+    @(posedge core_clk);
+    first_low = $time;
+    repeat (cycles - 1) @(posedge core_clk);
+    #(DRIVE);
+    core_rst_n = 1;
+    loads = 0;
+  endtask
+
+  task automatic read_staging(output word_t data);
+    logic [31:0] part;
+    for (int i = 0; i < 4; i++) begin
+      register_read(DATA0 + 12'(4 * i), part);
+      data[32 * i +: 32] = part;
+    end
+  endtask
+
+  // One write, read or clear command cut by a core reset of length cycles,
+  // with the core in state in the cycle that ends at R. A clear follows a
+  // write of SRAM n word a, so that CMD still names that word with WRITE set
+  // while the clear runs, and a new staging word would show a stray write.
+  task automatic reset_state_case(string kind, logic [2:0] state, int n, int cycles);
+    int a;
+    int m;
+    int b;
+    int limit = ceil_div(write_length + 3 * APB_PERIOD, core_period) + 8;
+    word_t old_word;
+    word_t staging;
+    word_t new_word;
+    word_t expected;
+    word_t data;
+    word_t other;
+    word_t staged;
+    word_t read_register;
+    word_t expected_register;
+    word_t expected_staging;
+    longint first_low;
+    transfer_t t;
+    bit hit;
+    bit written;
+    string outcome;
+    string what;
+
+    do
+      a = $urandom_range(0, SRAM_WORDS - 1);
+    while (sram_or && $countones(~sram[n][a]) < 8);
+    what = $sformatf("reset_states: %s of SRAM %0d word %0d, reset of %0d in %s", kind, n, a, cycles,
+                     state_name(state));
+
+    // the read data register and the staging word differ from the word
+    if (kind == "read") begin
+      do begin
+        m = $urandom_range(0, SRAMS - 1);
+        b = $urandom_range(0, SRAM_WORDS - 1);
+      end while ((m == n && b == a) || sram[m][b] === sram[n][a]);
+      sram_read(m, b, data);
+    end
+    if (kind == "clear")
+      sram_write(n, a, random_word());
+    old_word = sram[n][a];
+    do begin
+      staging = random_word();
+      new_word = stored(old_word, staging);
+    end while (new_word === old_word || staging === old_word || staging === last_read);
+    stage(staging);
+    if (kind != "write")
+      new_word = old_word;
+    read_register = dut.core_read_data;
+
+    reset_seen = 0;
+    reset_what = what;
+    reset_watch = 1;
+    fork
+      if (kind == "clear")
+        apb_transfer(1, STATUS, 32'h2, t);
+      else
+        apb_transfer(1, CMD, command(n, a, kind == "write"), t);
+      core_reset_in_state(state, cycles, limit, hit, first_low);
+    join
+    if (!hit) begin
+      reset_watch = 0;
+      fail($sformatf("%s: the core never enters %s", what, state_name(state)));
+      if (!t.error && !t.aborted)
+        sram[n][a] = new_word;
+      return;
+    end
+
+    if (!reset_seen || reset_at != first_low)
+      fail($sformatf("%s: the watch finds no first low edge at %0t", what, first_low));
+    else if (reset_state !== state)
+      fail($sformatf("%s: the core is in %s in the cycle that ends at R (%0t)", what, state_name(reset_state),
+                     first_low));
+    else if (state === dut.CORE_IDLE && reset_accept !== 1'b1)
+      fail($sformatf("%s: the core does not accept the command at R (%0t)", what, first_low));
+
+    // The acknowledge is set at the edge that ends CAPTURE, so only a reset
+    // in ACK can let the APB side see it.
+    if (t.aborted)
+      fail($sformatf("%s: command aborted", what));
+    else if (state !== dut.CORE_ACK && !t.error)
+      fail($sformatf("%s: command ends without pslverr although the reset came before its acknowledge", what));
+
+    wait_core_ready(what);
+    reset_watch = 0;
+    if (seen !== '0)
+      fail($sformatf("%s: coefficient flops not cleared", what));
+
+    // read data register and staging word
+    if (kind == "read" && state === dut.CORE_ACK) begin
+      expected_register = old_word;
+      expected_staging = t.error ? staging : old_word;
+    end else begin
+      expected_register = read_register;
+      expected_staging = staging;
+    end
+    if (dut.core_read_data !== expected_register)
+      fail($sformatf("%s: read data register holds %032h, expected %032h", what, dut.core_read_data,
+                     expected_register));
+    read_staging(staged);
+    if (staged !== expected_staging)
+      fail($sformatf("%s: DATA0 to DATA3 read %032h after the command, expected %032h", what, staged,
+                     expected_staging));
+
+    // written word and the other half of its macro word
+    written = kind == "write" && (state === dut.CORE_WRITE || state === dut.CORE_CAPTURE || state === dut.CORE_ACK);
+    expected = written ? new_word : old_word;
+    sram_read(n, a, data);
+    outcome = kind == "write" && data === new_word ? "new" : data === old_word ? "old" : "neither";
+    if (data !== expected)
+      fail($sformatf("%s: R at %0t, SRAM %0d word %0d reads %032h (%s), expected the %s word %032h (old %032h, new %032h)",
+                     what, first_low, n, a, data, outcome, written ? "new" : "old", expected, old_word, new_word));
+    sram[n][a] = data;
+    sram_read(n ^ 1, a, other);
+    if (other !== sram[n ^ 1][a])
+      fail($sformatf("%s: R at %0t, other half (SRAM %0d) reads %032h, expected %032h", what, first_low, n ^ 1,
+                     other, sram[n ^ 1][a]));
+    sram[n ^ 1][a] = other;
+    $display("reset_states %s of SRAM %0d, reset of %0d in %s: select %b enable %b at R, pslverr %0d, word %s",
+             kind, n, cycles, state_name(reset_state), reset_select, reset_enable, t.error, outcome);
+  endtask
+
+  // A load strobed in cycle c and a core reset of length cycles with R at
+  // edge c + edge
+  task automatic reset_load_case(int edge_number, int cycles, inout int reads_at_reset);
+    int set = $urandom_range(0, 127);
+    longint captured;
+    longint first_low;
+    longint last_low;
+    bit read_at_reset;
+    string what = $sformatf("reset_states: load of set %0d, reset of %0d at edge c + %0d", set, cycles,
+                            edge_number);
+
+    reset_seen = 0;
+    reset_what = what;
+    reset_watch = 1;
+    strobe(set, captured);
+    repeat (edge_number - 3) @(posedge core_clk);
+    core_reset(cycles, first_low, last_low);
+    if (first_low != captured + longint'(edge_number - 1) * core_period)
+      fail($sformatf("%s: R at %0t, not at %0t", what, first_low,
+                     captured + longint'(edge_number - 1) * core_period));
+
+    // The load reads both macros at edges c + 8 and c + 9 and at no other.
+    read_at_reset = reset_select === '1;
+    if (read_at_reset != (edge_number inside {LOAD_READ_EVEN_EDGE, LOAD_READ_ODD_EDGE}))
+      fail($sformatf("%s: SRAM select %b in the cycle that ends at R", what, reset_select));
+    if (read_at_reset)
+      reads_at_reset++;
+
+    // past the write and ideal edges of the load
+    repeat (LOAD_IDEAL_EDGE + 2) @(posedge core_clk);
+    #(DRIVE);
+    reset_watch = 0;
+    if (seen !== '0)
+      fail($sformatf("%s: coefficient outputs not 0 after the reset", what));
+
+    wait_core_ready(what);
+    for (int n = 0; n < SRAMS; n++) begin
+      sram_check(n, 2 * set, what);
+      sram_check(n, 2 * set + 1, what);
+    end
+    load_check(set, {what, ", later load"});
+    $display("reset_states load, reset of %0d at edge c + %2d: select %b enable %b at R", cycles, edge_number,
+             reset_select, reset_enable);
+  endtask
+
+  // A write of SRAM n cut by a core reset of length cycles with R ending its
+  // WRITE step, and a strobe for the set of the word in the first cycle with
+  // core_rst_n high again. The write completes at R, so the load sees the new
+  // half next to the old one.
+  task automatic reset_write_load_case(int n, int cycles);
+    int a;
+    int set;
+    int limit = ceil_div(write_length + 3 * APB_PERIOD, core_period) + 8;
+    word_t old_word;
+    word_t staging;
+    word_t new_word;
+    word_t data;
+    word_t other;
+    coef_t old_set;
+    coef_t new_set;
+    longint first_low;
+    transfer_t t;
+    bit hit;
+    bit missed = 0;
+    string outcome = "none";
+    string what;
+
+    do
+      a = $urandom_range(0, SRAM_WORDS - 1);
+    while (sram_or && $countones(~sram[n][a]) < 8);
+    set = a / 2;
+    what = $sformatf("reset_states: write of SRAM %0d word %0d, reset of %0d in WRITE, load of set %0d after it", n,
+                     a, cycles, set);
+
+    // the new word changes the coefficients of the set
+    old_word = sram[n][a];
+    old_set = set_coefficients(set);
+    do begin
+      staging = random_word();
+      new_word = stored(old_word, staging);
+      sram[n][a] = new_word;
+      new_set = set_coefficients(set);
+      sram[n][a] = old_word;
+    end while (new_set === old_set);
+    stage(staging);
+
+    // load_check strobes after its next core_clk edge, so it starts in the
+    // cycle that ends at the last low edge.
+    reset_seen = 0;
+    reset_what = what;
+    reset_watch = 1;
+    fork
+      apb_transfer(1, CMD, command(n, a, 1), t);
+      begin
+        core_reset_in_state(dut.CORE_WRITE, cycles, limit, hit, first_low);
+        missed = !hit;
+      end
+      begin
+        wait (core_rst_n === 1'b0 || missed);
+        if (!missed) begin
+          repeat (cycles - 1) @(posedge core_clk);
+          sram[n][a] = new_word;
+          load_check(set, what);
+          outcome = seen === new_set ? "new" : seen === old_set ? "old" : "neither";
+        end
+      end
+    join
+    if (!hit) begin
+      reset_watch = 0;
+      fail($sformatf("%s: the core never enters WRITE", what));
+      if (!t.error && !t.aborted)
+        sram[n][a] = new_word;
+      wait_core_ready(what);
+      return;
+    end
+
+    if (!reset_seen || reset_at != first_low)
+      fail($sformatf("%s: the watch finds no first low edge at %0t", what, first_low));
+    else if (reset_state !== dut.CORE_WRITE || reset_select[n / 2] !== 1'b1)
+      fail($sformatf("%s: the core is in %s with select %b in the cycle that ends at R (%0t)", what,
+                     state_name(reset_state), reset_select, first_low));
+    if (t.aborted)
+      fail($sformatf("%s: command aborted", what));
+    else if (!t.error)
+      fail($sformatf("%s: command ends without pslverr although the reset came before its acknowledge", what));
+
+    wait_core_ready(what);
+    reset_watch = 0;
+
+    // written word and the other half of its macro word
+    sram_read(n, a, data);
+    if (data !== new_word)
+      fail($sformatf("%s: R at %0t, SRAM %0d word %0d reads %032h (%s), expected the new word %032h (old %032h)",
+                     what, first_low, n, a, data, data === old_word ? "old" : "neither", new_word, old_word));
+    sram[n][a] = data;
+    sram_read(n ^ 1, a, other);
+    if (other !== sram[n ^ 1][a])
+      fail($sformatf("%s: R at %0t, other half (SRAM %0d) reads %032h, expected %032h", what, first_low, n ^ 1,
+                     other, sram[n ^ 1][a]));
+    sram[n ^ 1][a] = other;
+    $display("reset_states write of SRAM %0d and a load after it, reset of %0d in %s: select %b enable %b at R, pslverr %0d, load saw %s",
+             n, cycles, state_name(reset_state), reset_select, reset_enable, t.error, outcome);
+  endtask
+
+  // A write or read command accepted in the cycle of a strobe and a core
+  // reset of length cycles with R at edge c + edge, where the command is in
+  // ACK and the load reads both macros. The read at R is never captured, so
+  // the coefficients stay 0. The command's word is one of the set's, so that
+  // the later load sees a write.
+  //
+  // No command is accepted while the load is pending, so the strobe's own
+  // cycle is the latest accept, and a write is in ACK from c + 6 on. CAPTURE
+  // therefore never meets the load's reads.
+  task automatic reset_command_load_case(string kind, int edge_number, int cycles);
+    int set;
+    int n = $urandom_range(0, SRAMS - 1);
+    int a;
+    int limit = ceil_div(3 * APB_PERIOD, core_period) + 8;
+    word_t old_word;
+    word_t staging;
+    word_t new_word;
+    word_t data;
+    word_t staged;
+    word_t expected_staging;
+    longint captured;
+    longint first_low;
+    longint last_low;
+    transfer_t t;
+    bit hit = 0;
+    string what;
+
+    do begin
+      set = $urandom_range(0, 127);
+      a = 2 * set + $urandom_range(0, 1);
+    end while (kind == "write" && sram_or && $countones(~sram[n][a]) < 8);
+    what = $sformatf("reset_states: %s of SRAM %0d word %0d with a load of set %0d, reset of %0d at edge c + %0d",
+                     kind, n, a, set, cycles, edge_number);
+
+    old_word = sram[n][a];
+    do begin
+      staging = random_word();
+      new_word = stored(old_word, staging);
+    end while ((kind == "write" && new_word === old_word) || staging === old_word);
+    stage(staging);
+    if (kind != "write")
+      new_word = old_word;
+
+    reset_seen = 0;
+    reset_what = what;
+    reset_watch = 1;
+    accept_at = -1;
+    fork
+      apb_transfer(1, CMD, command(n, a, kind == "write"), t);
+      begin
+        for (int i = 0; i < limit && !hit; i++) begin
+          @(posedge core_clk);
+          #(DRIVE);
+          hit = dut.accept === 1'b1;
+        end
+        if (hit) begin
+          strobe_in_cycle(set, captured);
+          repeat (edge_number - 3) @(posedge core_clk);
+          core_reset(cycles, first_low, last_low);
+        end
+      end
+    join
+    if (!hit) begin
+      reset_watch = 0;
+      fail($sformatf("%s: the core never accepts the command", what));
+      if (!t.error && !t.aborted)
+        sram[n][a] = new_word;
+      wait_core_ready(what);
+      return;
+    end
+
+    // intended alignment
+    if (accept_at != captured)
+      fail($sformatf("%s: command accepted at %0t, strobe captured at %0t", what, accept_at, captured));
+    if (first_low != captured + longint'(edge_number - 1) * core_period)
+      fail($sformatf("%s: R at %0t, not at %0t", what, first_low,
+                     captured + longint'(edge_number - 1) * core_period));
+    if (!reset_seen || reset_at != first_low)
+      fail($sformatf("%s: the watch finds no first low edge at %0t", what, first_low));
+    else if (reset_state !== dut.CORE_ACK || reset_select !== '1)
+      fail($sformatf("%s: the core is in %s with select %b in the cycle that ends at R (%0t), expected ACK and the load's read",
+                     what, state_name(reset_state), reset_select, first_low));
+    if (t.aborted)
+      fail($sformatf("%s: command aborted", what));
+
+    // past the write and ideal edges of the load
+    repeat (LOAD_IDEAL_EDGE + 2) @(posedge core_clk);
+    #(DRIVE);
+    if (seen !== '0)
+      fail($sformatf("%s: coefficient outputs not 0 after the reset", what));
+    wait_core_ready(what);
+    reset_watch = 0;
+
+    // The acknowledge is up at R, so the APB side may or may not have seen it.
+    if (kind == "read") begin
+      expected_staging = t.error ? staging : old_word;
+      if (dut.core_read_data !== old_word)
+        fail($sformatf("%s: read data register holds %032h, expected %032h", what, dut.core_read_data, old_word));
+      read_staging(staged);
+      if (staged !== expected_staging)
+        fail($sformatf("%s: DATA0 to DATA3 read %032h after the command, expected %032h", what, staged,
+                       expected_staging));
+    end
+
+    // every word of the set, the command's word among them
+    sram[n][a] = new_word;
+    for (int m = 0; m < SRAMS; m++)
+      for (int b = 2 * set; b <= 2 * set + 1; b++) begin
+        sram_read(m, b, data);
+        if (data !== sram[m][b])
+          fail($sformatf("%s: R at %0t, SRAM %0d word %0d reads %032h, expected %032h", what, first_low, m, b,
+                         data, sram[m][b]));
+        sram[m][b] = data;
+      end
+    load_check(set, {what, ", later load"});
+    $display("reset_states %s of SRAM %0d with a load, reset of %0d at edge c + %0d: %s, select %b enable %b at R, pslverr %0d",
+             kind, n, cycles, edge_number, state_name(reset_state), reset_select, reset_enable, t.error);
+  endtask
+
+  // Core resets of 1 and 3 cycles in every command state of a write, a read
+  // and a clear, at each of the four SRAMs, at each edge of a load from c + 3
+  // to c + 11, at the end of a write's WRITE step with a load right after the
+  // reset, and at the load's reads with a command in ACK
+  task automatic test_reset_states();
+    logic [2:0] write_states [$] = '{dut.CORE_IDLE, dut.CORE_ISSUE, dut.CORE_ACCESS, dut.CORE_MERGE,
+                                     dut.CORE_WRITE, dut.CORE_CAPTURE, dut.CORE_ACK};
+    logic [2:0] read_states [$] = '{dut.CORE_IDLE, dut.CORE_ISSUE, dut.CORE_ACCESS, dut.CORE_CAPTURE,
+                                    dut.CORE_ACK};
+    int lengths [2] = '{1, 3};
+    int earlier = failures;
+    int cases = 0;
+    int set = $urandom_range(0, 127);
+
+    // commands
+    foreach (lengths[i]) begin
+      foreach (write_states[j])
+        for (int n = 0; n < SRAMS; n++) begin
+          reset_state_case("write", write_states[j], n, lengths[i]);
+          cases++;
+        end
+      foreach (read_states[j])
+        for (int n = 0; n < SRAMS; n++) begin
+          reset_state_case("read", read_states[j], n, lengths[i]);
+          cases++;
+        end
+      foreach (read_states[j]) begin
+        reset_state_case("clear", read_states[j], $urandom_range(0, SRAMS - 1), lengths[i]);
+        cases++;
+      end
+    end
+
+    // loads
+    foreach (lengths[i]) begin
+      int reads_at_reset = 0;
+      for (int edge_number = 3; edge_number <= LOAD_IDEAL_EDGE; edge_number++) begin
+        reset_load_case(edge_number, lengths[i], reads_at_reset);
+        cases++;
+      end
+      if (reads_at_reset != 2)
+        fail($sformatf("reset_states: resets of %0d meet %0d load reads at R, expected 2", lengths[i],
+                       reads_at_reset));
+    end
+
+    // loads right after a reset that ends a write
+    foreach (lengths[i])
+      for (int n = 0; n < SRAMS; n++) begin
+        reset_write_load_case(n, lengths[i]);
+        cases++;
+      end
+
+    // commands in ACK while a load reads
+    foreach (lengths[i])
+      for (int edge_number = LOAD_READ_EVEN_EDGE; edge_number <= LOAD_READ_ODD_EDGE; edge_number++) begin
+        reset_command_load_case("write", edge_number, lengths[i]);
+        reset_command_load_case("read", edge_number, lengths[i]);
+        cases += 2;
+      end
+
+    // later commands and a load
+    for (int i = 0; i < 8; i++) begin
+      int n = $urandom_range(0, SRAMS - 1);
+      int a = 2 * set + (i % 2);
+      sram_write(n, a, random_word());
+      sram_check(n, a, "reset_states, later command");
+      sram_check(n ^ 1, a, "reset_states, later command");
+    end
+    load_check(set, "reset_states, later load");
+    load_status_check(set, "reset_states");
+    $display("reset_states: %0d cases, %0d failures", cases, failures - earlier);
+  endtask
+
   // run
 
   task automatic finish();
@@ -1091,12 +1633,14 @@
       "reset_meets_write": test_reset_meets_write();
       "apb_reset_slow": test_apb_reset_slow();
       "scan": test_scan();
+      "reset_states": test_reset_states();
       "all": begin
         test_halves();
         test_load_meets_write();
         test_reset_meets_write();
         test_apb_reset_slow();
         test_scan();
+        test_reset_states();
       end
       default: fail($sformatf("unknown +test=%s", test_name));
     endcase
