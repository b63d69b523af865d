Sabine-WBE interface
====================

The engine is seen through three ports. An AXI4 read manager on the north edge
fetches grid rows and texel tiles from external memory, an APB3 subordinate on
the west edge holds the registers, and the video output on the east edge sends
30-bit RGB with HS, VS and DE to the display transmitter. Each port runs on its
own clock, and the three are asynchronous to one another. This document gives
everything that can be seen at these ports, in enough detail to verify the
block from it. The pixel arithmetic, the cache mapping and the reset lengths
are in *Sabine-WBE specification*, and are cited here by section.

Ports
-----

Inputs are timed from the clock edge at which they are launched and outputs to
the edge at which they are captured, both at the block's pins.

============================  ===  =====  ========  ================================================
port                          dir  width  clock     timing at the pin
============================  ===  =====  ========  ================================================
clk_core                      in   1                142.9 MHz (7.000 ns), 125 MHz up to release 2.0
core_rst_n                    in   1                asynchronous assert, also the interconnect's
                                                    ARESETn
m_axi_arvalid                 out  1      clk_core  valid 3.6 ns before the capturing edge
m_axi_araddr                  out  32     clk_core  as above
m_axi_arlen                   out  8      clk_core  as above
m_axi_rready                  out  1      clk_core  as above
m_axi_arready                 in   1      clk_core  arrives up to 4.0 ns after the edge, held 0.4 ns
m_axi_rvalid                  in   1      clk_core  as above
m_axi_rdata                   in   64     clk_core  as above
m_axi_rresp                   in   2      clk_core  as above
m_axi_rlast                   in   1      clk_core  as above
clk_pix                       in   1                65.0 MHz
pix_rst_n                     in   1                asynchronous assert
vid_rgb                       out  30     clk_pix   valid 5.4 ns before the edge, held 0.3 ns after
vid_hs, vid_vs, vid_de        out  1      clk_pix   as above
PCLK                          in   1                50 MHz
PRESETn                       in   1                asynchronous assert
PSEL, PENABLE, PWRITE         in   1      PCLK      8 ns input delay
PADDR                         in   16     PCLK      as above
PWDATA                        in   32     PCLK      as above
PRDATA                        out  32     PCLK      8 ns output delay
PREADY, PSLVERR               out  1      PCLK      as above
irq                           out  1      PCLK      as above, level
scan_clk                      in   1                25 MHz, shift mode only
scan_en                       in   1      scan_clk  16 ns
test_mode                     in   1                static, 1 in test and 0 in function
scan_in                       in   16     scan_clk  16 ns
scan_out                      out  16     scan_clk  16 ns, low in the RTL until scan insertion
============================  ===  =====  ========  ================================================

AXI read manager
----------------

The manager has the read channels only. It uses one ARID, so data returns in
order, and it omits the outputs whose AXI4 defaults it uses (ARSIZE is the bus
width of 8 bytes and ARBURST is INCR). The integration notes list every
omitted signal and the value to tie it to. Each read is one of two kinds:

==========  =====================================  ===============  ====================================
read        ``m_axi_araddr``                       ``m_axi_arlen``  data
==========  =====================================  ===============  ====================================
tile fill   ``FACE_BASE[f] + 256 (ty N/8 + tx)``   31 (32 beats)    one 8x8 tile, two texels a beat,
                                                                    the even texel in the low half
grid row    ``GRID_BASE + 1024 j``                 ``W/16``         row ``j``, one node a beat
==========  =====================================  ===============  ====================================

The texel and node formats are those of the specification's Pixel arithmetic
section. A tile is 256 bytes on a 256-byte boundary, and a grid row of up to
65 nodes is 520 bytes at a 1 KB boundary, so no burst crosses 4 KB. A tile
beyond one face edge is read from the neighbour face as the specification's
edge table gives, and a tile beyond two edges is never read.

The manager keeps these rules:

- ``m_axi_arvalid`` rises without waiting for ``m_axi_arready``, and once high
  it stays high, with address and length unchanged, until the handshake.
- At most four tile fills and one grid row are outstanding together. A
  grid row takes the AR channel ahead of a waiting tile fill.
- ``m_axi_rready`` is high except while a full gather buffer waits for its two
  bank writes, which take the banks at the next footprint boundary.
