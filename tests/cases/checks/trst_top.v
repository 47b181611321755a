// Top stand-in with a TAP state bit on the rising edge of tck and a tdo
// register on the falling edge, both cleared by trst_n
module tsf_top (tck, trst_n, tms, tdo);
  input tck;
  input trst_n;
  input tms;
  output tdo;

  wire state;
  wire tck_n;

  sg13g2_dfrbpq_1 \u_tap.state_reg  (
    .Q(state),
    .CLK(tck),
    .D(tms),
    .RESET_B(trst_n)
  );
  sg13g2_inv_1 \u_tap.tck_invert  (
    .Y(tck_n),
    .A(tck)
  );
  sg13g2_dfrbpq_1 \u_tap.tdo_reg  (
    .Q(tdo),
    .CLK(tck_n),
    .D(state),
    .RESET_B(trst_n)
  );
endmodule
