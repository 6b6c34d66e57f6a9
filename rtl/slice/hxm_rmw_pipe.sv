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
  input  logic                drain_bank,
  output logic                drain_grant,
  output logic                drain_in_s0,

  // Segment check at S1
  output logic                check_valid,
  output logic                check_drain,
  output logic [8:0]          check_addr,
  output logic [3:0]          check_seg,
  output logic                check_last,
  output logic [5:0]          check_source,
  input  logic                check_keep,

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

  localparam int W = LANES * 32;

  // ---- Bank zeroing after reset -------------------------------------------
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
  logic                   s0_drain;
  logic [8:0]             s0_addr;
  logic [3:0]             s0_seg;
  logic                   s0_last;
  logic [5:0]             s0_source;
  logic [7:0]             s0_chan;
  logic [13:0]            s0_x;
  logic [13:0]            s0_y;
  logic [W-1:0]           s0_data;

  logic                   s1_valid;
  logic                   s1_drain;
  logic                   s1_read;
  logic [8:0]             s1_addr;
  logic [3:0]             s1_seg;
  logic                   s1_last;
  logic [13:0]            s1_x;
  logic [13:0]            s1_y;
  logic [W-1:0]           s1_data;

  logic                   s2_valid;
  logic                   s2_drain;
  logic [8:0]             s2_addr;
  logic [3:0]             s2_seg;
  logic                   s2_last;
  logic                   s2_from_sum3;
  logic                   s2_from_sum4;
  logic [LANES-1:0]       s2_pad;
  logic [29:0]            s2_table;
  logic [W-1:0]           s2_data;
  logic [W-1:0]           s2_read;

  logic                   s3_valid;
  logic [8:0]             s3_addr;
  logic [W-1:0]           s3_sum;

  logic [W-1:0]           s4_sum;

  // ---- S0 arbitration -----------------------------------------------------
  logic          stall;
  logic          s0_advance;
  logic          s0_load;
  logic          write_next_valid;
  logic          match_s1_s2;
  logic          match_s1_s3;
  logic [5:0]    inbound_source;
  logic          head_grant;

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
    .drain_valid   (drain_valid),
    .drain_bank    (drain_bank),
    .s0_valid      (s0_valid),
    .s0_addr       (s0_addr),
    .s1_valid      (s1_valid),
    .s1_addr       (s1_addr),
    .write_valid   (write_next_valid),
    .write_bank    (s2_addr[0]),
    .local_grant   (local_grant),
    .inbound_grant (inbound_grant),
    .drain_grant   (drain_grant)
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end
    else if (s0_load) begin
      s0_valid <= head_grant || drain_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_grant) begin
      s0_drain  <= 1'b1;
      s0_addr   <= drain_addr;
      s0_seg    <= drain_seg;
      s0_last   <= drain_last;
      s0_source <= 6'b000000;
      s0_chan   <= drain_chan;
      s0_x      <= drain_x;
      s0_y      <= drain_y;
    end
    else if (inbound_grant) begin
      s0_drain  <= 1'b0;
      s0_addr   <= inbound_addr;
      s0_seg    <= inbound_seg;
      s0_last   <= inbound_last;
      s0_source <= inbound_source;
    end
    else if (local_grant) begin
      s0_drain  <= 1'b0;
      s0_addr   <= local_addr;
      s0_seg    <= local_seg;
      s0_last   <= local_last;
      s0_source <= 6'b000001;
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

  assign drain_in_s0 = s0_valid && s0_drain;

  // ---- S1 hazard check and bank read --------------------------------------
  logic       s0_forward;
  logic       s0_reads;
  logic       s0_bank;
  logic [1:0] bank_read;
  logic [1:0] write_request;
  logic [1:0] buffer_valid;
  logic       s3_cancel;

  assign s0_bank    = s0_addr[0];
  assign s0_forward = (s1_valid && s1_addr == s0_addr) || (s2_valid && s2_addr == s0_addr);
  assign s0_reads   = s0_valid && !s0_forward;

  // A read of a bank whose buffer is full cannot coexist with a new write to it
  assign stall = (s0_reads && write_request[s0_bank] && buffer_valid[s0_bank])
              || (s0_valid && s0_drain && table_busy);

  assign bank_read[0] = s0_advance && s0_reads && !s0_bank;
  assign bank_read[1] = s0_advance && s0_reads && s0_bank;

  // Segment check
  assign check_valid  = s0_advance;
  assign check_drain  = s0_drain;
  assign check_addr   = s0_addr;
  assign check_seg    = s0_seg;
  assign check_last   = s0_last;
  assign check_source = s0_source;

  // Table read with the drain
  assign table_read = s0_advance && s0_drain;
  assign table_addr = s0_chan;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end
    else begin
      s1_valid <= s0_advance && check_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_advance) begin
      s1_drain <= s0_drain;
      s1_read  <= s0_reads;
      s1_addr  <= s0_addr;
      s1_seg   <= s0_seg;
      s1_last  <= s0_last;
      s1_x     <= s0_x;
      s1_y     <= s0_y;
    end
  end

  logic s1_data_clk;

  hxm_clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      (s0_advance && !s0_drain),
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

    assign bank_addr[b] = zero_active   ? zero_addr
                        : bank_read[b]  ? s0_addr[8:1]
                        : bank_flush[b] ? buffer_addr[b]
                        :                 s3_addr[8:1];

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

  // ---- S2 read register ---------------------------------------------------
  logic         s1_bank;
  logic         buffer_hit;
  logic [W-1:0] read_value;

  assign s1_bank    = s1_addr[0];
  assign buffer_hit = buffer_valid[s1_bank] && buffer_addr[s1_bank] == s1_addr[8:1];
  assign read_value = buffer_hit ? buffer_data[s1_bank] : bank_rdata[s1_bank];

  // Forward matches for S3, one cycle early
  assign match_s1_s2 = s1_valid && s2_valid && s1_addr == s2_addr;
  assign match_s1_s3 = s1_valid && s3_valid && s1_addr == s3_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end
    else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_drain     <= s1_drain;
      s2_addr      <= s1_addr;
      s2_seg       <= s1_seg;
      s2_last      <= s1_last;
      s2_from_sum3 <= match_s1_s2;
      s2_from_sum4 <= match_s1_s3 && !match_s1_s2;
    end
  end

  // Padding flags and table entry of a drain
  logic [LANES-1:0] pad_flags;
  logic             row_outside;

  assign row_outside = s1_y[13] || $signed(s1_y) >= $signed({2'b00, height});

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pad
    logic [13:0] lane_x;

    assign lane_x          = s1_x + 14'(lane);
    assign pad_flags[lane] = row_outside || lane_x[13] || $signed(lane_x) >= $signed({2'b00, width});
  end

  always_ff @(posedge clk) begin
    if (s1_valid && s1_drain) begin
      s2_pad   <= pad_flags;
      s2_table <= table_entry;
    end
  end

  logic s2_data_clk;
  logic s2_read_clk;

  hxm_clock_gate u_gate_s2_data (
    .clk         (clk),
    .enable      (s1_valid && !s1_drain),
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

  // ---- S3 operand select and add ------------------------------------------
  logic         use_sum3;
  logic         use_sum4;
  logic         use_read;
  logic [W-1:0] old_value;
  logic [W-1:0] loop_operand;
  logic [W-1:0] addend;
  logic [W-1:0] sum;

  assign use_sum3 = s2_from_sum3;
  assign use_sum4 = s2_from_sum4;
  assign use_read = !s2_from_sum3 && !s2_from_sum4;

  assign old_value = ({W{use_sum3}} & s3_sum)
                   | ({W{use_sum4}} & s4_sum)
                   | ({W{use_read}} & s2_read);

  // A drain adds nothing and writes zero
  assign loop_operand = ({W{use_sum3 && !s2_drain}} & s3_sum)
                      | ({W{use_sum4 && !s2_drain}} & s4_sum)
                      | ({W{use_read && !s2_drain}} & s2_read);
  assign addend       = {W{!s2_drain}} & s2_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_add
    hxm_sat_add u_add (
      .a   (loop_operand[32*lane +: 32]),
      .b   (addend[32*lane +: 32]),
      .sum (sum[32*lane +: 32])
    );
  end

  // Drained entry to requantization
  assign rq_valid = s2_valid && s2_drain;
  assign rq_data  = old_value;
  assign rq_pad   = s2_pad;
  assign rq_seg   = s2_seg;
  assign rq_last  = s2_last;
  assign rq_scale = s2_table[15:0];
  assign rq_shift = s2_table[21:16];
  assign rq_zp    = s2_table[29:22];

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
