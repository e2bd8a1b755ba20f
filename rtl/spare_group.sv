// Spare cells for metal-only changes, kept through synthesis with their inputs tied.
module spare_group (
  input logic clk,
  input logic rst_n
);

  // FLOPS
  // Scan insertion replaces these like every other flop, so they sit on the
  // chains and hold 0 in functional mode.
  (* keep *)
  sg13g2_dfrbpq_1 u_flop_0 (
    .CLK(clk),
    .RESET_B(rst_n),
    .D(1'b0),
    .Q()
  );

  (* keep *)
  sg13g2_dfrbpq_1 u_flop_1 (
    .CLK(clk),
    .RESET_B(rst_n),
    .D(1'b0),
    .Q()
  );

  // GATES
  (* keep *)
  sg13g2_nand2_1 u_nand2 (
    .A(1'b0),
    .B(1'b0),
    .Y()
  );

  (* keep *)
  sg13g2_nor2_1 u_nor2 (
    .A(1'b0),
    .B(1'b0),
    .Y()
  );

  (* keep *)
  sg13g2_a21oi_1 u_aoi21 (
    .A1(1'b0),
    .A2(1'b0),
    .B1(1'b0),
    .Y()
  );

  (* keep *)
  sg13g2_o21ai_1 u_oai21 (
    .A1(1'b0),
    .A2(1'b0),
    .B1(1'b0),
    .Y()
  );

  (* keep *)
  sg13g2_mux2_1 u_mux2 (
    .A0(1'b0),
    .A1(1'b0),
    .S(1'b0),
    .X()
  );

  (* keep *)
  sg13g2_xor2_1 u_xor2 (
    .A(1'b0),
    .B(1'b0),
    .X()
  );

  (* keep *)
  sg13g2_inv_1 u_inv (
    .A(1'b0),
    .Y()
  );

  (* keep *)
  sg13g2_buf_1 u_buf (
    .A(1'b0),
    .X()
  );

endmodule
