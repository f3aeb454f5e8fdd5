// ============================================================================
// mpc_vrf.sv - p store, collection, narrowing and broadcast
// ============================================================================

module mpc_vrf
  import mpc_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  // p store write
  input  logic                   p_we,
  input  logic [1:0]             p_axis,
  input  logic [2:0]             p_word,
  input  logic [63:0]            p_wdata,

  // Broadcast control
  input  logic [1:0]             bc_src,
  input  logic [1:0]             p_rd_axis,
  input  logic [4:0]             p_rd_index,
  input  logic [17:0]            load_data,

  // Collection and broadcast
  input  logic [LANES-1:0][23:0] collect_lanes,
  output logic [17:0]            bcast
);

  // ==========================================================================
  // p store
  // ==========================================================================

  // One clock gate for each word of four elements
  logic [63:0] p_words [32];

  for (genvar a = 0; a < 4; a++) begin : g_axis
    for (genvar w = 0; w < 8; w++) begin : g_word
      logic        load;
      logic        word_clk;
      logic [63:0] p_q;

      assign load = p_we && p_axis == 2'(a) && p_word == 3'(w);

      mpc_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .gclk        (word_clk)
      );

      always_ff @(posedge word_clk) begin
        p_q <= p_wdata;
      end

      assign p_words[a * 8 + w] = p_q;
    end
  end

  // Element read, one cycle ahead of the broadcast register
  logic [63:0] p_word_sel;
  logic [15:0] p_elem_q;
  logic [1:0]  src_q;

  assign p_word_sel = p_words[{p_rd_axis, p_rd_index[4:2]}];

  always_ff @(posedge clk) begin
    p_elem_q <= p_word_sel[{p_rd_index[1:0], 4'b0000} +: 16];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      src_q <= BCAST_COLLECT;
    end else begin
      src_q <= bc_src;
    end
  end

  // ==========================================================================
  // Collection into the VRF input register
  // ==========================================================================

  logic [23:0] collect_bus;
  logic [23:0] collect_q;

  always_comb begin
    collect_bus = '0;
    for (int i = 0; i < LANES; i++) begin
      collect_bus = collect_bus | collect_lanes[i];
    end
  end

  always_ff @(posedge clk) begin
    collect_q <= collect_bus;
  end

  // ==========================================================================
  // Narrowing and broadcast register
  // ==========================================================================

  // Bits 5:0 of collect_q are read by nothing here. They are kept in the
  // netlist for a rounding stage that will sit on this path.
  // verilator lint_off UNUSEDSIGNAL
  logic [23:0] collect_kept;
  // verilator lint_on UNUSEDSIGNAL
  logic [17:0] bcast_q;

  assign collect_kept = collect_q;

  always_ff @(posedge clk) begin
    case (src_q)
      BCAST_COLLECT: begin
        bcast_q <= collect_kept[23:6];
      end
      BCAST_P: begin
        bcast_q <= {p_elem_q[15], p_elem_q[15], p_elem_q};
      end
      BCAST_LOAD: begin
        bcast_q <= load_data;
      end
      default: begin
        bcast_q <= '0;
      end
    endcase
  end

  assign bcast = bcast_q;

endmodule