- ``m_axi_rlast`` is expected on beat ``ARLEN + 1`` of each burst.
- During ``core_rst_n`` both ``m_axi_arvalid`` and ``m_axi_rready`` are low.
  Reads that were outstanding are dropped, because the interconnect port is
  reset by the same signal.

A beat whose ``m_axi_rresp`` is not OKAY sets ``STATUS.axi_error``. On a tile
fill its two texels are written as zero, and the tile is used for the rest of
the frame. On a grid row its node is taken as zero, which selects face 0 at
its centre with weight 0 and zone 0, so that pixel comes out black before the
offset and curves are applied. The manager never repeats a read.

APB subordinate
---------------

The port is AMBA 3 APB with ``PREADY`` and ``PSLVERR``. Every access is a
32-bit word, and ``PADDR`` is a byte address. Addresses below 0x8000 are in
the core domain and the rest in the pixel domain. An access is carried to its
domain by a four-phase handshake, so ``PREADY`` stays low for several cycles.
For a domain out of reset ``PREADY`` rises within 24 PCLK cycles of the setup
phase. The bound covers the end of the previous access's handshake and the
slowest access, a curve access in the core domain. ``PRDATA`` is valid only
in the last cycle of a read.

An access ends with ``PSLVERR`` high in its last cycle, has no effect, and
reads 0, when:

- its address is unmapped, or ``PADDR[1:0]`` is not 0,
- its domain is in reset as the bridge sees it (see Resets at the ports),
- it is a curve access while ``CTRL.enable`` or ``STATUS.busy`` is set.

A write to a read-only register has no effect and no error, except where the
register table says that a write clears it. Bits that the table does not list
read 0 and ignore writes. Reads have no side effects.

Registers
---------

Addresses and field positions are those of the specification's Register map.
The tables below add the reset value and what each field does.

Core domain
~~~~~~~~~~~

=================  ===========  ======  ===========  ============================================
register           field        access  reset        behaviour
=================  ===========  ======  ===========  ============================================
CTRL               [0] enable   RW      0            Setting it clears FILL_COUNT, FRAME_COUNT
                                                     and BAND_CYCLES_MAX, and the next frame
                                                     token starts a frame. Clearing it abandons
                                                     the frame in progress. No more pixels are
                                                     issued, those in flight drain, and
                                                     outstanding fills complete. A write of 1
                                                     while it is set has no effect.
STATUS             [0] busy     RO      0            High while any footprint, fill or pixel is
                                                     in flight. Grid-row reads are not counted.
                                                     A row still in flight when the engine
                                                     stops completes after busy falls and its
                                                     nodes are not used, so grid memory may
                                                     change once busy reads 0.
STATUS             [8]          W1C     0            Set by a beat with an error response.
                   axi_error                         Writing 1 clears it.
STATUS             [9] frame    W1C     0            Set in the core cycle in which a frame
                                                     starts, the cycle in which FRAME_COUNT
                                                     advances. Writing 1 clears it. Release 1.2.
IRQ_ENABLE         [8]          RW      0            Lets ``STATUS.axi_error`` drive ``irq``.
                   axi_error
IRQ_ENABLE         [9] frame    RW      0            Lets ``STATUS.frame`` drive ``irq``.
                                                     Release 1.2.
FRAME_SIZE         [10:0] W     RW      1024         Frame width, a multiple of 16 from 16 to
                                                     1024. Written only while stopped.
FRAME_SIZE         [25:16] H    RW      768          Frame height, a multiple of 16 from 16 to
                                                     1008. Written only while stopped.
GRID_BASE          [31:10]      RW      0            Grid base address, 1 KB aligned. Used by
                                                     every later grid-row read.
FACE_SIZE          [3:0] n      RW      9            Faces are ``2^n`` texels square, n from 3
                                                     to 9. Written only while stopped.
FACE_BASE0-5       [31:8]       RW      0            Base address of each face, 256-byte
                                                     aligned. Used by every later tile fill.
BAND_CYCLES        [23:0]       RO      0            Band figure of the last completed band, as
                                                     defined in the specification's Throughput
                                                     budgets.
BAND_CYCLES_MAX    [23:0]       RO      0            Largest band figure since enable. Any write
                                                     clears it.
FILL_COUNT         [23:0]       RO      0            Tile fills since enable, wrapping at 2^24.
                                                     Any write clears it. A fill counts when its
                                                     last texels are written into the banks.
