// ============================================================================
// mpc_sol_out.sv - solution stream output register
// ============================================================================

module mpc_sol_out (
  input  logic        clk,
  input  logic        rst_n,

  // Sequencer
  input  logic        out_we,
  input  logic [47:0] out_data,
  input  logic        out_last,
  output logic        out_full,

  // Solution stream
  output logic [47:0] m_sol_tdata,
  output logic        m_sol_tvalid,
  input  logic        m_sol_tready,
  output logic        m_sol_tlast
);

  logic        valid_q;
  logic [47:0] data_q;
  logic        last_q;

  // Beat register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      data_q  <= '0;
      last_q  <= 1'b0;
    end else if (out_we && !valid_q) begin
      valid_q <= 1'b1;
      data_q  <= out_data;
      last_q  <= out_last;
    end else if (valid_q && m_sol_tready) begin
      valid_q <= 1'b0;
    end
  end

  assign m_sol_tvalid = valid_q;
  assign m_sol_tdata  = data_q;
  assign m_sol_tlast  = last_q;
  assign out_full     = valid_q;

  // Handshake checks
  // Lint takes the reset in disable iff for a synchronous use of it.
  // verilator lint_off SYNCASYNCNET
  a_write_when_empty: assert property (
    @(posedge clk) disable iff (!rst_n)
    out_we |-> !out_full
  );

  a_beat_held: assert property (
    @(posedge clk) disable iff (!rst_n)
    m_sol_tvalid && !m_sol_tready |=> m_sol_tvalid && $stable(m_sol_tdata) && $stable(m_sol_tlast)
  );

  // verilator lint_on SYNCASYNCNET

endmodule
