// Coefficient store of calicut_npd. Firmware reaches the four SRAMs over APB,
// and each SRAM command crosses to core_clk as a four-phase request, with a
// tag that tells one command from the next, which the core carries out
// between set loads. A strobe on hz_load reads the two words of one set from
// every SRAM into the coefficient flops at fixed edges, and the 16 ideal
// branch values are registered one edge later from the new taps.
// LOAD_STATUS counts the completed loads in the core, flags a cancelled load
// and crosses to apb_clk as a snapshot that a free-running toggle handshake
// carries. The wide derivative (NPD_WIDE_SRAM) keeps SRAMs 0 and 1, and 2 and
// 3, as the two halves of the words of two 256-bit SRAMs, and writes a half by
// reading the word into the hold register and writing it back merged.

module npd_coef
  import npd_pkg::*;
(
  input  logic                                               core_clk,
  input  logic                                               core_rst_n,
  input  logic                                               scan_en,
  input  logic                                               hz_load,
  input  logic [2:0]                                         hz_head,
  input  logic [3:0]                                         hz_zone,
  input  logic                                               sample_valid,
  input  logic                                               apb_clk,
  input  logic                                               apb_presetn,
  input  logic                                               apb_psel,
  input  logic                                               apb_penable,
  input  logic                                               apb_pwrite,
  input  logic [11:0]                                        apb_paddr,
  input  logic [31:0]                                        apb_pwdata,
  output logic [31:0]                                        apb_prdata,
  output logic                                               apb_pready,
  output logic                                               apb_pslverr,
  output logic [HIDDEN-1:0][TAPS-1:0][WEIGHT_BITS-1:0]       sample_weight,
  output logic [HIDDEN-1:0][DECISIONS-1:0][WEIGHT_BITS-1:0]  decision_weight,
  output logic [HIDDEN-1:0][BIAS_BITS-1:0]                   hidden_bias,
  output logic [SHIFT_BITS-1:0]                              hidden_shift,
  output logic [OUTPUTS-1:0][HIDDEN-1:0][WEIGHT_BITS-1:0]    output_weight,
  output logic [OUTPUTS-1:0][BIAS_BITS-1:0]                  output_bias,
  output logic [SHIFT_BITS-1:0]                              output_shift,
  output logic [BRANCHES-1:0][IDEAL_BITS-1:0]                ideal
);

  localparam int SET_BITS = SRAM_ADDR_BITS - 1;
  localparam int VECTOR_BITS = 4 * SRAM_BITS;
  localparam int TARGET_TAPS = 4;
  localparam int GUARD_BITS = $clog2(LOAD_GUARD_CYCLES + 1);
  localparam int STAGING_WORDS = SRAM_BITS / 32;
  localparam logic [9:0] WORD_STAGING_END = 10'(STAGING_WORDS);
  localparam logic [9:0] WORD_CMD = 10'd4;
  localparam logic [9:0] WORD_STATUS = 10'd5;
  localparam logic [9:0] WORD_LOAD_STATUS = 10'd6;
  localparam int LOAD_STATUS_BITS = 17;

  localparam logic [3:0] STEP_READ_EVEN = 4'(LOAD_READ_EVEN_EDGE - 2);
  localparam logic [3:0] STEP_READ_ODD = 4'(LOAD_READ_ODD_EDGE - 2);
  localparam logic [3:0] STEP_HOLD = 4'(LOAD_READ_ODD_EDGE - 1);
  localparam logic [3:0] STEP_WRITE = 4'(LOAD_WRITE_EDGE - 1);
  localparam logic [3:0] STEP_IDEAL = 4'(LOAD_IDEAL_EDGE - 1);

  // APB side registers read by the core
  logic [STAGING_WORDS-1:0][31:0] staging;
  logic [SRAM_ADDR_BITS-1:0]      cmd_address;
  logic [1:0]                     cmd_sram;
  logic                           cmd_write;
  logic                           cmd_clear;
  logic                           request;
  logic                           request_tag;
  logic                           tag_toggle;

  // core side registers read by the APB side
  logic                           acknowledge;
  logic                           acknowledge_tag;
  logic                           core_ready;
  logic                           load_overlap;
  logic [SRAM_BITS-1:0]           core_read_data;

  // set load (core_clk)
  logic                load_strobe;
  logic [SET_BITS-1:0] load_set;
  logic [3:0]          load_step;
  logic                read_even;
  logic                read_odd;
  logic                hold_capture;
  logic                coef_write;
  logic                ideal_write;
  logic                load_pending;

  always_ff @(posedge core_clk) begin
    if (hz_load)
      load_set <= {hz_head, hz_zone};
  end

  // load_step is j in cycle c + j of the latest strobe (j = 2 to 10), else 0
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      load_strobe <= 1'b0;
      load_step <= '0;
    end else begin
      load_strobe <= hz_load;
      if (load_strobe)
        load_step <= 4'd2;
      else if (load_step != '0 && load_step < STEP_IDEAL)
        load_step <= load_step + 4'd1;
      else
        load_step <= '0;
    end
  end

  // We decode each action in the cycle that ends at its edge, and the SRAM
  // reads one cycle earlier again because the SRAM inputs are registered. A
  // strobe sent in cycle c + 8 is seen in cycle c + 9 and cancels the write.
  assign read_even = load_step == STEP_READ_EVEN;
  assign read_odd = load_step == STEP_READ_ODD;
  assign hold_capture = load_step == STEP_HOLD;
  assign coef_write = load_step == STEP_WRITE && !load_strobe;
  assign ideal_write = load_step == STEP_IDEAL;
  // A command waits while a load is pending, from the strobe's capture edge
  // c + 1 to edge c + 9, at which the load has read both words. A command
  // accepted at edge c + 10 or later reaches an SRAM after the coefficient
  // write of edge c + 10, so strobes 9 cycles apart leave it one cycle each.
  assign load_pending = load_strobe || (load_step != '0 && load_step < STEP_WRITE);

  // command handshake (core_clk)
  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_ISSUE,
    CORE_ACCESS,
    CORE_CAPTURE,
`ifdef NPD_WIDE_SRAM
    CORE_ACK,
    CORE_MERGE,
    CORE_WRITE
`else
    CORE_ACK
`endif
  } core_state_t;

  core_state_t core_state;
  logic        request_seen;
  logic        request_tag_seen;
  logic        request_own;
  logic        accept;

  logic                      command_clk;
  logic                      core_tag;
  logic                      core_write;
  logic                      core_clear;
  logic [1:0]                core_sram;
  logic [SRAM_ADDR_BITS-1:0] core_address;
  logic [SRAM_BITS-1:0]      core_data;

  // The request synchronizer is kept out of core reset, so that after a core
  // reset the ready flag stays low for as long as a command is really pending.
  npd_sync #(.WIDTH(2)) u_sync_request (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     ({request_tag, request}),
    .q     ({request_tag_seen, request_seen})
  );

  assign accept = core_ready && core_state == CORE_IDLE && request_seen && !load_pending;

  // The command in hand is the one requested while the synchronized tag still
  // equals the tag taken at accept. The request may belong to a later command
  // than the one the core carries out when the low gap between two requests
  // never reached the core (a core reset cut the first, or core_clk stopped),
  // and the tag then tells them apart.
  assign request_own = request_seen && request_tag_seen == core_tag;

  // The fields are taken at the accept edge, but the request seen there is
  // the one sampled two edges earlier. The APB side may have ended the
  // command without an acknowledge since (CORE_READY low or an APB reset),
  // and may then change the fields. The synchronizer shows the request as
  // it stood one edge before the accept edge in ISSUE, and as it stood at
  // the accept edge in ACCESS; the command goes on only where both show its
  // own request, so that the fields taken are those of a request still up.
  // Otherwise the core returns to IDLE and the command changes nothing: an
  // ISSUE that does not see the request selects no SRAM, an ACCESS that does
  // not see it turns the base's SRAM write of that edge into a read, and the
  // LOAD_OVERLAP clear, made at the edge that ends ACCESS, is withheld. The
  // wide derivative reads in ACCESS and writes two edges later, so the
  // return to IDLE is enough there.
  logic command_cut;

  assign command_cut = core_state == CORE_ACCESS && !request_own;

`ifdef NPD_WIDE_SRAM
  // A write runs five cycles to CAPTURE, long enough at a slow core_clk for an
  // APB reset to drop the request and a new command to raise it again before
  // then. A request seen low at any time after accept therefore withholds
  // the acknowledge, which then waits for the new command of its own.
  logic request_lost;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || accept)
      request_lost <= 1'b0;
    else if (!request_seen)
      request_lost <= 1'b1;
  end
`endif

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      core_ready <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_seen)
        core_ready <= 1'b1;

      case (core_state)
        CORE_IDLE:
          if (accept)
            core_state <= CORE_ISSUE;
        // The command goes on only while the core still sees its own
        // request (see command_cut below).
        CORE_ISSUE:
          core_state <= request_own ? CORE_ACCESS : CORE_IDLE;
`ifdef NPD_WIDE_SRAM
        // a write reads the whole word first and writes it back merged
        CORE_ACCESS:
          if (command_cut)
            core_state <= CORE_IDLE;
          else
            core_state <= core_write && !core_clear ? CORE_MERGE : CORE_CAPTURE;
        CORE_MERGE:
          core_state <= CORE_WRITE;
        CORE_WRITE:
          core_state <= CORE_CAPTURE;
`else
        CORE_ACCESS:
          core_state <= command_cut ? CORE_IDLE : CORE_CAPTURE;
`endif
        // A request dropped by an APB reset, or one that now belongs to a
        // later command, gets no acknowledge, so that a late one cannot end
        // the next command.
        CORE_CAPTURE:
`ifdef NPD_WIDE_SRAM
          if (request_own && !request_lost) begin
`else
          if (request_own) begin
`endif
            acknowledge <= 1'b1;
            core_state <= CORE_ACK;
          end else begin
            core_state <= CORE_IDLE;
          end
        // The acknowledge falls with the request, or when a later request
        // has taken its place unseen.
        CORE_ACK:
          if (!request_own) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        default:
          core_state <= CORE_IDLE;
      endcase
    end
  end

  // The acknowledge carries the tag of its command. The tag is set at the
  // edge that ends ISSUE, two core_clk edges after the acknowledge of the
  // previous command can have fallen and two before this one rises, so that
  // a synchronized acknowledge is never seen with the other command's tag.
  // Like the read data, it is kept through core reset.
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_ISSUE)
      acknowledge_tag <= core_tag;
  end

  // command capture
  npd_clock_gate u_gate_command (
    .clk       (core_clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    core_tag <= request_tag_seen;
    core_write <= cmd_write;
    core_clear <= cmd_clear;
    core_sram <= cmd_sram;
    core_address <= cmd_address;
    core_data <= staging;
  end

`ifdef NPD_WIDE_SRAM
  // SRAMs: two 256-bit words, each word a of SRAM n being half n mod 2 of
  // word a of macro n div 2
  localparam int MACROS = SRAMS / 2;

  logic [MACROS-1:0]                  sram_select;
  logic [MACROS-1:0]                  sram_enable;
  logic                               sram_write;
  logic [SRAM_ADDR_BITS-1:0]          sram_address;
  logic [MACROS-1:0][2*SRAM_BITS-1:0] sram_write_data;
  logic [MACROS-1:0][2*SRAM_BITS-1:0] macro_read_data;
  logic [SRAMS-1:0][SRAM_BITS-1:0]    sram_read_data;
  logic [1:0][SRAM_BITS-1:0]          hold_north;
  logic [1:0][SRAM_BITS-1:0]          hold_south;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      sram_select <= '0;
    else if (read_even || read_odd)
      sram_select <= '1;
    else if (((core_state == CORE_ISSUE && request_own) || core_state == CORE_MERGE) && !core_clear)
      sram_select <= MACROS'(1) << core_sram[1];
    else
      sram_select <= '0;
  end

  always_ff @(posedge core_clk) begin
    if (read_even || read_odd) begin
      sram_write <= 1'b0;
      sram_address <= {load_set, read_odd};
    end else begin
      sram_write <= core_state == CORE_MERGE;
      sram_address <= core_address;
    end
  end

  // The merged word takes the other half from the hold register, which the
  // read of the same command filled at the end of CORE_MERGE.
  assign sram_write_data[0] = core_sram[0] ? {core_data, hold_north[0]} : {hold_north[1], core_data};
  assign sram_write_data[1] = core_sram[0] ? {core_data, hold_south[0]} : {hold_south[1], core_data};

  // The enable takes no core_rst_n: sram_select is reset synchronously, and
  // the reset pin's short path into the chip enable could not hold against
  // the SRAM clock. An access already selected at the first reset edge
  // completes.
  assign sram_enable = sram_select & {MACROS{!scan_en}};

  logic [MACROS-1:0] sram_clk;

  npd_clock_gate u_gate_sram01 (
    .clk       (core_clk),
    .enable    (sram_enable[0]),
    .scan_en   (scan_en),
    .gated_clk (sram_clk[0])
  );

  npd_clock_gate u_gate_sram23 (
    .clk       (core_clk),
    .enable    (sram_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (sram_clk[1])
  );

  npd_sram u_sram01 (
    .clk          (sram_clk[0]),
    .chip_enable  (sram_enable[0]),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (sram_write_data[0]),
    .read_data    (macro_read_data[0])
  );

  npd_sram u_sram23 (
    .clk          (sram_clk[1]),
    .chip_enable  (sram_enable[1]),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (sram_write_data[1]),
    .read_data    (macro_read_data[1])
  );

  assign sram_read_data = macro_read_data;

`else
  // SRAMs
  logic [SRAMS-1:0]                sram_select;
  logic [SRAMS-1:0]                sram_enable;
  logic                            sram_write;
  logic [SRAM_ADDR_BITS-1:0]       sram_address;
  logic [SRAMS-1:0][SRAM_BITS-1:0] sram_read_data;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      sram_select <= '0;
    else if (read_even || read_odd)
      sram_select <= '1;
    else if (core_state == CORE_ISSUE && request_own && !core_clear)
      sram_select <= SRAMS'(1) << core_sram;
    else
      sram_select <= '0;
  end

  always_ff @(posedge core_clk) begin
    if (read_even || read_odd) begin
      sram_write <= 1'b0;
      sram_address <= {load_set, read_odd};
    end else begin
      sram_write <= core_write;
      sram_address <= core_address;
    end
  end

  // SRAM contents are undefined after scan anyway, and gating the enable keeps
  // scan shift and core reset from writing them
  assign sram_enable = sram_select & {SRAMS{core_rst_n && !scan_en}};

  // A command write goes through only while the core still sees its
  // request (command_cut); the SRAM then reads the word instead.
  logic sram_write_enable;

  assign sram_write_enable = sram_write && !command_cut;

  // Each SRAM is clocked only at the edges where it is enabled, which are
  // the only edges at which it does anything. The gate takes the chip enable
  // itself, so the SRAM sees the same active edges as with a free clock.
  // Between them the read data holds where a free clock would have made it
  // undefined; nothing reads it there. In scan shift the test enable opens
  // the gate and the chip enable stays low.
  logic [SRAMS-1:0] sram_clk;

  npd_clock_gate u_gate_sram0 (
    .clk       (core_clk),
    .enable    (sram_enable[0]),
    .scan_en   (scan_en),
    .gated_clk (sram_clk[0])
  );

  npd_clock_gate u_gate_sram1 (
    .clk       (core_clk),
    .enable    (sram_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (sram_clk[1])
  );

  npd_clock_gate u_gate_sram2 (
    .clk       (core_clk),
    .enable    (sram_enable[2]),
    .scan_en   (scan_en),
    .gated_clk (sram_clk[2])
  );

  npd_clock_gate u_gate_sram3 (
    .clk       (core_clk),
    .enable    (sram_enable[3]),
    .scan_en   (scan_en),
    .gated_clk (sram_clk[3])
  );

  npd_sram u_sram0 (
    .clk          (sram_clk[0]),
    .chip_enable  (sram_enable[0]),
    .write_enable (sram_write_enable),
    .address      (sram_address),
    .write_data   (core_data),
    .read_data    (sram_read_data[0])
  );

  npd_sram u_sram1 (
    .clk          (sram_clk[1]),
    .chip_enable  (sram_enable[1]),
    .write_enable (sram_write_enable),
    .address      (sram_address),
    .write_data   (core_data),
    .read_data    (sram_read_data[1])
  );

  npd_sram u_sram2 (
    .clk          (sram_clk[2]),
    .chip_enable  (sram_enable[2]),
    .write_enable (sram_write_enable),
    .address      (sram_address),
    .write_data   (core_data),
    .read_data    (sram_read_data[2])
  );

  npd_sram u_sram3 (
    .clk          (sram_clk[3]),
    .chip_enable  (sram_enable[3]),
    .write_enable (sram_write_enable),
    .address      (sram_address),
    .write_data   (core_data),
    .read_data    (sram_read_data[3])
  );
`endif

  // read data, kept through core reset
  logic read_done;
  logic read_clk;

  assign read_done = core_state == CORE_CAPTURE && !core_write && !core_clear && core_rst_n;

  npd_clock_gate u_gate_read (
    .clk       (core_clk),
    .enable    (read_done),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    core_read_data <= sram_read_data[core_sram];
  end

  // LOAD_OVERLAP window: guard_count runs from 16 down to 1 in cycles c + 2
  // to c + 17, where sample_valid shows the samples of cycles c + 1 to c + 16
  logic [GUARD_BITS-1:0] guard_count;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      guard_count <= '0;
      load_overlap <= 1'b0;
    end else begin
      if (load_strobe)
        guard_count <= GUARD_BITS'(LOAD_GUARD_CYCLES);
      else if (guard_count != '0)
        guard_count <= guard_count - 1'b1;

      if (sample_valid && guard_count != '0)
        load_overlap <= 1'b1;
      else if (core_state == CORE_ACCESS && core_clear && !command_cut)
        load_overlap <= 1'b0;
    end
  end

  // load status (core_clk): the set, the loaded flag and the count of the
  // last completed load, taken at the coefficient write (edge c + 10), and
  // the cancelled flag, set at the edge that ends the cycle in which a strobe
  // is seen while an earlier strobe's coefficient write is still pending
  // (strobes 1 to 8 cycles apart), kept until a core reset
  logic [SET_BITS-1:0] status_set;
  logic                status_loaded;
  logic [7:0]          status_loads;
  logic                status_cancelled;
  logic                load_cancel;

  assign load_cancel = load_strobe && load_step != '0 && load_step <= STEP_WRITE;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      status_cancelled <= 1'b0;
    else if (load_cancel)
      status_cancelled <= 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_set <= '0;
      status_loaded <= 1'b0;
      status_loads <= '0;
    end else if (coef_write) begin
      status_set <= load_set;
      status_loaded <= 1'b1;
      status_loads <= status_loads + 8'd1;
    end
  end

  // Snapshot of the status for the APB side. Each toggle of the APB request
  // takes one snapshot into snapshot_data, and the acknowledge follows the
  // request. The snapshot then holds until the APB side has taken it and
  // toggled again. No core reset reaches the handshake, so a core reset
  // cannot disturb a snapshot in flight; it clears the status, and the next
  // snapshot carries the cleared state.
  logic                        snapshot_request;
  logic                        snapshot_request_seen;
  logic                        snapshot_acknowledge;
  logic [LOAD_STATUS_BITS-1:0] snapshot_data;

  npd_sync u_sync_snapshot_request (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (snapshot_request),
    .q     (snapshot_request_seen)
  );

  always_ff @(posedge core_clk) begin
    snapshot_acknowledge <= snapshot_request_seen;
    if (snapshot_request_seen != snapshot_acknowledge)
      snapshot_data <= {status_cancelled, status_loads, status_loaded, status_set};
  end

  // hold register
`ifdef NPD_WIDE_SRAM
  logic hold_north_enable;
  logic hold_south_enable;
  logic hold_north_clk;
  logic hold_south_clk;

  assign hold_north_enable = hold_capture || (core_state == CORE_MERGE && !core_sram[1]);
  assign hold_south_enable = hold_capture || (core_state == CORE_MERGE && core_sram[1]);

  npd_clock_gate u_gate_hold_north (
    .clk       (core_clk),
    .enable    (hold_north_enable),
    .scan_en   (scan_en),
    .gated_clk (hold_north_clk)
  );

  npd_clock_gate u_gate_hold_south (
    .clk       (core_clk),
    .enable    (hold_south_enable),
    .scan_en   (scan_en),
    .gated_clk (hold_south_clk)
  );

  // The constraints take the hold checks off the write data pins, because
  // the registers behind the merge never change at an edge at which a macro
  // writes.
  assert property (@(posedge core_clk)
    sram_write && sram_enable != '0 |-> !hold_north_enable && !hold_south_enable && !accept);
`else
  logic [1:0][SRAM_BITS-1:0] hold_north;
  logic [1:0][SRAM_BITS-1:0] hold_south;
  logic                      hold_north_clk;
  logic                      hold_south_clk;

  npd_clock_gate u_gate_hold_north (
    .clk       (core_clk),
    .enable    (hold_capture),
    .scan_en   (scan_en),
    .gated_clk (hold_north_clk)
  );

  npd_clock_gate u_gate_hold_south (
    .clk       (core_clk),
    .enable    (hold_capture),
    .scan_en   (scan_en),
    .gated_clk (hold_south_clk)
  );
`endif

  always_ff @(posedge hold_north_clk) begin
    hold_north <= sram_read_data[1:0];
  end

  always_ff @(posedge hold_south_clk) begin
    hold_south <= sram_read_data[3:2];
  end

  // set vectors, even words from the hold register and odd words from the SRAMs
  logic [VECTOR_BITS-1:0] north;
  logic [VECTOR_BITS-1:0] south;

  assign north = {sram_read_data[1], hold_north[1], sram_read_data[0], hold_north[0]};
  assign south = {sram_read_data[3], hold_south[1], sram_read_data[2], hold_south[0]};

  // coefficient flops, cleared by core reset
  logic coef_enable;
  logic north_clk;
  logic south_clk;

  assign coef_enable = coef_write || !core_rst_n;

  npd_clock_gate u_gate_north (
    .clk       (core_clk),
    .enable    (coef_enable),
    .scan_en   (scan_en),
    .gated_clk (north_clk)
  );

  npd_clock_gate u_gate_south (
    .clk       (core_clk),
    .enable    (coef_enable),
    .scan_en   (scan_en),
    .gated_clk (south_clk)
  );

  // north fields
  always_ff @(posedge north_clk) begin
    if (!core_rst_n) begin
      sample_weight <= '0;
      decision_weight <= '0;
      hidden_bias <= '0;
    end else begin
      for (int n = 0; n < HIDDEN; n++) begin
        for (int i = 0; i < TAPS; i++)
          sample_weight[n][i] <=
            north[NORTH_SAMPLE_WEIGHT + WEIGHT_BITS * (TAPS * n + i) +: WEIGHT_BITS];
        for (int j = 0; j < DECISIONS; j++)
          decision_weight[n][j] <=
            north[NORTH_DECISION_WEIGHT + WEIGHT_BITS * (DECISIONS * n + j) +: WEIGHT_BITS];
        hidden_bias[n] <= north[NORTH_HIDDEN_BIAS + BIAS_BITS * n +: BIAS_BITS];
      end
    end
  end

  // south fields
  logic [TARGET_TAPS-1:0][TARGET_BITS-1:0] target;

  always_ff @(posedge south_clk) begin
    if (!core_rst_n) begin
      output_weight <= '0;
      output_bias <= '0;
      hidden_shift <= '0;
      output_shift <= '0;
      target <= '0;
    end else begin
      for (int m = 0; m < OUTPUTS; m++) begin
        for (int n = 0; n < HIDDEN; n++)
          output_weight[m][n] <=
            south[SOUTH_OUTPUT_WEIGHT + WEIGHT_BITS * (HIDDEN_MAX * m + n) +: WEIGHT_BITS];
        output_bias[m] <= south[SOUTH_OUTPUT_BIAS + BIAS_BITS * m +: BIAS_BITS];
      end
      hidden_shift <= south[SOUTH_HIDDEN_SHIFT +: SHIFT_BITS];
      output_shift <= south[SOUTH_OUTPUT_SHIFT +: SHIFT_BITS];
      for (int i = 0; i < TARGET_TAPS; i++)
        target[i] <= south[SOUTH_TARGET + TARGET_BITS * i +: TARGET_BITS];
    end
  end

  // ideal branch values
  //
  // Each term t A(a) is t or ~t + 1. We invert the sign bit of each term and
  // take 2^(TARGET_BITS-1) off for it, so the four terms need no sign
  // extension, and the +1 of every -1 level goes into the same constant.
  // Branch b = 8 a[k] + 4 a[k-1] + 2 a[k-2] + a[k-3] is then a single sum of
  // four rows and its constant, with no negation or pair sum ahead of it.
  function automatic logic [IDEAL_BITS-1:0] ideal_offset(logic [TARGET_TAPS-1:0] levels);
    int offset = -TARGET_TAPS * 2 ** (TARGET_BITS - 1);
    for (int i = 0; i < TARGET_TAPS; i++) begin
      if (!levels[i])
        offset++;
    end
    return IDEAL_BITS'(offset);
  endfunction

  logic [BRANCHES-1:0][IDEAL_BITS-1:0] next_ideal;

  always_comb begin
    for (int b = 0; b < BRANCHES; b++) begin
      logic [TARGET_TAPS-1:0] levels;
      logic [TARGET_BITS-1:0] term;
      levels = TARGET_TAPS'(b);
      next_ideal[b] = ideal_offset(levels);
      for (int i = 0; i < TARGET_TAPS; i++) begin
        term = levels[TARGET_TAPS-1-i] ? target[i] : ~target[i];
        next_ideal[b] = next_ideal[b]
                        + IDEAL_BITS'({~term[TARGET_BITS-1], term[TARGET_BITS-2:0]});
      end
    end
  end

  logic ideal_clk;

  npd_clock_gate u_gate_ideal (
    .clk       (core_clk),
    .enable    (ideal_write || !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (ideal_clk)
  );

  always_ff @(posedge ideal_clk) begin
    if (!core_rst_n)
      ideal <= '0;
    else
      ideal <= next_ideal;
  end

  // APB slave (apb_clk)
  //
  // The tag toggles one edge after a request falls, so the request and its
  // tag never change at the same edge and a request reaches the core with a
  // tag that settled before it. The core sees the new tag even where it
  // misses the gap. An APB reset drops the request first and clears the tag
  // only once the request is low.
  typedef enum logic [1:0] {
    APB_IDLE,
    APB_START,
    APB_REQUEST
  } apb_state_t;

  apb_state_t  apb_state;
  logic        ack_seen;
  logic        ack_tag_seen;
  logic        ack_own;
  logic        ready_seen;
  logic        overlap_seen;
  logic [9:0]  apb_word;
  logic        apb_setup;
  logic        access_end;
  logic        word_known;
  logic        start_command;
  logic        cmd_update;
  logic        staging_fill;
  logic [31:0] register_value;
  logic        snapshot_acknowledge_seen;
  logic        snapshot_primed;
  logic [LOAD_STATUS_BITS-1:0] load_status;

  npd_sync #(.WIDTH(2)) u_sync_acknowledge (
    .clk   (apb_clk),
    .rst_n (apb_presetn),
    .d     ({acknowledge_tag, acknowledge}),
    .q     ({ack_tag_seen, ack_seen})
  );

  // A command ends only on an acknowledge with its own tag.
  assign ack_own = ack_seen && ack_tag_seen == request_tag;

  npd_sync #(.WIDTH(2)) u_sync_status (
    .clk   (apb_clk),
    .rst_n (apb_presetn),
    .d     ({load_overlap, core_ready}),
    .q     ({overlap_seen, ready_seen})
  );

  // decode in the setup phase
  assign apb_word = apb_paddr[11:2];
  assign apb_setup = apb_psel && !apb_penable && apb_state == APB_IDLE;
  assign access_end = apb_psel && apb_penable && apb_pready;
  assign word_known = apb_word <= WORD_LOAD_STATUS;
  assign start_command = apb_pwrite
                      && (apb_word == WORD_CMD || (apb_word == WORD_STATUS && apb_pwdata[1]));

  always_comb begin
    register_value = '0;
    if (apb_word < WORD_STAGING_END)
      register_value = staging[apb_word[1:0]];
    else if (apb_word == WORD_CMD)
      register_value = {15'b0, cmd_write, 6'b0, cmd_sram, cmd_address};
    else if (apb_word == WORD_STATUS)
      register_value = {30'b0, overlap_seen, ready_seen};
    else if (apb_word == WORD_LOAD_STATUS)
      register_value = 32'(load_status);
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_presetn) begin
      apb_state <= APB_IDLE;
      request <= 1'b0;
      tag_toggle <= 1'b0;
      if (!request) begin
        request_tag <= 1'b0;
        cmd_clear <= 1'b0;
      end
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      tag_toggle <= 1'b0;
      if (tag_toggle)
        request_tag <= !request_tag;

      case (apb_state)
        APB_IDLE:
          if (apb_setup) begin
            if (start_command) begin
              cmd_clear <= apb_word == WORD_STATUS;
              if (!ready_seen) begin
                apb_pready <= 1'b1;
                apb_pslverr <= 1'b1;
              end else if (!ack_seen) begin
                request <= 1'b1;
                apb_state <= APB_REQUEST;
              end else begin
                apb_state <= APB_START;
              end
            end else begin
              apb_pready <= 1'b1;
              apb_pslverr <= !word_known;
              apb_prdata <= apb_pwrite ? '0 : register_value;
            end
          end
        APB_START:
          if (!ready_seen) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_state <= APB_IDLE;
          end else if (!ack_seen) begin
            request <= 1'b1;
            apb_state <= APB_REQUEST;
          end
        APB_REQUEST:
          if (ack_own) begin
            request <= 1'b0;
            tag_toggle <= 1'b1;
            apb_pready <= 1'b1;
            apb_state <= APB_IDLE;
          end else if (!ready_seen) begin
            request <= 1'b0;
            tag_toggle <= 1'b1;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_state <= APB_IDLE;
          end
        default:
          apb_state <= APB_IDLE;
      endcase
    end
  end

  // CMD is written when the command is decoded, so the core finds it in place
  assign cmd_update = apb_setup && apb_pwrite && apb_word == WORD_CMD;

  logic cmd_clk;

  npd_clock_gate u_gate_cmd (
    .clk       (apb_clk),
    .enable    (cmd_update),
    .scan_en   (scan_en),
    .gated_clk (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_write <= apb_pwdata[16];
    cmd_sram <= apb_pwdata[9:8];
    cmd_address <= apb_pwdata[7:0];
  end

  // staging word, from APB writes and from read commands
  assign staging_fill = apb_state == APB_REQUEST && ack_own && !cmd_write && !cmd_clear;

  for (genvar word = 0; word < STAGING_WORDS; word++) begin : g_staging
    logic        staging_clk;
    logic [31:0] value;

    npd_clock_gate u_gate (
      .clk       (apb_clk),
      .enable    (staging_fill || (access_end && apb_pwrite && apb_word == 10'(word))),
      .scan_en   (scan_en),
      .gated_clk (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      value <= staging_fill ? core_read_data[32 * word +: 32] : apb_pwdata;
    end

    assign staging[word] = value;
  end

  // LOAD_STATUS (apb_clk). Once the acknowledge has caught up with the
  // request, the snapshot is taken and the request toggles again. The first
  // round after an APB reset only starts the handshake, so that no snapshot
  // from before the reset is taken.
  npd_sync u_sync_snapshot_acknowledge (
    .clk   (apb_clk),
    .rst_n (apb_presetn),
    .d     (snapshot_acknowledge),
    .q     (snapshot_acknowledge_seen)
  );

  always_ff @(posedge apb_clk) begin
    if (!apb_presetn) begin
      snapshot_request <= 1'b0;
      snapshot_primed <= 1'b0;
      load_status <= '0;
    end else if (snapshot_acknowledge_seen == snapshot_request) begin
      snapshot_request <= !snapshot_request;
      snapshot_primed <= 1'b1;
      if (snapshot_primed)
        load_status <= snapshot_data;
    end
  end

endmodule