FRAME_COUNT        [15:0]       RO      0            Frames started since enable, wrapping at
                                                     2^16.
COLOR z, k         [11:0]       RW      identity     Matrix entry or offset, signed. Takes effect
                                                     at once. Entries 12 to 15 are unmapped.
CURVE_R, _G, _B    [15:0]       RW      none         Curve entry. The memory keeps its contents
                                                     through every reset.
=================  ===========  ======  ===========  ============================================

The COLOR reset value is 1024 on the matrix diagonal and 0 elsewhere, offsets
included.

Pixel domain
~~~~~~~~~~~~

=================  ===========  ======  ===========  ============================================
register           field        access  reset        behaviour
=================  ===========  ======  ===========  ============================================
VID_CTRL           [0] on       RW      0            Setting it starts the timing at the first
                                                     line of the vertical front porch, sends a
                                                     frame token and enters resynchronisation.
                                                     Clearing it stops the timing and the FIFO
                                                     read side, with the outputs inactive. A
                                                     write of 1 while it is set has no effect.
VID_STATUS         [0]          W1C     0            Set on entry to resynchronisation (see
                   underflow                         Video output). Writing 1 clears it.
VID_IRQ_ENABLE     [0]          RW      0            Lets ``VID_STATUS.underflow`` drive
                   underflow                         ``irq``.
FIFO_LOW_WATER     [9:0]        RO      512          Lowest FIFO level seen at an active pixel
                                                     outside resynchronisation, before that
                                                     pixel's word is taken. The pixel that finds
                                                     the FIFO empty counts, so an underflow
                                                     leaves 0. Any write sets it to 512.
H_TIMING1          [10:0]       RW      1024         Active pixels a line.
H_TIMING1          [26:16]      RW      24           Front porch, in pixel clocks.
H_TIMING2          [10:0]       RW      136          Sync, in pixel clocks.
H_TIMING2          [26:16]      RW      160          Back porch, in pixel clocks.
V_TIMING1          [10:0]       RW      768          Active lines a frame.
V_TIMING1          [26:16]      RW      3            Front porch, in lines.
V_TIMING2          [10:0]       RW      6            Sync, in lines.
V_TIMING2          [26:16]      RW      29           Back porch, in lines.
=================  ===========  ======  ===========  ============================================

Every timing field should be at least 1 (a zero counts as one), and the
active sizes must equal FRAME_SIZE, or every frame ends in
resynchronisation. The timing registers
take effect at once. They are meant to be written while the display is off,
and a change while it is on can give one malformed frame followed by
resynchronisation.

Interrupt
~~~~~~~~~

``irq`` is high while ``STATUS.axi_error`` with ``IRQ_ENABLE.axi_error``,
``STATUS.frame`` with ``IRQ_ENABLE.frame`` (release 1.2), or
``VID_STATUS.underflow`` with ``VID_IRQ_ENABLE.underflow``, is set. The two
core-domain terms are combined in one core register, one core cycle after
the bits change. That level and the pixel-domain one are each brought into
PCLK through a synchronizer, so ``irq`` follows a change of any term up to
three PCLK cycles and the crossing bound later. It is low during
``PRESETn``.

In release 1.1 bit 9 of STATUS and IRQ_ENABLE reads 0, and a write to it
has no effect, so software that finds bit 9 of IRQ_ENABLE still 0 after
writing 1 polls FRAME_COUNT instead.

Video output
------------

A line is its active period, then the front porch, the sync and the back
porch. A frame is its active lines, then the front porch, sync and back porch
lines. At the reset values this is 1024x768 at 60 Hz, with 1,344 clocks a line
and 806 lines a frame.

- ``vid_de`` is high on the active pixels of active lines.
- ``vid_hs`` is high during the horizontal sync of every line.
- ``vid_vs`` rises with the first clock of the first vertical sync line and
  falls with the first clock of the first back porch line.
- ``vid_rgb`` carries bits [29:0] of the FIFO word when ``vid_de`` is high and
  a word is shown, and is 0 otherwise.
- All four change together on the rising edge of ``clk_pix``.
- The frame token is sent at the first clock of the first vertical front
  porch line.

