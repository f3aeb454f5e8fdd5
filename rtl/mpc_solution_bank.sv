// ============================================================================
// mpc_solution_bank.sv - Bank of stored z and lambda
// ============================================================================

module mpc_solution_bank (
  input  logic        clk,

  // Access from the sequencer
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [17:0] wdata,
  output logic [17:0] rdata
);

  // Bits 31:18 of a word are written as zero and never read.
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] dout;
  // verilator lint_on UNUSEDSIGNAL
  logic [17:0] read_q;

  mpc_sram_256x32 u_bank (
    .clk  (clk),
    .men  (men),
    .wen  (wen),
    .ren  (ren),
    .addr (addr),
    .din  ({14'd0, wdata}),
    .dout (dout)
  );

  // Read register at the macro pins
  always_ff @(posedge clk) begin
    read_q <= dout[17:0];
  end

  assign rdata = read_q;

endmodule
