module bpu (clk, cfg_clk, scan_en, test_mode, data_in, near_out, far_out, cfg_out);
  input clk;
  input cfg_clk;
  input scan_en;
  input test_mode;
  input data_in;
  output near_out;
  output far_out;
  output cfg_out;
  wire clk_1;
  wire clk_2;
  wire clk_3;
  wire clk_4;
  wire clk_5;
  wire clk_6;

  BUFx2_ASAP7_75t_R chain_1 (.A(clk), .Y(clk_1));
  BUFx2_ASAP7_75t_R chain_2 (.A(clk_1), .Y(clk_2));
  BUFx2_ASAP7_75t_R chain_3 (.A(clk_2), .Y(clk_3));
  BUFx2_ASAP7_75t_R chain_4 (.A(clk_3), .Y(clk_4));
  BUFx2_ASAP7_75t_R chain_5 (.A(clk_4), .Y(clk_5));
  BUFx2_ASAP7_75t_R chain_6 (.A(clk_5), .Y(clk_6));
  DFFHQNx1_ASAP7_75t_R near (.CLK(clk_1), .D(data_in), .QN(near_out));
  fakeram_256x64 memory (.clk(clk_1));
  DFFHQNx1_ASAP7_75t_R far (.CLK(clk_6), .D(data_in), .QN(far_out));
  DFFHQNx1_ASAP7_75t_R config (.CLK(cfg_clk), .D(data_in), .QN(cfg_out));
endmodule
