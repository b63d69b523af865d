// Grid row fetch into the three-row node memory, one row ahead of the bands.
`default_nettype none

module wbe_grid_fetch (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire [10:4]  cfg_frame_w,          // W / 16
  input  wire [9:4]   cfg_frame_h,          // H / 16
  input  wire [31:10] cfg_grid_base,

  input  wire         frame_start,
  input  wire         seq_running,          // frame in progress, not abandoned
  input  wire [5:0]   seq_band,
  output wire [6:0]   grid_rows_ready,

  input  wire         node_rd_req,
  input  wire [1:0]   node_rd_slot,
  input  wire [6:0]   node_rd_column,
  input  wire         node_reads_pending,

  output wire         gr_req_valid,
  input  wire         gr_req_ready,
  output wire [31:0]  gr_req_addr,
  output wire [7:0]   gr_req_len,
  input  wire         gr_beat_valid,
  output wire         gr_beat_ready,
  input  wire [63:0]  gr_beat_data,
  input  wire         gr_beat_last,
  input  wire         gr_beat_err,

  output wire         node_men,
  output wire         node_wen,
  output wire         node_ren,
  output wire [7:0]   node_addr,
  output wire [63:0]  node_wdata
);

  // Row j of the grid lives in slot j mod 3, at word 85 * slot + column
  function automatic logic [7:0] node_word(input logic [1:0] slot, input logic [6:0] column);
    logic [7:0] base;
    case (slot)
      2'd1:    base = 8'd85;
      2'd2:    base = 8'd170;
      default: base = 8'd0;
    endcase
    return base + {1'b0, column};
  endfunction

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  logic [6:0]   next_row;
  logic [1:0]   next_row_slot;
  logic [6:0]   rows_ready;
  logic         request_valid;
  logic [31:10] request_addr;
  logic         burst_active;
  logic         burst_stale;            // row of an abandoned frame
  logic [1:0]   burst_slot;
  logic [6:0]   burst_column;

  logic         beat_full;
  logic         beat_last;
  logic [63:0]  beat_data;

  logic         port_men;
  logic         port_wen;
  logic         port_ren;
  logic [7:0]   port_addr;
  logic [63:0]  port_wdata;

  // ROW REQUESTS
  // Rows are read only for a frame in progress, and a request that the bus
  // has not taken when the frame stops is withdrawn. A row may replace the
  // row three below it only once the sequencer has left that row's last
  // band, and only when no pixel still has node reads to make.
  logic issue;
  logic request_taken;
  logic request_withdrawn;
  logic row_wanted;

  assign row_wanted        = seq_running
                          && (next_row <= {1'b0, cfg_frame_h})
                          && (next_row <= {1'b0, seq_band} + 7'd2);
  assign issue             = !request_valid && !burst_active && row_wanted && !node_reads_pending && !frame_start;
  assign request_taken     = request_valid && gr_req_ready;
  assign request_withdrawn = request_valid && !gr_req_ready && !seq_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_row <= '0;
    end else if (frame_start) begin
      next_row <= '0;
    end else if (issue) begin
      next_row <= next_row + 7'd1;
    end
  end

  // The slot is an address, loaded at every frame start
  always_ff @(posedge clk) begin
    if (frame_start) begin
      next_row_slot <= '0;
    end else if (issue) begin
      next_row_slot <= next_slot(next_row_slot);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (issue) begin
      request_valid <= 1'b1;
    end else if (request_taken || request_withdrawn) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      request_addr <= cfg_grid_base + {15'd0, next_row};
    end
  end

  // BURST
  logic drain;
  logic row_done;

  assign drain    = beat_full && !node_rd_req;
  assign row_done = drain && beat_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
    end else if (issue) begin
      burst_active <= 1'b1;
    end else if (row_done || request_withdrawn) begin
      burst_active <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_stale <= 1'b0;
    end else if (frame_start) begin
      burst_stale <= burst_active && !row_done;
    end else if (row_done) begin
      burst_stale <= 1'b0;
    end
  end

  // Slot and column are loaded with every row and read only with its beats
  always_ff @(posedge clk) begin
    if (issue) begin
      burst_slot   <= next_row_slot;
      burst_column <= '0;
    end else if (drain) begin
      burst_column <= burst_column + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_ready <= '0;
    end else if (frame_start) begin
      rows_ready <= '0;
    end else if (row_done && !burst_stale) begin
      rows_ready <= rows_ready + 7'd1;
    end
  end

  // BEAT BUFFER
  // One beat is held, and gr_beat_ready comes from its flag alone. Node
  // reads take the port first but never wait on it, so beats always drain
  // and the read channel cannot lock up behind a held pipeline.
  logic accept;

  assign accept = gr_beat_valid && !beat_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_full <= 1'b0;
    end else if (accept) begin
      beat_full <= 1'b1;
    end else if (drain) begin
      beat_full <= 1'b0;
    end
  end

  // Beat clock
  logic beat_clk;

  wbe_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  // An error beat is stored as a zero node
  always_ff @(posedge beat_clk) begin
    beat_data <= gr_beat_err ? 64'd0 : gr_beat_data;
    beat_last <= gr_beat_last;
  end

  // NODE MEMORY PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_men <= 1'b0;
      port_wen <= 1'b0;
      port_ren <= 1'b0;
    end else begin
      port_men <= node_rd_req || beat_full;
      port_wen <= !node_rd_req && beat_full;
      port_ren <= node_rd_req;
    end
  end

  always_ff @(posedge clk) begin
    if (node_rd_req) begin
      port_addr <= node_word(node_rd_slot, node_rd_column);
    end else if (beat_full) begin
      port_addr <= node_word(burst_slot, burst_column);
    end
  end

  // The write data gate opens while a beat waits, and the drain condition
  // stays below, because node reads follow the same cycle's stall.
  logic write_clk;

  wbe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (beat_full),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (drain) begin
      port_wdata <= beat_data;
    end
  end

  // OUTPUTS
  assign grid_rows_ready = rows_ready;

  assign gr_req_valid  = request_valid;
  assign gr_req_addr   = {request_addr, 10'd0};
  assign gr_req_len    = {1'b0, cfg_frame_w};
  assign gr_beat_ready = !beat_full;

  assign node_men   = port_men;
  assign node_wen   = port_wen;
  assign node_ren   = port_ren;
  assign node_addr  = port_addr;
  assign node_wdata = port_wdata;

endmodule

`default_nettype wire
