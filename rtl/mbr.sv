// Macroblock reorder unit: files descriptors from four engines and streams records in raster order.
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

  localparam int CORE_SPARES = 54;
  localparam int XBAR_SPARES = 9;
  localparam int AXI_SPARES = 2;
  localparam int REGS_SPARES = 2;
  localparam int PCLK_SPARES = 2;

  // RESETS
  logic core_rst_n;
  logic preset_sync_n;
  logic core_reset_seen_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (preset_sync_n)
  );

  // The register side clears its copies of core state from the core reset, sampled in its own domain.
  reset_sync #(.SYNC_ASSERT(1'b1)) u_core_reset_seen (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_seen_n)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // REGISTERS
  logic        cfg_enable;
  logic [6:0]  cfg_width;
  logic [6:0]  cfg_height;
  logic [7:0]  cfg_base;
  logic [23:0] cfg_stall_limit;
  logic        skip_valid;
  logic [3:0]  skip_picture;
  logic        status_idle;
  logic        status_stalled;
  logic [3:0]  reader_picture;
  logic        drop_range_inc;
  logic        drop_stale_inc;

  mbr_regs u_regs (
    .pclk              (pclk),
    .preset_sync_n     (preset_sync_n),
    .core_reset_seen_n (core_reset_seen_n),
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .cfg_enable        (cfg_enable),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .cfg_base          (cfg_base),
    .cfg_stall_limit   (cfg_stall_limit),
    .skip_valid        (skip_valid),
    .skip_picture      (skip_picture),
    .status_idle       (status_idle),
    .status_stalled    (status_stalled),
    .reader_picture    (reader_picture),
    .drop_range_inc    (drop_range_inc),
    .drop_stale_inc    (drop_stale_inc)
  );

  // DESCRIPTOR QUEUES
  logic [3:0]        desc_valid;
  logic [3:0]        desc_ready;
  logic [3:0][63:0]  desc_data;

  logic              queue_open_next;
  logic              queue_flush;
  logic [12:0]       reader_position;
  logic [13:0]       slice_limit;
  logic [12:0]       picture_size;

  logic [3:0]        pop;
  logic [3:0][9:0]   head_row;
  logic [3:0][7:0]   head_bank;
  logic [3:0]        head_picture_bit;
  logic [3:0][6:0]   head_slice;
  logic [3:0]        head_filter_across;
  logic [3:0][5:0]   head_length;
  logic [3:0][19:0]  head_offset;
  logic [3:0]        head_request_current;
  logic [3:0]        head_request_next;
  logic [3:0]        head_current;
  logic [3:0]        head_drop_range;
  logic [3:0]        head_drop_stale;

  assign desc_valid = {desc3_valid, desc2_valid, desc1_valid, desc0_valid};
  assign desc_data = {desc3_data, desc2_data, desc1_data, desc0_data};
  assign desc0_ready = desc_ready[0];
  assign desc1_ready = desc_ready[1];
  assign desc2_ready = desc_ready[2];
  assign desc3_ready = desc_ready[3];

  for (genvar engine = 0; engine < 4; engine++) begin : g_queue
    desc_queue #(
      .DESC_QUEUE_DEPTH (DESC_QUEUE_DEPTH)
    ) u_queue (
      .clk                (clk),
      .core_rst_n         (core_rst_n),
      .scan_en            (scan_en),
      .desc_valid         (desc_valid[engine]),
      .desc_ready         (desc_ready[engine]),
      .desc_data          (desc_data[engine]),
      .queue_open_next    (queue_open_next),
      .queue_flush        (queue_flush),
      .reader_picture     (reader_picture),
      .reader_position    (reader_position),
      .slice_limit        (slice_limit),
      .picture_size       (picture_size),
      .pop                (pop[engine]),
      .head_row           (head_row[engine]),
      .head_bank          (head_bank[engine]),
      .head_picture_bit   (head_picture_bit[engine]),
      .head_slice         (head_slice[engine]),
      .head_filter_across (head_filter_across[engine]),
      .head_length        (head_length[engine]),
      .head_offset        (head_offset[engine]),
      .head_request_current (head_request_current[engine]),
      .head_request_next    (head_request_next[engine]),
      .head_current         (head_current[engine]),
      .head_drop_range      (head_drop_range[engine]),
      .head_drop_stale      (head_drop_stale[engine])
    );
  end

  // WRITE CROSSBAR
  logic              filing_active;
  logic              sweeping;
  logic [3:0]        issue_valid;
  logic [3:0][7:0]   issue_bank;
  logic [3:0][9:0]   issue_row;
  logic [3:0][31:0]  issue_data;
  logic [7:0]        filing_bank;
  logic [3:0]        slice_write;
  logic [3:0][4:0]   slice_write_slot;
  logic [3:0][6:0]   slice_write_value;
  logic [3:0]        slice_write_filter;

  write_xbar u_xbar (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .filing_active      (filing_active),
    .sweeping           (sweeping),
    .head_row           (head_row),
    .head_bank          (head_bank),
    .head_picture_bit   (head_picture_bit),
    .head_slice         (head_slice),
    .head_filter_across (head_filter_across),
    .head_length        (head_length),
    .head_offset        (head_offset),
    .head_request_current (head_request_current),
    .head_request_next    (head_request_next),
    .head_current         (head_current),
    .head_drop_range      (head_drop_range),
    .head_drop_stale      (head_drop_stale),
    .pop                (pop),
    .issue_valid        (issue_valid),
    .issue_bank         (issue_bank),
    .issue_row          (issue_row),
    .issue_data         (issue_data),
    .filing_bank        (filing_bank),
    .slice_write        (slice_write),
    .slice_write_slot   (slice_write_slot),
    .slice_write_value  (slice_write_value),
    .slice_write_filter (slice_write_filter),
    .drop_range_inc     (drop_range_inc),
    .drop_stale_inc     (drop_stale_inc)
  );

  // INDEX MAP
  logic [7:0]  reader_bank;
  logic        reader_write;
  logic [9:0]  reader_row;
  logic        reader_bit;
  logic [31:0] read_data;

  index_map u_map (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .issue_valid  (issue_valid),
    .issue_bank   (issue_bank),
    .issue_row    (issue_row),
    .issue_data   (issue_data),
    .reader_bank  (reader_bank),
    .reader_write (reader_write),
    .reader_row   (reader_row),
    .reader_bit   (reader_bit),
    .read_data    (read_data)
  );

  // RASTER READER
  logic [7:0]  cap_base;
  logic [6:0]  cap_width;
  logic        entry_valid;
  logic        entry_ready;
  logic [12:0] entry_mb_addr;
  logic [6:0]  entry_x;
  logic [6:0]  entry_y;
  logic [4:0]  entry_slot;
  logic [5:0]  entry_length;
  logic [19:0] entry_offset;
  logic        fetch_idle;

  raster_reader u_reader (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .cfg_enable      (cfg_enable),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_base        (cfg_base),
    .cfg_stall_limit (cfg_stall_limit),
    .skip_valid      (skip_valid),
    .skip_picture    (skip_picture),
    .status_idle     (status_idle),
    .status_stalled  (status_stalled),
    .reader_picture  (reader_picture),
    .cap_base        (cap_base),
    .cap_width       (cap_width),
    .entry_valid     (entry_valid),
    .entry_ready     (entry_ready),
    .entry_mb_addr   (entry_mb_addr),
    .entry_x         (entry_x),
    .entry_y         (entry_y),
    .entry_slot      (entry_slot),
    .entry_length    (entry_length),
    .entry_offset    (entry_offset),
    .fetch_idle      (fetch_idle),
    .queue_open_next (queue_open_next),
    .queue_flush     (queue_flush),
    .reader_position (reader_position),
    .slice_limit     (slice_limit),
    .picture_size    (picture_size),
    .filing_active   (filing_active),
    .sweeping        (sweeping),
    .filing_bank     (filing_bank),
    .reader_bank     (reader_bank),
    .reader_write    (reader_write),
    .reader_row      (reader_row),
    .reader_bit      (reader_bit),
    .read_data       (read_data)
  );

  // AVAILABILITY
  logic        tagged_valid;
  logic        tagged_ready;
  logic [12:0] tagged_mb_addr;
  logic [5:0]  tagged_length;
  logic [19:0] tagged_offset;
  logic [3:0]  tagged_avail;
  logic        tagged_filter_across;
  logic        avail_idle;

  avail_unit u_avail (
    .clk                  (clk),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .cap_width            (cap_width),
    .entry_valid          (entry_valid),
    .entry_ready          (entry_ready),
    .entry_mb_addr        (entry_mb_addr),
    .entry_x              (entry_x),
    .entry_y              (entry_y),
    .entry_slot           (entry_slot),
    .entry_length         (entry_length),
    .entry_offset         (entry_offset),
    .slice_write          (slice_write),
    .slice_write_slot     (slice_write_slot),
    .slice_write_value    (slice_write_value),
    .slice_write_filter   (slice_write_filter),
    .tagged_valid         (tagged_valid),
    .tagged_ready         (tagged_ready),
    .tagged_mb_addr       (tagged_mb_addr),
    .tagged_length        (tagged_length),
    .tagged_offset        (tagged_offset),
    .tagged_avail         (tagged_avail),
    .tagged_filter_across (tagged_filter_across),
    .avail_idle           (avail_idle)
  );

  // FETCH SCHEDULER
  logic         fill_write;
  logic [8:0]   fill_row;
  logic [127:0] fill_data;
  logic         drain_read;
  logic [8:0]   drain_row;
  logic         drain_sop;
  logic         drain_eop;
  logic [12:0]  drain_mb_addr;
  logic [3:0]   drain_avail;
  logic         drain_filter_across;
  logic         drain_room;
  logic         output_empty;

  fetch_sched u_fetch (
    .clk                  (clk),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .cap_base             (cap_base),
    .tagged_valid         (tagged_valid),
    .tagged_ready         (tagged_ready),
    .tagged_mb_addr       (tagged_mb_addr),
    .tagged_length        (tagged_length),
    .tagged_offset        (tagged_offset),
    .tagged_avail         (tagged_avail),
    .tagged_filter_across (tagged_filter_across),
    .avail_idle           (avail_idle),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_araddr           (axi_araddr),
    .axi_arid             (axi_arid),
    .axi_arlen            (axi_arlen),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rdata            (axi_rdata),
    .axi_rid              (axi_rid),
    .axi_rlast            (axi_rlast),
    .fill_write           (fill_write),
    .fill_row             (fill_row),
    .fill_data            (fill_data),
    .drain_read           (drain_read),
    .drain_row            (drain_row),
    .drain_sop            (drain_sop),
    .drain_eop            (drain_eop),
    .drain_mb_addr        (drain_mb_addr),
    .drain_avail          (drain_avail),
    .drain_filter_across  (drain_filter_across),
    .drain_room           (drain_room),
    .output_empty         (output_empty),
    .fetch_idle           (fetch_idle)
  );

  // REASSEMBLY BUFFER
  logic         land_valid;
  logic [127:0] land_data;
  logic         land_sop;
  logic         land_eop;
  logic [12:0]  land_mb_addr;
  logic [3:0]   land_avail;
  logic         land_filter_across;

  reasm_buffer u_buffer (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .fill_write          (fill_write),
    .fill_row            (fill_row),
    .fill_data           (fill_data),
    .drain_read          (drain_read),
    .drain_row           (drain_row),
    .drain_sop           (drain_sop),
    .drain_eop           (drain_eop),
    .drain_mb_addr       (drain_mb_addr),
    .drain_avail         (drain_avail),
    .drain_filter_across (drain_filter_across),
    .land_valid          (land_valid),
    .land_data           (land_data),
    .land_sop            (land_sop),
    .land_eop            (land_eop),
    .land_mb_addr        (land_mb_addr),
    .land_avail          (land_avail),
    .land_filter_across  (land_filter_across)
  );

  // OUTPUT STAGE
  recon_out u_out (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .land_valid          (land_valid),
    .land_data           (land_data),
    .land_sop            (land_sop),
    .land_eop            (land_eop),
    .land_mb_addr        (land_mb_addr),
    .land_avail          (land_avail),
    .land_filter_across  (land_filter_across),
    .drain_read          (drain_read),
    .drain_room          (drain_room),
    .output_empty        (output_empty),
    .recon_valid         (recon_valid),
    .recon_ready         (recon_ready),
    .recon_data          (recon_data),
    .recon_sop           (recon_sop),
    .recon_eop           (recon_eop),
    .recon_mb_addr       (recon_mb_addr),
    .recon_avail         (recon_avail),
    .recon_filter_across (recon_filter_across)
  );

  // SPARE GROUPS
  // Spread over the core by the floorplan, with extra groups beside the arbiter, the AXI R register and
  // the register block for the metal-only respin.
  for (genvar group = 0; group < CORE_SPARES; group++) begin : g_spare_core
    spare_group u_spare (
      .clk   (clk),
      .rst_n (core_rst_n)
    );
  end

  for (genvar group = 0; group < XBAR_SPARES; group++) begin : g_spare_xbar
    spare_logic_group u_spare (
      .clk   (clk),
      .rst_n (core_rst_n)
    );
  end

  for (genvar group = 0; group < AXI_SPARES; group++) begin : g_spare_axi
    spare_group u_spare (
      .clk   (clk),
      .rst_n (core_rst_n)
    );
  end

  for (genvar group = 0; group < REGS_SPARES; group++) begin : g_spare_regs
    spare_group u_spare (
      .clk   (clk),
      .rst_n (core_rst_n)
    );
  end

  for (genvar group = 0; group < PCLK_SPARES; group++) begin : g_spare_pclk
    spare_group u_spare (
      .clk   (pclk),
      .rst_n (preset_sync_n)
    );
  end

endmodule
