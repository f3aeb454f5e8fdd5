// ============================================================================
// mpc_param_in.sv - parameter stream into p store and bank
// ============================================================================

module mpc_param_in (
  input  logic        clk,
  input  logic        rst_n,

  // Parameter stream
  input  logic [63:0] s_param_tdata,
  input  logic        s_param_tvalid,
  output logic        s_param_tready,
  input  logic        s_param_tlast,

  // p store
  output logic        p_we,
  output logic [1:0]  p_axis,
  output logic [2:0]  p_word,
  output logic [63:0] p_wdata,

  // Parameter bank
  output logic        bound_we,
  output logic [7:0]  bound_addr,
  output logic [47:0] bound_wdata,

  // Sequencer
  output logic        frame_valid,
  output logic        frame_buffer,
  input  logic        frame_take,
  input  logic        p_release,

  // Registers
  output logic        frame_pending,
  output logic        err_frame_short,
  output logic        err_frame_long
);

  localparam logic [7:0] FRAME_BEATS = 8'd128;
  localparam logic [4:0] P_BEATS     = 5'd8;

  // ==========================================================================
  // State
  // ==========================================================================

  // Beats taken in the current frame; FRAME_BEATS while a long frame is dropped
  logic [7:0]  count_q;
  logic        tready_q;
  logic        hold_q;
  logic        buffer_q;

  // Bound unpacking: three beats carry four entries
  logic [1:0]  phase_q;
  logic [2:0]  group_q;
  logic [31:0] carry_q;
  logic        spill_q;
  logic [7:0]  spill_addr_q;
  logic [47:0] spill_data_q;

  // Frame completion
  logic        done_q;
  logic        done_write_q;
  logic        frame_valid_q;
  logic        frame_buffer_q;

  logic        p_we_q;
  logic [1:0]  p_axis_q;
  logic [2:0]  p_word_q;
  logic [63:0] p_wdata_q;
  logic        bound_we_q;
  logic [7:0]  bound_addr_q;
  logic [47:0] bound_wdata_q;
  logic        short_q;
  logic        long_q;

  // ==========================================================================
  // Beat decode
  // ==========================================================================

  logic        accept;
  logic        dropping;
  logic        store;
  logic        whole;
  logic [1:0]  beat_axis;
  logic [4:0]  beat_slot;
  logic        p_beat;
  logic        bound_beat;
  logic        spill;
  logic [7:0]  entry_addr;
  logic [47:0] entry_data;

  assign accept     = s_param_tvalid && tready_q;
  assign dropping   = count_q == FRAME_BEATS;
  assign store      = accept && !dropping;
  assign whole      = store && s_param_tlast && count_q == FRAME_BEATS - 8'd1;
  assign beat_axis  = count_q[6:5];
  assign beat_slot  = count_q[4:0];
  assign p_beat     = store && beat_slot < P_BEATS;
  assign bound_beat = store && beat_slot >= P_BEATS;
  assign spill      = bound_beat && phase_q == 2'd2;
  assign entry_addr = {buffer_q, beat_axis, group_q, phase_q};

  // Entry completed by this beat
  always_comb begin
    case (phase_q)
      2'd0:    entry_data = s_param_tdata[47:0];
      2'd1:    entry_data = {s_param_tdata[31:0], carry_q[15:0]};
      default: entry_data = {s_param_tdata[15:0], carry_q};
    endcase
  end

  // ==========================================================================
  // Frame count and ready
  // ==========================================================================

  logic [7:0] count_next;
  logic       hold_next;
  logic       tready_next;

  always_comb begin
    count_next = count_q;
    if (accept) begin
      if (s_param_tlast) begin
        count_next = 8'd0;
      end else if (!dropping) begin
        count_next = count_q + 8'd1;
      end
    end
  end

  // The fourth entry of a group is written in the cycle after its beat, so
  // ready drops for that cycle.
  assign hold_next   = whole || (hold_q && !p_release);
  assign tready_next = !hold_next && !spill;

  // ==========================================================================
  // Control registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q        <= '0;
      tready_q       <= 1'b0;
      hold_q         <= 1'b0;
      buffer_q       <= 1'b0;
      phase_q        <= '0;
      group_q        <= '0;
      spill_q        <= 1'b0;
      spill_addr_q   <= '0;
      done_q         <= 1'b0;
      done_write_q   <= 1'b0;
      frame_valid_q  <= 1'b0;
      frame_buffer_q <= 1'b0;
      p_we_q         <= 1'b0;
      p_axis_q       <= '0;
      p_word_q       <= '0;
      bound_we_q     <= 1'b0;
      bound_addr_q   <= '0;
      short_q        <= 1'b0;
      long_q         <= 1'b0;
    end else begin
      count_q  <= count_next;
      tready_q <= tready_next;
      hold_q   <= hold_next;
      short_q  <= store && s_param_tlast && !whole;
      long_q   <= accept && s_param_tlast && dropping;

      // p store write
      p_we_q <= p_beat;
      if (p_beat) begin
        p_axis_q <= beat_axis;
        p_word_q <= beat_slot[2:0];
      end

      // Group position
      if (p_beat) begin
        phase_q <= '0;
        group_q <= '0;
      end else if (bound_beat) begin
        if (phase_q == 2'd2) begin
          phase_q <= '0;
          group_q <= group_q + 3'd1;
        end else begin
          phase_q <= phase_q + 2'd1;
        end
      end

      // Parameter bank write
      spill_q    <= spill;
      bound_we_q <= bound_beat || spill_q;
      if (bound_beat) begin
        bound_addr_q <= entry_addr;
      end else if (spill_q) begin
        bound_addr_q <= spill_addr_q;
      end
      if (spill) begin
        spill_addr_q <= {buffer_q, beat_axis, group_q, 2'd3};
      end

      // Whole frame, pending once its last entry is written
      done_q       <= whole;
      done_write_q <= done_q;
      if (whole) begin
        buffer_q       <= !buffer_q;
        frame_buffer_q <= buffer_q;
      end
      if (done_write_q) begin
        frame_valid_q <= 1'b1;
      end else if (frame_take) begin
        frame_valid_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Data registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (p_beat) begin
      p_wdata_q <= s_param_tdata;
    end
    if (bound_beat) begin
      bound_wdata_q <= entry_data;
    end else if (spill_q) begin
      bound_wdata_q <= spill_data_q;
    end
    if (bound_beat && phase_q == 2'd0) begin
      carry_q[15:0] <= s_param_tdata[63:48];
    end
    if (bound_beat && phase_q == 2'd1) begin
      carry_q <= s_param_tdata[63:32];
    end
    if (spill) begin
      spill_data_q <= s_param_tdata[63:16];
    end
  end

  assign s_param_tready  = tready_q;
  assign p_we            = p_we_q;
  assign p_axis          = p_axis_q;
  assign p_word          = p_word_q;
  assign p_wdata         = p_wdata_q;
  assign bound_we        = bound_we_q;
  assign bound_addr      = bound_addr_q;
  assign bound_wdata     = bound_wdata_q;
  assign frame_valid     = frame_valid_q;
  assign frame_buffer    = frame_buffer_q;
  assign frame_pending   = frame_valid_q;
  assign err_frame_short = short_q;
  assign err_frame_long  = long_q;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Lint takes the reset in disable iff for a synchronous use of it.
  // verilator lint_off SYNCASYNCNET
  a_no_beat_while_pending: assert property (
    @(posedge clk) disable iff (!rst_n)
    frame_valid |-> !s_param_tready
  );

  a_no_beat_in_spill: assert property (
    @(posedge clk) disable iff (!rst_n)
    spill_q |-> !s_param_tready
  );

  a_one_write_port_user: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(bound_beat && spill_q)
  );
  // verilator lint_on SYNCASYNCNET

endmodule
