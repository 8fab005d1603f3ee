--- a/rtl/top/lal_regs.sv
+++ b/rtl/top/lal_regs.sv
@@ -115,7 +115,7 @@
 
   always_comb begin
     transfer_core = 1'b0;
-    if (address_global && address_word == WORD_GROUP && !hwrite) begin
+    if (address_global && address_word == WORD_GROUP) begin
       transfer_core = 1'b1;
     end
     if (address_lane) begin
@@ -249,7 +249,8 @@
   assign registered_lane_space = address_q[11:8] == 4'h1 && !address_q[7];
   assign registered_lane = address_q[6:5];
   assign registered_word = address_q[4:2];
-  assign core_word = registered_global ? 2'd0 : 2'(registered_word - 3'd1);
+  // a GROUP write travels with the status word's write code, which no lane access uses
+  assign core_word = registered_global ? {1'b0, write_q} : 2'(registered_word - 3'd1);
 
   // a command write of 0 does nothing, so it ends after one wait state, when its data is known
   assign command_idle = write_q && !registered_global && core_word == 2'd0 && !hwdata[0];
--- a/rtl/top/lal_regs_core.sv
+++ b/rtl/top/lal_regs_core.sv
@@ -101,12 +101,14 @@
   logic [3:0] lane_select;
   logic [3:0] clear_errors;
   logic [3:0] clear_events;
+  logic clear_framing;
   logic write_act;
 
   assign lane_select = 4'b0001 << operation_lane;
   assign write_act = access_act_q & operation_write;
   assign clear_errors = (write_act && operation_word == WORD_ERRORS) ? lane_select : 4'b0000;
   assign clear_events = (write_act && operation_word == WORD_EVENTS) ? lane_select : 4'b0000;
+  assign clear_framing = write_act && operation_word == WORD_STATUS;
 
   always_ff @(posedge clk_core or negedge core_rst_n) begin
     if (!core_rst_n) begin
@@ -211,7 +213,7 @@
   lal_regs_counter #(.WIDTH(16), .STEP_WIDTH(1)) u_framing_errors (
     .clk(clk_core),
     .rst_n(core_rst_n),
-    .clear(1'b0),
+    .clear(clear_framing),
     .step(ev_framing_error),
     .count(framing_errors)
   );
