// AXI4 read manager for grid rows and tile fills, with one ID and in order.
`default_nettype none

module wbe_axi_rd (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    // CONFIGURATION
    input  wire  [143:0] cfg_face_base,      // 6 x base[31:8]
    input  wire  [3:0]   cfg_face_size,

    // AXI READ PORT
    output logic         m_axi_arvalid,
    input  wire          m_axi_arready,
    output logic [31:0]  m_axi_araddr,
    output logic [7:0]   m_axi_arlen,
    input  wire          m_axi_rvalid,
    output logic         m_axi_rready,
    input  wire  [63:0]  m_axi_rdata,
    input  wire  [1:0]   m_axi_rresp,
    input  wire          m_axi_rlast,

    // GRID FETCH
    input  wire          gr_req_valid,
    output logic         gr_req_ready,
    input  wire  [31:0]  gr_req_addr,
    input  wire  [7:0]   gr_req_len,
    output logic         gr_beat_valid,
    input  wire          gr_beat_ready,
    output logic [63:0]  gr_beat_data,
    output logic         gr_beat_last,
    output logic         gr_beat_err,

    // TILE FILLS
    input  wire          tile_req_valid,
    output logic         tile_req_ready,
    input  wire  [2:0]   tile_req_face,
    input  wire  [5:0]   tile_req_tx,
    input  wire  [5:0]   tile_req_ty,
    output logic         tile_beat_valid,
    input  wire          tile_beat_ready,
    output logic [59:0]  tile_beat_texels,   // bits [31:30] of each texel dropped
    output logic         tile_beat_err,

    output logic         axi_error
);

    localparam int TILES_MAX = 4;

    // BURST ORDER
    // One bit per burst on the bus, set for a tile fill. Bursts return in
    // the order of their addresses because a single ID is used.
    logic [7:0] order_tile;
    logic [3:0] order_write;
    logic [3:0] order_read;
    logic [2:0] tiles_out;
    logic       order_full;
    logic       burst_is_tile;

    assign order_full    = (order_write[2:0] == order_read[2:0]) && (order_write[3] != order_read[3]);
    assign burst_is_tile = order_tile[order_read[2:0]];

    // REQUEST SELECTION
    // Grid rows go first. A new address is loaded only into an empty
    // register, so the ready outputs depend on no bus input.
    logic        load_grid;
    logic        load_tile;
    logic [23:0] face_base;
    logic [3:0]  row_shift;
    logic [11:0] tile_offset;

    assign gr_req_ready   = !m_axi_arvalid && !order_full;
    assign tile_req_ready = !m_axi_arvalid && !order_full && !gr_req_valid && (tiles_out != 3'(TILES_MAX));
    assign load_grid      = gr_req_valid && gr_req_ready;
    assign load_tile      = tile_req_valid && tile_req_ready;

    always_comb begin
        face_base = '0;
        for (int face = 0; face < 6; face++)
            if (tile_req_face == 3'(face))
                face_base = cfg_face_base[24*face +: 24];
    end

    // tile row pitch is N/8 tiles
    assign row_shift   = cfg_face_size - 4'd3;
    assign tile_offset = ({6'd0, tile_req_ty} << row_shift) + {6'd0, tile_req_tx};

    // ADDRESS CHANNEL
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axi_arvalid <= 1'b0;
        end else if (load_grid || load_tile) begin
            m_axi_arvalid <= 1'b1;
        end else if (m_axi_arready) begin
            m_axi_arvalid <= 1'b0;
        end
    end

    // Address and length, read only with ARVALID
    always_ff @(posedge clk) begin
        if (load_grid) begin
            m_axi_araddr <= gr_req_addr;
            m_axi_arlen  <= gr_req_len;
        end else if (load_tile) begin
            m_axi_araddr <= {face_base + {12'd0, tile_offset}, 8'h00};
            m_axi_arlen  <= 8'd31;
        end
    end

    // READ CHANNEL
    // Beats enter a two-entry buffer straight from the port, so that RREADY
    // comes from a flop and still lets one beat a cycle through.
    logic        read_accept;
    logic        burst_done;
    logic [1:0]  skid_count;
    logic [1:0]  skid_count_next;
    logic        skid_write;
    logic        skid_read;
    logic        skid_pop;
    logic [63:0] skid_data [2];
    logic        skid_err  [2];
    logic        skid_last [2];
    logic        skid_tile [2];

    assign read_accept     = m_axi_rvalid && m_axi_rready;
    assign burst_done      = read_accept && m_axi_rlast;
    assign skid_pop        = (gr_beat_valid && gr_beat_ready) || (tile_beat_valid && tile_beat_ready);
    assign skid_count_next = skid_count + {1'b0, read_accept} - {1'b0, skid_pop};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_count   <= '0;
            skid_write   <= 1'b0;
            skid_read    <= 1'b0;
            m_axi_rready <= 1'b0;
            axi_error    <= 1'b0;
        end else begin
            skid_count   <= skid_count_next;
            m_axi_rready <= skid_count_next != 2'd2;
            axi_error    <= read_accept && (m_axi_rresp != 2'b00);
            if (read_accept)
                skid_write <= !skid_write;
            if (skid_pop)
                skid_read <= !skid_read;
        end
    end

    // Skid entry clocks. The entries have no reset, so their gates need no
    // reset term.
    for (genvar entry = 0; entry < 2; entry++) begin : g_skid_entry
        logic entry_clk;

        wbe_clock_gate u_gate (
            .clk         (clk),
            .enable      (read_accept && (skid_write == 1'(entry))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        logic [63:0] data;
        logic        err;
        logic        last;
        logic        tile;

        always_ff @(posedge entry_clk) begin
            data <= m_axi_rdata;
            err  <= m_axi_rresp != 2'b00;
            last <= m_axi_rlast;
            tile <= burst_is_tile;
        end

        assign skid_data[entry] = data;
        assign skid_err[entry]  = err;
        assign skid_last[entry] = last;
        assign skid_tile[entry] = tile;
    end

    // BEAT ROUTING
    assign gr_beat_valid    = (skid_count != 2'd0) && !skid_tile[skid_read];
    assign gr_beat_data     = skid_data[skid_read];
    assign gr_beat_last     = skid_last[skid_read];
    assign gr_beat_err      = skid_err[skid_read];
    assign tile_beat_valid  = (skid_count != 2'd0) && skid_tile[skid_read];
    assign tile_beat_texels = {skid_data[skid_read][61:32], skid_data[skid_read][29:0]};
    assign tile_beat_err    = skid_err[skid_read];

    // OUTSTANDING BURSTS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            order_write <= '0;
            order_read  <= '0;
            tiles_out   <= '0;
        end else begin
            if (load_grid || load_tile)
                order_write <= order_write + 4'd1;
            if (burst_done)
                order_read <= order_read + 4'd1;
            tiles_out <= tiles_out + {2'd0, load_tile} - {2'd0, burst_done && burst_is_tile};
        end
    end

    always_ff @(posedge clk) begin
        if (load_grid || load_tile)
            order_tile[order_write[2:0]] <= load_tile;
    end

endmodule

`default_nettype wire
