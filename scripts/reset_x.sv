// Reset of the flat netlist from X, with every control output checked for
// unknowns and every SRAM for unknown contents and a low chip enable
`timescale 1ns / 1ps

module reset_x;

  localparam int RESET_APB_CYCLES = 5;
  localparam int IDLE_CORE_CYCLES = 60;
  localparam int OUTPUTS = 21;
  localparam int SRAM_WORDS_SAMPLED = 3;

  logic        core_clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        apb_presetn = 1'b0;

  wire         ldpc_dec, ldpc_valid, ldpc_sync;
  wire  [31:0] apb_prdata;
  wire         apb_pready, apb_pslverr;
  wire  [15:0] scan_out;

  // Every input but the clocks and resets is idle and defined from time 0.
  calicut_npd dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .eq_sample(8'd0), .eq_valid(1'b0), .eq_sync(1'b0),
    .ldpc_dec(ldpc_dec), .ldpc_valid(ldpc_valid), .ldpc_sync(ldpc_sync),
    .hz_load(1'b0), .hz_head(3'd0), .hz_zone(4'd0),
    .apb_clk(apb_clk), .apb_presetn(apb_presetn),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0),
    .apb_paddr(12'd0), .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  // Without delays only the order of edges counts, so the core clock runs
  // at 1 ns. Outputs are read at core falling edges, which never meet a
  // rising edge of apb_clk.
  always #0.5 core_clk = ~core_clk;
  always #2.5 apb_clk = ~apb_clk;

  // SRAM watch of the netlist's macros
  `include "sram_watch.svh"

  // The SRAM contents must start unknown, or the run would lean on the
  // model's start. The words are sampled after every time-0 initial block
  // and ahead of the first clock edge at 0.5 ns.
  int sram_known [SRAMS];
  bit sram_sampled;

  initial begin
    #0.25;
    for (int k = 0; k < SRAMS; k++)
      sram_known[k] = sram_known_words(k);
    sram_sampled = 1;
  end

  // From the first rising edge of core_clk after R (the first rising edge,
  // where the registers are still unknown) until core_rst_n rises, each chip
  // enable must be 0 at every rising edge of its macro's clock and of
  // core_clk. The clock gates stay closed in reset, so the macro clocks do
  // not tick there and only the core_clk reads catch a chip enable held
  // high. R is taken by time, since the macro clocks rise in the same time
  // step as core_clk.
  realtime first_core_edge = -1;
  int reset_core_edges;
  int sram_edges [SRAMS];
  int sram_enabled [SRAMS];
  int sram_enabled_core [SRAMS];

  initial begin
    @(posedge core_clk);
    first_core_edge = $realtime;
  end

  function automatic bit in_reset();
    return first_core_edge >= 0 && $realtime > first_core_edge && core_rst_n === 1'b0;
  endfunction

  function automatic void sram_clock_edge(int k, logic chip_enable);
    if (!in_reset())
      return;
    sram_edges[k]++;
    if (chip_enable !== 1'b0)
      sram_enabled[k]++;
  endfunction

  always @(posedge core_clk)
    if (in_reset()) begin
      reset_core_edges++;
      for (int k = 0; k < SRAMS; k++)
        if (sram_chip_enable(k) !== 1'b0)
          sram_enabled_core[k]++;
    end

  function automatic logic [OUTPUTS-1:0] outputs();
    return {scan_out, apb_pslverr, apb_pready, ldpc_dec, ldpc_sync, ldpc_valid};
  endfunction

  function automatic string output_name(int k);
    string names [5] = '{"ldpc_valid", "ldpc_sync", "ldpc_dec", "apb_pready", "apb_pslverr"};
    return k < 5 ? names[k] : $sformatf("scan_out[%0d]", k - 5);
  endfunction

  logic [OUTPUTS-1:0] after_reset;
  logic [OUTPUTS-1:0] now;
  int failures;
  int unknown_idle [OUTPUTS];
  int samples;
  int sram_failures;

  initial begin
    // both resets from time 0, released at their own clock's falling edge
    repeat (RESET_APB_CYCLES) @(negedge apb_clk);
    @(negedge core_clk);
    after_reset = outputs();
    core_rst_n = 1'b1;
    @(negedge apb_clk);
    apb_presetn = 1'b1;

    // idle cycles after the release
    repeat (IDLE_CORE_CYCLES) begin
      @(negedge core_clk);
      now = outputs();
      for (int k = 0; k < OUTPUTS; k++)
        if ($isunknown(now[k])) unknown_idle[k]++;
      samples++;
    end

    // results
    for (int k = 0; k < OUTPUTS; k++) begin
      if ($isunknown(after_reset[k]) || unknown_idle[k]) begin
        failures++;
        $error("Reset: %s is %b in reset and unknown in %0d of %0d idle cycles",
               output_name(k), after_reset[k], unknown_idle[k], samples);
      end else begin
        $display("Reset: %s is %b in reset and known in %0d idle cycles",
                 output_name(k), after_reset[k], samples);
      end
    end
    for (int k = 0; k < SRAMS; k++) begin
      if (!sram_sampled || sram_known[k] != 0) begin
        sram_failures++;
        $error("Reset: SRAM %s starts with %0d of %0d sampled words known",
               SRAM_NAMES[k], sram_known[k], SRAM_WORDS_SAMPLED);
      end else begin
        $display("Reset: SRAM %s starts unknown", SRAM_NAMES[k]);
      end
      if (reset_core_edges == 0 || sram_enabled[k] || sram_enabled_core[k]) begin
        sram_failures++;
        $error("Reset: SRAM %s: %0d clock edges in reset, chip enable high at %0d, and at %0d of %0d core_clk edges",
               SRAM_NAMES[k], sram_edges[k], sram_enabled[k], sram_enabled_core[k], reset_core_edges);
      end else begin
        $display("Reset: SRAM %s: %0d clock edges in reset, chip enable high at %0d, and at %0d of %0d core_clk edges",
                 SRAM_NAMES[k], sram_edges[k], sram_enabled[k], sram_enabled_core[k], reset_core_edges);
      end
    end
    if (failures == 0 && samples == IDLE_CORE_CYCLES && sram_failures == 0)
      $display("Reset: pass, %0d outputs known, %0d SRAMs start unknown and stay disabled in reset",
               OUTPUTS, SRAMS);
    else
      $display("Reset: FAIL, %0d of %0d outputs unknown, %0d SRAM failures", failures, OUTPUTS, sram_failures);
    $finish;
  end

endmodule
