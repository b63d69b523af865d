`timescale 1ns/1ps

module wbe_tb_apb_requester (
  input  logic        PCLK,
  input  logic        PRESETn,
  output logic        PSEL,
  output logic        PENABLE,
  output logic        PWRITE,
  output logic [15:0] PADDR,
  output logic [31:0] PWDATA,
  input  logic [31:0] PRDATA,
  input  logic        PREADY,
  input  logic        PSLVERR
);

  localparam int WAIT_LIMIT = 2000;   // PCLK cycles in the access phase

  int errors = 0;
  int accesses = 0;
  int last_cycles = 0;                // setup and access cycles of the last transfer
  bit active = 1'b0;

  initial begin
    PSEL = 1'b0;
    PENABLE = 1'b0;
    PWRITE = 1'b0;
    PADDR = '0;
    PWDATA = '0;
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL %0.1f ns apb: %s", $realtime, message);
    errors++;
  endfunction

  // One transfer, started at once. The setup phase is the rest of the current
  // PCLK cycle, so a call made just after a reset ends puts the setup into the
  // first cycle after it. PRESETn aborts the transfer at any point.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error, output bit aborted);
    int cycles;
    bit done;

    read_data = '0;
    error = 1'b0;
    aborted = 1'b0;
    done = 1'b0;
    cycles = 1;
    accesses++;
    active = 1'b1;

    PSEL <= 1'b1;
    PENABLE <= 1'b0;
    PWRITE <= write;
    PADDR <= address;
    PWDATA <= write ? data : $urandom;

    @(posedge PCLK or negedge PRESETn);
    if (!PRESETn)
      aborted = 1'b1;
    else
      PENABLE <= 1'b1;

    while (!done && !aborted) begin
      @(posedge PCLK or negedge PRESETn);
      cycles++;
      if (!PRESETn) begin
        aborted = 1'b1;
      end else if ($isunknown(PREADY)) begin
        fail($sformatf("PREADY unknown in the access phase at %h", address));
        aborted = 1'b1;
      end else if (PREADY) begin
        done = 1'b1;
        error = PSLVERR;
        read_data = PRDATA;
        if ($isunknown(PSLVERR))
          fail($sformatf("PSLVERR unknown at %h", address));
        if (!write && $isunknown(PRDATA))
          fail($sformatf("PRDATA unknown at %h", address));
      end else if (cycles > WAIT_LIMIT) begin
        fail($sformatf("no PREADY after %0d cycles at %h", WAIT_LIMIT, address));
        aborted = 1'b1;
      end
    end

    PSEL <= 1'b0;
    PENABLE <= 1'b0;
    last_cycles = cycles;
    active = 1'b0;
  endtask

endmodule
