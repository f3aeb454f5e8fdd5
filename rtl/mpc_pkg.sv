// ============================================================================
// mpc_pkg.sv - Solver core codes and saturation helpers
// ============================================================================

package mpc_pkg;

  // ==========================================================================
  // Pass kinds
  // ==========================================================================

  localparam logic [2:0] PASS_NONE    = 3'd0;
  localparam logic [2:0] PASS_PRED    = 3'd1;
  localparam logic [2:0] PASS_FOLD    = 3'd2;
  localparam logic [2:0] PASS_INNER   = 3'd3;
  localparam logic [2:0] PASS_GPASS   = 3'd4;
  localparam logic [2:0] PASS_STORE_Z = 3'd5;
  localparam logic [2:0] PASS_STORE_L = 3'd6;

  // ==========================================================================
  // Matrix codes of the coefficient address
  // ==========================================================================

  localparam logic [1:0] MATRIX_M    = 2'd0;
  localparam logic [1:0] MATRIX_G    = 2'd1;
  localparam logic [1:0] MATRIX_GT   = 2'd2;
  localparam logic [1:0] MATRIX_P    = 2'd3;

  // ==========================================================================
  // Broadcast register sources
  // ==========================================================================

  localparam logic [1:0] BCAST_COLLECT = 2'd0;
  localparam logic [1:0] BCAST_P       = 2'd1;
  localparam logic [1:0] BCAST_LOAD    = 2'd2;
  localparam logic [1:0] BCAST_ZERO    = 2'd3;

  // ==========================================================================
  // Saturation
  // ==========================================================================

  function automatic logic [23:0] sat24(input logic signed [39:0] value);
    logic over;
    logic under;
    over  = !value[39] && (value[38:23] != '0);
    under = value[39] && (value[38:23] != '1);
    if (over) begin
      sat24 = 24'h7FFFFF;
    end else if (under) begin
      sat24 = 24'h800000;
    end else begin
      sat24 = value[23:0];
    end
  endfunction

  function automatic logic [17:0] sat18(input logic signed [39:0] value);
    logic over;
    logic under;
    over  = !value[39] && (value[38:17] != '0);
    under = value[39] && (value[38:17] != '1);
    if (over) begin
      sat18 = 18'h1FFFF;
    end else if (under) begin
      sat18 = 18'h20000;
    end else begin
      sat18 = value[17:0];
    end
  endfunction

endpackage
