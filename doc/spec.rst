Sabine-WBE specification
========================

Sabine-WBE is the warp-and-blend engine of a dome projector processor. For
each output pixel it interpolates a calibration grid to a view direction,
projects the direction onto a cube face, reads a 4x4 texel footprint through a
tile cache, filters it bicubically, and applies edge blend, a per-zone colour
matrix and per-channel output curves. Pixels cross into the pixel clock through
a two-port FIFO and leave as 30-bit RGB with HS, VS and DE. The processor has
two engines, one per projector output.

The block is one flat level, ``wbe``, in IHP SG13G2. From release 3.0 the
core clock runs at 142.9 MHz (7.000 ns). Releases 1.0 to 2.0 ran it at
125 MHz (8.000 ns). The sizing parameter ``TAPS_PER_CYCLE`` is 8. The RTL is
frozen: from here an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

Sections marked *contract* are fixed decisions that the RTL, the reference
model and the testbench follow. What is seen at the ports and registers is
given in full in *Sabine-WBE interface*, and what the chip team needs in
*Sabine-WBE integration notes*.

Operation
---------

We describe one frame in normal operation first. Software writes the frame
size, the grid and face base addresses, the face size, the colour matrices and
the curves, then sets ``CTRL.enable`` and ``VID_CTRL.on``. The pixel side
starts its timing at the vertical front porch and sends a frame token at once,
and after that one at the start of every vertical blanking period. The core
starts a frame at each token.

A frame is made in bands of 16 lines, one grid cell high, so a band needs
exactly two grid rows. The grid fetch keeps the node memory one row ahead.
While band ``b`` is made from rows ``b`` and ``b + 1``, row ``b + 2`` is read
into the third row slot, and three rows of 65 nodes take 195 of the memory's
256 words.

Pixels enter the front end in raster order, one every second cycle. For each
pixel the front end interpolates the four nodes of its cell, selects the face,
projects the direction and forms the footprint with its tiles, edge remapping
and corner taps. The tag probe looks up the footprint's tiles, puts the
footprint into the footprint queue and issues a fill at once for every tile
that is missing. The issue stage takes the head of the queue when all its
tiles are present and the FIFO has credit for it, and reads the banks twice.
From there the pixel passes tap alignment, the filter, blend, the matrix and
the curves without a stall and is written into the FIFO 17 cycles after its
first bank read.

The pixel side reads one word for each active pixel and sends it out with HS,
VS and DE. During an active line an engine that hits in the cache makes words
faster than the display takes them (71.4 against 65 million a second), so the
FIFO stays full and the issue stage waits for credit. Misses draw on the
FIFO, which refills in blanking. At release 2.0's 125 MHz the engine made
62.5 million words a second, and the FIFO drained a little over every active
line. The margins are derived under Throughput budgets.

The special cases depart from this flow as follows:

- A miss only delays issue. The footprint waits in the queue while its fill
  runs, and the front end is held only when the footprint queue or the miss
  queue is full, or when all ways of a needed set are pinned.
- A footprint across a face edge or corner takes its taps from extension
  tiles, which are filled rotated into the face's coordinates, so it costs the
  same two bank reads as any other.
- When the FIFO is empty at an active pixel, the pixel side sends black, flags
  the underflow and waits for the start of the next frame.
- A frame token that arrives before the frame is finished abandons it, and the
  new frame starts as soon as the old frame's issued pixels are written.
- Each reset clears its own domain, and the other domains recover as
  described under Resets.

Pixel arithmetic (contract)
---------------------------

All arithmetic is on integers. ``>>>`` is an arithmetic (floor) shift of a
signed value, ``>>`` a shift of an unsigned one. Clamping is to the stated
closed range.

Grid nodes
~~~~~~~~~~

The grid has one node per 16x16 pixels: ``W/16 + 1`` columns and ``H/16 + 1``
rows for a frame of ``W`` x ``H`` pixels (65 x 49 at 1024x768). Node ``(i, j)``
sits on pixel ``(16 i, 16 j)``. A node is one 64-bit word:

===========  =======  ==========================================
bits         field    format
===========  =======  ==========================================
[15:0]       dx       signed 16-bit direction component
[31:16]      dy       signed 16-bit
[47:32]      dz       signed 16-bit
[59:48]      weight   unsigned 12-bit blend weight (4095 is 1.0)
[63:60]      zone     overlap zone 0 to 15
===========  =======  ==========================================

Node ``(i, j)`` is at byte address ``GRID_BASE + 1024 j + 8 i`` in external
memory. ``GRID_BASE`` is 1 KB aligned, so a row of up to 65 nodes (520 bytes)
never crosses a 4 KB boundary and is read as one burst.

Interpolation
~~~~~~~~~~~~~

Pixel ``(px, py)`` lies in cell ``cx = px >> 4``, ``cy = py >> 4`` with
fractions ``fx = px & 15``, ``fy = py & 15``. With ``n00 = node(cx, cy)``,
``n10 = node(cx+1, cy)``, ``n01 = node(cx, cy+1)``, ``n11 = node(cx+1, cy+1)``,
each direction component ``k`` is::

    a = n00.k * (16 - fx) + n10.k * fx
    b = n01.k * (16 - fx) + n11.k * fx
    d.k = a * (16 - fy) + b * fy          # 24-bit signed, exact

The blend weight is the same sum on the unsigned weights, rounded::

    w = (a_w * (16 - fy) + b_w * fy + 128) >> 8    # 0 to 4095

The zone is the nearest node's: column ``cx`` if ``fx < 8`` else ``cx + 1``,
row ``cy`` if ``fy < 8`` else ``cy + 1``.

Face selection
~~~~~~~~~~~~~~

The major axis is X if ``|dx| >= |dy|`` and ``|dx| >= |dz|``, else Y if
``|dy| >= |dz|``, else Z. The face is positive when that component is ``>= 0``.
Faces and their face-plane axes follow the usual cube-map convention:

====  ======  ======  ======  =====
face  name    sc      tc      ma
====  ======  ======  ======  =====
0     +X      -dz     -dy     dx
1     -X      +dz     -dy     dx
2     +Y      +dx     +dz     dy
3     -Y      +dx     -dz     dy
4     +Z      +dx     -dy     dz
5     -Z      -dx     -dy     dz
====  ======  ======  ======  =====

Projection
~~~~~~~~~~

Faces are ``N`` x ``N`` texels with ``N = 2^n`` and ``n = FACE_SIZE`` (3 to
9). With ``m = |ma|`` (24 bits unsigned):

- If ``m = 0`` the face is 0 and ``u64 = v64 = 32 N``.
- ``lz`` is the left shift that puts ``mn = m << lz`` into ``[2^23, 2^24)``.
- ``r = floor(2^47 / mn)``, in ``(2^23, 2^24]`` (25 bits). This is the
  pipelined reciprocal.
- ``ps = (sc << lz) * r`` and ``pt = (tc << lz) * r`` (signed).
- ``u64 = (ps + 2^47) >> (42 - n)``, clamped to ``[0, 64 N - 1]``; ``v64``
  likewise from ``pt``. These are face coordinates in texels with 6 fraction
  bits; texel ``x`` covers ``[x, x+1)``, so its centre is ``x + 0.5``.

Footprint
~~~~~~~~~

``p = u64 - 32`` (signed). The top-left tap is ``x0 = (p >>> 6) - 1`` and
the horizontal phase is ``phx = p & 63``; ``y0`` and ``phy`` likewise from
``v64``. The footprint is the 16 taps ``(x0 + i, y0 + j)``, ``i, j = 0..3``,
tap index ``4 j + i``. Taps range over ``[-2, N + 1]`` in extended face
coordinates.

Face edges
~~~~~~~~~~

A tap outside ``[0, N-1]`` on one axis only is a texel of the neighbour face.
The neighbour face is folded flat across the shared edge into the plane of the
current face, and the extended texel is the neighbour texel that then lies in
its place. Geometrically: for an extended texel beyond the edge ``sc = -1`` at
distance ``e`` (in face-plane units, texel centre ``sc = 2 (x + 0.5)/N - 1``,
``e = -1 - sc``), the cube-surface point is ``ma_axis (1 - e) - sc_axis +
tc * tc_axis``; its projection onto the neighbour face gives the texel. The
other three edges are alike. The mapping of a whole 8x8 tile of extended
coordinates onto a tile of the neighbour face is one of the eight rotations
and reflections of the square, and is listed for all 24 face sides (12 edges)
in the edge table below.

Corners
~~~~~~~

A tap outside ``[0, N-1]`` on both axes lies beyond a cube corner. Every such
tap takes one value per channel, the mean of the three texels that meet at
that corner::

    own = (cx, cy)    with cx = 0 if x < 0 else N - 1, cy likewise
    A   = (x < 0 ? -1 : N, cy)      # neighbour across the vertical edge
    B   = (cx, y < 0 ? -1 : N)      # neighbour across the horizontal edge
    corner = ((own + A + B) * 683) >> 11

All three lie inside the footprint whenever a corner tap does. With ``N >= 8``
a footprint meets at most one corner.

Texels
~~~~~~

A texel is a 32-bit word: ``[9:0]`` R, ``[19:10]`` G, ``[29:20]`` B, ``[31:30]``
unused. Face ``f`` is stored as 8x8 tiles, tile ``(tx, ty)`` at
``FACE_BASE[f] + 256 (ty * N/8 + tx)``, texels in raster order inside the tile
(texel ``(x, y)`` at byte ``4 (8 y + x)``). ``FACE_BASE`` is 256-byte aligned. A
64-bit beat carries two texels, the even one in the low half.

Bicubic filter
~~~~~~~~~~~~~~

Catmull-Rom weights with 10 fraction bits, from a 6-bit phase ``f``::

    W0 = -f^3 + 128 f^2 - 4096 f
    W2 = -3 f^3 + 256 f^2 + 4096 f
    W3 = f^3 - 64 f^2
    w0 = (W0 + 256) >>> 9 ; w2 = (W2 + 256) >>> 9 ; w3 = (W3 + 256) >>> 9
    w1 = 1024 - w0 - w2 - w3

Per channel, with ``T[j][i]`` the tap of row ``j``, column ``i`` (after corner
replacement)::

    h[j] = (sum_i wx[i] * T[j][i] + 64) >>> 7
    c    = clamp((sum_j wy[j] * h[j] + 4096) >>> 13, 0, 1023)

Blend, colour matrix and curves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    b[k] = (c[k] * w + 2048) >> 12
    x[i] = clamp(((sum_k M[z][i][k] * b[k] + 128) >>> 8) + OFF[z][i], 0, 4095)

``M`` entries are signed 12-bit with 10 fraction bits (1024 is 1.0), ``OFF``
entries signed 12-bit, ``z`` the pixel's zone, ``i``, ``k`` = 0, 1, 2 for R, G,
B. Curve ``i`` (512 entries of 16 bits) maps ``x[i]``::

    e0 = C[i][x >> 3] ; e1 = C[i][min((x >> 3) + 1, 511)] ; f = x & 7
    y  = (e0 * (8 - f) + e1 * f + 4) >> 3
    out = min(1023, (y + 32) >> 6)

Output word
~~~~~~~~~~~

The FIFO word is ``{sof, sol, B[9:0], G[9:0], R[9:0]}``: bit 31 marks the
first pixel of a frame, bit 30 the first pixel of a line. ``vid_rgb`` is bits
``[29:0]`` of the word.

Tile cache (contract)
---------------------

Extended tiles
~~~~~~~~~~~~~~

The cache holds tiles of *extended* face coordinates. Extended tile ``(ex,
ey)`` of face ``f`` covers taps ``[8 ex, 8 ex + 7] x [8 ey, 8 ey + 7]``, with
``ex, ey`` from -1 to ``N/8``. A tile inside the face is filled from that face
as stored. A tile beyond one edge is filled from the neighbour face's tile that
the edge table gives, and its texels are rotated into the current face's
extended coordinates during the fill. A tile beyond two edges (a corner tile)
holds only corner taps and is never fetched.

