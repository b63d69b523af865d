// Display timing and pixel output from the FIFO.
`default_nettype none

module wbe_video (
  input  wire        clk,              // free-running pixel clock
  input  wire        rst_n,
  input  wire        core_up,          // core reset copy registered in this clock, low while seen
  input  wire        scan_en,

  // Settings
  input  wire        display_on,
  input  wire [10:0] h_active,
  input  wire [10:0] h_front,
  input  wire [10:0] h_sync,
  input  wire [10:0] h_back,
  input  wire [10:0] v_active,
  input  wire [10:0] v_front,
  input  wire [10:0] v_sync,
  input  wire [10:0] v_back,

  // FIFO read side
  output wire        read_clk,
  input  wire        head_valid,
  input  wire [31:0] head_word,
  input  wire [9:0]  fifo_level,       // words up to the synchronized write pointer
  output wire        pop,

  // Frame tokens
  output logic [1:0] token_count,      // Gray count of the frame tokens sent
  input  wire  [1:0] frame_echo,       // token count of the core's frame, from clk_core

  // Events
  output logic       underflow,
  output wire        level_sample,
  output wire  [9:0] sample_level,     // level for the low-water mark

  // Display
  output logic [29:0] vid_rgb,
  output logic        vid_hs,
  output logic        vid_vs,
  output logic        vid_de
);

  localparam logic [1:0] ACTIVE = 2'd0;
  localparam logic [1:0] FRONT  = 2'd1;
  localparam logic [1:0] SYNC   = 2'd2;
  localparam logic [1:0] BACK   = 2'd3;

  logic        running;
  logic        video_clk;

  // CLOCK GATE

  wbe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (display_on | running | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (video_clk)
  );

  assign read_clk = video_clk;

  // TIMING

  logic [1:0]  h_phase;
  logic [10:0] h_count;
  logic [1:0]  v_phase;
  logic [10:0] v_count;
  logic [10:0] h_length;
  logic [10:0] v_length;

  always_comb begin
    case (h_phase)
      ACTIVE:  h_length = h_active;
      FRONT:   h_length = h_front;
      SYNC:    h_length = h_sync;
      default: h_length = h_back;
    endcase
    case (v_phase)
      ACTIVE:  v_length = v_active;
      FRONT:   v_length = v_front;
      SYNC:    v_length = v_sync;
      default: v_length = v_back;
    endcase
  end

  // A phase lasts at least one clock or line, also when set to zero
  wire [10:0] h_count_next = h_count + 11'd1;
  wire [10:0] v_count_next = v_count + 11'd1;
  wire        h_last       = h_count_next >= h_length;
  wire        v_last       = v_count_next >= v_length;
  wire        line_end     = h_last & (h_phase == BACK);
  wire        blank_start  = line_end & v_last & (v_phase == ACTIVE);
  wire        start        = display_on & !running;
  wire        live         = display_on & running;

  always_ff @(posedge video_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      h_phase <= ACTIVE;
      h_count <= '0;
      v_phase <= ACTIVE;
      v_count <= '0;
    end else begin
      running <= display_on;
      if (start) begin
        h_phase <= ACTIVE;
        h_count <= '0;
        v_phase <= FRONT;
        v_count <= '0;
      end else if (h_last) begin
        h_phase <= h_phase + 2'd1;
        h_count <= '0;
        if (line_end) begin
          if (v_last) begin
            v_phase <= v_phase + 2'd1;
            v_count <= '0;
          end else begin
            v_count <= v_count_next;
          end
        end
      end else begin
        h_count <= h_count_next;
      end
    end
  end

  // FRAME TOKENS

  logic       frame_token;              // pulse at the first line of vertical blanking
  logic [1:0] echo_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_count <= '0;
    end else if (frame_token) begin
      token_count <= {token_count[0], !token_count[1]};
    end
  end

  wbe_sync #(.WIDTH(2)) u_echo_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (frame_echo),
    .q     (echo_seen)
  );

  // Every word is an earlier frame's while the core's echo lags the count.
  // The core moves the echo after their last write and well before the new
  // frame's first, so the level in the first cycle after the lag counts them.
  logic       echo_lagged;
  logic [9:0] old_words;

  wire echo_lags = echo_seen != token_count;
  wire old_head  = echo_lags | echo_lagged | (old_words != '0);

  // PIXEL SELECTION

  wire active      = live & (h_phase == ACTIVE) & (v_phase == ACTIVE);
  wire first_pixel = h_count == '0;
  wire first_line  = v_count == '0;
  wire head_sof    = head_word[31];
  wire head_sol    = head_word[30];
  wire frame_first = active & first_pixel & first_line;
  wire expected    = head_valid & (head_sol == first_pixel) & (head_sof == (first_pixel & first_line));

  logic resync;

  // Nothing is taken or flagged while the core reset is seen
  wire show    = core_up & active & (resync ? (frame_first & head_valid & head_sof & !old_head) : expected);
  wire miss    = core_up & active & !resync & !expected;
  wire discard = core_up & live & resync & head_valid & (old_head | !head_sof);

  assign pop          = show | discard;
  assign level_sample = core_up & active & !resync;

  // A pixel that finds the head empty counts as an empty FIFO, also with
  // words still on their way from the memory
  assign sample_level = head_valid ? fifo_level : '0;

  // A core reset empties the FIFO, so resynchronisation is set with it
  always_ff @(posedge video_clk or negedge rst_n) begin
    if (!rst_n) begin
      resync <= 1'b1;
    end else begin
      if (start | miss | !core_up) begin
        resync <= 1'b1;
      end else if (show) begin
        resync <= 1'b0;
      end
    end
  end

  always_ff @(posedge video_clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_lagged <= 1'b0;
      old_words   <= '0;
    end else if (!core_up) begin
      echo_lagged <= 1'b0;
      old_words   <= '0;
    end else begin
      echo_lagged <= echo_lags;
      if (echo_lagged) begin
        old_words <= fifo_level - {9'd0, pop};
      end else if (pop & (old_words != '0)) begin
        old_words <= old_words - 10'd1;
      end
    end
  end

  // OUTPUTS

  always_ff @(posedge video_clk or negedge rst_n) begin
    if (!rst_n) begin
      vid_rgb     <= '0;
      vid_hs      <= 1'b0;
      vid_vs      <= 1'b0;
      vid_de      <= 1'b0;
      frame_token <= 1'b0;
      underflow   <= 1'b0;
    end else begin
      vid_rgb     <= show ? head_word[29:0] : '0;
      vid_hs      <= live & (h_phase == SYNC);
      vid_vs      <= live & (v_phase == SYNC);
      vid_de      <= active;
      frame_token <= start | (live & blank_start);
      underflow   <= miss;
    end
  end

endmodule

`default_nettype wire
