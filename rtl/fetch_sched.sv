// Record fetch over AXI4 into eight reassembly slots that drain in allocation order.
module fetch_sched (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [7:0]   cap_base,

  input  logic         tagged_valid,
  output logic         tagged_ready,
  input  logic [12:0]  tagged_mb_addr,
  input  logic [5:0]   tagged_length,
  input  logic [19:0]  tagged_offset,
  input  logic [3:0]   tagged_avail,
  input  logic         tagged_filter_across,
  input  logic         avail_idle,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [31:0]  axi_araddr,
  output logic [2:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [2:0]   axi_rid,
  input  logic         axi_rlast,

  output logic         fill_write,
  output logic [8:0]   fill_row,
  output logic [127:0] fill_data,
  output logic         drain_read,
  output logic [8:0]   drain_row,
  output logic         drain_sop,
  output logic         drain_eop,
  output logic [12:0]  drain_mb_addr,
  output logic [3:0]   drain_avail,
  output logic         drain_filter_across,
  input  logic         drain_room,
  input  logic         output_empty,

  output logic         fetch_idle
);

  localparam int SLOTS = 8;
  localparam int TAG_BITS = 24;
  localparam int GATE_BITS = 8;
  localparam int GATES = TAG_BITS / GATE_BITS;

  logic [SLOTS-1:0]    in_use;
  logic [SLOTS-1:0]    filled;
  logic [5:0]          beat_count [SLOTS];
  logic [TAG_BITS-1:0] slot_tag [SLOTS];
  logic [TAG_BITS-1:0] new_tag;
  logic [2:0]          alloc_slot;
  logic                accept;

  logic                request_valid;
  logic                request_second;
  logic [2:0]          request_slot;
  logic [19:0]         request_offset;
  logic [5:0]          request_length;
  logic [6:0]          page_low;
  logic                crosses;
  logic [19:0]         burst_offset;
  logic [5:0]          burst_length;
  logic [3:0]          outstanding;
  logic                ar_load;
  logic [27:0]         ar_beat_addr;
  logic [5:0]          ar_length;

  logic                beat_accept;
  logic                burst_done;
  logic                skid0_valid;
  logic [2:0]          skid0_id;
  logic [127:0]        skid0_data;
  logic                skid1_valid;
  logic [2:0]          skid1_id;
  logic [127:0]        skid1_data;
  logic                skid_pop;
  logic                skid0_load;
  logic                skid1_load;
  logic                skid1_next_valid;

  logic [5:0]          head_count;
  logic [5:0]          head_length;
  logic                head_last;

  logic                drain_active;
  logic [2:0]          drain_slot;
  logic [5:0]          drain_beat;
  logic [TAG_BITS-1:0] drain_tag;
  logic [5:0]          drain_length;
  logic                drain_start;

  // SLOT ALLOCATION
  // Tag layout: {length, filter_across, avail, mb_addr}.
  assign tagged_ready = ~request_valid & ~in_use[alloc_slot];
  assign accept = tagged_valid & tagged_ready;
  assign new_tag = {tagged_length, tagged_filter_across, tagged_avail, tagged_mb_addr};

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      alloc_slot <= 3'd0;
    end else if (accept) begin
      alloc_slot <= alloc_slot + 3'd1;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_tag
    logic tag_write;

    assign tag_write = accept & (alloc_slot == slot[2:0]);

    for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
      logic                 gated_clk;
      logic [GATE_BITS-1:0] stored;

      clock_gate u_gate (
        .clk_in     (clk),
        .enable     (tag_write),
        .test_enable(scan_en),
        .clk_out    (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= new_tag[gate*GATE_BITS +: GATE_BITS];
      end

      assign slot_tag[slot][gate*GATE_BITS +: GATE_BITS] = stored;
    end
  end

  // READ REQUEST
  // A record that crosses a 4 KB page is read as two bursts with its slot's ID. The second starts on the next
  // page and wraps inside the 16 MB window. A record has at most 64 beats, so it can cross only when it
  // starts in the last quarter of a page, and both bursts then fit in six bits of length.
  assign page_low = {1'b0, request_offset[5:0]} + {1'b0, request_length};
  assign crosses = (&request_offset[7:6]) & page_low[6];
  assign burst_offset = request_second ? {request_offset[19:8] + 12'd1, 8'h00} : request_offset;
  assign burst_length = request_second ? page_low[5:0] : (crosses ? ~request_offset[5:0] : request_length);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
      request_second <= 1'b0;
      request_slot <= 3'd0;
      request_offset <= 20'd0;
      request_length <= 6'd0;
    end else if (accept) begin
      request_valid <= 1'b1;
      request_second <= 1'b0;
      request_slot <= alloc_slot;
      request_offset <= tagged_offset;
      request_length <= tagged_length;
    end else if (ar_load) begin
      request_valid <= ~request_second & crosses;
      request_second <= ~request_second & crosses;
    end
  end

  // ADDRESS CHANNEL
  // Bursts count as outstanding from the load of the address register to their last beat.
  assign ar_load = request_valid & (~axi_arvalid | axi_arready) & ~outstanding[3];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      axi_arvalid <= 1'b0;
      ar_beat_addr <= 28'd0;
      axi_arid <= 3'd0;
      ar_length <= 6'd0;
    end else if (ar_load) begin
      axi_arvalid <= 1'b1;
      ar_beat_addr <= {cap_base, burst_offset};
      axi_arid <= request_slot;
      ar_length <= burst_length;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  assign axi_araddr = {ar_beat_addr, 4'b0000};
  assign axi_arlen = {2'b00, ar_length};

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      outstanding <= 4'd0;
    end else begin
      outstanding <= outstanding + {3'b000, ar_load} - {3'b000, burst_done};
    end
  end

  // READ DATA CHANNEL
  // Two beat registers at the pins. The head goes to the buffer whenever no drain burst holds the port,
  // and axi_rready falls as soon as both registers will be full.
  assign beat_accept = axi_rvalid & axi_rready;
  assign skid_pop = skid0_valid & ~drain_active;
  assign skid0_load = ~skid0_valid | skid_pop;
  assign skid1_load = skid1_valid ? skid_pop : skid0_valid & ~skid_pop;
  assign skid1_next_valid = skid1_load ? beat_accept : skid1_valid;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      axi_rready <= 1'b0;
      burst_done <= 1'b0;
      skid0_valid <= 1'b0;
      skid1_valid <= 1'b0;
    end else begin
      axi_rready <= ~skid1_next_valid;
      burst_done <= beat_accept & axi_rlast;
      if (skid0_load) begin
        skid0_valid <= skid1_valid | beat_accept;
      end
      skid1_valid <= skid1_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (skid0_load) begin
      skid0_id <= skid1_valid ? skid1_id : axi_rid;
      skid0_data <= skid1_valid ? skid1_data : axi_rdata;
    end
    if (skid1_load) begin
      skid1_id <= axi_rid;
      skid1_data <= axi_rdata;
    end
  end

  // FILL
  assign head_count = beat_count[skid0_id];
  assign head_length = slot_tag[skid0_id][23:18];
  assign head_last = (head_count == head_length);

  assign fill_write = skid_pop;
  assign fill_row = {skid0_id, head_count};
  assign fill_data = skid0_data;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      filled <= '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        beat_count[slot] <= 6'd0;
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (accept && alloc_slot == slot[2:0]) begin
          beat_count[slot] <= 6'd0;
          filled[slot] <= 1'b0;
        end else if (fill_write && skid0_id == slot[2:0]) begin
          beat_count[slot] <= head_count + 6'd1;
          filled[slot] <= head_last;
        end
      end
    end
  end

  // DRAIN
  // A drain burst keeps the port from its first read to its last, pausing while the output stage has no room.
  assign drain_tag = slot_tag[drain_slot];
  assign drain_length = drain_tag[23:18];
  assign drain_start = ~drain_active & in_use[drain_slot] & filled[drain_slot];
  assign drain_read = drain_active & drain_room;
  assign drain_row = {drain_slot, drain_beat};
  assign drain_sop = (drain_beat == 6'd0);
  assign drain_eop = (drain_beat == drain_length);
  assign drain_mb_addr = drain_tag[12:0];
  assign drain_avail = drain_tag[16:13];
  assign drain_filter_across = drain_tag[17];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drain_active <= 1'b0;
      drain_slot <= 3'd0;
      drain_beat <= 6'd0;
    end else if (drain_start) begin
      drain_active <= 1'b1;
    end else if (drain_read) begin
      if (drain_eop) begin
        drain_active <= 1'b0;
        drain_slot <= drain_slot + 3'd1;
        drain_beat <= 6'd0;
      end else begin
        drain_beat <= drain_beat + 6'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_use <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (accept && alloc_slot == slot[2:0]) begin
          in_use[slot] <= 1'b1;
        end else if (drain_read && drain_eop && drain_slot == slot[2:0]) begin
          in_use[slot] <= 1'b0;
        end
      end
    end
  end

  // IDLE
  assign fetch_idle = avail_idle & ~(|in_use) & output_empty;

endmodule
