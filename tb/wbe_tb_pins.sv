`timescale 1ns/1ps

module wbe_tb_pins;

  import wbe_tb_pkg::*;

  // REGISTER MAP
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] FILL_COUNT = 16'h0048;
  localparam logic [15:0] FRAME_COUNT = 16'h004C;
  localparam logic [15:0] VID_CTRL = 16'h8000;
  localparam logic [15:0] VID_STATUS = 16'h8004;
  localparam logic [15:0] H_TIMING1 = 16'h8010;
  localparam logic [15:0] H_TIMING2 = 16'h8014;
  localparam logic [15:0] V_TIMING1 = 16'h8018;
  localparam logic [15:0] V_TIMING2 = 16'h801C;

  localparam int REG_WORDS = 4096;
  localparam int READY_CYCLES = 21;   // setup phase and 20 cycles to PREADY

  // CLOCKS AND RESETS
  real core_period = 8.0;
  localparam real PIX_PERIOD = 15.384;
  localparam real APB_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 40.0;

  logic clk_core = 1'b0;
  logic clk_pix = 1'b0;
  logic PCLK = 1'b0;
  logic core_rst_n = 1'b1;
  logic pix_rst_n = 1'b1;
  logic PRESETn = 1'b1;

  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #1.7;
    forever #(PIX_PERIOD / 2.0) clk_pix = ~clk_pix;
  end

  initial begin
    #3.1;
    forever #(APB_PERIOD / 2.0) PCLK = ~PCLK;
  end

  initial begin
    #5.3;
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // DESIGN
  logic        m_axi_arvalid;
  logic        m_axi_arready;
  logic [31:0] m_axi_araddr;
  logic [7:0]  m_axi_arlen;
  logic        m_axi_rvalid;
  logic        m_axi_rready;
  logic [63:0] m_axi_rdata;
  logic [1:0]  m_axi_rresp;
  logic        m_axi_rlast;
  logic [29:0] vid_rgb;
  logic        vid_hs;
  logic        vid_vs;
  logic        vid_de;
  logic        PSEL;
  logic        PENABLE;
  logic        PWRITE;
  logic [15:0] PADDR;
  logic [31:0] PWDATA;
  logic [31:0] PRDATA;
  logic        PREADY;
  logic        PSLVERR;
  logic        irq;
  int          pattern;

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
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // BENCH MODULES
  wbe_tb_apb_requester u_apb (
    .PCLK    (PCLK),
    .PRESETn (PRESETn),
    .PSEL    (PSEL),
    .PENABLE (PENABLE),
    .PWRITE  (PWRITE),
    .PADDR   (PADDR),
    .PWDATA  (PWDATA),
    .PRDATA  (PRDATA),
    .PREADY  (PREADY),
    .PSLVERR (PSLVERR)
  );

  wbe_tb_axi_memory u_memory (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .pattern (pattern),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast)
  );

  wbe_tb_video_checker u_checker (
    .clk     (clk_pix),
    .rst_n   (pix_rst_n),
    .de      (vid_de),
    .hs      (vid_hs),
    .vs      (vid_vs),
    .rgb     (vid_rgb),
    .pattern (pattern)
  );

  // FAILURES AND WATCHDOG
  string test = "";
  int errors = 0;
  bit finished = 1'b0;
  real watchdog_ns = 4.0e6;
  int error_limit = 25;

  function automatic void fail(input string message);
    $display("BENCH FAIL %0.1f ns %s: %s", $realtime, test, message);
    errors++;
  endfunction

  function automatic int failures();
    return errors + u_apb.errors + u_memory.errors + u_checker.errors;
  endfunction

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      u_checker.report_frame();
      if (failures() == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d failures in %s", failures(), test);
      $finish;
    end
    wait (1'b0);
  endtask

  initial begin
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
    finish_run();
  end

  always @(posedge PCLK)
    if (!finished && failures() > error_limit) begin
      fail("too many failures, run stopped");
      finish_run();
    end

  // APB ACCESS
  task automatic note_write(input logic [15:0] address, input logic [31:0] data);
    case (address)
      H_TIMING1: begin
        u_checker.h_active = int'(data[10:0]);
        u_checker.h_front = int'(data[26:16]);
      end
      H_TIMING2: begin
        u_checker.h_sync = int'(data[10:0]);
        u_checker.h_back = int'(data[26:16]);
      end
      V_TIMING1: begin
        u_checker.v_active = int'(data[10:0]);
        u_checker.v_front = int'(data[26:16]);
      end
      V_TIMING2: begin
        u_checker.v_sync = int'(data[10:0]);
        u_checker.v_back = int'(data[26:16]);
      end
      default: ;
    endcase
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error);
    bit aborted;
    u_apb.access(write, address, data, read_data, error, aborted);
    if (aborted) begin
      fail($sformatf("access to %h did not complete", address));
      error = 1'b1;
    end else if (u_apb.last_cycles > READY_CYCLES) begin
      fail($sformatf("access to %h took %0d PCLK cycles", address, u_apb.last_cycles));
    end
    if (write && !error)
      note_write(address, data);
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    access(1'b1, address, data, unused, error);
    if (error)
      fail($sformatf("write of %h to %h ended with PSLVERR", data, address));
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    bit error;
    access(1'b0, address, '0, data, error);
    if (error)
      fail($sformatf("read of %h ended with PSLVERR", address));
  endtask

  // CASE
  logic [31:0] params [16];
  logic [47:0] regs [REG_WORDS];
  int frames = 0;

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", path));
      finish_run();
    end
    $fclose(handle);
  endtask

  // The case brings its own display timing, so every write goes out as listed
  task automatic run_case(input string name);
    string folder;
    int count;
    folder = {"tests/cases/", name, "/"};
    require_file({folder, "params.hex"});
    require_file({folder, "regs.hex"});
    require_file({folder, "grid.hex"});
    require_file({folder, "expect.hex"});
    for (int i = 0; i < 16; i++)
      params[i] = '0;
    for (int i = 0; i < REG_WORDS; i++)
      regs[i] = '0;
    $readmemh({folder, "params.hex"}, params);
    $readmemh({folder, "regs.hex"}, regs);
    u_memory.load(folder, params);
    u_checker.load(folder, params);
    frames = int'(params[12]);
    $display("case %s: %0dx%0d, %0d lines of %0d frames checked, faces of %0d texels, pattern %0d",
             name, params[0], params[1], params[2], frames, 1 << params[3], params[11]);

    count = 0;
    while (regs[count] !== 48'hFFFF_FFFF_FFFF) begin
      if (count == REG_WORDS - 1 || $isunknown(regs[count])) begin
        fail($sformatf("regs.hex of %s has no end word", name));
        finish_run();
      end
      write_reg(regs[count][47:32], regs[count][31:0]);
      count++;
    end

    u_memory.tile_requests = 0;
    u_memory.tile_fills = 0;
    write_reg(CTRL, 32'h1);
    u_checker.arm_now(frames, EXACT, 1'b0);
    u_checker.display_on = 1'b1;
    write_reg(VID_CTRL, 32'h1);
    u_checker.start_timing();
  endtask

  // PINNED LINES
  // Case pins keeps the FIFO full, so the footprint queue is deep, and gives
  // every footprint one new tile, four tile columns on from the last, one tile
  // row further on each line. The next line's tile of a set then finds all
  // four of its lines pinned by queued footprints, and the probe must wait for
  // the oldest to be read. Had it taken that line, the queued footprint would
  // read the new tile's texels, and its pixel would differ.
  task automatic run_pins();
    logic [31:0] fills;
    logic [31:0] frame_count;
    logic [31:0] video_status;
    real deadline;

    core_rst_n = 1'b1;
    pix_rst_n = 1'b1;
    PRESETn = 1'b1;
    #0.5;
    core_rst_n = 1'b0;
    pix_rst_n = 1'b0;
    PRESETn = 1'b0;
    #199.5;
    core_rst_n = 1'b1;
    #13;
    pix_rst_n = 1'b1;
    #7;
    PRESETn = 1'b1;
    u_memory.live = 1'b1;
    u_checker.live = 1'b1;
    repeat (8) @(posedge PCLK);

    run_case("pins");
    deadline = $realtime + real'(frames + 1) * real'(u_checker.h_total() * u_checker.v_total()) * PIX_PERIOD;
    while (u_checker.checked < frames && $realtime < deadline)
      @(posedge clk_pix);
    if (u_checker.checked < frames)
      fail($sformatf("%0d of %0d frames checked", u_checker.checked, frames));

    read_reg(FILL_COUNT, fills);
    read_reg(FRAME_COUNT, frame_count);
    read_reg(VID_STATUS, video_status);
    $display("pins: %0d pixels checked, FILL_COUNT %0d, %0d tile bursts requested and %0d completed",
             u_checker.pixels_checked, fills, u_memory.tile_requests, u_memory.tile_fills);
    $display("pins: FRAME_COUNT %0d, VID_STATUS %h", frame_count, video_status);
    if (u_checker.pixels_checked != longint'(params[0] * params[2] * frames))
      fail($sformatf("%0d pixels checked, %0d expected", u_checker.pixels_checked, params[0] * params[2] * frames));
    if (int'(fills) < u_memory.tile_fills - 1 || int'(fills) > u_memory.tile_requests)
      fail($sformatf("FILL_COUNT %0d outside the bursts seen on AXI (%0d to %0d)",
                     fills, u_memory.tile_fills - 1, u_memory.tile_requests));
    if (video_status[0])
      fail("underflow while the case was shown");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "pins";
    void'($value$plusargs("error_limit=%d", error_limit));
    $display("%s: clk_core %0.3f ns, clk_pix %0.3f ns, PCLK %0.3f ns, scan_clk %0.3f ns in function mode",
             test, core_period, PIX_PERIOD, APB_PERIOD, SCAN_PERIOD);
    case (test)
      "pins": run_pins();
      default: fail("unknown test");
    endcase
    finish_run();
  end

endmodule
