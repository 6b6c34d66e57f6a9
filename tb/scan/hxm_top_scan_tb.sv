// ===========================================================================
// hxm_top_scan_tb.sv  Scan shift through the cluster netlist
// ===========================================================================
`timescale 1ns/10ps

module hxm_top_scan_tb;

  localparam int  CHAINS        = 34;
  localparam int  MAX_BITS      = 16384;
  localparam int  ENABLE_CYCLES = 2;
  localparam real PERIOD_NS     = 5.0;
  localparam real FAB_LAG_NS    = 1.0;

  logic              clk;
  logic              fab_clk;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] check;
  int   window;
  int   length      [CHAINS];
  int   parity      [CHAINS];
  int   leading_x   [CHAINS];
  int   mismatches  [CHAINS];
  int   unknowns    [CHAINS];
  int   first_error [CHAINS];
  bit   pass        [CHAINS];
  logic pattern     [CHAINS][MAX_BITS];
  int   given_length;
  int   given_parity;
  int   cycles;
  int   checked;
  int   failed;

  // Functional inputs and both resets stay undriven, so shift must not
  // depend on them
  hxm_top dut (
    .clk       (clk),
    .fab_clk   (fab_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---- Clocks -----------------------------------------------------------------
  // Both shift at the same period, as in the sign-off shift mode. The fabric
  // clock lags so that the two domains never share an edge.
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    fab_clk = 1'b0;
    #(FAB_LAG_NS);
    forever #(PERIOD_NS / 2) fab_clk = ~fab_clk;
  end

  // ---- Chains and options ------------------------------------------------------
  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), given_length) ||
          !$value$plusargs($sformatf("parity%0d=%%d", k), given_parity)) begin
        $display("SCAN-SIM FAIL chain %0d: length or parity not given", k);
        $fatal(1);
      end
      length[k] = given_length;
      parity[k] = given_parity;
    end
    if (!$value$plusargs("check=%h", check)) check = '1;
    if (!$value$plusargs("window=%d", window)) window = -1;
  end

  // ---- Patterns ---------------------------------------------------------------
  function automatic void fill_pattern(int k, int bits);
    logic [31:0] state;
    state = 32'h1f2e_3d4c ^ (32'h0101_0101 << (k % 32)) ^ (k / 32);
    for (int n = 0; n < bits; n++) begin
      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
      pattern[k][n] = state[0];
    end
  endfunction

  // ---- Shift ------------------------------------------------------------------
  // Every flop starts at X. Inputs change at the start of a cycle, outputs are
  // sampled a quarter period later and clk rises at half period, so a chain of
  // L flops shows X for exactly L cycles and then the input of L cycles
  // earlier. A window of W compared bits gives L + W cycles (2 L + 64 when no
  // window is given).
  initial begin
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = 'x;
    #1;

    cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (check[k] && length[k] + (window < 0 ? length[k] + 64 : window) > cycles) begin
        cycles = length[k] + (window < 0 ? length[k] + 64 : window);
      end
    end
    if (cycles > MAX_BITS) begin
      $display("SCAN-SIM FAIL chains longer than the bench allows (%0d cycles)", cycles);
      $fatal(1);
    end
    for (int k = 0; k < CHAINS; k++) begin
      fill_pattern(k, cycles);
      leading_x[k]   = 0;
      mismatches[k]  = 0;
      unknowns[k]    = 0;
      first_error[k] = -1;
    end

    // Slices see scan_en through one spine flop on clk. The chains are fed X
    // until it has passed, so no known bit enters a chain before every flop
    // shifts and the measured latency stays the traced length.
    #(ENABLE_CYCLES * PERIOD_NS - 1);

    for (int n = 0; n < cycles; n++) begin
      if (n % 1000 == 0) $display("cycle %0d of %0d", n, cycles);
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern[k][n];
      end
      #(PERIOD_NS / 4);

      for (int k = 0; k < CHAINS; k++) begin
        if (!check[k]) continue;
        if (n < length[k]) begin
          if ($isunknown(scan_out[k]) && leading_x[k] == n) begin
            leading_x[k]++;
          end
        end
        else if ($isunknown(scan_out[k])) begin
          unknowns[k]++;
          if (first_error[k] < 0) first_error[k] = n;
        end
        else if (scan_out[k] !== (pattern[k][n - length[k]] ^ parity[k][0])) begin
          mismatches[k]++;
          if (first_error[k] < 0) first_error[k] = n;
        end
      end

      #(PERIOD_NS * 3 / 4);
    end

    // ---- Results ----------------------------------------------------------------
    failed  = 0;
    checked = 0;
    $display("%-8s%8s%11s%12s%9s%12s%14s  %s", "chain", "length", "inverting", "X cycles",
             "X after", "mismatches", "first error", "result");
    for (int k = 0; k < CHAINS; k++) begin
      if (!check[k]) begin
        $display("%-8d%8d%11s%12s%9s%12s%14s  %s", k, length[k], parity[k] != 0 ? "yes" : "no",
                 "-", "-", "-", "-", "not run");
        continue;
      end
      pass[k] = leading_x[k] == length[k] && unknowns[k] == 0 && mismatches[k] == 0;
      failed  += !pass[k];
      checked += 1;
      $display("%-8d%8d%11s%12d%9d%12d%14d  %s", k, length[k], parity[k] != 0 ? "yes" : "no",
               leading_x[k], unknowns[k], mismatches[k], first_error[k], pass[k] ? "pass" : "FAIL");
    end
    $display("%0d cycles at %0.1f ns after %0d enable cycles, scan_en and test_mode held at 1",
             cycles, PERIOD_NS, ENABLE_CYCLES);
    if (checked == 0) begin
      $display("SCAN-SIM FAIL no chain selected");
      $fatal(1);
    end
    if (failed != 0) begin
      $display("SCAN-SIM FAIL %0d of %0d chains", failed, checked);
      $fatal(1);
    end
    $display("SCAN-SIM PASS %0d chains, mask %h", checked, check);
    $finish;
  end

endmodule