The read side takes one word for each active pixel. It checks that a word has
``sof`` exactly at the first active pixel of a frame, and ``sol`` exactly at
the first active pixel of each line. It enters resynchronisation when the FIFO
is empty at an active pixel, when a word's ``sof`` or ``sol`` does not match
the position, when the display is turned on, and when it sees a core reset.
An empty FIFO or a mismatched word sets ``VID_STATUS.underflow``; turning
the display on and a core reset do not. Further empty pixels within
resynchronisation do not set it again. In resynchronisation the outputs keep
their timing with ``vid_rgb`` at 0, and the read side discards every word of a
frame started before the last token, a kept ``sof`` included, one word a pixel
clock, also in blanking. It leaves resynchronisation at the first active pixel
with the ``sof`` of the frame that the last token started.

While the display is off, ``vid_de``, ``vid_hs`` and ``vid_vs`` are low and
``vid_rgb`` is 0. They reach these values within two ``clk_pix`` cycles of the
write that turns the display off, cutting short any line or sync pulse in
progress. During ``pix_rst_n`` they hold the same values.

Frames and configuration
------------------------

The core abandons any frame in progress in the cycle after it sees a frame
token. No more of that frame's pixels are issued, and those in flight are
written to the FIFO. A frame starts in the first core cycle, at most 20
cycles after the token, in which ``CTRL.enable`` is set and no issued pixel
of an earlier frame is still to be written, and FRAME_COUNT increments there.
A token that meets ``CTRL.enable`` clear, or that a clear of it meets before
the frame starts, starts no frame. The core then waits for outstanding
fills, clears every valid bit in the tile cache, reads the first grid rows
and makes its first probe. Grid rows are read only while a frame is in
progress.

The configuration registers are not held per frame. The engine reads them as
they stand:

- FRAME_SIZE and FACE_SIZE set the walk and the texel addressing of every
  cycle, so they are written only while ``CTRL.enable`` is clear and
  ``STATUS.busy`` reads 0. A change while running gives a malformed frame.
- GRID_BASE is read at every grid-row request, and FACE_BASE0-5 at every tile
  fill. A write takes effect at the next such request, so the frame in
  progress can take its later rows or tiles from the new base. The cache is
  cleared at every frame start, so the next frame uses the new base
  throughout.
- Texel and grid data in memory may change once the engine no longer reads
  them. With two buffers, software writes the new base and may reuse the old
  buffer once FRAME_COUNT has advanced twice after that write. No request to
  the old buffer is issued after the write, and the fills in flight at the
  first advance finish before that frame's first probe.
- From release 1.2 the swap needs no polling. Software writes the new base,
  then clears ``STATUS.frame`` (writes 1 to bit 9) with
  ``IRQ_ENABLE.frame`` set, and waits for two frame interrupts, clearing
  ``STATUS.frame`` after the first. A frame start that falls between the base
  write and the clear is lost to the count, which can only delay the reuse
  by one frame, never advance it, because the bit is cleared after the base
  is written.
- Texels or grid nodes changed in place while a frame reads them give a frame
  that mixes old and new data. The next frame uses the new data throughout.
- The colour matrices take effect at once (see below), and the curves can be
  written only while the engine is stopped and idle.

Resets at the ports
-------------------

Each reset's effect and minimum length are given in the specification's
Resets section. At the ports this is seen as follows:

- During ``PRESETn`` no APB transfer takes place. ``PREADY``, ``PSLVERR`` and
  ``irq`` are low. An access that is cut by ``PRESETn`` gets no response. If
  its request reached the core or pixel side, a write there takes effect and
  a read has no effect, and otherwise nothing happens, so software reads back
  what it needs after a ``PRESETn``. Once ``PRESETn`` rises, an access that
  starts before the bridge leaves reset (two to three PCLK edges) waits with
  ``PREADY`` low and then completes normally.
- While the bridge sees ``core_rst_n`` through its copy, every core-domain
  access ends with ``PSLVERR``, also one that was already waiting. The copy
  and the bridge's view of it each pass a two-flop synchronizer, so they lag
  the reset's edges by up to six PCLK cycles. An access whose setup phase
  falls within six PCLK cycles of either edge may end either way, and a later
  one ends as the reset's state says. The same holds for pixel-domain
  accesses and ``pix_rst_n``.
- A curve write cut by ``core_rst_n`` leaves that entry undefined, while the
  registers are reset anyway. Software rewrites the entry.
