// Single-port 512x16 memory with its read data registered at the pins.
`default_nettype none

module wbe_sram_512x16 (
  input  wire        clk,
  input  wire        men,
  input  wire        wen,
  input  wire        ren,
  input  wire [8:0]  addr,
  input  wire [15:0] wdata,
  output logic [15:0] rdata
);

  logic [15:0] dout;

  // MACRO
  // Whole words are written, so the bit mask is tied high. BIST is unused.
  RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0)
  );

  // OUTPUT REGISTER
  // DOUT feeds this register directly, because the read access leaves
  // little of the cycle.
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule

`default_nettype wire
