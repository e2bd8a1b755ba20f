// SKIP writes that meet the APB wait states right after a register reset.
`timescale 1ns/1ps

module skip_wait_states_tb;

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_SKIP = 8'h04;
  localparam logic [7:0] ADDR_PIC_SIZE = 8'h08;
  localparam logic [7:0] ADDR_STALL_LIMIT = 8'h10;
  localparam logic [7:0] ADDR_STATUS = 8'h14;

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_STALLED = 1;
  localparam int STATUS_SKIP_PENDING = 2;

  // CLOCKS AND RESETS
  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b0;
  reg presetn = 1'b0;

  always #5 clk = ~clk;

  initial begin
    #3.3;
    forever #10.037 pclk = ~pclk;
  end

  // INPUTS
  reg          desc0_valid = 1'b0;
  reg  [63:0]  desc0_data = 64'd0;
  reg          axi_rvalid = 1'b0;
  reg  [127:0] axi_rdata = 128'd0;
  reg  [2:0]   axi_rid = 3'd0;
  reg          axi_rlast = 1'b0;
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
    .desc1_valid(1'b0), .desc1_ready(desc1_ready), .desc1_data(64'd0),
    .desc2_valid(1'b0), .desc2_ready(desc2_ready), .desc2_data(64'd0),
    .desc3_valid(1'b0), .desc3_ready(desc3_ready), .desc3_data(64'd0),
    .axi_arvalid(axi_arvalid), .axi_arready(1'b1), .axi_araddr(axi_araddr), .axi_arid(axi_arid),
    .axi_arlen(axi_arlen), .axi_rvalid(axi_rvalid), .axi_rready(axi_rready), .axi_rdata(axi_rdata),
    .axi_rid(axi_rid), .axi_rresp(2'b00), .axi_rlast(axi_rlast),
    .recon_valid(recon_valid), .recon_ready(1'b1), .recon_data(recon_data), .recon_sop(recon_sop),
    .recon_eop(recon_eop), .recon_mb_addr(recon_mb_addr), .recon_avail(recon_avail),
    .recon_filter_across(recon_filter_across),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr)
  );

  // ERRORS
  integer errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("SKIP WAIT STATES FAIL at %t: %0s", $realtime, message);
  endtask

  // SKIP COMMANDS TAKEN
  // A repeated command names the picture that the reader has just left, so it has no effect that the
  // ports can show. Commands are therefore counted where the register block hands them to the core.
  integer    skips_taken = 0;
  reg [3:0]  skip_picture_taken = 4'd0;

  always @(posedge clk) begin
    if (dut.skip_valid === 1'b1) begin
      skips_taken = skips_taken + 1;
      skip_picture_taken = dut.skip_picture;
    end
  end

  // RECORDS
  integer records = 0;

  always @(posedge clk) begin
    if (recon_valid === 1'b1 && recon_sop === 1'b1) begin
      records = records + 1;
      if (recon_mb_addr !== 13'd0) begin
        fail($sformatf("record of macroblock %0d, only macroblock 0 is filed", recon_mb_addr));
      end
    end
  end

  // MEMORY
  // Bursts are answered in request order, one beat a cycle.
  reg [7:0] burst_length [0:7];
  reg [2:0] burst_id [0:7];
  integer   burst_head = 0;
  integer   burst_tail = 0;
  integer   beat = 0;

  always @(posedge clk) begin
    if (axi_arvalid === 1'b1) begin
      burst_length[burst_tail % 8] <= axi_arlen;
      burst_id[burst_tail % 8] <= axi_arid;
      burst_tail <= burst_tail + 1;
    end
    if (axi_rvalid && axi_rready === 1'b1) begin
      axi_rvalid <= 1'b0;
      if (axi_rlast) begin
        burst_head <= burst_head + 1;
        beat <= 0;
      end else begin
        beat <= beat + 1;
      end
    end else if (!axi_rvalid && burst_head != burst_tail) begin
      axi_rvalid <= 1'b1;
      axi_rid <= burst_id[burst_head % 8];
      axi_rdata <= {4{32'(beat)}};
      axi_rlast <= beat == burst_length[burst_head % 8];
    end
  end

  // REGISTER PORT
  // Inputs change 1 ns after a pclk edge and outputs are sampled at the edge.
  integer    wait_states = 0;
  reg        response_error = 1'b0;
  reg [31:0] response_data = 32'd0;

  task automatic apb_setup(input logic write, input logic [7:0] address, input logic [31:0] data);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
  endtask

  // Called at the pclk edge that ends the setup phase.
  task automatic apb_access;
    #1;
    apb_penable = 1'b1;
    wait_states = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && wait_states < 20) begin
      wait_states = wait_states + 1;
      @(posedge pclk);
    end
    if (apb_pready !== 1'b1) fail("apb_pready never rose");
    response_error = apb_pslverr;
    response_data = apb_prdata;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [7:0] address, input logic [31:0] data);
    @(posedge pclk);
    #1;
    apb_setup(1'b1, address, data);
    @(posedge pclk);
    apb_access();
  endtask

  task automatic apb_read(input logic [7:0] address);
    @(posedge pclk);
    #1;
    apb_setup(1'b0, address, 32'd0);
    @(posedge pclk);
    apb_access();
  endtask

  task automatic wait_status(input int bit_index, input logic value, input string what);
    int polls;
    polls = 0;
    apb_read(ADDR_STATUS);
    while (response_data[bit_index] !== value && polls < 200) begin
      polls = polls + 1;
      apb_read(ADDR_STATUS);
    end
    if (response_data[bit_index] !== value) fail($sformatf("%0s: STATUS stays 0x%08h", what, response_data));
  endtask

  // ENGINE 0
  task automatic send_descriptor(input logic [12:0] mb_addr, input logic [3:0] picture);
    @(posedge clk);
    #1;
    desc0_valid = 1'b1;
    desc0_data = {6'd0, 6'd0, 20'h00010, 1'b0, 1'b0, 13'd0, picture, mb_addr};
    @(posedge clk);
    while (desc0_ready !== 1'b1) @(posedge clk);
    #1;
    desc0_valid = 1'b0;
  endtask

  // STALLED PICTURE
  // A picture of two macroblocks in which only macroblock 0 is filed. The reader takes it and then waits
  // at macroblock 1, past the boundary at which a cleared ENABLE would stop it.
  task automatic start_stalled_picture;
    integer records_before;
    integer cycles;
    records_before = records;
    apb_write(ADDR_PIC_SIZE, 32'h0000_0102);
    if (response_error !== 1'b0) fail("PIC_SIZE write refused");
    apb_write(ADDR_STALL_LIMIT, 32'd64);
    if (response_error !== 1'b0) fail("STALL_LIMIT write refused");
    apb_write(ADDR_CTRL, 32'd1);
    if (response_error !== 1'b0) fail("CTRL write refused");

    cycles = 0;
    @(posedge clk);
    while (desc0_ready !== 1'b1 && cycles < 5000) begin
      cycles = cycles + 1;
      @(posedge clk);
    end
    if (desc0_ready !== 1'b1) fail("descriptor port never ready after ENABLE");
    send_descriptor(13'd0, 4'd0);

    wait_status(STATUS_STALLED, 1'b1, "reader never stalled at macroblock 1");
    if (response_data[STATUS_IDLE] !== 1'b0 || response_data[7:4] !== 4'd0) begin
      fail($sformatf("stalled picture: STATUS 0x%08h", response_data));
    end
    if (records != records_before + 1) fail("record of macroblock 0 missing");
  endtask

  // RESETS
  // Both resets for eight pclk cycles, so that every case starts from an idle core.
  task automatic reset_both;
    @(posedge pclk);
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (8) @(posedge pclk);
    #1;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
  endtask

  // The register reset alone, asserted 1 ns after a pclk edge for five pclk cycles, one more than the
  // minimum. It returns 1 ns after a pclk edge with presetn still low.
  task automatic assert_register_reset;
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    repeat (5) @(posedge pclk);
    #1;
  endtask

  // OUTCOME OF AN ACCEPTED SKIP WRITE
  // The skip of picture 0 sweeps macroblock 1 and the reader moves to picture 1. ENABLE was cleared by
  // the register reset, so it stops there and the core goes idle.
  task automatic check_skip_taken(input string name, input integer skips_before);
    wait_status(STATUS_SKIP_PENDING, 1'b0, {name, ": SKIP_PENDING never cleared"});
    wait_status(STATUS_IDLE, 1'b1, {name, ": core never went idle after the skip"});
    repeat (4) apb_read(ADDR_STATUS);
    if (response_data[7:4] !== 4'd1) begin
      fail($sformatf("%0s: READER_PICTURE %0d after the skip, expected 1", name, response_data[7:4]));
    end

    // Late duplicates would show here
    repeat (50) @(posedge pclk);
    if (skips_taken != skips_before + 1) begin
      fail($sformatf("%0s: core took %0d skip commands, expected 1", name, skips_taken - skips_before));
    end else if (skip_picture_taken !== 4'd0) begin
      fail($sformatf("%0s: core took a skip of picture %0d, expected 0", name, skip_picture_taken));
    end
  endtask

  // SETUP IN THE FIRST CYCLE AFTER THE RESET
  // presetn rises release_delay ns after a pclk edge and the setup phase starts with it.
  task automatic skip_after_release(input real release_delay);
    string  name;
    integer skips_before;
    integer write_wait_states;
    integer errors_before;
    name = $sformatf("SKIP write %0.0f ns after the release", release_delay);
    errors_before = errors;
    reset_both();
    start_stalled_picture();
    skips_before = skips_taken;
    assert_register_reset();
    #(release_delay - 1);
    presetn = 1'b1;
    apb_setup(1'b1, ADDR_SKIP, 32'd0);
    @(posedge pclk);
    apb_access();
    write_wait_states = wait_states;
    if (write_wait_states == 0) fail({name, ": no wait states, the case was not reached"});
    if (response_error !== 1'b0) fail({name, ": refused with apb_pslverr"});
    apb_read(ADDR_STATUS);
    if (response_data[STATUS_SKIP_PENDING] !== 1'b1) fail({name, ": SKIP_PENDING not set"});
    check_skip_taken(name, skips_before);
    if (errors == errors_before) $display("%0s: %0d wait states, OKAY, taken once", name, write_wait_states);
  endtask

  // RESET RELEASED IN THE SETUP PHASE
  // The setup phase starts 1 ns after a pclk edge and presetn rises release_delay ns after that edge.
  // A second SKIP write follows at once and must be refused.
  task automatic skip_across_release(input real release_delay);
    string  name;
    integer skips_before;
    integer write_wait_states;
    integer errors_before;
    name = $sformatf("SKIP write across a release %0.0f ns into its setup phase", release_delay);
    errors_before = errors;
    reset_both();
    start_stalled_picture();
    skips_before = skips_taken;
    assert_register_reset();
    apb_setup(1'b1, ADDR_SKIP, 32'd0);
    #(release_delay - 1);
    presetn = 1'b1;
    @(posedge pclk);
    apb_access();
    write_wait_states = wait_states;
    if (write_wait_states == 0) fail({name, ": no wait states, the case was not reached"});
    if (response_error !== 1'b0) fail({name, ": refused with apb_pslverr"});

    apb_write(ADDR_SKIP, 32'd1);
    if (response_error !== 1'b1) fail({name, ": second SKIP write while SKIP_PENDING is 1 not refused"});
    apb_read(ADDR_STATUS);
    if (response_data[STATUS_SKIP_PENDING] !== 1'b1) fail({name, ": SKIP_PENDING not set"});
    check_skip_taken(name, skips_before);
    if (errors == errors_before) begin
      $display("%0s: %0d wait states, OKAY, taken once, second write refused", name, write_wait_states);
    end
  endtask

  // TESTS
  initial begin
    $timeformat(-9, 0, " ns", 0);
    skip_after_release(1.0);
    skip_after_release(10.0);
    skip_after_release(19.0);
    skip_across_release(5.0);
    skip_across_release(10.0);
    skip_across_release(19.0);
    if (records != 6) fail($sformatf("%0d records, expected 6", records));
    if (errors == 0) $display("SKIP WAIT STATES PASS");
    $finish;
  end

  initial begin
    #1_000_000;
    fail("time limit");
    $finish;
  end

endmodule
