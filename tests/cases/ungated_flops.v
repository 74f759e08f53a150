// ============================================================================
// ungated_flops.v
// Netlist with one gated flop in four
// ============================================================================

module ungated_flops (clk, enable, d, q);
  input clk;
  input enable;
  input [3:0] d;
  output [3:0] q;
  wire gated_clk;
  wire buffered_clk;
  wire inverted_clk;

  sg13g2_lgcp_1 u_gate (.CLK(clk), .GATE(enable), .GCLK(gated_clk));
  sg13g2_buf_4 u_buffer (.A(clk), .X(buffered_clk));
  sg13g2_inv_2 u_inverter (.A(buffered_clk), .Y(inverted_clk));

  sg13g2_dfrbpq_1 u_gated (.CLK(gated_clk), .D(d[0]), .RESET_B(1'b1), .Q(q[0]));
  sg13g2_dfrbpq_1 u_direct (.CLK(clk), .D(d[1]), .RESET_B(1'b1), .Q(q[1]));
  sg13g2_dfrbpq_1 u_buffered (.CLK(buffered_clk), .D(d[2]), .RESET_B(1'b1), .Q(q[2]));
  sg13g2_dfrbpq_1 u_inverted (.CLK(inverted_clk), .D(d[3]), .RESET_B(1'b1), .Q(q[3]));
endmodule
