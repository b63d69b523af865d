// Grid node memory, one 256x64 single-port macro with a registered read port.
`default_nettype none

module wbe_sram_256x64 (
  input  wire        clk,
  input  wire        men,
  input  wire        wen,
  input  wire        ren,
  input  wire [7:0]  addr,
  input  wire [63:0] wdata,
  output wire [63:0] rdata
);

  logic [63:0] macro_dout;
  logic [63:0] read_data;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // DOUT goes straight into this register, placed next to the pins
  always_ff @(posedge clk) begin
    read_data <= macro_dout;
  end

  assign rdata = read_data;

endmodule

`default_nettype wire
