`timescale 1ns/1ps

module wbe_tb_figures;

  import wbe_tb_pkg::*;

  // REGISTER MAP
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] IRQ_ENABLE = 16'h0008;
  localparam logic [15:0] FRAME_SIZE = 16'h000C;
  localparam logic [15:0] BAND_CYCLES = 16'h0040;
  localparam logic [15:0] BAND_CYCLES_MAX = 16'h0044;
  localparam logic [15:0] FILL_COUNT = 16'h0048;
  localparam logic [15:0] FRAME_COUNT = 16'h004C;
  localparam logic [15:0] VID_CTRL = 16'h8000;
  localparam logic [15:0] VID_STATUS = 16'h8004;
  localparam logic [15:0] FIFO_LOW_WATER = 16'h800C;
  localparam logic [15:0] H_TIMING1 = 16'h8010;
  localparam logic [15:0] H_TIMING2 = 16'h8014;
  localparam logic [15:0] V_TIMING1 = 16'h8018;
  localparam logic [15:0] V_TIMING2 = 16'h801C;

  localparam logic [31:0] BUSY = 32'h0000_0001;
  localparam logic [31:0] AXI_ERROR = 32'h0000_0100;
  localparam logic [31:0] H_TIMING1_RESET = 32'h0018_0400;
  localparam logic [31:0] H_TIMING2_RESET = 32'h00A0_0088;
  localparam logic [31:0] V_TIMING1_RESET = 32'h0003_0300;
  localparam logic [31:0] V_TIMING2_RESET = 32'h001D_0006;

  localparam int REG_WORDS = 4096;
  localparam int READY_CYCLES = 21;   // setup phase and 20 cycles to PREADY
  localparam int BAND_LIMIT = 37000;

  // CLOCKS AND RESETS
  real core_period = 7.0;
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
  real watchdog_ns = 0.0;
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
                        output logic [31:0] read_data);
    bit error;
    bit aborted;
    u_apb.access(write, address, data, read_data, error, aborted);
    if (aborted)
      fail($sformatf("access to %h did not complete", address));
    else if (error)
      fail($sformatf("%s %h ended with PSLVERR", write ? "write to" : "read of", address));
    else if (u_apb.last_cycles > READY_CYCLES)
      fail($sformatf("access to %h took %0d PCLK cycles", address, u_apb.last_cycles));
    else if (write)
      note_write(address, data);
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    access(1'b0, address, '0, data);
  endtask

  task automatic check_reg(input logic [15:0] address, input logic [31:0] expected,
                           input logic [31:0] mask, input string what);
    logic [31:0] data;
    read_reg(address, data);
    if (((data ^ expected) & mask) != '0)
      fail($sformatf("%s: %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  // CASES
  logic [31:0] params [16];
  logic [47:0] regs [REG_WORDS];
  string case_name = "";
  int width = 0;
  int height = 0;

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
    u_checker.idle_mode = IGNORE;
    case_name = name;
    width = int'(params[0]);
    height = int'(params[1]);
    $display("case %s: %0dx%0d, %0d lines checked, faces of %0d texels, pattern %0d",
             name, width, height, params[2], 1 << params[3], params[11]);
  endtask

  // A case writes only the timing fields that differ from the reset timing,
  // so those are written first for a case that follows another
  task automatic configure();
    int count;
    write_reg(H_TIMING1, H_TIMING1_RESET);
    write_reg(H_TIMING2, H_TIMING2_RESET);
    write_reg(V_TIMING1, V_TIMING1_RESET);
    write_reg(V_TIMING2, V_TIMING2_RESET);
    count = 0;
    while (regs[count] !== 48'hFFFF_FFFF_FFFF) begin
      if (count == REG_WORDS - 1 || $isunknown(regs[count])) begin
        fail($sformatf("regs.hex of %s has no end word", case_name));
        finish_run();
      end
      write_reg(regs[count][47:32], regs[count][31:0]);
      count++;
    end
  endtask

  // ENGINE AND DISPLAY
  function automatic real frame_ns();
    return real'(u_checker.h_total()) * real'(u_checker.v_total()) * PIX_PERIOD;
  endfunction

  function automatic real line_ns();
    return real'(u_checker.h_total()) * PIX_PERIOD;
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

  task automatic wait_checked(input real timeout_ns);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (u_checker.checked < u_checker.armed && $realtime < deadline)
      @(posedge clk_pix);
    if (u_checker.checked < u_checker.armed)
      fail($sformatf("%0d of %0d armed frames checked after %0.0f ns",
                     u_checker.checked, u_checker.armed, timeout_ns));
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

  // no active pixel of the frame whose VS was last seen has been shown
  function automatic bit before_first_pixel();
    return u_checker.in_frame && u_checker.line == 0 && u_checker.column == 0;
  endfunction

  // The resets fall after time 0, so that every simulator sees the edge
  task automatic power_on();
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
  endtask

  // STOPPED ENGINE
  // Every AR request and any irq while watched are failures
  bit watch_reads = 1'b0;
  bit watch_irq = 1'b0;
  int stray_reads = 0;
  bit irq_reported = 1'b0;
  logic arvalid_before = 1'b0;

  always @(posedge clk_core) begin
    if (watch_reads && m_axi_arvalid === 1'b1 && arvalid_before !== 1'b1) begin
      stray_reads++;
      fail($sformatf("AXI read at %h, ARLEN %0d, from the stopped engine", m_axi_araddr, m_axi_arlen));
    end
    arvalid_before = m_axi_arvalid;
  end

  always @(posedge PCLK)
    if (watch_irq && irq !== 1'b0 && !irq_reported) begin
      irq_reported = 1'b1;
      fail($sformatf("irq %b with the engine stopped", irq));
    end

  task automatic run_stopped_grid();
    logic [31:0] status_before;
    logic [31:0] count_before;
    logic [31:0] status_after;
    logic [31:0] count_after;
    watchdog_ns = 2.0e6;
    power_on();
    load_case("figures_grid");
    configure();
    enable_engine();
    u_checker.arm_now(1, EXACT, 1'b0);
    display_on();
    wait_checked(3.0 * frame_ns());

    write_reg(CTRL, 32'h0);
    wait_idle(2.0 * frame_ns());
    read_reg(STATUS, status_before);
    read_reg(FRAME_COUNT, count_before);
    $display("%s: stopped and idle, STATUS %h, FRAME_COUNT %0d", test, status_before, count_before);
    if (irq !== 1'b0)
      fail($sformatf("irq %b before IRQ_ENABLE is written", irq));

    // The memory takes the new frame's rows as grid rows and answers them
    // with an error beat, which would set STATUS.axi_error and, with its
    // enable, irq
    watch_reads = 1'b1;
    watch_irq = 1'b1;
    u_memory.height = 64;
    u_memory.inject = 1'b1;
    write_reg(IRQ_ENABLE, AXI_ERROR);
    write_reg(FRAME_SIZE, 32'h0040_0040);

    // long enough for two frame tokens, which a stopped engine ignores
    #(2.2 * frame_ns());
    read_reg(STATUS, status_after);
    read_reg(FRAME_COUNT, count_after);
    if (status_after != status_before)
      fail($sformatf("STATUS %h after the FRAME_SIZE write, %h before it", status_after, status_before));
    if (count_after != count_before)
      fail($sformatf("FRAME_COUNT %0d after the FRAME_SIZE write, %0d before it", count_after, count_before));
    $display("%s: %0d AXI reads, STATUS %h and irq %b after the FRAME_SIZE write", test, stray_reads,
             status_after, irq);
    watch_reads = 1'b0;
    watch_irq = 1'b0;
    u_memory.inject = 1'b0;
    u_memory.height = height;

    // the engine starts again on its own frame size
    write_reg(IRQ_ENABLE, 32'h0);
    write_reg(FRAME_SIZE, {6'd0, 10'(height), 5'd0, 11'(width)});
    display_off();
    enable_engine();
    u_checker.arm_now(1, EXACT, 1'b0);
    display_on();
    wait_checked(3.0 * frame_ns());
  endtask

  // LOW-WATER MARK
  // Each frame reaches the FIFO whole in its vertical blanking, so before
  // its last active pixel's word is taken that word is alone in the FIFO
  task automatic low_water_whole_frame(input int frame);
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] low_water;
    wait_frame_start();
    #(real'(u_checker.v_back - 4) * line_ns());
    read_reg(STATUS, status);
    read_reg(FRAME_COUNT, count);
    if (status[0] || count != 32'(frame + 1))
      fail($sformatf("frame %0d not made before its first line: STATUS %h, FRAME_COUNT %0d", frame, status,
                     count));
    write_reg(FIFO_LOW_WATER, 32'h0);
    check_reg(FIFO_LOW_WATER, 32'd512, '1, "written before the frame");
    if (!before_first_pixel())
      fail($sformatf("frame %0d: its first active pixel came before FIFO_LOW_WATER was written", frame));

    wait_frame_end();
    read_reg(FIFO_LOW_WATER, low_water);
    $display("%s: FIFO_LOW_WATER %0d after whole frame %0d", test, low_water, frame);
    if (low_water != 1)
      fail($sformatf("FIFO_LOW_WATER %0d after a frame that was whole in the FIFO, 1 expected", low_water));
  endtask

  task automatic run_low_water();
    logic [31:0] video_status;
    logic [31:0] low_water;
    watchdog_ns = 3.0e6;
    power_on();
    load_case("figures_low");
    configure();
    enable_engine();
    u_checker.arm_now(2, EXACT, 1'b1);
    display_on();
    low_water_whole_frame(0);
    low_water_whole_frame(1);
    wait_checked(2.0 * frame_ns());
    stop_engine();

    // The underflow case runs dry in the middle of its first line. The
    // pixel that finds the FIFO empty counts, so the mark must read 0.
    load_case("underflow");
    configure();
    enable_engine();
    u_checker.arm_now(1, PREFIX, 1'b0);
    display_on();
    wait_frame_start();
    write_reg(VID_STATUS, 32'h1);
    write_reg(FIFO_LOW_WATER, 32'h0);
    check_reg(FIFO_LOW_WATER, 32'd512, '1, "written before the frame");
    if (!before_first_pixel())
      fail("underflow frame: its first active pixel came before FIFO_LOW_WATER was written");
    wait_frame_end();
    read_reg(VID_STATUS, video_status);
    read_reg(FIFO_LOW_WATER, low_water);
    $display("%s: underflow at line %0d pixel %0d, VID_STATUS %h, FIFO_LOW_WATER %0d", test,
             u_checker.dropped_line, u_checker.dropped_column, video_status, low_water);
    if (!video_status[0] || !u_checker.dropped)
      fail("no underflow in the underflow case");
    else if (u_checker.dropped_column == 0)
      fail("the underflow came at the start of a line, where no word was taken just before it");
    if (low_water != 0)
      fail($sformatf("FIFO_LOW_WATER %0d after an underflow in mid-line, 0 expected", low_water));
  endtask

  // BAND FIGURES
  // BAND_CYCLES holds the last completed band. Two band ends are at least
  // 2 (16 W - 1) + 17 cycles apart, far longer than a read, so reading it
  // back to back sees every band's figure. Bands with equal figures in a row
  // are seen as one.
  int band_figures [$];

  task automatic poll_bands(input int frames_wanted, input real timeout_ns);
    logic [31:0] value;
    logic [31:0] last;
    real deadline;
    deadline = $realtime + timeout_ns;
    last = '0;
    band_figures.delete();
    while (u_checker.checked < frames_wanted && $realtime < deadline && !finished) begin
      read_reg(BAND_CYCLES, value);
      if (value != last) begin
        band_figures.push_back(int'(value));
        $display("%s: BAND_CYCLES %0d at %0.1f ns", test, value, $realtime);
        last = value;
      end
    end
    if (u_checker.checked < frames_wanted)
      fail($sformatf("%0d of %0d frames checked after %0.0f ns", u_checker.checked, frames_wanted, timeout_ns));
  endtask

  function automatic int band_floor();
    return 2 * (16 * width - 1) + 17;
  endfunction

  task automatic run_band_floor();
    logic [31:0] band_max;
    int floor;
    int lowest;
    watchdog_ns = 3.0e6;
    power_on();
    load_case("figures_floor");
    configure();
    enable_engine();
    u_checker.arm_now(2, EXACT, 1'b1);
    display_on();
    poll_bands(2, 3.0 * frame_ns());

    floor = band_floor();
    lowest = BAND_LIMIT;
    foreach (band_figures[i]) begin
      if (band_figures[i] < lowest)
        lowest = band_figures[i];
      if (band_figures[i] < floor)
        fail($sformatf("figure %0d seen: BAND_CYCLES %0d, below the %0d cycles of a band of %0d pixels",
                       i + 1, band_figures[i], floor, 16 * width));
      else if (band_figures[i] > BAND_LIMIT)
        fail($sformatf("figure %0d seen: BAND_CYCLES %0d, over %0d", i + 1, band_figures[i], BAND_LIMIT));
    end
    if (band_figures.size() < 3)
      fail($sformatf("%0d band figures seen in two frames of three bands", band_figures.size()));
    read_reg(BAND_CYCLES_MAX, band_max);
    $display("%s: %0d band figures, the lowest %0d against a floor of %0d, BAND_CYCLES_MAX %0d", test,
             band_figures.size(), lowest, floor, band_max);
    if (int'(band_max) < floor || int'(band_max) > BAND_LIMIT)
      fail($sformatf("BAND_CYCLES_MAX %0d outside %0d to %0d", band_max, floor, BAND_LIMIT));
  endtask

  // The memory raises the first beat 40 cycles after the AR handshake, so the
  // core takes it 41 cycles after, the latency that the integration notes
  // allow at 7.0 ns
  task automatic run_band_latency(input string name);
    logic [31:0] band_max;
    logic [31:0] fills;
    logic [31:0] video_status;
    watchdog_ns = 5.0e6;
    power_on();
    load_case(name);
    u_memory.latency = 40;
    configure();
    enable_engine();
    u_checker.arm_now(1, EXACT, 1'b0);
    display_on();
    wait_frame_start();
    write_reg(VID_STATUS, 32'h1);
    poll_bands(1, 2.0 * frame_ns());

    read_reg(BAND_CYCLES_MAX, band_max);
    read_reg(FILL_COUNT, fills);
    read_reg(VID_STATUS, video_status);
    $display("%s: BAND_CYCLES_MAX %0d, FILL_COUNT %0d, VID_STATUS %h", test, band_max, fills, video_status);
    foreach (band_figures[i])
      if (band_figures[i] < band_floor())
        fail($sformatf("BAND_CYCLES %0d, below the %0d cycles that a band takes at least", band_figures[i],
                       band_floor()));
    if (band_figures.size() < 2)
      fail($sformatf("%0d band figures seen in a frame of %0d bands", band_figures.size(), height / 16));
    if (int'(band_max) < band_floor())
      fail($sformatf("BAND_CYCLES_MAX %0d, below the %0d cycles that a band takes at least", band_max,
                     band_floor()));
    if (int'(band_max) > BAND_LIMIT)
      fail($sformatf("BAND_CYCLES_MAX %0d, over %0d at a read latency of 41 cycles", band_max, BAND_LIMIT));
    if (video_status[0])
      fail("underflow inside the texel-density envelope");
  endtask

  // RESIDENT TILE ROW
  // Lines 13 to 31 of figures_row need the same 63 tiles of tile row 0,
  // four in each set but one. Row 1 is last used in line 12, so from line 14
  // on each miss replaces a stale row 1 tile, and no tile is fetched after
  // line 14. The display shows a line only after the core has written it, so
  // the core probes line 18 or later once line 18 is shown.
  localparam int RESIDENT_FROM = 18;

  task automatic run_resident_row();
    int window_fills;
    int line_fills;
    real from_ns;
    real to_ns;
    logic [31:0] fills;
    logic [31:0] video_status;
    watchdog_ns = 3.0e6;
    power_on();
    load_case("figures_row");
    configure();
    enable_engine();
    u_checker.arm_now(1, EXACT, 1'b0);
    display_on();
    wait_frame_start();
    write_reg(VID_STATUS, 32'h1);
    wait_checked(2.0 * frame_ns());
    read_reg(FILL_COUNT, fills);
    read_reg(VID_STATUS, video_status);

    for (int line = 1; line < height; line++) begin
      line_fills = 0;
      foreach (u_memory.fill_requested[i])
        if (u_memory.fill_requested[i] >= u_checker.line_started[line - 1]
            && u_memory.fill_requested[i] < u_checker.line_started[line])
          line_fills++;
      $display("%s: %0d tile fills requested while line %0d was shown", test, line_fills, line - 1);
    end

    from_ns = u_checker.line_started[RESIDENT_FROM];
    to_ns = u_checker.line_started[height - 1];
    window_fills = 0;
    foreach (u_memory.fill_requested[i])
      if (u_memory.fill_requested[i] >= from_ns && u_memory.fill_requested[i] < to_ns)
        window_fills++;
    $display("%s: FILL_COUNT %0d, %0d bursts, %0d requested from line %0d to line %0d, VID_STATUS %h", test,
             fills, u_memory.tile_fills, window_fills, RESIDENT_FROM, height - 1, video_status);
    if (window_fills != 0)
      fail($sformatf("%0d tile fills requested while lines %0d to %0d were shown, whose tiles were all resident",
                     window_fills, RESIDENT_FROM, height - 1));
    if (video_status[0])
      fail("underflow in the resident row frame");
  endtask

  // START OF LINE VICTIM
  // The first footprint of line 29 of figures_start misses in set 7. Its
  // least recently used way holds tile (21, 20) of -X, which line 28 did not
  // use, and its most recently used way tile (15, 19), which line 29 needs
  // again 473 footprints later. (21, 20) must be replaced, so that (15, 19)
  // is requested once in the frame.
  // Figures of model/cache_cycles.py for this case, the same at L = 25 and 41
  localparam int START_FILLS = 102;
  localparam int START_REFILLS = 26;
  localparam int START_TILE_X = 15;
  localparam int START_TILE_Y = 19;
  localparam int START_TILE_FILL = 94;        // its one request, as the frame's 94th fill

  task automatic run_start_victim(input bit slow);
    logic [31:0] band_max;
    logic [31:0] fills;
    logic [31:0] video_status;
    longint tile_address;
    int tile_fill;
    int frame_fills;
    int frame_refills;
    int bursts;
    watchdog_ns = 5.0e6;
    power_on();
    load_case("figures_start");
    if (slow)
      u_memory.latency = 40;
    configure();
    enable_engine();
    u_checker.arm_now(1, EXACT, 1'b0);
    display_on();
    wait_frame_start();
    write_reg(VID_STATUS, 32'h1);
    poll_bands(1, 2.0 * frame_ns());

    // The memory's records of the frame are taken at once, because the next
    // frame's grid row 0 clears them. Its token comes 320 pixel clocks after
    // the last active pixel.
    frame_fills = u_memory.frame_fills;
    frame_refills = u_memory.frame_refills;
    bursts = u_memory.tile_fills;
    tile_address = longint'(params[5]) + 256 * (START_TILE_Y * ((1 << params[3]) / 8) + START_TILE_X);
    tile_fill = u_memory.frame_tiles.exists(tile_address) ? u_memory.frame_tiles[tile_address] : 0;
    read_reg(BAND_CYCLES_MAX, band_max);
    read_reg(FILL_COUNT, fills);
    read_reg(VID_STATUS, video_status);
    $display("%s: memory latency %0d, BAND_CYCLES_MAX %0d, FILL_COUNT %0d, VID_STATUS %h", test,
             u_memory.latency, band_max, fills, video_status);
    $display("%s: %0d tile requests, %0d refills and %0d bursts in the frame, tile (%0d, %0d) last as fill %0d",
             test, frame_fills, frame_refills, bursts, START_TILE_X, START_TILE_Y, tile_fill);

    if (int'(fills) != START_FILLS)
      fail($sformatf("FILL_COUNT %0d, %0d expected", fills, START_FILLS));
    if (bursts != START_FILLS || frame_fills != START_FILLS)
      fail($sformatf("%0d tile bursts, %0d requested in the frame, %0d expected", bursts, frame_fills,
                     START_FILLS));
    if (frame_refills != START_REFILLS)
      fail($sformatf("%0d tiles requested again in the frame, %0d expected", frame_refills, START_REFILLS));
    if (tile_fill != START_TILE_FILL)
      fail($sformatf("tile (%0d, %0d) last requested as fill %0d of the frame, only as fill %0d expected",
                     START_TILE_X, START_TILE_Y, tile_fill, START_TILE_FILL));
    if (int'(band_max) < band_floor() || int'(band_max) > BAND_LIMIT)
      fail($sformatf("BAND_CYCLES_MAX %0d outside %0d to %0d", band_max, band_floor(), BAND_LIMIT));
    if (video_status[0])
      fail("underflow inside the texel-density envelope");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "band_floor";
    void'($value$plusargs("error_limit=%d", error_limit));
    $display("%s: clk_core %0.3f ns, clk_pix %0.3f ns, PCLK %0.3f ns, scan_clk %0.3f ns in function mode",
             test, core_period, PIX_PERIOD, APB_PERIOD, SCAN_PERIOD);
    case (test)
      "stopped_grid": run_stopped_grid();
      "low_water": run_low_water();
      "band_floor": run_band_floor();
      "band_latency": run_band_latency("figures_latency");
      "band_quarter": run_band_latency("figures_quarter");
      "band_steep": run_band_latency("figures_steep");
      "resident_row": run_resident_row();
      "start_victim": run_start_victim(1'b0);
      "start_victim_slow": run_start_victim(1'b1);
      default: fail("unknown test");
    endcase
    finish_run();
  end

endmodule
