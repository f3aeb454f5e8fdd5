# ============================================================================
# rtl.patch - ECO 2 RTL change, per-axis violation flags
# ============================================================================

diff -ruN a/rtl/darbuka.sv b/rtl/darbuka.sv
--- a/rtl/darbuka.sv
+++ b/rtl/darbuka.sv
@@ -220,6 +220,9 @@
     .err_frame_long  (err_frame_long),
     .err_coef_short  (err_coef_short),
     .err_coef_long   (err_coef_long),
+    .out_we          (out_we),
+    .out_axis        (out_data[37:36]),
+    .out_violated    (out_data[39]),
     .sol_rd_req      (sol_rd_req),
     .sol_rd_addr     (sol_rd_addr),
     .sol_rd_ack      (sol_rd_ack),
diff -ruN a/rtl/mpc_regs.sv b/rtl/mpc_regs.sv
--- a/rtl/mpc_regs.sv
+++ b/rtl/mpc_regs.sv
@@ -41,6 +41,11 @@
   input  logic        err_coef_short,
   input  logic        err_coef_long,
 
+  // Output beat
+  input  logic        out_we,
+  input  logic [1:0]  out_axis,
+  input  logic        out_violated,
+
   // Solution bank read
   output logic        sol_rd_req,
   output logic [7:0]  sol_rd_addr,
@@ -61,6 +66,7 @@
   localparam logic [9:0] ADDR_ERROR      = 10'h003;
   localparam logic [9:0] ADDR_TOL        = 10'h004;
   localparam logic [9:0] ADDR_SOLVES     = 10'h005;
+  localparam logic [9:0] ADDR_AXIS_FLAGS = 10'h006;
   localparam logic [7:0] ADDR_BETA_BASE  = 8'h02;
   localparam logic [7:0] ADDR_RHO_BASE   = 8'h03;
   localparam logic [1:0] ADDR_SOLUTION   = 2'b10;
@@ -114,6 +120,7 @@
   logic [63:0] beta_q;
   logic [63:0] rho_q;
   logic [3:0]  error_q;
+  logic [3:0]  axis_flags_q;
 
   logic        start;
   logic        do_write;
@@ -163,6 +170,9 @@
         ADDR_SOLVES: begin
           read_value[15:0] = solves;
         end
+        ADDR_AXIS_FLAGS: begin
+          read_value[3:0] = axis_flags_q;
+        end
         default: begin
           read_value = '0;
         end
@@ -225,10 +235,17 @@
 
   logic [3:0] error_set;
   logic [3:0] error_clear;
+  logic [3:0] flag_set;
+  logic [3:0] flag_clear;
 
   assign error_set   = {err_coef_long, err_coef_short, err_frame_long, err_frame_short};
   assign error_clear = (do_write && word == ADDR_ERROR) ? apb_wdata[3:0] : 4'b0;
 
+  // Only an axis that used all four outer iterations writes its beat with
+  // VIOLATED set, because an early exit needs the residual flag clear.
+  assign flag_set   = (out_we && out_violated) ? 4'b0001 << out_axis : 4'b0;
+  assign flag_clear = (do_write && word == ADDR_AXIS_FLAGS) ? apb_wdata[3:0] : 4'b0;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       run_q        <= 1'b0;
@@ -239,6 +256,7 @@
       beta_q       <= '0;
       rho_q        <= '0;
       error_q      <= '0;
+      axis_flags_q <= '0;
     end else begin
       if (do_write && word == ADDR_CTRL) begin
         run_q        <= apb_wdata[0];
@@ -262,7 +280,8 @@
       end
 
       // An event in the cycle of its clearing write stays set.
-      error_q <= (error_q & ~error_clear) | error_set;
+      error_q      <= (error_q & ~error_clear) | error_set;
+      axis_flags_q <= (axis_flags_q & ~flag_clear) | flag_set;
     end
   end
 