Every footprint therefore lies in one coordinate frame and takes exactly two
bank reads, one for rows ``y0, y0+1`` and one for rows ``y0+2, y0+3``, also at
face edges and corners.

The fill order code of an extension tile gives, for a source texel ``(sx,
sy)`` of the neighbour tile, its place ``(lx, ly)`` in the extended tile::

    (a, b) = swap ? (sy, sx) : (sx, sy)
    lx = flip_x ? 7 - a : a
    ly = flip_y ? 7 - b : b

The code is ``{swap, flip_x, flip_y}``; a tile inside the face has code 0.

Mapping
~~~~~~~

- 64 lines in 16 sets of 4 ways; a line is one tile; tags ``{face, ex, ey}``
  and valid bits in flip-flops.
- Set index: ``set = ex[3:0] ^ (M ey[3:0])`` over GF(2), where ``ey``
  bits 0 to 3 contribute the columns 4, 12, 2 and 7::

      set[0] = ex[0] ^ ey[3]
      set[1] = ex[1] ^ ey[2] ^ ey[3]
      set[2] = ex[2] ^ ey[0] ^ ey[1] ^ ey[3]
      set[3] = ex[3] ^ ey[1]

  Coordinates are taken in two's complement. ``M`` and ``M + I`` are
  invertible, so 16 consecutive tiles along either axis or along a diagonal
  fall in 16 different sets, and the matrix was chosen by enumerating all
  20,160 invertible candidates against lines of every slope (``model/analysis.py``):
  it keeps the fullest set at 7 ways for any line of 64 tiles, against 12 for
  the GF(16) product first planned, which put every tile ``(2k, k)`` in one
  set.
- Bank of extended texel ``(x, y)``: ``((x + 2 y[1]) mod 4) + 4 y[0]``. Word:
  ``{line[5:0], y[2:1], x[2]}``. A 4x2 block of taps then falls in eight
  different banks.
- Replacement: an invalid way first, lowest way number. In a full set, the
  least recently used way whose line is not pinned if no footprint has used
  that line in the current or the previous output line, else the most
  recently used way whose line is not pinned. A set that every output line
  asks for more than four tiles then keeps most of them, where least recently
  used replacement refetches each one every line. A line is pinned while any
  footprint in the queue uses it, and a probe waits only while all four ways
  of a needed set are pinned. A probe makes every line that it uses, hit or
  newly allocated, the most recently used, and marks it used in the current
  output line. No footprint has used a line in the current output line
  before its first footprint, so that footprint's victims are judged on the
  previous output line's marks alone.
- At each frame start the cache waits for outstanding fills, then clears every
  valid bit before the first probe of the frame. An abandon clears every valid
  bit and pin count at once, and a fill already requested still completes into
  its line.

Fills
~~~~~

A fill reads one 256-byte tile as one 32-beat burst (``ARLEN = 31``). It
gathers 8 beats (16 texels, two source rows) and writes them as two eight-bank
writes. A tile costs 8 bank cycles. Fill writes take the banks only between
footprints, never between the two reads of one: in cycles when the issue
stage is idle or held, and with priority at a footprint boundary when the
gather buffer is full. ``m_axi_rready`` is low while a full gather buffer
waits for its write.

An error response (``RRESP`` not OKAY) on a beat writes that beat's texels as
zero and sets ``STATUS.axi_error``.

Issue and stall
~~~~~~~~~~~~~~~

The probe looks up a footprint's tiles ahead of use and queues the footprint;
a miss issues its fill at once. The issue stage reads the banks only when all
tiles of the head footprint are present and the FIFO credit covers every
pixel in flight, so nothing downstream of the bank address ever stalls. The
signal ``hold`` stops every upstream stage in the same cycle. It is computed
from registered state alone: footprint queue nearly full, miss queue full, or
all ways of a needed set pinned.

The footprint queue holds 32 footprints and the miss queue 8 tiles. A
footprint with a miss is queued only while the miss queue has four entries
free. ``hold`` is a flip-flop: a footprint accepted in one cycle is probed in
the next, which also decides ``hold`` for the cycle after, and since
footprints come at most every second cycle one probe register is enough.
While ``hold`` is high the front end keeps three things running, because
freezing them would lose data already on its way: the frame-token flag, and
the interpolator's read tracker and the registers that catch node-memory data.

The queue lets the probe run 64 cycles ahead of the banks. A line that enters
a new tile row misses on each of up to 30 tiles and loses about
``L + 40 - 2Q`` cycles on each, with ``Q = 32`` and ``L`` the read latency
from the address handshake to the first beat (Throughput budgets, Per line).
The per-line budget therefore holds for a read latency of up to 41 core
cycles (287 ns at 7.0 ns), which the integration notes ask of the memory
system. Release 2.0 allowed 39 cycles (312 ns at 8.0 ns).

Latency
~~~~~~~

From a footprint's first bank address to its FIFO write is exactly 17 core
cycles:

=====  ==========================================================
cycle  what is valid in the cycle
=====  ==========================================================
n      first bank read (rows y0, y0+1) at the bank pins
n+1    second bank read (rows y0+2, y0+3) at the bank pins
n+2    first read data in the wrappers' output registers
n+3    second read data in the output registers
n+4    16 aligned taps, the corner sums and the corner mask;
       the corner value substituted on the way out (``tp_*``)
n+5    taps in the filter's local registers; horizontal weights
n+6    horizontal products of rows 0 and 1 (8 taps a cycle), cut;
       vertical weights
n+7    horizontal sums of rows 0 and 1; products of rows 3 and 2
n+8    horizontal sums of rows 3 and 2; vertical rows 0 and 1 summed
n+9    vertical rows 2 and 3 added, shifted and clamped
n+10   blend
n+11   colour matrix, products
n+12   colour matrix, sum, offset and clamp; curve index
n+13   first curve read (entry i) at the curve pins
n+14   second curve read (entry i+1) at the curve pins
n+15   first curve data in the output registers
n+16   second curve data; interpolation and output rounding
n+17   FIFO word at the FIFO memory pins (``px_valid``)
=====  ==========================================================

Each row names what registers hold during that cycle. The logic between two
rows is one cycle of combinational work.
The limit is 18 cycles. The taps get a cycle of their own into the filter,
because the row select and a multiply did not fit one stage of release 1.0's
8 ns period at the slow corner (5.75 ns of logic); the vertical products
overlap the second horizontal pair to win the cycle back.

The horizontal multiply-add of a row takes two cycles. The filter's row
registers sit in the spine, where the tap bus pulls them, and its sums and
the stages after them sit in the south band, so in release 1.0 one
multiply-add crossed the lower bank row within its cycle and held the worst
setup paths. The cut between the two cycles is exact and smallest for each
slot and channel: the inner products' sum with the rounding term (at most
1023 x 1152 + 64) keeps its 14 bits above the shift, the outer products' sum
(at most 1023 x 128, taken as a magnitude) its 10, and a borrow records
whether the inner sum's low 7 bits are below the outer sum's, so that

::

    h = inner_high - outer_high - borrow

equals the rounded row sum of the Bicubic filter section. The cut is 150
flops, against 228 for the two whole sums. The y weights are formed a cycle
after the x weights, so that they still hold when the vertical filter needs
them.

Register map (contract)
-----------------------

PADDR is a byte address; bits [1:0] must be 0. Addresses below 0x8000 are in
the core domain, from 0x8000 in the pixel domain. An access to an unmapped
address, a word with ``PADDR[1:0] != 0``, a domain in reset, or a curve while
the engine is enabled or busy, ends with ``PSLVERR`` and has no effect (reads
return 0).

Core domain
~~~~~~~~~~~

=============  ===============  ====  ===========  =========================================
address        name             type  reset        fields
=============  ===============  ====  ===========  =========================================
0x0000         CTRL             RW    0            [0] enable
0x0004         STATUS           RO    0            [0] busy, [8] axi_error, [9] frame (write 1 to clear)
0x0008         IRQ_ENABLE       RW    0            [8] axi_error, [9] frame
0x000C         FRAME_SIZE       RW    0x0300_0400  [10:0] width W, [25:16] height H (multiples of 16)
0x0010         GRID_BASE        RW    0            [31:10] base, [9:0] read as 0
0x0014         FACE_SIZE        RW    9            [3:0] n, faces are 2^n texels (3 to 9)
0x0020-0x0034  FACE_BASE0-5     RW    0            [31:8] base, [7:0] read as 0
0x0040         BAND_CYCLES      RO    0            cycles of the last completed band
0x0044         BAND_CYCLES_MAX  RO    0            worst band since enable; any write clears
0x0048         FILL_COUNT       RO    0            tile fills since enable; any write clears
0x004C         FRAME_COUNT      RO    0            frames started since enable
0x0400-0x07FC  COLOR            RW    see text     zone z = PADDR[9:6], entry k = PADDR[5:2]
0x1000-0x17FC  CURVE_R          RW    none         entry PADDR[10:2], bits [15:0]
0x1800-0x1FFC  CURVE_G          RW    none         as above
0x2000-0x27FC  CURVE_B          RW    none         as above
=============  ===============  ====  ===========  =========================================

``STATUS.frame`` and ``IRQ_ENABLE.frame`` are added by release 1.2. In release 1.1 bit 9 of both reads 0.

COLOR entry ``k`` of zone ``z``: ``k = 3 i + j`` (0 to 8) is ``M[z][i][j]``,
``k = 9 + i`` is ``OFF[z][i]``, bits [11:0] signed; ``k`` 12 to 15 is unmapped.
The reset value of ``M`` is the identity (1024 on the diagonal) and of ``OFF``
zero.

Pixel domain
~~~~~~~~~~~~

=============  ===============  ====  =============  =================================
address        name             type  reset          fields
=============  ===============  ====  =============  =================================
0x8000         VID_CTRL         RW    0              [0] display on
0x8004         VID_STATUS       W1C   0              [0] underflow (sticky)
0x8008         VID_IRQ_ENABLE   RW    0              [0] underflow
0x800C         FIFO_LOW_WATER   RO    512            lowest FIFO level during active video; any write sets it to 512
0x8010         H_TIMING1        RW    0x0018_0400    [10:0] active, [26:16] front porch
0x8014         H_TIMING2        RW    0x00A0_0088    [10:0] sync, [26:16] back porch
0x8018         V_TIMING1        RW    0x0003_0300    [10:0] active, [26:16] front porch
0x801C         V_TIMING2        RW    0x001D_0006    [10:0] sync, [26:16] back porch
=============  ===============  ====  =============  =================================

The reset timing is 1024x768 at 60 Hz: 1,344 clocks a line, 806 lines a frame.
``vid_hs`` and ``vid_vs`` are high during their sync periods.

Ports (contract)
----------------

=====  ================  ===  =====  ========  =========================================
edge   port              dir  width  clock     note
=====  ================  ===  =====  ========  =========================================
north  clk_core          in   1                142.9 MHz (7.000 ns)
north  core_rst_n        in   1                asynchronous assert, active low; also ARESETn
north  m_axi_arvalid     out  1      clk_core
north  m_axi_arready     in   1      clk_core
north  m_axi_araddr      out  32     clk_core
north  m_axi_arlen       out  8      clk_core
north  m_axi_rvalid      in   1      clk_core
north  m_axi_rready      out  1      clk_core
north  m_axi_rdata       in   64     clk_core
north  m_axi_rresp       in   2      clk_core
north  m_axi_rlast       in   1      clk_core
east   clk_pix           in   1                65.0 MHz
east   pix_rst_n         in   1                asynchronous assert, active low
east   vid_rgb           out  30     clk_pix
east   vid_hs            out  1      clk_pix
east   vid_vs            out  1      clk_pix
east   vid_de            out  1      clk_pix
west   PCLK              in   1                50 MHz
west   PRESETn           in   1                asynchronous assert, active low
west   PSEL              in   1      PCLK
west   PENABLE           in   1      PCLK
west   PWRITE            in   1      PCLK
west   PADDR             in   16     PCLK
west   PWDATA            in   32     PCLK
west   PRDATA            out  32     PCLK
west   PREADY            out  1      PCLK
west   PSLVERR           out  1      PCLK
west   irq               out  1      PCLK      level, high while an enabled status bit is set
west   scan_clk          in   1                25 MHz, shift mode
west   scan_en           in   1      scan_clk
west   test_mode         in   1                static
west   scan_in           in   16     scan_clk
west   scan_out          out  16     scan_clk  tied low in the RTL, driven after scan insertion
=====  ================  ===  =====  ========  =========================================

