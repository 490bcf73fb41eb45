module bpu_hash #(
  parameter SMALL_TABLES = 12,
  parameter PATH_ENTRIES = 8
) (
  input [15:0] pc_hash,
  input [1:0] kind,
  input [4:0] position,
  input [5:0] loop_count,
  input [5:0] backward_count,
  input [63:0] history,
  input [3*PATH_ENTRIES-1:0] path,
  output [47:0] large_index,
  output [6*SMALL_TABLES-1:0] small_index
);

  wire [11:0] fold_8;
  wire [11:0] fold_16;
  wire [11:0] fold_32;
  wire [11:0] fold_64;
  wire [11:0] large_common;

  function [5:0] rotate_left;
    input [5:0] value;
    input integer amount;
    integer bit_number;
    begin
      for (bit_number = 0; bit_number < 6; bit_number = bit_number + 1) begin
        rotate_left[(bit_number + amount) % 6] = value[bit_number];
      end
    end
  endfunction

  // large tables
  assign fold_8 = {4'd0, history[7:0]};
  assign fold_16 = history[11:0] ^ {8'd0, history[15:12]};
  assign fold_32 = history[11:0] ^ history[23:12] ^ {4'd0, history[31:24]};
  assign fold_64 = history[11:0] ^ history[23:12] ^ history[35:24] ^ history[47:36] ^ history[59:48] ^ {8'd0, history[63:60]};
  assign large_common = {kind, 6'd0, pc_hash[15:12]};

  assign large_index[11:0] = pc_hash[11:0] ^ fold_8 ^ large_common;
  assign large_index[23:12] = {pc_hash[8:0], pc_hash[11:9]} ^ fold_16 ^ large_common;
  assign large_index[35:24] = {pc_hash[5:0], pc_hash[11:6]} ^ fold_32 ^ large_common;
  assign large_index[47:36] = {pc_hash[2:0], pc_hash[11:3]} ^ fold_64 ^ large_common;

  // small tables, whose features are added in this order as the count grows
  genvar table_number;
  generate
    for (table_number = 0; table_number < SMALL_TABLES; table_number = table_number + 1) begin : small_table
      wire [5:0] pc_rotated;
      wire [5:0] pc_upper;
      wire [5:0] feature;

      assign pc_rotated = rotate_left(pc_hash[5:0], table_number % 6);
      assign pc_upper = table_number >= 8 ? pc_hash[11:6] : 6'd0;
      assign small_index[6*table_number +: 6] = feature ^ pc_rotated ^ pc_upper;

      case (table_number)
        0: begin : position_feature
          assign feature = {1'b0, position};
        end
        1: begin : loop_feature
          assign feature = loop_count;
        end
        2: begin : backward_feature
          assign feature = backward_count;
        end
        3: begin : history_0
          assign feature = history[5:0];
        end
        4: begin : path_0
          assign feature = {path[2:0], path[5:3]};
        end
        5: begin : history_1
          assign feature = history[11:6];
        end
        6: begin : path_1
          assign feature = {path[8:6], path[11:9]};
        end
        7: begin : history_2
          assign feature = history[17:12];
        end
        8: begin : path_2
          assign feature = {path[14:12], path[17:15]};
        end
        9: begin : history_3
          assign feature = history[23:18];
        end
        10: begin : history_4
          assign feature = history[29:24] ^ history[35:30] ^ history[41:36] ^ history[47:42];
        end
        11: begin : path_3
          assign feature = {path[20:18], path[23:21]};
        end
        12: begin : position_loop
          assign feature = {position[4:2], loop_count[2:0]};
        end
        13: begin : history_5
          assign feature = history[53:48] ^ history[59:54] ^ {2'd0, history[63:60]};
        end
        14: begin : path_4
          assign feature = {path[26:24], path[29:27]};
        end
        default: begin : kind_backward
          assign feature = {kind, backward_count[3:0]};
        end
      endcase
    end
  endgenerate

endmodule
