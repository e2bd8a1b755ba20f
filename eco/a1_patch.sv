// A1 changes as patch modules on A0 nets, mapped onto spare cells for the metal-only respin.

// GRANT RULE
// Takes the A0 request nets of engines 0 to 2, rebuilds engine 3's from its head flags, and drives the A0
// grant nets, by the same rule as the arbiter in write_xbar. The ranks depend on flops only and map apart
// from the request path, so that an A0 request net passes three cells to its grant. Synthesis can keep a grant
// only inverted on the net that its queue pops from. The binding then sets that engine's bit of INVERTED_GRANTS,
// and granted_n takes the net over.
module eco_grant #(
  parameter logic [3:0] INVERTED_GRANTS = 4'b0000
) (
  input  logic            clk,
  input  logic            core_rst_n,
  input  logic [2:0]      request_low,       // A0 request nets of engines 0 to 2
  input  logic            filing_active,
  input  logic            sweeping,
  input  logic            head_request_current_3,
  input  logic            head_request_next_3,
  input  logic [3:0][2:0] head_bank_number,
  output logic [3:0]      granted,
  output logic [3:0]      granted_n          // constant low for an engine whose bit is clear
);

  logic [3:0]      refused;
  logic [3:0]      refused_next;
  logic [1:0]      rotation;
  logic [3:0][3:0] beaten_by;

  eco_grant_rank u_rank (
    .head_bank_number (head_bank_number),
    .refused          (refused),
    .rotation         (rotation),
    .beaten_by        (beaten_by)
  );

  eco_grant_select u_select (
    .request_low            (request_low),
    .filing_active          (filing_active),
    .sweeping               (sweeping),
    .head_request_current_3 (head_request_current_3),
    .head_request_next_3    (head_request_next_3),
    .beaten_by              (beaten_by),
    .granted                (granted),
    .refused_next           (refused_next)
  );

  for (genvar e = 0; e < 4; e++) begin : g_engine
    if (INVERTED_GRANTS[e]) begin : g_inverted
      sg13g2_inv_1 u_granted_n (.A(granted[e]), .Y(granted_n[e]));
    end else begin : g_open
      assign granted_n[e] = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      refused <= 4'd0;
      rotation <= 2'd0;
    end else begin
      refused <= refused_next;
      rotation <= rotation + 2'd1;
    end
  end

endmodule

// Engine f beats engine e on a shared bank
module eco_grant_rank (
  input  logic [3:0][2:0] head_bank_number,
  input  logic [3:0]      refused,
  input  logic [1:0]      rotation,
  output logic [3:0][3:0] beaten_by
);

  function automatic logic ahead_in_rotation(input logic [1:0] first, input logic [1:0] second,
                                             input logic [1:0] start);
    return 2'(first - start) < 2'(second - start);
  endfunction

  for (genvar e = 0; e < 4; e++) begin : g_rank
    for (genvar f = 0; f < 4; f++) begin : g_other
      if (f == e) begin : g_self
        assign beaten_by[e][f] = 1'b0;
      end else begin : g_pair
        assign beaten_by[e][f] = (head_bank_number[f] == head_bank_number[e]) &
                                 (refused[f] ? (~refused[e] | ahead_in_rotation(2'(f), 2'(e), rotation))
                                             : (~refused[e] & (f < e)));
      end
    end
  end

endmodule