Frames and the display (contract)
---------------------------------

- While ``VID_CTRL.on`` is set, the pixel side runs the display timing and
  sends a frame token (a step of a 2-bit Gray count into the core domain) at
  the first line of every vertical blanking period. Turning the display on starts the timing at
  the first line of the vertical front porch, so a token is sent at once.
- While ``CTRL.enable`` is set, the core starts a frame at each frame token:
  it abandons any frame still in progress (issues no more of its pixels; those
  in flight still drain) and produces the new frame band by band, line by
  line, left to right. Each band of 16 lines needs grid rows ``b`` and
  ``b + 1``; the grid fetch reads rows one ahead of use, and only while the
  engine is enabled and its frame is not abandoned.
- The core abandons its frame at a token, while ``CTRL.enable`` is clear and
  while it sees ``pix_rst_n``. The front end drops its pixels, and the cache
  drops its probe, its queued footprints and the misses not yet requested on
  the bus, whose lines become invalid. Pixels already issued are written to
  the FIFO, and fills already requested complete into their lines.
- The new frame starts once no issued pixel of an earlier frame is still to
  be written, and the core then returns the token's count to the pixel side
  (the frame echo). Every word written before the echo changes belongs to an
  earlier frame, and every later word to the new one.
- The read side of the FIFO takes one word per active pixel. When the FIFO is
  empty at an active pixel, or a word's ``sol``/``sof`` does not match the
  position, the display outputs black, sets ``VID_STATUS.underflow``, and
  enters resynchronisation. A display turned on, and a core reset seen by the
  pixel side, enter resynchronisation too, without setting the flag. In
  resynchronisation the read side outputs black and discards every word of a
  frame started before the last token, a kept ``sof`` included, one word a
  pixel clock, also in blanking. It leaves resynchronisation at the first
  active pixel with the ``sof`` of the frame that the last token started.

Unit interfaces (contract)
--------------------------

Units are named ``wbe_*``, one module per file in ``rtl/``. Signals below are
the boundaries between groups of units; each group keeps its own internals.
All core-domain units take ``clk`` and ``rst_n`` (the synchronised
``core_rst_n``). Packed arrays put element ``k`` at ``[W*k +: W]``.

