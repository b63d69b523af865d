`timescale 1ns/1ps
`default_nettype none

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 8.0;
  localparam real PIX_PERIOD  = 15.384;
  localparam real APB_PERIOD  = 20.0;
  localparam real RESET_NS    = 100.0;   // the longest minimum reset length
  localparam real RUN_NS      = 80000.0; // one display frame of the short timing below, and some
  localparam real STEADY_NS   = 220000.0; // three display frames
  localparam int  READ_DELAY  = 12;      // core cycles from AR handshake to the first beat
  localparam int  REPORTED    = 20;      // unknown samples printed in full

  // CLOCKS AND RESETS

  logic clk_core = 1'b0;
  logic clk_pix = 1'b0;
  logic PCLK = 1'b0;
  logic core_rst_n = 1'b0;
  logic pix_rst_n = 1'b0;
  logic PRESETn = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(PIX_PERIOD / 2) clk_pix = ~clk_pix;
  always #(APB_PERIOD / 2) PCLK = ~PCLK;

  // PORTS

  logic        m_axi_arready = 1'b0;
  logic        m_axi_rvalid = 1'b0;
  logic [63:0] m_axi_rdata = '0;
  logic [1:0]  m_axi_rresp = '0;
  logic        m_axi_rlast = 1'b0;
  wire         m_axi_arvalid;
  wire  [31:0] m_axi_araddr;
  wire  [7:0]  m_axi_arlen;
  wire         m_axi_rready;

  wire  [29:0] vid_rgb;
  wire         vid_hs;
  wire         vid_vs;
  wire         vid_de;

  logic        PSEL = 1'b0;
  logic        PENABLE = 1'b0;
  logic        PWRITE = 1'b0;
  logic [15:0] PADDR = '0;
  logic [31:0] PWDATA = '0;
  wire  [31:0] PRDATA;
  wire         PREADY;
  wire         PSLVERR;
  wire         irq;

  wire  [15:0] scan_out;

  wbe dut (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .clk_pix       (clk_pix),
    .pix_rst_n     (pix_rst_n),
    .vid_rgb       (vid_rgb),
    .vid_hs        (vid_hs),
    .vid_vs        (vid_vs),
    .vid_de        (vid_de),
    .PCLK          (PCLK),
    .PRESETn       (PRESETn),
    .PSEL          (PSEL),
    .PENABLE       (PENABLE),
    .PWRITE        (PWRITE),
    .PADDR         (PADDR),
    .PWDATA        (PWDATA),
    .PRDATA        (PRDATA),
    .PREADY        (PREADY),
    .PSLVERR       (PSLVERR),
    .irq           (irq),
    .scan_clk      (1'b0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // OUTPUTS
  // Sampled at every falling edge of the three clocks, from the end of the reset's minimum length on. The data
  // outputs count only while their valid or select says that they are read: the address and length with the
  // request, the read data in the last cycle of an APB read.
  logic checking = 1'b0;
  int   samples = 0;
  int   unknown = 0;
  int   unknown_by_port [string];
  int   requests = 0;
  int   reads = 0;
  int   active_pixels = 0;

  task automatic check_port(input string name, input logic [31:0] value, input int width);
    logic [31:0] mask;
    mask = width == 32 ? '1 : (32'd1 << width) - 1;
    if ($isunknown(value & mask)) begin
      if (unknown < REPORTED && width == 1)
        $display("%t  %s is %b", $realtime, name, value[0]);
      else if (unknown < REPORTED)
        $display("%t  %s is %h", $realtime, name, value & mask);
      unknown++;
      if (unknown_by_port.exists(name))
        unknown_by_port[name]++;
      else
        unknown_by_port[name] = 1;
    end
  endtask

  always @(negedge clk_core or negedge clk_pix or negedge PCLK) begin
    if (checking) begin
      samples++;
      check_port("m_axi_arvalid", m_axi_arvalid, 1);
      check_port("m_axi_rready", m_axi_rready, 1);
      check_port("vid_hs", vid_hs, 1);
      check_port("vid_vs", vid_vs, 1);
      check_port("vid_de", vid_de, 1);
      check_port("PREADY", PREADY, 1);
      check_port("PSLVERR", PSLVERR, 1);
      check_port("irq", irq, 1);
      if (m_axi_arvalid === 1'b1) begin
        check_port("m_axi_araddr", m_axi_araddr, 32);
        check_port("m_axi_arlen", m_axi_arlen, 8);
      end
      if (PSEL === 1'b1 && PENABLE === 1'b1 && PREADY === 1'b1 && PWRITE === 1'b0) begin
        reads++;
        check_port("PRDATA", PRDATA, 32);
      end
    end
  end

  always @(posedge clk_pix)
    if (checking && vid_de === 1'b1)
      active_pixels++;

  // READ RESPONDER
  // Every request is taken at once and answered in order after a fixed delay, with random beats, so that the
  // engine meets faces, misses and stalls of every kind. One beat carries an error response. With steady_grid
  // set, grid nodes point near the centre of face +Z instead, so that a frame can finish its band.
  logic        steady_grid = 1'b0;
  logic        beat_grid = 1'b0;
  int unsigned burst_beats [$];
  int unsigned burst_ready [$];
  logic        burst_grid [$];
  int unsigned core_cycle = 0;
  int unsigned beats_left = 0;
  int unsigned beats_sent = 0;

  // Handshakes are taken at the edge, and the inputs change a nanosecond later
  always @(posedge clk_core) begin
    logic request;
    logic beat;
    request = m_axi_arvalid === 1'b1 && m_axi_arready;
    beat = m_axi_rvalid && m_axi_rready === 1'b1;
    #1;
    core_cycle++;
    if (request) begin
      requests++;
      burst_beats.push_back(m_axi_arlen + 1);
      burst_ready.push_back(core_cycle + READ_DELAY);
      burst_grid.push_back(m_axi_arlen != 8'd31);
    end
    if (beat) begin
      beats_sent++;
      beats_left--;
    end
    if (beats_left == 0 && burst_beats.size() != 0 && core_cycle >= burst_ready[0]) begin
      beats_left = burst_beats.pop_front();
      void'(burst_ready.pop_front());
      beat_grid = burst_grid.pop_front();
    end
    m_axi_arready = core_rst_n;
    m_axi_rvalid = beats_left != 0;
    m_axi_rlast = beats_left == 1;
    m_axi_rdata = {$urandom, $urandom};
    if (steady_grid && beat_grid)
      m_axi_rdata[47:0] = {16'h4000, 16'($urandom_range(0, 127)) - 16'd64, 16'($urandom_range(0, 127)) - 16'd64};
    m_axi_rresp = beats_sent == 300 ? 2'b10 : 2'b00;
  end

  // APB
  logic [31:0] last_read;

  task automatic apb_access(input logic write, input logic [15:0] address, input logic [31:0] data);
    int cycles;
    @(posedge PCLK);
    #1;
    PSEL = 1'b1;
    PENABLE = 1'b0;
    PWRITE = write;
    PADDR = address;
    PWDATA = data;
    @(posedge PCLK);
    #1;
    PENABLE = 1'b1;
    cycles = 0;
    do begin
      @(posedge PCLK);
      cycles++;
      if (cycles > 200)
        $fatal(1, "no PREADY within 200 cycles for the access to %h", address);
    end while (PREADY !== 1'b1);
    $display("%t  APB %s %h: %h%s", $realtime, write ? "write" : "read ", address, write ? data : PRDATA,
             PSLVERR === 1'b1 ? ", error" : "");
    last_read = PRDATA;
    #1;
    PSEL = 1'b0;
    PENABLE = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-9, 1, " ns", 10);

    // All three resets from the start for the longest minimum length, then released one by one
    #(RESET_NS);
    checking = 1'b1;
    core_rst_n = 1'b1;
    #(CORE_PERIOD + 0.3);
    pix_rst_n = 1'b1;
    #(PIX_PERIOD + 0.7);
    PRESETn = 1'b1;
    repeat (20)
      @(posedge PCLK);

    // Status and counters at their reset values, before anything loads them
    apb_access(1'b0, 16'h0004, 32'h0);
    apb_access(1'b0, 16'h0040, 32'h0);
    apb_access(1'b0, 16'h0044, 32'h0);
    apb_access(1'b0, 16'h0048, 32'h0);
    apb_access(1'b0, 16'h004C, 32'h0);
    apb_access(1'b0, 16'h8004, 32'h0);
    apb_access(1'b0, 16'h800C, 32'h0);

    // Short display timing (176 x 26 clocks) and a 128 x 16 frame, so that a whole frame fits the run
    apb_access(1'b1, 16'h8010, 32'h0008_0080);
    apb_access(1'b1, 16'h8014, 32'h0018_0010);
    apb_access(1'b1, 16'h8018, 32'h0003_0010);
    apb_access(1'b1, 16'h801C, 32'h0005_0002);
    apb_access(1'b1, 16'h8008, 32'h0000_0001);
    apb_access(1'b1, 16'h000C, 32'h0010_0080);
    apb_access(1'b1, 16'h0010, 32'h0010_0000);
    apb_access(1'b1, 16'h0014, 32'h0000_0007);
    for (int face = 0; face < 6; face++)
      apb_access(1'b1, 16'h0020 + 16'(4 * face), 32'h0100_0000 + 32'(face) * 32'h0001_0000);
    apb_access(1'b1, 16'h0008, 32'h0000_0100);
    apb_access(1'b1, 16'h8000, 32'h0000_0001);
    apb_access(1'b1, 16'h0000, 32'h0000_0001);
    apb_access(1'b0, 16'h0004, 32'h0);

    #(RUN_NS);
    apb_access(1'b0, 16'h0004, 32'h0);
    apb_access(1'b0, 16'h8004, 32'h0);
    apb_access(1'b0, 16'h004C, 32'h0);
    apb_access(1'b0, 16'h0048, 32'h0);

    // Band counters after a finished band
    steady_grid = 1'b1;
    #(STEADY_NS);
    apb_access(1'b0, 16'h0044, 32'h0);
    apb_access(1'b0, 16'h0040, 32'h0);
    if (last_read === 32'd0)
      $error("no band finished with the steady grid, so the band counters were never read loaded");

    // REPORT
    $display("%0d samples, %0d read requests, %0d beats, %0d active pixels, %0d APB read samples", samples, requests,
             beats_sent, active_pixels, reads);
    foreach (unknown_by_port[name])
      $display("%s unknown in %0d samples", name, unknown_by_port[name]);
    if (requests == 0 || active_pixels == 0 || reads == 0)
      $error("the run never reached a read request, an active pixel or an APB read, so some checks are void");
    if (unknown != 0)
      $error("%0d unknown samples on control outputs or read data", unknown);
    else
      $display("no unknown control output or read data in %0d samples", samples);
    $finish;
  end

endmodule

`default_nettype wire
