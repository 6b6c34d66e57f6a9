// ===========================================================================
// hxm_cfg_cdc.sv  Configuration FIFO from fab_clk to clk
// ===========================================================================

module hxm_cfg_cdc #(
  parameter int WIDTH = 53,
  parameter int DEPTH = 4
) (
  // Fabric side
  input  logic             fab_clk,
  input  logic             fab_rst_n,
  input  logic             fab_early_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,

  // Core side
  input  logic             clk,
  input  logic             rst_n,
  input  logic             early_rst_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_ready
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;
  localparam int QUIET_CYCLES  = 15;

  localparam logic [POINTER_WIDTH-1:0] FULL_DISTANCE = {2'b11, {(POINTER_WIDTH-2){1'b0}}};

  logic [WIDTH-1:0]         memory [DEPTH];

  // Fabric side
  logic                     request_at_fab;
  logic                     hold_at_fab;
  logic                     core_rst_n_at_fab;
  logic [POINTER_WIDTH-1:0] read_gray_at_fab;
  logic                     fab_ack;
  logic                     fab_ack_next;
  logic                     fab_ack_rise;
  logic                     fab_request;
  logic                     fab_stop;
  logic                     fab_stop_next;
  logic                     write_open;
  logic                     stop_cause;
  logic                     stop_cause_last;
  logic                     push;
  logic                     publish;
  logic                     full_next;
  logic [POINTER_WIDTH-1:0] write_bin;
  logic [POINTER_WIDTH-1:0] write_bin_next;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] write_gray_next;

  // Core side
  logic                     ack_at_core;
  logic                     fab_request_at_core;
  logic [POINTER_WIDTH-1:0] write_gray_at_core;
  logic                     core_request;
  logic                     core_pending;
  logic                     core_hold;
  logic                     read_cleared;
  logic [3:0]               quiet_count;
  logic                     acked;
  logic                     clear_done;
  logic                     start;
  logic                     busy;
  logic                     pop;
  logic [POINTER_WIDTH-1:0] read_bin;
  logic [POINTER_WIDTH-1:0] read_bin_next;
  logic [POINTER_WIDTH-1:0] read_gray;

  // ---- Crossings -----------------------------------------------------------
  hxm_sync u_request_sync (
    .clk (fab_clk),
    .d   (core_request),
    .q   (request_at_fab)
  );

  hxm_sync u_hold_sync (
    .clk (fab_clk),
    .d   (core_hold),
    .q   (hold_at_fab)
  );

  // The synchronized core reset stops the fabric side directly, ahead of the
  // hold, which waits for the spine reset register.
  hxm_sync u_core_reset_sync (
    .clk (fab_clk),
    .d   (early_rst_n),
    .q   (core_rst_n_at_fab)
  );

  hxm_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_read_pointer_sync (
    .clk (fab_clk),
    .d   (read_gray),
    .q   (read_gray_at_fab)
  );

  hxm_sync u_ack_sync (
    .clk (clk),
    .d   (fab_ack),
    .q   (ack_at_core)
  );

  hxm_sync u_fab_request_sync (
    .clk (clk),
    .d   (fab_request),
    .q   (fab_request_at_core)
  );

  hxm_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_write_pointer_sync (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_at_core)
  );

  // ---- Fabric side handshake -----------------------------------------------
  // The acknowledgement follows the core request in every state, reset
  // included, so a fabric reset never breaks the four-phase order.
  assign fab_ack_next = request_at_fab;
  assign fab_ack_rise = fab_ack_next & ~fab_ack;

  assign stop_cause = ~fab_rst_n | ~core_rst_n_at_fab | fab_request | request_at_fab | fab_ack | hold_at_fab;

  // Writing resumes only after two clean samples in a row, because the hold
  // and the request are synchronized separately and may be seen one edge apart.
  assign fab_stop_next = stop_cause | (fab_stop & (stop_cause_last | (read_gray_at_fab != '0)));

  always_ff @(posedge fab_clk) begin
    fab_ack         <= fab_ack_next;
    stop_cause_last <= stop_cause;
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_request <= 1'b1;
      fab_stop    <= 1'b1;
      write_open  <= 1'b0;
    end else begin
      fab_request <= fab_request & ~fab_ack_rise;
      fab_stop    <= fab_stop_next;
      write_open  <= ~fab_stop_next & ~full_next;
    end
  end

  // The core reset also closes the ready without a register, so that
  // fab_cfg_ready falls at the second fab_clk edge after rst_n, or the third
  // when the first synchronizer stage resolves late.
  assign write_ready = write_open & core_rst_n_at_fab;

  // ---- Write pointer and storage -------------------------------------------
  // The pointers are cleared by the handshake alone and never by a reset, so
  // that a reset on one side cannot show the other side a half-cleared pointer.
  assign push            = write_valid & write_ready;
  assign write_bin_next  = fab_ack_next ? '0 : write_bin + POINTER_WIDTH'(push);
  assign write_gray_next = write_bin_next ^ (write_bin_next >> 1);
  assign full_next       = write_gray_next == (read_gray_at_fab ^ FULL_DISTANCE);

  // The core side sees only the published pointer. A fabric reset stops
  // its publication at once, through the asynchronously asserted output of
  // the fabric reset synchronizer, and the request keeps it stopped until
  // the handshake has cleared both pointers, so no packet accepted after
  // fab_rst_n falls is read. When the reset falls, the published pointer
  // equals write_gray_next or is one Gray step behind it, so a reset that
  // falls at an edge can leave one bit of it unsettled at most, which the
  // core side's synchronizer takes.
  assign publish = (fab_early_rst_n & ~fab_request) | fab_ack_next;

  always_ff @(posedge fab_clk) begin
    write_bin <= write_bin_next;
  end

  always_ff @(posedge fab_clk) begin
    if (publish) begin
      write_gray <= write_gray_next;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (push) begin
      memory[write_bin[ADDRESS_WIDTH-1:0]] <= write_data;
    end
  end

  // ---- Core side handshake -------------------------------------------------
  assign acked      = core_request & ack_at_core;
  assign clear_done = acked & read_cleared & (write_gray_at_core == '0);
  assign start      = ~core_request & ~ack_at_core & (core_pending | fab_request_at_core) & (quiet_count == '0);
  assign busy       = ~rst_n | core_request | core_pending | ack_at_core | fab_request_at_core;

  // A core reset drops the request and waits a quiet time before raising it
  // again, so that an acknowledgement still in flight is not taken as new.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_request <= 1'b0;
      core_pending <= 1'b1;
      core_hold    <= 1'b1;
      read_cleared <= 1'b0;
      quiet_count  <= 4'(QUIET_CYCLES);
    end else begin
      core_request <= core_request ? ~clear_done : start;
      core_pending <= core_pending & ~start;
      core_hold    <= core_hold & ~clear_done;
      read_cleared <= acked;
      quiet_count  <= quiet_count - 4'(quiet_count != '0);
    end
  end

  // ---- Read pointer --------------------------------------------------------
  assign read_valid    = ~busy & (read_gray != write_gray_at_core);
  assign read_data     = memory[read_bin[ADDRESS_WIDTH-1:0]];
  assign pop           = read_valid & read_ready;
  assign read_bin_next = acked ? '0 : read_bin + POINTER_WIDTH'(pop);

  always_ff @(posedge clk) begin
    read_bin  <= read_bin_next;
    read_gray <= read_bin_next ^ (read_bin_next >> 1);
  end

endmodule
