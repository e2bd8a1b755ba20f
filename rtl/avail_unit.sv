// Neighbour availability and slice filter flag for each macroblock, in reader order.
module avail_unit (
  input  logic            clk,
  input  logic            core_rst_n,
  input  logic            scan_en,
  input  logic [6:0]      cap_width,

  input  logic            entry_valid,
  output logic            entry_ready,
  input  logic [12:0]     entry_mb_addr,
  input  logic [6:0]      entry_x,
  input  logic [6:0]      entry_y,
  input  logic [4:0]      entry_slot,
  input  logic [5:0]      entry_length,
  input  logic [19:0]     entry_offset,

  input  logic [3:0]      slice_write,
  input  logic [3:0][4:0] slice_write_slot,
  input  logic [3:0][6:0] slice_write_value,
  input  logic [3:0]      slice_write_filter,

  output logic            tagged_valid,
  input  logic            tagged_ready,
  output logic [12:0]     tagged_mb_addr,
  output logic [5:0]      tagged_length,
  output logic [19:0]     tagged_offset,
  output logic [3:0]      tagged_avail,
  output logic            tagged_filter_across,
  output logic            avail_idle
);

  localparam int SLOTS = 32;
  localparam int COLUMNS = 120;
  localparam int ROW_BITS = COLUMNS * 7;
  localparam int GATE_BITS = 8;
  localparam int ROW_GATES = ROW_BITS / GATE_BITS;

  logic [7:0]          slice_entry [SLOTS];
  logic [7:0]          entry_slice;

  logic                lookup_valid;
  logic [12:0]         lookup_mb_addr;
  logic [5:0]          lookup_length;
  logic [19:0]         lookup_offset;
  logic                lookup_left;
  logic                lookup_above;
  logic                lookup_right;
  logic [6:0]          lookup_slice;
  logic                lookup_filter;
  logic                advance;

  logic [ROW_BITS-1:0] above_row;
  logic [ROW_BITS-1:0] above_next;
  logic [6:0]          left_slice;
  logic [6:0]          above_left_slice;
  logic [3:0]          avail;

  // SLICE TABLE
  // Heads that write one slot in the same cycle carry the same slice, so the ports are simply ORed.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [3:0] hit;
    logic [7:0] write_value;
    logic       gated_clk;
    logic [7:0] stored;

    for (genvar port = 0; port < 4; port++) begin : g_port
      assign hit[port] = slice_write[port] & (slice_write_slot[port] == slot[4:0]);
    end

    assign write_value = ({8{hit[0]}} & {slice_write_filter[0], slice_write_value[0]})
                       | ({8{hit[1]}} & {slice_write_filter[1], slice_write_value[1]})
                       | ({8{hit[2]}} & {slice_write_filter[2], slice_write_value[2]})
                       | ({8{hit[3]}} & {slice_write_filter[3], slice_write_value[3]});

    clock_gate u_gate (
      .clk_in     (clk),
      .enable     (|hit),
      .test_enable(scan_en),
      .clk_out    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= write_value;
    end

    assign slice_entry[slot] = stored;
  end

  // LOOKUP
  // The slot is read as the entry is taken. A later read could see the slot already rewritten for a slice
  // sixteen ahead, which the filing side allows once the reader has moved past this slice.
  assign entry_ready = ~lookup_valid;
  assign entry_slice = slice_entry[entry_slot];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lookup_valid <= 1'b0;
    end else if (entry_valid && entry_ready) begin
      lookup_valid <= 1'b1;
    end else if (advance) begin
      lookup_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid && entry_ready) begin
      lookup_mb_addr <= entry_mb_addr;
      lookup_length <= entry_length;
      lookup_offset <= entry_offset;
      lookup_left <= (entry_x != 7'd0);
      lookup_above <= (entry_y != 7'd0);
      lookup_right <= ({1'b0, entry_x} + 8'd1 != {1'b0, cap_width});
      lookup_slice <= entry_slice[6:0];
      lookup_filter <= entry_slice[7];
    end
  end

  // ROW ABOVE
  // A shift register of slice numbers, one stage a macroblock. The current slice enters at stage width - 1,
  // so stage 0 holds the slice above and stage 1 the slice above right. The slice above left has left the
  // register when the previous macroblock shifted, so it is kept in its own register.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    if (column == COLUMNS - 1) begin : g_last
      assign above_next[column*7 +: 7] = lookup_slice;
    end else begin : g_inner
      logic tap;

      assign tap = (cap_width == 7'(column + 1));
      assign above_next[column*7 +: 7] = tap ? lookup_slice : above_row[(column+1)*7 +: 7];
    end
  end

  for (genvar gate = 0; gate < ROW_GATES; gate++) begin : g_row_gate
    logic                 gated_clk;
    logic [GATE_BITS-1:0] stored;

    clock_gate u_gate (
      .clk_in     (clk),
      .enable     (advance),
      .test_enable(scan_en),
      .clk_out    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= above_next[gate*GATE_BITS +: GATE_BITS];
    end

    assign above_row[gate*GATE_BITS +: GATE_BITS] = stored;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      left_slice <= lookup_slice;
      above_left_slice <= above_row[6:0];
    end
  end

  // AVAILABILITY
  assign avail[0] = lookup_left & (left_slice == lookup_slice);
  assign avail[1] = lookup_above & (above_row[6:0] == lookup_slice);
  assign avail[2] = lookup_above & lookup_right & (above_row[13:7] == lookup_slice);
  assign avail[3] = lookup_above & lookup_left & (above_left_slice == lookup_slice);

  // TAGGED ENTRY
  assign advance = lookup_valid & (~tagged_valid | tagged_ready);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tagged_valid <= 1'b0;
    end else if (advance) begin
      tagged_valid <= 1'b1;
    end else if (tagged_ready) begin
      tagged_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      tagged_mb_addr <= lookup_mb_addr;
      tagged_length <= lookup_length;
      tagged_offset <= lookup_offset;
      tagged_avail <= avail;
      tagged_filter_across <= lookup_filter;
    end
  end

  assign avail_idle = ~lookup_valid & ~tagged_valid;

endmodule
