// ===========================================================================
// hxm_xcheck_tb.sv  Four-state check of the cluster outputs after reset
// ===========================================================================

module hxm_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int  WIDTH          = 256;
  localparam real CLOCK_PERIOD   = 0.909;
  localparam real FABRIC_PERIOD  = 1.25;
  parameter  int  CORE_EDGES     = 3;
  parameter  int  FABRIC_EDGES   = 3;
  localparam int  READY_LIMIT    = 600;
  localparam int  OUTPUT_LIMIT   = 200;
  localparam int  TAIL_CYCLES    = 40;
  localparam int  SLICE          = 0;
  localparam int  SEGMENT        = 0;
  localparam int  ENTRIES        = 2;

  // ---- Ports ---------------------------------------------------------------
  logic                  clk;
  logic                  rst_n;
  logic                  fab_clk;
  logic                  fab_rst_n;

  logic [7:0]            psum_valid;
  logic [7:0]            psum_ready;
  logic [WIDTH-1:0]      psum_data  [8];
  logic [8:0]            psum_addr  [8];
  logic [2:0]            psum_dest  [8];
  logic [3:0]            psum_seg   [8];
  logic [7:0]            psum_last;
  logic [7:0]            out_valid;
  logic [7:0]            out_ready;
  logic [31:0]           out_data   [8];
  logic [3:0]            out_seg    [8];
  logic [7:0]            out_last;

  logic                  fab_cfg_valid;
  logic                  fab_cfg_ready;
  logic [63:0]           fab_cfg_data;
  logic                  err_irq;

  logic                  scan_en;
  logic                  test_mode;
  logic [33:0]           scan_in;
  logic [33:0]           scan_out;

  hxm_top u_top (
    .clk                (clk),
    .rst_n              (rst_n),
    .fab_clk            (fab_clk),
    .fab_rst_n          (fab_rst_n),

    .core0_psum_valid (psum_valid[0]),
    .core0_psum_ready (psum_ready[0]),
    .core0_psum_data  (psum_data[0]),
    .core0_psum_addr  (psum_addr[0]),
    .core0_psum_dest  (psum_dest[0]),
    .core0_psum_seg   (psum_seg[0]),
    .core0_psum_last  (psum_last[0]),
    .core0_out_valid  (out_valid[0]),
    .core0_out_ready  (out_ready[0]),
    .core0_out_data   (out_data[0]),
    .core0_out_seg    (out_seg[0]),
    .core0_out_last   (out_last[0]),

    .core1_psum_valid (psum_valid[1]),
    .core1_psum_ready (psum_ready[1]),
    .core1_psum_data  (psum_data[1]),
    .core1_psum_addr  (psum_addr[1]),
    .core1_psum_dest  (psum_dest[1]),
    .core1_psum_seg   (psum_seg[1]),
    .core1_psum_last  (psum_last[1]),
    .core1_out_valid  (out_valid[1]),
    .core1_out_ready  (out_ready[1]),
    .core1_out_data   (out_data[1]),
    .core1_out_seg    (out_seg[1]),
    .core1_out_last   (out_last[1]),

    .core2_psum_valid (psum_valid[2]),
    .core2_psum_ready (psum_ready[2]),
    .core2_psum_data  (psum_data[2]),
    .core2_psum_addr  (psum_addr[2]),
    .core2_psum_dest  (psum_dest[2]),
    .core2_psum_seg   (psum_seg[2]),
    .core2_psum_last  (psum_last[2]),
    .core2_out_valid  (out_valid[2]),
    .core2_out_ready  (out_ready[2]),
    .core2_out_data   (out_data[2]),
    .core2_out_seg    (out_seg[2]),
    .core2_out_last   (out_last[2]),

    .core3_psum_valid (psum_valid[3]),
    .core3_psum_ready (psum_ready[3]),
    .core3_psum_data  (psum_data[3]),
    .core3_psum_addr  (psum_addr[3]),
    .core3_psum_dest  (psum_dest[3]),
    .core3_psum_seg   (psum_seg[3]),
    .core3_psum_last  (psum_last[3]),
    .core3_out_valid  (out_valid[3]),
    .core3_out_ready  (out_ready[3]),
    .core3_out_data   (out_data[3]),
    .core3_out_seg    (out_seg[3]),
    .core3_out_last   (out_last[3]),

    .core4_psum_valid (psum_valid[4]),
    .core4_psum_ready (psum_ready[4]),
    .core4_psum_data  (psum_data[4]),
    .core4_psum_addr  (psum_addr[4]),
    .core4_psum_dest  (psum_dest[4]),
    .core4_psum_seg   (psum_seg[4]),
    .core4_psum_last  (psum_last[4]),
    .core4_out_valid  (out_valid[4]),
    .core4_out_ready  (out_ready[4]),
    .core4_out_data   (out_data[4]),
    .core4_out_seg    (out_seg[4]),
    .core4_out_last   (out_last[4]),

    .core5_psum_valid (psum_valid[5]),
    .core5_psum_ready (psum_ready[5]),
    .core5_psum_data  (psum_data[5]),
    .core5_psum_addr  (psum_addr[5]),
    .core5_psum_dest  (psum_dest[5]),
    .core5_psum_seg   (psum_seg[5]),
    .core5_psum_last  (psum_last[5]),
    .core5_out_valid  (out_valid[5]),
    .core5_out_ready  (out_ready[5]),
    .core5_out_data   (out_data[5]),
    .core5_out_seg    (out_seg[5]),
    .core5_out_last   (out_last[5]),

    .core6_psum_valid (psum_valid[6]),
    .core6_psum_ready (psum_ready[6]),
    .core6_psum_data  (psum_data[6]),
    .core6_psum_addr  (psum_addr[6]),
    .core6_psum_dest  (psum_dest[6]),
    .core6_psum_seg   (psum_seg[6]),
    .core6_psum_last  (psum_last[6]),
    .core6_out_valid  (out_valid[6]),
    .core6_out_ready  (out_ready[6]),
    .core6_out_data   (out_data[6]),
    .core6_out_seg    (out_seg[6]),
    .core6_out_last   (out_last[6]),

    .core7_psum_valid (psum_valid[7]),
    .core7_psum_ready (psum_ready[7]),
    .core7_psum_data  (psum_data[7]),
    .core7_psum_addr  (psum_addr[7]),
    .core7_psum_dest  (psum_dest[7]),
    .core7_psum_seg   (psum_seg[7]),
    .core7_psum_last  (psum_last[7]),
    .core7_out_valid  (out_valid[7]),
    .core7_out_ready  (out_ready[7]),
    .core7_out_data   (out_data[7]),
    .core7_out_seg    (out_seg[7]),
    .core7_out_last   (out_last[7]),

    .fab_cfg_valid      (fab_cfg_valid),
    .fab_cfg_ready      (fab_cfg_ready),
    .fab_cfg_data       (fab_cfg_data),
    .err_irq            (err_irq),

    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // ---- Clocks --------------------------------------------------------------
  initial begin
    clk = 1'b0;
    forever #(CLOCK_PERIOD / 2.0) clk = ~clk;
  end

  // The fabric clock starts a third of a period late, so its edges never line up with clk.
  initial begin
    fab_clk = 1'b0;
    #(FABRIC_PERIOD / 3.0);
    forever #(FABRIC_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  // ---- Edge counters -------------------------------------------------------
  int core_edges   = 0;
  int fabric_edges = 0;

  always @(posedge clk) core_edges <= core_edges + 1;
  always @(posedge fab_clk) fabric_edges <= fabric_edges + 1;

  // ---- Failure -------------------------------------------------------------
  task automatic fail(input string message);
    $display("XCHECK FAIL %s", message);
    $fatal(1, "xcheck stopped at %0.3f ns", $realtime);
  endtask

  // ---- Control outputs on clk ----------------------------------------------
  // Sampled at the falling edge, where every register output has settled.
  int core_misses;

  always @(negedge clk) begin
    if (core_edges >= CORE_EDGES) begin
      core_misses = 0;
      for (int i = 0; i < 8; i++) begin
        if (psum_ready[i] !== 1'b0 && psum_ready[i] !== 1'b1) begin
          $display("XCHECK FAIL core%0d_psum_ready is %b after clk edge %0d", i, psum_ready[i], core_edges);
          core_misses++;
        end
        if (out_valid[i] !== 1'b0 && out_valid[i] !== 1'b1) begin
          $display("XCHECK FAIL core%0d_out_valid is %b after clk edge %0d", i, out_valid[i], core_edges);
          core_misses++;
        end
        if (out_last[i] !== 1'b0 && out_last[i] !== 1'b1) begin
          $display("XCHECK FAIL core%0d_out_last is %b after clk edge %0d", i, out_last[i], core_edges);
          core_misses++;
        end
        if (out_valid[i] === 1'b1 && $isunknown(out_data[i])) begin
          $display("XCHECK FAIL core%0d_out_data is %h while valid, after clk edge %0d", i, out_data[i], core_edges);
          core_misses++;
        end
        if (out_valid[i] === 1'b1 && $isunknown(out_seg[i])) begin
          $display("XCHECK FAIL core%0d_out_seg is %b while valid, after clk edge %0d", i, out_seg[i], core_edges);
          core_misses++;
        end
      end
      if (err_irq !== 1'b0 && err_irq !== 1'b1) begin
        $display("XCHECK FAIL err_irq is %b after clk edge %0d", err_irq, core_edges);
        core_misses++;
      end
      if ($isunknown(scan_out)) begin
        $display("XCHECK FAIL scan_out is %b after clk edge %0d", scan_out, core_edges);
        core_misses++;
      end
      if (core_misses > 0) begin
        fail($sformatf("%0d unknown outputs at %0.3f ns", core_misses, $realtime));
      end
    end
  end

  // ---- Control outputs on fab_clk ------------------------------------------
  always @(negedge fab_clk) begin
    if (fabric_edges >= FABRIC_EDGES) begin
      if (fab_cfg_ready !== 1'b0 && fab_cfg_ready !== 1'b1) begin
        $display("XCHECK FAIL fab_cfg_ready is %b after fab_clk edge %0d", fab_cfg_ready, fabric_edges);
        fail($sformatf("1 unknown output at %0.3f ns", $realtime));
      end
    end
  end

  // ---- Configuration packets -----------------------------------------------
  function automatic logic [63:0] packet(input logic [7:0] slices, input logic [11:0] address,
                                         input logic [31:0] value);
    logic [63:0] word;

    word        = '0;
    word[31:0]  = value;
    word[43:32] = address;
    word[51:44] = slices;
    word[59:56] = 4'd1;
    return word;
  endfunction

  task automatic send_packet(input logic [63:0] value);
    int waited;

    @(negedge fab_clk);
    fab_cfg_valid = 1'b1;
    fab_cfg_data  = value;
    waited        = 0;
    @(posedge fab_clk);
    while (fab_cfg_ready !== 1'b1) begin
      waited++;
      if (waited > READY_LIMIT) begin
        fail("fab_cfg_ready stays low");
      end
      @(posedge fab_clk);
    end
    @(negedge fab_clk);
    fab_cfg_valid = 1'b0;
    fab_cfg_data  = '0;
  endtask

  // ---- Partial-sum beats ---------------------------------------------------
  function automatic logic signed [31:0] lane_value(input int entry, input int lane);
    return 32'(10 * entry + lane - 3);
  endfunction

  task automatic send_beat(input int entry, input logic last);
    int waited;

    @(negedge clk);
    psum_valid[SLICE] = 1'b1;
    psum_addr[SLICE]  = 9'(entry);
    psum_dest[SLICE]  = 3'(SLICE);
    psum_seg[SLICE]   = 4'(SEGMENT);
    psum_last[SLICE]  = last;
    for (int lane = 0; lane < 8; lane++) begin
      psum_data[SLICE][32 * lane +: 32] = lane_value(entry, lane);
    end
    waited = 0;
    @(posedge clk);
    while (psum_ready[SLICE] !== 1'b1) begin
      waited++;
      if (waited > READY_LIMIT) begin
        fail($sformatf("core%0d_psum_ready stays low", SLICE));
      end
      @(posedge clk);
    end
    @(negedge clk);
    psum_valid[SLICE] = 1'b0;
    psum_last[SLICE]  = 1'b0;
  endtask

  // ---- Output beats --------------------------------------------------------
  int          beats_seen = 0;
  logic [31:0] expected;

  always @(posedge clk) begin
    if (out_valid[SLICE] === 1'b1 && out_ready[SLICE] === 1'b1) begin
      for (int k = 0; k < 4; k++) begin
        expected[8 * k +: 8] = 8'(lane_value(beats_seen / 2, 4 * (beats_seen % 2) + k));
      end
      if (out_data[SLICE] !== expected || out_seg[SLICE] !== 4'(SEGMENT)
          || out_last[SLICE] !== (beats_seen == 2 * ENTRIES - 1)) begin
        fail($sformatf("core%0d output beat %0d is data %h seg %0d last %b, expected %h seg %0d last %b",
                       SLICE, beats_seen, out_data[SLICE], out_seg[SLICE], out_last[SLICE],
                       expected, SEGMENT, beats_seen == 2 * ENTRIES - 1));
      end
      beats_seen <= beats_seen + 1;
    end
    if ((out_valid & ~(8'b1 << SLICE)) !== 8'b0 && core_edges >= CORE_EDGES) begin
      fail($sformatf("out_valid is %b, only core%0d expects outputs", out_valid, SLICE));
    end
  end

  // ---- Sequence ------------------------------------------------------------
  logic [31:0] geometry;
  logic [31:0] descriptor [4];
  bit          skip_reset;
  bit          skip_table;
  int          waited;

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    skip_table = $test$plusargs("skip_table");

    // Inputs at power-up
    rst_n         = skip_reset;
    fab_rst_n     = skip_reset;
    psum_valid    = '0;
    psum_last     = '0;
    out_ready     = '1;
    fab_cfg_valid = 1'b0;
    fab_cfg_data  = '0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    for (int i = 0; i < 8; i++) begin
      psum_data[i] = '0;
      psum_addr[i] = '0;
      psum_dest[i] = 3'(i);
      psum_seg[i]  = '0;
    end

    // Both resets at their minimum, 8 clk cycles (longer than 4 fab_clk cycles)
    if (skip_reset) begin
      $display("XCHECK no reset asserted, state left unknown");
    end
    #(8 * CLOCK_PERIOD + 0.05);
    rst_n = 1'b1;
    $display("XCHECK rst_n released at %0.3f ns after clk edge %0d", $realtime, core_edges);
    #(0.3);
    fab_rst_n = 1'b1;
    $display("XCHECK fab_rst_n released at %0.3f ns after fab_clk edge %0d", $realtime, fabric_edges);

    // One segment of two entries on one slice, own core only
    geometry        = '0;
    geometry[11:0]  = 12'd16;
    geometry[27:16] = 12'd16;
    descriptor[0]        = '0;
    descriptor[0][8:0]   = 9'd0;
    descriptor[0][25:16] = 10'(ENTRIES);
    descriptor[1]        = '0;
    descriptor[1][5:0]   = 6'b000001;
    descriptor[2]        = '0;
    descriptor[3]        = '0;
    descriptor[3][4:0]   = 5'(ENTRIES);
    descriptor[3][15:8]  = 8'd1;
    send_packet(packet(8'(1 << SLICE), 12'h040, geometry));
    if (!skip_table) begin
      send_packet(packet(8'(1 << SLICE), 12'h100, 32'h0000_0001));
    end
    for (int w = 0; w < 4; w++) begin
      send_packet(packet(8'(1 << SLICE), 12'(4 * SEGMENT + w), descriptor[w]));
    end
    $display("XCHECK configuration accepted by clk edge %0d", core_edges);

    // Beats after the last write has been applied and the zeroing has ended
    repeat (10) @(posedge clk);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      send_beat(entry, entry == ENTRIES - 1);
    end
    $display("XCHECK %0d beats accepted by clk edge %0d", ENTRIES, core_edges);

    waited = 0;
    while (beats_seen < 2 * ENTRIES) begin
      @(posedge clk);
      waited++;
      if (waited > OUTPUT_LIMIT) begin
        fail($sformatf("core%0d gave %0d of %0d output beats", SLICE, beats_seen, 2 * ENTRIES));
      end
    end
    repeat (TAIL_CYCLES) @(posedge clk);

    $display("XCHECK control outputs known from clk edge %0d and fab_clk edge %0d to clk edge %0d, %0d output beats checked",
             CORE_EDGES, FABRIC_EDGES, core_edges, beats_seen);
    $display("XCHECK PASS");
    $finish;
  end

endmodule
