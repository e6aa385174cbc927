// Unit testbench of the coefficient store (npd_coef) of the wide derivative
`timescale 1ps/1ps

module npd_coef_wide_tb;
  import npd_pkg::*;

  typedef logic [SRAM_BITS-1:0] word_t;

  typedef struct packed {
    logic [HIDDEN-1:0][TAPS-1:0][WEIGHT_BITS-1:0]      sample_weight;
    logic [HIDDEN-1:0][DECISIONS-1:0][WEIGHT_BITS-1:0] decision_weight;
    logic [HIDDEN-1:0][BIAS_BITS-1:0]                  hidden_bias;
    logic [SHIFT_BITS-1:0]                             hidden_shift;
    logic [OUTPUTS-1:0][HIDDEN-1:0][WEIGHT_BITS-1:0]   output_weight;
    logic [OUTPUTS-1:0][BIAS_BITS-1:0]                 output_bias;
    logic [SHIFT_BITS-1:0]                             output_shift;
    logic [BRANCHES-1:0][IDEAL_BITS-1:0]               ideal;
  } coef_t;

  typedef struct {
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    int          waits;
    longint      access;
    longint      done;
  } transfer_t;

  // registers
  localparam logic [11:0] DATA0 = 12'h000;
  localparam logic [11:0] CMD = 12'h010;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [11:0] LOAD_STATUS = 12'h018;
  localparam logic [31:0] CMD_WRITE = 32'h0001_0000;

  // timing
  localparam int APB_PERIOD = 5000;
  localparam int SHIFT_PERIOD = 10000;
  localparam int DRIVE = 20;
  localparam int TRANSFER_LIMIT = 400;
  localparam int READY_POLLS = 40;
  localparam int CROSSING_BOUND = 943;
  localparam int PHASE_FIRST = 50;
  localparam int PHASE_STEP = 200;

  // set map of the specification
  localparam int WX = 0;
  localparam int WD = 240;
  localparam int BH = 432;
  localparam int WO = 0;
  localparam int BO = 384;
  localparam int HIDDEN_SHIFT_AT = 464;
  localparam int OUTPUT_SHIFT_AT = 468;
  localparam int TARGET_AT = 472;

  int     core_period = 714;
  int     apb_phase = 1237;
  int     core_now;
  int     core_stretch = 0;
  int     apb_now;
  int     seed = 1;
  longint watchdog_us = 2000;
  int     crossing_fall = CROSSING_BOUND;
  string  test_name = "all";
  string  write_mode = "or";
  bit     sram_or;

  logic core_clk = 0;
  logic apb_clk = 0;
  logic core_rst_n = 0;
  logic apb_presetn = 0;
  logic scan_en = 0;
  logic hz_load = 0;
  logic [2:0] hz_head = 0;
  logic [3:0] hz_zone = 0;
  logic sample_valid = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic [HIDDEN-1:0][TAPS-1:0][WEIGHT_BITS-1:0]      sample_weight;
  logic [HIDDEN-1:0][DECISIONS-1:0][WEIGHT_BITS-1:0] decision_weight;
  logic [HIDDEN-1:0][BIAS_BITS-1:0]                  hidden_bias;
  logic [SHIFT_BITS-1:0]                             hidden_shift;
  logic [OUTPUTS-1:0][HIDDEN-1:0][WEIGHT_BITS-1:0]   output_weight;
  logic [OUTPUTS-1:0][BIAS_BITS-1:0]                 output_bias;
  logic [SHIFT_BITS-1:0]                             output_shift;
  logic [BRANCHES-1:0][IDEAL_BITS-1:0]               ideal;
  coef_t seen;

  assign seen = {sample_weight, decision_weight, hidden_bias, hidden_shift, output_weight,
                 output_bias, output_shift, ideal};

  npd_coef dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .hz_load         (hz_load),
    .hz_head         (hz_head),
    .hz_zone         (hz_zone),
    .sample_valid    (sample_valid),
    .apb_clk         (apb_clk),
    .apb_presetn     (apb_presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .sample_weight   (sample_weight),
    .decision_weight (decision_weight),
    .hidden_bias     (hidden_bias),
    .hidden_shift    (hidden_shift),
    .output_weight   (output_weight),
    .output_bias     (output_bias),
    .output_shift    (output_shift),
    .ideal           (ideal)
  );

  // crossing model
  //
  // Only test_apb_reset_slow forces these onto the request and acknowledge
  // bits of the two synchronizer inputs; their tag bits cross at once.
  // A rise crosses at once and a fall crossing_fall ps late, which is the
  // worst case of the crossing bound for an APB reset that meets a command:
  // the old request leaves the core late and the new one arrives early.
  logic   request_at_core;
  logic   acknowledge_at_apb;
  longint accept_at;

  always @(posedge dut.request)
    request_at_core = 1'b1;

  always @(negedge dut.request) begin
    #(crossing_fall);
    if (!dut.request)
      request_at_core = 1'b0;
  end

  always @(posedge dut.acknowledge)
    acknowledge_at_apb = 1'b1;

  always @(negedge dut.acknowledge) begin
    #(crossing_fall);
    if (!dut.acknowledge)
      acknowledge_at_apb = 1'b0;
  end

  // accept edge of the latest command
  always @(posedge core_clk)
    if (dut.accept === 1'b1)
      accept_at = $time;

  // core reset watch
  //
  // Only test_reset_states arms it. Taken at the edge ahead of the design's
  // updates, the samples are those of the cycle that the edge ends, so the
  // first low edge records the state of the cycle that ends at R. Every later
  // edge that ends a cycle begun with core_rst_n low must find no chip enable.
  bit         reset_watch = 0;
  bit         reset_low_before = 0;
  bit         reset_seen;
  string      reset_what;
  longint     reset_at;
  logic [2:0] reset_state;
  logic       reset_accept;
  logic [1:0] reset_select;
  logic [1:0] reset_enable;

  always @(posedge core_clk) begin
    if (reset_watch) begin
      if (reset_low_before && dut.sram_enable !== '0)
        fail($sformatf("%s: SRAM enable %b at %0t, %0d ps after R with core_rst_n low before it",
                       reset_what, dut.sram_enable, $time, $time - reset_at));
      if (core_rst_n === 1'b0 && !reset_low_before && !reset_seen) begin
        reset_seen = 1;
        reset_at = $time;
        reset_state = dut.core_state;
        reset_accept = dut.accept;
        reset_select = dut.sram_select;
        reset_enable = dut.sram_enable;
      end
    end
    reset_low_before = core_rst_n === 1'b0;
  end

  // reference state
  word_t sram [SRAMS][SRAM_WORDS];
  word_t last_read;
  int    loads = 0;
  int    write_length;
  int    read_length;

  int    failures = 0;
  string first_failure = "";

  function automatic void fail(string message);
    failures++;
    if (first_failure == "")
      first_failure = message;
    $error("%s", message);
  endfunction

  function automatic int ceil_div(longint a, longint b);
    return int'((a + b - 1) / b);
  endfunction

  function automatic word_t random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // The kit's SRAM model ORs wd_in into the stored word, so with it a write
  // can only set bits. +sram_write=overwrite is for a model that replaces it.
  function automatic word_t stored(word_t old_word, word_t staging);
    return sram_or ? (old_word | staging) : staging;
  endfunction

  function automatic logic [31:0] command(int sram_index, int address, bit write);
    return (write ? CMD_WRITE : 32'h0) | 32'(sram_index << 8) | 32'(address);
  endfunction

  task automatic wait_until(longint moment);
    if (moment > longint'($time))
      #(moment - longint'($time));
  endtask

  // coefficient set from the reference
  function automatic coef_t decode(logic [511:0] north, logic [511:0] south);
    coef_t c;
    logic signed [TARGET_BITS-1:0] tap [4];
    int sum;
    for (int n = 0; n < HIDDEN; n++) begin
      for (int i = 0; i < TAPS; i++)
        c.sample_weight[n][i] = north[WX + 6 * (5 * n + i) +: 6];
      for (int j = 0; j < DECISIONS; j++)
        c.decision_weight[n][j] = north[WD + 6 * (4 * n + j) +: 6];
      c.hidden_bias[n] = north[BH + 10 * n +: 10];
    end
    for (int m = 0; m < OUTPUTS; m++) begin
      for (int n = 0; n < HIDDEN; n++)
        c.output_weight[m][n] = south[WO + 6 * (8 * m + n) +: 6];
      c.output_bias[m] = south[BO + 10 * m +: 10];
    end
    c.hidden_shift = south[HIDDEN_SHIFT_AT +: 4];
    c.output_shift = south[OUTPUT_SHIFT_AT +: 4];
    for (int i = 0; i < 4; i++)
      tap[i] = south[TARGET_AT + 8 * i +: 8];
    for (int b = 0; b < BRANCHES; b++) begin
      sum = 0;
      for (int i = 0; i < 4; i++)
        sum += ((b >> (3 - i)) & 1) ? int'(tap[i]) : -int'(tap[i]);
      c.ideal[b] = sum[IDEAL_BITS-1:0];
    end
    return c;
  endfunction

  function automatic coef_t set_coefficients(int set);
    return decode({sram[1][2 * set + 1], sram[1][2 * set], sram[0][2 * set + 1], sram[0][2 * set]},
                  {sram[3][2 * set + 1], sram[3][2 * set], sram[2][2 * set + 1], sram[2][2 * set]});
  endfunction

  function automatic string coef_diff(coef_t a, coef_t b);
    string fields = "";
    if (a.sample_weight !== b.sample_weight) fields = {fields, " sample_weight"};
    if (a.decision_weight !== b.decision_weight) fields = {fields, " decision_weight"};
    if (a.hidden_bias !== b.hidden_bias) fields = {fields, " hidden_bias"};
    if (a.hidden_shift !== b.hidden_shift) fields = {fields, " hidden_shift"};
    if (a.output_weight !== b.output_weight) fields = {fields, " output_weight"};
    if (a.output_bias !== b.output_bias) fields = {fields, " output_bias"};
    if (a.output_shift !== b.output_shift) fields = {fields, " output_shift"};
    if (a.ideal !== b.ideal) fields = {fields, " ideal"};
    return fields == "" ? " none" : fields;
  endfunction

  // Power-up content. The kit's model starts at X, and with its OR write an X
  // bit never clears, so the models' arrays start from sparse known data.
  task automatic fill_macros();
    for (int a = 0; a < SRAM_WORDS; a++) begin
      for (int n = 0; n < SRAMS; n++)
        sram[n][a] = random_word() & random_word() & random_word();
`ifdef NPD_WIDE_SRAM
      dut.u_sram01.u_macro.mem[a] = {sram[1][a], sram[0][a]};
      dut.u_sram23.u_macro.mem[a] = {sram[3][a], sram[2][a]};