// Request path in kit cells, three cells from a request to its grant. With the terms n of the heads that
// beat engine e active low, the grant is request[e] & n1 & n2 & n3 and the refusal request[e] & ~granted[e].
module eco_grant_select (
  input  logic [2:0]      request_low,
  input  logic            filing_active,
  input  logic            sweeping,
  input  logic            head_request_current_3,
  input  logic            head_request_next_3,
  input  logic [3:0][3:0] beaten_by,
  output logic [3:0]      granted,
  output logic [3:0]      refused_next
);

  logic [3:0] request;
  logic       sweeping_n;
  logic       filing_active_n;
  logic       wants_3_n;

  // ENGINE 3 REQUEST
  sg13g2_inv_1 u_sweeping_n (.A(sweeping), .Y(sweeping_n));
  sg13g2_inv_1 u_filing_active_n (.A(filing_active), .Y(filing_active_n));
  sg13g2_a21oi_1 u_wants_3_n (.A1(head_request_current_3), .A2(sweeping_n), .B1(head_request_next_3), .Y(wants_3_n));
  sg13g2_nor2_1 u_request_3 (.A(wants_3_n), .B(filing_active_n), .Y(request[3]));

  assign request[2:0] = request_low;

  // GRANTS
  for (genvar e = 0; e < 4; e++) begin : g_engine
    localparam int F1 = (e + 1) % 4;
    localparam int F2 = (e + 2) % 4;
    localparam int F3 = (e + 3) % 4;

    logic term_1_n;
    logic term_2_n;
    logic term_3_n;
    logic first_n;
    logic others_n;
    logic request_n;

    sg13g2_nand2_1 u_term_1 (.A(request[F1]), .B(beaten_by[e][F1]), .Y(term_1_n));
    sg13g2_nand2_1 u_term_2 (.A(request[F2]), .B(beaten_by[e][F2]), .Y(term_2_n));
    sg13g2_nand2_1 u_term_3 (.A(request[F3]), .B(beaten_by[e][F3]), .Y(term_3_n));
    sg13g2_nand2_1 u_first (.A(request[e]), .B(term_1_n), .Y(first_n));
    sg13g2_nand2_1 u_others (.A(term_2_n), .B(term_3_n), .Y(others_n));
    sg13g2_nor2_1 u_granted (.A(first_n), .B(others_n), .Y(granted[e]));

    sg13g2_inv_1 u_request_n (.A(request[e]), .Y(request_n));
    sg13g2_nor2_1 u_refused (.A(request_n), .B(granted[e]), .Y(refused_next[e]));
  end

endmodule

// ERROR FLOP
// Beside the AXI R port. beat_taken_n is the A0 net that is low for an accepted R beat.
module eco_axi_error (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       beat_taken_n,
  input  logic [1:0] axi_rresp,
  output logic       axi_error
);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      axi_error <= 1'b0;
    end else if (!beat_taken_n && axi_rresp != 2'b00) begin
      axi_error <= 1'b1;
    end
  end

endmodule

// ERROR BIT IN CLK
module eco_error_core (
  input  logic clk,
  input  logic core_rst_n,
  input  logic axi_error,
  output logic axi_error_core
);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      axi_error_core <= 1'b0;
    end else begin
      axi_error_core <= axi_error;
    end
  end

endmodule

// ERROR BIT IN PCLK
// Two-flop synchronizer on the core reset seen in pclk, and bit 3 of the read data. The A0 next value of
// apb_prdata[3] is kept and the STATUS term is added to it, since no other register drives bit 3 on a
// STATUS read.
module eco_status_read (
  input  logic pclk,
  input  logic core_reset_seen_n,
  input  logic axi_error_core,
  input  logic read_respond_n,           // A0 net: low when a read response is registered this cycle
  input  logic status_selected,          // A0 net: apb_paddr is STATUS
  input  logic prdata_3_next,            // A0 net on the D pin of apb_prdata[3]
  output logic prdata_3_next_a1
);

  logic stage1;
  logic axi_error_seen;

  always_ff @(posedge pclk or negedge core_reset_seen_n) begin
    if (!core_reset_seen_n) begin
      stage1 <= 1'b0;
      axi_error_seen <= 1'b0;
    end else begin
      stage1 <= axi_error_core;
      axi_error_seen <= stage1;
    end
  end

  assign prdata_3_next_a1 = prdata_3_next | (~read_respond_n & status_selected & axi_error_seen);

endmodule
