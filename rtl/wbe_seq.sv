// Pixel sequencer that walks a frame band by band and line by line.
`default_nettype none

module wbe_seq (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        cfg_enable,
  input  wire [10:0] cfg_frame_w,
  input  wire [9:0]  cfg_frame_h,
  input  wire        frame_token,
  input  wire        frame_abort,
  input  wire        hold,
  input  wire        flight_empty,        // no issued pixel still to be written

  input  wire [6:0]  grid_rows_ready,
  output wire [5:0]  seq_band,
  output wire        frame_start,
  output wire        seq_busy,
  output wire        seq_running,
  output wire        abandon,

  output wire        sq_valid,
  output wire [5:0]  sq_cx,
  output wire [3:0]  sq_fx,
  output wire [3:0]  sq_fy,
  output wire [1:0]  sq_slot,
  output wire        sq_sof,
  output wire        sq_sol,
  output wire        sq_sob,
  output wire        sq_eob
);

  logic       token_pending;
  logic       frame_active;
  logic       abandon_flag;
  logic       drained;
  logic       pixel_valid;
  logic [9:0] pixel_x;
  logic [9:0] pixel_y;
  logic [1:0] row_slot;                 // node memory slot of grid row y / 16

  // POSITION
  logic last_x;
  logic last_y;
  logic last_line_of_band;
  logic rows_present;
  logic start;
  logic stop;
  logic take;

  assign last_x            = ({1'b0, pixel_x} == cfg_frame_w - 11'd1);
  assign last_y            = (pixel_y == cfg_frame_h - 10'd1);
  assign last_line_of_band = (pixel_y[3:0] == 4'd15);
  assign rows_present      = (grid_rows_ready >= {1'b0, pixel_y[9:4]} + 7'd2);

  assign stop  = !cfg_enable || frame_abort;
  assign start = token_pending && !stop && !hold && drained && flight_empty;
  assign take  = pixel_valid && !hold;

  // FRAME CONTROL
  // The token is a single-cycle pulse, so it is kept until the frame can
  // start: without hold, and with the earlier frames' issued pixels written.
  wire token_next = !(stop || start) && (token_pending || frame_token);

  // A token or a stop abandons the frame in progress. The front end and the
  // cache drop its pixels on the registered flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abandon_flag <= 1'b1;
    end else begin
      abandon_flag <= stop || frame_token;
    end
  end

  // A frame starts only after two cycles with no issued pixel in flight, so
  // the frame echo changes two cycles after the last earlier word's write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= flight_empty;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_pending <= 1'b0;
    end else begin
      token_pending <= token_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
    end else if (stop) begin
      frame_active <= 1'b0;
    end else if (start) begin
      frame_active <= 1'b1;
    end else if (frame_token || (take && last_x && last_y)) begin
      frame_active <= 1'b0;
    end
  end

  // PIXEL ISSUE
  // A pixel is offered in one cycle and the counters step in the next,
  // so pixels leave at most every second cycle.
  wire pixel_next = !(start || take || abandon_flag) && (pixel_valid || (!hold && frame_active && !stop && rows_present));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= pixel_next;
    end
  end

  // Position gate
  // The position steps only with a pixel or at a frame start. The stall
  // stays in front of the counters because it comes through a long buffer
  // tree. The enable is a copy of pixel_valid || token_pending registered
  // from their next states, so that it is one flop before the reset term.
  logic position_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_open <= 1'b0;
    end else begin
      position_open <= pixel_next || token_next;
    end
  end

  logic position_clk;

  wbe_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (position_open || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_x <= '0;
      pixel_y <= '0;
    end else if (start) begin
      pixel_x <= '0;
      pixel_y <= '0;
    end else if (take) begin
      if (last_x) begin
        pixel_x <= '0;
        pixel_y <= pixel_y + 10'd1;
      end else begin
        pixel_x <= pixel_x + 10'd1;
      end
    end
  end

  // The node-row slot is an address, loaded at every frame start
  always_ff @(posedge clk) begin
    if (start) begin
      row_slot <= '0;
    end else if (take && last_x && last_line_of_band) begin
      row_slot <= (row_slot == 2'd2) ? 2'd0 : row_slot + 2'd1;
    end
  end

  // OUTPUTS
  assign frame_start = start;
  assign seq_busy    = frame_active || pixel_valid;
  assign seq_running = frame_active && !stop && !frame_token;
  assign abandon     = abandon_flag;
  assign seq_band    = pixel_y[9:4];

  assign sq_valid = pixel_valid;
  assign sq_cx    = pixel_x[9:4];
  assign sq_fx    = pixel_x[3:0];
  assign sq_fy    = pixel_y[3:0];
  assign sq_slot  = row_slot;
  assign sq_sol   = (pixel_x == 10'd0);
  assign sq_sof   = sq_sol && (pixel_y == 10'd0);
  assign sq_sob   = sq_sol && (pixel_y[3:0] == 4'd0);
  assign sq_eob   = last_x && last_line_of_band;

endmodule

`default_nettype wire
