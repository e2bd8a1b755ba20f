// Descriptor queue of one entropy engine, with its head classified against the reader.
module desc_queue #(
  parameter int DESC_QUEUE_DEPTH = 12
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,

  input  logic        queue_open_next,
  input  logic        queue_flush,
  input  logic [3:0]  reader_picture,
  input  logic [12:0] reader_position,
  input  logic [13:0] slice_limit,
  input  logic [12:0] picture_size,

  input  logic        pop,
  output logic [9:0]  head_row,
  output logic [7:0]  head_bank,
  output logic        head_picture_bit,
  output logic [6:0]  head_slice,
  output logic        head_filter_across,
  output logic [5:0]  head_length,
  output logic [19:0] head_offset,
  output logic        head_request_current,
  output logic        head_request_next,
  output logic        head_current,
  output logic        head_drop_range,
  output logic        head_drop_stale
);

  // The head register holds one descriptor, so the storage keeps one fewer than the queue
  localparam int STORAGE_DEPTH = DESC_QUEUE_DEPTH - 1;
  localparam int DATA_BITS = 57;
  localparam int GATES = 8;
  localparam int HEAD_BITS = DATA_BITS + 10;
  localparam int HEAD_GATES = 9;

  typedef struct packed {
    logic [5:0]  length;
    logic [19:0] offset;
    logic        filter_across;
    logic [12:0] slice;
    logic [3:0]  picture;
    logic [12:0] mb_addr;
  } descriptor_t;

  descriptor_t          in_data;
  logic                 in_valid;
  logic                 accept;

  logic [DATA_BITS-1:0] storage [STORAGE_DEPTH];
  logic [3:0]           write_pointer;
  logic [3:0]           read_pointer;
  logic [4:0]           storage_count;
  logic                 storage_empty;
  logic                 store;
  logic                 read;
  logic [4:0]           held;
  logic                 full_now;
  logic                 full_after_accept;
  logic                 ready_next;

  descriptor_t          candidate;
  logic                 candidate_valid;
  logic [7:0]           candidate_bank;
  logic                 head_load;
  logic [HEAD_BITS-1:0] head_load_bits;
  logic [HEAD_BITS-1:0] head_bits;
  descriptor_t          head;

  logic                 head_valid;
  logic                 head_outside;
  logic                 head_slice_low;
  logic [3:0]           head_distance;
  logic                 head_inside_current;
  logic                 head_behind;
  logic                 head_slice_near;

  logic [3:0]           candidate_distance;
  logic                 candidate_inside_current;
  logic                 candidate_behind;
  logic                 candidate_slice_near;
  logic                 candidate_outside;
  logic                 candidate_slice_low;

  // INPUT REGISTER
  assign accept = desc_valid & desc_ready;

  always_ff @(posedge clk) begin
    in_data.length <= desc_data[57:52];
    in_data.offset <= desc_data[51:32];
    in_data.filter_across <= desc_data[30];
    in_data.slice <= desc_data[29:17];
    in_data.picture <= desc_data[16:13];
    in_data.mb_addr <= desc_data[12:0];
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  // STORAGE
  // The input register moves into the storage whenever the head is occupied, even when the head pops in
  // the same cycle, so that the storage clock enables never wait for the grant. If the storage was empty,
  // the popping head takes the same descriptor from the input register and the read drops the stored copy.
  assign storage_empty = (storage_count == 5'd0);
  assign store = in_valid & head_valid;
  assign read = head_valid & pop & (~storage_empty | in_valid);

  for (genvar i = 0; i < STORAGE_DEPTH; i++) begin : g_entry
    logic entry_enable;

    assign entry_enable = store & (write_pointer == 4'(i));

    for (genvar g = 0; g < GATES; g++) begin : g_gate
      localparam int LOW = g * DATA_BITS / GATES;
      localparam int HIGH = (g + 1) * DATA_BITS / GATES;

      logic                gated_clk;
      logic [HIGH-LOW-1:0] bits;

      clock_gate u_gate (
        .clk_in     (clk),
        .enable     (entry_enable),
        .test_enable(scan_en),
        .clk_out    (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        bits <= in_data[HIGH-1:LOW];
      end

      assign storage[i][HIGH-1:LOW] = bits;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      storage_count <= 5'd0;
    end else if (queue_flush) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      storage_count <= 5'd0;
    end else begin
      if (store) begin
        write_pointer <= (write_pointer == 4'(STORAGE_DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (read) begin
        read_pointer <= (read_pointer == 4'(STORAGE_DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      storage_count <= storage_count + {4'd0, store} - {4'd0, read};
    end
  end

  // READY
  // Ready rises again in the cycle after a pop, so it is computed from the pop and the accept of this cycle.
  assign held = storage_count + {4'd0, in_valid} + {4'd0, head_valid};
  assign full_now = (held >= 5'(DESC_QUEUE_DEPTH));
  assign full_after_accept = (held >= 5'(DESC_QUEUE_DEPTH - 1));
  assign ready_next = queue_open_next & (pop | ~(accept ? full_after_accept : full_now));

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= ready_next;
    end
  end

  // CANDIDATE HEAD
  // The storage is never read while it is empty, so an empty storage passes the input register. An empty
  // head loads only a real descriptor, which keeps the issue registers and the channel quiet.
  assign candidate = storage_empty ? in_data : descriptor_t'(storage[read_pointer]);
  assign candidate_valid = ~storage_empty | in_valid;
  assign head_load = pop | (~head_valid & candidate_valid);

  // CLASSIFICATION
  // The reader's state of this cycle is compared here and used by the arbiter in the next cycle. Within a
  // picture the reader only moves forward, so a one-cycle-old position or slice makes a head wait, never
  // file early. The reader holds every head in the first cycle of a picture.
  assign head_distance = head.picture - reader_picture;
  assign head_inside_current = ~head_outside & (head_distance == 4'd0);
  assign head_behind = (head.mb_addr < reader_position);
  assign head_slice_near = ({1'b0, head.slice} < slice_limit);

  assign candidate_distance = candidate.picture - reader_picture;
  assign candidate_inside_current = ~candidate_outside & (candidate_distance == 4'd0);
  assign candidate_behind = (candidate.mb_addr < reader_position);
  assign candidate_slice_near = ({1'b0, candidate.slice} < slice_limit);
  assign candidate_outside = (candidate.mb_addr >= picture_size);
  assign candidate_slice_low = (candidate.slice[12:4] == 9'd0);

  always_comb begin
    candidate_bank = 8'd0;
    candidate_bank[candidate.mb_addr[2:0]] = 1'b1;
  end

  // HEAD REGISTER
  // The head loads through its own clock gates, so the pop drives a few gate enables and the classification
  // flags rather than every data bit.
  assign head_load_bits = {candidate_slice_low, candidate_outside, candidate_bank, candidate};

  for (genvar g = 0; g < HEAD_GATES; g++) begin : g_head_gate
    localparam int LOW = g * HEAD_BITS / HEAD_GATES;
    localparam int HIGH = (g + 1) * HEAD_BITS / HEAD_GATES;

    logic                gated_clk;
    logic [HIGH-LOW-1:0] bits;

    clock_gate u_gate (
      .clk_in     (clk),
      .enable     (head_load),
      .test_enable(scan_en),
      .clk_out    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      bits <= head_load_bits[HIGH-1:LOW];
    end

    assign head_bits[HIGH-1:LOW] = bits;
  end

  assign head = head_bits[DATA_BITS-1:0];
  assign head_bank = head_bits[DATA_BITS+7:DATA_BITS];
  assign head_outside = head_bits[DATA_BITS+8];
  assign head_slice_low = head_bits[DATA_BITS+9];

  // HEAD OUTCOME
  // The flags give the head's row of the classification table, apart from the skip, which the arbiter
  // applies itself.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
      head_request_current <= 1'b0;
      head_request_next <= 1'b0;
      head_current <= 1'b0;
      head_drop_range <= 1'b0;
      head_drop_stale <= 1'b0;
    end else if (queue_flush) begin
      head_valid <= 1'b0;
      head_request_current <= 1'b0;
      head_request_next <= 1'b0;
      head_current <= 1'b0;
      head_drop_range <= 1'b0;
      head_drop_stale <= 1'b0;
    end else if (head_load) begin
      head_valid <= candidate_valid;
      head_request_current <= candidate_valid & candidate_inside_current & ~candidate_behind & candidate_slice_near;
      head_request_next <= candidate_valid & ~candidate_outside & (candidate_distance == 4'd1) & candidate_behind &
                           candidate_slice_low;
      head_current <= candidate_valid & candidate_inside_current;
      head_drop_range <= candidate_valid & candidate_outside;
      head_drop_stale <= candidate_valid & ((~candidate_outside & candidate_distance[3]) |
                                            (candidate_inside_current & candidate_behind));
    end else if (head_valid) begin
      head_request_current <= head_inside_current & ~head_behind & head_slice_near;
      head_request_next <= ~head_outside & (head_distance == 4'd1) & head_behind & head_slice_low;
      head_current <= head_inside_current;
      head_drop_stale <= (~head_outside & head_distance[3]) | (head_inside_current & head_behind);
    end
  end

  assign head_row = head.mb_addr[12:3];
  assign head_picture_bit = head.picture[0];
  assign head_slice = head.slice[6:0];
  assign head_filter_across = head.filter_across;
  assign head_length = head.length;
  assign head_offset = head.offset;

endmodule
