// Single-port 512x32 texel bank with its read data registered at the macro pins.
`default_nettype none

module wbe_sram_512x32 (
    input  wire         clk,
    input  wire         men,
    input  wire         wen,
    input  wire         ren,
    input  wire  [8:0]  addr,
    input  wire  [31:0] wdata,
    output logic [31:0] rdata
);

    logic [31:0] dout;

    // MACRO
    // Whole words are written, so the bit mask is tied high. BIST is unused.
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

    // OUTPUT REGISTER
    always_ff @(posedge clk)
        rdata <= dout;

endmodule

`default_nettype wire
