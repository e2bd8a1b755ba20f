`timescale 1ns/1ps

module mbr_tb;
  import mbr_tb_pkg::*;

  // CLOCKS AND RESETS
  real  period_ns = 10.0;
  real  pclk_period_ns = 20.074;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  bit   clk_held = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // The register clock runs 0.37% slow, so that its phase against the core clock drifts
  // through every value during a run.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
    pclk_period_ns = 2.0 * period_ns * 1.0037;
  end

  always #(period_ns / 2.0) clk = ~clk & ~clk_held;

  initial begin
    #(3.3);
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  // PORTS
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = 16'd0;
  wire  [15:0]  scan_out;

  logic [3:0]   desc_valid = 4'd0;
  logic [63:0]  desc_data [ENGINES];
  wire  [3:0]   desc_ready;

  wire          axi_arvalid;
  wire          axi_arready;
  wire  [31:0]  axi_araddr;
  wire  [2:0]   axi_arid;
  wire  [7:0]   axi_arlen;
  wire          axi_rvalid;
  wire          axi_rready;
  wire  [127:0] axi_rdata;
  wire  [2:0]   axi_rid;
  wire  [1:0]   axi_rresp;
  wire          axi_rlast;

  wire          recon_valid;
  logic         recon_ready = 1'b0;
  wire  [127:0] recon_data;
  wire          recon_sop;
  wire          recon_eop;
  wire  [12:0]  recon_mb_addr;
  wire  [3:0]   recon_avail;
  wire          recon_filter_across;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [7:0]   apb_paddr = 8'd0;
  logic [31:0]  apb_pwdata = 32'd0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  initial begin
    for (int e = 0; e < ENGINES; e++) desc_data[e] = 64'd0;
  end

  mbr dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .pclk                (pclk),
    .presetn             (presetn),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .desc0_valid         (desc_valid[0]),
    .desc0_ready         (desc_ready[0]),
    .desc0_data          (desc_data[0]),
    .desc1_valid         (desc_valid[1]),
    .desc1_ready         (desc_ready[1]),
    .desc1_data          (desc_data[1]),
    .desc2_valid         (desc_valid[2]),
    .desc2_ready         (desc_ready[2]),
    .desc2_data          (desc_data[2]),
    .desc3_valid         (desc_valid[3]),
    .desc3_ready         (desc_ready[3]),
    .desc3_data          (desc_data[3]),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_arid            (axi_arid),
    .axi_arlen           (axi_arlen),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rid             (axi_rid),
    .axi_rresp           (axi_rresp),
    .axi_rlast           (axi_rlast),
    .recon_valid         (recon_valid),
    .recon_ready         (recon_ready),
    .recon_data          (recon_data),
    .recon_sop           (recon_sop),
    .recon_eop           (recon_eop),
    .recon_mb_addr       (recon_mb_addr),
    .recon_avail         (recon_avail),
    .recon_filter_across (recon_filter_across),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr)
  );

  // MEMORY AND INTERCONNECT
  int        axi_latency_min = 4;
  int        axi_latency_max = 12;
  int        axi_arready_percent = 100;
  int        axi_rvalid_percent = 100;
  bit        axi_interleave = 1'b0;
  bit        axi_error_responses = 1'b0;
  bit [63:0] seed = 64'd1;

  axi_read_slave u_memory (
    .clk             (clk),
    .rst_n           (rst_n),
    .arvalid         (axi_arvalid),
    .arready         (axi_arready),
    .araddr          (axi_araddr),
    .arid            (axi_arid),
    .arlen           (axi_arlen),
    .rvalid          (axi_rvalid),
    .rready          (axi_rready),
    .rdata           (axi_rdata),
    .rid             (axi_rid),
    .rresp           (axi_rresp),
    .rlast           (axi_rlast),
    .latency_min     (axi_latency_min),
    .latency_max     (axi_latency_max),
    .arready_percent (axi_arready_percent),
    .rvalid_percent  (axi_rvalid_percent),
    .interleave      (axi_interleave),
    .error_responses (axi_error_responses),
    .seed            (seed)
  );

  // Acceptance to the first AR request of a waiting entry, with no contention and a free slot
  localparam int LATENCY_LIMIT = 13;

  // BENCH STATE
  string  test_name = "";
  Random  rng;
  Random  drive_rng;
  longint cycle = 0;
  longint pcycle = 0;
  longint max_cycles = 200_000;
  event   cycle_event;

  bit     edge_in_reset = 1'b1;
  int     edges_since_release = 0;
  bit     pedge_in_reset = 1'b1;
  int     pedges_since_release = 0;
  int     core_reset_epoch = 0;
  longint core_reset_assert_cycle = 0;

  // engines
  engine_item_t engine_list [ENGINES][$];
  bit     engine_hold [ENGINES];
  int     engine_valid_percent [ENGINES];
  int     junk_percent = 30;
  bit     engines_on = 1'b0;
  longint last_accept_cycle [ENGINES];
  int     accepted_total [ENGINES];
  int     accepted_range = 0;
  int     accepted_stale = 0;

  // stream sink
  int     recon_mode = 0;
  int     recon_percent = 100;
  int     recon_low_left = 0;
  bit     recon_force_low = 1'b0;

  // scoreboard
  Picture  pictures[$];
  record_t expected_stream[$];
  burst_t  expected_ar[$];
  int      record_serial = 0;
  int      beat_index = 0;
  int      outstanding = 0;
  int      busy_id [SLOTS];
  int      first_part_id = 0;
  int      reader_floor_seq = 0;
  longint  last_activity_cycle = 0;
  longint  last_transfer_cycle = 0;
  longint  last_ar_cycle = 0;
  int      last_ar_mb = -1;
  int      last_ar_picture = -1;
  longint  sop_cycles[$];
  int      sop_pictures[$];
  int      records_seen = 0;
  int      beats_seen = 0;

  // expectations of registers and counts
  int      expected_range = 0;
  int      expected_stale = 0;
  bit      session_enabled = 1'b0;
  int      session_width = 120;
  int      session_height = 68;
  bit [7:0] session_base = 8'd0;
  int      next_seq = 0;
  int      next_offset = 0;
  longint  ready_earliest = 64'h7FFF_FFFF_FFFF_FFFF;
  longint  ready_rise_cycle = -1;
  longint  enable_cycle = 0;

  // saved values: what the design sees at the coming rising edge
  bit [3:0]   ready_before_drive = 4'd0;
  bit [3:0]   saved_desc_valid = 4'd0;
  bit [3:0]   saved_desc_ready = 4'd0;
  bit [63:0]  saved_desc_data [ENGINES];
  bit         saved_arvalid = 1'b0;
  bit         saved_arready = 1'b0;
  bit [31:0]  saved_araddr = 32'd0;
  bit [2:0]   saved_arid = 3'd0;
  bit [7:0]   saved_arlen = 8'd0;
  bit         saved_rvalid = 1'b0;
  bit         saved_rready = 1'b0;
  bit [2:0]   saved_rid = 3'd0;
  bit         saved_rlast = 1'b0;
  bit         saved_recon_valid = 1'b0;
  bit         saved_recon_ready = 1'b0;
  bit [127:0] saved_recon_data = 128'd0;
  bit         saved_recon_sop = 1'b0;
  bit         saved_recon_eop = 1'b0;
  bit [12:0]  saved_recon_mb = 13'd0;
  bit [3:0]   saved_recon_avail = 4'd0;
  bit         saved_recon_filter = 1'b0;

  initial begin
    for (int e = 0; e < ENGINES; e++) begin
      engine_hold[e] = 1'b0;
      engine_valid_percent[e] = 100;
      last_accept_cycle[e] = 0;
      accepted_total[e] = 0;
      saved_desc_data[e] = 64'd0;
    end
    for (int id = 0; id < SLOTS; id++) busy_id[id] = 0;
  end

  // RESET SAMPLING
  always @(posedge clk) edge_in_reset = !rst_n;
  always @(posedge pclk) pedge_in_reset = !presetn;

  // SCOREBOARD
  function automatic void clear_scoreboard();
    expected_stream.delete();
    expected_ar.delete();
    beat_index = 0;
    outstanding = 0;
    for (int id = 0; id < SLOTS; id++) busy_id[id] = 0;
    pictures.delete();
    reader_floor_seq = 0;
    next_seq = 0;
  endfunction

  function automatic void clear_engines();
    for (int e = 0; e < ENGINES; e++) begin
      engine_list[e].delete();
      engine_hold[e] = 1'b0;
      desc_valid[e] = 1'b0;
    end
  endfunction

  function automatic Picture find_picture(int seq_value);
    foreach (pictures[k]) begin
      if (pictures[k].seq == seq_value) return pictures[k];
    end
    return null;
  endfunction

  function automatic void push_record(Picture picture, int mb);
    record_t record;
    int      beats;
    int      first_beats;
    burst_t  burst;
    beats = picture.length_of[mb] + 1;
    record.serial = record_serial;
    record.picture_seq = picture.seq;
    record.mb = mb;
    record.avail = picture.avail(mb);
    record.filter = picture.filter_of[mb];
    record.base = session_base;
    record.offset = picture.offset_of[mb];
    record.beats = beats;
    expected_stream.push_back(record);

    burst.serial = record_serial;
    burst.picture_seq = picture.seq;
    burst.mb = mb;
    first_beats = PAGE_UNITS - picture.offset_of[mb] % PAGE_UNITS;
    if (first_beats >= beats) begin
      burst.part = 0;
      burst.address = beat_address(session_base, picture.offset_of[mb], 0);
      burst.beats = beats;
      expected_ar.push_back(burst);
    end else begin
      burst.part = 0;
      burst.address = beat_address(session_base, picture.offset_of[mb], 0);
      burst.beats = first_beats;
      expected_ar.push_back(burst);
      burst.part = 1;
      burst.address = beat_address(session_base, picture.offset_of[mb], first_beats);
      burst.beats = beats - first_beats;
      expected_ar.push_back(burst);
    end
    record_serial++;
  endfunction

  // Records of a picture from one macroblock on are removed, as after a skip or a stop.
  function automatic void trim_expectations(int picture_seq, int from_mb);
    record_t kept_records[$];
    burst_t  kept_bursts[$];
    foreach (expected_stream[k]) begin
      if (expected_stream[k].picture_seq != picture_seq || expected_stream[k].mb < from_mb) begin
        kept_records.push_back(expected_stream[k]);
      end
    end
    foreach (expected_ar[k]) begin
      if (expected_ar[k].picture_seq != picture_seq || expected_ar[k].mb < from_mb) begin
        kept_bursts.push_back(expected_ar[k]);
      end
    end
    expected_stream = kept_records;
    expected_ar = kept_bursts;
  endfunction

  function automatic void trim_after_picture(int last_seq);
    record_t kept_records[$];
    burst_t  kept_bursts[$];
    foreach (expected_stream[k]) begin
      if (expected_stream[k].picture_seq <= last_seq) kept_records.push_back(expected_stream[k]);
    end
    foreach (expected_ar[k]) begin
      if (expected_ar[k].picture_seq <= last_seq) kept_bursts.push_back(expected_ar[k]);
    end
    expected_stream = kept_records;
    expected_ar = kept_bursts;
  endfunction

  // OBSERVING ONE RISING EDGE
  function automatic void accept_descriptor(int engine);
    engine_item_t item;
    Picture       picture;
    if (engine_list[engine].size() == 0) begin
      fail($sformatf("engine %0d: a descriptor was taken that the engine did not offer", engine));
      return;
    end
    item = engine_list[engine].pop_front();
    if (item.data != saved_desc_data[engine]) begin
      fail($sformatf("engine %0d: bench offered %h but %h was on the port", engine, item.data,
                     saved_desc_data[engine]));
    end
    last_accept_cycle[engine] = cycle;
    accepted_total[engine]++;
    case (item.kind)
      KIND_NORMAL: begin
        picture = find_picture(item.picture_seq);
        if (picture != null) picture.sent[item.mb] = 1'b1;
      end
      KIND_RANGE: begin
        accepted_range++;
        expected_range++;
      end
      KIND_STALE: begin
        accepted_stale++;
        expected_stale++;
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void observe_ar();
    burst_t burst;
    int     page_end;
    if (saved_araddr[3:0] != 4'd0) fail($sformatf("AR address %h is not 16-byte aligned", saved_araddr));
    if (saved_arlen > 8'd63) fail($sformatf("AR length %0d is over 63", saved_arlen));
    page_end = int'(saved_araddr[11:0]) + 16 * (int'(saved_arlen) + 1);
    if (page_end > 4096) fail($sformatf("AR burst at %h of %0d beats crosses 4 KB", saved_araddr, saved_arlen + 1));
    if (outstanding >= SLOTS) fail($sformatf("AR accepted with %0d bursts already outstanding", outstanding));
    outstanding++;
    if (expected_ar.size() == 0) begin
      fail($sformatf("unexpected AR address %h length %0d id %0d", saved_araddr, saved_arlen, saved_arid));
      busy_id[saved_arid]++;
      return;
    end
    burst = expected_ar.pop_front();
    if (saved_araddr != burst.address || int'(saved_arlen) != burst.beats - 1) begin
      fail($sformatf("AR for picture %0d mb %0d part %0d: expected address %h length %0d, seen %h length %0d",
                     burst.picture_seq, burst.mb, burst.part, burst.address, burst.beats - 1,
                     saved_araddr, saved_arlen));
    end
    if (burst.part == 0) begin
      if (busy_id[saved_arid] != 0) begin
        fail($sformatf("AR id %0d given to mb %0d while an earlier record of that id is still reading",
                       saved_arid, burst.mb));
      end
      first_part_id = int'(saved_arid);
    end else if (int'(saved_arid) != first_part_id) begin
      fail($sformatf("second burst of mb %0d has id %0d, first had %0d", burst.mb, saved_arid, first_part_id));
    end
    busy_id[saved_arid]++;
    last_ar_cycle = cycle;
    last_ar_mb = burst.mb;
    last_ar_picture = burst.picture_seq;
  endfunction

  function automatic void observe_r();
    if (saved_rlast) begin
      if (busy_id[saved_rid] > 0) busy_id[saved_rid]--;
      if (outstanding > 0) outstanding--;
    end
  endfunction

  function automatic void observe_recon();
    record_t    record;
    bit [127:0] data;
    bit         sop;
    bit         eop;
    beats_seen++;
    if (expected_stream.size() == 0) begin
      fail($sformatf("unexpected beat: mb %0d sop %0b eop %0b", saved_recon_mb, saved_recon_sop, saved_recon_eop));
      return;
    end
    record = expected_stream[0];
    data = record_word(beat_address(record.base, record.offset, beat_index));
    sop = beat_index == 0;
    eop = beat_index == record.beats - 1;
    if (saved_recon_mb != 13'(record.mb) || saved_recon_avail != record.avail ||
        saved_recon_filter != record.filter || saved_recon_sop != sop || saved_recon_eop != eop ||
        saved_recon_data != data) begin
      fail($sformatf("picture %0d mb %0d beat %0d of %0d: expected mb %0d avail %b filter %0b sop %0b eop %0b data %h, seen mb %0d avail %b filter %0b sop %0b eop %0b data %h",
                     record.picture_seq, record.mb, beat_index, record.beats, record.mb, record.avail,
                     record.filter, sop, eop, data, saved_recon_mb, saved_recon_avail, saved_recon_filter,
                     saved_recon_sop, saved_recon_eop, saved_recon_data));
    end
    if (sop) begin
      sop_cycles.push_back(cycle);
      sop_pictures.push_back(record.picture_seq);
      reader_floor_seq = record.picture_seq;
    end
    beat_index++;
    if (beat_index == record.beats) begin
      beat_index = 0;
      records_seen++;
      void'(expected_stream.pop_front());
    end
  endfunction

  // CHECKS ON THE PRESENT OUTPUTS
  function automatic void check_reset_outputs();
    if (cycle < 3) return;
    if ((edge_in_reset && !rst_n) || (rst_n && edges_since_release <= 1)) begin
      if (desc_ready != 4'd0 || axi_arvalid || axi_rready || recon_valid) begin
        fail($sformatf("in core reset: desc_ready %b arvalid %0b rready %0b recon_valid %0b", desc_ready,
                       axi_arvalid, axi_rready, recon_valid));
      end
    end
  endfunction

  function automatic void check_holds();
    if (!rst_n || edge_in_reset) return;
    if (saved_recon_valid && !saved_recon_ready) begin
      if (!recon_valid || recon_data != saved_recon_data || recon_sop != saved_recon_sop ||
          recon_eop != saved_recon_eop || recon_mb_addr != saved_recon_mb ||
          recon_avail != saved_recon_avail || recon_filter_across != saved_recon_filter) begin
        fail($sformatf("recon beat of mb %0d changed or was withdrawn before it was accepted", saved_recon_mb));
      end
    end
    if (saved_arvalid && !saved_arready) begin
      if (!axi_arvalid || axi_araddr != saved_araddr || axi_arid != saved_arid || axi_arlen != saved_arlen) begin
        fail($sformatf("AR request %h changed or was withdrawn before it was accepted", saved_araddr));
      end
    end
  endfunction

  function automatic void check_ready_window();
    if (cycle < 3 || !rst_n) return;
    if (desc_ready != 4'd0) begin
      if (cycle < ready_earliest) begin
        fail($sformatf("desc_ready %b high while the core is idle or initializing", desc_ready));
        ready_earliest = cycle;
      end
      if (ready_rise_cycle < 0) ready_rise_cycle = cycle;
    end
  endfunction

  // DRIVING THE ENGINES AND THE SINK
  function automatic bit item_may_go(int engine);
    engine_item_t item;
    if (!engines_on || engine_hold[engine] || engine_list[engine].size() == 0) return 1'b0;
    item = engine_list[engine][0];
    if (item.hold) return 1'b0;
    if (item.kind == KIND_NORMAL || item.kind == KIND_ERROR) begin
      if (item.picture_seq >= reader_floor_seq + 8) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void drive_engines();
    for (int e = 0; e < ENGINES; e++) begin
      bit ready_now;
      bit may_go;
      ready_now = rst_n && !edge_in_reset && desc_ready[e];
      may_go = item_may_go(e);
      if (ready_now) begin
        if (may_go && drive_rng.chance(engine_valid_percent[e])) begin
          desc_valid[e] = 1'b1;
          desc_data[e] = engine_list[e][0].data;
        end else begin
          desc_valid[e] = 1'b0;
          desc_data[e] = {drive_rng.next(), drive_rng.next()};
        end
      end else if (drive_rng.chance(junk_percent)) begin
        // nothing is taken while ready is low, so the data may change freely
        desc_valid[e] = drive_rng.next() % 2 == 0;
        desc_data[e] = {drive_rng.next(), drive_rng.next()};
      end else if (may_go) begin
        desc_valid[e] = 1'b1;
        desc_data[e] = engine_list[e][0].data;
      end else begin
        desc_valid[e] = 1'b0;
      end
    end
  endfunction

  function automatic void drive_recon_ready();
    if (recon_force_low) begin
      recon_ready = 1'b0;
      return;
    end
    case (recon_mode)
      0: recon_ready = 1'b1;
      1: recon_ready = drive_rng.chance(recon_percent);
      default: begin
        if (recon_low_left > 0) begin
          recon_low_left--;
          recon_ready = 1'b0;
        end else if (drive_rng.chance(100 - recon_percent)) begin
          recon_low_left = drive_rng.range(1, 24);
          recon_ready = 1'b0;
        end else begin
          recon_ready = 1'b1;
        end
      end
    endcase
  endfunction

  function automatic void save_values();
    if (rst_n && desc_ready != ready_before_drive) begin
      fail($sformatf("desc_ready moved from %b to %b with desc_valid in one cycle", ready_before_drive, desc_ready));
    end
    saved_desc_valid = desc_valid;
    saved_desc_ready = desc_ready;
    for (int e = 0; e < ENGINES; e++) saved_desc_data[e] = desc_data[e];
    saved_arvalid = axi_arvalid;
    saved_arready = axi_arready;
    saved_araddr = axi_araddr;
    saved_arid = axi_arid;
    saved_arlen = axi_arlen;
    saved_rvalid = axi_rvalid;
    saved_rready = axi_rready;
    saved_rid = axi_rid;
    saved_rlast = axi_rlast;
    saved_recon_valid = recon_valid;
    saved_recon_ready = recon_ready;
    saved_recon_data = recon_data;
    saved_recon_sop = recon_sop;
    saved_recon_eop = recon_eop;
    saved_recon_mb = recon_mb_addr;
    saved_recon_avail = recon_avail;
    saved_recon_filter = recon_filter_across;
  endfunction

  // CORE CYCLE
  always begin
    @(negedge clk);
    cycle++;
    now_ns = longint'($time);
    if (edge_in_reset) edges_since_release = 0;
    else edges_since_release++;

    if (!edge_in_reset && rst_n) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (saved_desc_valid[e] && saved_desc_ready[e]) begin
          accept_descriptor(e);
          last_activity_cycle = cycle;
        end
      end
      if (saved_arvalid && saved_arready) begin
        observe_ar();
        last_activity_cycle = cycle;
      end
      if (saved_rvalid && saved_rready) begin
        observe_r();
        last_activity_cycle = cycle;
      end
      if (saved_recon_valid && saved_recon_ready) begin
        observe_recon();
        last_activity_cycle = cycle;
      end
    end

    if (!edge_in_reset && rst_n && (last_activity_cycle == cycle || axi_arvalid || recon_valid || outstanding != 0)) begin
      if (last_activity_cycle == cycle) last_transfer_cycle = cycle;
      last_activity_cycle = cycle;
    end

    check_reset_outputs();
    check_holds();
    check_ready_window();
    ready_before_drive = desc_ready;
    drive_engines();
    drive_recon_ready();

    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: test %s ran past %0d cycles", test_name, max_cycles));
      dump_state("watchdog");
      finish_run();
    end
    if (failures >= MAX_FAILURES) finish_run();

    -> cycle_event;
    #(period_ns * 0.1);
    save_values();
  end

  // REGISTER CYCLE
  always begin
    @(negedge pclk);
    pcycle++;
    if (pedge_in_reset) pedges_since_release = 0;
    else pedges_since_release++;
    if (pcycle >= 3 && ((pedge_in_reset && !presetn) || (presetn && pedges_since_release <= 2))) begin
      if (apb_pready) fail("apb_pready high while the register block is in reset");
    end
  end

  // END OF RUN
  task automatic finish_run();
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures in test %s", failures, test_name);
    $finish;
  endtask

  // STATE DUMP FOR A FAILURE
  function automatic void dump_state(string what);
    $display("state at %s: cycle %0d, %0d records expected, %0d bursts expected, %0d outstanding, floor %0d",
             what, cycle, expected_stream.size(), expected_ar.size(), outstanding, reader_floor_seq);
    if (expected_stream.size() != 0) begin
      $display("  next record: picture %0d mb %0d beat %0d", expected_stream[0].picture_seq, expected_stream[0].mb,
               beat_index);
    end
    if (expected_ar.size() != 0) begin
      $display("  next AR: picture %0d mb %0d part %0d", expected_ar[0].picture_seq, expected_ar[0].mb,
               expected_ar[0].part);
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (engine_list[e].size() != 0) begin
        $display("  engine %0d: %0d left, head picture %0d mb %0d kind %0d hold %0b, ready %0b, paused %0b", e,
                 engine_list[e].size(), engine_list[e][0].picture_seq, engine_list[e][0].mb, engine_list[e][0].kind,
                 engine_list[e][0].hold, desc_ready[e], engine_hold[e]);
      end else begin
        $display("  engine %0d: empty, ready %0b", e, desc_ready[e]);
      end
    end
  endfunction

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(cycle_event);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(negedge pclk);
  endtask

  // Quiet means no transfer on any port of the core for the given number of cycles.
  task automatic wait_quiet(int quiet_cycles, int timeout, string what);
    longint start;
    start = cycle;
    while (cycle - (last_activity_cycle > start ? last_activity_cycle : start) < quiet_cycles) begin
      @(cycle_event);
      if (cycle - start > timeout) begin
        fail($sformatf("%s: the ports did not go quiet in %0d cycles", what, timeout));
        return;
      end
    end
  endtask

  task automatic wait_no_transfers(int quiet_cycles, int timeout, string what);
    longint start;
    start = cycle;
    while (cycle - (last_transfer_cycle > start ? last_transfer_cycle : start) < quiet_cycles) begin
      @(cycle_event);
      if (cycle - start > timeout) begin
        fail($sformatf("%s: transfers did not stop in %0d cycles", what, timeout));
        return;
      end
    end
  endtask

  task automatic wait_stream_empty(int timeout, string what);
    longint start;
    start = cycle;
    while (expected_stream.size() != 0) begin
      @(cycle_event);
      if (cycle - start > timeout) begin
        fail($sformatf("%s: %0d records still expected after %0d cycles, next picture %0d mb %0d", what,
                       expected_stream.size(), timeout, expected_stream[0].picture_seq, expected_stream[0].mb));
        dump_state(what);
        return;
      end
    end
  endtask

  // The reader is stalled on the next expected record, whose descriptor has not been sent.
  task automatic barrier(string what);
    longint start;
    Picture picture;
    start = cycle;
    forever begin
      if (cycle - (last_activity_cycle > start ? last_activity_cycle : start) >= 64) begin
        if (expected_stream.size() == 0) return;
        picture = find_picture(expected_stream[0].picture_seq);
        if (picture == null || !picture.sent[expected_stream[0].mb]) begin
          if (beat_index != 0) fail($sformatf("%s: stream stopped inside a record", what));
          return;
        end
        fail($sformatf("%s: stream stopped at picture %0d mb %0d although its descriptor was accepted", what,
                       expected_stream[0].picture_seq, expected_stream[0].mb));
        dump_state(what);
        return;
      end
      @(cycle_event);
      if (cycle - start > 400_000) begin
        fail($sformatf("%s: no barrier after 400000 cycles", what));
        dump_state(what);
        return;
      end
    end
  endtask

  // REGISTER PORT
  task automatic apb_access(input bit write, input bit [7:0] address, input bit [31:0] write_data,
                            output bit [31:0] read_data, output bit error);
    int waits;
    bit settled;
    @(negedge pclk);
    settled = presetn && pedges_since_release >= 3;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    #(period_ns * 0.1);
    while (!apb_pready) begin
      @(negedge pclk);
      #(period_ns * 0.1);
      waits++;
      if (waits > 64) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    if (settled && waits != 0) fail($sformatf("APB access to %h took %0d wait states", address, waits));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = {drive_rng.next()};
    apb_paddr = 8'(drive_rng.next());
  endtask

  task automatic apb_write(input bit [7:0] address, input bit [31:0] data, input bit expect_error);
    bit [31:0] unused;
    bit        error;
    apb_access(1'b1, address, data, unused, error);
    if (error != expect_error) begin
      fail($sformatf("APB write %h to %h: pslverr %0b, expected %0b", data, address, error, expect_error));
    end
  endtask

  task automatic apb_read(input bit [7:0] address, output bit [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error) fail($sformatf("APB read of %h returned pslverr", address));
  endtask

  task automatic apb_read_expect(input bit [7:0] address, input bit [31:0] expected, input string what);
    bit [31:0] data;
    apb_read(address, data);
    if (data != expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // Back-to-back reads of one register, a read every two pclk cycles, with the core cycle of each.
  task automatic apb_read_stream(input bit [7:0] address, input int count, output bit [31:0] values[$],
                                 output longint cycles[$]);
    int waits;
    values.delete();
    cycles.delete();
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    for (int k = 0; k < count; k++) begin
      apb_penable = 1'b0;
      @(negedge pclk);
      apb_penable = 1'b1;
      waits = 0;
      #(period_ns * 0.1);
      while (!apb_pready) begin
        @(negedge pclk);
        #(period_ns * 0.1);
        waits++;
        if (waits > 64) begin
          fail($sformatf("APB access to %h never completed", address));
          break;
        end
      end
      if (apb_pslverr) fail($sformatf("APB read of %h returned pslverr", address));
      values.push_back(apb_prdata);
      cycles.push_back(cycle);
      @(negedge pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 8'(drive_rng.next());
  endtask

  task automatic read_status(output bit idle, output bit stalled, output bit skip_pending, output int picture);
    bit [31:0] data;
    apb_read(ADDRESS_STATUS, data);
    if (data[31:8] != 24'd0 || data[3]) fail($sformatf("STATUS %h has reserved bits set", data));
    idle = data[0];
    stalled = data[1];
    skip_pending = data[2];
    picture = int'(data[7:4]);
  endtask

  task automatic check_counts(string what);
    wait_pclk(6);
    apb_read_expect(ADDRESS_DROP_RANGE, 32'(expected_range % 65536), {what, ": DROP_RANGE"});
    apb_read_expect(ADDRESS_DROP_STALE, 32'(expected_stale % 65536), {what, ": DROP_STALE"});
  endtask

  function automatic int expected_reader_picture();
    if (expected_stream.size() != 0) return expected_stream[0].picture_seq % 16;
    return next_seq % 16;
  endfunction

  task automatic check_status(string what, bit expect_stalled);
    bit idle;
    bit stalled;
    bit pending;
    int picture;
    wait_pclk(4);
    read_status(idle, stalled, pending, picture);
    if (idle) fail({what, ": STATUS.IDLE is set while the core runs"});
    if (pending) fail({what, ": STATUS.SKIP_PENDING is set"});
    if (stalled != expect_stalled) fail($sformatf("%s: STATUS.STALLED is %0b", what, stalled));
    if (picture != expected_reader_picture()) begin
      fail($sformatf("%s: READER_PICTURE %0d, expected %0d", what, picture, expected_reader_picture()));
    end
  endtask

  // SESSIONS
  task automatic configure(int width, int height, bit [7:0] base, int stall_limit);
    apb_write(ADDRESS_PIC_SIZE, {17'd0, 7'(height), 1'b0, 7'(width)}, 1'b0);
    apb_write(ADDRESS_RECORD_BASE, {base, 24'd0}, 1'b0);
    apb_write(ADDRESS_STALL_LIMIT, 32'(stall_limit), 1'b0);
    session_width = width;
    session_height = height;
    session_base = base;
  endtask

  task automatic enable_core();
    clear_scoreboard();
    apb_write(ADDRESS_CTRL, 32'd1, 1'b0);
    enable_cycle = cycle;
    ready_earliest = cycle + INIT_CYCLES;
    ready_rise_cycle = -1;
    session_enabled = 1'b1;
    engines_on = 1'b1;
  endtask

  task automatic start_session(int width, int height, bit [7:0] base, int stall_limit);
    configure(width, height, base, stall_limit);
    enable_core();
  endtask

  task automatic wait_init(string what);
    longint start;
    start = cycle;
    while (ready_rise_cycle < 0) begin
      @(cycle_event);
      if (cycle - start > INIT_CYCLES + 200) begin
        fail($sformatf("%s: desc_ready did not rise after enable", what));
        return;
      end
    end
    if (ready_rise_cycle > ready_earliest + 24) begin
      fail($sformatf("%s: map initialization took %0d cycles after the enable write", what,
                     ready_rise_cycle - enable_cycle));
    end
  endtask

  task automatic wait_idle(int timeout, string what);
    bit idle;
    bit stalled;
    bit pending;
    int picture;
    longint start;
    start = cycle;
    idle = 1'b0;
    while (!idle) begin
      read_status(idle, stalled, pending, picture);
      if (cycle - start > timeout) begin
        fail($sformatf("%s: the core did not go idle in %0d cycles", what, timeout));
        return;
      end
    end
    // The engines are reset while the core shows idle.
    ready_earliest = 64'h7FFF_FFFF_FFFF_FFFF;
    engines_on = 1'b0;
    clear_engines();
    session_enabled = 1'b0;
  endtask

  // Clears ENABLE, releases the held descriptors so that the picture in progress completes, and waits
  // for idle.
  // The core shows idle with READER_PICTURE at the picture it stopped in.
  task automatic check_stopped_picture(int stop_picture, string what);
    bit idle;
    bit stalled;
    bit pending;
    int reader;
    read_status(idle, stalled, pending, reader);
    if (!idle || reader != stop_picture % 16) begin
      fail($sformatf("%s: idle %0b READER_PICTURE %0d after the stop, expected idle at picture %0d", what, idle,
                     reader, stop_picture % 16));
    end
  endtask

  task automatic finish_session(string what);
    int     stop_picture;
    longint start;
    bit     at_picture_start;
    bit     idle;
    bit     stalled;
    bit     pending;
    int     reader;
    start = cycle;
    while (!engines_at_holds()) begin
      @(cycle_event);
      if (cycle - start > 400_000) begin
        fail({what, ": engines did not reach their held descriptors"});
        dump_state(what);
        break;
      end
    end
    wait_quiet(64, 400_000, what);
    at_picture_start = expected_stream.size() != 0 && expected_stream[0].mb == 0 && beat_index == 0;
    apb_write(ADDRESS_CTRL, 32'd0, 1'b0);
    wait_cycles(12);
    // A reader waiting at macroblock 0 stops there. Anywhere else it finishes the picture.
    if (at_picture_start) begin
      stop_picture = expected_stream[0].picture_seq;
      trim_after_picture(stop_picture - 1);
      wait_cycles(40);
      read_status(idle, stalled, pending, reader);
      if (!idle) fail($sformatf("%s: the core did not stop at macroblock 0 of picture %0d", what, stop_picture));
    end else begin
      stop_picture = expected_stream.size() != 0 ? expected_stream[0].picture_seq + 1 : next_seq;
    end
    release_holds();
    wait_stream_empty(400_000, what);
    wait_idle(20_000, what);
    if (expected_stream.size() != 0) fail($sformatf("%s: records missing at idle", what));
    check_stopped_picture(stop_picture, what);
    clear_scoreboard();
  endtask

  function automatic void release_holds();
    for (int e = 0; e < ENGINES; e++) begin
      engine_hold[e] = 1'b0;
      foreach (engine_list[e][k]) engine_list[e][k].hold = 1'b0;
    end
  endfunction

  // The engine of a macroblock stops in front of it until the holds are released.
  function automatic void hold_macroblock(Picture picture, int mb);
    int e;
    e = picture.engine_of[mb];
    foreach (engine_list[e][k]) begin
      if (engine_list[e][k].picture_seq == picture.seq && engine_list[e][k].mb == mb &&
          engine_list[e][k].kind == KIND_NORMAL) begin
        engine_list[e][k].hold = 1'b1;
      end
    end
  endfunction

  // PICTURES
  typedef struct {
    int slice_min;
    int slice_max;
    int length_min;
    int length_max;
    int extreme_percent;
    int split_percent;
    int wrap_percent;
    int engine_mode;
  } profile_t;

  function automatic profile_t profile_fixed(int slice_min, int slice_max, int length);
    profile_t profile;
    profile.slice_min = slice_min;
    profile.slice_max = slice_max;
    profile.length_min = length;
    profile.length_max = length;
    profile.extreme_percent = 0;
    profile.split_percent = 0;
    profile.wrap_percent = 0;
    profile.engine_mode = 0;
    return profile;
  endfunction

  function automatic profile_t profile_random();
    profile_t profile;
    profile.slice_min = 1;
    profile.slice_max = rng.chance(30) ? 4 : rng.range(8, 300);
    profile.length_min = 0;
    profile.length_max = rng.chance(70) ? 7 : 63;
    profile.extreme_percent = 10;
    profile.split_percent = 15;
    profile.wrap_percent = 3;
    profile.engine_mode = rng.range(0, 2);
    return profile;
  endfunction

  function automatic int allocate_offset(int beats, profile_t profile);
    int offset;
    if (beats > 1 && rng.chance(profile.wrap_percent)) begin
      offset = WINDOW_UNITS - rng.range(1, beats - 1);
    end else if (beats > 1 && rng.chance(profile.split_percent)) begin
      offset = ((next_offset / PAGE_UNITS) + 1) * PAGE_UNITS - rng.range(1, beats - 1);
      next_offset = (offset + beats) % WINDOW_UNITS;
    end else begin
      offset = next_offset;
      next_offset = (next_offset + beats + (rng.chance(10) ? rng.range(1, 40) : 0)) % WINDOW_UNITS;
    end
    return offset % WINDOW_UNITS;
  endfunction

  function automatic int pick_length(profile_t profile);
    if (rng.chance(profile.extreme_percent)) return rng.chance(50) ? 0 : 63;
    return rng.range(profile.length_min, profile.length_max);
  endfunction

  function automatic Picture make_picture(profile_t profile);
    Picture picture;
    int     mb;
    int     slice;
    picture = new(next_seq, session_width, session_height);
    next_seq++;
    mb = 0;
    slice = 0;
    while (mb < picture.count) begin
      int run;
      bit filter;
      int engine;
      run = rng.range(profile.slice_min, profile.slice_max);
      filter = rng.chance(50);
      case (profile.engine_mode)
        1: engine = slice % ENGINES;
        2: engine = rng.chance(70) ? 0 : rng.range(1, 3);
        default: engine = rng.range(0, ENGINES - 1);
      endcase
      for (int k = 0; k < run && mb < picture.count; k++) begin
        picture.slice_of[mb] = slice;
        picture.filter_of[mb] = filter;
        picture.engine_of[mb] = engine;
        picture.length_of[mb] = pick_length(profile);
        picture.offset_of[mb] = allocate_offset(picture.length_of[mb] + 1, profile);
        mb++;
      end
      slice++;
    end
    return picture;
  endfunction

  function automatic void mark_lost_slice(Picture picture, int slice);
    for (int mb = 0; mb < picture.count; mb++) begin
      if (picture.slice_of[mb] == slice) picture.lost[mb] = 1'b1;
    end
  endfunction

  function automatic void push_item(int engine, bit [63:0] data, int picture_seq, int mb, kind_t kind);
    engine_item_t item;
    item.data = data;
    item.picture_seq = picture_seq;
    item.mb = mb;
    item.kind = kind;
    item.hold = 1'b0;
    // A drop goes ahead of a held descriptor, so that it is counted before the session ends.
    if (kind != KIND_NORMAL) begin
      foreach (engine_list[engine][k]) begin
        if (engine_list[engine][k].hold) begin
          engine_list[engine].insert(k, item);
          return;
        end
      end
    end
    engine_list[engine].push_back(item);
  endfunction

  function automatic bit engines_at_holds();
    for (int e = 0; e < ENGINES; e++) begin
      if (engine_list[e].size() != 0 && !engine_list[e][0].hold) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Expectations go in first, then each engine's descriptors in raster order.
  function automatic void queue_picture(Picture picture);
    pictures.push_back(picture);
    for (int mb = 0; mb < picture.count; mb++) push_record(picture, mb);
    for (int mb = 0; mb < picture.count; mb++) begin
      if (!picture.lost[mb]) push_item(picture.engine_of[mb], picture.descriptor(mb), picture.seq, mb, KIND_NORMAL);
    end
  endfunction

  function automatic void send_range_drops(int engine, int count);
    for (int k = 0; k < count; k++) begin
      int mb;
      mb = rng.range(session_width * session_height, 8191);
      push_item(engine, pack_descriptor(mb, rng.range(0, 15), rng.range(0, 8191), rng.chance(50),
                                        int'(rng.next() % WINDOW_UNITS), rng.range(0, 63)),
                0, mb, KIND_RANGE);
    end
  endfunction

  // A picture that the reader has left, one to seven behind it.
  function automatic void send_old_picture_drops(int engine, int count, int reader_seq, int max_back = 7);
    for (int k = 0; k < count; k++) begin
      int back;
      int mb;
      back = rng.range(1, max_back);
      mb = rng.range(0, session_width * session_height - 1);
      push_item(engine, pack_descriptor(mb, (reader_seq + 16 - back) % 16, rng.range(0, 15), rng.chance(50),
                                        int'(rng.next() % WINDOW_UNITS), rng.range(0, 63)),
                0, mb, KIND_STALE);
    end
  endfunction

  // A macroblock that the reader has already read, sent again.
  function automatic void send_repeat(int engine, Picture picture, int mb);
    push_item(engine, picture.descriptor(mb), picture.seq, mb, KIND_STALE);
  endfunction

  // SKIP
  // The reader waits at the first macroblock not sent. A head of that picture whose slice is 16 or more
  // past the slice read last waits, so it and every later descriptor of the picture from that engine
  // are dropped once the skip is taken, as is every descriptor of the picture not yet accepted.
  function automatic int skip_drops(Picture picture, int position);
    int last_slice;
    int drops;
    last_slice = position > 0 ? picture.slice_of[position - 1] : 0;
    drops = 0;
    for (int e = 0; e < ENGINES; e++) begin
      bit waiting;
      waiting = 1'b0;
      for (int mb = position; mb < picture.count; mb++) begin
        if (picture.engine_of[mb] == e && !picture.lost[mb]) begin
          if (picture.slice_of[mb] >= last_slice + 16) waiting = 1'b1;
          if (waiting || !picture.sent[mb]) drops++;
        end
      end
    end
    return drops;
  endfunction

  task automatic wait_skip_taken(string what);
    bit idle;
    bit stalled;
    bit pending;
    int picture;
    longint start;
    start = cycle;
    pending = 1'b1;
    while (pending) begin
      read_status(idle, stalled, pending, picture);
      if (cycle - start > 2000) begin
        fail({what, ": SKIP_PENDING did not clear"});
        return;
      end
    end
  endtask

  task automatic wait_sweep_done(Picture picture, string what);
    bit     idle;
    bit     stalled;
    bit     pending;
    int     reader;
    longint start;
    start = cycle;
    reader = picture.seq % 16;
    while (reader == picture.seq % 16) begin
      read_status(idle, stalled, pending, reader);
      if (cycle - start > 4 * picture.count + 2000) begin
        fail($sformatf("%s: the reader did not leave picture %0d after the skip", what, picture.seq));
        return;
      end
    end
  endtask

  task automatic skip_stalled(Picture picture, string what, bit wait_sweep = 1'b1);
    int position;
    if (expected_stream.size() == 0 || expected_stream[0].picture_seq != picture.seq) begin
      fail($sformatf("%s: bench expected the reader to wait in picture %0d", what, picture.seq));
      dump_state(what);
      return;
    end
    position = 0;
    while (position < picture.count && picture.sent[position]) position++;
    $display("%s: skip of picture %0d at mb %0d drops %0d waiting descriptors", what, picture.seq, position,
             skip_drops(picture, position));
    expected_stale += skip_drops(picture, position);
    trim_expectations(picture.seq, position);
    apb_write(ADDRESS_SKIP, 32'(picture.seq % 16), 1'b0);
    wait_skip_taken(what);
    if (wait_sweep) wait_sweep_done(picture, what);
  endtask

  // Late descriptors of a skipped picture are dropped as stale.
  function automatic void send_lost_late(Picture picture);
    for (int mb = 0; mb < picture.count; mb++) begin
      if (picture.lost[mb]) push_item(picture.engine_of[mb], picture.descriptor(mb), picture.seq, mb, KIND_STALE);
    end
  endfunction

  function automatic void send_lost_now(Picture picture);
    for (int mb = 0; mb < picture.count; mb++) begin
      if (picture.lost[mb]) begin
        picture.lost[mb] = 1'b0;
        push_item(picture.engine_of[mb], picture.descriptor(mb), picture.seq, mb, KIND_NORMAL);
      end
    end
  endfunction

  // RESETS
  // A reset is asserted between the bench's sampling point and the next rising edge, so that the
  // bench never counts a transfer at an edge that the design spent in reset.
  task automatic assert_core_reset();
    @(cycle_event);
    #(period_ns * (0.15 + 0.03 * real'(rng.range(0, 9))));
    rst_n = 1'b0;
    core_reset_epoch++;
    core_reset_assert_cycle = cycle;
    clear_engines();
    clear_scoreboard();
    expected_range = 0;
    expected_stale = 0;
    accepted_range = 0;
    accepted_stale = 0;
    ready_earliest = 64'h7FFF_FFFF_FFFF_FFFF;
    ready_rise_cycle = -1;
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    if (session_enabled) begin
      ready_earliest = cycle + INIT_CYCLES;
      enable_cycle = cycle;
    end
  endtask

  task automatic pulse_core_reset(real length_ns);
    assert_core_reset();
    #(length_ns);
    release_core_reset();
  endtask

  task automatic assert_register_reset();
    @(negedge pclk);
    #(pclk_period_ns * (0.1 + 0.03 * real'(rng.range(0, 9))));
    presetn = 1'b0;
  endtask

  task automatic release_register_reset();
    presetn = 1'b1;
  endtask

  task automatic pulse_register_reset(real length_ns);
    assert_register_reset();
    #(length_ns);
    release_register_reset();
  endtask

  task automatic check_register_reset_values(string what);
    apb_read_expect(ADDRESS_CTRL, 32'd0, what);
    apb_read_expect(ADDRESS_SKIP, 32'd0, what);
    apb_read_expect(ADDRESS_PIC_SIZE, RESET_PIC_SIZE, what);
    apb_read_expect(ADDRESS_RECORD_BASE, 32'd0, what);
    apb_read_expect(ADDRESS_STALL_LIMIT, RESET_STALL_LIMIT, what);
  endtask

  // STREAM RATE
  function automatic real mean_record_period(int picture_seq, int skip_first, int skip_last);
    longint first;
    longint last;
    int     count;
    int     index;
    count = 0;
    index = 0;
    first = 0;
    last = 0;
    foreach (sop_cycles[k]) begin
      if (sop_pictures[k] == picture_seq) begin
        if (index >= skip_first) begin
          if (count == 0) first = sop_cycles[k];
          last = sop_cycles[k];
          count++;
        end
        index++;
      end
    end
    count = count - skip_last;
    if (count < 2) return 0.0;
    index = 0;
    foreach (sop_cycles[k]) begin
      if (sop_pictures[k] == picture_seq) begin
        if (index == skip_first + count - 1) last = sop_cycles[k];
        index++;
      end
    end
    return real'(last - first) / real'(count - 1);
  endfunction

  // HELPERS FOR TESTS
  function automatic void release_macroblock(Picture picture, int mb);
    int e;
    e = picture.engine_of[mb];
    foreach (engine_list[e][k]) begin
      if (engine_list[e][k].picture_seq == picture.seq && engine_list[e][k].mb == mb) engine_list[e][k].hold = 1'b0;
    end
  endfunction

  function automatic void queue_records(Picture picture);
    pictures.push_back(picture);
    for (int mb = 0; mb < picture.count; mb++) push_record(picture, mb);
  endfunction

  function automatic void queue_items(Picture picture);
    for (int mb = 0; mb < picture.count; mb++) begin
      if (!picture.lost[mb]) push_item(picture.engine_of[mb], picture.descriptor(mb), picture.seq, mb, KIND_NORMAL);
    end
  endfunction

  function automatic bit engines_empty();
    for (int e = 0; e < ENGINES; e++) begin
      if (engine_list[e].size() != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_engines_empty(int timeout, string what);
    longint start;
    start = cycle;
    while (!engines_empty()) begin
      @(cycle_event);
      if (cycle - start > timeout) begin
        fail($sformatf("%s: engines still hold descriptors after %0d cycles", what, timeout));
        return;
      end
    end
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target) @(cycle_event);
  endtask

  task automatic wait_picture_done(int picture_seq, int timeout, string what);
    longint start;
    start = cycle;
    while (expected_stream.size() != 0 && expected_stream[0].picture_seq <= picture_seq) begin
      @(cycle_event);
      if (cycle - start > timeout) begin
        fail($sformatf("%s: picture %0d not complete after %0d cycles", what, picture_seq, timeout));
        return;
      end
    end
  endtask

  function automatic void set_fast_environment();
    axi_latency_min = 2;
    axi_latency_max = 8;
    axi_arready_percent = 100;
    axi_rvalid_percent = 100;
    axi_interleave = 1'b0;
    axi_error_responses = 1'b0;
    recon_mode = 0;
    junk_percent = 0;
    for (int e = 0; e < ENGINES; e++) engine_valid_percent[e] = 100;
  endfunction

  // A picture in one slice, sent by one engine.
  function automatic Picture plain_picture(int engine, int length);
    Picture picture;
    picture = new(next_seq, session_width, session_height);
    next_seq++;
    for (int mb = 0; mb < picture.count; mb++) begin
      picture.slice_of[mb] = 0;
      picture.filter_of[mb] = 1'b1;
      picture.engine_of[mb] = engine;
      picture.length_of[mb] = length;
      picture.offset_of[mb] = next_offset;
      next_offset = (next_offset + length + 1) % WINDOW_UNITS;
    end
    return picture;
  endfunction

  // The reader runs after the stream stops at a picture boundary when ENABLE was cleared at an unknown
  // point, so the records of later pictures are dropped from the expectations once the core is idle.
  task automatic wait_idle_at_boundary(int timeout, string what);
    wait_idle(timeout, what);
    if (beat_index != 0) fail($sformatf("%s: the stream stopped inside a record", what));
    if (expected_stream.size() != 0 && expected_stream[0].mb != 0) begin
      fail($sformatf("%s: the core went idle inside picture %0d at mb %0d", what, expected_stream[0].picture_seq,
                     expected_stream[0].mb));
    end
    check_stopped_picture(expected_stream.size() != 0 ? expected_stream[0].picture_seq : next_seq, what);
    clear_scoreboard();
  endtask

  // INITIAL RESETS
  task automatic initial_resets();
    real core_length;
    real register_length;
    if (test_name == "resets") begin
      core_length = 4.0 * period_ns;
      register_length = 4.0 * pclk_period_ns;
    end else begin
      core_length = 10.0 * period_ns + 1.7;
      register_length = 5.0 * pclk_period_ns + 2.9;
    end
    fork
      begin
        #(core_length);
        rst_n = 1'b1;
      end
      begin
        #(register_length);
        presetn = 1'b1;
      end
    join
    wait_cycles(4);
  endtask

  // TEST: DIRECTED CASES FROM THE REFERENCE MODEL
  localparam int CASE_WORDS = 1 << 16;

  bit [31:0] case_words [CASE_WORDS];

  function automatic void push_case_record(int mb, bit [3:0] avail, bit filter, bit [7:0] base, int offset,
                                           int beats);
    record_t record;
    burst_t  burst;
    int      first_beats;
    record.serial = record_serial;
    record.picture_seq = -1;
    record.mb = mb;
    record.avail = avail;
    record.filter = filter;
    record.base = base;
    record.offset = offset;
    record.beats = beats;
    expected_stream.push_back(record);
    burst.serial = record_serial;
    burst.picture_seq = -1;
    burst.mb = mb;
    burst.part = 0;
    burst.address = beat_address(base, offset, 0);
    first_beats = PAGE_UNITS - offset % PAGE_UNITS;
    burst.beats = first_beats >= beats ? beats : first_beats;
    expected_ar.push_back(burst);
    if (first_beats < beats) begin
      burst.part = 1;
      burst.address = beat_address(base, offset, first_beats);
      burst.beats = beats - first_beats;
      expected_ar.push_back(burst);
    end
    record_serial++;
  endfunction

  // Each case starts from a core reset, as the model does.
  task automatic run_case(string path);
    int        index;
    int        commands;
    bit        idle;
    bit        stalled;
    bit        pending;
    int        reader;
    for (int k = 0; k < CASE_WORDS; k++) case_words[k] = 32'd0;
    $readmemh(path, case_words);
    if (case_words[0] == 32'd0) begin
      fail($sformatf("case %s is empty or missing", path));
      return;
    end
    if (session_enabled) wait_idle(20_000, path);
    pulse_core_reset(4.0 * period_ns);
    wait_cycles(4);
    index = 0;
    commands = 0;
    forever begin
      bit [31:0] opcode;
      opcode = case_words[index];
      commands++;
      case (opcode)
        0: begin
          $display("case %s: %0d commands", path, commands);
          return;
        end
        1: begin
          if (session_enabled) wait_idle(20_000, path);
          configure(int'(case_words[index + 1]), int'(case_words[index + 2]), 8'(case_words[index + 3]),
                    int'(case_words[index + 4]));
          index += 5;
        end
        2: begin
          enable_core();
          wait_init(path);
          index += 1;
        end
        3: begin
          push_item(int'(case_words[index + 1]), {case_words[index + 3], case_words[index + 2]}, -100,
                    int'(case_words[index + 2][12:0]), KIND_ERROR);
          index += 4;
        end
        4: begin
          wait_quiet(64, 400_000, path);
          if (expected_stream.size() != 0) begin
            fail($sformatf("case %s: %0d records missing, next mb %0d", path, expected_stream.size(),
                           expected_stream[0].mb));
            dump_state(path);
            expected_stream.delete();
            expected_ar.delete();
          end
          index += 1;
        end
        5: begin
          apb_write(ADDRESS_SKIP, case_words[index + 1], 1'b0);
          wait_skip_taken(path);
          wait_cycles(2 * session_width * session_height + 200);
          index += 2;
        end
        6: begin
          push_case_record(int'(case_words[index + 1]), case_words[index + 2][3:0], case_words[index + 2][4],
                           8'(case_words[index + 3]), int'(case_words[index + 4]), int'(case_words[index + 5]));
          index += 6;
        end
        7: begin
          wait_pclk(6);
          apb_read_expect(ADDRESS_DROP_RANGE, case_words[index + 1], {path, ": DROP_RANGE"});
          apb_read_expect(ADDRESS_DROP_STALE, case_words[index + 2], {path, ": DROP_STALE"});
          index += 3;
        end
        8: begin
          apb_write(ADDRESS_CTRL, 32'd0, 1'b0);
          wait_cycles(20);
          index += 1;
        end
        10: begin
          session_enabled = 1'b0;
          fork
            pulse_core_reset(4.0 * pclk_period_ns);
            pulse_register_reset(4.0 * pclk_period_ns);
          join
          engines_on = 1'b0;
          wait_cycles(8);
          index += 1;
        end
        9: begin
          read_status(idle, stalled, pending, reader);
          if (reader != int'(case_words[index + 1])) begin
            fail($sformatf("case %s: READER_PICTURE %0d, expected %0d", path, reader, case_words[index + 1]));
          end
          index += 2;
        end
        default: begin
          fail($sformatf("case %s: unknown command %h at word %0d", path, opcode, index));
          return;
        end
      endcase
    end
  endtask

  // TEST: PICTURE P + 2 WHILE P IS READ
  // Two traces of the map protocol model with a one-bit picture number, in pictures of three
  // macroblocks. In the first, engine 0 files macroblock 0 of picture P and in the next cycle offers
  // macroblock 0 of P + 2, while engine 1 holds the second slice of P and then P + 1. With one picture
  // bit that head overwrites the entry of P that the reader has yet to read. In the second, the reader
  // has taken macroblock 0 of P when the head of P + 2 arrives, which one picture bit drops as a
  // repeat. With four bits the head waits in both, and nothing is dropped.
  function automatic Picture three_macroblocks(int slice_of [3], int engine_of [3]);
    Picture picture;
    picture = new(next_seq, 3, 1);
    next_seq++;
    for (int mb = 0; mb < 3; mb++) begin
      picture.slice_of[mb] = slice_of[mb];
      picture.filter_of[mb] = 1'b1;
      picture.engine_of[mb] = engine_of[mb];
      picture.length_of[mb] = rng.range(0, 3);
      picture.offset_of[mb] = next_offset;
      next_offset = (next_offset + picture.length_of[mb] + 1) % WINDOW_UNITS;
    end
    queue_records(picture);
    return picture;
  endfunction

  function automatic void send_macroblock(Picture picture, int mb);
    push_item(picture.engine_of[mb], picture.descriptor(mb), picture.seq, mb, KIND_NORMAL);
  endfunction

  task automatic test_picture_ahead();
    Picture current;
    Picture next;
    Picture ahead;
    Picture last;
    if (session_enabled) wait_idle(20_000, "picture ahead");
    pulse_core_reset(4.0 * period_ns);
    wait_cycles(4);
    start_session(3, 1, 8'hD1, RESET_STALL_LIMIT);
    wait_init("picture ahead");
    wait_cycles(20);

    // entry of P not yet read
    current = three_macroblocks('{0, 1, 1}, '{0, 1, 1});
    next = three_macroblocks('{0, 0, 0}, '{1, 1, 1});
    ahead = three_macroblocks('{0, 1, 1}, '{0, 2, 2});
    send_macroblock(current, 1);
    send_macroblock(current, 2);
    wait_cycles(1);
    send_macroblock(current, 0);
    send_macroblock(ahead, 0);
    wait_cycles(8);
    for (int mb = 0; mb < 3; mb++) send_macroblock(next, mb);
    send_macroblock(ahead, 1);
    send_macroblock(ahead, 2);
    wait_stream_empty(5000, "picture ahead: unread entry of P");
    wait_quiet(40, 2000, "picture ahead: unread entry of P");
    check_counts("picture ahead: unread entry of P");
    check_status("picture ahead: unread entry of P", 1'b0);

    // entry of P already taken, the reader waiting at macroblock 2
    current = three_macroblocks('{0, 0, 1}, '{1, 1, 3});
    next = three_macroblocks('{0, 0, 0}, '{0, 0, 0});
    ahead = three_macroblocks('{0, 1, 1}, '{1, 2, 2});
    send_macroblock(current, 0);
    send_macroblock(current, 1);
    send_macroblock(ahead, 0);
    for (int mb = 0; mb < 3; mb++) send_macroblock(next, mb);
    wait_cycles(60);
    check_counts("picture ahead: taken entry of P");
    send_macroblock(current, 2);
    send_macroblock(ahead, 1);
    send_macroblock(ahead, 2);
    wait_stream_empty(5000, "picture ahead: taken entry of P");
    wait_quiet(40, 2000, "picture ahead: taken entry of P");
    check_counts("picture ahead: taken entry of P");
    check_status("picture ahead: taken entry of P", 1'b0);

    last = three_macroblocks('{0, 0, 0}, '{3, 3, 3});
    queue_items(last);
    hold_macroblock(last, 2);
    barrier("picture ahead: last picture");
    finish_session("picture ahead");
  endtask

  task automatic test_cases();
    set_fast_environment();
    axi_interleave = 1'b1;
    axi_latency_max = 20;
    recon_mode = 1;
    recon_percent = 80;
    junk_percent = 40;
    max_cycles = 60_000;
    run_case("tests/cases/slices.hex");
    run_case("tests/cases/rules.hex");
    test_picture_ahead();
  endtask

  // TEST: SUSTAINED WORKLOAD
  task automatic test_workload();
    Picture first;
    Picture second;
    real    mean;
    int     figure;
    set_fast_environment();
    axi_latency_min = 20;
    axi_latency_max = 40;
    junk_percent = 30;
    for (int e = 0; e < ENGINES; e++) engine_valid_percent[e] = 60;
    max_cycles = 160_000;
    start_session(120, 34, 8'h3C, RESET_STALL_LIMIT);
    first = make_picture(profile_fixed(60, 700, 11));
    queue_picture(first);
    second = make_picture(profile_fixed(60, 700, 11));
    queue_picture(second);
    wait_init("workload");
    wait_picture_done(first.seq, 200_000, "workload");
    mean = mean_record_period(first.seq, 100, 100);
    figure = int'($ceil(mean));
    $display("workload: mean %0.3f cycles between 12-beat records over picture %0d", mean, first.seq);
    $display("FIGURE mb_cycles %0d", figure);
    if (mean > 25.0) fail($sformatf("workload: %0.3f cycles a record, the specification gives 25", mean));
    check_counts("workload");
    check_status("workload", 1'b0);
  endtask

  // TEST: RANDOM TRAFFIC
  task automatic randomize_environment(bit errors);
    axi_latency_min = rng.range(1, 8);
    axi_latency_max = axi_latency_min + (rng.chance(15) ? rng.range(100, 200) : rng.range(0, 30));
    axi_arready_percent = rng.chance(30) ? 100 : rng.range(40, 100);
    axi_rvalid_percent = rng.chance(30) ? 100 : rng.range(40, 100);
    axi_interleave = rng.chance(60);
    axi_error_responses = errors;
    recon_mode = rng.range(0, 2);
    recon_percent = recon_mode == 2 ? rng.range(85, 97) : rng.range(50, 95);
    junk_percent = rng.range(0, 80);
    for (int e = 0; e < ENGINES; e++) engine_valid_percent[e] = rng.chance(30) ? 100 : rng.range(10, 100);
    $display("environment: axi latency %0d..%0d arready %0d%% rvalid %0d%% interleave %0b errors %0b, recon mode %0d %0d%%",
             axi_latency_min, axi_latency_max, axi_arready_percent, axi_rvalid_percent, axi_interleave, errors,
             recon_mode, recon_percent);
  endtask

  task automatic pick_size(output int width, output int height);
    case (rng.range(0, 7))
      0: begin width = 1; height = 1; end
      1: begin width = 1; height = rng.range(2, 68); end
      2: begin width = rng.range(2, 120); height = 1; end
      3: begin width = 7; height = 5; end
      4: begin width = 120; height = 1; end
      5: begin width = 2; height = rng.range(20, 34); end
      default: begin width = rng.range(2, 13); height = rng.range(2, 9); end
    endcase
  endtask

  task automatic test_random();
    bit errors;
    int sessions;
    errors = seed % 2 == 0;
    sessions = 4;
    max_cycles = 100_000;

    // The largest picture once, with one-beat records.
    if (seed % 3 == 0) begin
      Picture picture;
      profile_t profile;
      randomize_environment(errors);
      recon_mode = 0;
      axi_latency_min = 2;
      axi_latency_max = 12;
      axi_arready_percent = 100;
      axi_rvalid_percent = 100;
      start_session(120, 68, 8'hE7, RESET_STALL_LIMIT);
      wait_init("random: largest picture");
      profile = profile_fixed(1, 400, 0);
      profile.split_percent = 2;
      picture = make_picture(profile);
      queue_picture(picture);
      hold_macroblock(picture, picture.count - 1);
      barrier("random: largest picture");
      finish_session("random: largest picture");
      $display("random: largest picture done at cycle %0d", cycle);
      sessions = 2;
    end

    for (int s = 0; s < sessions; s++) begin
      int     width;
      int     height;
      int     count;
      Picture queued[$];
      bit     lost[$];
      randomize_environment(errors);
      pick_size(width, height);
      $display("random session %0d: %0dx%0d from cycle %0d", s, width, height, cycle);
      start_session(width, height, 8'(rng.next()), RESET_STALL_LIMIT);
      wait_init("random");
      count = rng.range(2, 4);
      for (int k = 0; k < count; k++) begin
        Picture picture;
        picture = make_picture(profile_random());
        if (k < count - 1 && rng.chance(35)) begin
          mark_lost_slice(picture, rng.range(0, picture.slice_of[picture.count - 1]));
          lost.push_back(1'b1);
        end else begin
          lost.push_back(1'b0);
        end
        queue_picture(picture);
        if (k == count - 1) hold_macroblock(picture, picture.count - 1);
        if (k < count - 1 && rng.chance(40)) send_range_drops(rng.range(0, ENGINES - 1), rng.range(1, 20));
        queued.push_back(picture);
      end
      foreach (queued[k]) begin
        if (lost[k]) begin
          int position;
          barrier($sformatf("random: lost slice of picture %0d", queued[k].seq));
          check_status("random: stalled", 1'b0);
          position = expected_stream.size() != 0 ? expected_stream[0].mb : 0;
          if (rng.chance(50)) send_old_picture_drops(rng.range(0, ENGINES - 1), rng.range(1, 6), queued[k].seq, 2);
          if (position > 0 && rng.chance(50)) send_repeat(rng.range(0, ENGINES - 1), queued[k], rng.range(0, position - 1));
          skip_stalled(queued[k], "random");
          if (rng.chance(50)) send_lost_late(queued[k]);
        end
      end
      barrier("random: end of session");
      check_status("random: end of session", 1'b0);
      finish_session("random");
      check_counts("random: after stop");
    end
  endtask

  // TEST: BANK CONTENTION, PRIORITY AND LATENCY
  task automatic test_contention();
    Picture picture;
    int     latency [8];
    int     low;
    int     high;
    set_fast_environment();
    max_cycles = 60_000;
    start_session(32, 8, 8'hA5, RESET_STALL_LIMIT);

    // Four slices of 64 start on bank 0, one for each engine, and the engines offer from the start,
    // so that all four heads want the same bank in every cycle.
    for (int k = 0; k < 3; k++) begin
      picture = new(next_seq, session_width, session_height);
      next_seq++;
      for (int mb = 0; mb < picture.count; mb++) begin
        picture.slice_of[mb] = mb / 64;
        picture.filter_of[mb] = (mb / 64) % 2 == 1;
        picture.engine_of[mb] = (mb / 64 + k) % ENGINES;
        picture.length_of[mb] = rng.range(0, 2);
        picture.offset_of[mb] = next_offset;
        next_offset = next_offset + picture.length_of[mb] + 1;
      end
      queue_picture(picture);
    end
    wait_init("contention");
    wait_stream_empty(100_000, "contention: lockstep pictures");
    check_counts("contention: lockstep pictures");

    // Four heads for one macroblock in one cycle: engine 0 is written first and engine 3 last.
    picture = plain_picture(0, 1);
    picture.lost[10] = 1'b1;
    picture.lost[12] = 1'b1;
    picture.lost[21] = 1'b1;
    picture.lost[28] = 1'b1;
    picture.offset_of[12] = 20000;
    picture.length_of[12] = 5;
    picture.offset_of[21] = 21000;
    picture.length_of[21] = 6;
    picture.offset_of[28] = 22000;
    picture.length_of[28] = 7;
    queue_picture(picture);
    barrier("contention: before same-macroblock heads");
    for (int e = 0; e < ENGINES; e++) engine_hold[e] = 1'b1;
    for (int e = 0; e < 3; e++) begin
      push_item(e, pack_descriptor(12, picture.seq % 16, 0, 1'b1, 23000 + 100 * e, e), picture.seq, 12, KIND_ERROR);
    end
    push_item(3, picture.descriptor(12), picture.seq, 12, KIND_NORMAL);
    push_item(1, pack_descriptor(21, picture.seq % 16, 0, 1'b1, 24000, 3), picture.seq, 21, KIND_ERROR);
    push_item(2, picture.descriptor(21), picture.seq, 21, KIND_NORMAL);
    wait_cycles(2);
    for (int e = 0; e < ENGINES; e++) engine_hold[e] = 1'b0;
    wait_cycles(40);
    // Engine 3 first, engine 0 two cycles later, so engine 0 is written last.
    push_item(3, pack_descriptor(28, picture.seq % 16, 0, 1'b1, 25000, 2), picture.seq, 28, KIND_ERROR);
    wait_cycles(2);
    push_item(0, picture.descriptor(28), picture.seq, 28, KIND_NORMAL);
    wait_cycles(40);
    push_item(0, picture.descriptor(10), picture.seq, 10, KIND_NORMAL);
    barrier("contention: after same-macroblock heads");
    check_counts("contention: same-macroblock heads");

    // Filing latency: one descriptor into an empty queue with its bank free, the reader waiting for it.
    picture = plain_picture(0, 0);
    for (int mb = 40; mb < 48; mb++) picture.lost[mb] = 1'b1;
    queue_picture(picture);
    barrier("contention: before latency");
    for (int j = 0; j < 8; j++) begin
      int     engine;
      longint accepted;
      longint start;
      engine = j % ENGINES;
      picture.engine_of[40 + j] = engine;
      push_item(engine, picture.descriptor(40 + j), picture.seq, 40 + j, KIND_NORMAL);
      start = cycle;
      while (engine_list[engine].size() != 0 && cycle - start < 2000) @(cycle_event);
      accepted = last_accept_cycle[engine];
      while (!(last_ar_picture == picture.seq && last_ar_mb == 40 + j) && cycle - start < 2000) @(cycle_event);
      latency[j] = int'(last_ar_cycle - accepted);
      barrier("contention: latency");
    end
    low = latency[0];
    high = latency[0];
    foreach (latency[j]) begin
      if (latency[j] < low) low = latency[j];
      if (latency[j] > high) high = latency[j];
    end
    $display("contention: descriptor acceptance to AR request %0d..%0d cycles over engines and banks", low, high);
    if (high > LATENCY_LIMIT) begin
      fail($sformatf("contention: a waiting entry took %0d cycles from acceptance to its AR request", high));
    end
    picture = plain_picture(1, 0);
    queue_picture(picture);
    hold_macroblock(picture, picture.count - 1);
    barrier("contention: last picture");
    finish_session("contention");

    // Random slices aligned to the banks, every engine offering every cycle.
    start_session(64, 16, 8'h5A, RESET_STALL_LIMIT);
    for (int k = 0; k < 3; k++) begin
      int mb;
      int slice;
      picture = new(next_seq, session_width, session_height);
      next_seq++;
      mb = 0;
      slice = 0;
      while (mb < picture.count) begin
        int run;
        int engine;
        run = 8 * rng.range(1, 16);
        engine = rng.range(0, ENGINES - 1);
        for (int i = 0; i < run && mb < picture.count; i++) begin
          picture.slice_of[mb] = slice;
          picture.filter_of[mb] = slice % 3 == 0;
          picture.engine_of[mb] = engine;
          picture.length_of[mb] = rng.range(0, 1);
          picture.offset_of[mb] = next_offset;
          next_offset = next_offset + picture.length_of[mb] + 1;
          mb++;
        end
        slice++;
      end
      queue_picture(picture);
      if (k == 2) hold_macroblock(picture, picture.count - 1);
    end
    wait_init("contention: aligned slices");
    barrier("contention: aligned slices");
    check_counts("contention: aligned slices");
    finish_session("contention: aligned slices");
  endtask

  // COUNT POLLING
  // Reads both counts back to back while drops happen. A count never moves back, never passes the
  // number of drops accepted, rises by at most one a core cycle, and reads 0 in a core reset.
  bit poll_active = 1'b0;
  bit poll_running = 1'b0;
  int poll_reads = 0;

  task automatic poll_counts();
    int     previous [2];
    longint previous_start;
    poll_running = 1'b1;
    previous[0] = -1;
    previous[1] = -1;
    previous_start = cycle;
    while (poll_active) begin
      bit [31:0] value [2];
      int        epoch;
      longint    start;
      longint    finish;
      bit        in_reset;
      bit        crossed;
      epoch = core_reset_epoch;
      start = cycle;
      in_reset = !rst_n && cycle - core_reset_assert_cycle > 8;
      apb_read(ADDRESS_DROP_RANGE, value[0]);
      apb_read(ADDRESS_DROP_STALE, value[1]);
      finish = cycle;
      poll_reads++;
      crossed = epoch != core_reset_epoch || cycle - core_reset_assert_cycle <= 8;
      for (int k = 0; k < 2; k++) begin
        int accepted;
        int step;
        accepted = k == 0 ? accepted_range : accepted_stale;
        if (value[k][31:16] != 16'd0) fail($sformatf("count %0d reads %h with bits 31:16 set", k, value[k]));
        if (in_reset && rst_n == 1'b0 && !crossed && value[k] != 32'd0) begin
          fail($sformatf("count %0d reads %0d during a core reset", k, value[k]));
        end
        if (crossed) begin
          previous[k] = -1;
        end else begin
          if (((accepted - int'(value[k])) & 32'hFFFF) >= 32'h8000) begin
            fail($sformatf("count %0d reads %0d with only %0d drops accepted", k, value[k], accepted));
          end
          if (previous[k] >= 0) begin
            step = (int'(value[k]) - previous[k]) & 32'hFFFF;
            if (step > int'(finish - previous_start) + 8) begin
              fail($sformatf("count %0d went from %0d to %0d in %0d cycles", k, previous[k], value[k],
                             finish - previous_start));
            end
          end
          previous[k] = int'(value[k]);
        end
      end
      previous_start = start;
    end
    poll_running = 1'b0;
  endtask

  task automatic start_polling();
    poll_active = 1'b1;
    fork
      poll_counts();
    join_none
    wait_cycles(1);
  endtask

  task automatic stop_polling();
    poll_active = 1'b0;
    while (poll_running) @(cycle_event);
  endtask

  // TEST: DROPS AND REGISTERS
  task automatic register_map_checks();
    bit [31:0] data;
    bit        error;
    bit [7:0]  unlisted [6];
    unlisted = '{8'h20, 8'h24, 8'h40, 8'hFC, 8'h01, 8'h16};
    check_register_reset_values("reset values");
    apb_read_expect(ADDRESS_STATUS, 32'h0000_0001, "reset STATUS");
    apb_read_expect(ADDRESS_DROP_RANGE, 32'd0, "reset DROP_RANGE");
    apb_read_expect(ADDRESS_DROP_STALE, 32'd0, "reset DROP_STALE");
    foreach (unlisted[k]) begin
      apb_access(1'b0, unlisted[k], 32'd0, data, error);
      if (!error || data != 32'd0) fail($sformatf("read of unlisted %h: data %h pslverr %0b", unlisted[k], data, error));
      apb_access(1'b1, unlisted[k], 32'hFFFF_FFFF, data, error);
      if (!error) fail($sformatf("write to unlisted %h returned no pslverr", unlisted[k]));
    end
    check_register_reset_values("after unlisted writes");
    apb_write(ADDRESS_STATUS, 32'hFFFF_FFFE, 1'b1);
    apb_write(ADDRESS_DROP_RANGE, 32'h0000_1234, 1'b1);
    apb_write(ADDRESS_DROP_STALE, 32'h0000_4321, 1'b1);
    apb_read_expect(ADDRESS_STATUS, 32'h0000_0001, "STATUS after a refused write");
    apb_read_expect(ADDRESS_DROP_RANGE, 32'd0, "DROP_RANGE after a refused write");
    apb_read_expect(ADDRESS_DROP_STALE, 32'd0, "DROP_STALE after a refused write");

    apb_write(ADDRESS_CTRL, 32'hFFFF_FFFE, 1'b0);
    apb_read_expect(ADDRESS_CTRL, 32'd0, "CTRL reserved bits");
    apb_write(ADDRESS_PIC_SIZE, 32'hFFFF_8A8B, 1'b0);
    apb_read_expect(ADDRESS_PIC_SIZE, 32'h0000_0A0B, "PIC_SIZE reserved bits");
    apb_write(ADDRESS_RECORD_BASE, 32'h1234_5678, 1'b0);
    apb_read_expect(ADDRESS_RECORD_BASE, 32'h1200_0000, "RECORD_BASE reserved bits");
    apb_write(ADDRESS_STALL_LIMIT, 32'hFFFF_FFFF, 1'b0);
    apb_read_expect(ADDRESS_STALL_LIMIT, 32'h00FF_FFFF, "STALL_LIMIT reserved bits");
    apb_write(ADDRESS_STALL_LIMIT, 32'h1234_5678, 1'b0);
    apb_read_expect(ADDRESS_STALL_LIMIT, 32'h0034_5678, "STALL_LIMIT value");
    apb_write(ADDRESS_PIC_SIZE, {17'd0, 7'd68, 1'b0, 7'd120}, 1'b0);
    apb_read_expect(ADDRESS_PIC_SIZE, 32'h0000_4478, "PIC_SIZE largest");
    apb_write(ADDRESS_PIC_SIZE, {17'd0, 7'd1, 1'b0, 7'd1}, 1'b0);
    apb_read_expect(ADDRESS_PIC_SIZE, 32'h0000_0101, "PIC_SIZE smallest");

    // sizes out of range are refused and change nothing
    apb_write(ADDRESS_PIC_SIZE, {17'd0, 7'd5, 1'b0, 7'd0}, 1'b1);
    apb_write(ADDRESS_PIC_SIZE, {17'd0, 7'd5, 1'b0, 7'd121}, 1'b1);
    apb_write(ADDRESS_PIC_SIZE, {17'd0, 7'd5, 1'b0, 7'd127}, 1'b1);
    apb_write(ADDRESS_PIC_SIZE, {17'd0, 7'd0, 1'b0, 7'd5}, 1'b1);
    apb_write(ADDRESS_PIC_SIZE, {17'd0, 7'd69, 1'b0, 7'd5}, 1'b1);
    apb_write(ADDRESS_PIC_SIZE, {17'd0, 7'd127, 1'b0, 7'd5}, 1'b1);
    apb_read_expect(ADDRESS_PIC_SIZE, 32'h0000_0101, "PIC_SIZE after refused writes");
    apb_write(ADDRESS_SKIP, 32'hFFFF_FFF3, 1'b0);
    apb_read_expect(ADDRESS_SKIP, 32'd0, "SKIP reads 0");
    wait_skip_taken("skip while idle");
  endtask

  // Keeps every engine offering drops of one kind until the given number has been handed over.
  task automatic feed_drops(kind_t kind, int count);
    int left;
    left = count;
    while (left > 0) begin
      for (int e = 0; e < ENGINES && left > 0; e++) begin
        while (engine_list[e].size() < 24 && left > 0) begin
          if (kind == KIND_RANGE) send_range_drops(e, 1);
          else send_old_picture_drops(e, 1, 0);
          left--;
        end
      end
      @(cycle_event);
    end
    wait_engines_empty(200, "drops: feed");
    wait_quiet(40, 2000, "drops: feed");
  endtask

  // A count passes 65,535 and reads on from 0.
  task automatic wrap_count(kind_t kind);
    bit [7:0]  address;
    string     name;
    int        total;
    address = kind == KIND_RANGE ? ADDRESS_DROP_RANGE : ADDRESS_DROP_STALE;
    name = kind == KIND_RANGE ? "DROP_RANGE" : "DROP_STALE";
    total = kind == KIND_RANGE ? expected_range : expected_stale;
    start_polling();
    feed_drops(kind, 65535 - total);
    stop_polling();
    wait_pclk(6);
    apb_read_expect(address, 32'h0000_FFFF, {"drops: ", name, " at 65,535"});
    feed_drops(kind, 1);
    wait_pclk(6);
    apb_read_expect(address, 32'h0000_0000, {"drops: ", name, " after the 65,536th drop"});
    feed_drops(kind, 2);
    wait_pclk(6);
    apb_read_expect(address, 32'h0000_0002, {"drops: ", name, " after 65,538 drops"});
    check_counts({"drops: ", name, " wrap"});
  endtask

  task automatic test_drops();
    Picture picture;
    longint start;
    int     total;
    set_fast_environment();
    max_cycles = 180_000;
    register_map_checks();

    start_session(16, 8, 8'hC3, RESET_STALL_LIMIT);
    // configuration is refused while the core runs
    apb_write(ADDRESS_PIC_SIZE, {17'd0, 7'd3, 1'b0, 7'd3}, 1'b1);
    apb_write(ADDRESS_RECORD_BASE, 32'h7700_0000, 1'b1);
    apb_write(ADDRESS_STALL_LIMIT, 32'd99, 1'b1);
    apb_read_expect(ADDRESS_PIC_SIZE, {17'd0, 7'd8, 1'b0, 7'd16}, "PIC_SIZE while running");
    apb_read_expect(ADDRESS_RECORD_BASE, 32'hC300_0000, "RECORD_BASE while running");
    apb_read_expect(ADDRESS_STALL_LIMIT, RESET_STALL_LIMIT, "STALL_LIMIT while running");
    apb_write(ADDRESS_CTRL, 32'd1, 1'b0);
    wait_init("drops");

    // Out-of-range heads of all four engines, at most one dropped a cycle. Both counts pass 4,096.
    start_polling();
    for (int e = 0; e < ENGINES; e++) send_range_drops(e, 1030);
    start = cycle;
    wait_engines_empty(20_000, "drops: range");
    total = 4 * 1030;
    if (cycle - start < total - ENGINES * (QUEUE_DEPTH + 4)) begin
      fail($sformatf("drops: %0d out-of-range descriptors taken in %0d cycles", total, cycle - start));
    end
    wait_quiet(40, 5000, "drops: range");
    stop_polling();
    check_counts("drops: range");

    // Pictures that the reader has left.
    start_polling();
    for (int e = 0; e < ENGINES; e++) send_old_picture_drops(e, 1030, 0);
    start = cycle;
    wait_engines_empty(20_000, "drops: stale");
    if (cycle - start < total - ENGINES * (QUEUE_DEPTH + 4)) begin
      fail($sformatf("drops: %0d stale descriptors taken in %0d cycles", total, cycle - start));
    end
    wait_quiet(40, 5000, "drops: stale");
    stop_polling();
    check_counts("drops: stale");

    // Both counts wrap at 65,536.
    wrap_count(KIND_RANGE);
    wrap_count(KIND_STALE);

    // A picture with drops among its descriptors, then repeats of macroblocks already read.
    picture = make_picture(profile_fixed(5, 30, 3));
    queue_records(picture);
    for (int mb = 0; mb < picture.count; mb++) begin
      if (rng.chance(20)) send_range_drops(picture.engine_of[mb], 1);
      push_item(picture.engine_of[mb], picture.descriptor(mb), picture.seq, mb, KIND_NORMAL);
    end
    for (int e = 0; e < ENGINES; e++) send_range_drops(e, 5);
    wait_stream_empty(50_000, "drops: picture 0");
    barrier("drops: picture 0");
    for (int k = 0; k < 10; k++) send_repeat(rng.range(0, ENGINES - 1), picture, rng.range(0, picture.count - 1));
    picture = make_picture(profile_fixed(5, 30, 3));
    picture.lost[70] = 1'b1;
    queue_picture(picture);
    barrier("drops: picture 1 at mb 70");
    for (int k = 0; k < 10; k++) send_repeat(rng.range(0, ENGINES - 1), picture, rng.range(0, 69));
    send_old_picture_drops(0, 5, picture.seq);
    wait_quiet(40, 5000, "drops: repeats");
    check_counts("drops: repeats");
    check_status("drops: repeats", 1'b0);
    picture.lost[70] = 1'b0;
    push_item(picture.engine_of[70], picture.descriptor(70), picture.seq, 70, KIND_NORMAL);
    wait_stream_empty(50_000, "drops: picture 1");

    // Drops across a core reset, with the counts read all the time.
    start_polling();
    for (int e = 0; e < ENGINES; e++) send_range_drops(e, 400);
    wait_cycles(300);
    pulse_core_reset(4.0 * period_ns + 3.1);
    wait_init("drops: after core reset");
    for (int e = 0; e < ENGINES; e++) send_range_drops(e, 30);
    wait_engines_empty(20_000, "drops: after core reset");
    wait_quiet(40, 5000, "drops: after core reset");
    stop_polling();
    check_counts("drops: after core reset");
    $display("drops: %0d count reads while dropping", poll_reads);

    picture = make_picture(profile_fixed(5, 30, 0));
    queue_picture(picture);
    hold_macroblock(picture, picture.count - 1);
    barrier("drops: last picture");
    finish_session("drops");
    check_counts("drops: after stop");
  endtask

  // TEST: SKIP
  task automatic check_stalled_now(bit expected, string what);
    bit idle;
    bit stalled;
    bit pending;
    int picture;
    read_status(idle, stalled, pending, picture);
    if (stalled != expected) fail($sformatf("%s: STATUS.STALLED %0b, expected %0b", what, stalled, expected));
    if (idle) fail({what, ": STATUS.IDLE set while running"});
  endtask

  task automatic test_skip();
    Picture first;
    Picture second;
    Picture third;
    int     seen;
    bit     idle;
    bit     stalled;
    bit     pending;
    int     reader;
    set_fast_environment();
    junk_percent = 40;
    for (int e = 0; e < ENGINES; e++) engine_valid_percent[e] = 70;
    max_cycles = 60_000;

    // STALLED follows STALL_LIMIT: the reader waits for macroblock 0 from the end of the initialization.
    start_session(8, 6, 8'h11, 300);
    wait_init("skip");
    wait_until_cycle(ready_rise_cycle + 300 - 40);
    check_stalled_now(1'b0, "skip: before the stall limit");
    wait_until_cycle(ready_rise_cycle + 300 + 24);
    check_stalled_now(1'b1, "skip: after the stall limit");

    // A lost slice, pictures 1 and 2 complete behind it.
    first = make_picture(profile_fixed(3, 9, 2));
    mark_lost_slice(first, 2);
    second = make_picture(profile_fixed(3, 9, 2));
    third = make_picture(profile_fixed(3, 9, 2));
    queue_picture(first);
    queue_picture(second);
    queue_picture(third);
    barrier("skip: lost slice");
    wait_cycles(340);
    check_status("skip: lost slice", 1'b1);

    // a skip that names another picture has no effect
    // a second write during the handshake is refused and dropped
    seen = records_seen;
    apb_write(ADDRESS_SKIP, 32'((first.seq + 5) % 16), 1'b0);
    apb_write(ADDRESS_SKIP, 32'(first.seq % 16), 1'b1);
    wait_skip_taken("skip: other picture");
    wait_cycles(200);
    if (records_seen != seen) fail("skip: a skip of another picture released records");
    check_status("skip: after a skip of another picture", 1'b1);

    skip_stalled(first, "skip: lost slice");
    wait_cycles(40);
    check_stalled_now(1'b0, "skip: after the skip");
    send_lost_late(first);
    wait_stream_empty(50_000, "skip: after the skip");
    wait_quiet(60, 5000, "skip: after the skip");
    check_counts("skip: after the skip");

    // A skip after the stalled picture completed does nothing.
    first = make_picture(profile_fixed(3, 9, 1));
    mark_lost_slice(first, 1);
    queue_picture(first);
    barrier("skip: second lost slice");
    wait_cycles(340);
    check_status("skip: second lost slice", 1'b1);
    send_lost_now(first);
    wait_stream_empty(20_000, "skip: lost slice sent");
    apb_write(ADDRESS_SKIP, 32'(first.seq % 16), 1'b0);
    wait_skip_taken("skip: late skip");
    second = make_picture(profile_fixed(3, 9, 1));
    queue_picture(second);
    wait_stream_empty(20_000, "skip: picture after a late skip");
    wait_quiet(60, 5000, "skip: picture after a late skip");
    check_counts("skip: late skip");

    // Records fetched before the skip still leave.
    recon_force_low = 1'b1;
    first = make_picture(profile_fixed(3, 3, 4));
    mark_lost_slice(first, 1);
    second = make_picture(profile_fixed(3, 9, 2));
    queue_picture(first);
    queue_picture(second);
    hold_macroblock(second, second.count - 1);
    wait_no_transfers(200, 20_000, "skip: stream held");
    seen = records_seen;
    skip_stalled(first, "skip: stream held");
    wait_cycles(100);
    recon_force_low = 1'b0;
    barrier("skip: stream released");
    if (records_seen - seen < 3) fail("skip: records fetched before the skip did not all leave");
    check_counts("skip: stream held");
    finish_session("skip: first session");

    // A long sweep: late descriptors of the skipped picture arrive during it.
    start_session(120, 20, 8'h22, RESET_STALL_LIMIT);
    first = make_picture(profile_fixed(60, 140, 0));
    mark_lost_slice(first, 1);
    second = make_picture(profile_fixed(60, 140, 0));
    queue_picture(first);
    queue_picture(second);
    hold_macroblock(second, second.count - 1);
    wait_init("skip: long sweep");
    barrier("skip: long sweep");
    skip_stalled(first, "skip: long sweep", 1'b0);
    send_lost_late(first);
    read_status(idle, stalled, pending, reader);
    if (reader != first.seq % 16) fail($sformatf("skip: READER_PICTURE %0d during the sweep", reader));
    wait_sweep_done(first, "skip: long sweep");
    barrier("skip: after the long sweep");
    check_counts("skip: long sweep");
    check_status("skip: long sweep", 1'b0);
    finish_session("skip: long sweep");

    // One-macroblock slices: heads 16 slices ahead wait and are dropped by the skip. Then a picture
    // whose slice 0 is lost, so that the skip starts at macroblock 0.
    start_session(40, 8, 8'h33, RESET_STALL_LIMIT);
    first = make_picture(profile_fixed(1, 1, 0));
    mark_lost_slice(first, 3);
    second = make_picture(profile_fixed(1, 3, 0));
    mark_lost_slice(second, 0);
    third = make_picture(profile_fixed(1, 2, 0));
    queue_picture(first);
    queue_picture(second);
    queue_picture(third);
    hold_macroblock(third, third.count - 1);
    wait_init("skip: small slices");
    barrier("skip: small slices");
    skip_stalled(first, "skip: small slices");
    send_lost_late(first);
    barrier("skip: slice 0 lost");
    skip_stalled(second, "skip: slice 0 lost");
    barrier("skip: last picture");
    check_counts("skip: small slices");
    finish_session("skip: small slices");
    check_counts("skip: end");
  endtask

  // READER_PICTURE AFTER AN ENABLE
  // The core stops in picture N, and READER_PICTURE is read back to back from the enable write to past
  // the end of the initialization. Every value read must lie on one path of single steps from N to 0,
  // either down or up through 15, in order, no faster than one step a core cycle, and be 0 once the
  // initialization has ended. Returns the number of values read strictly between N and 0.
  task automatic reader_picture_steps(int stop_picture, output int between);
    Picture    picture;
    bit [31:0] values[$];
    longint    cycles[$];
    int        down[$];
    int        up[$];
    bit        down_fits;
    bit        up_fits;
    int        position;
    string     seen;
    string     what;
    what = $sformatf("modes: READER_PICTURE from %0d", stop_picture);

    start_session(1, 1, 8'h4B, RESET_STALL_LIMIT);
    wait_init(what);
    for (int k = 0; k <= stop_picture; k++) begin
      picture = make_picture(profile_fixed(1, 1, 0));
      queue_picture(picture);
    end
    hold_macroblock(picture, 0);
    barrier(what);
    finish_session(what);

    configure(1, 1, 8'h4C, RESET_STALL_LIMIT);
    enable_core();
    apb_read_stream(ADDRESS_STATUS, (INIT_CYCLES + 160) / 4, values, cycles);
    if (ready_rise_cycle < 0) fail({what, ": desc_ready did not rise during the reads"});

    // both paths of single steps from N to 0
    for (int value = stop_picture; value != 0; value = (value + 15) % 16) down.push_back(value);
    for (int value = stop_picture; value != 0; value = (value + 1) % 16) up.push_back(value);
    down.push_back(0);
    up.push_back(0);

    for (int direction = 0; direction < 2; direction++) begin
      int     path[$];
      int     last;
      longint last_cycle;
      bit     fits;
      path = direction == 0 ? down : up;
      fits = 1'b1;
      last = 0;
      last_cycle = cycles[0];
      foreach (values[k]) begin
        position = -1;
        foreach (path[i]) if (path[i] == int'(values[k][7:4])) position = i;
        if (position < last || position - last > int'(cycles[k] - last_cycle) + 8) fits = 1'b0;
        if (position >= 0) begin
          last = position;
          last_cycle = cycles[k];
        end
      end
      if (direction == 0) down_fits = fits;
      else up_fits = fits;
    end

    between = 0;
    foreach (values[k]) begin
      int value;
      value = int'(values[k][7:4]);
      if (value != stop_picture && value != 0) between++;
      if (ready_rise_cycle >= 0 && cycles[k] > ready_rise_cycle + 8 && value != 0) begin
        fail($sformatf("%s: READER_PICTURE %0d at cycle %0d, after the initialization ended at %0d", what, value,
                       cycles[k], ready_rise_cycle));
      end
    end
    // value@cycle after the enable write, at each change
    seen = "";
    foreach (values[k]) begin
      if (k == 0 || values[k][7:4] != values[k - 1][7:4]) begin
        seen = {seen, $sformatf(" %0d@%0d", values[k][7:4], cycles[k] - enable_cycle)};
      end
    end
    if (!down_fits && !up_fits) fail($sformatf("%s: the values read are not single steps to 0:%s", what, seen));
    $display("%s: %0d reads, %0d between, initialization ended at %0d:%s", what, values.size(), between,
             ready_rise_cycle - enable_cycle, seen);

    picture = make_picture(profile_fixed(1, 1, 0));
    queue_picture(picture);
    hold_macroblock(picture, 0);
    barrier(what);
    finish_session(what);
  endtask

  // TEST: ENABLE, DISABLE AND CONFIGURATION
  task automatic test_modes();
    Picture first;
    Picture second;
    Picture third;
    Picture held;
    int     taken_before;
    bit     idle;
    bit     stalled;
    bit     pending;
    int     reader;
    int     between;
    int     long_path;
    set_fast_environment();
    junk_percent = 50;
    max_cycles = 60_000;

    // ENABLE cleared during the initialization: back to idle, the captured values discarded.
    configure(5, 7, 8'h44, RESET_STALL_LIMIT);
    apb_write(ADDRESS_CTRL, 32'd1, 1'b0);
    wait_cycles(300);
    apb_write(ADDRESS_CTRL, 32'd0, 1'b0);
    ready_earliest = 64'h7FFF_FFFF_FFFF_FFFF;
    wait_cycles(1200);
    read_status(idle, stalled, pending, reader);
    if (!idle) fail("modes: the core is not idle after ENABLE was cleared during the initialization");
    start_session(3, 2, 8'h45, RESET_STALL_LIMIT);
    first = make_picture(profile_fixed(1, 6, 3));
    queue_picture(first);
    hold_macroblock(first, first.count - 1);
    wait_init("modes: new size");
    barrier("modes: new size");
    check_status("modes: new size", 1'b0);
    finish_session("modes: new size");

    // Exactly DESC_QUEUE_DEPTH descriptors are taken while none can leave.
    start_session(5, 5, 8'h46, RESET_STALL_LIMIT);
    first = make_picture(profile_fixed(25, 25, 1));
    second = make_picture(profile_fixed(25, 25, 1));
    third = make_picture(profile_fixed(25, 25, 1));
    for (int mb = 0; mb < 25; mb++) begin
      first.engine_of[mb] = mb % 2;
      second.engine_of[mb] = 3;
      third.engine_of[mb] = 2;
    end
    queue_records(first);
    queue_records(second);
    queue_records(third);
    queue_items(third);
    wait_init("modes: full queue");
    taken_before = accepted_total[2];
    wait_cycles(100);
    if (accepted_total[2] - taken_before != QUEUE_DEPTH) begin
      fail($sformatf("modes: %0d descriptors taken into a queue whose head must wait, DESC_QUEUE_DEPTH is %0d",
                     accepted_total[2] - taken_before, QUEUE_DEPTH));
    end
    check_counts("modes: full queue");
    if (desc_ready[2]) fail("modes: desc2_ready high with a full queue");
    hold_macroblock(third, third.count - 1);
    queue_items(first);
    queue_items(second);
    barrier("modes: full queue");
    finish_session("modes: full queue");

    // ENABLE cleared in mid-picture: configuration stays refused, and ENABLE set again keeps the
    // running configuration.
    start_session(6, 5, 8'h47, RESET_STALL_LIMIT);
    first = make_picture(profile_fixed(2, 8, 2));
    second = make_picture(profile_fixed(2, 8, 2));
    queue_picture(first);
    queue_picture(second);
    hold_macroblock(first, 14);
    hold_macroblock(second, second.count - 1);
    wait_init("modes: mid-picture");
    barrier("modes: mid-picture");
    apb_write(ADDRESS_CTRL, 32'd0, 1'b0);
    wait_cycles(20);
    apb_write(ADDRESS_PIC_SIZE, {17'd0, 7'd3, 1'b0, 7'd3}, 1'b1);
    apb_write(ADDRESS_RECORD_BASE, 32'h9900_0000, 1'b1);
    apb_write(ADDRESS_STALL_LIMIT, 32'd50, 1'b1);
    apb_read_expect(ADDRESS_PIC_SIZE, {17'd0, 7'd5, 1'b0, 7'd6}, "modes: PIC_SIZE after a refused write");
    apb_read_expect(ADDRESS_RECORD_BASE, 32'h4700_0000, "modes: RECORD_BASE after a refused write");
    apb_read_expect(ADDRESS_STALL_LIMIT, RESET_STALL_LIMIT, "modes: STALL_LIMIT after a refused write");
    read_status(idle, stalled, pending, reader);
    if (idle) fail("modes: STATUS.IDLE set in mid-picture");
    apb_write(ADDRESS_CTRL, 32'd1, 1'b0);
    apb_write(ADDRESS_PIC_SIZE, {17'd0, 7'd3, 1'b0, 7'd3}, 1'b1);
    wait_cycles(20);
    release_macroblock(first, 14);
    barrier("modes: re-enabled");
    check_status("modes: re-enabled", 1'b0);
    finish_session("modes: re-enabled");

    // ENABLE cleared with descriptors queued: the queues are emptied without counting, and the
    // engines and the core restart at picture 0. Picture 16 has number 0, so a descriptor left
    // behind would be taken for the new picture 0.
    start_session(2, 2, 8'h48, RESET_STALL_LIMIT);
    for (int k = 0; k < 18; k++) begin
      first = make_picture(profile_fixed(1, 4, rng.range(0, 2)));
      queue_picture(first);
      if (k == 15) begin
        held = first;
        hold_macroblock(first, 2);
      end
    end
    wait_init("modes: queued");
    barrier("modes: queued");
    wait_cycles(100);
    apb_write(ADDRESS_CTRL, 32'd0, 1'b0);
    wait_cycles(20);
    trim_after_picture(held.seq);
    release_macroblock(held, 2);
    wait_stream_empty(20_000, "modes: queued");
    wait_idle(20_000, "modes: queued");
    wait_cycles(100);
    check_counts("modes: queued");
    clear_scoreboard();
    start_session(3, 2, 8'h49, RESET_STALL_LIMIT);
    first = make_picture(profile_fixed(1, 6, 1));
    queue_picture(first);
    hold_macroblock(first, first.count - 1);
    wait_init("modes: after queued");
    barrier("modes: after queued");
    check_counts("modes: after queued");
    finish_session("modes: after queued");

    // A skip while idle has no effect on the next picture 0.
    apb_write(ADDRESS_SKIP, 32'd0, 1'b0);
    wait_skip_taken("modes: skip while idle");
    start_session(2, 3, 8'h4A, RESET_STALL_LIMIT);
    first = make_picture(profile_fixed(1, 6, 0));
    queue_picture(first);
    hold_macroblock(first, first.count - 1);
    wait_init("modes: after idle skip");
    barrier("modes: after idle skip");
    finish_session("modes: after idle skip");

    // READER_PICTURE steps back to 0 during the initialization. From 8 both paths have seven values
    // between, which the reads cannot all miss. From 15 and from 1 one of the paths is long.
    reader_picture_steps(8, between);
    if (between == 0) fail("modes: no READER_PICTURE value between 8 and 0 was read during the initialization");
    reader_picture_steps(15, between);
    long_path = between;
    reader_picture_steps(1, between);
    if (long_path + between == 0) fail("modes: no READER_PICTURE value between 15 or 1 and 0 was read");
    check_counts("modes: end");
  endtask

  // TEST: RESETS
  // Traffic with records in flight: several pictures of long records, with the sink stalling.
  task automatic start_traffic(int pictures_count);
    Picture picture;
    profile_t profile;
    profile = profile_fixed(2, 6, 20);
    profile.length_min = 8;
    profile.length_max = 40;
    for (int k = 0; k < pictures_count; k++) begin
      picture = make_picture(profile);
      queue_picture(picture);
      if (k == pictures_count - 1) hold_macroblock(picture, picture.count - 1);
    end
  endtask

  task automatic wait_records(int count);
    int target;
    target = records_seen + count;
    while (records_seen < target) @(cycle_event);
    wait_cycles(rng.range(0, 20));
  endtask

  // Core reset at each core cycle of the ENABLE crossing and of the fall of IDLE that follows. ENABLE
  // stays set, so the core initializes again after the reset and runs a picture.
  task automatic enable_core_resets();
    Picture picture;
    for (int k = 0; k < 16; k++) begin
      string what;
      what = $sformatf("resets: enable and core reset at %0d", k);
      configure(1, 1, 8'(8'h90 + k), RESET_STALL_LIMIT);
      enable_core();
      wait_cycles(k);
      pulse_core_reset(4.0 * period_ns);
      wait_init(what);
      picture = make_picture(profile_fixed(1, 1, 2));
      queue_picture(picture);
      wait_stream_empty(2000, what);
      check_status(what, 1'b0);
      apb_write(ADDRESS_CTRL, 32'd0, 1'b0);
      wait_idle(2000, what);
      check_stopped_picture(1, what);
      clear_scoreboard();
    end
  endtask

  // The reader waits at macroblock 0 of picture 1, with both counts above 0, when ENABLE is cleared.
  task automatic stop_at_picture_one(bit [7:0] base, string what);
    Picture picture;
    start_session(1, 1, base, RESET_STALL_LIMIT);
    wait_init(what);
    picture = make_picture(profile_fixed(1, 1, 1));
    queue_picture(picture);
    send_range_drops(rng.range(0, ENGINES - 1), 2);
    wait_stream_empty(2000, what);
    send_old_picture_drops(rng.range(0, ENGINES - 1), 3, 1);
    wait_quiet(40, 2000, what);
    check_counts(what);
    apb_write(ADDRESS_CTRL, 32'd0, 1'b0);
  endtask

  // Core reset at each core cycle of the rise of IDLE after the disable: the core stays idle, and
  // READER_PICTURE and the counts read 0 from the first read after the reset on.
  task automatic idle_core_resets();
    bit idle;
    bit stalled;
    bit pending;
    int reader;
    for (int k = 0; k < 20; k++) begin
      string what;
      what = $sformatf("resets: idle and core reset at %0d", k);
      stop_at_picture_one(8'(8'hA0 + k), what);
      wait_cycles(k);
      session_enabled = 1'b0;
      pulse_core_reset(4.0 * period_ns);
      engines_on = 1'b0;
      read_status(idle, stalled, pending, reader);
      if (!idle || stalled || pending || reader != 0) begin
        fail($sformatf("%s: first STATUS read shows IDLE %0b STALLED %0b SKIP_PENDING %0b READER_PICTURE %0d", what,
                       idle, stalled, pending, reader));
      end
      apb_read_expect(ADDRESS_DROP_RANGE, 32'd0, {what, ": DROP_RANGE"});
      apb_read_expect(ADDRESS_DROP_STALE, 32'd0, {what, ": DROP_STALE"});
      wait_cycles(40);
      read_status(idle, stalled, pending, reader);
      if (!idle || reader != 0) fail($sformatf("%s: IDLE %0b READER_PICTURE %0d later", what, idle, reader));
    end
  endtask

  // Register reset at each register cycle of the rise of IDLE: the core goes idle in picture 1, which
  // READER_PICTURE keeps, and the counts keep their values.
  task automatic idle_register_resets();
    bit idle;
    bit stalled;
    bit pending;
    int reader;
    for (int k = 0; k < 10; k++) begin
      string what;
      what = $sformatf("resets: idle and register reset at %0d", k);
      stop_at_picture_one(8'(8'hC0 + k), what);
      wait_pclk(k);
      pulse_register_reset(4.0 * pclk_period_ns);
      read_status(idle, stalled, pending, reader);
      if (stalled || pending || reader != 1) begin
        fail($sformatf("%s: first STATUS read shows STALLED %0b SKIP_PENDING %0b READER_PICTURE %0d", what, stalled,
                       pending, reader));
      end
      wait_idle(400, what);
      check_stopped_picture(1, what);
      check_counts(what);
      check_register_reset_values(what);
      clear_scoreboard();
    end
  endtask

  // Each reset alone, at its minimum length, at a random moment of traffic.
  task automatic random_moment_resets();
    for (int n = 0; n < 6; n++) begin
      string what;
      string kind;
      if (n % 2 == 0) kind = "core";
      else kind = "register";
      what = $sformatf("resets: %s reset at a random moment, pass %0d", kind, n);
      start_session(rng.range(2, 6), rng.range(1, 3), 8'(rng.next()), RESET_STALL_LIMIT);
      wait_init(what);
      // Drops go first, so that none is still queued when the core stops.
      send_range_drops(rng.range(0, ENGINES - 1), rng.range(0, 6));
      start_traffic(3);
      wait_cycles(rng.range(0, 800));
      if (n % 2 == 0) begin
        pulse_core_reset(4.0 * period_ns);
        send_range_drops(rng.range(0, ENGINES - 1), rng.range(0, 6));
        start_traffic(2);
        wait_init(what);
        barrier(what);
        check_counts(what);
        check_status(what, 1'b0);
        finish_session(what);
      end else begin
        pulse_register_reset(4.0 * pclk_period_ns);
        release_holds();
        wait_idle_at_boundary(60_000, what);
        check_register_reset_values(what);
        check_counts(what);
      end
    end
  endtask

  task automatic test_resets();
    bit [31:0] data;
    bit        error;
    bit        idle;
    bit        stalled;
    bit        pending;
    int        reader;
    set_fast_environment();
    recon_mode = 2;
    recon_percent = 80;
    junk_percent = 0;
    axi_interleave = 1'b1;
    axi_latency_max = 30;
    max_cycles = 200_000;

    // The run began with both resets at their minimum lengths.
    start_session(5, 3, 8'h61, RESET_STALL_LIMIT);
    start_traffic(2);
    wait_init("resets: first session");
    barrier("resets: first session");
    check_counts("resets: first session");

    // Core reset alone in mid-traffic, at its minimum length. The engines offer descriptors from the
    // first cycle after it, and the registers keep their values.
    release_holds();
    start_traffic(3);
    send_range_drops(1, 5);
    wait_records(8);
    pulse_core_reset(4.0 * period_ns);
    apb_read_expect(ADDRESS_DROP_RANGE, 32'd0, "resets: count after core reset");
    start_traffic(2);
    apb_read_expect(ADDRESS_CTRL, 32'd1, "resets: CTRL after core reset");
    apb_read_expect(ADDRESS_PIC_SIZE, {17'd0, 7'd3, 1'b0, 7'd5}, "resets: PIC_SIZE after core reset");
    apb_read_expect(ADDRESS_RECORD_BASE, 32'h6100_0000, "resets: RECORD_BASE after core reset");
    wait_init("resets: after core reset");
    barrier("resets: after core reset");
    check_counts("resets: after core reset");
    check_status("resets: after core reset", 1'b0);

    // Core reset during the map initialization, longer than the minimum.
    release_holds();
    start_traffic(1);
    wait_records(2);
    pulse_core_reset(4.0 * period_ns);
    start_traffic(2);
    wait_cycles(500);
    pulse_core_reset(13.0 * period_ns + 4.4);
    start_traffic(2);
    wait_init("resets: reset during initialization");
    barrier("resets: reset during initialization");
    check_counts("resets: reset during initialization");

    // A skip written while the core is in reset returns OKAY and has no effect.
    release_holds();
    assert_core_reset();
    apb_write(ADDRESS_SKIP, 32'd0, 1'b0);
    #(20.0);
    release_core_reset();
    start_traffic(2);
    wait_init("resets: skip during core reset");
    barrier("resets: skip during core reset");
    check_status("resets: skip during core reset", 1'b0);
    check_counts("resets: skip during core reset");

    // Register reset alone in mid-traffic, at its minimum length: the core finishes its picture and
    // goes idle, the counts stay. A read starts in the first cycle after the reset.
    release_holds();
    send_range_drops(2, 7);
    start_traffic(4);
    wait_records(6);
    pulse_register_reset(4.0 * pclk_period_ns);
    apb_read_expect(ADDRESS_PIC_SIZE, RESET_PIC_SIZE, "resets: first read after register reset");
    release_holds();
    wait_idle_at_boundary(60_000, "resets: register reset");
    check_register_reset_values("resets: after register reset");
    check_counts("resets: after register reset");

    // Both resets together in mid-traffic, at the longer minimum. A write starts in the first cycle
    // after them.
    start_session(7, 2, 8'h62, RESET_STALL_LIMIT);
    start_traffic(3);
    send_range_drops(0, 3);
    wait_init("resets: third session");
    wait_records(5);
    session_enabled = 1'b0;
    fork
      pulse_core_reset(4.0 * pclk_period_ns);
      begin
        #(0.7);
        presetn = 1'b0;
        #(4.0 * pclk_period_ns);
        release_register_reset();
      end
    join
    apb_access(1'b1, ADDRESS_PIC_SIZE, {17'd0, 7'd4, 1'b0, 7'd9}, data, error);
    if (error) fail("resets: write in the first cycle after both resets refused");
    apb_read_expect(ADDRESS_PIC_SIZE, {17'd0, 7'd4, 1'b0, 7'd9}, "resets: write after both resets");
    apb_read_expect(ADDRESS_CTRL, 32'd0, "resets: CTRL after both resets");
    wait_cycles(1200);
    read_status(idle, stalled, pending, reader);
    if (!idle || stalled || pending || reader != 0) begin
      fail($sformatf("resets: STATUS after both resets idle %0b stalled %0b pending %0b picture %0d", idle, stalled,
                     pending, reader));
    end
    engines_on = 1'b0;
    check_counts("resets: after both resets");

    // Register reset pulsed just after enable, at each register cycle of the enable crossing: the core
    // goes back to idle and never runs on a half-reset configuration.
    for (int k = 0; k < 8; k++) begin
      configure(9, 4, 8'h63, 1000);
      apb_write(ADDRESS_CTRL, 32'd1, 1'b0);
      wait_pclk(k);
      pulse_register_reset(4.0 * pclk_period_ns);
      ready_earliest = 64'h7FFF_FFFF_FFFF_FFFF;
      wait_cycles(INIT_CYCLES + 100);
      read_status(idle, stalled, pending, reader);
      if (!idle) fail($sformatf("resets: not idle after a register reset %0d cycles after enable", k));
      check_register_reset_values("resets: register reset after enable");
    end
    start_session(3, 3, 8'h64, RESET_STALL_LIMIT);
    start_traffic(2);
    wait_init("resets: after enable sweep");
    barrier("resets: after enable sweep");
    finish_session("resets: end");
    check_counts("resets: end");

    // Resets across the ENABLE and IDLE crossings, and at random moments
    enable_core_resets();
    idle_core_resets();
    idle_register_resets();
    random_moment_resets();
  endtask

  // TEST: RESETS ACROSS THE CLOCK-CROSSING HANDSHAKES
  task automatic stalled_small_picture(output Picture picture);
    picture = new(next_seq, session_width, session_height);
    next_seq++;
    for (int mb = 0; mb < picture.count; mb++) begin
      picture.slice_of[mb] = mb == picture.count - 1 ? 1 : 0;
      picture.filter_of[mb] = 1'b0;
      picture.engine_of[mb] = rng.range(0, ENGINES - 1);
      picture.length_of[mb] = rng.range(0, 3);
      picture.offset_of[mb] = next_offset;
      next_offset = next_offset + picture.length_of[mb] + 1;
    end
    mark_lost_slice(picture, 1);
    queue_picture(picture);
  endtask

  task automatic test_sweep();
    Picture    picture;
    bit [31:0] data;
    bit        idle;
    bit        stalled;
    bit        pending;
    int        reader;
    set_fast_environment();
    junk_percent = 30;
    max_cycles = 200_000;

    // Core reset at each core cycle of the skip handshake: a skip in flight is dropped.
    start_session(2, 2, 8'h71, RESET_STALL_LIMIT);
    wait_init("sweep: skip and core reset");
    for (int k = 0; k < 20; k++) begin
      stalled_small_picture(picture);
      barrier("sweep: skip and core reset");
      apb_write(ADDRESS_SKIP, 32'(picture.seq % 16), 1'b0);
      wait_cycles(k);
      pulse_core_reset(4.0 * period_ns);
      wait_pclk(6);
      read_status(idle, stalled, pending, reader);
      if (pending || reader != 0) begin
        fail($sformatf("sweep: SKIP_PENDING %0b READER_PICTURE %0d after a core reset at %0d", pending, reader, k));
      end
      for (int n = 0; n < 2; n++) begin
        picture = make_picture(profile_fixed(1, 2, 1));
        queue_picture(picture);
      end
      wait_init("sweep: skip and core reset");
      wait_stream_empty(5000, $sformatf("sweep: skip and core reset at %0d", k));
      wait_quiet(40, 2000, "sweep: skip and core reset");
      check_status($sformatf("sweep: skip and core reset at %0d", k), 1'b0);
      check_counts("sweep: skip and core reset");
    end
    picture = make_picture(profile_fixed(1, 2, 1));
    queue_picture(picture);
    hold_macroblock(picture, picture.count - 1);
    barrier("sweep: end of core reset sweep");
    finish_session("sweep: skip and core reset");

    // Register reset at each register cycle of the skip handshake: the skip is taken or dropped, and
    // the core goes idle at the end of the picture either way.
    for (int k = 0; k < 10; k++) begin
      start_session(2, 2, 8'h72, RESET_STALL_LIMIT);
      stalled_small_picture(picture);
      wait_init("sweep: skip and register reset");
      barrier("sweep: skip and register reset");
      trim_expectations(picture.seq, picture.count - 1);
      apb_write(ADDRESS_SKIP, 32'(picture.seq % 16), 1'b0);
      wait_pclk(k);
      pulse_register_reset(4.0 * pclk_period_ns);
      wait_pclk(30);
      // The skip completes its handshake and ends the picture, and the core stops at macroblock 0 of
      // the next one because ENABLE is clear.
      wait_idle(2000, $sformatf("sweep: skip and register reset at %0d", k));
      check_stopped_picture(picture.seq + 1, $sformatf("sweep: skip and register reset at %0d", k));
      check_register_reset_values("sweep: skip and register reset");
      check_counts("sweep: skip and register reset");
    end

    // Core reset at each core cycle of a count crossing: the count reads 0 after it.
    start_session(2, 2, 8'h73, RESET_STALL_LIMIT);
    wait_init("sweep: count and core reset");
    for (int k = 0; k < 16; k++) begin
      send_range_drops(rng.range(0, ENGINES - 1), 1);
      wait_engines_empty(100, "sweep: count and core reset");
      wait_cycles(k);
      pulse_core_reset(4.0 * period_ns);
      apb_read_expect(ADDRESS_DROP_RANGE, 32'd0, $sformatf("sweep: count right after a core reset at %0d", k));
      wait_pclk(20);
      apb_read_expect(ADDRESS_DROP_RANGE, 32'd0, $sformatf("sweep: count after a core reset at %0d", k));
      wait_init("sweep: count and core reset");
    end
    send_range_drops(0, 1);
    wait_engines_empty(100, "sweep: count and core reset");
    check_counts("sweep: count after the core reset sweep");

    // Register reset at each core cycle of a count crossing: the core keeps its count. The reader
    // waits in mid-picture, so that the cleared ENABLE does not stop the core.
    picture = plain_picture(0, 0);
    picture.lost[1] = 1'b1;
    queue_picture(picture);
    barrier("sweep: mid-picture");
    for (int k = 0; k < 16; k++) begin
      send_range_drops(rng.range(0, ENGINES - 1), 1);
      wait_engines_empty(100, "sweep: count and register reset");
      wait_cycles(k);
      pulse_register_reset(4.0 * pclk_period_ns);
      apb_write(ADDRESS_CTRL, 32'd1, 1'b0);
      apb_read(ADDRESS_DROP_RANGE, data);
      if (data != 32'(expected_range) && data != 32'(expected_range - 1) && data != 32'd0) begin
        fail($sformatf("sweep: count reads %0d after a register reset, core count %0d", data, expected_range));
      end
      wait_pclk(8);
      apb_read_expect(ADDRESS_DROP_RANGE, 32'(expected_range), $sformatf("sweep: count after a register reset at %0d", k));
    end
    picture = pictures[pictures.size() - 1];
    push_item(0, picture.descriptor(1), picture.seq, 1, KIND_NORMAL);
    picture = make_picture(profile_fixed(1, 2, 1));
    queue_picture(picture);
    hold_macroblock(picture, picture.count - 1);
    barrier("sweep: last picture");
    finish_session("sweep: end");
    check_counts("sweep: end");

    // Resets across the READER_PICTURE and STALLED crossings
    picture_core_resets();
    picture_register_resets();
    stalled_core_resets();
    stalled_register_resets();
  endtask

  // TEST: RESETS ACROSS THE STATUS CROSSINGS
  // A picture whose macroblock 1 is held, so that the reader waits there in mid-picture.
  task automatic held_picture(output Picture picture);
    picture = make_picture(profile_fixed(1, 3, 1));
    queue_picture(picture);
    hold_macroblock(picture, 1);
  endtask

  task automatic release_and_wait(Picture picture, int mb, string what);
    longint start;
    release_macroblock(picture, mb);
    start = cycle;
    while (!picture.sent[mb]) begin
      @(cycle_event);
      if (cycle - start > 200) begin
        fail($sformatf("%s: macroblock %0d of picture %0d was not taken", what, mb, picture.seq));
        return;
      end
    end
  endtask

  task automatic wait_ar(int picture_seq, int mb, string what);
    longint start;
    start = cycle;
    while (!(last_ar_picture == picture_seq && last_ar_mb == mb)) begin
      @(cycle_event);
      if (cycle - start > 400) begin
        fail($sformatf("%s: no read for macroblock %0d of picture %0d", what, mb, picture_seq));
        return;
      end
    end
  endtask

  // Core reset at each core cycle of a READER_PICTURE crossing, from picture 1 to 2: the picture reads
  // 0 from the first read after the reset on.
  task automatic picture_core_resets();
    Picture    picture;
    bit [31:0] values[$];
    longint    cycles[$];
    longint    accepted;
    bit        idle;
    bit        stalled;
    bit        pending;
    int        reader;
    start_session(3, 1, 8'h74, RESET_STALL_LIMIT);
    wait_init("sweep: picture and core reset");

    // The crossing must end inside the sweep.
    picture = make_picture(profile_fixed(1, 3, 1));
    queue_picture(picture);
    held_picture(picture);
    barrier("sweep: picture crossing");
    release_and_wait(picture, 1, "sweep: picture crossing");
    accepted = cycle;
    apb_read_stream(ADDRESS_STATUS, 16, values, cycles);
    foreach (values[k]) begin
      if (values[k][7:4] == 4'd2) begin
        $display("sweep: READER_PICTURE reads 2 from %0d cycles after the last descriptor of picture 1",
                 cycles[k] - accepted);
        if (cycles[k] - accepted > 24) fail("sweep: the READER_PICTURE crossing ends after the core reset sweep");
        break;
      end
      if (k == values.size() - 1) fail("sweep: READER_PICTURE did not reach 2");
    end
    wait_stream_empty(2000, "sweep: picture crossing");
    pulse_core_reset(4.0 * period_ns);
    wait_init("sweep: picture and core reset");

    for (int k = 0; k < 24; k++) begin
      string what;
      what = $sformatf("sweep: picture and core reset at %0d", k);
      picture = make_picture(profile_fixed(1, 3, 1));
      queue_picture(picture);
      held_picture(picture);
      barrier(what);
      check_status(what, 1'b0);
      release_and_wait(picture, 1, what);
      wait_cycles(k);
      pulse_core_reset(4.0 * period_ns);
      read_status(idle, stalled, pending, reader);
      if (reader != 0 || pending || stalled) begin
        fail($sformatf("%s: first STATUS read shows READER_PICTURE %0d SKIP_PENDING %0b STALLED %0b", what,
                       reader, pending, stalled));
      end
      wait_pclk(6);
      read_status(idle, stalled, pending, reader);
      if (reader != 0) fail($sformatf("%s: READER_PICTURE %0d after the reset", what, reader));
      wait_init(what);
    end
    picture = make_picture(profile_fixed(1, 3, 1));
    queue_picture(picture);
    hold_macroblock(picture, picture.count - 1);
    barrier("sweep: picture and core reset");
    finish_session("sweep: picture and core reset");
  endtask

  // Register reset at each register cycle of the same crossing: the reads show 1 or 2, the core
  // finishes picture 1 and stops at picture 2 since ENABLE is clear.
  task automatic picture_register_resets();
    Picture picture;
    bit     idle;
    bit     stalled;
    bit     pending;
    int     reader;
    for (int k = 0; k < 12; k++) begin
      string what;
      what = $sformatf("sweep: picture and register reset at %0d", k);
      start_session(3, 1, 8'(8'h75 + k), RESET_STALL_LIMIT);
      wait_init(what);
      picture = make_picture(profile_fixed(1, 3, 1));
      queue_picture(picture);
      held_picture(picture);
      barrier(what);
      release_and_wait(picture, 1, what);
      wait_pclk(k);
      pulse_register_reset(4.0 * pclk_period_ns);
      read_status(idle, stalled, pending, reader);
      if (reader != 1 && reader != 2) fail($sformatf("%s: first read shows READER_PICTURE %0d", what, reader));
      wait_stream_empty(2000, what);
      wait_idle(2000, what);
      check_stopped_picture(2, what);
      check_register_reset_values(what);
      clear_scoreboard();
    end
  endtask

  // Core reset at each core cycle around the rise of STALLED, the reader waiting for macroblock 0 from
  // the end of the initialization: STALLED reads 0 after the reset. The sweep runs from 4 cycles before
  // STALL_LIMIT to 15 after it.
  task automatic stalled_core_resets();
    localparam int LIMIT = 40;
    bit [31:0] values[$];
    longint    cycles[$];
    bit        idle;
    bit        stalled;
    bit        pending;
    int        reader;
    start_session(2, 1, 8'h80, LIMIT);
    wait_init("sweep: stalled and core reset");
    for (int k = 0; k < 20; k++) begin
      string what;
      what = $sformatf("sweep: stalled and core reset at %0d", k);
      wait_until_cycle(ready_rise_cycle + LIMIT - 4 + k);
      pulse_core_reset(4.0 * period_ns);
      wait_pclk(4);
      read_status(idle, stalled, pending, reader);
      if (stalled || pending || reader != 0) begin
        fail($sformatf("%s: STALLED %0b SKIP_PENDING %0b READER_PICTURE %0d after the reset", what, stalled, pending,
                       reader));
      end
      wait_init(what);
    end
    // The rise of STALLED and its crossing must lie inside the sweep.
    wait_until_cycle(ready_rise_cycle + LIMIT - 12);
    apb_read_stream(ADDRESS_STATUS, 12, values, cycles);
    foreach (values[k]) begin
      if (values[k][1]) begin
        $display("sweep: STALLED reads 1 from %0d cycles after desc_ready rose, STALL_LIMIT %0d",
                 cycles[k] - ready_rise_cycle, LIMIT);
        if (cycles[k] - ready_rise_cycle > LIMIT + 15) fail("sweep: the STALLED crossing ends after the core reset sweep");
        break;
      end
      if (k == values.size() - 1) fail("sweep: STALLED did not rise");
    end
    apb_write(ADDRESS_CTRL, 32'd0, 1'b0);
    wait_idle(2000, "sweep: stalled and core reset");
    clear_scoreboard();
  endtask

  // Register reset at each register cycle of the fall of STALLED, when the reader moves on, and of its
  // rise at the next macroblock, STALL_LIMIT cycles later. Every macroblock from 1 on is held and released one at a time, so that
  // the reader stays in mid-picture, where a cleared ENABLE does not stop it. ENABLE is set again at
  // once, and STALLED keeps following the core.
  task automatic stalled_register_resets();
    localparam int LIMIT = 200;
    Picture picture;
    bit     idle;
    bit     stalled;
    bit     pending;
    int     reader;
    start_session(28, 1, 8'h81, LIMIT);
    wait_init("sweep: stalled and register reset");
    picture = make_picture(profile_fixed(1, 4, 1));
    queue_picture(picture);
    for (int mb = 1; mb < picture.count; mb++) hold_macroblock(picture, mb);
    for (int k = 0; k < 24; k++) begin
      string what;
      string edge_name;
      bit    rising;
      rising = k >= 12;
      if (rising) edge_name = "rise";
      else edge_name = "fall";
      what = $sformatf("sweep: STALLED %s and register reset at %0d", edge_name, k % 12);
      wait_cycles(LIMIT + 40);
      check_stalled_now(1'b1, what);
      release_and_wait(picture, k + 1, what);
      if (rising) begin
        wait_ar(picture.seq, k + 1, what);
        wait_cycles(LIMIT - 8);
      end
      wait_pclk(k % 12);
      pulse_register_reset(4.0 * pclk_period_ns);
      apb_write(ADDRESS_CTRL, 32'd1, 1'b0);
      wait_pclk(4);
      read_status(idle, stalled, pending, reader);
      if (idle || stalled != rising || reader != picture.seq % 16) begin
        fail($sformatf("%s: IDLE %0b STALLED %0b READER_PICTURE %0d, expected 0 %0b %0d", what, idle, stalled,
                       reader, rising, picture.seq % 16));
      end
    end
    release_holds();
    picture = make_picture(profile_fixed(1, 4, 1));
    queue_picture(picture);
    hold_macroblock(picture, picture.count - 1);
    barrier("sweep: stalled and register reset");
    finish_session("sweep: stalled and register reset");
  endtask

  // TEST: SKIP ACROSS RESETS
  localparam int RESET_CORE = 0;
  localparam int RESET_REGISTER = 1;
  localparam int RESET_BOTH = 2;
  localparam int RESET_CORE_HELD = 3;

  localparam int PHASE_WRITTEN = 0;
  localparam int PHASE_PENDING = 1;
  localparam int PHASE_CLEARED = 2;
  localparam int PHASE_COMPLETED = 3;

  // After a reset the reader waits in picture 0 at macroblock 3, which is never sent, with macroblocks 4
  // and 5 filed behind it. A skip left over from before the reset would have moved it on by then.
  task automatic skip_after_reset(string what);
    Picture picture;
    picture = make_picture(profile_fixed(1, 3, 1));
    picture.lost[3] = 1'b1;
    queue_picture(picture);
    barrier(what);
    wait_cycles(100);
    check_status({what, ": before the new skip"}, 1'b0);
    check_counts({what, ": before the new skip"});

    // The new skip ends picture 0 at macroblock 3, so macroblocks 4 and 5 produce no record, and
    // macroblock 3 sent late is dropped as stale.
    skip_stalled(picture, {what, ": new skip"});
    send_lost_late(picture);
  endtask

  // Core reset with clk held low from its assertion on. The register side leaves reset while the core
  // side has seen no clk edge since, and STATUS and the counts must then already read the core's reset
  // state. rst_n is asserted again before clk restarts, for an ordinary release through the synchronizer.
  task automatic held_clock_core_reset(string what);
    bit idle;
    bit stalled;
    bit pending;
    int reader;

    assert_core_reset();
    clk_held = 1'b1;
    #(4.0 * period_ns);
    rst_n = 1'b1;

    // the reset synchronizer, then the status synchronizers, two pclk edges each
    wait_pclk(6);
    read_status(idle, stalled, pending, reader);
    if (!idle || stalled || pending || reader != 0) begin
      fail($sformatf("%s: STATUS with clk held after the reset shows IDLE %0b STALLED %0b SKIP_PENDING %0b READER_PICTURE %0d",
                     what, idle, stalled, pending, reader));
    end
    check_counts({what, ": clk held"});

    rst_n = 1'b0;
    clk_held = 1'b0;
    #(4.0 * period_ns);
    release_core_reset();
  endtask

  task automatic skip_reset_pass(int kind, int phase, bit [7:0] base, string what);
    Picture    picture;
    int        position;
    bit [31:0] data;
    bit        error;
    bit        idle;
    bit        stalled;
    bit        pending;
    int        reader;

    // reader waiting in picture R
    stalled_small_picture(picture);
    barrier(what);
    position = picture.count - 1;
    expected_stale += skip_drops(picture, position);
    trim_expectations(picture.seq, position);
    $display("%s: skip of picture %0d at cycle %0d", what, picture.seq, cycle);

    // skip, then the reset in its phase
    if (phase == PHASE_COMPLETED) begin
      // presetn falls inside the pclk cycle that follows the edge on which the SKIP write completed
      fork
        apb_write(ADDRESS_SKIP, 32'(picture.seq % 16), 1'b0);
        begin
          @(posedge pclk iff (apb_psel && apb_penable && apb_pready));
          #(pclk_period_ns * (0.1 + 0.08 * real'(rng.range(0, 9))));
          presetn = 1'b0;
        end
      join
    end else begin
      apb_write(ADDRESS_SKIP, 32'(picture.seq % 16), 1'b0);
    end
    if (phase == PHASE_PENDING) begin
      read_status(idle, stalled, pending, reader);
      if (!pending) fail({what, ": SKIP_PENDING is not set after the SKIP write"});
    end
    if (phase == PHASE_CLEARED) wait_skip_taken(what);

    case (kind)
      RESET_CORE, RESET_CORE_HELD: begin
        // The skip is dropped, the registers keep their values and the core initializes again.
        if (kind == RESET_CORE) pulse_core_reset(4.0 * period_ns);
        else held_clock_core_reset(what);
        read_status(idle, stalled, pending, reader);
        if (pending || reader != 0) begin
          fail($sformatf("%s: first STATUS read after the reset shows SKIP_PENDING %0b READER_PICTURE %0d", what,
                         pending, reader));
        end
        // a skip during the initialization has no effect
        apb_write(ADDRESS_SKIP, 32'd0, 1'b0);
        wait_skip_taken({what, ": skip during the initialization"});
        apb_read_expect(ADDRESS_CTRL, 32'd1, {what, ": CTRL"});
        apb_read_expect(ADDRESS_PIC_SIZE, {17'd0, 7'(session_height), 1'b0, 7'(session_width)}, {what, ": PIC_SIZE"});
        check_counts(what);
        wait_init(what);
      end
      RESET_REGISTER: begin
        // The skip completes its handshake and ends the picture, and the core stops at macroblock 0 of
        // the next one because ENABLE is clear. The same skip written again at once is refused while
        // the first is pending, and has no effect otherwise. After a write that had completed as the reset
        // fell, nothing is written again, so only the first skip can end the picture.
        if (phase == PHASE_COMPLETED) begin
          #(4.0 * pclk_period_ns);
          release_register_reset();
          check_register_reset_values(what);
          wait_idle(2000, what);
          check_stopped_picture(picture.seq + 1, what);
          wait_skip_taken(what);
          check_counts(what);
          start_session(3, 2, base, RESET_STALL_LIMIT);
          wait_init(what);
          skip_after_reset(what);
          return;
        end
        pulse_register_reset(4.0 * pclk_period_ns);
        apb_access(1'b1, ADDRESS_SKIP, 32'(picture.seq % 16), data, error);
        $display("%s: SKIP written in the first cycle after the reset %s", what, error ? "refused" : "accepted");
        check_register_reset_values(what);
        wait_idle(2000, what);
        check_stopped_picture(picture.seq + 1, what);
        wait_skip_taken({what, ": skip after the reset"});
        check_counts(what);
        start_session(3, 2, base, RESET_STALL_LIMIT);
        wait_init(what);
      end
      default: begin
        // The core is idle after both resets, so a skip written at once has no effect.
        session_enabled = 1'b0;
        fork
          pulse_core_reset(4.0 * pclk_period_ns);
          pulse_register_reset(4.0 * pclk_period_ns);
        join
        engines_on = 1'b0;
        read_status(idle, stalled, pending, reader);
        if (pending || reader != 0) begin
          fail($sformatf("%s: first STATUS read after the resets shows SKIP_PENDING %0b READER_PICTURE %0d", what,
                         pending, reader));
        end
        apb_write(ADDRESS_SKIP, 32'd0, 1'b0);
        wait_skip_taken({what, ": skip while idle"});
        check_register_reset_values(what);
        check_counts(what);
        read_status(idle, stalled, pending, reader);
        if (!idle) fail({what, ": the core is not idle after both resets"});
        start_session(3, 2, base, RESET_STALL_LIMIT);
        wait_init(what);
      end
    endcase

    skip_after_reset(what);
  endtask

  task automatic test_skip_resets();
    string  reset_names [4];
    string  phase_names [3];
    Picture picture;
    int     pass;
    reset_names = '{"core", "register", "both", "core with clk held"};
    phase_names = '{"after the SKIP write", "while SKIP_PENDING is set", "after SKIP_PENDING clears"};
    set_fast_environment();
    junk_percent = 30;
    max_cycles = 40_000;

    start_session(3, 2, 8'h80, RESET_STALL_LIMIT);
    wait_init("skip_resets");
    pass = 0;
    for (int kind = RESET_CORE; kind <= RESET_CORE_HELD; kind++) begin
      for (int phase = PHASE_WRITTEN; phase <= PHASE_CLEARED; phase++) begin
        pass++;
        skip_reset_pass(kind, phase, 8'(8'h80 + pass),
                        $sformatf("skip_resets: %s reset %s", reset_names[kind], phase_names[phase]));
      end
    end
    for (int k = 0; k < 4; k++) begin
      pass++;
      skip_reset_pass(RESET_REGISTER, PHASE_COMPLETED, 8'(8'h80 + pass),
                      "skip_resets: register reset in the pclk cycle after the SKIP write completed");
    end

    picture = make_picture(profile_fixed(1, 3, 1));
    queue_picture(picture);
    hold_macroblock(picture, picture.count - 1);
    barrier("skip_resets: last picture");
    finish_session("skip_resets: end");
    check_counts("skip_resets: end");
  endtask

  // MAIN
  initial begin
    int seed_value;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    seed = 64'(seed_value);
    rng = new(64'(seed_value) * 64'd7919 + 64'd17);
    drive_rng = new(64'(seed_value) * 64'd104729 + 64'd3);
    $display("test %s seed %0d clk %0.3f ns pclk %0.3f ns", test_name, seed_value, period_ns, pclk_period_ns);
    initial_resets();
    case (test_name)
      "workload":    test_workload();
      "random":      test_random();
      "contention":  test_contention();
      "drops":       test_drops();
      "skip":        test_skip();
      "modes":       test_modes();
      "resets":      test_resets();
      "sweep":       test_sweep();
      "skip_resets": test_skip_resets();
      "cases":       test_cases();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(4);
    $display("test %s: %0d records, %0d beats, %0d cycles", test_name, records_seen, beats_seen, cycle);
    finish_run();
  end

endmodule
