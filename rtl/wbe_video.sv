// Display timing and pixel output from the FIFO.
`default_nettype none

module wbe_video (
  input  wire        clk,              // free-running pixel clock
  input  wire        rst_n,
  input  wire        core_up,          // core reset copy, low while seen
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
  output wire        pop,

  // Events
  output logic       frame_token,      // pulse at the first line of vertical blanking
  output logic       underflow,
  output wire        level_sample,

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

  // PIXEL SELECTION

  wire active      = live & (h_phase == ACTIVE) & (v_phase == ACTIVE);
  wire first_pixel = h_count == '0;
  wire first_line  = v_count == '0;
  wire head_sof    = head_word[31];
  wire head_sol    = head_word[30];
  wire frame_first = active & first_pixel & first_line;
  wire expected    = head_valid & (head_sol == first_pixel) & (head_sof == (first_pixel & first_line));

  logic resync;

  wire show    = active & (resync ? (frame_first & head_valid & head_sof) : expected);
  wire miss    = active & !resync & !expected;
  wire discard = live & resync & head_valid & !head_sof;

  assign pop          = show | discard;
  assign level_sample = active & !resync;

  // A core reset empties the FIFO, so resynchronisation is set with it
  wire video_rst_n = rst_n & core_up;

  always_ff @(posedge video_clk or negedge video_rst_n) begin
    if (!video_rst_n) begin
      resync <= 1'b1;
    end else begin
      if (start | miss) begin
        resync <= 1'b1;
      end else if (show) begin
        resync <= 1'b0;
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
