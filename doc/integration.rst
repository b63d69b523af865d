Sabine-WBE integration notes
============================

Sabine-WBE is a hard block in IHP SG13G2, one for each projector output, so
the processor holds two. Each block has its own AXI4 read port into the
frame-buffer interconnect, its own APB port and its own video output, and the
two share nothing. These notes give what the chip must provide around one
block. The ports and registers are specified in *Sabine-WBE interface*, and
the design with its budgets in *Sabine-WBE specification*.

Clocks
------

==========  =========  ==============================  =====================================
clock       frequency  source                          notes
==========  =========  ==============================  =====================================
clk_core    125 MHz    chip PLL, shared with the       The AXI port is synchronous to it.
                       frame-buffer controller         Insertion inside the block is at most
                                                       3.0 ns at the slow corner.
clk_pix     65.0 MHz   this output's display timing    Insertion at most 2.7 ns. The block is
                       generator                       timed at 65.0 MHz, so any mode whose
                                                       pixel clock is at most that is usable.
PCLK        50 MHz     APB                             Insertion at most 2.7 ns.
scan_clk    25 MHz     tester                          Shift mode only.
==========  =========  ==============================  =====================================

The three functional clocks are asynchronous to one another, and the block
needs no phase relation between them. The insertion limits match the
neighbouring blocks' trees, so the chip balances its clock ends to them
without adding delay for this block. Skew inside each domain is at most
0.6 ns. The two blocks may share ``clk_pix`` or take one each.

Measured on the routed layout (run r12) at the slow corner: clk_core 2.91 ns
of insertion and 0.57 ns of skew, clk_pix 1.81 and 0.23 ns, PCLK 1.18 and
0.02 ns. The timing views carry them.

Resets
------

The three resets are active low and asserted asynchronously, and the block
synchronises their release itself. Each may be asserted alone, or together
with the others, and released in any order. Their minimum lengths are given
in the specification's Resets section, and a reset controller must hold each
for at least that long.

``core_rst_n`` is also the ARESETn of the block's interconnect port, because
AXI allows no reset of one side alone. The chip must reset that port with the
same signal and release it synchronously to ``clk_core``, as AXI requires of
ARESETn. If the interconnect needs a longer reset than the block, its minimum
governs.

In shift mode the block holds its resets inactive, so the resets need no
control from the tester.

AXI port
--------

The block drives ``m_axi_arvalid``, ``m_axi_araddr[31:0]``,
``m_axi_arlen[7:0]`` and ``m_axi_rready``, and takes ``m_axi_arready``,
``m_axi_rvalid``, ``m_axi_rdata[63:0]``, ``m_axi_rresp[1:0]`` and
``m_axi_rlast``. Every other AXI4 signal is omitted and is tied at the
interconnect's port:

================  ==========  ===================================================
signal            tie to      note
================  ==========  ===================================================
ARID              0           One ID, so data returns in order. RID is not read.
ARSIZE            0b011       8 bytes, the bus width
ARBURST           0b01        INCR
ARLOCK            0           normal access
ARCACHE           0b0000      AXI4 default. The block depends on no ARCACHE or
                              ARPROT value, so the chip may choose what its
                              memory system needs.
ARPROT            0b000       as above
ARQOS, ARREGION   0
ARUSER, RUSER     none
write channels    none        AWVALID and WVALID low, BREADY high at the port
================  ==========  ===================================================

The interconnect must accept up to five reads outstanding with the one ID,
four tile fills and one grid row, or throttle them with ``m_axi_arready``.
Bursts are 32 beats for a tile and up to 65 beats for a grid row, and none
crosses a 4 KB boundary. Texel faces must be placed at 256-byte aligned
addresses and the grid at a 1 KB aligned one. A grid row takes 1,024 bytes,
so the 49 rows of a 1024x768 frame take 49 KB.

A band can take up to 529 tile fills within its budget, 135 KB in the 296 us
of a band, about 460 MB/s at the peak. The display rate holds only if the
memory returns a fill's first beat soon enough for the footprint queue to
hide it, as the specification's Throughput budgets derive.

The footprint queue of 32 entries is sized for a read latency, from the AR
handshake to the first beat, of at most 39 core cycles (312 ns). The bench
runs its memory at 24 cycles. A band of the workload reads 60 tiles of 256
bytes at most, about 15 KB in 34,000 cycles, or 57 MB/s at 125 MHz.

APB port and interrupt
----------------------