Front end to cache (``wbe_footprint`` to ``wbe_tex_cache``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``hold`` (from ``wbe_tex_cache``) freezes every register of ``wbe_seq``,
``wbe_grid_interp``, ``wbe_face_proj`` and ``wbe_footprint`` in the cycle it is
high. ``fp_valid`` is high for one cycle per pixel, at most every second cycle.

=====================  ======  ==================================================
signal                 width   meaning
=====================  ======  ==================================================
fp_valid               1       a footprint
fp_face                3       face 0 to 5
fp_x0, fp_y0           11      top-left tap, signed extended coordinates
fp_phx, fp_phy         6       bicubic phases
fp_tile_need           4       tiles used by non-corner taps: 0 (ex0, ey0), 1 (ex0+1, ey0),
                               2 (ex0, ey0+1), 3 (ex0+1, ey0+1), with ex0 = x0 >>> 3
fp_src_face            4x3     source face of each tile
fp_src_tx, fp_src_ty   4x6     source tile in that face
fp_src_code            4x3     fill order code {swap, flip_x, flip_y}
fp_corner_mask         16      taps replaced by the corner value
fp_corner_own          4       tap index of the corner's own texel
fp_corner_a            4       tap index of neighbour A
fp_corner_b            4       tap index of neighbour B
fp_weight              12      blend weight
fp_zone                4       zone
fp_sof, fp_sol         1       first pixel of frame, of line
fp_sob, fp_eob         1       first and last pixel of a band
=====================  ======  ==================================================

Grid fetch to AXI manager (``wbe_grid_fetch`` to ``wbe_axi_rd``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``gr_req_valid``/``gr_req_ready`` with ``gr_req_addr[31:0]`` and
``gr_req_len[7:0]`` (AXI ARLEN) ask for one grid row. Its beats come back in
order on ``gr_beat_valid``/``gr_beat_ready`` with ``gr_beat_data[63:0]``,
``gr_beat_last`` and ``gr_beat_err``. Grid requests take the AR channel ahead
of tile fills.

Cache to filter (``wbe_tap_align`` to ``wbe_bicubic``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``wbe_tap_align`` presents ``ph_valid``, ``ph_x[5:0]`` and ``ph_y[5:0]`` in
cycle n+2, two cycles ahead of the taps of the same pixel, so that
``wbe_bicubic`` has the weights ready when the taps arrive. At cycle n+4 of the
latency table:

=====================  ======  ==================================================
signal                 width   meaning
=====================  ======  ==================================================
tp_valid               1       16 taps of one pixel
tp_taps                16x30   tap 4 j + i, texel format, corner value substituted
tp_phx, tp_phy         6       phases
tp_weight, tp_zone     12, 4   blend weight and zone
tp_sof, tp_sol         1
tp_sob, tp_eob         1
=====================  ======  ==================================================

At n+4 ``wbe_tap_align`` holds the 16 taps as read, the three 12-bit channel
sums of the corner's three sources and the corner mask in registers.
``tp_taps`` is formed from them within the cycle: each channel's sum times
683, shifted right by 11, is the corner value, and the mask selects it in
place of the taps beyond the corner. ``wbe_bicubic`` loads ``tp_taps`` into
its row registers at the end of the cycle. The substitution stays in
``wbe_tap_align`` because the corner rule then lives in one unit and the
filter keeps taking 16 finished taps. In the flat layout the placer puts
those gates where the paths need them whichever module holds them. Only the
sums are registered, not the corner value, because the sum ends the cycle of
the second bank read, and registering the substituted taps would add a cycle
or a second 480-bit register.

Back end to FIFO (``wbe_curve`` to ``wbe_out_fifo``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``px_valid`` and ``px_word[31:0]`` (the FIFO word) at cycle n+17, with
``px_eob`` marking a band's last pixel. The FIFO write side takes every word
without back-pressure.

Issue stage and FIFO credit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``wbe_tex_cache`` pulses ``fifo_reserve`` for each pixel it issues and issues
only while ``fifo_credit`` (registered, from ``wbe_out_fifo``) is high. The FIFO
raises ``fifo_credit`` when at least two words are free after all
reservations. ``credit_stall`` is high in a cycle in which the head footprint,
other than a band's first, was ready and only the credit held it.
``band_start`` pulses at the first issue of a band (a footprint with ``sob``),
``fill_done`` at each tile fill written. ``engine_busy`` is high while any
footprint, fill or pixel is in flight, and ``flight_empty`` while no issued
pixel is still to be written.

``wbe_seq`` drives ``abandon``, a register that is high in the cycle after the
core sees a frame token and while ``CTRL.enable`` is clear or the core sees
``pix_rst_n``. It clears the valid bits of the grid interpolator, the face
projection and the footprint stages, also under ``hold``, and the texel cache
drops its probe, empties its queue behind a head whose second read is under
way, clears every pin count and valid bit, drops the misses not yet taken by
the AXI read manager and starts no read. ``seq_running`` (a frame in progress
and not abandoned) lets ``wbe_grid_fetch`` request rows, which withdraws a
request not yet taken when it falls. The sequencer starts a frame only after
two cycles of ``flight_empty``.

Registers to units
~~~~~~~~~~~~~~~~~~

``wbe_regs`` drives ``cfg_enable``, ``cfg_frame_w[10:0]``,
``cfg_frame_h[9:0]``, ``cfg_grid_base[31:10]``, ``cfg_face_size[3:0]``,
``cfg_face_base`` (6x24, bits [31:8]). ``wbe_color`` holds the matrices and is
written through ``col_wr_zones[15:0]`` (the write strobe of each zone),
``col_wr_entry[3:0]`` and ``col_wr_data[11:0]``, read combinationally
through ``col_rd_zone``, ``col_rd_entry`` and ``col_rd_data[11:0]``.
``wbe_curve`` owns the curve memories and takes an access with ``crv_req``
(pulse), ``crv_write``, ``crv_sel[1:0]``, ``crv_addr[8:0]``,
``crv_wdata[15:0]``, answering with ``crv_done`` (pulse) and
``crv_rdata[15:0]``. It accepts ``crv_req`` only while the engine is stopped
and idle, which ``wbe_regs`` checks.

``wbe_apb`` hands both register files the held request: ``req_addr[14:2]``,
``req_write``, ``req_wdata[31:0]`` and the write selects of the register
groups behind clock gates. Each select is the decode of the address and
direction, loaded with them when the bridge takes the request and held as
they are, so a gate enable needs no address decode.

=========================  ====  ==============================================
select                     bits  set by a write to
=========================  ====  ==============================================
``req_core_select[1:0]``   2     FRAME_SIZE, GRID_BASE
``req_core_select[7:2]``   6     FACE_BASE0 to FACE_BASE5
``req_core_select[23:8]``  16    COLOR entries 0 to 11 of zone 0 to 15
``req_pix_select[3:0]``    4     H_TIMING1, H_TIMING2, V_TIMING1, V_TIMING2
=========================  ====  ==============================================

SRAM wrappers
~~~~~~~~~~~~~

``wbe_sram_512x32``, ``wbe_sram_256x64``, ``wbe_sram_512x16`` and
``wbe_sram_2p_512x32`` hold one macro each with ``men``, ``wen``, ``ren``,
``addr``, ``wdata`` inputs and a ``rdata`` output that is the macro's DOUT
registered once inside the wrapper, next to the pins. Data read with the
address presented in cycle ``n`` is on ``rdata`` in cycle ``n + 2``. Bit masks
are tied high, BIST inputs inactive, ``A_DLY``/``B_DLY`` high. The eight banks
(``u_bank``), the node memory (``u_grid_mem``), the curves (``u_curve``) and
the FIFO memory (``u_out_fifo_mem``) are instantiated in the top.

Test patterns (contract)
------------------------

The testbench's memory model and the reference model compute texels from one
formula, for face ``f``, texel ``(x, y)`` of that face and pattern ``p``::

    R = (3 x + 5 y + 170 f + 37 p) & 1023
    G = ((7 x) ^ (11 y) ^ (64 f) ^ (5 p)) & 1023
    B = (3 (x y + 13 f + 101 p)) & 1023

Each test case is a folder ``tests/cases/NAME/`` written by the model's
generator:

=============  ===============================================================
file           content (``$readmemh`` format, one word a line)
=============  ===============================================================
params.hex     32-bit words: 0 width W, 1 height H, 2 lines checked L, 3 face
               size n, 4 to 9 FACE_BASE0-5, 10 GRID_BASE, 11 pattern p, 12
               frames checked F (patterns p, p+1, ... in successive frames)
regs.hex       48-bit words ``{PADDR[15:0], PWDATA[31:0]}``: the APB writes made
               before ``CTRL.enable`` is set, in order; the list ends at the
               word ``ffffffffffff``
grid.hex       64-bit node ``(i, j)`` at index ``128 j + i`` (unused entries 0)
expect.hex     30-bit ``vid_rgb`` of the first L lines of each checked frame,
               W words a line, frame after frame
=============  ===============================================================

The memory model moves to the next pattern when the last active pixel of a
frame has left ``vid_rgb``, before the next frame token.

Clocks, modes and clock gating
------------------------------

The block has three functional clocks, asynchronous to one another, and a scan
clock. Setup uncertainty is 3% of each period (0.210 ns on clk_core) and hold
uncertainty 50 ps.

==========  =========  =========  ===============================  ================================
clock       frequency  period     source                           drives
==========  =========  =========  ===============================  ================================
clk_core    142.9 MHz  7.000 ns   chip PLL, shared with the        engine, core registers, tags,
                                  frame-buffer controller          AXI manager, FIFO write side
clk_pix     65.0 MHz   15.384 ns  display timing generator         video timing, pixel registers,
                                                                   FIFO read side
PCLK        50 MHz     20.000 ns  APB                              APB bridge and ``irq``
scan_clk    25 MHz     40.000 ns  tester                           every flop, in shift mode
==========  =========  =========  ===============================  ================================

Releases 1.0 to 2.0 ran clk_core at 125 MHz (8.000 ns), with 0.240 ns of
setup uncertainty and 8.000 ns bounds on its crossings.

There are two modes, and ``test_mode`` is held by case analysis in each.

=====  =========  =======  ==================================================
mode   test_mode  scan_en  clocks
=====  =========  =======  ==================================================
func   0          0        three asynchronous domains, no related pairs
shift  1          1        a ``wbe_clock_mux`` at each domain's root selects
                           ``scan_clk``, so every flop shifts on it
=====  =========  =======  ==================================================

In shift mode the reset synchronizers are bypassed and hold every reset
inactive. Capture, with ``test_mode`` high and ``scan_en`` low, also clocks
every flop from ``scan_clk``, but it is not a timed mode.

Crossings
~~~~~~~~~

Every signal that crosses between domains is of one of four kinds:

- APB requests and their responses, as four-phase handshakes. The address,
  data, direction, write selects and response are held while the request or
  acknowledge is up, and are qualified by it.
- Status levels, the frame token count and its echo (2-bit Gray counts that
  step once a token), into two-flop synchronizers.
- The FIFO pointers, in Gray code, into two-flop synchronizers.
- The reset copies described under Resets.

Every crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of
the faster of its two periods, with the hold check removed by
``set_false_path -hold``. No clock group and no full false path is used. A
two-flop synchronizer therefore shows a change of its input at most
``d + 3 T`` later, where ``d`` is that bound and ``T`` the receiving period.
The first flop captures within one period, a metastable capture can cost one
more, and the second flop adds the third.

Clock gating
~~~~~~~~~~~~

Gates are ``wbe_clock_gate`` cells around the kit's ``sg13g2_slgcp_1``, with
the test enable on ``scan_en`` so that every gated flop shifts. Each gate takes
its domain's clock after the clock mux, so no gate drives another. A group of
at least 8 registers that loads in under half of the core cycles of the
workload run has a gate (``doc/tables/register_loads.csv``, written by ``make
activity`` from release 1.2's RTL, gives each group's load share). Its enable
is the OR of every condition that loads the group. Each gate's own enable
setup and hold are met at every corner in both modes, and the clock report
checks them. Where a group loads on a condition from the same cycle's tag compare
(``commit``) or on the stall, the gate opens on a registered condition that
covers every load, and the exact condition stays in the hold logic in front
of the registers, so the registers keep their timing. There is no gate over
the whole engine, because the engine stays busy through blanking while it
waits for FIFO credit.

==============  =====  ======  =================================================================
unit            gates  bits    enables
==============  =====  ======  =================================================================
texel cache     71     5,764   probe register on ``accept`` (its tag compare fields load on the
                               free clock); pixel queue entry ``e`` on
                               ``probe_valid & queue_write == e``; tags, set order and pin counts
                               of set ``s`` on ``commit_possible & set_probed[s]`` (pin counts
                               also on ``issue_first`` and ``abandon``); line flags on
                               ``commit_possible | fill_complete | abandon``; line use of the
                               line before on ``commit_possible & sol``; miss queue on
                               ``commit_possible``; gather buffer on
                               an accepted beat; fill write buffer on ``start_write``; bank
                               addresses on ``issue_first | gather_full | fifo_credit``
sequencer       1      20      pixel position on ``position_open``, ``pixel_valid | token_pending``
                               registered from their next values
grid interp.    12     568     each stage on its input valid; landing registers on their
                               tracked read; columns on ``column_open``, the first four pixels of
                               a cell, registered from the stage before
face proj.      10     866     axis on ``gi_valid``; each divider and product load on the
                               previous stage's valid and second cycle; output on ``biased_valid``
footprint       2      218     tap stage on ``pj_valid``, output on ``tap_valid``
tap alignment   4      1,007   each cycle stage on its input valid (``issue_first`` first)
filter          11     1,056   phase, row, product, sum, partial and output stages on their
                               valids (two valids where a register group spans two stages)
blend, colour   4      264     on ``cubic_valid``, ``blend_valid`` and the colour's own valid
curves          6      161     pipeline on its valids; the curve address on the pixel valids or
                               while the engine is stopped; APB access data while stopped
AXI read        2      134     skid entry ``e`` on an accepted beat written to ``e``
grid fetch      2      129     beat register on an accepted beat, write data on a full beat
output FIFO     5      148     write pointer on a pixel written; read buffer entry ``e`` (clk_pix)
                               on a word read into ``e``
registers       4      138     band and fill counters, the responses of both register files
APB bridge      1      47      the held request, on a request taken in IDLE
==============  =====  ======  =================================================================

The table counts the gates added in release 2.0 (134) and release 3.1 (the
line use of the line before, one) and the register bits of the RTL behind
them. The gates of release 1.1 (29) stay: the colour matrices by zone, the
configuration registers by their write strobes, the pixel timing registers,
and the video timing, output path and FIFO read port while the display is
off. The pixel registers, the handshake receivers, the synchronizers and the
FIFO read pointer run on the free clk_pix. A write can then turn the display
on, and a core reset is seen while the display is off.

Release 3.0 was first planned with every enable at most two levels of logic
from registers, as a means to the gates' own setup at 7.0 ns. That rule is
withdrawn (below); the enables already built at two levels stay. Release 3.0
brings the enables of the register files, the sequencer and the grid
interpolator to two levels. The reset term counts as one level, because
it passes the test mux of the reset synchronizer, so the rest of an enable
must be one gate from registers:

- A configuration, colour zone or pixel timing gate opens on
  ``accept & select | !rst_n``, with the select that the bridge holds
  (Registers to units). ``wbe_regs`` sends the zone strobes
  ``accept & req_core_select[8 + z]`` to ``wbe_color``.
- In ``wbe_regs``, ``accept`` is ``req_seen & !taken``, where ``taken`` is a
  flop loaded with the next value of ``ack | curve_wait``. The band, fill and
  response gates read the same ``accept``.
- The position gate and the column gate open on a flop loaded with the next
  value of their release 2.0 enable (``position_open``, ``column_open``).

Every enable is equal to release 2.0's in every cycle after reset. This adds
31 flops: 28 selects, ``taken``, ``position_open`` and ``column_open``.
``make equivalence-release`` feeds each register file the selects as the
decode of its ``req_addr`` and ``req_write``, and compares the zone strobes
with release 2.0's ``col_wr_en`` sent to ``col_wr_zone``. The sequencer and
the grid interpolator are now proved at their ports from reset, like the
colour matrix and the register files, because their new flops have no
partner in release 2.0. The proof leaves the bridge's select outputs open, because they start unset
like the address. An assertion in ``wbe_apb`` checks them against the held
address and direction whenever a request is up, in every simulation.

Not gated: the miss queue's write pointer and the queue pointers (they load
on ``commit`` and are under 8 bits), the AXI address registers (their load
condition passes the miss queue compare, about five levels), FRAME_COUNT (it
loads on the frame start, which carries the stall), the divider's remainder
and quotient (open in every cycle of a pixel), the bank and curve memory
enables (computed in every cycle), and groups under 8 bits.

Other enables are deeper than two levels of logic. The cache's set, pin count,
line flag and miss queue gates take ``commit_possible = probe_valid &
!queue_full`` and the decode of the probe's four sets, six to seven levels,
because a registered decode would need an invariant that the register-by-
register proof of the tags cannot see. In release 2.0, at 8.0 ns, their
enables arrived at about 2.1 ns of 7.55 ns at the slow corner before the
tree. The queue entry gates are three to four levels. In release 3.0,
``make gate-enable-depth`` counts 68 gates over two levels in the
synthesized netlist: 67 of the cache and the grid fetch's beat gate, which
synthesis maps in two or three levels from one build to the next. Registered
enable terms for the cache, each loaded from the next state of the registers
that it decodes, brought all but the gather gate to two levels, but took the
cells 6,300 um2 over the area budget (run r44), so the cache keeps these
enables. The depth rule is therefore withdrawn: on run r45 the gates' worst
enable setup was +0.485 ns at the slow corner and their worst hold +0.330 ns,
well above the design's worst path, and registering the cache's terms costs
area that the budget, derived from the frozen outline, does not have. Each
gate's own setup and hold at every corner in both modes remain the target.
``make gate-enable-depth`` stays, as information: it writes each gate's
levels and a count by level, with no limit.

Gated registers hold where release 1.2's loaded a value that nothing reads:
the grid interpolation's stage and output registers and the face
projection's axis registers while their valid is low, and tap alignment's
stage registers between footprints. The grid landing registers may load
while ``core_rst_n`` is low. Every reader takes these registers only with
their valid. The lock-step comparison with release 1.2 (``make lockstep``)
finds no difference at any output port in any cycle of the 15 bench runs.
``make equivalence-release`` proves the two releases' RTL equal unit by
unit, register by register where the names pair and at the unit's ports
from reset where they do not (the colour matrix, both register files, the
video timing, the output FIFO and the texel cache). It fails on a difference
not named in ``tests/cases/release_1_2_differences.txt`` and on a listed
register that does not differ. The listed registers are taken as free
inputs there, so their enables are checked by the lock-step comparison
alone.

Resets
------

The three resets are active low, asserted asynchronously and released through
a two-flop reset synchronizer of their own clock, two to three edges after the
input rises. Each clears its own domain alone.

============  ==========================================  ==========================================
reset         clears                                      the other domains
============  ==========================================  ==========================================
core_rst_n    engine, core registers, tags and valid      The pixel side empties the FIFO read side,
              bits, AXI manager, and the interconnect     sends black with the timing kept and enters
              port (ARESETn), because AXI allows no       resynchronisation. APB accesses to core
              reset of one side alone                     registers end with ``PSLVERR``.
pix_rst_n     video timing and pixel registers, with      The core abandons the frame, flushes its
              DE, HS and VS low and RGB 0                 pipeline and FIFO write pointer, and waits
                                                          for the next frame token. APB accesses to
                                                          pixel registers end with ``PSLVERR``.
PRESETn       APB bridge, with ``PREADY``, ``PSLVERR``    A request that the core or pixel side has
              and ``irq`` low                             already taken completes there without a
                                                          response.
============  ==========================================  ==========================================

No reset clears a memory. The curves keep their contents through every reset,
while the texel banks and the node memory are refilled before use because the
valid bits and the grid fetch start afresh.

No port accepts a transfer while the logic behind it is in reset:

- During ``core_rst_n``, ``m_axi_arvalid`` and ``m_axi_rready`` are low.
- An APB access to a domain that is in reset, as the bridge sees it through
  that domain's reset copy, ends with ``PSLVERR`` and has no effect. While
  the bridge's own reset synchronizer still holds it after ``PRESETn``,
  ``PREADY`` stays low and an access that starts then waits.
- During ``pix_rst_n`` the video outputs are inactive, and while the pixel
  side sees a core reset it takes no word from the FIFO and sends black.
- While the core sees a pixel reset it writes no word into the FIFO.

Registers with and without reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register has a reset when its value decides what the block does after the
reset ends. These are control states, valid bits, handshake requests and
acknowledges, counters and pointers that run on from their reset value,
outstanding counts, synchronizers, and the registers that the register map
gives a reset value. Data and pipeline payload have no reset. Each such
register is qualified by a valid bit, a count or a handshake that the reset
clears, or is loaded again before it is read. A register that only carries
data or an address and is loaded before every use has no reset even where it
counts, such as the grid fetch's burst column. A counter whose value decides
a step of control keeps its reset even where it is reloaded at a start, such
as the sequencer's pixel position, which ends the frame.

The four-state simulation of the netlist (``make xcheck``) shows that no
control output is unknown after reset, and that ``m_axi_araddr``,
``m_axi_arlen`` and ``PRDATA`` are known whenever they are read. The data
registers inside the block reach those outputs through the grid nodes, which
set the tile addresses, and through ``BAND_CYCLES``. ``make xcheck-negative``
shows the check failing on a netlist whose ``BAND_CYCLES`` register has lost
its reset. ``vid_rgb`` is the one data output with a reset, because the
display must see black during ``pix_rst_n``.

======  ==========================================  ==========================================
domain  reset                                       no reset
======  ==========================================  ==========================================
core    valid bits of every pipeline stage, the     grid nodes, interpolated directions,
        states and counters of the sequencer and    projection and footprint fields, queue
        grid fetch, ``abandon``, the frame token's  entries, cache tags, taps and the corner
        reference and its echo, tag valid and       sums, filter, blend, matrix and curve
        present bits, line use flags, pin counts,   data, read beats (valid with the
        replacement order, queue and miss           buffer's count), the held response,
        pointers, gather and bank enables, FIFO     the loaded registers of the table below
        write pointer, the registered pixel reset
        copy, credit and in-flight
        count, ``m_axi_arvalid``, ``m_axi_rready``
        and the read buffer's count, registers
        with a reset value, acknowledge, ``irq``
pixel   video timing counters and phases, the       prefetched FIFO words (valid with the
        video outputs, resynchronisation, FIFO      prefetch count), the held response
        read pointer and its Gray copy, prefetch
        pointers and count, the registered core
        reset copy, the old-word count, pixel
        registers, frame token count,
        acknowledge, ``irq``
APB     transfer state, ``PREADY``, ``PSLVERR``,    held address, data, direction and
        the request toward each domain              write selects, ``PRDATA``
======  ==========================================  ==========================================

Release 1.0 gave these registers a reset that they do not need. Release
1.1 takes it out, and each is read only as the last column says:

=============================  ==================  ========================================
register                       unit                read only
=============================  ==================  ========================================
``m_axi_araddr``,              ``wbe_axi_rd``      with ``m_axi_arvalid``, which loads with
``m_axi_arlen``                                    them
``prdata`` (``PRDATA``)        ``wbe_apb``         with ``PREADY``; 0 in every other cycle,
                                                   from the first PCLK edge in reset
``burst_slot``,                ``wbe_grid_fetch``  with the beats of the row whose request
``burst_column``                                   loads them
``next_row_slot``              ``wbe_grid_fetch``  at a row request, after the frame start
                                                   that loads it
``row_slot``                   ``wbe_seq``         with ``pixel_valid``, after the frame
                                                   start that loads it
``band_count``,                ``wbe_regs``        while their band runs, loaded at its
``tail_count``                                     start
``px_eob``                     ``wbe_curve``       with ``px_valid``
=============================  ==================  ========================================

The registers of the same search that keep their reset are control:
``pixel_x`` and ``pixel_y`` (they end the frame and the band), ``next_row`` and
``rows_ready`` (they decide the row requests and when pixels may issue),
``flight`` and ``drain_count`` (the busy flag), ``hold``, ``divide_second`` and
``product_second`` (the stall and the steps of the divider and multipliers),
``gather_beat`` and ``gather_row`` (they run on from their reset value), and
the registers that the register map gives a reset value.

The registers without a reset still have a reset pin, as every IHP flop does.
It is tied high, each tie cell serving at most eight nearby pins, so the core
reset never reaches a data register.

Handshakes across a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

Only the request and acknowledge flops of a handshake are reset. The held
address, data, direction, write selects and response have no reset and
change only when a new request is loaded. A request that a first
synchronizer stage caught just before a reset is therefore carried out with
its true contents and never with cleared ones.

Each side learns that the other is in reset from a copy of the other's reset,
which asserts at once and releases through a synchronizer of its own clock. It
never infers a reset from a missing acknowledge. ``core_rst_n`` is copied into
the pixel and APB domains, and ``pix_rst_n`` into the core and APB domains.
The core and pixel sides need no copy of ``PRESETn``, because they complete a
request that they have taken whatever the bridge does.

A domain registers each copy once in its own clock before the copy clears or
gates anything there: the FIFO write side and the credit in the core, and the
FIFO read side, resynchronisation, the underflow check and the low-water
sample in the pixel domain. All that the copy clears then changes at one clock
edge, and no register that it leaves alone takes a torn value. ``make
reset-copies`` lists every register that takes data in one cycle from a
register cleared by an unregistered copy that does not clear it as well, and
fails on any. The bridge's request flops clear at once with the far domain's
copy, and its acknowledge synchronizers with ``PRESETn`` alone, because its
state machine reads them and the synchronized acknowledge already ends an
access to a domain in reset.

Four rules keep any request from being seen twice or out of nothing:

- The bridge lowers its request toward a domain while that domain's copy is
  asserted, and raises a new request only when its synchronised view of the
  acknowledge is low.
- The core ignores the frame token while it sees ``pix_rst_n`` and while
  ``CTRL.enable`` is clear, as a core reset leaves it. No token is seen out of
  a reset.
- The frame echo clears while the core sees ``pix_rst_n``, so that only a frame
  started after the reset can match the pixel side's count again.
- A core-domain access raises its acknowledge within four core cycles of its
  request leaving the synchronizer (curve accesses are the longest), and a
  pixel-domain access within two pixel cycles.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must last until every domain that sees it has done what it does in
response, and until every handshake that it interrupts is back at idle.
Logic that acts on an asserted copy does so by the third edge of its clock.
The copy asserts asynchronously, so the first edge can be lost to
metastability, and it is registered once before it clears or gates anything
(see Handshakes across a reset). We write ``Tc`` = 7 ns, ``Tp`` = 15.384 ns and ``Ta`` = 20 ns
for the periods. The crossing bound is 7 ns on crossings with the core and
15.384 ns between APB and the pixel side.

- ``core_rst_n``. The pixel side empties its read side and enters
  resynchronisation by its third edge, 3 Tp = 46.2 ns. The bridge's
  request toward the core must be low at the core's synchronizer before that
  leaves reset. The bridge may clear it at once from its copy or at its
  second edge, so we allow 2 Ta + 7 = 47 ns. The core's own logic clears at
  once. The bound is 47 ns.
- ``pix_rst_n``. The core flushes by its third edge, 3 Tc = 21 ns. Its
  synchronizers for the read pointer and the token must show the reset values
  before release, 7 + 3 Tc = 28 ns. The bridge's request to the pixel side
  falls as above, 2 Ta + 15.4 = 55.4 ns. The bound is 55.4 ns.
- ``PRESETn``. Take a request whose first stage caught it just as the reset
  asserted. On the core side the falling request reaches the first stage
  within 7 ns, the last capture passes the second stage one period later, the
  access takes up to four periods, the acknowledge falls one period after it
  rises, and the fall reaches the bridge's synchronizer within 7 ns, which
  gives 7 + 6 Tc + 7 = 56 ns. On the pixel side, with a two-cycle access and
  the request's fall seen no later than the acknowledge rises, the sum is
  15.4 + 4 Tp + 15.4 = 92.3 ns. The bound is 92.3 ns.

Each minimum is the bound rounded up to whole periods of PCLK, the slowest
of the three clocks at the rated 65.0 MHz pixel clock. At a pixel clock below
65.0 MHz each reset lasts at least the longer of its minimum and its clk_pix
count. A reset generator that counts in another
clock holds the reset for at least the cycles given for that clock, which
are the minimum divided by that clock's period and rounded up.

============  =======  =======  ============  ===========  ========
reset         bound    minimum  clk_core      clk_pix      PCLK
============  =======  =======  ============  ===========  ========
core_rst_n    47 ns    60 ns    9 cycles      4 cycles     3 cycles
pix_rst_n     55.4 ns  60 ns    9 cycles      4 cycles     3 cycles
PRESETn       92.3 ns  100 ns   15 cycles     7 cycles     5 cycles
============  =======  =======  ============  ===========  ========

Release 2.0 derived the same minimums with ``Tc`` = 8 ns and an 8 ns
crossing bound (48 ns for ``core_rst_n``) and gave 8, 8 and 13 clk_core
cycles. Counted at 7.0 ns those hold ``core_rst_n`` and ``pix_rst_n`` for
56 ns and ``PRESETn`` for 91 ns, which is under the minimums and, for
``PRESETn``, under its 92.3 ns bound too. A generator that counts clk_core
must therefore use the table above.

The resets may be asserted together and released in any order, each held for
at least its own minimum. The lengths assume that all three functional clocks
run. A domain whose clock is stopped acts when its clock starts, so a reset
given then must be held until that clock has run for the cycles in the table.

Size
----

``TAPS_PER_CYCLE`` sets the taps that the filter takes in a cycle, so a pixel
takes ``16 / TAPS_PER_CYCLE`` cycles. A band of 16,384 pixels within 37,000
cycles, with no miss at all, needs 16 x 16,384 / 37,000 = 7.09 taps a cycle.
The display's band period of 47,260 cycles at 7.0 ns needs 5.55 (41,354
cycles and 6.34 at release 2.0's 8.0 ns). Of the accepted range of 4 to 8,
only 8 meets both:

==============  ============  ============  ==========================
TAPS_PER_CYCLE  cycles/pixel  band cycles   result
==============  ============  ============  ==========================
8               2             32,768        meets band and display
7               2.29          37,449        misses the band limit
6               2.67          43,691        misses the band limit
4               4             65,536        misses both, and a line
                                            takes 4,096 cycles against
                                            the line period of 2,954
==============  ============  ============  ==========================

The design is built and signed off at 8, and its size is never recovered by a
lower count, which would also add cycles to the filter stages of the latency
chain.

We plan about 100,000 placed cells. The flop count follows from the units:

==============================  =======
group                           flops
==============================  =======
colour matrices (16 zones)      2,300
tags and valid bits             900
datapath                        6,000
address path                    2,000
fill gather buffer              512
rest                            800
total                           12,500
==============================  =======

Every IHP flop has a reset pin, and a scan flop is 63.5 to 69 um2, so flops
alone take about 0.8 mm2. With about 10 um2 for each logic cell we expect
about 1.9 mm2 of cells after the clock tree and repairs. The 16 chains of at
most 1,400 flops allow 22,400 scan flops, so the planned 12,500 give about 780
a chain.

The first synthesis gave 101,705 cells and 12,489 flops (run r01). With the
32-entry footprint queue the frozen RTL synthesizes to 106,511 cells and
14,048 flops, 1.568 mm2 of cells; scan, the clock trees, repair and hold
cells bring the routed cell area to 1.930 mm2 (run r12), and 1.904 mm2 in the
release layout, whose tie cells replace about 1,900 buffers (run r21). The planned size of
about 100,000 cells stands, and ``TAPS_PER_CYCLE`` stays at 8.

The RTL of release 1.1 adds 218 flops, 166 in the filter (the 150 of the
horizontal cut, a third pixel tag of 19, two valid bits, less 5 from the
outer weights kept as magnitudes) and 52 in tap alignment (the corner sums
and mask). It synthesizes to 106,136 cells and 14,266 flops with 1.557 mm2 of
cells, 11,362 um2 less than release 1.0. Its flops add 10,776 um2 and its
gates 9,322, while its buffers take 31,460 less, and its worst slack before
layout (ideal clocks) moves from -2.10 to -1.23 ns. As scan twins the added
flops take about 3,200 um2 more than in this netlist. With the 79
spare flops the routed layout's flops made 16 chains of 105 (PCLK), 429
(clk_pix) and 986 or 987 (clk_core) (run r24). Release 2.0 cuts one walk over
all domains into 16 chains of 896 or 897 flops (run r27), with a lockup latch
at each of the two changes of domain.

Throughput budgets
------------------

Band
~~~~

At two cycles a pixel a band of 16 x 1,024 pixels takes 32,768 cycles on hits,
which leaves 4,232 of the 37,000 for lost cycles. A cycle is lost when the
issue stage waits for a fill, when a fill write takes the banks at a footprint
boundary, or when ``hold`` stops the front end long enough to empty the queue.
A tile fill is 32 beats of 64 bits and costs 8 bank cycles, so if fill writes
were the only loss a band could take 4,232 / 8 = 529 fills.

The band figure counts core cycles from a band's first issued pixel to its
last FIFO write, less the cycles in which only FIFO credit held one of the
band's pixels. The core keeps it in ``BAND_CYCLES`` and ``BAND_CYCLES_MAX``, and the
workload run prints it as ``FIGURE band_cycles``. A band without a lost cycle
gives 32,783, because its last pixel issues 2 x 16,383 cycles after the first
and reaches the FIFO 17 cycles later. The figure must stay at or below 37,000.

Display
~~~~~~~

The display needs a band every 16 x 1,344 pixel clocks, which is 47,260 core
cycles at 7.0 ns, and a line every 2,954. The engine's 2,048 cycles a line
leave 906 a line of slack against the display, more than the 265 a line that
the band limit allows, so on average the band limit binds.

Within a line the engine is ahead too. The display drains 1,024 words in
2,250.5 core cycles of an active line, while an all-hit engine makes 1,125.3
in that time. Without a miss the FIFO therefore stays full through the line,
and the issue stage waits for credit. Each lost cycle costs half a word, so
the 512 words cover at most 512 x 2 = 1,024 lost cycles in one active period.

At release 2.0's 8.0 ns the line was 2,585 cycles (41,354 a band) and the
slack 537 a line. The display drained 1,024 words in 1,969 cycles against
984.6 made, so the FIFO was full only after blanking, lost 39.4 words over
every active line, and covered at most (512 - 39.4) x 2 = 945 lost cycles.

Per line
~~~~~~~~

We set the budget at 512 lost cycles in any one line period (active and
blanking), half of the FIFO's cover. Because 512 is below the 906 cycles of
slack a line, the FIFO is full again at the start of the next active line,
and the level never falls below 512 - 512 / 2 = 256 words. Release 2.0's
budget was 472 cycles, half of its 945, with a floor of
512 - 39.4 - 472 / 2 = 236.6 words. The bench still holds the workload to
that floor. It requires ``FIFO_LOW_WATER`` of at least 236 over the lines
after the first of the frame, together with no underflow in the whole frame,
which is weaker than the 256 words of 7.0 ns.

The first line of a frame is outside this budget. The cache starts empty, so
that line fetches its whole working set (60 tiles, 1,920 beats of the bus)
while the display drains the FIFO that vertical blanking filled. For that
line the bench requires only that the FIFO does not underflow; it clears
``FIFO_LOW_WATER`` when the line has been shown and bounds the rest. The
model's timing estimate, made at release 2.0's 8.0 ns, puts the frame's
lowest level, in that first line, at 203 words for a read latency of 24
cycles.

The worst line is one whose footprints first reach a new tile row. At the
edge of the envelope it meets up to 30 new tiles, one every 72 issue cycles
along the line. A fill is written ``L + 40`` cycles after its miss, where
``L`` is the memory's latency in core cycles from the edge that takes the AR
handshake to the edge that takes the first beat, 32 beats follow and the
write takes 8 bank cycles. The probe runs ahead of issue by the footprint
queue, ``2 Q`` cycles for a queue of ``Q`` footprints, so each new tile costs
``L + 40 - 2 Q`` cycles when that is positive. Thirty of them fit in 512
cycles only if ``L + 40 - 2 Q <= 17``, that is ``2 Q >= L + 23``. With
``Q = 32`` the memory may therefore take up to 41 cycles, 287 ns at 7.0 ns,
and the integration notes state that limit. At 42 cycles 30 new tiles lose
540. Release 2.0's 472 cycles gave ``2 Q >= L + 25`` and 39 cycles (312 ns
at 8.0 ns). Those 312 ns are 45 cycles at 7.0 ns, which would lose
30 x 21 = 630 cycles in such a line. The four fills that may be outstanding
are enough, since a fill takes far less than 4 x 72 cycles.

The bench's memory raises ``m_axi_rvalid`` with the first beat
``+axi_latency`` cycles after the AR handshake (24 by default), so the beat
is taken one cycle later and ``L`` is ``+axi_latency`` + 1. The workload run
with ``+axi_latency=40``, that is at the limit of 41 cycles, passes with no
underflow (table below). With the memory slower still, the workload first
fails the bench's low-water bound at ``L`` = 68 (225 words) and first
underflows, in the frame's first line, at ``L`` = 71 (497 ns).

Texel-density envelope
~~~~~~~~~~~~~~~~~~~~~~

The 64-line cache holds a line's working set, its tiles over two tile rows,
as long as the line and its footprint span at most 30 tile columns. At 4.5
output pixels per texel along the line, 1,024 pixels cover 227.6 texels, and
the footprint adds 3 more. A span of 231 texels at the worst alignment touches
30 tile columns, which makes 60 tiles over two rows and leaves 4 lines for the
next row's fills. Those 60 tiles fit only if no set is asked for more than
four of them. The set index of Tile cache, Mapping gives at most four on lines
along either face axis at 4.5 output pixels per texel. On lines at other
slopes the same density touches more tiles (64 on the diagonal, the whole
cache) and some sets are asked for up to seven, so the envelope is stated per
slope. The model's enumeration (``model/analysis.py``, nine slopes at two
phases each, read latency 24 cycles) finds both budgets met from 4.0 to 7.0
output pixels per texel at each of its slopes with the replacement of Tile
cache, Mapping: the worst band takes 35,896 cycles and the worst line loses
304 cycles, both at 4.0. It judges a line against release 2.0's cover of 945
lost cycles, below the 1,024 of 7.0 ns.

Nine slopes miss the views that would break the band budget with least
recently used replacement. Where every output
line asks some sets for five or six tiles, least recently used replacement
refetches each of them every line, and each refetch costs its 8 bank cycles
and a wait that the footprint queue does not hide. The cycle model of the
cache and the read manager (``model/cache_cycles.py``), run over 1,344 linear
views at 5.5 and 6.0 output pixels per texel, slopes k/16 for \|k\| up to 10
along either face axis and four line spacings (``model/envelope.py``), gives
a worst band of 44,275 cycles at ``L`` = 41 and 40,255 at ``L`` = 25 with
that replacement. The rule of Tile cache, Mapping keeps the lines that the
current or the previous output line used, and the same views then take at
most 36,745 cycles at ``L`` = 41 and 35,057 at ``L`` = 25. The bench's band
runs measure three of the defect cases on the RTL (table below).

The budgets above hold inside this envelope:

- at least 4.5 output pixels per texel along a line that follows a face axis,
  and at least 5.5 along a line at any other slope,
- within any tile column, a line's footprints span at most 9 texel rows (the
  line drifts by at most 5 texel rows across 8 texel columns), so that they
  touch at most two tile rows.

Outside the envelope the display underflows. It shows black, flags the
underflow and resynchronises at the next frame, and the underflow run shows
this. The workload run sits at the edge of the envelope, at the worst phase of
tile-row straddling, with one band along a rotated face edge, and reports its
fills.

The workload runs both bands toward -u on +X at 4.5 output pixels per
texel along the line. Band 0 covers v from 7.85 down to 1.45 texels and
starts straddling tile rows 0 and 1, a working set of 60 tiles. Band 1 runs
from v = 1.45 to 0.3, so it first reaches the extension row of tiles rotated
in from +Y and then runs along that edge. The model predicts 60 and 30 fills
and 33,878 and 33,006 cycles (``model/analysis.py``, read latency 24 cycles).
The runs below are the workload on the RTL, with the bench's memory at its
default (``L`` = 25) and at the limit (``L`` = 41). Each read 90 tiles
in its two bands, where the model predicts 60 in the worst band against a
budget of 529. The RTL does not count lost cycles a line, and the low-water
mark bounds them instead.

==================================  ============  ========  ========  ========
figure                              budget        7.0 ns    7.0 ns    8.0 ns
                                                  L = 25    L = 41    L = 25
==================================  ============  ========  ========  ========
band cycles, worst band             37,000        34,011    34,423    34,012
FIFO low water, later lines         at least 256  434       371       349
FIFO low water, first line          none          272       178       164
underflows                          0             0         0         0
==================================  ============  ========  ========  ========

The last column is release 2.0's workload run at 8.0 ns.

The band runs of ``wbe_tb_figures`` take views inside the envelope whose
sets least recently used replacement would refetch every line, at the limit
of 41 cycles. Their figures on the RTL (sign-off bench runs):

===============  =============================  ========  =====
run              view                           band      fills
                                                cycles
===============  =============================  ========  =====
band_latency     1024 x 64 on +X, 5.5 output    34,147    220
                 pixels a texel at slope -1/2
band_quarter     bands 17 to 20 of a 1024 x     33,841    193
                 768 view of +Z, slope 1/4
band_steep       +Z, slope -5/8, 5.5 output     34,607    266
                 pixels a texel, lines 0.4
                 texel apart
===============  =============================  ========  =====

Latency budget
--------------

From a footprint's first bank address to its FIFO write the chain is 17
cycles, against a limit of 18 that line-start prefetch during horizontal
blanking relies on. The table in Tile cache, Latency gives what is valid in
each cycle. Edge by edge:

=====================================  ======  ==========================================
edge                                   cycles  reason
=====================================  ======  ==========================================
first bank address to its data         2       The address is registered at the pins in
                                               cycle n, the 6.4 ns read access fills
                                               n + 1, and DOUT is registered at the pins.
second read                            1       The second read follows in n + 1, so its
                                               data is one cycle behind.
tap alignment                          1       Eight banks to 16 taps, and the sum of
                                               the corner's three sources.
filter input                           1       The corner mean substituted and the taps
                                               taken into the filter's own registers,
                                               weights ready.
horizontal filter                      3       Eight taps a cycle, two rows a cycle,
                                               each row's multiply-add over two cycles.
                                               Vertical rows 0 and 1 sum in the third.
vertical filter                        1       Rows 2 and 3 added, shift and clamp.
blend                                  1
colour matrix                          2       Products, then sum, offset and clamp. The
                                               curve index is formed in the same stage.
curves                                 4       Two reads of one single-port macro at
                                               n + 13 and n + 14, data registered at
                                               n + 15 and n + 16, interpolation in n + 16.
FIFO write                             1       The word is at the FIFO pins in n + 17.
total                                  17
=====================================  ======  ==========================================

The worst footprint also takes 17 cycles. Extension tiles are filled rotated
into the requesting face's coordinates and tagged as that face's, so every
footprint, at edges and corners too, takes two bank reads. Fill writes take
the banks only between footprints, and ``m_axi_rready`` falls while a full
gather buffer waits, so no write lands between the two reads of a footprint.
The issue stage waits for all tiles and for FIFO credit, so nothing after the
bank address stalls. Of the two spare cycles release 1.1 spends one, on the
horizontal multiply-add, and the tap alignment's corner sum adds none. The
other stays unspent, and nothing else is pipelined. Two assertions in the RTL
check that every pixel reaches the FIFO exactly 17 cycles after its first
bank read, and that every first bank read reaches the FIFO unless a core
reset comes in between.

The FIFO credit counts a pixel from its issue (``fifo_reserve``, with the
first bank read) to its write, whatever the depth between them. At 17 cycles
and a pixel at most every second cycle at most nine pixels are in flight,
within the five bits of the in-flight count, and the credit, which needs two
free words after all reservations, is registered a cycle after each
reservation, before the next issue can use it. ``engine_busy`` holds for 18
cycles after the last issue, until that pixel's write.

Floorplan
---------

The core is sized at 62% utilization, counting cells and macros, with a 1.6:1
aspect ratio. The macros take 1.018 mm2:

==================  =====  ==================  ========  ===========
macro               count  size (um)           each      total mm2
==================  =====  ==================  ========  ===========
512x32 (banks)      8      416.64 x 191.34     0.080     0.638
256x64 (grid)       1      784.48 x 118.78     0.093     0.093
512x16 (curves)     3      236.80 x 191.34     0.045     0.136
2P 512x32 (FIFO)    1      685.49 x 219.77     0.151     0.151
==================  =====  ==================  ========  ===========

With 1.9 mm2 of cells the core is (1.9 + 1.018) / 0.62 = 4.7 mm2, which at
1.6:1 is about 2,740 x 1,710 um and leaves room for the die margin within the
7 mm2 outline.

At RTL freeze the routed layout had 1.930 mm2 of standard cells and 1.018
mm2 of macros (run r12). At 62% utilization that needed a core of 4.705 mm2,
which at 1.6:1 is 2,741.76 x 1,716.12 um on the site and row grid. With a
15.12 um margin for the pins the die is 2,772.48 x 1,746.36 um, 4,841,751
um2, within the 7 mm2 outline.

Release 1.0 fixed that outline, and the chip's floorplan is built around it.
From release 1.1 on the floorplan takes die and core as fixed figures
(``DIE_AREA`` and ``CORE_AREA``), so the core no longer follows the
netlist's area, and the macros keep their release-1.0 places, which the
macro plan derives from the core. Every signal pin takes its edge, layer,
centre and size from the pin table ``flow/pins.csv``, which
``flow/pin_table.py`` generates from release 1.0's final DEF (``make
release-outline``). The supply pins and the straps of the grid follow from
the same core and keep their places. The sign-off's frozen check compares
pins, pin order and outline with a DEF of release 1.0's die, rows, memories
and pins (``signoff/release_1_0.def``, written by ``flow/outline_def.py``).

