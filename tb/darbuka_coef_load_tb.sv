// ============================================================================
// darbuka_coef_load_tb.sv - coefficient loader write queue testbench
// ============================================================================

`timescale 1ns/1ps

module darbuka_coef_load_tb #(
  parameter int LANES = 16
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int AXES        = 4;
  localparam int SET_BEATS   = 1024;
  localparam int FRAME_BEATS = 128;
  localparam int PERIODS     = 2;

  localparam logic [11:0] A_CTRL   = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_ERROR  = 12'h00C;
  localparam logic [11:0] A_TOL    = 12'h010;
  localparam logic [11:0] A_SOLVES = 12'h014;
  localparam logic [11:0] A_BETA   = 12'h020;
  localparam logic [11:0] A_RHO    = 12'h030;

  localparam logic [31:0] CTRL_COEF_EN = 32'h04;

  localparam logic [31:0] STATUS_BUSY    = 32'h1;
  localparam logic [31:0] STATUS_PENDING = 32'h2;
  localparam logic [31:0] STATUS_LOADING = 32'h4;
  localparam logic [31:0] ERROR_SHORT    = 32'h4;

  localparam realtime PCLK_HALF_NS = 10.0;
  localparam realtime RESET_NS     = 200.0;
  localparam int      APB_LIMIT    = 200;
  localparam longint  NEVER        = 64'h7FFF_FFFF_FFFF_FFFF;

  // The clk register takes a CTRL write at the third clk edge after the
  // pclk edge that begins its access phase.
  localparam int CTRL_LANDING = 3;
  localparam int CTRL_LEAD    = 2;

  // Write slots: every cycle while no bank is read, and one cycle in two
  // during passes at either lane count
  localparam int PASS_SLOT = 2;
  localparam int IDLE_SLOT = 1;

  // Cycles of a full axis with margin, and the output hold of the held
  // last beat and held short sets cases
  localparam int AXIS_CYCLES = LANES == 8 ? 4500 : 2600;
  localparam int SOLVE_LIMIT = 6 * AXIS_CYCLES + 12000;
  localparam int SINK_HOLD   = 6000;

  // Sets of each case in stream order
  localparam int SET_NEW   = 4;
  localparam int SET_OTHER = 5;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  realtime clk_period_ns = 6.25;
  logic    clk     = 1'b0;
  logic    pclk    = 1'b0;
  logic    rst_n   = 1'b1;
  logic    presetn = 1'b1;

  logic [63:0] s_coef_tdata   = '0;
  logic        s_coef_tvalid  = 1'b0;
  logic        s_coef_tlast   = 1'b0;
  logic        s_coef_tready;
  logic [63:0] s_param_tdata  = '0;
  logic        s_param_tvalid = 1'b0;
  logic        s_param_tlast  = 1'b0;
  logic        s_param_tready;
  logic [47:0] m_sol_tdata;
  logic        m_sol_tvalid;
  logic        m_sol_tready   = 1'b1;
  logic        m_sol_tlast;
  logic [11:0] paddr          = '0;
  logic        psel           = 1'b0;
  logic        penable        = 1'b0;
  logic        pwrite         = 1'b0;
  logic [31:0] pwdata         = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [19:0] scan_out;

  darbuka #(.LANES(LANES)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_coef_tdata   (s_coef_tdata),
    .s_coef_tvalid  (s_coef_tvalid),
    .s_coef_tready  (s_coef_tready),
    .s_coef_tlast   (s_coef_tlast),
    .s_param_tdata  (s_param_tdata),
    .s_param_tvalid (s_param_tvalid),
    .s_param_tready (s_param_tready),
    .s_param_tlast  (s_param_tlast),
    .m_sol_tdata    (m_sol_tdata),
    .m_sol_tvalid   (m_sol_tvalid),
    .m_sol_tready   (m_sol_tready),
    .m_sol_tlast    (m_sol_tlast),
    .pclk           (pclk),
    .presetn        (presetn),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .scan_en        (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period_ns)) begin end
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial forever #(PCLK_HALF_NS) pclk = ~pclk;

  // ==========================================================================
  // Run state
  // ==========================================================================

  string   test_name  = "";
  longint  cycle      = 0;
  int      errors     = 0;
  bit      keep_going = 1'b0;
  realtime clk_edge_ns  = 0.0;
  realtime pclk_edge_ns = 0.0;

  // Every process woken by a clk edge reads the count of the edges before
  // it, which is the index of that edge.
  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge clk) clk_edge_ns = $realtime;
  always @(posedge pclk) pclk_edge_ns = $realtime;

  function automatic void fail(string message);
    errors++;
    if (keep_going || errors == 1)
      $display("BENCH FAIL %0t ns cycle %0d, test %s, %0d lanes: %s", $realtime, cycle, test_name, LANES, message);
    if (!keep_going) $finish;
  endfunction

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  string       case_dir = "tests/cases/coef_load/truncate";
  logic [63:0] coef_words   [$];
  logic [63:0] frame_words  [$];
  logic [63:0] reg_words    [$];
  logic [63:0] expect_words [$];
  logic [63:0] flag_words   [$];

  // One hexadecimal word a line after the title line; the count is checked,
  // so a short or missing file cannot pass.
  task automatic read_words(input string path, input int count, output logic [63:0] words [$]);
    int          file;
    int          line_number = 0;
    string       line;
    logic [63:0] word;
    words = {};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) != 0) begin
      line_number++;
      if (line_number == 1 || line.len() <= 1) continue;
      if ($sscanf(line, "%h", word) != 1) fail($sformatf("%s line %0d: %s", path, line_number, line));
      words.push_back(word);
    end
    $fclose(file);
    if (words.size() != count)
      fail($sformatf("%s holds %0d words, not %0d", path, words.size(), count));
  endtask

  task automatic read_case(string name);
    string dir = {case_dir, "/", name};
    read_words({dir, "/coef.hex"}, 6 * SET_BEATS, coef_words);
    read_words({dir, "/frames.hex"}, PERIODS * FRAME_BEATS, frame_words);
    read_words({dir, "/regs.hex"}, 3 + 2 * AXES * PERIODS, reg_words);
    read_words({dir, "/expect.hex"}, PERIODS * AXES, expect_words);
    read_words({dir, "/flags.hex"}, PERIODS, flag_words);
    if (reg_words[0] != PERIODS) fail($sformatf("%s: %0d periods, not %0d", dir, reg_words[0], PERIODS));
  endtask

  function automatic logic [31:0] case_ctrl();
    return reg_words[2][31:0];
  endfunction

  function automatic logic [47:0] case_beat(int period, int axis);
    return expect_words[AXES * period + axis][47:0];
  endfunction

  // ==========================================================================
  // Coefficient and parameter sources
  // ==========================================================================

  // A beat is offered from edge coef_at on. A beat with a gap after a TLAST
  // is offered from gap edges after the edge that took that TLAST.
  typedef struct {
    int          gap;
    logic        last;
    logic [63:0] data;
  } beat_t;

  beat_t  coef_queue  [$];
  beat_t  param_queue [$];
  longint coef_take   [$];
  longint coef_offer  [$];
  longint frame_end   [$];
  longint coef_at   = 0;
  longint param_at  = 0;
  longint head_offer = -1;

  // Longest run of edges with a beat offered and s_coef_tready low, over
  // the beats from watch_first to watch_last in take order
  int     watch_first = -1;
  int     watch_last  = -1;
  int     low_run     = 0;
  int     low_longest = 0;

  always @(posedge clk) begin
    if (s_coef_tvalid) begin
      if (coef_take.size() >= watch_first && coef_take.size() <= watch_last) begin
        low_run = s_coef_tready ? 0 : low_run + 1;
        if (low_run > low_longest) low_longest = low_run;
      end
    end
    if (s_coef_tvalid && s_coef_tready) begin
      coef_take.push_back(cycle);
      coef_offer.push_back(head_offer);
      head_offer = -1;
      low_run = 0;
      void'(coef_queue.pop_front());
      if (s_coef_tlast && coef_queue.size() != 0 && coef_queue[0].gap > 0) coef_at = cycle + coef_queue[0].gap;
    end
    if (!s_coef_tvalid || s_coef_tready) begin
      if (coef_queue.size() != 0 && cycle + 1 >= coef_at) begin
        s_coef_tvalid <= 1'b1;
        s_coef_tlast  <= coef_queue[0].last;
        s_coef_tdata  <= coef_queue[0].data;
        head_offer     = cycle + 1;
      end else begin
        s_coef_tvalid <= 1'b0;
        s_coef_tlast  <= 1'b0;
      end
    end

    if (s_param_tvalid && s_param_tready) begin
      if (s_param_tlast) frame_end.push_back(cycle);
      void'(param_queue.pop_front());
    end
    if (!s_param_tvalid || s_param_tready) begin
      if (param_queue.size() != 0 && cycle + 1 >= param_at) begin
        s_param_tvalid <= 1'b1;
        s_param_tlast  <= param_queue[0].last;
        s_param_tdata  <= param_queue[0].data;
      end else begin
        s_param_tvalid <= 1'b0;
        s_param_tlast  <= 1'b0;
      end
    end
  end

  // Beats first to first + count - 1 of a set
  task automatic push_set(int set, int first, int count, int gap = 0);
    for (int beat = first; beat < first + count; beat++)
      coef_queue.push_back('{gap: beat == first ? gap : 0, last: beat == SET_BEATS - 1,
                             data: coef_words[SET_BEATS * set + beat]});
  endtask

  task automatic push_frame(int period, int first, int count);
    for (int beat = first; beat < first + count; beat++)
      param_queue.push_back('{gap: 0, last: beat == FRAME_BEATS - 1, data: frame_words[FRAME_BEATS * period + beat]});
  endtask

  task automatic wait_coef_taken(int count, string what);
    longint limit = cycle + SOLVE_LIMIT;
    while (coef_take.size() < count && cycle < limit) @(posedge clk);
    if (coef_take.size() < count) fail($sformatf("%s: %0d of %0d coefficient beats taken", what, coef_take.size(), count));
  endtask

  task automatic wait_frames(int count, string what);
    longint limit = cycle + SOLVE_LIMIT;
    while (frame_end.size() < count && cycle < limit) @(posedge clk);
    if (frame_end.size() < count) fail($sformatf("%s: %0d of %0d frames taken", what, frame_end.size(), count));
  endtask

  task automatic wait_param_drained(string what);
    longint limit = cycle + SOLVE_LIMIT;
    while ((param_queue.size() != 0 || s_param_tvalid) && cycle < limit) @(posedge clk);
    if (param_queue.size() != 0) fail($sformatf("%s: %0d parameter beats left", what, param_queue.size()));
  endtask

  // ==========================================================================
  // Output beats
  // ==========================================================================

  // The sink takes a beat at every edge from sink_open on, and at edge
  // sink_pulse. A beat is written at the edge before the first one that
  // sees it, so that edge is the T of the next axis.
  logic [47:0] expect_queue [$];
  longint      sink_open   = 0;
  longint      sink_pulse  = -1;
  longint      beat_write  [$];
  longint      beat_take   [$];
  bit          beat_seen   = 1'b0;
  logic [48:0] beat_held;

  always @(posedge clk) begin
    if (rst_n && m_sol_tvalid) begin
      if (!beat_seen) begin
        beat_seen = 1'b1;
        beat_held = {m_sol_tlast, m_sol_tdata};
        beat_write.push_back(cycle - 1);
        if (expect_queue.size() == 0) begin
          fail($sformatf("unexpected output beat %h", m_sol_tdata));
        end else begin
          if (m_sol_tdata !== expect_queue[0])
            fail($sformatf("output beat %0d: got %h, expected %h", beat_write.size() - 1, m_sol_tdata, expect_queue[0]));
          if (m_sol_tlast !== (expect_queue[0][37:36] == 2'd3))
            fail($sformatf("output beat %0d: TLAST %b with axis %0d", beat_write.size() - 1, m_sol_tlast,
                           expect_queue[0][37:36]));
          void'(expect_queue.pop_front());
        end
      end else if ({m_sol_tlast, m_sol_tdata} !== beat_held) begin
        fail($sformatf("output beat %0d changed while waiting: %h, then %h", beat_write.size() - 1, beat_held,
                       {m_sol_tlast, m_sol_tdata}));
      end
      if (m_sol_tready) begin
        beat_take.push_back(cycle);
        beat_seen = 1'b0;
      end
    end
    m_sol_tready <= cycle + 1 >= sink_open || cycle + 1 == sink_pulse;
  end

  task automatic expect_period(int period);
    for (int axis = 0; axis < AXES; axis++) expect_queue.push_back(case_beat(period, axis));
  endtask

  task automatic wait_written(int count, string what);
    longint limit = cycle + SOLVE_LIMIT;
    while (beat_write.size() < count && cycle < limit) @(posedge clk);
    if (beat_write.size() < count) fail($sformatf("%s: %0d of %0d output beats", what, beat_write.size(), count));
  endtask

  task automatic wait_taken(int count, string what);
    longint limit = cycle + SOLVE_LIMIT;
    while (beat_take.size() < count && cycle < limit) @(posedge clk);
    if (beat_take.size() < count) fail($sformatf("%s: %0d of %0d output beats taken", what, beat_take.size(), count));
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  // The bus is driven on the falling pclk edge, half a cycle from the edges
  // at which the slave samples it. The access phase of an access begun
  // just after a rising pclk edge therefore begins two pclk cycles later.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited = 0;
    @(negedge pclk);
    paddr   = address;
    pwrite  = write;
    pwdata  = write ? data : 32'd0;
    psel    = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > APB_LIMIT) fail($sformatf("APB access to %h waits more than %0d pclk cycles", address, APB_LIMIT));
    end while (!pready);
    rdata = prdata;
    if (pslverr) fail($sformatf("PSLVERR on the access to %h", address));
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    apb_access(1'b0, address, '0, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  // The clk edge at which a CTRL write lands when it is begun lead pclk
  // cycles after the rising pclk edge just passed. Its access phase begins
  // one pclk cycle after it is begun.
  function automatic longint ctrl_landing(int lead);
    realtime access_ns = pclk_edge_ns + (lead + 1) * 2.0 * PCLK_HALF_NS;
    longint  edges     = longint'($floor((access_ns - clk_edge_ns) / clk_period_ns));
    return cycle + edges + CTRL_LANDING - 1;
  endfunction

  // ==========================================================================
  // Steps
  // ==========================================================================

  task automatic reset_block();
    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    presetn = 1'b1;
    rst_n   = 1'b1;
    wait_clk(16);
  endtask

  task automatic program_period(int period);
    for (int axis = 0; axis < AXES; axis++) begin
      reg_write(A_BETA + 12'(4 * axis), reg_words[3 + 2 * AXES * period + axis][31:0]);
      reg_write(A_RHO + 12'(4 * axis), reg_words[3 + 2 * AXES * period + AXES + axis][31:0]);
    end
    reg_write(A_TOL, reg_words[1][31:0]);
  endtask

  function automatic logic [31:0] coef_ctrl(int axis);
    return case_ctrl() | CTRL_COEF_EN | 32'(axis << 4);
  endfunction

  // Sets 0 to 3 for axes 0 to 3, then CTRL with COEF_AXIS at axis
  task automatic load_sets(int axis);
    for (int set = 0; set < AXES; set++) begin
      reg_write(A_CTRL, coef_ctrl(set));
      push_set(set, 0, SET_BEATS);
      wait_coef_taken(SET_BEATS * (set + 1), $sformatf("set of axis %0d", set));
    end
    reg_write(A_CTRL, coef_ctrl(axis));
    wait_clk(10);
    reg_check(A_STATUS, 32'h0F0, 32'h0F7, "four sets loaded");
  endtask

  // STATUS, SOLVES and ERROR once a period and its sets are done
  task automatic check_period(int period);
    logic [31:0] expected = {20'd0, flag_words[period][7:0], 4'd0};
    wait_taken(AXES * (period + 1), $sformatf("period %0d", period));
    wait_clk(20);
    reg_check(A_STATUS, expected, 32'h0FF7, $sformatf("after period %0d", period));
    reg_check(A_SOLVES, 32'(period + 1), 32'hFFFF, $sformatf("after period %0d", period));
    reg_check(A_ERROR, 32'd0, 32'hF, $sformatf("after period %0d", period));
  endtask

  // Beats first to first + count - 1 in take order, against the bound of
  // their write slot period: each beat waits at most one slot, and the queue
  // in front of it at most one more, so no run of s_coef_tready low while a
  // beat is offered is longer than two slot periods, and the beats take at
  // most one slot period each plus that wait once. The span runs from the
  // first offer, or from edge start where a hold ends there.
  task automatic check_set_rate(int first, int slot, string what, int count = SET_BEATS, longint start = -1);
    longint from  = start < 0 ? coef_offer[first] : start;
    longint span  = coef_take[first + count - 1] - from;
    longint bound = longint'(count) * slot + 2 * slot;
    $display("%s: from edge %0d, beats taken from %0d to %0d (%0d edges, bound %0d), longest ready low %0d edges (bound %0d)",
             what, from, coef_take[first], coef_take[first + count - 1], span, bound, low_longest, 2 * slot);
    if (span > bound)
      fail($sformatf("%s: %0d beats take %0d edges from edge %0d, bound %0d", what, count, span, from, bound));
    if (low_longest > 2 * slot)
      fail($sformatf("%s: s_coef_tready low for %0d edges with a beat offered, bound %0d", what, low_longest, 2 * slot));
  endtask

  task automatic watch_set(int first, int count = SET_BEATS);
    watch_first = first;
    watch_last  = first + count - 1;
    low_run     = 0;
    low_longest = 0;
  endtask

  // ==========================================================================
  // Run: second set behind a whole one
  // ==========================================================================

  // A whole set for axis 3 (F3) is taken at full rate during the solve of
  // axis 0, and the first beat of the next one (N3) gap edges after its
  // TLAST. F3 is offered from edge T + start of axis 0, and start places
  // its TLAST in one read phase or the other. Axis 3 must be skipped, and N3, made whole
  // after that, solved from a cold start.
  task automatic run_second_set(int gap, int start);
    longint t_start;
    longint last_edge;
      int     n3_first = AXES * SET_BEATS + SET_BEATS;
    int     open_beats = 300;

    read_case("second_set");
    program_period(0);
    load_sets(3);

    expect_period(0);
    push_frame(0, 0, FRAME_BEATS);
    wait_frames(1, "frame of period 0");
    t_start = frame_end[0] + 4;

    // F3 from 500 cycles into the solve of axis 0, then N3 up to its pause
    coef_at = t_start + start;
    push_set(SET_NEW, 0, SET_BEATS);
    push_set(SET_OTHER, 0, open_beats, gap);
    wait_coef_taken(n3_first + 1, "first beat of N3");
    last_edge = coef_take[n3_first - 1];
    $display("second_set: T of axis 0 at edge %0d, TLAST of F3 at T + %0d (phase %0d of 2, %0d of 4), first beat of N3 at TLAST + %0d",
             t_start, last_edge - t_start, (last_edge - t_start) % 2, (last_edge - t_start) % 4,
             coef_take[n3_first] - last_edge);
    if (coef_take[n3_first] != last_edge + gap)
      fail($sformatf("first beat of N3 taken %0d edges after the TLAST of F3, planned %0d", coef_take[n3_first] - last_edge, gap));
    if (last_edge < t_start + 64 || beat_write.size() >= 3)
      fail("TLAST of F3 not within the passes of axes 0 to 2");

    // The first beat of N3 clears COEF_VALID[3] until N3 is whole
    reg_check(A_STATUS, 32'h075, 32'h0F5, "after the first beat of N3");
    wait_coef_taken(n3_first + open_beats, "open part of N3");
    if (beat_write.size() >= 3) fail("axis 3 started before the open part of N3 was taken");
    reg_check(A_STATUS, 32'h075, 32'h0F5, "with N3 open before the start of axis 3");

    // Axis 3 skipped, then N3 whole
    wait_taken(AXES, "period 0");
    reg_check(A_STATUS, 32'h074, 32'h0F4, "with N3 open after the beat of axis 3");
    push_set(SET_OTHER, open_beats, SET_BEATS - open_beats);
    wait_coef_taken(n3_first + SET_BEATS, "rest of N3");
    check_period(0);

    // N3 from a cold start
    program_period(1);
    expect_period(1);
    push_frame(1, 0, FRAME_BEATS);
    check_period(1);
  endtask

  // ==========================================================================
  // Run: last beat held for the axis being solved
  // ==========================================================================

  // M2 for axis 2 is taken before the frame but for its last beat, or its
  // last two beats with pair set. The beat of axis 0 waits until axis 1 has
  // finished, and the sink takes it two edges before the T of axis 2. The
  // held beats of M2 are taken from T + offset on at one a cycle, Z0 for
  // axis 0 right behind them, and the beat of axis 1 waits 6,000 cycles on
  // the port. Only the output waits in that time, so Z0 must load at one
  // beat a cycle while M2 stays held. A pair fills both held entries, and
  // the second one moves up once the axis is free.
  task automatic run_held_last(int offset, bit pair);
    longint t_axis2;
    longint take_edge;
    int     held_beats = pair ? 2 : 1;
    int     m2_last = AXES * SET_BEATS + SET_BEATS - 1;
    int     m2_held = m2_last + 1 - held_beats;
    int     z0_first = m2_last + 1;

    read_case("held_last");
    program_period(0);
    load_sets(2);
    push_set(SET_NEW, 0, SET_BEATS - held_beats);
    wait_coef_taken(m2_held, "M2 without its held beats");
    reg_check(A_STATUS, 32'h0B4, 32'h0F7, "M2 without its held beats");
    reg_write(A_CTRL, coef_ctrl(0));

    // Beat of axis 0 held until axis 1 waits behind it
    sink_open = NEVER;
    expect_period(0);
    push_frame(0, 0, FRAME_BEATS);
    wait_written(1, "beat of axis 0");
    wait_clk(2 * AXIS_CYCLES);
    if (beat_write.size() != 1) fail("the beat of axis 1 did not wait");
    @(posedge clk);
    take_edge  = cycle + 5;
    t_axis2    = take_edge + 2;
    sink_pulse = take_edge;
    coef_at    = t_axis2 + offset;
    push_set(SET_NEW, SET_BEATS - held_beats, held_beats);
    push_set(SET_OTHER, 0, SET_BEATS);
    watch_set(z0_first);

    wait_written(2, "beat of axis 1");
    if (beat_take.size() != 1 || beat_take[0] != take_edge || beat_write[1] != t_axis2)
      fail($sformatf("beat of axis 1 written at edge %0d, planned at T = %0d", beat_write[1], t_axis2));
    sink_open = beat_write[1] + SINK_HOLD;
    wait_coef_taken(z0_first, "held beats of M2");
    for (int beat = m2_held; beat <= m2_last; beat++)
      if (coef_take[beat] != t_axis2 + offset + beat - m2_held)
        fail($sformatf("beat %0d of M2 taken at T + %0d, planned at T + %0d", beat - AXES * SET_BEATS + 1,
                       coef_take[beat] - t_axis2, offset + beat - m2_held));

    // Z0 at the idle rate, M2 still held
    wait_coef_taken(z0_first + SET_BEATS, "Z0");
    check_set_rate(z0_first, IDLE_SLOT, "held_last, Z0");
    if (beat_write.size() != 2) fail("the output stopped waiting before Z0 was whole");
    wait_clk(20);
    reg_check(A_STATUS, 32'h0B5, 32'h0F5, "Z0 whole, M2 held");
    if (beat_write.size() != 2) fail("the output stopped waiting before STATUS was read");

    // The SKIPPED beat of axis 2 lets the held beats of M2 into their bank
    wait_written(3, "beat of axis 2");
    if (beat_write[2] < sink_open) fail("beat of axis 2 written while the beat of axis 1 waited");
    wait_clk(10);
    reg_check(A_STATUS, 32'h0F0, 32'h0F4, "after the beat of axis 2");
    check_period(0);

    // M2 and Z0 from cold starts
    program_period(1);
    expect_period(1);
    push_frame(1, 0, FRAME_BEATS);
    check_period(1);
  endtask

  // ==========================================================================
  // Run: first beat held for the axis being solved
  // ==========================================================================

  // COEF_AXIS moves from 1 to 0 at edge T + 1 of axis 0, and a one-beat set
  // is taken at T + 2, so its beat is held until the beat of axis 0. W3 for
  // axis 3 follows during the passes and must load at the pass rate.
  task automatic run_held_first();
    longint landing;
    longint t_axis0;
    int     short_beat = AXES * SET_BEATS;
    int     w3_first = short_beat + 1;

    read_case("held_first");
    program_period(0);
    load_sets(1);

    // Frame without its last beat, then the CTRL write placed from a pclk edge
    expect_period(0);
    push_frame(0, 0, FRAME_BEATS - 1);
    wait_param_drained("frame without its last beat");
    @(posedge pclk);
    #1.0;
    landing  = ctrl_landing(CTRL_LEAD);
    t_axis0  = landing - 1;
    param_at = t_axis0 - 4;
    coef_at  = t_axis0 + 2;
    if (param_at <= cycle + 1) fail("T of axis 0 too close");
    push_frame(0, FRAME_BEATS - 1, 1);
    coef_queue.push_back('{gap: 0, last: 1'b1, data: coef_words[SET_BEATS * SET_OTHER]});
    repeat (CTRL_LEAD) @(posedge pclk);
    #1.0;
    reg_write(A_CTRL, coef_ctrl(0));

    wait_coef_taken(short_beat + 1, "one-beat set");
    if (frame_end[0] != t_axis0 - 4)
      fail($sformatf("last beat of the frame taken at edge %0d, planned at T - 4 = %0d", frame_end[0], t_axis0 - 4));
    if (coef_take[short_beat] != t_axis0 + 2)
      fail($sformatf("one-beat set taken at T + %0d, planned at T + 2", coef_take[short_beat] - t_axis0));
    $display("held_first: T of axis 0 at edge %0d, one-beat set taken at edge %0d", t_axis0, coef_take[short_beat]);

    // W3 during the passes of axis 0
    reg_write(A_CTRL, coef_ctrl(3));
    watch_set(w3_first);
    push_set(SET_NEW, 0, SET_BEATS);
    wait_coef_taken(w3_first + 1, "first beat of W3");
    reg_check(A_STATUS, 32'h065, 32'h0F5, "one-beat set held, W3 open");
    if (beat_write.size() != 0) fail("the beat of axis 0 was written before STATUS was read");
    wait_coef_taken(w3_first + SET_BEATS, "W3");
    check_set_rate(w3_first, PASS_SLOT, "held_first, W3");

    // The short set leaves COEF_VALID[0] clear
    wait_written(1, "beat of axis 0");
    wait_clk(10);
    reg_check(A_STATUS, 32'h0E0, 32'h0F4, "after the beat of axis 0");
    reg_check(A_ERROR, ERROR_SHORT, 32'hF, "after the one-beat set");
    reg_write(A_ERROR, ERROR_SHORT);
    check_period(0);

    // Axis 0 skipped
    program_period(1);
    expect_period(1);
    push_frame(1, 0, FRAME_BEATS);
    check_period(1);
  endtask

  // ==========================================================================
  // Runs: first beat behind two held writes
  // ==========================================================================

  // M2 for axis 2 is taken up to beat 1,022 before the frame, and COEF_AXIS
  // moves to 1 with M2 still open. The beat of axis 0 waits until axis 1 has
  // finished, and the sink takes it two edges before the T of axis 2. Beats
  // 1,023 and 1,024 of M2 are taken at T and T + 1 and fill both held
  // entries. COEF_AXIS returns to 2 at T + 1 while s_coef_tready is still
  // high for a set of axis 1, so the beat behind them is taken at T + 2 as
  // the first beat of a set of axis 2, with TLAST where one_beat is set. The
  // sink takes the beat of axis 1 at T + hold.
  task automatic held_pair_first(bit one_beat, int hold, output longint t_axis2);
    longint landing;
    longint take_edge;
    int     m2_held = AXES * SET_BEATS + SET_BEATS - 2;

    program_period(0);
    load_sets(2);
    push_set(SET_NEW, 0, SET_BEATS - 2);
    wait_coef_taken(m2_held, "M2 up to beat 1,022");
    reg_check(A_STATUS, 32'h0B4, 32'h0F7, "M2 up to beat 1,022");
    reg_write(A_CTRL, coef_ctrl(1));

    // Beat of axis 0 held until axis 1 waits behind it
    sink_open = NEVER;
    expect_period(0);
    push_frame(0, 0, FRAME_BEATS);
    wait_written(1, "beat of axis 0");
    wait_clk(2 * AXIS_CYCLES);
    if (beat_write.size() != 1) fail("the beat of axis 1 did not wait");

    // T of axis 2 one edge before the CTRL write lands
    @(posedge pclk);
    #1.0;
    landing    = ctrl_landing(CTRL_LEAD);
    t_axis2    = landing - 1;
    take_edge  = t_axis2 - 2;
    if (take_edge <= cycle + 1) fail("T of axis 2 too close");
    sink_pulse = take_edge;
    sink_open  = t_axis2 + hold;
    coef_at    = t_axis2;
    push_set(SET_NEW, SET_BEATS - 2, 2);
    if (one_beat)
      coef_queue.push_back('{gap: 0, last: 1'b1, data: coef_words[SET_BEATS * SET_NEW]});
    else
      push_set(SET_OTHER, 0, SET_BEATS);
    repeat (CTRL_LEAD) @(posedge pclk);
    #1.0;
    reg_write(A_CTRL, coef_ctrl(2));

    wait_written(2, "beat of axis 1");
    if (beat_take.size() < 1 || beat_take[0] != take_edge || beat_write[1] != t_axis2)
      fail($sformatf("beat of axis 1 written at edge %0d, planned at T = %0d", beat_write[1], t_axis2));
    wait_coef_taken(m2_held + 3, "first beat behind M2");
    for (int index = 0; index < 3; index++)
      if (coef_take[m2_held + index] != t_axis2 + index)
        fail($sformatf("%s taken at T + %0d, planned at T + %0d",
                       index < 2 ? $sformatf("beat %0d of M2", SET_BEATS - 1 + index) : "first beat behind M2",
                       coef_take[m2_held + index] - t_axis2, index));
  endtask

  // N2 follows M2 at once. Its later beats wait for the SKIPPED beat of
  // axis 2 and then load at the pass rate during axis 3, and period 1
  // solves N2 from a cold start.
  task automatic run_held_new_set();
    longint t_axis2;
    int     n2_first = AXES * SET_BEATS + SET_BEATS;

    read_case("held_new_set");
    held_pair_first(1'b0, 0, t_axis2);
    $display("held_new_set: T of axis 2 at edge %0d, first beat of N2 taken at T + %0d",
             t_axis2, coef_take[n2_first] - t_axis2);

    // Later beats of N2 after the beat of axis 2
    wait_written(3, "beat of axis 2");
    watch_set(n2_first + 1, SET_BEATS - 1);
    wait_coef_taken(n2_first + 2, "second beat of N2");
    $display("held_new_set: beat of axis 2 written at T + %0d, second beat of N2 taken at T + %0d",
             beat_write[2] - t_axis2, coef_take[n2_first + 1] - t_axis2);
    if (coef_take[n2_first + 1] <= beat_write[2])
      fail($sformatf("second beat of N2 taken at T + %0d, before the beat of axis 2 at T + %0d",
                     coef_take[n2_first + 1] - t_axis2, beat_write[2] - t_axis2));
    reg_check(A_STATUS, 32'h0B5, 32'h4F5, "N2 open after the beat of axis 2");

    wait_coef_taken(n2_first + SET_BEATS, "N2");
    check_set_rate(n2_first + 1, PASS_SLOT, "held_new_set, N2", SET_BEATS - 1, beat_write[2]);
    check_period(0);

    // N2 from a cold start
    program_period(1);
    expect_period(1);
    push_frame(1, 0, FRAME_BEATS);
    check_period(1);
  endtask

  // A one-beat set follows M2 at once, and the sink holds the beat of axis
  // 1 for 6,000 cycles, so the writes of axis 2 wait that long. COEF_AXIS
  // moves to 1 and back to 2, and a second one-beat set is taken at the
  // edge after the return, the fourth write of axis 2. Z0 for axis 0 must
  // then load at one beat a cycle while those writes wait.
  task automatic run_held_short_sets();
    longint t_axis2;
    longint landing;
    int     short_first = AXES * SET_BEATS + SET_BEATS;
    int     z0_first = short_first + 2;

    read_case("held_short_sets");
    held_pair_first(1'b1, SINK_HOLD, t_axis2);

    // Second one-beat set at the edge after COEF_AXIS returns to 2
    reg_write(A_CTRL, coef_ctrl(1));
    @(posedge pclk);
    #1.0;
    landing = ctrl_landing(CTRL_LEAD);
    coef_at = landing + 1;
    coef_queue.push_back('{gap: 0, last: 1'b1, data: coef_words[SET_BEATS * SET_NEW]});
    repeat (CTRL_LEAD) @(posedge pclk);
    #1.0;
    reg_write(A_CTRL, coef_ctrl(2));
    wait_coef_taken(short_first + 2, "second one-beat set");
    if (coef_take[short_first + 1] != landing + 1)
      fail($sformatf("second one-beat set taken at T + %0d, planned at T + %0d", coef_take[short_first + 1] - t_axis2,
                     landing + 1 - t_axis2));

    // Z0 while the writes of axis 2 wait
    reg_write(A_CTRL, coef_ctrl(0));
    push_set(SET_OTHER, 0, SET_BEATS);
    watch_set(z0_first);
    wait_coef_taken(z0_first + 1, "first beat of Z0");
    $display("held_short_sets: T of axis 2 at edge %0d, one-beat sets taken at T + %0d and T + %0d, Z0 offered at T + %0d, first beat taken at T + %0d",
             t_axis2, coef_take[short_first] - t_axis2, coef_take[short_first + 1] - t_axis2,
             coef_offer[z0_first] - t_axis2, coef_take[z0_first] - t_axis2);
    wait_coef_taken(z0_first + SET_BEATS, "Z0");
    check_set_rate(z0_first, IDLE_SLOT, "held_short_sets, Z0");
    if (beat_write.size() != 2) fail("the output stopped waiting before Z0 was whole");
    wait_clk(20);
    reg_check(A_STATUS, 32'h0B5, 32'h5F5, "Z0 whole, writes of axis 2 held");
    reg_check(A_ERROR, ERROR_SHORT, 32'hF, "after the one-beat sets");
    if (beat_write.size() != 2) fail("the output stopped waiting before STATUS and ERROR were read");

    // The SKIPPED beat of axis 2 lets its last write into the bank
    wait_written(3, "beat of axis 2");
    if (beat_write[2] < sink_open) fail("beat of axis 2 written while the beat of axis 1 waited");
    wait_clk(10);
    reg_check(A_STATUS, 32'h0B0, 32'h0F4, "after the beat of axis 2");
    reg_write(A_ERROR, ERROR_SHORT);
    check_period(0);

    // Z0 from a cold start, axis 2 skipped again
    program_period(1);
    expect_period(1);
    push_frame(1, 0, FRAME_BEATS);
    check_period(1);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    int gap;
    int start;
    int offset;
    int pair;

    gap    = 1;
    start  = 500;
    offset = 0;
    pair   = 0;

    if ($value$plusargs("cases=%s", case_dir)) begin end
    if ($value$plusargs("gap=%d", gap)) begin end
    if ($value$plusargs("start=%d", start)) begin end
    if ($value$plusargs("offset=%d", offset)) begin end
    if ($value$plusargs("pair=%d", pair)) begin end
    keep_going = $test$plusargs("keep_going");
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test given");
      $finish;
    end

    reset_block();
    case (test_name)
      "second_set":      run_second_set(gap, start);
      "held_last":       run_held_last(offset, pair != 0);
      "held_first":      run_held_first();
      "held_new_set":    run_held_new_set();
      "held_short_sets": run_held_short_sets();
      default:           fail("unknown test");
    endcase

    wait_clk(10);
    if (expect_queue.size() != 0) fail($sformatf("%0d expected output beats missing", expect_queue.size()));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  end

  // Watchdog, about twice the longest run
  initial begin
    #(LANES == 8 ? 800us : 500us);
    fail("watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

// ============================================================================
// Eight lanes
// ============================================================================

module darbuka_coef_load_tb8;
  darbuka_coef_load_tb #(.LANES(8)) bench ();
endmodule
