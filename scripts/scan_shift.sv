// Scan shift of the flat netlist through all 16 chains
`timescale 1ns / 1ps

module scan_shift;

  localparam int CHAINS = 16;
  localparam int WARM_UP = 4;

  logic        core_clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  wire         ldpc_dec, ldpc_valid, ldpc_sync;
  wire  [31:0] apb_prdata;
  wire         apb_pready, apb_pslverr;

  calicut_npd dut (
    .core_clk(core_clk), .core_rst_n(1'b1),
    .eq_sample(8'd0), .eq_valid(1'b0), .eq_sync(1'b0),
    .ldpc_dec(ldpc_dec), .ldpc_valid(ldpc_valid), .ldpc_sync(ldpc_sync),
    .hz_load(1'b0), .hz_head(3'd0), .hz_zone(4'd0),
    .apb_clk(apb_clk), .apb_presetn(1'b1),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0),
    .apb_paddr(12'd0), .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Both clocks shift at 100 MHz. The chains never mix clocks, so the two
  // run in phase and share one stimulus loop.
  always #5 core_clk = ~core_clk;
  always #5 apb_clk = ~apb_clk;

  // SRAM watch of the netlist's macros. Their clock gates are open in
  // shift, so the chip enables alone keep the SRAMs from reading and
  // writing: each must be 0 at every rising edge of its macro's clock.
  `include "sram_watch.svh"

  int sram_edges [SRAMS];
  int sram_enabled [SRAMS];

  function automatic void sram_clock_edge(int k, logic chip_enable);
    if (scan_en !== 1'b1)
      return;
    sram_edges[k]++;
    if (chip_enable !== 1'b0)
      sram_enabled[k]++;
  endfunction

  // chain table from the netlist trace
  int length [CHAINS];
  bit inverts [CHAINS];
  int longest;

  task automatic read_chains();
    string path;
    int file, chain, chain_length, chain_inverts;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "Scan shift: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "Scan shift: cannot open %s", path);
    for (int k = 0; k < CHAINS; k++) begin
      if ($fscanf(file, "%d %d %d", chain, chain_length, chain_inverts) != 3 || chain != k)
        $fatal(1, "Scan shift: line %0d of %s is not chain %0d", k + 1, path, k);
      length[k] = chain_length;
      inverts[k] = chain_inverts[0];
    end
    $fclose(file);
    longest = 0;
    foreach (length[k])
      if (length[k] > longest) longest = length[k];
  endtask

  // Pattern of each chain, in segments of twice the longest chain: a walking
  // one, its complement and a pseudo-random run. Zeros flush it out.
  int segment;
  bit pattern [CHAINS][$];

  task automatic make_patterns();
    segment = 2 * longest;
    for (int k = 0; k < CHAINS; k++) begin
      logic [15:0] lfsr = 16'hace1 ^ 16'(k + 1);
      pattern[k] = {};
      for (int t = 0; t < segment; t++)
        pattern[k].push_back(t == k);
      for (int t = 0; t < segment; t++)
        pattern[k].push_back(t != k);
      for (int t = 0; t < segment; t++) begin
        pattern[k].push_back(lfsr[0]);
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endtask

  int checked [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];

  initial begin
    read_chains();
    make_patterns();

    // gated clocks and their latches settle with scan_en high
    repeat (WARM_UP) @(negedge core_clk);

    // After n rising edges scan_out[k] shows bit n - length[k] of its
    // pattern, inverted where the chain inverts.
    for (int n = 0; n <= pattern[0].size() + longest; n++) begin
      @(negedge core_clk);
      for (int k = 0; k < CHAINS; k++) begin
        automatic int index = n - length[k];
        if (index >= 0 && index < pattern[k].size()) begin
          automatic logic expected = pattern[k][index] ^ inverts[k];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            if (errors[k] == 0) first_error[k] = index;
            errors[k]++;
          end
        end
      end
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = n < pattern[k].size() ? pattern[k][n] : 1'b0;
    end

    // results
    for (int k = 0; k < CHAINS; k++) begin
      if (errors[k] == 0 && checked[k] == pattern[k].size())
        $display("Chain %0d: %0d flops, %0d bits checked, flushed", k, length[k], checked[k]);
      else
        $error("Chain %0d: %0d flops, %0d of %0d bits wrong, the first at bit %0d",
               k, length[k], errors[k], checked[k], first_error[k]);
    end
    for (int k = 0; k < SRAMS; k++) begin
      if (sram_edges[k] > 0 && sram_enabled[k] == 0)
        $display("SRAM %s: %0d clock edges in shift, chip enable high at %0d",
                 SRAM_NAMES[k], sram_edges[k], sram_enabled[k]);
      else
        $error("SRAM %s: %0d clock edges in shift, chip enable high at %0d",
               SRAM_NAMES[k], sram_edges[k], sram_enabled[k]);
    end
    $finish;
  end

endmodule
