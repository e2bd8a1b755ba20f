// Core state machine and raster reader that walks the index map and hands present entries to the fetch side.
module raster_reader (
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        cfg_enable,
  input  logic [6:0]  cfg_width,
  input  logic [6:0]  cfg_height,
  input  logic [7:0]  cfg_base,
  input  logic [23:0] cfg_stall_limit,
  input  logic        skip_valid,
  input  logic [3:0]  skip_picture,
  output logic        status_idle,
  output logic        status_stalled,
  output logic [3:0]  reader_picture,

  output logic [7:0]  cap_base,
  output logic [6:0]  cap_width,
  output logic        entry_valid,
  input  logic        entry_ready,
  output logic [12:0] entry_mb_addr,
  output logic [6:0]  entry_x,
  output logic [6:0]  entry_y,
  output logic [4:0]  entry_slot,
  output logic [5:0]  entry_length,
  output logic [19:0] entry_offset,
  input  logic        fetch_idle,

  output logic        queue_open_next,
  output logic        queue_flush,
  output logic [12:0] reader_position,
  output logic [13:0] slice_limit,
  output logic [12:0] picture_size,
  output logic        filing_active,
  output logic        sweeping,
  input  logic [7:0]  filing_bank,

  output logic [7:0]  reader_bank,
  output logic        reader_write,
  output logic [9:0]  reader_row,
  output logic        reader_bit,
  input  logic [31:0] read_data
);

  typedef enum logic [2:0] {
    IDLE  = 3'd0,
    INIT  = 3'd1,
    RUN   = 3'd2,
    SWEEP = 3'd3,
    DONE  = 3'd4
  } state_t;

  state_t      state;
  state_t      state_next;

  logic [6:0]  cap_height;
  logic [23:0] cap_stall_limit;
  logic [9:0]  init_row;
  logic [6:0]  position_x;
  logic [6:0]  position_y;
  logic [12:0] poll_address;
  logic        poll_done;
  logic        waiting;
  logic [2:0]  tag_valid;
  logic        result_valid;
  logic [31:0] result_data;
  logic [23:0] stall_count;
  logic [1:0]  drain_count;

  logic [12:0] last_address;
  logic        x_last;
  logic        at_last;
  logic        init_last;
  logic        start;
  logic        stop;
  logic        request_blocked;
  logic        poll_issued;
  logic        entry_held;
  logic        present;
  logic        absent;
  logic        skip_take;
  logic        take;
  logic        restart;
  logic        sweep_step;
  logic        advance;
  logic        picture_end;
  logic        tag_clear;
  logic        done_exit;
  logic [3:0]  slice_step;

  logic [12:0] position_next;
  logic [12:0] poll_address_next;
  logic        poll_done_next;
  logic [9:0]  init_row_next;
  logic [7:0]  reader_bank_next;
  logic        reader_write_next;
  logic [9:0]  reader_row_next;
  logic        reader_bit_next;

  // EVENTS
  assign last_address = picture_size - 13'd1;
  assign x_last = (position_x == cap_width - 7'd1);
  assign at_last = x_last & (position_y == cap_height - 7'd1);
  assign init_last = (init_row == 10'd1023);
  assign start = (state == IDLE) & cfg_enable;

  // The reader stops at a picture boundary, before it takes the first entry of a picture, once it sees
  // ENABLE clear.
  assign stop = (state == RUN) & (reader_position == 13'd0) & ~cfg_enable;

  assign request_blocked = |(filing_bank & reader_bank);
  assign poll_issued = (state == RUN) & ~reader_write & (|reader_bank) & ~request_blocked;
  assign entry_held = entry_valid & ~entry_ready;
  assign present = result_valid & (result_data[31] == reader_picture[0]);
  assign absent = result_valid & (result_data[31] != reader_picture[0]);
  assign skip_take = (state == RUN) & ~stop & skip_valid & (skip_picture == reader_picture);
  assign take = (state == RUN) & ~stop & present & ~entry_held & ~skip_take;
  assign restart = (state == RUN) & result_valid & ~take & ~(waiting & absent);
  assign sweep_step = (state == SWEEP) & ~request_blocked;
  assign advance = take | sweep_step;
  assign picture_end = advance & at_last;
  assign tag_clear = restart | picture_end | skip_take | stop | (take & waiting);
  assign done_exit = (state == DONE) & (drain_count == 2'd3) & fetch_idle;

  // The reader keeps its slice S as the limit S + 16, whose low bits are those of S. The map keeps
  // slice[3:0] only, but slices are numbered in raster order and a filed head is less than 16 slices ahead
  // of the reader, so the step from the last slice read is exact modulo 16.
  assign slice_step = result_data[29:26] - slice_limit[3:0];

  // STATE
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (cfg_enable) begin
          state_next = INIT;
        end
      end
      INIT: begin
        if (!cfg_enable) begin
          state_next = IDLE;
        end else if (init_last) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (stop) begin
          state_next = DONE;
        end else if (skip_take) begin
          state_next = SWEEP;
        end
      end
      SWEEP: begin
        if (picture_end) begin
          state_next = RUN;
        end
      end
      DONE: begin
        if (done_exit) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign queue_open_next = (state_next == RUN) | (state_next == SWEEP) | (state_next == DONE);
  assign queue_flush = status_idle;

  // POSITION AND POLL ADDRESS
  always_comb begin
    if (start | picture_end) begin
      position_next = 13'd0;
    end else if (advance) begin
      position_next = reader_position + 13'd1;
    end else begin
      position_next = reader_position;
    end
  end

  // Polls run ahead of the position while entries are present. Once the entry at the position is absent,
  // the reader polls that entry alone in every cycle, and polls ahead again after it is taken.
  always_comb begin
    poll_address_next = poll_address;
    poll_done_next = poll_done;
    if ((state != RUN) | picture_end) begin
      poll_address_next = 13'd0;
      poll_done_next = 1'b0;
    end else if (take & waiting) begin
      poll_address_next = position_next;
      poll_done_next = 1'b0;
    end else if (restart) begin
      poll_address_next = reader_position;
      poll_done_next = 1'b0;
    end else if (poll_issued & ~waiting) begin
      if (poll_address == last_address) begin
        poll_done_next = 1'b1;
      end else begin
        poll_address_next = poll_address + 13'd1;
      end
    end
  end

  always_comb begin
    if (start) begin
      init_row_next = 10'd0;
    end else if (state == INIT) begin
      init_row_next = init_row + 10'd1;
    end else begin
      init_row_next = init_row;
    end
  end

  // MAP REQUEST
  // Polls stop while the fetch side holds an entry back, since their results could not be taken.
  always_comb begin
    reader_bank_next = 8'd0;
    reader_write_next = 1'b0;
    reader_row_next = reader_row;
    reader_bit_next = reader_bit;
    case (state_next)
      INIT: begin
        reader_bank_next = 8'hFF;
        reader_write_next = 1'b1;
        reader_row_next = init_row_next;
        reader_bit_next = 1'b1;
      end
      RUN: begin
        if (!poll_done_next & !entry_held) begin
          reader_bank_next[poll_address_next[2:0]] = 1'b1;
          reader_row_next = poll_address_next[12:3];
        end
      end
      SWEEP: begin
        reader_bank_next[position_next[2:0]] = 1'b1;
        reader_write_next = 1'b1;
        reader_row_next = position_next[12:3];
        reader_bit_next = reader_picture[0];
      end
      default: begin
      end
    endcase
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      status_idle <= 1'b1;
      filing_active <= 1'b0;
      sweeping <= 1'b0;
      init_row <= 10'd0;
      reader_position <= 13'd0;
      poll_address <= 13'd0;
      poll_done <= 1'b0;
      waiting <= 1'b0;
      reader_bank <= 8'd0;
      reader_write <= 1'b0;
      reader_row <= 10'd0;
      reader_bit <= 1'b0;
      tag_valid <= 3'd0;
      result_valid <= 1'b0;
      drain_count <= 2'd0;
    end else begin
      state <= state_next;
      status_idle <= (state_next == IDLE);
      // Heads wait in the first cycle of a picture, whose classification still compares them with the
      // picture just finished
      filing_active <= ((state_next == RUN) | (state_next == SWEEP)) & ~picture_end;
      sweeping <= (state_next == SWEEP);
      init_row <= init_row_next;
      reader_position <= position_next;
      poll_address <= poll_address_next;
      poll_done <= poll_done_next;
      waiting <= (state == RUN) & ~picture_end & ~take & (waiting | absent);
      reader_bank <= reader_bank_next;
      reader_write <= reader_write_next;
      reader_row <= reader_row_next;
      reader_bit <= reader_bit_next;
      // A result that is not taken clears every poll behind it, except the polls of the same entry while
      // waiting, so each valid result belongs to the entry at the position.
      tag_valid[0] <= poll_issued & ~tag_clear;
      tag_valid[1] <= tag_valid[0] & ~tag_clear;
      tag_valid[2] <= tag_valid[1] & ~tag_clear;
      result_valid <= tag_valid[2] & ~tag_clear;
      // The fetch side may still show idle for two cycles after it takes the last entry
      if ((state != DONE) | entry_valid) begin
        drain_count <= 2'd0;
      end else if (drain_count != 2'd3) begin
        drain_count <= drain_count + 2'd1;
      end
    end
  end

  // READ RESULT
  always_ff @(posedge clk) begin
    result_data <= read_data;
  end

  // CAPTURED CONFIGURATION
  // The picture size is summed during the initialization, one row of macroblocks a cycle.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cap_width <= 7'd0;
      cap_height <= 7'd0;
      cap_base <= 8'd0;
      cap_stall_limit <= 24'd0;
      picture_size <= 13'd0;
    end else if (start) begin
      cap_width <= cfg_width;
      cap_height <= cfg_height;
      cap_base <= cfg_base;
      cap_stall_limit <= cfg_stall_limit;
      picture_size <= 13'd0;
    end else if ((state == INIT) & (init_row < {3'd0, cap_height})) begin
      picture_size <= picture_size + {6'd0, cap_width};
    end
  end

  // PICTURE, COUNTERS AND SLICE
  // The picture number returns to 0 during the initialization by single steps, because it crosses into
  // the register clock in Gray code.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reader_picture <= 4'd0;
      position_x <= 7'd0;
      position_y <= 7'd0;
      slice_limit <= 14'd16;
    end else begin
      if (picture_end | ((state == INIT) & (reader_picture != 4'd0))) begin
        reader_picture <= reader_picture + 4'd1;
      end
      if (start | picture_end) begin
        position_x <= 7'd0;
        position_y <= 7'd0;
      end else if (advance & x_last) begin
        position_x <= 7'd0;
        position_y <= position_y + 7'd1;
      end else if (advance) begin
        position_x <= position_x + 7'd1;
      end
      if (start | picture_end) begin
        slice_limit <= 14'd16;
      end else if (take) begin
        slice_limit <= slice_limit + {10'd0, slice_step};
      end
    end
  end

  // STALL DETECTION
  // Cycles in which the fetch side holds an entry back are not counted as waiting on the map.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stall_count <= 24'd0;
      status_stalled <= 1'b0;
    end else begin
      if ((state != RUN) | take) begin
        stall_count <= 24'd0;
      end else if (!entry_held & (stall_count != 24'hFF_FFFF)) begin
        stall_count <= stall_count + 24'd1;
      end
      status_stalled <= (state == RUN) & (stall_count > cap_stall_limit);
    end
  end

  // ENTRY HAND-OFF
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      entry_valid <= 1'b0;
      entry_mb_addr <= 13'd0;
      entry_x <= 7'd0;
      entry_y <= 7'd0;
      entry_slot <= 5'd0;
      entry_length <= 6'd0;
      entry_offset <= 20'd0;
    end else if (take) begin
      entry_valid <= 1'b1;
      entry_mb_addr <= reader_position;
      entry_x <= position_x;
      entry_y <= position_y;
      entry_slot <= result_data[30:26];
      entry_length <= result_data[25:20];
      entry_offset <= result_data[19:0];
    end else if (entry_ready) begin
      entry_valid <= 1'b0;
    end
  end

endmodule
