// ===========================================================================
// hxm_rmw_pipe.sv  Read-modify-write pipeline and forwarding
// ===========================================================================

module hxm_rmw_pipe #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_en,

  // Local head
  input  logic                local_valid,
  input  logic [LANES*32-1:0] local_data,
  input  logic [8:0]          local_addr,
  input  logic [3:0]          local_seg,
  input  logic                local_last,
  output logic                local_grant,

  // Inbound head
  input  logic                inbound_valid,
  input  logic [LANES*32-1:0] inbound_data,
  input  logic [8:0]          inbound_addr,
  input  logic [3:0]          inbound_seg,
  input  logic [2:0]          inbound_src,
  input  logic                inbound_last,
  output logic                inbound_grant,

  // Drain operation
  input  logic                drain_valid,
  input  logic [8:0]          drain_addr,
  input  logic [3:0]          drain_seg,
  input  logic                drain_last,
  input  logic [7:0]          drain_chan,
  input  logic [13:0]         drain_x,
  input  logic [13:0]         drain_y,
  output logic                drain_grant,

  // Segment checks at S1
  output logic                check_valid,
  output logic [8:0]          check_addr,
  output logic [3:0]          check_seg,
  output logic                check_last,
  output logic [5:0]          check_source,
  input  logic                check_keep,
  output logic                drain_check,
  output logic [3:0]          drain_check_seg,
  output logic                drain_check_last,

  // Requantization table
  input  logic                table_busy,
  output logic                table_read,
  output logic [7:0]          table_addr,
  input  logic [29:0]         table_entry,

  // Tensor bounds
  input  logic [11:0]         width,
  input  logic [11:0]         height,

  // Drained entries
  output logic                rq_valid,
  output logic [LANES*32-1:0] rq_data,
  output logic [LANES-1:0]    rq_pad,
  output logic [3:0]          rq_seg,
  output logic                rq_last,
  output logic [15:0]         rq_scale,
  output logic [5:0]          rq_shift,
  output logic [7:0]          rq_zp,

  output logic                ready
);

  localparam int W     = LANES * 32;
  localparam int BEATS = (LANES + 3) / 4;

  // ---- Bank zeroing after reset -------------------------------------------
  // The empty flags make the zeroing unnecessary for the sums. It is kept
  // because the core port ready timing after rst_n is counted from it.
  logic       zero_active;
  logic [7:0] zero_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_active <= 1'b1;
      zero_addr   <= 8'd0;
      ready       <= 1'b0;
    end
    else if (zero_active) begin
      zero_addr   <= zero_addr + 8'd1;
      zero_active <= zero_addr != 8'hff;
      ready       <= zero_addr == 8'hff;
    end
  end

  // ---- Pipeline registers -------------------------------------------------
  logic                   s0_valid;
  logic                   s0_empty;
  logic [8:0]             s0_addr;
  logic [3:0]             s0_seg;
  logic                   s0_last;
  logic [5:0]             s0_source;
  logic [W-1:0]           s0_data;

  logic                   s1_valid;
  logic                   s1_first;
  logic                   s1_read;
  logic [8:0]             s1_addr;
  logic [W-1:0]           s1_data;

  logic                   s2_valid;
  logic [8:0]             s2_addr;
  logic                   s2_from_sum3;
  logic                   s2_from_sum4;
  logic                   s2_from_read;
  logic [W-1:0]           s2_data;
  logic [W-1:0]           s2_read;

  logic                   s3_valid;
  logic [8:0]             s3_addr;
  logic [W-1:0]           s3_sum;

  logic [W-1:0]           s4_sum;

  // Drain lane
  logic                   d0_valid;
  logic [8:0]             d0_addr;
  logic [3:0]             d0_seg;
  logic                   d0_last;
  logic [7:0]             d0_chan;
  logic [13:0]            d0_x;
  logic [13:0]            d0_y;
  logic [1:0]             d0_wait;

  logic                   d1_valid;
  logic                   d1_empty;
  logic                   d1_read;
  logic [8:0]             d1_addr;
  logic [3:0]             d1_seg;
  logic                   d1_last;
  logic [13:0]            d1_x;
  logic [13:0]            d1_y;

  logic                   d2_valid;
  logic                   d2_from_sum3;
  logic                   d2_from_sum4;
  logic                   d2_from_read;
  logic [3:0]             d2_seg;
  logic                   d2_last;
  logic [LANES-1:0]       d2_pad;
  logic [29:0]            d2_table;
  logic [W-1:0]           d2_read;

  // ---- Empty flags --------------------------------------------------------
  // One flag per entry, set by reset and by the entry's drain, cleared by a
  // kept accumulate in S1. The heads look their flags up in the arbitration
  // cycle, so S1 reads a register and not the 512-entry mux.
  logic [511:0] empty;
  logic         stall;
  logic         local_flag;
  logic         inbound_flag;
  logic         drain_flag;
  logic         flag_clear;
  logic         drain_issue;

  assign local_flag   = empty[local_addr];
  assign inbound_flag = empty[inbound_addr];
  assign drain_flag   = empty[d0_addr];

  assign flag_clear = s0_valid && !stall && check_keep;

  // A drain in the same cycle comes after the accumulate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty <= '1;
    end
    else begin
      if (flag_clear) begin
        empty[s0_addr] <= 1'b0;
      end
      if (drain_issue) begin
        empty[d0_addr] <= 1'b1;
      end
    end
  end

  // ---- S0 arbitration -----------------------------------------------------
  logic          s0_advance;
  logic          s0_load;
  logic          write_next_valid;
  logic          match_s1_s2;
  logic          match_s1_s3;
  logic [5:0]    inbound_source;
  logic          head_grant;
  logic          local_empty;
  logic          inbound_empty;

  assign s0_advance       = s0_valid && !stall;
  assign s0_load          = ready && (!s0_valid || !stall);
  assign write_next_valid = s2_valid && !match_s1_s2;

  hxm_merge_arb u_arb (
    .clk           (clk),
    .rst_n         (rst_n),
    .load          (s0_load),
    .local_valid   (local_valid),
    .local_addr    (local_addr),
    .inbound_valid (inbound_valid),
    .inbound_addr  (inbound_addr),
    .s0_valid      (s0_valid),
    .s0_addr       (s0_addr),
    .s1_valid      (s1_valid),
    .s1_addr       (s1_addr),
    .write_valid   (write_next_valid),
    .write_bank    (s2_addr[0]),
    .local_grant   (local_grant),
    .inbound_grant (inbound_grant)
  );

  // Neighbour positions above 4 do not exist and get no source bit
  always_comb begin
    case (inbound_src)
      3'd0:    inbound_source = 6'b000010;
      3'd1:    inbound_source = 6'b000100;
      3'd2:    inbound_source = 6'b001000;
      3'd3:    inbound_source = 6'b010000;
      3'd4:    inbound_source = 6'b100000;
      default: inbound_source = 6'b000000;
    endcase
  end

  assign head_grant = local_grant || inbound_grant;

  // Flag of a head with this cycle's S1 updates applied
  assign local_empty   = (local_flag && !(flag_clear && s0_addr == local_addr))
                      || (drain_issue && d0_addr == local_addr);
  assign inbound_empty = (inbound_flag && !(flag_clear && s0_addr == inbound_addr))
                      || (drain_issue && d0_addr == inbound_addr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end
    else if (s0_load) begin
      s0_valid <= head_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (inbound_grant) begin
      s0_empty  <= inbound_empty;
      s0_addr   <= inbound_addr;
      s0_seg    <= inbound_seg;
      s0_last   <= inbound_last;
      s0_source <= inbound_source;
    end
    else if (local_grant) begin
      s0_empty  <= local_empty;
      s0_addr   <= local_addr;
      s0_seg    <= local_seg;
      s0_last   <= local_last;
      s0_source <= 6'b000001;
    end
    else if (drain_issue && d0_addr == s0_addr) begin
      s0_empty  <= 1'b1;
    end
  end

  logic s0_data_clk;

  hxm_clock_gate u_gate_s0 (
    .clk         (clk),
    .enable      (head_grant),
    .test_enable (test_en),
    .gated_clk   (s0_data_clk)
  );

  always_ff @(posedge s0_data_clk) begin
    s0_data <= inbound_grant ? inbound_data : local_data;
  end

  // ---- Drain S0 register --------------------------------------------------
  logic       drain_urgent;
  logic [1:0] spacing;

  assign drain_grant  = ready && drain_valid && !d0_valid;
  assign drain_urgent = d0_valid && d0_wait == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d0_valid <= 1'b0;
      d0_wait  <= 2'd0;
    end
    else if (drain_grant) begin
      d0_valid <= 1'b1;
      d0_wait  <= 2'd0;
    end
    else if (drain_issue) begin
      d0_valid <= 1'b0;
    end
    else if (d0_valid && !drain_urgent) begin
      d0_wait  <= d0_wait + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_grant) begin
      d0_addr <= drain_addr;
      d0_seg  <= drain_seg;
      d0_last <= drain_last;
      d0_chan <= drain_chan;
      d0_x    <= drain_x;
      d0_y    <= drain_y;
    end
  end

  // Entries reach requantization no closer than BEATS cycles apart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing <= 2'd0;
    end
    else if (drain_issue) begin
      spacing <= 2'(BEATS - 1);
    end
    else if (spacing != 2'd0) begin
      spacing <= spacing - 2'd1;
    end
  end

  // ---- S1 hazard check and bank read --------------------------------------
  logic       s0_forward;
  logic       s0_reads;
  logic       s0_bank;
  logic       drain_forward;
  logic       drain_reads;
  logic       drain_bank;
  logic       drain_meets;
  logic       drain_port;
  logic       drain_blocked;
  logic       write_gap;
  logic [1:0] bank_read;
  logic [1:0] read_head;
  logic [1:0] read_drain;
  logic [1:0] write_request;
  logic [1:0] buffer_valid;
  logic       s3_cancel;

  assign s0_bank    = s0_addr[0];
  assign s0_forward = (s1_valid && s1_addr == s0_addr) || (s2_valid && s2_addr == s0_addr);
  assign s0_reads   = s0_valid && !s0_empty && !s0_forward;

  assign drain_bank    = d0_addr[0];
  assign drain_forward = (s1_valid && s1_addr == d0_addr) || (s2_valid && s2_addr == d0_addr);
  assign drain_reads   = !drain_forward;

  // A drain never issues beside an accumulate of its own segment, nor a last
  // drain beside a last beat, so the scoreboard takes one release per cycle.
  assign drain_meets = s0_valid && (s0_seg == d0_seg || (s0_last && d0_last));

  // A drain that has waited two cycles holds S1 to get its bank. A read of
  // the bank in S0 yields at once. Writes that keep the bank's write buffer
  // full yield three cycles after a one-cycle hold, which the drain takes
  // only when S1 and S2 both hold a write to its bank, so that no gap in
  // those writes is already on its way. An urgent drain so issues no later
  // than three cycles after it turns urgent.
  assign drain_blocked = drain_reads && write_request[drain_bank] && buffer_valid[drain_bank];
  assign write_gap     = !(s1_valid && s1_addr[0] == drain_bank) || !(s2_valid && s2_addr[0] == drain_bank);

  assign stall = (s0_reads && write_request[s0_bank] && buffer_valid[s0_bank])
              || (drain_urgent && drain_meets)
              || (drain_urgent && drain_reads && s0_reads && s0_bank == drain_bank)
              || (drain_urgent && drain_blocked && !write_gap);

  assign drain_port  = !drain_reads
                    || (!(s0_advance && s0_reads && s0_bank == drain_bank) && !drain_blocked);
  assign drain_issue = d0_valid && spacing == 2'd0 && !table_busy
                    && !(s0_advance && drain_meets) && drain_port;

  assign read_head[0]  = s0_advance && s0_reads && !s0_bank;
  assign read_head[1]  = s0_advance && s0_reads && s0_bank;
  assign read_drain[0] = drain_issue && drain_reads && !drain_bank;
  assign read_drain[1] = drain_issue && drain_reads && drain_bank;
  assign bank_read     = read_head | read_drain;

  // Segment checks
  assign check_valid  = s0_advance;
  assign check_addr   = s0_addr;
  assign check_seg    = s0_seg;
  assign check_last   = s0_last;
  assign check_source = s0_source;

  assign drain_check      = drain_issue;
  assign drain_check_seg  = d0_seg;
  assign drain_check_last = d0_last;

  // Table read with the drain
  assign table_read = drain_issue;
  assign table_addr = d0_chan;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      d1_valid <= 1'b0;
    end
    else begin
      s1_valid <= s0_advance && check_keep;
      d1_valid <= drain_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_advance) begin
      s1_first <= s0_empty;
      s1_read  <= s0_reads;
      s1_addr  <= s0_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_issue) begin
      d1_empty <= drain_flag;
      d1_read  <= drain_reads;
      d1_addr  <= d0_addr;
      d1_seg   <= d0_seg;
      d1_last  <= d0_last;
      d1_x     <= d0_x;
      d1_y     <= d0_y;
    end
  end

  logic s1_data_clk;

  hxm_clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      (s0_advance),
    .test_enable (test_en),
    .gated_clk   (s1_data_clk)
  );

  always_ff @(posedge s1_data_clk) begin
    s1_data <= s0_data;
  end

  // ---- Banks and write buffers --------------------------------------------
  logic [1:0]   bank_flush;
  logic [1:0]   bank_direct;
  logic [1:0]   bank_park;
  logic [1:0]   bank_ce;
  logic [1:0]   bank_we;
  logic [7:0]   bank_addr  [2];
  logic [W-1:0] bank_wdata [2];
  logic [W-1:0] bank_rdata [2];
  logic [7:0]   buffer_addr [2];
  logic [W-1:0] buffer_data [2];

  // A write is dropped when the entry behind it adds to the same entry
  assign s3_cancel = s2_valid && s2_from_sum3;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic         buffer_clk;
    logic [W-1:0] parked_data;

    assign write_request[b] = s3_valid && !s3_cancel && s3_addr[0] == b;

    // Write buffer control
    assign bank_flush[b]  = buffer_valid[b] && !bank_read[b];
    assign bank_direct[b] = write_request[b] && !buffer_valid[b] && !bank_read[b];
    assign bank_park[b]   = write_request[b] && (buffer_valid[b] || bank_read[b]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_valid[b] <= 1'b0;
      end
      else begin
        buffer_valid[b] <= bank_park[b] || (buffer_valid[b] && !bank_flush[b]);
      end
    end

    always_ff @(posedge clk) begin
      if (bank_park[b]) begin
        buffer_addr[b] <= s3_addr[8:1];
      end
    end

    hxm_clock_gate u_gate_buffer (
      .clk         (clk),
      .enable      (bank_park[b]),
      .test_enable (test_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      parked_data <= s3_sum;
    end

    assign buffer_data[b] = parked_data;

    // Macro port
    assign bank_ce[b] = zero_active || bank_read[b] || bank_flush[b] || bank_direct[b];
    assign bank_we[b] = zero_active || bank_flush[b] || bank_direct[b];

    assign bank_addr[b] = zero_active    ? zero_addr
                        : read_head[b]   ? s0_addr[8:1]
                        : read_drain[b]  ? d0_addr[8:1]
                        : bank_flush[b]  ? buffer_addr[b]
                        :                  s3_addr[8:1];

    assign bank_wdata[b] = zero_active   ? '0
                         : bank_flush[b] ? buffer_data[b]
                         :                 s3_sum;

    hxm_bank #(
      .LANES (LANES)
    ) u_bank (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata[b]),
      .rdata (bank_rdata[b])
    );
  end

  // ---- S2 read registers --------------------------------------------------
  logic         s1_bank;
  logic         buffer_hit;
  logic [W-1:0] read_value;
  logic         d1_bank;
  logic         drain_hit;
  logic [W-1:0] drain_value;

  assign s1_bank    = s1_addr[0];
  assign buffer_hit = buffer_valid[s1_bank] && buffer_addr[s1_bank] == s1_addr[8:1];
  assign read_value = buffer_hit ? buffer_data[s1_bank] : bank_rdata[s1_bank];

  assign d1_bank     = d1_addr[0];
  assign drain_hit   = buffer_valid[d1_bank] && buffer_addr[d1_bank] == d1_addr[8:1];
  assign drain_value = drain_hit ? buffer_data[d1_bank] : bank_rdata[d1_bank];

  // Forward matches for S3, one cycle early. A first beat adds to zero.
  assign match_s1_s2 = s1_valid && s2_valid && s1_addr == s2_addr;
  assign match_s1_s3 = s1_valid && s3_valid && s1_addr == s3_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      d2_valid <= 1'b0;
    end
    else begin
      s2_valid <= s1_valid;
      d2_valid <= d1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_addr      <= s1_addr;
      s2_from_sum3 <= match_s1_s2 && !s1_first;
      s2_from_sum4 <= match_s1_s3 && !match_s1_s2 && !s1_first;
      s2_from_read <= !match_s1_s2 && !match_s1_s3 && !s1_first;
    end
  end

  // Padding flags and table entry of a drain
  logic [LANES-1:0] pad_flags;
  logic             row_outside;

  assign row_outside = d1_y[13] || $signed(d1_y) >= $signed({2'b00, height});

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pad
    logic [13:0] lane_x;

    assign lane_x          = d1_x + 14'(lane);
    assign pad_flags[lane] = row_outside || lane_x[13] || $signed(lane_x) >= $signed({2'b00, width});
  end

  always_ff @(posedge clk) begin
    if (d1_valid) begin
      d2_seg       <= d1_seg;
      d2_last      <= d1_last;
      d2_pad       <= pad_flags;
      d2_table     <= table_entry;
      d2_from_sum3 <= s2_valid && d1_addr == s2_addr && !d1_empty;
      d2_from_sum4 <= s3_valid && d1_addr == s3_addr && !(s2_valid && d1_addr == s2_addr) && !d1_empty;
      d2_from_read <= !(s2_valid && d1_addr == s2_addr) && !(s3_valid && d1_addr == s3_addr) && !d1_empty;
    end
  end

  logic s2_data_clk;
  logic s2_read_clk;
  logic d2_read_clk;

  hxm_clock_gate u_gate_s2_data (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (test_en),
    .gated_clk   (s2_data_clk)
  );

  always_ff @(posedge s2_data_clk) begin
    s2_data <= s1_data;
  end

  hxm_clock_gate u_gate_s2_read (
    .clk         (clk),
    .enable      (s1_valid && s1_read),
    .test_enable (test_en),
    .gated_clk   (s2_read_clk)
  );

  always_ff @(posedge s2_read_clk) begin
    s2_read <= read_value;
  end

  hxm_clock_gate u_gate_d2_read (
    .clk         (clk),
    .enable      (d1_valid && d1_read),
    .test_enable (test_en),
    .gated_clk   (d2_read_clk)
  );

  always_ff @(posedge d2_read_clk) begin
    d2_read <= drain_value;
  end

  // ---- S3 operand select and add ------------------------------------------
  logic [W-1:0] loop_operand;
  logic [W-1:0] sum;

  assign loop_operand = ({W{s2_from_sum3}} & s3_sum)
                      | ({W{s2_from_sum4}} & s4_sum)
                      | ({W{s2_from_read}} & s2_read);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_add
    hxm_sat_add u_add (
      .a   (loop_operand[32*lane +: 32]),
      .b   (s2_data[32*lane +: 32]),
      .sum (sum[32*lane +: 32])
    );
  end

  // Drained entry to requantization, zero for an empty entry
  assign rq_valid = d2_valid;
  assign rq_data  = ({W{d2_from_sum3}} & s3_sum)
                  | ({W{d2_from_sum4}} & s4_sum)
                  | ({W{d2_from_read}} & d2_read);
  assign rq_pad   = d2_pad;
  assign rq_seg   = d2_seg;
  assign rq_last  = d2_last;
  assign rq_scale = d2_table[15:0];
  assign rq_shift = d2_table[21:16];
  assign rq_zp    = d2_table[29:22];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end
    else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_addr <= s2_addr;
    end
  end

  // ---- S4 write and S5 last written value ---------------------------------
  logic s3_sum_clk;
  logic s4_sum_clk;

  hxm_clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (test_en),
    .gated_clk   (s3_sum_clk)
  );

  always_ff @(posedge s3_sum_clk) begin
    s3_sum <= sum;
  end

  hxm_clock_gate u_gate_s4 (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (test_en),
    .gated_clk   (s4_sum_clk)
  );

  always_ff @(posedge s4_sum_clk) begin
    s4_sum <= s3_sum;
  end

endmodule
