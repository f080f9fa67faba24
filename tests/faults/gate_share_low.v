// deliberate test bug: one of four flip-flops bypasses its clock gate (75%)
// scripts/gate_share.py must print 75.00 and fail on this file.
module acq_bank(clk, enable, d, q);
  input clk;
  input enable;
  input [3:0] d;
  output [3:0] q;
  wire gated;
  wire gated_buffered;
  wire gated_inverted;
  wire \gated_twice[0] ;
  sg13g2_slgcp_1 \clockgate$_0  (.GATE(enable), .SCE(1'b0), .CLK(clk), .GCLK(gated));
  sg13g2_buf_1 u_buffer (.A(gated), .X(gated_buffered));
  sg13g2_inv_1 u_inverter (.A(gated_buffered), .Y(gated_inverted));
  sg13g2_inv_1 u_inverter_back (.A(gated_inverted), .Y(\gated_twice[0] ));
  sg13g2_dfrbpq_1 \flop[0]$_DFF_P_  (.D(d[0]), .RESET_B(1'b1), .CLK(gated), .Q(q[0]));
  sg13g2_dfrbpq_1 \flop[1]$_DFF_P_  (.D(d[1]), .RESET_B(1'b1), .CLK(gated_buffered), .Q(q[1]));
  sg13g2_sdfrbpq_1 \flop[2]$_DFF_P_  (.D(d[2]), .SCD(1'b0), .SCE(1'b0), .RESET_B(1'b1), .CLK(\gated_twice[0] ), .Q(q[2]));
  sg13g2_dfrbpq_1 \flop[3]$_DFF_P_  (.D(d[3]), .RESET_B(1'b1), .CLK(clk), .Q(q[3]));
endmodule