At a fixed outline utilization is a result. The routed layout must hold
62% within one point either way, counting every standard cell but fill
(clock tree, hold and spare cells included) and the macros over the core,
and the core 1.6:1 within 0.01 (2,741.76 / 1,716.12 = 1.598).

::

    north: m_axi_*, clk_core, core_rst_n
   +---------------------------------------------------------------+
   |  AXI, grid fetch, seq, interp, proj,          [ grid mem R0 ] |
   |  footprint, tags and probe                                    |
   |  [bank0 R0][bank1 R0][bank2 R0][bank3 R0]     bicubic         |
   |  ====== spine: bank address, DOUT registers,  blend, colour   |
   |  ====== alignment, fill write data                            |
   |  [bank4 MX][bank5 MX][bank6 MX][bank7 MX]     [curve0-2 MX]   |  east:
   |  APB bridge, registers                        curve interp    |  vid_*, clk_pix,
   |                                               [ out FIFO MX ] |  pix_rst_n
   +---------------------------------------------------------------+
    west: P*, irq, scan_*, test_mode, scan_clk

- The eight banks form a 2x4 array west of centre, with their pin edges
  facing a central spine that holds the bank address registers, the DOUT
  registers and tap alignment, 340 um of rows between the pin-edge halos.
  The array is 4 x 416.64 um of macros, three 66 um channels and a 20 um
  outer halo, about 1,885 um wide. The filter starts at the spine's east end.
