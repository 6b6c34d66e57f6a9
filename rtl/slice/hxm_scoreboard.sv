// ===========================================================================
// hxm_scoreboard.sv  Segment tokens, release queue and drained tokens
// ===========================================================================

module hxm_scoreboard (
  input  logic              clk,
  input  logic              rst_n,

  // Segment descriptors
  input  logic [15:0][8:0]  seg_base,
  input  logic [15:0][9:0]  seg_len,
  input  logic [15:0][5:0]  seg_expected,

  // Checks at S1
  input  logic              check_valid,
  input  logic [8:0]        check_addr,
  input  logic [3:0]        check_seg,
  input  logic              check_last,
  input  logic [5:0]        check_source,
  output logic              check_keep,
  output logic              check_error,
  input  logic              drain_check,
  input  logic [3:0]        drain_check_seg,
  input  logic              drain_check_last,

  // Force release
  input  logic              force_valid,
  input  logic [3:0]        force_seg,

  // Release queue head
  output logic              queue_valid,
  output logic [3:0]        queue_seg,
  input  logic              queue_pop,

  // Drained token
  output logic              dtk_out_valid,
  output logic [3:0]        dtk_out_seg
);

  logic [15:0][5:0] received;
  logic [15:0]      busy;
  logic [15:0][5:0] received_next;
  logic [15:0]      busy_next;

  // ---- Beat checks --------------------------------------------------------
  logic [8:0]  base;
  logic [9:0]  length;
  logic [5:0]  expected;
  logic [5:0]  received_now;
  logic        busy_now;
  logic [10:0] offset;
  logic        configured;
  logic        in_range;
  logic        token_ok;
  logic        record;
  logic [5:0]  received_with;

  assign base         = seg_base[check_seg];
  assign length       = seg_len[check_seg];
  assign expected     = seg_expected[check_seg];
  assign received_now = received[check_seg];
  assign busy_now     = busy[check_seg];

  assign offset        = {2'b00, check_addr} - {2'b00, base};
  assign configured    = length != 10'd0;
  assign in_range      = !offset[10] && offset[9:0] < length;
  assign token_ok      = |(check_source & expected) && !(|(check_source & received_now));
  assign record        = check_valid && configured && check_last && token_ok;
  assign received_with = received_now | check_source;
  assign check_keep    = configured && in_range && !busy_now && (!check_last || token_ok);
  assign check_error   = check_valid && !check_keep;

  // ---- Segment state ------------------------------------------------------
  logic       drain_end;
  logic [5:0] drained_received;
  logic       release_token;
  logic       release_again;
  logic       release_now;
  logic [3:0] release_seg;
  logic       force_ok;

  // A last drain never meets a last beat in one cycle, so at most one of
  // record and drain_end touches a segment's state
  assign drain_end        = drain_check && drain_check_last;
  assign drained_received = received[drain_check_seg];
  assign release_token    = record && !busy_now && received_with == expected;

  // Tokens recorded while draining can release the segment again at its last drain
  assign release_again = drain_end && drained_received == seg_expected[drain_check_seg]
                      && drained_received != 6'b000000;
  assign release_now   = release_token || release_again;
  assign release_seg   = release_token ? check_seg : drain_check_seg;
  assign force_ok      = force_valid && seg_len[force_seg] != 10'd0 && !busy[force_seg]
                      && !(release_now && release_seg == force_seg);

  always_comb begin
    received_next = received;
    busy_next     = busy;

    if (record) begin
      received_next[check_seg] = release_token ? 6'b000000 : received_with;
    end

    if (release_token) begin
      busy_next[check_seg] = 1'b1;
    end

    if (release_again) begin
      received_next[drain_check_seg] = 6'b000000;
    end
    else if (drain_end) begin
      busy_next[drain_check_seg] = 1'b0;
    end

    if (force_ok) begin
      received_next[force_seg] = 6'b000000;
      busy_next[force_seg]     = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      received <= '0;
      busy     <= '0;
    end
    else begin
      received <= received_next;
      busy     <= busy_next;
    end
  end

  // ---- Release queue ------------------------------------------------------
  logic [3:0]  queue [16];
  logic [4:0]  write_ptr;
  logic [4:0]  read_ptr;
  logic [4:0]  force_ptr;

  assign force_ptr = write_ptr + {4'd0, release_now};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 5'd0;
      read_ptr  <= 5'd0;
    end
    else begin
      write_ptr <= force_ptr + {4'd0, force_ok};
      read_ptr  <= read_ptr + {4'd0, queue_pop};
    end
  end

  // Release at S1 goes ahead of a forced release in the same cycle
  always_ff @(posedge clk) begin
    if (release_now) begin
      queue[write_ptr[3:0]] <= release_seg;
    end
    if (force_ok) begin
      queue[force_ptr[3:0]] <= force_seg;
    end
  end

  assign queue_valid = write_ptr != read_ptr;
  assign queue_seg   = queue[read_ptr[3:0]];

  // ---- Drained token ------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dtk_out_valid <= 1'b0;
      dtk_out_seg   <= 4'd0;
    end
    else begin
      dtk_out_valid <= drain_end;
      if (drain_end) begin
        dtk_out_seg <= drain_check_seg;
      end
    end
  end

endmodule
