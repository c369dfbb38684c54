--- a/rtl/vlsu.sv
+++ b/rtl/vlsu.sv
@@ -64,6 +64,7 @@
   logic             tck_muxed;
 
   logic             cfg_hash;
+  logic             cfg_serialize;
   logic [4:0]       cfg_age_limit;
   logic             cfg_wait;
   logic             slice_idle;
@@ -197,6 +198,7 @@
     .conflict      (conflict),
     .replay_full   (replay_full),
     .cfg_hash      (cfg_hash),
+    .cfg_serialize (cfg_serialize),
     .cfg_age_limit (cfg_age_limit),
     .cfg_wait      (cfg_wait)
   );
@@ -233,6 +235,8 @@
     .uop_data    (uop_data),
     .uop_ready   (uop_ready),
     .ready_next  (ready_next),
+    .serialize   (cfg_serialize),
+    .slice_idle  (slice_idle),
     .accept      (accept),
     .incoming    (incoming),
     .taken       (taken),
--- a/rtl/vlsu_regport.sv
+++ b/rtl/vlsu_regport.sv
@@ -23,6 +23,7 @@
   input  logic [3:0]  conflict,
   input  logic [3:0]  replay_full,
   output logic        cfg_hash,
+  output logic        cfg_serialize,
   output logic [4:0]  cfg_age_limit,
   output logic        cfg_wait
 );
@@ -181,10 +182,12 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       cfg_hash      <= 1'b0;
+      cfg_serialize <= 1'b0;
       cfg_age_limit <= 5'd4;
     end else if (perform && command_write) begin
       if (command_address == CONTROL) begin
-        cfg_hash <= command_data[0];
+        cfg_hash      <= command_data[0];
+        cfg_serialize <= command_data[1];
       end
       if (command_address == AGE_LIMIT) begin
         cfg_age_limit <= command_data[4:0];
@@ -219,7 +222,7 @@
   always_comb begin
     read_value = 32'd0;
     unique case (command_address)
-      CONTROL:   read_value = {31'd0, cfg_hash};
+      CONTROL:   read_value = {30'd0, cfg_serialize, cfg_hash};
       AGE_LIMIT: read_value = {27'd0, cfg_age_limit};
       STATUS:    read_value = {16'd0, 8'(REPLAY_DEPTH), 6'd0, mbist_busy, slice_idle};
       4'h4, 4'h5, 4'h6, 4'h7, 4'h8, 4'h9, 4'ha, 4'hb:
@@ -240,4 +243,7 @@
   hash_moves_when_idle: assert property (@(posedge clk) disable iff (rst)
     !$past(rst) && $changed(cfg_hash) |-> $past(slice_idle));
 
+  serialize_moves_when_idle: assert property (@(posedge clk) disable iff (rst)
+    !$past(rst) && $changed(cfg_serialize) |-> $past(slice_idle));
+
 endmodule
--- a/rtl/vlsu_tap.sv
+++ b/rtl/vlsu_tap.sv
@@ -32,7 +32,7 @@
   localparam logic [3:0]  IDCODE       = 4'b0001;
   localparam logic [3:0]  MBIST_CTRL   = 4'b1000;
   localparam logic [3:0]  MBIST_STATUS = 4'b1001;
-  localparam logic [31:0] IDCODE_VALUE = 32'h0005_1001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h1005_1001;
 
   state_t      state;
   state_t      state_next;
--- a/rtl/vlsu_uop_queue.sv
+++ b/rtl/vlsu_uop_queue.sv
@@ -11,6 +11,8 @@
   // verilator lint_on UNUSEDSIGNAL
   output logic                  uop_ready,
   input  logic                  ready_next,
+  input  logic                  serialize,
+  input  logic                  slice_idle,
   output logic                  accept,
   output vlsu_pkg::uop_t        incoming,
   output logic                  taken,
@@ -47,14 +49,16 @@
     entry <= incoming;
   end
 
-  // Track the ready that the port saw
+  // Track the ready that the port saw. While micro-ops are serialized, ready is offered only in a
+  // cycle after one in which the slice was idle and ready was not offered, so two micro-ops are
+  // never taken in consecutive cycles and the next waits until the last has completed.
   always_ff @(posedge clk) begin
     if (rst) begin
       ready_q     <= 1'b0;
       presented_q <= 1'b0;
       held_q      <= 1'b0;
     end else begin
-      ready_q     <= ready_next;
+      ready_q     <= ready_next & (~serialize | (slice_idle & ~ready_q));
       presented_q <= uop_ready;
       held_q      <= entry_valid & ~pop;
     end
@@ -68,4 +72,7 @@
   entry_not_overwritten: assert property (@(posedge clk) disable iff (rst !== 1'b0)
     ready_q |-> !entry_valid || pop);
 
+  serialized_ready_never_twice: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+    serialize && ready_q |=> !ready_q);
+
 endmodule
