module four_state_probe (
  input clk,
  input rst_n,
  input cfg_clk,
  input cfg_rst_n,
  input prd_valid,
  input prd_taken,
  input [9:0] prd_conf,
  input [5:0] prd_tag,
  input cfg_ack,
  input [31:0] cfg_rdata,
  input [8:0] scan_out
);

  // A domain's outputs are judged from the third edge that samples its reset low, when they must be 0, to the end.
  integer clk_low_edges = 0;
  integer cfg_low_edges = 0;
  integer clk_checked = 0;
  integer cfg_checked = 0;
  integer unknown = 0;

  always @(posedge clk)
    if (rst_n === 1'b0 && clk_low_edges < 3)
      clk_low_edges <= clk_low_edges + 1;

  always @(posedge cfg_clk)
    if (cfg_rst_n === 1'b0 && cfg_low_edges < 3)
      cfg_low_edges <= cfg_low_edges + 1;

  always @(negedge clk)
    if (clk_low_edges >= 3) begin
      clk_checked = clk_checked + 1;
      if ($isunknown({prd_valid, prd_taken, prd_conf, prd_tag, scan_out[7:0]})) begin
        unknown = unknown + 1;
        if (unknown <= 8)
          $display("FOUR-STATE unknown at %0t: prd_valid %b prd_taken %b prd_conf %b prd_tag %b scan_out[7:0] %b",
                   $time, prd_valid, prd_taken, prd_conf, prd_tag, scan_out[7:0]);
      end
    end

  always @(negedge cfg_clk)
    if (cfg_low_edges >= 3) begin
      cfg_checked = cfg_checked + 1;
      if ($isunknown({cfg_ack, cfg_rdata, scan_out[8]})) begin
        unknown = unknown + 1;
        if (unknown <= 8)
          $display("FOUR-STATE unknown at %0t: cfg_ack %b cfg_rdata %h scan_out[8] %b", $time, cfg_ack, cfg_rdata, scan_out[8]);
      end
    end

  final begin
    $display("FOUR-STATE %0d clk and %0d cfg_clk falling edges after reset, %0d with an unknown output",
             clk_checked, cfg_checked, unknown);
    if (unknown != 0 || clk_checked == 0 || cfg_checked == 0)
      $error("FOUR-STATE FAIL");
    else
      $display("FOUR-STATE PASS");
  end

endmodule

bind bpu four_state_probe probe (.*);
