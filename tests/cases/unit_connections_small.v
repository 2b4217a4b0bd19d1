// Two units, a clock gate and three combinational cells. The ordered pairs expected without a pin DEF are in
// unit_connections_small.csv.
module small(clk, a, en, y);
  input clk;
  input [1:0] a;
  input en;
  output y;
  wire \u_a.q ;
  wire \u_b.q ;
  wire \u_b.gclk ;
  wire n1;
  wire n2;
  sg13g2_slgcp_1 \u_b.u_gate.u_cell  (
    .GCLK(\u_b.gclk ),
    .CLK(clk),
    .GATE(n2),
    .SCE(1'b0)
  );
  sg13g2_dfrbpq_1 \u_a.state_reg  (
    .Q(\u_a.q ),
    .CLK(clk),
    .D(a[0]),
    .RESET_B(a[1])
  );
  sg13g2_nand2_1 _1_ (
    .Y(n1),
    .A(\u_a.q ),
    .B(a[0])
  );
  sg13g2_inv_1 _2_ (
    .Y(n2),
    .A(en)
  );
  sg13g2_dfrbpq_1 \u_b.state_reg  (
    .Q(\u_b.q ),
    .CLK(\u_b.gclk ),
    .D(n1),
    .RESET_B(a[1])
  );
  sg13g2_inv_1 _3_ (
    .Y(y),
    .A(\u_b.q )
  );
endmodule
