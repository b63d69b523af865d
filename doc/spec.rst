Sabine-WBE specification
========================

Sabine-WBE is the warp-and-blend engine of a dome projector processor. For
each output pixel it interpolates a calibration grid to a view direction,
projects the direction onto a cube face, reads a 4x4 texel footprint through a
tile cache, filters it bicubically, and applies edge blend, a per-zone colour
matrix and per-channel output curves. Pixels cross into the pixel clock through
a two-port FIFO and leave as 30-bit RGB with HS, VS and DE. The processor has
two engines, one per projector output.

The block is one flat level, ``wbe``, in IHP SG13G2. The core clock runs at
125 MHz. The sizing parameter ``TAPS_PER_CYCLE`` is 8.

.. note::

   This file is being completed. The sections marked *contract* are fixed:
   the RTL, the reference model and the testbench are written against them.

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
- Set index: ``set = ex[3:0] ^ alpha(ey[3:0])`` with
  ``alpha(y) = {y[2:0], 1'b0} ^ {2'b00, y[3], y[3]}`` (multiplication by
  ``x`` in GF(16) with ``x^4 + x + 1``). Lines along either axis and along the
  diagonal then spread over all 16 sets. Coordinates are taken in two's
  complement.
- Bank of extended texel ``(x, y)``: ``((x + 2 y[1]) mod 4) + 4 y[0]``. Word:
  ``{line[5:0], y[2:1], x[2]}``. A 4x2 block of taps then falls in eight
  different banks.
- Replacement: an invalid way first, else the least recently used way whose
  line is not pinned, lowest way number on ties. A line is pinned while any
  footprint in the queue uses it. A probe that hits updates the recency.
- At each frame start the cache waits for outstanding fills, then clears every
  valid bit before the first probe of the frame.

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

Latency
~~~~~~~

From a footprint's first bank address to its FIFO write is exactly 16 core
cycles:

=====  ==========================================================
cycle  what is valid in the cycle
=====  ==========================================================
n      first bank read (rows y0, y0+1) at the bank pins
n+1    second bank read (rows y0+2, y0+3) at the bank pins
n+2    first read data in the wrappers' output registers
n+3    second read data in the output registers
n+4    16 aligned taps with the corner value (``tp_*``)
n+5    horizontal filter, rows 0 and 1 (8 taps a cycle)
n+6    horizontal filter, rows 2 and 3
n+7    vertical filter, products
n+8    vertical filter, sum and clamp
n+9    blend
n+10   colour matrix, products
n+11   colour matrix, sum, offset and clamp; curve index
n+12   first curve read (entry i) at the curve pins
n+13   second curve read (entry i+1) at the curve pins
n+14   first curve data in the output registers
n+15   second curve data; interpolation and output rounding
n+16   FIFO word at the FIFO memory pins (``px_valid``)
=====  ==========================================================

Each row names what registers hold during that cycle. The logic between two
rows is one cycle of combinational work.
The limit is 18 cycles. Rows 0-1 and 2-3 of the horizontal filter may instead
be done in one cycle each as the data arrives; the total stays 16.

Register map (contract)
-----------------------

PADDR is a byte address; bits [1:0] must be 0. Addresses below 0x8000 are in
the core domain, from 0x8000 in the pixel domain. An access to an unmapped
address, a word with ``PADDR[1:0] != 0``, a domain in reset, or a curve while
the engine is enabled or busy, ends with ``PSLVERR`` and has no effect (reads
return 0).

Core domain
~~~~~~~~~~~

