`timescale 1ns/1ps

package mbr_tb_pkg;

  // CONSTANTS
  localparam int ENGINES = 4;
  localparam int QUEUE_DEPTH = 16;
  localparam int BANKS = 8;
  localparam int SLOTS = 8;
  localparam int INIT_CYCLES = 1024;
  localparam int WINDOW_UNITS = 1 << 20;
  localparam int PAGE_UNITS = 256;
  localparam int MAX_FAILURES = 20;

  localparam bit [7:0] ADDRESS_CTRL = 8'h00;
  localparam bit [7:0] ADDRESS_SKIP = 8'h04;
  localparam bit [7:0] ADDRESS_PIC_SIZE = 8'h08;
  localparam bit [7:0] ADDRESS_RECORD_BASE = 8'h0C;
  localparam bit [7:0] ADDRESS_STALL_LIMIT = 8'h10;
  localparam bit [7:0] ADDRESS_STATUS = 8'h14;
  localparam bit [7:0] ADDRESS_DROP_RANGE = 8'h18;
  localparam bit [7:0] ADDRESS_DROP_STALE = 8'h1C;

  localparam bit [31:0] RESET_PIC_SIZE = 32'h0000_4478;
  localparam bit [31:0] RESET_STALL_LIMIT = 32'h00FF_FFFF;

  // Engine list entries
  typedef enum int {
    KIND_NORMAL,
    KIND_RANGE,
    KIND_STALE,
    KIND_ERROR
  } kind_t;

  typedef struct {
    bit [63:0] data;
    int        picture_seq;
    int        mb;
    kind_t     kind;
    bit        hold;
  } engine_item_t;

  typedef struct {
    int        serial;
    int        picture_seq;
    int        mb;
    bit [3:0]  avail;
    bit        filter;
    bit [7:0]  base;
    int        offset;
    int        beats;
  } record_t;

  typedef struct {
    int        serial;
    int        picture_seq;
    int        mb;
    int        part;
    bit [31:0] address;
    int        beats;
  } burst_t;

  // FAILURE ACCOUNTING
  int unsigned failures = 0;
  longint now_ns = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0d ns: %s", now_ns, message);
  endfunction

  // RECORD MEMORY
  // Every 16-byte word of the record window holds a hash of its own byte address, so a beat
  // fetched from a wrong address or delivered for a wrong record shows as a data mismatch.
  function automatic bit [31:0] mix32(bit [31:0] value);
    bit [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic bit [127:0] record_word(bit [31:0] address);
    bit [127:0] word;
    for (int k = 0; k < 4; k++) begin
      word[32*k +: 32] = mix32(address ^ (32'h9E37_79B9 * (k + 1)));
    end
    return word;
  endfunction

  function automatic bit [31:0] beat_address(bit [7:0] base, int offset, int beat);
    bit [19:0] unit;
    unit = 20'(offset + beat);
    return {base, unit, 4'b0000};
  endfunction

  // DESCRIPTOR FORMAT
  function automatic bit [63:0] pack_descriptor(int mb, int picture, int slice, bit filter, int offset,
                                                int length);
    bit [63:0] data;
    data = 64'd0;
    data[12:0] = 13'(mb);
    data[16:13] = 4'(picture);
    data[29:17] = 13'(slice);
    data[30] = filter;
    data[51:32] = 20'(offset);
    data[57:52] = 6'(length);
    return data;
  endfunction

  // RANDOM NUMBERS
  // The bench keeps its own generators so that the stimulus does not depend on how a simulator
  // seeds $urandom.
  class Random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'd0) state = 64'd1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 32'd100) < percent;
    endfunction
  endclass

  // PICTURE
  class Picture;
    int seq;
    int width;
    int height;
    int count;
    int slice_of[];
    bit filter_of[];
    int engine_of[];
    int offset_of[];
    int length_of[];
    bit lost[];
    bit sent[];

    function new(int seq_value, int width_value, int height_value);
      seq = seq_value;
      width = width_value;
      height = height_value;
      count = width * height;
      slice_of = new[count];
      filter_of = new[count];
      engine_of = new[count];
      offset_of = new[count];
      length_of = new[count];
      lost = new[count];
      sent = new[count];
      for (int mb = 0; mb < count; mb++) begin
        lost[mb] = 1'b0;
        sent[mb] = 1'b0;
      end
    endfunction

    function bit same_slice(int mb, int neighbour);
      return slice_of[neighbour] % 128 == slice_of[mb] % 128;
    endfunction

    function bit [3:0] avail(int mb);
      int x;
      int y;
      bit [3:0] result;
      x = mb % width;
      y = mb / width;
      result = 4'b0000;
      if (x > 0) result[0] = same_slice(mb, mb - 1);
      if (y > 0) result[1] = same_slice(mb, mb - width);
      if (y > 0 && x < width - 1) result[2] = same_slice(mb, mb - width + 1);
      if (y > 0 && x > 0) result[3] = same_slice(mb, mb - width - 1);
      return result;
    endfunction

    function bit [63:0] descriptor(int mb);
      return pack_descriptor(mb, seq % 16, slice_of[mb], filter_of[mb], offset_of[mb], length_of[mb]);
    endfunction

    function int first_lost();
      for (int mb = 0; mb < count; mb++) begin
        if (lost[mb]) return mb;
      end
      return -1;
    endfunction
  endclass

endpackage
