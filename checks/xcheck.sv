// ============================================================================
// xcheck.sv - four-state reset check of the control outputs
// ============================================================================

`timescale 1ns/1ps

module xcheck;

  localparam real CLK_NS  = 6.25;
  localparam real PCLK_NS = 20.0;

  // Clocks and resets
  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b1;
  logic presetn = 1'b1;

  always #(CLK_NS / 2) clk = ~clk;
  always #(PCLK_NS / 2) pclk = ~pclk;

  // APB master
  logic [11:0] paddr   = '0;
  logic        psel    = 1'b0;
  logic        penable = 1'b0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        s_coef_tready;
  logic        s_param_tready;
  logic [47:0] m_sol_tdata;
  logic        m_sol_tvalid;
  logic        m_sol_tlast;

  darbuka dut (
    .clk (clk), .rst_n (rst_n), .pclk (pclk), .presetn (presetn),
    .s_coef_tdata ('0), .s_coef_tvalid (1'b0), .s_coef_tready (s_coef_tready), .s_coef_tlast (1'b0),
    .s_param_tdata ('0), .s_param_tvalid (1'b0), .s_param_tready (s_param_tready), .s_param_tlast (1'b0),
    .m_sol_tdata (m_sol_tdata), .m_sol_tvalid (m_sol_tvalid), .m_sol_tready (1'b1), .m_sol_tlast (m_sol_tlast),
    .paddr (paddr), .psel (psel), .penable (penable), .pwrite (1'b0), .pwdata ('0),
    .prdata (prdata), .pready (pready), .pslverr (pslverr),
    .scan_en (1'b0), .scan_in ('0), .scan_out ()
  );

  // Judgement
  // Data outputs count only where they are valid: m_sol_tdata with TVALID and
  // PRDATA in a read's completing cycle. Elsewhere the protocols leave them free.
  bit armed;
  int errors;
  int samples;

  task automatic judge(string clock);
    logic [5:0] controls;
    controls = {s_coef_tready, s_param_tready, m_sol_tvalid, m_sol_tlast, pready, pslverr};
    if (!armed) return;
    samples++;
    if ($isunknown(controls)) begin
      errors++;
      if (errors <= 8)
        $display("%t %s: unknown control output: s_coef_tready %b s_param_tready %b m_sol_tvalid %b m_sol_tlast %b pready %b pslverr %b",
                 $realtime, clock, s_coef_tready, s_param_tready, m_sol_tvalid, m_sol_tlast, pready, pslverr);
    end
    if (m_sol_tvalid === 1'b1 && $isunknown(m_sol_tdata)) begin
      errors++;
      $display("%t %s: m_sol_tdata unknown while valid: %h", $realtime, clock, m_sol_tdata);
    end
    if (psel && penable && pready === 1'b1 && $isunknown(prdata)) begin
      errors++;
      $display("%t %s: prdata unknown at a read's end: %h", $realtime, clock, prdata);
    end
  endtask

  always @(negedge clk) judge("clk");
  always @(negedge pclk) judge("pclk");

  // APB read, waiting for PREADY
  task automatic apb_read(input logic [11:0] address);
    @(posedge pclk);
    paddr <= address;
    psel  <= 1'b1;
    @(posedge pclk);
    penable <= 1'b1;
    for (int cycle = 0; cycle < 100; cycle++) begin
      @(posedge pclk);
      if (pready === 1'b1) break;
    end
    if (pready !== 1'b1) begin
      errors++;
      $display("%t: read of %h did not complete", $realtime, address);
    end
    psel    <= 1'b0;
    penable <= 1'b0;
  endtask

  // Sequence
  // Both resets are asserted from the unknown start, and judgement begins
  // once two edges of each clock have passed under them.
  initial begin
    $timeformat(-9, 2, " ns", 10);
    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (2) @(posedge pclk);
    armed = 1'b1;
    repeat (8) @(posedge pclk);
    #1;
    rst_n   = 1'b1;
    presetn = 1'b1;

    repeat (200) @(posedge clk);
    apb_read(12'h000);
    apb_read(12'h008);
    repeat (20) @(posedge pclk);

    $display("xcheck: %0d samples, %0d unknown", samples, errors);
    $display("xcheck: %0d passed, %0d failed", errors == 0, errors != 0);
    if (errors != 0) $error("unknown outputs after reset");
    $finish;
  end

endmodule
