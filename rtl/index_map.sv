// Index map of eight interleaved banks, each with its own port register and read register.
module index_map (
  input  logic             clk,
  input  logic             core_rst_n,

  input  logic [3:0]       issue_valid,
  input  logic [3:0][7:0]  issue_bank,
  input  logic [3:0][9:0]  issue_row,
  input  logic [3:0][31:0] issue_data,

  input  logic [7:0]       reader_bank,
  input  logic             reader_write,
  input  logic [9:0]       reader_row,
  input  logic             reader_bit,

  output logic [31:0]      read_data
);

  logic [7:0][31:0] bank_read_data;
  logic [7:0]       bank_read_valid;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [3:0]  filing_select;
    logic        filing;
    logic [9:0]  filing_row;
    logic [31:0] filing_data;
    logic        select;
    logic        write;
    logic [9:0]  row;
    logic [31:0] write_data;
    logic        read_pending;
    logic [31:0] macro_read_data;

    // PORT SELECTION
    // At most one issue register addresses a bank in a cycle. A filing write takes the port ahead of the
    // reader, which sees the same conflict and repeats its request.
    for (genvar e = 0; e < 4; e++) begin : g_engine
      assign filing_select[e] = issue_valid[e] & issue_bank[e][b];
    end

    assign filing = |filing_select;

    always_comb begin
      filing_row = 10'd0;
      filing_data = 32'd0;
      for (int e = 0; e < 4; e++) begin
        filing_row = filing_row | (issue_row[e] & {10{filing_select[e]}});
        filing_data = filing_data | (issue_data[e] & {32{filing_select[e]}});
      end
    end

    // BANK REGISTER
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        select <= 1'b0;
        write <= 1'b0;
      end else begin
        select <= filing | reader_bank[b];
        write <= filing | (reader_write & reader_bank[b]);
      end
    end

    always_ff @(posedge clk) begin
      if (filing) begin
        row <= filing_row;
        write_data <= filing_data;
      end else begin
        row <= reader_row;
        write_data <= {reader_bit, 31'd0};
      end
    end

    // BANK
    bank_sram u_bank (
      .clk       (clk),
      .select    (select),
      .write     (write),
      .row       (row),
      .write_data(write_data),
      .read_data (macro_read_data)
    );

    // READ VALID
    // The macro's data is registered in the cycle after the read, so the valid bit follows two edges behind
    // the bank register.
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        read_pending <= 1'b0;
        bank_read_valid[b] <= 1'b0;
      end else begin
        read_pending <= select & ~write;
        bank_read_valid[b] <= read_pending;
      end
    end

    assign bank_read_data[b] = macro_read_data & {32{bank_read_valid[b]}};
  end

  // READ BUS
  always_comb begin
    read_data = 32'd0;
    for (int b = 0; b < 8; b++) begin
      read_data = read_data | bank_read_data[b];
    end
  end

endmodule
