module kvx_rx (a, b, y, z);
 input a;
 input b;
 output y;
 output z;
 wire n1;
 wire n2;
 wire n3;

 NAND2xp5_ASAP7_75t_SL u_nand (.A(a),
    .B(b),
    .Y(n1));
 INVx1_ASAP7_75t_SL u_invert (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_L u_buffer (.A(n2),
    .Y(n3));
 INVx1_ASAP7_75t_R u_output (.A(n3),
    .Y(y));
 TIELOx1_ASAP7_75t_R u_tie (.L(z));
 TAPCELL_ASAP7_75t_R u_tap_0 ();
 TAPCELL_ASAP7_75t_R u_tap_1 ();
endmodule
