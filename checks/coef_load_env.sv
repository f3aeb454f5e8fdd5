// ============================================================================
// coef_load_env.sv - coefficient loader's neighbours for its proof
// ============================================================================

module coef_load_env #(
  parameter bit CHECK = 1'b0
) (
  input logic       clk,
  input logic       rst_n,
  input logic       write_slot,
  input logic       solve_axis_valid,
  input logic [1:0] solve_axis
);

  // Reset
  logic started_q = 1'b0;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  // The block's reset is asserted at power-up and may come again at any edge.
  always_comb begin
    if (!started_q) begin
      m_reset: assume (!rst_n);
    end
  end

  // Sequencer state
  logic       released_q;
  logic       solving_q;
  logic [1:0] axis_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released_q <= 1'b0;
      solving_q  <= 1'b0;
      axis_q     <= '0;
    end else begin
      released_q <= 1'b1;
      solving_q  <= solve_axis_valid;
      if (solve_axis_valid) begin
        axis_q <= solve_axis;
      end
    end
  end

  // Sequencer
  logic axis_stable;
  logic idle_slot;
  logic first_slot;

  // axis_q steps in S_IDLE or at the edge that writes the beat, where solving_q falls.
  assign axis_stable = !(solve_axis_valid && solving_q) || solve_axis == axis_q;

  // Reads need run_q, low outside S_SOLVE, and write_slot_q resets low.
  assign idle_slot = !(released_q && !solve_axis_valid) || write_slot;

  // S_START and LOAD read no bank for 66 cycles after solving_q rises.
  assign first_slot = !(solve_axis_valid && !solving_q) || write_slot;

  // Assumed for the loader, asserted on the sequencer
  if (CHECK) begin : g_check
    m_axis_stable: assert property (@(posedge clk) disable iff (!rst_n) axis_stable);
    m_idle_slot:   assert property (@(posedge clk) disable iff (!rst_n) idle_slot);
    m_first_slot:  assert property (@(posedge clk) disable iff (!rst_n) first_slot);
  end else begin : g_assume
    m_axis_stable: assume property (@(posedge clk) disable iff (!rst_n) axis_stable);
    m_idle_slot:   assume property (@(posedge clk) disable iff (!rst_n) idle_slot);
    m_first_slot:  assume property (@(posedge clk) disable iff (!rst_n) first_slot);
  end

endmodule
