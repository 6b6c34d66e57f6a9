// ===========================================================================
// hxm_slice_scan_tb.sv  Scan shift through the placed slice netlist
// ===========================================================================
`timescale 1ns/10ps

module hxm_slice_scan_tb;

  localparam int  CHAINS    = 4;
  localparam int  MAX_BITS  = 16384;
  localparam real PERIOD_NS = 5.0;

  logic              clk;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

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
  int   failed;

  // Functional inputs stay undriven, so shift must not depend on them
  hxm_slice dut (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---- Chain lengths from the netlist trace ----------------------------------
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
  end

  // ---- Patterns ---------------------------------------------------------------
  function automatic void fill_pattern(int k, int bits);
    logic [31:0] state;
    state = 32'h1f2e_3d4c ^ (32'h0101_0101 << k);
    for (int n = 0; n < bits; n++) begin
      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
      pattern[k][n] = state[0];
    end
  endfunction

  // ---- Shift ------------------------------------------------------------------
  // Every flop starts at X. The output is sampled before each rising edge, so
  // a chain of L flops shows X for exactly L cycles and then the input of L
  // cycles earlier.
  initial begin
    clk       = 1'b0;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = '0;
    #1;

    cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      cycles = (2 * length[k] + 64 > cycles) ? 2 * length[k] + 64 : cycles;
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

    for (int n = 0; n < cycles; n++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern[k][n];
      end
      #(PERIOD_NS / 4);

      for (int k = 0; k < CHAINS; k++) begin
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

      #(PERIOD_NS / 4);
      clk = 1'b1;
      #(PERIOD_NS / 2);
      clk = 1'b0;
    end

    // ---- Results ----------------------------------------------------------------
    failed = 0;
    $display("%-8s%8s%11s%12s%9s%12s%14s  %s", "chain", "length", "inverting", "X cycles",
             "X after", "mismatches", "first error", "result");
    for (int k = 0; k < CHAINS; k++) begin
      pass[k] = leading_x[k] == length[k] && unknowns[k] == 0 && mismatches[k] == 0;
      failed += !pass[k];
      $display("%-8d%8d%11s%12d%9d%12d%14d  %s", k, length[k], parity[k] != 0 ? "yes" : "no",
               leading_x[k], unknowns[k], mismatches[k], first_error[k], pass[k] ? "pass" : "FAIL");
    end
    $display("%0d cycles at %0.1f ns, scan_en and test_mode held at 1", cycles, PERIOD_NS);
    if (failed != 0) begin
      $display("SCAN-SIM FAIL %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN-SIM PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
