// ============================================================================
// mpc_seq.sv - Axis, pass and solution store sequencer
// ============================================================================

module mpc_seq
  import mpc_pkg::*;
#(
  parameter  int LANES = 16,
  localparam int BANKS = 16 / LANES
) (
  input  logic             clk,
  input  logic             rst_n,

  // Registers
  input  logic             ctrl_run,
  input  logic             ctrl_early_exit,
  input  logic [15:0]      tol,
  input  logic [63:0]      beta,
  input  logic [63:0]      rho,
  output logic             busy,
  output logic [1:0]       axis,
  output logic [3:0]       sol_valid,
  output logic [15:0]      solves,
  input  logic             sol_rd_req,
  input  logic [7:0]       sol_rd_addr,
  output logic             sol_rd_ack,
  output logic [17:0]      sol_rd_data,

  // Parameter intake
  input  logic             frame_valid,
  input  logic             frame_buffer,
  output logic             frame_take,
  output logic             p_release,

  // Coefficient loader
  input  logic [3:0]       coef_valid,
  input  logic [3:0]       coef_set_start,
  output logic             write_slot,
  output logic             solve_axis_valid,
  output logic [1:0]       solve_axis,

  // Output beat
  output logic             out_we,
  output logic [47:0]      out_data,
  output logic             out_last,
  input  logic             out_full,

  // Lanes
  output logic [BANKS-1:0] rd_en,
  output logic [7:0]       rd_addr,
  output logic             elem_valid,
  output logic             elem_first,
  output logic             elem_last,
  output logic             elem_odd,
  output logic             elem_phase,
  output logic [2:0]       pass_kind,
  output logic             pass_commit,
  output logic             pass_last_inner,
  output logic [15:0]      axis_beta,
  output logic [15:0]      axis_rho,
  output logic [15:0]      axis_tol,
  output logic             collect_valid,
  output logic [4:0]       collect_row,
  input  logic [LANES-1:0] lane_resid,
  output logic             ld_bound_we,
  output logic [4:0]       ld_bound_row,
  output logic             ld_vec_we,
  output logic             ld_vec_kind,
  output logic [4:0]       ld_vec_row,

  // Vector register file
  output logic [1:0]       bc_src,
  output logic [1:0]       p_rd_axis,
  output logic [4:0]       p_rd_index,
  input  logic [17:0]      bcast,

  // Parameter bank
  output logic             par_rd_en,
  output logic [7:0]       par_rd_addr,

  // Solution bank
  output logic             sol_men,
  output logic             sol_wen,
  output logic             sol_ren,
  output logic [7:0]       sol_addr,
  output logic [17:0]      sol_wdata,
  input  logic [17:0]      sol_rdata
);

  // ==========================================================================
  // Pass timing
  // ==========================================================================

  // An element occupies the broadcast register for ELEM cycles. A pass lasts
  // PASS cycles from its element 0 to the next pass's element 0.
  localparam int ELEM  = 16 / LANES;
  localparam int SHIFT = (LANES == 16) ? 0 : 1;
  localparam int SPAN  = 32 * ELEM;
  localparam int PASS  = (LANES == 16) ? 41 : 74;

  // Each control below is registered from the pass counter, so it is valid
  // in the cycle after the counter holds the value given. Value 0 falls five
  // cycles before element 0 of the pass reaches the broadcast register (B).
  // Word k is read at value 2 ELEM k through one more register, which issues
  // the read at B - 3 + 2 ELEM k.
  localparam int AT_COLLECT = 1;  // collection select from B - 3
  localparam int AT_SOURCE  = 2;  // p element select from B - 2
  localparam int AT_DECIDE  = 3;  // residual flag of the last GPASS at B - 2
  localparam int AT_ELEM    = 4;  // element controls from B
  localparam int AT_WRITE   = 5;  // solution write from B + 1
  localparam int AT_RELEASE = AT_SOURCE + SPAN;
  localparam int AT_TAIL    = AT_WRITE + SPAN;

  // PRED's counter starts within LOAD, so that its element 0 reaches the
  // broadcast register in the cycle after the last stored lambda.
  localparam logic [6:0] LOAD_LAST  = 7'd67;
  localparam logic [6:0] LOAD_PASS  = 7'd62;
  localparam logic [6:0] PASS_LAST  = 7'(PASS - 1);

  // ==========================================================================
  // State
  // ==========================================================================

  typedef enum logic [1:0] {
    S_IDLE,
    S_START,
    S_SOLVE,
    S_BEAT
  } state_t;

  typedef enum logic [1:0] {
    W_IDLE,
    W_WAIT,
    W_ACK,
    W_DROP
  } window_t;

  state_t           state_q;
  window_t          window_q;
  logic [1:0]       axis_q;
  logic [1:0]       start_cnt_q;
  logic             busy_q;
  logic             solving_q;
  logic             skip_q;
  logic             buffer_q;
  logic             early_en_q;
  logic             warm_q;
  logic [15:0]      beta_q;
  logic [15:0]      rho_q;
  logic [15:0]      tol_q;
  logic [3:0]       sol_valid_q;
  logic [15:0]      solves_q;

  // LOAD
  logic             load_q;
  logic [6:0]       load_cnt_q;

  // Passes, then a tail window of kind NONE that stores lambda
  logic             run_q;
  logic [6:0]       cnt_q;
  logic [2:0]       kind_q;
  logic [2:0]       prev_q;
  logic [3:0]       inner_q;
  logic [2:0]       outer_q;
  logic             commit_q;
  logic             exit_q;
  logic             violated_q;
  logic             early_q;
  logic             resid_q;
  logic [17:0]      beat_z0_q;
  logic [17:0]      beat_z1_q;

  // ==========================================================================
  // Pass decode
  // ==========================================================================

  logic [2:0] next_kind;
  logic       reads;
  logic [1:0] matrix;
  logic       tail_end;
  logic       store_prev;

  always_comb begin
    case (kind_q)
      PASS_PRED: begin
        next_kind = PASS_FOLD;
      end
      PASS_FOLD: begin
        next_kind = exit_q ? PASS_STORE_Z : PASS_INNER;
      end
      PASS_INNER: begin
        next_kind = (inner_q == 4'd9) ? PASS_GPASS : PASS_INNER;
      end
      PASS_GPASS: begin
        next_kind = (outer_q == 3'd3) ? PASS_STORE_Z : PASS_FOLD;
      end
      PASS_STORE_Z: begin
        next_kind = PASS_STORE_L;
      end
      default: begin
        next_kind = PASS_NONE;
      end
    endcase
  end

  always_comb begin
    case (kind_q)
      PASS_PRED: begin
        matrix = MATRIX_P;
      end
      PASS_FOLD: begin
        matrix = MATRIX_GT;
      end
      PASS_GPASS: begin
        matrix = MATRIX_G;
      end
      default: begin
        matrix = MATRIX_M;
      end
    endcase
  end

  assign reads      = kind_q == PASS_PRED || kind_q == PASS_FOLD || kind_q == PASS_INNER || kind_q == PASS_GPASS;
  assign store_prev = prev_q == PASS_STORE_Z || prev_q == PASS_STORE_L;
  assign tail_end   = run_q && kind_q == PASS_NONE && cnt_q == 7'(AT_TAIL);

  // ==========================================================================
  // Windows of the pass counter
  // ==========================================================================

  logic [6:0] collect_offset;
  logic [6:0] source_offset;
  logic [6:0] elem_offset;
  logic [6:0] write_offset;
  logic       in_read;
  logic       in_collect;
  logic       in_source;
  logic       in_elem;
  logic       in_write;

  assign collect_offset = cnt_q - 7'(AT_COLLECT);
  assign source_offset  = cnt_q - 7'(AT_SOURCE);
  assign elem_offset    = cnt_q - 7'(AT_ELEM);
  assign write_offset   = cnt_q - 7'(AT_WRITE);

  assign in_read    = run_q && cnt_q < 7'(SPAN);
  assign in_collect = run_q && cnt_q >= 7'(AT_COLLECT) && collect_offset < 7'(SPAN);
  assign in_source  = run_q && cnt_q >= 7'(AT_SOURCE) && source_offset < 7'(SPAN);
  assign in_elem    = run_q && cnt_q >= 7'(AT_ELEM) && elem_offset < 7'(SPAN);
  assign in_write   = run_q && cnt_q >= 7'(AT_WRITE) && write_offset < 7'(SPAN);

  // Element and row indices of each window
  logic [3:0] read_word;
  logic [4:0] collect_index;
  logic [4:0] source_index;
  logic [4:0] elem_index;
  logic [4:0] write_index;
  logic       elem_odd_phase;
  logic       write_phase;

  assign read_word      = 4'(cnt_q >> (SHIFT + 1));
  assign collect_index  = 5'(collect_offset >> SHIFT);
  assign source_index   = 5'(source_offset >> SHIFT);
  assign elem_index     = 5'(elem_offset >> SHIFT);
  assign write_index    = 5'(write_offset >> SHIFT);
  assign elem_odd_phase = (LANES == 16) ? 1'b0 : elem_offset[0];
  assign write_phase    = (LANES == 16) ? 1'b0 : write_offset[0];

  // Bank k of a lane is read at offset k within each word period.
  logic [BANKS-1:0] read_bank;

  for (genvar k = 0; k < BANKS; k++) begin : g_read
    assign read_bank[k] = in_read && reads && cnt_q[SHIFT:0] == (SHIFT + 1)'(k);
  end

  // ==========================================================================
  // LOAD windows
  // ==========================================================================

  // Entry i is read at load count i, its bounds reach the lanes at count
  // i + 2, the broadcast takes the stored value at count i + 1 (valid in the
  // broadcast register at count i + 3) and the lanes write it at count i + 4.
  logic       load_sol_read;
  logic       load_par_read;
  logic       load_source;
  logic       load_bound;
  logic       load_vec;
  logic [4:0] load_bound_row;
  logic [5:0] load_vec_index;
  logic [4:0] load_entry;
  logic [4:0] warm_index;

  assign load_bound_row = 5'(load_cnt_q - 7'd2);
  assign load_vec_index = 6'(load_cnt_q - 7'd4);

  assign load_sol_read = load_q && load_cnt_q < 7'd64 && warm_q;
  assign load_par_read = load_q && load_cnt_q < 7'd32;
  assign load_source   = load_q && load_cnt_q >= 7'd1 && load_cnt_q <= 7'd64;
  assign load_bound    = load_q && load_cnt_q >= 7'd2 && load_cnt_q <= 7'd33;
  assign load_vec      = load_q && load_cnt_q >= 7'd4 && load_cnt_q <= LOAD_LAST;

  // Warm start shifted by one horizon step
  assign load_entry = load_cnt_q[4:0];
  assign warm_index = (load_entry < 5'd30) ? load_entry + 5'd2 : load_entry;

  // ==========================================================================
  // Solution bank arbitration
  // ==========================================================================

  logic store_write;
  logic window_grant;

  assign store_write  = in_write && store_prev && !write_phase;
  assign window_grant = window_q == W_IDLE && sol_rd_req && !load_sol_read && !store_write;

  // ==========================================================================
  // Control
  // ==========================================================================

  logic        frame_take_q;
  logic        release_q;
  logic        out_we_q;
  logic [47:0] out_data_q;
  logic        out_last_q;
  logic        ack_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= S_IDLE;
      axis_q       <= '0;
      start_cnt_q  <= '0;
      busy_q       <= 1'b0;
      solving_q    <= 1'b0;
      skip_q       <= 1'b0;
      buffer_q     <= 1'b0;
      early_en_q   <= 1'b0;
      warm_q       <= 1'b0;
      beta_q       <= '0;
      rho_q        <= '0;
      tol_q        <= '0;
      sol_valid_q  <= '0;
      solves_q     <= '0;
      load_q       <= 1'b0;
      load_cnt_q   <= '0;
      run_q        <= 1'b0;
      cnt_q        <= '0;
      kind_q       <= PASS_NONE;
      prev_q       <= PASS_NONE;
      inner_q      <= '0;
      outer_q      <= '0;
      commit_q     <= 1'b0;
      exit_q       <= 1'b0;
      violated_q   <= 1'b0;
      early_q      <= 1'b0;
      resid_q      <= 1'b0;
      frame_take_q <= 1'b0;
      release_q    <= 1'b0;
      out_we_q     <= 1'b0;
      out_data_q   <= '0;
      out_last_q   <= 1'b0;
    end else begin
      frame_take_q <= 1'b0;
      release_q    <= 1'b0;
      out_we_q     <= 1'b0;
      resid_q      <= |lane_resid;

      // Last beat of a solve written
      if (out_we_q && out_last_q) begin
        busy_q   <= 1'b0;
        solves_q <= solves_q + 16'd1;
      end

      // Solution valid flags
      sol_valid_q <= sol_valid_q & ~coef_set_start;
      if (tail_end) begin
        sol_valid_q[axis_q] <= !coef_set_start[axis_q];
      end

      // Axis sequence
      case (state_q)
        S_IDLE: begin
          if (ctrl_run && frame_valid && !busy_q) begin
            frame_take_q <= 1'b1;
            busy_q       <= 1'b1;
            buffer_q     <= frame_buffer;
            axis_q       <= '0;
            state_q      <= S_START;
          end
        end

        // The axis is marked as being solved first, which holds off its
        // coefficient beats. Its flags are sampled two cycles later, after a
        // first beat already taken has cleared them.
        S_START: begin
          solving_q   <= 1'b1;
          start_cnt_q <= start_cnt_q + 2'd1;
          if (start_cnt_q == 2'd0) begin
            early_en_q <= ctrl_early_exit;
            beta_q     <= beta[{axis_q, 4'b0000} +: 16];
            rho_q      <= rho[{axis_q, 4'b0000} +: 16];
            tol_q      <= tol;
            violated_q <= 1'b0;
            early_q    <= 1'b0;
            exit_q     <= 1'b0;
            outer_q    <= '0;
            inner_q    <= '0;
          end
          if (start_cnt_q == 2'd2) begin
            start_cnt_q <= '0;
            skip_q      <= !coef_valid[axis_q];
            warm_q      <= sol_valid_q[axis_q] && !coef_set_start[axis_q];
            if (coef_valid[axis_q]) begin
              load_q     <= 1'b1;
              load_cnt_q <= '0;
              state_q    <= S_SOLVE;
            end else begin
              release_q  <= axis_q == 2'd3;
              state_q    <= S_BEAT;
            end
          end
        end

        S_SOLVE: begin
          if (tail_end) begin
            state_q <= S_BEAT;
          end
        end

        default: begin
          if (!out_full) begin
            out_we_q   <= 1'b1;
            out_last_q <= axis_q == 2'd3;
            if (skip_q) begin
              out_data_q <= {5'd0, 2'd0, 1'b0, 1'b0, 1'b1, axis_q, 36'd0};
            end else begin
              out_data_q <= {5'd0, 2'(outer_q - 3'd1), early_q, violated_q, 1'b0, axis_q, beat_z1_q, beat_z0_q};
            end
            solving_q <= 1'b0;
            if (axis_q == 2'd3) begin
              state_q <= S_IDLE;
            end else begin
              axis_q  <= axis_q + 2'd1;
              state_q <= S_START;
            end
          end
        end
      endcase

      // LOAD counter
      if (load_q) begin
        load_cnt_q <= load_cnt_q + 7'd1;
        if (load_cnt_q == LOAD_LAST) begin
          load_q <= 1'b0;
        end
      end

      // Pass counter, PRED starting within LOAD
      if (load_q && load_cnt_q == LOAD_PASS) begin
        run_q    <= 1'b1;
        cnt_q    <= '0;
        kind_q   <= PASS_PRED;
        prev_q   <= PASS_NONE;
        commit_q <= 1'b1;
      end else if (tail_end) begin
        run_q  <= 1'b0;
        kind_q <= PASS_NONE;
        prev_q <= PASS_NONE;
      end else if (run_q) begin
        if (cnt_q == PASS_LAST) begin
          cnt_q    <= '0;
          kind_q   <= next_kind;
          prev_q   <= kind_q;
          commit_q <= 1'b1;
          inner_q  <= (kind_q == PASS_INNER) ? inner_q + 4'd1 : 4'd0;
          if (kind_q == PASS_GPASS) begin
            outer_q <= outer_q + 3'd1;
          end
        end else begin
          cnt_q <= cnt_q + 7'd1;
        end

        // Residual decision; a FOLD abandoned here keeps its row state
        if (cnt_q == 7'(AT_DECIDE) && prev_q == PASS_GPASS) begin
          violated_q <= resid_q;
          if (kind_q == PASS_FOLD && early_en_q && !resid_q) begin
            commit_q <= 1'b0;
            exit_q   <= 1'b1;
            early_q  <= 1'b1;
          end
        end

        if (kind_q == PASS_PRED && cnt_q == 7'(AT_RELEASE) && axis_q == 2'd3) begin
          release_q <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Lane, broadcast and bank controls
  // ==========================================================================

  logic [BANKS-1:0] read_pre_q;
  logic [7:0]       read_addr_pre_q;
  logic             read_first_pre_q;
  logic             read_inner_pre_q;
  logic [BANKS-1:0] rd_en_q;
  logic [7:0]       rd_addr_q;
  logic             read_first_q;
  logic             read_inner_q;
  logic             write_slot_q;
  logic             elem_valid_q;
  logic             elem_first_q;
  logic             elem_last_q;
  logic             elem_odd_q;
  logic             elem_phase_q;
  logic [2:0]       pass_kind_q;
  logic             pass_commit_q;
  logic             pass_last_inner_q;
  logic             collect_valid_q;
  logic [4:0]       collect_row_q;
  logic             ld_bound_we_q;
  logic [4:0]       ld_bound_row_q;
  logic             ld_vec_we_q;
  logic             ld_vec_kind_q;
  logic [4:0]       ld_vec_row_q;
  logic [1:0]       bc_src_q;
  logic [4:0]       p_rd_index_q;
  logic             par_rd_en_q;
  logic [7:0]       par_rd_addr_q;
  logic             sol_men_q;
  logic             sol_wen_q;
  logic             sol_ren_q;
  logic [7:0]       sol_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pre_q        <= '0;
      read_addr_pre_q   <= '0;
      read_first_pre_q  <= 1'b0;
      read_inner_pre_q  <= 1'b0;
      rd_en_q           <= '0;
      rd_addr_q         <= '0;
      read_first_q      <= 1'b0;
      read_inner_q      <= 1'b0;
      write_slot_q      <= 1'b0;
      elem_valid_q      <= 1'b0;
      elem_first_q      <= 1'b0;
      elem_last_q       <= 1'b0;
      elem_odd_q        <= 1'b0;
      elem_phase_q      <= 1'b0;
      pass_kind_q       <= PASS_NONE;
      pass_commit_q     <= 1'b0;
      pass_last_inner_q <= 1'b0;
      collect_valid_q   <= 1'b0;
      collect_row_q     <= '0;
      ld_bound_we_q     <= 1'b0;
      ld_bound_row_q    <= '0;
      ld_vec_we_q       <= 1'b0;
      ld_vec_kind_q     <= 1'b0;
      ld_vec_row_q      <= '0;
      bc_src_q          <= BCAST_COLLECT;
      p_rd_index_q      <= '0;
      par_rd_en_q       <= 1'b0;
      par_rd_addr_q     <= '0;
      sol_men_q         <= 1'b0;
      sol_wen_q         <= 1'b0;
      sol_ren_q         <= 1'b0;
      sol_addr_q        <= '0;
      window_q          <= W_IDLE;
      ack_q             <= 1'b0;
    end else begin
      // Coefficient reads. write_slot is high in cycle t exactly when no read
      // is issued in t + 1. A write that the loader registers at the end of t
      // is registered by the lane at the end of t + 1 and written into the
      // bank at the end of t + 2, the edge at which a read issued in t + 1
      // would take the bank.
      read_pre_q       <= read_bank;
      read_addr_pre_q  <= {axis_q, matrix, read_word};
      read_first_pre_q <= cnt_q == '0;
      read_inner_pre_q <= kind_q == PASS_INNER;
      rd_en_q          <= read_pre_q;
      rd_addr_q        <= read_addr_pre_q;
      read_first_q     <= read_first_pre_q;
      read_inner_q     <= read_inner_pre_q;
      write_slot_q     <= read_bank == '0;

      // Element controls
      elem_valid_q      <= in_elem && kind_q != PASS_NONE;
      elem_first_q      <= elem_index == 5'd0;
      elem_last_q       <= elem_index == 5'd31;
      elem_odd_q        <= elem_index[0];
      elem_phase_q      <= elem_odd_phase;
      pass_kind_q       <= kind_q;
      pass_commit_q     <= commit_q;
      pass_last_inner_q <= kind_q == PASS_INNER && inner_q == 4'd9;

      // Collection of the previous pass
      collect_valid_q <= in_collect && prev_q != PASS_NONE;
      collect_row_q   <= collect_index;

      // Row-state load
      ld_bound_we_q  <= load_bound;
      ld_bound_row_q <= load_bound_row;
      ld_vec_we_q    <= load_vec;
      ld_vec_kind_q  <= load_vec_index[5];
      ld_vec_row_q   <= load_vec_index[4:0];

      // Broadcast source
      if (load_source) begin
        bc_src_q <= warm_q ? BCAST_LOAD : BCAST_ZERO;
      end else if (in_source && kind_q == PASS_PRED) begin
        bc_src_q <= BCAST_P;
      end else begin
        bc_src_q <= BCAST_COLLECT;
      end
      p_rd_index_q <= source_index;

      // Parameter bank
      par_rd_en_q   <= load_par_read;
      par_rd_addr_q <= {buffer_q, axis_q, load_entry};

      // Solution bank: LOAD, then the stores, then the SOLUTION window
      sol_men_q <= load_sol_read || store_write || window_grant;
      sol_wen_q <= store_write;
      sol_ren_q <= load_sol_read || window_grant;
      if (load_sol_read) begin
        sol_addr_q <= {axis_q, load_cnt_q[5], warm_index};
      end else if (store_write) begin
        sol_addr_q <= {axis_q, prev_q == PASS_STORE_L, write_index};
      end else if (window_grant) begin
        sol_addr_q <= sol_rd_addr;
      end

      // SOLUTION window read, acknowledged with the read register
      ack_q <= 1'b0;
      case (window_q)
        W_IDLE: begin
          if (window_grant) begin
            window_q <= W_WAIT;
          end
        end
        W_WAIT: begin
          window_q <= W_ACK;
        end
        W_ACK: begin
          ack_q    <= 1'b1;
          window_q <= W_DROP;
        end
        default: begin
          if (!sol_rd_req) begin
            window_q <= W_IDLE;
          end
        end
      endcase
    end
  end

  // Store data and the beat's first step, from the narrowed broadcast
  logic [17:0] sol_wdata_q;

  always_ff @(posedge clk) begin
    if (store_write) begin
      sol_wdata_q <= bcast;
    end
    if (store_write && prev_q == PASS_STORE_Z && write_index == 5'd0) begin
      beat_z0_q <= bcast;
    end
    if (store_write && prev_q == PASS_STORE_Z && write_index == 5'd1) begin
      beat_z1_q <= bcast;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign busy             = busy_q;
  assign axis             = axis_q;
  assign sol_valid        = sol_valid_q;
  assign solves           = solves_q;
  assign sol_rd_ack       = ack_q;
  assign sol_rd_data      = sol_rdata;
  assign frame_take       = frame_take_q;
  assign p_release        = release_q;
  assign write_slot       = write_slot_q;
  assign solve_axis_valid = solving_q;
  assign solve_axis       = axis_q;
  assign out_we           = out_we_q;
  assign out_data         = out_data_q;
  assign out_last         = out_last_q;
  assign rd_en            = rd_en_q;
  assign rd_addr          = rd_addr_q;
  assign elem_valid       = elem_valid_q;
  assign elem_first       = elem_first_q;
  assign elem_last        = elem_last_q;
  assign elem_odd         = elem_odd_q;
  assign elem_phase       = elem_phase_q;
  assign pass_kind        = pass_kind_q;
  assign pass_commit      = pass_commit_q;
  assign pass_last_inner  = pass_last_inner_q;
  assign axis_beta        = beta_q;
  assign axis_rho         = rho_q;
  assign axis_tol         = tol_q;
  assign collect_valid    = collect_valid_q;
  assign collect_row      = collect_row_q;
  assign ld_bound_we      = ld_bound_we_q;
  assign ld_bound_row     = ld_bound_row_q;
  assign ld_vec_we        = ld_vec_we_q;
  assign ld_vec_kind      = ld_vec_kind_q;
  assign ld_vec_row       = ld_vec_row_q;
  assign bc_src           = bc_src_q;
  assign p_rd_axis        = axis_q;
  assign p_rd_index       = p_rd_index_q;
  assign par_rd_en        = par_rd_en_q;
  assign par_rd_addr      = par_rd_addr_q;
  assign sol_men          = sol_men_q;
  assign sol_wen          = sol_wen_q;
  assign sol_ren          = sol_ren_q;
  assign sol_addr         = sol_addr_q;
  assign sol_wdata        = sol_wdata_q;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Cycles since the last coefficient read, for the loop bound
  logic [4:0] read_gap_q;
  logic       last_read_inner_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_gap_q        <= '1;
      last_read_inner_q <= 1'b0;
    end else if (rd_en_q != '0) begin
      read_gap_q        <= 5'd1;
      last_read_inner_q <= read_inner_q;
    end else if (read_gap_q != '1) begin
      read_gap_q <= read_gap_q + 5'd1;
    end
  end

  // Lint takes the reset in disable iff for a synchronous use of it.
  // verilator lint_off SYNCASYNCNET
  a_inner_read_gap: assert property (
    @(posedge clk) disable iff (!rst_n)
    (rd_en_q[0] && read_first_q && read_inner_q && last_read_inner_q) |-> read_gap_q <= 5'd13
  );

  a_beat_not_overwritten: assert property (
    @(posedge clk) disable iff (!rst_n)
    out_we |-> !out_full
  );
  // verilator lint_on SYNCASYNCNET

endmodule
