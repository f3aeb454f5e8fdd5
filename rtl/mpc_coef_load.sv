// ============================================================================
// mpc_coef_load.sv - coefficient stream into the banks
// ============================================================================

module mpc_coef_load (
  input  logic        clk,
  input  logic        rst_n,

  // Coefficient stream
  input  logic [63:0] s_coef_tdata,
  input  logic        s_coef_tvalid,
  output logic        s_coef_tready,
  input  logic        s_coef_tlast,

  // Sequencer
  input  logic        write_slot,
  input  logic        solve_axis_valid,
  input  logic [1:0]  solve_axis,
  output logic [3:0]  coef_valid,
  output logic [3:0]  coef_set_start,

  // Bank write
  output logic        coef_we,
  output logic [3:0]  coef_bank,
  output logic [7:0]  coef_addr,
  output logic [63:0] coef_wdata,

  // Registers
  input  logic        ctrl_coef_en,
  input  logic [1:0]  ctrl_coef_axis,
  output logic        coef_loading,
  output logic        err_coef_short,
  output logic        err_coef_long
);

  localparam logic [10:0] SET_BEATS = 11'd1024;

  // ==========================================================================
  // State
  // ==========================================================================

  // Beats taken in the current set; SET_BEATS while a long set is dropped
  logic [10:0] count_q;
  logic [1:0]  set_axis_q;
  logic        tready_q;

  // Two-entry write queue, entry 0 at its head
  logic [1:0]  fill_q;
  logic [3:0]  queue_bank_q [2];
  logic [7:0]  queue_addr_q [2];
  logic [63:0] queue_data_q [2];
  logic        queue_last_q [2];
  logic        queue_drop_q [2];

  // Held writes of the axis being solved, in order, entry 0 at its head
  logic [1:0]  held_fill_q;
  logic [3:0]  held_bank_q [2];
  logic [7:0]  held_addr_q [2];
  logic [63:0] held_data_q [2];
  logic        held_last_q [2];
  logic        held_drop_q [2];

  logic        we_q;
  logic [3:0]  bank_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;
  logic [3:0]  valid_q;
  logic [3:0]  set_start_q;
  logic        loading_q;
  logic        short_q;
  logic        long_q;

  // ==========================================================================
  // Beat decode
  // ==========================================================================

  logic        accept;
  logic        first_beat;
  logic        dropping;
  logic        store;
  logic        beat_whole;
  logic [1:0]  beat_axis;
  logic [3:0]  beat_bank;
  logic [7:0]  beat_addr;

  assign accept     = s_coef_tvalid && tready_q;
  assign first_beat = count_q == 11'd0;
  assign dropping   = count_q == SET_BEATS;
  assign store      = accept && !dropping;
  assign beat_whole = s_coef_tlast && count_q == SET_BEATS - 11'd1;
  assign beat_axis  = first_beat ? ctrl_coef_axis : set_axis_q;
  assign beat_bank  = count_q[9:6];
  assign beat_addr  = {beat_axis, count_q[5:4], count_q[3:0]};

  // ==========================================================================
  // Write issue
  // ==========================================================================

  // A beat is issued at the earliest in the cycle after it was taken. The
  // sequencer raises solve_axis_valid one cycle after it samples coef_valid,
  // and this delay keeps a first beat taken in that cycle out of the banks
  // until the solve of its axis has ended.
  //
  // A head that belongs to the axis being solved moves to the held entries,
  // so that beats of other axes behind it go on. Held writes are older than
  // every queued one and issue first once their axis is free, and a queued
  // beat never passes a held beat of its own axis.
  //
  // A first beat marks every waiting write of its axis as dropped, because
  // the new set replaces those words. A dropped head leaves without a write
  // slot, so the writes kept aside for the axis being solved never outnumber
  // the two held entries, however often COEF_AXIS returns to it.
  logic       head_busy;
  logic       head_after_held;
  logic       held_busy;
  logic       held_issue;
  logic       held_discard;
  logic       held_leave;
  logic       issue;
  logic       hold;
  logic       discard;
  logic       pop;
  logic [1:0] fill_next;
  logic [1:0] held_fill_next;
  logic       slot_index;
  logic       held_slot;

  assign head_busy       = solve_axis_valid && solve_axis == queue_addr_q[0][7:6];
  assign head_after_held = (held_fill_q != 2'd0 && held_addr_q[0][7:6] == queue_addr_q[0][7:6])
                        || (held_fill_q == 2'd2 && held_addr_q[1][7:6] == queue_addr_q[0][7:6]);
  assign held_busy       = solve_axis_valid && solve_axis == held_addr_q[0][7:6];
  assign held_discard    = held_fill_q != 2'd0 && held_drop_q[0];
  assign held_issue      = held_fill_q != 2'd0 && !held_drop_q[0] && write_slot && !held_busy;
  assign held_leave      = held_issue || held_discard;
  assign discard         = fill_q != 2'd0 && queue_drop_q[0];
  assign issue           = fill_q != 2'd0 && !queue_drop_q[0] && write_slot && !head_busy && !head_after_held && !held_issue;
  assign hold            = fill_q != 2'd0 && !queue_drop_q[0] && head_busy && (held_fill_q != 2'd2 || held_leave);
  assign pop             = issue || hold || discard;
  assign fill_next       = fill_q + {1'b0, store} - {1'b0, pop};
  assign held_fill_next  = held_fill_q + {1'b0, hold} - {1'b0, held_leave};
  assign slot_index      = fill_q == 2'd2 || (fill_q == 2'd1 && !pop);
  assign held_slot       = held_fill_q == 2'd2 || (held_fill_q == 2'd1 && !held_leave);

  // A first beat cancels the valid mark of a last beat of its axis that is
  // still waiting, so that the flag stays clear until the new set is whole.
  logic cancel;
  logic queue_mark [2];
  logic held_mark  [2];
  logic queue_drop [2];
  logic held_drop  [2];

  assign cancel = accept && first_beat;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      queue_mark[i] = queue_last_q[i] && !(cancel && queue_addr_q[i][7:6] == ctrl_coef_axis);
      held_mark[i]  = held_last_q[i] && !(cancel && held_addr_q[i][7:6] == ctrl_coef_axis);
      queue_drop[i] = queue_drop_q[i] || (cancel && queue_addr_q[i][7:6] == ctrl_coef_axis);
      held_drop[i]  = held_drop_q[i] || (cancel && held_addr_q[i][7:6] == ctrl_coef_axis);
    end
  end

  // ==========================================================================
  // Set count and ready
  // ==========================================================================

  logic [10:0] count_next;
  logic [1:0]  set_axis_next;
  logic [1:0]  next_axis;
  logic        tready_next;

  always_comb begin
    count_next = count_q;
    if (accept) begin
      if (s_coef_tlast) begin
        count_next = 11'd0;
      end else if (!dropping) begin
        count_next = count_q + 11'd1;
      end
    end
  end

  assign set_axis_next = (accept && first_beat) ? ctrl_coef_axis : set_axis_q;
  assign next_axis     = (count_next == 11'd0) ? ctrl_coef_axis : set_axis_next;
  assign tready_next   = ctrl_coef_en && fill_next != 2'd2 && !(solve_axis_valid && solve_axis == next_axis);

  // ==========================================================================
  // Control registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q         <= '0;
      set_axis_q      <= '0;
      tready_q        <= 1'b0;
      fill_q          <= '0;
      queue_bank_q[0] <= '0;
      queue_bank_q[1] <= '0;
      queue_addr_q[0] <= '0;
      queue_addr_q[1] <= '0;
      queue_last_q[0] <= 1'b0;
      queue_last_q[1] <= 1'b0;
      queue_drop_q[0] <= 1'b0;
      queue_drop_q[1] <= 1'b0;
      held_fill_q     <= '0;
      held_bank_q[0]  <= '0;
      held_bank_q[1]  <= '0;
      held_addr_q[0]  <= '0;
      held_addr_q[1]  <= '0;
      held_last_q[0]  <= 1'b0;
      held_last_q[1]  <= 1'b0;
      held_drop_q[0]  <= 1'b0;
      held_drop_q[1]  <= 1'b0;
      we_q            <= 1'b0;
      bank_q          <= '0;
      addr_q          <= '0;
      valid_q         <= '0;
      set_start_q     <= '0;
      loading_q       <= 1'b0;
      short_q         <= 1'b0;
      long_q          <= 1'b0;
    end else begin
      count_q     <= count_next;
      set_axis_q  <= set_axis_next;
      tready_q    <= tready_next;
      fill_q      <= fill_next;
      held_fill_q <= held_fill_next;
      loading_q   <= count_next != 11'd0 || fill_next != 2'd0 || held_fill_next != 2'd0;
      short_q     <= accept && s_coef_tlast && !dropping && !beat_whole;
      long_q      <= accept && s_coef_tlast && dropping;

      // Queue
      queue_last_q[0] <= queue_mark[0];
      queue_last_q[1] <= queue_mark[1];
      queue_drop_q[0] <= queue_drop[0];
      queue_drop_q[1] <= queue_drop[1];
      if (pop) begin
        queue_bank_q[0] <= queue_bank_q[1];
        queue_addr_q[0] <= queue_addr_q[1];
        queue_last_q[0] <= queue_mark[1];
        queue_drop_q[0] <= queue_drop[1];
      end
      if (store) begin
        queue_bank_q[slot_index] <= beat_bank;
        queue_addr_q[slot_index] <= beat_addr;
        queue_last_q[slot_index] <= beat_whole;
        queue_drop_q[slot_index] <= 1'b0;
      end

      // Held entries
      held_last_q[0] <= held_mark[0];
      held_last_q[1] <= held_mark[1];
      held_drop_q[0] <= held_drop[0];
      held_drop_q[1] <= held_drop[1];
      if (held_leave) begin
        held_bank_q[0] <= held_bank_q[1];
        held_addr_q[0] <= held_addr_q[1];
        held_last_q[0] <= held_mark[1];
        held_drop_q[0] <= held_drop[1];
      end
      if (hold) begin
        held_bank_q[held_slot] <= queue_bank_q[0];
        held_addr_q[held_slot] <= queue_addr_q[0];
        held_last_q[held_slot] <= queue_mark[0];
        held_drop_q[held_slot] <= queue_drop[0];
      end

      // Bank write
      we_q <= issue || held_issue;
      if (held_issue) begin
        bank_q <= held_bank_q[0];
        addr_q <= held_addr_q[0];
      end else if (issue) begin
        bank_q <= queue_bank_q[0];
        addr_q <= queue_addr_q[0];
      end

      // Valid flags, set by the last write of a whole set
      if (held_issue && held_mark[0]) begin
        valid_q[held_addr_q[0][7:6]] <= 1'b1;
      end
      if (issue && queue_mark[0]) begin
        valid_q[queue_addr_q[0][7:6]] <= 1'b1;
      end
      if (cancel) begin
        valid_q[ctrl_coef_axis] <= 1'b0;
      end

      // Set start
      set_start_q <= '0;
      if (cancel) begin
        set_start_q[ctrl_coef_axis] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Data registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (pop) begin
      queue_data_q[0] <= queue_data_q[1];
    end
    if (store) begin
      queue_data_q[slot_index] <= s_coef_tdata;
    end
    if (held_leave) begin
      held_data_q[0] <= held_data_q[1];
    end
    if (hold) begin
      held_data_q[held_slot] <= queue_data_q[0];
    end
    if (held_issue) begin
      wdata_q <= held_data_q[0];
    end else if (issue) begin
      wdata_q <= queue_data_q[0];
    end
  end

  assign s_coef_tready  = tready_q;
  assign coef_we        = we_q;
  assign coef_bank      = bank_q;
  assign coef_addr      = addr_q;
  assign coef_wdata     = wdata_q;
  assign coef_valid     = valid_q;
  assign coef_set_start = set_start_q;
  assign coef_loading   = loading_q;
  assign err_coef_short = short_q;
  assign err_coef_long  = long_q;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Lint takes the reset in disable iff for a synchronous use of it.
  // verilator lint_off SYNCASYNCNET
  a_ready_with_room: assert property (
    @(posedge clk) disable iff (!rst_n)
    s_coef_tready |-> fill_q != 2'd2
  );

  a_write_in_slot: assert property (
    @(posedge clk) disable iff (!rst_n)
    coef_we |-> $past(write_slot)
  );

  a_busy_head_held: assert property (
    @(posedge clk) disable iff (!rst_n)
    fill_q != 2'd0 && !queue_drop_q[0] && head_busy |-> hold
  );

  a_no_write_to_solved_axis: assert property (
    @(posedge clk) disable iff (!rst_n)
    coef_we |-> !($past(solve_axis_valid) && $past(solve_axis) == coef_addr[7:6])
  );
  // verilator lint_on SYNCASYNCNET

endmodule
