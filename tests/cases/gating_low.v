// Bad input for the gating-share check: two of four flops behind a gate (50%).
module gating_low (clk, en, d, q);
  input clk;
  input en;
  input [3:0] d;
  output [3:0] q;
  wire gclk;
  wire gclk_buf;
  sg13g2_slgcp_1 u_gate (.GATE(en), .SCE(1'b0), .CLK(clk), .GCLK(gclk));
  sg13g2_buf_1 u_clkbuf (.A(gclk), .X(gclk_buf));
  sg13g2_dfrbp_1 u_q0 (.D(d[0]), .CLK(gclk_buf), .RESET_B(1'b1), .Q(q[0]));
  sg13g2_dfrbp_1 u_q1 (.D(d[1]), .CLK(gclk), .RESET_B(1'b1), .Q(q[1]));
  sg13g2_dfrbp_1 u_q2 (.D(d[2]), .CLK(clk), .RESET_B(1'b1), .Q(q[2]));
  sg13g2_dfrbp_1 u_q3 (.D(d[3]), .CLK(clk), .RESET_B(1'b1), .Q(q[3]));
endmodule