- ``core_rst_n`` clears ``STATUS.frame`` and ``IRQ_ENABLE.frame`` with the
  other core registers, and the core's interrupt level falls with them, so
  ``irq`` falls within the crossing's latency unless the pixel term holds it.
  ``pix_rst_n`` and ``PRESETn`` leave both bits as they are. A core-domain
  access in the first cycles after ``core_rst_n`` ends is answered as the
  bullet above gives, and then reads both bits as 0.
- After ``core_rst_n`` the pixel side shows black and resynchronises, and the
  core starts no frame until ``CTRL.enable`` is set and a token arrives.
- After ``pix_rst_n`` the display is off and the core waits for the next
  frame token, which comes when software turns the display on again.
- ``m_axi_araddr`` and ``m_axi_arlen`` have no reset. They may be unknown
  from power-up until the first request and are meaningful only while
  ``m_axi_arvalid`` is high. ``PRDATA`` has no reset either. It is 0 from the
  first PCLK edge in ``PRESETn`` on, and meaningful only in the last cycle of
  a read.

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is as
follows, or the order is free as stated.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - APB access during a reset of either side
     - As given under Resets at the ports.
   * - Curve access while the engine is enabled or busy
     - ``PSLVERR`` and no effect. To write curves, software clears
       ``CTRL.enable`` and waits for ``STATUS.busy`` to read 0.
   * - Register write in the cycle of a frame start
     - The write is taken at the end of that cycle. A clear of
       ``CTRL.enable`` in that cycle still starts the frame, which FRAME_COUNT
       and ``STATUS.frame`` count, and abandons it in the next cycle. A base
       written in that cycle is used by the new frame's first requests.
   * - COLOR write while running
     - Each pixel uses, for each entry, either its old or its new value,
       depending on whether the write lands before that pixel's matrix
       stage. A pixel between two writes to one zone sees the first change
       and not the second. Software that needs a clean change writes the
       matrices while the engine is stopped or between frames.
   * - Clearing ``CTRL.enable`` during a frame
     - The frame is abandoned as at a new frame token. The display then
       underflows and resynchronises.
   * - W1C write racing a new event (``STATUS.axi_error``,
       ``STATUS.frame``, ``VID_STATUS.underflow``)
     - The event wins and the bit stays set, and so does ``irq``. For
       ``STATUS.frame`` the event is a frame start in the core cycle in
       which the write is taken.
   * - Read of ``STATUS`` while ``STATUS.frame`` is set
     - The read returns the bit as it was in the core cycle in which the
       request was taken, 0 or 1. A frame start after that cycle is seen by
       the next read.
   * - Clearing write racing an update (FILL_COUNT, BAND_CYCLES_MAX,
       FIFO_LOW_WATER)
     - The order is free. The register holds the cleared value, or the
       cleared value updated by that one event.
   * - Read of a counter while it changes
     - The read returns the old or the new value, never a mix of the two.
   * - A miss and a fill on one set
     - A tile gets one fill while it is resident. A probe that meets a
       tile whose fill is outstanding waits for that fill and issues none.
       A line that a queued footprint uses is never evicted, and when all
       four ways of a needed set are pinned the front end is held until
       one is free. FILL_COUNT counts each fill once.
   * - Fill write and bank reads
     - A fill writes the banks only between footprints, never between the
       two reads of one, so every pixel keeps the 17-cycle latency.
   * - FIFO full at a frame token
     - The old frame's pixels in flight still reach the FIFO. The new
       frame's first pixel issues when credit is free again. If the read
       side is in resynchronisation, it discards the old words as given
       under Video output.
   * - FIFO empty at a frame token
     - The new frame starts once the old frame's issued pixels are written,
       and its words reach the FIFO before the first active line unless the
       engine is outside its envelope.
   * - FIFO write and read on one address
     - They never meet. The read side reads only words whose write has
       passed the pointer synchronizer, and the core writes only words that
       the read pointer has freed.
   * - Display turned off while a frame is in progress
     - The outputs go inactive at once and the FIFO read side stops. The
       core goes on until the FIFO is full and then waits on credit, so
       ``STATUS.busy`` stays high. Turning the display on sends a token,
       which abandons that frame, and the read side resynchronises on the
       new frame's ``sof``.
   * - Display turned on while the engine is stopped
     - The timing runs and the outputs are black. Tokens are ignored until
       ``CTRL.enable`` is set.
   * - Error response on a beat of a fill or grid row
     - As given under AXI read manager. Other beats of the same burst are
       not affected.
