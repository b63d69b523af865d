// Output curves: two memory reads per pixel and linear interpolation.
`default_nettype none

module wbe_curve (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         cfg_enable,

  // curve index at n+12
  input  wire         color_valid,
  input  wire [35:0]  color_index,
  input  wire         color_sof,
  input  wire         color_sol,
  input  wire         color_eob,

  // register access while the engine is stopped
  input  wire         crv_req,
  input  wire         crv_write,
  input  wire [1:0]   crv_sel,
  input  wire [8:0]   crv_addr,
  input  wire [15:0]  crv_wdata,
  output logic        crv_done,
  output logic [15:0] crv_rdata,

  // curve memories R, G, B
  output logic [2:0]  curve_men,
  output logic [2:0]  curve_wen,
  output logic [2:0]  curve_ren,
  output logic [26:0] curve_addr,
  output logic [47:0] curve_wdata,
  input  wire  [47:0] curve_rdata,

  // FIFO word at n+17
  output logic        px_valid,
  output logic [31:0] px_word,
  output logic        px_eob
);

  logic [17:13] valid;              // by cycle
  logic [2:1]   access;             // register access, cycles after crv_req

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid    <= '0;
      access   <= '0;
      crv_done <= 1'b0;
    end else begin
      valid    <= {valid[16:13], color_valid};
      access   <= {access[1], crv_req};
      crv_done <= access[2];
    end
  end

  // MEMORY CONTROLS
  // Entry i is read at n+13 and entry min(i + 1, 511) at n+14. The register
  // access shares these flops, and wbe_regs asks for it only while no pixel
  // is in flight.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      curve_men <= '0;
      curve_wen <= '0;
      curve_ren <= '0;
    end else begin
      for (int channel = 0; channel < 3; channel++) begin
        curve_men[channel] <= color_valid || valid[13] || (crv_req && crv_sel == 2'(channel));
        curve_wen[channel] <= crv_req && crv_write && crv_sel == 2'(channel);
        curve_ren[channel] <= color_valid || valid[13] || (crv_req && !crv_write && crv_sel == 2'(channel));
      end
    end
  end

  // ADDRESS AND WRITE DATA
  // The access registers keep their crv_req condition and are clocked while
  // the engine is stopped, because crv_req passes through the register
  // decode and the engine's busy flag, too deep for a gate enable.
  logic        address_clk;
  logic        access_clk;
  logic [15:0] write_data;

  wbe_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (color_valid | valid[13] | !cfg_enable),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  wbe_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (!cfg_enable),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge address_clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      if (color_valid) begin
        curve_addr[9 * channel +: 9] <= color_index[12 * channel + 3 +: 9];
      end else if (valid[13]) begin
        if (curve_addr[9 * channel +: 9] != 9'd511) begin
          curve_addr[9 * channel +: 9] <= curve_addr[9 * channel +: 9] + 9'd1;
        end
      end else if (crv_req) begin
        curve_addr[9 * channel +: 9] <= crv_addr;
      end
    end
  end

  always_ff @(posedge access_clk) begin
    if (crv_req) begin
      write_data <= crv_wdata;
    end
  end

  assign curve_wdata = {3{write_data}};

  // REGISTER READ DATA
  logic [1:0] access_sel;

  always_ff @(posedge access_clk) begin
    if (crv_req) begin
      access_sel <= crv_sel;
    end
  end

  always_comb begin
    case (access_sel)
      2'd0:    crv_rdata = curve_rdata[15:0];
      2'd1:    crv_rdata = curve_rdata[31:16];
      default: crv_rdata = curve_rdata[47:32];
    endcase
  end

  // FRACTIONS AND TAGS
  logic [2:0] fraction_early [3];
  logic [2:0] fraction_late  [3];
  logic [2:0] tag_early;            // sof, sol, eob
  logic [2:0] tag_late;

  // early and late clocks
  logic early_clk;
  logic late_clk;

  wbe_clock_gate u_early_gate (
    .clk         (clk),
    .enable      (color_valid),
    .test_enable (scan_en),
    .gated_clk   (early_clk)
  );

  wbe_clock_gate u_late_gate (
    .clk         (clk),
    .enable      (valid[14]),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  always_ff @(posedge early_clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      fraction_early[channel] <= color_index[12 * channel +: 3];
    end
    tag_early <= {color_sof, color_sol, color_eob};
  end

  always_ff @(posedge late_clk) begin
    fraction_late <= fraction_early;
    tag_late      <= tag_early;
  end

  // INTERPOLATION
  // Both rounding steps fold into one constant: ((s + 4) >> 3 + 32) >> 6
  // equals (s + 260) >> 9 for every s.
  logic        left_clk;
  logic [19:0] left_part [3];
  logic [19:0] total     [3];
  logic [9:0]  level     [3];

  // left term
  wbe_clock_gate u_left_gate (
    .clk         (clk),
    .enable      (valid[15]),
    .test_enable (scan_en),
    .gated_clk   (left_clk)
  );

  always_ff @(posedge left_clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      left_part[channel] <= 20'(curve_rdata[16 * channel +: 16]) * (20'd8 - 20'(fraction_late[channel])) + 20'd260;
    end
  end

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      total[channel] = left_part[channel] + 20'(curve_rdata[16 * channel +: 16]) * 20'(fraction_late[channel]);
      level[channel] = total[channel][19] ? 10'd1023 : total[channel][18:9];
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    px_eob <= valid[16] && tag_late[0];
  end

  // FIFO word
  logic word_clk;

  wbe_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (valid[16]),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    px_word <= {tag_late[2], tag_late[1], level[2], level[1], level[0]};
  end

  assign px_valid = valid[17];

  // ASSERTIONS
  // register access only while the engine is stopped, which the access gate relies on
  assert property (@(posedge clk) disable iff (!rst_n) !(crv_req && cfg_enable));

endmodule

`default_nettype wire
