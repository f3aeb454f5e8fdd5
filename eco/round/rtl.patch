# ============================================================================
# rtl.patch - ECO 1 RTL change, round-half-even narrowing
# ============================================================================

--- a/rtl/mpc_vrf.sv
+++ b/rtl/mpc_vrf.sv
@@ -99,19 +99,22 @@
   // Narrowing and broadcast register
   // ==========================================================================
 
-  // Bits 5:0 of collect_q are read by nothing here. They are kept in the
-  // netlist for a rounding stage that will sit on this path.
-  // verilator lint_off UNUSEDSIGNAL
-  logic [23:0] collect_kept;
-  // verilator lint_on UNUSEDSIGNAL
+  // Round half to even on the dropped bits 5:0 of collect_q. The increment
+  // is held off at 0x1FFFF, so the largest results saturate instead of
+  // wrapping to the most negative value.
+  logic        round_up;
+  logic        at_limit;
+  logic [17:0] rounded;
   logic [17:0] bcast_q;
 
-  assign collect_kept = collect_q;
+  assign round_up = collect_q[5] && (collect_q[4:0] != '0 || collect_q[6]);
+  assign at_limit = collect_q[23:6] == 18'h1FFFF;
+  assign rounded  = collect_q[23:6] + 18'(round_up && !at_limit);
 
   always_ff @(posedge clk) begin
     case (src_q)
       BCAST_COLLECT: begin
-        bcast_q <= collect_kept[23:6];
+        bcast_q <= rounded;
       end
       BCAST_P: begin
         bcast_q <= {p_elem_q[15], p_elem_q[15], p_elem_q};
