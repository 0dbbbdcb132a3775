// ----------------------------------------------------------------------------
// slvt_heavy.v : netlist over the SLVT share, for the share check
// ----------------------------------------------------------------------------
module slvt_heavy (input a, output y);
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_SL u_inv0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u_buf0 (.A(n2), .Y(y));
endmodule
