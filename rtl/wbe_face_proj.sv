// Cube face selection and projection of a direction to face coordinates.
`default_nettype none

module wbe_face_proj (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        hold,
  input  wire        abandon,
  input  wire [3:0]  cfg_face_size,

  input  wire        gi_valid,
  input  wire [23:0] gi_dx,
  input  wire [23:0] gi_dy,
  input  wire [23:0] gi_dz,
  input  wire [11:0] gi_weight,
  input  wire [3:0]  gi_zone,
  input  wire        gi_sof,
  input  wire        gi_sol,
  input  wire        gi_sob,
  input  wire        gi_eob,

  output wire        pj_valid,
  output wire [2:0]  pj_face,
  output wire [14:0] pj_u64,
  output wire [14:0] pj_v64,
  output wire [11:0] pj_weight,
  output wire [3:0]  pj_zone,
  output wire        pj_sof,
  output wire        pj_sol,
  output wire        pj_sob,
  output wire        pj_eob
);

  // Fields that ride along unchanged: {face, weight, zone, sof, sol, sob, eob}
  localparam int SIDE_BITS = 23;
  // Each divider stage holds a pixel for two cycles and finds two quotient
  // bits in each, which is enough because pixels are two cycles apart.
  localparam int DIVIDE_STAGES = 6;

  // One restoring step: remainder and quotient bit for 2 * rem / {1, divisor}
  function automatic logic [24:0] divide_step(input logic [23:0] remainder, input logic [22:0] divisor);
    logic [24:0] doubled;
    doubled = {remainder, 1'b0};
    if (doubled >= {2'b01, divisor}) begin
      return {1'b1, doubled[23:0] - {1'b1, divisor}};
    end
    return {1'b0, doubled[23:0]};
  endfunction

  // AXIS AND FACE
  logic signed [24:0] pos_x;
  logic signed [24:0] pos_y;
  logic signed [24:0] pos_z;
  logic signed [24:0] neg_x;
  logic signed [24:0] neg_y;
  logic signed [24:0] neg_z;
  logic [23:0]        abs_x;
  logic [23:0]        abs_y;
  logic [23:0]        abs_z;
  logic               major_x;
  logic               major_y;

  assign pos_x = {gi_dx[23], gi_dx};
  assign pos_y = {gi_dy[23], gi_dy};
  assign pos_z = {gi_dz[23], gi_dz};
  assign neg_x = -pos_x;
  assign neg_y = -pos_y;
  assign neg_z = -pos_z;
  assign abs_x = gi_dx[23] ? neg_x[23:0] : gi_dx;
  assign abs_y = gi_dy[23] ? neg_y[23:0] : gi_dy;
  assign abs_z = gi_dz[23] ? neg_z[23:0] : gi_dz;

  assign major_x = (abs_x >= abs_y) && (abs_x >= abs_z);
  assign major_y = !major_x && (abs_y >= abs_z);

  logic [2:0]         face;
  logic [23:0]        major;
  logic signed [24:0] face_s;
  logic signed [24:0] face_t;

  always_comb begin
    if (major_x) begin
      face   = gi_dx[23] ? 3'd1 : 3'd0;
      major  = abs_x;
      face_s = gi_dx[23] ? pos_z : neg_z;
      face_t = neg_y;
    end else if (major_y) begin
      face   = gi_dy[23] ? 3'd3 : 3'd2;
      major  = abs_y;
      face_s = pos_x;
      face_t = gi_dy[23] ? neg_z : pos_z;
    end else begin
      face   = gi_dz[23] ? 3'd5 : 3'd4;
      major  = abs_z;
      face_s = gi_dz[23] ? neg_x : pos_x;
      face_t = neg_y;
    end
  end

  logic                 axis_valid;
  logic [23:0]          axis_major;
  logic [24:0]          axis_s;
  logic [24:0]          axis_t;
  logic [SIDE_BITS-1:0] axis_side;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axis_valid <= 1'b0;
    end else if (abandon) begin
      axis_valid <= 1'b0;
    end else if (!hold) begin
      axis_valid <= gi_valid;
    end
  end

  // Axis gate
  // Every gate opens on its stage's input valid. The stall stays in front of
  // the registers because it reaches them through a long buffer tree.
  logic axis_clk;

  wbe_clock_gate u_axis_gate (
    .clk         (clk),
    .enable      (gi_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (axis_clk)
  );

  always_ff @(posedge axis_clk) begin
    if (!hold) begin
      axis_major <= major;
      axis_s     <= face_s;
      axis_t     <= face_t;
      axis_side  <= {face, gi_weight, gi_zone, gi_sof, gi_sol, gi_sob, gi_eob};
    end
  end

  // NORMALISATION
  // A zero major axis leaves s = t = 0, which projects to the face centre
  // whatever the divider returns, so it needs no case of its own.
  logic [4:0]  shift;
  logic [22:0] divisor_norm;            // mn without its leading one
  logic [24:0] s_norm;
  logic [24:0] t_norm;
  logic        power_of_two;

  always_comb begin
    shift = 5'd0;
    for (int b = 0; b < 24; b++) begin
      if (axis_major[b]) begin
        shift = 5'(23 - b);
      end
    end
  end

  assign divisor_norm = 23'(axis_major << shift);
  assign s_norm       = axis_s << shift;
  assign t_norm       = axis_t << shift;
  assign power_of_two = (divisor_norm == 23'd0);

  // RECIPROCAL
  // r = floor(2^47 / mn) with mn in [2^23, 2^24). The first quotient bit is
  // set only for mn = 2^23, and the remainder then starts at 2^23 or 0.
  logic                 divide_valid   [0:DIVIDE_STAGES-1];
  logic                 divide_second  [0:DIVIDE_STAGES-1];
  logic [22:0]          divide_divisor [0:DIVIDE_STAGES-1];
  logic [23:0]          divide_rem     [0:DIVIDE_STAGES-1];
  logic [24:0]          divide_s       [0:DIVIDE_STAGES-1];
  logic [24:0]          divide_t       [0:DIVIDE_STAGES-1];
  logic [SIDE_BITS-1:0] divide_side    [0:DIVIDE_STAGES-1];
  logic [23:0]          divide_out_rem [0:DIVIDE_STAGES-1];
  logic [24:0]          divide_out_q   [0:DIVIDE_STAGES-1];
  logic                 divide_load    [0:DIVIDE_STAGES-1];
  logic [24:0]          divide_in_q    [0:DIVIDE_STAGES-1];
  logic                 divide_fed     [0:DIVIDE_STAGES-1];

  assign divide_in_q[0] = {24'd0, power_of_two};

  for (genvar k = 0; k < DIVIDE_STAGES; k++) begin : divide
    localparam int IN_BITS = 4 * k + 1;

    logic [IN_BITS+1:0]   quotient;
    logic [24:0]          first;
    logic [24:0]          second;
    logic [22:0]          divisor_q;
    logic [24:0]          s_q;
    logic [24:0]          t_q;
    logic [SIDE_BITS-1:0] side_q;

    assign divide_divisor[k] = divisor_q;
    assign divide_s[k]       = s_q;
    assign divide_t[k]       = t_q;
    assign divide_side[k]    = side_q;

    if (k == 0) begin : from_norm
      assign divide_fed[k] = axis_valid;
    end else begin : from_stage
      assign divide_fed[k]  = divide_valid[k-1] && divide_second[k-1];
      assign divide_in_q[k] = divide_out_q[k-1];
    end

    assign divide_load[k] = divide_fed[k] && !hold;

    assign first  = divide_step(divide_rem[k], divide_divisor[k]);
    assign second = divide_step(first[23:0], divide_divisor[k]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        divide_valid[k]  <= 1'b0;
        divide_second[k] <= 1'b0;
      end else if (abandon) begin
        divide_valid[k]  <= 1'b0;
        divide_second[k] <= 1'b0;
      end else if (divide_load[k]) begin
        divide_valid[k]  <= 1'b1;
        divide_second[k] <= 1'b0;
      end else if (!hold && divide_valid[k]) begin
        divide_valid[k]  <= !divide_second[k];
        divide_second[k] <= 1'b1;
      end
    end

    // Operand gate
    // The operands load once a pixel. The remainder and quotient step in
    // both of its cycles and stay on the free clock, because a stage holds
    // a pixel in one of the two through every stall.
    logic load_clk;

    wbe_clock_gate u_load_gate (
      .clk         (clk),
      .enable      (divide_fed[k] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    if (k == 0) begin : load_norm
      always_ff @(posedge load_clk) begin
        if (divide_load[k]) begin
          divisor_q <= divisor_norm;
          s_q       <= s_norm;
          t_q       <= t_norm;
          side_q    <= axis_side;
        end
      end

      always_ff @(posedge clk) begin
        if (divide_load[k]) begin
          divide_rem[k] <= power_of_two ? 24'd0 : 24'h80_0000;
        end else if (!hold && divide_valid[k] && !divide_second[k]) begin
          divide_rem[k] <= second[23:0];
        end
      end
    end else begin : load_stage
      always_ff @(posedge load_clk) begin
        if (divide_load[k]) begin
          divisor_q <= divide_divisor[k-1];
          s_q       <= divide_s[k-1];
          t_q       <= divide_t[k-1];
          side_q    <= divide_side[k-1];
        end
      end

      always_ff @(posedge clk) begin
        if (divide_load[k]) begin
          divide_rem[k] <= divide_out_rem[k-1];
        end else if (!hold && divide_valid[k] && !divide_second[k]) begin
          divide_rem[k] <= second[23:0];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (divide_load[k]) begin
        quotient[IN_BITS+1:2] <= divide_in_q[k][IN_BITS-1:0];
      end else if (!hold && divide_valid[k] && !divide_second[k]) begin
        quotient[1:0] <= {first[24], second[24]};
      end
    end

    assign divide_out_rem[k] = second[23:0];
    assign divide_out_q[k]   = 25'({quotient, first[24], second[24]});
  end

  // PRODUCTS
  // ps + 2^47 = ((s r_high + 2^35) << 12) + s r_low. The product stage also
  // holds a pixel for two cycles. Its accumulator is loaded with 2^23, so the
  // same multiply-add gives s r_high + 2^35 in the first cycle and ps + 2^47
  // in the second. t takes the same path.
  logic                 product_valid;
  logic                 product_second;
  logic [12:0]          product_r;      // high part of r, then the low part
  logic [11:0]          product_r_low;
  logic signed [24:0]   product_s;
  logic signed [24:0]   product_t;
  logic signed [37:0]   product_s_sum;
  logic signed [37:0]   product_t_sum;
  logic [SIDE_BITS-1:0] product_side;
  logic                 product_fed;
  logic                 product_load;
  logic                 product_first;
  logic                 product_done;

  assign product_fed   = divide_valid[DIVIDE_STAGES-1] && divide_second[DIVIDE_STAGES-1];
  assign product_load  = product_fed && !hold;
  assign product_first = product_valid && !product_second && !hold;
  assign product_done  = product_valid && product_second && !hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid  <= 1'b0;
      product_second <= 1'b0;
    end else if (abandon) begin
      product_valid  <= 1'b0;
      product_second <= 1'b0;
    end else if (product_load) begin
      product_valid  <= 1'b1;
      product_second <= 1'b0;
    end else if (!hold && product_valid) begin
      product_valid  <= !product_second;
      product_second <= 1'b1;
    end
  end

  logic signed [48:0] s_product;
  logic signed [48:0] t_product;

  assign s_product = product_s * $signed({1'b0, product_r}) + (49'(product_s_sum) <<< 12);
  assign t_product = product_t * $signed({1'b0, product_r}) + (49'(product_t_sum) <<< 12);

  // Operand gate
  // As in the divider, the sums and the multiplier input stay on the free
  // clock.
  logic product_load_clk;

  wbe_clock_gate u_product_load_gate (
    .clk         (clk),
    .enable      (product_fed || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (product_load_clk)
  );

  always_ff @(posedge product_load_clk) begin
    if (product_load) begin
      product_r_low <= divide_out_q[DIVIDE_STAGES-1][11:0];
      product_s     <= divide_s[DIVIDE_STAGES-1];
      product_t     <= divide_t[DIVIDE_STAGES-1];
      product_side  <= divide_side[DIVIDE_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    if (product_load) begin
      product_r     <= divide_out_q[DIVIDE_STAGES-1][24:12];
      product_s_sum <= 38'sd1 <<< 23;
      product_t_sum <= 38'sd1 <<< 23;
    end else if (product_first) begin
      product_r     <= {1'b0, product_r_low};
      product_s_sum <= s_product[37:0];
      product_t_sum <= t_product[37:0];
    end
  end

  // FACE COORDINATES
  // ps + 2^47 lies in [0, 2^48] because |ps| <= 2^47, and only its top
  // value reaches 64 N, where bit 48 is set and the clamp gives 64 N - 1.
  logic                 biased_valid;
  logic [15:0]          s_biased;       // bits 48:33 of ps + 2^47
  logic [15:0]          t_biased;
  logic [SIDE_BITS-1:0] biased_side;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      biased_valid <= 1'b0;
    end else if (abandon) begin
      biased_valid <= 1'b0;
    end else if (!hold) begin
      biased_valid <= product_done;
    end
  end

  // Coordinate gate
  logic biased_clk;

  wbe_clock_gate u_biased_gate (
    .clk         (clk),
    .enable      ((product_valid && product_second) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (biased_clk)
  );

  always_ff @(posedge biased_clk) begin
    if (product_done) begin
      s_biased    <= s_product[48:33];
      t_biased    <= t_product[48:33];
      biased_side <= product_side;
    end
  end

  logic [3:0]  down;
  logic [14:0] u64;
  logic [14:0] v64;
  logic [14:0] coordinate_max;

  assign down           = 4'd9 - cfg_face_size;
  assign coordinate_max = 15'((16'd64 << cfg_face_size) - 16'd1);
  assign u64            = s_biased[15] ? coordinate_max : s_biased[14:0] >> down;
  assign v64            = t_biased[15] ? coordinate_max : t_biased[14:0] >> down;

  logic                 out_valid;
  logic [14:0]          out_u64;
  logic [14:0]          out_v64;
  logic [SIDE_BITS-1:0] out_side;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (abandon) begin
      out_valid <= 1'b0;
    end else if (!hold) begin
      out_valid <= biased_valid;
    end
  end

  // Output gate
  logic out_clk;

  wbe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (biased_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!hold && biased_valid) begin
      out_u64  <= u64;
      out_v64  <= v64;
      out_side <= biased_side;
    end
  end

  assign pj_valid  = out_valid;
  assign pj_u64    = out_u64;
  assign pj_v64    = out_v64;
  assign pj_face   = out_side[22:20];
  assign pj_weight = out_side[19:8];
  assign pj_zone   = out_side[7:4];
  assign pj_sof    = out_side[3];
  assign pj_sol    = out_side[2];
  assign pj_sob    = out_side[1];
  assign pj_eob    = out_side[0];

endmodule

`default_nettype wire