`else
      dut.u_sram0.u_macro.mem[a] = sram[0][a];
      dut.u_sram1.u_macro.mem[a] = sram[1][a];
      dut.u_sram2.u_macro.mem[a] = sram[2][a];
      dut.u_sram3.u_macro.mem[a] = sram[3][a];
`endif
    end
  endtask

  // APB master

  // Starts the setup phase after the next apb_clk edge. An APB reset seen at
  // any edge of the transfer aborts it, as a master does.
  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] wdata,
                              output transfer_t result);
    result = '{rdata: 0, error: 0, aborted: 0, waits: 0, access: 0, done: 0};
    @(posedge apb_clk);
    #(DRIVE);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge apb_clk);
    result.access = $time;
    if (!apb_presetn) begin
      result.aborted = 1;
    end else begin
      #(DRIVE);
      apb_penable = 1;
      forever begin
        @(posedge apb_clk);
        if (!apb_presetn) begin
          result.aborted = 1;
          break;
        end
        if (apb_pready)
          break;
        result.waits++;
        if (result.waits > TRANSFER_LIMIT) begin
          fail($sformatf("APB transfer at 0x%03h never ends", address));
          result.aborted = 1;
          break;
        end
      end
      result.done = $time;
      result.rdata = apb_prdata;
      result.error = apb_pslverr;
    end
    #(DRIVE);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data);
    transfer_t t;
    apb_transfer(1, address, data, t);
    if (t.error || t.aborted)
      fail($sformatf("write of 0x%03h ends with pslverr %0d, aborted %0d", address, t.error, t.aborted));
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] data);
    transfer_t t;
    apb_transfer(0, address, 0, t);
    if (t.error || t.aborted)
      fail($sformatf("read of 0x%03h ends with pslverr %0d, aborted %0d", address, t.error, t.aborted));
    data = t.rdata;
  endtask

  task automatic stage(word_t data);
    for (int i = 0; i < 4; i++)
      register_write(DATA0 + 12'(4 * i), data[32 * i +: 32]);
  endtask

  task automatic sram_read(int n, int a, output word_t data);
    transfer_t t;
    logic [31:0] part;
    apb_transfer(1, CMD, command(n, a, 0), t);
    if (t.error || t.aborted)
      fail($sformatf("read command of SRAM %0d word %0d ends with pslverr %0d, aborted %0d",
                     n, a, t.error, t.aborted));
    for (int i = 0; i < 4; i++) begin
      register_read(DATA0 + 12'(4 * i), part);
      data[32 * i +: 32] = part;
    end
    last_read = data;
  endtask

  task automatic sram_write(int n, int a, word_t data);
    transfer_t t;
    stage(data);
    apb_transfer(1, CMD, command(n, a, 1), t);
    if (t.error || t.aborted)
      fail($sformatf("write command of SRAM %0d word %0d ends with pslverr %0d, aborted %0d",
                     n, a, t.error, t.aborted));
    else
      sram[n][a] = stored(sram[n][a], data);
  endtask

  task automatic sram_check(int n, int a, string what);
    word_t data;
    sram_read(n, a, data);
    if (data !== sram[n][a])
      fail($sformatf("%s: SRAM %0d word %0d reads %032h, expected %032h", what, n, a, data, sram[n][a]));
  endtask

  task automatic wait_core_ready(string what);
    logic [31:0] status;
    for (int i = 0; i < READY_POLLS; i++) begin
      register_read(STATUS, status);
      if (status[0])
        return;
    end
    fail($sformatf("%s: CORE_READY stays low", what));
  endtask

  // core side

  task automatic strobe(int set, output longint captured);
    @(posedge core_clk);
    #(DRIVE);
    strobe_in_cycle(set, captured);
  endtask

  // hz_load from now to the end of the current cycle
  task automatic strobe_in_cycle(int set, output longint captured);
    hz_load = 1;
    hz_head = 3'(set >> 4);
    hz_zone = 4'(set);
    @(posedge core_clk);
    captured = $time;
    #(DRIVE);
    hz_load = 0;
  endtask

  // coefficient flops after the write at edge c + 10 and the ideal values at c + 11
  task automatic settle_load(output coef_t result);
    repeat (11) @(posedge core_clk);
    #(DRIVE);
    result = seen;
  endtask

  task automatic load_check(int set, string what);
    longint captured;
    coef_t result;
    coef_t expected;
    strobe(set, captured);
    settle_load(result);
    loads++;
    expected = set_coefficients(set);
    if (result !== expected)
      fail($sformatf("%s: load of set %0d differs in%s", what, set, coef_diff(result, expected)));
  endtask

  // LOAD_STATUS is read K apb_clk cycles after the last load, the bound with D left out
  task automatic load_status_check(int set, string what);
    logic [31:0] status;
    logic [31:0] expected;
    repeat (7 + ceil_div(4 * core_period, APB_PERIOD)) @(posedge apb_clk);
    register_read(LOAD_STATUS, status);
    expected = {15'b0, 1'b0, 8'(loads), 1'b1, 7'(set)};
    if (status !== expected)
      fail($sformatf("%s: LOAD_STATUS reads %08h, expected %08h", what, status, expected));
  endtask

  task automatic core_reset(int cycles, output longint first_low, output longint last_low);
    @(posedge core_clk);
    #(DRIVE);
    core_rst_n = 0;
    @(posedge core_clk);
    first_low = $time;
    repeat (cycles - 1) @(posedge core_clk);
    last_low = $time;
    #(DRIVE);
    core_rst_n = 1;
    loads = 0;
  endtask

  // cycle R ends at last_low
  task automatic apb_reset(int cycles, output longint first_low, output longint last_low);
    @(posedge apb_clk);
    #(DRIVE);
    apb_presetn = 0;
    @(posedge apb_clk);
    first_low = $time;
    repeat (cycles - 1) @(posedge apb_clk);
    last_low = $time;
    #(DRIVE);
    apb_presetn = 1;
  endtask

  // A timed command: its setup phase ends at the first apb_clk edge that is
  // at least lead_ps ahead, and that edge is returned as access.
  task automatic next_access(longint lead_ps, output longint access);
    @(posedge apb_clk);
    access = $time + longint'(ceil_div(lead_ps, APB_PERIOD) + 1) * APB_PERIOD;
  endtask

  task automatic timed_command(longint access, logic [31:0] word, output transfer_t t);
    wait_until(access - APB_PERIOD - APB_PERIOD / 2);
    apb_transfer(1, CMD, word, t);
    if (!t.aborted && t.access != access)
      fail($sformatf("timed command set up at %0t, not at %0t", t.access, access));
  endtask

  task automatic measure_commands();
    transfer_t t;
    int a = $urandom_range(0, SRAM_WORDS - 1);
    int n = $urandom_range(0, SRAMS - 1);
    word_t data = random_word();
    stage(data);
    apb_transfer(1, CMD, command(n, a, 1), t);
    if (t.error || t.aborted)
      fail("write command for timing fails");
    sram[n][a] = stored(sram[n][a], data);
    write_length = int'(t.done - t.access);
    $display("write command: %0d wait states, %0d ps from the access phase to pready", t.waits, write_length);
    apb_transfer(1, CMD, command(n, a, 0), t);
    if (t.error || t.aborted)
      fail("read command for timing fails");
    read_length = int'(t.done - t.access);
    $display("read command: %0d wait states, %0d ps from the access phase to pready", t.waits, read_length);
    sram_check(n, a, "timing");
  endtask

  // tests

  task automatic test_halves();
    int addresses [$];
    int slots [$];
    int rewrites = 16;
    int a;
    int n;
    int earlier = failures;

    addresses.push_back(0);
    addresses.push_back(SRAM_WORDS - 1);
    while (addresses.size() < 8) begin
      a = $urandom_range(1, SRAM_WORDS - 2);
      if (!(a inside {addresses}))
        addresses.push_back(a);
    end
    foreach (addresses[i])
      for (int j = 0; j < SRAMS; j++)
        slots.push_back(4 * addresses[i] + j);
    for (int i = 0; i < rewrites; i++)
      slots.push_back(slots[$urandom_range(0, 4 * addresses.size() - 1)]);
    slots.shuffle();

    // each write is followed by a read of the other half of its macro word
    foreach (slots[i]) begin
      a = slots[i] / 4;
      n = slots[i] % 4;
      sram_write(n, a, random_word());
      sram_check(n ^ 1, a, $sformatf("halves, after a write of SRAM %0d word %0d", n, a));
    end
    foreach (addresses[i])
      for (int j = 0; j < SRAMS; j++)
        sram_check(j, addresses[i], "halves");
    foreach (addresses[i])
      load_check(addresses[i] / 2, "halves");
    $display("halves: %0d writes at %0d addresses, %0d failures", slots.size(), addresses.size(),
             failures - earlier);
  endtask

  // One write command with a strobe for the set of the written word at
  // offset core cycles from the start of the access phase.
  task automatic load_meets_write(int offset, bit odd, inout int counts [3]);
    int set = $urandom_range(0, 127);
    int other_set = (set + $urandom_range(1, 127)) % 128;
    int n = $urandom_range(0, SRAMS - 1);
    int a = 2 * set + int'(odd);
    word_t old_word = sram[n][a];
    word_t staging;
    word_t new_word;
    coef_t old_set;
    coef_t new_set;
    coef_t result;
    longint access;
    longint captured;
    transfer_t t;
    string expected;
    string outcome;
    string what = $sformatf("load_meets_write offset %0d (SRAM %0d word %0d)", offset, n, a);

    old_set = set_coefficients(set);
    do begin
      staging = random_word();
      new_word = stored(old_word, staging);
      sram[n][a] = new_word;
      new_set = set_coefficients(set);
      sram[n][a] = old_word;
    end while (new_set === old_set);

    load_check(other_set, what);
    stage(staging);

    next_access((12 + 2) * longint'(core_period), access);
    fork
      timed_command(access, command(n, a, 1), t);
      begin
        wait_until(access + offset * core_period - 1);
        strobe(set, captured);
        settle_load(result);
        loads++;
      end
    join

    // The strobe is captured at edge c + 1. No request leaves the APB side
    // before the access phase, and it has reached the core within two
    // synchronizer edges and one accepting edge after the first access edge.
    if (captured <= access)
      expected = "old";
    else if (captured >= access + APB_PERIOD + 4 * core_period)
      expected = "new";
    else
      expected = "either";
    if (result === old_set)
      outcome = "old";
    else if (result === new_set)
      outcome = "new";
    else
      outcome = "neither";

    if (t.error || t.aborted)
      fail($sformatf("%s: command ends with pslverr %0d, aborted %0d", what, t.error, t.aborted));
    if (outcome == "neither")
      fail($sformatf("%s: load is neither the old set (differs in%s) nor the new one (differs in%s)",
                     what, coef_diff(result, old_set), coef_diff(result, new_set)));
    else if (expected != "either" && outcome != expected)
      fail($sformatf("%s: load sees the %s data, expected the %s", what, outcome, expected));
    $display("load_meets_write offset %3d %s word: strobe captured at access %6d ps, %0d wait states, load saw %s (rule: %s)",
             offset, odd ? "odd " : "even", captured - access, t.waits, outcome, expected);
    if (outcome == "old")
      counts[0]++;
    else if (outcome == "new")
      counts[1]++;
    else
      counts[2]++;

    if (!t.error && !t.aborted)
      sram[n][a] = new_word;
    sram_check(n, a, what);
    sram_check(n ^ 1, a, what);
    load_check(set, {what, ", later load"});
    load_status_check(set, what);
  endtask

  task automatic test_load_meets_write();
    int first = -12;
    int last = ceil_div(write_length, core_period) + 2;
    int counts [3];
    int earlier = failures;
    if (last < 12)
      last = 12;
    $display("load_meets_write: offsets %0d to %0d core cycles from the access phase", first, last);
    for (int pass = 0; pass < 2; pass++) begin
      counts = '{0, 0, 0};
      for (int offset = first; offset <= last; offset++)
        load_meets_write(offset, pass == 0, counts);
      $display("load_meets_write %s words: %0d old, %0d new, %0d neither", pass == 0 ? "odd" : "even",
               counts[0], counts[1], counts[2]);
    end
    $display("load_meets_write: %0d failures", failures - earlier);
  endtask

  // A core reset of some cycles at offset core cycles from the access phase
  task automatic core_reset_meets_write(int offset, int cycles);
    int n = $urandom_range(0, SRAMS - 1);
    int a = $urandom_range(0, SRAM_WORDS - 1);
    word_t old_word = sram[n][a];
    word_t other = sram[n ^ 1][a];
    word_t staging;
    word_t new_word;
    word_t data;
    longint access;
    longint first_low;
    longint last_low;
    transfer_t t;
    bit must_fail;
    string what = $sformatf("core reset of %0d at offset %0d (SRAM %0d word %0d)", cycles, offset, n, a);

    do begin
      staging = random_word();
      new_word = stored(old_word, staging);
    end while (new_word === old_word);
    stage(staging);

    next_access((longint'(APB_PERIOD) + 4 * core_period) * 2, access);
    fork
      timed_command(access, command(n, a, 1), t);
      begin
        wait_until(access + offset * core_period - 1);
        core_reset(cycles, first_low, last_low);
      end
    join

    // The request has reached the core while the reset is low, and the
    // earliest acknowledge of a write is the seventh core edge after the
    // access phase starts, so CORE_READY falls before it.
    must_fail = last_low >= access + APB_PERIOD + 2 * core_period && first_low <= access + 6 * core_period;

    wait_core_ready(what);
    if (seen !== '0)
      fail($sformatf("%s: coefficient flops not cleared", what));
    sram_read(n, a, data);
    if (data !== old_word && data !== new_word)
      fail($sformatf("%s: word reads %032h, neither old %032h nor new %032h", what, data, old_word, new_word));
    else if (!t.error && data !== new_word)
      fail($sformatf("%s: command ends without pslverr but the word keeps its old value", what));
    if (t.aborted)
      fail($sformatf("%s: command aborted", what));
    if (must_fail && !t.error)
      fail($sformatf("%s: command ends without pslverr although the reset came before its acknowledge", what));
    sram[n][a] = data;
    sram_check(n ^ 1, a, what);
    $display("core reset of %0d at offset %3d: first low edge at access %6d ps, pslverr %0d%s, word %s",
             cycles, offset, first_low - access, t.error, must_fail ? " (required)" : "",
             data === new_word ? "new" : data === old_word ? "old" : "neither");
  endtask

  // An APB reset driven low offset apb_clk cycles after the access phase starts
  task automatic apb_reset_meets_write(int offset, int cycles);
    int n = $urandom_range(0, SRAMS - 1);
    int a = $urandom_range(0, SRAM_WORDS - 1);
    word_t old_word = sram[n][a];
    word_t staging;
    word_t new_word;
    word_t data;
    word_t again;
    longint access;
    longint first_low;
    longint last_low;
    transfer_t t;
    transfer_t next;
    string expected;
    string outcome;
    string what = $sformatf("APB reset of %0d at offset %0d (SRAM %0d word %0d)", cycles, offset, n, a);

    do begin
      staging = random_word();
      new_word = stored(old_word, staging);
    end while (new_word === old_word);
    stage(staging);

    next_access(longint'(cycles + 4) * APB_PERIOD, access);
    fork
      timed_command(access, command(n, a, 1), t);
      begin
        wait_until(access + offset * APB_PERIOD - APB_PERIOD / 2);
        apb_reset(cycles, first_low, last_low);
      end
    join

    // Cycle R ends at last_low. A setup phase in cycle R + 1 or R + 2 ends
    // with pslverr and a setup phase sampled in reset is lost, so the word
    // keeps its old value. Once the core has accepted the command it writes.
    if (last_low <= access - 3 * APB_PERIOD)
      expected = "new";
    else if (last_low <= access - APB_PERIOD)
      expected = "old, pslverr";
    else if (first_low <= access)
      expected = "old";
    else if (first_low >= access + APB_PERIOD + 3 * core_period)
      expected = "new";
    else
      expected = "either";

    // next command set up in cycle R + 3
    wait_until(last_low + APB_PERIOD + APB_PERIOD / 2);
    apb_transfer(1, CMD, command(n, a, 0), next);
    if (next.error || next.aborted)
      fail($sformatf("%s: read command set up in cycle R + 3 ends with pslverr %0d, aborted %0d",
                     what, next.error, next.aborted));
    for (int i = 0; i < 4; i++) begin
      logic [31:0] part;
      register_read(DATA0 + 12'(4 * i), part);
      data[32 * i +: 32] = part;
    end
    sram_read(n, a, again);

    outcome = data === new_word ? "new" : data === old_word ? "old" : "neither";
    if (outcome == "neither")
      fail($sformatf("%s: word reads %032h, neither old %032h nor new %032h", what, data, old_word, new_word));
    else if (expected == "old, pslverr" && (!t.error || outcome != "old"))
      fail($sformatf("%s: command ends with pslverr %0d and the %s word, expected pslverr and the old word",
                     what, t.error, outcome));
    else if (expected != "either" && expected != "old, pslverr" && outcome != expected)
      fail($sformatf("%s: word is %s, expected %s", what, outcome, expected));
    if (!t.aborted && !t.error && outcome != "new")
      fail($sformatf("%s: command ends without pslverr but the word keeps its old value", what));
    if (again !== data)
      fail($sformatf("%s: word reads %032h at R + 3 and %032h later", what, data, again));
    sram[n][a] = data;
    sram_check(n ^ 1, a, what);
    $display("APB reset of %0d at offset %3d: first low edge at access %6d ps, %s, word %s (rule: %s)",
             cycles, offset, first_low - access,
             t.aborted ? "transfer aborted" : t.error ? "pslverr" : "no pslverr", outcome, expected);
  endtask

  task automatic test_reset_meets_write();
    int first = -ceil_div(APB_PERIOD, core_period) - 3;
    int last = ceil_div(write_length, core_period) + 2;
    int minimum_apb_cycles = ceil_div(3 * core_period + 1886, APB_PERIOD);
    int lengths [2] = '{1, 3};
    int apb_lengths [$];
    int earlier = failures;
    int set = $urandom_range(0, 127);
    int n;
    int a;

    $display("reset_meets_write: core resets at offsets %0d to %0d core cycles", first, last);
    foreach (lengths[i])
      for (int offset = first; offset <= last; offset++)
        core_reset_meets_write(offset, lengths[i]);

    // The documented minimum APB reset is longer than one cycle at a slow
    // core_clk. One-cycle resets run there too, and a reset of the minimum
    // length then brings the LOAD_STATUS handshake back in step.
    apb_lengths.push_back(1);
    if (minimum_apb_cycles > 1)
      apb_lengths.push_back(minimum_apb_cycles);
    foreach (apb_lengths[i]) begin
      $display("reset_meets_write: APB resets of %0d cycles at offsets %0d to %0d apb_clk cycles", apb_lengths[i],
               -apb_lengths[i] - 3, ceil_div(write_length, APB_PERIOD) + 1);
      for (int offset = -apb_lengths[i] - 3; offset <= ceil_div(write_length, APB_PERIOD) + 1; offset++)
        apb_reset_meets_write(offset, apb_lengths[i]);
    end
    if (minimum_apb_cycles > 1) begin
      longint first_low;
      longint last_low;
      apb_reset(minimum_apb_cycles, first_low, last_low);
      repeat (3) @(posedge apb_clk);
      wait_core_ready("reset_meets_write, after the APB resets");
    end

    // later commands and a load
    for (int i = 0; i < 8; i++) begin
      n = $urandom_range(0, SRAMS - 1);
      a = 2 * set + (i % 2);
      sram_write(n, a, random_word());
      sram_check(n, a, "reset_meets_write, later command");
      sram_check(n ^ 1, a, "reset_meets_write, later command");
    end
    load_check(set, "reset_meets_write, later load");
    load_status_check(set, "reset_meets_write");
    $display("reset_meets_write: %0d failures", failures - earlier);
  endtask

  // One write command with the first core_clk edge after its access edge at
  // access + phase, an APB reset of length cycles whose first low edge is
  // reset_at apb_clk cycles after the access edge, and a read of another word
  // set up in cycle R + slot. tally counts right reads, reads with pslverr,
  // wrong reads, and written words found old and new.
  task automatic reset_slow_case(int phase, int reset_at, int slot, int length, inout int tally [5],
                                 inout longint offsets [2]);
    int n;
    int a;
    int m;
    int b;
    word_t old_word;
    word_t staging;
    word_t new_word;
    word_t data;
    word_t written;
    word_t other;
    longint access;
    longint accept_edge;
    longint first_low;
    longint last_low;
    longint offset;
    transfer_t t;
    transfer_t next;
    string what;

    // With the OR model a word fills up with ones over the sweep, and one
    // with no zero left can take no write that the bench could see.
    do begin
      n = $urandom_range(0, SRAMS - 1);
      a = $urandom_range(0, SRAM_WORDS - 1);
    end while (sram_or && $countones(~sram[n][a]) < 8);
    old_word = sram[n][a];
    do begin
      m = $urandom_range(0, SRAMS - 1);
      b = $urandom_range(0, SRAM_WORDS - 1);
    end while (b == a || sram[m][b] === last_read);
    do begin
      staging = random_word();
      new_word = stored(old_word, staging);
    end while (new_word === old_word);
    stage(staging);

    // The stretch moves every later core_clk edge, so that one lands at
    // access + phase. The command is then accepted two edges later.
    next_access(3 * longint'(core_period) + APB_PERIOD, access);
    @(posedge core_clk);
    core_stretch = int'(((access + phase - longint'($time) - core_period) % core_period + core_period)
                        % core_period);
    accept_edge = access + phase + 2 * longint'(core_period);
    accept_at = -1;

    fork
      timed_command(access, command(n, a, 1), t);
      begin
        wait_until(access + longint'(reset_at - 1) * APB_PERIOD - APB_PERIOD / 2);
        apb_reset(length, first_low, last_low);
      end
    join
    offset = first_low - accept_edge;
    what = $sformatf("reset at accept %+0d ps (phase %0d ps, access + %0d), read of SRAM %0d word %0d in R + %0d",
                     offset, phase, reset_at, m, b, slot);
    if (first_low != access + longint'(reset_at) * APB_PERIOD)
      fail($sformatf("%s: first low edge at %0t, not at %0t", what, first_low,
                     access + longint'(reset_at) * APB_PERIOD));
    if (accept_at >= 0 && accept_at != accept_edge)
      fail($sformatf("%s: command accepted at %0t, not at %0t", what, accept_at, accept_edge));
    if (offset < offsets[0])
      offsets[0] = offset;
    if (offset > offsets[1])
      offsets[1] = offset;

    wait_until(last_low + longint'(slot - 2) * APB_PERIOD + APB_PERIOD / 2);
    apb_transfer(1, CMD, command(m, b, 0), next);
    if (next.access != last_low + longint'(slot) * APB_PERIOD)
      fail($sformatf("%s: read set up at %0t, not at %0t", what, next.access,
                     last_low + longint'(slot) * APB_PERIOD));
    if (next.aborted) begin
      fail($sformatf("%s: read aborted", what));
    end else if (next.error) begin
      tally[1]++;
    end else begin
      for (int i = 0; i < 4; i++) begin
        logic [31:0] part;
        register_read(DATA0 + 12'(4 * i), part);
        data[32 * i +: 32] = part;
      end
      if (data === sram[m][b]) begin
        tally[0]++;
      end else begin
        tally[2]++;
        fail($sformatf("%s: read ends without pslverr and returns %032h, the word holds %032h%s", what,
                       data, sram[m][b], data === last_read ? " (the previous read's data)" : ""));
      end
      last_read = data;
    end

    // written word and the other half of its macro word
    sram_read(n, a, written);
    if (written !== old_word && written !== new_word)
      fail($sformatf("%s: written word reads %032h, neither old %032h nor new %032h", what, written,
                     old_word, new_word));
    else if (!t.aborted && !t.error && written !== new_word)
      fail($sformatf("%s: write ends without pslverr but the word keeps its old value", what));
    if (written === new_word)
      tally[4]++;
    else
      tally[3]++;
    sram_read(n ^ 1, a, other);
    if (other !== sram[n ^ 1][a])
      fail($sformatf("%s: other half (SRAM %0d) reads %032h, expected %032h", what, n ^ 1, other,
                     sram[n ^ 1][a]));
    sram[n][a] = written;
    sram[n ^ 1][a] = other;
  endtask

  // APB resets of the documented minimum length at every apb_clk edge from a
  // write's access edge to the one after its pready, with the core_clk phase
  // swept in PHASE_STEP steps over one core_clk period
  task automatic test_apb_reset_slow();
    int length = ceil_div(3 * core_period + 2 * CROSSING_BOUND, APB_PERIOD);
    int last = ceil_div(write_length, APB_PERIOD) + 1;
    int set = $urandom_range(0, 127);
    int earlier = failures;
    int cases = 0;
    int tally [5];
    longint offsets [2];

    force dut.u_sync_request.d[0] = request_at_core;
    force dut.u_sync_acknowledge.d[0] = acknowledge_at_apb;

    // crossing model in place
    fork
      sram_check(0, 0, "apb_reset_slow, crossing model");
      begin
        @(negedge dut.request);
        if (crossing_fall > 0) begin
          #(crossing_fall - 1);
          if (dut.u_sync_request.d[0] !== 1'b1)
            fail("apb_reset_slow: the request falls at the core ahead of the crossing delay");
        end
        #(crossing_fall > 0 ? 2 : 1);
        if (dut.u_sync_request.d[0] !== 1'b0)
          fail("apb_reset_slow: the request does not fall at the core after the crossing delay");
      end
      begin
        @(negedge dut.acknowledge);
        if (crossing_fall > 0) begin
          #(crossing_fall - 1);
          if (dut.u_sync_acknowledge.d[0] !== 1'b1)
            fail("apb_reset_slow: the acknowledge falls at the APB side ahead of the crossing delay");
        end
        #(crossing_fall > 0 ? 2 : 1);
        if (dut.u_sync_acknowledge.d[0] !== 1'b0)
          fail("apb_reset_slow: the acknowledge does not fall at the APB side after the crossing delay");
      end
    join

    $display("apb_reset_slow: APB resets of %0d cycles from access + 0 to %0d, falls crossing %0d ps late",
             length, last, crossing_fall);
    $display("apb_reset_slow: phases %0d ps to %0d ps in %0d ps steps, reads set up in R + 3 to R + 5",
             PHASE_FIRST, core_period, PHASE_STEP);
    for (int reset_at = 0; reset_at <= last; reset_at++) begin
      for (int slot = 3; slot <= 5; slot++) begin
        tally = '{default: 0};
        offsets = '{longint'(1) << 40, -(longint'(1) << 40)};
        for (int phase = PHASE_FIRST; phase <= core_period; phase += PHASE_STEP) begin
          reset_slow_case(phase, reset_at, slot, length, tally, offsets);
          cases++;
        end
        $display("access + %2d, R + %0d: reset at accept %+6d to %+6d ps, reads %2d right %2d pslverr %2d wrong, words %2d old %2d new",
                 reset_at, slot, offsets[0], offsets[1], tally[0], tally[1], tally[2], tally[3], tally[4]);
      end
    end
    release dut.u_sync_request.d[0];
    release dut.u_sync_acknowledge.d[0];

    // later commands and a load
    for (int i = 0; i < 4; i++) begin
      int n = $urandom_range(0, SRAMS - 1);
      int a = 2 * set + (i % 2);
      sram_write(n, a, random_word());
      sram_check(n, a, "apb_reset_slow, later command");
      sram_check(n ^ 1, a, "apb_reset_slow, later command");
    end
    load_check(set, "apb_reset_slow, later load");
    load_status_check(set, "apb_reset_slow");
    $display("apb_reset_slow: %0d cases, %0d failures", cases, failures - earlier);
  endtask

  // A clear command cut by an APB reset, after a write that left CMD naming
  // a word with WRITE set and with other data staged since. The clear's
  // setup phase ends at access, the core_clk edge after it comes at access +
  // phase, and the reset's first low edge at access + reset_at cycles. tally
  // counts the cases and those in which the core accepted the clear after
  // that edge, which the late fall of the crossing model makes possible.
  task automatic clear_cut_case(int phase, int reset_at, int length, inout int tally [2]);
    int n;
    int a;
    word_t staging;
    word_t data;
    longint access;
    longint first_low;
    longint last_low;
    transfer_t t;
    string what;

    do begin
      n = $urandom_range(0, SRAMS - 1);
      a = $urandom_range(0, SRAM_WORDS - 1);
    end while (sram_or && $countones(~sram[n][a]) < 8);
    sram_write(n, a, random_word());
    do
      staging = random_word();
    while (stored(sram[n][a], staging) === sram[n][a]);
    stage(staging);

    next_access(3 * longint'(core_period) + APB_PERIOD, access);
    @(posedge core_clk);
    core_stretch = int'(((access + phase - longint'($time) - core_period) % core_period + core_period)
                        % core_period);
    accept_at = -1;
    fork
      begin
        wait_until(access - APB_PERIOD - APB_PERIOD / 2);
        apb_transfer(1, STATUS, 32'h2, t);
        if (!t.aborted && t.access != access)
          fail($sformatf("timed clear set up at %0t, not at %0t", t.access, access));
      end
      begin
        wait_until(access + longint'(reset_at - 1) * APB_PERIOD - APB_PERIOD / 2);
        apb_reset(length, first_low, last_low);
      end
    join
    what = $sformatf("clear cut by an APB reset at access + %0d, phase %0d ps, accepted at %0t", reset_at,
                     phase, accept_at);
    tally[0]++;
    if (accept_at > first_low)
      tally[1]++;

    repeat (3) @(posedge apb_clk);
    sram_read(n, a, data);
    if (data !== sram[n][a])
      fail($sformatf("%s: SRAM %0d word %0d that CMD names reads %032h, expected %032h", what, n, a, data,
                     sram[n][a]));
  endtask

  // Clear commands cut by APB resets of the documented minimum length, with
  // the request's fall crossing late and the core_clk phase swept, so that
  // some are accepted after the reset's first edge from a request that the
  // core still sees. A run that reaches no such case fails.
  task automatic test_clear_cut_slow();
    int length = ceil_div(3 * core_period + 2 * CROSSING_BOUND, APB_PERIOD);
    int earlier = failures;
    int tally [2] = '{0, 0};

    force dut.u_sync_request.d[0] = request_at_core;
    force dut.u_sync_acknowledge.d[0] = acknowledge_at_apb;
    for (int reset_at = 1; reset_at <= 3; reset_at++)
      for (int phase = PHASE_FIRST; phase <= core_period; phase += PHASE_STEP)
        clear_cut_case(phase, reset_at, length, tally);
    release dut.u_sync_request.d[0];
    release dut.u_sync_acknowledge.d[0];

    $display("clear_cut_slow: %0d clears cut by APB resets of %0d cycles, %0d accepted after the first low edge",
             tally[0], length, tally[1]);
    if (tally[1] == 0)
      fail("clear_cut_slow: no clear was accepted after the reset's first low edge");
    sram_check(0, 0, "clear_cut_slow, later command");
    $display("clear_cut_slow: %0d failures", failures - earlier);
  endtask

  // Scan shift at 100 MHz on both clocks, with scan_en changing 2 ns after
  // a shift edge. No command and no strobe runs meanwhile.
  task automatic test_scan();
    int earlier = failures;
    int set = $urandom_range(0, 127);
    for (int i = 0; i < 16; i++)
      sram_write($urandom_range(0, SRAMS - 1), $urandom_range(0, SRAM_WORDS - 1), random_word());
    load_check(set, "scan, before shift");

    @(posedge core_clk);
    core_now = SHIFT_PERIOD;
    apb_now = SHIFT_PERIOD;
    repeat (2) @(posedge core_clk);
    #(2000);
    scan_en = 1;
    repeat (200) @(posedge core_clk);
    #(2000);
    scan_en = 0;
    repeat (2) @(posedge core_clk);
    core_now = core_period;
    apb_now = APB_PERIOD;
    repeat (4) @(posedge apb_clk);

    for (int n = 0; n < SRAMS; n++)
      for (int a = 0; a < SRAM_WORDS; a++)
        sram_check(n, a, "scan");
    load_check(set, "scan, after shift");
    load_check((set + 1) % 128, "scan, after shift");
    $display("scan: 200 shift cycles, %0d words read back, %0d failures", SRAMS * SRAM_WORDS, failures - earlier);
  endtask

  // core resets by command state

  function automatic string state_name(logic [2:0] state);
    case (state)
      dut.CORE_IDLE: return "IDLE";
      dut.CORE_ISSUE: return "ISSUE";
      dut.CORE_ACCESS: return "ACCESS";
      dut.CORE_MERGE: return "MERGE";
      dut.CORE_WRITE: return "WRITE";
      dut.CORE_CAPTURE: return "CAPTURE";
      dut.CORE_ACK: return "ACK";
      default: return $sformatf("%b", state);
    endcase
  endfunction

  // Drives core_rst_n low for cycles core_clk cycles from the first cycle
  // in which the core is in state, so that this cycle ends at R. IDLE counts
  // only in the cycle that would accept the command.
  task automatic core_reset_in_state(logic [2:0] state, int cycles, int limit, output bit hit,
                                     output longint first_low);
    hit = 0;
    for (int i = 0; i < limit && !hit; i++) begin
      @(posedge core_clk);
      #(DRIVE);
      hit = dut.core_state === state && (state !== dut.CORE_IDLE || dut.accept === 1'b1);
    end
    if (!hit)
      return;
    core_rst_n = 0;
    @(posedge core_clk);
    first_low = $time;
    repeat (cycles - 1) @(posedge core_clk);
    #(DRIVE);
    core_rst_n = 1;
    loads = 0;
  endtask

  task automatic read_staging(output word_t data);
    logic [31:0] part;
    for (int i = 0; i < 4; i++) begin
      register_read(DATA0 + 12'(4 * i), part);
      data[32 * i +: 32] = part;
    end
  endtask

  // One write, read or clear command cut by a core reset of length cycles,
  // with the core in state in the cycle that ends at R. A clear follows a
  // write of SRAM n word a, so that CMD still names that word with WRITE set
  // while the clear runs, and a new staging word would show a stray write.
  task automatic reset_state_case(string kind, logic [2:0] state, int n, int cycles);
    int a;
    int m;
    int b;
    int limit = ceil_div(write_length + 3 * APB_PERIOD, core_period) + 8;
    word_t old_word;
    word_t staging;
    word_t new_word;
    word_t expected;
    word_t data;
    word_t other;
    word_t staged;
    word_t read_register;
    word_t expected_register;
    word_t expected_staging;
    longint first_low;
    transfer_t t;
    bit hit;
    bit written;
    string outcome;
    string what;

    do
      a = $urandom_range(0, SRAM_WORDS - 1);
    while (sram_or && $countones(~sram[n][a]) < 8);
    what = $sformatf("reset_states: %s of SRAM %0d word %0d, reset of %0d in %s", kind, n, a, cycles,
                     state_name(state));

    // the read data register and the staging word differ from the word
    if (kind == "read") begin
      do begin
        m = $urandom_range(0, SRAMS - 1);
        b = $urandom_range(0, SRAM_WORDS - 1);
      end while ((m == n && b == a) || sram[m][b] === sram[n][a]);
      sram_read(m, b, data);
    end
    if (kind == "clear")
      sram_write(n, a, random_word());
    old_word = sram[n][a];
    do begin
      staging = random_word();
      new_word = stored(old_word, staging);
    end while (new_word === old_word || staging === old_word || staging === last_read);
    stage(staging);
    if (kind != "write")
      new_word = old_word;
    read_register = dut.core_read_data;

    reset_seen = 0;
    reset_what = what;
    reset_watch = 1;
    fork
      if (kind == "clear")
        apb_transfer(1, STATUS, 32'h2, t);
      else
        apb_transfer(1, CMD, command(n, a, kind == "write"), t);
      core_reset_in_state(state, cycles, limit, hit, first_low);
    join
    if (!hit) begin
      reset_watch = 0;
      fail($sformatf("%s: the core never enters %s", what, state_name(state)));
      if (!t.error && !t.aborted)
        sram[n][a] = new_word;
      return;
    end

    if (!reset_seen || reset_at != first_low)
      fail($sformatf("%s: the watch finds no first low edge at %0t", what, first_low));
    else if (reset_state !== state)
      fail($sformatf("%s: the core is in %s in the cycle that ends at R (%0t)", what, state_name(reset_state),
                     first_low));
    else if (state === dut.CORE_IDLE && reset_accept !== 1'b1)
      fail($sformatf("%s: the core does not accept the command at R (%0t)", what, first_low));

    // The acknowledge is set at the edge that ends CAPTURE, so only a reset
    // in ACK can let the APB side see it.
    if (t.aborted)
      fail($sformatf("%s: command aborted", what));
    else if (state !== dut.CORE_ACK && !t.error)
      fail($sformatf("%s: command ends without pslverr although the reset came before its acknowledge", what));

    wait_core_ready(what);
    reset_watch = 0;
    if (seen !== '0)
      fail($sformatf("%s: coefficient flops not cleared", what));

    // read data register and staging word
    if (kind == "read" && state === dut.CORE_ACK) begin
      expected_register = old_word;
      expected_staging = t.error ? staging : old_word;
    end else begin
      expected_register = read_register;
      expected_staging = staging;
    end
    if (dut.core_read_data !== expected_register)
      fail($sformatf("%s: read data register holds %032h, expected %032h", what, dut.core_read_data,
                     expected_register));
    read_staging(staged);
    if (staged !== expected_staging)
      fail($sformatf("%s: DATA0 to DATA3 read %032h after the command, expected %032h", what, staged,
                     expected_staging));

    // written word and the other half of its macro word
    written = kind == "write" && (state === dut.CORE_WRITE || state === dut.CORE_CAPTURE || state === dut.CORE_ACK);
    expected = written ? new_word : old_word;
    sram_read(n, a, data);
    outcome = kind == "write" && data === new_word ? "new" : data === old_word ? "old" : "neither";
    if (data !== expected)
      fail($sformatf("%s: R at %0t, SRAM %0d word %0d reads %032h (%s), expected the %s word %032h (old %032h, new %032h)",
                     what, first_low, n, a, data, outcome, written ? "new" : "old", expected, old_word, new_word));
    sram[n][a] = data;
    sram_read(n ^ 1, a, other);
    if (other !== sram[n ^ 1][a])
      fail($sformatf("%s: R at %0t, other half (SRAM %0d) reads %032h, expected %032h", what, first_low, n ^ 1,
                     other, sram[n ^ 1][a]));
    sram[n ^ 1][a] = other;
    $display("reset_states %s of SRAM %0d, reset of %0d in %s: select %b enable %b at R, pslverr %0d, word %s",
             kind, n, cycles, state_name(reset_state), reset_select, reset_enable, t.error, outcome);
  endtask

  // A load strobed in cycle c and a core reset of length cycles with R at
  // edge c + edge
  task automatic reset_load_case(int edge_number, int cycles, inout int reads_at_reset);
    int set = $urandom_range(0, 127);
    longint captured;
    longint first_low;
    longint last_low;
    bit read_at_reset;
    string what = $sformatf("reset_states: load of set %0d, reset of %0d at edge c + %0d", set, cycles,
                            edge_number);

    reset_seen = 0;
    reset_what = what;
    reset_watch = 1;
    strobe(set, captured);
    repeat (edge_number - 3) @(posedge core_clk);
    core_reset(cycles, first_low, last_low);
    if (first_low != captured + longint'(edge_number - 1) * core_period)
      fail($sformatf("%s: R at %0t, not at %0t", what, first_low,
                     captured + longint'(edge_number - 1) * core_period));

    // The load reads both macros at edges c + 8 and c + 9 and at no other.
    read_at_reset = reset_select === '1;
    if (read_at_reset != (edge_number inside {LOAD_READ_EVEN_EDGE, LOAD_READ_ODD_EDGE}))
      fail($sformatf("%s: SRAM select %b in the cycle that ends at R", what, reset_select));
    if (read_at_reset)
      reads_at_reset++;

    // past the write and ideal edges of the load
    repeat (LOAD_IDEAL_EDGE + 2) @(posedge core_clk);
    #(DRIVE);
    reset_watch = 0;
    if (seen !== '0)
      fail($sformatf("%s: coefficient outputs not 0 after the reset", what));

    wait_core_ready(what);
    for (int n = 0; n < SRAMS; n++) begin
      sram_check(n, 2 * set, what);
      sram_check(n, 2 * set + 1, what);
    end
    load_check(set, {what, ", later load"});
    $display("reset_states load, reset of %0d at edge c + %2d: select %b enable %b at R", cycles, edge_number,
             reset_select, reset_enable);
  endtask

  // A write of SRAM n cut by a core reset of length cycles with R ending its
  // WRITE step, and a strobe for the set of the word in the first cycle with
  // core_rst_n high again. The write completes at R, so the load sees the new
  // half next to the old one.
  task automatic reset_write_load_case(int n, int cycles);
    int a;
    int set;
    int limit = ceil_div(write_length + 3 * APB_PERIOD, core_period) + 8;
    word_t old_word;
    word_t staging;
    word_t new_word;
    word_t data;
    word_t other;
    coef_t old_set;
    coef_t new_set;
    longint first_low;
    transfer_t t;
    bit hit;
    bit missed = 0;
    string outcome = "none";
    string what;

    do
      a = $urandom_range(0, SRAM_WORDS - 1);
    while (sram_or && $countones(~sram[n][a]) < 8);
    set = a / 2;
    what = $sformatf("reset_states: write of SRAM %0d word %0d, reset of %0d in WRITE, load of set %0d after it", n,
                     a, cycles, set);

    // the new word changes the coefficients of the set
    old_word = sram[n][a];
    old_set = set_coefficients(set);
    do begin
      staging = random_word();
      new_word = stored(old_word, staging);
      sram[n][a] = new_word;
      new_set = set_coefficients(set);
      sram[n][a] = old_word;
    end while (new_set === old_set);
    stage(staging);

    // load_check strobes after its next core_clk edge, so it starts in the
    // cycle that ends at the last low edge.
    reset_seen = 0;
    reset_what = what;
    reset_watch = 1;
    fork
      apb_transfer(1, CMD, command(n, a, 1), t);
      begin
        core_reset_in_state(dut.CORE_WRITE, cycles, limit, hit, first_low);
        missed = !hit;
      end
      begin
        wait (core_rst_n === 1'b0 || missed);
        if (!missed) begin
          repeat (cycles - 1) @(posedge core_clk);
          sram[n][a] = new_word;
          load_check(set, what);
          outcome = seen === new_set ? "new" : seen === old_set ? "old" : "neither";
        end
      end
    join
    if (!hit) begin
      reset_watch = 0;
      fail($sformatf("%s: the core never enters WRITE", what));
      if (!t.error && !t.aborted)
        sram[n][a] = new_word;
      wait_core_ready(what);
      return;
    end

    if (!reset_seen || reset_at != first_low)
      fail($sformatf("%s: the watch finds no first low edge at %0t", what, first_low));
    else if (reset_state !== dut.CORE_WRITE || reset_select[n / 2] !== 1'b1)
      fail($sformatf("%s: the core is in %s with select %b in the cycle that ends at R (%0t)", what,
                     state_name(reset_state), reset_select, first_low));
    if (t.aborted)
      fail($sformatf("%s: command aborted", what));
    else if (!t.error)
      fail($sformatf("%s: command ends without pslverr although the reset came before its acknowledge", what));

    wait_core_ready(what);
    reset_watch = 0;

    // written word and the other half of its macro word
    sram_read(n, a, data);
    if (data !== new_word)
      fail($sformatf("%s: R at %0t, SRAM %0d word %0d reads %032h (%s), expected the new word %032h (old %032h)",
                     what, first_low, n, a, data, data === old_word ? "old" : "neither", new_word, old_word));
    sram[n][a] = data;
    sram_read(n ^ 1, a, other);
    if (other !== sram[n ^ 1][a])
      fail($sformatf("%s: R at %0t, other half (SRAM %0d) reads %032h, expected %032h", what, first_low, n ^ 1,
                     other, sram[n ^ 1][a]));
    sram[n ^ 1][a] = other;
    $display("reset_states write of SRAM %0d and a load after it, reset of %0d in %s: select %b enable %b at R, pslverr %0d, load saw %s",
             n, cycles, state_name(reset_state), reset_select, reset_enable, t.error, outcome);
  endtask

  // A write or read command accepted in the cycle of a strobe and a core
  // reset of length cycles with R at edge c + edge, where the command is in
  // ACK and the load reads both macros. The read at R is never captured, so
  // the coefficients stay 0. The command's word is one of the set's, so that
  // the later load sees a write.
  //
  // No command is accepted while the load is pending, so the strobe's own
  // cycle is the latest accept, and a write is in ACK from c + 6 on. CAPTURE
  // therefore never meets the load's reads.
  task automatic reset_command_load_case(string kind, int edge_number, int cycles);
    int set;
    int n = $urandom_range(0, SRAMS - 1);
    int a;
    int limit = ceil_div(3 * APB_PERIOD, core_period) + 8;
    word_t old_word;
    word_t staging;
    word_t new_word;
    word_t data;
    word_t staged;
    word_t expected_staging;
    longint captured;
    longint first_low;
    longint last_low;
    transfer_t t;
    bit hit = 0;
    string what;

    do begin
      set = $urandom_range(0, 127);
      a = 2 * set + $urandom_range(0, 1);
    end while (kind == "write" && sram_or && $countones(~sram[n][a]) < 8);
    what = $sformatf("reset_states: %s of SRAM %0d word %0d with a load of set %0d, reset of %0d at edge c + %0d",
                     kind, n, a, set, cycles, edge_number);

    old_word = sram[n][a];
    do begin
      staging = random_word();
      new_word = stored(old_word, staging);
    end while ((kind == "write" && new_word === old_word) || staging === old_word);
    stage(staging);
    if (kind != "write")
      new_word = old_word;

    reset_seen = 0;
    reset_what = what;
    reset_watch = 1;
    accept_at = -1;
    fork
      apb_transfer(1, CMD, command(n, a, kind == "write"), t);
      begin
        for (int i = 0; i < limit && !hit; i++) begin
          @(posedge core_clk);
          #(DRIVE);
          hit = dut.accept === 1'b1;
        end
        if (hit) begin
          strobe_in_cycle(set, captured);
          repeat (edge_number - 3) @(posedge core_clk);
          core_reset(cycles, first_low, last_low);
        end
      end
    join
    if (!hit) begin
      reset_watch = 0;
      fail($sformatf("%s: the core never accepts the command", what));
      if (!t.error && !t.aborted)
        sram[n][a] = new_word;
      wait_core_ready(what);
      return;
    end

    // intended alignment
    if (accept_at != captured)
      fail($sformatf("%s: command accepted at %0t, strobe captured at %0t", what, accept_at, captured));
    if (first_low != captured + longint'(edge_number - 1) * core_period)
      fail($sformatf("%s: R at %0t, not at %0t", what, first_low,
                     captured + longint'(edge_number - 1) * core_period));
    if (!reset_seen || reset_at != first_low)
      fail($sformatf("%s: the watch finds no first low edge at %0t", what, first_low));
    else if (reset_state !== dut.CORE_ACK || reset_select !== '1)
      fail($sformatf("%s: the core is in %s with select %b in the cycle that ends at R (%0t), expected ACK and the load's read",
                     what, state_name(reset_state), reset_select, first_low));
    if (t.aborted)
      fail($sformatf("%s: command aborted", what));

    // past the write and ideal edges of the load
    repeat (LOAD_IDEAL_EDGE + 2) @(posedge core_clk);
    #(DRIVE);
    if (seen !== '0)
      fail($sformatf("%s: coefficient outputs not 0 after the reset", what));
    wait_core_ready(what);
    reset_watch = 0;

    // The acknowledge is up at R, so the APB side may or may not have seen it.
    if (kind == "read") begin
      expected_staging = t.error ? staging : old_word;
      if (dut.core_read_data !== old_word)
        fail($sformatf("%s: read data register holds %032h, expected %032h", what, dut.core_read_data, old_word));
      read_staging(staged);
      if (staged !== expected_staging)
        fail($sformatf("%s: DATA0 to DATA3 read %032h after the command, expected %032h", what, staged,
                       expected_staging));
    end

    // every word of the set, the command's word among them
    sram[n][a] = new_word;
    for (int m = 0; m < SRAMS; m++)
      for (int b = 2 * set; b <= 2 * set + 1; b++) begin
        sram_read(m, b, data);
        if (data !== sram[m][b])
          fail($sformatf("%s: R at %0t, SRAM %0d word %0d reads %032h, expected %032h", what, first_low, m, b,
                         data, sram[m][b]));
        sram[m][b] = data;
      end
    load_check(set, {what, ", later load"});
    $display("reset_states %s of SRAM %0d with a load, reset of %0d at edge c + %0d: %s, select %b enable %b at R, pslverr %0d",
             kind, n, cycles, edge_number, state_name(reset_state), reset_select, reset_enable, t.error);
  endtask

  // Core resets of 1 and 3 cycles in every command state of a write, a read
  // and a clear, at each of the four SRAMs, at each edge of a load from c + 3
  // to c + 11, at the end of a write's WRITE step with a load right after the
  // reset, and at the load's reads with a command in ACK
  task automatic test_reset_states();
    logic [2:0] write_states [$] = '{dut.CORE_IDLE, dut.CORE_ISSUE, dut.CORE_ACCESS, dut.CORE_MERGE,
                                     dut.CORE_WRITE, dut.CORE_CAPTURE, dut.CORE_ACK};
    logic [2:0] read_states [$] = '{dut.CORE_IDLE, dut.CORE_ISSUE, dut.CORE_ACCESS, dut.CORE_CAPTURE,
                                    dut.CORE_ACK};
    int lengths [2] = '{1, 3};
    int earlier = failures;
    int cases = 0;
    int set = $urandom_range(0, 127);

    // commands
    foreach (lengths[i]) begin
      foreach (write_states[j])
        for (int n = 0; n < SRAMS; n++) begin
          reset_state_case("write", write_states[j], n, lengths[i]);
          cases++;
        end
      foreach (read_states[j])
        for (int n = 0; n < SRAMS; n++) begin
          reset_state_case("read", read_states[j], n, lengths[i]);
          cases++;
        end
      foreach (read_states[j]) begin
        reset_state_case("clear", read_states[j], $urandom_range(0, SRAMS - 1), lengths[i]);
        cases++;
      end
    end

    // loads
    foreach (lengths[i]) begin
      int reads_at_reset = 0;
      for (int edge_number = 3; edge_number <= LOAD_IDEAL_EDGE; edge_number++) begin
        reset_load_case(edge_number, lengths[i], reads_at_reset);
        cases++;
      end
      if (reads_at_reset != 2)
        fail($sformatf("reset_states: resets of %0d meet %0d load reads at R, expected 2", lengths[i],
                       reads_at_reset));
    end

    // loads right after a reset that ends a write
    foreach (lengths[i])
      for (int n = 0; n < SRAMS; n++) begin
        reset_write_load_case(n, lengths[i]);
        cases++;
      end

    // commands in ACK while a load reads
    foreach (lengths[i])
      for (int edge_number = LOAD_READ_EVEN_EDGE; edge_number <= LOAD_READ_ODD_EDGE; edge_number++) begin
        reset_command_load_case("write", edge_number, lengths[i]);
        reset_command_load_case("read", edge_number, lengths[i]);
        cases += 2;
      end

    // later commands and a load
    for (int i = 0; i < 8; i++) begin
      int n = $urandom_range(0, SRAMS - 1);
      int a = 2 * set + (i % 2);
      sram_write(n, a, random_word());
      sram_check(n, a, "reset_states, later command");
      sram_check(n ^ 1, a, "reset_states, later command");
    end
    load_check(set, "reset_states, later load");
    load_status_check(set, "reset_states");
    $display("reset_states: %0d cases, %0d failures", cases, failures - earlier);
  endtask

  // run

  task automatic finish();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches, first: %s", failures, first_failure);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("core_period_ps=%d", core_period));
    void'($value$plusargs("apb_phase_ps=%d", apb_phase));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    void'($value$plusargs("sram_write=%s", write_mode));
    void'($value$plusargs("crossing_fall_ps=%d", crossing_fall));
    if (crossing_fall < 0)
      fail($sformatf("negative +crossing_fall_ps=%0d", crossing_fall));
    core_now = core_period;
    apb_now = APB_PERIOD;
    sram_or = write_mode == "or";
    process::self().srandom(seed);
    $display("npd_coef_wide_tb: test %s, core_clk %0d ps, apb_clk %0d ps from %0d ps, seed %0d, SRAM write %s",
             test_name, core_period, APB_PERIOD, apb_phase, seed, write_mode);
    if (write_mode != "or" && write_mode != "overwrite")
      fail($sformatf("unknown +sram_write=%s", write_mode));

    fork
      forever begin
        int stretch;
        core_clk = 1;
        #(core_now / 2);
        core_clk = 0;
        stretch = core_stretch;
        core_stretch = 0;
        #(core_now - core_now / 2 + stretch);
      end
      begin
        #(apb_phase);
        forever begin
          apb_clk = 1;
          #(apb_now / 2);
          apb_clk = 0;
          #(apb_now - apb_now / 2);
        end
      end
      begin
        #(watchdog_us * 1_000_000);
        fail($sformatf("watchdog: the run takes longer than %0d us", watchdog_us));
        finish();
      end
    join_none

    fill_macros();
    repeat (4) @(posedge apb_clk);
    #(DRIVE);
    apb_presetn = 1;
    @(posedge core_clk);
    #(DRIVE);
    core_rst_n = 1;
    wait_core_ready("start");
    measure_commands();

    case (test_name)
      "halves": test_halves();
      "load_meets_write": test_load_meets_write();
      "reset_meets_write": test_reset_meets_write();
      "apb_reset_slow": test_apb_reset_slow();
      "clear_cut_slow": test_clear_cut_slow();
      "scan": test_scan();
      "reset_states": test_reset_states();
      "all": begin
        test_halves();
        test_load_meets_write();
        test_reset_meets_write();
        test_apb_reset_slow();
        test_scan();
        test_reset_states();
      end
      default: fail($sformatf("unknown +test=%s", test_name));
    endcase
    $display("run ends at %0t ps", $time);
    finish();
  end

endmodule
