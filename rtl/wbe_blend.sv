// Edge blend: each channel scaled by the pixel's blend weight.
`default_nettype none

module wbe_blend (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // filtered pixel at n+9
  input  wire         cubic_valid,
  input  wire [29:0]  cubic_rgb,
  input  wire [11:0]  cubic_weight,
  input  wire         cubic_sof,
  input  wire         cubic_sol,
  input  wire         cubic_eob,

  // blended pixel at n+10
  output logic        blend_valid,
  output logic [29:0] blend_rgb,
  output logic        blend_sof,
  output logic        blend_sol,
  output logic        blend_eob
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_valid <= 1'b0;
    end else begin
      blend_valid <= cubic_valid;
    end
  end

  // SCALE AND ROUND
  logic [21:0] scaled [3];

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      scaled[channel] = 22'(cubic_rgb[10 * channel +: 10]) * 22'(cubic_weight) + 22'd2048;
    end
  end

  // result registers
  logic result_clk;

  wbe_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (cubic_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      blend_rgb[10 * channel +: 10] <= scaled[channel][21:12];
    end
    blend_sof <= cubic_sof;
    blend_sol <= cubic_sol;
    blend_eob <= cubic_eob;
  end

endmodule

`default_nettype wire
