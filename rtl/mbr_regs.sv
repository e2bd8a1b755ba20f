// APB register block on pclk and every crossing between pclk and clk.
module mbr_regs (
  input  logic        pclk,
  input  logic        preset_sync_n,
  input  logic        core_reset_seen_n,
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        cfg_enable,
  output logic [6:0]  cfg_width,
  output logic [6:0]  cfg_height,
  output logic [7:0]  cfg_base,
  output logic [23:0] cfg_stall_limit,
  output logic        skip_valid,
  output logic [3:0]  skip_picture,

  input  logic        status_idle,
  input  logic        status_stalled,
  input  logic [3:0]  reader_picture,
  input  logic        drop_range_inc,
  input  logic        drop_stale_inc
);

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_SKIP = 8'h04;
  localparam logic [7:0] ADDR_PIC_SIZE = 8'h08;
  localparam logic [7:0] ADDR_RECORD_BASE = 8'h0C;
  localparam logic [7:0] ADDR_STALL_LIMIT = 8'h10;
  localparam logic [7:0] ADDR_STATUS = 8'h14;
  localparam logic [7:0] ADDR_DROP_RANGE = 8'h18;
  localparam logic [7:0] ADDR_DROP_STALE = 8'h1C;

  localparam logic [6:0] WIDTH_MAX = 7'd120;
  localparam logic [6:0] HEIGHT_MAX = 7'd68;
  localparam logic [23:0] STALL_LIMIT_RESET = 24'hFF_FFFF;

  function automatic logic [15:0] binary_to_gray(input logic [15:0] binary);
    binary_to_gray = binary ^ (binary >> 1);
  endfunction

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    gray_to_binary[15] = gray[15];
    for (int i = 14; i >= 0; i--) begin
      gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
    end
  endfunction

  logic        enable;
  logic [6:0]  width;
  logic [6:0]  height;
  logic [7:0]  base;
  logic [23:0] stall_limit;

  logic        skip_setup;
  logic        skip_accepted;
  logic        skip_written;
  logic [3:0]  skip_written_picture;
  logic        skip_busy;
  logic        skip_request;
  logic [3:0]  skip_picture_held;
  logic        skip_request_seen;
  logic        skip_ack;
  logic        skip_ack_seen;
  logic        skip_take;
  logic        skip_pending;

  logic        idle_core;
  logic        stalled_core;
  logic        idle_seen;
  logic        stalled_seen;

  logic [3:0]  picture_gray;
  logic [3:0]  picture_count;
  logic [15:0] drop_range_gray;
  logic [15:0] drop_stale_gray;
  logic [3:0]  picture_gray_seen;
  logic [15:0] drop_range_gray_seen;
  logic [15:0] drop_stale_gray_seen;
  logic [3:0]  picture_gray_read;
  logic [15:0] drop_range_gray_read;
  logic [15:0] drop_stale_gray_read;
  logic [3:0]  picture_seen;
  logic [15:0] drop_range_seen;
  logic [15:0] drop_stale_seen;

  // APB DECODE
  // The response is registered in the setup cycle and in every wait state,
  // so apb_prdata and apb_pslverr come from flops. The write is done when
  // the access completes, unless the registered response refused it.
  logic        transfer_done;
  logic        respond;
  logic        write_done;
  logic        config_locked;
  logic        width_legal;
  logic        height_legal;
  logic [31:0] read_data;
  logic        refused;

  assign transfer_done = apb_psel & apb_penable & apb_pready;
  assign respond = apb_psel & ~transfer_done;
  assign write_done = transfer_done & apb_pwrite & ~apb_pslverr;

  assign config_locked = enable | ~idle_seen;
  assign width_legal = (apb_pwdata[6:0] != 7'd0) & (apb_pwdata[6:0] <= WIDTH_MAX);
  assign height_legal = (apb_pwdata[14:8] != 7'd0) & (apb_pwdata[14:8] <= HEIGHT_MAX);

  assign skip_busy = skip_request | skip_ack_seen;
  assign skip_pending = skip_written | skip_busy;

  always_comb begin
    read_data = '0;
    refused = 1'b0;
    case (apb_paddr)
      ADDR_CTRL: begin
        read_data[0] = enable;
      end
      ADDR_SKIP: begin
        refused = apb_pwrite & ~(skip_setup | skip_accepted);
      end
      ADDR_PIC_SIZE: begin
        read_data[6:0] = width;
        read_data[14:8] = height;
        refused = apb_pwrite & (config_locked | ~width_legal | ~height_legal);
      end
      ADDR_RECORD_BASE: begin
        read_data[31:24] = base;
        refused = apb_pwrite & config_locked;
      end
      ADDR_STALL_LIMIT: begin
        read_data[23:0] = stall_limit;
        refused = apb_pwrite & config_locked;
      end
      ADDR_STATUS: begin
        read_data[0] = idle_seen;
        read_data[1] = stalled_seen;
        read_data[2] = skip_pending;
        read_data[7:4] = picture_seen;
        refused = apb_pwrite;
      end
      ADDR_DROP_RANGE: begin
        read_data[15:0] = drop_range_seen;
        refused = apb_pwrite;
      end
      ADDR_DROP_STALE: begin
        read_data[15:0] = drop_stale_seen;
        refused = apb_pwrite;
      end
      default: begin
        refused = 1'b1;
      end
    endcase
  end

  // APB RESPONSE
  always_ff @(posedge pclk or negedge preset_sync_n) begin
    if (!preset_sync_n) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
    end
  end

  always_ff @(posedge pclk or negedge preset_sync_n) begin
    if (!preset_sync_n) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else if (respond) begin
      apb_prdata <= apb_pwrite ? 32'd0 : read_data;
      apb_pslverr <= refused;
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge pclk or negedge preset_sync_n) begin
    if (!preset_sync_n) begin
      enable <= 1'b0;
    end else if (write_done && apb_paddr == ADDR_CTRL) begin
      enable <= apb_pwdata[0];
    end
  end

  always_ff @(posedge pclk or negedge preset_sync_n) begin
    if (!preset_sync_n) begin
      width <= WIDTH_MAX;
      height <= HEIGHT_MAX;
    end else if (write_done && apb_paddr == ADDR_PIC_SIZE) begin
      width <= apb_pwdata[6:0];
      height <= apb_pwdata[14:8];
    end
  end

  always_ff @(posedge pclk or negedge preset_sync_n) begin
    if (!preset_sync_n) begin
      base <= 8'd0;
    end else if (write_done && apb_paddr == ADDR_RECORD_BASE) begin
      base <= apb_pwdata[31:24];
    end
  end

  always_ff @(posedge pclk or negedge preset_sync_n) begin
    if (!preset_sync_n) begin
      stall_limit <= STALL_LIMIT_RESET;
    end else if (write_done && apb_paddr == ADDR_STALL_LIMIT) begin
      stall_limit <= apb_pwdata[23:0];
    end
  end

  // CONFIGURATION TO CLK
  // The values cross without synchronizers. They change only while the core
  // is idle with ENABLE clear, and the core captures them when it leaves idle,
  // at least two clk cycles after the synchronized ENABLE rises.
  assign cfg_width = width;
  assign cfg_height = height;
  assign cfg_base = base;
  assign cfg_stall_limit = stall_limit;

  sync_2ff u_enable_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(enable),
    .q(cfg_enable)
  );

  // SKIP HANDSHAKE
  // Four-phase request and acknowledge. The pclk half is cleared by the core
  // reset and not by the register reset, so that a register reset can never
  // withdraw a request that the clk half may already have taken, nor drop a
  // SKIP write that has completed.
  //
  // The register reset, and the bus inputs that change with it, can split the
  // capture of a SKIP write. The picture is therefore taken on the edge that
  // ends the setup phase of an accepted write, from the bus inputs alone, and
  // stays as it is until the skip is no longer pending. The access phase then
  // sets skip_written, a single bit that a cut write can leave either way,
  // and skip_written raises the request one edge later with that picture, so
  // a cut write is either taken whole or not at all. skip_accepted marks the
  // accepted write through its wait states, decides the response, and keeps
  // a bus that a reset ends in the access phase from looking like a new
  // setup phase that loads the picture again.
  assign skip_setup = apb_psel & ~apb_penable & apb_pwrite & (apb_paddr == ADDR_SKIP) & ~skip_pending &
                      ~skip_accepted;

  always_ff @(posedge pclk or negedge core_reset_seen_n) begin
    if (!core_reset_seen_n) begin
      skip_accepted <= 1'b0;
    end else begin
      skip_accepted <= skip_setup | (skip_accepted & apb_psel & apb_penable & ~apb_pready);
    end
  end

  always_ff @(posedge pclk or negedge core_reset_seen_n) begin
    if (!core_reset_seen_n) begin
      skip_written_picture <= 4'd0;
    end else if (skip_setup) begin
      skip_written_picture <= apb_pwdata[3:0];
    end
  end

  always_ff @(posedge pclk or negedge core_reset_seen_n) begin
    if (!core_reset_seen_n) begin
      skip_written <= 1'b0;
    end else begin
      skip_written <= transfer_done & skip_accepted;
    end
  end

  always_ff @(posedge pclk or negedge core_reset_seen_n) begin
    if (!core_reset_seen_n) begin
      skip_request <= 1'b0;
    end else if (skip_written) begin
      skip_request <= 1'b1;
    end else if (skip_ack_seen) begin
      skip_request <= 1'b0;
    end
  end

  always_ff @(posedge pclk or negedge core_reset_seen_n) begin
    if (!core_reset_seen_n) begin
      skip_picture_held <= 4'd0;
    end else if (!skip_busy) begin
      skip_picture_held <= skip_written_picture;
    end
  end

  sync_2ff u_skip_request_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(skip_request),
    .q(skip_request_seen)
  );

  assign skip_take = skip_request_seen & ~skip_ack;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      skip_ack <= 1'b0;
      skip_valid <= 1'b0;
    end else begin
      skip_ack <= skip_request_seen;
      skip_valid <= skip_take;
    end
  end

  // The held picture has been steady since the request rose two clk edges
  // before the take.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      skip_picture <= 4'd0;
    end else if (skip_take) begin
      skip_picture <= skip_picture_held;
    end
  end

  sync_2ff u_skip_ack_sync (
    .clk(pclk),
    .rst_n(core_reset_seen_n),
    .d(skip_ack),
    .q(skip_ack_seen)
  );

  // STATUS TO PCLK
  // Registered first so that the synchronizers see flop outputs only.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      idle_core <= 1'b1;
      stalled_core <= 1'b0;
    end else begin
      idle_core <= status_idle;
      stalled_core <= status_stalled;
    end
  end

  sync_2ff #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_idle_sync (
    .clk(pclk),
    .rst_n(core_reset_seen_n),
    .d(idle_core),
    .q(idle_seen)
  );

  sync_2ff u_stalled_sync (
    .clk(pclk),
    .rst_n(core_reset_seen_n),
    .d(stalled_core),
    .q(stalled_seen)
  );

  // GRAY COUNTS
  // Each Gray word moves by at most one step a clk cycle. The picture copy
  // steps towards reader_picture, so a restart at 0 also moves one bit at a
  // time. A core reset clears a whole word at once, which a synchronizer can
  // take as a mix of old and new bits. The core reset seen in pclk clears the
  // copies at most two pclk edges later, so each copy passes one more register
  // before it is read and no read sees a mix.
  assign picture_count = 4'(gray_to_binary({12'd0, picture_gray}));

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      picture_gray <= 4'd0;
    end else if (picture_count != reader_picture) begin
      picture_gray <= 4'(binary_to_gray({12'd0, picture_count + 4'd1}));
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_range_gray <= 16'd0;
    end else if (drop_range_inc) begin
      drop_range_gray <= binary_to_gray(gray_to_binary(drop_range_gray) + 16'd1);
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_stale_gray <= 16'd0;
    end else if (drop_stale_inc) begin
      drop_stale_gray <= binary_to_gray(gray_to_binary(drop_stale_gray) + 16'd1);
    end
  end

  sync_2ff #(
    .WIDTH(4)
  ) u_picture_sync (
    .clk(pclk),
    .rst_n(core_reset_seen_n),
    .d(picture_gray),
    .q(picture_gray_seen)
  );

  sync_2ff #(
    .WIDTH(16)
  ) u_drop_range_sync (
    .clk(pclk),
    .rst_n(core_reset_seen_n),
    .d(drop_range_gray),
    .q(drop_range_gray_seen)
  );

  sync_2ff #(
    .WIDTH(16)
  ) u_drop_stale_sync (
    .clk(pclk),
    .rst_n(core_reset_seen_n),
    .d(drop_stale_gray),
    .q(drop_stale_gray_seen)
  );

  always_ff @(posedge pclk or negedge core_reset_seen_n) begin
    if (!core_reset_seen_n) begin
      picture_gray_read <= 4'd0;
      drop_range_gray_read <= 16'd0;
      drop_stale_gray_read <= 16'd0;
    end else begin
      picture_gray_read <= picture_gray_seen;
      drop_range_gray_read <= drop_range_gray_seen;
      drop_stale_gray_read <= drop_stale_gray_seen;
    end
  end

  assign picture_seen = 4'(gray_to_binary({12'd0, picture_gray_read}));
  assign drop_range_seen = gray_to_binary(drop_range_gray_read);
  assign drop_stale_seen = gray_to_binary(drop_stale_gray_read);

endmodule
