`timescale 1ns/1ps

module tpd_scan_tb;

  // CHAINS, LENGTH and INVERTED come from the trace of the netlist under test
  `include "scan_chains.svh"

  localparam int MARKER = 64;
  localparam int EXTRA = 96;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic llr_valid = 1'b0;
  logic llr_start = 1'b0;
  logic [31:0] llr_data = '0;
  wire dec_valid;
  wire dec_start;
  wire [7:0] dec_data;
  logic [11:0] apb_addr = '0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  // unknown until the pattern starts, so that the first known output marks the chain length
  logic [11:0] scan_in = 'x;
  wire [11:0] scan_out;

  tpd dut (.*);

  // both clocks in phase at the shift rate
  always begin
    #(PERIOD / 2.0);
    clk = ~clk;
    pclk = ~pclk;
  end

  // a pseudo-random marker of MARKER bits per chain, so that any shift in arrival shows,
  // then zeros, which keep the functional logic quiet
  function automatic bit pattern(int chain, int cycle);
    int unsigned state = 32'h9E37_79B9 ^ (chain * 32'h0101_0101) ^ (cycle * 32'h85EB_CA6B);
    state ^= state >> 15;
    state *= 32'h2C1B_3C6D;
    state ^= state >> 12;
    return cycle < MARKER ? state[7] : 1'b0;
  endfunction

  int longest = 0;
  int total = 0;
  int errors [CHAINS];
  int first_known [CHAINS];

  // at every falling edge, sample the outputs after n shifts, then drive bit n
  initial begin
    foreach (LENGTH[k]) begin
      longest = LENGTH[k] > longest ? LENGTH[k] : longest;
      errors[k] = 0;
      first_known[k] = -1;
    end
    for (int n = 0; n <= longest + EXTRA; n++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (first_known[k] < 0 && !$isunknown(scan_out[k]))
          first_known[k] = n;
        if (n >= LENGTH[k] && scan_out[k] !== (pattern(k, n - LENGTH[k]) ^ INVERTED[k])) begin
          if (errors[k] < 3)
            $display("chain %0d: scan_out %b after %0d shifts, expected %b", k, scan_out[k], n,
                     pattern(k, n - LENGTH[k]) ^ INVERTED[k]);
          errors[k]++;
        end
      end
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = pattern(k, n);
    end

    // the first known bit must be the first one shifted in
    for (int k = 0; k < CHAINS; k++) begin
      if (first_known[k] != LENGTH[k]) begin
        $display("chain %0d: first known output after %0d shifts, traced length %0d", k, first_known[k], LENGTH[k]);
        errors[k]++;
      end
      $display("chain %0d: %0d flops, %s, %0d mismatches", k, LENGTH[k], INVERTED[k] ? "inverted" : "true", errors[k]);
      total += errors[k];
    end
    if (total == 0)
      $display("SCAN PASS: %0d chains shift with their traced length and polarity", CHAINS);
    else
      $display("SCAN FAIL: %0d mismatches", total);
    $finish;
  end

endmodule
