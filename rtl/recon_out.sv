// Registered reconstruction stream with a three-beat skid behind the output register.
module recon_out (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         land_valid,
  input  logic [127:0] land_data,
  input  logic         land_sop,
  input  logic         land_eop,
  input  logic [12:0]  land_mb_addr,
  input  logic [3:0]   land_avail,
  input  logic         land_filter_across,

  input  logic         drain_read,
  output logic         drain_room,
  output logic         output_empty,

  output logic         recon_valid,
  input  logic         recon_ready,
  output logic [127:0] recon_data,
  output logic         recon_sop,
  output logic         recon_eop,
  output logic [12:0]  recon_mb_addr,
  output logic [3:0]   recon_avail,
  output logic         recon_filter_across
);

  localparam int BEAT_BITS = 148;
  localparam int SKID_DEPTH = 3;
  localparam int GATE_BITS = 8;
  localparam int GATES = (BEAT_BITS + GATE_BITS - 1) / GATE_BITS;
  localparam logic [2:0] CREDITS = 3'd4;

  logic [BEAT_BITS-1:0] land_beat;
  logic [BEAT_BITS-1:0] output_beat;
  logic [BEAT_BITS-1:0] skid_beat [SKID_DEPTH];
  logic [BEAT_BITS-1:0] skid_head;

  logic       output_load;
  logic       skid_pop;
  logic       skid_push;
  logic [1:0] skid_count;
  logic [1:0] skid_read;
  logic [1:0] skid_write;

  logic [2:0] occupancy;
  logic       accepted;

  assign land_beat = {land_filter_across, land_avail, land_mb_addr, land_eop, land_sop, land_data};

  // SKID CONTROL
  // A landing beat goes straight to the output register when that is free and the skid is empty.
  assign output_load = ~recon_valid | recon_ready;
  assign skid_pop = output_load & (skid_count != 2'd0);
  assign skid_push = land_valid & ~(output_load & (skid_count == 2'd0));
  assign skid_head = skid_beat[skid_read];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      skid_count <= 2'd0;
      skid_read <= 2'd0;
      skid_write <= 2'd0;
    end else begin
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
      if (skid_pop) begin
        skid_read <= (skid_read == 2'd2) ? 2'd0 : skid_read + 2'd1;
      end
      if (skid_push) begin
        skid_write <= (skid_write == 2'd2) ? 2'd0 : skid_write + 2'd1;
      end
    end
  end

  // SKID ENTRIES
  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_entry
    logic entry_write;

    assign entry_write = skid_push & (skid_write == entry[1:0]);

    for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
      localparam int LOW = gate * GATE_BITS;
      localparam int HIGH = (LOW + GATE_BITS > BEAT_BITS) ? BEAT_BITS - 1 : LOW + GATE_BITS - 1;

      logic                gated_clk;
      logic [HIGH:LOW]     stored;

      clock_gate u_gate (
        .clk_in     (clk),
        .enable     (entry_write),
        .test_enable(scan_en),
        .clk_out    (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= land_beat[HIGH:LOW];
      end

      assign skid_beat[entry][HIGH:LOW] = stored;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      recon_valid <= 1'b0;
      output_beat <= '0;
    end else if (output_load) begin
      recon_valid <= (skid_count != 2'd0) | land_valid;
      if (skid_count != 2'd0) begin
        output_beat <= skid_head;
      end else if (land_valid) begin
        output_beat <= land_beat;
      end
    end
  end

  assign recon_data = output_beat[127:0];
  assign recon_sop = output_beat[128];
  assign recon_eop = output_beat[129];
  assign recon_mb_addr = output_beat[142:130];
  assign recon_avail = output_beat[146:143];
  assign recon_filter_across = output_beat[147];

  // CREDITS
  // A drain read holds a credit from its issue until the cycle after its beat is accepted. Four credits cover
  // the two-cycle buffer read, the output register and the registered acceptance, so the skid never
  // holds more than three beats and a burst runs at one read per cycle while recon_ready stays high.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      accepted <= 1'b0;
      occupancy <= 3'd0;
    end else begin
      accepted <= recon_valid & recon_ready;
      occupancy <= occupancy + {2'b00, drain_read} - {2'b00, accepted};
    end
  end

  assign drain_room = (occupancy != CREDITS) | accepted;
  assign output_empty = (occupancy == 3'd0);

endmodule