- The channels carry the wires between the tag logic in the north, the spine
  and the colour registers in the south, since over the memories only
  Metal5 runs, across them. At 40 um they held most of the global route's
  overflow, and 66 um is the widest that the outline allows (runs r13 to
  r19).
- The east column, at least 40 um from the array, holds the grid memory at
  the north next to the AXI pins and the interpolation, the three curves
  side by side (3 x 236.8 + 2 x 40 = 790 um) and the FIFO at the south next
  to the video pins, with the colour path between them.
- Macros keep a 40 um halo on their pin edges, where the routing to their
  Metal2 pins needs room, and at least 20 um elsewhere. They are only
  flipped (R0, MX, MY, R180), since rotated Metal2 pins would face across
  their routing direction.
- Pins are on three edges, 113 on the north, 35 on the east and 123 on the
  west, and none on the south. The north edge then has a pin every 24 um and the
  west every 14 um.
- Signals use Metal1 to Metal5. The grid has Metal1 rails, Metal5 horizontal
  straps over the macros to take their Metal4 supply pins, and TopMetal1
  vertical straps as the block's supply pins. TopMetal2 belongs to the chip.
  Static IR drop is judged with feed points where our TopMetal1 straps cross
  the chip's TopMetal2 straps, at the pitch that the integration notes state.

