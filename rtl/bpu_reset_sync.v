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

  // test mode bypass
  // The two terms are kept apart, so that synthesis forms no consensus term that would let reset_n_in reach
  // the reset outside the synchronizer.
  (* keep *) wire bypass_reset = test_mode & ~reset_n_in;
  (* keep *) wire synced_reset = ~test_mode & ~stage_2;

  assign reset = bypass_reset | synced_reset;

endmodule
