// ==============================================================================
// port_enable.v - clock gate enabled from an input port
// ==============================================================================

module port_enable (clk, rst_n, en, d, gclk_held, gclk_open);
  input clk;
  input rst_n;
  input en;
  input d;
  output gclk_held;
  output gclk_open;
  wire state;
  wire state_n;
  wire open;
  wire low;

  sg13g2_tielo u_low (
    .L_LO(low)
  );
  sg13g2_dfrbpq_1 \u_state.q_reg  (
    .CLK(clk),
    .D(d),
    .RESET_B(rst_n),
    .Q(state)
  );

  // Enable from a register
  sg13g2_inv_1 u_held_n (
    .A(state),
    .Y(state_n)
  );
  sg13g2_slgcp_1 \u_gate_held.u_cell  (
    .CLK(clk),
    .GATE(state_n),
    .SCE(low),
    .GCLK(gclk_held)
  );

  // Enable from the port en through an AND gate
  sg13g2_and2_1 u_open (
    .A(en),
    .B(state),
    .X(open)
  );
  sg13g2_slgcp_1 \u_gate_open.u_cell  (
    .CLK(clk),
    .GATE(open),
    .SCE(low),
    .GCLK(gclk_open)
  );
endmodule
