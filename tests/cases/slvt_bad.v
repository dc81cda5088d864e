// make check-slvt SLVT_CASE=tests/cases/slvt_bad.v must fail on this netlist:
// two of its three standard cells are SLVT (67 %), and the tap is not counted.
module slvt_bad (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inverter (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_buffer (.A(n2), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
