// Reset synchronizer with asynchronous assertion and test bypass.
`default_nettype none

module wbe_reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  output wire rst_out_n
);

  logic meta;
  logic stable;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta   <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta   <= 1'b1;
      stable <= meta;
    end
  end

  // Scan shift takes the raw port, which the tester holds high
  assign rst_out_n = test_mode ? rst_in_n : stable;

endmodule

`default_nettype wire
