`timescale 1ns/1ps

module wbe_tb_axi_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  int          pattern,
  input  logic        arvalid,
  output logic        arready,
  input  logic [31:0] araddr,
  input  logic [7:0]  arlen,
  output logic        rvalid,
  input  logic        rready,
  output logic [63:0] rdata,
  output logic [1:0]  rresp,
  output logic        rlast
);

  localparam int GRID_WORDS = 8192;   // node (i, j) at 128 j + i
  localparam int TILE_BEATS = 32;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef struct {
    longint address;
    int     last_beat;
    int     beat;
    bit     tile;
    bit     faulty;
    longint ready_at;
    real    requested_at;
  } burst_t;

  // CASE
  logic [63:0] grid [GRID_WORDS];
  longint face_base [6];
  longint grid_base = 0;
  int face_size = 9;
  int width = 0;
  int height = 0;

  // CONTROL
  bit live = 1'b0;                    // core reset has acted
  int latency = 24;                   // cycles from AR to the first beat
  int latency_spread = 0;
  int ar_stall = 0;                   // ARREADY high in one of ar_stall + 1 cycles
  int r_gap = 0;                      // RVALID high in one of r_gap + 1 cycles
  bit inject = 1'b0;                  // error beats on every third tile burst and every grid row
  bit hold_data = 1'b0;               // no R beat while set

  // COUNTS
  int errors = 0;
  int tile_requests = 0;
  int tile_fills = 0;
  int grid_requests = 0;
  int tiles_outstanding = 0;
  int rows_outstanding = 0;
  int faulty_bursts = 0;
  int faulty_pending = 0;
  int reads_since_reset = 0;          // AR handshakes since core reset
  longint first_read = -1;            // address of the first of them

  // Tile bursts of each engine frame, which starts with its grid row 0
  bit check_resident = 1'b0;          // refills of a one-face frame judged
  bit frame_open = 1'b0;
  int frame_tiles [longint];          // tile address to the number of its last fill
  int frame_fills = 0;
  int frame_refills = 0;
  int frame_face = -1;                // face of every fill so far, -2 once they differ
  int set_fills [16];
  int set_evicted [16];               // number of the last fill that found its set full
  int fills_by_frame [$];
  int refills_by_frame [$];

  burst_t bursts [$];
  real fill_requested [$];            // AR and last beat of each tile fill, ns
  real fill_returned [$];
  longint cycle = 0;
  logic arvalid_seen = 1'b0;
  logic arready_seen = 1'b0;
  logic [31:0] araddr_seen = '0;
  logic [7:0] arlen_seen = '0;

  initial
    void'($value$plusargs("axi_latency=%d", latency));

  function automatic void fail(input string message);
    $display("BENCH FAIL %0.1f ns axi: %s", $realtime, message);
    errors++;
  endfunction

  // tile fills requested and returned within a window
  function automatic int fills_within(input real from, input real to);
    int count;
    count = 0;
    foreach (fill_requested[i])
      if (fill_requested[i] >= from && fill_returned[i] <= to)
        count++;
    return count;
  endfunction

  task automatic load(input string folder, input logic [31:0] params [16]);
    for (int i = 0; i < GRID_WORDS; i++)
      grid[i] = '0;
    $readmemh({folder, "grid.hex"}, grid);
    width = int'(params[0]);
    height = int'(params[1]);
    face_size = int'(params[3]);
    for (int face = 0; face < 6; face++)
      face_base[face] = longint'(params[4 + face]);
    grid_base = longint'(params[10]);
    frame_open = 1'b0;
    new_frame();
    fills_by_frame.delete();
    refills_by_frame.delete();
  endtask

  function automatic void new_frame();
    frame_fills = 0;
    frame_refills = 0;
    frame_face = -1;
    frame_tiles.delete();
    for (int set = 0; set < 16; set++) begin
      set_fills[set] = 0;
      set_evicted[set] = 0;
    end
  endfunction

  // cache set of a tile inside its face
  function automatic int set_index(input int tile_x, input int tile_y);
    logic [3:0] x;
    logic [3:0] y;
    logic [3:0] set;
    x = 4'(tile_x);
    y = 4'(tile_y);
    set[0] = x[0] ^ y[3];
    set[1] = x[1] ^ y[2] ^ y[3];
    set[2] = x[2] ^ y[0] ^ y[1] ^ y[3];
    set[3] = x[3] ^ y[1];
    return int'(set);
  endfunction

  // Lines are invalid from a frame start on and fill invalid ways first, so
  // a tile leaves the cache only to a fill that finds its set full. Extension
  // tiles come from other faces and fall into other sets, so the rule is
  // applied while every fill of the frame is from one face.
  function automatic void note_fill(input longint address, input int face);
    int tiles;
    int tile;
    int set;
    int evicted_before;
    tiles = (1 << face_size) / 8;
    tile = int'((address - face_base[face]) / 256);
    set = set_index(tile % tiles, tile / tiles);
    frame_fills++;
    if (frame_face == -1)
      frame_face = face;
    else if (frame_face != face)
      frame_face = -2;
    evicted_before = set_evicted[set];
    set_fills[set]++;
    if (set_fills[set] > 4)
      set_evicted[set] = frame_fills;
    if (frame_tiles.exists(address)) begin
      frame_refills++;
      if (check_resident && frame_face >= 0 && evicted_before <= frame_tiles[address])
        fail($sformatf("tile at %h filled again in set %0d with no fill since that found the set full",
                       address, set));
    end
    frame_tiles[address] = frame_fills;
  endfunction

  function automatic int outstanding();
    return bursts.size();
  endfunction

  // TEST PATTERN
  function automatic logic [31:0] texel(input int face, input int x, input int y);
    int red;
    int green;
    int blue;
    red = (3 * x + 5 * y + 170 * face + 37 * pattern) & 1023;
    green = ((7 * x) ^ (11 * y) ^ (64 * face) ^ (5 * pattern)) & 1023;
    blue = (3 * (x * y + 13 * face + 101 * pattern)) & 1023;
    return {2'b00, blue[9:0], green[9:0], red[9:0]};
  endfunction

  function automatic longint face_bytes();
    longint tiles;
    tiles = longint'(1 << face_size) / 8;
    return 256 * tiles * tiles;
  endfunction

  function automatic int face_at(input longint address);
    for (int face = 0; face < 6; face++)
      if (address >= face_base[face] && address < face_base[face] + face_bytes())
        return face;
    return -1;
  endfunction

  function automatic bit in_grid(input longint address);
    return address >= grid_base && address < grid_base + 1024 * (height / 16 + 1);
  endfunction

  function automatic logic [63:0] memory_word(input longint address);
    int face;
    longint offset;
    int tiles;
    int tile;
    int texel_index;
    int x;
    int y;
    face = face_at(address);
    if (face >= 0) begin
      tiles = (1 << face_size) / 8;
      offset = address - face_base[face];
      tile = int'(offset / 256);
      texel_index = int'((offset % 256) / 4);
      x = 8 * (tile % tiles) + texel_index % 8;
      y = 8 * (tile / tiles) + texel_index / 8;
      return {texel(face, x + 1, y), texel(face, x, y)};
    end
    if (in_grid(address)) begin
      offset = address - grid_base;
      if ((offset % 1024) / 8 < 128)
        return grid[128 * int'(offset / 1024) + int'((offset % 1024) / 8)];
    end
    return '0;
  endfunction

  // AR CHECKS
  task automatic accept(input logic [31:0] address, input logic [7:0] length);
    burst_t burst;
    longint offset;
    burst.address = longint'(address);
    burst.last_beat = int'(length);
    burst.beat = 0;
    burst.tile = 1'b0;
    burst.faulty = 1'b0;
    burst.ready_at = cycle + latency + (latency_spread > 0 ? $urandom_range(latency_spread) : 0);
    burst.requested_at = $realtime;
    if (reads_since_reset == 0)
      first_read = burst.address;
    reads_since_reset++;

    if (address[2:0] != 3'b000)
      fail($sformatf("ARADDR %h not aligned to the bus width", address));
    if ((address & 32'hFFF) + (int'(length) + 1) * 8 > 4096)
      fail($sformatf("burst at %h of %0d beats crosses 4 KB", address, int'(length) + 1));

    if (face_at(burst.address) >= 0) begin
      offset = burst.address - face_base[face_at(burst.address)];
      if (offset % 256 != 0)
        fail($sformatf("tile burst at %h not on a tile", address));
      if (int'(length) != TILE_BEATS - 1)
        fail($sformatf("tile burst at %h with ARLEN %0d", address, length));
      burst.tile = 1'b1;
      tile_requests++;
      note_fill(burst.address, face_at(burst.address));
      tiles_outstanding++;
      if (tiles_outstanding > 4)
        fail($sformatf("%0d tile fills outstanding", tiles_outstanding));
      if (inject && tile_requests % 3 == 0) begin
        burst.faulty = 1'b1;
        faulty_bursts++;
        faulty_pending++;
      end
    end else if (in_grid(burst.address)) begin
      offset = burst.address - grid_base;
      if (offset % 1024 != 0)
        fail($sformatf("grid burst at %h not at a row start", address));
      if (int'(length) != width / 16)
        fail($sformatf("grid burst at %h with ARLEN %0d for %0d nodes", address, length, width / 16 + 1));
      grid_requests++;
      if (offset == 0) begin
        if (frame_open) begin
          fills_by_frame.push_back(frame_fills);
          refills_by_frame.push_back(frame_refills);
        end
        frame_open = 1'b1;
        new_frame();
      end
      rows_outstanding++;
      if (rows_outstanding > 3)
        fail($sformatf("%0d grid rows outstanding", rows_outstanding));
      if (inject) begin
        burst.faulty = 1'b1;
        faulty_bursts++;
        faulty_pending++;
      end
    end else begin
      fail($sformatf("read at %h outside the faces and the grid", address));
    end

    bursts.push_back(burst);
  endtask

  // ARESETn is core_rst_n, so the interconnect port drops every burst with it
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bursts.delete();
      faulty_pending = 0;
      tiles_outstanding = 0;
      rows_outstanding = 0;
      reads_since_reset = 0;
      first_read = -1;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      rresp <= OKAY;
      rdata <= '0;
      arvalid_seen = 1'b0;
    end else if (!live) begin
      arready <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      cycle++;

      if ($isunknown(arvalid) || $isunknown(rready))
        fail("ARVALID or RREADY unknown");
      else if (arvalid && $isunknown({araddr, arlen}))
        fail("ARADDR or ARLEN unknown with ARVALID");

      if (arvalid_seen && !arready_seen) begin
        if (!arvalid)
          fail($sformatf("ARVALID dropped before ARREADY at %h", araddr_seen));
        else if (araddr != araddr_seen || arlen != arlen_seen)
          fail($sformatf("AR changed from %h/%0d while waiting", araddr_seen, arlen_seen));
      end
      arvalid_seen = arvalid;
      arready_seen = arready;
      araddr_seen = araddr;
      arlen_seen = arlen;

      if (arvalid && arready)
        accept(araddr, arlen);

      if (rvalid && rready) begin
        if (rlast) begin
          if (bursts[0].tile) begin
            tile_fills++;
            tiles_outstanding--;
            fill_requested.push_back(bursts[0].requested_at);
            fill_returned.push_back($realtime);
          end else begin
            rows_outstanding--;
          end
          if (bursts[0].faulty)
            faulty_pending--;
          void'(bursts.pop_front());
        end else begin
          bursts[0].beat++;
        end
      end

      if (!rvalid || rready) begin
        if (bursts.size() > 0 && cycle >= bursts[0].ready_at && !hold_data &&
            (r_gap == 0 || $urandom_range(r_gap) == 0)) begin
          rvalid <= 1'b1;
          rlast <= bursts[0].beat == bursts[0].last_beat;
          if (bursts[0].faulty && (bursts[0].beat == 5 || bursts[0].beat == 17 ||
                                   (!bursts[0].tile && bursts[0].beat == 2))) begin
            rresp <= SLVERR;
            rdata <= {$urandom, $urandom};
          end else begin
            rresp <= OKAY;
            rdata <= memory_word(bursts[0].address + 8 * bursts[0].beat);
          end
        end else begin
          rvalid <= 1'b0;
          rlast <= 1'($urandom);
          rresp <= 2'($urandom);
          rdata <= {$urandom, $urandom};
        end
      end

      arready <= ar_stall == 0 || $urandom_range(ar_stall) == 0;
    end
  end

  // no request while the manager is in reset
  always @(posedge clk)
    if (live && !rst_n && (arvalid !== 1'b0 || rready !== 1'b0))
      fail($sformatf("ARVALID %b and RREADY %b during core reset", arvalid, rready));

endmodule
