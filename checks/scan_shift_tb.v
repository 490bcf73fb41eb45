`timescale 1ns/1ps

module scan_shift_tb;

`include "scan_chains.vh"

  localparam real PERIOD = 10.0;
  localparam integer EXTRA = 32;

  reg clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  bpu dut (
    .clk(clk),
    .rst_n(1'b1),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(1'b1),
    .lkp_valid(1'b0),
    .lkp_pc(48'd0),
    .lkp_type(2'd0),
    .lkp_tag(6'd0),
    .res_valid(1'b0),
    .res_tag(6'd0),
    .res_taken(1'b0),
    .res_mispredict(1'b0),
    .prd_valid(),
    .prd_taken(),
    .prd_conf(),
    .prd_tag(),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(8'd0),
    .cfg_wdata(32'd0),
    .cfg_ack(),
    .cfg_rdata(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift clocks, cfg_clk a quarter period behind clk
  always #(PERIOD / 2) clk = ~clk;
  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // a different scrambled bit stream for each chain
  function pattern(input integer chain, input integer cycle);
    reg [31:0] x;
    begin
      x = cycle * 32'h9e3779b1 + chain * 32'h7f4a7c15 + 32'h1234567;
      x = x ^ (x >> 15);
      x = x * 32'h2c1b3c6d;
      x = x ^ (x >> 12);
      pattern = x[16];
    end
  endfunction

  integer cycle;
  integer chain;
  integer errors [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  integer failed;
  reg expected;

  // Inputs change and outputs are read on the falling edge of each chain's own clock, half a period from any capture.
  task step(input integer domain_chain_first, input integer domain_chain_last);
    integer c;
    begin
      for (c = domain_chain_first; c <= domain_chain_last; c = c + 1) begin
        if (cycle >= chain_length(c) && cycle < 2 * chain_length(c) + EXTRA) begin
          expected = pattern(c, cycle - chain_length(c)) ^ INVERTED[c];
          checked[c] = checked[c] + 1;
          if (scan_out[c] !== expected) begin
            if (errors[c] < 4)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", c, cycle, scan_out[c], expected);
            errors[c] = errors[c] + 1;
          end
        end
        scan_in[c] = pattern(c, cycle);
      end
    end
  endtask

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      errors[chain] = 0;
      checked[chain] = 0;
    end
    for (cycle = 0; cycle < 2 * LONGEST + EXTRA; cycle = cycle + 1) begin
      @(negedge clk);
      step(0, CHAINS - 2);
      @(negedge cfg_clk);
      step(CHAINS - 1, CHAINS - 1);
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: %0d flops, %0s, %0d bits checked, %0d wrong", chain, chain_length(chain),
               INVERTED[chain] ? "inverted" : "not inverted", checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] == 0)
        failed = failed + 1;
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end else
      $display("SCAN PASS");
    $finish;
  end

endmodule
