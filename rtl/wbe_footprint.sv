// Bicubic footprint, its extended tiles and the cube corner taps.
`default_nettype none

module wbe_footprint (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        hold,
  input  wire        abandon,
  input  wire [3:0]  cfg_face_size,

  input  wire        pj_valid,
  input  wire [2:0]  pj_face,
  input  wire [14:0] pj_u64,
  input  wire [14:0] pj_v64,
  input  wire [11:0] pj_weight,
  input  wire [3:0]  pj_zone,
  input  wire        pj_sof,
  input  wire        pj_sol,
  input  wire        pj_sob,
  input  wire        pj_eob,

  output wire        fp_valid,
  output wire [2:0]  fp_face,
  output wire [10:0] fp_x0,
  output wire [10:0] fp_y0,
  output wire [5:0]  fp_phx,
  output wire [5:0]  fp_phy,
  output wire [3:0]  fp_tile_need,
  output wire [11:0] fp_src_face,
  output wire [23:0] fp_src_tx,
  output wire [23:0] fp_src_ty,
  output wire [11:0] fp_src_code,
  output wire [15:0] fp_corner_mask,
  output wire [3:0]  fp_corner_own,
  output wire [3:0]  fp_corner_a,
  output wire [3:0]  fp_corner_b,
  output wire [11:0] fp_weight,
  output wire [3:0]  fp_zone,
  output wire        fp_sof,
  output wire        fp_sol,
  output wire        fp_sob,
  output wire        fp_eob
);

  localparam logic [1:0] LEFT   = 2'd0;   // x < 0
  localparam logic [1:0] RIGHT  = 2'd1;   // x >= N
  localparam logic [1:0] TOP    = 2'd2;   // y < 0
  localparam logic [1:0] BOTTOM = 2'd3;   // y >= N

  // Source tile coordinate, from the tile index k along the shared edge
  localparam logic [1:0] ALONG   = 2'd0;  // k
  localparam logic [1:0] REVERSE = 2'd1;  // N/8 - 1 - k
  localparam logic [1:0] ZERO    = 2'd2;  // 0
  localparam logic [1:0] LAST    = 2'd3;  // N/8 - 1

  // EDGE TABLE
  // The neighbour face is folded flat across the shared edge. An extended
  // tile beyond the edge is then one tile of the neighbour, read in the
  // fill order {swap, flip_x, flip_y}.
  // {neighbour, tile x, tile y, fill order}
  function automatic logic [9:0] edge_entry(input logic [2:0] face, input logic [1:0] side);
    case ({face, side})
      {3'd0, LEFT}:   return {3'd4, LAST,    ALONG,   3'b000};
      {3'd0, RIGHT}:  return {3'd5, ZERO,    ALONG,   3'b000};
      {3'd0, TOP}:    return {3'd2, LAST,    REVERSE, 3'b110};
      {3'd0, BOTTOM}: return {3'd3, LAST,    ALONG,   3'b101};
      {3'd1, LEFT}:   return {3'd5, LAST,    ALONG,   3'b000};
      {3'd1, RIGHT}:  return {3'd4, ZERO,    ALONG,   3'b000};
      {3'd1, TOP}:    return {3'd2, ZERO,    ALONG,   3'b101};
      {3'd1, BOTTOM}: return {3'd3, ZERO,    REVERSE, 3'b110};
      {3'd2, LEFT}:   return {3'd1, ALONG,   ZERO,    3'b110};
      {3'd2, RIGHT}:  return {3'd0, REVERSE, ZERO,    3'b101};
      {3'd2, TOP}:    return {3'd5, REVERSE, ZERO,    3'b011};
      {3'd2, BOTTOM}: return {3'd4, ALONG,   ZERO,    3'b000};
      {3'd3, LEFT}:   return {3'd1, REVERSE, LAST,    3'b101};
      {3'd3, RIGHT}:  return {3'd0, ALONG,   LAST,    3'b110};
      {3'd3, TOP}:    return {3'd4, ALONG,   LAST,    3'b000};
      {3'd3, BOTTOM}: return {3'd5, REVERSE, LAST,    3'b011};
      {3'd4, LEFT}:   return {3'd1, LAST,    ALONG,   3'b000};
      {3'd4, RIGHT}:  return {3'd0, ZERO,    ALONG,   3'b000};
      {3'd4, TOP}:    return {3'd2, ALONG,   LAST,    3'b000};
      {3'd4, BOTTOM}: return {3'd3, ALONG,   ZERO,    3'b000};
      {3'd5, LEFT}:   return {3'd0, LAST,    ALONG,   3'b000};
      {3'd5, RIGHT}:  return {3'd1, ZERO,    ALONG,   3'b000};
      {3'd5, TOP}:    return {3'd2, REVERSE, ZERO,    3'b011};
      default:        return {3'd3, REVERSE, LAST,    3'b011};
    endcase
  endfunction

  function automatic logic [5:0] tile_coordinate(input logic [1:0] select, input logic [5:0] along,
                                                 input logic [5:0] last);
    case (select)
      ALONG:   return along;
      REVERSE: return last - along;
      ZERO:    return 6'd0;
      default: return last;
    endcase
  endfunction

  // TOP-LEFT TAP
  // x0 = ((u64 - 32) >>> 6) - 1 = (u64 - 96) >>> 6, with the same phase bits
  logic signed [15:0] x_offset;
  logic signed [15:0] y_offset;

  assign x_offset = $signed({1'b0, pj_u64}) - 16'sd96;
  assign y_offset = $signed({1'b0, pj_v64}) - 16'sd96;

  logic        tap_valid;
  logic [2:0]  tap_face;
  logic [10:0] tap_x0;
  logic [10:0] tap_y0;
  logic [5:0]  tap_phx;
  logic [5:0]  tap_phy;
  logic [19:0] tap_side;                // {weight, zone, sof, sol, sob, eob}

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
    end else if (abandon) begin
      tap_valid <= 1'b0;
    end else if (!hold) begin
      tap_valid <= pj_valid;
    end
  end

  // Tap gate
  // Each gate opens on its stage's input valid. The stall stays in front of
  // the registers because it reaches them through a long buffer tree.
  logic tap_clk;

  wbe_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (pj_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    if (!hold && pj_valid) begin
      tap_face <= pj_face;
      tap_x0   <= {{2{x_offset[15]}}, x_offset[14:6]};
      tap_y0   <= {{2{y_offset[15]}}, y_offset[14:6]};
      tap_phx  <= x_offset[5:0];
      tap_phy  <= y_offset[5:0];
      tap_side <= {pj_weight, pj_zone, pj_sof, pj_sol, pj_sob, pj_eob};
    end
  end

  // FACE BOUNDS
  logic [10:0] face_texels;             // N
  logic [5:0]  last_tile;               // N/8 - 1

  assign face_texels = 11'd1 << cfg_face_size;
  assign last_tile   = 6'((7'd1 << (cfg_face_size - 4'd3)) - 7'd1);

  // Taps beyond an edge on each axis
  logic [3:0] x_out;
  logic [3:0] y_out;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      x_out[i] = $signed(tap_x0 + 11'(i)) < 0 || $signed(tap_x0 + 11'(i)) >= $signed(face_texels);
      y_out[i] = $signed(tap_y0 + 11'(i)) < 0 || $signed(tap_y0 + 11'(i)) >= $signed(face_texels);
    end
  end

  // TILES
  // Tile column c is x0 / 8 + c, tile row r is y0 / 8 + r. The footprint
  // reaches the second column or row when x0 mod 8 is 5 or more.
  logic [5:0] tile_x [0:1];
  logic [5:0] tile_y [0:1];
  logic [1:0] beyond_x;
  logic [1:0] beyond_y;
  logic       cross_x;
  logic       cross_y;

  assign tile_x[0] = tap_x0[8:3];
  assign tile_x[1] = tap_x0[8:3] + 6'd1;
  assign tile_y[0] = tap_y0[8:3];
  assign tile_y[1] = tap_y0[8:3] + 6'd1;

  assign beyond_x[0] = tap_x0[10];
  assign beyond_x[1] = !tap_x0[10] && (tap_x0[8:3] == last_tile);
  assign beyond_y[0] = tap_y0[10];
  assign beyond_y[1] = !tap_y0[10] && (tap_y0[8:3] == last_tile);

  assign cross_x = (tap_x0[2:0] >= 3'd5);
  assign cross_y = (tap_y0[2:0] >= 3'd5);

  logic [9:0] x_edge;
  logic [9:0] y_edge;

  assign x_edge = edge_entry(tap_face, tap_x0[10] ? LEFT : RIGHT);
  assign y_edge = edge_entry(tap_face, tap_y0[10] ? TOP : BOTTOM);

  logic [3:0]  need;
  logic [11:0] source_face;
  logic [23:0] source_x;
  logic [23:0] source_y;
  logic [11:0] source_code;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      automatic int c = t % 2;
      automatic int r = t / 2;
      need[t] = (c == 0 || cross_x) && (r == 0 || cross_y) && !(beyond_x[c] && beyond_y[r]);
      if (beyond_x[c]) begin
        source_face[3*t +: 3] = x_edge[9:7];
        source_x[6*t +: 6]    = tile_coordinate(x_edge[6:5], tile_y[r], last_tile);
        source_y[6*t +: 6]    = tile_coordinate(x_edge[4:3], tile_y[r], last_tile);
        source_code[3*t +: 3] = x_edge[2:0];
      end else if (beyond_y[r]) begin
        source_face[3*t +: 3] = y_edge[9:7];
        source_x[6*t +: 6]    = tile_coordinate(y_edge[6:5], tile_x[c], last_tile);
        source_y[6*t +: 6]    = tile_coordinate(y_edge[4:3], tile_x[c], last_tile);
        source_code[3*t +: 3] = y_edge[2:0];
      end else begin
        source_face[3*t +: 3] = tap_face;
        source_x[6*t +: 6]    = tile_x[c];
        source_y[6*t +: 6]    = tile_y[r];
        source_code[3*t +: 3] = 3'b000;
      end
    end
  end

  // CORNER
  // own is the face texel at the corner, A and B its neighbours across the
  // vertical and the horizontal edge. Their tap indices only matter when
  // the mask is not empty.
  logic [15:0] corner_mask;
  logic [1:0]  own_column;
  logic [1:0]  own_row;
  logic [1:0]  a_column;
  logic [1:0]  b_row;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        corner_mask[4*j + i] = x_out[i] && y_out[j];
      end
    end
  end

  assign own_column = tap_x0[10] ? 2'(11'd0 - tap_x0) : 2'(face_texels - 11'd1 - tap_x0);
  assign own_row    = tap_y0[10] ? 2'(11'd0 - tap_y0) : 2'(face_texels - 11'd1 - tap_y0);
  assign a_column   = tap_x0[10] ? own_column - 2'd1 : own_column + 2'd1;
  assign b_row      = tap_y0[10] ? own_row - 2'd1 : own_row + 2'd1;

  // OUTPUT REGISTERS
  logic        out_valid;
  logic [2:0]  out_face;
  logic [10:0] out_x0;
  logic [10:0] out_y0;
  logic [5:0]  out_phx;
  logic [5:0]  out_phy;
  logic [3:0]  out_need;
  logic [11:0] out_source_face;
  logic [23:0] out_source_x;
  logic [23:0] out_source_y;
  logic [11:0] out_source_code;
  logic [15:0] out_corner_mask;
  logic [3:0]  out_corner_own;
  logic [3:0]  out_corner_a;
  logic [3:0]  out_corner_b;
  logic [19:0] out_side;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (abandon) begin
      out_valid <= 1'b0;
    end else if (!hold) begin
      out_valid <= tap_valid;
    end
  end

  // Output gate
  logic out_clk;

  wbe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (tap_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!hold && tap_valid) begin
      out_face        <= tap_face;
      out_x0          <= tap_x0;
      out_y0          <= tap_y0;
      out_phx         <= tap_phx;
      out_phy         <= tap_phy;
      out_need        <= need;
      out_source_face <= source_face;
      out_source_x    <= source_x;
      out_source_y    <= source_y;
      out_source_code <= source_code;
      out_corner_mask <= corner_mask;
      out_corner_own  <= {own_row, own_column};
      out_corner_a    <= {own_row, a_column};
      out_corner_b    <= {b_row, own_column};
      out_side        <= tap_side;
    end
  end

  assign fp_valid       = out_valid;
  assign fp_face        = out_face;
  assign fp_x0          = out_x0;
  assign fp_y0          = out_y0;
  assign fp_phx         = out_phx;
  assign fp_phy         = out_phy;
  assign fp_tile_need   = out_need;
  assign fp_src_face    = out_source_face;
  assign fp_src_tx      = out_source_x;
  assign fp_src_ty      = out_source_y;
  assign fp_src_code    = out_source_code;
  assign fp_corner_mask = out_corner_mask;
  assign fp_corner_own  = out_corner_own;
  assign fp_corner_a    = out_corner_a;
  assign fp_corner_b    = out_corner_b;
  assign fp_weight      = out_side[19:8];
  assign fp_zone        = out_side[7:4];
  assign fp_sof         = out_side[3];
  assign fp_sol         = out_side[2];
  assign fp_sob         = out_side[1];
  assign fp_eob         = out_side[0];

endmodule

`default_nettype wire
