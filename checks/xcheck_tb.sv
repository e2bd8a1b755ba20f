`timescale 1ns/1ps

module xcheck_tb;

  // CLOCKS AND RESETS
  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b1;
  reg presetn = 1'b1;

  always #5 clk = ~clk;

  initial begin
    #3.3;
    forever #10.037 pclk = ~pclk;
  end

  // INPUTS
  reg          desc0_valid = 1'b0;
  reg          desc1_valid = 1'b0;
  reg          desc2_valid = 1'b0;
  reg          desc3_valid = 1'b0;
  reg  [63:0]  desc0_data = 64'd0;
  reg  [63:0]  desc1_data = 64'd0;
  reg  [63:0]  desc2_data = 64'd0;
  reg  [63:0]  desc3_data = 64'd0;
  reg          axi_arready = 1'b0;
  reg          axi_rvalid = 1'b0;
  reg  [127:0] axi_rdata = 128'd0;
  reg  [2:0]   axi_rid = 3'd0;
  reg  [1:0]   axi_rresp = 2'd0;
  reg          axi_rlast = 1'b0;
  reg          recon_ready = 1'b0;
  reg          apb_psel = 1'b0;
  reg          apb_penable = 1'b0;
  reg          apb_pwrite = 1'b0;
  reg  [7:0]   apb_paddr = 8'd0;
  reg  [31:0]  apb_pwdata = 32'd0;

  // OUTPUTS
  wire         desc0_ready;
  wire         desc1_ready;
  wire         desc2_ready;
  wire         desc3_ready;
  wire         axi_arvalid;
  wire [31:0]  axi_araddr;
  wire [2:0]   axi_arid;
  wire [7:0]   axi_arlen;
  wire         axi_rready;
  wire         recon_valid;
  wire [127:0] recon_data;
  wire         recon_sop;
  wire         recon_eop;
  wire [12:0]  recon_mb_addr;
  wire [3:0]   recon_avail;
  wire         recon_filter_across;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [15:0]  scan_out;

  mbr dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'd0), .scan_out(scan_out),
    .desc0_valid(desc0_valid), .desc0_ready(desc0_ready), .desc0_data(desc0_data),
    .desc1_valid(desc1_valid), .desc1_ready(desc1_ready), .desc1_data(desc1_data),
    .desc2_valid(desc2_valid), .desc2_ready(desc2_ready), .desc2_data(desc2_data),
    .desc3_valid(desc3_valid), .desc3_ready(desc3_ready), .desc3_data(desc3_data),
    .axi_arvalid(axi_arvalid), .axi_arready(axi_arready), .axi_araddr(axi_araddr), .axi_arid(axi_arid),
    .axi_arlen(axi_arlen), .axi_rvalid(axi_rvalid), .axi_rready(axi_rready), .axi_rdata(axi_rdata),
    .axi_rid(axi_rid), .axi_rresp(axi_rresp), .axi_rlast(axi_rlast),
    .recon_valid(recon_valid), .recon_ready(recon_ready), .recon_data(recon_data), .recon_sop(recon_sop),
    .recon_eop(recon_eop), .recon_mb_addr(recon_mb_addr), .recon_avail(recon_avail),
    .recon_filter_across(recon_filter_across),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr)
  );

  // CHECKS
  // From four core edges into the reset on, every control output must be 0 or 1, and the fields
  // of a request or beat must be known while it is valid.
  reg     checking = 1'b0;
  integer errors = 0;
  integer records = 0;

  wire [8:0] core_controls = {desc0_ready, desc1_ready, desc2_ready, desc3_ready, axi_arvalid, axi_rready,
                              recon_valid, recon_sop, recon_eop};

  always @(negedge clk) begin
    if (checking) begin
      if (^core_controls === 1'bx) begin
        errors = errors + 1;
        if (errors < 10) $display("XCHECK FAIL at %0t: core control outputs %b", $time, core_controls);
      end
      if (axi_arvalid === 1'b1 && ^{axi_araddr, axi_arid, axi_arlen} === 1'bx) begin
        errors = errors + 1;
        if (errors < 10) $display("XCHECK FAIL at %0t: AR request %h %h %h", $time, axi_araddr, axi_arid, axi_arlen);
      end
      if (recon_valid === 1'b1 && ^{recon_data, recon_mb_addr, recon_avail, recon_filter_across} === 1'bx) begin
        errors = errors + 1;
        if (errors < 10) $display("XCHECK FAIL at %0t: recon beat of mb %h", $time, recon_mb_addr);
      end
    end
  end

  always @(negedge pclk) begin
    if (checking && ^{apb_pready, apb_pslverr} === 1'bx) begin
      errors = errors + 1;
      if (errors < 10) $display("XCHECK FAIL at %0t: apb_pready %b apb_pslverr %b", $time, apb_pready, apb_pslverr);
    end
    if (checking && apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite && ^apb_prdata === 1'bx) begin
      errors = errors + 1;
      if (errors < 10) $display("XCHECK FAIL at %0t: apb_prdata %h", $time, apb_prdata);
    end
  end

  always @(negedge clk) begin
    if (recon_valid === 1'b1 && recon_ready && recon_eop === 1'b1) records = records + 1;
  end

  // MEMORY
  // Bursts are answered in order, four cycles after their request, one beat a cycle.
  reg [31:0] burst_address [0:63];
  reg [7:0]  burst_length [0:63];
  reg [2:0]  burst_id [0:63];
  integer    burst_head = 0;
  integer    burst_tail = 0;
  integer    beat = 0;
  integer    wait_cycles = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      burst_head <= 0;
      burst_tail <= 0;
      beat <= 0;
      axi_rvalid <= 1'b0;
    end else begin
      if (axi_arvalid === 1'b1 && axi_arready) begin
        burst_address[burst_tail % 64] <= axi_araddr;
        burst_length[burst_tail % 64] <= axi_arlen;
        burst_id[burst_tail % 64] <= axi_arid;
        burst_tail <= burst_tail + 1;
      end
      if (axi_rvalid && axi_rready === 1'b1) begin
        if (axi_rlast) begin
          burst_head <= burst_head + 1;
          beat <= 0;
          wait_cycles <= 4;
        end else begin
          beat <= beat + 1;
        end
        axi_rvalid <= 1'b0;
      end else if (wait_cycles > 0) begin
        wait_cycles <= wait_cycles - 1;
      end else if (burst_head != burst_tail && !axi_rvalid) begin
        axi_rvalid <= 1'b1;
        axi_rid <= burst_id[burst_head % 64];
        axi_rdata <= {4{burst_address[burst_head % 64] + 32'd16 * beat}};
        axi_rlast <= beat == burst_length[burst_head % 64];
      end
    end
  end

  // REGISTER PORT
  task apb_write(input [7:0] address, input [31:0] data);
    begin
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_pwrite = 1'b1;
      apb_paddr = address;
      apb_pwdata = data;
      @(negedge pclk);
      apb_penable = 1'b1;
      @(posedge pclk);
      while (apb_pready !== 1'b1) @(posedge pclk);
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
    end
  endtask

  task apb_read(input [7:0] address);
    begin
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_pwrite = 1'b0;
      apb_paddr = address;
      @(negedge pclk);
      apb_penable = 1'b1;
      @(posedge pclk);
      while (apb_pready !== 1'b1) @(posedge pclk);
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  // One descriptor on engine 0 or 1, held until taken.
  task send(input integer engine, input [12:0] mb, input [19:0] offset, input [5:0] length);
    begin
      @(negedge clk);
      if (engine == 0) begin
        desc0_valid = 1'b1;
        desc0_data = {6'd0, length, offset, 2'b00, 13'd0, 4'd0, mb};
        @(posedge clk);
        while (desc0_ready !== 1'b1) @(posedge clk);
        @(negedge clk);
        desc0_valid = 1'b0;
      end else begin
        desc1_valid = 1'b1;
        desc1_data = {6'd0, length, offset, 2'b01, 13'd0, 4'd0, mb};
        @(posedge clk);
        while (desc1_ready !== 1'b1) @(posedge clk);
        @(negedge clk);
        desc1_valid = 1'b0;
      end
    end
  endtask

  // SEQUENCE
  integer cycle_count;
  initial begin
    $timeformat(-9, 1, " ns", 10);
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #39;
    checking = 1'b1;
    #41;
    rst_n = 1'b1;
    presetn = 1'b1;
    axi_arready = 1'b1;
    recon_ready = 1'b1;
    repeat (8) @(posedge pclk);
    apb_read(8'h14);
    apb_write(8'h08, 32'h0000_0202);
    apb_write(8'h0C, 32'h4200_0000);
    apb_write(8'h00, 32'h0000_0001);
    send(0, 13'd0, 20'h00100, 6'd2);
    send(1, 13'd1, 20'h000FE, 6'd5);
    send(0, 13'd2, 20'h00200, 6'd0);
    send(1, 13'd3, 20'h00300, 6'd63);
    send(0, 13'd5000, 20'h00400, 6'd1);
    cycle_count = 0;
    while (records < 4 && cycle_count < 5000) begin
      @(posedge clk);
      cycle_count = cycle_count + 1;
    end
    apb_read(8'h18);
    apb_write(8'h00, 32'h0000_0000);
    repeat (200) @(posedge clk);
    apb_read(8'h14);
    if (records != 4) begin
      errors = errors + 1;
      $display("XCHECK FAIL: %0d of 4 records left the stream", records);
    end
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d unknown values", errors);
    $finish;
  end

endmodule
