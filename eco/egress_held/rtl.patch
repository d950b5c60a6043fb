--- a/rtl/hts_top_regs.sv
+++ b/rtl/hts_top_regs.sv
@@ -3,6 +3,8 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
+  input  logic        out_valid,
+  input  logic        out_ready,
 
   input  logic        cmd_valid,
   input  logic [2:0]  cmd_op,
@@ -66,6 +68,22 @@
     end
   end
 
+  // EGRESS HELD
+  // A hold of the egress at the same edge as a clearing write wins, so that no hold is lost.
+  logic egress_held_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      egress_held_q <= 1'b0;
+    end else begin
+      if (out_valid && !out_ready) begin
+        egress_held_q <= 1'b1;
+      end else if (write_status && data[1]) begin
+        egress_held_q <= 1'b0;
+      end
+    end
+  end
+
   // LINE WIDTH AND PAGE LENGTH SHADOWS
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -168,7 +186,7 @@
           11'(hts_pkg::TOP_CONTROL): read_data[hts_pkg::CONTROL_RUN] = run;
           11'(hts_pkg::TOP_LINE_WIDTH): read_data = line_width;
           11'(hts_pkg::TOP_PAGE_LENGTH): read_data = page_length;
-          11'(hts_pkg::TOP_STATUS): read_data[0] = status_q;
+          11'(hts_pkg::TOP_STATUS): read_data[1:0] = {egress_held_q, status_q};
           default: read_data = 16'd0;
         endcase
       end
--- a/rtl/sultana_hts.sv
+++ b/rtl/sultana_hts.sv
@@ -86,6 +86,8 @@
     .clk         (clk),
     .rst_n       (core_rst_n),
     .scan_en     (scan_en),
+    .out_valid   (out_valid),
+    .out_ready   (out_ready),
     .cmd_valid   (cmd_valid),
     .cmd_op      (cmd_op),
     .cmd_addr    (cmd_addr),
