module bpu_update_queue (
  input clk,
  input scan_en,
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
  wire [ENTRY-1:0] added;
  wire [7:0] rank;
  wire [2:0] kept_count;
  wire entries_clock;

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

  // compaction: output slot k takes the k-th kept entry, and the new entry goes behind the last
  assign added = {push_tag, push_direction, push_index};
  assign rank[1:0] = 2'd0;
  assign rank[3:2] = {1'b0, keep[0]};
  assign rank[5:4] = {1'b0, keep[0]} + {1'b0, keep[1]};
  assign rank[7:6] = {1'b0, keep[0]} + {1'b0, keep[1]} + {1'b0, keep[2]};
  assign kept_count = {2'd0, keep[0]} + {2'd0, keep[1]} + {2'd0, keep[2]} + {2'd0, keep[3]};

  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : queue_output
      wire [3:0] take;

      assign take[0] = keep[0] & (rank[1:0] == slot);
      assign take[1] = keep[1] & (rank[3:2] == slot);
      assign take[2] = keep[2] & (rank[5:4] == slot);
      assign take[3] = keep[3] & (rank[7:6] == slot);
      assign queue[ENTRY*slot +: ENTRY] = take[0] ? entries[0 +: ENTRY] :
                                          take[1] ? entries[ENTRY +: ENTRY] :
                                          take[2] ? entries[2*ENTRY +: ENTRY] :
                                          take[3] ? entries[3*ENTRY +: ENTRY] :
                                          added;
      assign queue[4*ENTRY+slot] = (kept_count > slot) | (push & (kept_count == slot));
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      valid <= 4'd0;
      phase <= READ;
    end else begin
      valid <= queue[4*ENTRY +: 4];
      phase <= ~keep[0] ? READ : (read_access ? FILL : (phase == FILL ? WRITE : phase));
    end
  end

  // The entries load only when one arrives or leaves, so free slots keep old fields instead of the
  // trainer's current ones. No result sees them: every slot is read under its valid bit, and the head's
  // row reaches an enabled memory only in a read or write access of a valid head.
  bpu_clock_gate u_entries_gate (
    .clk(clk),
    .enable(push | (|(valid & ~keep))),
    .scan_en(scan_en),
    .gated_clk(entries_clock)
  );

  always @(posedge entries_clock) begin
    entries <= queue[4*ENTRY-1:0];
  end

  assign full = valid[3];

endmodule
