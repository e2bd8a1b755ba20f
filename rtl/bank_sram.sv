// Index map bank of 1024 rows by 32 bits with registered read data.
module bank_sram (
  input  logic        clk,
  input  logic        select,
  input  logic        write,
  input  logic [9:0]  row,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        read_enable;
  logic [31:0] macro_data;

  // A write with the read enable high would also load the macro's output latch
  assign read_enable = ~write;

  // MACRO
  RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (select),
    .A_WEN      (write),
    .A_REN      (read_enable),
    .A_ADDR     (row),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_data),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(10'd0),
    .A_BIST_DIN (32'd0),
    .A_BIST_BM  (32'd0)
  );

  // OUTPUT REGISTER
  // The macro's clock-to-output is about 7.3 ns at the slow corner, so this register loads every cycle
  // straight from the macro pins, with no enable or reset in front of it.
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