Spare cells
-----------

Release 1.1 carries spare cells for later metal-only fixes. ``flow/spare_cells.tcl`` places them after global
placement, one group at each point of a 161 um lattice centred on the core. A point moves by up to a quarter pitch
until its group clears every memory with its halo, the channels between the banks and the spine, and a point that
cannot do so gets no group. That gives 79 groups over the rows, each 30 um wide in two rows.

=====================  =====  ==============================================================
cell                   count  use in a fix
=====================  =====  ==============================================================
sg13g2_nand2_1         2      any two-input function with the inverters
sg13g2_nor2_1          2
sg13g2_inv_1           2      polarity, or a NAND2 into AND
sg13g2_mux2_1          1      a select or a held value (with its own output fed back)
sg13g2_a21oi_1         1      an AND-OR term, such as a qualified enable
sg13g2_buf_2           1      a repeater on a rerouted net
sg13g2_dlygate4sd3_1   1      a hold fix
sg13g2_sdfrbpq_1       1      a pipeline or state bit
=====================  =====  ==============================================================

The groups take about 14,000 um2, within 20,000 um2 of the area budget below. If the budget were short, the pitch
would grow before anything else, down to 60 groups (``SPARE_GROUPS_MIN``).

- Gate inputs are tied through tie cells of the group's own (NAND and AND-OR inputs high, the rest low), and the
  outputs are open. The gates are marked so that repair never sizes or removes them.
- A spare flop cannot be given a clock by a metal-only change, and scan shift must reach every flop. Each spare
  flop's clock pin is therefore on the net below its domain's root multiplexer before the tree is built, so that it
  gets a leaf of the tree like any register. Its domain is that of most of the eight nearest registers: 73 flops are
  on ``clk_core``, 4 on ``clk_pix`` and 2 on ``PCLK``. Its scan enable is ``scan_en``, it is stitched into the
  nearest chain by the same stitch as the other flops, and only its data (low) and reset (high) are tied.
- Spare flops count as tree sinks in the clock report and the mean arrivals, and as chain flops (16 chains of at most
  987 flops).

A metal-only fix cuts a spare's tie wire, and wires its inputs and output to the nets of the fix on Metal1 to
Metal5, with every cell left in place. It is signed off with the frozen check keeping ``base_layers``, ``pins``,
``pin_order`` and ``outline`` against the release-1.1 layout.

Frame interrupt (release 1.2)
-----------------------------

Release 1.2 adds ``STATUS.frame`` and ``IRQ_ENABLE.frame`` (see the register
map) as a metal-only change of release 1.1. From release 2.0 on they stand in
``wbe_regs`` itself, and the build below, whose patches, scripts and files are
named as they stand in release 1.2's commit (7a8f5c4), is that release's. Every cell keeps its master, place
and orientation, and only wiring changes. The RTL change is the patch
``eco/frame_irq_rtl.patch`` to ``wbe_regs``, applied by make to a copy:

- ``frame_flag`` is set in the cycle of ``frame_start`` and cleared by a store
  to STATUS with bit 9 set, the set winning. ``frame_start`` requires
  ``cfg_enable`` and the first cycle of an enable write has ``cfg_enable``
  clear, so the flag is set in exactly the cycles in which FRAME_COUNT
  advances.
- ``irq_enable_frame`` is loaded from bit 9 with ``irq_enable``.
- The interrupt register's next value gains the term
  ``frame_flag & irq_enable_frame``. The register, its crossing and the
  constraints are those of release 1.1.
- Read data bit 9 returns the two bits for STATUS and IRQ_ENABLE of the low
  page and is unchanged elsewhere, the COLOR page included.

No tool computes a functional patch, and the patched RTL's own cones would
not fit the spares (the cone of one read-data bit has about 40 inputs). The
layout therefore carries only the increment, built on release-1.1 nets:

- ``flow/eco_nets.py`` finds the nets that compute each needed decode or
  strobe as a function of named registers, by a bit-parallel truth table over
  those registers (``eco/frame_irq_taps.json``): the core's accepted request
  and store, the address decodes of the low page's lower half, of word 1 and
  of IRQ_ENABLE, the inverted IRQ_ENABLE write strobe, and the frame start.
  The STATUS write strobe exists in release 1.1 only merged with bit 8, so it
  is decoded from the store and the two address decodes.
- ``flow/eco_connect.tcl`` builds each part in one spare group, the free
  clk_core group nearest the register that it serves, and takes each tapped
  net from its copy nearest that group with a load to spare under the
  Liberty fanout limit of 8.

=================  ==========  ===================================================================
part               group       spare cells and function
=================  ==========  ===================================================================
read data bit 9    spare_24    NAND2 (STATUS select), INV and NOR2 (flag read), A21OI (enable read
                               and flag read), INV and NAND2 (read accept), NOR2 (read term), MUX2
                               (old D or the term)
STATUS.frame       spare_10    flop, NAND2 (STATUS select), NAND2 (store with bit 9), NOR2 and INV
                               (clear), A21OI and INV (set wins)
IRQ_ENABLE.frame   spare_9     flop, MUX2 (load bit 9 on the write strobe)
interrupt level    spare_9     A21OI and INV (old D or flag and enable)
=================  ==========  ===================================================================

That is 19 spare cells of 3 groups, within the budget of six, and 57 pin
connections (``build/wbe_eco/connect/connections.tsv``). The two flops keep
their clock, scan input and scan enable, so the chains are those of release
1.1. Their reset pins leave the tie for the reset net of ``u_regs.irq``, which
then drives 8 pins. The dont_touch mark is cleared only on the cells used.
Hold at the fast corner was above 0.25 ns on every new endpoint before
routing, so no spare delay cell was needed.

The changed nets are routed in a scratch session from the connected DEF, in
which every other net is held as special wiring of the same shapes
(``flow/eco_route.tcl``). Routing is tried on Metal2 and Metal3 first, and
antennas are mended by layer changes only, since a diode is a new cell. An
open spare output that the router cannot reach under held Metal1 or Metal2
wiring frees the held nets over it, which are routed again too. The changed
nets' wiring is then spliced into the connected DEF (``flow/eco_splice.py``),
so every other net keeps release 1.1's wiring byte for byte. The result is
proved equal to the patched RTL by the equivalence check.

Area budget
-----------

At the fixed outline the core is 4.705 mm2, so the band's top of 63% allows 2.964 mm2 of cells and macros, 1.946
mm2 of standard cells. Release 1.0 used 1.904 mm2, which leaves about 42,800 um2.

==================================  ==============  ==============================================
item                                area (um2)      measured
==================================  ==============  ==============================================
RTL changes, synthesis              -11,362         106,136 cells against 106,511 (218 flops more,
                                                    fewer buffers)
spare cells                         about 14,000    79 groups
routed layout, all standard cells   +5,000          1.909 mm2 against 1.904, 62.19% (run r24)
==================================  ==============  ==============================================

The RTL changes took less area than release 1.0's logic, because the filter's shorter cycles need fewer repair
buffers, so the spare cells fit whole and the routed layout sits at 62.2%, inside the band of 61% to 63%.

Clock trees
-----------

Insertion delay at the slow corner is at most 3.0 ns on clk_core and 2.7 ns on
clk_pix and PCLK, to match the neighbours' trees, and skew is at most 0.6 ns
over every sink of a domain, macro clock pins included. The kit's fanout limit
of 8 holds on clocks. clk_core has about 13,500 sinks, and 8^4 = 4,096 <
13,500 <= 8^5, so it needs five buffer levels below its root mux. At about
0.3 ns a level at the slow corner that is about 2.0 ns with the port, the root
buffer and the mux.

