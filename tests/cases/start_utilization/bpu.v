module bpu (lkp_valid, prd_valid);
 input lkp_valid;
 output prd_valid;
 wire captured;

 DFFHQNx1_ASAP7_75t_R capture (.CLK(lkp_valid), .D(lkp_valid), .QN(captured));
 INVx1_ASAP7_75t_R drive (.A(captured), .Y(prd_valid));
endmodule
