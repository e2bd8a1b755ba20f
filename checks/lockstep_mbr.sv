// A1 and B0 side by side under mbr's ports, B0 driving the bench and A1 as the reference.
module mbr #(
  parameter int DESC_QUEUE_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // DESCRIPTOR PORTS
  input  logic         desc0_valid,
  output logic         desc0_ready,
  input  logic [63:0]  desc0_data,
  input  logic         desc1_valid,
  output logic         desc1_ready,
  input  logic [63:0]  desc1_data,
  input  logic         desc2_valid,
  output logic         desc2_ready,
  input  logic [63:0]  desc2_data,
  input  logic         desc3_valid,
  output logic         desc3_ready,
  input  logic [63:0]  desc3_data,

  // RECONSTRUCTION STREAM
  output logic         recon_valid,
  input  logic         recon_ready,
  output logic [127:0] recon_data,
  output logic         recon_sop,
  output logic         recon_eop,
  output logic [12:0]  recon_mb_addr,
  output logic [3:0]   recon_avail,
  output logic         recon_filter_across,

  // AXI4 READ MASTER
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [31:0]  axi_araddr,
  output logic [2:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [2:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // REGISTER PORT
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [7:0]   apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // A1 OUTPUTS
  logic         a1_desc0_ready;
  logic         a1_desc1_ready;
  logic         a1_desc2_ready;
  logic         a1_desc3_ready;
  logic         a1_recon_valid;
  logic [127:0] a1_recon_data;
  logic         a1_recon_sop;
  logic         a1_recon_eop;
  logic [12:0]  a1_recon_mb_addr;
  logic [3:0]   a1_recon_avail;
  logic         a1_recon_filter_across;
  logic         a1_axi_arvalid;
  logic [31:0]  a1_axi_araddr;
  logic [2:0]   a1_axi_arid;
  logic [7:0]   a1_axi_arlen;
  logic         a1_axi_rready;
  logic [31:0]  a1_apb_prdata;
  logic         a1_apb_pready;
  logic         a1_apb_pslverr;
  logic [15:0]  a1_scan_out;

  a1_mbr #(
    .DESC_QUEUE_DEPTH(DESC_QUEUE_DEPTH)
  ) u_a1 (
    .*,
    .desc0_ready         (a1_desc0_ready),
    .desc1_ready         (a1_desc1_ready),
    .desc2_ready         (a1_desc2_ready),
    .desc3_ready         (a1_desc3_ready),
    .recon_valid         (a1_recon_valid),
    .recon_data          (a1_recon_data),
    .recon_sop           (a1_recon_sop),
    .recon_eop           (a1_recon_eop),
    .recon_mb_addr       (a1_recon_mb_addr),
    .recon_avail         (a1_recon_avail),
    .recon_filter_across (a1_recon_filter_across),
    .axi_arvalid         (a1_axi_arvalid),
    .axi_araddr          (a1_axi_araddr),
    .axi_arid            (a1_axi_arid),
    .axi_arlen           (a1_axi_arlen),
    .axi_rready          (a1_axi_rready),
    .apb_prdata          (a1_apb_prdata),
    .apb_pready          (a1_apb_pready),
    .apb_pslverr         (a1_apb_pslverr),
    .scan_out            (a1_scan_out)
  );

  b0_mbr #(
    .DESC_QUEUE_DEPTH(DESC_QUEUE_DEPTH)
  ) u_b0 (
    .*
  );

  // COMPARISON
  int core_mismatches = 0;
  int register_mismatches = 0;
  bit core_started = 1'b0;
  bit register_started = 1'b0;

  function automatic bit differs(string name, logic [127:0] a1_value, logic [127:0] b0_value);
    if (a1_value === b0_value) return 1'b0;
    $display("LOCKSTEP MISMATCH %s at %0.1f ns: A1 %0h B0 %0h", name, $realtime, a1_value, b0_value);
    return 1'b1;
  endfunction

  // Outputs are judged from the edge after the first one that saw the domain's reset low. Before it, every
  // register holds its random start value, which differs between the two copies.
  always @(posedge clk) begin
    if (core_started) begin
      core_mismatches = 0;
      core_mismatches += differs("desc0_ready", a1_desc0_ready, desc0_ready);
      core_mismatches += differs("desc1_ready", a1_desc1_ready, desc1_ready);
      core_mismatches += differs("desc2_ready", a1_desc2_ready, desc2_ready);
      core_mismatches += differs("desc3_ready", a1_desc3_ready, desc3_ready);
      core_mismatches += differs("recon_valid", a1_recon_valid, recon_valid);
      core_mismatches += differs("axi_arvalid", a1_axi_arvalid, axi_arvalid);
      core_mismatches += differs("axi_rready", a1_axi_rready, axi_rready);

      if (a1_recon_valid) begin
        core_mismatches += differs("recon_data", a1_recon_data, recon_data);
        core_mismatches += differs("recon_sop", a1_recon_sop, recon_sop);
        core_mismatches += differs("recon_eop", a1_recon_eop, recon_eop);
        core_mismatches += differs("recon_mb_addr", a1_recon_mb_addr, recon_mb_addr);
        core_mismatches += differs("recon_avail", a1_recon_avail, recon_avail);
        core_mismatches += differs("recon_filter_across", a1_recon_filter_across, recon_filter_across);
      end

      if (a1_axi_arvalid) begin
        core_mismatches += differs("axi_araddr", a1_axi_araddr, axi_araddr);
        core_mismatches += differs("axi_arid", a1_axi_arid, axi_arid);
        core_mismatches += differs("axi_arlen", a1_axi_arlen, axi_arlen);
      end

      // The RTL has no scan chains, so scan_out cannot be compared.
      if (scan_en || test_mode) begin
        $display("LOCKSTEP MISMATCH scan_en or test_mode at %0.1f ns: scan is not compared", $realtime);
        core_mismatches++;
      end

      if (core_mismatches != 0) $error("lockstep: %0d core outputs differ between A1 and B0", core_mismatches);
    end
    if (!rst_n) core_started = 1'b1;
  end

  always @(posedge pclk) begin
    if (register_started) begin
      register_mismatches = 0;
      register_mismatches += differs("apb_pready", a1_apb_pready, apb_pready);

      if (apb_psel && apb_penable && a1_apb_pready) begin
        register_mismatches += differs("apb_pslverr", a1_apb_pslverr, apb_pslverr);
        if (!apb_pwrite) register_mismatches += differs("apb_prdata", a1_apb_prdata, apb_prdata);
      end

      if (register_mismatches != 0) begin
        $error("lockstep: %0d register port outputs differ between A1 and B0", register_mismatches);
      end
    end
    if (!presetn) register_started = 1'b1;
  end

endmodule
