`timescale 1ns/1ps

module tpd_xcheck_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real PCLK_PERIOD = 9.987;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic llr_valid = 1'b0;
  logic llr_start = 1'b0;
  logic [31:0] llr_data = '0;
  wire dec_valid;
  wire dec_start;
  wire [7:0] dec_data;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [11:0] apb_addr = '0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  wire [11:0] scan_out;

  tpd dut (.*);

  int cycles = 2400;
  longint clk_edges = 0;
  longint pclk_edges = 0;
  longint core_check_from = 64'h7FFF_FFFF_FFFF_FFFF;
  longint apb_check_from = 64'h7FFF_FFFF_FFFF_FFFF;
  int unknowns = 0;
  int samples = 0;
  int reads = 0;
  int beats = 0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #2.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // monitors sample at the edge that a receiver would use
  task automatic report(string name, logic [31:0] value, string domain, longint edge_number);
    unknowns++;
    if (unknowns <= 20)
      $display("unknown %s = %h at %s edge %0d", name, value, domain, edge_number);
  endtask

  always @(posedge clk) begin
    clk_edges++;
    if (clk_edges >= core_check_from) begin
      samples++;
      beats += dec_valid === 1'b1;
      if ($isunknown(dec_valid)) report("dec_valid", dec_valid, "clk", clk_edges);
      if ($isunknown(dec_start)) report("dec_start", dec_start, "clk", clk_edges);
      if ($isunknown(dec_data)) report("dec_data", dec_data, "clk", clk_edges);
      if ($isunknown(scan_out)) report("scan_out", scan_out, "clk", clk_edges);
    end
  end

  always @(posedge pclk) begin
    pclk_edges++;
    if (pclk_edges >= apb_check_from) begin
      samples++;
      if ($isunknown(apb_ready)) report("apb_ready", apb_ready, "pclk", pclk_edges);
      if ($isunknown(apb_slverr)) report("apb_slverr", apb_slverr, "pclk", pclk_edges);
      if ($isunknown(apb_rdata)) report("apb_rdata", apb_rdata, "pclk", pclk_edges);
    end
  end

  // apb read, setup phase sampled at the next pclk edge
  task automatic apb_read(logic [11:0] address);
    int waits = 0;
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = address;
    @(negedge pclk);
    apb_enable = 1'b1;
    @(posedge pclk);
    while (apb_ready !== 1'b1 && waits < 40) begin
      waits++;
      @(posedge pclk);
    end
    if (apb_ready !== 1'b1) begin
      unknowns++;
      $display("read of %h not complete after 40 pclk cycles", address);
    end else begin
      reads++;
      $display("read %h = %h, slverr %b, %0d waits", address, apb_rdata, apb_slverr, waits);
    end
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  // resets from time 0, released a few edges apart
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    core_check_from = clk_edges + 1 + 3;
  end

  initial begin
    repeat (6) @(negedge pclk);
    presetn = 1'b1;
    apb_check_from = pclk_edges + 1 + 3;
  end

  // a block whose beat 0 is sampled at the first edge that accepts it
  initial begin
    wait (core_check_from < 64'h7FFF_FFFF_FFFF_FFFF);
    while (clk_edges + 1 < core_check_from) @(negedge clk);
    for (int n = 0; n < 512; n++) begin
      llr_valid = 1'b1;
      llr_start = n == 0;
      llr_data = $urandom;
      @(negedge clk);
    end
    llr_valid = 1'b0;
    llr_start = 1'b0;
    llr_data = '0;
  end

  // reads from the first pclk edge that serves a setup phase
  initial begin
    wait (apb_check_from < 64'h7FFF_FFFF_FFFF_FFFF);
    wait (pclk_edges >= apb_check_from - 1);
    apb_read(12'h010);
    apb_read(12'h020);
    apb_read(12'h000);
    apb_read(12'h030);
    repeat (100) @(negedge pclk);
    apb_read(12'h02C);
    apb_read(12'h024);
  end

  initial begin
    wait (core_check_from < 64'h7FFF_FFFF_FFFF_FFFF);
    while (clk_edges < core_check_from + cycles) @(posedge clk);
    if (reads != 6)
      unknowns++;
    if (unknowns == 0 && samples > 0)
      $display("XCHECK PASS: no unknown control output in %0d samples after both resets, %0d reads, %0d output beats", samples, reads, beats);
    else
      $display("XCHECK FAIL: %0d unknown samples or missing reads after both resets", unknowns);
    $finish;
  end

endmodule
