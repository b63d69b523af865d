`timescale 1ns/1ps

module wbe_tb;

  import wbe_tb_pkg::*;

  // REGISTER MAP
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] IRQ_ENABLE = 16'h0008;
  localparam logic [15:0] FRAME_SIZE = 16'h000C;
  localparam logic [15:0] GRID_BASE = 16'h0010;
  localparam logic [15:0] FACE_SIZE = 16'h0014;
  localparam logic [15:0] FACE_BASE0 = 16'h0020;
  localparam logic [15:0] BAND_CYCLES = 16'h0040;
  localparam logic [15:0] BAND_CYCLES_MAX = 16'h0044;
  localparam logic [15:0] FILL_COUNT = 16'h0048;
  localparam logic [15:0] FRAME_COUNT = 16'h004C;
  localparam logic [15:0] COLOR = 16'h0400;
  localparam logic [15:0] CURVE_R = 16'h1000;
  localparam logic [15:0] VID_CTRL = 16'h8000;
  localparam logic [15:0] VID_STATUS = 16'h8004;
  localparam logic [15:0] VID_IRQ_ENABLE = 16'h8008;
  localparam logic [15:0] FIFO_LOW_WATER = 16'h800C;
  localparam logic [15:0] H_TIMING1 = 16'h8010;
  localparam logic [15:0] H_TIMING2 = 16'h8014;
  localparam logic [15:0] V_TIMING1 = 16'h8018;
  localparam logic [15:0] V_TIMING2 = 16'h801C;

  localparam logic [31:0] BUSY = 32'h0000_0001;
  localparam logic [31:0] AXI_ERROR = 32'h0000_0100;
  localparam logic [31:0] FRAME = 32'h0000_0200;
  localparam logic [31:0] FRAME_SIZE_RESET = 32'h0300_0400;
  localparam logic [31:0] H_TIMING1_RESET = 32'h0018_0400;
  localparam logic [31:0] H_TIMING2_RESET = 32'h00A0_0088;
  localparam logic [31:0] V_TIMING1_RESET = 32'h0003_0300;
  localparam logic [31:0] V_TIMING2_RESET = 32'h001D_0006;
  localparam logic [31:0] TIMING_MASK = 32'h07FF_07FF;

  localparam int REG_WORDS = 4096;
  localparam int READY_CYCLES = 21;   // setup phase and 20 cycles to PREADY

  // CLOCKS AND RESETS
  real core_period = 8.0;
  localparam real PIX_PERIOD = 15.384;
  localparam real APB_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 40.0;

  // shortest reset pulses
  localparam real CORE_RESET_NS = 60.0;
  localparam real PIX_RESET_NS = 60.0;
  localparam real APB_RESET_NS = 100.0;

  logic clk_core = 1'b0;
  logic clk_pix = 1'b0;
  logic PCLK = 1'b0;
  logic core_rst_n = 1'b1;
  logic pix_rst_n = 1'b1;
  logic PRESETn = 1'b1;

  // shift mode is simulated elsewhere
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

  // scan_clk runs, but test_mode stays low in every run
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
  real watchdog_ns = 0.0;
  int error_limit = 25;

  function automatic void fail(input string message);
    $display("BENCH FAIL %0.1f ns %s: %s", $realtime, test, message);
    errors++;
  endfunction

  function automatic int failures();
    return errors + u_apb.errors + u_memory.errors + u_checker.errors;
  endfunction

  function automatic string pick(input bit condition, input string chosen, input string other);
    return condition ? chosen : other;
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
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
    finish_run();
  end

  always @(posedge PCLK)
    if (!finished && failures() > error_limit) begin
      fail("too many failures, run stopped");
      finish_run();
    end

  // APB outputs during PRESETn
  bit bridge_live = 1'b0;
  always @(posedge PCLK)
    if (bridge_live && !PRESETn && {PREADY, PSLVERR, irq} !== 3'b000)
      fail($sformatf("PREADY %b PSLVERR %b irq %b during PRESETn", PREADY, PSLVERR, irq));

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

  task automatic pixel_defaults();
    note_write(H_TIMING1, H_TIMING1_RESET);
    note_write(H_TIMING2, H_TIMING2_RESET);
    note_write(V_TIMING1, V_TIMING1_RESET);
    note_write(V_TIMING2, V_TIMING2_RESET);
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

  task automatic check_reg(input logic [15:0] address, input logic [31:0] expected,
                           input logic [31:0] mask, input string what);
    logic [31:0] data;
    read_reg(address, data);
    if (((data ^ expected) & mask) != '0)
      fail($sformatf("%s: %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  task automatic expect_refused(input bit write, input logic [15:0] address, input logic [31:0] data,
                                input string what);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    u_apb.access(write, address, data, read_data, error, aborted);
    if (aborted)
      fail($sformatf("%s: access to %h did not complete", what, address));
    else if (u_apb.last_cycles > READY_CYCLES)
      fail($sformatf("%s: access to %h took %0d PCLK cycles", what, address, u_apb.last_cycles));
    else if (!error)
      fail($sformatf("%s: access to %h not refused with PSLVERR", what, address));
    else if (!write && read_data != '0)
      fail($sformatf("%s: refused read of %h returned %h", what, address, read_data));
  endtask

  task automatic wait_irq(input logic level, input string what);
    int cycles;
    cycles = 0;
    while (irq !== level && cycles < 40) begin
      @(posedge PCLK);
      cycles++;
    end
    if (irq !== level)
      fail($sformatf("%s: irq is %b, expected %b", what, irq, level));
  endtask

  // CASES
  logic [31:0] params [16];
  logic [47:0] regs [REG_WORDS];
  string case_name = "";
  int width = 0;
  int height = 0;
  int lines = 0;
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

  task automatic load_case(input string name);
    string folder;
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

    case_name = name;
    width = int'(params[0]);
    height = int'(params[1]);
    lines = int'(params[2]);
    frames = int'(params[12]);
    u_checker.idle_mode = IGNORE;
    $display("case %s: %0dx%0d, %0d lines of %0d frames checked, faces of %0d texels, pattern %0d",
             name, width, height, lines, frames, 1 << params[3], params[11]);
  endtask

  // Timing for a case that brings none. Short blanking keeps small frames
  // quick, and the back porch and vertical blanking leave room for misses.
  task automatic program_timing();
    int back;
    int total;
    int blank_lines;
    if (width == 1024 && height == 768) begin
      write_reg(H_TIMING1, H_TIMING1_RESET);
      write_reg(H_TIMING2, H_TIMING2_RESET);
      write_reg(V_TIMING1, V_TIMING1_RESET);
      write_reg(V_TIMING2, V_TIMING2_RESET);
    end else begin
      back = width + 32;
      total = width + 8 + 8 + back;
      blank_lines = (2600 + total - 1) / total;
      if (blank_lines < 6)
        blank_lines = 6;
      write_reg(H_TIMING1, {5'd0, 11'd8, 5'd0, 11'(width)});
      write_reg(H_TIMING2, {5'd0, 11'(back), 5'd0, 11'd8});
      write_reg(V_TIMING1, {5'd0, 11'd1, 5'd0, 11'(height)});
      write_reg(V_TIMING2, {5'd0, 11'(blank_lines - 3), 5'd0, 11'd2});
    end
  endtask

  // The pixel registers are left alone while the display runs
  task automatic configure(input bit pixel_side = 1'b1);
    int count;
    if (pixel_side)
      program_timing();
    count = 0;
    while (regs[count] !== 48'hFFFF_FFFF_FFFF) begin
      if (count == REG_WORDS - 1 || $isunknown(regs[count])) begin
        fail($sformatf("regs.hex of %s has no end word", case_name));
        break;
      end
      if (pixel_side || !regs[count][47])
        write_reg(regs[count][47:32], regs[count][31:0]);
      count++;
    end
  endtask

  // last value that the case writes to a curve entry
  function automatic logic [31:0] regs_curve(input int channel, input int entry);
    logic [31:0] value;
    value = 'x;
    for (int i = 0; i < REG_WORDS && regs[i] !== 48'hFFFF_FFFF_FFFF; i++)
      if (regs[i][47:32] == curve_address(channel, entry))
        value = regs[i][31:0];
    return value;
  endfunction

  // ENGINE AND DISPLAY
  function automatic real frame_ns();
    return real'(u_checker.h_total()) * real'(u_checker.v_total()) * PIX_PERIOD;
  endfunction

  task automatic enable_engine();
    u_memory.tile_requests = 0;
    u_memory.tile_fills = 0;
    write_reg(CTRL, 32'h1);
  endtask

  task automatic display_on();
    u_checker.display_on = 1'b1;
    write_reg(VID_CTRL, 32'h1);
    u_checker.start_timing();
  endtask

  task automatic display_off();
    u_checker.stop_timing();
    u_checker.disarm();
    write_reg(VID_CTRL, 32'h0);
    repeat (4) @(posedge clk_pix);
    u_checker.display_on = 1'b0;
  endtask

  task automatic wait_idle(input real timeout_ns);
    logic [31:0] status;
    real deadline;
    deadline = $realtime + timeout_ns;
    read_reg(STATUS, status);
    while (status[0] && $realtime < deadline) begin
      #500;
      read_reg(STATUS, status);
    end
    if (status[0])
      fail($sformatf("engine still busy after %0.0f ns", timeout_ns));
  endtask

  task automatic stop_engine();
    write_reg(CTRL, 32'h0);
    wait_idle(3.0 * frame_ns());
    display_off();
  endtask

  task automatic wait_checked_count(input int target, input real timeout_ns);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (u_checker.checked < target && $realtime < deadline)
      @(posedge clk_pix);
    if (u_checker.checked < target)
      fail($sformatf("%0d of %0d armed frames checked after %0.0f ns",
                     u_checker.checked, target, timeout_ns));
  endtask

  task automatic wait_checked(input real timeout_ns);
    wait_checked_count(u_checker.armed, timeout_ns);
  endtask

  task automatic wait_frame_start();
    int starts;
    real deadline;
    starts = u_checker.frame_starts;
    deadline = $realtime + 2.0 * frame_ns();
    while (u_checker.frame_starts == starts && $realtime < deadline)
      @(posedge clk_pix);
    if (u_checker.frame_starts == starts)
      fail("no VS from the display");
  endtask

  task automatic wait_frame_end();
    int ends;
    real deadline;
    ends = u_checker.frame_ends;
    deadline = $realtime + 2.0 * frame_ns();
    while (u_checker.frame_ends == ends && $realtime < deadline)
      @(posedge clk_pix);
    if (u_checker.frame_ends == ends)
      fail("no frame end from the display");
  endtask

  task automatic wait_mid_frame();
    real deadline;
    deadline = $realtime + 2.0 * frame_ns();
    while (!(u_checker.in_frame && u_checker.line >= 1 && u_checker.line < height - 1) && $realtime < deadline)
      @(posedge clk_pix);
    if (!u_checker.in_frame)
      fail("display not in a frame");
  endtask

  // Mid-frame with a tile or grid burst outstanding. If the case has no miss
  // in its active lines, any burst of the frame in progress will do.
  task automatic wait_mid_traffic();
    real deadline;
    deadline = $realtime + 2.0 * frame_ns();
    while (!(u_checker.in_frame && u_checker.line >= 1 && u_checker.line < height - 1 &&
             u_memory.outstanding() > 0) && $realtime < deadline)
      @(posedge clk_core);
    if (u_memory.outstanding() > 0)
      return;
    $display("%s: no burst outstanding in the active lines, waiting for the next frame's fills", test);
    deadline = $realtime + 2.0 * frame_ns();
    while (u_memory.outstanding() == 0 && $realtime < deadline)
      @(posedge clk_core);
    if (u_memory.outstanding() == 0)
      fail("no burst outstanding in two frames");
  endtask

  task automatic run_case(input string name, input int count);
    load_case(name);
    configure();
    enable_engine();
    u_checker.arm_now(count, EXACT, count > frames);
    display_on();
    wait_checked(real'(count + 2) * frame_ns());
  endtask

  // The resets fall after time 0, so that every simulator sees the edge
  task automatic power_on();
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
    bridge_live = 1'b1;
    repeat (8) @(posedge PCLK);
  endtask

  // WORKLOAD
  task automatic run_workload();
    logic [31:0] band_max;
    logic [31:0] band_last;
    logic [31:0] band_worst;
    logic [31:0] fills;
    logic [31:0] low_water;
    logic [31:0] first_low_water;
    logic [31:0] frame_count;
    logic [31:0] video_status;
    int fills_before;
    int requests_after;
    int fills_inside;
    int floor;
    int band_floor;
    real window_start;
    real window_end;

    watchdog_ns = 3.0e6;
    power_on();
    load_case("workload");
    if (width != 1024 || height != 768 || lines < 32)
      fail($sformatf("workload case is %0dx%0d with %0d lines checked, two bands of 1024x768 expected",
                     width, height, lines));
    configure();
    enable_engine();
    u_checker.arm_now(1, EXACT, 1'b0);
    display_on();

    // clear what turning the display on flagged, before the first active line
    wait_frame_start();
    write_reg(VID_STATUS, 32'h1);
    write_reg(FIFO_LOW_WATER, 32'h0);
    check_reg(VID_STATUS, 32'h0, 32'h1, "underflow before the first active line");

    // The frame's first line fills an empty cache, so the per-line budget
    // starts after it; that line is held to no underflow alone.
    while (u_checker.line < 1)
      @(posedge clk_pix);
    read_reg(FIFO_LOW_WATER, first_low_water);
    write_reg(FIFO_LOW_WATER, 32'h0);
    $display("workload: FIFO_LOW_WATER %0d over the first line", first_low_water);
    wait_checked(2.0 * frame_ns());

    // fills seen on AXI against FILL_COUNT
    fills_before = u_memory.tile_fills;
    read_reg(FILL_COUNT, fills);
    requests_after = u_memory.tile_requests;
    $display("workload: FILL_COUNT %0d, tile bursts %0d requested and %0d completed",
             fills, requests_after, fills_before);
    if (int'(fills) < fills_before - 1 || int'(fills) > requests_after)
      fail($sformatf("FILL_COUNT %0d outside the bursts seen on AXI (%0d to %0d)",
                     fills, fills_before - 1, requests_after));

    // A band issues from before its first pixel is shown until after the
    // pixel one FIFO and pipeline depth before its last is shown. Fills
    // requested and returned inside that window were written inside it, and
    // each costs 8 bank cycles that no figure leaves out.
    band_floor = 0;
    for (int band = 0; band < 2; band++) begin
      window_start = u_checker.line_started[16 * band];
      window_end = u_checker.line_started[16 * band + 15] + real'(width - 530) * PIX_PERIOD - 100.0;
      fills_inside = u_memory.fills_within(window_start, window_end);
      floor = 2 * (16 * width - 1) + 16 + 8 * fills_inside;
      $display("workload: band %0d has %0d fills inside its issue window, so at least %0d cycles",
               band, fills_inside, floor);
      if (floor > band_floor)
        band_floor = floor;
    end

    read_reg(BAND_CYCLES_MAX, band_max);
    read_reg(BAND_CYCLES, band_last);
    $display("workload: BAND_CYCLES_MAX %0d, BAND_CYCLES %0d", band_max, band_last);
    band_worst = band_max;
    if (band_max < 32'(band_floor))
      fail($sformatf("worst band %0d cycles, below the %0d that the bench counts", band_max, band_floor));
    if (band_max > 37000)
      fail($sformatf("worst band %0d cycles, over 37000", band_max));
    if (band_last > band_max || band_last == 0)
      fail($sformatf("last band %0d cycles against a worst of %0d", band_last, band_max));

    // clearing writes
    write_reg(FILL_COUNT, 32'h0);
    read_reg(FILL_COUNT, fills);
    if (fills > 4)
      fail($sformatf("FILL_COUNT %0d just after a clearing write", fills));
    write_reg(BAND_CYCLES_MAX, 32'h0);
    read_reg(BAND_CYCLES_MAX, band_max);
    read_reg(BAND_CYCLES, band_last);
    if (band_max != 0 && band_max != band_last)
      fail($sformatf("BAND_CYCLES_MAX %0d after a clearing write, last band %0d", band_max, band_last));

    read_reg(FRAME_COUNT, frame_count);
    if (frame_count != 1)
      fail($sformatf("FRAME_COUNT %0d after the first frame's two bands", frame_count));

    read_reg(FIFO_LOW_WATER, low_water);
    read_reg(VID_STATUS, video_status);
    $display("workload: FIFO_LOW_WATER %0d after the first line, VID_STATUS %h", low_water, video_status);
    if (low_water < 236 || low_water > 512)
      fail($sformatf("FIFO_LOW_WATER %0d after the first line, outside 236 to 512", low_water));
    if (video_status[0])
      fail("underflow during the workload");

    $display("FIGURE band_cycles %0d", band_worst);
  endtask

  // EDGES, COLOR AND CACHE
  task automatic run_edges();
    watchdog_ns = 6.0e6;
    power_on();
    run_case("edges", 1);
  endtask

  // The matrices are written again with their own values while the frame
  // is made, which must leave every pixel exact.
  task automatic run_color();
    int count;
    watchdog_ns = 6.0e6;
    power_on();
    load_case("color");
    configure();
    enable_engine();
    u_checker.arm_now(1, EXACT, 1'b0);
    display_on();
    wait_frame_start();
    wait_mid_frame();
    count = 0;
    for (int i = 0; i < REG_WORDS && regs[i] !== 48'hFFFF_FFFF_FFFF; i++)
      if (regs[i][47:32] >= COLOR && regs[i][47:32] < CURVE_R) begin
        write_reg(regs[i][47:32], regs[i][31:0]);
        count++;
      end
    $display("color: %0d matrix entries written while running", count);
    wait_checked(3.0 * frame_ns());
  endtask

  // Every tile that smallface uses stays resident, so each of its frames
  // fills exactly its 12 tiles once, whatever held the front end.
  localparam int SMALLFACE_TILES = 12;

  task automatic check_resident_fills(input int tiles);
    if (u_memory.fills_by_frame.size() == 0)
      fail($sformatf("no complete frame of %s seen on AXI", case_name));
    foreach (u_memory.fills_by_frame[i]) begin
      $display("%s: frame %0d filled %0d tiles, %0d of them again", case_name, i + 1,
               u_memory.fills_by_frame[i], u_memory.refills_by_frame[i]);
      if (u_memory.fills_by_frame[i] != tiles || u_memory.refills_by_frame[i] != 0)
        fail($sformatf("frame %0d of %s filled %0d tiles with %0d again, %0d resident tiles expected",
                       i + 1, case_name, u_memory.fills_by_frame[i], u_memory.refills_by_frame[i], tiles));
    end
  endtask

  task automatic run_cache();
    watchdog_ns = 12.0e6;
    power_on();
    u_memory.check_resident = 1'b1;
    load_case("smallface");
    run_case("smallface", frames);
    stop_engine();
    check_resident_fills(SMALLFACE_TILES);
    run_case("diagonal", 1);
    stop_engine();
    run_case("evict", 1);
  endtask

  // AXI
  task automatic run_axi();
    watchdog_ns = 8.0e6;
    power_on();
    u_memory.latency_spread = 15;
    u_memory.ar_stall = 3;
    u_memory.r_gap = 2;
    load_case("small");
    configure();
    write_reg(IRQ_ENABLE, AXI_ERROR);
    enable_engine();
    u_checker.arm_now(1, EXACT, 1'b0);
    display_on();
    wait_checked(3.0 * frame_ns());
    check_reg(STATUS, 32'h0, AXI_ERROR, "no AXI error yet");
    wait_irq(1'b0, "no AXI error yet");

    // one frame with error responses, then an exact frame
    wait_frame_end();
    u_memory.inject = 1'b1;
    u_checker.arm_at_frame_end(1, EXACT, 1'b0);
    wait_frame_end();
    u_memory.inject = 1'b0;
    while (u_memory.faulty_pending > 0)
      @(posedge clk_core);
    $display("axi: %0d tile bursts with error beats", u_memory.faulty_bursts);
    if (u_memory.faulty_bursts == 0)
      fail("no tile burst in the error frame");
    check_reg(STATUS, AXI_ERROR, AXI_ERROR, "error responses given");
    wait_irq(1'b1, "AXI error enabled");

    // each flag drives irq through its own enable only
    wait_frame_start();
    check_reg(STATUS, AXI_ERROR | FRAME, AXI_ERROR | FRAME, "AXI error and frame bits");
    write_reg(IRQ_ENABLE, FRAME);
    wait_irq(1'b1, "frame interrupt enabled");
    write_reg(STATUS, FRAME);
    check_reg(STATUS, AXI_ERROR, AXI_ERROR | FRAME, "frame bit cleared alone");
    wait_irq(1'b0, "AXI error without its enable, frame bit clear");
    write_reg(IRQ_ENABLE, AXI_ERROR);
    wait_irq(1'b1, "AXI error enabled again");
    write_reg(STATUS, 32'h0);
    check_reg(STATUS, AXI_ERROR, AXI_ERROR, "written 0");
    write_reg(STATUS, AXI_ERROR);
    check_reg(STATUS, 32'h0, AXI_ERROR, "written 1 to clear");
    wait_irq(1'b0, "AXI error cleared");
    check_reg(STATUS, 32'h0, AXI_ERROR | FRAME, "STATUS after both clears");
    wait_checked(3.0 * frame_ns());
    check_reg(STATUS, 32'h0, AXI_ERROR, "frame after the errors");
  endtask

  // APB
  task automatic check_read_write(input logic [15:0] address, input logic [31:0] writable,
                                  input logic [31:0] first, input logic [31:0] second, input string name);
    write_reg(address, first);
    check_reg(address, first & writable, 32'hFFFF_FFFF, name);
    write_reg(address, second);
    check_reg(address, second & writable, 32'hFFFF_FFFF, name);
  endtask

  task automatic check_read_only(input logic [15:0] address, input logic [31:0] value, input string name);
    write_reg(address, 32'hFFFF_FFFF);
    check_reg(address, value, 32'hFFFF_FFFF, name);
  endtask

  function automatic logic [15:0] color_address(input int zone, input int entry);
    return COLOR + 16'(64 * zone + 4 * entry);
  endfunction

  function automatic logic [15:0] curve_address(input int channel, input int entry);
    return CURVE_R + 16'(16'h0800 * channel + 4 * entry);
  endfunction

  function automatic logic [11:0] color_identity(input int entry);
    return (entry == 0 || entry == 4 || entry == 8) ? 12'd1024 : 12'd0;
  endfunction

  task automatic run_apb();
    logic [15:0] unmapped [17];
    logic [15:0] misaligned [6];
    real deadline;

    watchdog_ns = 8.0e6;
    power_on();

    // reset values
    check_reg(CTRL, 32'h0, '1, "CTRL reset");
    check_reg(STATUS, 32'h0, '1, "STATUS reset");
    check_reg(IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE reset");
    check_reg(FRAME_SIZE, FRAME_SIZE_RESET, '1, "FRAME_SIZE reset");
    check_reg(GRID_BASE, 32'h0, '1, "GRID_BASE reset");
    check_reg(FACE_SIZE, 32'h9, '1, "FACE_SIZE reset");
    for (int face = 0; face < 6; face++)
      check_reg(FACE_BASE0 + 16'(4 * face), 32'h0, '1, "FACE_BASE reset");
    check_reg(BAND_CYCLES, 32'h0, '1, "BAND_CYCLES reset");
    check_reg(BAND_CYCLES_MAX, 32'h0, '1, "BAND_CYCLES_MAX reset");
    check_reg(FILL_COUNT, 32'h0, '1, "FILL_COUNT reset");
    check_reg(FRAME_COUNT, 32'h0, '1, "FRAME_COUNT reset");
    for (int zone = 0; zone < 16; zone++)
      for (int entry = 0; entry < 12; entry++)
        check_reg(color_address(zone, entry), {20'd0, color_identity(entry)}, '1, "COLOR reset");
    check_reg(VID_CTRL, 32'h0, '1, "VID_CTRL reset");
    check_reg(VID_STATUS, 32'h0, '1, "VID_STATUS reset");
    check_reg(VID_IRQ_ENABLE, 32'h0, '1, "VID_IRQ_ENABLE reset");
    check_reg(FIFO_LOW_WATER, 32'd512, '1, "FIFO_LOW_WATER reset");
    check_reg(H_TIMING1, H_TIMING1_RESET, '1, "H_TIMING1 reset");
    check_reg(H_TIMING2, H_TIMING2_RESET, '1, "H_TIMING2 reset");
    check_reg(V_TIMING1, V_TIMING1_RESET, '1, "V_TIMING1 reset");
    check_reg(V_TIMING2, V_TIMING2_RESET, '1, "V_TIMING2 reset");
    wait_irq(1'b0, "after reset");

    // read and write
    check_read_write(CTRL, 32'h1, 32'hFFFF_FFFF, 32'h0, "CTRL");
    check_read_write(IRQ_ENABLE, AXI_ERROR | FRAME, 32'hFFFF_FFFF, 32'h5555_5455, "IRQ_ENABLE");
    check_read_write(IRQ_ENABLE, AXI_ERROR | FRAME, 32'hFFFF_FEFF, 32'hFFFF_FDFF, "IRQ_ENABLE");
    check_read_write(FRAME_SIZE, 32'h03FF_07FF, 32'hFFF0_F400, 32'h0150_02A0, "FRAME_SIZE");
    check_read_write(GRID_BASE, 32'hFFFF_FC00, 32'hFFFF_FFFF, 32'h1234_57FF, "GRID_BASE");
    check_read_write(FACE_SIZE, 32'hF, 32'hFFFF_FFF3, 32'h9, "FACE_SIZE");
    for (int face = 0; face < 6; face++)
      check_read_write(FACE_BASE0 + 16'(4 * face), 32'hFFFF_FF00, 32'hFFFF_FFFF,
                       32'h1000_0000 * (face + 1) + 32'h00AB_CDEF, "FACE_BASE");
    check_read_only(STATUS, 32'h0, "STATUS");
    check_read_only(BAND_CYCLES, 32'h0, "BAND_CYCLES");
    check_read_only(BAND_CYCLES_MAX, 32'h0, "BAND_CYCLES_MAX");
    check_read_only(FILL_COUNT, 32'h0, "FILL_COUNT");
    check_read_only(FRAME_COUNT, 32'h0, "FRAME_COUNT");
    check_read_write(VID_IRQ_ENABLE, 32'h1, 32'hFFFF_FFFF, 32'hFFFF_FFFE, "VID_IRQ_ENABLE");
    check_read_write(H_TIMING1, TIMING_MASK, 32'hFFFF_FFFF, 32'h0555_0AAA, "H_TIMING1");
    check_read_write(H_TIMING2, TIMING_MASK, 32'hFFFF_FFFF, 32'h0AAA_0555, "H_TIMING2");
    check_read_write(V_TIMING1, TIMING_MASK, 32'hFFFF_FFFF, 32'h0123_0456, "V_TIMING1");
    check_read_write(V_TIMING2, TIMING_MASK, 32'hFFFF_FFFF, 32'h0654_0321, "V_TIMING2");
    write_reg(H_TIMING1, H_TIMING1_RESET);
    write_reg(H_TIMING2, H_TIMING2_RESET);
    write_reg(V_TIMING1, V_TIMING1_RESET);
    write_reg(V_TIMING2, V_TIMING2_RESET);
    check_read_only(FIFO_LOW_WATER, 32'd512, "FIFO_LOW_WATER");
    check_read_only(VID_STATUS, 32'h0, "VID_STATUS");
    u_checker.display_on = 1'b1;
    check_read_write(VID_CTRL, 32'h1, 32'hFFFF_FFFF, 32'hFFFF_FFFE, "VID_CTRL");
    repeat (4) @(posedge clk_pix);
    u_checker.display_on = 1'b0;

    // colour matrices, entries 12 to 15 unmapped
    for (int zone = 0; zone < 16; zone++)
      for (int entry = 0; entry < 12; entry++)
        write_reg(color_address(zone, entry), 32'hFFFF_F000 | 32'(((zone * 12 + entry) * 317 + 2049) & 4095));
    for (int zone = 0; zone < 16; zone++)
      for (int entry = 0; entry < 12; entry++)
        check_reg(color_address(zone, entry), 32'(((zone * 12 + entry) * 317 + 2049) & 4095), '1, "COLOR");
    for (int zone = 0; zone < 16; zone += 15)
      for (int entry = 12; entry < 16; entry++) begin
        expect_refused(1'b1, color_address(zone, entry), 32'h123, "COLOR entry beyond 11");
        expect_refused(1'b0, color_address(zone, entry), 32'h0, "COLOR entry beyond 11");
      end
    for (int zone = 0; zone < 16; zone++)
      for (int entry = 0; entry < 12; entry++)
        write_reg(color_address(zone, entry), {20'd0, color_identity(entry)});

    // curves while stopped
    for (int channel = 0; channel < 3; channel++)
      for (int entry = 0; entry < 512; entry++)
        write_reg(curve_address(channel, entry), 32'hABCD_0000 | 32'((channel * 7919 + entry * 131 + 4660) & 65535));
    for (int channel = 0; channel < 3; channel++)
      for (int entry = 0; entry < 512; entry++)
        check_reg(curve_address(channel, entry), 32'((channel * 7919 + entry * 131 + 4660) & 65535),
                  '1, "curve read-back");

    // unmapped and misaligned
    unmapped = '{16'h0018, 16'h001C, 16'h0038, 16'h003C, 16'h0050, 16'h0100, 16'h03FC, 16'h0800,
                 16'h0FFC, 16'h2800, 16'h4000, 16'h7FFC, 16'h8020, 16'h8100, 16'h9000, 16'hC000,
                 16'hFFFC};
    misaligned = '{16'h0011, 16'h0002, 16'h0403, 16'h1001, 16'h8001, 16'h8012};
    write_reg(GRID_BASE, 32'h0ABC_0C00);
    foreach (unmapped[i]) begin
      expect_refused(1'b1, unmapped[i], 32'hFFFF_FFFF, "unmapped address");
      expect_refused(1'b0, unmapped[i], 32'h0, "unmapped address");
    end
    foreach (misaligned[i]) begin
      expect_refused(1'b1, misaligned[i], 32'hFFFF_FFFF, "misaligned address");
      expect_refused(1'b0, misaligned[i], 32'h0, "misaligned address");
    end
    check_reg(GRID_BASE, 32'h0ABC_0C00, '1, "after refused writes");
    check_reg(CTRL, 32'h0, '1, "after refused writes");
    check_reg(color_address(0, 0), 32'd1024, 32'hFFF, "after refused writes");
    check_reg(curve_address(0, 0), 32'h1234, 32'hFFFF, "after refused writes");
    check_reg(VID_CTRL, 32'h0, '1, "after refused writes");
    check_reg(H_TIMING1, H_TIMING1_RESET, '1, "after refused writes");

    // curves while enabled
    write_reg(CTRL, 32'h1);
    expect_refused(1'b1, curve_address(1, 5), 32'hBEEF, "curve write while enabled");
    expect_refused(1'b0, curve_address(1, 5), 32'h0, "curve read while enabled");
    write_reg(CTRL, 32'h0);
    check_reg(curve_address(1, 5), 32'((7919 + 5 * 131 + 4660) & 65535), 32'hFFFF,
              "curve after a refused write");

    // a frame of small shows the configuration in use
    load_case("small");
    configure();
    write_reg(VID_IRQ_ENABLE, 32'h1);
    enable_engine();
    u_checker.arm_now(1, EXACT, 1'b0);
    display_on();
    wait_checked(3.0 * frame_ns());

    // curves while a fill is held on AXI after the engine is stopped
    wait_frame_start();
    deadline = $realtime + 2.0 * frame_ns();
    while (u_memory.tiles_outstanding == 0 && $realtime < deadline)
      @(posedge clk_core);
    if (u_memory.tiles_outstanding == 0)
      fail("no tile fill outstanding in two frames");
    u_memory.hold_data = 1'b1;
    write_reg(CTRL, 32'h0);
    check_reg(STATUS, BUSY, BUSY, "fill outstanding after disable");
    expect_refused(1'b1, curve_address(2, 7), 32'h0F0F, "curve write while busy");
    expect_refused(1'b0, curve_address(2, 7), 32'h0, "curve read while busy");
    check_reg(STATUS, BUSY, BUSY, "fill still outstanding");
    u_memory.hold_data = 1'b0;
    wait_idle(20000.0);
    check_reg(curve_address(2, 7), regs_curve(2, 7), '1, "curve after a refused write");

    // underflow after a shown frame, once the engine stops
    write_reg(CTRL, 32'h1);
    wait_frame_end();
    wait_frame_start();
    wait_mid_frame();
    write_reg(VID_STATUS, 32'h1);
    write_reg(CTRL, 32'h0);
    wait_frame_end();
    wait_frame_end();
    check_reg(VID_STATUS, 32'h1, 32'h1, "FIFO empty in a frame");
    wait_irq(1'b1, "underflow enabled");
    display_off();
    write_reg(VID_IRQ_ENABLE, 32'h0);
    wait_irq(1'b0, "underflow not enabled");
    write_reg(VID_IRQ_ENABLE, 32'h1);
    wait_irq(1'b1, "underflow enabled again");
    write_reg(VID_STATUS, 32'h0);
    check_reg(VID_STATUS, 32'h1, 32'h1, "written 0");
    write_reg(VID_STATUS, 32'h1);
    check_reg(VID_STATUS, 32'h0, 32'h1, "written 1 to clear");
    wait_irq(1'b0, "underflow cleared");

    run_frame_interrupt();
  endtask

  // FRAME INTERRUPT
  // A 16x16 frame in exactly 1,000 pixel clocks lasts 15,384 ns, a whole
  // number of core cycles, and the engine is idle again before each token.
  // Every frame then starts exactly one period after the one before, and its
  // grid row 0 request marks the start cycle from the ports. Against the PCLK
  // edges each frame comes 4 ns later, so five frames in a row give every
  // 4 ns step of lead between an access's setup edge and that request.
  localparam real PERIODIC_NS = 15384.0;
  localparam real IRQ_FOLLOW_NS = 3.0 * APB_PERIOD + 8.0;
  localparam int ZONE_PIXELS = 128;   // lines 0 to 7, zone 0

  real pclk_edge = 0.0;
  real row_zero_at = -1.0;            // core edge of the last grid row 0 request
  real next_start = -1.0;             // predicted request of the next frame
  real irq_rose_at = -1.0;
  bit irq_quiet = 1'b0;               // irq must stay low

  always @(posedge PCLK)
    pclk_edge = $realtime;

  always @(posedge clk_core)
    if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1 && m_axi_araddr === params[10])
      row_zero_at = $realtime;

  always @(posedge irq)
    irq_rose_at = $realtime;

  always @(posedge PCLK)
    if (irq_quiet && irq !== 1'b0) begin
      fail("irq high with no enabled status bit set");
      irq_quiet = 1'b0;
    end

  // zone 0 pixels as shown, frame by frame
  logic [29:0] shown [ZONE_PIXELS];
  int shown_count = 0;
  int shown_frames = 0;
  bit vs_seen = 1'b0;

  always @(posedge clk_pix) begin
    if (vid_vs === 1'b1 && !vs_seen)
      shown_count = 0;
    vs_seen = vid_vs === 1'b1;
    if (vid_de === 1'b1 && shown_count < ZONE_PIXELS) begin
      shown[shown_count] = vid_rgb;
      shown_count++;
      if (shown_count == ZONE_PIXELS)
        shown_frames++;
    end
  end

  // 4 ns steps of lead
  function automatic int lead_step(input real lead);
    return $rtoi($floor(lead / 4.0));
  endfunction

  // the value nearest target with the given residue modulo 5
  function automatic int step_near(input int target, input int residue);
    int offset;
    offset = ((residue - target) % 5 + 5) % 5;
    return offset > 2 ? target + offset - 5 : target + offset;
  endfunction

  task automatic irq_follows(input logic level, input string what);
    #(IRQ_FOLLOW_NS);
    if (irq !== level)
      fail($sformatf("%s: irq is %b %0.0f ns after the access, expected %b", what, irq, IRQ_FOLLOW_NS, level));
  endtask

  task automatic wait_row_zero(input string what);
    real previous;
    real deadline;
    previous = row_zero_at;
    deadline = $realtime + 2.0 * PERIODIC_NS;
    while (row_zero_at == previous && $realtime < deadline)
      @(posedge clk_core);
    if (row_zero_at == previous)
      fail($sformatf("%s: no grid row 0 request", what));
  endtask

  // Past the predicted frame start. A frame that must start requests grid
  // row 0 exactly at the predicted edge.
  task automatic pass_frame_start(input bit must_start, input string what);
    real predicted;
    predicted = next_start;
    next_start += PERIODIC_NS;
    #(predicted + 400.0 - $realtime);
    if (must_start && (row_zero_at < predicted - 0.01 || row_zero_at > predicted + 0.01))
      fail($sformatf("%s: grid row 0 requested at %0.1f ns, the periodic frames predict %0.1f ns",
                     what, row_zero_at, predicted));
  endtask

  // A write whose setup phase is sampled at the PCLK edge nearest `lead` ns
  // before `reference`, or after it for a negative lead. The bus must be idle.
  task automatic timed_write(input logic [15:0] address, input logic [31:0] data, input real reference,
                             input real lead, output real taken);
    real setup_edge;
    setup_edge = pclk_edge + APB_PERIOD * $floor((reference - lead - pclk_edge) / APB_PERIOD + 0.5);
    if (setup_edge - APB_PERIOD + 1.0 < $realtime)
      fail($sformatf("write to %h for a lead of %0.1f ns scheduled too late", address, lead));
    else
      #(setup_edge - APB_PERIOD + 1.0 - $realtime);
    taken = reference - setup_edge;
    write_reg(address, data);
  endtask

  task automatic start_periodic_frames();
    if (core_period != 8.0) begin
      fail("the periodic frames need the 8 ns core clock");
      finish_run();
    end
    write_reg(VID_IRQ_ENABLE, 32'h0);
    write_reg(FRAME_SIZE, 32'h0010_0010);
    write_reg(H_TIMING1, 32'h0008_0010);
    write_reg(H_TIMING2, 32'h0008_0008);
    write_reg(V_TIMING1, 32'h0001_0010);
    write_reg(V_TIMING2, 32'h0006_0002);
    u_memory.width = 16;
    enable_engine();
    display_on();

    // the display-on token comes at once, the timing's own one period later
    wait_row_zero("display turned on");
    wait_row_zero("first periodic frame");
    next_start = row_zero_at + PERIODIC_NS;
    pass_frame_start(1'b1, "second periodic frame");
  endtask

  // The frame bit's own clear, then FRAME_COUNT
  task automatic clear_frame_bit(output logic [31:0] count);
    write_reg(STATUS, FRAME);
    check_reg(STATUS, 32'h0, FRAME, "frame bit written 1 to clear");
    read_reg(FRAME_COUNT, count);
  endtask

  // Clearing writes raced against frame starts. A write that clears
  // CTRL.enable still lets a frame start in its own cycle, since the frame
  // takes the value from before the write, and one cycle earlier it stops
  // the frame. The largest lead at which the frame still starts is therefore
  // the write landing in the start cycle, and so is the lead one step
  // smaller, because two steps make one core cycle. A clear of STATUS.frame
  // at either of these leads meets the frame start in its cycle and must
  // leave the bit set.
  task automatic frame_race(output int top);
    int started [int];
    int kept [int];
    int low;
    int high;
    int residue;
    int step;
    int wanted;
    bit resolved;
    bit enable_trial;
    logic [31:0] count;
    logic [31:0] count_after;
    logic [31:0] status;
    real taken;

    low = -1000;
    high = 1000;
    top = 0;
    clear_frame_bit(count);
    for (int frame = 0; frame < 30; frame++) begin
      residue = ((lead_step(next_start - pclk_edge) % 5) + 5) % 5;
      resolved = high - low == 1;

      // the bracket first, then the clears around its top
      enable_trial = 1'b0;
      if (!resolved) begin
        wanted = low < -999 ? (high > 999 ? 25 : high - 12) : (high > 999 ? low + 12 : (low + high) / 2);
        step = step_near(wanted, residue);
        enable_trial = step > low && step < high;
      end else begin
        top = low;
        step = step_near(top - 1, residue);
        if (kept.exists(step) || step > top + 1 || step < top - 2) begin
          enable_trial = 1'b1;
          step = step_near(top - 4, residue);
        end
      end
      if (resolved && kept.exists(top - 2) && kept.exists(top - 1) && kept.exists(top) && kept.exists(top + 1))
        break;

      timed_write(enable_trial ? CTRL : STATUS, enable_trial ? 32'h0 : FRAME, next_start, 4.0 * step + 2.0, taken);
      if (lead_step(taken) != step)
        fail($sformatf("write placed %0.1f ns ahead of the frame start, %0d ns wanted", taken, 4 * step + 2));
      pass_frame_start(!enable_trial, "frame race");
      read_reg(STATUS, status);
      read_reg(FRAME_COUNT, count_after);

      if (enable_trial) begin
        started[step] = count_after == count + 1;
        if (count_after != count && count_after != count + 1)
          fail($sformatf("FRAME_COUNT went from %0d to %0d over one token", count, count_after));
        if (status[9] != started[step])
          fail($sformatf("frame bit %b after a token with FRAME_COUNT from %0d to %0d (CTRL.enable cleared %0.1f ns ahead)",
                         status[9], count, count_after, taken));
        if (started[step] && step > low)
          low = step;
        if (!started[step] && step < high)
          high = step;
        $display("apb: CTRL.enable cleared %0.1f ns ahead of the frame start, frame %s", taken,
                 pick(started[step], "started", "not started"));

        // enabling again keeps the bit and clears FRAME_COUNT
        write_reg(CTRL, 32'h1);
        check_reg(STATUS, status & FRAME, FRAME, "frame bit once the engine is enabled again");
        check_reg(FRAME_COUNT, 32'h0, '1, "FRAME_COUNT once the engine is enabled again");
      end else begin
        kept[step] = status[9];
        if (count_after != count + 1)
          fail($sformatf("FRAME_COUNT went from %0d to %0d over a token with the engine enabled", count, count_after));
        $display("apb: STATUS.frame cleared %0.1f ns ahead of the frame start, bit %b", taken, status[9]);
      end
      clear_frame_bit(count);
    end

    // one start cycle for every trial
    if (high - low != 1) begin
      fail($sformatf("frame start cycle not bracketed (enable clears started up to lead step %0d, stopped from %0d)",
                     low, high));
      return;
    end
    $display("apb: writes set up %0d and %0d ns ahead of the grid row 0 request land in the frame start's cycle",
             4 * top - 1, 4 * top + 3);
    foreach (started[index])
      if (started[index] != (index <= top))
        fail($sformatf("CTRL.enable cleared at lead step %0d: frame %s, against the start cycle found at step %0d",
                       index, pick(started[index], "started", "not started"), top));
    foreach (kept[index])
      if (kept[index] != (index >= top - 1))
        fail($sformatf("STATUS.frame cleared %0d ns ahead of the frame start%s: bit %0d, expected %0d", 4 * index + 3,
                       pick(index == top || index == top - 1, " in its own cycle", ""), kept[index], index >= top - 1));
    for (int index = top - 2; index <= top + 1; index++)
      if (!kept.exists(index))
        fail($sformatf("no clear of STATUS.frame at lead step %0d", index));
  endtask

  // irq with and without IRQ_ENABLE.frame, and the bit while the engine is
  // disabled. A frame starts no earlier than a write that lands in its cycle
  // is set up, and the interrupt follows within the crossing's bound.
  task automatic frame_irq(input int top);
    logic [31:0] count;
    real predicted;
    real rose_before;

    clear_frame_bit(count);
    write_reg(IRQ_ENABLE, AXI_ERROR | FRAME);
    irq_follows(1'b0, "frame interrupt enabled with the bit clear");
    predicted = next_start;
    rose_before = irq_rose_at;
    pass_frame_start(1'b1, "frame interrupt");
    if (irq_rose_at == rose_before)
      fail("irq did not rise at the frame start");
    else if (irq_rose_at < predicted - 4.0 * (top + 1) || irq_rose_at > predicted + IRQ_FOLLOW_NS)
      fail($sformatf("irq rose %0.1f ns from the grid row 0 request, within %0d ns before and %0.0f ns after expected",
                     irq_rose_at - predicted, 4 * (top + 1), IRQ_FOLLOW_NS));
    check_reg(STATUS, FRAME, FRAME, "frame bit at a frame start");
    check_reg(FRAME_COUNT, count + 1, '1, "FRAME_COUNT at a frame start");

    // the clear takes irq down
    if (irq !== 1'b1)
      fail("irq low before the frame bit's clear");
    write_reg(STATUS, FRAME);
    irq_follows(1'b0, "frame bit cleared");
    check_reg(STATUS, 32'h0, FRAME, "frame bit cleared with its interrupt enabled");

    // writes of 0 to the bit leave it, and so does the enable's own change
    pass_frame_start(1'b1, "frame interrupt");
    if (irq !== 1'b1)
      fail("irq low after a frame start with the frame interrupt enabled");
    write_reg(STATUS, 32'h0);
    write_reg(STATUS, ~FRAME);
    check_reg(STATUS, FRAME, AXI_ERROR | FRAME, "frame bit written 0");
    if (irq !== 1'b1)
      fail("irq low after writes of 0 to the frame bit");
    write_reg(IRQ_ENABLE, AXI_ERROR);
    irq_follows(1'b0, "frame interrupt disabled with the bit set");
    write_reg(IRQ_ENABLE, FRAME);
    irq_follows(1'b1, "frame interrupt enabled with the bit set");

    // no frame start while the engine is disabled, and the bit stays set
    write_reg(CTRL, 32'h0);
    read_reg(FRAME_COUNT, count);
    pass_frame_start(1'b0, "engine disabled");
    check_reg(STATUS, FRAME, FRAME, "frame bit over a token with the engine disabled");
    check_reg(FRAME_COUNT, count, '1, "FRAME_COUNT over a token with the engine disabled");
    if (irq !== 1'b1)
      fail("irq low over a token with the engine disabled");
    write_reg(CTRL, 32'h1);
    check_reg(STATUS, FRAME, FRAME, "frame bit once the engine is enabled again");
    write_reg(IRQ_ENABLE, AXI_ERROR);
    irq_follows(1'b0, "frame interrupt disabled");
    pass_frame_start(1'b1, "engine enabled again");
    check_reg(FRAME_COUNT, 32'h1, '1, "FRAME_COUNT at the first frame start after enabling");
  endtask

  // Zone 0 holds lines 0 to 7 of the 16x16 frame. With its matrix at zero
  // every pixel of the zone shows its offsets through the curves alone, so
  // an offset write shows exactly which pixel took it first. A pixel takes
  // all its entries in one matrix stage, so a coefficient write landing in
  // the same cycle must split the zone at the same pixel.
  task automatic zone_split(input logic [29:0] old_value, input logic [29:0] new_values [ZONE_PIXELS],
                            input string what, output int earliest, output int latest);
    earliest = 0;
    latest = ZONE_PIXELS;
    for (int pixel = 0; pixel < ZONE_PIXELS; pixel++) begin
      if (shown[pixel] !== old_value && shown[pixel] !== new_values[pixel])
        fail($sformatf("%s: zone 0 pixel %0d shows %h, neither old %h nor new %h", what, pixel, shown[pixel],
                       old_value, new_values[pixel]));
      else if (new_values[pixel] !== old_value && shown[pixel] === old_value)
        earliest = pixel + 1;
      else if (new_values[pixel] !== old_value && latest == ZONE_PIXELS)
        latest = pixel;
    end
    if (earliest > latest)
      fail($sformatf("%s: old values after new ones in zone 0 (old up to pixel %0d, new from %0d)", what,
                     earliest - 1, latest));
  endtask

  task automatic wait_shown(input int count, input string what);
    real deadline;
    deadline = $realtime + 2.0 * PERIODIC_NS;
    while (shown_frames < count && $realtime < deadline)
      @(posedge clk_pix);
    if (shown_frames < count)
      fail($sformatf("%s: zone 0 not shown", what));
  endtask

  // one frame with a zone 0 entry written `lead` ns after its start, then
  // the entry back to 0 once the zone has been shown
  task automatic zone_write(input int entry, input logic [11:0] value, input real lead, input string what,
                            output real taken);
    int frames_before;
    real start;
    start = next_start;
    if (lead > 0.0)
      timed_write(color_address(0, entry), {20'd0, value}, start, lead, taken);
    pass_frame_start(1'b1, what);
    frames_before = shown_frames;
    if (lead <= 0.0)
      timed_write(color_address(0, entry), {20'd0, value}, start, lead, taken);
    wait_shown(frames_before + 1, what);
    if ($realtime > next_start - 2000.0)
      fail($sformatf("%s: zone 0 shown too late to restore it before the next frame", what));
    write_reg(color_address(0, entry), 32'h0);
  endtask

  task automatic colour_timing();
    logic [29:0] old_value;
    logic [29:0] coefficient_new [ZONE_PIXELS];
    logic [29:0] offset_new [ZONE_PIXELS];
    int offset_first [int];
    int coefficient_earliest [int];
    int coefficient_latest [int];
    int frames_before;
    int visible;
    int earliest;
    int latest;
    int residue;
    int step;
    int centre;
    real lead;
    real taken;

    // Stopping the checker's timing keeps the memory on one texel pattern,
    // so that frames with a coefficient change can be compared.
    u_checker.stop_timing();

    // zone 0 at zero, then each change for a whole frame
    for (int entry = 0; entry < 12; entry++)
      write_reg(color_address(0, entry), 32'h0);
    pass_frame_start(1'b1, "zone 0 at zero");
    frames_before = shown_frames;
    wait_shown(frames_before + 1, "zone 0 at zero");
    old_value = shown[0];
    foreach (shown[pixel])
      if (shown[pixel] !== old_value)
        fail($sformatf("zone 0 at zero: pixel %0d shows %h, pixel 0 %h", pixel, shown[pixel], old_value));
    zone_write(0, 12'd2047, 3000.0, "coefficient for a whole frame", taken);
    coefficient_new = shown;
    zone_write(9, 12'd1024, 3000.0, "offset for a whole frame", taken);
    offset_new = shown;
    visible = 0;
    foreach (shown[pixel]) begin
      if (offset_new[pixel] === old_value || offset_new[pixel] !== offset_new[0])
        fail($sformatf("offset change: pixel %0d shows %h, at zero %h", pixel, offset_new[pixel], old_value));
      if (coefficient_new[pixel] !== old_value)
        visible++;
    end
    $display("apb: coefficient change visible on %0d of %0d zone 0 pixels", visible, ZONE_PIXELS);

    // an offset write that splits the zone near its middle
    lead = -2500.0;
    for (int attempt = 0; attempt < 4; attempt++) begin
      zone_write(9, 12'd1024, lead, "offset write in a frame", taken);
      zone_split(old_value, offset_new, "offset write in a frame", earliest, latest);
      $display("apb: offset written %0.1f ns after the frame start, taken from zone 0 pixel %0d", -taken, latest);
      offset_first[lead_step(taken)] = latest;
      if (latest >= 16 && latest <= ZONE_PIXELS - 16)
        break;
      lead = taken - 16.0 * (ZONE_PIXELS / 2 - latest);
    end
    centre = lead_step(taken);

    // both kinds of write at four steps, two core cycles
    for (int frame = 0; frame < 12; frame++) begin
      if (offset_first.exists(centre - 1) && offset_first.exists(centre) && offset_first.exists(centre + 1) &&
          offset_first.exists(centre + 2) && coefficient_earliest.size() == 4)
        break;
      residue = ((lead_step(next_start - pclk_edge) % 5) + 5) % 5;
      step = step_near(centre, residue);
      taken = 4.0 * step + 2.0;
      if (step < centre - 1 || (offset_first.exists(step) && coefficient_earliest.exists(step))) begin
        pass_frame_start(1'b1, "colour timing");
      end else if (!offset_first.exists(step)) begin
        zone_write(9, 12'd1024, 4.0 * step + 2.0, "offset write in a frame", taken);
        zone_split(old_value, offset_new, "offset write in a frame", earliest, latest);
        offset_first[step] = latest;
      end else if (!coefficient_earliest.exists(step)) begin
        zone_write(0, 12'd2047, 4.0 * step + 2.0, "coefficient write in a frame", taken);
        zone_split(old_value, coefficient_new, "coefficient write in a frame", earliest, latest);
        coefficient_earliest[step] = earliest;
        coefficient_latest[step] = latest;
      end
      if (lead_step(taken) != step)
        fail($sformatf("colour write placed %0.1f ns after the frame start, %0d ns wanted", -taken, -4 * step - 2));
    end

    for (int index = centre - 1; index <= centre + 2; index++) begin
      if (!offset_first.exists(index) || !coefficient_earliest.exists(index)) begin
        fail($sformatf("no pair of colour writes at lead step %0d", index));
        continue;
      end
      $display("apb: colour writes %0d ns after the frame start: offset from zone 0 pixel %0d, coefficient from %0d to %0d",
               -4 * index - 3, offset_first[index], coefficient_earliest[index], coefficient_latest[index]);
      if (offset_first[index] < coefficient_earliest[index] || offset_first[index] > coefficient_latest[index])
        fail($sformatf("colour writes landing in one cycle split zone 0 at pixel %0d (offset) and %0d to %0d (coefficient)",
                       offset_first[index], coefficient_earliest[index], coefficient_latest[index]));
    end
  endtask

  // Reads with both frame bits set and with both clear must differ only in
  // STATUS and IRQ_ENABLE, also at the words that share their low address
  // bits in other pages.
  task automatic frame_bit_isolation();
    logic [15:0] addresses [29];
    logic [31:0] with_bits [29];
    logic [15:0] unmapped [8];
    logic [31:0] data;

    write_reg(FACE_BASE0 + 16'h14, 32'h0000_0200);
    write_reg(color_address(0, 1), 32'h1FF);
    write_reg(color_address(0, 2), 32'h200);
    write_reg(color_address(4, 1), 32'hDFF);
    write_reg(color_address(4, 2), 32'hA00);
    addresses = '{CTRL, FRAME_SIZE, GRID_BASE, FACE_SIZE, FACE_BASE0, FACE_BASE0 + 16'h4, FACE_BASE0 + 16'h8,
                  FACE_BASE0 + 16'hC, FACE_BASE0 + 16'h10, FACE_BASE0 + 16'h14, BAND_CYCLES, BAND_CYCLES_MAX,
                  FILL_COUNT, FRAME_COUNT, color_address(0, 1), color_address(0, 2), color_address(4, 1),
                  color_address(4, 2), curve_address(0, 1), curve_address(1, 2), curve_address(2, 1),
                  VID_CTRL, VID_STATUS, VID_IRQ_ENABLE, FIFO_LOW_WATER, H_TIMING1, H_TIMING2, V_TIMING1, V_TIMING2};
    unmapped = '{16'h0018, 16'h001C, 16'h0038, 16'h0050, 16'h0084, 16'h0108, 16'h0430, 16'h0438};

    check_reg(STATUS, FRAME, '1, "STATUS with the frame bit set and the engine idle");
    write_reg(IRQ_ENABLE, AXI_ERROR | FRAME);
    check_reg(IRQ_ENABLE, AXI_ERROR | FRAME, '1, "IRQ_ENABLE with both bits set");
    foreach (addresses[i])
      read_reg(addresses[i], with_bits[i]);
    check_reg(FACE_BASE0 + 16'h14, 32'h0000_0200, '1, "FACE_BASE5 with the frame bits set");
    check_reg(color_address(0, 1), 32'h1FF, '1, "COLOR with the frame bits set");
    check_reg(color_address(0, 2), 32'h200, '1, "COLOR with the frame bits set");
    foreach (unmapped[i])
      expect_refused(1'b0, unmapped[i], 32'h0, "unmapped read with the frame bits set");

    write_reg(STATUS, FRAME);
    write_reg(IRQ_ENABLE, 32'h0);
    check_reg(STATUS, 32'h0, '1, "STATUS with the frame bit clear");
    check_reg(IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE with both bits clear");
    foreach (addresses[i]) begin
      read_reg(addresses[i], data);
      if (data != with_bits[i])
        fail($sformatf("%h reads %h with the frame bits set and %h with them clear", addresses[i], with_bits[i], data));
    end
    write_reg(FACE_BASE0 + 16'h14, params[9]);
  endtask

  task automatic run_frame_interrupt();
    int top;
    write_reg(IRQ_ENABLE, AXI_ERROR);
    irq_quiet = 1'b1;
    start_periodic_frames();
    frame_race(top);
    irq_quiet = 1'b0;
    frame_irq(top);
    colour_timing();

    // idle with the frame bit set
    write_reg(CTRL, 32'h0);
    wait_idle(20000.0);
    display_off();
    frame_bit_isolation();
  endtask

  // RESETS
  task automatic release_and_write(input logic [15:0] address, input logic [31:0] value,
                                   input logic [31:0] reset_value, input string what);
    logic [31:0] unused;
    bit error;
    access(1'b1, address, value, unused, error);
    $display("%s: write in the first cycle after the reset %s", test, pick(error, "refused", "accepted"));
    repeat (4) @(posedge PCLK);
    check_reg(address, error ? reset_value : value, '1, what);
  endtask

  task automatic check_core_reset_values();
    check_reg(CTRL, 32'h0, '1, "CTRL after core reset");
    check_reg(STATUS, 32'h0, '1, "STATUS after core reset");
    check_reg(IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after core reset");
    check_reg(FRAME_SIZE, FRAME_SIZE_RESET, '1, "FRAME_SIZE after core reset");
    check_reg(FACE_SIZE, 32'h9, '1, "FACE_SIZE after core reset");
    check_reg(FACE_BASE0, 32'h0, '1, "FACE_BASE0 after core reset");
    check_reg(FILL_COUNT, 32'h0, '1, "FILL_COUNT after core reset");
    check_reg(FRAME_COUNT, 32'h0, '1, "FRAME_COUNT after core reset");
    check_reg(BAND_CYCLES_MAX, 32'h0, '1, "BAND_CYCLES_MAX after core reset");
    check_reg(color_address(0, 0), 32'd1024, 32'hFFF, "COLOR after core reset");
  endtask

  task automatic check_pixel_reset_values();
    check_reg(VID_CTRL, 32'h0, '1, "VID_CTRL after pixel reset");
    check_reg(VID_STATUS, 32'h0, '1, "VID_STATUS after pixel reset");
    check_reg(VID_IRQ_ENABLE, 32'h0, '1, "VID_IRQ_ENABLE after pixel reset");
    check_reg(FIFO_LOW_WATER, 32'd512, '1, "FIFO_LOW_WATER after pixel reset");
    check_reg(H_TIMING2, H_TIMING2_RESET, '1, "H_TIMING2 after pixel reset");
    check_reg(V_TIMING1, V_TIMING1_RESET, '1, "V_TIMING1 after pixel reset");
    check_reg(V_TIMING2, V_TIMING2_RESET, '1, "V_TIMING2 after pixel reset");
  endtask

  // SHORTEST RESETS
  typedef enum int {CORE_DOMAIN, PIXEL_DOMAIN, APB_DOMAIN} domain_e;

  localparam logic [15:0] CURVE_END = 16'h2800;

  real released_at = -1.0;

  // The case's core registers without the curves, which keep their contents
  // through every reset
  task automatic configure_core_registers();
    for (int i = 0; i < REG_WORDS && regs[i] !== 48'hFFFF_FFFF_FFFF; i++)
      if (!regs[i][47] && !(regs[i][47:32] >= CURVE_R && regs[i][47:32] < CURVE_END))
        write_reg(regs[i][47:32], regs[i][31:0]);
  endtask

  // A write that is `delay` ns into its transfer when one reset asserts for
  // exactly its minimum length, or -delay ns after the transfer has ended.
  // Returns at the release if the transfer has ended by then, else when it
  // ends; first_cycle tells which.
  task automatic write_across_reset(input domain_e domain, input logic [15:0] address, input logic [31:0] data,
                                    input real delay, output bit error, output bit first_cycle);
    logic [31:0] unused;
    bit aborted;
    bit ended_before;

    @(posedge PCLK);
    #1;
    fork
      u_apb.access(1'b1, address, data, unused, error, aborted);
      begin
        if (delay >= 0.0) begin
          #(delay);
        end else begin
          #1;
          wait (!u_apb.active);
          #(-delay);
        end
        ended_before = !u_apb.active;
        case (domain)
          CORE_DOMAIN: begin
            // the pixel side acts by its second edge, sampled at the third
            core_rst_n = 1'b0;
            u_checker.expect_black(3);
            #(CORE_RESET_NS);
            core_rst_n = 1'b1;
          end
          PIXEL_DOMAIN: begin
            u_checker.disarm();
            u_checker.stop_timing();
            pix_rst_n = 1'b0;
            pixel_defaults();
            #(PIX_RESET_NS);
            pix_rst_n = 1'b1;
          end
          default: begin
            PRESETn = 1'b0;
            #(APB_RESET_NS);
            PRESETn = 1'b1;
          end
        endcase
        released_at = $realtime;
      end
    join

    first_cycle = $realtime == released_at;
    $display("%s: write to %h %s the reset%s, next access %s", test, address,
             pick(ended_before, "ended before", "in flight at"),
             pick(ended_before, "", pick(aborted, ", cut", pick(error, ", refused", ", accepted"))),
             pick(first_cycle, "in the first PCLK cycle after it", "once the bus was free"));
    if (aborted && domain != APB_DOMAIN)
      fail($sformatf("write to %h did not complete across the reset", address));
  endtask

  // core_rst_n for exactly 60 ns while pixels flow and a burst is
  // outstanding, with a write to FACE_BASE1 `delay` ns into its transfer
  task automatic shortest_core_reset(input real delay, input bit need_first_cycle);
    logic [31:0] timing;
    bit error;
    bit first_cycle;

    read_reg(H_TIMING1, timing);
    wait_mid_traffic();
    $display("%s: shortest core reset on line %0d with %0d bursts outstanding", test,
             u_checker.line, u_memory.outstanding());
    write_across_reset(CORE_DOMAIN, FACE_BASE0 + 16'h4, 32'h0ABC_DE00, delay, error, first_cycle);
    release_and_write(GRID_BASE, params[10], 32'h0, "GRID_BASE written just after the shortest core reset");
    if (need_first_cycle && !first_cycle)
      fail("bus still busy at the core reset's release");

    // a write cut or taken before the reset is never carried out after it
    check_reg(FACE_BASE0 + 16'h4, 32'h0, '1, "FACE_BASE1 after the shortest core reset");
    check_core_reset_values();
    check_reg(VID_CTRL, 32'h1, '1, "VID_CTRL after the shortest core reset");
    check_reg(H_TIMING1, timing, '1, "H_TIMING1 after the shortest core reset");

    // no read until the engine is enabled and a token arrives
    configure_core_registers();
    if (u_memory.reads_since_reset != 0)
      fail($sformatf("%0d AXI reads after the core reset with the engine stopped", u_memory.reads_since_reset));
    enable_engine();
    u_checker.arm_at_frame_end(1, EXACT, 1'b0);
    wait_checked(4.0 * frame_ns());
    if (u_memory.first_read != longint'(params[10]))
      fail($sformatf("first AXI read after the core reset at %h, grid row 0 at %h expected",
                     u_memory.first_read, params[10]));
  endtask

  // pix_rst_n for exactly 60 ns while pixels flow and a burst is
  // outstanding, with a write to VID_IRQ_ENABLE `delay` ns into its transfer
  task automatic shortest_pixel_reset(input real delay, input bit need_first_cycle);
    logic [31:0] timing;
    logic [31:0] frames_before;
    real case_frame_ns;
    bit error;
    bit first_cycle;

    case_frame_ns = frame_ns();
    read_reg(H_TIMING1, timing);
    wait_mid_traffic();
    read_reg(FRAME_COUNT, frames_before);
    $display("%s: shortest pixel reset on line %0d with %0d bursts outstanding", test,
             u_checker.line, u_memory.outstanding());
    write_across_reset(PIXEL_DOMAIN, VID_IRQ_ENABLE, 32'h1, delay, error, first_cycle);
    release_and_write(H_TIMING1, timing, H_TIMING1_RESET, "H_TIMING1 written just after the shortest pixel reset");
    if (need_first_cycle && !first_cycle)
      fail("bus still busy at the pixel reset's release");

    // VID_IRQ_ENABLE still 0, so the cut write was not repeated
    check_pixel_reset_values();
    check_reg(CTRL, 32'h1, '1, "CTRL after the shortest pixel reset");
    check_reg(GRID_BASE, params[10], '1, "GRID_BASE after the shortest pixel reset");

    // the core drops the frame and starts none until the display sends a token
    wait_idle(20000.0);
    check_reg(FRAME_COUNT, frames_before, '1, "FRAME_COUNT after the shortest pixel reset");
    #(case_frame_ns);
    check_reg(FRAME_COUNT, frames_before, '1, "FRAME_COUNT a frame after the pixel reset, display off");

    program_timing();
    u_checker.arm_now(1, EXACT, 1'b0);
    display_on();
    wait_frame_start();
    check_reg(FRAME_COUNT, frames_before + 1, '1, "FRAME_COUNT once the display is on again");
    wait_checked(3.0 * frame_ns());
    check_reg(VID_STATUS, 32'h0, '1, "VID_STATUS after the frame that follows the pixel reset");
  endtask

  // PRESETn for exactly 100 ns while a frame is shown, with a write in
  // flight to each domain in turn and a read in the first cycle after
  task automatic shortest_apb_reset(input bit pixel_side, input real delay);
    logic [15:0] target;
    logic [31:0] value;
    logic [31:0] data;
    bit error;
    bit first_cycle;

    target = pixel_side ? VID_IRQ_ENABLE : IRQ_ENABLE;
    value = pixel_side ? 32'h1 : AXI_ERROR;
    wait_mid_traffic();
    $display("%s: shortest APB reset on line %0d with %0d bursts outstanding", test,
             u_checker.line, u_memory.outstanding());
    write_across_reset(APB_DOMAIN, target, value, delay, error, first_cycle);
    if (pixel_side)
      check_reg(H_TIMING1, {5'd0, 11'(u_checker.h_front), 5'd0, 11'(u_checker.h_active)}, '1,
                "H_TIMING1 read just after the shortest APB reset");
    else
      check_reg(FRAME_SIZE, {6'd0, 10'(height), 5'd0, 11'(width)}, '1,
                "FRAME_SIZE read just after the shortest APB reset");

    // the cut write took effect or not, and nothing else changed
    read_reg(target, data);
    if (data != 32'h0 && data != value)
      fail($sformatf("%h holds %h after a write of %h cut by PRESETn", target, data, value));
    write_reg(target, 32'h0);
    check_reg(CTRL, 32'h1, '1, "CTRL after the shortest APB reset");
    check_reg(GRID_BASE, params[10], '1, "GRID_BASE after the shortest APB reset");
    check_reg(FACE_SIZE, params[3], '1, "FACE_SIZE after the shortest APB reset");
    check_reg(VID_CTRL, 32'h1, '1, "VID_CTRL after the shortest APB reset");
  endtask

  // core_rst_n for exactly its minimum length in mid-frame with the frame bit
  // and its interrupt set, then IRQ_ENABLE written in the first PCLK cycle
  // after the release
  task automatic frame_core_reset();
    logic [31:0] unused;
    bit error;

    write_reg(IRQ_ENABLE, FRAME);
    wait_mid_traffic();
    check_reg(STATUS, FRAME, FRAME, "frame bit before the core reset");
    wait_irq(1'b1, "frame interrupt before the core reset");
    $display("reset_core: core reset on line %0d with the frame interrupt raised", u_checker.line);
    @(posedge PCLK);
    #1;
    core_rst_n = 1'b0;
    u_checker.expect_black(3);
    #(CORE_RESET_NS);
    core_rst_n = 1'b1;
    access(1'b1, IRQ_ENABLE, FRAME, unused, error);
    $display("reset_core: IRQ_ENABLE write in the first cycle after the core reset %s", pick(error, "refused", "accepted"));
    if (irq !== 1'b0)
      fail("irq high after a core reset cleared the frame bit");
    irq_quiet = 1'b1;
    repeat (4) @(posedge PCLK);
    check_reg(IRQ_ENABLE, error ? 32'h0 : FRAME, '1, "IRQ_ENABLE written just after the core reset");
    check_reg(STATUS, 32'h0, '1, "STATUS after a core reset in mid-frame");
    check_reg(FRAME_COUNT, 32'h0, '1, "FRAME_COUNT after a core reset in mid-frame");

    // the first frame start after enabling sets the bit again
    configure_core_registers();
    write_reg(IRQ_ENABLE, FRAME);
    enable_engine();
    u_checker.arm_at_frame_end(1, EXACT, 1'b0);
    wait_frame_end();
    irq_quiet = 1'b0;
    wait_frame_start();
    check_reg(STATUS, FRAME, FRAME, "frame bit at the first frame start after the core reset");
    check_reg(FRAME_COUNT, 32'h1, '1, "FRAME_COUNT at the first frame start after the core reset");
    wait_irq(1'b1, "frame interrupt after the core reset");
    wait_checked(4.0 * frame_ns());
  endtask

  task automatic run_reset_core();
    real asserted_at;
    logic [31:0] timing;
    watchdog_ns = 8.0e6;
    power_on();
    load_case("small");
    configure();
    enable_engine();
    u_checker.arm_now(1, EXACT, 1'b0);
    display_on();
    wait_checked(3.0 * frame_ns());
    read_reg(H_TIMING1, timing);

    wait_mid_traffic();
    $display("reset_core: core reset on line %0d with %0d bursts outstanding",
             u_checker.line, u_memory.outstanding());
    #1;
    core_rst_n = 1'b0;
    asserted_at = $realtime;
    u_checker.expect_black(16);

    repeat (3) @(posedge PCLK);
    expect_refused(1'b1, CTRL, 32'h1, "core register write in core reset");
    expect_refused(1'b0, STATUS, 32'h0, "core register read in core reset");
    expect_refused(1'b0, color_address(0, 0), 32'h0, "colour read in core reset");
    check_reg(VID_CTRL, 32'h1, '1, "pixel register in core reset");
    if ($realtime < asserted_at + CORE_RESET_NS)
      #(asserted_at + CORE_RESET_NS - $realtime);
    #3.3;
    core_rst_n = 1'b1;
    release_and_write(GRID_BASE, params[10], 32'h0, "GRID_BASE written in the first cycle");

    check_core_reset_values();
    check_reg(VID_CTRL, 32'h1, '1, "VID_CTRL after core reset");
    check_reg(H_TIMING1, timing, '1, "H_TIMING1 after core reset");

    configure(1'b0);
    enable_engine();
    u_checker.arm_at_frame_end(1, EXACT, 1'b0);
    wait_checked(4.0 * frame_ns());

    // shortest length, with the request up and then with the handshake
    // going back to idle after the transfer
    shortest_core_reset(70.0, 1'b0);
    shortest_core_reset(-2.0, 1'b1);
    frame_core_reset();
  endtask

  task automatic run_reset_pix();
    real asserted_at;
    logic [31:0] timing;
    watchdog_ns = 8.0e6;
    power_on();
    load_case("small");
    configure();
    enable_engine();
    u_checker.arm_now(1, EXACT, 1'b0);
    display_on();
    wait_checked(3.0 * frame_ns());
    read_reg(H_TIMING1, timing);

    wait_mid_traffic();
    $display("reset_pix: pixel reset on line %0d with %0d bursts outstanding",
             u_checker.line, u_memory.outstanding());
    @(posedge clk_pix);
    #2.1;
    u_checker.disarm();
    u_checker.stop_timing();
    pix_rst_n = 1'b0;
    asserted_at = $realtime;
    pixel_defaults();

    repeat (3) @(posedge PCLK);
    expect_refused(1'b0, VID_CTRL, 32'h0, "pixel register read in pixel reset");
    expect_refused(1'b1, VID_IRQ_ENABLE, 32'h1, "pixel register write in pixel reset");
    check_reg(CTRL, 32'h1, '1, "core register in pixel reset");
    if ($realtime < asserted_at + PIX_RESET_NS)
      #(asserted_at + PIX_RESET_NS - $realtime);
    #1.3;
    pix_rst_n = 1'b1;
    release_and_write(H_TIMING1, timing, H_TIMING1_RESET, "H_TIMING1 written in the first cycle");

    check_pixel_reset_values();
    check_reg(CTRL, 32'h1, '1, "CTRL after pixel reset");
    wait_idle(20000.0);

    // the core waits for the next token
    program_timing();
    u_checker.arm_now(1, EXACT, 1'b0);
    display_on();
    wait_checked(3.0 * frame_ns());

    shortest_pixel_reset(70.0, 1'b0);
    shortest_pixel_reset(-2.0, 1'b1);
  endtask

  // Registers watched for writes out of nothing, with their values
  logic [15:0] core_watch [9] = '{CTRL, IRQ_ENABLE, FRAME_SIZE, FACE_SIZE, FACE_BASE0, FACE_BASE0 + 16'h4,
                                   FACE_BASE0 + 16'h8, FACE_BASE0 + 16'hC, FACE_BASE0 + 16'h10};
  logic [31:0] core_set [9] = '{32'h1, AXI_ERROR, 32'h0100_0200, 32'h6, 32'h1055_5500, 32'h2055_5500,
                                 32'h3055_5500, 32'h4055_5500, 32'h5055_5500};
  logic [31:0] core_reset [9] = '{32'h0, 32'h0, FRAME_SIZE_RESET, 32'h9, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
  logic [15:0] pixel_watch [5] = '{VID_CTRL, VID_IRQ_ENABLE, H_TIMING2, V_TIMING1, V_TIMING2};
  logic [31:0] pixel_set [5] = '{32'h1, 32'h1, 32'h0011_0022, 32'h0033_0044, 32'h0055_0066};
  logic [31:0] pixel_reset [5] = '{32'h0, 32'h0, H_TIMING2_RESET, V_TIMING1_RESET, V_TIMING2_RESET};

  task automatic set_watched(input bit pixel_side);
    if (pixel_side)
      foreach (pixel_watch[i])
        write_reg(pixel_watch[i], pixel_set[i]);
    else
      foreach (core_watch[i])
        write_reg(core_watch[i], core_set[i]);
  endtask

  task automatic check_watched(input bit pixel_side, input bit was_reset, input string what);
    if (pixel_side)
      foreach (pixel_watch[i])
        check_reg(pixel_watch[i], was_reset ? pixel_reset[i] : pixel_set[i], '1, what);
    else
      foreach (core_watch[i])
        check_reg(core_watch[i], was_reset ? core_reset[i] : core_set[i], '1, what);
  endtask

  typedef enum int {APB_RESET, DOMAIN_RESET} interrupt_e;

  // One access to GRID_BASE or H_TIMING1, with PRESETn or the target
  // domain's reset asserted `delay` ns after it starts.
  task automatic interrupted_access(input interrupt_e which, input bit pixel_side, input bit write,
                                    input real delay, input int serial);
    logic [15:0] target;
    logic [31:0] mask;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] reset_value;
    logic [31:0] response;
    logic [31:0] value;
    logic [15:0] probe;
    logic [31:0] probe_expected;
    logic [31:0] probe_data;
    bit error;
    bit aborted;
    bit probe_error;
    string what;

    target = pixel_side ? H_TIMING1 : GRID_BASE;
    mask = pixel_side ? TIMING_MASK : 32'hFFFF_FC00;
    reset_value = pixel_side ? H_TIMING1_RESET : 32'h0;
    old_value = (32'h0102_0304 * (serial + 1)) & mask;
    new_value = ~old_value & mask;
    what = $sformatf("%s during a %s of %s, %0.0f ns in",
                     pick(which == APB_RESET, "PRESETn", pick(pixel_side, "pix_rst_n", "core_rst_n")),
                     pick(write, "write", "read"), pick(pixel_side, "H_TIMING1", "GRID_BASE"), delay);
    if (which == APB_RESET) begin
      probe = pixel_side ? V_TIMING1 : FACE_BASE0 + 16'hC;
      probe_expected = pixel_side ? 32'h0033_0044 : 32'h4055_5500;
    end else begin
      probe = pixel_side ? H_TIMING2 : FRAME_SIZE;
      probe_expected = pixel_side ? H_TIMING2_RESET : FRAME_SIZE_RESET;
    end

    write_reg(target, old_value);
    @(posedge PCLK);
    #1;
    fork
      u_apb.access(write, target, new_value, response, error, aborted);
      begin
        #(delay);
        if (which == APB_RESET)
          PRESETn = 1'b0;
        else if (pixel_side)
          pix_rst_n = 1'b0;
        else
          core_rst_n = 1'b0;
        #(which == APB_RESET ? APB_RESET_NS : pixel_side ? PIX_RESET_NS : CORE_RESET_NS);
        PRESETn = 1'b1;
        pix_rst_n = 1'b1;
        core_rst_n = 1'b1;

        // access in the first cycle after the reset, unless the bus is still busy
        if (!u_apb.active) begin
          u_apb.access(1'b0, probe, '0, probe_data, probe_error, aborted);
          if (which == APB_RESET && probe_error)
            fail($sformatf("%s: first read after it refused", what));
          else if (probe_error ? probe_data != '0 : probe_data != probe_expected)
            fail($sformatf("%s: first read after it gave %h%s, expected %h", what, probe_data,
                           pick(probe_error, " with PSLVERR", ""), probe_expected));
        end
      end
    join
    repeat (4) @(posedge PCLK);

    if (which == DOMAIN_RESET && !error && !write && response != old_value)
      fail($sformatf("%s: read returned %h, expected %h", what, response, old_value));

    read_reg(target, value);
    if (which == APB_RESET) begin
      if (value != old_value && !(write && value == new_value))
        fail($sformatf("%s: target holds %h, old %h, new %h", what, value, old_value, new_value));
      check_watched(pixel_side, 1'b0, what);
    end else begin
      if (value != reset_value)
        fail($sformatf("%s: target holds %h after its domain's reset, expected %h", what, value, reset_value));
      if (pixel_side)
        pixel_defaults();
      check_watched(pixel_side, 1'b1, what);
      set_watched(pixel_side);
    end
    check_watched(!pixel_side, 1'b0, what);
  endtask

  task automatic run_reset_apb();
    int lengths [2][2];
    int serial;
    logic [31:0] unused;
    // CTRL and VID_CTRL are set among the watched registers, so frames start
    // with the watched values as configuration. The memory stays silent.
    watchdog_ns = 4.0e6;
    power_on();
    u_memory.live = 1'b0;
    u_checker.display_on = 1'b1;
    set_watched(1'b0);
    set_watched(1'b1);

    // undisturbed transfer lengths, setup included
    for (int side = 0; side < 2; side++) begin
      write_reg(side == 1 ? H_TIMING1 : GRID_BASE, 32'h0);
      lengths[side][0] = u_apb.last_cycles;
      read_reg(side == 1 ? H_TIMING1 : GRID_BASE, unused);
      lengths[side][1] = u_apb.last_cycles;
      $display("reset_apb: %s write %0d and read %0d PCLK cycles", pick(side == 1, "pixel", "core"),
               lengths[side][0], lengths[side][1]);
    end

    // every half core cycle from the setup phase to a cycle past the response
    serial = 0;
    for (int which = 0; which < 2; which++)
      for (int side = 0; side < 2; side++)
        for (int direction = 0; direction < 2; direction++)
          for (real delay = 0.5; delay < APB_PERIOD * (lengths[side][direction] + 1); delay += 4.0) begin
            interrupted_access(interrupt_e'(which), side == 1, direction == 0, delay, serial);
            serial++;
          end
    $display("reset_apb: %0d interrupted transfers", serial);

    // shortest PRESETn in mid-traffic, the displayed frames exact throughout
    power_on();
    load_case("small");
    configure();
    enable_engine();
    u_checker.arm_now(2, EXACT, 1'b0);
    display_on();
    wait_checked_count(u_checker.checked + 1, 3.0 * frame_ns());
    wait_frame_start();
    shortest_apb_reset(1'b0, 70.0);
    shortest_apb_reset(1'b1, 70.0);
    wait_checked(3.0 * frame_ns());
    check_reg(STATUS, 32'h0, AXI_ERROR, "STATUS after the shortest APB resets");
    check_reg(VID_STATUS, 32'h0, '1, "VID_STATUS after the shortest APB resets");
  endtask

  task automatic run_reset_all();
    logic [31:0] data;
    bit error;
    watchdog_ns = 6.0e6;

    // random start: the resets meet whatever the design holds, and outputs
    // are judged from the second edge of each clock in reset
    core_rst_n = 1'b1;
    pix_rst_n = 1'b1;
    PRESETn = 1'b1;
    #0.5;
    core_rst_n = 1'b0;
    pix_rst_n = 1'b0;
    PRESETn = 1'b0;
    fork
      begin
        repeat (2) @(posedge clk_core);
        u_memory.live = 1'b1;
      end
      begin
        repeat (2) @(posedge clk_pix);
        u_checker.live = 1'b1;
      end
      begin
        repeat (2) @(posedge PCLK);
        bridge_live = 1'b1;
      end
      begin
        #(CORE_RESET_NS);
        core_rst_n = 1'b1;
      end
      begin
        #(PIX_RESET_NS);
        pix_rst_n = 1'b1;
      end
      begin
        #(APB_RESET_NS);
        PRESETn = 1'b1;
      end
    join
    access(1'b0, CTRL, '0, data, error);
    if (data != '0)
      fail($sformatf("CTRL reads %h in the first cycle after the resets", data));
    repeat (4) @(posedge PCLK);

    check_core_reset_values();
    check_pixel_reset_values();
    wait_irq(1'b0, "after the resets");
    if (u_memory.reads_since_reset != 0)
      fail($sformatf("%0d AXI reads after the resets with the engine stopped", u_memory.reads_since_reset));
    run_case("small", 1);
    if (u_memory.first_read != longint'(params[10]))
      fail($sformatf("first AXI read after the resets at %h, grid row 0 at %h expected",
                     u_memory.first_read, params[10]));
  endtask

  // DISPLAY
  task automatic run_display();
    watchdog_ns = 8.0e6;
    power_on();
    run_case("small", 1);

    // off in mid-frame and on again
    wait_frame_start();
    wait_mid_frame();
    display_off();
    check_reg(VID_CTRL, 32'h0, '1, "display off");
    #(0.3 * frame_ns());
    u_checker.arm_now(1, EXACT, 1'b0);
    display_on();
    wait_checked(3.0 * frame_ns());

    // Core reset while the display is off, with the next frame's first words
    // in the FIFO. A read side that missed the reset would find that stale sof.
    wait_frame_end();
    repeat (2 * u_checker.h_total()) @(posedge clk_pix);
    display_off();
    #1000;
    core_rst_n = 1'b0;
    #(CORE_RESET_NS);
    core_rst_n = 1'b1;
    #1000;
    configure();
    enable_engine();
    u_checker.arm_now(2, EXACT, frames < 2);
    display_on();
    wait_checked(4.0 * frame_ns());
  endtask

  // UNDERFLOW
  task automatic run_underflow();
    logic [31:0] status;
    watchdog_ns = 12.0e6;
    power_on();
    load_case("underflow");
    configure();
    write_reg(VID_IRQ_ENABLE, 32'h1);
    enable_engine();
    u_checker.arm_now(2, PREFIX, 1'b1);
    display_on();
    wait_frame_start();
    write_reg(VID_STATUS, 32'h1);

    wait_checked_count(u_checker.checked + 1, 3.0 * frame_ns());
    read_reg(VID_STATUS, status);
    if (!status[0])
      fail("no underflow flagged outside the envelope");
    wait_irq(1'b1, "underflow enabled");
    wait_checked(3.0 * frame_ns());
    $display("underflow: %0d of 2 frames went black", u_checker.drops);

    stop_engine();
    write_reg(VID_STATUS, 32'h1);
    check_reg(VID_STATUS, 32'h0, 32'h1, "written 1 to clear");
    wait_irq(1'b0, "underflow cleared");

    run_case("small", 1);
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    void'($value$plusargs("error_limit=%d", error_limit));
    $display("%s: clk_core %0.3f ns, clk_pix %0.3f ns, PCLK %0.3f ns, scan_clk %0.3f ns in function mode",
             test, core_period, PIX_PERIOD, APB_PERIOD, SCAN_PERIOD);
    case (test)
      "workload": run_workload();
      "edges": run_edges();
      "cache": run_cache();
      "axi": run_axi();
      "apb": run_apb();
      "reset_core": run_reset_core();
      "reset_pix": run_reset_pix();
      "reset_apb": run_reset_apb();
      "reset_all": run_reset_all();
      "display": run_display();
      "underflow": run_underflow();
      "color": run_color();
      default: fail("unknown test");
    endcase
    finish_run();
  end

endmodule
