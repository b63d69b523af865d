// Pixel-domain registers behind the APB request handshake.
`default_nettype none

module wbe_pix_regs (
  input  wire         clk,             // free-running pixel clock
  input  wire         rst_n,
  input  wire         scan_en,

  // Request handshake from the APB side
  input  wire         req,
  input  wire  [14:2] req_addr,
  input  wire         req_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire  [31:0] req_wdata,       // fields in [26:16] and [10:0]
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire  [3:0]  req_select,      // held timing write selects, decoded by the bridge
  output logic        ack,
  output logic [31:0] rsp_rdata,
  output logic        rsp_error,

  // Video events
  input  wire         underflow,
  input  wire         level_sample,
  input  wire  [9:0]  fifo_level,      // level before the sampled pixel's word is taken

  // Settings
  output logic        display_on,
  output logic [10:0] h_active,
  output logic [10:0] h_front,
  output logic [10:0] h_sync,
  output logic [10:0] h_back,
  output logic [10:0] v_active,
  output logic [10:0] v_front,
  output logic [10:0] v_sync,
  output logic [10:0] v_back,

  output logic        irq
);

  // HANDSHAKE

  logic req_seen;

  wbe_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  wire accept = req_seen & !ack;
  wire store  = accept & req_write;

  // DECODE

  wire [2:0] word   = req_addr[4:2];
  wire       mapped = req_addr[14:5] == '0;

  wire select_ctrl       = mapped & (word == 3'd0);
  wire select_status     = mapped & (word == 3'd1);
  wire select_irq_enable = mapped & (word == 3'd2);
  wire select_low_water  = mapped & (word == 3'd3);

  // CONTROL AND STATUS

  logic       underflow_flag;
  logic       irq_enable;
  logic [9:0] low_water;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      display_on     <= 1'b0;
      irq_enable     <= 1'b0;
      underflow_flag <= 1'b0;
      low_water      <= 10'd512;
    end else begin
      if (store & select_ctrl) begin
        display_on <= req_wdata[0];
      end
      if (store & select_irq_enable) begin
        irq_enable <= req_wdata[0];
      end

      if (underflow) begin
        underflow_flag <= 1'b1;
      end else if (store & select_status & req_wdata[0]) begin
        underflow_flag <= 1'b0;
      end

      if (store & select_low_water) begin
        low_water <= 10'd512;
      end else if (level_sample & (fifo_level < low_water)) begin
        low_water <= fifo_level;
      end
    end
  end

  // Registered, as it crosses into the APB clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= underflow_flag & irq_enable;
    end
  end

  // TIMING REGISTERS

  // Gates open in reset, as in the core registers, and take the bridge's
  // held select as the write strobe
  logic [3:0] timing_clk;

  for (genvar index = 0; index < 4; index++) begin : g_timing_gate
    wbe_clock_gate u_gate (
      .clk         (clk),
      .enable      ((accept & req_select[index]) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (timing_clk[index])
    );
  end

  always_ff @(posedge timing_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      h_active <= 11'd1024;
      h_front  <= 11'd24;
    end else begin
      h_active <= req_wdata[10:0];
      h_front  <= req_wdata[26:16];
    end
  end

  always_ff @(posedge timing_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      h_sync <= 11'd136;
      h_back <= 11'd160;
    end else begin
      h_sync <= req_wdata[10:0];
      h_back <= req_wdata[26:16];
    end
  end

  always_ff @(posedge timing_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      v_active <= 11'd768;
      v_front  <= 11'd3;
    end else begin
      v_active <= req_wdata[10:0];
      v_front  <= req_wdata[26:16];
    end
  end

  always_ff @(posedge timing_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      v_sync <= 11'd6;
      v_back <= 11'd29;
    end else begin
      v_sync <= req_wdata[10:0];
      v_back <= req_wdata[26:16];
    end
  end

  // READ MUX

  logic [31:0] read_value;

  always_comb begin
    case (word)
      3'd0:    read_value = {31'd0, display_on};
      3'd1:    read_value = {31'd0, underflow_flag};
      3'd2:    read_value = {31'd0, irq_enable};
      3'd3:    read_value = {22'd0, low_water};
      3'd4:    read_value = {5'd0, h_front, 5'd0, h_active};
      3'd5:    read_value = {5'd0, h_back, 5'd0, h_sync};
      3'd6:    read_value = {5'd0, v_front, 5'd0, v_active};
      default: read_value = {5'd0, v_back, 5'd0, v_sync};
    endcase
  end

  // RESPONSE

  // Response data has no reset and changes only with a new request
  logic response_clk;

  wbe_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_rdata <= (req_write | !mapped) ? '0 : read_value;
    rsp_error <= !mapped;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (accept) begin
      ack <= 1'b1;
    end else if (!req_seen) begin
      ack <= 1'b0;
    end
  end

endmodule

`default_nettype wire
