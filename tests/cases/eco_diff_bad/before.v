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
  wire hz0, hz1, hz2, high_zero, a2_n, low_b, hit_b, hidden_d, same_d, plain_d;

  // addr == 16'h000B
  NOR4xp25_ASAP7_75t_R u1 (.A(addr[4]), .B(addr[5]), .C(addr[6]), .D(addr[7]), .Y(hz0));
  NOR4xp25_ASAP7_75t_R u2 (.A(addr[8]), .B(addr[9]), .C(addr[10]), .D(addr[11]), .Y(hz1));
  NOR4xp25_ASAP7_75t_R u3 (.A(addr[12]), .B(addr[13]), .C(addr[14]), .D(addr[15]), .Y(hz2));
  AND3x1_ASAP7_75t_R u4 (.A(hz0), .B(hz1), .C(hz2), .Y(high_zero));
  INVx1_ASAP7_75t_R u5 (.A(addr[2]), .Y(a2_n));
  AND4x1_ASAP7_75t_R u6 (.A(addr[0]), .B(addr[1]), .C(a2_n), .D(addr[3]), .Y(low_b));
  AND2x2_ASAP7_75t_R u7 (.A(high_zero), .B(low_b), .Y(hit_b));

  AND3x1_ASAP7_75t_R u8 (.A(wr), .B(valid), .C(hit_b), .Y(hidden_d));
  AND2x2_ASAP7_75t_R u9 (.A(wr), .B(hit_b), .Y(same_d));
  AND2x2_ASAP7_75t_R u10 (.A(a), .B(b), .Y(plain_d));

  DFFHQNx1_ASAP7_75t_R hidden_reg (.CLK(clk), .D(hidden_d), .QN(hidden_q));
  DFFHQNx1_ASAP7_75t_R same_reg (.CLK(clk), .D(same_d), .QN(same_q));
  DFFHQNx1_ASAP7_75t_R plain_reg (.CLK(clk), .D(plain_d), .QN(plain_q));
endmodule
