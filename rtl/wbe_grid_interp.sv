// Bilinear interpolation of the grid nodes around each pixel.
`default_nettype none

module wbe_grid_interp (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        hold,
  input  wire        abandon,

  input  wire        sq_valid,
  input  wire [5:0]  sq_cx,
  input  wire [3:0]  sq_fx,
  input  wire [3:0]  sq_fy,
  input  wire [1:0]  sq_slot,
  input  wire        sq_sof,
  input  wire        sq_sol,
  input  wire        sq_sob,
  input  wire        sq_eob,

  output wire        node_rd_req,
  output wire [1:0]  node_rd_slot,
  output wire [6:0]  node_rd_column,
  output wire        node_reads_pending,
  input  wire [63:0] node_rdata,

  output wire        gi_valid,
  output wire [23:0] gi_dx,
  output wire [23:0] gi_dy,
  output wire [23:0] gi_dz,
  output wire [11:0] gi_weight,
  output wire [3:0]  gi_zone,
  output wire        gi_sof,
  output wire        gi_sol,
  output wire        gi_sob,
  output wire        gi_eob
);

  // A column value is two nodes of one grid column already mixed by fy:
  // {zone[3:0], weight[15:0], dz[19:0], dy[19:0], dx[19:0]}
  localparam int COLUMN_BITS = 80;
  localparam int LAST        = 7;       // stage where the columns are used

  function automatic logic [1:0] lower_slot(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  // a (16 - f) + b f. Each sum is taken modulo its result width, which
  // holds the exact value, so the difference needs no extra bit.
  function automatic logic signed [19:0] mix_node(input logic signed [15:0] a,
                                                  input logic signed [15:0] b,
                                                  input logic [3:0] f);
    return (20'(a) <<< 4) + (20'(b) - 20'(a)) * $signed({1'b0, f});
  endfunction

  function automatic logic signed [23:0] mix_column(input logic signed [19:0] a,
                                                    input logic signed [19:0] b,
                                                    input logic [3:0] f);
    return (24'(a) <<< 4) + (24'(b) - 24'(a)) * $signed({1'b0, f});
  endfunction

  function automatic logic [COLUMN_BITS-1:0] mix_rows(input logic [63:0] top,
                                                      input logic [63:0] bottom,
                                                      input logic [3:0] fy);
    logic [15:0] weight;
    weight = {top[59:48], 4'd0} + (16'(bottom[59:48]) - 16'(top[59:48])) * 16'(fy);
    return {fy[3] ? bottom[63:60] : top[63:60],
            weight,
            mix_node(top[47:32], bottom[47:32], fy),
            mix_node(top[31:16], bottom[31:16], fy),
            mix_node(top[15:0],  bottom[15:0],  fy)};
  endfunction

  // STAGES
  // An abandon drops every pixel, also under hold. Arrays with a reset count
  // down. The RTL comparison numbers an ascending one from its far end and
  // would pair each valid flop with the wrong flop of the netlist.
  logic       stage_valid [LAST-1:0];
  logic [3:0] stage_fx    [0:LAST-1];
  logic [3:0] stage_flags [0:LAST-1];     // {sof, sol, sob, eob}
  logic [5:0] stage_cx    [0:2];
  logic [3:0] stage_fy    [0:2];
  logic [1:0] stage_slot  [0:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= LAST; k++) begin
        stage_valid[k-1] <= 1'b0;
      end
    end else if (abandon) begin
      for (int k = 1; k <= LAST; k++) begin
        stage_valid[k-1] <= 1'b0;
      end
    end else if (!hold) begin
      stage_valid[0] <= sq_valid;
      for (int k = 2; k <= LAST; k++) begin
        stage_valid[k-1] <= stage_valid[k-2];
      end
    end
  end

  // Stage gates
  // A stage is clocked only while its input holds a pixel. The stall stays in
  // front of the registers and off the gate enables, because it reaches
  // every stage through a long buffer tree.
  logic stage_fed [0:LAST-1];
  logic stage_clk [0:LAST-1];

  always_comb begin
    stage_fed[0] = sq_valid;
    for (int k = 1; k < LAST; k++) begin
      stage_fed[k] = stage_valid[k-1];
    end
  end

  for (genvar k = 0; k < LAST; k++) begin : g_stage_gate
    wbe_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_fed[k] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  // Each stage keeps its registers in its own block, since each has a clock
  // of its own
  for (genvar k = 0; k < LAST; k++) begin : g_stage
    logic [3:0] fx_in;
    logic [3:0] flags_in;
    logic [3:0] fx_q;
    logic [3:0] flags_q;

    if (k == 0) begin : g_first
      assign fx_in    = sq_fx;
      assign flags_in = {sq_sof, sq_sol, sq_sob, sq_eob};
    end else begin : g_next
      assign fx_in    = stage_fx[k-1];
      assign flags_in = stage_flags[k-1];
    end

    always_ff @(posedge stage_clk[k]) begin
      if (!hold) begin
        fx_q    <= fx_in;
        flags_q <= flags_in;
      end
    end

    assign stage_fx[k]    = fx_q;
    assign stage_flags[k] = flags_q;

    if (k < 3) begin : g_cell
      logic [5:0] cx_in;
      logic [3:0] fy_in;
      logic [1:0] slot_in;
      logic [5:0] cx_q;
      logic [3:0] fy_q;
      logic [1:0] slot_q;

      if (k == 0) begin : g_first
        assign cx_in   = sq_cx;
        assign fy_in   = sq_fy;
        assign slot_in = sq_slot;
      end else begin : g_next
        assign cx_in   = stage_cx[k-1];
        assign fy_in   = stage_fy[k-1];
        assign slot_in = stage_slot[k-1];
      end

      always_ff @(posedge stage_clk[k]) begin
        if (!hold) begin
          cx_q   <= cx_in;
          fy_q   <= fy_in;
          slot_q <= slot_in;
        end
      end

      assign stage_cx[k]   = cx_q;
      assign stage_fy[k]   = fy_q;
      assign stage_slot[k] = slot_q;
    end
  end

  // NODE READS
  // The first pixel of a cell reads the right column, top then bottom; the
  // first pixel of a line also reads the left column two stages later.
  // Cells are 16 pixels apart, so the four read stages never collide.
  logic read_right_top;
  logic read_right_bottom;
  logic read_left_top;
  logic read_left_bottom;

  assign read_right_top    = sq_valid && (sq_fx == 4'd0);
  assign read_right_bottom = stage_valid[0] && (stage_fx[0] == 4'd0);
  assign read_left_top     = stage_valid[1] && stage_flags[1][2];
  assign read_left_bottom  = stage_valid[2] && stage_flags[2][2];

  logic       read_any;
  logic [1:0] read_slot;
  logic [6:0] read_column;
  logic [1:0] read_kind;                // {left, bottom}
  logic [3:0] read_fy;

  always_comb begin
    read_any    = 1'b1;
    read_slot   = sq_slot;
    read_column = {1'b0, sq_cx} + 7'd1;
    read_kind   = 2'b00;
    read_fy     = sq_fy;
    if (read_right_bottom) begin
      read_slot   = lower_slot(stage_slot[0]);
      read_column = {1'b0, stage_cx[0]} + 7'd1;
      read_kind   = 2'b01;
      read_fy     = stage_fy[0];
    end else if (read_left_top) begin
      read_slot   = stage_slot[1];
      read_column = {1'b0, stage_cx[1]};
      read_kind   = 2'b10;
    end else if (read_left_bottom) begin
      read_slot   = lower_slot(stage_slot[2]);
      read_column = {1'b0, stage_cx[2]};
      read_kind   = 2'b11;
      read_fy     = stage_fy[2];
    end else if (!read_right_top) begin
      read_any    = 1'b0;
    end
  end

  assign node_rd_req        = read_any && !hold;
  assign node_rd_slot       = read_slot;
  assign node_rd_column     = read_column;
  assign node_reads_pending = read_any;

  // READ RETURN
  // Read data arrives three cycles after the request whether or not hold
  // is high, so this tracker and the landing registers never freeze.
  logic       track_valid [2:0];
  logic [1:0] track_kind  [0:2];
  logic [3:0] track_fy    [0:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= 3; k++) begin
        track_valid[k-1] <= 1'b0;
      end
    end else begin
      track_valid[0] <= node_rd_req;
      for (int k = 2; k <= 3; k++) begin
        track_valid[k-1] <= track_valid[k-2];
      end
    end
  end

  always_ff @(posedge clk) begin
    track_kind[0] <= read_kind;
    track_fy[0]   <= read_fy;
    for (int k = 2; k <= 3; k++) begin
      track_kind[k-1] <= track_kind[k-2];
      track_fy[k-1]   <= track_fy[k-2];
    end
  end

  logic [63:0]            top_node;
  logic [COLUMN_BITS-1:0] left_landed;
  logic [COLUMN_BITS-1:0] right_landed;
  logic [COLUMN_BITS-1:0] landed_column;

  assign landed_column = mix_rows(top_node, node_rdata, track_fy[2]);

  // Landing gates
  logic top_clk;
  logic right_clk;
  logic left_clk;

  wbe_clock_gate u_top_gate (
    .clk         (clk),
    .enable      ((track_valid[2] && !track_kind[2][0]) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (top_clk)
  );

  wbe_clock_gate u_right_gate (
    .clk         (clk),
    .enable      ((track_valid[2] && track_kind[2] == 2'b01) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (right_clk)
  );

  wbe_clock_gate u_left_gate (
    .clk         (clk),
    .enable      ((track_valid[2] && track_kind[2] == 2'b11) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (left_clk)
  );

  always_ff @(posedge top_clk) begin
    top_node <= node_rdata;
  end

  always_ff @(posedge right_clk) begin
    right_landed <= landed_column;
  end

  always_ff @(posedge left_clk) begin
    left_landed <= landed_column;
  end

  // CELL COLUMNS
  logic                   first_of_line;
  logic                   first_of_cell;
  logic [COLUMN_BITS-1:0] left_column;
  logic [COLUMN_BITS-1:0] right_column;
  logic [COLUMN_BITS-1:0] left_now;
  logic [COLUMN_BITS-1:0] right_now;

  assign first_of_line = stage_flags[LAST-1][2];
  assign first_of_cell = (stage_fx[LAST-1] == 4'd0);

  always_comb begin
    left_now  = left_column;
    right_now = right_column;
    if (first_of_line) begin
      left_now  = left_landed;
      right_now = right_landed;
    end else if (first_of_cell) begin
      left_now  = right_column;
      right_now = right_landed;
    end
  end

  // Column gate
  // The columns change only at the first pixel of a cell, and a line starts
  // at fx = 0. The gate opens for the first four pixels of a cell, and the
  // column select holds the columns on the other three. The enable is
  // loaded from the stage before, as the last stage's valid and fx are, so
  // that it is one flop before the reset term.
  logic column_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_open <= 1'b0;
    end else if (!hold) begin
      column_open <= stage_valid[LAST-2] && stage_fx[LAST-2][3:2] == 2'd0;
    end
  end

  logic column_clk;

  wbe_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (column_open || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    if (!hold && stage_valid[LAST-1]) begin
      left_column  <= left_now;
      right_column <= right_now;
    end
  end

  // INTERPOLATION
  logic [3:0]  fx;
  logic [11:0] weight;

  // Rounded (left (16 - fx) + right fx + 128) / 256
  assign fx     = stage_fx[LAST-1];
  assign weight = 12'(({left_now[75:60], 4'd0}
                     + (20'(right_now[75:60]) - 20'(left_now[75:60])) * 20'(fx)
                     + 20'd128) >> 8);

  logic        out_valid;
  logic [23:0] out_dx;
  logic [23:0] out_dy;
  logic [23:0] out_dz;
  logic [11:0] out_weight;
  logic [3:0]  out_zone;
  logic [3:0]  out_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (abandon) begin
      out_valid <= 1'b0;
    end else if (!hold) begin
      out_valid <= stage_valid[LAST-1];
    end
  end

  // Output gate
  logic out_clk;

  wbe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (stage_valid[LAST-1] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!hold) begin
      out_dx     <= mix_column(left_now[19:0],  right_now[19:0],  fx);
      out_dy     <= mix_column(left_now[39:20], right_now[39:20], fx);
      out_dz     <= mix_column(left_now[59:40], right_now[59:40], fx);
      out_weight <= weight;
      out_zone   <= fx[3] ? right_now[79:76] : left_now[79:76];
      out_flags  <= stage_flags[LAST-1];
    end
  end

  assign gi_valid  = out_valid;
  assign gi_dx     = out_dx;
  assign gi_dy     = out_dy;
  assign gi_dz     = out_dz;
  assign gi_weight = out_weight;
  assign gi_zone   = out_zone;
  assign gi_sof    = out_flags[3];
  assign gi_sol    = out_flags[2];
  assign gi_sob    = out_flags[1];
  assign gi_eob    = out_flags[0];

endmodule

`default_nettype wire
