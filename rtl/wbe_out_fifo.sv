// Output FIFO from the core clock to the pixel clock with issue credit.
`default_nettype none

module wbe_out_fifo (
  input  wire        scan_en,

  // CORE SIDE
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        pix_up_core,      // pixel reset copy, low while seen
  input  wire        px_valid,
  input  wire [31:0] px_word,
  input  wire        fifo_reserve,
  output logic       fifo_credit,
  output wire        mem_wen,
  output wire [8:0]  mem_waddr,
  output wire [31:0] mem_wdata,

  // PIXEL SIDE
  input  wire        pix_clk,
  input  wire        pix_rst_n,
  input  wire        core_up_pix,      // core reset copy, low while seen
  output logic       core_up_read,     // the copy registered in this clock
  input  wire        read_enable,
  output wire        mem_ren,
  output wire [8:0]  mem_raddr,
  input  wire [31:0] mem_rdata,
  output wire        head_valid,
  output wire [31:0] head_word,
  input  wire        pop,
  output wire  [9:0] level
);

  logic [9:0] write_gray;
  logic [9:0] read_gray;

  // WRITE SIDE

  // The pixel reset copy is registered once, so that the write side and the
  // credit change on a clock edge and the issue stage reads them settled
  logic pix_up;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pix_up <= 1'b0;
    end else begin
      pix_up <= pix_up_core;
    end
  end

  logic [9:0] write_ptr;
  logic [4:0] in_flight;                // reserved words not yet written
  logic [9:0] read_gray_core;
  logic [9:0] read_ptr_core;

  wire [9:0]  write_ptr_next = write_ptr + 10'd1;

  // Write pointer clock, open in reset
  logic write_clk;

  wbe_clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (px_valid | !pix_up),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Writes in a pixel reset land on a pointer held at zero and are lost
  always_ff @(posedge write_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_ptr  <= '0;
      write_gray <= '0;
    end else if (!pix_up) begin
      write_ptr  <= '0;
      write_gray <= '0;
    end else begin
      write_ptr  <= write_ptr_next;
      write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  assign mem_wen   = px_valid;
  assign mem_waddr = write_ptr[8:0];
  assign mem_wdata = px_word;

  // Reservations survive a pixel reset because px_valid still follows each one
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_flight <= '0;
    end else if (fifo_reserve != px_valid) begin
      in_flight <= fifo_reserve ? in_flight + 5'd1 : in_flight - 5'd1;
    end
  end

  // A pixel reset clears read_gray, which passes the synchronizer before the
  // copy releases, so the decode needs no clear of its own
  wbe_sync #(.WIDTH(10)) u_read_gray_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (read_gray),
    .q     (read_gray_core)
  );

  // Gray decode registered, a stale read pointer only understates the space
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_ptr_core <= '0;
    end else begin
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        read_ptr_core[bit_index] <= ^(read_gray_core >> bit_index);
      end
    end
  end

  // Credit
  wire [10:0] committed = {1'b0, write_ptr - read_ptr_core} + {6'd0, in_flight};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fifo_credit <= 1'b0;
    end else begin
      fifo_credit <= pix_up & (committed <= 11'd510);
    end
  end

  // READ SIDE

  // The core reset copy is registered once, so that the read side, the
  // video's checks and the low-water mark see it on the same clock edge
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      core_up_read <= 1'b0;
    end else begin
      core_up_read <= core_up_pix;
    end
  end

  logic [9:0]  read_ptr;
  logic [9:0]  write_gray_pix;
  logic [9:0]  write_ptr_pix;
  logic [1:0]  read_pending;            // reads two and one cycles from the buffer
  logic [31:0] buffer [4];
  logic [1:0]  buffer_head;
  logic [1:0]  buffer_tail;
  logic [2:0]  buffer_count;

  // A core reset clears write_gray, which passes the synchronizer before the
  // copy releases
  wbe_sync #(.WIDTH(10)) u_write_gray_sync (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     (write_gray),
    .q     (write_gray_pix)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      write_ptr_pix[bit_index] = ^(write_gray_pix >> bit_index);
    end
  end

  // Prefetch, four words cover the read latency at one word a cycle
  wire [2:0] prefetched = buffer_count + {2'd0, read_pending[0]} + {2'd0, read_pending[1]};
  wire       fetch = core_up_read & read_enable & (read_gray != write_gray_pix) & (prefetched != 3'd4);
  wire [9:0] read_ptr_next = read_ptr + 10'd1;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      read_ptr     <= '0;
      read_gray    <= '0;
      read_pending <= '0;
    end else if (!core_up_read) begin
      read_ptr     <= '0;
      read_gray    <= '0;
      read_pending <= '0;
    end else begin
      read_pending <= {read_pending[0], fetch};
      if (fetch) begin
        read_ptr  <= read_ptr_next;
        read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
      end
    end
  end

  assign mem_ren   = fetch;
  assign mem_raddr = read_ptr[8:0];

  // Buffer
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      buffer_head  <= '0;
      buffer_tail  <= '0;
      buffer_count <= '0;
    end else if (!core_up_read) begin
      buffer_head  <= '0;
      buffer_tail  <= '0;
      buffer_count <= '0;
    end else begin
      if (read_pending[1]) begin
        buffer_tail <= buffer_tail + 2'd1;
      end
      if (pop) begin
        buffer_head <= buffer_head + 2'd1;
      end
      buffer_count <= buffer_count + {2'd0, read_pending[1]} - {2'd0, pop};
    end
  end

  // Entry clocks
  for (genvar entry = 0; entry < 4; entry++) begin : g_buffer_entry
    logic entry_clk;

    wbe_clock_gate u_gate (
      .clk         (pix_clk),
      .enable      (read_pending[1] & (buffer_tail == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [31:0] word;

    always_ff @(posedge entry_clk) begin
      word <= mem_rdata;
    end

    assign buffer[entry] = word;
  end

  assign head_valid = buffer_count != 3'd0;
  assign head_word  = buffer[buffer_head];

  // Level before this cycle's word is taken
  assign level = write_ptr_pix - read_ptr + {7'd0, prefetched};

endmodule

`default_nettype wire