Each functional clock enters at its port and reaches a mux (``wbe_clock_mux``)
that selects ``scan_clk`` in shift mode. The placement stage puts each mux at
the centre of the pins that it clocks, found by query, and the tree builder
buffers the wire from the port to it. The clk_core mux then stands near the
middle of the core, about 640 um from the port on the north edge, and its tree
reaches the far corners of the bank array in five levels. Leaf clusters hold
up to eight sinks within a diameter of 100 to 240 um. The flow tries each of
five diameters and builds the tree that takes the least cell area (200 um in
run r60). With 60 um the leaves held 4.4 sinks on average and the tree took a
level more, 0.7 ns at the slow corner (runs r12 and r13). Clock gates stay where placement puts them, at a leaf of the tree
above, with their own tree below.

At 7.0 ns a bank read takes 6.45 ns from clock to DOUT at the slow corner
(6.77 ns with the late derate), and the DOUT register needs 0.32 ns of setup
and 0.21 ns of uncertainty, so the memory clock must lead the registers that
take its read data. A curve read takes 6.31 ns, and the grid memory's 5.15 to
5.29 ns leave it about 1 ns with no lead. The tree builder holds its own skew
to 0.10 ns. After the tree (``flow/memory_clocks.tcl``):

- Each bank's and curve's DOUT registers leave the tree's leaves and hang, in
  groups of up to eight along their row, on leaf buffers below one subtree
  net. A delay stage drives that net from a tap buffer beside the memory,
  which drives the memory clock pin as well. Only the stage and the subtree
  lie apart from the memory clock's path, so common-path pessimism removal
  takes back the derates above the tap.
- The stage is the shortest that gives the reads 0.09 ns of setup slack on
  the tree builder's estimate: one buffer for a bank (about 0.44 ns of lead
  there, 0.48 to 0.51 ns after routing), one for a curve (about 0.29 ns, 0.30
  to 0.32 ns after routing). Each macro's lead so follows its own access
  time. The DOUT registers under one subtree spread over about 0.005 ns.
- The DOUT registers take the late end of the domain's spread: the tap hangs,
  through a delay buffer and a feeder beside a free clock net of the tree (no
  gate above it, under eight loads, within 800 um), on the net that brings
  them closest to 0.04 ns past the latest other register. The feeder carries
  the long wire to the memory, so that no other sink sees its load. The
  window is then about the longest lead and its DOUT registers' spread.
- The routes move each memory by up to about 0.07 ns against the registers
  (run r47). On the global routes before the route stage's repair, and on the
  extracted wires in each of the ECO stage's two passes before its repair and
  hold repair, each memory whose clock lies outside its place is moved back by
  the sizes of its delay buffer and feeder (``flow/memory_align.tcl``). Its
  place: its DOUT registers end at the registers' late end, or where the
  latest memory can end them at the earliest if that is later, and no memory
  lies earlier than that end less the longest lead. Both cells lie before the
  tap, so each lead stays as built. Clock gates keep the tree builder's
  places, and no subtree behind them moves.
- The grid memory and the output FIFO keep the tree's places. The output
  FIFO's read port runs on clk_pix and needs no lead.
- The scan stitch keeps each memory's DOUT registers together along a chain,
  so that a shift path enters their later clock once a memory.

The stages that the DOUT registers feed (tap alignment's corner sum and the
curve interpolation into the FIFO word) give up the time by which the DOUT
registers move later, and keep at least 0.10 ns at the slow corner. The
memory read, its DOUT register and the next register are budgeted as one
two-cycle path, and the worst-path report gives both halves. The memories'
clocks arrive later than in release 3.0's first layout, so their inputs need
more hold repair (address and data need 0.85 and 0.91 ns of hold at the slow
corner), which the hold table by mode and corner shows.

In the first release 3.0 layout (run r45) the memories led DOUT registers in
the middle of the spread by 0.5 ns, and the window from the earliest memory
clock to the latest register was 0.767 ns at the slow corner. With the DOUT
registers at the late end it is 0.579 ns (run r54; 0.399 ns typical, 0.292 ns
fast), inside the 0.6 ns limit, against the aim of 0.50 ns: two banks that no
size of delay buffer and feeder could move later set its early end.

The mean register arrival of each tree, from which the port budgets count,
has no limit of its own. Releases 1.1 and 1.2 kept release 1.0's within
0.10 ns, so that the chip could keep its port timing. Release 2.0 issues new
timing views, and its gates put most registers a gate and one or two levels
deeper, so that target was withdrawn. The clock report prints each tree's
mean arrival and its change from release 1.0, and the chip takes the
arrivals from the views.

Insertion and skew are measured by ``make reports`` on the routed layout, with
the sign-off's parasitics for each corner and the constraints' 5% late derate
on the clock path:

- The sinks of a tree are the register and memory clock pins that its
  functional clock reaches in the functional mode, behind the clock gates.
  Clock gates and latches are not sinks.
- Insertion is the latest late arrival of a rising edge at a sink, from the
  clock port. It is judged at every corner against the limits above for the
  functional clocks. In shift mode ``scan_clk`` reaches each tree through its
  mux from the west edge. That arrival is reported, and has no limit.
- Skew is the spread of the midway (mean of early and late) arrivals over all
  sinks of a tree, memories included. It is judged at every corner in both
  modes.

The report fails over either limit. The run records give the sign-off
command's own clock figures for the same layout beside it.

Hold buffers may take 2% of the cell area, about 38,000 um2 of the expected
1.9 mm2, in both modes at all three corners. The main need is about 570 SRAM
inputs, whose 0.85 ns address hold at the slow corner faces a 0.35 ns
clock-to-output. One delay cell each would be about 9,200 um2. The video outputs, with 0.3 ns
hold, may need one delay cell each.

Shift paths are stitched by location inside each leaf cluster, and where a
chain changes domain it passes a lockup latch. A shift path between the core
tree of up to 3.0 ns and the shorter pixel and APB trees then has half a
40 ns period of margin.

Measured on the routed layout of the release, run r21 (``make reports``,
with the sign-off's parasitics and the 5% late derate), at the slow corner:
clk_core 2.17 ns of insertion and 0.48 ns of skew, with the memory clocks 0.09
to 0.31 ns ahead of the mean register arrival of 1.90 ns, clk_pix 1.45 and
0.14 ns, PCLK 1.20 and 0.01 ns. In shift mode ``scan_clk`` reaches the three
trees at 2.88, 2.91 and 2.78 ns at the latest. Hold repair added 4,610 um2 of
cells, 0.24% of the cell area, the same cells serving both modes at all three
corners.

Parasitics and repair margins
-----------------------------

The sign-off times the slow corner with the kit's nominal extraction rules and
1.12 times their capacitance, the typical corner with the rules as they are,
and the fast corner with 0.88 times the capacitance. The flow extracts every
routed stage the same way, with OpenROAD's extractor, the same rules file and
the technology LEF's via resistance, and gives each corner its scaled copy.
The router's own extraction read a median 8% more capacitance a net than the sign-off's
nominal on the same layout, and the slow corner without the 1.12 scaling read
0.24 ns better (runs r10 to r12).

On the layout of run r13 the flow's slack at the sign-off's 20 worst setup
and hold endpoints of each mode and corner (``make correlation``) agreed with
the sign-off within 1.1 ps at the slow corner and 0.7 ps for hold at every
corner. Setup at the typical and fast corners differed by up to 42 ps, on
paths from the AXI inputs whose budgets count from the mean clock arrival and
which have over 1.7 ns of slack. The ECO on the routed layout therefore
repairs setup against 0.05 ns, which covers the change that its own rerouting
makes, and slew and capacitance against 5% of their limits.

Verification
------------

The specification and a bit-exact Python model come before the RTL. The
model's generator writes each test case into ``tests/cases/`` and is kept with
them. The self-checking testbench, written from this specification, has twelve
runs under 40 s together:

=============  ==================================================================
run            what it covers
=============  ==================================================================
workload       at least two bands at standard 1024x768 timing, at the edge of the
               envelope and the worst straddling phase, one band along a rotated
               face edge, successive frames with new texels, band figure,
               fills, low-water mark and no underflow
edges          face edges and corners with one, two and four taps beyond a
               corner, at s = -0.25, 0.75, 510.75 and 511.75 on each axis at all
               24 face corners, and along an X face's top edge
cache          eviction, pinning, all ways of a set pinned, a full gather buffer
               during hits, a diagonal line of tiles, and small faces that stay
               resident while the picture changes
axi            ARREADY and RVALID back-pressure, error responses on tile and grid
               beats, in-order return, and no burst across 4 KB
apb            every register, reset values, ``PSLVERR`` cases, write-1-to-clear
               and clearing writes
reset_core     ``core_rst_n`` alone in mid-traffic and in each cycle of a
               transfer, and an access in the first cycle after it
reset_pix      ``pix_rst_n`` likewise
reset_apb      ``PRESETn`` in each phase of a handshake, in each core and pixel
               cycle between request and capture, checking register contents
reset_all      all resets together at their minimum lengths from a random start
               state
display        display on and off, a display-on write while off, a core reset
               while off and then on
underflow      outside the envelope, underflow flag, black, resynchronisation at
               the next frame
color          curves and zones, matrix writes while running
=============  ==================================================================

The reset runs apply every reset at its minimum length from a random start
state, and the bench's AXI model checks every burst of every run against the
4 KB rule. Beside the
sign-off command we keep our own scripts for a scan shift through every chain,
a short four-state simulation in which no control output is unknown after
reset and no data output is unknown where it is read, insertion delay, skew, hold-buffer area by mode and corner, and the
floorplan rules (utilization, keep-outs, pin sides, macro orientation, chains
and routing layers). The model's analysis enumerates reads per footprint over
the edge table and the set spread of the workload's tiles.

Edge table
----------

The table below is derived by the reference model from the fold in
*Face edges* and checked for face sizes 8, 16, 64 and 512. An extended
texel ``(x, y)`` beyond one side of a face is the neighbour texel
``(x', y')``. The sides are left (``x < 0``), right (``x >= N``), top
(``y < 0``) and bottom (``y >= N``). Every extended tile of a side maps onto
one aligned 8x8 tile of the neighbour, whose texels are placed by the fill
order code ``{swap, flip_x, flip_y}`` of *Extended tiles*. The codes that
occur are 000, 011, 101 and 110.

====  ======  =========  ========================  =======
face  side    neighbour  neighbour texel (x', y')  code
====  ======  =========  ========================  =======
+X    left    +Z         ``(N+x, y)``              ``000``
+X    right   -Z         ``(x-N, y)``              ``000``
+X    top     +Y         ``(N+y, N-x-1)``          ``110``
+X    bottom  -Y         ``(2N-y-1, x)``           ``101``
-X    left    -Z         ``(N+x, y)``              ``000``
-X    right   +Z         ``(x-N, y)``              ``000``
-X    top     +Y         ``(-y-1, x)``             ``101``
-X    bottom  -Y         ``(y-N, N-x-1)``          ``110``
+Y    left    -X         ``(y, -x-1)``             ``110``
+Y    right   +X         ``(N-y-1, x-N)``          ``101``
+Y    top     -Z         ``(N-x-1, -y-1)``         ``011``
+Y    bottom  +Z         ``(x, y-N)``              ``000``
-Y    left    -X         ``(N-y-1, N+x)``          ``101``
-Y    right   +X         ``(y, 2N-x-1)``           ``110``
-Y    top     +Z         ``(x, N+y)``              ``000``
-Y    bottom  -Z         ``(N-x-1, 2N-y-1)``       ``011``
+Z    left    -X         ``(N+x, y)``              ``000``
+Z    right   +X         ``(x-N, y)``              ``000``
+Z    top     +Y         ``(x, N+y)``              ``000``
+Z    bottom  -Y         ``(x, y-N)``              ``000``
-Z    left    +X         ``(N+x, y)``              ``000``
-Z    right   -X         ``(x-N, y)``              ``000``
-Z    top     +Y         ``(N-x-1, -y-1)``         ``011``
-Z    bottom  -Y         ``(N-x-1, 2N-y-1)``       ``011``
====  ======  =========  ========================  =======
