// Core-domain registers behind the APB request handshake.
`default_nettype none

module wbe_regs (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // Request handshake from the APB side
  input  wire         req,
  input  wire  [14:2] req_addr,
  input  wire         req_write,
  input  wire  [31:0] req_wdata,
  input  wire  [23:0] req_select,      // held write selects, decoded by the bridge
  output logic        ack,
  output logic [31:0] rsp_rdata,
  output logic        rsp_error,

  // Engine events
  input  wire         engine_busy,
  input  wire         axi_error,
  input  wire         band_start,
  input  wire         credit_stall,
  input  wire         fill_done,
  input  wire         frame_start,
  input  wire         px_valid,
  input  wire         px_sof,
  input  wire         px_eob,

  // Settings
  output logic         cfg_enable,
  output logic [10:0]  cfg_frame_w,
  output logic [9:0]   cfg_frame_h,
  output logic [31:10] cfg_grid_base,
  output logic [3:0]   cfg_face_size,
  output wire  [143:0] cfg_face_base,

  // Colour matrices
  output wire  [15:0] col_wr_zones,    // write strobe of each zone
  output wire  [3:0]  col_wr_entry,
  output wire  [11:0] col_wr_data,
  output wire  [3:0]  col_rd_zone,
  output wire  [3:0]  col_rd_entry,
  input  wire  [11:0] col_rd_data,

  // Curves
  output wire         crv_req,
  output wire         crv_write,
  output wire  [1:0]  crv_sel,
  output wire  [8:0]  crv_addr,
  output wire  [15:0] crv_wdata,
  input  wire         crv_done,
  input  wire  [15:0] crv_rdata,

  output logic        irq
);

  // HANDSHAKE

  logic req_seen;
  logic curve_wait;
  logic taken;                          // ack or curve_wait

  wbe_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  // A request is taken when it is acknowledged or its curve access starts.
  // That flag is a flop of its own, so that accept, which opens several
  // clock gates, is one gate from registers.
  wire accept = req_seen & !taken;
  wire store  = accept & req_write;

  // DRAIN WINDOW

  // Pixels inside the front end are not in engine_busy, so busy is kept for
  // 40 cycles after it falls: longer than the front end's 27 stages, which
  // only hold while the cache is busy anyway.
  logic [5:0] drain_count;
  wire        busy = engine_busy | (drain_count != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (engine_busy) begin
      drain_count <= 6'd40;
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 6'd1;
    end
  end

  // DECODE

  wire       low_page   = req_addr[14:7] == '0;
  wire [4:0] word       = req_addr[6:2];
  wire       color_page = req_addr[14:10] == 5'b00001;
  wire       color_ok   = color_page & (req_addr[5:4] != 2'b11);
  wire       curve_page = (req_addr[14:11] == 4'd2) | (req_addr[14:11] == 4'd3) | (req_addr[14:11] == 4'd4);
  wire       curve_ok   = curve_page & !cfg_enable & !busy;

  wire select_ctrl       = low_page & (word == 5'd0);
  wire select_status     = low_page & (word == 5'd1);
  wire select_irq_enable = low_page & (word == 5'd2);
  wire select_frame_size = low_page & (word == 5'd3);
  wire select_grid_base  = low_page & (word == 5'd4);
  wire select_face_size  = low_page & (word == 5'd5);
  wire select_face_base  = low_page & (word[4:3] == 2'b01) & (word[2:1] != 2'b11);
  wire select_band_max   = low_page & (word == 5'd17);
  wire select_fill_count = low_page & (word == 5'd18);
  wire select_counters   = low_page & (word[4:2] == 3'b100);

  wire mapped = select_ctrl | select_status | select_irq_enable | select_frame_size
              | select_grid_base | select_face_size | select_face_base | select_counters
              | color_ok;

  // SETTINGS

  logic        irq_enable;
  logic        irq_enable_frame;
  logic        axi_error_flag;
  logic        frame_flag;
  logic [23:0] band_cycles;
  logic [23:0] band_cycles_max;
  logic [23:0] fill_count;
  logic [15:0] frame_count;

  wire enable_rise = store & select_ctrl & req_wdata[0] & !cfg_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable       <= 1'b0;
      irq_enable       <= 1'b0;
      irq_enable_frame <= 1'b0;
      cfg_face_size    <= 4'd9;
    end else begin
      if (store & select_ctrl) begin
        cfg_enable <= req_wdata[0];
      end
      if (store & select_irq_enable) begin
        irq_enable       <= req_wdata[8];
        irq_enable_frame <= req_wdata[9];
      end
      if (store & select_face_size) begin
        cfg_face_size <= req_wdata[3:0];
      end
    end
  end

  // Wide registers on clocks gated by their write strobes. The gates also
  // open in reset, so that a reset held from power-up reaches these flops
  // in simulators that see no falling edge on it. The strobes take the
  // bridge's held select in place of the address decode, which is too deep
  // for a gate enable.
  logic frame_size_clk;
  logic grid_base_clk;

  wbe_clock_gate u_frame_size_gate (
    .clk         (clk),
    .enable      ((accept & req_select[0]) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (frame_size_clk)
  );

  wbe_clock_gate u_grid_base_gate (
    .clk         (clk),
    .enable      ((accept & req_select[1]) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (grid_base_clk)
  );

  always_ff @(posedge frame_size_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_frame_w <= 11'd1024;
      cfg_frame_h <= 10'd768;
    end else begin
      cfg_frame_w <= req_wdata[10:0];
      cfg_frame_h <= req_wdata[25:16];
    end
  end

  always_ff @(posedge grid_base_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_grid_base <= '0;
    end else begin
      cfg_grid_base <= req_wdata[31:10];
    end
  end

  for (genvar face = 0; face < 6; face++) begin : g_face_base
    logic face_base_clk;

    wbe_clock_gate u_gate (
      .clk         (clk),
      .enable      ((accept & req_select[2 + face]) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (face_base_clk)
    );

    logic [23:0] face_base;

    always_ff @(posedge face_base_clk or negedge rst_n) begin
      if (!rst_n) begin
        face_base <= '0;
      end else begin
        face_base <= req_wdata[31:8];
      end
    end

    assign cfg_face_base[24*face +: 24] = face_base;
  end

  // STATUS AND INTERRUPT

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_error_flag <= 1'b0;
    end else if (axi_error) begin
      axi_error_flag <= 1'b1;
    end else if (store & select_status & req_wdata[8]) begin
      axi_error_flag <= 1'b0;
    end
  end

  // Set in the cycle in which FRAME_COUNT advances
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_flag <= 1'b0;
    end else if (frame_start) begin
      frame_flag <= 1'b1;
    end else if (store & select_status & req_wdata[9]) begin
      frame_flag <= 1'b0;
    end
  end

  // Registered, as it crosses into the APB clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= (axi_error_flag & irq_enable) | (frame_flag & irq_enable_frame);
    end
  end

  // BAND COUNTER

  // A band's last writes can follow the next band's first issue, so the
  // older band finishes in its own counter, which counts every cycle since
  // all of its pixels have issued. A frame abandoned mid-band leaves that
  // counter running until the new frame's first write.
  logic        band_running;
  logic [23:0] band_count;
  logic        tail_running;
  logic [23:0] tail_count;

  wire        counting  = !credit_stall;
  wire        band_end  = px_valid & px_eob;
  wire        tail_end  = band_end & tail_running;
  wire        head_end  = band_end & !tail_running & band_running;
  wire [23:0] band_done = tail_end ? tail_count : band_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_running <= 1'b0;
      tail_running <= 1'b0;
    end else begin
      if (band_start & band_running & !head_end) begin
        tail_running <= 1'b1;
      end else if (tail_end | (px_valid & px_sof)) begin
        tail_running <= 1'b0;
      end

      if (band_start) begin
        band_running <= 1'b1;
      end else if (head_end) begin
        band_running <= 1'b0;
      end
    end
  end

  // The counts are loaded when their band starts and read only while it runs
  always_ff @(posedge clk) begin
    if (band_start & band_running & !head_end) begin
      tail_count <= band_count + 24'd1;
    end else if (!(tail_end | (px_valid & px_sof))) begin
      tail_count <= tail_count + 24'd1;
    end

    if (band_start) begin
      band_count <= {23'd0, counting};
    end else if (!head_end) begin
      band_count <= band_count + {23'd0, counting};
    end
  end

  // COUNTERS

  wire band_latch = tail_end | head_end;

  // The band and fill gates open on any accepted request and on their
  // registered events, and the exact load conditions stay below. FRAME_COUNT
  // stays on the free clock because a frame start waits on the stall.
  logic band_clk;
  logic fill_clk;

  wbe_clock_gate u_band_gate (
    .clk         (clk),
    .enable      (accept | (px_valid & px_eob) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (band_clk)
  );

  wbe_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (accept | fill_done | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge band_clk or negedge rst_n) begin
    if (!rst_n) begin
      band_cycles     <= '0;
      band_cycles_max <= '0;
    end else begin
      if (band_latch) begin
        band_cycles <= band_done;
      end

      if (enable_rise | (store & select_band_max)) begin
        band_cycles_max <= '0;
      end else if (band_latch & (band_done > band_cycles_max)) begin
        band_cycles_max <= band_done;
      end
    end
  end

  always_ff @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= '0;
    end else if (enable_rise | (store & select_fill_count)) begin
      fill_count <= '0;
    end else if (fill_done) begin
      fill_count <= fill_count + 24'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (enable_rise) begin
      frame_count <= '0;
    end else if (frame_start) begin
      frame_count <= frame_count + 16'd1;
    end
  end

  // READ MUX

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (color_page) begin
      read_value[11:0] = col_rd_data;
    end else begin
      case (word)
        5'd0:    read_value[0]     = cfg_enable;
        5'd1:    read_value        = {22'd0, frame_flag, axi_error_flag, 7'd0, busy};
        5'd2:    read_value[9:8]   = {irq_enable_frame, irq_enable};
        5'd3:    read_value        = {6'd0, cfg_frame_h, 5'd0, cfg_frame_w};
        5'd4:    read_value[31:10] = cfg_grid_base;
        5'd5:    read_value[3:0]   = cfg_face_size;
        5'd8:    read_value[31:8]  = cfg_face_base[23:0];
        5'd9:    read_value[31:8]  = cfg_face_base[47:24];
        5'd10:   read_value[31:8]  = cfg_face_base[71:48];
        5'd11:   read_value[31:8]  = cfg_face_base[95:72];
        5'd12:   read_value[31:8]  = cfg_face_base[119:96];
        5'd13:   read_value[31:8]  = cfg_face_base[143:120];
        5'd16:   read_value[23:0]  = band_cycles;
        5'd17:   read_value[23:0]  = band_cycles_max;
        5'd18:   read_value[23:0]  = fill_count;
        5'd19:   read_value[15:0]  = frame_count;
        default: read_value        = '0;
      endcase
    end
  end

  // COLOUR AND CURVE PORTS

  assign col_wr_zones = {16{accept}} & req_select[23:8];
  assign col_wr_entry = req_addr[5:2];
  assign col_wr_data  = req_wdata[11:0];
  assign col_rd_zone  = req_addr[9:6];
  assign col_rd_entry = req_addr[5:2];

  assign crv_req   = accept & curve_ok;
  assign crv_write = req_write;
  assign crv_sel   = req_addr[12:11] - 2'd2;
  assign crv_addr  = req_addr[10:2];
  assign crv_wdata = req_wdata[15:0];

  // RESPONSE

  // Response data has no reset and changes only with a new request. Its
  // gate opens for every request and curve access, and the exact
  // condition stays below, since the curve decode is too deep for a gate.
  logic response_clk;

  wbe_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (accept | curve_wait),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (accept & !curve_ok) begin
      rsp_rdata <= (req_write | !mapped) ? '0 : read_value;
      rsp_error <= !mapped;
    end else if (curve_wait & crv_done) begin
      rsp_rdata <= req_write ? '0 : {16'd0, crv_rdata};
      rsp_error <= 1'b0;
    end
  end

  wire curve_wait_next = crv_req | (curve_wait & !crv_done);
  wire ack_next        = (accept & !curve_ok) | (curve_wait & crv_done) | (ack & req_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack        <= 1'b0;
      curve_wait <= 1'b0;
      taken      <= 1'b0;
    end else begin
      ack        <= ack_next;
      curve_wait <= curve_wait_next;
      taken      <= ack_next | curve_wait_next;
    end
  end

endmodule

`default_nettype wire
