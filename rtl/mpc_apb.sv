// ============================================================================
// mpc_apb.sv - APB slave, pclk domain
// ============================================================================

module mpc_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        core_rst_n,

  // APB
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Access to the register file
  output logic        apb_req,
  output logic [11:0] apb_addr,
  output logic        apb_write,
  output logic [31:0] apb_wdata,
  input  logic        apb_ack,
  input  logic [31:0] apb_rdata
);

  // ==========================================================================
  // Resets and synchronizers
  // ==========================================================================

  logic preset_sync_n;
  logic core_rst_pclk_n;
  logic core_in_reset;
  logic ack_sync;

  mpc_reset_sync u_preset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .rst_out_n (preset_sync_n)
  );

  mpc_reset_sync u_core_reset_sync (
    .clk       (pclk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_pclk_n)
  );

  // The reset state crosses as "in reset" so that its value during presetn
  // is the idle one and an access right after presetn completes normally.
  mpc_sync #(
    .WIDTH (1)
  ) u_core_state_sync (
    .clk   (pclk),
    .rst_n (preset_sync_n),
    .d     (!core_rst_pclk_n),
    .q     (core_in_reset)
  );

  mpc_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (preset_sync_n),
    .d     (apb_ack),
    .q     (ack_sync)
  );

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  // After a dropped request, an acknowledge from the clk domain may still be
  // on its way. DRAIN_CYCLES covers its synchronizer and the clk side's own.
  localparam logic [1:0] DRAIN_CYCLES = 2'd3;

  logic        req_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic [1:0]  drain_q;
  logic [11:0] addr_q;
  logic        write_q;
  logic [31:0] wdata_q;

  logic raise;
  logic refuse;
  logic drop;
  logic finish;

  assign refuse = psel && !pready_q && !req_q && core_in_reset;
  assign raise  = psel && !pready_q && !req_q && !core_in_reset && !ack_sync && drain_q == 2'd0;
  assign drop   = req_q && core_in_reset;
  assign finish = req_q && !core_in_reset && ack_sync;

  always_ff @(posedge pclk or negedge preset_sync_n) begin
    if (!preset_sync_n) begin
      req_q     <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
      drain_q   <= '0;
    end else begin
      pready_q  <= refuse || drop || finish;
      pslverr_q <= refuse || drop;

      if (raise) begin
        req_q <= 1'b1;
      end else if (drop || finish) begin
        req_q <= 1'b0;
      end

      if (refuse || drop) begin
        prdata_q <= '0;
      end else if (finish) begin
        prdata_q <= apb_rdata;
      end

      if (drop) begin
        drain_q <= DRAIN_CYCLES;
      end else if (drain_q != 2'd0) begin
        drain_q <= drain_q - 2'd1;
      end
    end
  end

  // Held without reset, so a presetn in mid-write leaves the clk side a
  // stable address and data.
  always_ff @(posedge pclk) begin
    if (raise) begin
      addr_q  <= paddr;
      write_q <= pwrite;
      wdata_q <= pwdata;
    end
  end

  assign apb_req   = req_q;
  assign apb_addr  = addr_q;
  assign apb_write = write_q;
  assign apb_wdata = wdata_q;
  assign prdata    = prdata_q;
  assign pready    = pready_q;
  assign pslverr   = pslverr_q;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Lint takes the reset in disable iff for a synchronous use of it.
  // verilator lint_off SYNCASYNCNET
  a_request_fields_stable: assert property (
    @(posedge pclk) disable iff (!preset_sync_n)
    apb_req && $past(apb_req) |-> $stable(apb_addr) && $stable(apb_write) && $stable(apb_wdata)
  );

  a_request_after_ack_low: assert property (
    @(posedge pclk) disable iff (!preset_sync_n)
    $rose(apb_req) |-> !$past(ack_sync)
  );

  a_ready_in_access_phase: assert property (
    @(posedge pclk) disable iff (!preset_sync_n)
    pready |-> psel && penable
  );

  a_ready_one_cycle: assert property (
    @(posedge pclk) disable iff (!preset_sync_n)
    pready |=> !pready
  );

  a_error_zero_data: assert property (
    @(posedge pclk) disable iff (!preset_sync_n)
    pslverr |-> pready && prdata == 32'd0
  );
  // verilator lint_on SYNCASYNCNET

endmodule
