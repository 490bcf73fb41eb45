module bpu_cfg_port (
  input cfg_clk,
  input reset,
  input cfg_req,
  input cfg_we,
  input [7:0] cfg_addr,
  input [31:0] cfg_wdata,
  output reg cfg_ack,
  output reg [31:0] cfg_rdata,
  output reg request,
  output reg hold_we,
  output reg [7:0] hold_addr,
  output reg [31:0] hold_wdata,
  input acknowledge,
  input [31:0] read_data
);

  wire acknowledge_synced;
  wire accept;
  wire complete;

  // no reset on this synchronizer, so that a port leaving reset still sees
  // an acknowledge that the clk side has not yet dropped
  bpu_sync u_acknowledge_sync (
    .clk(cfg_clk),
    .reset(1'b0),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  // no request is taken in the acknowledge cycle, because the master still
  // holds the old one there and a clk reset may already have ended the
  // acknowledge that would otherwise block it
  assign accept = cfg_req & ~request & ~acknowledge_synced & ~cfg_ack;
  assign complete = request & acknowledge_synced;

  // handshake
  always @(posedge cfg_clk) begin
    if (reset) begin
      request <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack <= complete;
      if (accept) begin
        request <= 1'b1;
      end else if (complete) begin
        request <= 1'b0;
      end
      if (complete) begin
        cfg_rdata <= read_data;
      end
    end
  end

  // held request, kept through reset because the clk side may still be
  // reading it when a cfg_clk reset drops the request
  always @(posedge cfg_clk) begin
    if (accept) begin
      hold_we <= cfg_we;
      hold_addr <= cfg_addr;
      hold_wdata <= cfg_wdata;
    end
  end

endmodule
