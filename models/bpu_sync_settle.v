module bpu_sync (
  input clk,
  input reset,
  input d,
  output q
);

  reg stage_1;
  reg stage_2;
  reg settle_on;
  reg [63:0] settle_hash;
  integer settle_seed;
  realtime d_changed;
  realtime aperture;

  // settle model, off unless +sync_settle=SEED is given
  initial begin
    settle_on = $value$plusargs("sync_settle=%d", settle_seed);
    if (!settle_on) begin
      settle_seed = 0;
    end
    aperture = 0.005;
    d_changed = -1.0;
  end

  always @(posedge d or negedge d) begin
    d_changed = $realtime;
  end

  // A change of d within the aperture before the edge, or in the same time step, leaves the first stage
  // metastable. It then settles to the old value in about half the cases, so the new value reaches q one
  // cycle later than in the synthesized wrapper. The choice is a hash of the seed and the time of the edge
  // in ps, so that a reference model can make the same one.
  always @(posedge clk) begin
    if (reset) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      if (settle_on && d != stage_1 && d_changed >= 0.0 && $realtime - d_changed <= aperture) begin
        settle_hash = settle_seed;
        settle_hash = settle_hash ^ 64'($realtime * 1000.0);
        settle_hash = (settle_hash ^ (settle_hash >> 30)) * 64'hbf58476d1ce4e5b9;
        settle_hash = (settle_hash ^ (settle_hash >> 27)) * 64'h94d049bb133111eb;
        settle_hash = settle_hash ^ (settle_hash >> 31);
        stage_1 <= settle_hash[0] ? stage_1 : d;
        if (settle_hash[0]) begin
          $display("SYNC SETTLE %m one cycle more at %.3f ns", $realtime);
        end
      end else begin
        stage_1 <= d;
      end
      stage_2 <= stage_1;
    end
  end

  assign q = stage_2;

endmodule
