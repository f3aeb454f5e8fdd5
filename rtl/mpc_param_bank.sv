// ============================================================================
// mpc_param_bank.sv - Double-buffered bank of bounds and offsets
// ============================================================================

module mpc_param_bank (
  input  logic        clk,
  input  logic        rst_n,

  // Write from the parameter stream
  input  logic        bound_we,
  input  logic [7:0]  bound_addr,
  input  logic [47:0] bound_wdata,

  // Read by the sequencer
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [47:0] rd_data
);

  // A frame is taken only after the solve of the previous one has read all
  // its bounds, so a write and a read never meet. The write wins if they do.
  logic        men;
  logic        ren;
  logic [7:0]  addr;
  logic [47:0] dout;
  logic [47:0] read_q;

  assign men  = bound_we || rd_en;
  assign ren  = rd_en && !bound_we;
  assign addr = bound_we ? bound_addr : rd_addr;

  mpc_sram_256x48 u_bank (
    .clk  (clk),
    .men  (men),
    .wen  (bound_we),
    .ren  (ren),
    .addr (addr),
    .din  (bound_wdata),
    .dout (dout)
  );

  // Read register at the macro pins
  always_ff @(posedge clk) begin
    read_q <= dout;
  end

  assign rd_data = read_q;

  // Lint takes the reset in disable iff for a synchronous use of it.
  // verilator lint_off SYNCASYNCNET
  a_read_write_apart: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(bound_we && rd_en)
  );
  // verilator lint_on SYNCASYNCNET

endmodule