The port is AMBA 3 APB with a 16-bit address, so the block takes a 64 KB
window. It uses ``PREADY`` for wait states and ``PSLVERR`` for errors, and
has no PPROT or PSTRB. ``irq`` is a level on PCLK, high while an enabled
status bit is set, and falls when software writes 1 to the status bit.

Video output
------------

``vid_rgb[29:0]`` (blue in bits 29 to 20, green in 19 to 10, red in 9 to 0),
``vid_hs``, ``vid_vs`` and ``vid_de`` leave registers on the rising edge of
``clk_pix``. They are valid 5.4 ns before the transmitter's capturing edge and
held 0.3 ns after it. HS and VS are high during their sync periods, so a
transmitter that expects the negative syncs of the standard 1024x768 mode
inverts them. While the display is off or ``pix_rst_n`` is low, all four are
low.

Scan
----

The block has 16 scan chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, with
``scan_en`` and ``test_mode``. ``test_mode`` is static, 1 in test and 0 in
function. With ``test_mode`` high a clock mux at the root of each domain
takes ``scan_clk``, so the functional clocks may run or stop during test.
Shift runs at up to 25 MHz, with 16 ns budgets on ``scan_in``, ``scan_en``
and ``scan_out``. A chain holds at most 1,400 flops and may cross domains,
passing a lockup latch where it does. Only shift is timed, and capture runs
from ``scan_clk`` without a timing guarantee. The SRAMs are not on the chains,
and their BIST inputs are tied inactive inside the block.

The 14,048 flops form 16 chains, one clock domain each: one of 103 flops on
PCLK, one of 425 on clk_pix and fourteen of 965 or 966 on clk_core. No chain
needs a lockup latch.

Power grid
----------

The block has one supply, VDD and VSS at 1.2 V nominal (1.08 V at the slow
corner). Its supply pins are vertical TopMetal1 straps that run the height of
the core. Signals use Metal1 to Metal5 and the block's grid stops at
TopMetal1, so TopMetal2 is free for the chip over the whole block.

The chip must run horizontal TopMetal2 straps of each net across the block at
a pitch of at most 200 um, with TopVia2 at every crossing with our TopMetal1
straps of the same net, and with a strap within 100 um of the block's north
and south edges. These crossings are the feed points from which the block's
static IR drop is judged.

The pitch keeps the drop along TopMetal1 negligible. A strap of sheet
resistance 0.021 ohm/sq, fed at both ends a distance ``P`` apart, carrying the
current of a strip of core at density ``J`` with metal density ``d`` for its
net, drops ``J R P^2 / (8 d)`` at its middle. For each 100 mW of block power
(83 mA over about 4.7 mm2) and a density of 10%, that is 0.02 mV at 200 um.
Almost all of the block's drop is therefore in Metal5, the rails and the vias
below TopMetal1.

The drop that the block's sign-off reports from these feed points is the
block's share of the 2.5% limit (30 mV at 1.2 V). Drops at the two levels add,
so the chip's own drop down to the feed points must fit in what remains.

**Open:** the block's power and its static IR drop from the first sign-off
run, which fix the chip's remaining share.

Pins and outline
----------------

=====  ===========================================================  ======
edge   pins                                                         count
=====  ===========================================================  ======
north  ``m_axi_*``, ``clk_core``, ``core_rst_n``                    113
east   ``vid_*``, ``clk_pix``, ``pix_rst_n``                        35
west   APB (``P*``), ``irq``, ``scan_*``, ``test_mode``             123
south  none
=====  ===========================================================  ======

The north edge faces the frame-buffer interconnect, the east edge the display
transmitter and the west edge the APB fabric and the test access. The LEF
gives each pin's layer and place.

The die is 2,772.48 x 1,746.36 um (4.842 mm2) with a core of 2,741.76 x
1,716.12 um, fixed at RTL freeze.

Hand-off views
--------------

The Makefile builds these views from the final layout:

=============  =================================================================
view           content
=============  =================================================================
GDS            the merged layout, with the kit's cells and the 13 SRAMs
LEF            abstract with pins, obstructions on Metal1 to TopMetal1, and the
               TopMetal1 supply pins
Liberty        timing views at the slow (1.08 V, 125 C), typical and fast
               corners, one corner a file, in function mode
netlist        Verilog of the final layout, scan included
SPEF           parasitics of the final layout at each corner
SDC            constraints of the two modes, ``func`` and ``shift``, with a
               written reason for each timing exception
=============  =================================================================

The views are made for hold met at all three corners in both modes, with
hold buffers under 2% of the cell area.

**Open:** the table of hold-buffer area and worst hold slack by mode and
corner, the other measured figures, and whether the block is signed off, come
with the release and are recorded with the runs.
