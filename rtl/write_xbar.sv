// Write crossbar from the four queue heads to the eight index map banks.
module write_xbar (
  input  logic             clk,
  input  logic             core_rst_n,

  input  logic             filing_active,
  input  logic             sweeping,

  input  logic [3:0][9:0]  head_row,
  input  logic [3:0][7:0]  head_bank,
  input  logic [3:0]       head_picture_bit,
  input  logic [3:0][6:0]  head_slice,
  input  logic [3:0]       head_filter_across,
  input  logic [3:0][5:0]  head_length,
  input  logic [3:0][19:0] head_offset,
  input  logic [3:0]       head_request_current,
  input  logic [3:0]       head_request_next,
  input  logic [3:0]       head_current,
  input  logic [3:0]       head_drop_range,
  input  logic [3:0]       head_drop_stale,
  output logic [3:0]       pop,

  output logic [3:0]       issue_valid,
  output logic [3:0][7:0]  issue_bank,
  output logic [3:0][9:0]  issue_row,
  output logic [3:0][31:0] issue_data,
  output logic [7:0]       filing_bank,

  output logic [3:0]       slice_write,
  output logic [3:0][4:0]  slice_write_slot,
  output logic [3:0][6:0]  slice_write_value,
  output logic [3:0]       slice_write_filter,

  output logic             drop_range_inc,
  output logic             drop_stale_inc
);

  logic [3:0]      request;
  logic [3:0]      drop_range;
  logic [3:0]      drop_stale;
  logic [3:0]      drop_candidate;
  logic [3:0]      dropped;
  logic [7:0][3:0] bank_request;
  logic [7:0][3:0] bank_grant;
  logic [3:0]      granted;

  // HEAD CLASSIFICATION
  // From the cycle after the reader takes a skip command, heads of its picture are dropped rather than filed.
  assign request = {4{filing_active}} & ((head_request_current & ~{4{sweeping}}) | head_request_next);
  assign drop_range = {4{filing_active}} & head_drop_range;
  assign drop_stale = {4{filing_active}} & (head_drop_stale | (head_current & {4{sweeping}}));

  // BANK ARBITERS
  // Each bank grants the lowest-numbered engine that requests it. A head requests one bank only, so an
  // engine is granted at most once.
  for (genvar b = 0; b < 8; b++) begin : g_bank
    for (genvar e = 0; e < 4; e++) begin : g_engine
      assign bank_request[b][e] = request[e] & head_bank[e][b];
    end

    assign bank_grant[b][0] = bank_request[b][0];
    assign bank_grant[b][1] = bank_request[b][1] & ~bank_request[b][0];
    assign bank_grant[b][2] = bank_request[b][2] & ~(|bank_request[b][1:0]);
    assign bank_grant[b][3] = bank_request[b][3] & ~(|bank_request[b][2:0]);
  end

  always_comb begin
    granted = 4'd0;
    for (int b = 0; b < 8; b++) begin
      granted = granted | bank_grant[b];
    end
  end

  // DROPS
  // One head is dropped in a cycle, the lowest-numbered engine first, so a count moves by at most one.
  assign drop_candidate = drop_range | drop_stale;
  assign dropped[0] = drop_candidate[0];
  assign dropped[1] = drop_candidate[1] & ~drop_candidate[0];
  assign dropped[2] = drop_candidate[2] & ~(|drop_candidate[1:0]);
  assign dropped[3] = drop_candidate[3] & ~(|drop_candidate[2:0]);

  assign pop = granted | dropped;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_range_inc <= 1'b0;
      drop_stale_inc <= 1'b0;
    end else begin
      drop_range_inc <= |(dropped & drop_range);
      drop_stale_inc <= |(dropped & drop_stale);
    end
  end

  // ISSUE REGISTERS
  // The data fields load from the head in every cycle and are qualified by the valid bit, which keeps the
  // grant off the wide load enables.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issue_valid <= 4'd0;
      slice_write <= 4'd0;
    end else begin
      issue_valid <= granted;
      slice_write <= granted;
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_issue
    logic [4:0] slot;

    assign slot = {head_picture_bit[e], head_slice[e][3:0]};

    // Map entry: picture bit, slot, length, offset
    always_ff @(posedge clk) begin
      issue_bank[e] <= head_bank[e];
      issue_row[e] <= head_row[e];
      issue_data[e] <= {head_picture_bit[e], slot, head_length[e], head_offset[e]};
      slice_write_slot[e] <= slot;
      slice_write_value[e] <= head_slice[e];
      slice_write_filter[e] <= head_filter_across[e];
    end
  end

  // BUSY BANKS
  always_comb begin
    filing_bank = 8'd0;
    for (int e = 0; e < 4; e++) begin
      filing_bank = filing_bank | (issue_bank[e] & {8{issue_valid[e]}});
    end
  end

endmodule
