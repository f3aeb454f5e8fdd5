// ============================================================================
// mpc_regs.sv - register file, clk domain
// ============================================================================

module mpc_regs (
  input  logic        clk,
  input  logic        rst_n,

  // Access from the APB slave
  // Byte lanes and the upper write halfword are not stored by any register.
  // verilator lint_off UNUSEDSIGNAL
  input  logic        apb_req,
  input  logic [11:0] apb_addr,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        apb_ack,
  output logic [31:0] apb_rdata,

  // Register fields
  output logic        ctrl_run,
  output logic        ctrl_early_exit,
  output logic        ctrl_coef_en,
  output logic [1:0]  ctrl_coef_axis,
  output logic [15:0] tol,
  output logic [63:0] beta,
  output logic [63:0] rho,

  // Status
  input  logic        busy,
  input  logic [1:0]  axis,
  input  logic [3:0]  sol_valid,
  input  logic [15:0] solves,
  input  logic        frame_pending,
  input  logic        coef_loading,
  input  logic [3:0]  coef_valid,

  // Error events
  input  logic        err_frame_short,
  input  logic        err_frame_long,
  input  logic        err_coef_short,
  input  logic        err_coef_long,

  // Solution bank read
  output logic        sol_rd_req,
  output logic [7:0]  sol_rd_addr,
  input  logic        sol_rd_ack,
  input  logic [17:0] sol_rd_data
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [31:0] ID_VALUE = 32'h4D50_4301;

  // Word addresses, apb_addr[11:2]
  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_CTRL       = 10'h001;
  localparam logic [9:0] ADDR_STATUS     = 10'h002;
  localparam logic [9:0] ADDR_ERROR      = 10'h003;
  localparam logic [9:0] ADDR_TOL        = 10'h004;
  localparam logic [9:0] ADDR_SOLVES     = 10'h005;
  localparam logic [7:0] ADDR_BETA_BASE  = 8'h02;
  localparam logic [7:0] ADDR_RHO_BASE   = 8'h03;
  localparam logic [1:0] ADDR_SOLUTION   = 2'b10;

  // ==========================================================================
  // Request synchronizer
  // ==========================================================================

  logic req_sync;

  mpc_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_req),
    .q     (req_sync)
  );

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic [9:0]  word;
  logic [1:0]  word_index;
  logic        hit_beta;
  logic        hit_rho;
  logic        hit_solution;

  assign word         = apb_addr[11:2];
  assign word_index   = word[1:0];
  assign hit_beta     = word[9:2] == ADDR_BETA_BASE;
  assign hit_rho      = word[9:2] == ADDR_RHO_BASE;
  assign hit_solution = apb_addr[11:10] == ADDR_SOLUTION;

  // ==========================================================================
  // State
  // ==========================================================================

  logic        ack_q;
  logic [31:0] rdata_q;
  logic        sol_req_q;
  logic [7:0]  sol_addr_q;
  logic        abandoned_q;

  logic        run_q;
  logic        early_exit_q;
  logic        coef_en_q;
  logic [1:0]  coef_axis_q;
  logic [15:0] tol_q;
  logic [63:0] beta_q;
  logic [63:0] rho_q;
  logic [3:0]  error_q;

  logic        start;
  logic        do_write;
  logic        do_read;

  assign start    = req_sync && !ack_q && !sol_req_q;
  assign do_write = start && apb_write;
  assign do_read  = start && !apb_write;

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (hit_beta) begin
      read_value[15:0] = beta_q[{word_index, 4'b0000} +: 16];
    end else if (hit_rho) begin
      read_value[15:0] = rho_q[{word_index, 4'b0000} +: 16];
    end else begin
      case (word)
        ADDR_ID: begin
          read_value = ID_VALUE;
        end
        ADDR_CTRL: begin
          read_value[0]   = run_q;
          read_value[1]   = early_exit_q;
          read_value[2]   = coef_en_q;
          read_value[5:4] = coef_axis_q;
        end
        ADDR_STATUS: begin
          read_value[0]     = busy;
          read_value[1]     = frame_pending;
          read_value[2]     = coef_loading;
          read_value[7:4]   = coef_valid;
          read_value[11:8]  = sol_valid;
          read_value[13:12] = axis;
        end
        ADDR_ERROR: begin
          read_value[3:0] = error_q;
        end
        ADDR_TOL: begin
          read_value[15:0] = tol_q;
        end
        ADDR_SOLVES: begin
          read_value[15:0] = solves;
        end
        default: begin
          read_value = '0;
        end
      endcase
    end
  end

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // A SOLUTION read whose request falls before the sequencer answers is
  // abandoned, so a later request never takes its data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q       <= 1'b0;
      sol_req_q   <= 1'b0;
      sol_addr_q  <= '0;
      abandoned_q <= 1'b0;
    end else begin
      if (ack_q) begin
        if (!req_sync) begin
          ack_q <= 1'b0;
        end
      end else if (sol_req_q) begin
        if (!req_sync) begin
          abandoned_q <= 1'b1;
        end
        if (sol_rd_ack) begin
          sol_req_q   <= 1'b0;
          abandoned_q <= 1'b0;
          if (req_sync && !abandoned_q) begin
            ack_q <= 1'b1;
          end
        end
      end else if (do_read && hit_solution) begin
        sol_req_q  <= 1'b1;
        sol_addr_q <= apb_addr[9:2];
      end else if (do_read || do_write) begin
        ack_q <= 1'b1;
      end
    end
  end

  // Read data has no reset. An acknowledge raised just before rst_n can still
  // be in the pclk synchronizer, and the APB slave then takes this word.
  always_ff @(posedge clk) begin
    if (sol_req_q && sol_rd_ack && req_sync && !abandoned_q) begin
      rdata_q <= {{14{sol_rd_data[17]}}, sol_rd_data};
    end else if (do_read && !hit_solution) begin
      rdata_q <= read_value;
    end else if (do_write) begin
      rdata_q <= '0;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [3:0] error_set;
  logic [3:0] error_clear;

  assign error_set   = {err_coef_long, err_coef_short, err_frame_long, err_frame_short};
  assign error_clear = (do_write && word == ADDR_ERROR) ? apb_wdata[3:0] : 4'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q        <= 1'b0;
      early_exit_q <= 1'b0;
      coef_en_q    <= 1'b0;
      coef_axis_q  <= '0;
      tol_q        <= '0;
      beta_q       <= '0;
      rho_q        <= '0;
      error_q      <= '0;
    end else begin
      if (do_write && word == ADDR_CTRL) begin
        run_q        <= apb_wdata[0];
        early_exit_q <= apb_wdata[1];
        coef_en_q    <= apb_wdata[2];
        coef_axis_q  <= apb_wdata[5:4];
      end
      if (do_write && word == ADDR_TOL) begin
        tol_q <= apb_wdata[15:0];
      end
      // Each axis's field is written at a constant index. A variable part
      // select on the left of a reset process is read wrongly by one of the
      // sign-off tools' front ends, which then drops writes above axis 0.
      for (int n = 0; n < 4; n++) begin
        if (do_write && hit_beta && word_index == 2'(n)) begin
          beta_q[16*n +: 16] <= apb_wdata[15:0];
        end
        if (do_write && hit_rho && word_index == 2'(n)) begin
          rho_q[16*n +: 16] <= apb_wdata[15:0];
        end
      end

      // An event in the cycle of its clearing write stays set.
      error_q <= (error_q & ~error_clear) | error_set;
    end
  end

  assign apb_ack         = ack_q;
  assign apb_rdata       = rdata_q;
  assign sol_rd_req      = sol_req_q;
  assign sol_rd_addr     = sol_addr_q;
  assign ctrl_run        = run_q;
  assign ctrl_early_exit = early_exit_q;
  assign ctrl_coef_en    = coef_en_q;
  assign ctrl_coef_axis  = coef_axis_q;
  assign tol             = tol_q;
  assign beta            = beta_q;
  assign rho             = rho_q;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Lint takes the reset in disable iff for a synchronous use of it.
  // verilator lint_off SYNCASYNCNET
  a_rdata_stable: assert property (
    @(posedge clk) disable iff (!rst_n)
    apb_ack && $past(apb_ack) |-> $stable(apb_rdata)
  );

  a_sol_read_held: assert property (
    @(posedge clk) disable iff (!rst_n)
    sol_rd_req && !sol_rd_ack |=> sol_rd_req && $stable(sol_rd_addr)
  );

  a_ack_follows_request: assert property (
    @(posedge clk) disable iff (!rst_n)
    $rose(apb_ack) |-> $past(req_sync)
  );
  // verilator lint_on SYNCASYNCNET

endmodule
