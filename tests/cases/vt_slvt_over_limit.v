module vt_slvt_over_limit (clk, a, b, c, y);
 input clk;
 input a;
 input b;
 input c;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;

 TAPCELL_ASAP7_75t_L tap_0 ();
 TAPCELL_ASAP7_75t_L tap_1 ();
 NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
 XOR2xp5_ASAP7_75t_SL u_xor (.A(n2), .B(c), .Y(n3));
 BUFx2_ASAP7_75t_L u_buffer (.A(n3), .Y(n4));
 AND2x2_ASAP7_75t_L u_and (.A(n4), .B(a), .Y(n5));
 OR2x2_ASAP7_75t_R u_or (.A(n5), .B(b), .Y(n6));
 DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n6), .QN(y));
 TIELOx1_ASAP7_75t_L u_tie (.L());
endmodule
