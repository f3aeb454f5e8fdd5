// ============================================================================
// f_power_bench.sv - workload window around the bench, for power
// ============================================================================

`timescale 1ns/1ps

module darbuka_power_bench #(
  parameter int FIRST_BEAT = 4,
  parameter int LAST_BEAT  = 16
) (
  output logic        window,
  output logic        whole_run,
  output logic [31:0] window_cycles,
  output logic [31:0] beats
);

  darbuka_tb bench ();

  // Output beats as the bench logs them
  logic present = 1'b0;

  initial begin
    beats         = '0;
    window_cycles = '0;
  end

  always @(posedge bench.clk) begin
    if (bench.rst_n && bench.m_sol_tvalid && !present) beats <= beats + 1;
    present       <= bench.rst_n && bench.m_sol_tvalid && !bench.m_sol_tready;
    window_cycles <= window_cycles + 32'(window);
  end

  // The window opens on the write of the last beat of the first control
  // period and closes on that of the last period's, so it holds whole periods.
  // With +power_window=run it is the whole run instead.
  string window_kind;

  initial begin
    if (!$value$plusargs("power_window=%s", window_kind)) window_kind = "periods";
    whole_run = window_kind == "run";
    if (window_kind != "periods" && window_kind != "run") $fatal(1, "unknown power window %s", window_kind);
  end

  assign window = whole_run || (beats >= FIRST_BEAT && beats < LAST_BEAT);

endmodule
