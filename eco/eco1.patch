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
