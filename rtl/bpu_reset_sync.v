module bpu_reset_sync (
  input clk,
  input reset_n_in,
  input test_mode,
  output reset
);

  reg stage_1;
  reg stage_2;

  always @(posedge clk) begin
    stage_1 <= reset_n_in;
    stage_2 <= stage_1;
  end

  assign reset = test_mode ? ~reset_n_in : ~stage_2;

endmodule
