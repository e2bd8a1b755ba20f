// Spare cells beside the arbiter, sized for the A1 grant rule, kept through synthesis with their inputs tied.
module spare_logic_group (
  input logic clk,
  input logic rst_n
);

  // FLOP
  // Scan insertion replaces it like every other flop, so it sits on a chain and holds 0 in functional mode.
  (* keep *)
  sg13g2_dfrbpq_1 u_flop_0 (
    .CLK(clk),
    .RESET_B(rst_n),
    .D(1'b0),
    .Q()
  );

  // GATES
  (* keep *)
  sg13g2_nand2_1 u_nand2_0 (
    .A(1'b0),
    .B(1'b0),
    .Y()
  );

  (* keep *)
  sg13g2_nand2_1 u_nand2_1 (
    .A(1'b0),
    .B(1'b0),
    .Y()
  );

  (* keep *)
  sg13g2_nand2_1 u_nand2_2 (
    .A(1'b0),
    .B(1'b0),
    .Y()
  );

  (* keep *)
  sg13g2_nand2_1 u_nand2_3 (
    .A(1'b0),
    .B(1'b0),
    .Y()
  );

  (* keep *)
  sg13g2_nand2_1 u_nand2_4 (
    .A(1'b0),
    .B(1'b0),
    .Y()
  );

  (* keep *)
  sg13g2_nand2_1 u_nand2_5 (
    .A(1'b0),
    .B(1'b0),
    .Y()
  );

  (* keep *)
  sg13g2_nor2_1 u_nor2_0 (
    .A(1'b0),
    .B(1'b0),
    .Y()
  );

  (* keep *)
  sg13g2_nor2_1 u_nor2_1 (
    .A(1'b0),
    .B(1'b0),
    .Y()
  );

  (* keep *)
  sg13g2_nor2_1 u_nor2_2 (
    .A(1'b0),
    .B(1'b0),
    .Y()
  );

  (* keep *)
  sg13g2_nor2_1 u_nor2_3 (
    .A(1'b0),
    .B(1'b0),
    .Y()
  );

  (* keep *)
  sg13g2_nor2_1 u_nor2_4 (
    .A(1'b0),
    .B(1'b0),
    .Y()
  );

  (* keep *)
  sg13g2_a21oi_1 u_aoi21_0 (
    .A1(1'b0),
    .A2(1'b0),
    .B1(1'b0),
    .Y()
  );

  (* keep *)
  sg13g2_a21oi_1 u_aoi21_1 (
    .A1(1'b0),
    .A2(1'b0),
    .B1(1'b0),
    .Y()
  );

  (* keep *)
  sg13g2_o21ai_1 u_oai21_0 (
    .A1(1'b0),
    .A2(1'b0),
    .B1(1'b0),
    .Y()
  );

  (* keep *)
  sg13g2_xor2_1 u_xor2_0 (
    .A(1'b0),
    .B(1'b0),
    .X()
  );

  (* keep *)
  sg13g2_xor2_1 u_xor2_1 (
    .A(1'b0),
    .B(1'b0),
    .X()
  );

  (* keep *)
  sg13g2_xor2_1 u_xor2_2 (
    .A(1'b0),
    .B(1'b0),
    .X()
  );

  (* keep *)
  sg13g2_xor2_1 u_xor2_3 (
    .A(1'b0),
    .B(1'b0),
    .X()
  );

  (* keep *)
  sg13g2_inv_1 u_inv_0 (
    .A(1'b0),
    .Y()
  );

  (* keep *)
  sg13g2_inv_1 u_inv_1 (
    .A(1'b0),
    .Y()
  );

  (* keep *)
  sg13g2_inv_1 u_inv_2 (
    .A(1'b0),
    .Y()
  );

endmodule
