`timescale 1ns/1ps
`default_nettype none

module scan_shift_tb;

  localparam int  CHAINS  = 16;
  localparam real PERIOD  = 40.0;  // scan_clk, ns
  localparam int  PATTERN = 128;   // bits shifted behind the marker

  // PORTS

  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  wire         m_axi_arvalid;
  wire  [31:0] m_axi_araddr;
  wire  [7:0]  m_axi_arlen;
  wire         m_axi_rready;
  wire  [29:0] vid_rgb;
  wire         vid_hs;
  wire         vid_vs;
  wire         vid_de;
  wire  [31:0] PRDATA;
  wire         PREADY;
  wire         PSLVERR;
  wire         irq;

  // The functional clocks stay low, and the resets stay high because the synchronizers pass the ports in test mode
  wbe dut (
    .clk_core      (1'b0),
    .core_rst_n    (1'b1),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b0),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (64'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
    .clk_pix       (1'b0),
    .pix_rst_n     (1'b1),
    .vid_rgb       (vid_rgb),
    .vid_hs        (vid_hs),
    .vid_vs        (vid_vs),
    .vid_de        (vid_de),
    .PCLK          (1'b0),
    .PRESETn       (1'b1),
    .PSEL          (1'b0),
    .PENABLE       (1'b0),
    .PWRITE        (1'b0),
    .PADDR         (16'd0),
    .PWDATA        (32'd0),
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

  // CHAIN LENGTHS

  logic [15:0] length [CHAINS];
  int          longest;
  string       length_file;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      length[chain] = 'x;
    if (!$value$plusargs("lengths=%s", length_file))
      $fatal(1, "no chain lengths: give +lengths=FILE");
    $readmemh(length_file, length);
  end

  // PATTERN
  // Each chain gets a marker bit and then its own pseudo-random sequence, so that a chain cut short, made longer,
  // joined to another or swapped with another shows a different bit somewhere in the window.
  logic [PATTERN:0] pattern [CHAINS];

  function automatic logic [PATTERN:0] draw(input int chain);
    logic [31:0] state;
    logic [PATTERN:0] bits;
    state = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
    bits[0] = 1'b1;
    for (int index = 1; index <= PATTERN; index++) begin
      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
      bits[index] = state[0];
    end
    return bits;
  endfunction

  function automatic logic pattern_bit(input int chain, input int step);
    if (step < 0 || step > PATTERN)
      return 1'b0;
    return pattern[chain][step];
  endfunction

  // SHIFT
  // Inputs change while scan_clk is low, and scan_out is sampled a quarter period before the rising edge
  task automatic pulse();
    scan_clk = 1'b1;
    #(PERIOD / 2) scan_clk = 1'b0;
  endtask

  int failures [CHAINS];
  int first_bad [CHAINS];
  logic expected_bit [CHAINS];
  logic seen_bit [CHAINS];
  int passed;
  int failed;

  initial begin
    #1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(length[chain]) || length[chain] == 0)
        $fatal(1, "no length for chain %0d in %s", chain, length_file);
      if (length[chain] > longest)
        longest = length[chain];
      pattern[chain] = draw(chain);
      failures[chain] = 0;
      first_bad[chain] = -1;
    end

    // Flush with zeros, so that every flop holds a known 0 before the marker enters
    scan_in = '0;
    repeat (longest) begin
      #(PERIOD / 2);
      pulse();
    end

    // Marker and pattern, then zeros until the last chain has shown its whole pattern
    for (int step = 0; step < longest + PATTERN + 1; step++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern_bit(chain, step);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        expected = pattern_bit(chain, step - int'(length[chain]));
        if (scan_out[chain] !== expected) begin
          if (failures[chain] == 0) begin
            first_bad[chain] = step;
            expected_bit[chain] = expected;
            seen_bit[chain] = scan_out[chain];
          end
          failures[chain]++;
        end
      end
      #(PERIOD / 4);
      pulse();
    end

    // REPORT
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (failures[chain] == 0) begin
        passed++;
        $display("chain %2d  length %4d  PASS", chain, length[chain]);
      end else begin
        failed++;
        $display("chain %2d  length %4d  FAIL  %0d wrong bits, the first at pattern shift %0d: %b expected, %b seen",
                 chain, length[chain], failures[chain], first_bad[chain], expected_bit[chain], seen_bit[chain]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("scan shift failed on %0d chains", failed);
    $finish;
  end

endmodule

`default_nettype wire
