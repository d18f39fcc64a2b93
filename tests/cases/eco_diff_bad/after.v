module eco_case (clk, wr, valid, a, b, addr, plain_q, hidden_q, same_q);
  input clk;
  input wr;
  input valid;
  input a;
  input b;
  input [15:0] addr;
  output plain_q;
  output hidden_q;
  output same_q;
  wire ho0, ho1, ho2, high_zero, n0, n1, n2, low_b, low_c, hit_b, hit_c, hit_either, hidden_d, same_n, same_d, plain_d;

  // addr == 16'h000B, built from other cells than revision A's
  OR4x1_ASAP7_75t_R v1 (.A(addr[4]), .B(addr[5]), .C(addr[6]), .D(addr[7]), .Y(ho0));
  OR4x1_ASAP7_75t_R v2 (.A(addr[8]), .B(addr[9]), .C(addr[10]), .D(addr[11]), .Y(ho1));
  OR4x1_ASAP7_75t_R v3 (.A(addr[12]), .B(addr[13]), .C(addr[14]), .D(addr[15]), .Y(ho2));
  NOR3x1_ASAP7_75t_R v4 (.A(ho0), .B(ho1), .C(ho2), .Y(high_zero));
  INVx1_ASAP7_75t_R v5 (.A(addr[2]), .Y(n2));
  AND4x1_ASAP7_75t_R v6 (.A(addr[0]), .B(addr[1]), .C(n2), .D(addr[3]), .Y(low_b));
  AND2x2_ASAP7_75t_R v7 (.A(high_zero), .B(low_b), .Y(hit_b));

  // addr == 16'h000C, the one pattern in which hidden_reg's input changes
  INVx1_ASAP7_75t_R v8 (.A(addr[0]), .Y(n0));
  INVx1_ASAP7_75t_R v9 (.A(addr[1]), .Y(n1));
  AND4x1_ASAP7_75t_R v10 (.A(n0), .B(n1), .C(addr[2]), .D(addr[3]), .Y(low_c));
  AND2x2_ASAP7_75t_R v11 (.A(high_zero), .B(low_c), .Y(hit_c));
  OR2x2_ASAP7_75t_R v12 (.A(hit_b), .B(hit_c), .Y(hit_either));
  AND3x1_ASAP7_75t_R v13 (.A(wr), .B(valid), .C(hit_either), .Y(hidden_d));

  // same function as revision A's same_d
  NAND2xp5_ASAP7_75t_R v14 (.A(wr), .B(hit_b), .Y(same_n));
  INVx1_ASAP7_75t_R v15 (.A(same_n), .Y(same_d));
  XOR2xp5_ASAP7_75t_R v16 (.A(a), .B(b), .Y(plain_d));

  DFFHQNx1_ASAP7_75t_R hidden_reg (.CLK(clk), .D(hidden_d), .QN(hidden_q));
  DFFHQNx1_ASAP7_75t_R same_reg (.CLK(clk), .D(same_d), .QN(same_q));
  DFFHQNx1_ASAP7_75t_R plain_reg (.CLK(clk), .D(plain_d), .QN(plain_q));
endmodule