=============  ===============  ====  =========  =========================================
address        name             type  reset      fields
=============  ===============  ====  =========  =========================================
0x0000         CTRL             RW    0          [0] enable
0x0004         STATUS           RO    0          [0] busy, [8] axi_error (write 1 to clear)
0x0008         IRQ_ENABLE       RW    0          [8] axi_error
0x000C         FRAME_SIZE       RW    0x0300_0400  [10:0] width W, [25:16] height H (multiples of 16)
0x0010         GRID_BASE        RW    0          [31:10] base, [9:0] read as 0
0x0014         FACE_SIZE        RW    9          [3:0] n, faces are 2^n texels (3 to 9)
0x0020-0x0034  FACE_BASE0-5     RW    0          [31:8] base, [7:0] read as 0
0x0040         BAND_CYCLES      RO    0          cycles of the last completed band
0x0044         BAND_CYCLES_MAX  RO    0          worst band since enable; any write clears
0x0048         FILL_COUNT       RO    0          tile fills since enable; any write clears
0x004C         FRAME_COUNT      RO    0          frames started since enable
0x0400-0x07FC  COLOR            RW    see text   zone z = PADDR[9:6], entry k = PADDR[5:2]
0x1000-0x17FC  CURVE_R          RW    none       entry PADDR[10:2], bits [15:0]
0x1800-0x1FFC  CURVE_G          RW    none       as above
0x2000-0x27FC  CURVE_B          RW    none       as above
=============  ===============  ====  =========  =========================================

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
north  clk_core          in   1                125 MHz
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
  sends a frame token (a toggle into the core domain) at the first line of
  every vertical blanking period. Turning the display on starts the timing at
  the first line of the vertical front porch, so a token is sent at once.
- While ``CTRL.enable`` is set, the core starts a frame at each frame token:
  it abandons any frame still in progress (issues no more of its pixels; those
  in flight still drain) and produces the new frame band by band, line by
  line, left to right. Each band of 16 lines needs grid rows ``b`` and
  ``b + 1``; the grid fetch reads rows one ahead of use.
- The read side of the FIFO takes one word per active pixel. When the FIFO is
  empty at an active pixel, or a word's ``sol``/``sof`` does not match the
  position, the display outputs black, sets ``VID_STATUS.underflow``, and
  enters resynchronisation. So does a display turned on, and a core reset seen
  by the pixel side. In resynchronisation the read side outputs black and
  discards words, also in blanking, until a word with ``sof``, which it keeps
  for the first active pixel of the next frame.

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

Back end to FIFO (``wbe_curve`` to ``wbe_out_fifo``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``px_valid`` and ``px_word[31:0]`` (the FIFO word) at cycle n+16, with
``px_eob`` marking a band's last pixel. The FIFO write side takes every word
without back-pressure.

Issue stage and FIFO credit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``wbe_tex_cache`` pulses ``fifo_reserve`` for each pixel it issues and issues
only while ``fifo_credit`` (registered, from ``wbe_out_fifo``) is high. The FIFO
raises ``fifo_credit`` when at least two words are free after all
reservations. ``credit_stall`` is high in a cycle in which the head footprint
was ready and only the credit held it. ``band_start`` pulses at the first issue
of a band (a footprint with ``sob``), ``fill_done`` at each tile fill written.
``engine_busy`` is high while any footprint, fill or pixel is in flight.

Registers to units
~~~~~~~~~~~~~~~~~~

``wbe_regs`` drives ``cfg_enable``, ``cfg_frame_w[10:0]``,
``cfg_frame_h[9:0]``, ``cfg_grid_base[31:10]``, ``cfg_face_size[3:0]``,
``cfg_face_base`` (6x24, bits [31:8]). ``wbe_color`` holds the matrices and is
written through ``col_wr_en``, ``col_wr_zone[3:0]``, ``col_wr_entry[3:0]``,
``col_wr_data[11:0]``, read combinationally through ``col_rd_zone``,
``col_rd_entry`` and ``col_rd_data[11:0]``. ``wbe_curve`` owns the curve
memories and takes an access with ``crv_req`` (pulse), ``crv_write``,
``crv_sel[1:0]``, ``crv_addr[8:0]``, ``crv_wdata[15:0]``, answering with
``crv_done`` (pulse) and ``crv_rdata[15:0]``. It accepts ``crv_req`` only while
the engine is stopped and idle, which ``wbe_regs`` checks.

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
