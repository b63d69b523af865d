// Aligns the two bank reads of a footprint into 16 taps and adds the cube corner value.
`default_nettype none

module wbe_tap_align (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    // ISSUE
    input  wire          issue_first,
    input  wire  [1:0]   issue_x0,
    input  wire  [1:0]   issue_y0,
    input  wire  [5:0]   issue_phx,
    input  wire  [5:0]   issue_phy,
    input  wire  [11:0]  issue_weight,
    input  wire  [3:0]   issue_zone,
    input  wire          issue_sof,
    input  wire          issue_sol,
    input  wire          issue_sob,
    input  wire          issue_eob,
    input  wire  [15:0]  issue_corner_mask,
    input  wire  [3:0]   issue_corner_own,
    input  wire  [3:0]   issue_corner_a,
    input  wire  [3:0]   issue_corner_b,

    // BANKS
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire  [255:0] bank_rdata,         // bits [31:30] of each word are unused
    /* verilator lint_on UNUSEDSIGNAL */

    // FILTER
    output logic         ph_valid,
    output logic [5:0]   ph_x,
    output logic [5:0]   ph_y,
    output logic         tp_valid,
    output logic [479:0] tp_taps,
    output logic [5:0]   tp_phx,
    output logic [5:0]   tp_phy,
    output logic [11:0]  tp_weight,
    output logic [3:0]   tp_zone,
    output logic         tp_sof,
    output logic         tp_sol,
    output logic         tp_sob,
    output logic         tp_eob
);

    // Bank that holds tap (column, row) of a footprint with these x0, y0 bits.
    function automatic logic [2:0] tap_bank(input logic [1:0] column, input logic [1:0] row,
                                            input logic [1:0] x0, input logic [1:0] y0);
        logic [1:0] y;
        logic [1:0] x;
        y = y0 + row;
        x = x0 + column + {y[1], 1'b0};
        return {y[0], x};
    endfunction

    // Select of a corner source: taps 0 to 7 from the first read, or a bank
    // of the second read for taps 8 to 15.
    function automatic logic [15:0] source_select(input logic [3:0] tap,
                                                  input logic [1:0] x0, input logic [1:0] y0);
        logic [15:0] select;
        select = '0;
        if (tap[3])
            select[{1'b1, tap_bank(tap[1:0], tap[3:2], x0, y0)}] = 1'b1;
        else
            select[{1'b0, tap[2:0]}] = 1'b1;
        return select;
    endfunction

    // SIDEBAND
    // cycle n+1
    logic        valid_1;
    logic [1:0]  x0_1;
    logic [1:0]  y0_1;
    logic [5:0]  phx_1;
    logic [5:0]  phy_1;
    logic [11:0] weight_1;
    logic [3:0]  zone_1;
    logic [3:0]  flags_1;
    logic [15:0] mask_1;
    logic [3:0]  own_1;
    logic [3:0]  a_1;
    logic [3:0]  b_1;
    // cycle n+2
    logic [1:0]  x0_2;
    logic [1:0]  y0_2;
    logic [11:0] weight_2;
    logic [3:0]  zone_2;
    logic [3:0]  flags_2;
    logic [15:0] mask_2;
    logic [3:0]  own_2;
    logic [3:0]  a_2;
    logic [3:0]  b_2;
    // cycle n+3
    logic        valid_3;
    logic [1:0]  x0_3;
    logic [1:0]  y0_3;
    logic [5:0]  phx_3;
    logic [5:0]  phy_3;
    logic [11:0] weight_3;
    logic [3:0]  zone_3;
    logic [3:0]  flags_3;
    logic [15:0] mask_3;
    logic [15:0] own_select;
    logic [15:0] a_select;
    logic [15:0] b_select;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1  <= 1'b0;
            ph_valid <= 1'b0;
            valid_3  <= 1'b0;
            tp_valid <= 1'b0;
        end else begin
            valid_1  <= issue_first;
            ph_valid <= valid_1;
            valid_3  <= ph_valid;
            tp_valid <= valid_3;
        end
    end

    // STAGE CLOCKS
    // The registers of cycle n+k load only when a footprint enters that
    // cycle, so each cycle's clock is gated by the valid of the one before.
    // Between footprints they hold, where they used to follow the issue
    // stage, and nothing reads them then.
    logic [4:1] cycle_clk;
    wire  [4:1] cycle_load = {valid_3, ph_valid, valid_1, issue_first};

    for (genvar cycle = 1; cycle <= 4; cycle++) begin : g_cycle_gate
        wbe_clock_gate u_gate (
            .clk         (clk),
            .enable      (cycle_load[cycle]),
            .test_enable (scan_en),
            .gated_clk   (cycle_clk[cycle])
        );
    end

    always_ff @(posedge cycle_clk[1]) begin
        x0_1       <= issue_x0;
        y0_1       <= issue_y0;
        phx_1      <= issue_phx;
        phy_1      <= issue_phy;
        weight_1   <= issue_weight;
        zone_1     <= issue_zone;
        flags_1    <= {issue_sof, issue_sol, issue_sob, issue_eob};
        mask_1     <= issue_corner_mask;
        own_1      <= issue_corner_own;
        a_1        <= issue_corner_a;
        b_1        <= issue_corner_b;
    end

    always_ff @(posedge cycle_clk[2]) begin
        x0_2       <= x0_1;
        y0_2       <= y0_1;
        ph_x       <= phx_1;
        ph_y       <= phy_1;
        weight_2   <= weight_1;
        zone_2     <= zone_1;
        flags_2    <= flags_1;
        mask_2     <= mask_1;
        own_2      <= own_1;
        a_2        <= a_1;
        b_2        <= b_1;
    end

    always_ff @(posedge cycle_clk[3]) begin
        x0_3       <= x0_2;
        y0_3       <= y0_2;
        phx_3      <= ph_x;
        phy_3      <= ph_y;
        weight_3   <= weight_2;
        zone_3     <= zone_2;
        flags_3    <= flags_2;
        mask_3     <= mask_2;
        own_select <= source_select(own_2, x0_2, y0_2);
        a_select   <= source_select(a_2, x0_2, y0_2);
        b_select   <= source_select(b_2, x0_2, y0_2);
    end

    always_ff @(posedge cycle_clk[4]) begin
        tp_phx     <= phx_3;
        tp_phy     <= phy_3;
        tp_weight  <= weight_3;
        tp_zone    <= zone_3;
        {tp_sof, tp_sol, tp_sob, tp_eob} <= flags_3;
    end

    // FIRST READ
    // rows y0 and y0+1 in the bank output registers at n+2
    logic [7:0][29:0] upper;

    always_ff @(posedge cycle_clk[3])
        for (int tap = 0; tap < 8; tap++)
            upper[tap] <= bank_rdata[32*tap_bank(2'(tap % 4), 2'(tap / 4), x0_2, y0_2) +: 30];

    // SECOND READ
    // rows y0+2 and y0+3 at n+3
    logic [7:0][29:0] lower;
    logic [7:0][29:0] word;

    always_comb begin
        for (int bank = 0; bank < 8; bank++)
            word[bank] = bank_rdata[32*bank +: 30];
        for (int tap = 0; tap < 8; tap++)
            lower[tap] = word[tap_bank(2'(tap % 4), 2'(tap / 4 + 2), x0_3, y0_3)];
    end

    // CORNER SUM
    // The sources are picked from the first-read taps and straight from the
    // banks, so that the unskew mux stays off this path. Only the three
    // channel sums are registered with the raw taps.
    logic [29:0] own;
    logic [29:0] neighbour_a;
    logic [29:0] neighbour_b;
    logic [35:0] next_sum;

    always_comb begin
        own         = '0;
        neighbour_a = '0;
        neighbour_b = '0;
        for (int source = 0; source < 8; source++) begin
            own         = own         | (own_select[source]     ? upper[source] : 30'd0);
            own         = own         | (own_select[8 + source] ? word[source]  : 30'd0);
            neighbour_a = neighbour_a | (a_select[source]       ? upper[source] : 30'd0);
            neighbour_a = neighbour_a | (a_select[8 + source]   ? word[source]  : 30'd0);
            neighbour_b = neighbour_b | (b_select[source]       ? upper[source] : 30'd0);
            neighbour_b = neighbour_b | (b_select[8 + source]   ? word[source]  : 30'd0);
        end
        for (int channel = 0; channel < 3; channel++)
            next_sum[12*channel +: 12] = 12'(own[10*channel +: 10]) + 12'(neighbour_a[10*channel +: 10])
                                       + 12'(neighbour_b[10*channel +: 10]);
    end

    logic [479:0] raw_taps;
    logic [35:0]  corner_sum;
    logic [15:0]  mask_4;

    always_ff @(posedge cycle_clk[4]) begin
        for (int tap = 0; tap < 8; tap++) begin
            raw_taps[30*tap +: 30]       <= upper[tap];
            raw_taps[30*(tap + 8) +: 30] <= lower[tap];
        end
        corner_sum <= next_sum;
        mask_4     <= mask_3;
    end

    // TAPS
    // The corner mean and the substitution run in the filter's load cycle.
    // The outputs are combinational, and wbe_bicubic takes them straight
    // into its own registers.
    logic [29:0] corner;

    always_comb begin
        for (int channel = 0; channel < 3; channel++) begin
            logic [20:0] scaled;
            scaled = 21'(corner_sum[12*channel +: 12]) * 21'd683;
            corner[10*channel +: 10] = 10'(scaled >> 11);
        end
        for (int tap = 0; tap < 16; tap++)
            tp_taps[30*tap +: 30] = mask_4[tap] ? corner : raw_taps[30*tap +: 30];
    end

endmodule

`default_nettype wire
