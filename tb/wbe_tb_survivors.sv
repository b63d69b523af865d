`timescale 1ns/1ps

module wbe_tb_survivors;

  import wbe_tb_pkg::*;

  // REGISTER MAP
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] FRAME_SIZE = 16'h000C;
  localparam logic [15:0] VID_CTRL = 16'h8000;
  localparam logic [15:0] VID_STATUS = 16'h8004;
  localparam logic [15:0] H_TIMING1 = 16'h8010;
  localparam logic [15:0] H_TIMING2 = 16'h8014;
  localparam logic [15:0] V_TIMING1 = 16'h8018;
  localparam logic [15:0] V_TIMING2 = 16'h801C;

  localparam int REG_WORDS = 4096;
  localparam int READY_CYCLES = 21;   // setup phase and 20 cycles to PREADY

  // Both runs show the left 32 columns of case evict, whose pixels depend
  // only on grid columns 0 to 2, with 300 clocks in each blanking field.
  localparam int NARROW_WIDTH = 32;
  localparam int NARROW_BLANK = 300;

  // tile request of the first frame after which read data is withheld; the
  // miss queue then holds eight misses when the next token comes
  localparam int HELD_TILE = 441;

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
    if (!finished && failures() > 25) begin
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

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    u_apb.access(1'b1, address, data, unused, error, aborted);
    if (aborted || error)
      fail($sformatf("write of %h to %h not taken", data, address));
    else if (u_apb.last_cycles > READY_CYCLES)
      fail($sformatf("write to %h took %0d PCLK cycles", address, u_apb.last_cycles));
    else
      note_write(address, data);
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    u_apb.access(1'b0, address, '0, data, error, aborted);
    if (aborted || error)
      fail($sformatf("read of %h not served", address));
    else if (u_apb.last_cycles > READY_CYCLES)
      fail($sformatf("read of %h took %0d PCLK cycles", address, u_apb.last_cycles));
  endtask

  // CASES
  logic [31:0] params [16];
  logic [47:0] regs [REG_WORDS];
  string case_name = "";

  task automatic load_case(input string name);
    string folder;
    int handle;
    folder = {"tests/cases/", name, "/"};
    foreach (params[i])
      params[i] = '0;
    handle = $fopen({folder, "expect.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %sexpect.hex", folder));
      finish_run();
    end
    $fclose(handle);
    $readmemh({folder, "params.hex"}, params);
    $readmemh({folder, "regs.hex"}, regs);
    u_memory.load(folder, params);
    u_checker.load(folder, params);
    u_checker.idle_mode = IGNORE;
    case_name = name;
    $display("case %s: %0dx%0d, faces of %0d texels, pattern %0d", name, params[0], params[1],
             1 << params[3], params[11]);
  endtask

  task automatic configure();
    int count;
    count = 0;
    while (regs[count] !== 48'hFFFF_FFFF_FFFF) begin
      if (count == REG_WORDS - 1 || $isunknown(regs[count])) begin
        fail($sformatf("regs.hex of %s has no end word", case_name));
        break;
      end
      write_reg(regs[count][47:32], regs[count][31:0]);
      count++;
    end
  endtask

  // The frame keeps the case's height and its first columns. The checker
  // still indexes the expected lines by the case's width.
  task automatic narrow();
    write_reg(FRAME_SIZE, {6'd0, 10'(params[1]), 5'd0, 11'(NARROW_WIDTH)});
    write_reg(H_TIMING1, {5'd0, 11'(NARROW_BLANK), 5'd0, 11'(NARROW_WIDTH)});
    write_reg(H_TIMING2, {5'd0, 11'(NARROW_BLANK), 5'd0, 11'(NARROW_BLANK)});
    u_memory.width = NARROW_WIDTH;
    $display("%s: frame %0dx%0d, %0d clocks of horizontal blanking", test, NARROW_WIDTH, params[1],
             3 * NARROW_BLANK);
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

  task automatic wait_checked(input real timeout_ns);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (u_checker.checked < u_checker.armed && $realtime < deadline)
      @(posedge clk_pix);
    if (u_checker.checked < u_checker.armed)
      fail($sformatf("%0d of %0d armed frames checked after %0.0f ns",
                     u_checker.checked, u_checker.armed, timeout_ns));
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

  // TILE REQUESTS
  // Counted at the AR port from each frame's request for grid row 0
  int frame_tiles = 0;

  always @(posedge clk_core)
    if (core_rst_n && m_axi_arvalid && m_axi_arready) begin
      if (m_axi_araddr == params[10])
        frame_tiles = 0;
      else if (u_memory.face_at(longint'(m_axi_araddr)) >= 0)
        frame_tiles++;
    end

  // MISS QUEUE FULL
  // Most footprints of the narrow evict frame need new tiles, so probes are
  // refused for miss-queue room while all four ways of their sets are
  // valid. A refused probe must not change the tags.
  task automatic run_miss_room();
    watchdog_ns = 2.0e6;
    power_on();
    load_case("evict");
    configure();
    narrow();
    write_reg(CTRL, 32'h1);
    u_checker.arm_now(1, EXACT, 1'b1);
    display_on();
    wait_checked(2.0 * frame_ns());
    $display("%s: %0d tile fills for one frame", test, u_memory.tile_fills);
  endtask

  // ABANDONED FRAME
  // The memory withholds read data from one tile request of the first frame
  // until its VS, so that the frame underflows and its last footprints are
  // still held by a full miss queue when the next token abandons them and
  // starts frame 2, whose grid rows land while those fills complete. The
  // withheld data is outside the read latency that the integration notes
  // ask for. The first frame is checked as exact and then black, the second
  // as exact.
  task automatic run_abandoned_frame();
    logic [31:0] status;
    real held_at;
    watchdog_ns = 3.0e6;
    power_on();
    load_case("evict");
    configure();
    narrow();
    write_reg(CTRL, 32'h1);
    u_checker.arm_now(1, PREFIX, 1'b1);
    u_checker.arm_at_frame_end(1, EXACT, 1'b1);
    display_on();

    wait (frame_tiles == HELD_TILE);
    @(negedge clk_core);
    u_memory.hold_data = 1'b1;
    held_at = $realtime;
    @(posedge vid_vs);
    @(negedge clk_core);
    u_memory.hold_data = 1'b0;
    $display("%s: read data withheld from tile request %0d for %0.0f ns, until VS", test, HELD_TILE,
             $realtime - held_at);

    wait_checked(3.0 * frame_ns());
    if (u_checker.drops != 1)
      fail($sformatf("%0d frames went black, the first frame only expected", u_checker.drops));
    read_reg(VID_STATUS, status);
    if (!status[0])
      fail("no underflow flagged for the abandoned frame");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "miss_room";
    $display("%s: clk_core %0.3f ns, clk_pix %0.3f ns, PCLK %0.3f ns, scan_clk %0.3f ns in function mode",
             test, core_period, PIX_PERIOD, APB_PERIOD, SCAN_PERIOD);
    case (test)
      "miss_room": run_miss_room();
      "abandoned_frame": run_abandoned_frame();
      default: fail("unknown test");
    endcase
    finish_run();
  end

endmodule
