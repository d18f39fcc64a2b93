// deliberate test fault: the second flops of chains 0 and 1 take their scan input from the other chain
module scan_crossed (pkt_clk,
    pkt_srst_n,
    scan_en,
    data,
    scan_in,
    scan_out);
 input pkt_clk;
 input pkt_srst_n;
 input scan_en;
 input data;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a0;
 wire a1;
 wire b0;
 wire b0_buffered;
 wire b1;
 wire b1_inverted;

 SDFHx1_ASAP7_75t_L a_0 (.CLK(pkt_clk),
    .D(data),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(a0));
 SDFHx1_ASAP7_75t_L a_1 (.CLK(pkt_clk),
    .D(a0),
    .SE(scan_en),
    .SI(b0_buffered),
    .QN(a1));
 SDFHx1_ASAP7_75t_L a_2 (.CLK(pkt_clk),
    .D(a1),
    .SE(scan_en),
    .SI(a1),
    .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_L b_0 (.CLK(pkt_clk),
    .D(data),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(b0));
 BUFx2_ASAP7_75t_L b_buffer (.A(b0),
    .Y(b0_buffered));
 SDFHx1_ASAP7_75t_L b_1 (.CLK(pkt_clk),
    .D(b0),
    .SE(scan_en),
    .SI(a0),
    .QN(b1));
 INVx1_ASAP7_75t_R b_inverter (.A(b1),
    .Y(b1_inverted));
 SDFHx1_ASAP7_75t_L b_2 (.CLK(pkt_clk),
    .D(b1),
    .SE(scan_en),
    .SI(b1_inverted),
    .QN(scan_out[1]));
endmodule
