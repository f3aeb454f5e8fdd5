// ============================================================================
// mpc_lane.sv - Coefficient banks, multiply-accumulate and row state
// ============================================================================

module mpc_lane
  import mpc_pkg::*;
#(
  parameter  int LANE  = 0,
  parameter  int ROWS  = 2,
  localparam int BANKS = ROWS / 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // Coefficient read
  input  logic [BANKS-1:0] rd_en,
  input  logic [7:0]       rd_addr,

  // Coefficient write
  input  logic             coef_we,
  input  logic [3:0]       coef_bank,
  input  logic [7:0]       coef_addr,
  input  logic [63:0]      coef_wdata,

  // Broadcast element and pass
  input  logic [17:0]      bcast,
  input  logic             elem_valid,
  input  logic             elem_first,
  input  logic             elem_last,
  input  logic             elem_odd,
  input  logic             elem_phase,
  input  logic [2:0]       pass_kind,
  input  logic             pass_commit,
  input  logic             pass_last_inner,
  input  logic [15:0]      beta,
  input  logic [15:0]      rho,
  input  logic [15:0]      tol,

  // Row-state load
  input  logic             ld_bound_we,
  input  logic [4:0]       ld_bound_row,
  input  logic [47:0]      ld_bound,
  input  logic             ld_vec_we,
  input  logic             ld_vec_kind,
  input  logic [4:0]       ld_vec_row,

  // Collection
  input  logic             collect_valid,
  input  logic [4:0]       collect_row,
  output logic [23:0]      collect_data,
  output logic             resid
);

  // ==========================================================================
  // Coefficient banks
  // ==========================================================================

  // A bank takes a write only in a cycle without a read. The sequencer drops
  // write_slot for exactly those cycles, so the read never has to win.
  logic [BANKS-1:0][63:0] bank_word;

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    localparam logic [3:0] BANK = 4'(LANE * BANKS + k);

    logic        read;
    logic        write;
    logic        din_clk;
    logic        men_q;
    logic        wen_q;
    logic        ren_q;
    logic [7:0]  addr_q;
    logic [63:0] din_q;
    logic [63:0] dout;
    logic [63:0] read_q;

    assign read  = rd_en[k];
    assign write = coef_we && coef_bank == BANK && !read;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        men_q <= 1'b0;
        wen_q <= 1'b0;
        ren_q <= 1'b0;
      end else begin
        men_q <= read || write;
        wen_q <= write;
        ren_q <= read;
      end
    end

    always_ff @(posedge clk) begin
      if (read) begin
        addr_q <= rd_addr;
      end else if (write) begin
        addr_q <= coef_addr;
      end
    end

    mpc_clock_gate u_gate_din (
      .clk         (clk),
      .enable      (write),
      .test_enable (test_enable),
      .gclk        (din_clk)
    );

    always_ff @(posedge din_clk) begin
      din_q <= coef_wdata;
    end

    mpc_sram_256x64 u_bank (
      .clk  (clk),
      .men  (men_q),
      .wen  (wen_q),
      .ren  (ren_q),
      .addr (addr_q),
      .din  (din_q),
      .dout (dout)
    );

    // Read register at the macro pins, loaded every cycle
    always_ff @(posedge clk) begin
      read_q <= dout;
    end

    assign bank_word[k] = read_q;

    // Lint takes the reset in disable iff for a synchronous use of it.
    // verilator lint_off SYNCASYNCNET
    a_read_write_apart: assert property (
      @(posedge clk) disable iff (!rst_n)
      !(read && coef_we && coef_bank == BANK)
    );
    // verilator lint_on SYNCASYNCNET
  end

  // ==========================================================================
  // Stage 1: lane broadcast and operand registers
  // ==========================================================================

  logic [63:0]      word;
  logic [17:0]      x_q;
  logic [1:0][15:0] coef_q;
  logic             s1_valid_q;
  logic             s1_first_q;
  logic             s1_last_q;
  logic             s1_phase_q;

  assign word = (elem_phase && BANKS > 1) ? bank_word[BANKS-1] : bank_word[0];

  always_ff @(posedge clk) begin
    x_q       <= bcast;
    coef_q[0] <= elem_odd ? word[31:16] : word[15:0];
    coef_q[1] <= elem_odd ? word[63:48] : word[47:32];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
      s1_first_q <= 1'b0;
      s1_last_q  <= 1'b0;
      s1_phase_q <= 1'b0;
    end else begin
      s1_valid_q <= elem_valid;
      s1_first_q <= elem_first;
      s1_last_q  <= elem_last;
      s1_phase_q <= elem_phase;
    end
  end

  // ==========================================================================
  // Stages 2 to 4: multiply and accumulate
  // ==========================================================================

  // MAC m serves row m of the bank selected by the phase, so at 8 lanes each
  // MAC keeps one accumulator per bank. The product is split at bit 9 of the
  // element into two partial products, summed in stage 3.
  logic                         s2_valid_q;
  logic                         s2_first_q;
  logic                         s2_last_q;
  logic                         s2_phase_q;
  logic                         s3_valid_q;
  logic                         s3_first_q;
  logic                         s3_last_q;
  logic                         s3_phase_q;
  logic [1:0][24:0]             high_q;
  logic [1:0][24:0]             low_q;
  logic [1:0][33:0]             product_q;
  logic [1:0][BANKS-1:0][39:0]  acc_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
      s2_first_q <= 1'b0;
      s2_last_q  <= 1'b0;
      s2_phase_q <= 1'b0;
      s3_valid_q <= 1'b0;
      s3_first_q <= 1'b0;
      s3_last_q  <= 1'b0;
      s3_phase_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q;
      s2_first_q <= s1_first_q;
      s2_last_q  <= s1_last_q;
      s2_phase_q <= s1_phase_q;
      s3_valid_q <= s2_valid_q;
      s3_first_q <= s2_first_q;
      s3_last_q  <= s2_last_q;
      s3_phase_q <= s2_phase_q;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_mac
    logic signed [39:0] addend;
    logic signed [39:0] acc_sum;
    logic               phase;

    always_ff @(posedge clk) begin
      high_q[m]    <= 25'($signed(coef_q[m])) * 25'($signed(x_q[17:9]));
      low_q[m]     <= 25'($signed(coef_q[m])) * 25'($signed({1'b0, x_q[8:0]}));
      product_q[m] <= {high_q[m], 9'd0} + 34'($signed(low_q[m]));
    end

    assign phase   = s3_phase_q && BANKS > 1;
    assign addend  = 40'($signed(product_q[m]));
    assign acc_sum = $signed(acc_q[m][phase]) + addend;

    always_ff @(posedge clk) begin
      if (s3_valid_q) begin
        acc_q[m][phase] <= s3_first_q ? addend : acc_sum;
      end
    end
  end

  // ==========================================================================
  // Pass latch
  // ==========================================================================

  logic        latch;
  logic [2:0]  kind_q;
  logic        commit_q;
  logic        last_inner_q;
  logic [15:0] step_q;

  assign latch = elem_valid && elem_last && !elem_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind_q       <= PASS_NONE;
      commit_q     <= 1'b0;
      last_inner_q <= 1'b0;
    end else if (latch) begin
      kind_q       <= pass_kind;
      commit_q     <= pass_commit;
      last_inner_q <= pass_last_inner;
    end
  end

  always_ff @(posedge clk) begin
    if (latch) begin
      step_q <= (pass_kind == PASS_GPASS) ? rho : beta;
    end
  end

  // ==========================================================================
  // Row state
  // ==========================================================================

  logic [ROWS-1:0][39:0] row_acc;
  logic [ROWS-1:0][23:0] row_q;
  logic [ROWS-1:0][23:0] row_f;
  logic [ROWS-1:0][23:0] row_z;
  logic [ROWS-1:0][23:0] row_lambda;
  logic [ROWS-1:0][15:0] row_lb;
  logic [ROWS-1:0][15:0] row_ub;
  logic [ROWS-1:0][15:0] row_h;
  logic [ROWS-1:0]       q_we;
  logic [ROWS-1:0]       f_we;
  logic [ROWS-1:0]       z_we;
  logic [ROWS-1:0]       lambda_we;
  logic [23:0]           sum_value;
  logic [23:0]           z_value;
  logic [ROWS-1:0][23:0] result;
  logic [ROWS-1:0][23:0] collect_row_data;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    localparam logic [4:0] ROW = 5'(LANE * ROWS + r);

    logic        bound_load;
    logic        z_load;
    logic        lambda_load;
    logic        z_enable;
    logic        lambda_enable;
    logic        bound_clk;
    logic        q_clk;
    logic        f_clk;
    logic        z_clk;
    logic        lambda_clk;
    logic [47:0] bound_q;
    logic [23:0] q_q;
    logic [23:0] f_q;
    logic [23:0] z_q;
    logic [23:0] lambda_q;
    logic        select_q;

    assign bound_load    = ld_bound_we && ld_bound_row == ROW;
    assign z_load        = ld_vec_we && !ld_vec_kind && ld_vec_row == ROW;
    assign lambda_load   = ld_vec_we && ld_vec_kind && ld_vec_row == ROW;
    assign z_enable      = z_load || z_we[r];
    assign lambda_enable = lambda_load || lambda_we[r];

    // Bounds {h, ub, lb}
    mpc_clock_gate u_gate_bound (
      .clk         (clk),
      .enable      (bound_load),
      .test_enable (test_enable),
      .gclk        (bound_clk)
    );

    always_ff @(posedge bound_clk) begin
      bound_q <= ld_bound;
    end

    // Linear terms
    mpc_clock_gate u_gate_q (
      .clk         (clk),
      .enable      (q_we[r]),
      .test_enable (test_enable),
      .gclk        (q_clk)
    );

    always_ff @(posedge q_clk) begin
      q_q <= sum_value;
    end

    mpc_clock_gate u_gate_f (
      .clk         (clk),
      .enable      (f_we[r]),
      .test_enable (test_enable),
      .gclk        (f_clk)
    );

    always_ff @(posedge f_clk) begin
      f_q <= sum_value;
    end

    // Iterate and multiplier, loaded from the broadcast during LOAD
    mpc_clock_gate u_gate_z (
      .clk         (clk),
      .enable      (z_enable),
      .test_enable (test_enable),
      .gclk        (z_clk)
    );

    always_ff @(posedge z_clk) begin
      z_q <= z_load ? {x_q, 6'd0} : z_value;
    end

    mpc_clock_gate u_gate_lambda (
      .clk         (clk),
      .enable      (lambda_enable),
      .test_enable (test_enable),
      .gclk        (lambda_clk)
    );

    always_ff @(posedge lambda_clk) begin
      lambda_q <= lambda_load ? {x_q, 6'd0} : result[r];
    end

    // Collection select
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select_q <= 1'b0;
      end else begin
        select_q <= collect_valid && collect_row == ROW;
      end
    end

    assign row_acc[r]          = acc_q[r % 2][r / 2];
    assign row_q[r]            = q_q;
    assign row_f[r]            = f_q;
    assign row_z[r]            = z_q;
    assign row_lambda[r]       = lambda_q;
    assign row_lb[r]           = bound_q[15:0];
    assign row_ub[r]           = bound_q[31:16];
    assign row_h[r]            = bound_q[47:32];
    assign collect_row_data[r] = result[r] & {24{select_q}};
  end

  // ==========================================================================
  // Update unit
  // ==========================================================================

  mpc_update #(
    .ROWS (ROWS)
  ) u_update (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (s3_valid_q && s3_last_q && !s3_phase_q),
    .kind       (kind_q),
    .commit     (commit_q),
    .last_inner (last_inner_q),
    .step       (step_q),
    .tol        (tol),
    .acc        (row_acc),
    .q          (row_q),
    .f          (row_f),
    .z          (row_z),
    .lambda     (row_lambda),
    .lb         (row_lb),
    .ub         (row_ub),
    .h          (row_h),
    .q_we       (q_we),
    .f_we       (f_we),
    .z_we       (z_we),
    .lambda_we  (lambda_we),
    .sum_value  (sum_value),
    .z_value    (z_value),
    .result     (result),
    .resid      (resid)
  );

  // ==========================================================================
  // Collection
  // ==========================================================================

  always_comb begin
    collect_data = '0;
    for (int r = 0; r < ROWS; r++) begin
      collect_data = collect_data | collect_row_data[r];
    end
  end

endmodule
