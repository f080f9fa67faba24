// ============================================================================
// idle_chain.v
// Cells that drive nothing, for the idle cell removal
// ============================================================================

module idle_chain (clk, reset_n, a, b, y);
  input  clk;
  input  reset_n;
  input  a;
  input  b;
  output y;

  wire head_out;
  wire tail_out;
  wire state;
  wire state_n;
  wire both;
  wire spare_low;

  // Chain of two buffers that ends in nothing, driver first
  sg13g2_buf_1 head (.A(a), .X(head_out));
  sg13g2_buf_1 tail (.A(head_out), .X(tail_out));

  // Both outputs of one flip-flop feed a gate that drives nothing
  sg13g2_dfrbp_1 flop (.CLK(clk), .RESET_B(reset_n), .D(a), .Q(state), .Q_N(state_n));
  sg13g2_and2_1 merge (.A(state), .B(state_n), .X(both));

  // Spare gate on its tie, which must stay although it drives nothing
  sg13g2_tielo spare_test_tie (.L_LO(spare_low));
  sg13g2_nand2_1 spare_test_nand2_0 (.A(spare_low), .B(spare_low), .Y());

  // Path to a port, which must stay
  sg13g2_buf_1 kept (.A(b), .X(y));
endmodule
