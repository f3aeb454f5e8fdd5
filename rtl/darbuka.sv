// ============================================================================
// darbuka.sv - Darbuka-MPC solver block top level
// ============================================================================

module darbuka #(
  parameter int LANES = 16  // 16 or 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // Coefficient stream
  input  logic [63:0] s_coef_tdata,
  input  logic        s_coef_tvalid,
  output logic        s_coef_tready,
  input  logic        s_coef_tlast,

  // Parameter stream
  input  logic [63:0] s_param_tdata,
  input  logic        s_param_tvalid,
  output logic        s_param_tready,
  input  logic        s_param_tlast,

  // Solution stream
  output logic [47:0] m_sol_tdata,
  output logic        m_sol_tvalid,
  input  logic        m_sol_tready,
  output logic        m_sol_tlast,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Scan; scan_in reaches the flops once the layout stitches the chains
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0] scan_out
);

  localparam int ROWS  = 32 / LANES;
  localparam int BANKS = ROWS / 2;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The APB slave holds the pclk reset synchronizer of presetn.
  logic clk_rst_n;

  mpc_reset_sync u_reset_clk (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (clk_rst_n)
  );

  // The chains are stitched in the layout, which drives scan_out.
  assign scan_out = '0;

  // ==========================================================================
  // Spine signals
  // ==========================================================================

  // Registers and status
  logic                  ctrl_run;
  logic                  ctrl_early_exit;
  logic [15:0]           tol;
  logic [63:0]           beta;
  logic [63:0]           rho;
  logic                  ctrl_coef_en;
  logic [1:0]            ctrl_coef_axis;
  logic                  busy;
  logic [1:0]            axis;
  logic [3:0]            sol_valid;
  logic [15:0]           solves;
  logic                  frame_pending;
  logic                  coef_loading;
  logic                  err_frame_short;
  logic                  err_frame_long;
  logic                  err_coef_short;
  logic                  err_coef_long;
  logic                  sol_rd_req;
  logic [7:0]            sol_rd_addr;
  logic                  sol_rd_ack;
  logic [17:0]           sol_rd_data;

  // APB crossing
  logic                  apb_req;
  logic [11:0]           apb_addr;
  logic                  apb_write;
  logic [31:0]           apb_wdata;
  logic                  apb_ack;
  logic [31:0]           apb_rdata;

  // Coefficient loader
  logic                  write_slot;
  logic                  solve_axis_valid;
  logic [1:0]            solve_axis;
  logic                  coef_we;
  logic [3:0]            coef_bank;
  logic [7:0]            coef_addr;
  logic [63:0]           coef_wdata;
  logic [3:0]            coef_valid;
  logic [3:0]            coef_set_start;

  // Parameter intake
  logic                  p_we;
  logic [1:0]            p_axis;
  logic [2:0]            p_word;
  logic [63:0]           p_wdata;
  logic                  bound_we;
  logic [7:0]            bound_addr;
  logic [47:0]           bound_wdata;
  logic                  frame_valid;
  logic                  frame_buffer;
  logic                  frame_take;
  logic                  p_release;

  // Output beat
  logic                  out_we;
  logic [47:0]           out_data;
  logic                  out_last;
  logic                  out_full;

  // Lane controls
  logic [BANKS-1:0]      rd_en;
  logic [7:0]            rd_addr;
  logic                  elem_valid;
  logic                  elem_first;
  logic                  elem_last;
  logic                  elem_odd;
  logic                  elem_phase;
  logic [2:0]            pass_kind;
  logic                  pass_commit;
  logic                  pass_last_inner;
  logic [15:0]           axis_beta;
  logic [15:0]           axis_rho;
  logic [15:0]           axis_tol;
  logic                  collect_valid;
  logic [4:0]            collect_row;
  logic                  ld_bound_we;
  logic [4:0]            ld_bound_row;
  logic                  ld_vec_we;
  logic                  ld_vec_kind;
  logic [4:0]            ld_vec_row;
  logic [LANES-1:0]      lane_resid;
  logic [LANES-1:0][23:0] collect_lanes;

  // Broadcast and banks
  logic [17:0]           bcast;
  logic [1:0]            bc_src;
  logic [1:0]            p_rd_axis;
  logic [4:0]            p_rd_index;
  logic                  par_rd_en;
  logic [7:0]            par_rd_addr;
  logic [47:0]           par_rd_data;
  logic                  sol_men;
  logic                  sol_wen;
  logic                  sol_ren;
  logic [7:0]            sol_addr;
  logic [17:0]           sol_wdata;
  logic [17:0]           sol_rdata;

  // ==========================================================================
  // Register file
  // ==========================================================================

  mpc_apb u_apb (
    .pclk       (pclk),
    .presetn    (presetn),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .core_rst_n (rst_n),
    .apb_req    (apb_req),
    .apb_addr   (apb_addr),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_ack    (apb_ack),
    .apb_rdata  (apb_rdata)
  );

  mpc_regs u_regs (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .apb_req         (apb_req),
    .apb_addr        (apb_addr),
    .apb_write       (apb_write),
    .apb_wdata       (apb_wdata),
    .apb_ack         (apb_ack),
    .apb_rdata       (apb_rdata),
    .ctrl_run        (ctrl_run),
    .ctrl_early_exit (ctrl_early_exit),
    .ctrl_coef_en    (ctrl_coef_en),
    .ctrl_coef_axis  (ctrl_coef_axis),
    .tol             (tol),
    .beta            (beta),
    .rho             (rho),
    .busy            (busy),
    .axis            (axis),
    .sol_valid       (sol_valid),
    .solves          (solves),
    .coef_valid      (coef_valid),
    .frame_pending   (frame_pending),
    .coef_loading    (coef_loading),
    .err_frame_short (err_frame_short),
    .err_frame_long  (err_frame_long),
    .err_coef_short  (err_coef_short),
    .err_coef_long   (err_coef_long),
    .sol_rd_req      (sol_rd_req),
    .sol_rd_addr     (sol_rd_addr),
    .sol_rd_ack      (sol_rd_ack),
    .sol_rd_data     (sol_rd_data)
  );

  // ==========================================================================
  // Stream interfaces
  // ==========================================================================

  mpc_coef_load u_coef (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .s_coef_tdata     (s_coef_tdata),
    .s_coef_tvalid    (s_coef_tvalid),
    .s_coef_tready    (s_coef_tready),
    .s_coef_tlast     (s_coef_tlast),
    .write_slot       (write_slot),
    .solve_axis_valid (solve_axis_valid),
    .solve_axis       (solve_axis),
    .coef_valid       (coef_valid),
    .coef_set_start   (coef_set_start),
    .coef_we          (coef_we),
    .coef_bank        (coef_bank),
    .coef_addr        (coef_addr),
    .coef_wdata       (coef_wdata),
    .ctrl_coef_en     (ctrl_coef_en),
    .ctrl_coef_axis   (ctrl_coef_axis),
    .coef_loading     (coef_loading),
    .err_coef_short   (err_coef_short),
    .err_coef_long    (err_coef_long)
  );

  mpc_param_in u_param_in (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .s_param_tdata   (s_param_tdata),
    .s_param_tvalid  (s_param_tvalid),
    .s_param_tready  (s_param_tready),
    .s_param_tlast   (s_param_tlast),
    .p_we            (p_we),
    .p_axis          (p_axis),
    .p_word          (p_word),
    .p_wdata         (p_wdata),
    .bound_we        (bound_we),
    .bound_addr      (bound_addr),
    .bound_wdata     (bound_wdata),
    .frame_valid     (frame_valid),
    .frame_buffer    (frame_buffer),
    .frame_take      (frame_take),
    .p_release       (p_release),
    .frame_pending   (frame_pending),
    .err_frame_short (err_frame_short),
    .err_frame_long  (err_frame_long)
  );

  mpc_sol_out u_sol_out (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .out_we       (out_we),
    .out_data     (out_data),
    .out_last     (out_last),
    .out_full     (out_full),
    .m_sol_tdata  (m_sol_tdata),
    .m_sol_tvalid (m_sol_tvalid),
    .m_sol_tready (m_sol_tready),
    .m_sol_tlast  (m_sol_tlast)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  mpc_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .ctrl_run         (ctrl_run),
    .ctrl_early_exit  (ctrl_early_exit),
    .tol              (tol),
    .beta             (beta),
    .rho              (rho),
    .busy             (busy),
    .axis             (axis),
    .sol_valid        (sol_valid),
    .solves           (solves),
    .sol_rd_req       (sol_rd_req),
    .sol_rd_addr      (sol_rd_addr),
    .sol_rd_ack       (sol_rd_ack),
    .sol_rd_data      (sol_rd_data),
    .frame_valid      (frame_valid),
    .frame_buffer     (frame_buffer),
    .frame_take       (frame_take),
    .p_release        (p_release),
    .coef_valid       (coef_valid),
    .coef_set_start   (coef_set_start),
    .write_slot       (write_slot),
    .solve_axis_valid (solve_axis_valid),
    .solve_axis       (solve_axis),
    .out_we           (out_we),
    .out_data         (out_data),
    .out_last         (out_last),
    .out_full         (out_full),
    .rd_en            (rd_en),
    .rd_addr          (rd_addr),
    .elem_valid       (elem_valid),
    .elem_first       (elem_first),
    .elem_last        (elem_last),
    .elem_odd         (elem_odd),
    .elem_phase       (elem_phase),
    .pass_kind        (pass_kind),
    .pass_commit      (pass_commit),
    .pass_last_inner  (pass_last_inner),
    .axis_beta        (axis_beta),
    .axis_rho         (axis_rho),
    .axis_tol         (axis_tol),
    .collect_valid    (collect_valid),
    .collect_row      (collect_row),
    .lane_resid       (lane_resid),
    .ld_bound_we      (ld_bound_we),
    .ld_bound_row     (ld_bound_row),
    .ld_vec_we        (ld_vec_we),
    .ld_vec_kind      (ld_vec_kind),
    .ld_vec_row       (ld_vec_row),
    .bc_src           (bc_src),
    .p_rd_axis        (p_rd_axis),
    .p_rd_index       (p_rd_index),
    .bcast            (bcast),
    .par_rd_en        (par_rd_en),
    .par_rd_addr      (par_rd_addr),
    .sol_men          (sol_men),
    .sol_wen          (sol_wen),
    .sol_ren          (sol_ren),
    .sol_addr         (sol_addr),
    .sol_wdata        (sol_wdata),
    .sol_rdata        (sol_rdata)
  );

  // ==========================================================================
  // Banks of bounds and solutions
  // ==========================================================================

  mpc_param_bank u_param (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .bound_we    (bound_we),
    .bound_addr  (bound_addr),
    .bound_wdata (bound_wdata),
    .rd_en       (par_rd_en),
    .rd_addr     (par_rd_addr),
    .rd_data     (par_rd_data)
  );

  mpc_solution_bank u_solution (
    .clk   (clk),
    .men   (sol_men),
    .wen   (sol_wen),
    .ren   (sol_ren),
    .addr  (sol_addr),
    .wdata (sol_wdata),
    .rdata (sol_rdata)
  );

  // ==========================================================================
  // Vector register file
  // ==========================================================================

  mpc_vrf #(
    .LANES (LANES)
  ) u_vrf (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .test_enable   (scan_en),
    .p_we          (p_we),
    .p_axis        (p_axis),
    .p_word        (p_word),
    .p_wdata       (p_wdata),
    .bc_src        (bc_src),
    .p_rd_axis     (p_rd_axis),
    .p_rd_index    (p_rd_index),
    .load_data     (sol_rdata),
    .collect_lanes (collect_lanes),
    .bcast         (bcast)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    mpc_lane #(
      .LANE (i),
      .ROWS (ROWS)
    ) u_lane (
      .clk             (clk),
      .rst_n           (clk_rst_n),
      .test_enable     (scan_en),
      .rd_en           (rd_en),
      .rd_addr         (rd_addr),
      .coef_we         (coef_we),
      .coef_bank       (coef_bank),
      .coef_addr       (coef_addr),
      .coef_wdata      (coef_wdata),
      .bcast           (bcast),
      .elem_valid      (elem_valid),
      .elem_first      (elem_first),
      .elem_last       (elem_last),
      .elem_odd        (elem_odd),
      .elem_phase      (elem_phase),
      .pass_kind       (pass_kind),
      .pass_commit     (pass_commit),
      .pass_last_inner (pass_last_inner),
      .beta            (axis_beta),
      .rho             (axis_rho),
      .tol             (axis_tol),
      .ld_bound_we     (ld_bound_we),
      .ld_bound_row    (ld_bound_row),
      .ld_bound        (par_rd_data),
      .ld_vec_we       (ld_vec_we),
      .ld_vec_kind     (ld_vec_kind),
      .ld_vec_row      (ld_vec_row),
      .collect_valid   (collect_valid),
      .collect_row     (collect_row),
      .collect_data    (collect_lanes[i]),
      .resid           (lane_resid[i])
    );
  end

endmodule
