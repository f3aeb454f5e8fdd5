// ============================================================================
// coef_load_invariants.sv - invariants of the coefficient loader's proof
// ============================================================================

module coef_load_invariants (
  input logic        clk,
  input logic        rst_n,
  input logic        solve_axis_valid,
  input logic [1:0]  solve_axis,
  input logic        released_q,
  input logic        solving_q,
  input logic        tready_q,
  input logic [10:0] count_q,
  input logic [1:0]  set_axis_q,
  input logic [1:0]  fill_q,
  input logic [7:0]  queue_addr_q [2],
  input logic        queue_drop_q [2],
  input logic [1:0]  held_fill_q,
  input logic [7:0]  held_addr_q [2],
  input logic        held_drop_q [2],
  input logic        head_busy
);

  // Waiting writes, oldest first
  logic       live [4];
  logic [1:0] axis [4];
  logic       drop [4];

  assign live[0] = held_fill_q != 2'd0;
  assign live[1] = held_fill_q == 2'd2;
  assign live[2] = fill_q != 2'd0;
  assign live[3] = fill_q == 2'd2;
  assign axis[0] = held_addr_q[0][7:6];
  assign axis[1] = held_addr_q[1][7:6];
  assign axis[2] = queue_addr_q[0][7:6];
  assign axis[3] = queue_addr_q[1][7:6];
  assign drop[0] = held_drop_q[0];
  assign drop[1] = held_drop_q[1];
  assign drop[2] = queue_drop_q[0];
  assign drop[3] = queue_drop_q[1];

  // Writes of the solved axis
  logic [2:0] waiting;

  always_comb begin
    waiting = '0;
    for (int k = 0; k < 4; k++) begin
      waiting = waiting + 3'(live[k] && !drop[k] && axis[k] == solve_axis);
    end
  end

  // A ready that was set before solve_axis_valid rose can still take the
  // next beat of the solved axis's set, so that beat counts as waiting.
  logic pending;

  assign pending = tready_q && count_q != 11'd0 && set_axis_q == solve_axis;

  // Invariants
  i_fill: assert property (@(posedge clk) disable iff (!rst_n)
    fill_q != 2'd3 && held_fill_q != 2'd3);

  i_reset_empty: assert property (@(posedge clk) disable iff (!rst_n)
    released_q || fill_q == 2'd0 && held_fill_q == 2'd0 && !tready_q && !solving_q);

  i_held_axis: assert property (@(posedge clk) disable iff (!rst_n)
    !(solve_axis_valid && solving_q)
    || (!live[0] || axis[0] == solve_axis) && (!live[1] || axis[1] == solve_axis));

  i_waiting: assert property (@(posedge clk) disable iff (!rst_n)
    !solve_axis_valid || waiting + 3'(pending) <= 3'd2);

  for (genvar older = 0; older < 3; older++) begin : g_older
    for (genvar newer = older + 1; newer < 4; newer++) begin : g_newer
      i_drop_order: assert property (@(posedge clk) disable iff (!rst_n)
        !(live[older] && live[newer] && axis[older] == axis[newer] && drop[newer]) || drop[older]);
    end
  end

  // Busy head with both held entries taken
  c_busy_head_full: cover property (@(posedge clk) disable iff (!rst_n)
    fill_q != 2'd0 && !queue_drop_q[0] && head_busy && held_fill_q == 2'd2);

endmodule
