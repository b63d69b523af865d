// Per-zone 3x3 colour matrix with offsets, held in gated flops.
`default_nettype none

module wbe_color (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // register access
  input  wire [15:0]  col_wr_zones,
  input  wire [3:0]   col_wr_entry,
  input  wire [11:0]  col_wr_data,
  input  wire [3:0]   col_rd_zone,
  input  wire [3:0]   col_rd_entry,
  output logic [11:0] col_rd_data,

  // zone at n+9, a cycle ahead of its pixel
  input  wire         cubic_valid,
  input  wire [3:0]   cubic_zone,

  // blended pixel at n+10
  input  wire         blend_valid,
  input  wire [29:0]  blend_rgb,
  input  wire         blend_sof,
  input  wire         blend_sol,
  input  wire         blend_eob,

  // curve index at n+12
  output logic        color_valid,
  output logic [35:0] color_index,
  output logic        color_sof,
  output logic        color_sol,
  output logic        color_eob
);

  localparam int ENTRIES = 12;      // nine coefficients, three offsets

  // COEFFICIENT STORE
  // Each zone's bank is clocked only by its own writes. Entry k = 3 i + j is
  // M[i][j], entry 9 + i is OFF[i]. The gates also open during reset, so that
  // a simulation whose reset never falls still clears the banks.
  logic [15:0][11:0] bank [16];     // entries 12 to 15 read as zero

  for (genvar zone = 0; zone < 16; zone++) begin : g_zone
    logic                     zone_clk;
    logic [ENTRIES-1:0][11:0] value;

    wbe_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || col_wr_zones[zone]),
      .test_enable (scan_en),
      .gated_clk   (zone_clk)
    );

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      always_ff @(posedge zone_clk or negedge rst_n) begin
        if (!rst_n) begin
          value[entry] <= (entry == 0 || entry == 4 || entry == 8) ? 12'h400 : 12'h000;
        end else if (col_wr_entry == entry) begin
          value[entry] <= col_wr_data;
        end
      end
    end

    assign bank[zone] = {48'd0, value};
  end

  assign col_rd_data = bank[col_rd_zone][col_rd_entry];

  // PIPELINE VALIDS
  logic [12:11] valid;              // by cycle

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[11], blend_valid};
    end
  end

  // ZONE SELECT
  // The zone is known a cycle before its pixel, so the 16-way select runs
  // beside the blend and stays out of the multiplier cycle. Pixels come at
  // least two cycles apart, so the offsets still hold at n+11. The pipeline
  // gates stay shut in reset, unlike the zone gates, because their registers
  // have no reset and keep their values through it.
  logic                     select_clk;
  logic [ENTRIES-1:0][11:0] selected;

  wbe_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (cubic_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    selected <= bank[cubic_zone][ENTRIES-1:0];
  end

  // MATRIX PRODUCTS
  // Only the bits above the rounding shift are kept.
  logic signed [23:0] product_sum [3];
  logic signed [15:0] mixed       [3];

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      product_sum[row] = $signed(selected[3 * row])     * $signed({1'b0, blend_rgb[9:0]})
                       + $signed(selected[3 * row + 1]) * $signed({1'b0, blend_rgb[19:10]})
                       + $signed(selected[3 * row + 2]) * $signed({1'b0, blend_rgb[29:20]})
                       + 24'sd128;
    end
  end

  // sums and tags
  logic mix_clk;
  logic tag_sof;
  logic tag_sol;
  logic tag_eob;

  wbe_clock_gate u_mix_gate (
    .clk         (clk),
    .enable      (blend_valid),
    .test_enable (scan_en),
    .gated_clk   (mix_clk)
  );

  always_ff @(posedge mix_clk) begin
    for (int row = 0; row < 3; row++) begin
      mixed[row] <= 16'(product_sum[row] >>> 8);
    end
    tag_sof <= blend_sof;
    tag_sol <= blend_sol;
    tag_eob <= blend_eob;
  end

  // OFFSET AND CLAMP
  logic signed [16:0] shifted [3];

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      shifted[row] = 17'(mixed[row]) + 17'($signed(selected[9 + row]));
    end
  end

  // curve index
  logic index_clk;

  wbe_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (valid[11]),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    for (int row = 0; row < 3; row++) begin
      if (shifted[row] < 0) begin
        color_index[12 * row +: 12] <= 12'd0;
      end else if (shifted[row] > 17'sd4095) begin
        color_index[12 * row +: 12] <= 12'd4095;
      end else begin
        color_index[12 * row +: 12] <= 12'(shifted[row]);
      end
    end
  end

  // OUTPUT
  assign color_valid = valid[12];
  assign color_sof   = tag_sof;
  assign color_sol   = tag_sol;
  assign color_eob   = tag_eob;

endmodule

`default_nettype wire
