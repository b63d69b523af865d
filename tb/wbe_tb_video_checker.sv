`timescale 1ns/1ps

module wbe_tb_video_checker
  import wbe_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        de,
  input  logic        hs,
  input  logic        vs,
  input  logic [29:0] rgb,
  output int          pattern
);

  localparam int EXPECT_WORDS = 1 << 17;
  localparam int REPORT_LIMIT = 5;    // pixel lines printed a frame

  // CASE
  logic [29:0] expected [EXPECT_WORDS];
  int width = 0;
  int lines = 0;
  int frames = 0;
  int first_pattern = 0;

  // TIMING
  int h_active = 1024;
  int h_front = 24;
  int h_sync = 136;
  int h_back = 160;
  int v_active = 768;
  int v_front = 3;
  int v_sync = 6;
  int v_back = 29;

  // CONTROL
  bit live = 1'b0;                    // pixel reset has acted
  bit display_on = 1'b0;
  bit timing_on = 1'b0;
  mode_e idle_mode = IGNORE;          // frames that are not armed
  int errors = 0;

  // ARMING
  int armed = 0;
  int checked = 0;
  int frames_left = 0;
  mode_e armed_mode = IGNORE;
  bit restart = 1'b0;
  bit pending = 1'b0;
  int pending_count = 0;
  mode_e pending_mode = IGNORE;
  bit pending_restart = 1'b0;

  // FRAME
  bit in_frame = 1'b0;
  bit armed_frame = 1'b0;
  bit frame_done = 1'b0;
  bit reported = 1'b1;
  bit frame_timed = 1'b0;
  int line = 0;
  int column = 0;
  mode_e mode = IGNORE;
  int expect_frame = 0;
  bit dropped = 1'b0;
  int dropped_line = -1;
  int dropped_column = -1;
  int mismatches = 0;
  longint black_from = 0;
  int frame_starts = 0;
  int frame_ends = 0;
  int drops = 0;
  longint pixels_checked = 0;
  real line_started [64];             // first active pixel of the checked frame's lines, ns

  // EDGES
  longint cycle = 0;
  longint hs_rise = -1;
  longint hs_fall = -1;
  longint de_rise = -1;
  longint de_fall = -1;
  longint vs_rise = -1;
  longint vs_fall = -1;
  logic de_seen = 1'b0;
  logic hs_seen = 1'b0;
  logic vs_seen = 1'b0;
  bit off_reported = 1'b0;
  bit reset_reported = 1'b0;
  bit early_reported = 1'b0;
  bit blank_reported = 1'b0;

  initial pattern = 0;

  function automatic void fail(input string message);
    $display("BENCH FAIL %0.1f ns video: %s", $realtime, message);
    errors++;
  endfunction

  function automatic int h_total();
    return h_active + h_front + h_sync + h_back;
  endfunction

  function automatic int v_total();
    return v_active + v_front + v_sync + v_back;
  endfunction

  task automatic load(input string folder, input logic [31:0] params [16]);
    width = int'(params[0]);
    lines = int'(params[2]);
    first_pattern = int'(params[11]);
    frames = int'(params[12]);
    if (width * lines * frames > EXPECT_WORDS || width * lines * frames == 0)
      fail($sformatf("%0d expected words in %s do not fit the bench", width * lines * frames, folder));
    $readmemh({folder, "expect.hex"}, expected);
  endtask

  // ARMING
  function automatic void arm_now(input int count, input mode_e checking, input bit again);
    pattern = first_pattern;
    frames_left = count;
    armed_mode = checking;
    restart = again;
    pending = 1'b0;
    armed += count;
  endfunction

  function automatic void arm_at_frame_end(input int count, input mode_e checking, input bit again);
    pending = 1'b1;
    pending_count = count;
    pending_mode = checking;
    pending_restart = again;
    armed += count;
  endfunction

  function automatic void disarm();
    frames_left = 0;
    pending = 1'b0;
    report_frame();
    mode = IGNORE;
    armed_frame = 1'b0;
    idle_mode = IGNORE;
    armed = checked;
  endfunction

  function automatic void expect_black(input int grace);
    disarm();
    mode = BLACK;
    idle_mode = BLACK;
    reported = 1'b0;
    black_from = cycle + longint'(grace);
  endfunction

  function automatic void start_timing();
    timing_on = 1'b1;
    hs_rise = -1;
    hs_fall = -1;
    de_rise = -1;
    de_fall = -1;
    vs_rise = -1;
    vs_fall = -1;
    frame_timed = 1'b0;
    in_frame = 1'b0;
    early_reported = 1'b0;
  endfunction

  function automatic void stop_timing();
    timing_on = 1'b0;
    report_frame();
    in_frame = 1'b0;
  endfunction

  // FRAMES
  function automatic void report_frame();
    if (!reported) begin
      reported = 1'b1;
      if (mismatches > 0)
        fail($sformatf("%0d wrong pixels in frame %0d (mode %s, expected frame %0d)",
                       mismatches, frame_starts, mode.name(), expect_frame));
    end
  endfunction

  function automatic void finish_frame();
    frame_done = 1'b1;
    checked++;
    report_frame();
    if (mode == PREFIX && dropped)
      drops++;
    if (mode == PREFIX && dropped)
      $display("video: frame %0d exact up to line %0d pixel %0d, black after it",
               frame_starts, dropped_line, dropped_column);
    else
      $display("video: frame %0d checked against expected frame %0d (%s)",
               frame_starts, expect_frame, mode.name());
  endfunction

  function automatic void frame_start();
    if (in_frame && armed_frame && !frame_done)
      fail($sformatf("checked frame %0d ended after %0d lines", frame_starts, line));
    report_frame();
    if (timing_on && frame_timed && line != v_active)
      fail($sformatf("%0d active lines in a frame, %0d expected", line, v_active));

    frame_timed = timing_on;
    frame_starts++;
    in_frame = 1'b1;
    line = 0;
    column = 0;
    dropped = 1'b0;
    dropped_line = -1;
    dropped_column = -1;
    mismatches = 0;
    frame_done = 1'b0;
    reported = 1'b0;

    if (frames_left > 0) begin
      frames_left--;
      armed_frame = 1'b1;
      mode = armed_mode;
      idle_mode = IGNORE;
      expect_frame = pattern - first_pattern;
      if (expect_frame < 0 || expect_frame >= frames) begin
        fail($sformatf("pattern %0d has no expected frame", pattern));
        mode = IGNORE;
      end
    end else begin
      armed_frame = 1'b0;
      mode = idle_mode;
    end
  endfunction

  // The memory takes the next pattern once the last active pixel has left
  function automatic void frame_end();
    frame_ends++;
    if (armed_frame && !frame_done)
      finish_frame();
    report_frame();
    if (pending) begin
      pattern = first_pattern;
      frames_left = pending_count;
      armed_mode = pending_mode;
      restart = pending_restart;
      pending = 1'b0;
    end else if (restart && frames_left > 0) begin
      pattern = first_pattern;
    end else begin
      pattern++;
    end
  endfunction

  function automatic void mismatch(input logic [29:0] wanted, input string what);
    mismatches++;
    if (mismatches <= REPORT_LIMIT)
      $display("video: frame %0d line %0d pixel %0d: %s, expected %h seen %h",
               frame_starts, line, column, what, wanted, rgb);
  endfunction

  function automatic void check_pixel();
    logic [29:0] wanted;
    int index;
    if (column >= width || line >= v_active)
      return;
    index = (expect_frame * lines + line) * width + column;
    wanted = line < lines ? expected[index] : '0;
    case (mode)
      EXACT: begin
        if (line < lines) begin
          pixels_checked++;
          if (rgb !== wanted)
            mismatch(wanted, "pixel differs");
        end
      end
      BLACK: begin
        if (cycle >= black_from) begin
          pixels_checked++;
          if (rgb !== '0)
            mismatch('0, "not black");
        end
      end
      PREFIX: begin
        pixels_checked++;
        if (!dropped && line < lines && rgb !== wanted) begin
          if (line == 0 && column == 0)
            mismatch(wanted, "first pixel of the frame not from the sof word");
          dropped = 1'b1;
          dropped_line = line;
          dropped_column = column;
        end
        if (dropped && rgb !== '0)
          mismatch('0, "not black after the underflow");
      end
      default: ;
    endcase
  endfunction

  // TIMING GEOMETRY
  function automatic void check_distance(input longint from, input longint expected_cycles,
                                        input string what);
    if (from >= 0 && cycle - from != expected_cycles)
      fail($sformatf("%s is %0d clocks, %0d expected", what, cycle - from, expected_cycles));
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (live && !reset_reported && ({de, hs, vs} !== 3'b000 || rgb !== '0)) begin
        fail($sformatf("outputs not inactive during pixel reset (de %b hs %b vs %b rgb %h)", de, hs, vs, rgb));
        reset_reported = 1'b1;
      end
      report_frame();
      in_frame = 1'b0;
      armed_frame = 1'b0;
      timing_on = 1'b0;
      display_on = 1'b0;
      de_seen = 1'b0;
      hs_seen = 1'b0;
      vs_seen = 1'b0;
    end else if (live) begin
      reset_reported = 1'b0;
      if ($isunknown({de, hs, vs}))
        fail($sformatf("video controls unknown (de %b hs %b vs %b)", de, hs, vs));

      if (!display_on && {de, hs, vs} !== 3'b000 && !off_reported) begin
        fail($sformatf("outputs active while the display is off (de %b hs %b vs %b)", de, hs, vs));
        off_reported = 1'b1;
      end
      if (de === 1'b0 && rgb !== '0 && !blank_reported) begin
        fail($sformatf("vid_rgb %h with DE low", rgb));
        blank_reported = 1'b1;
      end
      if (display_on)
        off_reported = 1'b0;

      // line end
      if (!de && de_seen) begin
        if (timing_on)
          check_distance(de_rise, h_active, "DE width");
        de_fall = cycle;
        if (in_frame) begin
          line++;
          if (armed_frame && !frame_done && mode == EXACT && line == lines)
            finish_frame();
          if (line == v_active)
            frame_end();
        end
      end

      // vertical sync
      if (vs && !vs_seen) begin
        if (timing_on)
          check_distance(vs_rise, longint'(h_total()) * v_total(), "frame length");
        vs_rise = cycle;
        if (timing_on)
          frame_start();
      end
      if (!vs && vs_seen) begin
        if (timing_on)
          check_distance(vs_rise, longint'(h_total()) * v_sync, "VS width");
        vs_fall = cycle;
      end

      // horizontal sync
      if (hs && !hs_seen) begin
        if (timing_on) begin
          check_distance(hs_rise, h_total(), "line length");
          if (de_fall > hs_rise)
            check_distance(de_fall, h_front, "front porch");
        end
        hs_rise = cycle;
      end
      if (!hs && hs_seen) begin
        if (timing_on)
          check_distance(hs_rise, h_sync, "HS width");
        hs_fall = cycle;
      end

      // line start
      if (de && !de_seen) begin
        if (timing_on) begin
          if (hs_fall > de_fall && hs_fall > de_rise)
            check_distance(hs_fall, h_back, "back porch");
          if (vs_fall >= 0 && vs_fall > de_rise)
            check_distance(vs_fall, longint'(v_back) * h_total(), "VS end to the first active pixel");
          if (!in_frame && !early_reported) begin
            fail("active line before the first VS after the display was turned on");
            early_reported = 1'b1;
          end
        end
        de_rise = cycle;
        column = 0;
        if (in_frame && armed_frame && line < 64)
          line_started[line] = $realtime;
      end

      if (de && in_frame) begin
        check_pixel();
        column++;
      end

      de_seen = de;
      hs_seen = hs;
      vs_seen = vs;
    end
  end

  // outputs clear as the reset asserts, before any clock
  always @(negedge rst_n) begin
    if (live) begin
      #1;
      if ({de, hs, vs} !== 3'b000 || rgb !== '0) begin
        fail("outputs not cleared at pixel reset assertion");
        reset_reported = 1'b1;
      end
    end
  end

endmodule
