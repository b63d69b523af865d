`timescale 1ns/1ps

module wbe_tb_frames;

  import wbe_tb_pkg::*;

  // REGISTER MAP
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] FACE_BASE0 = 16'h0020;
  localparam logic [15:0] CURVE_R = 16'h1000;
  localparam logic [15:0] VID_CTRL = 16'h8000;
  localparam logic [15:0] VID_STATUS = 16'h8004;
  localparam logic [15:0] H_TIMING1 = 16'h8010;
  localparam logic [15:0] H_TIMING2 = 16'h8014;
  localparam logic [15:0] V_TIMING1 = 16'h8018;
  localparam logic [15:0] V_TIMING2 = 16'h801C;

  localparam int REG_WORDS = 4096;
  localparam int READY_CYCLES = 21;   // setup phase and 20 cycles to PREADY
  localparam int FIFO_WORDS = 512;
  localparam int CHAIN_PIXELS = 9;    // 17 cycles at one pixel every two
  localparam real PIX_RESET_NS = 60.0;

  // Once CTRL.enable is clear with the display off, busy must fall when the
  // issued pixels have drained (17 cycles) and the fills on the bus are in:
  // at most four tile fills and a grid row, in order, at the allowed 41-cycle
  // latency, about 5 x (41 + 32) core cycles or 2.6 us. A STATUS read takes
  // up to 24 PCLK cycles more.
  localparam real BUSY_BOUND_NS = 4000.0;

  // Held read data is returned this long after the display is turned on
  localparam real HOLD_AFTER_ON_NS = 3000.0;

  // First-beat latency of the late frames, in core cycles after the AR
  // handshake, and the bench memory's setting for it
  localparam int LATE_LATENCY = 2000;
  localparam int LATE_FRAMES = 3;

  // Leads of the abandoned first pixel, in core cycles, and the back porch
  localparam int ABANDON_LEAD_FIRST = 68;
  localparam int ABANDON_LEAD_STEP = 5;
  localparam int ABANDON_TRIALS = 12;
  localparam int ABANDON_BACK_PORCH = 10;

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
  int          checker_pattern;

  // The memory's texels follow the face buffer in use, not the display's frames
  int          texel_pattern = 0;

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
    .pattern (texel_pattern),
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
    .pattern (checker_pattern)
  );

  // FAILURES AND WATCHDOG
  string test = "";
  int errors = 0;
  int error_limit = 25;
  bit finished = 1'b0;
  real watchdog_ns = 0.0;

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
                        output logic [31:0] read_data, output bit error);
    bit aborted;

    // A transfer started at a PCLK edge could lose its setup phase in some
    // simulators, so every transfer starts at a falling edge
    @(negedge PCLK);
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

  // CASES
  // Case frames draws from face buffers A and case frames_swap shows the
  // same frames from buffers B, whose texels carry another pattern.
  logic [31:0] params [16];
  logic [31:0] swap_params [16];
  logic [47:0] regs [REG_WORDS];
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

  task automatic read_params(input string folder, output logic [31:0] words [16]);
    require_file({folder, "params.hex"});
    require_file({folder, "expect.hex"});
    for (int i = 0; i < 16; i++)
      words[i] = '0;
    $readmemh({folder, "params.hex"}, words);
  endtask

  task automatic load_cases();
    require_file("tests/cases/frames/regs.hex");
    require_file("tests/cases/frames/grid.hex");
    read_params("tests/cases/frames/", params);
    read_params("tests/cases/frames_swap/", swap_params);
    for (int i = 0; i < REG_WORDS; i++)
      regs[i] = '0;
    $readmemh("tests/cases/frames/regs.hex", regs);
    u_memory.load("tests/cases/frames/", params);
    u_checker.load("tests/cases/frames/", params);
    u_checker.idle_mode = IGNORE;
    texel_pattern = int'(params[11]);
    width = int'(params[0]);
    height = int'(params[1]);
    if (swap_params[0] != params[0] || swap_params[1] != params[1] || swap_params[11] == params[11])
      fail("cases frames and frames_swap differ in size or share a pattern");
    $display("%s: case frames %0dx%0d, faces of %0d texels, buffers A at %h with pattern %0d, B at %h with pattern %0d",
             test, width, height, 1 << params[3], params[6], params[11], swap_params[6], swap_params[11]);
  endtask

  task automatic configure();
    int count;
    count = 0;
    while (regs[count] !== 48'hFFFF_FFFF_FFFF) begin
      if (count == REG_WORDS - 1 || $isunknown(regs[count])) begin
        fail("regs.hex of frames has no end word");
        break;
      end
      write_reg(regs[count][47:32], regs[count][31:0]);
      count++;
    end
  endtask

  function automatic logic [31:0] case_write(input logic [15:0] address);
    logic [31:0] value;
    value = 'x;
    for (int i = 0; i < REG_WORDS && regs[i] !== 48'hFFFF_FFFF_FFFF; i++)
      if (regs[i][47:32] == address)
        value = regs[i][31:0];
    return value;
  endfunction

  // The case's own timing, with the vertical back porch given, if any
  task automatic program_timing(input int back_porch);
    logic [31:0] vertical;
    vertical = case_write(V_TIMING2);
    if (back_porch >= 0)
      vertical[26:16] = 11'(back_porch);
    write_reg(H_TIMING1, case_write(H_TIMING1));
    write_reg(H_TIMING2, case_write(H_TIMING2));
    write_reg(V_TIMING1, case_write(V_TIMING1));
    write_reg(V_TIMING2, vertical);
  endtask

  // Bases B in the design, and the memory answering from B with B's pattern.
  // No tile fill is requested while the bases change, since every run makes
  // the change with the fills of the frame in progress held or complete and
  // no frame started since.
  task automatic swap_to_b();
    int requests;
    requests = u_memory.tile_requests;
    for (int face = 0; face < 6; face++)
      u_memory.face_base[face] = longint'(swap_params[4 + face]);
    texel_pattern = int'(swap_params[11]);
    for (int face = 0; face < 6; face++)
      write_reg(FACE_BASE0 + 16'(4 * face), swap_params[4 + face]);
    u_checker.load("tests/cases/frames_swap/", swap_params);
    if (u_memory.tile_requests != requests)
      fail($sformatf("%0d tile fills requested while the face bases changed", u_memory.tile_requests - requests));
  endtask

  // ENGINE AND DISPLAY
  function automatic real frame_ns();
    return real'(u_checker.h_total()) * real'(u_checker.v_total()) * PIX_PERIOD;
  endfunction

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

  task automatic wait_checked(input real timeout_ns);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (u_checker.checked < u_checker.armed && $realtime < deadline)
      @(posedge clk_pix);
    if (u_checker.checked < u_checker.armed)
      fail($sformatf("%0d of %0d armed frames checked after %0.0f ns",
                     u_checker.checked, u_checker.armed, timeout_ns));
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

  // the display at the given active line of its next frame
  task automatic wait_next_frame_line(input int line);
    int starts;
    real deadline;
    starts = u_checker.frame_starts;
    deadline = $realtime + 2.0 * frame_ns();
    while (!(u_checker.frame_starts != starts && u_checker.in_frame && u_checker.line == line) &&
           $realtime < deadline)
      @(posedge clk_pix);
    if (u_checker.frame_starts == starts)
      fail($sformatf("display not at line %0d of a new frame", line));
  endtask

  // busy low within the bound, polled every 500 ns
  task automatic wait_not_busy(input real bound_ns, input string what);
    logic [31:0] status;
    real deadline;
    real started;
    started = $realtime;
    deadline = started + bound_ns;
    read_reg(STATUS, status);
    while (status[0] && $realtime < deadline) begin
      #500;
      read_reg(STATUS, status);
    end
    if (status[0])
      fail($sformatf("%s: STATUS.busy still 1 %0.0f ns after CTRL.enable was cleared", what, $realtime - started));
    else
      $display("%s: %s, STATUS.busy read 0 %0.0f ns after CTRL.enable was cleared", test, what, $realtime - started);
  endtask

  task automatic check_no_underflow(input string what);
    logic [31:0] status;
    read_reg(VID_STATUS, status);
    if (status[0])
      fail($sformatf("%s: VID_STATUS.underflow set", what));
  endtask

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

  // AXI REQUESTS
  // Engine frames are counted by their grid row 0 request, and tile requests
  // and completed bursts from there
  int frame_requests = 0;
  real frame_request_ns = 0.0;        // grid row 0 request of the last of them
  int frame_tiles = 0;
  int bursts_done = 0;

  always @(posedge clk_core)
    if (core_rst_n) begin
      if (m_axi_arvalid && m_axi_arready) begin
        if (m_axi_araddr == params[10]) begin
          frame_requests++;
          frame_tiles = 0;
          frame_request_ns = $realtime;
        end else if (u_memory.face_at(longint'(m_axi_araddr)) >= 0) begin
          frame_tiles++;
        end
      end
      if (m_axi_rvalid && m_axi_rready && m_axi_rlast)
        bursts_done++;
    end

  // Read data of the given engine frame is held from its first tile request
  // on, so that none of its pixels can issue
  task automatic hold_frame_fills(input int frame);
    real deadline;
    deadline = $realtime + 3.0 * frame_ns();
    while (!(frame_requests == frame && frame_tiles > 0) && $realtime < deadline)
      @(posedge clk_core);
    if (frame_requests != frame || frame_tiles == 0) begin
      fail($sformatf("no tile request from engine frame %0d", frame));
      return;
    end
    @(negedge clk_core);
    u_memory.hold_data = 1'b1;
    $display("%s: read data held from the first tile request of engine frame %0d on", test, frame_requests);
  endtask

  task automatic wait_bursts_done(input int target, input real timeout_ns);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (bursts_done < target && $realtime < deadline)
      @(posedge clk_core);
    if (bursts_done < target)
      fail($sformatf("%0d of %0d bursts complete after %0.0f ns", bursts_done, target, timeout_ns));
  endtask

  // DISPLAYED PIXELS
  int frame_pixels = 0;               // active pixels since the last VS
  real first_active_ns = 0.0;         // first of them
  logic vs_before = 1'b0;

  always @(posedge clk_pix) begin
    if (!pix_rst_n || (vid_vs && !vs_before)) begin
      frame_pixels = 0;
    end else if (vid_de) begin
      if (frame_pixels == 0)
        first_active_ns = $realtime;
      frame_pixels++;
    end
    vs_before = pix_rst_n && vid_vs;
  end

  // Frames from buffers A with the case's timing and the given back porch
  task automatic start_frames(input int back_porch);
    power_on();
    load_cases();
    configure();
    program_timing(back_porch);
    write_reg(CTRL, 32'h1);
  endtask

  // ABANDONED FRAME, DISPLAY OFF
  // The display is off at line 8 of a frame with the FIFO full and the core
  // waiting on credit, and then CTRL.enable is cleared. Nothing drains the
  // FIFO, so busy falls only if the queued footprints are dropped. A curve
  // write must then be taken. With the display on, the words of a frame
  // abandoned by a clear of CTRL.enable that still reach the display after
  // the write has ended are at most what the FIFO and the chain of issued
  // pixels hold.
  task automatic run_abandon_hang();
    logic [31:0] curve;
    int shown_at_stop;
    int prefix;
    watchdog_ns = 2.0e6;
    start_frames(-1);
    u_checker.arm_now(1, EXACT, 1'b1);
    display_on();
    wait_checked(3.0 * frame_ns());

    wait_next_frame_line(8);
    display_off();
    write_reg(CTRL, 32'h0);
    wait_not_busy(BUSY_BOUND_NS, "display off");
    curve = case_write(CURVE_R + 16'd4);
    write_reg(CURVE_R + 16'd4, curve);

    // the words left in the FIFO are discarded, and the next frame is whole
    write_reg(CTRL, 32'h1);
    u_checker.arm_now(1, EXACT, 1'b1);
    display_on();
    wait_checked(3.0 * frame_ns());

    u_checker.arm_now(1, PREFIX, 1'b1);
    wait_next_frame_line(8);
    write_reg(CTRL, 32'h0);
    shown_at_stop = frame_pixels;
    wait_checked(2.0 * frame_ns());
    if (!u_checker.dropped) begin
      fail("the frame abandoned at line 8 was shown whole");
    end else begin
      prefix = u_checker.dropped_line * width + u_checker.dropped_column;
      $display("%s: %0d words of the abandoned frame shown after its CTRL write ended at pixel %0d",
               test, prefix - shown_at_stop, shown_at_stop);
      if (prefix - shown_at_stop > FIFO_WORDS + CHAIN_PIXELS)
        fail($sformatf("%0d words of the abandoned frame shown after the CTRL write ended, at most %0d expected",
                       prefix - shown_at_stop, FIFO_WORDS + CHAIN_PIXELS));
    end
    wait_not_busy(BUSY_BOUND_NS, "display on");
  endtask

  // BASE SWAP WITH THE FIRST FILLS HELD
  // After a token the memory holds the new frame's first fills, so none of
  // its pixels has issued. The display is turned off, the bases changed to
  // buffers B and the display turned on, whose token abandons the held
  // frame. The held data returns 3 us later. Every frame from the turn-on
  // must show buffer B, with no underflow.
  task automatic run_abandon_base();
    watchdog_ns = 2.0e6;
    start_frames(20);
    u_checker.arm_now(1, EXACT, 1'b1);
    display_on();
    hold_frame_fills(2);
    wait_checked(2.0 * frame_ns());
    check_no_underflow("frames from buffers A");

    display_off();
    swap_to_b();
    u_checker.arm_now(2, EXACT, 1'b1);
    display_on();
    #(HOLD_AFTER_ON_NS);
    u_memory.hold_data = 1'b0;
    wait_checked(4.0 * frame_ns());
    check_no_underflow("frames from buffers B");
  endtask

  // As the base swap, with a pixel reset of the minimum length instead of
  // the display turned off while the frame waits for its first fills. The
  // held data then returns, the bases change, the timing is written again
  // and the display turned on.
  task automatic run_abandon_pixreset();
    int requested;
    watchdog_ns = 2.0e6;
    start_frames(20);
    u_checker.arm_now(1, EXACT, 1'b1);
    display_on();
    hold_frame_fills(2);
    wait_checked(2.0 * frame_ns());
    check_no_underflow("frames from buffers A");

    u_checker.stop_timing();
    u_checker.disarm();
    pix_rst_n = 1'b0;
    #(PIX_RESET_NS);
    pix_rst_n = 1'b1;
    u_checker.display_on = 1'b0;
    #(HOLD_AFTER_ON_NS);
    requested = bursts_done + u_memory.outstanding();
    u_memory.hold_data = 1'b0;
    wait_bursts_done(requested, 20000.0);
    #5000;

    swap_to_b();
    program_timing(20);
    u_checker.arm_now(2, EXACT, 1'b1);
    display_on();
    wait_checked(4.0 * frame_ns());
    check_no_underflow("frames from buffers B");
  endtask

  // DISPLAY OFF AND ON IN THE FIRST BLANKING
  // The display is turned off 8 us after it was turned on, while the core
  // writes frame 0 into the FIFO, and on again 5 us later. Every frame from
  // the first after the second turn-on must be whole, with no underflow.
  task automatic run_resync_display();
    watchdog_ns = 2.0e6;
    start_frames(20);
    display_on();
    #8000;
    display_off();
    #5000;
    u_checker.arm_now(3, EXACT, 1'b1);
    display_on();
    wait_checked(5.0 * frame_ns());
    check_no_underflow("frames after the second turn-on");
  endtask

  // LATE FRAMES
  // The memory answers 2,000 core cycles after the AR handshake for the
  // first three frames, so each frame's first word reaches the FIFO after
  // its first active line, and then in 25 cycles again. The first frame
  // that starts after every slow burst is in, and the one after it, must be
  // whole.
  task automatic run_resync_late();
    int slow_bursts;
    real first_word_ns;
    watchdog_ns = 3.0e6;
    u_memory.latency = LATE_LATENCY - 1;
    start_frames(10);
    display_on();

    // No word of the last slow frame can reach the FIFO before the data of
    // its first tile request, which must come after its first active pixel
    wait (frame_requests == LATE_FRAMES && frame_tiles > 0);
    first_word_ns = $realtime + real'(LATE_LATENCY) * core_period;
    wait (frame_pixels > 0);
    $display("%s: slow frame %0d shown from %0.0f ns, its first word not before %0.0f ns",
             test, LATE_FRAMES, first_active_ns, first_word_ns);
    if (first_active_ns >= first_word_ns)
      fail("the slow frame's first word could reach the FIFO before its first active pixel");
    wait_frame_end();
    u_memory.latency = 24;
    slow_bursts = bursts_done + u_memory.outstanding();
    $display("%s: memory fast again at the end of display frame %0d, %0d bursts still slow",
             test, u_checker.frame_starts, u_memory.outstanding());
    wait_bursts_done(slow_bursts, 2.0 * frame_ns());
    wait_frame_end();
    u_checker.arm_now(2, EXACT, 1'b1);
    write_reg(VID_STATUS, 32'h1);
    wait_checked(4.0 * frame_ns());
    check_no_underflow("frames after the memory is fast again");
  endtask

  // FRAME ABANDONED AT ITS FIRST PIXEL
  // The memory holds a frame's fills from its first tile request and returns
  // them a lead of core cycles before one display frame after that frame's
  // grid row 0 request, where the next frame's request falls. The first
  // pixel issues 83 cycles after the data returns, so leads of 68 to 123
  // cycles put it from 20 cycles after the token, which then abandons the
  // frame before any pixel, to 35 cycles before it. Around leads of 88 to
  // 104 the word with sof is still in the 17-cycle chain at the token. The
  // frame after the abandoned one must be exact.
  int lead_first = ABANDON_LEAD_FIRST;
  int lead_step = ABANDON_LEAD_STEP;
  int trials = ABANDON_TRIALS;

  task automatic run_abandon_first();
    int frame;
    int lead;
    int failed_before;
    real release_ns;
    void'($value$plusargs("lead_first=%d", lead_first));
    void'($value$plusargs("lead_step=%d", lead_step));
    void'($value$plusargs("trials=%d", trials));
    watchdog_ns = 1.0e3 * (500.0 + 250.0 * real'(trials));
    start_frames(ABANDON_BACK_PORCH);
    display_on();
    frame = 2;
    for (int trial = 0; trial < trials && !finished; trial++) begin
      lead = lead_first + trial * lead_step;
      hold_frame_fills(frame);
      u_checker.arm_at_frame_end(1, EXACT, 1'b1);
      release_ns = frame_request_ns + frame_ns() - real'(lead) * core_period;
      if (release_ns > $realtime)
        #(release_ns - $realtime);
      else
        fail($sformatf("trial %0d: lead of %0d cycles already past", trial, lead));
      @(negedge clk_core);
      u_memory.hold_data = 1'b0;
      failed_before = failures();
      wait_checked(3.0 * frame_ns());
      $display("%s: trial %0d, engine frame %0d returned %0d cycles ahead of the next start, next frame %s",
               test, trial, frame, lead, failures() == failed_before ? "exact" : "wrong");
      frame = frame_requests + 1;
    end
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "abandon_hang";
    void'($value$plusargs("error_limit=%d", error_limit));
    $display("%s: clk_core %0.3f ns, clk_pix %0.3f ns, PCLK %0.3f ns, scan_clk %0.3f ns in function mode",
             test, core_period, PIX_PERIOD, APB_PERIOD, SCAN_PERIOD);
    case (test)
      "abandon_hang": run_abandon_hang();
      "abandon_base": run_abandon_base();
      "abandon_pixreset": run_abandon_pixreset();
      "resync_display": run_resync_display();
      "resync_late": run_resync_late();
      "abandon_first": run_abandon_first();
      default: fail("unknown test");
    endcase
    finish_run();
  end

endmodule
