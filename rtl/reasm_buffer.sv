// Reassembly buffer port shared by fill writes and drain reads, with each read's tag delayed to its data.
module reasm_buffer (
  input  logic         clk,
  input  logic         core_rst_n,

  input  logic         fill_write,
  input  logic [8:0]   fill_row,
  input  logic [127:0] fill_data,

  input  logic         drain_read,
  input  logic [8:0]   drain_row,
  input  logic         drain_sop,
  input  logic         drain_eop,
  input  logic [12:0]  drain_mb_addr,
  input  logic [3:0]   drain_avail,
  input  logic         drain_filter_across,

  output logic         land_valid,
  output logic [127:0] land_data,
  output logic         land_sop,
  output logic         land_eop,
  output logic [12:0]  land_mb_addr,
  output logic [3:0]   land_avail,
  output logic         land_filter_across
);

  logic        port_select;
  logic [8:0]  port_row;

  logic        read_valid;
  logic [19:0] read_tag;
  logic        land_tag_valid;
  logic [19:0] land_tag;

  // PORT
  // The fetch scheduler never asks for a fill write and a drain read in the same cycle.
  assign port_select = fill_write | drain_read;
  assign port_row = drain_read ? drain_row : fill_row;

  buffer_sram u_sram (
    .clk       (clk),
    .select    (port_select),
    .write     (fill_write),
    .row       (port_row),
    .write_data(fill_data),
    .read_data (land_data)
  );

  // READ TAG PIPELINE
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
      read_tag <= '0;
      land_tag_valid <= 1'b0;
      land_tag <= '0;
    end else begin
      read_valid <= drain_read;
      read_tag <= {drain_filter_across, drain_avail, drain_mb_addr, drain_eop, drain_sop};
      land_tag_valid <= read_valid;
      land_tag <= read_tag;
    end
  end

  assign land_valid = land_tag_valid;
  assign land_sop = land_tag[0];
  assign land_eop = land_tag[1];
  assign land_mb_addr = land_tag[14:2];
  assign land_avail = land_tag[18:15];
  assign land_filter_across = land_tag[19];

endmodule
