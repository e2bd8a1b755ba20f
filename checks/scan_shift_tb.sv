`timescale 1ns / 100ps

module scan_shift_tb;

`include "scan_shift_setup.svh"

  // CLOCKS
  // pclk runs at another period and is offset from clk, so that a flop shifted by the wrong clock shows as a
  // mismatch and no edges of the two clocks coincide.
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #20 clk = ~clk;

  initial begin
    #0.5;
    forever #24 pclk = ~pclk;
  end

  // DESIGN
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] clk_scan_in = '0;
  logic [15:0] pclk_scan_in = '0;
  wire [15:0] scan_in = (clk_scan_in & ~PCLK_CHAINS) | (pclk_scan_in & PCLK_CHAINS);
  wire [15:0] scan_out;

  mbr dut (
`include "scan_shift_ties.svh"
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // PATTERNS
  logic [15:0] clk_pattern [0:CLK_CYCLES - 1];
  logic [15:0] pclk_pattern [0:PCLK_CYCLES - 1];
  string run;
  integer clk_samples;
  integer pclk_samples;

  initial begin
    if (!$value$plusargs("run=%s", run)) begin
      run = "run";
    end
    $readmemb("clk_pattern.mem", clk_pattern);
    $readmemb("pclk_pattern.mem", pclk_pattern);
    clk_samples = $fopen({run, "_clk_samples.txt"}, "w");
    pclk_samples = $fopen({run, "_pclk_samples.txt"}, "w");

    // RESET
    repeat (8) @(negedge clk);
    #5;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (8) @(negedge clk);
    #5;

    // SHIFT
    // Each clock samples its chains' outputs and drives their next inputs on its falling edge.
    scan_en = 1'b1;
    test_mode = 1'b1;
    repeat (2) @(negedge clk);
    fork
      for (int cycle = 0; cycle < CLK_CYCLES; cycle++) begin
        @(negedge clk);
        $fdisplay(clk_samples, "%b", scan_out);
        clk_scan_in = clk_pattern[cycle];
      end
      for (int cycle = 0; cycle < PCLK_CYCLES; cycle++) begin
        @(negedge pclk);
        $fdisplay(pclk_samples, "%b", scan_out);
        pclk_scan_in = pclk_pattern[cycle];
      end
    join
    $fclose(clk_samples);
    $fclose(pclk_samples);
    $display("SCAN SHIFT DONE");
    $finish;
  end

endmodule
