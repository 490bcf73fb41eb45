module bpu_update_queue (
  input clk,
  input reset,
  input lookup,
  input reuse,
  input [5:0] reuse_tag,
  input push,
  input [47:0] push_index,
  input push_direction,
  input [5:0] push_tag,
  output full,
  output read_access,
  output write_access,
  output fill,
  output [47:0] head_index,
  output head_direction
);

  localparam ENTRY = 55;
  localparam READ = 2'd0;
  localparam FILL = 2'd1;
  localparam WRITE = 2'd2;

  reg [4*ENTRY-1:0] entries;
  reg [3:0] valid;
  reg [1:0] phase;
  wire free;
  wire [3:0] keep;
  wire [4*ENTRY+3:0] queue;

  function [4*ENTRY+3:0] compact;
    input [4*ENTRY-1:0] old_entries;
    input [3:0] kept;
    input add;
    input [ENTRY-1:0] added;
    integer slot;
    reg [1:0] count;
    reg [3:0] filled;
    reg [4*ENTRY-1:0] moved;
    begin
      moved = old_entries;
      filled = 4'd0;
      count = 2'd0;
      for (slot = 0; slot < 4; slot = slot + 1) begin
        if (kept[slot]) begin
          moved[ENTRY*count +: ENTRY] = old_entries[ENTRY*slot +: ENTRY];
          filled[count] = 1'b1;
          count = count + 2'd1;
        end
      end
      if (add) begin
        moved[ENTRY*count +: ENTRY] = added;
        filled[count] = 1'b1;
      end
      compact = {filled, moved};
    end
  endfunction

  // head service in free cycles, shared by the four tables
  assign free = ~lookup & ~reset;
  assign read_access = free & valid[0] & (phase == READ);
  assign write_access = free & valid[0] & (phase == WRITE);
  assign fill = phase == FILL;
  assign head_index = entries[47:0];
  assign head_direction = entries[48];

  // the head leaves after its write, and a reusing lookup takes its tag's entries
  // out whatever their phase
  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : queue_slot
      assign keep[slot] = valid[slot] & ~(reuse & (entries[ENTRY*slot+49 +: 6] == reuse_tag)) & ~(slot == 0 && write_access);
    end
  endgenerate

  assign queue = compact(entries, keep, push, {push_tag, push_direction, push_index});

  always @(posedge clk) begin
    if (reset) begin
      valid <= 4'd0;
      phase <= READ;
    end else begin
      valid <= queue[4*ENTRY +: 4];
      phase <= ~keep[0] ? READ : (read_access ? FILL : (phase == FILL ? WRITE : phase));
    end
  end

  always @(posedge clk) begin
    entries <= queue[4*ENTRY-1:0];
  end

  assign full = valid[3];

endmodule
