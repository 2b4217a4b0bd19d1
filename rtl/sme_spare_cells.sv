// One group of spare cells for metal-only changes, with inputs tied and outputs left open.
module sme_spare_cells (
  input  logic clk,
  input  logic scan_en
);

  // TIES
  // Each tie cell drives at most eight inputs, the library's fanout limit.
  logic low_gates;
  logic low_complex;
  logic low_registers;
  logic high;

  sg13g2_tielo u_tie_gates     (.L_LO (low_gates));
  sg13g2_tielo u_tie_complex   (.L_LO (low_complex));
  sg13g2_tielo u_tie_registers (.L_LO (low_registers));
  sg13g2_tiehi u_tie_high      (.L_HI (high));

  // GATES
  logic nand_y [2];
  logic nor_y [2];
  logic inv_y [2];
  logic mux_x;
  logic aoi_y;
  logic buffer_x;

  sg13g2_nand2_1 u_nand_0 (.A (low_gates), .B (low_gates), .Y (nand_y[0]));
  sg13g2_nand2_1 u_nand_1 (.A (low_gates), .B (low_gates), .Y (nand_y[1]));
  sg13g2_nor2_1  u_nor_0  (.A (low_gates), .B (low_gates), .Y (nor_y[0]));
  sg13g2_nor2_1  u_nor_1  (.A (low_gates), .B (low_gates), .Y (nor_y[1]));
  sg13g2_inv_1   u_inv_0  (.A (low_complex), .Y (inv_y[0]));
  sg13g2_inv_1   u_inv_1  (.A (low_complex), .Y (inv_y[1]));
  sg13g2_mux2_1  u_mux    (.A0 (low_complex), .A1 (low_complex), .S (low_complex), .X (mux_x));
  sg13g2_a21oi_1 u_aoi    (.A1 (low_complex), .A2 (low_complex), .B1 (low_complex), .Y (aoi_y));
  sg13g2_buf_2   u_buffer (.A (low_registers), .X (buffer_x));

  // REGISTERS
  // The gate stays closed in operation, so the spare registers cost no clock power. They are on no scan chain: in
  // shift the test enable opens the gate and each register loads its tied scan input.
  logic spare_clk;
  logic register_q [2];
  logic register_qn [2];

  sme_clock_gate u_gate (
    .clk         (clk),
    .enable      (low_registers),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  sg13g2_dfrbp_1 u_register_0 (
    .CLK (spare_clk), .D (low_registers), .RESET_B (high), .Q (register_q[0]), .Q_N (register_qn[0])
  );
  sg13g2_dfrbp_1 u_register_1 (
    .CLK (spare_clk), .D (low_registers), .RESET_B (high), .Q (register_q[1]), .Q_N (register_qn[1])
  );

endmodule
