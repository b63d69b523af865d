`timescale 1ns/1ps

module wbe_tb_frame_race;

  import wbe_tb_pkg::*;

  // REGISTER MAP
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] IRQ_ENABLE = 16'h0008;
  localparam logic [15:0] FRAME_SIZE = 16'h000C;
  localparam logic [15:0] FRAME_COUNT = 16'h004C;
  localparam logic [15:0] VID_CTRL = 16'h8000;
  localparam logic [15:0] VID_IRQ_ENABLE = 16'h8008;
  localparam logic [15:0] H_TIMING1 = 16'h8010;
  localparam logic [15:0] H_TIMING2 = 16'h8014;
  localparam logic [15:0] V_TIMING1 = 16'h8018;
  localparam logic [15:0] V_TIMING2 = 16'h801C;

  localparam logic [31:0] AXI_ERROR = 32'h0000_0100;
  localparam logic [31:0] FRAME = 32'h0000_0200;

  localparam int REG_WORDS = 4096;
  localparam int READY_CYCLES = 21;   // setup phase and 20 cycles to PREADY

  // CLOCKS AND RESETS
  // The periodic frames below are whole core cycles at this period alone
  localparam real RACE_PERIOD = 7.0;
  real core_period = 0.0;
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
    if (core_period == RACE_PERIOD)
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
  localparam real WATCHDOG_NS = 5.0e6;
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
    #(WATCHDOG_NS);
    fail($sformatf("watchdog after %0.0f ns", WATCHDOG_NS));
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
      fail($sformatf("%s %h ended with PSLVERR", pick(write, "write to", "read of"), address));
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

  // CASE
  logic [31:0] params [16];
  logic [47:0] regs [REG_WORDS];

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", path));
      finish_run();
    end
    $fclose(handle);
  endtask

  // The case gives the memory its faces and grid and the core its
  // configuration. Its pixels are not judged here.
  task automatic load_case(input string name);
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
    u_checker.idle_mode = IGNORE;

    count = 0;
    while (regs[count] !== 48'hFFFF_FFFF_FFFF) begin
      if (count == REG_WORDS - 1 || $isunknown(regs[count])) begin
        fail($sformatf("regs.hex of %s has no end word", name));
        finish_run();
      end
      if (!regs[count][47])
        write_reg(regs[count][47:32], regs[count][31:0]);
      count++;
    end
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

  // PERIODIC FRAMES
  // A 16x16 frame of 35 x 25 = 875 pixel clocks lasts 13,461 ns, which is
  // 1,923 core cycles, and the engine is idle again well before each token.
  // Every frame then starts exactly one frame after the one before, and its
  // grid row 0 request marks the start cycle at the ports. Each frame falls
  // 1 ns later against the PCLK edges, so 20 frames in a row give every
  // whole nanosecond of lead between an access's setup edge and that request.
  localparam real FRAME_NS = 875.0 * PIX_PERIOD;
  localparam int SPAN = 20;           // leads of one sweep, one PCLK period
  localparam int CYCLE_STEPS = 7;     // 1 ns steps in a core cycle

  // The interrupt register follows a bit one core cycle later, and irq
  // follows it three PCLK cycles and the 7 ns crossing bound after that
  localparam real IRQ_FOLLOW_NS = 2.0 * RACE_PERIOD + 3.0 * APB_PERIOD;

  real pclk_edge = 0.0;
  real row_zero_at = -1.0;            // core edge of the last grid row 0 request
  int row_zero_count = 0;
  real next_start = -1.0;             // predicted request of the next frame
  real irq_rose_at = -1.0;
  real irq_fell_at = -1.0;

  always @(posedge PCLK)
    pclk_edge = $realtime;

  always @(posedge clk_core)
    if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1 && m_axi_araddr === params[10]) begin
      row_zero_at = $realtime;
      row_zero_count++;
    end

  always @(posedge irq)
    irq_rose_at = $realtime;

  always @(negedge irq)
    irq_fell_at = $realtime;

  task automatic wait_row_zero(input string what);
    int seen;
    real deadline;
    seen = row_zero_count;
    deadline = $realtime + 2.0 * FRAME_NS;
    while (row_zero_count == seen && $realtime < deadline)
      @(posedge clk_core);
    if (row_zero_count == seen) begin
      fail($sformatf("%s: no grid row 0 request", what));
      finish_run();
    end
  endtask

  // Past the predicted frame start, which a frame that must start marks
  // with its grid row 0 request at exactly the predicted edge
  task automatic pass_frame_start(input bit must_start, input string what, output real marker);
    marker = next_start;
    next_start += FRAME_NS;
    if (marker + 400.0 > $realtime)
      #(marker + 400.0 - $realtime);
    if (must_start && (row_zero_at < marker - 0.01 || row_zero_at > marker + 0.01))
      fail($sformatf("%s: grid row 0 requested at %0.1f ns, the periodic frames predict %0.1f ns",
                     what, row_zero_at, marker));
  endtask

  task automatic start_periodic_frames();
    real marker;
    write_reg(VID_IRQ_ENABLE, 32'h0);
    write_reg(IRQ_ENABLE, 32'h0);
    write_reg(FRAME_SIZE, 32'h0010_0010);
    write_reg(H_TIMING1, 32'h0003_0010);
    write_reg(H_TIMING2, 32'h0008_0008);
    write_reg(V_TIMING1, 32'h0001_0010);
    write_reg(V_TIMING2, 32'h0006_0002);
    u_memory.width = 16;
    if (u_checker.h_total() * u_checker.v_total() != 875)
      fail($sformatf("frame of %0d pixel clocks, 875 wanted", u_checker.h_total() * u_checker.v_total()));
    write_reg(CTRL, 32'h1);
    u_checker.display_on = 1'b1;
    write_reg(VID_CTRL, 32'h1);
    u_checker.start_timing();

    // the display-on token comes at once, the timing's own one frame later
    wait_row_zero("display turned on");
    wait_row_zero("first periodic frame");
    next_start = row_zero_at + FRAME_NS;
    pass_frame_start(1'b1, "second periodic frame", marker);
  endtask

  // LEADS
  // A lead is the time from an access's setup edge to the grid row 0
  // request. Its step is that time rounded down to whole nanoseconds.
  function automatic int residue(input real reference);
    return (($rtoi($floor(reference - pclk_edge)) % SPAN) + SPAN) % SPAN;
  endfunction

  // the step nearest wanted that this frame offers
  function automatic int step_near(input int wanted, input int offered);
    int offset;
    offset = ((offered - wanted) % SPAN + SPAN) % SPAN;
    return offset > SPAN / 2 ? wanted + offset - SPAN : wanted + offset;
  endfunction

  // the step in first to first + 19 that this frame offers
  function automatic int step_in_window(input int first, input int offered);
    return first + ((offered - first) % SPAN + SPAN) % SPAN;
  endfunction

  // An access whose setup phase is sampled `step` ns and a fraction ahead of
  // `reference`. The bus must be idle.
  task automatic timed_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input real reference, input int step, output logic [31:0] read_data,
                              output real setup_edge);
    setup_edge = pclk_edge + APB_PERIOD * $floor((reference - real'(step) - 0.5 - pclk_edge) / APB_PERIOD + 0.5);
    if ($rtoi($floor(reference - setup_edge)) != step)
      fail($sformatf("access to %h placed %0.1f ns ahead of the frame start, step %0d wanted", address,
                     reference - setup_edge, step));
    if (setup_edge - APB_PERIOD + 1.0 < $realtime)
      fail($sformatf("access to %h for step %0d scheduled too late", address, step));
    else
      #(setup_edge - APB_PERIOD + 1.0 - $realtime);
    access(write, address, data, read_data);
  endtask

  // TRIALS
  // One access a frame, set up at a chosen lead ahead of the frame start.
  // The CTRL.enable clears find the start cycle: a clear taken in it still
  // starts the frame, and one taken a cycle earlier stops it. Every access
  // is taken in a cycle fixed by its setup edge, so the other kinds are
  // judged against that cycle.
  typedef enum int {
    ENABLE_CLEAR,                     // CTRL.enable cleared
    FRAME_CLEAR,                      // STATUS.frame cleared from 0, its interrupt off
    FRAME_CLEAR_IRQ,                  // STATUS.frame cleared from 1, its interrupt on
    STATUS_READ,
    COUNT_READ,                       // FRAME_COUNT read
    IRQ_OFF,                          // IRQ_ENABLE.frame cleared
    IRQ_ON                            // IRQ_ENABLE.frame set
  } trial_e;
  localparam int KINDS = 7;

  typedef struct {
    real lead;                        // ns from the setup edge to the grid row 0 request
    bit  frame_bit;                   // STATUS.frame after the frame start
    bit  advanced;                    // FRAME_COUNT advanced
    bit  read_new;                    // the timed read saw the frame start
    bit  rose;                        // irq edges from the trial's setup to its end
    bit  fell;
    real rose_at;                     // ns from the grid row 0 request
  } outcome_t;

  outcome_t outcomes [KINDS][int];
  bit frame_bit_set = 1'b0;

  function automatic string kind_name(input trial_e kind);
    case (kind)
      ENABLE_CLEAR: return "CTRL.enable cleared";
      FRAME_CLEAR: return "STATUS.frame cleared, interrupt off";
      FRAME_CLEAR_IRQ: return "STATUS.frame cleared while set, interrupt on";
      STATUS_READ: return "STATUS read";
      COUNT_READ: return "FRAME_COUNT read";
      IRQ_OFF: return "IRQ_ENABLE.frame cleared";
      default: return "IRQ_ENABLE.frame set";
    endcase
  endfunction

  task automatic trial(input trial_e kind, input int step);
    logic [31:0] enable_before;
    logic [31:0] enable_after;
    logic [31:0] status;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] read_data;
    logic [31:0] data;
    logic [15:0] address;
    outcome_t outcome;
    int requests;
    real watch_from;
    real setup_edge;
    real marker;
    real settled;
    bit write;
    string what;

    what = $sformatf("%s at step %0d", kind_name(kind), step);

    // frame bit and enable before the trial
    enable_before = (kind == FRAME_CLEAR_IRQ || kind == IRQ_OFF) ? FRAME : 32'h0;
    if (kind != FRAME_CLEAR_IRQ)
      write_reg(STATUS, FRAME);
    write_reg(IRQ_ENABLE, enable_before);
    read_reg(STATUS, status);
    if (status[9] != (kind == FRAME_CLEAR_IRQ))
      fail($sformatf("%s: frame bit %b before the trial", what, status[9]));
    read_reg(FRAME_COUNT, count_before);
    #(IRQ_FOLLOW_NS);
    if (irq !== (kind == FRAME_CLEAR_IRQ))
      fail($sformatf("%s: irq %b before the trial with STATUS %h and IRQ_ENABLE %h", what, irq, status,
                     enable_before));

    // the access against the frame start
    case (kind)
      ENABLE_CLEAR: {write, address, data} = {1'b1, CTRL, 32'h0};
      FRAME_CLEAR, FRAME_CLEAR_IRQ: {write, address, data} = {1'b1, STATUS, FRAME};
      STATUS_READ: {write, address, data} = {1'b0, STATUS, 32'h0};
      COUNT_READ: {write, address, data} = {1'b0, FRAME_COUNT, 32'h0};
      IRQ_OFF: {write, address, data} = {1'b1, IRQ_ENABLE, 32'h0};
      default: {write, address, data} = {1'b1, IRQ_ENABLE, FRAME};
    endcase
    requests = row_zero_count;
    watch_from = $realtime;
    timed_access(write, address, data, next_start, step, read_data, setup_edge);
    settled = $realtime;
    pass_frame_start(kind != ENABLE_CLEAR, what, marker);
    read_reg(STATUS, status);
    read_reg(FRAME_COUNT, count_after);
    read_reg(IRQ_ENABLE, enable_after);
    if (settled < marker)
      settled = marker;
    if (settled + IRQ_FOLLOW_NS > $realtime)
      #(settled + IRQ_FOLLOW_NS - $realtime);

    outcome.lead = marker - setup_edge;
    outcome.frame_bit = status[9];
    outcome.advanced = count_after == count_before + 1;
    outcome.read_new = 1'b0;
    outcome.rose = irq_rose_at > watch_from;
    outcome.fell = irq_fell_at > watch_from;
    outcome.rose_at = irq_rose_at - marker;

    // the frame start itself
    if (kind == ENABLE_CLEAR) begin
      if (count_after != count_before && !outcome.advanced)
        fail($sformatf("%s: FRAME_COUNT from %0d to %0d over one token", what, count_before, count_after));
      if (!outcome.advanced && row_zero_count != requests)
        fail($sformatf("%s: grid row 0 requested with no frame started", what));
    end else if (!outcome.advanced) begin
      fail($sformatf("%s: FRAME_COUNT from %0d to %0d over one token with the engine enabled", what,
                     count_before, count_after));
    end
    if (status & AXI_ERROR)
      fail($sformatf("%s: STATUS.axi_error set", what));

    // frame bit and IRQ_ENABLE after it
    if (kind == ENABLE_CLEAR && outcome.frame_bit != outcome.advanced)
      fail($sformatf("%s: frame bit %b with FRAME_COUNT from %0d to %0d", what, outcome.frame_bit, count_before,
                     count_after));
    if (kind != ENABLE_CLEAR && kind != FRAME_CLEAR && kind != FRAME_CLEAR_IRQ && !outcome.frame_bit)
      fail($sformatf("%s: frame bit clear after a frame start", what));
    if ((enable_after & (AXI_ERROR | FRAME)) != ((write && address == IRQ_ENABLE) ? data : enable_before))
      fail($sformatf("%s: IRQ_ENABLE reads %h", what, enable_after));

    // the timed read
    if (kind == STATUS_READ) begin
      outcome.read_new = read_data[9];
      if (read_data & AXI_ERROR)
        fail($sformatf("%s: STATUS.axi_error set", what));
    end
    if (kind == COUNT_READ) begin
      outcome.read_new = read_data == count_before + 1;
      if (read_data != count_before && !outcome.read_new)
        fail($sformatf("%s: %0d, neither the old count %0d nor the new one", what, read_data, count_before));
    end

    // irq, which only the frame term can drive here
    if (irq !== (status[9] & enable_after[9]))
      fail($sformatf("%s: irq %b %0.0f ns after the access and the frame start, STATUS %h, IRQ_ENABLE %h", what,
                     irq, IRQ_FOLLOW_NS, status, enable_after));
    if (kind != FRAME_CLEAR_IRQ && kind != IRQ_OFF && kind != IRQ_ON && outcome.rose)
      fail($sformatf("%s: irq rose with the frame interrupt off", what));
    if (kind == IRQ_ON && outcome.rose && irq_rose_at < setup_edge)
      fail($sformatf("%s: irq rose %0.1f ns before the enable was set up", what, setup_edge - irq_rose_at));
    if (kind == IRQ_ON && outcome.fell)
      fail($sformatf("%s: irq fell with the frame bit set", what));

    outcomes[kind][step] = outcome;
    frame_bit_set = status[9];

    // the engine enabled again, which clears FRAME_COUNT
    if (kind == ENABLE_CLEAR) begin
      write_reg(CTRL, 32'h1);
      check_reg(FRAME_COUNT, 32'h0, '1, "FRAME_COUNT once the engine is enabled again");
    end
  endtask

  // a frame with no trial in it
  task automatic idle_frame();
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] status;
    real marker;
    read_reg(FRAME_COUNT, count_before);
    pass_frame_start(1'b1, "frame without a trial", marker);
    read_reg(STATUS, status);
    read_reg(FRAME_COUNT, count_after);
    if (!status[9] || count_after != count_before + 1)
      fail($sformatf("frame without a trial: frame bit %b, FRAME_COUNT from %0d to %0d", status[9], count_before,
                     count_after));
    frame_bit_set = status[9];
  endtask

  // START CYCLE
  // CTRL.enable clears at any lead, until one step that starts the frame
  // lies next to one that stops it. Once the range is under a PCLK period,
  // a frame whose lead falls outside it passes without a trial.
  localparam int UNKNOWN = 1000000;
  localparam int BRACKET_FRAMES = 60;

  task automatic bracket(output int low, output int high);
    int span;
    int wanted;
    int step;
    int offered;
    low = -UNKNOWN;                   // largest step that started the frame
    high = UNKNOWN;                   // smallest step that stopped it
    span = 32;
    for (int frame = 0; frame < BRACKET_FRAMES && high - low > 1; frame++) begin
      if (low == -UNKNOWN && high == UNKNOWN)
        wanted = 60;
      else if (high == UNKNOWN)
        wanted = low + span;
      else if (low == -UNKNOWN)
        wanted = high - span;
      else
        wanted = low + (high - low) / 2;
      if (low == -UNKNOWN || high == UNKNOWN)
        span *= 2;
      if (wanted > 4000 || wanted < -4000) begin
        fail($sformatf("no start cycle between steps %0d and %0d", low, high));
        return;
      end

      offered = residue(next_start);
      step = step_near(wanted, offered);
      if (step <= low)
        step += SPAN;
      if (step >= high)
        step -= SPAN;
      if (step <= low || step >= high) begin
        idle_frame();
        continue;
      end
      trial(ENABLE_CLEAR, step);
      if (outcomes[ENABLE_CLEAR][step].advanced && step > low)
        low = step;
      if (!outcomes[ENABLE_CLEAR][step].advanced && step < high)
        high = step;
      $display("%s: CTRL.enable cleared %0.1f ns ahead of the grid row 0 request, frame %s", test,
               outcomes[ENABLE_CLEAR][step].lead,
               pick(outcomes[ENABLE_CLEAR][step].advanced, "started", "not started"));
    end
    if (high - low > 1)
      fail($sformatf("start cycle not found in %0d frames (steps %0d to %0d)", BRACKET_FRAMES, low, high));
  endtask

  // SWEEPS
  // Every kind at each of 20 steps, one trial a frame, in the order of the
  // kinds. A clear of a set frame bit needs the bit set by the frame before,
  // so after a clear that left the bit clear it gives way to another kind.
  localparam int SWEEP_FRAMES = 240;

  function automatic bit sweeps_done(input int first);
    for (int kind = 0; kind < KINDS; kind++)
      for (int step = first; step < first + SPAN; step++)
        if (!outcomes[kind].exists(step))
          return 1'b0;
    return 1'b1;
  endfunction

  task automatic sweep(input int first);
    int step;
    int chosen;
    for (int frame = 0; frame < SWEEP_FRAMES && !sweeps_done(first); frame++) begin
      step = step_in_window(first, residue(next_start));
      chosen = -1;
      for (int kind = 0; kind < KINDS && chosen < 0; kind++)
        if (!outcomes[kind].exists(step) && (trial_e'(kind) != FRAME_CLEAR_IRQ || frame_bit_set))
          chosen = kind;
      if (chosen < 0)
        idle_frame();
      else
        trial(trial_e'(chosen), step);
    end
    if (!sweeps_done(first))
      fail($sformatf("sweeps not complete after %0d frames", SWEEP_FRAMES));
  endtask

  // JUDGEMENT
  typedef enum int {
    BIT_AFTER,
    ADVANCED,
    READ_NEW,
    IRQ_EDGE,
    IRQ_FALL
  } field_e;

  function automatic string row(input trial_e kind, input int first, input field_e field);
    string text;
    outcome_t outcome;
    text = "";
    for (int step = first; step < first + SPAN; step++) begin
      if (!outcomes[kind].exists(step)) begin
        text = {text, "."};
        continue;
      end
      outcome = outcomes[kind][step];
      case (field)
        BIT_AFTER: text = {text, outcome.frame_bit ? "1" : "0"};
        ADVANCED: text = {text, outcome.advanced ? "1" : "0"};
        READ_NEW: text = {text, outcome.read_new ? "1" : "0"};
        IRQ_EDGE: text = {text, outcome.rose ? "r" : (outcome.fell ? "f" : "-")};
        default: text = {text, outcome.fell ? "f" : "-"};
      endcase
    end
    return text;
  endfunction

  task automatic judge(input int first);
    int top;
    int stop;
    int step;
    int status_value;
    int count_value;
    outcome_t outcome;
    outcome_t enable_clears [int];
    bit late;
    bit in_cycle;

    $display("%s: steps %0d to %0d, left to right, leads of %0.1f to %0.1f ns", test, first, first + SPAN - 1,
             outcomes[ENABLE_CLEAR][first].lead, outcomes[ENABLE_CLEAR][first + SPAN - 1].lead);
    $display("%s:   frame started, CTRL.enable cleared           %s", test, row(ENABLE_CLEAR, first, ADVANCED));
    $display("%s:   frame bit, cleared from 0, interrupt off     %s", test, row(FRAME_CLEAR, first, BIT_AFTER));
    $display("%s:   frame bit, cleared from 1, interrupt on      %s", test, row(FRAME_CLEAR_IRQ, first, BIT_AFTER));
    $display("%s:   irq fell, cleared from 1, interrupt on       %s", test, row(FRAME_CLEAR_IRQ, first, IRQ_FALL));
    $display("%s:   STATUS read saw the frame bit                %s", test, row(STATUS_READ, first, READ_NEW));
    $display("%s:   FRAME_COUNT read saw the new count           %s", test, row(COUNT_READ, first, READ_NEW));
    $display("%s:   irq rose, IRQ_ENABLE.frame cleared           %s", test, row(IRQ_OFF, first, IRQ_EDGE));
    $display("%s:   irq rose, IRQ_ENABLE.frame set               %s", test, row(IRQ_ON, first, IRQ_EDGE));

    // start cycle from every CTRL.enable clear
    top = -UNKNOWN;
    stop = UNKNOWN;
    enable_clears = outcomes[ENABLE_CLEAR];
    foreach (enable_clears[index]) begin
      if (enable_clears[index].advanced && index > top)
        top = index;
      if (!enable_clears[index].advanced && index < stop)
        stop = index;
    end
    if (stop != top + 1) begin
      fail($sformatf("CTRL.enable clears start the frame up to step %0d and stop it from step %0d", top, stop));
      return;
    end
    if (top - CYCLE_STEPS < first || top + 1 >= first + SPAN) begin
      fail($sformatf("start cycle (steps %0d to %0d) not inside the sweep with a step on either side",
                     top - CYCLE_STEPS + 1, top));
      return;
    end
    $display("%s: accesses set up %0.1f to %0.1f ns ahead of the grid row 0 request are taken in the start cycle",
             test, outcomes[ENABLE_CLEAR][top - CYCLE_STEPS + 1].lead, outcomes[ENABLE_CLEAR][top].lead);

    status_value = -1;
    count_value = -1;
    for (step = first; step < first + SPAN; step++) begin
      late = step <= top - CYCLE_STEPS;
      in_cycle = !late && step <= top;

      // the W1C clear loses to a frame start in its cycle, and the bit is set
      // again by a start after it
      for (int kind = FRAME_CLEAR; kind <= FRAME_CLEAR_IRQ; kind++) begin
        outcome = outcomes[kind][step];
        if (outcome.frame_bit == late)
          fail($sformatf("%s at step %0d, %s the start cycle: frame bit %b, expected %b", kind_name(trial_e'(kind)),
                         step, pick(late, "after", pick(in_cycle, "in", "before")), outcome.frame_bit, !late));
      end
      if (in_cycle && outcomes[FRAME_CLEAR_IRQ][step].fell)
        fail($sformatf("STATUS.frame cleared in the start cycle at step %0d: irq fell", step));

      // a read returns the bit and the count as they were in its cycle
      outcome = outcomes[STATUS_READ][step];
      if (!in_cycle && outcome.read_new != late)
        fail($sformatf("STATUS read at step %0d, %s the start cycle: frame bit %b", step,
                       pick(late, "after", "before"), outcome.read_new));
      if (in_cycle && status_value >= 0 && outcome.read_new != status_value)
        fail($sformatf("STATUS reads in the start cycle differ (step %0d: %b)", step, outcome.read_new));
      if (in_cycle)
        status_value = outcome.read_new;
      outcome = outcomes[COUNT_READ][step];
      if (!in_cycle && outcome.read_new != late)
        fail($sformatf("FRAME_COUNT read at step %0d, %s the start cycle: %s count", step,
                       pick(late, "after", "before"), pick(outcome.read_new, "new", "old")));
      if (in_cycle && count_value >= 0 && outcome.read_new != count_value)
        fail($sformatf("FRAME_COUNT reads in the start cycle differ (step %0d: %s count)", step,
                       pick(outcome.read_new, "new", "old")));
      if (in_cycle)
        count_value = outcome.read_new;

      // the interrupt register takes the bit and the enable of one cycle
      if (!late && outcomes[IRQ_OFF][step].rose)
        fail($sformatf("IRQ_ENABLE.frame cleared at step %0d, %s the start cycle: irq rose", step,
                       pick(in_cycle, "in", "before")));
      outcome = outcomes[IRQ_ON][step];
      if (!outcome.rose)
        fail($sformatf("IRQ_ENABLE.frame set at step %0d: irq did not rise", step));
      else if (outcome.rose_at < -outcomes[ENABLE_CLEAR][top].lead)
        fail($sformatf("IRQ_ENABLE.frame set at step %0d: irq rose %0.1f ns before the grid row 0 request, %s",
                       step, -outcome.rose_at, "before the start cycle"));
    end

    if (status_value != count_value)
      fail($sformatf("in the start cycle a STATUS read gives frame bit %0d and a FRAME_COUNT read the %s count",
                     status_value, pick(count_value == 1, "new", "old")));
    else
      $display("%s: reads taken in the start cycle return the %s frame bit and count", test,
               pick(status_value == 1, "new", "old"));
  endtask

  task automatic run_frame_race();
    int low;
    int high;
    int first;
    power_on();
    load_case("small");
    start_periodic_frames();
    bracket(low, high);
    if (high - low != 1)
      return;

    // the start cycle, the cycle after it and six steps before it
    first = low - 2 * CYCLE_STEPS + 1;
    sweep(first);
    judge(first);
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    if (!$value$plusargs("test=%s", test))
      test = "frame_race";
    void'($value$plusargs("error_limit=%d", error_limit));
    $display("%s: clk_core %0.3f ns, clk_pix %0.3f ns, PCLK %0.3f ns, scan_clk %0.3f ns in function mode",
             test, core_period, PIX_PERIOD, APB_PERIOD, SCAN_PERIOD);
    if (core_period != RACE_PERIOD) begin
      fail($sformatf("the periodic frames need the %0.1f ns core clock, +period_ns gives %0.3f ns", RACE_PERIOD,
                     core_period));
      finish_run();
    end
    case (test)
      "frame_race": run_frame_race();
      default: fail("unknown test");
    endcase
    finish_run();
  end

endmodule
