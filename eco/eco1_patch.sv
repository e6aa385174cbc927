// ECO 1 patch logic (LOAD_STATUS), in terms of the release 1.0 netlist
//
// The layout ECO places this logic beside u_coef and joins its ports as
// eco/eco1_map.tcl says. Registers of release 1.0 come in as their QN nets,
// since every flop of the layout is a scan flop with QN alone. The response
// registers keep their old next state for every access but those to 0x018.

module calicut_npd_eco1_patch (
  input  logic        core_clk,
  input  logic        apb_clk,
  input  logic        core_rst_n,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [3:0]  load_step_n,
  input  logic        load_strobe_n,
  input  logic [6:0]  load_set_n,
  input  logic [1:0]  apb_state_n,
  input  logic [15:0] prdata_next,
  input  logic        pslverr_next,
  output logic [15:0] prdata_patched,
  output logic        pslverr_patched
);

  logic       coef_write;
  logic       load_status_access;

  // coefficient write of a load, as u_coef decodes it (load_step 9, no strobe)
  assign coef_write = ~load_step_n == 4'd9 && load_strobe_n;

  // load status (core_clk)
  logic [6:0] status_set;
  logic       status_loaded;
  logic [7:0] status_loads;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_set <= '0;
      status_loaded <= 1'b0;
      status_loads <= '0;
    end else if (coef_write) begin
      status_set <= ~load_set_n;
      status_loaded <= 1'b1;
      status_loads <= status_loads + 8'd1;
    end
  end

  // snapshot handshake, core side
  logic        snapshot_request;
  logic        snapshot_request_seen;
  logic        snapshot_acknowledge;
  logic [15:0] snapshot_data;

  npd_sync u_sync_snapshot_request (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (snapshot_request),
    .q     (snapshot_request_seen)
  );

  always_ff @(posedge core_clk) begin
    snapshot_acknowledge <= snapshot_request_seen;
    if (snapshot_request_seen != snapshot_acknowledge)
      snapshot_data <= {status_loads, status_loaded, status_set};
  end

  // snapshot handshake, APB side
  logic        snapshot_acknowledge_seen;
  logic        snapshot_primed;
  logic [15:0] load_status;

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

  // Setup phase of an access to 0x018 in APB_IDLE (state 0). Release 1.0
  // answered it with pslverr and read data 0, and it starts no command.
  assign load_status_access = apb_presetn && apb_psel && !apb_penable
                           && apb_state_n == 2'b11 && apb_paddr == 10'd6;

  assign prdata_patched = prdata_next | ({16{load_status_access && !apb_pwrite}} & load_status);
  assign pslverr_patched = pslverr_next && !load_status_access;

endmodule
