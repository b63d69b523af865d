// Separable bicubic filter of a 4x4 texel footprint.
`default_nettype none

module wbe_bicubic #(
  parameter int TAPS_PER_CYCLE = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // phases at n+2
  input  wire         ph_valid,
  input  wire [5:0]   ph_x,
  input  wire [5:0]   ph_y,

  // taps at n+4
  input  wire         tp_valid,
  input  wire [479:0] tp_taps,
  input  wire [11:0]  tp_weight,
  input  wire [3:0]   tp_zone,
  input  wire         tp_sof,
  input  wire         tp_sol,
  input  wire         tp_eob,

  // filtered pixel at n+9
  output logic        cubic_valid,
  output logic [29:0] cubic_rgb,
  output logic [11:0] cubic_weight,
  output logic [3:0]  cubic_zone,
  output logic        cubic_sof,
  output logic        cubic_sol,
  output logic        cubic_eob
);

  // Eight taps a cycle is the only rate that meets the band budget, so any
  // other value stops elaboration at this module, which does not exist.
  if (TAPS_PER_CYCLE != 8) begin : g_unsupported
    wbe_bicubic_supports_only_taps_per_cycle_8 u_unsupported ();
  end

  localparam int PAIR_BITS = 30 * TAPS_PER_CYCLE;
  localparam int ROW_BITS  = 120;   // four texels

  typedef struct packed {
    logic [11:0] weight;
    logic [3:0]  zone;
    logic        sof;
    logic        sol;
    logic        eob;
  } pixel_tag_t;

  // Footprints arrive at least two cycles apart, so every register below
  // that is loaded once a pixel holds its value for two cycles.
  logic [5:3] phase_valid;          // phase pipeline, by cycle
  logic [9:5] valid;                // tap pipeline, by cycle

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= '0;
      valid       <= '0;
    end else begin
      phase_valid <= {phase_valid[4:3], ph_valid};
      valid       <= {valid[8:5], tp_valid};
    end
  end

  // PHASE CLOCKS
  // Clock k loads the registers of cycle k + 1, when a phase is in cycle k.
  logic [5:2] phase_clk;
  wire  [5:2] phase_load = {phase_valid, ph_valid};

  for (genvar cycle = 2; cycle <= 5; cycle++) begin : g_phase_gate
    wbe_clock_gate u_gate (
      .clk         (clk),
      .enable      (phase_load[cycle]),
      .test_enable (scan_en),
      .gated_clk   (phase_clk[cycle])
    );
  end

  // PHASE DELAY
  // The phases wait one cycle, because the filter takes its first operands
  // at n+5, a cycle after the taps arrive.
  logic [5:0] phase [1:0];            // x, y

  always_ff @(posedge phase_clk[2]) begin
    phase[0] <= ph_x;
    phase[1] <= ph_y;
  end

  // PHASE POWERS
  // The vertical weights are needed a cycle after the horizontal ones, so
  // the y axis runs a cycle later and its weights still hold at n+7. Each
  // axis has a clock of its own, so each axis keeps its registers in its own
  // block.
  logic [5:0]  linear [1:0];
  logic [11:0] square [1:0];
  logic [17:0] cube   [1:0];

  for (genvar axis = 0; axis < 2; axis++) begin : g_power
    logic [5:0]  linear_q;
    logic [11:0] square_q;
    logic [17:0] cube_q;

    always_ff @(posedge phase_clk[3 + axis]) begin
      linear_q <= phase[axis];
      square_q <= phase[axis] * phase[axis];
      cube_q   <= phase[axis] * phase[axis] * phase[axis];
    end

    assign linear[axis] = linear_q;
    assign square[axis] = square_q;
    assign cube[axis]   = cube_q;
  end

  // CATMULL-ROM WEIGHTS
  // The outer weights lie in [-76, 0] and the inner ones in [0, 1024] for
  // every phase, which the narrow multipliers below rely on. The outer ones
  // are kept as magnitudes, so that every horizontal product is unsigned.
  logic signed [21:0] raw0    [1:0];  // W0, W2 and W3 with the rounding term
  logic signed [21:0] raw2    [1:0];
  logic signed [21:0] raw3    [1:0];
  logic        [6:0]  next_w0 [1:0];  // -w0
  logic        [10:0] next_w2 [1:0];
  logic        [6:0]  next_w3 [1:0];  // -w3

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      raw0[axis]    = (22'(square[axis]) << 7) - 22'(cube[axis]) - (22'(linear[axis]) << 12) + 22'd256;
      raw2[axis]    = (22'(square[axis]) << 8) + (22'(linear[axis]) << 12) - 22'(cube[axis]) * 22'd3 + 22'd256;
      raw3[axis]    = 22'(cube[axis]) - (22'(square[axis]) << 6) + 22'd256;
      next_w0[axis] = 7'(-(raw0[axis] >>> 9));
      next_w2[axis] = 11'(raw2[axis] >>> 9);
      next_w3[axis] = 7'(-(raw3[axis] >>> 9));
    end
  end

  logic [6:0]  w0 [1:0];              // -w0
  logic [10:0] w1 [1:0];
  logic [10:0] w2 [1:0];
  logic [6:0]  w3 [1:0];              // -w3

  for (genvar axis = 0; axis < 2; axis++) begin : g_weight
    logic [6:0]  w0_q;
    logic [10:0] w1_q;
    logic [10:0] w2_q;
    logic [6:0]  w3_q;

    always_ff @(posedge phase_clk[4 + axis]) begin
      w0_q <= next_w0[axis];
      w1_q <= 11'd1024 + 11'(next_w0[axis]) - next_w2[axis] + 11'(next_w3[axis]);
      w2_q <= next_w2[axis];
      w3_q <= next_w3[axis];
    end

    assign w0[axis] = w0_q;
    assign w1[axis] = w1_q;
    assign w2[axis] = w2_q;
    assign w3[axis] = w3_q;
  end

  // ROW PAIRS
  // Rows 0 and 1 are filtered at n+5, rows 3 and 2 at n+6. Taking both from
  // a local register keeps the long tap bus out of the multiplier cycle.
  // Row 3 goes in the first slot so that each vertical multiplier keeps to
  // one weight range.
  logic [PAIR_BITS-1:0] far_rows;
  logic [PAIR_BITS-1:0] row_pair;
  pixel_tag_t           tag_early;
  pixel_tag_t           tag_middle;
  pixel_tag_t           tag_late;

  // tap arrival
  logic tap_clk;

  wbe_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (tp_valid),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    far_rows  <= tp_taps[2 * PAIR_BITS - 1:PAIR_BITS];
    tag_early <= '{weight: tp_weight, zone: tp_zone, sof: tp_sof, sol: tp_sol, eob: tp_eob};
  end

  // both row pairs
  logic pair_clk;

  wbe_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (tp_valid | valid[5]),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (tp_valid) begin
      row_pair <= tp_taps[PAIR_BITS - 1:0];
    end else begin
      row_pair <= {far_rows[ROW_BITS - 1:0], far_rows[PAIR_BITS - 1:ROW_BITS]};
    end
  end

  // middle tag
  logic middle_clk;

  wbe_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (valid[6]),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    tag_middle <= tag_early;
  end

  // HORIZONTAL PRODUCTS
  // The multiply-add of a row takes two cycles, because the filter straddles
  // the lower bank row and one cycle could not also cross it. The first cycle
  // sums the outer and the inner products apart, with the rounding term in
  // the inner sum, and keeps their bits above the shift and the borrow of the
  // bits below. The outer sum is at most 1023 x 128 and the inner one
  // 1023 x 1152 + 64, so 10 and 14 bits are exact.
  logic [16:0] outer_sum   [1:0][2:0];  // slot, channel
  logic [20:0] inner_sum   [1:0][2:0];
  logic [9:0]  outer_high  [1:0][2:0];
  logic [13:0] inner_high  [1:0][2:0];
  logic        borrow      [1:0][2:0];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int channel = 0; channel < 3; channel++) begin
        logic [ROW_BITS-1:0] row;
        row = row_pair[ROW_BITS * slot +: ROW_BITS];
        outer_sum[slot][channel] = 17'(row[10 * channel +: 10]) * 17'(w0[0])
                                 + 17'(row[90 + 10 * channel +: 10]) * 17'(w3[0]);
        inner_sum[slot][channel] = 21'(row[30 + 10 * channel +: 10]) * 21'(w1[0])
                                 + 21'(row[60 + 10 * channel +: 10]) * 21'(w2[0])
                                 + 21'd64;
      end
    end
  end

  // first step of both rows
  logic product_clk;

  wbe_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (valid[5] | valid[6]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int channel = 0; channel < 3; channel++) begin
        outer_high[slot][channel] <= outer_sum[slot][channel][16:7];
        inner_high[slot][channel] <= inner_sum[slot][channel][20:7];
        borrow[slot][channel]     <= inner_sum[slot][channel][6:0] < outer_sum[slot][channel][6:0];
      end
    end
  end

  // HORIZONTAL SUMS
  // The sums and the vertical weights share one clock.
  logic               sum_clk;
  logic signed [14:0] row_sum [1:0][2:0];  // slot, channel

  wbe_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (valid[6] | valid[7]),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int channel = 0; channel < 3; channel++) begin
        row_sum[slot][channel] <= $signed(15'(inner_high[slot][channel]) - 15'(outer_high[slot][channel])
                                          - 15'(borrow[slot][channel]));
      end
    end
  end

  // VERTICAL WEIGHTS
  // Slot 0 meets rows 0 and 3 (outer weights), slot 1 rows 1 and 2.
  logic [6:0]  outer_weight;        // magnitude
  logic [10:0] inner_weight;

  always_ff @(posedge sum_clk) begin
    if (valid[6]) begin
      outer_weight <= w0[1];
      inner_weight <= w1[1];
    end else begin
      outer_weight <= w3[1];
      inner_weight <= w2[1];
    end
  end

  // VERTICAL FILTER
  // The first pair's sum carries the rounding constant into the second.
  logic signed [24:0] partial      [2:0];
  logic signed [24:0] column_total [2:0];
  logic signed [11:0] scaled       [2:0];
  logic        [9:0]  clamped      [2:0];

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      column_total[channel] = row_sum[1][channel] * $signed({1'b0, inner_weight})
                            - row_sum[0][channel] * $signed({1'b0, outer_weight})
                            + (valid[8] ? partial[channel] : 25'sd4096);
      scaled[channel] = 12'(column_total[channel] >>> 13);
      if (scaled[channel] < 0) begin
        clamped[channel] = 10'd0;
      end else if (scaled[channel] > 12'sd1023) begin
        clamped[channel] = 10'd1023;
      end else begin
        clamped[channel] = 10'(scaled[channel]);
      end
    end
  end

  // first pair
  logic partial_clk;

  wbe_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (valid[7]),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= column_total;
  end

  // result and its tag
  logic output_clk;

  wbe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (valid[8]),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      cubic_rgb[10 * channel +: 10] <= clamped[channel];
    end
    tag_late <= tag_middle;
  end

  // OUTPUT
  assign cubic_valid  = valid[9];
  assign cubic_weight = tag_late.weight;
  assign cubic_zone   = tag_late.zone;
  assign cubic_sof    = tag_late.sof;
  assign cubic_sol    = tag_late.sol;
  assign cubic_eob    = tag_late.eob;

endmodule

`default_nettype wire
