module bpu_history #(
  parameter PATH_ENTRIES = 8
) (
  input clk,
  input scan_en,
  input reset,
  input [7:0] walk,
  input push,
  input push_taken,
  input [2:0] push_path,
  input restore,
  input [7:0] restore_below,
  input restore_taken,
  input [7:0] window_newest,
  output reg [7:0] head,
  output reg [63:0] history,
  output reg [3*PATH_ENTRIES-1:0] path,
  output [63:0] window_history,
  output [3*PATH_ENTRIES-1:0] window_path
);

  reg [255:0] direction;
  reg [767:0] path_bits;
  wire [7:0] write_slot;
  wire write_direction;
  wire write_path;
  wire direction_data;
  wire [2:0] path_data;
  wire [7:0] restore_newest;
  wire [62:0] restore_history;
  wire [3*PATH_ENTRIES-1:0] restore_path;
  wire live_clock;

  assign restore_newest = restore_below + 8'd1;

  // one write port for the reset walk, the repair and the push
  assign write_slot = reset ? walk : (restore ? restore_newest : head);
  assign write_direction = reset | restore | push;
  assign write_path = reset | push;
  assign direction_data = ~reset & (restore ? restore_taken : push_taken);
  assign path_data = reset ? 3'd0 : push_path;

  // slots, each behind its own clock gate
  genvar slot;
  generate
    for (slot = 0; slot < 256; slot = slot + 1) begin : buffer
      wire slot_clock;

      bpu_clock_gate u_slot_gate (
        .clk(clk),
        .enable(write_direction & (write_slot == slot)),
        .scan_en(scan_en),
        .gated_clk(slot_clock)
      );

      always @(posedge slot_clock) begin
        direction[slot] <= direction_data;
        if (write_path) begin
          path_bits[3*slot +: 3] <= path_data;
        end
      end
    end
  endgenerate

  // buffer reads, where the restored newest direction comes from the resolve
  bpu_rotator #(.WIDTH(1), .COUNT(63)) u_restore_history (
    .slots(direction),
    .newest(restore_below),
    .window(restore_history)
  );

  bpu_rotator #(.WIDTH(3), .COUNT(PATH_ENTRIES)) u_restore_path (
    .slots(path_bits),
    .newest(restore_newest),
    .window(restore_path)
  );

  bpu_rotator #(.WIDTH(1), .COUNT(64)) u_window_history (
    .slots(direction),
    .newest(window_newest),
    .window(window_history)
  );

  bpu_rotator #(.WIDTH(3), .COUNT(PATH_ENTRIES)) u_window_path (
    .slots(path_bits),
    .newest(window_newest),
    .window(window_path)
  );

  // head and live registers
  bpu_clock_gate u_live_gate (
    .clk(clk),
    .enable(reset | restore | push),
    .scan_en(scan_en),
    .gated_clk(live_clock)
  );

  always @(posedge live_clock) begin
    if (reset) begin
      head <= 8'd0;
      history <= 64'd0;
      path <= {3*PATH_ENTRIES{1'b0}};
    end else if (restore) begin
      head <= restore_below + 8'd2;
      history <= {restore_history, restore_taken};
      path <= restore_path;
    end else begin
      head <= head + 8'd1;
      history <= {history[62:0], push_taken};
      path <= {path[3*PATH_ENTRIES-4:0], push_path};
    end
  end

endmodule
