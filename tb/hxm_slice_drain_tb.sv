// ===========================================================================
// hxm_slice_drain_tb.sv  Slice drain spacing under a stream of first beats
// ===========================================================================

module hxm_slice_drain_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int LANES = 8;

  // ---- Sizes and scenario --------------------------------------------------

  localparam int  W             = LANES * 32;
  localparam int  BEATS         = (LANES + 3) / 4;
  localparam real CLOCK_PERIOD  = 0.909;

  localparam int  SLICE         = 1;
  localparam int  WEST          = 0;
  localparam int  DRAIN_SEG     = 2;
  localparam int  DRAIN_BASE    = 0;
  localparam int  ENTRIES       = 16;
  localparam int  STREAM_SEG    = 5;
  localparam int  STREAM_BASE   = 64;
  localparam int  STREAM_LEN    = 448;
  localparam int  STREAM        = 200;
  localparam int  OWN_MASK      = 'h01;
  localparam int  ROW_MASK      = 'h03;
  localparam int  CHANNEL       = 3;
  localparam int  GEOMETRY      = 4095;

  // Scale 4 and shift 2 give back the sum, and the bias sets the bytes of
  // entry n to 16n + lane - 128 once the zero point is added.
  localparam int  SCALE         = 4;
  localparam int  SHIFT         = 2;
  localparam int  ZERO_POINT    = -5;
  localparam int  BIAS          = -123;

  localparam int  TOTAL         = ENTRIES * BEATS;
  localparam int  READY_LIMIT   = 400;
  localparam int  DRAIN_LIMIT   = 4000;
  localparam int  RUN_LIMIT     = 10000;
  localparam int  TAIL_CYCLES   = 40;
  localparam int  SHOWN_ERRORS  = 4;

  // ---- Spacing bound -------------------------------------------------------
  // An entry enters the drain register two cycles after the issue before it
  // and issues at the latest five cycles later: two of waiting, then three
  // until its held S1 cycle reaches the bank write. Issues are so at most
  // seven cycles apart, and the first output beat of an entry comes at most
  // 7 - (BEATS - 1) cycles after the last beat of the entry before.
  localparam int  REFILL        = 2;
  localparam int  URGENT_WAIT   = 2;
  localparam int  WRITE_LAG     = 3;
  localparam int  ISSUE_BOUND   = REFILL + URGENT_WAIT + WRITE_LAG;
  localparam int  GAP_BOUND     = ISSUE_BOUND - (BEATS - 1);

  // ---- Slice ports ---------------------------------------------------------

  logic             clk;
  logic             rst_n;

  logic             core_psum_valid;
  logic             core_psum_ready;
  logic [W-1:0]     core_psum_data;
  logic [8:0]       core_psum_addr;
  logic [2:0]       core_psum_dest;
  logic [3:0]       core_psum_seg;
  logic             core_psum_last;

  logic             core_out_valid;
  logic             core_out_ready;
  logic [31:0]      core_out_data;
  logic [3:0]       core_out_seg;
  logic             core_out_last;

  logic             xo_valid;
  logic             xo_ready;
  logic [W-1:0]     xo_data;
  logic [8:0]       xo_addr;
  logic [3:0]       xo_seg;
  logic [2:0]       xo_dest;
  logic             xo_last;

  logic             xi_valid;
  logic             xi_ready;
  logic [W-1:0]     xi_data;
  logic [8:0]       xi_addr;
  logic [3:0]       xi_seg;
  logic [2:0]       xi_src;
  logic             xi_last;

  logic             dtk_out_valid;
  logic [3:0]       dtk_out_seg;

  logic             cfg_valid;
  logic [11:0]      cfg_addr;
  logic [31:0]      cfg_data;

  logic             err;
  logic [3:0]       scan_out;

  hxm_slice #(
    .LANES (LANES)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .slice_id        (3'(SLICE)),
    .core_psum_valid (core_psum_valid),
    .core_psum_ready (core_psum_ready),
    .core_psum_data  (core_psum_data),
    .core_psum_addr  (core_psum_addr),
    .core_psum_dest  (core_psum_dest),
    .core_psum_seg   (core_psum_seg),
    .core_psum_last  (core_psum_last),
    .core_out_valid  (core_out_valid),
    .core_out_ready  (core_out_ready),
    .core_out_data   (core_out_data),
    .core_out_seg    (core_out_seg),
    .core_out_last   (core_out_last),
    .xo_valid        (xo_valid),
    .xo_ready        (xo_ready),
    .xo_data         (xo_data),
    .xo_addr         (xo_addr),
    .xo_seg          (xo_seg),
    .xo_dest         (xo_dest),
    .xo_last         (xo_last),
    .xi_valid        (xi_valid),
    .xi_ready        (xi_ready),
    .xi_data         (xi_data),
    .xi_addr         (xi_addr),
    .xi_seg          (xi_seg),
    .xi_src          (xi_src),
    .xi_last         (xi_last),
    .dtk_out_valid   (dtk_out_valid),
    .dtk_out_seg     (dtk_out_seg),
    .dtk_in_valid    (5'b00000),
    .dtk_in_seg      (20'd0),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .err             (err),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (4'b0000),
    .scan_out        (scan_out)
  );

  // ---- Clock ---------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #(CLOCK_PERIOD / 2.0) clk = ~clk;
  end

  // ---- Bench state ---------------------------------------------------------

  int               cycle;
  bit               checking;
  int               errors;
  int               case_errors;
  string            case_name;

  int               beats_seen;
  int               stray_beats;
  int               drained_tokens;
  int               beat_cycle [TOTAL];
  logic [31:0]      beat_data  [TOTAL];
  logic             beat_last  [TOTAL];

  int               largest;
  int               case_gap;
  int               token_cycle;
  int               stream_end;

  // ---- Reporting -----------------------------------------------------------

  function automatic void error(input string message);
    errors      = errors + 1;
    case_errors = case_errors + 1;
    if (case_errors <= SHOWN_ERRORS) begin
      $display("DRAIN ERROR LANES %0d %s, cycle %0d: %s", LANES, case_name, cycle, message);
    end
  endfunction

  // ---- Expected outputs ----------------------------------------------------

  function automatic int lane_sum(input int entry, input int lane);
    return 16 * entry + lane + BIAS;
  endfunction

  function automatic logic [W-1:0] entry_data(input int entry);
    logic [W-1:0] data;

    for (int lane = 0; lane < LANES; lane++) begin
      data[32*lane +: 32] = 32'(lane_sum(entry, lane));
    end
    return data;
  endfunction

  function automatic logic [W-1:0] stream_data(input int index);
    logic [W-1:0] data;

    for (int lane = 0; lane < LANES; lane++) begin
      data[32*lane +: 32] = 32'(1000 * index + lane);
    end
    return data;
  endfunction

  // Round half up after the shift, then zero point and clamp
  function automatic logic [7:0] requantize(input int acc);
    longint product;
    longint rounded;
    longint level;

    product = longint'(acc) * SCALE;
    rounded = SHIFT == 0 ? product : (product + (longint'(1) << (SHIFT - 1))) >>> SHIFT;
    level   = rounded + ZERO_POINT;
    if (level > 127) begin
      level = 127;
    end
    if (level < -128) begin
      level = -128;
    end
    return 8'(level);
  endfunction

  // Slots past the last lane carry the zero point
  function automatic logic [31:0] expected_beat(input int index);
    logic [31:0] data;
    int          entry;
    int          lane;

    entry = index / BEATS;
    for (int k = 0; k < 4; k++) begin
      lane = 4 * (index % BEATS) + k;
      data[8*k +: 8] = lane < LANES ? requantize(lane_sum(entry, lane)) : 8'(ZERO_POINT);
    end
    return data;
  endfunction

  // ---- Output monitor ------------------------------------------------------
  // The bench drives and samples the ports at the falling edge, where every
  // slice output is settled, so that no input races the rising edge.

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= RUN_LIMIT) begin
      $display("DRAIN ERROR LANES %0d %s, cycle %0d: run not finished within %0d cycles", LANES, case_name, cycle, RUN_LIMIT);
      $display("DRAIN FAIL");
      $finish;
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      if (^{core_out_valid, dtk_out_valid, err, core_psum_ready, xi_ready} === 1'bx) begin
        error("unknown value on a handshake, token or error output");
      end
      if (err === 1'b1) begin
        error("err pulse");
      end
      if (xo_valid === 1'b1) begin
        error("beat on xo with no neighbour traffic sent");
      end

      if (core_out_valid === 1'b1 && core_out_ready) begin
        if (core_out_seg !== 4'(DRAIN_SEG)) begin
          stray_beats <= stray_beats + 1;
        end
        else if (beats_seen >= TOTAL) begin
          error($sformatf("extra beat of segment %0d", DRAIN_SEG));
        end
        else begin
          beat_cycle[beats_seen] <= cycle;
          beat_data[beats_seen]  <= core_out_data;
          beat_last[beats_seen]  <= core_out_last;
          beats_seen             <= beats_seen + 1;
        end
      end

      if (dtk_out_valid === 1'b1) begin
        if (dtk_out_seg === 4'(DRAIN_SEG)) begin
          drained_tokens <= drained_tokens + 1;
        end
        else begin
          error($sformatf("drained token of segment %0d", dtk_out_seg));
        end
      end
    end
  end

  // ---- Port tasks ----------------------------------------------------------

  task automatic idle(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic write(input int address, input int value);
    cfg_valid = 1'b1;
    cfg_addr  = 12'(address);
    cfg_data  = 32'(value);
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  task automatic set_segment(input int segment, input int base, input int length, input int mask,
                             input int chan, input int cols, input int rows);
    write(4 * segment,     base | (length << 16));
    write(4 * segment + 1, mask | (chan << 8));
    write(4 * segment + 2, 0);
    write(4 * segment + 3, cols | (rows << 8));
  endtask

  task automatic send_local(input logic [W-1:0] data, input int address, input int segment, input bit last);
    core_psum_valid = 1'b1;
    core_psum_data  = data;
    core_psum_addr  = 9'(address);
    core_psum_dest  = 3'(SLICE);
    core_psum_seg   = 4'(segment);
    core_psum_last  = last;
    while (!core_psum_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    core_psum_valid = 1'b0;
  endtask

  task automatic send_inbound(input logic [W-1:0] data, input int address, input int segment, input bit last);
    xi_valid = 1'b1;
    xi_data  = data;
    xi_addr  = 9'(address);
    xi_seg   = 4'(segment);
    xi_src   = 3'(WEST);
    xi_last  = last;
    while (!xi_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    xi_valid = 1'b0;
  endtask

  // ---- Reset and configuration ---------------------------------------------

  task automatic reset_slice();
    checking        = 1'b0;
    rst_n           = 1'b0;
    core_psum_valid = 1'b0;
    xi_valid        = 1'b0;
    cfg_valid       = 1'b0;
    idle(4);
    rst_n = 1'b1;
    idle(2);
    beats_seen     = 0;
    stray_beats    = 0;
    drained_tokens = 0;
    checking       = 1'b1;
  endtask

  // Written during the bank zeroing, which leaves the registers alone
  task automatic configure();
    set_segment(DRAIN_SEG, DRAIN_BASE, ENTRIES, OWN_MASK, CHANNEL, ENTRIES, 1);
    set_segment(STREAM_SEG, STREAM_BASE, STREAM_LEN, ROW_MASK, CHANNEL, 0, 0);
    write('h040, GEOMETRY | (GEOMETRY << 16));
    write('h100 + CHANNEL, SCALE | (SHIFT << 16) | ((ZERO_POINT & 'hFF) << 22));
  endtask

  task automatic wait_ready();
    int waited;

    waited = 0;
    while (!(core_psum_ready && xi_ready) && waited < READY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= READY_LIMIT) begin
      error($sformatf("core_psum_ready and xi_ready not high %0d cycles after reset", READY_LIMIT));
    end
  endtask

  // ---- One case ------------------------------------------------------------

  task automatic run_case(input bit inbound, input bit bank);
    int gap;

    if (inbound) begin
      case_name = $sformatf("inbound bank %0d", bank);
    end
    else begin
      case_name = $sformatf("local bank %0d", bank);
    end
    case_errors = 0;

    reset_slice();
    configure();
    wait_ready();

    // Segment 2, token on its last entry
    for (int entry = 0; entry < ENTRIES; entry++) begin
      send_local(entry_data(entry), DRAIN_BASE + entry, DRAIN_SEG, entry == ENTRIES - 1);
    end
    token_cycle = cycle;

    // First beats into one bank, one offered every cycle
    for (int k = 0; k < STREAM; k++) begin
      if (inbound) begin
        send_inbound(stream_data(k), STREAM_BASE + 2 * k + bank, STREAM_SEG, 1'b0);
      end
      else begin
        send_local(stream_data(k), STREAM_BASE + 2 * k + bank, STREAM_SEG, 1'b0);
      end
    end
    stream_end = cycle;

    while (beats_seen < TOTAL && cycle - token_cycle < DRAIN_LIMIT) begin
      @(negedge clk);
    end
    idle(TAIL_CYCLES);

    // Count, order and values
    if (beats_seen != TOTAL) begin
      error($sformatf("%0d of %0d beats of segment %0d within %0d cycles of its token",
                      beats_seen, TOTAL, DRAIN_SEG, DRAIN_LIMIT));
    end
    for (int b = 0; b < beats_seen; b++) begin
      if (beat_data[b] !== expected_beat(b)) begin
        error($sformatf("beat %0d (entry %0d) is %h, expected %h", b, b / BEATS, beat_data[b], expected_beat(b)));
      end
      if (beat_last[b] !== (b == TOTAL - 1)) begin
        error($sformatf("beat %0d has core_out_last %b", b, beat_last[b]));
      end
    end
    if (stray_beats != 0) begin
      error($sformatf("%0d output beats of other segments", stray_beats));
    end
    if (drained_tokens != 1) begin
      error($sformatf("%0d drained tokens of segment %0d", drained_tokens, DRAIN_SEG));
    end

    // Spacing from the first beat to the last
    case_gap = 0;
    for (int b = 1; b < beats_seen; b++) begin
      gap = beat_cycle[b] - beat_cycle[b-1];
      if (gap > case_gap) begin
        case_gap = gap;
      end
      if (gap > GAP_BOUND) begin
        error($sformatf("beats %0d and %0d are %0d cycles apart, bound %0d", b - 1, b, gap, GAP_BOUND));
      end
    end
    if (case_gap > largest) begin
      largest = case_gap;
    end

    // A stream that ends first leaves the later entries unchallenged
    if (beats_seen > 0 && stream_end <= beat_cycle[beats_seen-1]) begin
      error($sformatf("stream ended at cycle %0d, before the last beat at cycle %0d",
                      stream_end, beat_cycle[beats_seen-1]));
    end

    $display("DRAIN CASE LANES %0d %-14s  gap %0d, first beat %0d and last %0d cycles after the token, stream %0d cycles, %0s",
             LANES, case_name, case_gap,
             beats_seen > 0 ? beat_cycle[0] - token_cycle : -1,
             beats_seen > 0 ? beat_cycle[beats_seen-1] - token_cycle : -1,
             stream_end - token_cycle, case_errors == 0 ? "pass" : "FAIL");
  endtask

  // ---- Run -----------------------------------------------------------------

  initial begin
    cycle           = 0;
    checking        = 1'b0;
    errors          = 0;
    largest         = 0;
    rst_n           = 1'b0;
    core_psum_valid = 1'b0;
    core_psum_data  = '0;
    core_psum_addr  = '0;
    core_psum_dest  = '0;
    core_psum_seg   = '0;
    core_psum_last  = 1'b0;
    core_out_ready  = 1'b1;
    xo_ready        = 1'b1;
    xi_valid        = 1'b0;
    xi_data         = '0;
    xi_addr         = '0;
    xi_seg          = '0;
    xi_src          = '0;
    xi_last         = 1'b0;
    cfg_valid       = 1'b0;
    cfg_addr        = '0;
    cfg_data        = '0;
    @(negedge clk);

    run_case(1'b0, 1'b0);
    run_case(1'b0, 1'b1);
    run_case(1'b1, 1'b0);
    run_case(1'b1, 1'b1);

    $display("DRAIN LANES %0d BEATS %0d bound %0d largest %0d errors %0d", LANES, BEATS, GAP_BOUND, largest, errors);
    if (errors == 0) begin
      $display("DRAIN PASS");
    end
    else begin
      $display("DRAIN FAIL");
    end
    $finish;
  end

endmodule
