// Texel tile cache with its footprint queue, fill gather and bank schedule.
`default_nettype none

module wbe_tex_cache (
    input  wire          clk,
    /* verilator lint_off SYNCASYNCNET */
    input  wire          rst_n,              // also disables the assertions
    /* verilator lint_on SYNCASYNCNET */
    input  wire          scan_en,
    input  wire          abandon,            // drop the frame's unissued work

    // FOOTPRINTS
    input  wire          fp_valid,
    input  wire  [2:0]   fp_face,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire  [10:0]  fp_x0,              // bit 10 equals bit 9 over the tap range
    input  wire  [10:0]  fp_y0,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire  [5:0]   fp_phx,
    input  wire  [5:0]   fp_phy,
    input  wire  [3:0]   fp_tile_need,
    input  wire  [11:0]  fp_src_face,
    input  wire  [23:0]  fp_src_tx,
    input  wire  [23:0]  fp_src_ty,
    input  wire  [11:0]  fp_src_code,
    input  wire  [15:0]  fp_corner_mask,
    input  wire  [3:0]   fp_corner_own,
    input  wire  [3:0]   fp_corner_a,
    input  wire  [3:0]   fp_corner_b,
    input  wire  [11:0]  fp_weight,
    input  wire  [3:0]   fp_zone,
    input  wire          fp_sof,
    input  wire          fp_sol,
    input  wire          fp_sob,
    input  wire          fp_eob,
    output logic         hold,

    // TILE FILLS
    output logic         tile_req_valid,
    input  wire          tile_req_ready,
    output logic [2:0]   tile_req_face,
    output logic [5:0]   tile_req_tx,
    output logic [5:0]   tile_req_ty,
    input  wire          tile_beat_valid,
    output logic         tile_beat_ready,
    input  wire  [59:0]  tile_beat_texels,   // odd texel in the upper half
    input  wire          tile_beat_err,

    // BANKS
    output logic [7:0]   bank_men,
    output logic [7:0]   bank_wen,
    output logic [7:0]   bank_ren,
    output logic [71:0]  bank_addr,
    output logic [255:0] bank_wdata,

    // ISSUE
    input  wire          fifo_credit,
    output logic         fifo_reserve,
    output logic         issue_first,
    output logic [1:0]   issue_x0,
    output logic [1:0]   issue_y0,
    output logic [5:0]   issue_phx,
    output logic [5:0]   issue_phy,
    output logic [11:0]  issue_weight,
    output logic [3:0]   issue_zone,
    output logic         issue_sof,
    output logic         issue_sol,
    output logic         issue_sob,
    output logic         issue_eob,
    output logic [15:0]  issue_corner_mask,
    output logic [3:0]   issue_corner_own,
    output logic [3:0]   issue_corner_a,
    output logic [3:0]   issue_corner_b,

    // STATUS
    output logic         credit_stall,
    output logic         band_start,
    output logic         fill_done,
    output logic         engine_busy,
    output logic         flight_empty
);

    localparam int QUEUE_DEPTH = 32;       // covers a read latency of 39 cycles
    localparam int MISS_DEPTH  = 8;

    typedef struct packed {
        logic [3:0]  x0;
        logic [3:0]  y0;
        logic [5:0]  phx;
        logic [5:0]  phy;
        logic [11:0] weight;
        logic [3:0]  zone;
        logic        sof;
        logic        sol;
        logic        sob;
        logic        eob;
        logic [15:0] corner_mask;
        logic [3:0]  corner_own;
        logic [3:0]  corner_a;
        logic [3:0]  corner_b;
    } pixel_t;

    // set index, ex xor (M ey) over GF(2)
    function automatic logic [3:0] set_index(input logic [3:0] tile_x, input logic [3:0] tile_y);
        logic [3:0] mixed;
        mixed[0] = tile_y[3];
        mixed[1] = tile_y[2] ^ tile_y[3];
        mixed[2] = tile_y[0] ^ tile_y[1] ^ tile_y[3];
        mixed[3] = tile_y[1];
        return tile_x ^ mixed;
    endfunction

    // recency bit of a way pair, set while the lower way is the older
    function automatic int pair_bit(input int lower, input int upper);
        return lower * (7 - lower) / 2 + upper - lower - 1;
    endfunction

    function automatic logic older(input logic [5:0] order, input int way, input int other);
        if (way < other)
            return order[pair_bit(way, other)];
        return !order[pair_bit(other, way)];
    endfunction

    function automatic logic [5:0] touch(input logic [5:0] order, input logic [1:0] way);
        logic [5:0] result;
        result = order;
        for (int lower = 0; lower < 4; lower++)
            for (int upper = lower + 1; upper < 4; upper++)
                if (way == 2'(lower))
                    result[pair_bit(lower, upper)] = 1'b0;
                else if (way == 2'(upper))
                    result[pair_bit(lower, upper)] = 1'b1;
        return result;
    endfunction

    // Word of one bank for rows y0, y0+1 (first read) or y0+2, y0+3.
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic [8:0] read_word(input logic [2:0] bank, input logic second,
                                             input logic [3:0] x0, input logic [3:0] y0,
                                             input logic [3:0][5:0] lines);
        logic [3:0] row_base;
        logic [3:0] row;
        logic [1:0] step;
        logic [3:0] column;
        logic [1:0] tile;
        row_base = y0 + {2'b00, second, 1'b0};
        row      = row_base + {3'b000, row_base[0] ^ bank[2]};
        step     = bank[1:0] - {row[1], 1'b0} - x0[1:0];
        column   = x0 + {2'b00, step};
        tile     = {row[3] ^ y0[3], column[3] ^ x0[3]};
        return {lines[tile], row[2:1], column[2]};
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // Place {y, x} in the extended tile that one fill write puts into a bank.
    // Two source rows always land on an aligned pair of rows (or of columns
    // when swapped), and each half of that pair covers all eight banks.
    function automatic logic [5:0] fill_place(input logic half, input logic [2:0] bank,
                                              input logic [1:0] row_pair, input logic [2:0] code);
        logic [1:0] pair;
        logic [2:0] x;
        logic [2:0] y;
        if (code[2]) begin
            pair = row_pair ^ {2{code[1]}};
            y    = {half, bank[1] ^ pair[0], bank[2]};
            x    = {pair, bank[0]};
        end else begin
            pair = row_pair ^ {2{code[0]}};
            y    = {pair, bank[2]};
            x    = {half, bank[1] ^ pair[0], bank[0]};
        end
        return {y, x};
    endfunction

    // Source texel {sy, sx} of the neighbour tile for an extended place {y, x}.
    function automatic logic [5:0] fill_source(input logic [5:0] place, input logic [2:0] code);
        logic [2:0] a;
        logic [2:0] b;
        a = code[1] ? ~place[2:0] : place[2:0];
        b = code[0] ? ~place[5:3] : place[5:3];
        return code[2] ? {a, b} : {b, a};
    endfunction

    // PROBE REGISTER
    // A footprint is accepted when fp_valid is high and hold is low. Footprints
    // come at most every second cycle, and hold for the cycle after a probe
    // already tells whether the probe committed, so one register is enough.
    logic             accept;
    logic             commit;
    logic             probe_valid;
    logic [2:0]       probe_face;
    logic [3:0]       probe_need;
    logic [3:0][3:0]  probe_set;
    logic [3:0][9:0]  probe_key;             // {ex[6:4], ey}; the set gives ex[3:0]
    logic [11:0]      probe_src_face;
    logic [23:0]      probe_src_tx;
    logic [23:0]      probe_src_ty;
    logic [11:0]      probe_src_code;
    pixel_t           probe_pixel;

    logic [6:0] tile_x0;
    logic [6:0] tile_x1;
    logic [6:0] tile_y0;
    logic [6:0] tile_y1;

    assign accept  = fp_valid && !hold;
    assign tile_x0 = fp_x0[9:3];
    assign tile_y0 = fp_y0[9:3];
    assign tile_x1 = tile_x0 + 7'd1;
    assign tile_y1 = tile_y0 + 7'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            probe_valid <= 1'b0;
            hold        <= 1'b0;
        end else begin
            probe_valid <= !abandon && (accept || (probe_valid && !commit));
            hold        <= !abandon && probe_valid && !commit;
        end
    end

    logic probe_clk;

    // Probe gate. The probe fields have no reset and must not load in one, so
    // the gate has no reset term. Its enable comes from reset flops and is
    // known during a reset.
    wbe_clock_gate u_probe_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (probe_clk)
    );

    // The tag compare's fields hold on the free clock instead of the probe
    // gate. They start the cache's longest paths into the pin counts, and the
    // gate's deep subtree launched them 0.41 ns after the pin counts' clock.
    always_ff @(posedge clk) begin
        if (accept) begin
            probe_face   <= fp_face;
            probe_need   <= fp_tile_need;
            probe_set[0] <= set_index(tile_x0[3:0], tile_y0[3:0]);
            probe_set[1] <= set_index(tile_x1[3:0], tile_y0[3:0]);
            probe_set[2] <= set_index(tile_x0[3:0], tile_y1[3:0]);
            probe_set[3] <= set_index(tile_x1[3:0], tile_y1[3:0]);
            probe_key[0] <= {tile_x0[6:4], tile_y0};
            probe_key[1] <= {tile_x1[6:4], tile_y0};
            probe_key[2] <= {tile_x0[6:4], tile_y1};
            probe_key[3] <= {tile_x1[6:4], tile_y1};
        end
    end

    always_ff @(posedge probe_clk) begin
        probe_src_face          <= fp_src_face;
        probe_src_tx            <= fp_src_tx;
        probe_src_ty            <= fp_src_ty;
        probe_src_code          <= fp_src_code;
        probe_pixel.x0          <= fp_x0[3:0];
        probe_pixel.y0          <= fp_y0[3:0];
        probe_pixel.phx         <= fp_phx;
        probe_pixel.phy         <= fp_phy;
        probe_pixel.weight      <= fp_weight;
        probe_pixel.zone        <= fp_zone;
        probe_pixel.sof         <= fp_sof;
        probe_pixel.sol         <= fp_sol;
        probe_pixel.sob         <= fp_sob;
        probe_pixel.eob         <= fp_eob;
        probe_pixel.corner_mask <= fp_corner_mask;
        probe_pixel.corner_own  <= fp_corner_own;
        probe_pixel.corner_a    <= fp_corner_a;
        probe_pixel.corner_b    <= fp_corner_b;
    end

    // LINE STATE
    // Line {set, way}. The tag leaves out ex[3:0], which the set and ey fix.
    logic [63:0]       line_valid;
    logic [63:0]       line_present;
    /* verilator lint_off MULTIDRIVEN */
    logic [63:0][12:0] line_tag;             // a clock for each set
    logic [63:0][5:0]  line_pins;
    logic [15:0][5:0]  set_order;
    /* verilator lint_on MULTIDRIVEN */
    logic [63:0]       line_pinned;

    always_comb
        for (int line = 0; line < 64; line++)
            line_pinned[line] = line_pins[line] != 6'd0;

    // TAG LOOKUP
    // The four tiles of a footprint always fall into four different sets.
    // A probe with sof sees every line invalid, since the commit clears them.
    logic [3:0][3:0] way_match;
    logic [3:0]      tile_hit;
    logic [3:0][1:0] hit_way;

    always_comb begin
        for (int tile = 0; tile < 4; tile++) begin
            for (int way = 0; way < 4; way++)
                way_match[tile][way] = line_valid[{probe_set[tile], 2'(way)}] && !probe_pixel.sof
                                       && line_tag[{probe_set[tile], 2'(way)}] == {probe_face, probe_key[tile]};
            tile_hit[tile]   = |way_match[tile];
            hit_way[tile][1] = way_match[tile][3] || way_match[tile][2];
            hit_way[tile][0] = way_match[tile][3] || way_match[tile][1];
        end
    end

    // REPLACEMENT
    // The lowest invalid way, else the least recently used unpinned way if
    // no footprint has used its line in this output line or the one before,
    // else the most recently used unpinned way. A set that each output line
    // asks for more than four tiles then keeps most of them, where plain
    // LRU would refetch every one each line. The choice reads registered
    // state alone, so it settles beside the tag compare. The probe waits
    // only while all four ways of a needed set are pinned, and invalid
    // lines are never pinned.
    // A probe with sol judges on line_recent alone. Until it commits,
    // line_recent holds the previous output line's marks, while line_before
    // may still hold those of the line before that.
    logic [63:0]     line_recent;          // used since the last line start
    logic [63:0]     line_before;          // used in the line before it
    logic [3:0][1:0] victim_way;
    logic [3:0]      victim_ok;

    always_comb begin
        for (int tile = 0; tile < 4; tile++) begin
            logic [3:0] way_valid;
            logic [3:0] way_free;
            logic [3:0] way_stale;
            logic [3:0] oldest_free;
            logic [3:0] newest_free;
            logic [3:0] chosen;
            logic [5:0] order;
            order = set_order[probe_set[tile]];
            for (int way = 0; way < 4; way++) begin
                way_valid[way] = line_valid[{probe_set[tile], 2'(way)}] && !probe_pixel.sof;
                way_free[way]  = !line_pinned[{probe_set[tile], 2'(way)}];
                way_stale[way] = !line_recent[{probe_set[tile], 2'(way)}]
                                 && (probe_pixel.sol || !line_before[{probe_set[tile], 2'(way)}]);
            end
            for (int way = 0; way < 4; way++) begin
                oldest_free[way] = way_free[way];
                newest_free[way] = way_free[way];
                for (int other = 0; other < 4; other++) begin
                    if (other != way) begin
                        oldest_free[way] = oldest_free[way] && (!way_free[other] || older(order, way, other));
                        newest_free[way] = newest_free[way] && (!way_free[other] || older(order, other, way));
                    end
                end
            end
            chosen = (|(oldest_free & way_stale)) ? oldest_free : newest_free;
            if (!way_valid[0])
                victim_way[tile] = 2'd0;
            else if (!way_valid[1])
                victim_way[tile] = 2'd1;
            else if (!way_valid[2])
                victim_way[tile] = 2'd2;
            else if (!way_valid[3])
                victim_way[tile] = 2'd3;
            else
                victim_way[tile] = {chosen[3] || chosen[2], chosen[3] || chosen[1]};
            victim_ok[tile] = |way_free;
        end
    end

    // COMMIT
    logic [4:0]      queue_write;
    logic [4:0]      queue_read;
    logic            write_lap;
    logic            read_lap;
    logic            queue_empty;
    logic            queue_full;
    logic [3:0]      miss_write;
    logic [3:0]      miss_head;
    logic [3:0]      miss_count;
    logic            miss_room;
    logic [3:0]      tile_miss;
    logic [3:0][5:0] tile_line;
    logic            tiles_ready;

    assign queue_empty = queue_write == queue_read && write_lap == read_lap;
    assign queue_full  = queue_write == queue_read && write_lap != read_lap;
    assign miss_count  = miss_write - miss_head;
    assign miss_room   = miss_count <= 4'(MISS_DEPTH - 4);

    always_comb begin
        for (int tile = 0; tile < 4; tile++) begin
            tile_miss[tile] = probe_need[tile] && !tile_hit[tile];
            tile_line[tile] = {probe_set[tile], tile_hit[tile] ? hit_way[tile] : victim_way[tile]};
        end
    end

    // A probe with sof commits into an empty queue after the last fill, so
    // that the valid bits clear with no fill outstanding.
    assign tiles_ready = &(~probe_need | tile_hit | victim_ok);
    assign commit      = probe_valid && tiles_ready && !queue_full
                         && (tile_miss == 4'd0 || miss_room)
                         && (!probe_pixel.sof || (queue_empty && miss_count == 4'd0));

    // COMMIT GATE TERMS
    // The commit settles after the tag compare, too late for a gate enable.
    // Gates of the groups that it loads open on a probe with queue room
    // instead, and those of a set only when the probe covers that set.
    logic        commit_possible;
    logic [15:0] set_probed;

    assign commit_possible = probe_valid && !queue_full;

    always_comb
        for (int set = 0; set < 16; set++)
            set_probed[set] = probe_set[0] == 4'(set) || probe_set[1] == 4'(set)
                              || probe_set[2] == 4'(set) || probe_set[3] == 4'(set);

    // ISSUE HEAD
    logic [4:0]      head;
    logic [3:0]      head_need;
    logic [3:0][5:0] head_line;
    pixel_t          head_pixel;
    logic            head_ready;
    logic            start_read;
    logic            start_write;
    logic            fill_complete;
    logic            gather_full;
    logic            write_second;
    logic [1:0]      gather_row;
    logic [5:0]      fill_line;

    pixel_t          queue_pixel [QUEUE_DEPTH];   // from each entry's own registers
    logic [3:0][5:0] queue_line  [QUEUE_DEPTH];
    logic [3:0]      queue_need  [QUEUE_DEPTH];

    assign head       = queue_read;
    assign head_need  = queue_need[head];
    assign head_line  = queue_line[head];
    assign head_pixel = queue_pixel[head];

    always_comb begin
        head_ready = !queue_empty;
        for (int tile = 0; tile < 4; tile++)
            if (head_need[tile] && !line_present[head_line[tile]])
                head_ready = 1'b0;
    end

    // LINE UPDATE
    // A committed footprint pins its lines until its second read, so a line
    // with a fill in progress or a read pending is never chosen as victim.
    logic [63:0] line_alloc;
    logic [63:0] line_pin_add;
    logic [63:0] line_pin_drop;

    always_comb begin
        line_alloc    = '0;
        line_pin_add  = '0;
        line_pin_drop = '0;
        for (int tile = 0; tile < 4; tile++) begin
            if (commit && tile_miss[tile])
                line_alloc[tile_line[tile]] = 1'b1;
            if (commit && probe_need[tile])
                line_pin_add[tile_line[tile]] = 1'b1;
            if (issue_first && head_need[tile])
                line_pin_drop[head_line[tile]] = 1'b1;
        end
    end

    // An abandon clears every valid bit. Only a probe with sof can follow,
    // which ignores them anyway, and a fill already requested still
    // completes into its line.
    logic line_flag_clk;

    // line flag gate
    wbe_clock_gate u_line_flag_gate (
        .clk         (clk),
        .enable      (!rst_n || abandon || commit_possible || fill_complete),
        .test_enable (scan_en),
        .gated_clk   (line_flag_clk)
    );

    always_ff @(posedge line_flag_clk or negedge rst_n) begin
        if (!rst_n) begin
            line_valid   <= '0;
            line_present <= '0;
        end else begin
            for (int line = 0; line < 64; line++) begin
                line_valid[line]   <= !abandon && ((line_valid[line] && !(commit && probe_pixel.sof)) || line_alloc[line]);
                line_present[line] <= (line_present[line] && !line_alloc[line])
                                      || (fill_complete && fill_line == 6'(line));
            end
        end
    end

    // LINE USE
    // A commit marks the lines of its footprint, and a commit with sol first
    // moves the marks to line_before. No other probe commits while a probe
    // with sol waits, so line_before can take the marks in each of its
    // cycles and needs no hold logic. Marks left from an abandoned frame do
    // no harm, since its lines are invalid and each line of the new frame is
    // marked when it is allocated.
    logic line_before_clk;

    // line before gate
    wbe_clock_gate u_line_before_gate (
        .clk         (clk),
        .enable      (!rst_n || (commit_possible && probe_pixel.sol)),
        .test_enable (scan_en),
        .gated_clk   (line_before_clk)
    );

    always_ff @(posedge line_flag_clk or negedge rst_n) begin
        if (!rst_n)
            line_recent <= '0;
        else
            line_recent <= (line_recent & ~{64{commit && probe_pixel.sol}}) | line_pin_add;
    end

    always_ff @(posedge line_before_clk or negedge rst_n) begin
        if (!rst_n)
            line_before <= '0;
        else
            line_before <= line_recent;
    end

    // SET STATE
    // Way 0 starts as the oldest. Hits and new lines become the most recent.
    // A pin is dropped at the head's second read, from a queue entry that is
    // too deep for a gate, so the pin counts open on every second read. An
    // abandon empties the queue and clears every pin.
    for (genvar set = 0; set < 16; set++) begin : g_set
        logic set_clk;
        logic pin_clk;

        // tag and recency gate
        wbe_clock_gate u_gate (
            .clk         (clk),
            .enable      (!rst_n || (commit_possible && set_probed[set])),
            .test_enable (scan_en),
            .gated_clk   (set_clk)
        );

        // pin count gate
        wbe_clock_gate u_pin_gate (
            .clk         (clk),
            .enable      (!rst_n || abandon || issue_first || (commit_possible && set_probed[set])),
            .test_enable (scan_en),
            .gated_clk   (pin_clk)
        );

        always_ff @(posedge set_clk)
            for (int tile = 0; tile < 4; tile++)
                for (int way = 0; way < 4; way++)
                    if (commit && tile_miss[tile] && tile_line[tile] == {4'(set), 2'(way)})
                        line_tag[{4'(set), 2'(way)}] <= {probe_face, probe_key[tile]};

        always_ff @(posedge set_clk or negedge rst_n) begin
            if (!rst_n) begin
                set_order[set] <= '1;
            end else begin
                for (int tile = 0; tile < 4; tile++)
                    if (commit && probe_need[tile] && probe_set[tile] == 4'(set))
                        set_order[set] <= touch(set_order[set], tile_line[tile][1:0]);
            end
        end

        always_ff @(posedge pin_clk or negedge rst_n) begin
            if (!rst_n) begin
                for (int way = 0; way < 4; way++)
                    line_pins[{4'(set), 2'(way)}] <= '0;
            end else if (abandon) begin
                for (int way = 0; way < 4; way++)
                    line_pins[{4'(set), 2'(way)}] <= '0;
            end else begin
                for (int way = 0; way < 4; way++)
                    line_pins[{4'(set), 2'(way)}] <= line_pins[{4'(set), 2'(way)}]
                                                     + {5'd0, line_pin_add[{4'(set), 2'(way)}]}
                                                     - {5'd0, line_pin_drop[{4'(set), 2'(way)}]};
            end
        end
    end

    // FOOTPRINT QUEUE
    // An abandon empties the queue behind a head whose second read is under
    // way, which leaves in this cycle.
    logic [4:0] queue_read_next;
    logic       read_lap_next;

    always_comb begin
        queue_read_next = queue_read;
        read_lap_next   = read_lap;
        if (issue_first) begin
            queue_read_next = (queue_read == 5'(QUEUE_DEPTH - 1)) ? 5'd0 : queue_read + 5'd1;
            read_lap_next   = read_lap ^ (queue_read == 5'(QUEUE_DEPTH - 1));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= '0;
            queue_read  <= '0;
            write_lap   <= 1'b0;
            read_lap    <= 1'b0;
        end else begin
            if (abandon) begin
                queue_write <= queue_read_next;
                write_lap   <= read_lap_next;
            end else if (commit) begin
                queue_write <= (queue_write == 5'(QUEUE_DEPTH - 1)) ? 5'd0 : queue_write + 5'd1;
                write_lap   <= write_lap ^ (queue_write == 5'(QUEUE_DEPTH - 1));
            end
            queue_read <= queue_read_next;
            read_lap   <= read_lap_next;
        end
    end

    // A queue entry opens on the write pointer while a probe is in the stage,
    // and the commit stays in its hold logic.
    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue_entry
        logic entry_clk;

        // entry gate
        wbe_clock_gate u_gate (
            .clk         (clk),
            .enable      (!rst_n || (probe_valid && queue_write == 5'(entry))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        pixel_t          pixel;
        logic [3:0][5:0] line;
        logic [3:0]      need;

        always_ff @(posedge entry_clk) begin
            if (commit && queue_write == 5'(entry)) begin
                pixel <= probe_pixel;
                line  <= tile_line;
                need  <= probe_need;
            end
        end

        assign queue_pixel[entry] = pixel;
        assign queue_line[entry]  = line;
        assign queue_need[entry]  = need;
    end

    // MISS QUEUE
    // Misses enter in tile order. Entries from miss_head up to miss_request
    // are on the bus in that order, the rest wait for the address channel.
    // An abandon drops those that wait.
    logic [3:0]      miss_request;
    logic [3:0][3:0] miss_slot;
    logic [5:0]      miss_line [MISS_DEPTH];
    logic [2:0]      miss_face [MISS_DEPTH];
    logic [5:0]      miss_tx   [MISS_DEPTH];
    logic [5:0]      miss_ty   [MISS_DEPTH];
    logic [2:0]      miss_code [MISS_DEPTH];
    logic [2:0]      fill_code;

    always_comb begin
        logic [3:0] slot;
        slot = miss_write;
        for (int tile = 0; tile < 4; tile++) begin
            miss_slot[tile] = slot;
            slot = slot + {3'd0, tile_miss[tile]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            miss_write   <= '0;
            miss_request <= '0;
            miss_head    <= '0;
        end else begin
            if (abandon)
                miss_write <= miss_request + 4'(tile_req_valid && tile_req_ready);
            else if (commit)
                miss_write <= miss_write + 4'(tile_miss[0]) + 4'(tile_miss[1]) + 4'(tile_miss[2]) + 4'(tile_miss[3]);
            if (tile_req_valid && tile_req_ready)
                miss_request <= miss_request + 4'd1;
            if (fill_complete)
                miss_head <= miss_head + 4'd1;
        end
    end

    // The entries share one gate and keep the exact write in their hold
    // logic, so the fill requests keep their cycles.
    logic miss_clk;

    // miss queue gate
    wbe_clock_gate u_miss_gate (
        .clk         (clk),
        .enable      (!rst_n || commit_possible),
        .test_enable (scan_en),
        .gated_clk   (miss_clk)
    );

    always_ff @(posedge miss_clk) begin
        for (int tile = 0; tile < 4; tile++) begin
            if (commit && tile_miss[tile]) begin
                miss_line[miss_slot[tile][2:0]] <= tile_line[tile];
                miss_face[miss_slot[tile][2:0]] <= probe_src_face[3*tile +: 3];
                miss_tx[miss_slot[tile][2:0]]   <= probe_src_tx[6*tile +: 6];
                miss_ty[miss_slot[tile][2:0]]   <= probe_src_ty[6*tile +: 6];
                miss_code[miss_slot[tile][2:0]] <= probe_src_code[3*tile +: 3];
            end
        end
    end

    assign tile_req_valid = miss_request != miss_write;
    assign tile_req_face  = miss_face[miss_request[2:0]];
    assign tile_req_tx    = miss_tx[miss_request[2:0]];
    assign tile_req_ty    = miss_ty[miss_request[2:0]];
    assign fill_line      = miss_line[miss_head[2:0]];
    assign fill_code      = miss_code[miss_head[2:0]];

    // FILL GATHER
    // Eight beats hold two source rows. Each texel is stored in the slot of
    // the write half and bank that it goes to, {half, bank}.
    logic [15:0][29:0] gather;
    logic [2:0]        gather_beat;
    logic              beat_take;

    assign tile_beat_ready = !gather_full;
    assign beat_take       = tile_beat_valid && !gather_full;

    logic gather_clk;

    // gather gate
    wbe_clock_gate u_gather_gate (
        .clk         (clk),
        .enable      (!rst_n || beat_take),
        .test_enable (scan_en),
        .gated_clk   (gather_clk)
    );

    /* verilator lint_off UNUSEDSIGNAL */
    always_ff @(posedge gather_clk) begin
        if (beat_take) begin
            for (int slot = 0; slot < 16; slot++) begin
                logic [5:0] source;
                source = fill_source(fill_place(slot[3], slot[2:0], gather_row, fill_code), fill_code);
                if ({source[3], source[2:1]} == gather_beat)
                    gather[slot] <= tile_beat_err ? 30'd0 : (source[0] ? tile_beat_texels[59:30] : tile_beat_texels[29:0]);
            end
        end
    end
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gather_beat  <= '0;
            gather_row   <= '0;
            gather_full  <= 1'b0;
            write_second <= 1'b0;
        end else begin
            if (beat_take) begin
                gather_beat <= gather_beat + 3'd1;
                if (gather_beat == 3'd7)
                    gather_full <= 1'b1;
            end
            if (start_write) begin
                write_second <= !write_second;
                if (write_second) begin
                    gather_full <= 1'b0;
                    gather_row  <= gather_row + 2'd1;
                end
            end
        end
    end

    assign fill_complete = start_write && write_second && gather_row == 2'd3;

    // BANK SCHEDULE
    // The second read always follows the first. Between footprints a full
    // gather buffer writes first, else the head reads when its tiles are
    // present and the FIFO has credit, unless its frame is abandoned.
    assign start_write = !issue_first && gather_full;
    assign start_read  = !issue_first && !gather_full && head_ready && fifo_credit && !abandon;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_first <= 1'b0;
            bank_men    <= '0;
            bank_ren    <= '0;
            bank_wen    <= '0;
        end else begin
            issue_first <= start_read;
            bank_men    <= {8{issue_first || start_read || start_write}};
            bank_ren    <= {8{issue_first || start_read}};
            bank_wen    <= {8{start_write}};
        end
    end

    // BANK ADDRESSES
    // A read starts only with FIFO credit, and the head's readiness is too deep
    // for a gate, so the address gate opens on the credit and keeps the exact
    // choice in the hold logic.
    logic [7:0][29:0] write_texel;
    logic             address_clk;
    logic             write_clk;

    // address gate
    wbe_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (!rst_n || issue_first || gather_full || fifo_credit),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    // write data gate, with no reset term, since the write data has none
    wbe_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (start_write),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    /* verilator lint_off UNUSEDSIGNAL */
    always_ff @(posedge address_clk) begin
        for (int bank = 0; bank < 8; bank++) begin
            if (start_write) begin
                logic [5:0] place;
                place = fill_place(write_second, 3'(bank), gather_row, fill_code);
                bank_addr[9*bank +: 9] <= {fill_line, place[5:4], place[2]};
            end else if (issue_first || start_read) begin
                bank_addr[9*bank +: 9] <= read_word(3'(bank), issue_first, head_pixel.x0, head_pixel.y0, head_line);
            end
        end
    end
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge write_clk)
        for (int bank = 0; bank < 8; bank++)
            write_texel[bank] <= gather[{write_second, 3'(bank)}];

    always_comb
        for (int bank = 0; bank < 8; bank++)
            bank_wdata[32*bank +: 32] = {2'b00, write_texel[bank]};

    // PIXEL SIDEBAND
    // The head stays in the queue until its second read, so its fields are
    // stable in the cycle of the first read.
    assign fifo_reserve      = issue_first;
    assign issue_x0          = head_pixel.x0[1:0];
    assign issue_y0          = head_pixel.y0[1:0];
    assign issue_phx         = head_pixel.phx;
    assign issue_phy         = head_pixel.phy;
    assign issue_weight      = head_pixel.weight;
    assign issue_zone        = head_pixel.zone;
    assign issue_sof         = head_pixel.sof;
    assign issue_sol         = head_pixel.sol;
    assign issue_sob         = head_pixel.sob;
    assign issue_eob         = head_pixel.eob;
    assign issue_corner_mask = head_pixel.corner_mask;
    assign issue_corner_own  = head_pixel.corner_own;
    assign issue_corner_a    = head_pixel.corner_a;
    assign issue_corner_b    = head_pixel.corner_b;

    // STATUS
    // A pixel reaches the FIFO 17 cycles after its first read. A credit wait
    // of a band's first pixel is no stall of the band before, whose pixels
    // have all issued, and comes before the band's own figure starts.
    logic [4:0] flight;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flight       <= '0;
            credit_stall <= 1'b0;
            band_start   <= 1'b0;
            fill_done    <= 1'b0;
        end else begin
            if (start_read)
                flight <= 5'd18;
            else if (flight != 5'd0)
                flight <= flight - 5'd1;
            credit_stall <= !issue_first && !gather_full && head_ready && !fifo_credit && !head_pixel.sob;
            band_start   <= start_read && head_pixel.sob;
            fill_done    <= fill_complete;
        end
    end

    assign engine_busy  = probe_valid || !queue_empty || miss_count != 4'd0 || flight != 5'd0;
    assign flight_empty = flight == 5'd0;

    // ASSERTIONS
    // footprints at most every second cycle
    assert property (@(posedge clk) disable iff (!rst_n) !(accept && probe_valid && !commit));
    // beats only for requested fills
    assert property (@(posedge clk) disable iff (!rst_n) !(tile_beat_valid && miss_head == miss_request));
    // pinned lines are never reallocated
    assert property (@(posedge clk) disable iff (!rst_n) (line_alloc & line_pinned) == 64'd0);
    // the second read finds the tiles still present
    assert property (@(posedge clk) disable iff (!rst_n) !(issue_first && !head_ready));

endmodule

`default_nettype wire
