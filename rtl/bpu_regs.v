module bpu_regs #(
  parameter SMALL_TABLES = 12
) (
  input clk,
  input scan_en,
  input reset,
  input request,
  input hold_we,
  input [7:0] hold_addr,
  input [31:0] hold_wdata,
  output reg acknowledge,
  output reg [31:0] read_data,
  output reg [9:0] threshold,
  output reg train_enable,
  output reg predict_disable,
  output reg train_mispredict_only,
  input event_lookup,
  input event_repair,
  input event_trained,
  input event_dropped,
  input [3:0] event_large_write,
  input event_large_skipped
);

  localparam [31:0] IDENTIFICATION = 32'h42505503;
  localparam [31:0] LATENCY = 6;
  localparam [31:0] CONFIGURATION = (LATENCY << 8) | SMALL_TABLES;

  wire request_synced;
  wire access;
  wire write;
  wire [8:0] events;
  reg [8:0] counted_events;
  wire [287:0] counter_values;
  reg [31:0] register_value;
  wire control_clock;
  wire read_clock;

  bpu_sync u_request_sync (
    .clk(clk),
    .reset(reset),
    .d(request),
    .q(request_synced)
  );

  assign access = request_synced & ~acknowledge;
  assign write = access & hold_we;
  assign events = {event_large_skipped, event_large_write, event_dropped, event_trained, event_repair, event_lookup};

  // handshake
  always @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
  end

  // control and threshold
  bpu_clock_gate u_control_gate (
    .clk(clk),
    .enable(reset | write),
    .scan_en(scan_en),
    .gated_clk(control_clock)
  );

  always @(posedge control_clock) begin
    if (reset) begin
      train_enable <= 1'b1;
      predict_disable <= 1'b0;
      train_mispredict_only <= 1'b0;
      threshold <= 10'd24;
    end else begin
      if (hold_addr == 8'h01) begin
        train_enable <= hold_wdata[0];
        predict_disable <= hold_wdata[1];
        train_mispredict_only <= hold_wdata[2];
      end
      if (hold_addr == 8'h02) begin
        threshold <= hold_wdata[9:0];
      end
    end
  end

  // event strobes, registered so that the resolve pins drive no counter enable
  always @(posedge clk) begin
    if (reset) begin
      counted_events <= 9'd0;
    end else begin
      counted_events <= events;
    end
  end

  // event counters, each behind its own clock gate
  genvar index;
  generate
    for (index = 0; index < 9; index = index + 1) begin : counter
      reg [31:0] count;
      wire counter_write;
      wire counter_clock;

      assign counter_write = write & (hold_addr == 8'h10 + index);

      bpu_clock_gate u_counter_gate (
        .clk(clk),
        .enable(reset | counter_write | counted_events[index]),
        .scan_en(scan_en),
        .gated_clk(counter_clock)
      );

      always @(posedge counter_clock) begin
        if (reset) begin
          count <= 32'd0;
        end else if (counter_write) begin
          count <= hold_wdata;
        end else begin
          count <= count + 32'd1;
        end
      end

      assign counter_values[32*index +: 32] = count;
    end
  endgenerate

  // read
  always @(*) begin
    case (hold_addr)
      8'h00: register_value = IDENTIFICATION;
      8'h01: register_value = {29'd0, train_mispredict_only, predict_disable, train_enable};
      8'h02: register_value = {22'd0, threshold};
      8'h03: register_value = CONFIGURATION;
      8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h18: register_value = counter_values[32*hold_addr[3:0] +: 32];
      default: register_value = 32'd0;
    endcase
  end

  // read data kept through reset, because a clk reset can end the
  // acknowledge while cfg_clk is still capturing this word
  bpu_clock_gate u_read_gate (
    .clk(clk),
    .enable(access),
    .scan_en(scan_en),
    .gated_clk(read_clock)
  );

  always @(posedge read_clock) begin
    read_data <= register_value;
  end

endmodule
