// ============================================================================
// mpc_update.sv - Row update pipeline of one lane
// ============================================================================

module mpc_update
  import mpc_pkg::*;
#(
  parameter int ROWS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Pass
  input  logic                  start,
  input  logic [2:0]            kind,
  input  logic                  commit,
  input  logic                  last_inner,
  input  logic [15:0]           step,
  input  logic [15:0]           tol,

  // Accumulators and row state
  input  logic [ROWS-1:0][39:0] acc,
  input  logic [ROWS-1:0][23:0] q,
  input  logic [ROWS-1:0][23:0] f,
  input  logic [ROWS-1:0][23:0] z,
  input  logic [ROWS-1:0][23:0] lambda,
  input  logic [ROWS-1:0][15:0] lb,
  input  logic [ROWS-1:0][15:0] ub,
  input  logic [ROWS-1:0][15:0] h,

  // Row-state writes
  output logic [ROWS-1:0]       q_we,
  output logic [ROWS-1:0]       f_we,
  output logic [ROWS-1:0]       z_we,
  output logic [ROWS-1:0]       lambda_we,
  output logic [23:0]           sum_value,
  output logic [23:0]           z_value,

  // Lane results
  output logic [ROWS-1:0][23:0] result,
  output logic                  resid
);

  localparam int RW = (ROWS > 2) ? 2 : 1;

  // ==========================================================================
  // Row sequence
  // ==========================================================================

  // Rows leave the accumulators one a cycle, row 0 first.
  logic          in_valid_q;
  logic [RW-1:0] in_row_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_row_q   <= '0;
    end else if (start) begin
      in_valid_q <= 1'b1;
      in_row_q   <= '0;
    end else if (in_valid_q) begin
      in_valid_q <= in_row_q != RW'(ROWS - 1);
      in_row_q   <= in_row_q + 1'b1;
    end
  end

  // ==========================================================================
  // Stage 5: narrowing and linear term
  // ==========================================================================

  logic signed [39:0] acc_row;
  logic signed [23:0] narrowed;
  logic signed [24:0] addend_a;
  logic signed [24:0] addend_b;
  logic signed [24:0] lin_sum;
  logic        [23:0] s5_next;

  assign acc_row  = acc[in_row_q];
  assign narrowed = sat24(acc_row >>> 8);

  always_comb begin
    addend_a = 25'(narrowed);
    addend_b = '0;
    case (kind)
      PASS_FOLD: begin
        addend_b = 25'($signed(q[in_row_q]));
      end
      PASS_INNER: begin
        addend_b = 25'($signed(f[in_row_q]));
      end
      PASS_GPASS: begin
        addend_a = 25'(narrowed >>> 6);
        addend_b = -25'($signed(h[in_row_q]));
      end
      default: begin
        addend_b = '0;
      end
    endcase
  end

  assign lin_sum = addend_a + addend_b;

  // A residual is kept sign-extended in the 24-bit stage register.
  always_comb begin
    if (kind == PASS_GPASS) begin
      s5_next = 24'($signed(sat18(40'(lin_sum))));
    end else begin
      s5_next = sat24(40'(lin_sum));
    end
  end

  logic          s5_valid_q;
  logic [RW-1:0] s5_row_q;
  logic [23:0]   s5_value_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid_q <= 1'b0;
      s5_row_q   <= '0;
    end else begin
      s5_valid_q <= in_valid_q;
      s5_row_q   <= in_row_q;
    end
  end

  always_ff @(posedge clk) begin
    s5_value_q <= s5_next;
  end

  // ==========================================================================
  // Stage 6: clamp, difference and residual test
  // ==========================================================================

  // The three candidate differences are formed beside the bound tests, so
  // the clamp select comes after the subtractors instead of before them.
  logic signed [23:0] value5;
  logic signed [23:0] lower;
  logic signed [23:0] upper;
  logic signed [23:0] z_row;
  logic signed [24:0] diff_value;
  logic signed [24:0] diff_lower;
  logic signed [24:0] diff_upper;
  logic signed [23:0] z_plus;
  logic signed [24:0] z_diff;
  logic        [17:0] delta;
  logic               above;
  logic               below;
  logic               crossed;
  logic               hit;

  assign value5 = s5_value_q;
  assign lower  = {lb[s5_row_q][15], lb[s5_row_q][15], lb[s5_row_q], 6'd0};
  assign upper  = {ub[s5_row_q][15], ub[s5_row_q][15], ub[s5_row_q], 6'd0};
  assign z_row  = z[s5_row_q];

  assign diff_value = 25'(value5) - 25'(z_row);
  assign diff_lower = 25'(lower) - 25'(z_row);
  assign diff_upper = 25'(upper) - 25'(z_row);

  // The upper bound is applied first, so a crossed pair yields the lower one.
  assign above   = value5 > upper;
  assign below   = value5 < lower;
  assign crossed = upper < lower;

  always_comb begin
    if (above && !crossed) begin
      z_plus = upper;
      z_diff = diff_upper;
    end else if (above || below) begin
      z_plus = lower;
      z_diff = diff_lower;
    end else begin
      z_plus = value5;
      z_diff = diff_value;
    end
  end

  assign delta = sat18(40'(z_diff >>> 6));

  assign hit = s5_valid_q && kind == PASS_GPASS && $signed(s5_value_q[17:0]) > $signed({tol[15], tol[15], tol});

  logic          s6_valid_q;
  logic [RW-1:0] s6_row_q;
  logic [23:0]   s6_base_q;
  logic [17:0]   s6_operand_q;
  logic          resid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid_q <= 1'b0;
      s6_row_q   <= '0;
      resid_q    <= 1'b0;
    end else begin
      s6_valid_q <= s5_valid_q;
      s6_row_q   <= s5_row_q;
      if (s5_valid_q && s5_row_q == '0) begin
        resid_q <= hit;
      end else begin
        resid_q <= resid_q || hit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (kind == PASS_GPASS) begin
      s6_base_q    <= lambda[s5_row_q];
      s6_operand_q <= s5_value_q[17:0];
    end else begin
      s6_base_q    <= z_plus;
      s6_operand_q <= delta;
    end
  end

  // ==========================================================================
  // Stage 7: beta or rho multiply, two partial products
  // ==========================================================================

  logic             s7_valid_q;
  logic [RW-1:0]    s7_row_q;
  logic [23:0]      s7_base_q;
  logic [24:0]      s7_high_q;
  logic [24:0]      s7_low_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_valid_q <= 1'b0;
      s7_row_q   <= '0;
    end else begin
      s7_valid_q <= s6_valid_q;
      s7_row_q   <= s6_row_q;
    end
  end

  always_ff @(posedge clk) begin
    s7_base_q <= s6_base_q;
    s7_high_q <= 25'($signed(step)) * 25'($signed(s6_operand_q[17:9]));
    s7_low_q  <= 25'($signed(step)) * 25'($signed({1'b0, s6_operand_q[8:0]}));
  end

  // ==========================================================================
  // Stage 8: sum, saturation and lane result registers
  // ==========================================================================

  logic signed [35:0] total;
  logic        [23:0] step_sum;
  logic        [23:0] dual_sum;
  logic        [23:0] result_next;

  assign total    = {{2{s7_high_q[24]}}, s7_high_q, 9'd0}
                  + 36'($signed(s7_low_q))
                  + {{4{s7_base_q[23]}}, s7_base_q, 8'd0};
  assign step_sum = sat24(40'(total >>> 8));
  assign dual_sum = step_sum[23] ? 24'd0 : step_sum;

  always_comb begin
    case (kind)
      PASS_INNER: begin
        result_next = last_inner ? s7_base_q : step_sum;
      end
      PASS_GPASS: begin
        result_next = dual_sum;
      end
      PASS_FOLD,
      PASS_STORE_Z: begin
        result_next = z[s7_row_q];
      end
      default: begin
        result_next = lambda[s7_row_q];
      end
    endcase
  end

  logic          s8_valid_q;
  logic [RW-1:0] s8_row_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s8_valid_q <= 1'b0;
      s8_row_q   <= '0;
    end else begin
      s8_valid_q <= s7_valid_q;
      s8_row_q   <= s7_row_q;
    end
  end

  // All 24 bits of each result register stay, including the six that the
  // narrowing drops, because a rounding stage at the VRF will read them.
  for (genvar r = 0; r < ROWS; r++) begin : g_result
    logic [23:0] result_q;

    always_ff @(posedge clk) begin
      if (s7_valid_q && s7_row_q == RW'(r)) begin
        result_q <= result_next;
      end
    end

    assign result[r] = result_q;
  end

  // ==========================================================================
  // Row-state writes
  // ==========================================================================

  for (genvar r = 0; r < ROWS; r++) begin : g_write
    assign q_we[r]      = s5_valid_q && s5_row_q == RW'(r) && kind == PASS_PRED;
    assign f_we[r]      = s5_valid_q && s5_row_q == RW'(r) && kind == PASS_FOLD && commit;
    assign z_we[r]      = s6_valid_q && s6_row_q == RW'(r) && kind == PASS_INNER;
    assign lambda_we[r] = s8_valid_q && s8_row_q == RW'(r) && kind == PASS_GPASS;
  end

  assign sum_value = s5_value_q;
  assign z_value   = s6_base_q;
  assign resid     = resid_q;

endmodule
