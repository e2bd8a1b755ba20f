// Reset synchronizer, released on the second clock edge.
module reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0  // assert on the second edge too
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  if (SYNC_ASSERT) begin : g_sync_assert
    // The reset is sampled like any other input, so the registers that it clears change only just
    // after an edge of this clock and every capture in this domain sees them settled.
    always_ff @(posedge clk) begin
      stage1 <= rst_n_in;
      stage2 <= stage1;
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end
  end

  // Scan test takes the reset straight from the port. A kit mux keeps the
  // bypass a single glitch-free cell on the reset tree.
  sg13g2_mux2_1 u_bypass (
    .A0(stage2),
    .A1(rst_n_in),
    .S(test_mode),
    .X(rst_n_out)
  );

endmodule
