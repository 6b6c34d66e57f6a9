// ===========================================================================
// hxm_top_tb.sv  Self-checking testbench of the merge cluster
// ===========================================================================

module hxm_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import hxm_ref_pkg::*;

  // ---- Limits --------------------------------------------------------------

  localparam int ORDER_MARGIN   = 4;
  localparam int ERROR_EDGES    = 8;
  localparam int READY_EDGES    = 3;
  localparam int ZERO_CYCLES    = 256;
  localparam int ZERO_LATEST    = 264;
  localparam int FAB_RISE_LIMIT = 64;
  localparam int RELEASE_LIMIT  = 6000;
  localparam int QUEUE          = 4096;
  localparam int PACKETS        = 4096;
  localparam int WINDOW         = 2000;
  localparam int PLAN           = 16;
  localparam int PROBE_SLICE    = 6;
  localparam int REPLAY_SLICE   = 1;
  localparam int SEEN           = 4;
  localparam int BOUND_SEGMENTS = 3;
  localparam int BOUND_FIRST    = 4;
  localparam int BOUND_LAST     = 64;
  localparam int MEET_BEATS     = 160;
  localparam int MEET_WINDOW    = 80;
  localparam int STREAM_BEATS   = 160;
  localparam int STREAM_WINDOW  = 100;
  localparam int FAIR_WINDOW    = 600;
  localparam int FAIR_SLACK     = 6;
  localparam int STALL_CYCLES   = 400;
  localparam int URGENT_LIMIT   = 30;
  localparam int TURN_BEATS     = 160;
  localparam int TURN_WINDOW    = 200;
  localparam int TURN_FLOOR     = 20;
  localparam int TURN_SLACK     = 4;
  localparam int DRAIN_ENTRIES  = 16;
  localparam int DRAIN_STREAM   = 200;
  localparam int DRAIN_BOUND    = 77;
  localparam int DRAIN_STEP     = 5;
  localparam int DRAIN_GAP      = 6;
  localparam int STREAM_ENTRIES = 448;
  localparam int BURST_PACKETS  = 12;
  localparam int TABLE_ENTRIES  = 13;
  localparam int TABLE_SEGMENT  = 6;
  localparam int TABLE_BASE     = 400;
  localparam int TABLE_CHANNEL  = 160;
  localparam int FALL_WATCH     = 200;
  localparam int FORWARD_WINDOW = 100;
  localparam int ALTERNATE_BEATS  = 400;
  localparam int ALTERNATE_LEAD   = 50;
  localparam int ALTERNATE_WINDOW = 200;
  localparam int ALTERNATE_OFFSET = 3;
  localparam int LOG            = 64;

  localparam real MIX_FLOOR     = 2.0;
  localparam real BOUND_FLOOR   = 49.0;
  localparam real RATE_FLOOR    = 98.0;
  localparam real MERGE_FLOOR   = 98.0;
  localparam real SAMPLE_MARGIN = 0.1;
  localparam real FABRIC_PULSE  = 9.2;

  localparam int ERR_LOW        = 0;
  localparam int ERR_HIGH       = 1;
  localparam int ERR_RISING     = 2;
  localparam int ERR_FALLING    = 3;
  localparam int ERR_FREE       = 4;

  // ---- Run settings --------------------------------------------------------

  string            test_name;
  string            current_test;
  bit               strict_edges;
  int               seed;
  real              clock_period;
  real              clock_high;
  real              fabric_period;
  real              fabric_high;
  real              fabric_phase;
  real              reset_hold;
  int               apply_edges;
  int               watchdog_cycles;
  longint unsigned  random_state;

  // Set before time zero, so that no process starts on a random value
  bit               clocks_ready = 1'b0;
  bit               started      = 1'b0;
  bit               finished     = 1'b0;

  // ---- Clocks, resets and ports --------------------------------------------

  logic             clk;
  logic             fab_clk;
  logic             rst_n;
  logic             fab_rst_n;

  logic             psum_valid [SLICES];
  logic             psum_ready [SLICES];
  logic [WIDTH-1:0] psum_data  [SLICES];
  logic [8:0]       psum_addr  [SLICES];
  logic [2:0]       psum_dest  [SLICES];
  logic [3:0]       psum_seg   [SLICES];
  logic             psum_last  [SLICES];
  logic             out_valid  [SLICES];
  logic             out_ready  [SLICES];
  logic [31:0]      out_data   [SLICES];
  logic [3:0]       out_seg    [SLICES];
  logic             out_last   [SLICES];

  logic             cfg_valid;
  logic             cfg_ready;
  logic [63:0]      cfg_data;
  logic             err_irq;
  logic             scan_en;
  logic             test_mode;
  logic [33:0]      scan_in;
  logic [33:0]      scan_out;

  // ---- Design under test ---------------------------------------------------

  hxm_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .fab_clk            (fab_clk),
    .fab_rst_n          (fab_rst_n),
    .core0_psum_valid   (psum_valid[0]),
    .core0_psum_ready   (psum_ready[0]),
    .core0_psum_data    (psum_data[0]),
    .core0_psum_addr    (psum_addr[0]),
    .core0_psum_dest    (psum_dest[0]),
    .core0_psum_seg     (psum_seg[0]),
    .core0_psum_last    (psum_last[0]),
    .core0_out_valid    (out_valid[0]),
    .core0_out_ready    (out_ready[0]),
    .core0_out_data     (out_data[0]),
    .core0_out_seg      (out_seg[0]),
    .core0_out_last     (out_last[0]),
    .core1_psum_valid   (psum_valid[1]),
    .core1_psum_ready   (psum_ready[1]),
    .core1_psum_data    (psum_data[1]),
    .core1_psum_addr    (psum_addr[1]),
    .core1_psum_dest    (psum_dest[1]),
    .core1_psum_seg     (psum_seg[1]),
    .core1_psum_last    (psum_last[1]),
    .core1_out_valid    (out_valid[1]),
    .core1_out_ready    (out_ready[1]),
    .core1_out_data     (out_data[1]),
    .core1_out_seg      (out_seg[1]),
    .core1_out_last     (out_last[1]),
    .core2_psum_valid   (psum_valid[2]),
    .core2_psum_ready   (psum_ready[2]),
    .core2_psum_data    (psum_data[2]),
    .core2_psum_addr    (psum_addr[2]),
    .core2_psum_dest    (psum_dest[2]),
    .core2_psum_seg     (psum_seg[2]),
    .core2_psum_last    (psum_last[2]),
    .core2_out_valid    (out_valid[2]),
    .core2_out_ready    (out_ready[2]),
    .core2_out_data     (out_data[2]),
    .core2_out_seg      (out_seg[2]),
    .core2_out_last     (out_last[2]),
    .core3_psum_valid   (psum_valid[3]),
    .core3_psum_ready   (psum_ready[3]),
    .core3_psum_data    (psum_data[3]),
    .core3_psum_addr    (psum_addr[3]),
    .core3_psum_dest    (psum_dest[3]),
    .core3_psum_seg     (psum_seg[3]),
    .core3_psum_last    (psum_last[3]),
    .core3_out_valid    (out_valid[3]),
    .core3_out_ready    (out_ready[3]),
    .core3_out_data     (out_data[3]),
    .core3_out_seg      (out_seg[3]),
    .core3_out_last     (out_last[3]),
    .core4_psum_valid   (psum_valid[4]),
    .core4_psum_ready   (psum_ready[4]),
    .core4_psum_data    (psum_data[4]),
    .core4_psum_addr    (psum_addr[4]),
    .core4_psum_dest    (psum_dest[4]),
    .core4_psum_seg     (psum_seg[4]),
    .core4_psum_last    (psum_last[4]),
    .core4_out_valid    (out_valid[4]),
    .core4_out_ready    (out_ready[4]),
    .core4_out_data     (out_data[4]),
    .core4_out_seg      (out_seg[4]),
    .core4_out_last     (out_last[4]),
    .core5_psum_valid   (psum_valid[5]),
    .core5_psum_ready   (psum_ready[5]),
    .core5_psum_data    (psum_data[5]),
    .core5_psum_addr    (psum_addr[5]),
    .core5_psum_dest    (psum_dest[5]),
    .core5_psum_seg     (psum_seg[5]),
    .core5_psum_last    (psum_last[5]),
    .core5_out_valid    (out_valid[5]),
    .core5_out_ready    (out_ready[5]),
    .core5_out_data     (out_data[5]),
    .core5_out_seg      (out_seg[5]),
    .core5_out_last     (out_last[5]),
    .core6_psum_valid   (psum_valid[6]),
    .core6_psum_ready   (psum_ready[6]),
    .core6_psum_data    (psum_data[6]),
    .core6_psum_addr    (psum_addr[6]),
    .core6_psum_dest    (psum_dest[6]),
    .core6_psum_seg     (psum_seg[6]),
    .core6_psum_last    (psum_last[6]),
    .core6_out_valid    (out_valid[6]),
    .core6_out_ready    (out_ready[6]),
    .core6_out_data     (out_data[6]),
    .core6_out_seg      (out_seg[6]),
    .core6_out_last     (out_last[6]),
    .core7_psum_valid   (psum_valid[7]),
    .core7_psum_ready   (psum_ready[7]),
    .core7_psum_data    (psum_data[7]),
    .core7_psum_addr    (psum_addr[7]),
    .core7_psum_dest    (psum_dest[7]),
    .core7_psum_seg     (psum_seg[7]),
    .core7_psum_last    (psum_last[7]),
    .core7_out_valid    (out_valid[7]),
    .core7_out_ready    (out_ready[7]),
    .core7_out_data     (out_data[7]),
    .core7_out_seg      (out_seg[7]),
    .core7_out_last     (out_last[7]),
    .fab_cfg_valid      (cfg_valid),
    .fab_cfg_ready      (cfg_ready),
    .fab_cfg_data       (cfg_data),
    .err_irq            (err_irq),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // ---- Next port values ----------------------------------------------------

  logic             next_valid [SLICES];
  logic [WIDTH-1:0] next_data  [SLICES];
  logic [8:0]       next_addr  [SLICES];
  logic [2:0]       next_dest  [SLICES];
  logic [3:0]       next_seg   [SLICES];
  logic             next_last  [SLICES];
  logic             next_ready [SLICES];
  logic             next_cfg_valid;
  logic [63:0]      next_cfg_data;

  // ---- Bench ---------------------------------------------------------------

  // ---- Bench state ---------------------------------------------------------

  // beat queues of the cores
  logic [WIDTH-1:0] queue_data    [SLICES][QUEUE];
  logic [8:0]       queue_addr    [SLICES][QUEUE];
  logic [2:0]       queue_dest    [SLICES][QUEUE];
  logic [3:0]       queue_seg     [SLICES][QUEUE];
  logic             queue_last    [SLICES][QUEUE];
  int               queue_head    [SLICES];
  int               queue_tail    [SLICES];
  int               gap_percent   [SLICES];
  int               ready_percent [SLICES];
  bit               accepted_now  [SLICES];

  // configuration packets
  logic [63:0]      packet_data   [PACKETS];
  int               packet_head;
  int               packet_tail;
  int               packet_gap_percent;
  int               last_deadline;

  // resets
  int               cycle;
  int               core_low_edges;
  int               core_high_edges;
  int               fabric_low_edges;
  int               core_low_fabric_edges;
  int               fabric_high_edges;
  bit               fabric_ready_seen;
  real              core_fall_time;
  real              fabric_fall_time;
  real              fabric_rise_time;
  real              core_fall_gap;
  real              fabric_fall_gap;
  bit               ready_seen    [SLICES];

  // output checking
  bit               out_open      [SLICES];
  int               out_record    [SLICES];
  int               out_beat      [SLICES];
  logic [31:0]      out_first     [SLICES];
  bit               held_valid    [SLICES];
  logic [31:0]      held_data     [SLICES];
  logic [3:0]       held_seg      [SLICES];
  logic             held_last     [SLICES];
  int               opened        [SLICES][SEGMENTS];
  int               closed        [SLICES][SEGMENTS];
  int               segments_out  [SLICES];

  // err_irq expectation
  int               err_state;
  int               err_deadline;
  int               clear_deadline;

  // counts and measurements
  int               accepted_total;
  int               accepted_by   [SLICES];
  int               accept_log    [SLICES][LOG];
  int               output_total;
  int               outputs_by    [SLICES];
  int               errors_seen;
  bit               window_open;
  int               window_cycles;
  int               window_accepted;
  int               window_outputs;
  int               watch_core;
  int               watch_slice;
  int               watch_accept;
  int               watch_valid;

  // traffic plans
  int               block_of      [SLICES][4];
  int               partner_of    [SLICES];
  int               plan_count    [SLICES];
  int               plan_dest     [SLICES][PLAN];
  int               plan_seg      [SLICES][PLAN];
  int               plan_base     [SLICES][PLAN];
  int               plan_len      [SLICES][PLAN];
  int               random_segments;
  int               random_slice  [32];
  int               random_segment[32];
  int               random_base   [32];
  int               random_length [32];
  int               random_sources[32][4];
  int               random_source_count[32];

  // entries output by the replay slice, oldest first
  logic [63:0]      seen_value    [ENTRIES][SEEN];
  int               seen_count    [ENTRIES];

  class hxm_runner extends hxm_model;

    // ---- Random numbers ----------------------------------------------------

    function int unsigned random_word();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[31:0] ^ random_state[63:32];
    endfunction

    function int random_below(input int limit);
      return int'(random_word() % limit);
    endfunction

    // Uniform in [-2^bits, 2^bits)
    function int random_signed(input int bits);
      return int'(random_word()) >>> (31 - bits);
    endfunction

    function logic [WIDTH-1:0] random_lanes(input int bits);
      logic [WIDTH-1:0] value;
      int               lane;

      for (lane = 0; lane < LANES; lane++) begin
        value[32*lane +: 32] = random_signed(bits);
      end
      return value;
    endfunction

    // ---- Failure and pass --------------------------------------------------

    function void fail(input string message);
      if (!finished) begin
        finished = 1'b1;
        $display("BENCH FAIL test=%s seed=%0d at %0t ps, clk cycle %0d: %s", test_name, seed, $time, cycle, message);
        $finish;
      end
    endfunction

    function void note(input string message);
      if (!finished) begin
        $display("[%0d] %s: %s", cycle, current_test, message);
      end
    endfunction

    // ---- Stimulus queues ---------------------------------------------------

    task beat(input int core, input logic [WIDTH-1:0] data, input int address, input int dest,
              input int segment, input bit last);
      int               index;

      if (queue_tail[core] - queue_head[core] >= QUEUE) begin
        fail($sformatf("bench: beat queue of core %0d overflows", core));
      end
      index = queue_tail[core] % QUEUE;
      queue_data[core][index] = data;
      queue_addr[core][index] = address[8:0];
      queue_dest[core][index] = dest[2:0];
      queue_seg[core][index]  = segment[3:0];
      queue_last[core][index] = last;
      queue_tail[core]        = queue_tail[core] + 1;
    endtask

    // Consecutive entries from one core, token on the final beat if asked
    task part(input int core, input int dest, input int segment, input int first, input int count,
              input int bits, input bit token);
      int               k;

      for (k = 0; k < count; k++) begin
        beat(core, random_lanes(bits), first + k, dest, segment, token && k == count - 1);
      end
    endtask

    task send_packet(input logic [63:0] value);
      if (packet_tail - packet_head >= PACKETS) begin
        fail("bench: packet queue overflows");
      end
      packet_data[packet_tail % PACKETS] = value;
      packet_tail = packet_tail + 1;
    endtask

    task write(input logic [7:0] slices, input int address, input logic [31:0] value);
      send_packet(packet(OPCODE_WRITE, slices, address[11:0], value));
    endtask

    task set_segment(input int slice, input int segment, input int base, input int length,
                     input logic [5:0] mask, input int channel, input int x0, input int y0,
                     input int columns, input int rows);
      logic [31:0]      word0;
      logic [31:0]      word1;
      logic [31:0]      word2;
      logic [31:0]      word3;

      word0        = '0;
      word0[8:0]   = base[8:0];
      word0[25:16] = length[9:0];
      word1        = '0;
      word1[5:0]   = mask;
      word1[15:8]  = channel[7:0];
      word2        = '0;
      word2[11:0]  = x0[11:0];
      word2[27:16] = y0[11:0];
      word3        = '0;
      word3[4:0]   = columns[4:0];
      word3[15:8]  = rows[7:0];
      write(8'(1 << slice), 4 * segment + 0, word0);
      write(8'(1 << slice), 4 * segment + 1, word1);
      write(8'(1 << slice), 4 * segment + 2, word2);
      write(8'(1 << slice), 4 * segment + 3, word3);
    endtask

    task set_geometry(input logic [7:0] slices, input int width, input int height);
      logic [31:0]      value;

      value        = '0;
      value[11:0]  = width[11:0];
      value[27:16] = height[11:0];
      write(slices, ADDRESS_GEOMETRY, value);
    endtask

    task set_table(input logic [7:0] slices, input int channel, input logic [31:0] entry);
      write(slices, int'(ADDRESS_TABLE) + channel, entry);
    endtask

    // Table entries that map sums of about 2^bits onto the INT8 range
    task load_table(input logic [7:0] slices, input int bits);
      int               c;

      for (c = 0; c < CHANNELS; c++) begin
        set_table(slices, c, table_entry(16384 + random_below(49152), bits + 8 + random_below(3),
                                         random_below(61) - 30));
      end
    endtask

    task command_release(input int slice, input int segment);
      write(8'(1 << slice), ADDRESS_RELEASE, segment);
    endtask

    task clear_error();
      send_packet(packet(OPCODE_CLEAR, 8'h00, 12'h000, 32'h0));
    endtask

    // ---- Waiting -----------------------------------------------------------

    function bit beats_pending();
      int               i;

      for (i = 0; i < SLICES; i++) begin
        if (queue_tail[i] != queue_head[i] || psum_valid[i]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit outputs_pending();
      int               d;

      for (d = 0; d < SLICES; d++) begin
        if (this.outstanding(d) != 0 || out_open[d]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit packets_pending();
      return packet_tail != packet_head || cfg_valid || cycle <= last_deadline + 2;
    endfunction

    function string pending_text();
      string            text;
      int               i;
      int               d;
      int               r;

      text = "";
      for (i = 0; i < SLICES; i++) begin
        if (queue_tail[i] != queue_head[i]) begin
          text = {text, $sformatf(" core%0d has %0d beats queued (head to slice %0d segment %0d);", i,
                                  queue_tail[i] - queue_head[i], queue_dest[i][queue_head[i] % QUEUE],
                                  queue_seg[i][queue_head[i] % QUEUE])};
        end
      end
      for (d = 0; d < SLICES; d++) begin
        for (r = record_head[d]; r < record_tail[d]; r++) begin
          if (!record_done[d][r % RECORDS]) begin
            text = {text, $sformatf(" slice %0d segment %0d released at cycle %0d not drained;", d,
                                    record_segment[d][r % RECORDS], record_cycle[d][r % RECORDS])};
          end
        end
      end
      if (packet_tail != packet_head) begin
        text = {text, $sformatf(" %0d packets not accepted;", packet_tail - packet_head)};
      end
      return text;
    endfunction

    task idle(input int count);
      repeat (count) @(posedge clk);
    endtask

    task settle_packets(input int limit);
      int               begin_cycle;

      begin_cycle = cycle;
      while (packets_pending()) begin
        @(posedge clk);
        if (cycle - begin_cycle > limit) begin
          fail($sformatf("configuration packets not taken within %0d cycles:%s", limit, pending_text()));
        end
      end
    endtask

    task quiet(input int limit, input string what);
      int               begin_cycle;

      begin_cycle = cycle;
      while (beats_pending() || outputs_pending() || packets_pending()) begin
        @(posedge clk);
        if (cycle - begin_cycle > limit) begin
          fail($sformatf("%s: traffic not finished within %0d cycles:%s", what, limit, pending_text()));
        end
      end
    endtask

    task wait_beats(input int limit, input string what);
      int               begin_cycle;

      begin_cycle = cycle;
      while (beats_pending()) begin
        @(posedge clk);
        if (cycle - begin_cycle > limit) begin
          fail($sformatf("%s: beats not accepted within %0d cycles:%s", what, limit, pending_text()));
        end
      end
    endtask

    task wait_opened(input int slice, input int segment, input int count, input int limit);
      int               begin_cycle;

      begin_cycle = cycle;
      while (opened[slice][segment] < count) begin
        @(posedge clk);
        if (cycle - begin_cycle > limit) begin
          fail($sformatf("slice %0d gave no output for segment %0d within %0d cycles:%s", slice, segment, limit,
                         pending_text()));
        end
      end
    endtask

    task wait_closed(input int slice, input int segment, input int count, input int limit);
      int               begin_cycle;

      begin_cycle = cycle;
      while (closed[slice][segment] < count) begin
        @(posedge clk);
        if (cycle - begin_cycle > limit) begin
          fail($sformatf("slice %0d did not finish segment %0d within %0d cycles:%s", slice, segment, limit,
                         pending_text()));
        end
      end
    endtask

    task expect_error_flag(input bit value, input string what);
      idle(ERROR_EDGES + 4);
      if (err_irq !== value) begin
        fail($sformatf("%s: err_irq is %b, expected %b", what, err_irq, value));
      end
    endtask

    task clear_error_flag();
      clear_error();
      settle_packets(200);
      idle(4);
      if (err_irq !== 1'b0) begin
        fail("err_irq still high after a clear packet was applied");
      end
    endtask

    // ---- Core clock engine -------------------------------------------------

    function void core_reset_cycle();
      int               i;

      core_high_edges = 0;
      if (core_low_edges < 1000000) begin
        core_low_edges = core_low_edges + 1;
      end
      for (i = 0; i < SLICES; i++) begin
        ready_seen[i] = 1'b0;
        out_open[i]   = 1'b0;
        held_valid[i] = 1'b0;
        if (core_low_edges > READY_EDGES) begin
          if (psum_ready[i] !== 1'b0) begin
            fail($sformatf("core%0d_psum_ready is %b %0d clk edges after rst_n fell", i, psum_ready[i],
                           core_low_edges - 1));
          end
          if (out_valid[i] !== 1'b0) begin
            fail($sformatf("core%0d_out_valid is %b %0d clk edges after rst_n fell", i, out_valid[i],
                           core_low_edges - 1));
          end
        end
      end
      if (core_low_edges > READY_EDGES) begin
        if (err_irq !== 1'b0) begin
          fail($sformatf("err_irq is %b %0d clk edges after rst_n fell", err_irq, core_low_edges - 1));
        end
        err_state = ERR_LOW;
      end
    endfunction

    function void check_zeroing();
      int               i;

      for (i = 0; i < SLICES; i++) begin
        if (psum_ready[i] === 1'b1) begin
          if (core_high_edges <= ZERO_CYCLES && !ready_seen[i]) begin
            fail($sformatf("core%0d_psum_ready rose %0d clk edges after rst_n rose, before the %0d-cycle zeroing",
                           i, core_high_edges - 1, ZERO_CYCLES));
          end
          ready_seen[i] = 1'b1;
        end
        if (core_high_edges == ZERO_LATEST + 1 && !ready_seen[i]) begin
          fail($sformatf("core%0d_psum_ready not high within %0d clk cycles after rst_n rose", i, ZERO_LATEST));
        end
      end
    endfunction

    function void take_beats();
      int               i;
      int               error;

      for (i = 0; i < SLICES; i++) begin
        accepted_now[i] = 1'b0;
        if (psum_valid[i] === 1'b1 && psum_ready[i] === 1'b1) begin
          if (queue_head[i] == queue_tail[i]) begin
            fail($sformatf("bench: core%0d transfer without a queued beat", i));
            return;
          end
          error = this.accept_beat(i, psum_data[i], int'(psum_addr[i]), int'(psum_dest[i]), int'(psum_seg[i]),
                              psum_last[i], cycle);
          if (error != ERROR_NONE) begin
            errors_seen = errors_seen + 1;
            err_cause();
          end
          if (watch_core == i && psum_last[i] && watch_accept < 0) begin
            watch_accept = cycle;
          end
          queue_head[i]   = queue_head[i] + 1;
          accepted_now[i] = 1'b1;
          accepted_total  = accepted_total + 1;
          accept_log[i][accepted_by[i] % LOG] = cycle;
          accepted_by[i]  = accepted_by[i] + 1;
          if (window_open) begin
            window_accepted = window_accepted + 1;
          end
        end
      end
    endfunction

    function int find_record(input int slice, input int segment);
      int               r;

      for (r = record_head[slice]; r < record_tail[slice]; r++) begin
        if (!record_done[slice][r % RECORDS] && record_segment[slice][r % RECORDS] == segment) begin
          return r % RECORDS;
        end
      end
      return -1;
    endfunction

    function string choices_text(input int slice, input int record, input int n);
      int               choice;
      string            text;
      int               q;

      choice = record_choice[slice][record][n];
      if (choice == CHOICE_SINGLE) begin
        return $sformatf("%016h", record_value[slice][record][n]);
      end
      text = "one of";
      for (q = 0; q < pool_count[choice]; q++) begin
        text = {text, $sformatf(" %016h", pool_value[choice][q])};
      end
      return text;
    endfunction

    function void open_segment(input int d);
      int               found;
      int               r;
      int               other;

      found = find_record(d, int'(out_seg[d]));
      if (found < 0) begin
        fail($sformatf("core%0d_out gives a beat of segment %0d, which has not been released", d, out_seg[d]));
        return;
      end
      for (r = record_head[d]; r < record_tail[d]; r++) begin
        other = r % RECORDS;
        if (other == found) begin
          break;
        end
        if (!record_done[d][other] && record_timed[d][other] && record_timed[d][found] &&
            record_arrival[d][other] + ORDER_MARGIN <= record_arrival[d][found]) begin
          fail($sformatf("slice %0d drains segment %0d (last token at cycle %0d) before segment %0d (last token at cycle %0d)",
                         d, record_segment[d][found], record_arrival[d][found], record_segment[d][other],
                         record_arrival[d][other]));
          return;
        end
      end
      out_open[d]   = 1'b1;
      out_record[d] = found;
      out_beat[d]   = 0;
      opened[d][int'(out_seg[d])] = opened[d][int'(out_seg[d])] + 1;
    endfunction

    function void take_output(input int d);
      int               record;
      int               length;
      bit               final_beat;
      logic [63:0]      seen;
      int               n;
      int               address;

      if (!out_open[d]) begin
        open_segment(d);
        if (finished) begin
          return;
        end
      end
      record     = out_record[d];
      length     = record_length[d][record];
      final_beat = out_beat[d] + 1 == length * BEATS;
      if (int'(out_seg[d]) != record_segment[d][record]) begin
        fail($sformatf("core%0d_out beat %0d of segment %0d carries core%0d_out_seg %0d", d, out_beat[d],
                       record_segment[d][record], d, out_seg[d]));
        return;
      end
      if (out_last[d] !== final_beat) begin
        fail($sformatf("core%0d_out beat %0d of %0d of segment %0d has core%0d_out_last %b", d, out_beat[d],
                       length * BEATS, record_segment[d][record], d, out_last[d]));
        return;
      end
      if (out_beat[d] % BEATS == 0) begin
        out_first[d] = out_data[d];
      end else begin
        seen = {out_data[d], out_first[d]};
        n    = out_beat[d] / BEATS;
        if (record_checked[d][record] && !this.entry_matches(d, record, n, seen)) begin
          fail($sformatf("slice %0d segment %0d entry %0d (address %0d): outputs %016h, expected %s", d,
                         record_segment[d][record], n,
                         int'(this.segment_base(d, record_segment[d][record])) + n, seen,
                         choices_text(d, record, n)));
          return;
        end
        address = this.segment_base(d, record_segment[d][record]) + n;
        if (d == REPLAY_SLICE && address < ENTRIES) begin
          if (seen_count[address] < SEEN) begin
            seen_value[address][seen_count[address]] = seen;
          end
          seen_count[address] = seen_count[address] + 1;
        end
      end
      out_beat[d]   = out_beat[d] + 1;
      output_total  = output_total + 1;
      outputs_by[d] = outputs_by[d] + 1;
      if (window_open) begin
        window_outputs = window_outputs + 1;
      end
      if (final_beat) begin
        out_open[d] = 1'b0;
        this.retire(d, record);
        closed[d][record_segment[d][record]] = closed[d][record_segment[d][record]] + 1;
        segments_out[d] = segments_out[d] + 1;
      end
    endfunction

    function void check_outputs();
      int               d;
      int               oldest;

      for (d = 0; d < SLICES; d++) begin
        if (held_valid[d]) begin
          if (out_valid[d] !== 1'b1 || out_data[d] !== held_data[d] || out_seg[d] !== held_seg[d] ||
              out_last[d] !== held_last[d]) begin
            fail($sformatf("core%0d_out changed while valid and not ready: valid %b data %08h seg %0d last %b, held %08h seg %0d last %b",
                           d, out_valid[d], out_data[d], out_seg[d], out_last[d], held_data[d], held_seg[d],
                           held_last[d]));
            return;
          end
        end
        if (out_valid[d] === 1'b1) begin
          if (out_open[d]) begin
            if (int'(out_seg[d]) != record_segment[d][out_record[d]]) begin
              fail($sformatf("core%0d_out_seg is %0d inside segment %0d", d, out_seg[d],
                             record_segment[d][out_record[d]]));
              return;
            end
          end else if (find_record(d, int'(out_seg[d])) < 0) begin
            fail($sformatf("core%0d_out_valid is high with segment %0d, which has not been released", d,
                           out_seg[d]));
            return;
          end
          if (watch_slice == d && watch_accept >= 0 && watch_valid < 0) begin
            watch_valid = cycle;
          end
        end else if (out_valid[d] !== 1'b0) begin
          fail($sformatf("core%0d_out_valid is %b", d, out_valid[d]));
          return;
        end
        if (out_valid[d] === 1'b1 && out_ready[d] === 1'b1) begin
          take_output(d);
        end
        held_valid[d] = out_valid[d] === 1'b1 && out_ready[d] !== 1'b1;
        held_data[d]  = out_data[d];
        held_seg[d]   = out_seg[d];
        held_last[d]  = out_last[d];
        if (record_head[d] < record_tail[d] && !out_open[d]) begin
          oldest = record_head[d] % RECORDS;
          if (cycle - record_cycle[d][oldest] > RELEASE_LIMIT) begin
            fail($sformatf("slice %0d released segment %0d at cycle %0d and gave no output for %0d cycles", d,
                           record_segment[d][oldest], record_cycle[d][oldest], RELEASE_LIMIT));
            return;
          end
        end
      end
    endfunction

    // ---- err_irq expectation -----------------------------------------------

    function void err_cause();
      case (err_state)
        ERR_LOW: begin
          err_state    = ERR_RISING;
          err_deadline = cycle + (ERROR_EDGES + 1);
        end
        ERR_FALLING, ERR_FREE: begin
          err_state = ERR_FREE;
          if (cycle + (ERROR_EDGES + 1) > err_deadline) begin
            err_deadline = cycle + (ERROR_EDGES + 1);
          end
        end
        default: begin
        end
      endcase
    endfunction

    function void err_clear(input int deadline);
      case (err_state)
        ERR_HIGH: begin
          err_state    = ERR_FALLING;
          err_deadline = deadline;
        end
        ERR_RISING, ERR_FREE: begin
          err_state = ERR_FREE;
          if (deadline > err_deadline) begin
            err_deadline = deadline;
          end
        end
        ERR_FALLING: begin
          if (deadline > err_deadline) begin
            err_deadline = deadline;
          end
        end
        default: begin
        end
      endcase
    endfunction

    function void check_error_flag();
      if (err_irq !== 1'b0 && err_irq !== 1'b1) begin
        fail($sformatf("err_irq is %b", err_irq));
        return;
      end
      case (err_state)
        ERR_LOW: begin
          if (err_irq) begin
            fail("err_irq rose without a protocol error");
          end
        end
        ERR_HIGH: begin
          if (!err_irq) begin
            fail("err_irq fell without a clear packet or rst_n");
          end
        end
        ERR_RISING: begin
          if (err_irq) begin
            err_state = ERR_HIGH;
          end else if (cycle >= err_deadline) begin
            fail($sformatf("err_irq not set within %0d clk edges of the bad beat", ERROR_EDGES));
          end
        end
        ERR_FALLING: begin
          if (!err_irq) begin
            err_state = ERR_LOW;
          end else if (cycle >= err_deadline) begin
            fail("err_irq still high after the clear packet was applied");
          end
        end
        default: begin
          if (cycle >= err_deadline) begin
            err_state = err_irq ? ERR_HIGH : ERR_LOW;
          end
        end
      endcase
    endfunction

    function void drive_cores();
      int               i;
      int               index;

      for (i = 0; i < SLICES; i++) begin
        if (queue_head[i] == queue_tail[i]) begin
          next_valid[i] = 1'b0;
        end else if (accepted_now[i] || psum_valid[i] !== 1'b1) begin
          if (random_below(100) >= gap_percent[i]) begin
            index = queue_head[i] % QUEUE;
            next_valid[i] = 1'b1;
            next_data[i]  = queue_data[i][index];
            next_addr[i]  = queue_addr[i][index];
            next_dest[i]  = queue_dest[i][index];
            next_seg[i]   = queue_seg[i][index];
            next_last[i]  = queue_last[i][index];
          end else begin
            next_valid[i] = 1'b0;
          end
        end
        next_ready[i] = random_below(100) < ready_percent[i];
      end
    endfunction

    function void core_edge();
      int               i;

      cycle = cycle + 1;
      if (started && !finished) begin
        this.commit(cycle);
        if (rst_n !== 1'b1) begin
          core_reset_cycle();
          for (i = 0; i < SLICES; i++) begin
            accepted_now[i] = 1'b0;
          end
        end else begin
          core_low_edges = 0;
          if (core_high_edges < 1000000) begin
            core_high_edges = core_high_edges + 1;
          end
          check_zeroing();
          take_beats();
          check_outputs();
          check_error_flag();
          if (window_open) begin
            window_cycles = window_cycles + 1;
          end
        end
        if (model_broken) begin
          fail(model_message);
        end
        if (cycle > watchdog_cycles) begin
          fail($sformatf("watchdog: run not finished after %0d clk cycles:%s", watchdog_cycles, pending_text()));
        end
      end
      drive_cores();
    endfunction

    // ---- Fabric clock engine -----------------------------------------------

    function void fabric_edge();
      bit               taken;
      int               deadline;

      taken            = 1'b0;
      fabric_rise_time = $realtime;
      if (started && !finished) begin
        if (fab_rst_n !== 1'b1) begin
          fabric_low_edges = fabric_low_edges + 1;
        end else begin
          fabric_low_edges = 0;
        end
        if (rst_n !== 1'b1) begin
          core_low_fabric_edges = core_low_fabric_edges + 1;
        end else begin
          core_low_fabric_edges = 0;
        end
        // The third edge is allowed for a reset that falls inside the first
        // sampling flop's window. One that falls SAMPLE_MARGIN or more ahead
        // of that flop's edge must close fab_cfg_ready at the second. The
        // reset_min test always checks this, and +reset_edges in every run.
        if (core_low_fabric_edges == 1) begin
          core_fall_gap = core_fall_time < 0.0 ? 0.0 : $realtime - core_fall_time;
        end
        if (fabric_low_edges == 1) begin
          fabric_fall_gap = fabric_fall_time < 0.0 ? 0.0 : $realtime - fabric_fall_time;
        end
        if (strict_edges && cfg_ready !== 1'b0 && core_low_fabric_edges == READY_EDGES &&
            core_fall_gap >= SAMPLE_MARGIN) begin
          fail($sformatf("fab_cfg_ready is %b at the fab_clk edge %0d after rst_n fell %0.3f ns ahead of the first",
                         cfg_ready, READY_EDGES, core_fall_gap));
        end
        if (strict_edges && cfg_ready !== 1'b0 && fabric_low_edges == READY_EDGES &&
            fabric_fall_gap >= SAMPLE_MARGIN) begin
          fail($sformatf("fab_cfg_ready is %b at the fab_clk edge %0d after fab_rst_n fell %0.3f ns ahead of the first",
                         cfg_ready, READY_EDGES, fabric_fall_gap));
        end
        if (fabric_low_edges > READY_EDGES || core_low_fabric_edges > READY_EDGES) begin
          fabric_high_edges = 0;
          fabric_ready_seen = 1'b0;
          if (cfg_ready !== 1'b0) begin
            if (fabric_low_edges > READY_EDGES) begin
              fail($sformatf("fab_cfg_ready is %b at the fab_clk edge %0d after fab_rst_n fell, expected low from edge %0d",
                             cfg_ready, fabric_low_edges, READY_EDGES + 1));
            end else begin
              fail($sformatf("fab_cfg_ready is %b at the fab_clk edge %0d after rst_n fell, expected low from edge %0d",
                             cfg_ready, core_low_fabric_edges, READY_EDGES + 1));
            end
          end
        end else if (fab_rst_n === 1'b1 && rst_n === 1'b1) begin
          fabric_high_edges = fabric_high_edges + 1;
          if (cfg_ready === 1'b1) begin
            fabric_ready_seen = 1'b1;
          end
          if (!fabric_ready_seen && fabric_high_edges > FAB_RISE_LIMIT) begin
            fail($sformatf("fab_cfg_ready not high within %0d fab_clk cycles after the resets ended",
                           FAB_RISE_LIMIT));
          end
        end
        if (fabric_low_edges == 0 && core_low_fabric_edges == 0 && cfg_ready !== 1'b0 && cfg_ready !== 1'b1) begin
          fail($sformatf("fab_cfg_ready is %b", cfg_ready));
        end
        if (cfg_valid === 1'b1 && cfg_ready === 1'b1) begin
          taken = 1'b1;
          // A transfer while a reset is asserted is lost with the reset state
          if (fab_rst_n === 1'b1 && rst_n === 1'b1) begin
            if (packet_head == packet_tail) begin
              fail("bench: configuration transfer without a queued packet");
            end
            deadline = cycle + apply_edges;
            if (deadline <= last_deadline) begin
              deadline = last_deadline + 1;
            end
            last_deadline = deadline;
            if (this.apply_packet(cfg_data, cycle, deadline)) begin
              clear_deadline = deadline + 3;
              err_clear(deadline + 3);
            end
          end
          if (packet_head != packet_tail) begin
            packet_head = packet_head + 1;
          end
        end
      end
      if (packet_head == packet_tail) begin
        next_cfg_valid = 1'b0;
      end else if (taken || cfg_valid !== 1'b1) begin
        if (packet_head != packet_tail && random_below(100) >= packet_gap_percent) begin
          next_cfg_valid = 1'b1;
          next_cfg_data  = packet_data[packet_head % PACKETS];
        end else begin
          next_cfg_valid = 1'b0;
        end
      end
    endfunction

    // ---- Resets ------------------------------------------------------------

    function void flush_cores();
      int               i;

      for (i = 0; i < SLICES; i++) begin
        queue_head[i] = queue_tail[i];
      end
    endfunction

    // Outputs cut off by the reset count as finished
    task assert_core_reset();
      int               d;
      int               s;

      rst_n          = 1'b0;
      core_fall_time = $realtime;
      this.reset_core();
      flush_cores();
      packet_head = packet_tail;
      for (d = 0; d < SLICES; d++) begin
        out_open[d] = 1'b0;
        for (s = 0; s < SEGMENTS; s++) begin
          closed[d][s] = opened[d][s];
        end
      end
    endtask

    task assert_fabric_reset();
      if (clear_deadline >= cycle) begin
        fail("bench: clear packet in flight at a fabric reset");
      end
      fab_rst_n        = 1'b0;
      fabric_fall_time = $realtime;
      this.reset_fabric(cycle);
      packet_head = packet_tail;
    endtask

    // Both resets long enough for their synchronizers and the other domain
    task hold_reset();
      #(reset_hold);
    endtask

    task wait_ready(input int limit);
      int               begin_cycle;

      begin_cycle = cycle;
      while (!(core_high_edges > ZERO_LATEST && fabric_ready_seen)) begin
        @(posedge clk);
        if (cycle - begin_cycle > limit) begin
          fail("ports not ready after a reset");
        end
      end
    endtask

    task core_reset(input real low_time);
      @(posedge clk);
      #(clock_period * (0.1 + 0.8 * real'(random_below(1000)) / 1000.0));
      assert_core_reset();
      #(low_time);
      rst_n = 1'b1;
    endtask

    // ---- Model self-test ---------------------------------------------------

    // Examples of the requantization rules, computed by hand
    task check_model();
      int               accumulator [7];
      logic [31:0]      entry [7];
      logic [7:0]       expected [7];
      int               k;

      accumulator[0] = 1000;
      entry[0]       = table_entry(3, 4, -5);
      expected[0]    = 8'd127;
      accumulator[1] = 37;
      entry[1]       = table_entry(1, 1, -128);
      expected[1]    = 8'(-109);
      accumulator[2] = -8;
      entry[2]       = table_entry(1, 4, 0);
      expected[2]    = 8'd0;
      accumulator[3] = -9;
      entry[3]       = table_entry(1, 4, 0);
      expected[3]    = 8'(-1);
      accumulator[4] = -24;
      entry[4]       = table_entry(1, 4, 0);
      expected[4]    = 8'(-1);
      accumulator[5] = -3000;
      entry[5]       = table_entry(1, 0, 0);
      expected[5]    = 8'(-128);
      accumulator[6] = 32'sh80000000;
      entry[6]       = table_entry(65535, 63, 3);
      expected[6]    = 8'd3;
      for (k = 0; k < 7; k++) begin
        if (requantize(accumulator[k], entry[k], 1'b0) !== expected[k]) begin
          fail($sformatf("model: requantization example %0d gives %0d, expected %0d", k,
                         $signed(requantize(accumulator[k], entry[k], 1'b0)), $signed(expected[k])));
        end
      end
      if (saturate_add(2000000000, 1000000000) != 2147483647 || saturate_add(-2000000000, -1000000000) != -2147483648) begin
        fail("model: saturating add");
      end
      if (position_of(5, 4) != 0 || position_of(5, 1) != 2 || position_of(5, 2) != 4 || position_of(0, 3) != -1 ||
          position_of(3, 6) != 3 || position_of(1, 0) != 0 || position_of(1, 2) != 1) begin
        fail("model: neighbour positions");
      end
      if (mask_of(5, 5, 4, 1, 2) != 6'h2B) begin
        fail("model: contributor mask");
      end
    endtask

    // ---- Slice groups ------------------------------------------------------

    // Slices form two 2 x 2 blocks
    function void plan_groups();
      int               d;
      int               first_column;

      for (d = 0; d < SLICES; d++) begin
        first_column  = (d % 4) < 2 ? 0 : 2;
        block_of[d][0] = d;
        block_of[d][1] = (d / 4) * 4 + (first_column + 1 - (d % 4 - first_column));
        block_of[d][2] = (1 - d / 4) * 4 + first_column;
        block_of[d][3] = (1 - d / 4) * 4 + first_column + 1;
        partner_of[d]  = d ^ 1;
      end
    endfunction

    // ---- Workload ----------------------------------------------------------

    task plan_add(input int core, input int dest, input int segment, input int base, input int length);
      plan_dest[core][plan_count[core]] = dest;
      plan_seg[core][plan_count[core]]  = segment;
      plan_base[core][plan_count[core]] = base;
      plan_len[core][plan_count[core]]  = length;
      plan_count[core]                  = plan_count[core] + 1;
    endtask

    // Segment kinds: four contributors, pair and local, alike on every slice
    task plan_workload(input int set);
      int               offset;
      int               segment;
      int               d;

      offset  = 256 * set;
      segment = 8 * set;
      for (d = 0; d < SLICES; d++) begin
        set_segment(d, segment + 0, offset + 0, 8,
                    mask_of(d, block_of[d][0], block_of[d][1], block_of[d][2], block_of[d][3]),
                    random_below(256), random_below(40) - 16, random_below(8) - 2, 1 + random_below(8),
                    1 + random_below(4));
        set_segment(d, segment + 1, offset + 16, 8, mask_of(d, d, partner_of[d], -1, -1), random_below(256),
                    random_below(40) - 16, random_below(8) - 2, 1 + random_below(8), 1 + random_below(4));
        set_segment(d, segment + 2, offset + 32, 8, mask_of(d, d, -1, -1, -1), random_below(256),
                    random_below(40) - 16, random_below(8) - 2, 1 + random_below(8), 1 + random_below(4));
      end
    endtask

    task plan_lists(input int set);
      int               offset;
      int               segment;
      int               i;
      int               k;

      offset  = 256 * set;
      segment = 8 * set;
      for (i = 0; i < SLICES; i++) begin
        plan_count[i] = 0;
        for (k = 0; k < 4; k++) begin
          plan_add(i, block_of[i][k], segment + 0, offset + 0, 8);
        end
        plan_add(i, i, segment + 1, offset + 16, 8);
        plan_add(i, partner_of[i], segment + 1, offset + 16, 8);
        plan_add(i, i, segment + 2, offset + 32, 8);
      end
    endtask

    // Two entries of each list in turn, so that every core alternates banks
    task queue_tile(input int core, input int bits);
      int               position [PLAN];
      bit               left;
      int               k;
      int               step;

      for (k = 0; k < plan_count[core]; k++) begin
        position[k] = 0;
      end
      left = 1'b1;
      while (left) begin
        left = 1'b0;
        for (k = 0; k < plan_count[core]; k++) begin
          for (step = 0; step < 2; step++) begin
            if (position[k] < plan_len[core][k]) begin
              beat(core, random_lanes(bits), plan_base[core][k] + position[k], plan_dest[core][k], plan_seg[core][k],
                   position[k] == plan_len[core][k] - 1);
              position[k] = position[k] + 1;
              left        = 1'b1;
            end
          end
        end
      end
    endtask

    task queue_workload(input int tiles, input int bits);
      int               t;
      int               i;

      for (t = 0; t < tiles; t++) begin
        plan_lists(t % 2);
        for (i = 0; i < SLICES; i++) begin
          queue_tile(i, bits);
        end
      end
    endtask

    task configure_workload(input int bits);
      set_geometry(8'hFF, 180, 40);
      load_table(8'hFF, bits);
      plan_workload(0);
      plan_workload(1);
      settle_packets(5000);
    endtask

    // Contributors per entry over the workload's segments of one set
    task check_workload_mix();
      int               d;
      int               s;
      int               length;
      logic [5:0]       mask;
      int               entry_count;
      int               contributions;
      real              mean;

      entry_count   = 0;
      contributions = 0;
      for (d = 0; d < SLICES; d++) begin
        for (s = 0; s < 3; s++) begin
          length        = this.segment_length(d, s);
          mask          = this.segment_mask(d, s);
          entry_count   = entry_count + length;
          contributions = contributions + length * $countones(mask);
        end
      end
      mean = real'(contributions) / real'(entry_count);
      $display("workload mix: per slice 8 entries of 4 contributors, 8 of 2 and 8 of 1, mean %0.2f per entry", mean);
      if (mean < MIX_FLOOR) begin
        fail($sformatf("workload: mean of %0.2f contributors per entry, below %0.1f", mean, MIX_FLOOR));
      end
    endtask

    task test_workload();
      real              merge;
      real              drain;
      int               i;

      configure_workload(29);
      check_workload_mix();
      for (i = 0; i < SLICES; i++) begin
        ready_percent[i] = 90;
      end
      queue_workload(48, 29);

      // steady window
      wait_steady();
      for (i = 0; i < SLICES; i++) begin
        ready_percent[i] = 100;
      end
      @(posedge clk);
      window_cycles   = 0;
      window_accepted = 0;
      window_outputs  = 0;
      window_open     = 1'b1;
      while (window_cycles < WINDOW) begin
        @(posedge clk);
        for (i = 0; i < SLICES; i++) begin
          if (psum_valid[i] !== 1'b1) begin
            fail($sformatf("workload: core %0d ran out of beats inside the window", i));
          end
        end
      end
      window_open = 1'b0;
      merge = 100.0 * real'(window_accepted) / (8.0 * real'(window_cycles));
      drain = 100.0 * real'(window_outputs) / real'(BEATS) / (8.0 * real'(window_cycles));
      note($sformatf("window of %0d cycles: %0d beats accepted, %0d output beats", window_cycles, window_accepted,
                     window_outputs));
      $display("FIGURE merge_rate_pct %0.2f", merge);
      $display("FIGURE drain_rate_pct %0.2f", drain);
      if (merge < MERGE_FLOOR) begin
        fail($sformatf("workload: merge_rate_pct %0.2f, below the limit of %0.1f", merge, MERGE_FLOOR));
      end
      for (i = 0; i < SLICES; i++) begin
        ready_percent[i] = 90;
      end
      quiet(20000, "workload");
    endtask

    task wait_steady();
      bit               all;
      int               begin_cycle;
      int               d;

      begin_cycle = cycle;
      all = 1'b0;
      while (!all) begin
        @(posedge clk);
        all = 1'b1;
        for (d = 0; d < SLICES; d++) begin
          if (segments_out[d] == 0) begin
            all = 1'b0;
          end
        end
        if (cycle - begin_cycle > 4000) begin
          fail($sformatf("workload: not every slice drained a segment within 4000 cycles:%s", pending_text()));
        end
      end
    endtask

    // ---- Latency -----------------------------------------------------------

    task measure(input int core, input int slice, input int segment, input int address, output int count);
      quiet(2000, "latency");
      idle(20);
      watch_core   = core;
      watch_slice  = slice;
      watch_accept = -1;
      watch_valid  = -1;
      beat(core, random_lanes(28), address, slice, segment, 1'b1);
      wait_closed(slice, segment, closed[slice][segment] + 1, 200);
      if (watch_accept < 0 || watch_valid < 0) begin
        fail("latency: token or first output not seen");
      end
      count = watch_valid - 1 - watch_accept - (core == slice ? 0 : EXCHANGE_OFFSET);
      watch_core  = -1;
      watch_slice = -1;
      note($sformatf("token from core %0d to slice %0d segment %0d entry %0d: %0d cycles", core, slice, segment,
                     address, count));
    endtask

    task test_latency();
      int               local_worst;
      int               remote_worst;
      int               count;
      int               slices [2];
      int               remotes [2][2];
      int               c;
      int               k;
      int               d;

      slices[0]     = 0;
      slices[1]     = 5;
      remotes[0][0] = 1;
      remotes[0][1] = 4;
      remotes[1][0] = 6;
      remotes[1][1] = 1;
      set_geometry(8'hFF, 4000, 4000);
      for (c = 0; c < 16; c++) begin
        set_table(8'hFF, c, table_entry(30000, 36, random_below(21) - 10));
      end
      for (k = 0; k < 2; k++) begin
        d = slices[k];
        set_segment(d, 1, 10, 1, mask_of(d, d, -1, -1, -1), 1, 0, 0, 1, 1);
        set_segment(d, 2, 20, 4, mask_of(d, d, -1, -1, -1), 2, 0, 0, 1, 1);
        set_segment(d, 3, 31, 1, mask_of(d, remotes[k][0], -1, -1, -1), 3, 0, 0, 1, 1);
        set_segment(d, 4, 40, 4, mask_of(d, remotes[k][1], -1, -1, -1), 4, 0, 0, 1, 1);
      end
      settle_packets(2000);
      local_worst  = 0;
      remote_worst = 0;
      for (k = 0; k < 2; k++) begin
        d = slices[k];

        // single-entry segments
        measure(d, d, 1, 10, count);
        local_worst = count > local_worst ? count : local_worst;
        measure(remotes[k][0], d, 3, 31, count);
        remote_worst = count > remote_worst ? count : remote_worst;

        // four entries, token on the last and on one in the first drain's bank
        part(d, d, 2, 20, 3, 28, 1'b0);
        measure(d, d, 2, 23, count);
        local_worst = count > local_worst ? count : local_worst;
        beat(d, random_lanes(28), 20, d, 2, 1'b0);
        beat(d, random_lanes(28), 21, d, 2, 1'b0);
        beat(d, random_lanes(28), 23, d, 2, 1'b0);
        measure(d, d, 2, 22, count);
        local_worst = count > local_worst ? count : local_worst;
        part(remotes[k][1], d, 4, 40, 3, 28, 1'b0);
        measure(remotes[k][1], d, 4, 43, count);
        remote_worst = count > remote_worst ? count : remote_worst;
        beat(remotes[k][1], random_lanes(28), 40, d, 4, 1'b0);
        beat(remotes[k][1], random_lanes(28), 41, d, 4, 1'b0);
        beat(remotes[k][1], random_lanes(28), 43, d, 4, 1'b0);
        measure(remotes[k][1], d, 4, 42, count);
        remote_worst = count > remote_worst ? count : remote_worst;
      end
      $display("release latency: local %0d cycles, remote %0d cycles", local_worst, remote_worst);
      $display("FIGURE release_latency_cycles %0d", local_worst > remote_worst ? local_worst : remote_worst);
    endtask

    // ---- Release order -----------------------------------------------------

    // Two segments of slice 1 fed by its own core and one neighbour each;
    // the neighbour tokens decide which is released first.
    task order_case(input int first_segment, input int second_segment, input bit swap, input int gap,
                    input bit checked);
      int               early;
      int               late;
      int               early_core;
      int               late_core;

      early      = swap ? second_segment : first_segment;
      late       = swap ? first_segment : second_segment;
      early_core = swap ? 2 : 0;
      late_core  = swap ? 0 : 2;
      part(1, 1, first_segment, 64, 16, 28, 1'b1);
      part(1, 1, second_segment, 96, 16, 28, 1'b1);
      part(0, 1, first_segment, 64, 15, 28, 1'b0);
      part(2, 1, second_segment, 96, 15, 28, 1'b0);
      wait_beats(500, "order");
      idle(30);
      timing_known = checked;
      beat(early_core, random_lanes(28), early == first_segment ? 79 : 111, 1, early, 1'b1);
      idle(gap);
      beat(late_core, random_lanes(28), late == first_segment ? 79 : 111, 1, late, 1'b1);
      wait_beats(100, "order");
      quiet(2000, "order");
      timing_known = 1'b0;
    endtask

    task test_order();
      int               pairs [3][2];
      int               k;
      int               rate;

      pairs[0][0] = 3;
      pairs[0][1] = 4;
      pairs[1][0] = 0;
      pairs[1][1] = 15;
      pairs[2][0] = 9;
      pairs[2][1] = 6;
      set_geometry(8'hFF, 2000, 2000);
      load_table(8'hFF, 28);
      for (k = 0; k < 3; k++) begin
        set_segment(1, pairs[k][0], 64, 16, mask_of(1, 1, 0, -1, -1), 16 * k, -3, 0, 4, 2);
        set_segment(1, pairs[k][1], 96, 16, mask_of(1, 1, 2, -1, -1), 16 * k + 8, 5, 1, 2, 3);
      end
      settle_packets(2000);
      for (k = 0; k < 3; k++) begin
        for (rate = 0; rate < 2; rate++) begin
          ready_percent[1] = rate == 0 ? 100 : 40;
          order_case(pairs[k][0], pairs[k][1], 1'b0, 10, 1'b1);
          order_case(pairs[k][0], pairs[k][1], 1'b1, 10, 1'b1);
          order_case(pairs[k][0], pairs[k][1], 1'b0, 0, 1'b0);
        end
        note($sformatf("segments %0d and %0d drained in both release orders", pairs[k][0], pairs[k][1]));
      end

      // three queued segments, released in the order 3, 9, 4
      ready_percent[1] = 30;
      set_segment(1, 3, 64, 16, mask_of(1, 1, 0, -1, -1), 0, 0, 0, 1, 1);
      set_segment(1, 4, 96, 16, mask_of(1, 1, 2, -1, -1), 8, 0, 0, 1, 1);
      set_segment(1, 9, 128, 16, mask_of(1, 1, 5, -1, -1), 24, 0, 0, 1, 1);
      settle_packets(2000);
      part(1, 1, 3, 64, 16, 28, 1'b1);
      part(1, 1, 4, 96, 16, 28, 1'b1);
      part(1, 1, 9, 128, 16, 28, 1'b1);
      part(0, 1, 3, 64, 15, 28, 1'b0);
      part(2, 1, 4, 96, 15, 28, 1'b0);
      part(5, 1, 9, 128, 15, 28, 1'b0);
      wait_beats(500, "order");
      idle(30);
      timing_known = 1'b1;
      beat(0, random_lanes(28), 79, 1, 3, 1'b1);
      idle(8);
      beat(5, random_lanes(28), 143, 1, 9, 1'b1);
      idle(8);
      beat(2, random_lanes(28), 111, 1, 4, 1'b1);
      quiet(3000, "order");
      timing_known     = 1'b0;
      ready_percent[1] = 100;
      note("three queued segments drained in release order");
    endtask

    // ---- Bank patterns -----------------------------------------------------

    task check_rate(input string name, input int beats, input int cycles);
      real              rate;

      rate = 100.0 * real'(beats) / real'(cycles);
      $display("pattern %s: %0d operations in %0d cycles, %0.1f percent", name, beats, cycles, rate);
      if (rate < 98.0) begin
        fail($sformatf("pattern %s runs at %0.1f percent of one operation per cycle", name, rate));
      end
    endtask

    task test_patterns();
      int               d;
      int               k;
      int               round;
      int               start_cycle;
      int               accepted_start [SLICES];
      int               outputs_start  [SLICES];
      int               targets        [8];
      int               first_source   [8];
      int               second_source  [8];

      set_geometry(8'hFF, 4000, 4000);
      load_table(8'hFF, 28);
      for (d = 0; d < SLICES; d++) begin
        set_segment(d, 0, 0, 128, mask_of(d, d, -1, -1, -1), 0, 0, 0, 8, 4);
        set_segment(d, 1, 256, 200, mask_of(d, d, -1, -1, -1), 10, 0, 0, 8, 4);
      end
      settle_packets(3000);

      // drains between accumulates (D A D A) on every slice
      for (d = 0; d < SLICES; d++) begin
        part(d, d, 0, 0, 128, 28, 1'b1);
      end
      for (d = 0; d < SLICES; d++) begin
        wait_opened(d, 0, 1, 1000);
      end
      for (d = 0; d < SLICES; d++) begin
        part(d, d, 1, 256, 200, 28, 1'b0);
      end
      idle(30);
      for (d = 0; d < SLICES; d++) begin
        accepted_start[d] = accepted_by[d];
        outputs_start[d]  = outputs_by[d];
      end
      start_cycle = cycle;
      idle(160);
      for (d = 0; d < SLICES; d++) begin
        check_rate($sformatf("drain-accumulate on slice %0d", d),
                   accepted_by[d] - accepted_start[d] + (outputs_by[d] - outputs_start[d]) / BEATS,
                   cycle - start_cycle);
      end
      for (d = 0; d < SLICES; d++) begin
        beat(d, random_lanes(28), 455, d, 1, 1'b1);
      end
      quiet(3000, "patterns");

      // two neighbours interleaved by the switch (banks 0 0 1 1), two slices a round
      targets[0] = 1;  first_source[0] = 0;  second_source[0] = 2;
      targets[1] = 6;  first_source[1] = 5;  second_source[1] = 7;
      targets[2] = 2;  first_source[2] = 1;  second_source[2] = 3;
      targets[3] = 5;  first_source[3] = 4;  second_source[3] = 6;
      targets[4] = 0;  first_source[4] = 1;  second_source[4] = 4;
      targets[5] = 7;  first_source[5] = 3;  second_source[5] = 6;
      targets[6] = 3;  first_source[6] = 2;  second_source[6] = 7;
      targets[7] = 4;  first_source[7] = 0;  second_source[7] = 5;
      for (round = 0; round < 4; round++) begin
        for (k = 2 * round; k < 2 * round + 2; k++) begin
          set_segment(targets[k], 1, 256, 256, mask_of(targets[k], first_source[k], second_source[k], -1, -1),
                      20, 0, 0, 8, 4);
        end
        settle_packets(1000);
        for (d = 0; d < 128; d++) begin
          for (k = 2 * round; k < 2 * round + 2; k++) begin
            beat(first_source[k], random_lanes(28), 256 + d, targets[k], 1, d == 127);
            beat(second_source[k], random_lanes(28), 384 + d, targets[k], 1, d == 127);
          end
        end
        idle(40);
        for (d = 0; d < SLICES; d++) begin
          accepted_start[d] = accepted_by[d];
        end
        start_cycle = cycle;
        idle(160);
        for (k = 2 * round; k < 2 * round + 2; k++) begin
          check_rate($sformatf("two neighbours into slice %0d", targets[k]),
                     accepted_by[first_source[k]] - accepted_start[first_source[k]] +
                     accepted_by[second_source[k]] - accepted_start[second_source[k]], cycle - start_cycle);
        end
        quiet(3000, "patterns");
      end

      // same-entry pairs (0 0 1 1 2 2) on every slice
      for (d = 0; d < SLICES; d++) begin
        set_segment(d, 0, 0, 200, mask_of(d, d, -1, -1, -1), 30, 0, 0, 8, 4);
      end
      settle_packets(1000);
      for (k = 0; k < 200; k++) begin
        for (d = 0; d < SLICES; d++) begin
          beat(d, random_lanes(28), k, d, 0, 1'b0);
          beat(d, random_lanes(28), k, d, 0, k == 199);
        end
      end
      idle(40);
      for (d = 0; d < SLICES; d++) begin
        accepted_start[d] = accepted_by[d];
      end
      start_cycle = cycle;
      idle(300);
      for (d = 0; d < SLICES; d++) begin
        check_rate($sformatf("same-entry pairs on slice %0d", d), accepted_by[d] - accepted_start[d],
                   cycle - start_cycle);
      end
      quiet(3000, "patterns");

      // inbound beats with gaps against a flooded slice
      inbound_gaps();
    endtask

    // Neighbours send with long gaps into a slice whose own core floods it
    // and whose outputs are throttled, one destination at a time, so that
    // every switch stage carries sparse beats into a busy slice
    task inbound_gaps();
      int               d;
      int               p;
      int               n;
      int               k;
      int               neighbour;
      int               local_left;
      int               pair_beats;
      int               pair_left [5];

      for (d = 0; d < SLICES; d++) begin
        set_segment(d, 2, 0, 96, mask_of(d, d, -1, -1, -1), 40, 0, 0, 8, 4);
        for (p = 0; p < 5; p++) begin
          if (neighbour_at(d, p) >= 0) begin
            set_segment(d, 8 + p, 128 + 32 * p, 32, mask_of(d, d, neighbour_at(d, p), -1, -1), 50 + p, 0, 0, 8, 4);
          end
        end
      end
      settle_packets(3000);
      for (d = 0; d < SLICES; d++) begin
        ready_percent[d] = 50;
        pair_beats       = 0;
        for (p = 0; p < 5; p++) begin
          neighbour    = neighbour_at(d, p);
          pair_left[p] = neighbour >= 0 ? 32 : 0;
          pair_beats   = pair_beats + pair_left[p];
          if (neighbour >= 0) begin
            gap_percent[neighbour] = 60 + random_below(30);
            for (k = 0; k < 64; k++) begin
              beat(neighbour, random_lanes(28), 128 + 32 * p + k % 32, d, 8 + p, k == 63);
            end
          end
        end

        // own core: local entries, each followed by a pair beat in turn
        local_left = 96;
        p          = 0;
        while (local_left > 0 || pair_beats > 0) begin
          if (local_left > 0) begin
            beat(d, random_lanes(28), 96 - local_left, d, 2, local_left == 1);
            local_left = local_left - 1;
          end
          for (k = 0; k < 5 && pair_left[p] == 0; k++) begin
            p = (p + 1) % 5;
          end
          if (pair_left[p] > 0) begin
            beat(d, random_lanes(28), 128 + 32 * p + 32 - pair_left[p], d, 8 + p, pair_left[p] == 1);
            pair_left[p] = pair_left[p] - 1;
            pair_beats   = pair_beats - 1;
            p            = (p + 1) % 5;
          end
        end
        quiet(6000, $sformatf("inbound gaps into slice %0d", d));
        for (n = 0; n < SLICES; n++) begin
          gap_percent[n]   = 0;
          ready_percent[n] = 100;
        end
      end
      note("inbound beats with gaps into a flooded slice keep every sum, for every destination");
    endtask

    // ---- Sums, saturation and geometry -------------------------------------

    task saturating_entry(input int core, input int dest, input int segment, input int address,
                          input bit last);
      int               first [LANES];
      int               second [LANES];
      int               third [LANES];
      logic [WIDTH-1:0] data [3];
      int               lane;

      first[0] = 2000000000;   second[0] = 1000000000;   third[0] = -1500000000;
      first[1] = -2000000000;  second[1] = -1000000000;  third[1] = 1500000000;
      first[2] = 2147483647;   second[2] = 1;            third[2] = -1;
      first[3] = -2147483648;  second[3] = -1;           third[3] = 1;
      first[4] = 1000000000;   second[4] = 1000000000;   third[4] = 1000000000;
      first[5] = 0;            second[5] = 0;            third[5] = 0;
      first[6] = random_signed(31);
      second[6] = random_signed(31);
      third[6] = random_signed(31);
      first[7] = -1500000000;  second[7] = 2100000000;   third[7] = 900000000;
      for (lane = 0; lane < LANES; lane++) begin
        data[0][32*lane +: 32] = first[lane];
        data[1][32*lane +: 32] = second[lane];
        data[2][32*lane +: 32] = third[lane];
      end
      beat(core, data[0], address, dest, segment, 1'b0);
      beat(core, data[1], address, dest, segment, 1'b0);
      beat(core, data[2], address, dest, segment, last);
    endtask

    task test_sums();
      int               corners [4];
      int               i;
      int               k;
      int               d;
      int               tile;
      int               m;
      int               c;
      int               n;
      logic [WIDTH-1:0] high_value;
      logic [WIDTH-1:0] middle_value;
      logic [WIDTH-1:0] low_value;
      int               lane;

      corners[0] = 0;
      corners[1] = 3;
      corners[2] = 4;
      corners[3] = 7;
      set_geometry(8'hFF, 4095, 4095);
      load_table(8'hFF, 30);
      for (i = 0; i < SLICES; i++) begin
        ready_percent[i] = 60;
      end

      // corner segments with four contributors
      plan_groups();
      for (k = 0; k < 4; k++) begin
        d = corners[k];
        set_segment(d, 2, 32, 16, mask_of(d, block_of[d][0], block_of[d][1], block_of[d][2], block_of[d][3]),
                    40, -4, -1, 3, 2);
      end
      set_segment(1, 2, 32, 16, mask_of(1, 0, 2, 5, 6), 50, 0, 0, 1, 1);
      set_segment(6, 2, 32, 16, mask_of(6, 6, 5, 7, 2), 60, 0, 0, 1, 1);
      settle_packets(3000);
      for (tile = 0; tile < 3; tile++) begin
        for (k = 0; k < 4; k++) begin
          d = corners[k];
          for (m = 0; m < 4; m++) begin
            part(block_of[d][m], d, 2, 32, 16, 29, 1'b1);
          end
        end
        part(0, 1, 2, 32, 16, 29, 1'b1);
        part(2, 1, 2, 32, 16, 29, 1'b1);
        part(5, 1, 2, 32, 16, 29, 1'b1);
        part(6, 1, 2, 32, 16, 29, 1'b1);
        part(6, 6, 2, 32, 16, 29, 1'b1);
        part(5, 6, 2, 32, 16, 29, 1'b1);
        part(7, 6, 2, 32, 16, 29, 1'b1);
        part(2, 6, 2, 32, 16, 29, 1'b1);
      end
      quiet(8000, "four contributors");
      note("four-contributor segments match");

      // saturation from one source, local and remote, in fixed order
      for (c = 100; c < 104; c++) begin
        set_table(8'hFF, c, table_entry(1, 24, 0));
      end
      set_segment(2, 5, 200, 4, mask_of(2, 2, -1, -1, -1), 100, 0, 0, 1, 1);
      set_segment(6, 5, 200, 4, mask_of(6, 5, -1, -1, -1), 100, 0, 0, 1, 1);
      settle_packets(1000);
      for (tile = 0; tile < 2; tile++) begin
        for (n = 0; n < 4; n++) begin
          saturating_entry(2, 2, 5, 200 + n, n == 3);
          saturating_entry(5, 6, 5, 200 + n, n == 3);
        end
      end
      quiet(3000, "single-source saturation");
      note("saturation from one source matches the fixed order");

      // saturation from several sources: any interleaving is accepted
      set_segment(1, 7, 300, 4, mask_of(1, 1, 0, 2, -1), 100, 0, 0, 1, 1);
      set_segment(5, 7, 300, 4, mask_of(5, 5, 4, 1, 6), 100, 0, 0, 1, 1);
      settle_packets(1000);
      for (tile = 0; tile < 3; tile++) begin
        for (n = 0; n < 4; n++) begin
          for (lane = 0; lane < LANES; lane++) begin
            high_value[32*lane +: 32]    = 2000000000 - 1000 * lane;
            middle_value[32*lane +: 32]   = 1000000000 + 7 * lane;
            low_value[32*lane +: 32] = -1500000000 - 3 * lane;
          end
          beat(1, high_value, 300 + n, 1, 7, n == 3);
          beat(0, middle_value, 300 + n, 1, 7, n == 3);
          beat(2, low_value, 300 + n, 1, 7, n == 3);
          beat(5, high_value, 300 + n, 5, 7, n == 3);
          beat(4, middle_value, 300 + n, 5, 7, n == 3);
          beat(1, low_value, 300 + n, 5, 7, n == 3);
          beat(6, random_lanes(31), 300 + n, 5, 7, n == 3);
        end
      end
      quiet(3000, "multi-source saturation");
      note("saturation from several sources gives one of the allowed orders");

      // requantization corners, one beat per entry and one channel per entry
      test_requantization();
      sweep_requantization();
      sweep_unclamped();

      // geometry and padding
      test_geometry();
      for (i = 0; i < SLICES; i++) begin
        ready_percent[i] = 100;
      end
    endtask

    task test_requantization();
      int               shifts [10];
      int               scales [5];
      int               zeros [4];
      int               c;
      logic [31:0]      entry;
      int               scale_list [7];
      int               shift_list [7];
      int               zero_list [7];
      int               n;
      logic [WIDTH-1:0] data;
      int               examples [7];
      int               lane;

      shifts[0] = 0;   shifts[1] = 1;   shifts[2] = 15;  shifts[3] = 31;  shifts[4] = 47;
      shifts[5] = 48;  shifts[6] = 49;  shifts[7] = 63;  shifts[8] = 24;  shifts[9] = 40;
      scales[0] = 0;   scales[1] = 1;   scales[2] = 65535; scales[3] = 3; scales[4] = 40000;
      zeros[0]  = -128; zeros[1] = 127; zeros[2] = 0;    zeros[3] = -5;
      for (c = 0; c < 128; c++) begin
        entry = table_entry(scales[random_below(5)], shifts[random_below(10)], zeros[random_below(4)]);
        if (c < 7) begin
          scale_list[0] = 3;      shift_list[0] = 4;  zero_list[0] = -5;
          scale_list[1] = 1;      shift_list[1] = 1;  zero_list[1] = -128;
          scale_list[2] = 1;      shift_list[2] = 4;  zero_list[2] = 0;
          scale_list[3] = 1;      shift_list[3] = 4;  zero_list[3] = 0;
          scale_list[4] = 1;      shift_list[4] = 4;  zero_list[4] = 0;
          scale_list[5] = 1;      shift_list[5] = 0;  zero_list[5] = 0;
          scale_list[6] = 65535;  shift_list[6] = 63; zero_list[6] = 3;
          entry = table_entry(scale_list[c], shift_list[c], zero_list[c]);
        end
        if (c % 5 == 4) begin
          entry[31:30] = 2'b11;
        end
        set_table(8'h08, 128 + c, entry);
      end
      set_segment(3, 8, 0, 64, mask_of(3, 3, -1, -1, -1), 128, 0, 0, 1, 1);
      set_segment(3, 9, 64, 64, mask_of(3, 3, -1, -1, -1), 192, 0, 0, 1, 1);
      settle_packets(2000);
      for (n = 0; n < 128; n++) begin
        examples[0] = 1000;
        examples[1] = 37;
        examples[2] = -8;
        examples[3] = -9;
        examples[4] = -24;
        examples[5] = -3000;
        examples[6] = 32'sh80000000;
        for (lane = 0; lane < LANES; lane++) begin
          case (random_below(8))
            0: data[32*lane +: 32] = 32'sh7fffffff;
            1: data[32*lane +: 32] = 32'sh80000000;
            2: data[32*lane +: 32] = -1;
            3: data[32*lane +: 32] = 0;
            4: data[32*lane +: 32] = random_signed(10);
            5: data[32*lane +: 32] = random_signed(20);
            default: data[32*lane +: 32] = random_signed(31);
          endcase
        end
        if (n < 7) begin
          data[31:0] = examples[n];
        end
        beat(3, data, n, 3, n < 64 ? 8 : 9, n == 63 || n == 127);
      end
      quiet(3000, "requantization");
      note("requantization corners match");
    endtask

    // Random table entries and sums on every slice, one channel per entry
    task sweep_requantization();
      int               c;
      int               d;
      int               n;
      int               shift;

      for (c = 0; c < CHANNELS; c++) begin
        shift = random_below(4) == 0 ? random_below(64) : 20 + random_below(28);
        set_table(8'hFF, c, table_entry(random_below(65536), shift, random_below(256) - 128));
      end
      for (d = 0; d < SLICES; d++) begin
        set_segment(d, 13, 384, 128, mask_of(d, d, -1, -1, -1), 64 * d, 0, 0, 1, 1);
      end
      settle_packets(3000);
      for (n = 0; n < 128; n++) begin
        for (d = 0; d < SLICES; d++) begin
          beat(d, random_lanes(31), 384 + n, d, 13, n == 127);
        end
      end
      quiet(4000, "requantization sweep");
      note("random requantization entries match on every slice");
    endtask

    // Sums scaled to each table entry, so that outputs stay inside the INT8
    // range for every shift from 0 to 37. A clamped output hides the product
    // bits near the rounding point, and the other sweeps clamp most outputs.
    task sweep_unclamped();
      int               scale [CHANNELS];
      int               shift [CHANNELS];
      int               c;
      int               d;
      int               n;
      int               lane;
      int               width;
      int               round;
      int               first;
      longint           noise;
      longint           value;
      logic [WIDTH-1:0] data;

      for (round = 0; round < 2; round++) begin
        for (c = 0; c < CHANNELS; c++) begin
          width    = 1 + random_below(16);
          scale[c] = int'(random_word() & ((32'd1 << width) - 1)) | (1 << (width - 1));
          shift[c] = (width > 2 ? width - 2 : 0) + random_below(24);
          set_table(8'hFF, c, table_entry(scale[c], shift[c], random_below(55) - 27));
        end
        for (d = 0; d < SLICES; d++) begin
          set_segment(d, 13, 384, 128, mask_of(d, d, -1, -1, -1), 128 * ((d + round) % 2), 0, 0, 1, 1);
        end
        settle_packets(3000);
        for (n = 0; n < 128; n++) begin
          for (d = 0; d < SLICES; d++) begin
            first = 128 * ((d + round) % 2);
            c     = first + n;
            for (lane = 0; lane < LANES; lane++) begin
              noise = shift[c] == 0 ? 0 : (longint'({random_word(), random_word()}) & ((64'sd1 <<< shift[c]) - 1)) -
                                          (64'sd1 <<< (shift[c] - 1));
              value = ((longint'(random_below(200) - 100) <<< shift[c]) + noise) / longint'(scale[c]);
              if (value > 64'sd2147483647) begin
                value = 64'sd2147483647;
              end
              if (value < -64'sd2147483648) begin
                value = -64'sd2147483648;
              end
              data[32*lane +: 32] = value[31:0];
            end
            beat(d, data, 384 + n, d, 13, n == 127);
          end
        end
        quiet(4000, "unclamped requantization");
      end
      note("requantization inside the INT8 range matches for shifts 0 to 37 on every slice");
    endtask

    task test_geometry();
      int               tile;

      set_geometry(8'h80, 20, 3);
      set_geometry(8'h10, 4095, 4095);
      set_segment(7, 10, 400, 24, mask_of(7, 7, -1, -1, -1), 10, -5, -1, 3, 2);
      set_segment(7, 11, 424, 6, mask_of(7, 7, -1, -1, -1), 30, 14, 2, 0, 0);
      set_segment(7, 12, 430, 12, mask_of(7, 7, 6, -1, -1), 40, -9, 0, 2, 4);
      set_segment(4, 10, 400, 8, mask_of(4, 4, -1, -1, -1), 254, 0, 0, 1, 1);
      set_segment(4, 11, 408, 16, mask_of(4, 4, -1, -1, -1), 60, 2040, 2045, 4, 3);
      set_segment(4, 12, 424, 12, mask_of(4, 4, -1, -1, -1), 80, -2048, -2048, 31, 255);
      settle_packets(2000);
      for (tile = 0; tile < 2; tile++) begin
        part(7, 7, 10, 400, 24, 30, 1'b1);
        part(7, 7, 11, 424, 6, 30, 1'b1);
        part(7, 7, 12, 430, 12, 30, 1'b1);
        part(6, 7, 12, 430, 12, 29, 1'b1);
        part(4, 4, 10, 400, 8, 30, 1'b1);
        part(4, 4, 11, 408, 16, 30, 1'b1);
        part(4, 4, 12, 424, 12, 30, 1'b1);
      end
      quiet(3000, "geometry");
      note("padding, channel steps and coordinates past 2047 match");
    endtask

    // ---- Errors and recovery -----------------------------------------------

    task configure_errors();
      int               d;
      int               p;

      set_geometry(8'hFF, 4000, 4000);
      load_table(8'hFF, 28);
      for (d = 0; d < SLICES; d++) begin
        for (p = 0; p < 5; p++) begin
          if (neighbour_at(d, p) >= 0) begin
            set_segment(d, p, 16 * p, 8, mask_of(d, d, neighbour_at(d, p), -1, -1), 8 * p, 0, 0, 2, 2);
          end
        end
      end
      set_segment(1, 5, 100, 16, mask_of(1, 1, 0, -1, -1), 60, 0, 0, 4, 2);
      set_segment(1, 6, 120, 16, mask_of(1, 1, 0, -1, -1), 70, 0, 0, 4, 2);
      set_segment(1, 7, 140, 16, mask_of(1, 1, 2, -1, -1), 80, 0, 0, 4, 2);
      set_segment(2, 8, 200, 64, mask_of(2, 2, 1, 3, -1), 90, 0, 0, 8, 2);
      set_segment(2, 9, 300, 8, mask_of(2, 2, -1, -1, -1), 95, 0, 0, 8, 2);
      settle_packets(3000);
    endtask

    // One tile on every neighbour pair segment, so that stray holds show up
    task pair_tiles(input int count);
      int               t;
      int               d;
      int               p;

      for (t = 0; t < count; t++) begin
        for (d = 0; d < SLICES; d++) begin
          for (p = 0; p < 5; p++) begin
            if (neighbour_at(d, p) >= 0) begin
              part(d, d, p, 16 * p, 8, 28, 1'b1);
              part(neighbour_at(d, p), d, p, 16 * p, 8, 28, 1'b1);
            end
          end
        end
      end
      quiet(6000, "pair tiles");
    endtask

    task recover_by_reset();
      core_reset(reset_hold + clock_period * 4.0);
      wait_ready(2000);
      configure_errors();
      pair_tiles(1);
    endtask

    task test_errors();
      configure_errors();
      pair_tiles(1);

      // destination that is no neighbour: dropped at the source, no token, no hold
      beat(0, random_lanes(28), 0, 3, 1, 1'b1);
      expect_error_flag(1'b1, "destination 3 from core 0");
      clear_error_flag();
      beat(0, random_lanes(28), 16, 2, 0, 1'b1);
      beat(0, random_lanes(28), 32, 6, 2, 1'b0);
      beat(0, random_lanes(28), 48, 7, 3, 1'b1);
      expect_error_flag(1'b1, "destinations 2, 6 and 7 from core 0");
      clear_error_flag();
      pair_tiles(1);
      note("beats for slices that are not neighbours are dropped and hold nothing");

      // segment not configured, local and inbound, address inside a live segment
      beat(1, random_lanes(28), 100, 1, 14, 1'b0);
      expect_error_flag(1'b1, "unconfigured segment, local");
      clear_error_flag();
      beat(0, random_lanes(28), 101, 1, 13, 1'b0);
      expect_error_flag(1'b1, "unconfigured segment, inbound");
      clear_error_flag();
      part(1, 1, 5, 100, 16, 28, 1'b1);
      part(0, 1, 5, 100, 16, 28, 1'b1);
      quiet(2000, "after unconfigured segment");
      note("beats for unconfigured segments are dropped");

      // wrong-segment address: the data must not reach the other segment
      part(1, 1, 6, 120, 16, 28, 1'b1);
      part(0, 1, 6, 120, 8, 28, 1'b0);
      part(1, 1, 7, 140, 16, 28, 1'b1);
      part(2, 1, 7, 140, 16, 28, 1'b1);
      wait_beats(500, "wrong-segment address");
      idle(30);
      beat(0, random_lanes(28), 145, 1, 6, 1'b0);
      expect_error_flag(1'b1, "address of segment 7 on a segment 6 beat");
      part(0, 1, 6, 128, 8, 28, 1'b1);
      quiet(2000, "after wrong-segment address");
      clear_error_flag();

      // bad address on the token: the token still counts (no stall)
      part(1, 1, 6, 120, 16, 28, 1'b1);
      part(0, 1, 6, 120, 15, 28, 1'b0);
      wait_beats(500, "bad token address");
      idle(30);
      beat(0, random_lanes(28), 150, 1, 6, 1'b1);
      expect_error_flag(1'b1, "token outside its segment");
      quiet(2000, "bad token address");
      clear_error_flag();
      part(1, 1, 6, 120, 16, 28, 1'b1);
      part(0, 1, 6, 120, 16, 28, 1'b1);
      quiet(2000, "tile after bad token address");
      note("a token with a bad address still releases its segment");

      // lost token (unconfigured segment), stuck segment, force release
      test_lost_token();

      // stray token from a source outside the mask
      test_stray_token();

      // beats while draining, then a repeated token
      test_draining();

      // force release without effect
      test_release_no_effect();

      // tokens kept while draining, release at the last drain
      test_release_again();

      // clear packets and packets that must not clear
      test_clear_packets();
    endtask

    task test_lost_token();
      int               held_before;

      part(1, 1, 5, 100, 16, 28, 1'b1);
      part(0, 1, 5, 100, 15, 28, 1'b0);
      wait_beats(500, "lost token");
      idle(30);
      beat(0, random_lanes(28), 115, 1, 12, 1'b1);
      expect_error_flag(1'b1, "token for an unconfigured segment");
      outputs_invalid = 1'b1;
      this.invalidate(1, 5);

      // the segment is stuck, and core 1 is held on its next tile
      part(1, 1, 5, 100, 16, 28, 1'b1);
      idle(150);
      held_before = queue_tail[1] - queue_head[1];
      if (held_before < 8) begin
        fail($sformatf("lost token: core 1 was not held on segment 5 (only %0d of 16 beats left)", held_before));
      end
      if (psum_ready[1] !== 1'b0 || psum_valid[1] !== 1'b1) begin
        fail("lost token: core1_psum_ready is not low while its head beat is held");
      end
      if (opened[1][5] != closed[1][5]) begin
        fail("lost token: segment 5 drained without its token");
      end
      command_release(1, 5);
      wait_closed(1, 5, closed[1][5] + 1, 1000);
      wait_beats(1000, "lost token, held beats after force release");
      part(0, 1, 5, 100, 16, 28, 1'b1);
      quiet(3000, "after force release");
      note("a lost token stalls its segment until a force release, and traffic then flows");
      recover_by_reset();
    endtask

    task test_stray_token();
      part(1, 1, 6, 120, 16, 28, 1'b1);
      part(0, 1, 6, 120, 15, 28, 1'b0);
      part(1, 1, 7, 140, 16, 28, 1'b1);
      part(2, 1, 7, 140, 16, 28, 1'b1);
      quiet(2000, "stray token");
      beat(0, random_lanes(28), 141, 1, 7, 1'b1);
      expect_error_flag(1'b1, "token for segment 7 from core 0, outside its mask");
      outputs_invalid = 1'b1;
      this.invalidate(1, 6);
      part(1, 1, 7, 140, 16, 28, 1'b1);
      part(2, 1, 7, 140, 16, 28, 1'b1);
      quiet(2000, "after stray token");
      idle(50);
      if (opened[1][6] != closed[1][6] || find_record(1, 6) >= 0) begin
        fail("stray token: segment 6 released without core 0's token");
      end
      recover_by_reset();
      note("a stray token raises err_irq, and tiles after the recovery match");
    endtask

    task test_draining();
      int               drained;

      part(2, 2, 8, 200, 64, 28, 1'b1);
      part(3, 2, 8, 200, 64, 28, 1'b1);
      wait_beats(1000, "draining");
      idle(40);
      drained = closed[2][8];
      command_release(2, 8);
      wait_opened(2, 8, drained + 1, 500);
      expect_draining[2][8] = 2;
      beat(1, random_lanes(28), 200, 2, 8, 1'b0);
      beat(1, random_lanes(28), 201, 2, 8, 1'b1);
      expect_error_flag(1'b1, "beats into a draining segment");
      wait_closed(2, 8, drained + 1, 1000);
      idle(20);
      clear_error_flag();
      expect_repeat[2][8] = 1;
      beat(1, random_lanes(28), 202, 2, 8, 1'b1);
      expect_error_flag(1'b1, "repeated token");
      part(2, 2, 8, 200, 64, 28, 1'b1);
      part(3, 2, 8, 200, 64, 28, 1'b1);
      quiet(3000, "tile after draining errors");
      clear_error_flag();
      part(1, 2, 8, 200, 64, 28, 1'b1);
      part(2, 2, 8, 200, 64, 28, 1'b1);
      part(3, 2, 8, 200, 64, 28, 1'b1);
      quiet(3000, "tile after repeated token");
      note("beats while draining and a repeated token raise err_irq, and the next tile matches");
    endtask

    task test_release_no_effect();
      int               drained;

      // draining
      drained = closed[2][8];
      part(1, 2, 8, 200, 64, 28, 1'b1);
      part(2, 2, 8, 200, 64, 28, 1'b1);
      part(3, 2, 8, 200, 64, 28, 1'b1);
      wait_opened(2, 8, drained + 1, 2000);
      command_release(2, 8);
      quiet(3000, "force release while draining");

      // queued behind another segment
      ready_percent[2] = 20;
      part(1, 2, 8, 200, 64, 28, 1'b1);
      part(2, 2, 8, 200, 64, 28, 1'b1);
      part(3, 2, 8, 200, 64, 28, 1'b1);
      wait_beats(2000, "queued release");
      part(2, 2, 9, 300, 8, 28, 1'b1);
      wait_beats(200, "queued release");
      idle(10);
      command_release(2, 9);
      command_release(2, 15);
      quiet(5000, "force release while queued");
      ready_percent[2] = 100;
      if (err_irq !== 1'b0) begin
        fail("force release changed err_irq");
      end
      note("force release of a draining, queued or unconfigured segment has no effect");
    endtask

    // Tokens of the next tile land while a forced drain runs. With both of
    // them the segment must release again at its last drain and drain a
    // second time. With one, it must wait for the other token.
    task release_again(input int slice, input bit partial);
      int               drained;
      int               partner;
      string            what;

      partner = partner_of[slice];
      what    = $sformatf("release again on slice %0d%s", slice, partial ? " with one token" : "");
      set_segment(slice, 10, 384, 64, mask_of(slice, slice, partner, -1, -1), 100, 0, 0, 8, 4);
      settle_packets(500);
      idle(10);
      drained              = closed[slice][10];
      ready_percent[slice] = 30;
      command_release(slice, 10);
      wait_opened(slice, 10, drained + 1, 500);
      expect_draining[slice][10] = partial ? 1 : 2;
      beat(slice, random_lanes(28), 388, slice, 10, 1'b1);
      if (!partial) begin
        beat(partner, random_lanes(28), 428, slice, 10, 1'b1);
      end
      expect_error_flag(1'b1, {what, ", tokens into a draining segment"});
      if (closed[slice][10] != drained) begin
        fail({what, ": the forced drain ended before the tokens arrived"});
      end

      if (partial) begin
        wait_closed(slice, 10, drained + 1, 3000);
        idle(60);
        if (closed[slice][10] != drained + 1 || opened[slice][10] != drained + 1) begin
          fail({what, ": the segment drained again without its second token"});
        end
        beat(partner, random_lanes(28), 428, slice, 10, 1'b1);
      end
      wait_closed(slice, 10, drained + 2, 3000);
      ready_percent[slice] = 100;
      clear_error_flag();

      part(slice, slice, 10, 384, 64, 28, 1'b1);
      part(partner, slice, 10, 384, 64, 28, 1'b1);
      quiet(3000, {what, ", next tile"});
      if (closed[slice][10] != drained + 3) begin
        fail($sformatf("%s: %0d drains of segment 10, expected 3", what, closed[slice][10] - drained));
      end
    endtask

    task test_release_again();
      int               d;

      plan_groups();
      for (d = 0; d < SLICES; d++) begin
        release_again(d, 1'b0);
        release_again(d, 1'b1);
      end
      note("tokens kept while draining release the segment again only with the full mask, on every slice");
    endtask

    task test_clear_packets();
      int               opcode;

      beat(0, random_lanes(28), 0, 3, 1, 1'b0);
      expect_error_flag(1'b1, "destination 3 from core 0");
      for (opcode = 0; opcode < 16; opcode++) begin
        if (opcode != 1 && opcode != 2) begin
          send_packet(packet(4'(opcode), 8'hFF, 12'h041, 32'h9));
          send_packet(packet(4'(opcode), 8'hFF, 12'h000, 32'h0));
        end
      end
      send_packet(packet(OPCODE_WRITE, 8'h00, 12'h041, 32'h8));
      settle_packets(500);
      idle(10);
      if (err_irq !== 1'b1) begin
        fail("a packet with another opcode cleared err_irq");
      end
      send_packet(packet(OPCODE_CLEAR, 8'h00, 12'hABC, 32'hDEADBEEF) | 64'hF0F0_0000_0000_0000);
      settle_packets(500);
      idle(4);
      if (err_irq !== 1'b0) begin
        fail("opcode 2 with other fields set did not clear err_irq");
      end
      pair_tiles(1);
      part(1, 2, 8, 200, 64, 28, 1'b1);
      part(2, 2, 8, 200, 64, 28, 1'b1);
      part(3, 2, 8, 200, 64, 28, 1'b1);
      quiet(3000, "after clear packets");
      note("only opcode 2 clears err_irq");
    endtask

    // ---- Configuration meeting traffic -------------------------------------

    task test_config();
      logic [31:0]      value;
      int               d;
      int               k;
      int               address;
      int               i;

      set_geometry(8'hFF, 300, 300);
      load_table(8'hFF, 28);
      for (d = 0; d < SLICES; d++) begin
        set_segment(d, 0, 0, 32, mask_of(d, d, -1, -1, -1), 0, -8, 0, 8, 4);
        set_segment(d, 1, 64, 32, mask_of(d, d, -1, -1, -1), 16, 100, 50, 4, 8);
      end
      settle_packets(3000);

      // ignored addresses, opcodes and slice masks
      for (k = 0; k < 40; k++) begin
        address = 12'h042 + random_below(12'h0BE);
        if (k % 4 == 1) begin
          address = 12'h200 + random_below(12'hE00);
        end
        write(8'hFF, address, random_word());
        send_packet(packet(4'(3 + random_below(13)), 8'hFF, 12'(random_below(4)), random_word()));
        send_packet(packet(4'h0, 8'hFF, 12'h100 + 12'(random_below(32)), random_word()));
        send_packet(packet(OPCODE_WRITE, 8'h00, 12'(random_below(8)), random_word()));
      end
      settle_packets(3000);
      for (d = 0; d < SLICES; d++) begin
        part(d, d, 0, 0, 32, 28, 1'b1);
        part(d, d, 1, 64, 32, 28, 1'b1);
      end
      quiet(4000, "ignored writes");
      note("writes to other addresses, other opcodes and empty slice masks are ignored");

      // reserved packet bits and unused register bits
      for (d = 0; d < SLICES; d++) begin
        send_packet(packet(OPCODE_WRITE, 8'(1 << d), 12'h008, 32'hFC00_FE00 | 32'(128 + 16 * d) | (32'd16 << 16)) |
                    64'hF0F0_0000_0000_0000);
        send_packet(packet(OPCODE_WRITE, 8'(1 << d), 12'h009, 32'hFFFF_00C0 | 32'(mask_of(d, d, -1, -1, -1)) |
                    (32'(100 + d) << 8)));
        send_packet(packet(OPCODE_WRITE, 8'(1 << d), 12'h00A, 32'hF000_F000 | 32'(12'(-4)) | (32'd3 << 16)));
        send_packet(packet(OPCODE_WRITE, 8'(1 << d), 12'h00B, 32'hFFFF_00E0 | 32'd5 | (32'd2 << 8)));
      end
      settle_packets(3000);
      for (d = 0; d < SLICES; d++) begin
        part(d, d, 2, 128 + 16 * d, 16, 28, 1'b1);
      end
      quiet(3000, "reserved bits");
      note("reserved packet bits and unused register bits are ignored");

      // back-to-back packets, last write wins
      packet_gap_percent = 0;
      for (k = 0; k < 48; k++) begin
        value = table_entry(20000 + 100 * k, 36, k - 24);
        set_table(8'h0F, 200, value);
        set_table(8'hF0, 201 + k % 3, value);
      end
      for (d = 0; d < SLICES; d++) begin
        set_segment(d, 3, 200, 4, mask_of(d, d, -1, -1, -1), 200, 0, 0, 1, 1);
      end
      settle_packets(3000);
      for (d = 0; d < SLICES; d++) begin
        part(d, d, 3, 200, 4, 28, 1'b1);
      end
      quiet(3000, "back-to-back packets");
      note("a burst of packets is applied in order");

      // table writes to channels not in use while every slice drains
      for (i = 0; i < SLICES; i++) begin
        ready_percent[i] = 100;
      end
      for (d = 0; d < SLICES; d++) begin
        part(d, d, 0, 0, 32, 28, 1'b1);
        part(d, d, 1, 64, 32, 28, 1'b1);
      end
      wait_opened(7, 0, opened[7][0] + 1, 2000);
      for (k = 0; k < 64; k++) begin
        set_table(8'hFF, 64 + k, table_entry(random_below(65536), 30 + random_below(10), random_below(256) - 128));
      end
      quiet(4000, "table writes during drains");
      note("table writes to other channels during drains leave the outputs exact");

      // writes to a table entry, a descriptor and the geometry in use
      packet_gap_percent = 20;
      part(2, 2, 0, 0, 32, 28, 1'b1);
      part(3, 3, 0, 0, 24, 28, 1'b0);
      part(4, 4, 1, 64, 32, 28, 1'b0);
      wait_beats(1000, "writes in use");
      ready_percent[2] = 10;
      wait_opened(2, 0, opened[2][0] + 1, 1000);
      set_table(8'h04, 0, table_entry(12345, 35, 7));
      this.invalidate(2, 0);
      write(8'h08, 2, 32'h0002_0004);
      this.invalidate(3, 0);
      set_geometry(8'h10, 200, 100);
      this.invalidate(4, 1);
      settle_packets(1000);
      part(3, 3, 0, 24, 8, 28, 1'b1);
      part(4, 4, 1, 64, 1, 28, 1'b1);
      ready_percent[2] = 100;
      quiet(3000, "writes in use");
      for (d = 2; d < 5; d++) begin
        part(d, d, 0, 0, 32, 28, 1'b1);
        part(d, d, 1, 64, 32, 28, 1'b1);
      end
      quiet(3000, "tiles after writes in use");
      note("tiles after writes to entries in use take the new values");

      // mask change between tiles
      set_segment(5, 0, 0, 32, mask_of(5, 5, 4, -1, -1), 0, -8, 0, 8, 4);
      settle_packets(500);
      part(5, 5, 0, 0, 32, 28, 1'b1);
      idle(60);
      if (find_record(5, 0) >= 0 || opened[5][0] != closed[5][0]) begin
        fail("segment released before the new contributor's token");
      end
      part(4, 5, 0, 0, 32, 28, 1'b1);
      quiet(3000, "mask change");
      packet_gap_percent = 0;
      note("a new contributor mask applies from the next tile");
    endtask

    // ---- Resets in mid-traffic ---------------------------------------------

    task configure_resets();
      int               d;

      set_geometry(8'hFF, 500, 500);
      for (d = 0; d < SLICES; d++) begin
        set_segment(d, 0, 0, 16, mask_of(d, d, -1, -1, -1), 0, 0, 0, 4, 4);
        set_segment(d, 1, 32, 16, mask_of(d, d, partner_of[d], -1, -1), 16, -3, 0, 4, 4);
        set_segment(d, 2, 64, 4, mask_of(d, d, -1, -1, -1), 240, 0, 0, 1, 1);
      end
    endtask

    task reset_traffic(input int tiles);
      int               t;
      int               d;

      for (t = 0; t < tiles; t++) begin
        for (d = 0; d < SLICES; d++) begin
          part(d, d, 0, 0, 16, 28, 1'b1);
          part(d, d, 1, 32, 16, 28, 1'b1);
          part(partner_of[d], d, 1, 32, 16, 28, 1'b1);
        end
      end
    endtask

    // Only base and len are written after rst_n, from the first cycle on,
    // and the tokens are offered from the first cycle too. With the masks
    // still 0 every token is refused; a force release then drains zeros
    // through the channels from 0 on, and a tile with the masks written
    // uses the other fields at their reset values.
    task check_reset_values();
      int               d;
      int               p;
      int               s;
      logic [31:0]      word;

      for (d = 0; d < SLICES; d++) begin
        for (s = 0; s < SEGMENTS; s++) begin
          word        = '0;
          word[8:0]   = 9'(300 + 2 * s);
          word[25:16] = 10'd2;
          write(8'(1 << d), 4 * s, word);
        end
      end
      for (s = 0; s < SEGMENTS; s++) begin
        for (d = 0; d < SLICES; d++) begin
          beat(d, random_lanes(28), 300 + 2 * s, d, s, 1'b1);
          for (p = 0; p < 5; p++) begin
            if (neighbour_at(d, p) >= 0) begin
              beat(neighbour_at(d, p), random_lanes(28), 301 + 2 * s, d, s, 1'b1);
            end
          end
        end
      end
      wait_ready(2000);
      wait_beats(3000, "tokens against cleared masks");
      idle(40);
      for (d = 0; d < SLICES; d++) begin
        for (s = 0; s < SEGMENTS; s++) begin
          if (find_record(d, s) >= 0 || opened[d][s] != closed[d][s]) begin
            fail($sformatf("slice %0d released segment %0d, whose mask is cleared", d, s));
          end
        end
      end
      if (err_irq !== 1'b1) begin
        fail("tokens against cleared masks did not raise err_irq");
      end
      for (d = 0; d < SLICES; d++) begin
        for (s = 0; s < SEGMENTS; s++) begin
          command_release(d, s);
        end
      end
      quiet(4000, "force release of segments with cleared fields");
      clear_error_flag();
      for (d = 0; d < SLICES; d++) begin
        for (s = 0; s < SEGMENTS; s++) begin
          write(8'(1 << d), 4 * s + 1, 32'(mask_of(d, d, -1, -1, -1)));
        end
      end
      settle_packets(2000);
      for (s = 0; s < SEGMENTS; s++) begin
        for (d = 0; d < SLICES; d++) begin
          part(d, d, s, 300 + 2 * s, 2, 28, 1'b1);
        end
      end
      quiet(4000, "tiles with fields at their reset values");
    endtask

    // Table writes that change nothing, to keep the fabric side busy
    task idle_packets(input int count);
      int               k;

      for (k = 0; k < count; k++) begin
        set_table(8'hFF, 250 + k % 4, table_entry(1000 + k % 4, 20, 0));
      end
    endtask

    task test_resets();
      int               k;
      int               c;
      int               d;
      int               order;

      plan_groups();
      set_geometry(8'hFF, 500, 500);
      load_table(8'hFF, 28);
      idle_packets(4);
      configure_resets();
      set_segment(7, 5, 200, 4, mask_of(7, 7, -1, -1, -1), 0, 0, 0, 1, 1);
      settle_packets(3000);
      reset_traffic(2);
      quiet(4000, "before resets");

      // rst_n alone in mid-traffic, with err_irq set and packets flowing
      beat(0, random_lanes(28), 0, 3, 0, 1'b0);
      expect_error_flag(1'b1, "error before rst_n");
      reset_traffic(6);
      idle_packets(40);
      idle(150 + random_below(100));
      core_reset(reset_hold + clock_period * 3.0);
      first_cycle_after_core_reset();
      note("rst_n alone: ports closed during the reset, first-cycle accesses taken after it");

      // registers cleared: a beat to a segment configured before the reset
      beat(7, random_lanes(28), 200, 7, 5, 1'b0);
      expect_error_flag(1'b1, "beat to a segment cleared by rst_n");
      clear_error_flag();

      // fab_rst_n alone in mid-traffic: core traffic goes on untouched
      beat(0, random_lanes(28), 0, 3, 0, 1'b0);
      expect_error_flag(1'b1, "error before fab_rst_n");
      reset_traffic(4);
      idle(100);
      for (k = 0; k < 30; k++) begin
        set_table(8'hFF, 128 + k % 8, table_entry(random_below(65536), 36, random_below(256) - 128));
      end
      while (packet_tail - packet_head >= 20) begin
        @(posedge fab_clk);
      end
      @(posedge fab_clk);
      #(fabric_period * 0.3);
      assert_fabric_reset();
      hold_reset();
      @(posedge fab_clk);
      #(fabric_period * 0.6);
      fab_rst_n = 1'b1;
      clear_error();
      set_table(8'hFF, 128, table_entry(30000, 36, 11));
      wait_fabric_ready(200);
      settle_packets(500);
      idle(4);
      if (err_irq !== 1'b0) begin
        fail("the clear packet offered in the first fab_clk cycle after fab_rst_n was not applied");
      end
      for (c = 129; c < 136; c++) begin
        set_table(8'hFF, c, table_entry(30000, 36, 0));
      end
      for (d = 0; d < SLICES; d++) begin
        set_segment(d, 3, 100, 8, mask_of(d, d, -1, -1, -1), 128, 0, 0, 1, 1);
      end
      settle_packets(1000);
      for (d = 0; d < SLICES; d++) begin
        part(d, d, 3, 100, 8, 28, 1'b1);
      end
      quiet(4000, "after fab_rst_n");
      note("fab_rst_n alone: traffic and err_irq untouched, first-cycle packet applied");

      // both resets, overlapping in either order
      for (order = 0; order < 2; order++) begin
        reset_traffic(4);
        idle_packets(20);
        idle(120 + random_below(60));
        @(posedge clk);
        #(clock_period * 0.37);
        if (order == 0) begin
          assert_core_reset();
          #(fabric_period * 1.3);
          assert_fabric_reset();
        end else begin
          assert_fabric_reset();
          #(clock_period * 2.1);
          assert_core_reset();
        end
        hold_reset();
        if (order == 0) begin
          rst_n = 1'b1;
          #(fabric_period * 0.7);
          fab_rst_n = 1'b1;
        end else begin
          fab_rst_n = 1'b1;
          #(clock_period * 1.6);
          rst_n = 1'b1;
        end
        first_cycle_after_core_reset();
      end
      note("both resets: the outcome of rst_n alone");
    endtask

    task wait_fabric_ready(input int limit);
      int               begin_cycle;

      begin_cycle = cycle;
      while (!fabric_ready_seen) begin
        @(posedge clk);
        if (cycle - begin_cycle > limit) begin
          fail("fab_cfg_ready did not rise after the resets");
        end
      end
    endtask

    // The geometry of slice 6 is left cleared, so all its outputs are padding
    task first_cycle_after_core_reset();
      int               d;

      check_reset_values();
      set_geometry(8'hBF, 500, 500);
      configure_resets();
      for (d = 0; d < SLICES; d++) begin
        part(d, d, 2, 64, 4, 28, 1'b1);
      end
      settle_packets(1000);
      reset_traffic(2);
      quiet(4000, "first tiles after a reset");
    endtask

    // ---- Fabric reset with packets on the port -----------------------------

    // The packets write table entries of the replay slice, read back by a
    // probe tile whose entry n uses channel TABLE_CHANNEL + n. The table is
    // kept through rst_n, so what a packet did is still visible after it.
    function logic [31:0] stale_entry();
      return table_entry(1, 0, -60);
    endfunction

    function logic [31:0] burst_entry(input int k);
      return table_entry(2, 0, 7 * k - 100);
    endfunction

    function logic [31:0] fresh_entry();
      return table_entry(3, 1, 20);
    endfunction

    function logic [WIDTH-1:0] table_lanes();
      logic [WIDTH-1:0] data;
      int               lane;

      for (lane = 0; lane < LANES; lane++) begin
        data[32*lane +: 32] = 8 * lane + 3;
      end
      return data;
    endfunction

    function logic [63:0] table_output(input logic [31:0] entry);
      logic [63:0]      result;
      int               lane;

      for (lane = 0; lane < LANES; lane++) begin
        result[8*lane +: 8] = requantize(8 * lane + 3, entry, 1'b0);
      end
      return result;
    endfunction

    task table_configure();
      set_geometry(8'(1 << REPLAY_SLICE), 500, 500);
      set_segment(REPLAY_SLICE, TABLE_SEGMENT, TABLE_BASE, TABLE_ENTRIES,
                  mask_of(REPLAY_SLICE, REPLAY_SLICE, -1, -1, -1), TABLE_CHANNEL, 0, 0, 1, 1);
    endtask

    task table_restore();
      int               n;

      for (n = 0; n < TABLE_ENTRIES; n++) begin
        set_table(8'(1 << REPLAY_SLICE), TABLE_CHANNEL + n, stale_entry());
      end
      settle_packets(1000);
    endtask

    // The model's check of the probe tile is turned off, so that a wrong
    // entry is reported by the caller together with the packet behind it.
    task table_probe(input string what);
      int               n;

      for (n = 0; n < TABLE_ENTRIES; n++) begin
        seen_count[TABLE_BASE + n] = 0;
      end
      this.invalidate(REPLAY_SLICE, TABLE_SEGMENT);
      for (n = 0; n < TABLE_ENTRIES; n++) begin
        beat(REPLAY_SLICE, table_lanes(), TABLE_BASE + n, REPLAY_SLICE, TABLE_SEGMENT, n == TABLE_ENTRIES - 1);
      end
      quiet(2000, what);
      for (n = 0; n < TABLE_ENTRIES; n++) begin
        if (seen_count[TABLE_BASE + n] != 1) begin
          fail($sformatf("%s: probe entry %0d output %0d times", what, n, seen_count[TABLE_BASE + n]));
        end
      end
    endtask

    // Resets that leave the fabric master's queue in place, so that the
    // packet on the port stays offered across the assertion
    task fall_core_offering();
      int               head;

      head = packet_head;
      assert_core_reset();
      packet_head = head;
    endtask

    task fall_fabric_offering();
      int               head;

      head = packet_head;
      assert_fabric_reset();
      packet_head = head;
    endtask

    function string order_text(input int order);
      case (order)
        0:       return "fab_rst_n alone";
        1:       return "rst_n first, released first";
        2:       return "rst_n inside the fab_rst_n pulse";
        3:       return "fab_rst_n first, rst_n released last";
        default: return "rst_n around the fab_rst_n pulse";
      endcase
    endfunction

    // A pair of packets offered from the edge before the first reset falls,
    // or a back-to-back burst that the fall lands in. Packets accepted
    // before the fall may be applied, as a prefix of the accepted order;
    // packets accepted after it must never reach the slice, and packets
    // accepted after both resets must.
    task fabric_reset_case(input int order, input real offset, input bit burst);
      int               first;
      int               count;
      int               ahead;
      int               during;
      int               fall_cycle;
      int               kept;
      string            what;
      logic [63:0]      seen;
      logic [63:0]      stale;
      logic [63:0]      wanted;
      bit               applied [TABLE_ENTRIES];
      int               k;

      what = $sformatf("%s, fall %0.2f ns after a fab_clk edge", order_text(order), offset);
      what = burst ? {what, ", in a burst"} : {what, ", packet pair offered across it"};
      table_restore();
      idle(random_below(20));

      // packets on the port
      count = burst ? BURST_PACKETS : 2;
      first = packet_tail;
      if (burst) begin
        for (k = 0; k < count; k++) begin
          set_table(8'(1 << REPLAY_SLICE), TABLE_CHANNEL + k, burst_entry(k));
        end
        while (packet_head < first + count / 3) begin
          @(posedge fab_clk);
        end
      end else begin
        @(posedge fab_clk);
        #(fabric_period * 0.5);
        for (k = 0; k < count; k++) begin
          set_table(8'(1 << REPLAY_SLICE), TABLE_CHANNEL + k, burst_entry(k));
        end
        @(posedge fab_clk);
      end
      #(offset);
      ahead      = packet_head - first;
      fall_cycle = cycle;

      // reset pulses, times from the first fall
      case (order)
        0: begin
          fall_fabric_offering();
          #(FABRIC_PULSE);
          fab_rst_n = 1'b1;
        end
        1: begin
          fall_core_offering();
          #(2.0);
          fall_fabric_offering();
          #(6.0);
          rst_n = 1'b1;
          #(FABRIC_PULSE - 6.0);
          fab_rst_n = 1'b1;
        end
        2: begin
          fall_fabric_offering();
          #(0.8);
          fall_core_offering();
          #(7.6);
          rst_n = 1'b1;
          #(FABRIC_PULSE - 8.4);
          fab_rst_n = 1'b1;
        end
        3: begin
          fall_fabric_offering();
          #(2.0);
          fall_core_offering();
          #(FABRIC_PULSE - 2.0);
          fab_rst_n = 1'b1;
          #(1.8);
          rst_n = 1'b1;
        end
        default: begin
          fall_core_offering();
          #(1.5);
          fall_fabric_offering();
          #(FABRIC_PULSE);
          fab_rst_n = 1'b1;
          #(1.5);
          rst_n = 1'b1;
        end
      endcase
      during = packet_head - first - ahead;

      // fresh packet, and the registers that rst_n cleared
      set_table(8'(1 << REPLAY_SLICE), TABLE_CHANNEL + TABLE_ENTRIES - 1, fresh_entry());
      if (order != 0) begin
        table_configure();
        wait_ready(2000);
      end else begin
        wait_fabric_ready(500);
      end
      settle_packets(1000);
      if (cycle - fall_cycle < FALL_WATCH) begin
        idle(FALL_WATCH - (cycle - fall_cycle));
      end
      table_probe(what);

      // each entry whole: its old value or its own packet's
      stale = table_output(stale_entry());
      for (k = 0; k < TABLE_ENTRIES; k++) begin
        seen       = seen_value[TABLE_BASE + k][0];
        if (k == TABLE_ENTRIES - 1) begin
          wanted = table_output(fresh_entry());
        end else if (k < count) begin
          wanted = table_output(burst_entry(k));
        end else begin
          wanted = stale;
        end
        applied[k] = seen == wanted;
        if (seen != stale && !applied[k]) begin
          fail($sformatf("%s: channel %0d gives %016h, neither its old value (%016h) nor the one sent to it (%016h)",
                         what, TABLE_CHANNEL + k, seen, stale, wanted));
        end
      end

      // lost after the fall, a prefix before it, applied after the resets
      for (k = 0; k < count; k++) begin
        if (k >= ahead && k < ahead + during && applied[k]) begin
          fail($sformatf("%s: packet %0d of %0d was accepted after the first reset fell (%0d accepted before the fall, %0d during the resets) and reached slice %0d",
                         what, k + 1, count, ahead, during, REPLAY_SLICE));
        end
        if (k > 0 && k < ahead && applied[k] && !applied[k - 1]) begin
          fail($sformatf("%s: packet %0d, accepted before the fall, was applied after packet %0d was lost", what,
                         k + 1, k));
        end
        if (k >= ahead + during && !applied[k]) begin
          fail($sformatf("%s: packet %0d of %0d, accepted after the resets, was not applied", what, k + 1, count));
        end
      end
      if (!applied[TABLE_ENTRIES - 1]) begin
        fail($sformatf("%s: the first packet after the resets was not applied", what));
      end
      kept = 0;
      for (k = 0; k < ahead; k++) begin
        kept = kept + applied[k];
      end
      note($sformatf("%s: %0d packets accepted before the fall (%0d applied), %0d during the resets (none applied)",
                     what, ahead, kept, during));
    endtask

    task test_fabric_reset();
      real              offsets [5];
      int               k;
      int               order;

      offsets[0] = 0.1;
      offsets[1] = 0.35;
      offsets[2] = 0.6;
      offsets[3] = 0.85;
      offsets[4] = 1.1;
      table_configure();
      table_restore();

      // fab_rst_n alone, pair and burst
      for (k = 0; k < 5; k++) begin
        fabric_reset_case(0, offsets[k], 1'b0);
      end
      for (k = 0; k < 5; k += 2) begin
        fabric_reset_case(0, offsets[k], 1'b1);
      end

      // both resets in every order
      for (order = 1; order < 5; order++) begin
        fabric_reset_case(order, offsets[order - 1], 1'b0);
        fabric_reset_case(order, offsets[order], 1'b1);
      end
      table_restore();
      note("packets accepted after a reset falls never reach a slice, and the port works after the resets");
    endtask

    // ---- Minimum-length resets ---------------------------------------------

    task probe_configure();
      int               d;

      set_geometry(8'hFF, 500, 500);
      set_segment(PROBE_SLICE, 4, 300, 2, mask_of(PROBE_SLICE, PROBE_SLICE, -1, -1, -1), 20, 0, 0, 1, 1);
      for (d = 0; d < 4; d++) begin
        set_segment(d, 0, 0, 16, mask_of(d, d, -1, -1, -1), 0, 0, 0, 4, 4);
      end
    endtask

    task probe();
      beat(PROBE_SLICE, random_lanes(28), 300, PROBE_SLICE, 4, 1'b0);
      beat(PROBE_SLICE, random_lanes(28), 301, PROBE_SLICE, 4, 1'b1);
    endtask

    task background(input int tiles);
      int               t;
      int               d;

      for (t = 0; t < tiles; t++) begin
        for (d = 0; d < 4; d++) begin
          part(d, d, 0, 0, 16, 28, 1'b1);
        end
      end
    endtask

    // kind 0: rst_n, 1: fab_rst_n, 2: both
    task minimum_reset(input int kind, input int offset);
      int               accepted_packets;
      real              skew;

      background(3);
      idle(random_below(40));

      // packet in flight: channel 20 of the probe slice gets a new value
      accepted_packets = packet_head;
      set_table(8'(1 << PROBE_SLICE), 20, table_entry(20000 + random_below(40000), 36, random_below(200) - 100));
      while (packet_head == accepted_packets) begin
        @(posedge fab_clk);
      end
      repeat (offset) @(posedge clk);
      #(clock_period * (0.05 + 0.9 * real'(random_below(1000)) / 1000.0));
      skew = fabric_period * real'(random_below(1500)) / 1000.0;
      if (kind == 0) begin
        assert_core_reset();
        hold_reset();
        rst_n = 1'b1;
      end else if (kind == 1) begin
        assert_fabric_reset();
        hold_reset();
        fab_rst_n = 1'b1;
      end else if (random_below(2) == 0) begin
        assert_core_reset();
        #(skew);
        assert_fabric_reset();
        hold_reset();
        if (random_below(2) == 0) begin
          rst_n = 1'b1;
          #(skew);
          fab_rst_n = 1'b1;
        end else begin
          fab_rst_n = 1'b1;
          #(skew);
          rst_n = 1'b1;
        end
      end else begin
        assert_fabric_reset();
        #(skew);
        assert_core_reset();
        hold_reset();
        rst_n = 1'b1;
        #(skew);
        fab_rst_n = 1'b1;
      end

      // first-cycle accesses: channel 21 is written, the probe beats wait
      set_table(8'(1 << PROBE_SLICE), 21, table_entry(20000 + random_below(40000), 36, random_below(200) - 100));
      if (kind != 1) begin
        probe_configure();
        probe();
        wait_ready(2000);
      end else begin
        wait_fabric_ready(500);
        settle_packets(500);
        probe();
      end
      quiet(3000, $sformatf("minimum reset kind %0d at offset %0d", kind, offset));

      // settle channel 20 again
      set_table(8'(1 << PROBE_SLICE), 20, table_entry(30000, 36, 5));
      settle_packets(500);
    endtask

    // rst_n falls early in a clk cycle whose next fab_clk edge comes first,
    // so a core reset that waits for a clk edge closes fab_cfg_ready late
    task reset_ahead_of_clk();
      real              lead;

      lead = 0.0;
      while (lead < 0.3 * clock_period || lead > 0.8 * clock_period) begin
        @(posedge clk);
        lead = fabric_rise_time + fabric_period - $realtime;
      end
      #(0.1 * clock_period);
      assert_core_reset();
      hold_reset();
      rst_n = 1'b1;
      wait_ready(2000);
    endtask

    task test_reset_minimum();
      int               k;
      int               offset;
      int               kind;
      bit               strict;

      // edge of fab_cfg_ready at every reset of this test
      strict       = strict_edges;
      strict_edges = 1'b1;
      for (k = 0; k < 4; k++) begin
        reset_ahead_of_clk();
        idle(1 + random_below(8));
      end
      note("rst_n ahead of a clk edge closed fab_cfg_ready at the second fab_clk edge");

      set_geometry(8'hFF, 500, 500);
      load_table(8'hFF, 28);
      probe_configure();
      settle_packets(3000);

      // random start state: traffic and packets in flight
      background(2 + random_below(3));
      for (k = 0; k < 8 + random_below(16); k++) begin
        set_table(8'(1 << PROBE_SLICE), 22 + k % 4, random_word() & 32'h3FFF_FFFF);
      end
      idle(random_below(200));
      for (offset = 0; offset < 14; offset++) begin
        for (kind = 0; kind < 3; kind++) begin
          minimum_reset(kind, offset);
        end
      end
      note("minimum-length resets at every cycle of a packet's transfer");
      strict_edges = strict;
    endtask

    // ---- Random traffic ----------------------------------------------------

    task test_random();
      int               next_base [SLICES];
      int               d;
      int               s;
      int               count;
      int               sources [4];
      logic [5:0]       mask;
      int               length;
      int               k;
      int               m;
      int               attempt;
      int               candidate;
      bit               used;
      int               q;
      int               i;
      int               tile;
      int               core;
      int               entries;
      int               n;

      set_geometry(8'hFF, 100 + random_below(200), 10 + random_below(40));
      load_table(8'hFF, 28);
      for (d = 0; d < SLICES; d++) begin
        next_base[d] = 2 * random_below(8);
      end
      random_segments = 0;
      for (d = 0; d < SLICES; d++) begin
        for (s = 0; s < 3; s++) begin
          k       = random_segments;
          length  = 1 + random_below(24);
          count   = 1 + random_below(4);
          sources[0] = random_below(3) == 0 ? neighbour_at(d, random_below(5)) : d;
          if (sources[0] < 0) begin
            sources[0] = d;
          end
          for (m = 1; m < 4; m++) begin
            sources[m] = -1;
            if (m < count) begin
              for (attempt = 0; attempt < 8 && sources[m] < 0; attempt++) begin
                candidate = neighbour_at(d, random_below(5));
                used      = candidate < 0;
                for (q = 0; q < m; q++) begin
                  if (sources[q] == candidate) begin
                    used = 1'b1;
                  end
                end
                if (!used) begin
                  sources[m] = candidate;
                end
              end
            end
          end
          mask = mask_of(d, sources[0], sources[1], sources[2], sources[3]);
          random_slice[k]        = d;
          random_segment[k]      = 5 * s + random_below(5);
          random_base[k]         = next_base[d];
          random_length[k]       = length;
          random_source_count[k] = 0;
          for (m = 0; m < 4; m++) begin
            if (sources[m] >= 0) begin
              random_sources[k][random_source_count[k]] = sources[m];
              random_source_count[k] = random_source_count[k] + 1;
            end
          end
          next_base[d] = next_base[d] + length + random_below(20);
          set_segment(d, random_segment[k], random_base[k], length, mask, random_below(256),
                      random_below(60) - 20, random_below(10) - 3, random_below(8), random_below(5));
          random_segments = random_segments + 1;
        end
      end
      settle_packets(3000);
      for (i = 0; i < SLICES; i++) begin
        gap_percent[i]   = random_below(30);
        ready_percent[i] = 30 + random_below(71);
      end
      for (tile = 0; tile < 12; tile++) begin
        for (core = 0; core < SLICES; core++) begin
          for (k = 0; k < random_segments; k++) begin
            for (m = 0; m < random_source_count[k]; m++) begin
              if (random_sources[k][m] == core) begin
                entries = random_length[k];
                for (n = 0; n < entries; n++) begin
                  if (random_below(4) != 0 || n == entries - 1) begin
                    beat(core, random_lanes(26), random_base[k] + n, random_slice[k], random_segment[k], 1'b0);
                  end
                  if (random_below(6) == 0) begin
                    beat(core, random_lanes(26), random_base[k] + random_below(entries), random_slice[k],
                         random_segment[k], 1'b0);
                  end
                end
                beat(core, random_lanes(26), random_base[k] + random_below(entries), random_slice[k],
                     random_segment[k], 1'b1);
              end
            end
          end
        end
        if (tile % 4 == 3) begin
          for (k = 0; k < 8; k++) begin
            set_table(8'hFF, 250 + k % 4, table_entry(500, 20, 0));
          end
        end
      end
      quiet(40000, "random traffic");
      for (i = 0; i < SLICES; i++) begin
        gap_percent[i]   = 0;
        ready_percent[i] = 100;
      end
    endtask

    // ---- Token sweep -------------------------------------------------------

    // Contributors of segment sets 0 (own core, W, E, V) and 1 (own core,
    // VW, VE), so that every neighbour position is covered by one of them
    function int sweep_source(input int slice, input int set, input int k);
      if (k == 0) begin
        return slice;
      end
      if (set == 0) begin
        return neighbour_at(slice, k - 1);
      end
      if (k < 3) begin
        return neighbour_at(slice, k + 2);
      end
      return -1;
    endfunction

    // One tile from every contributor to all 16 segments of every slice,
    // in rising or falling segment order
    task sweep_tile(input int set, input bit falling);
      int               core;
      int               step;
      int               s;
      int               d;
      int               k;

      for (core = 0; core < SLICES; core++) begin
        for (step = 0; step < SEGMENTS; step++) begin
          s = falling ? SEGMENTS - 1 - step : step;
          for (d = 0; d < SLICES; d++) begin
            for (k = 0; k < 4; k++) begin
              if (sweep_source(d, set, k) == core) begin
                part(core, d, s, 256 * set + 4 * s, 2, 26, 1'b1);
              end
            end
          end
        end
      end
    endtask

    // The second tile of each set passes a source port only after the
    // drained token of its first tile has cleared that port's hold for the
    // segment, so a hold that never clears stops the port and fails the
    // beat bound.
    task test_tokens();
      int               set;
      int               d;
      int               s;
      int               i;

      set_geometry(8'hFF, 1000, 1000);
      load_table(8'hFF, 27);
      for (set = 0; set < 2; set++) begin
        for (d = 0; d < SLICES; d++) begin
          for (s = 0; s < SEGMENTS; s++) begin
            set_segment(d, s, 256 * set + 4 * s, 2,
                        mask_of(d, sweep_source(d, set, 0), sweep_source(d, set, 1), sweep_source(d, set, 2),
                                sweep_source(d, set, 3)),
                        16 * s + d, 8 * d, s, 1, 1);
          end
        end
        settle_packets(4000);
        for (i = 0; i < SLICES; i++) begin
          ready_percent[i] = 50 + random_below(51);
          gap_percent[i]   = random_below(20);
        end
        sweep_tile(set, 1'b0);
        sweep_tile(set, set == 0);
        wait_beats(3000, $sformatf("token sweep, set %0d", set));
        quiet(3000, $sformatf("token sweep, set %0d", set));
        for (d = 0; d < SLICES; d++) begin
          for (s = 0; s < SEGMENTS; s++) begin
            if (closed[d][s] != 2 * set + 2) begin
              fail($sformatf("token sweep: slice %0d segment %0d drained %0d times, expected %0d", d, s,
                             closed[d][s], 2 * set + 2));
            end
          end
        end
        for (i = 0; i < SLICES; i++) begin
          ready_percent[i] = 100;
          gap_percent[i]   = 0;
        end
      end
      note("every source clears its hold on every neighbour position and segment, two tiles each");
    endtask

    // ---- Protocol model replays --------------------------------------------

    function logic [WIDTH-1:0] every_lane(input int value);
      logic [WIDTH-1:0] data;
      int               lane;

      for (lane = 0; lane < LANES; lane++) begin
        data[32*lane +: 32] = value;
      end
      return data;
    endfunction

    // Configuration A of the token replays, or B of the pipeline replays
    task configure_replay(input bit pipeline);
      write(8'h02, 12'h000, pipeline ? 32'h0004_0000 : 32'h0002_0000);
      write(8'h02, 12'h001,            32'h0000_000B);
      write(8'h02, 12'h002,            32'h0000_0000);
      write(8'h02, 12'h003, pipeline ? 32'h0000_0104 : 32'h0000_0102);
      write(8'h02, 12'h004, pipeline ? 32'h0004_0004 : 32'h0002_0002);
      write(8'h02, 12'h005, pipeline ? 32'h0000_0101 : 32'h0000_0103);
      write(8'h02, 12'h006,            32'h0001_0000);
      write(8'h02, 12'h007, pipeline ? 32'h0000_0104 : 32'h0000_0102);
      write(8'h02, 12'h040, pipeline ? 32'h0002_0020 : 32'h0002_0010);
      write(8'h02, 12'h100,            32'h0000_0001);
      write(8'h02, 12'h101,            32'h0000_0001);
      settle_packets(1000);
    endtask

    // Every replay starts from rst_n and a fresh configuration
    task restart_replay(input bit pipeline);
      int               a;
      int               s;

      core_reset(reset_hold + clock_period * 4.0);
      wait_ready(2000);
      configure_replay(pipeline);
      for (a = 0; a < ENTRIES; a++) begin
        seen_count[a] = 0;
      end
      for (s = 0; s < SEGMENTS; s++) begin
        opened[REPLAY_SLICE][s] = 0;
        closed[REPLAY_SLICE][s] = 0;
      end
    endtask

    // One contribution in configuration A: first entry, then the token
    task contribution(input int core, input int segment, input int value);
      beat(core, every_lane(value), 2 * segment, REPLAY_SLICE, segment, 1'b0);
      beat(core, every_lane(value), 2 * segment + 1, REPLAY_SLICE, segment, 1'b1);
    endtask

    task expect_entry(input int address, input int index, input int value, input string what);
      logic [63:0]      wanted;
      int               k;

      for (k = 0; k < 8; k++) begin
        wanted[8*k +: 8] = value[7:0];
      end
      if (seen_count[address] <= index) begin
        fail($sformatf("%s: slice %0d gave entry %0d only %0d times, expected an output %0d", what, REPLAY_SLICE,
                       address, seen_count[address], index + 1));
      end else if (seen_value[address][index] !== wanted) begin
        fail($sformatf("%s: output %0d of entry %0d is %016h, expected %0d in every lane", what, index + 1, address,
                       seen_value[address][index], value));
      end
    endtask

    // Entries 0 and 1 of segment 0, entries 2 and 3 of segment 1
    task expect_tile(input int index, input int first, input int second, input string what);
      expect_entry(0, index, first, what);
      expect_entry(1, index, first, what);
      expect_entry(2, index, second, what);
      expect_entry(3, index, second, what);
    endtask

    task expect_releases(input int segment, input int count, input string what);
      if (closed[REPLAY_SLICE][segment] != count) begin
        fail($sformatf("%s: segment %0d released %0d times, expected %0d", what, segment,
                       closed[REPLAY_SLICE][segment], count));
      end
    endtask

    task wait_accepted(input int core, input int count, input int limit, input string what);
      int               begin_cycle;

      begin_cycle = cycle;
      while (accepted_by[core] < count) begin
        @(posedge clk);
        if (cycle - begin_cycle > limit) begin
          fail($sformatf("%s: core%0d took %0d of %0d beats within %0d cycles:%s", what, core, accepted_by[core],
                         count, limit, pending_text()));
        end
      end
    endtask

    // After rst_n, the configuration and a common restart, tiles are exact
    task common_tile(input string what);
      contribution(1, 0, 1);
      contribution(1, 1, 1);
      contribution(0, 0, 2);
      contribution(0, 1, 2);
      contribution(5, 0, 4);
      quiet(2000, what);
      expect_tile(0, 7, 3, what);
    endtask

    task replay_core_rule();
      restart_replay(1'b0);
      contribution(1, 1, 1);
      contribution(1, 0, 1);
      contribution(1, 1, 8);
      contribution(1, 0, 8);
      contribution(0, 0, 2);
      contribution(0, 1, 2);
      contribution(0, 0, 16);
      contribution(0, 1, 16);
      contribution(5, 0, 4);
      contribution(5, 0, 32);
      quiet(3000, "core rule kept");
      expect_tile(0, 7, 3, "core rule kept");
      expect_tile(1, 56, 24, "core rule kept");
      note("tokens_no_core_rule: with the core rule kept both tiles finish exact");
    endtask

    task replay_output_rule();
      restart_replay(1'b0);
      contribution(1, 0, 1);
      contribution(1, 1, 1);
      contribution(0, 0, 2);
      contribution(0, 1, 2);
      contribution(5, 0, 4);
      contribution(1, 0, 8);
      contribution(1, 1, 8);
      wait_closed(REPLAY_SLICE, 0, 1, 2000);
      wait_closed(REPLAY_SLICE, 1, 1, 2000);
      wait_accepted(1, 8, 500, "core1 tile 1 after the drains");
      expect_tile(0, 7, 3, "outputs taken while the port is held");
      contribution(0, 0, 16);
      contribution(0, 1, 16);
      contribution(5, 0, 32);
      quiet(2000, "outputs taken while the port is held");
      expect_tile(1, 56, 24, "outputs taken while the port is held");
      note("tokens_no_output_rule: outputs taken under a held port drain both segments");
    endtask

    task replay_hold();
      restart_replay(1'b0);
      contribution(5, 0, 4);
      beat(5, every_lane(32), 0, REPLAY_SLICE, 0, 1'b0);
      idle(50);
      if (opened[REPLAY_SLICE][0] != 0) begin
        fail("source hold: segment 0 released on one token of three");
      end
      contribution(1, 0, 1);
      contribution(0, 0, 2);
      contribution(1, 1, 1);
      contribution(0, 1, 2);
      beat(5, every_lane(32), 1, REPLAY_SLICE, 0, 1'b1);
      contribution(1, 0, 8);
      contribution(0, 0, 16);
      contribution(1, 1, 8);
      contribution(0, 1, 16);
      quiet(3000, "source hold");
      expect_tile(0, 7, 3, "source hold");
      expect_tile(1, 56, 24, "source hold");
      note("tokens_no_hold: an early tile 1 beat waits at its port and joins tile 1");
    endtask

    // Bad address with the right segment: only the tile in progress is lost
    task replay_bad_address();
      restart_replay(1'b0);
      contribution(1, 1, 1);
      contribution(0, 1, 2);
      quiet(2000, "bad token address");
      contribution(1, 0, 1);
      contribution(5, 0, 4);
      beat(0, every_lane(2), 0, REPLAY_SLICE, 0, 1'b0);
      beat(0, every_lane(2), 100, REPLAY_SLICE, 0, 1'b1);
      expect_error_flag(1'b1, "token with address 100 for segment 0");
      quiet(2000, "bad token address");
      clear_error_flag();
      contribution(1, 0, 8);
      contribution(1, 1, 8);
      contribution(0, 0, 16);
      contribution(0, 1, 16);
      contribution(5, 0, 32);
      quiet(2000, "tile after a bad token address");
      expect_entry(0, 1, 56, "tile after a bad token address");
      expect_entry(1, 1, 56, "tile after a bad token address");
      expect_entry(2, 0, 3, "tile after a bad token address");
      expect_entry(2, 1, 24, "tile after a bad token address");
      note("tokens_bad_address: the tile after a bad token address is exact without a reset");
    endtask

    task replay_wrong_segment_step();
      restart_replay(1'b0);
      contribution(1, 0, 1);
      contribution(1, 1, 1);
      contribution(5, 0, 4);
      beat(0, every_lane(2), 0, REPLAY_SLICE, 0, 1'b0);
      beat(0, every_lane(2), 2, REPLAY_SLICE, 1, 1'b0);
      wait_accepted(1, 4, 500, "wrong segment");
      wait_accepted(0, 2, 500, "wrong segment");
      idle(10);

      // Later tiles are not valid from here until rst_n
      outputs_invalid = 1'b1;
      beat(0, every_lane(2), 1, REPLAY_SLICE, 1, 1'b1);
      beat(0, every_lane(2), 3, REPLAY_SLICE, 1, 1'b1);
      wait_closed(REPLAY_SLICE, 1, 1, 1000);
      clear_error_flag();
      contribution(1, 1, 8);
      quiet(2000, "wrong segment, next tile");
      expect_releases(1, 2, "wrong segment");
      expect_releases(0, 0, "wrong segment");
      restart_replay(1'b0);
      common_tile("restart after a wrong segment");
      note("tokens_wrong_segment_step: err_irq once, traffic drains, exact after the restart");
    endtask

    task replay_wrong_segment_stuck();
      int               taken [2];
      int               given;
      int               k;

      restart_replay(1'b0);
      contribution(1, 0, 1);
      contribution(1, 1, 1);
      contribution(1, 0, 8);
      contribution(1, 1, 8);
      contribution(5, 0, 4);
      contribution(5, 0, 32);
      beat(0, every_lane(2), 0, REPLAY_SLICE, 0, 1'b0);
      wait_accepted(1, 4, 500, "stuck ports");
      idle(10);

      // Later tiles are not valid from here until rst_n
      outputs_invalid = 1'b1;
      beat(0, every_lane(2), 1, REPLAY_SLICE, 1, 1'b1);
      contribution(0, 1, 2);
      contribution(0, 1, 16);
      contribution(0, 0, 16);
      wait_closed(REPLAY_SLICE, 1, 1, 1000);
      idle(40);
      for (k = 0; k < 2; k++) begin
        taken[k] = accepted_by[k];
      end
      given = outputs_by[REPLAY_SLICE];
      idle(200);
      for (k = 0; k < 2; k++) begin
        if (accepted_by[k] != taken[k]) begin
          fail($sformatf("stuck ports: core%0d took %0d beats while both ports were held", k,
                         accepted_by[k] - taken[k]));
        end
      end
      if (outputs_by[REPLAY_SLICE] != given || opened[REPLAY_SLICE][0] != 0) begin
        fail("stuck ports: slice 1 gave outputs while both ports were held");
      end
      note($sformatf("stuck ports: %0d and %0d beats of core0 and core1 still waiting after 200 cycles",
                     queue_tail[0] - queue_head[0], queue_tail[1] - queue_head[1]));
      command_release(REPLAY_SLICE, 0);
      quiet(3000, "stuck ports after a force release");
      clear_error_flag();
      restart_replay(1'b0);
      common_tile("restart after stuck ports");
      note("tokens_wrong_segment_stuck: two ports stay held until one force release");
    endtask

    task replay_wrong_destination();
      restart_replay(1'b0);
      contribution(1, 0, 1);
      contribution(0, 0, 2);
      beat(5, every_lane(4), 0, REPLAY_SLICE, 0, 1'b0);

      // Later tiles are not valid from here until rst_n
      outputs_invalid = 1'b1;
      beat(5, every_lane(4), 1, 3, 0, 1'b1);
      contribution(5, 0, 32);
      wait_closed(REPLAY_SLICE, 0, 1, 1000);
      clear_error_flag();
      contribution(1, 0, 8);
      contribution(0, 0, 16);
      contribution(5, 0, 64);
      quiet(2000, "wrong destination, next tile");
      expect_releases(0, 2, "wrong destination");
      restart_replay(1'b0);
      common_tile("restart after a wrong destination");
      note("tokens_wrong_dest_step: err_irq once, traffic drains, exact after the restart");
    endtask

    task replay_early_force();
      restart_replay(1'b0);
      beat(1, every_lane(1), 2, REPLAY_SLICE, 1, 1'b0);
      beat(0, every_lane(2), 2, REPLAY_SLICE, 1, 1'b0);
      beat(0, every_lane(2), 0, REPLAY_SLICE, 0, 1'b0);
      beat(0, every_lane(2), 100, REPLAY_SLICE, 0, 1'b1);
      expect_error_flag(1'b1, "token with address 100 for segment 0");
      wait_beats(200, "early force release");

      // Later tiles are not valid from the force release until rst_n
      outputs_invalid = 1'b1;
      command_release(REPLAY_SLICE, 1);
      wait_closed(REPLAY_SLICE, 1, 1, 1000);
      clear_error_flag();
      beat(1, every_lane(1), 3, REPLAY_SLICE, 1, 1'b1);
      beat(0, every_lane(2), 3, REPLAY_SLICE, 1, 1'b1);
      quiet(2000, "early force release, next tokens");
      expect_releases(1, 2, "early force release");
      restart_replay(1'b0);
      common_tile("restart after an early force release");
      note("tokens_early_force: two releases of one tile, err_irq low, exact after the restart");
    endtask

    task replay_early_bypass();
      restart_replay(1'b1);
      beat(1, every_lane(1), 5, REPLAY_SLICE, 1, 1'b0);
      beat(1, every_lane(0), 6, REPLAY_SLICE, 1, 1'b0);
      beat(1, every_lane(0), 4, REPLAY_SLICE, 1, 1'b0);
      beat(1, every_lane(0), 5, REPLAY_SLICE, 1, 1'b0);
      beat(1, every_lane(0), 7, REPLAY_SLICE, 1, 1'b1);
      quiet(2000, "write buffer three apart");
      expect_entry(4, 0, 0, "write buffer three apart");
      expect_entry(5, 0, 1, "write buffer three apart");
      expect_entry(6, 0, 0, "write buffer three apart");
      expect_entry(7, 0, 0, "write buffer three apart");
      note("rmw_early_bypass: an accumulate three operations behind another is kept");
    endtask

    task replay_stall_bound();
      restart_replay(1'b1);
      beat(1, every_lane(1), 0, REPLAY_SLICE, 0, 1'b0);
      beat(1, every_lane(1), 1, REPLAY_SLICE, 0, 1'b0);
      beat(1, every_lane(1), 0, REPLAY_SLICE, 0, 1'b0);
      beat(1, every_lane(1), 2, REPLAY_SLICE, 0, 1'b0);
      beat(1, every_lane(1), 4, REPLAY_SLICE, 1, 1'b0);
      beat(1, every_lane(1), 0, REPLAY_SLICE, 0, 1'b0);
      beat(1, every_lane(0), 7, REPLAY_SLICE, 1, 1'b1);
      wait_accepted(1, 6, 200, "three same-bank writes");
      pattern_tokens("three same-bank writes");
      expect_entry(4, 0, 1, "three same-bank writes");
      expect_entry(5, 0, 0, "three same-bank writes");
      expect_entry(6, 0, 0, "three same-bank writes");
      expect_entry(7, 0, 0, "three same-bank writes");
      expect_entry(0, 0, 3, "three same-bank writes");
      expect_entry(1, 0, 1, "three same-bank writes");
      expect_entry(2, 0, 1, "three same-bank writes");
      expect_entry(3, 0, 0, "three same-bank writes");
      note("rmw_stall_bound: a read behind three same-bank writes keeps every sum");
    endtask

    // Operations per cycle on slice 1 over a window in steady traffic
    task replay_window(input string name, input int length, input int first_core, input int second_core);
      int               start_cycle;
      int               accepted_start;
      int               outputs_start;

      accepted_start = accepted_by[0] + accepted_by[1] + accepted_by[5];
      outputs_start  = outputs_by[REPLAY_SLICE];
      start_cycle    = cycle;
      idle(length);
      if (queue_tail[first_core] == queue_head[first_core] || queue_tail[second_core] == queue_head[second_core]) begin
        fail($sformatf("pattern %s: beats ran out inside the window", name));
      end
      check_rate(name, accepted_by[0] + accepted_by[1] + accepted_by[5] - accepted_start +
                 (outputs_by[REPLAY_SLICE] - outputs_start) / BEATS, cycle - start_cycle);
    endtask

    task pattern_tokens(input string what);
      beat(1, every_lane(0), 3, REPLAY_SLICE, 0, 1'b1);
      beat(0, every_lane(0), 3, REPLAY_SLICE, 0, 1'b1);
      beat(5, every_lane(0), 3, REPLAY_SLICE, 0, 1'b1);
      quiet(2000, what);
    endtask

    task replay_patterns();
      int               t;
      int               k;
      int               a;

      restart_replay(1'b1);

      // drains of segment 1 between accumulates to segment 0
      for (t = 0; t < 12; t++) begin
        for (a = 4; a < 8; a++) begin
          beat(1, every_lane(1), a, REPLAY_SLICE, 1, a == 7);
        end
        for (k = 0; k < 32; k++) begin
          beat(1, every_lane(1), k % 4, REPLAY_SLICE, 0, 1'b0);
        end
      end
      wait_closed(REPLAY_SLICE, 1, 1, 500);
      replay_window("drains between accumulates", 300, 1, 1);
      pattern_tokens("drains between accumulates");
      for (a = 0; a < 4; a++) begin
        expect_entry(a, 0, 96, "drains between accumulates");
        expect_entry(4 + a, 3, 1, "drains between accumulates");
      end

      // two neighbours on bank pairs, then on the same entries
      for (t = 0; t < 2; t++) begin
        for (k = 0; k < 200; k++) begin
          beat(0, every_lane(1), k % 4, REPLAY_SLICE, 0, 1'b0);
          beat(5, every_lane(1), t == 0 ? (k + 2) % 4 : k % 4, REPLAY_SLICE, 0, 1'b0);
        end
        idle(30);
        replay_window(t == 0 ? "bank pairs from two neighbours" : "same-entry pairs from two neighbours", 160, 0, 5);
        pattern_tokens("pairs from two neighbours");
        for (a = 0; a < 4; a++) begin
          expect_entry(a, 1 + t, 100, "pairs from two neighbours");
        end
      end
      note("rmw_unbuffered_patterns: drains between accumulates, bank pairs and same-entry pairs run at full rate");
    endtask

    // Segment 1 of configuration B: entries 5 to 7 at 0, then entry 4 at 1
    // with the token, one beat per cycle from core 1
    task late_token(input int value);
      beat(1, every_lane(0), 5, REPLAY_SLICE, 1, 1'b0);
      beat(1, every_lane(0), 6, REPLAY_SLICE, 1, 1'b0);
      beat(1, every_lane(0), 7, REPLAY_SLICE, 1, 1'b0);
      beat(1, every_lane(value), 4, REPLAY_SLICE, 1, 1'b1);
    endtask

    task expect_late_token(input int index, input int value, input string what);
      expect_entry(4, index, value, what);
      expect_entry(5, index, 0, what);
      expect_entry(6, index, 0, what);
      expect_entry(7, index, 0, what);
    endtask

    // Core 0's beats to segment 1 start with their handshake one cycle ahead
    // of core 1's token, so that they reach S1 with the first drain. A first
    // pass of core 1's beats alone, from the same reset, gives the cycle of
    // its token. The beats are then taken as errors, and with invalid set
    // the later tiles are not checked.
    task beside_token(input int count, input bit invalid, input string what, output int token_cycle);
      int               queued;
      int               start;
      int               first_offset;
      int               token_offset;
      int               k;
      int               n;

      restart_replay(1'b1);
      idle(10);
      queued = cycle;
      start  = accepted_by[1];
      late_token(1);
      wait_accepted(1, start + 4, 200, what);
      first_offset = accept_log[1][start % LOG] - queued;
      token_offset = accept_log[1][(start + 3) % LOG] - queued;
      quiet(2000, what);
      expect_late_token(0, 1, what);

      restart_replay(1'b1);
      idle(10);
      expect_draining[REPLAY_SLICE][1] = count;
      draining_source[REPLAY_SLICE][1] = 0;
      outputs_invalid                  = invalid;
      start                            = accepted_by[1];
      k                                = accepted_by[0];
      late_token(1);
      idle(token_offset - 1 - first_offset);
      for (n = 0; n < count; n++) begin
        beat(0, every_lane(2), 4, REPLAY_SLICE, 1, 1'b0);
      end
      wait_accepted(1, start + 4, 200, what);
      wait_accepted(0, k + 1, 200, what);
      token_cycle = accept_log[1][(start + 3) % LOG];
      if (accept_log[0][k % LOG] != token_cycle - 1) begin
        fail($sformatf("bench: %s: core 0's first beat taken at cycle %0d, core 1's token at %0d", what,
                       accept_log[0][k % LOG], token_cycle));
      end
    endtask

    task replay_late_flag();
      restart_replay(1'b1);
      late_token(1);
      quiet(2000, "drain behind a first beat");
      expect_late_token(0, 1, "drain behind a first beat");
      note("rmw_late_flag: a drain two cycles behind its entry's first beat outputs the beat");
    endtask

    task replay_drain_any_port();
      int               order_of [4];
      int               k;
      int               a;

      order_of[0] = 0;
      order_of[1] = 2;
      order_of[2] = 1;
      order_of[3] = 3;
      restart_replay(1'b1);
      late_token(1);
      for (k = 0; k < 24; k++) begin
        beat(1, every_lane(1), order_of[k % 4], REPLAY_SLICE, 0, 1'b0);
      end
      pattern_tokens("drains beside reads of their bank");
      expect_late_token(0, 1, "drains beside reads of their bank");
      for (a = 0; a < 4; a++) begin
        expect_entry(a, 0, 6, "drains beside reads of their bank");
      end
      note("rmw_drain_any_port: drains beside reads of their own bank keep every sum");
    endtask

    task replay_no_drain_guard();
      int               token_cycle;

      beside_token(1, 1'b0, "beat beside its entry's drain", token_cycle);
      expect_error_flag(1'b1, "beat into a released segment beside its drain");
      quiet(2000, "beat beside its entry's drain");
      expect_late_token(0, 1, "beat beside its entry's drain");
      clear_error_flag();
      late_token(2);
      quiet(2000, "tile after a beat beside its entry's drain");
      expect_late_token(1, 2, "tile after a beat beside its entry's drain");
      note("rmw_no_drain_guard: the beat beside its entry's drain is dropped, and the next tile starts from zero");
    endtask

    // Core 0 sends 20 beats to the draining segment. Those that arrive after
    // it returns to ACCUM join the next tile, so later tiles are not checked
    // and the replay ends with rst_n.
    task replay_no_urgent();
      int               token_cycle;
      int               finish_cycle;

      beside_token(20, 1'b1, "drains under a stream of error beats", token_cycle);
      wait_closed(REPLAY_SLICE, 1, 1, 200);
      finish_cycle = cycle;
      if (finish_cycle - token_cycle > URGENT_LIMIT) begin
        fail($sformatf("drains under a stream of error beats: segment 1 finished %0d cycles after its token",
                       finish_cycle - token_cycle));
      end
      wait_beats(200, "drains under a stream of error beats");
      expect_late_token(0, 1, "drains under a stream of error beats");
      idle(20);
      clear_error_flag();
      restart_replay(1'b0);
      common_tile("restart after error beats beside drains");
      note($sformatf("rmw_no_urgent: segment 1 drained %0d cycles after its token while core 0's beats flowed",
                     finish_cycle - token_cycle));
    endtask

    task test_models();
      replay_core_rule();
      replay_output_rule();
      replay_hold();
      replay_bad_address();
      replay_wrong_segment_step();
      replay_wrong_segment_stuck();
      replay_wrong_destination();
      replay_early_force();
      replay_early_bypass();
      replay_stall_bound();
      replay_patterns();
      replay_late_flag();
      replay_drain_any_port();
      replay_no_drain_guard();
      replay_no_urgent();
    endtask

    // ---- Empty flags and accumulate rate -----------------------------------

    // One contributor per entry. Accumulates can run no faster than drains,
    // and an entry's two output beats allow one drain every second cycle.
    // The window runs from the first beat of one round to the first beat of
    // a later one, so it holds whole rounds and the backlog is alike at both
    // ends.
    task single_bound();
      int               d;
      int               round;
      int               s;
      int               base_count    [SLICES];
      int               start_cycle   [SLICES];
      int               end_cycle     [SLICES];
      int               outputs_start [SLICES];
      int               drained       [SLICES];
      int               done;
      int               begin_cycle;
      int               cycles;
      real              rate;
      real              drain;
      real              ceiling;
      real              lowest;
      real              highest;

      set_geometry(8'hFF, 4000, 4000);
      load_table(8'hFF, 27);
      for (d = 0; d < SLICES; d++) begin
        for (s = 0; s < BOUND_SEGMENTS; s++) begin
          set_segment(d, s, 8 * s, 8, mask_of(d, d, -1, -1, -1), 16 * s + d, 0, 0, 1, 8);
        end
      end
      settle_packets(2000);
      for (d = 0; d < SLICES; d++) begin
        base_count[d]  = accepted_by[d];
        start_cycle[d] = -1;
        end_cycle[d]   = -1;
        for (round = 0; round <= BOUND_LAST; round++) begin
          for (s = 0; s < BOUND_SEGMENTS; s++) begin
            part(d, d, s, 8 * s, 8, 27, 1'b1);
          end
        end
      end

      // whole rounds BOUND_FIRST to BOUND_LAST - 1 of every slice
      begin_cycle = cycle;
      done        = 0;
      while (done < SLICES) begin
        @(posedge clk);
        done = 0;
        for (d = 0; d < SLICES; d++) begin
          if (start_cycle[d] < 0 && accepted_by[d] - base_count[d] > BOUND_FIRST * BOUND_SEGMENTS * 8) begin
            start_cycle[d]   = cycle;
            outputs_start[d] = outputs_by[d];
          end
          if (end_cycle[d] < 0 && accepted_by[d] - base_count[d] > BOUND_LAST * BOUND_SEGMENTS * 8) begin
            end_cycle[d] = cycle;
            drained[d]   = (outputs_by[d] - outputs_start[d]) / BEATS;
          end
          if (end_cycle[d] >= 0) begin
            done = done + 1;
          end
        end
        if (cycle - begin_cycle > 20000) begin
          fail($sformatf("one-contributor segments: rounds not finished within 20000 cycles:%s", pending_text()));
        end
      end

      lowest  = 100.0;
      highest = 0.0;
      for (d = 0; d < SLICES; d++) begin
        cycles  = end_cycle[d] - start_cycle[d];
        rate    = 100.0 * real'((BOUND_LAST - BOUND_FIRST) * BOUND_SEGMENTS * 8) / real'(cycles);
        drain   = 100.0 * real'(drained[d]) / real'(cycles);
        ceiling = 100.0 * real'(cycles + 2) / real'(2 * cycles);
        note($sformatf("one contributor on slice %0d: %0d accumulates and %0d drains in %0d cycles, %0.2f and %0.2f percent",
                       d, (BOUND_LAST - BOUND_FIRST) * BOUND_SEGMENTS * 8, drained[d], cycles, rate, drain));
        if (rate > ceiling) begin
          fail($sformatf("one-contributor segments on slice %0d accumulate at %0.2f percent, above the bound of %0.2f",
                         d, rate, ceiling));
        end
        if (rate < BOUND_FLOOR) begin
          fail($sformatf("one-contributor segments on slice %0d accumulate at %0.2f percent, below %0.1f", d, rate,
                         BOUND_FLOOR));
        end
        lowest  = rate < lowest ? rate : lowest;
        highest = rate > highest ? rate : highest;
      end
      $display("one-contributor accumulate rate: %0.2f to %0.2f percent over the slices, bound 50", lowest, highest);
      quiet(20000, "one-contributor segments");
    endtask

    // Entry k gets beats from k mod 5 of the segment's four contributors,
    // some twice, so entries with none to four contributions share a segment
    task contributor_counts();
      int               slices  [3];
      int               sources [4];
      int               d;
      int               j;
      int               k;
      int               m;
      int               p;
      int               tile;

      slices[0] = 0;
      slices[1] = 5;
      slices[2] = 2;
      set_geometry(8'hFF, 4000, 4000);
      load_table(8'hFF, 28);
      for (j = 0; j < 3; j++) begin
        d          = slices[j];
        sources[0] = d;
        m          = 1;
        for (p = 0; p < 5 && m < 4; p++) begin
          if (neighbour_at(d, p) >= 0) begin
            sources[m] = neighbour_at(d, p);
            m          = m + 1;
          end
        end
        set_segment(d, 4, 100, 20, mask_of(d, sources[0], sources[1], sources[2], sources[3]), 60 + j, 0, 0, 4, 5);
      end
      settle_packets(2000);
      for (tile = 0; tile < 3; tile++) begin
        for (j = 0; j < 3; j++) begin
          d          = slices[j];
          sources[0] = d;
          m          = 1;
          for (p = 0; p < 5 && m < 4; p++) begin
            if (neighbour_at(d, p) >= 0) begin
              sources[m] = neighbour_at(d, p);
              m          = m + 1;
            end
          end
          for (m = 0; m < 4; m++) begin
            for (k = 0; k < 20; k++) begin
              if (k % 5 > m) begin
                if (k % 3 == 0) begin
                  beat(sources[m], random_lanes(27), 100 + k, d, 4, 1'b0);
                end
                beat(sources[m], random_lanes(27), 100 + k, d, 4, k == 19);
              end
            end
          end
        end
      end
      quiet(6000, "one to four contributors");
      note("entries with none to four contributors match, three tiles");
    endtask

    // Tiles queued back to back, so that the next tile's first beat to an
    // entry follows the entry's drain as closely as the holds allow. Entry
    // k of segment 8 is left out of tile t when (k + t) mod 3 is 0, so it
    // must drain as zero after a tile that wrote it.
    task drain_then_first();
      int               d;
      int               k;
      int               tile;

      set_geometry(8'hFF, 4000, 4000);
      load_table(8'hFF, 28);
      for (d = 0; d < SLICES; d++) begin
        set_segment(d, 5, 200, 1, mask_of(d, d, -1, -1, -1), 70, 0, 0, 1, 1);
        set_segment(d, 6, 202, 2, mask_of(d, d, partner_of[d], -1, -1), 71, 0, 0, 2, 1);
        set_segment(d, 7, 205, 1, mask_of(d, partner_of[d], -1, -1, -1), 72, 0, 0, 1, 1);
        set_segment(d, 8, 208, 8, mask_of(d, d, -1, -1, -1), 73, 0, 0, 1, 8);
      end
      settle_packets(2000);
      for (tile = 0; tile < 6; tile++) begin
        for (d = 0; d < SLICES; d++) begin
          beat(d, random_lanes(27), 200, d, 5, 1'b1);
          part(d, d, 6, 202, 2, 27, 1'b1);
          part(partner_of[d], d, 6, 202, 2, 27, 1'b1);
          beat(partner_of[d], random_lanes(27), 205, d, 7, 1'b1);
          for (k = 0; k < 8; k++) begin
            if ((k + tile) % 3 != 0 || k == 7) begin
              beat(d, random_lanes(27), 208 + k, d, 8, k == 7);
            end
          end
        end
      end
      quiet(8000, "next tile behind a drain");
      note("next-tile beats behind their entry's drain add to zero, entries left out drain as zero");
    endtask

    // Entries are left written but not drained, drained, or never written
    // when rst_n falls in mid-traffic. The tiles after it must be exact.
    task reset_mixed();
      int               d;
      int               k;
      int               repeat_count;
      int               tile;

      set_geometry(8'hFF, 4000, 4000);
      load_table(8'hFF, 28);
      for (d = 0; d < SLICES; d++) begin
        set_segment(d, 9, 320, 16, mask_of(d, d, -1, -1, -1), 80, 0, 0, 4, 4);
        set_segment(d, 10, 340, 16, mask_of(d, d, partner_of[d], -1, -1), 81, 0, 0, 4, 4);
      end
      settle_packets(2000);
      for (d = 0; d < SLICES; d++) begin
        part(d, d, 9, 320, 16, 27, 1'b1);
        part(d, d, 10, 340, 16, 27, 1'b1);
        part(partner_of[d], d, 10, 340, 16, 27, 1'b1);
      end
      quiet(4000, "tile before the reset");

      // partial tiles without tokens, still flowing when rst_n falls
      for (repeat_count = 0; repeat_count < 6; repeat_count++) begin
        for (d = 0; d < SLICES; d++) begin
          for (k = 0; k < 16; k += 2) begin
            beat(d, random_lanes(27), 320 + k + repeat_count % 2, d, 9, 1'b0);
          end
          for (k = 0; k < 8; k++) begin
            beat(d, random_lanes(27), 340 + k, d, 10, 1'b0);
          end
        end
      end
      idle(20 + random_below(60));
      core_reset(reset_hold + clock_period * 3.0);
      wait_ready(2000);

      set_geometry(8'hFF, 4000, 4000);
      for (d = 0; d < SLICES; d++) begin
        set_segment(d, 9, 320, 16, mask_of(d, d, -1, -1, -1), 80, 0, 0, 4, 4);
        set_segment(d, 10, 340, 16, mask_of(d, d, partner_of[d], -1, -1), 81, 0, 0, 4, 4);
      end
      settle_packets(2000);
      for (tile = 0; tile < 2; tile++) begin
        for (d = 0; d < SLICES; d++) begin
          for (k = 0; k < 16; k++) begin
            if (k % 3 != tile || k == 15) begin
              beat(d, random_lanes(27), 320 + k, d, 9, k == 15);
              beat(d, random_lanes(27), 340 + k, d, 10, k == 15);
            end
          end
          part(partner_of[d], d, 10, 340, 16, 27, 1'b1);
        end
      end
      quiet(6000, "tiles after a reset with flags mixed");
      note("tiles after rst_n with entries in every state match");
    endtask

    // Bank order 0 0 1 1 for the beats that meet the drains
    function int pair_order(input int k);
      int               offsets [4];

      offsets[0] = 0;
      offsets[1] = 2;
      offsets[2] = 1;
      offsets[3] = 3;
      return (k & ~3) + offsets[k & 3];
    endfunction

    // Segment 11 drains while segment 12 streams in, from the same core or
    // from the row neighbour, as first beats that meet the drains on both
    // banks, or as beats to one entry that are forwarded. Every cycle of the
    // window must issue a drain or an accumulate. With the rate checked, the
    // beats alone must also be taken at one per cycle beside the drains.
    task meeting(input bit forwarded, input bit inbound, input bit check);
      int               d;
      int               k;
      int               opened_before  [SLICES];
      int               accepted_start [SLICES];
      int               outputs_start  [SLICES];
      int               source;
      int               beats;
      int               drains;
      real              rate;
      real              operations;
      string            name;

      name = {forwarded ? "drains beside forwarded beats" : "drains beside first beats", inbound ? " from a neighbour" : ""};
      set_geometry(8'hFF, 4000, 4000);
      load_table(8'hFF, 28);
      for (d = 0; d < SLICES; d++) begin
        set_segment(d, 11, 0, 48, mask_of(d, d, -1, -1, -1), 90, 0, 0, 8, 6);
        set_segment(d, 12, 64, MEET_BEATS, mask_of(d, inbound ? partner_of[d] : d, -1, -1, -1), 91, 0, 0, 8, 20);
      end
      settle_packets(2000);
      for (d = 0; d < SLICES; d++) begin
        opened_before[d] = opened[d][11];
        part(d, d, 11, 0, 48, 27, 1'b1);
      end
      for (d = 0; d < SLICES; d++) begin
        for (k = 0; k < MEET_BEATS; k++) begin
          beat(inbound ? partner_of[d] : d, random_lanes(forwarded ? 21 : 27), forwarded ? 64 : 64 + pair_order(k), d, 12,
               k == MEET_BEATS - 1);
        end
      end
      for (d = 0; d < SLICES; d++) begin
        wait_opened(d, 11, opened_before[d] + 1, 1000);
      end
      idle(8);
      for (d = 0; d < SLICES; d++) begin
        accepted_start[d] = accepted_by[d];
        outputs_start[d]  = outputs_by[d];
      end
      idle(MEET_WINDOW);

      // slice d takes segment 12 from core d, or from its row neighbour's core
      for (d = 0; d < SLICES; d++) begin
        source = inbound ? partner_of[d] : d;
        if (queue_tail[source] == queue_head[source]) begin
          fail($sformatf("%s: core %0d ran out of beats inside the window", name, source));
        end
        beats      = accepted_by[source] - accepted_start[source];
        drains     = (outputs_by[d] - outputs_start[d]) / BEATS;
        rate       = 100.0 * real'(beats) / real'(MEET_WINDOW);
        operations = 100.0 * real'(beats + drains) / real'(MEET_WINDOW);
        note($sformatf("%s on slice %0d: %0d beats and %0d drains in %0d cycles, %0.1f percent accumulates", name, d,
                       beats, drains, MEET_WINDOW, rate));
        if (operations < RATE_FLOOR) begin
          fail($sformatf("%s on slice %0d: %0.1f operations per 100 cycles, below %0.1f", name, d, operations,
                         RATE_FLOOR));
        end
        if (check && rate < RATE_FLOOR) begin
          fail($sformatf("%s on slice %0d: %0.1f percent of one accumulate per cycle, below %0.1f", name, d, rate,
                         RATE_FLOOR));
        end
      end
      quiet(6000, name);
    endtask

    task test_accumulate();
      plan_groups();
      single_bound();
      contributor_counts();
      drain_then_first();
      meeting(1'b0, 1'b0, 1'b0);
      meeting(1'b1, 1'b0, 1'b0);
      meeting(1'b0, 1'b1, 1'b0);
      meeting(1'b1, 1'b1, 1'b0);
      reset_mixed();
    endtask

    task test_pairing();
      plan_groups();
      meeting(1'b0, 1'b0, 1'b1);
      meeting(1'b1, 1'b0, 1'b1);
      meeting(1'b0, 1'b1, 1'b1);
      meeting(1'b1, 1'b1, 1'b1);
    endtask

    // ---- Heads and drains under contention ---------------------------------

    // Slice d takes beats from its own core and from its row neighbour's core,
    // all to bank 0 entries far enough apart to need a read. The write buffer
    // then holds S1 about every other cycle, so both heads wait together
    // often, and the older one must still go first when S1 moves again.
    task heads_in_turn();
      int               phase;
      int               d;
      int               k;
      int               local_start  [SLICES];
      int               inbound_start[SLICES];
      int               local_beats;
      int               inbound_beats;

      set_geometry(8'hFF, 4000, 4000);
      load_table(8'hFF, 28);
      for (phase = 0; phase < 2; phase++) begin
        for (d = phase; d < SLICES; d += 2) begin
          set_segment(d, 12, 0, 16, mask_of(d, d, partner_of[d], -1, -1), 91, 0, 0, 8, 2);
        end
        settle_packets(2000);

        for (d = phase; d < SLICES; d += 2) begin
          for (k = 0; k < TURN_BEATS; k++) begin
            beat(d, random_lanes(21), 2 * (k % 4), d, 12, k == TURN_BEATS - 1);
            beat(partner_of[d], random_lanes(21), 8 + 2 * (k % 4), d, 12, k == TURN_BEATS - 1);
          end
        end
        idle(30);
        for (d = phase; d < SLICES; d += 2) begin
          local_start[d]   = accepted_by[d];
          inbound_start[d] = accepted_by[partner_of[d]];
        end
        idle(TURN_WINDOW);

        for (d = phase; d < SLICES; d += 2) begin
          if (queue_tail[d] == queue_head[d] || queue_tail[partner_of[d]] == queue_head[partner_of[d]]) begin
            fail($sformatf("heads in turn: the beats for slice %0d ran out inside the window", d));
          end
          local_beats   = accepted_by[d] - local_start[d];
          inbound_beats = accepted_by[partner_of[d]] - inbound_start[d];
          note($sformatf("slice %0d took %0d local and %0d inbound beats in %0d cycles", d, local_beats,
                         inbound_beats, TURN_WINDOW));
          if (local_beats < TURN_FLOOR || inbound_beats < TURN_FLOOR ||
              local_beats - inbound_beats > TURN_SLACK || inbound_beats - local_beats > TURN_SLACK) begin
            fail($sformatf("heads in turn: slice %0d took %0d local and %0d inbound beats in %0d cycles", d,
                           local_beats, inbound_beats, TURN_WINDOW));
          end
        end
        quiet(4000, "heads in turn");
      end
    endtask

    // Slice d takes beats from its own core (the local head) and from its row
    // neighbour's core (the inbound head). Beat k of a head goes to entry
    // first + 2 * (k % span). With a span of 1 every beat of that head goes
    // to one entry, so it is forwarded from S0 or S1 and needs no read slot;
    // with a span of 4 the other head's beats read entries of bank 0 far
    // enough apart to need a read. The forwarded head is free in every cycle,
    // so the arbiter has a head to take in every cycle and the reads never
    // meet a write. Both heads are run in turn as the forwarded one. The
    // window must accept at least RATE_FLOOR percent of one beat per cycle.
    task free_head_beside_reads(input string what, input int local_first, input int local_span,
                                input int inbound_first, input int inbound_span);
      int               phase;
      int               d;
      int               k;
      int               local_start  [SLICES];
      int               inbound_start[SLICES];
      int               beats;
      real              rate;

      set_geometry(8'hFF, 4000, 4000);
      load_table(8'hFF, 28);
      for (phase = 0; phase < 2; phase++) begin
        for (d = phase; d < SLICES; d += 2) begin
          set_segment(d, 12, 0, 16, mask_of(d, d, partner_of[d], -1, -1), 91, 0, 0, 8, 2);
        end
        settle_packets(2000);

        for (d = phase; d < SLICES; d += 2) begin
          for (k = 0; k < TURN_BEATS; k++) begin
            beat(d, random_lanes(21), local_first + 2 * (k % local_span), d, 12, k == TURN_BEATS - 1);
            beat(partner_of[d], random_lanes(21), inbound_first + 2 * (k % inbound_span), d, 12,
                 k == TURN_BEATS - 1);
          end
        end
        idle(30);
        for (d = phase; d < SLICES; d += 2) begin
          local_start[d]   = accepted_by[d];
          inbound_start[d] = accepted_by[partner_of[d]];
        end
        idle(FORWARD_WINDOW);

        for (d = phase; d < SLICES; d += 2) begin
          if (queue_tail[d] == queue_head[d] || queue_tail[partner_of[d]] == queue_head[partner_of[d]]) begin
            fail($sformatf("%s: the beats for slice %0d ran out inside the window", what, d));
          end
          beats = accepted_by[d] - local_start[d] + accepted_by[partner_of[d]] - inbound_start[d];
          rate  = 100.0 * real'(beats) / real'(FORWARD_WINDOW);
          note($sformatf("%s on slice %0d: %0d local and %0d inbound beats in %0d cycles", what, d,
                         accepted_by[d] - local_start[d], accepted_by[partner_of[d]] - inbound_start[d],
                         FORWARD_WINDOW));
          if (rate < RATE_FLOOR) begin
            fail($sformatf("%s: slice %0d took %0d beats in %0d cycles, %0.1f percent, below %0.1f",
                           what, d, beats, FORWARD_WINDOW, rate, RATE_FLOOR));
          end
        end
        quiet(4000, what);
      end
    endtask

    // Slice d takes beats from its own core (the local head, entries 0, 1,
    // 0, 1, ...) and from its row neighbour's core (the inbound head,
    // entries 8, 9, 8, 9, ...), one beat offered by each core in every
    // cycle. Both heads change bank with every beat, so in most cycles the
    // older head reads the bank other than the one written and is free
    // (Specification, section 3.1); neither head is forwarded. By age the
    // arbiter alternates between the heads (section 3.3), so in the window
    // each head must have at least a third of the cycles and both together
    // at least RATE_FLOOR percent of one beat per cycle. The second stream
    // starts up to ALTERNATE_OFFSET cycles after the first, each core first
    // in turn.
    task heads_alternate_banks();
      int               phase;
      int               offset;
      int               d;
      int               k;
      int               first_core;
      int               second_core;
      int               start_cycle;
      int               local_start  [SLICES];
      int               inbound_start[SLICES];
      int               local_beats;
      int               inbound_beats;
      int               head_floor;
      real              rate;
      string            lead_name;

      set_geometry(8'hFF, 4000, 4000);
      load_table(8'hFF, 28);
      for (d = 0; d < SLICES; d++) begin
        gap_percent[d]   = 0;
        ready_percent[d] = 100;
      end
      head_floor = (ALTERNATE_WINDOW + 2) / 3;
      for (offset = -ALTERNATE_OFFSET; offset <= ALTERNATE_OFFSET; offset++) begin
        for (phase = 0; phase < 2; phase++) begin
          for (d = phase; d < SLICES; d += 2) begin
            set_segment(d, 12, 0, 16, mask_of(d, d, partner_of[d], -1, -1), 91, 0, 0, 8, 2);
          end
          settle_packets(2000);

          // offset >= 0: the local stream first; offset < 0: the inbound one
          lead_name   = offset >= 0 ? "local" : "inbound";
          start_cycle = cycle;
          for (d = phase; d < SLICES; d += 2) begin
            first_core  = offset >= 0 ? d : partner_of[d];
            for (k = 0; k < ALTERNATE_BEATS; k++) begin
              beat(first_core, random_lanes(21), (first_core == d ? 0 : 8) + k % 2, d, 12,
                   k == ALTERNATE_BEATS - 1);
            end
          end
          idle(offset >= 0 ? offset : -offset);
          for (d = phase; d < SLICES; d += 2) begin
            second_core = offset >= 0 ? partner_of[d] : d;
            for (k = 0; k < ALTERNATE_BEATS; k++) begin
              beat(second_core, random_lanes(21), (second_core == d ? 0 : 8) + k % 2, d, 12,
                   k == ALTERNATE_BEATS - 1);
            end
          end
          idle(ALTERNATE_LEAD - (cycle - start_cycle));
          for (d = phase; d < SLICES; d += 2) begin
            local_start[d]   = accepted_by[d];
            inbound_start[d] = accepted_by[partner_of[d]];
          end
          idle(ALTERNATE_WINDOW);

          for (d = phase; d < SLICES; d += 2) begin
            if (queue_tail[d] == queue_head[d] || queue_tail[partner_of[d]] == queue_head[partner_of[d]]) begin
              fail($sformatf("heads on alternate banks: the beats for slice %0d ran out inside the window", d));
            end
            local_beats   = accepted_by[d] - local_start[d];
            inbound_beats = accepted_by[partner_of[d]] - inbound_start[d];
            rate          = 100.0 * real'(local_beats + inbound_beats) / real'(ALTERNATE_WINDOW);
            note($sformatf("heads on alternate banks, offset %0d, slice %0d: %0d local and %0d inbound beats in %0d cycles",
                           offset, d, local_beats, inbound_beats, ALTERNATE_WINDOW));
            if (local_beats < head_floor || inbound_beats < head_floor || rate < RATE_FLOOR) begin
              fail($sformatf("heads on alternate banks, %s stream %0d cycles ahead: slice %0d took %0d local and %0d inbound beats in %0d cycles",
                             lead_name, offset >= 0 ? offset : -offset, d, local_beats,
                             inbound_beats, ALTERNATE_WINDOW));
            end
          end
          quiet(4000, "heads on alternate banks");
        end
      end
    endtask

    // Segment 11 is released while its own core streams reads of bank 0 to
    // segment 12. A drain waits at most two cycles and then holds S1. Under
    // this stream the hold of a bank 0 drain lasts a second cycle, in which
    // it issues, because the last write of the beats ahead still meets the
    // full write buffer in the first. The close must come within the release
    // latency limit of 13 plus four cycles per entry, and successive entries
    // must leave the output at most DRAIN_STEP cycles apart.
    task drain_under_stream();
      int               d;
      int               k;
      int               start        [SLICES];
      int               closed_before[SLICES];
      int               token_cycle  [SLICES];
      int               finish_cycle [SLICES];
      int               open_count;
      int               begin_cycle;
      int               longest;
      int               outputs_start[SLICES];
      int               entry_cycle  [SLICES];
      int               entries_seen [SLICES];
      int               entry;
      int               widest;

      set_geometry(8'hFF, 4000, 4000);
      load_table(8'hFF, 28);
      for (d = 0; d < SLICES; d++) begin
        set_segment(d, 11, 64, DRAIN_ENTRIES, mask_of(d, d, -1, -1, -1), 90, 0, 0, 8, DRAIN_ENTRIES / 8);
        set_segment(d, 12, 0, 8, mask_of(d, d, -1, -1, -1), 91, 0, 0, 8, 1);
      end
      settle_packets(2000);

      for (d = 0; d < SLICES; d++) begin
        start[d]         = accepted_by[d];
        closed_before[d] = closed[d][11];
        finish_cycle[d]  = -1;
        outputs_start[d] = outputs_by[d];
        entry_cycle[d]   = -1;
        entries_seen[d]  = 0;
        part(d, d, 11, 64, DRAIN_ENTRIES, 27, 1'b1);
        for (k = 0; k < DRAIN_STREAM; k++) begin
          beat(d, random_lanes(21), 2 * (k % 4), d, 12, k == DRAIN_STREAM - 1);
        end
      end

      begin_cycle = cycle;
      open_count  = SLICES;
      widest      = 0;
      while (open_count > 0) begin
        @(posedge clk);
        for (d = 0; d < SLICES; d++) begin

          // entry spacing at the output
          entry = (outputs_by[d] - outputs_start[d] + BEATS - 1) / BEATS;
          if (finish_cycle[d] < 0 && entry > entries_seen[d]) begin
            if (entries_seen[d] > 0 && cycle - entry_cycle[d] > DRAIN_STEP) begin
              fail($sformatf("drain under a stream: slice %0d put out entry %0d of segment 11 %0d cycles after entry %0d",
                             d, entry - 1, cycle - entry_cycle[d], entries_seen[d] - 1));
            end
            if (entries_seen[d] > 0 && cycle - entry_cycle[d] > widest) begin
              widest = cycle - entry_cycle[d];
            end
            entry_cycle[d]  = cycle;
            entries_seen[d] = entry;
          end

          if (finish_cycle[d] >= 0 || accepted_by[d] < start[d] + DRAIN_ENTRIES) begin
            continue;
          end
          token_cycle[d] = accept_log[d][(start[d] + DRAIN_ENTRIES - 1) % LOG];
          if (closed[d][11] > closed_before[d]) begin
            finish_cycle[d] = cycle;
            open_count      = open_count - 1;
          end else if (cycle - token_cycle[d] > DRAIN_BOUND) begin
            fail($sformatf("drain under a stream: slice %0d has not closed segment 11 %0d cycles after its token",
                           d, DRAIN_BOUND));
          end else if (queue_tail[d] == queue_head[d]) begin
            fail($sformatf("drain under a stream: core %0d ran out of beats before segment 11 closed", d));
          end
        end
        if (cycle - begin_cycle > 2000) begin
          fail($sformatf("drain under a stream: segment 11 not closed within 2000 cycles:%s", pending_text()));
        end
      end

      longest = 0;
      for (d = 0; d < SLICES; d++) begin
        if (finish_cycle[d] - token_cycle[d] > longest) begin
          longest = finish_cycle[d] - token_cycle[d];
        end
      end
      note($sformatf("segment 11 closed at most %0d cycles after its token under a stream of reads, entries at most %0d cycles apart",
                     longest, widest));
      quiet(6000, "drain under a stream");
    endtask

    task test_arbiter();
      plan_groups();
      heads_in_turn();
      free_head_beside_reads("forwarded local beside reads", 0, 1, 8, 4);
      free_head_beside_reads("forwarded inbound beside reads", 8, 4, 0, 1);
      heads_alternate_banks();
      drain_under_stream();
    endtask

    // ---- Drains beside first beats -----------------------------------------

    // Segment 2 of slice d drains while one source streams first beats to
    // empty entries of segment 5, all in one bank. These beats read nothing,
    // but their writes keep that bank's write buffer full, so a drain of the
    // bank gets its port only by holding S1. The stream must still be running
    // when the last output beat of segment 2 leaves, or the case proves nothing.
    task drain_beside_first_beats(input int d, input int source, input int bank, output int widest);
      int               start;
      int               beats;
      int               now;
      int               previous;
      bit               streaming;
      string            what;
      int               k;

      what  = $sformatf("drain of slice %0d beside first beats to bank %0d from core %0d", d, bank, source);
      start = accepted_by[d];
      part(d, d, 2, 0, DRAIN_ENTRIES, 27, 1'b1);
      if (source != d) begin
        wait_accepted(d, start + DRAIN_ENTRIES, 500, what);
      end
      for (k = 0; k < DRAIN_STREAM; k++) begin
        beat(source, random_lanes(21), 64 + 2 * k + bank, d, 5, 1'b0);
      end

      // gaps between the output beats of segment 2
      beats    = 0;
      now      = 0;
      previous = 0;
      widest   = 0;
      while (beats < BEATS * DRAIN_ENTRIES) begin
        @(posedge clk);
        now = now + 1;
        if (out_valid[d] === 1'b1 && out_ready[d] === 1'b1 && out_seg[d] === 4'd2) begin
          if (beats > 0 && now - previous > widest) begin
            widest = now - previous;
          end
          previous = now;
          beats    = beats + 1;
        end
        if (now > 2000) begin
          fail($sformatf("%s: %0d of %0d output beats of segment 2 within 2000 cycles", what, beats,
                         BEATS * DRAIN_ENTRIES));
        end
      end
      streaming = queue_tail[source] != queue_head[source];
      if (widest > DRAIN_GAP) begin
        fail($sformatf("%s: output beats of segment 2 up to %0d clk cycles apart, limit %0d", what, widest,
                       DRAIN_GAP));
      end
      if (!streaming) begin
        fail($sformatf("%s: the stream ended before the last output beat of segment 2", what));
      end

      // stream taken whole, then segment 5 drained against the model
      wait_beats(2000, what);
      beat(d, random_lanes(21), 64 + bank, d, 5, 1'b1);
      beat(partner_of[d], random_lanes(21), 66 + bank, d, 5, 1'b1);
      wait_closed(d, 5, closed[d][5] + 1, 3000);
      quiet(3000, what);
      note($sformatf("%s: segment 2 beats at most %0d cycles apart", what, widest));
    endtask

    task test_drain_stream();
      int               slices [2];
      int               widest [4];
      int               worst;
      int               d;
      int               k;
      int               v;

      plan_groups();
      slices[0] = 2;
      slices[1] = 5;
      set_geometry(8'hFF, 4095, 4095);
      load_table(8'hFF, 28);
      for (k = 0; k < 2; k++) begin
        d = slices[k];
        set_segment(d, 2, 0, DRAIN_ENTRIES, mask_of(d, d, -1, -1, -1), 90, 0, 0, 8, DRAIN_ENTRIES / 8);
        set_segment(d, 5, 64, STREAM_ENTRIES, mask_of(d, d, partner_of[d], -1, -1), 91, 0, 0, 16,
                    STREAM_ENTRIES / 16);
      end
      settle_packets(3000);

      // own core and row neighbour, each bank
      worst = 0;
      for (k = 0; k < 2; k++) begin
        d = slices[k];
        drain_beside_first_beats(d, d, 0, widest[0]);
        drain_beside_first_beats(d, d, 1, widest[1]);
        drain_beside_first_beats(d, partner_of[d], 0, widest[2]);
        drain_beside_first_beats(d, partner_of[d], 1, widest[3]);
        for (v = 0; v < 4; v++) begin
          worst = widest[v] > worst ? widest[v] : worst;
        end
        $display("drain beside first beats on slice %0d: largest gap %0d and %0d from its core, %0d and %0d from core %0d (banks 0 and 1)",
                 d, widest[0], widest[1], widest[2], widest[3], partner_of[d]);
      end
      note($sformatf("drains beside streams of first beats: output beats at most %0d cycles apart", worst));
    endtask

    // ---- Exchange handshake ------------------------------------------------

    // One source to one neighbour at a time, nothing else moving. The rate
    // is counted at the source's core port, which can lead the destination's
    // xi port only by the beats held in the buffers between them.
    task stream_pairs();
      int               source;
      int               d;
      int               k;
      int               start;
      int               beats;
      int               lowest;

      set_geometry(8'hFF, 4000, 4000);
      load_table(8'hFF, 28);
      lowest = STREAM_WINDOW;
      for (source = 0; source < SLICES; source++) begin
        for (d = 0; d < SLICES; d++) begin
          if (position_of(d, source) >= 0) begin
            set_segment(d, 13, 128, 64, mask_of(d, source, -1, -1, -1), 100 + source, 0, 0, 8, 8);
            settle_packets(1000);
            start = accepted_by[source];
            for (k = 0; k < STREAM_BEATS; k++) begin
              beat(source, random_lanes(26), 128 + k % 64, d, 13, k == STREAM_BEATS - 1);
            end
            wait_accepted(source, start + 20, 500, "stream to one neighbour");
            start = accepted_by[source];
            idle(STREAM_WINDOW);
            beats = accepted_by[source] - start;
            if (beats < STREAM_WINDOW - 1) begin
              fail($sformatf("stream from slice %0d to slice %0d: %0d beats in %0d cycles", source, d, beats,
                             STREAM_WINDOW));
            end
            lowest = beats < lowest ? beats : lowest;
            quiet(3000, "stream to one neighbour");
          end
        end
      end
      $display("streams between neighbours: at least %0d beats in every %0d-cycle window, on all 32 pairs", lowest,
               STREAM_WINDOW);
    endtask

    // Beats r = 0 to 3 to one entry from one source. Lanes 0 to 3 saturate,
    // so that a swap of beats 1 and 2 or of beats 2 and 3 changes the sum.
    function logic [WIDTH-1:0] order_value(input int r, input int entry);
      int               first  [4];
      int               second [4];
      int               third  [4];
      int               fourth [4];
      logic [WIDTH-1:0] data;
      int               lane;

      first[0] = 2000000000;   second[0] = 1000000000;   third[0] = -1500000000;  fourth[0] = 100000000;
      first[1] = -2000000000;  second[1] = -1000000000;  third[1] = 1500000000;   fourth[1] = -100000000;
      first[2] = 1500000000;   second[2] = 1000000000;   third[2] = -2000000000;  fourth[2] = 500000000;
      first[3] = 1000000000;   second[3] = 2000000000;   third[3] = -1500000000;  fourth[3] = -1000000000;
      for (lane = 0; lane < LANES; lane++) begin
        if (lane < 4) begin
          case (r)
            0:       data[32*lane +: 32] = first[lane] + 1000 * entry;
            1:       data[32*lane +: 32] = second[lane];
            2:       data[32*lane +: 32] = third[lane] - 1000 * entry;
            default: data[32*lane +: 32] = fourth[lane];
          endcase
        end else begin
          data[32*lane +: 32] = random_signed(24);
        end
      end
      return data;
    endfunction

    // All five neighbours of a middle slice stream into it at once. The
    // switch takes them in turn, so over a window each source's count lies
    // within FAIR_SLACK of the mean: one for the turn and the rest for the
    // beats that the buffers between a core port and xi can hold.
    task five_sources();
      int               middles [4];
      int               sources [5];
      int               start   [5];
      int               counts  [5];
      int               d;
      int               j;
      int               p;
      int               e;
      int               r;
      int               c;
      real              mean;

      middles[0] = 1;
      middles[1] = 2;
      middles[2] = 5;
      middles[3] = 6;
      set_geometry(8'hFF, 4000, 4000);
      for (c = 100; c < 105; c++) begin
        set_table(8'hFF, c, table_entry(1, 24, 0));
      end
      for (j = 0; j < 4; j++) begin
        d = middles[j];
        for (p = 0; p < 5; p++) begin
          sources[p] = neighbour_at(d, p);
          set_segment(d, 8 + p, 64 * p, 64, mask_of(d, sources[p], -1, -1, -1), 100 + p, 0, 0, 8, 8);
        end
        settle_packets(1000);
        // odd positions start on bank 1, so that the turns alternate banks
        for (p = 0; p < 5; p++) begin
          for (e = 0; e < 64; e++) begin
            for (r = 0; r < 4; r++) begin
              beat(sources[p], order_value(r, e), 64 * p + (e ^ (p & 1)), d, 8 + p, e == 63 && r == 3);
            end
          end
        end
        for (p = 0; p < 5; p++) begin
          wait_accepted(sources[p], accepted_by[sources[p]] + 16, 500, "five sources");
        end
        for (p = 0; p < 5; p++) begin
          start[p] = accepted_by[sources[p]];
        end
        idle(FAIR_WINDOW);
        mean = 0.0;
        for (p = 0; p < 5; p++) begin
          counts[p] = accepted_by[sources[p]] - start[p];
          mean      = mean + real'(counts[p]) / 5.0;
        end
        note($sformatf("five sources into slice %0d in %0d cycles: %0d %0d %0d %0d %0d beats", d, FAIR_WINDOW,
                       counts[0], counts[1], counts[2], counts[3], counts[4]));
        for (p = 0; p < 5; p++) begin
          if (real'(counts[p]) < mean - real'(FAIR_SLACK) || real'(counts[p]) > mean + real'(FAIR_SLACK)) begin
            fail($sformatf("five sources into slice %0d: slice %0d sent %0d beats against a mean of %0.1f", d,
                           sources[p], counts[p], mean));
          end
          if (queue_tail[sources[p]] == queue_head[sources[p]]) begin
            fail($sformatf("five sources: slice %0d ran out of beats inside the window", sources[p]));
          end
        end
        quiet(6000, "five sources");
      end
      note("five sources share each middle slice evenly and keep their own order");
    endtask

    // Core 5 takes no outputs for a while. Its drains stop, every source of
    // its segment 1 is then held and backs up, while core 6's beats for
    // segment 2 are still accumulated.
    task stalled_destination();
      int               holders [4];
      int               start_six;
      int               taken   [5];
      int               outputs_start;
      int               k;
      int               tile;

      holders[0] = 5;
      holders[1] = 4;
      holders[2] = 1;
      holders[3] = 0;
      set_geometry(8'hFF, 4000, 4000);
      load_table(8'hFF, 28);
      set_segment(5, 1, 0, 16, mask_of(5, 5, 4, 1, 0), 110, 0, 0, 8, 2);
      set_segment(5, 2, 32, 16, mask_of(5, 6, -1, -1, -1), 111, 0, 0, 8, 2);
      for (k = 1; k < 4; k++) begin
        set_segment(holders[k], 3, 64, 8, mask_of(holders[k], holders[k], -1, -1, -1), 112, 0, 0, 8, 1);
      end
      settle_packets(2000);
      ready_percent[5] = 0;
      @(posedge clk);
      start_six     = accepted_by[6];
      outputs_start = outputs_by[5];
      for (tile = 0; tile < 3; tile++) begin
        for (k = 0; k < 4; k++) begin
          part(holders[k], 5, 1, 0, 16, 27, 1'b1);
        end
        for (k = 1; k < 4; k++) begin
          part(holders[k], holders[k], 3, 64, 8, 27, 1'b1);
        end
        part(6, 5, 2, 32, 16, 27, 1'b1);
      end
      idle(STALL_CYCLES / 2);
      for (k = 0; k < 4; k++) begin
        taken[k] = accepted_by[holders[k]];
      end
      taken[4] = accepted_by[6];
      idle(STALL_CYCLES / 2);
      if (outputs_by[5] != outputs_start || out_valid[5] !== 1'b1) begin
        fail("stalled output: core5_out did not hold its first beat while core 5 took no outputs");
      end
      if (accepted_by[6] - start_six < 16) begin
        fail($sformatf("stalled output: slice 5 took %0d of core 6's 16 tile-0 beats while its output stalled",
                       accepted_by[6] - start_six));
      end
      for (k = 0; k < 5; k++) begin
        if ((k < 4 ? accepted_by[holders[k]] : accepted_by[6]) != taken[k]) begin
          fail($sformatf("stalled output: core %0d still took beats after %0d cycles of stall", k < 4 ? holders[k] : 6,
                         STALL_CYCLES / 2));
        end
        if (psum_ready[k < 4 ? holders[k] : 6] !== 1'b0) begin
          fail($sformatf("stalled output: core%0d_psum_ready high with its head held", k < 4 ? holders[k] : 6));
        end
      end
      note($sformatf("core 5 took no outputs for %0d cycles, the ports of cores 5, 4, 1, 0 and 6 backed up",
                     STALL_CYCLES));
      ready_percent[5] = 100;
      quiet(8000, "recovery after a stalled output");
      note("every sum matches after the stall");
    endtask

    task test_exchange();
      plan_groups();
      stream_pairs();
      five_sources();
      stalled_destination();
    endtask

    // ---- Run ---------------------------------------------------------------

    task run_test(input string name);
      current_test = name;
      if (name == "workload") begin
        test_workload();
      end else if (name == "latency") begin
        test_latency();
      end else if (name == "order") begin
        test_order();
      end else if (name == "patterns") begin
        test_patterns();
      end else if (name == "sums") begin
        test_sums();
      end else if (name == "errors") begin
        test_errors();
      end else if (name == "config") begin
        test_config();
      end else if (name == "resets") begin
        test_resets();
      end else if (name == "reset_min") begin
        test_reset_minimum();
      end else if (name == "random") begin
        test_random();
      end else if (name == "models") begin
        test_models();
      end else if (name == "tokens") begin
        test_tokens();
      end else if (name == "accumulate") begin
        test_accumulate();
      end else if (name == "pairing") begin
        test_pairing();
      end else if (name == "exchange") begin
        test_exchange();
      end else if (name == "arbiter") begin
        test_arbiter();
      end else if (name == "drain_stream") begin
        test_drain_stream();
      end else if (name == "fabric_reset") begin
        test_fabric_reset();
      end else begin
        fail($sformatf("unknown test %s", name));
      end
    endtask

    task restart_between();
      int               i;

      quiet(20000, $sformatf("end of %s", current_test));
      core_reset(reset_hold + clock_period * 2.0);
      wait_ready(2000);
      for (i = 0; i < SLICES; i++) begin
        gap_percent[i]   = 0;
        ready_percent[i] = 100;
      end
    endtask

    task run();
      int               k;
      int               i;
      int               s;
      int               parts;
      int               part_start;

      random_state  = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed) * 64'h0000_0100_0000_01B3;
      for (k = 0; k < 8; k++) begin
        void'(random_word());
      end
      fabric_phase  = fabric_period * real'(random_below(1000)) / 1000.0;
      reset_hold    = (8.0 * clock_period > 4.0 * fabric_period ? 8.0 * clock_period : 4.0 * fabric_period) + 0.01;
      apply_edges   = int'($ceil((2.0 * fabric_period + 8.0 * clock_period) / clock_period));

      // bench state
      cycle                 = 0;
      finished              = 1'b0;
      packet_head           = 0;
      packet_tail           = 0;
      packet_gap_percent    = 0;
      last_deadline         = -1;
      core_low_edges        = 0;
      core_high_edges       = 0;
      fabric_low_edges      = 0;
      core_low_fabric_edges = 0;
      fabric_high_edges     = 0;
      fabric_ready_seen     = 1'b0;
      core_fall_time        = -1.0;
      fabric_fall_time      = -1.0;
      fabric_rise_time      = 0.0;
      core_fall_gap         = 0.0;
      fabric_fall_gap       = 0.0;
      err_state             = ERR_LOW;
      err_deadline          = 0;
      clear_deadline        = -1;
      accepted_total        = 0;
      output_total          = 0;
      errors_seen           = 0;
      window_open           = 1'b0;
      window_cycles         = 0;
      window_accepted       = 0;
      window_outputs        = 0;
      watch_core            = -1;
      watch_slice           = -1;
      watch_accept          = -1;
      watch_valid           = -1;
      watchdog_cycles       = 200000;
      for (i = 0; i < SLICES; i++) begin
        queue_head[i]    = 0;
        queue_tail[i]    = 0;
        gap_percent[i]   = 0;
        ready_percent[i] = 100;
        accepted_now[i]  = 1'b0;
        accepted_by[i]   = 0;
        outputs_by[i]    = 0;
        ready_seen[i]    = 1'b0;
        out_open[i]      = 1'b0;
        out_record[i]    = 0;
        out_beat[i]      = 0;
        out_first[i]     = '0;
        held_valid[i]    = 1'b0;
        held_data[i]     = '0;
        held_seg[i]      = '0;
        held_last[i]     = 1'b0;
        segments_out[i]  = 0;
        next_valid[i]    = 1'b0;
        next_data[i]     = '0;
        next_addr[i]     = '0;
        next_dest[i]     = '0;
        next_seg[i]      = '0;
        next_last[i]     = 1'b0;
        next_ready[i]    = 1'b0;
        for (s = 0; s < SEGMENTS; s++) begin
          opened[i][s] = 0;
          closed[i][s] = 0;
        end
      end
      next_cfg_valid = 1'b0;
      next_cfg_data  = '0;
      this.start();
      plan_groups();
      check_model();

      // power-on reset of both domains
      rst_n        = 1'b0;
      fab_rst_n    = 1'b0;
      started      = 1'b1;
      clocks_ready = 1'b1;
      #(clock_period * 16.0 + 0.3);
      rst_n = 1'b1;
      #(fabric_period * 0.7);
      fab_rst_n = 1'b1;
      wait_ready(2000);

      // Tests named in one run follow each other, with rst_n between them
      parts = 0;
      part_start = 0;
      for (k = 0; k <= test_name.len(); k++) begin
        if (k == test_name.len() || test_name[k] == ",") begin
          if (parts > 0) begin
            restart_between();
          end
          run_test(test_name.substr(part_start, k - 1));
          parts      = parts + 1;
          part_start = k + 1;
        end
      end

      // end of run
      quiet(20000, "end of run");
      idle(40);
      if (outputs_pending()) begin
        fail($sformatf("outputs left at the end:%s", pending_text()));
      end
      if (!finished) begin
        $display("%s: %0d beats accepted, %0d output beats, %0d segments released, %0d protocol errors injected, %0d clk cycles",
                 test_name, accepted_total, output_total, release_total, errors_seen, cycle);
        $display("BENCH PASS");
        finished = 1'b1;
        $finish;
      end
    endtask

  endclass

  // ---- Bench object --------------------------------------------------------

  hxm_runner        runner;

  // ---- Clock edges ---------------------------------------------------------

  always @(posedge clk) begin
    if (clocks_ready) begin
      runner.core_edge();
      for (int i = 0; i < SLICES; i++) begin
        psum_valid[i] <= next_valid[i];
        psum_data[i]  <= next_data[i];
        psum_addr[i]  <= next_addr[i];
        psum_dest[i]  <= next_dest[i];
        psum_seg[i]   <= next_seg[i];
        psum_last[i]  <= next_last[i];
        out_ready[i]  <= next_ready[i];
      end
    end
  end

  always @(posedge fab_clk) begin
    if (clocks_ready) begin
      runner.fabric_edge();
      cfg_valid <= next_cfg_valid;
      cfg_data  <= next_cfg_data;
    end
  end

  // ---- Clocks --------------------------------------------------------------

  initial begin
    clk = 1'b0;
    wait (clocks_ready);
    forever begin
      #(clock_high);
      clk = 1'b1;
      #(clock_period - clock_high);
      clk = 1'b0;
    end
  end

  initial begin
    fab_clk = 1'b0;
    wait (clocks_ready);
    #(fabric_phase);
    forever begin
      #(fabric_high);
      fab_clk = 1'b1;
      #(fabric_period - fabric_high);
      fab_clk = 1'b0;
    end
  end

  // ---- Start ---------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    strict_edges = $test$plusargs("reset_edges");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", clock_period)) begin
      clock_period = 0.909;
    end
    fabric_period = 1.25;

    // Half periods whole in picoseconds, so the period stays exact
    clock_high    = $floor(clock_period * 500.0) / 1000.0;
    fabric_high   = $floor(fabric_period * 500.0) / 1000.0;
    for (int i = 0; i < SLICES; i++) begin
      psum_valid[i] = 1'b0;
      psum_data[i]  = '0;
      psum_addr[i]  = '0;
      psum_dest[i]  = '0;
      psum_seg[i]   = '0;
      psum_last[i]  = 1'b0;
      out_ready[i]  = 1'b0;
    end
    cfg_valid = 1'b0;
    cfg_data  = '0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
    rst_n     = 1'b0;
    fab_rst_n = 1'b0;
    runner    = new();
    runner.run();
  end

  // ---- Reset pin -----------------------------------------------------------

  // rst_n is also written here after a delay, so that Verilator evaluates the
  // logic fed by rst_n again whenever a delayed process resumes, as every
  // reset of the runner does. Written from class code alone, it reached the
  // flattened netlist of sign-off's mutant model only at the next clk edge.
  initial begin
    #0;
    rst_n = 1'b0;
  end

  // Time limit in case the clocks stop
  initial begin
    #(2000000.0);
    runner.fail("watchdog: simulated time limit reached");
  end

endmodule
