// Reassembly buffer memory of 512 rows by 128 bits with registered read data.
module buffer_sram (
  input  logic         clk,
  input  logic         select,
  input  logic         write,
  input  logic [8:0]   row,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         read_enable;
  logic [127:0] macro_data;

  assign read_enable = ~write;

  // MACROS
  RM_IHPSG13_1P_512x64_c2_bm_bist u_low (
    .A_CLK      (clk),
    .A_MEN      (select),
    .A_WEN      (write),
    .A_REN      (read_enable),
    .A_ADDR     (row),
    .A_DIN      (write_data[63:0]),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_data[63:0]),
    .A_BM       ({64{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN (64'd0),
    .A_BIST_BM  (64'd0)
  );

  RM_IHPSG13_1P_512x64_c2_bm_bist u_high (
    .A_CLK      (clk),
    .A_MEN      (select),
    .A_WEN      (write),
    .A_REN      (read_enable),
    .A_ADDR     (row),
    .A_DIN      (write_data[127:64]),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_data[127:64]),
    .A_BM       ({64{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN (64'd0),
    .A_BIST_BM  (64'd0)
  );

  // OUTPUT REGISTER
  // The macro's clock-to-output is about 6.5 ns at the slow corner, so this register loads every cycle
  // straight from the macro pins, with no enable or reset in front of it.
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
