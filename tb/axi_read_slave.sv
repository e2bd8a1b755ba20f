`timescale 1ns/1ps

module axi_read_slave
  import mbr_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [31:0]  araddr,
  input  logic [2:0]   arid,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [2:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast,
  input  int           latency_min,
  input  int           latency_max,
  input  int           arready_percent,
  input  int           rvalid_percent,
  input  bit           interleave,
  input  bit           error_responses,
  input  bit [63:0]    seed
);

  typedef struct {
    bit [31:0] address;
    int        beats;
    longint    due;
  } pending_t;

  typedef pending_t pending_queue_t[$];

  pending_queue_t pending[SLOTS];
  Random          random_source;
  longint         cycle = 0;
  int             beat_index[SLOTS];
  int             current_id = -1;
  bit             saved_arvalid = 1'b0;
  bit             saved_arready = 1'b0;
  bit [31:0]      saved_araddr = 32'd0;
  bit [2:0]       saved_arid = 3'd0;
  bit [7:0]       saved_arlen = 8'd0;
  bit             saved_rvalid = 1'b0;
  bit             saved_rready = 1'b0;
  bit             edge_in_reset = 1'b1;

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = 128'd0;
    rid = 3'd0;
    rresp = 2'd0;
    rlast = 1'b0;
    for (int id = 0; id < SLOTS; id++) beat_index[id] = 0;
  end

  always @(posedge clk) edge_in_reset = !rst_n;

  // CHOOSE THE NEXT BEAT
  function automatic int pick_id();
    int eligible[$];
    for (int id = 0; id < SLOTS; id++) begin
      if (pending[id].size() != 0 && pending[id][0].due <= cycle) eligible.push_back(id);
    end
    if (eligible.size() == 0) return -1;
    if (!interleave && current_id >= 0 && beat_index[current_id] != 0) begin
      foreach (eligible[k]) begin
        if (eligible[k] == current_id) return current_id;
      end
    end
    if (interleave) return eligible[random_source.range(0, eligible.size() - 1)];
    begin
      int oldest;
      oldest = eligible[0];
      foreach (eligible[k]) begin
        if (pending[eligible[k]][0].due < pending[oldest][0].due) oldest = eligible[k];
      end
      return oldest;
    end
  endfunction

  // EACH CYCLE
  always begin
    @(negedge clk);
    cycle++;
    if (random_source == null) random_source = new(seed);

    if (!rst_n) begin
      for (int id = 0; id < SLOTS; id++) begin
        pending[id].delete();
        beat_index[id] = 0;
      end
      current_id = -1;
      arready = 1'b0;
      rvalid = 1'b0;
      saved_arvalid = 1'b0;
      saved_rvalid = 1'b0;
    end else begin
      if (!edge_in_reset && saved_arvalid && saved_arready) begin
        pending_t burst;
        burst.address = saved_araddr;
        burst.beats = int'(saved_arlen) + 1;
        burst.due = cycle + longint'(random_source.range(latency_min, latency_max));
        pending[saved_arid].push_back(burst);
      end

      if (!edge_in_reset && saved_rvalid && saved_rready) begin
        beat_index[current_id]++;
        if (beat_index[current_id] == pending[current_id][0].beats) begin
          beat_index[current_id] = 0;
          void'(pending[current_id].pop_front());
        end
      end

      arready = random_source.chance(arready_percent);

      if (rvalid && !(saved_rvalid && saved_rready)) begin
        // AXI keeps a presented beat until it is taken
      end else begin
        int id;
        id = -1;
        if (random_source.chance(rvalid_percent)) id = pick_id();
        if (id >= 0) begin
          current_id = id;
          rvalid = 1'b1;
          rid = 3'(id);
          rdata = record_word(pending[id][0].address + 32'(16 * beat_index[id]));
          rlast = beat_index[id] == pending[id][0].beats - 1;
          rresp = error_responses ? 2'(random_source.range(0, 3)) : 2'b00;
        end else begin
          rvalid = 1'b0;
          rid = 3'(random_source.next());
          rdata = {random_source.next(), random_source.next(), random_source.next(), random_source.next()};
          rlast = random_source.next() % 2 == 0;
          rresp = 2'(random_source.next());
        end
      end
    end

    #1;
    saved_arvalid = arvalid;
    saved_arready = arready;
    saved_araddr = araddr;
    saved_arid = arid;
    saved_arlen = arlen;
    saved_rvalid = rvalid;
    saved_rready = rready;
  end

endmodule
