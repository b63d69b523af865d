// Small core domain whose pixel reset copy is registered before it gates.
`default_nettype none

module reset_copy_clean (
  input  wire       clk_core,
  input  wire       core_rst_n,
  input  wire       pix_rst_n,
  input  wire       test_mode,
  input  wire       start,
  output logic      done,
  output logic      full
);

  wire core_rst_sync_n;
  wire pix_up_core;

  wbe_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  wbe_reset_sync u_pix_reset_core (
    .clk       (clk_core),
    .rst_in_n  (pix_rst_n),
    .test_mode (test_mode),
    .rst_out_n (pix_up_core)
  );

  // Cleared by the copy, as is the register that reads it
  wire link_rst_n = core_rst_sync_n & pix_up_core;

  logic [3:0] count;

  always_ff @(posedge clk_core or negedge link_rst_n) begin
    if (!link_rst_n) begin
      count <= '0;
      full  <= 1'b0;
    end else begin
      count <= count + {3'd0, start};
      full  <= count == 4'd15;
    end
  end

  // Copy registered once in clk_core
  logic pix_up_seen;

  always_ff @(posedge clk_core or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      pix_up_seen <= 1'b0;
      done        <= 1'b0;
    end else begin
      pix_up_seen <= pix_up_core;
      done        <= start & pix_up_seen;
    end
  end

endmodule

`default_nettype wire
