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
clk_core    142.9 MHz  chip PLL, shared with the       Period 7.000 ns (8.000 ns up to
                       frame-buffer controller         release 2.0). The AXI port is
                                                       synchronous to it. Insertion inside
                                                       the block is at most 3.0 ns at the
                                                       slow corner.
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

The trees were built for these limits at the slow corner. The table gives the
latest arrival at a clock pin (insertion), the mean arrival over the
registers, from which the port budgets count, and the memory clock pins
against that mean, which run about 0.08 to 0.34 ns ahead on purpose. In
shift mode the scan clock reaches each tree from the west edge through the
tree's root mux. The Liberty views give each clock's earliest and latest
tree delay.

.. include:: tables/clock_insertion.rst

Every tree meets its limits at every corner. At the slow corner clk_core's
latest arrival is 2.93 ns against 3.0, and its mean, which port timing uses,
is 2.61 ns (run r60).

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

The minimum lengths below hold while all three functional clocks run. A
reset controller that counts clk_core cycles must count at least the cycles
in the table. At a pixel clock below 65.0 MHz each reset lasts at least the
longer of its minimum and its clk_pix count.

============  =======  ========  =======  ==============  ==============================================
reset         minimum  clk_core  clk_pix  when released   note
============  =======  ========  =======  ==============  ==============================================
core_rst_n    60 ns    9         4        any order       also ARESETn of the interconnect port, which
                                                          must release it synchronously to clk_core
pix_rst_n     60 ns    9         4        any order
PRESETn       100 ns   15        7        any order       ``PREADY`` stays low until the bridge's own
                                                          synchronizer releases
============  =======  ========  =======  ==============  ==============================================

A domain whose clock is stopped acts on a reset only when its clock starts, so
a reset given then must last until that clock has run for the cycles that the
specification's table gives.


Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers, so
the neighbours see the block as if its registers sat at the end of a tree of
that length. The budgets are those of *Sabine-WBE interface*. The port report
times every port of an interface at the three corners, with each corner's
extraction.

.. include:: tables/port_timing.rst

The router's timer, which writes this report, takes the reference register's
early arrival for an output's capture. Sign-off takes the late one and reads
the output slacks up to 0.13 ns better (AXI outputs 1.456 ns at slow).

Timing exceptions
-----------------

Both modes keep every timing exception of the block's own constraints, and
each has its reason beside it in the constraint file. No multicycle path is
used. Every crossing keeps a bound of the faster period without the trees'
latency, and only its hold check is removed.

.. list-table::
   :header-rows: 1

   * - mode
     - from
     - to
     - bound
     - reason
     - proof or test
   * - func
     - ``test_mode`` = 0
     - root clock muxes, reset bypass
     - case analysis
     - functional clocks, resets through their synchronizers
     - equivalence proof, which holds it at 0
   * - func
     - ``scan_en`` = 0
     - scan flops, clock gate test enables
     - case analysis
     - functional data inputs
     - equivalence proof, which holds it at 0
   * - func
     - ``core_rst_n``, ``pix_rst_n``
     - every register they reach
     - 7.000 ns, no hold
     - asserted asynchronously, released through each domain's synchronizer
     - sign-off crossings (reset), bench runs reset_core, reset_pix, reset_all
   * - func
     - ``PRESETn``
     - every register it reaches
     - 20.000 ns, no hold
     - as above
     - sign-off crossings (reset), bench runs reset_apb, reset_all
   * - func
     - ``scan_in``
     - first flop of each chain
     - 16.000 ns, no hold
     - ``scan_en`` = 0 shuts the scan input
     - equivalence proof with ``scan_en`` = 0 against an RTL that never reads ``scan_in``
   * - func
     - last flop of each chain
     - ``scan_out``
     - 16.000 ns, no hold
     - no function reads ``scan_out``
     - equivalence proof without ``scan_out``; timed in shift mode
   * - func
     - clk_core
     - write pointer synchronizers (clk_pix)
     - 7.000 ns, no hold
     - Gray code, one bit changes a word
     - sign-off crossings (synchroniser), bench runs workload, display, underflow
   * - func
     - clk_core
     - frame echo synchronizer (clk_pix)
     - 7.000 ns, no hold
     - a 2-bit Gray count, one bit changes a frame
     - sign-off crossings (synchroniser), bench runs of ``wbe_tb_frames``
   * - func
     - clk_pix
     - read pointer and frame token synchronizers (clk_core)
     - 7.000 ns, no hold
     - Gray code, and a 2-bit Gray count that steps once a token
     - as above
   * - func
     - PCLK
     - core request synchronizer
     - 7.000 ns, no hold
     - four-phase request level
     - sign-off crossings (synchroniser), bench runs apb, reset_apb
   * - func
     - clk_core
     - APB acknowledge and interrupt synchronizers
     - 7.000 ns, no hold
     - acknowledge and interrupt levels
     - as above
   * - func
     - ``u_apb.req_*`` (PCLK)
     - clk_core registers
     - 7.000 ns, no hold
     - address, data and direction held until acknowledged
     - sign-off crossings (qualified), reset_apb checks register contents
   * - func
     - ``u_regs.rsp_*`` (clk_core)
     - PCLK registers
     - 7.000 ns, no hold
     - response held until the next request
     - as above
   * - func
     - PCLK
     - pixel request synchronizer
     - 15.384 ns, no hold
     - four-phase request level
     - as for the core side
   * - func
     - clk_pix
     - APB acknowledge and interrupt synchronizers
     - 15.384 ns, no hold
     - acknowledge and interrupt levels
     - as for the core side
   * - func
     - ``u_apb.req_*`` (PCLK)
     - clk_pix registers
     - 15.384 ns, no hold
     - held request
     - as for the core side
   * - func
     - ``u_pix_regs.rsp_*`` (clk_pix)
     - PCLK registers
     - 15.384 ns, no hold
     - held response
     - as for the core side
   * - shift
     - ``test_mode`` = 1
     - root clock muxes, reset bypass
     - case analysis
     - every flop shifts on scan_clk, resets held inactive
     - scan shift simulation through every chain (``make scan-sim``)

The only false path inside one clock is the hold check from ``scan_in`` in
function mode, where ``scan_in`` is given a clk_core input delay so that the
first flop of each chain is timed. The equivalence proof (``make
equivalence``) holds ``scan_en`` and ``test_mode`` at 0 and shows the netlist
equal to the RTL, which never reads ``scan_in``, so no value on it reaches the
function.

``make check-views`` reads the source constraints and the hand-off file of
each mode into the timer and compares them entry by entry, one entry for each
object, edge and side (``build/reports/sdc_func.txt`` and ``sdc_shift.txt``).
It fails on an entry that is missing from either file.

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

A band can take up to 529 tile fills within its budget, 135 KB in the 259 us
of a band, about 520 MB/s at the peak. The display rate holds only if the
memory returns a fill's first beat soon enough for the footprint queue to
hide it, as the specification's Throughput budgets derive.

The memory system must return the first beat of a read at most 41 core
cycles (287 ns) after the AR handshake, counted from the clock edge that
takes the handshake to the edge that takes the beat. The footprint queue of
32 entries hides that latency within the per-line budget. The bench's memory
takes 25 cycles by that count, and one workload run sets it to the limit of
41 cycles and shows no underflow. A band of the workload reads 60 tiles of
256 bytes at most, about 15 KB in 34,000 cycles, or 65 MB/s at 142.9 MHz.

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

The chains are cut into 16 equal parts from one walk by location over the
PCLK, clk_pix and clk_core flops in turn, so their lengths differ by at most
one flop. Chain 0 holds the PCLK and clk_pix flops and passes a lockup latch
at each change of domain, two in all.

.. include:: tables/scan_chains.rst

``test_mode`` and ``scan_en`` are set in this order:

====  =====================  =========  =======  ==========================================
step  phase                  test_mode  scan_en  note
====  =====================  =========  =======  ==========================================
1     function               0          0        resets through their synchronizers
2     enter test             1          0        root muxes take scan_clk before any shift
3     shift                  1          1        up to 25 MHz, 16 ns budgets on the ports
4     capture                1          0        on scan_clk, not timed
5     leave test             0          0        ``scan_en`` low first, then a reset of
                                                 each domain before function resumes.
                                                 Test mode can change every memory, the
                                                 curves included, so software writes the
                                                 curves again after test.
====  =====================  =========  =======  ==========================================


Power grid
----------

The block has one supply, VDD and VSS at 1.2 V nominal (1.08 V at the slow
corner). Its supply pins are vertical TopMetal1 straps that run the height of
the core. Signals use Metal1 to Metal5 and the block's grid stops at
TopMetal1, so TopMetal2 is free for the chip over the whole block.

The chip must run horizontal TopMetal2 straps of each net across the block at
a pitch of at most 200 um, with TopVia2 at every crossing with our TopMetal1
straps of the same net, and with a strap within 100 um of the block's north
and south edges. These crossings are the block's feed points.

The pitch keeps the drop along TopMetal1 negligible. A strap of sheet
resistance 0.021 ohm/sq, fed at both ends a distance ``P`` apart, carrying the
current of a strip of core at density ``J`` with metal density ``d`` for its
net, drops ``J R P^2 / (8 d)`` at its middle. For each 100 mW of block power
(83 mA over about 4.7 mm2) and a density of 10%, that is 0.02 mV at 200 um.
Almost all of the block's drop is therefore in Metal5, the rails and the vias
below TopMetal1.

The drop that the block's sign-off reports is the block's share of the 2.5%
limit (30 mV at 1.2 V). Drops at the two levels add, so the chip's own drop
down to the feed points must fit in what remains.

.. include:: tables/supply_pins.rst

.. include:: tables/power.rst

Sign-off took every TopMetal1 pin shape, over its whole length, as an ideal
source. Fed only at TopMetal2 crossings 200 um apart, the straps add at most
``J R P^2 / (8 d)`` as derived above, 0.02 mV at 88 mW, so the block's share
stays near 1.4 mV (run r60) and the chip keeps about 28 mV.


Pins and outline
----------------

The north edge faces the frame-buffer interconnect, the east edge the display
transmitter and the west edge the APB fabric and the test access. The south
edge has no pins. Pins on the north edge are on Metal2 and those on the side
edges on Metal3, each 0.2 um wide and 0.72 um deep, and the LEF gives each
pin's place.

.. include:: tables/pins.rst

The die is 2,772.48 x 1,746.36 um (4.842 mm2) with a core of 2,741.76 x
1,716.12 um, fixed at RTL freeze.


Hand-off views
--------------

``make views`` builds these views from the final layout into ``build/views/``:

=============  =================================================================
view           content
=============  =================================================================
GDS            the merged layout, with the kit's cells and the 13 SRAMs
               (``build/final/``)
LEF            abstract with pins, obstructions on Metal1 to TopMetal1, and the
               TopMetal1 supply pins, every pin clear of obstruction
Liberty        timing views at the slow (1.08 V, 125 C), typical (1.20 V, 25 C)
               and fast (1.32 V, -40 C) corners, function mode, each written in
               a session of its own with only that corner loaded
netlist        Verilog of the final layout, scan included, without and with the
               supply pins (``wbe.v``, ``wbe_power.v``)
SPEF           parasitics of each corner as sign-off extracts them, the kit's
               rules with capacitance scaled by 1.12 (slow), 1.0 (typical) and
               0.88 (fast)
SDC            constraints of the two modes, ``func`` and ``shift``
=============  =================================================================

The views describe function mode only. The reset ports and
``scan_in`` appear in them with setup and hold arcs like any input, so at the
top they keep the bounds and false paths of the hand-off constraints. Shift
mode at the top is timed from the netlist, the SPEF and the shift SDC.

Hold is met at all three corners in both modes, with hold buffers well within 2%
of the cell area. The buffers are those that hold repair added in the tree,
route and ECO stages and that remain in the layout, and the same cells serve
every mode and corner.

.. include:: tables/hold_buffers.rst

Derates and uncertainty in the Liberty views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each Liberty view is written from the function-mode constraints with the
driving cells left out. Of those constraints, the arcs carry the OCV derate in
their checks and the setup uncertainty in each clock's minimum period, and
nothing else.

.. list-table::
   :header-rows: 1

   * - block constraint
     - in the Liberty arcs
     - the chip adds
   * - OCV derate, 0.95 early and 1.05 late on cells and nets
     - in the setup, hold, pulse width and period checks, over the block's
       data and clock paths
     - its own derate on the clock-to-output arcs and the clock tree paths,
       which carry none, and none on the checks
   * - setup uncertainty, 3% of the period (0.210, 0.462, 0.600 ns)
     - only in each clock's minimum_period arc
     - its own setup uncertainty on every path through a port
   * - hold uncertainty, 50 ps
     - not included
     - its own hold uncertainty
   * - port budgets
     - not included, since every arc counts from the clock port
     - its own arrival and required times at the ports
   * - port load (20 fF) and driving cell
     - not included, since the arcs are tables in transition and load
     - its own loads and drivers

We found this by writing the slow view again from the same layout with one
kind of constraint taken out at a time, and reading every arc at 0.05 ns
transition and 20 fF load. Without the derates the setup checks fell by 0.10
to 0.23 ns and the hold checks by 0.10 to 0.17 ns, and no clock-to-output arc
or clock tree path changed. Without the uncertainty only the minimum_period
arcs changed, each by its clock's setup uncertainty. Without the port budgets
or the port load, and with the driving cell added, no arc changed. A chip that
derates the views as it derates its own cells must therefore derate their
delays but not their checks (in OpenSTA, ``set_timing_derate -cell_delay``
without ``-cell_check``), or the block's variation is counted twice.

View checks
~~~~~~~~~~~

``make check-views`` compares the views with the layout and with sign-off,
writes its reports into ``build/reports/`` and fails on any difference below.

- LEF against GDS (``lef_gds.txt``). Compared: the outline, the pin names and
  directions against the netlist's ports, every signal pin rectangle (layer
  and corners to the database unit) against a GDS pin shape with its label,
  every supply rectangle against a GDS pin shape that lies wholly on its
  net's metal, the net being traced through Metal1 to TopMetal1 and their
  vias, every drawn shape on Metal1 to TopMetal1 (cells and memories
  included) against the obstructions and pins of its layer, no obstruction
  over any pin rectangle, the layer's spacing (1.64 um on TopMetal1) free of
  obstruction around every supply pin, each signal pin at the die edge, and
  nothing on TopVia2 or TopMetal2. Not compared: antenna figures, cut layers
  and the layers below Metal1, which carry no obstruction, and whether
  obstructions are larger than the metal needs. Found on r21 with this
  release's view scripts: no difference. Release 1.0's own LEF fails the
  check (``make check-lef VIEW_LEF=FILE``), because its TopMetal1 obstruction
  covers all 113 supply pin shapes and its Metal2 and Metal3 obstructions
  cover the inner 0.20 to 0.40 um of every signal pin.
- SDC against the source (``sdc_MODE.txt``). Compared: clocks, uncertainty,
  case analysis, false paths, bounds, multicycle paths, disabled arcs, clock
  groups, derates and port delays, by object, edge, side and value, and
  whether a port delay has a reference register. Not compared: which register
  that is (it follows the corners loaded), port loads and drivers, and the
  propagated clocks that the hand-off file adds. Found on r21: no difference.
- Liberty against sign-off (``liberty.txt``). Compared for each corner: the
  view's operating point against the sign-off corner, and for the inputs and
  outputs of each clock the worst setup and hold slack that the view gives
  with the block's budgets and derates, against sign-off's slack of the same
  ports. Every output is compared. An input is compared only where sign-off
  records its path as the worst at some register, which at typical and fast
  leaves clk_core's inputs without a hold comparison. The view fails where it
  is optimistic by more than 0.1 ns on setup or 0.05 ns on hold. Not compared:
  shift mode, the reset and scan ports, which are bounded, pin capacitance,
  limits and power. The view's clock tree paths are listed beside sign-off's
  arrivals.
- Views against release 1.2 (``release_compare.txt``). See the next section.

.. include:: tables/liberty_check.rst

The check drives each port of the view as the sign-off drives it (its driving
cell's transition, and the delay that the port's own load adds), because the
sign-off's arrivals include that cell and the view, which starts at the pin,
does not. On r25 the views are within 0.034 ns of sign-off on setup (the
video outputs) and 0.026 ns on hold (clk_core's inputs) where optimistic,
both at the slow corner. About 0.019 ns of the hold figure is the sign-off's
timer counting the slow edge on the case-held select of clk_core's clock mux
into the late clock arrivals. Views written from one nominal extraction for every corner were up to
0.59 ns optimistic on r12, and the check fails on them.

Changes from release 3.1
------------------------

Release 3.2 mends one rule of the texel cache and keeps release 3.1's
clocks, outline, pins, port budgets and every rule at the ports. The first
footprint of an output line now chooses its victims on the previous output
line's use alone, as *Sabine-WBE specification*, Tile cache, Mapping states,
so some views make fewer tile fills (one fewer in case ``figures_start``,
one fewer in band run ``band_quarter``), and the order and timing of AXI
reads change where a fill is saved. The timing views are new (run r60), and
Changes from release 2.0 below gives their arcs against release 2.0's.

Changes from release 3.0
------------------------

Release 3.1 mends seven defects of release 3.0 at the ports and keeps its
clocks, outline, pins and port budgets. What the chip sees changes as
follows (*Sabine-WBE interface* states each rule):

- A frame token abandons the frame in progress in the next core cycle, and
  the new frame starts once the old frame's issued pixels are written, at
  most 20 core cycles after the token; FRAME_COUNT and ``STATUS.frame``
  count it there. Clearing ``CTRL.enable`` or a pixel reset abandons the
  frame too, and ``STATUS.busy`` falls once the issued pixels are written
  and the requested fills are done, also while the display is off.
- After a display restart or a frame that came late, the read side
  discards every word of an earlier frame, so the next frame is shown
  whole.
- A stopped engine makes no AXI read; grid rows are read only while a frame
  runs.
- ``FIFO_LOW_WATER`` reads the level at the pixel itself, so it can read one
  word lower than before, and 0 after an underflow.
- ``BAND_CYCLES`` never reads below a band's least figure.
- The texel cache keeps recently used lines, so views near the
  texel-density envelope make fewer fills (the three band runs of the
  defect cases 220, 194 and 266 against 669, 530 and 585 in release 3.0).
- A core reset reaches the pixel side's read logic, and a pixel reset the
  core's FIFO write side, one clock later than before, since each domain
  registers the other's reset copy before it acts. The minimum reset
  lengths stand. An APB access that a core or pixel reset cuts ends with
  ``PREADY`` once, with ``PSLVERR`` or with data as *Sabine-WBE interface*,
  Resets at the ports, allows.

The outline, every pin and the pin order stand (frozen check, ``make
compare-release``).

Changes from release 2.0
------------------------

Release 3.0 runs ``clk_core`` at 7.000 ns (142.9 MHz) instead of 8.000 ns,
for the processor's faster part, whose PLL and frame-buffer controller run
there. The other clocks and every port budget in nanoseconds are those of
release 2.0. The rows below follow from the faster clock.

.. list-table::
   :header-rows: 1

   * - item
     - what moved
     - by how much
     - why
   * - ``clk_core``
     - period, setup uncertainty and the bounds of its crossings and of
       ``core_rst_n`` and ``pix_rst_n``
     - 8.000 to 7.000 ns, 0.240 to 0.210 ns, 8.000 to 7.000 ns
     - The uncertainty stays 3% of the period, and each crossing keeps the
       faster period of its pair.
   * - read latency allowed, AR handshake to first beat
     - cycles and time
     - 39 to 41 core cycles, 312 to 287 ns
     - The per-line budget of lost cycles is 512 at 7.0 ns, and each of up
       to 30 new tiles in a line loses the latency less 24 cycles. At 45
       cycles, which are 312 ns, they would lose 630.
   * - minimum reset lengths counted in clk_core cycles
     - ``core_rst_n``, ``pix_rst_n``, ``PRESETn``
     - 8, 8 and 13 to 9, 9 and 15 cycles
     - The minimums stay 60, 60 and 100 ns, and release 2.0's counts give
       only 56, 56 and 91 ns at 7.0 ns.
   * - peak tile bandwidth
     - 529 fills in a band's 37,000 cycles
     - about 460 to 520 MB/s
     - The band budget is counted in core cycles, which are shorter.
   * - mean register arrival, slow corner
     - clk_core, clk_pix, PCLK
     - 2.399 to 2.606 ns, 1.869 to 1.464 ns, 1.332 to 1.446 ns
     - clk_core's tree is built to a 0.10 ns skew limit, and each bank's and
       curve's DOUT registers take the late end of its spread with their
       memory clock pin 0.29 to 0.51 ns ahead of them (run r60); the other
       trees are built again in the new placement.

The outline, every pin and the pin order are release 2.0's (``make
compare-release`` against tables of release 2.0's views: 0 pin or outline
changes). The timing views of run r60 move 2,322 arcs by more than 0.1 ns
over the three corners. By port group, at the slow corner:

.. list-table::
   :header-rows: 1

   * - ports
     - arc
     - change (ns)
     - cause
   * - ``m_axi_araddr``, ``m_axi_arlen``, ``m_axi_arvalid``, ``m_axi_rready``
     - clock to output
     - +0.12 to +0.32
     - clk_core tree built at the trial diameter with the least area, with a
       later mean arrival (2.61 ns)
   * - ``m_axi_rdata``, ``m_axi_rresp``, ``m_axi_rvalid``, ``m_axi_rlast``,
       ``m_axi_arready``
     - setup; hold
     - -0.62 to -0.11; +0.10 to +0.58
     - as above
   * - ``PADDR``, ``PWRITE``, ``PSEL``, ``PENABLE``
     - setup; hold
     - +0.45 to +2.18; -0.65 to +0.97
     - the bridge decodes the write selects of the gated registers when it takes a request
   * - ``PWDATA``
     - setup; hold
     - -0.71 to +0.24; -0.18 to +0.66
     - placement of the bridge's registers
   * - ``PRDATA``, ``PSLVERR``, ``irq``
     - clock to output
     - -0.32 to +0.68
     - placement and the PCLK tree
   * - ``vid_*``
     - clock to output
     - -0.77 to -0.32
     - clk_pix tree
   * - ``core_rst_n``, ``pix_rst_n``, ``PRESETn``
     - setup (recovery)
     - -1.18 to +0.48
     - the resets' trees and the new flops that they reach
   * - ``scan_in``, ``scan_out``
     - setup, clock to output
     - -0.97 to +1.81
     - the scan chains, cut again from a new placement, with each memory's
       DOUT registers together
   * - clocks
     - clock tree path, period
     - -0.59 to +1.18
     - the trees above; clk_core's minimum period is 0.59 ns shorter, and
       PCLK's and clk_pix's are 1.18 and 0.32 ns longer, well inside their
       20.0 and 15.4 ns

Each arc and its figures are in ``build/reports/release_compare.txt`` after
``make compare-release``. The setup figures on the APB and scan inputs stay
far inside their 8 ns and 16 ns budgets.

Changes from release 1.2
------------------------

Release 2.0 carries release 1.2's function with 134 more clock gates
(*Sabine-WBE specification*, Clock gating) and a new placement. Its outline
was derived again at 62% from the gated design's cell area and came out
equal to release 1.0's, so the die, the core and every pin keep their places.
Release 1.2's pins, outline, port capacitances and arcs stand in
``doc/tables/release_1_2_*.csv``, generated from a build of its commit,
7a8f5c4 (layout run r25), by ``make release-reference``. ``make
compare-release``, which ``make check-views`` also runs, compares the views
with them and writes ``build/reports/release_compare.txt``. It lists the
outline and every pin place, and fails on a signal pin that changes edge,
layer, size or its order along the edge, or that is added or removed.

.. list-table::
   :header-rows: 1

   * - item
     - what moved
     - by how much
     - why
   * - outline, pins, supply pins
     - nothing
     - none
     - The derived outline equals release 1.0's.
   * - workload power
     - 88.9 mW to 35.6 mW
     - see the run record
     - Registers and the clock tree below the gates stop while their
       groups hold.
   * - mean register arrival, slow corner
     - clk_core, clk_pix, PCLK later
     - clk_core 2.400 ns, +0.502 against release 1.0, clk_pix 1.869 ns, +0.520 against release 1.0, PCLK 1.331 ns, +0.191 against release 1.0
     - Most registers sit behind a gate, and the gate and its subtree add
       to the tree. The chip must time the ports with these arrivals, which
       the views carry. They have no limit beside the insertion and skew
       limits and the port budgets.
   * - port arcs
     - 2,670 arcs over 0.1 ns at 0.05 ns transition and 20 fF
     - see ``release_compare.txt``
     - The later clock arrival moves setup requirements down and hold
       requirements and output delays up. The new placement moves the AXI
       address, APB and video paths.
   * - scan ports
     - the clocks of some ``scan_in`` and ``scan_out`` arcs
     - 30 arcs added or removed
     - The chains now cross domains, so a chain's first or last flop may
       sit on another clock than in release 1.2.
   * - port capacitances
     - clk_core 18.7 to 38.6 fF and clk_pix 18.6 to 32.4 fF at the slow
       corner, the other inputs by up to 2 fF; the ``max_capacitance`` of
       ``vid_de``, ``vid_hs`` and ``vid_vs`` from 0.30 to 0.60 pF
     - see ``release_compare.txt``
     - The clock ports drive their root buffers over new wires, and the
       video control outputs have stronger drivers. Every other input's
       buffer stands at its pin as before.

Changes from release 1.1
------------------------

Release 1.2 is release 1.1's layout (run r24) with the frame interrupt built
from its spare cells in the metal layers alone (*Sabine-WBE specification*,
Frame interrupt). Every cell keeps its master, place and orientation, and the
sign-off's frozen check holds the base layers, pins, pin order and outline to
release 1.1's routed layout. ``make wbe-eco-check-views`` (in release 1.2's
commit, 7a8f5c4) compared release 1.2's views with release 1.1's, tabled from release 1.1's views at the same
transition and load, and writes ``build/wbe_eco/reports/release_compare.txt``.

.. list-table::
   :header-rows: 1

   * - item
     - what moved
     - by how much
     - why
   * - registers
     - STATUS[9] and IRQ_ENABLE[9]
     - new read-write and write-1-to-clear bits
     - The frame interrupt. Both read 0 in release 1.1.
   * - ``irq``
     - also raised by ``STATUS.frame`` with ``IRQ_ENABLE.frame``
     - same crossing and latency
     - The new term enters the core's interrupt register.
   * - pins, outline, supply pins, LEF
     - nothing
     - none
     - Metal-only change inside the core.
   * - masks
     - Metal2, Via1, Via2 and Metal3 carry the new wiring. Metal4, Via3,
       Via4 and Metal5 lose the old wiring of six rerouted nets.
     - see the run record
     - Metal1 and every layer below it, TopMetal1 and the pins are
       unchanged.
   * - port arcs, port capacitances
     - nothing over 0.1 ns or 1 fF at any corner
     - none
     - The change taps only register-to-register paths inside the core
       domain, and no port's path or load.

The comparison on run r25 found no pin or outline change, no arc added or
removed, no capacitance change over 1 fF, and no arc that moved by more than
0.1 ns at 0.05 ns transition and 20 fF load.

Changes from release 1.0
------------------------

Release 1.0 is commit 0066b4b, whose layout is run r21. Release 1.1 and 1.2
compared their views with release 1.0's tables (``doc/tables/release_1_0_*.csv``
in those commits), which failed on any change of a pin or of the outline and
listed every arc added or removed, every port arc that moved by more than
0.1 ns at 0.05 ns transition and 20 fF load, and every port capacitance that
changed by more than 1 fF. Each listed move of release 1.1 is a row below,
with its reason.

.. list-table::
   :header-rows: 1

   * - item
     - what moved
     - by how much
     - why
   * - LEF obstructions
     - TopMetal1 obstruction cut around each of the 113 supply pin shapes,
       Metal2 and Metal3 obstructions cut off every signal pin
     - each supply strap and 1.64 um on each side of it, and the inner
       0.20 to 0.40 um of each 0.72 um deep signal pin, now free
     - In release 1.0 every supply pin lay inside the obstruction, so a router
       could not reach it. Pins and outline are unchanged.

   * - pins, outline, supply pins
     - nothing
     - none
     - Die, core, macros and pins are release 1.0's fixed figures, and the
       sign-off's frozen check holds pins, pin order and outline.
   * - mean register arrival, slow corner (sign-off)
     - clk_core, clk_pix, PCLK
     - 1.898 to 1.867, 1.349 to 1.340, 1.140 to 1.138 ns (flow figures of
       run r24; the sign-off's are in ``runs/signoff.csv``)
     - The trees are rebuilt for the new placement, and their cluster
       diameter is chosen to keep release 1.0's mean arrivals within 0.05 ns.
   * - port capacitance
     - 348 capacitance figures (pin, rise and fall at three corners) by more
       than 1 fF
     - at most 5.3 fF more (``vid_rgb[21]``); the largest is PCLK at 23 fF
     - Every input's buffer now stands at its pin. Without that, setup repair
       had left up to 0.19 pF of wire on 15 APB and AXI inputs.
   * - port arcs of the AXI inputs and outputs (clk_core)
     - 724 arcs over the three corners
     - -0.88 to +1.56 ns at the slow corner
     - The logic behind the ports was placed anew with the RTL changes, the
       spare cells and the port buffers. Every arc still meets its interface
       budget in the sign-off (port timing table).
   * - port arcs of the APB ports (PCLK)
     - 723 arcs over the three corners
     - -3.11 to +1.41 ns at the slow corner
     - as above, and ``PRDATA`` is now cleared in every cycle outside a read
       without a reset of its own
   * - port arcs of the video outputs (clk_pix)
     - 26 arcs over the three corners
     - -0.93 to +0.75 ns at the slow corner
     - as above
   * - outputs after reset
     - ``m_axi_araddr``, ``m_axi_arlen``, ``PRDATA``
     - unknown until first loaded
     - These data registers lost their reset. The address and length are
       loaded with every ARVALID, and ``PRDATA`` one PCLK cycle after
       ``PRESETn`` is released, and both are only read while valid.
   * - latency and band
     - first bank address to FIFO write, workload band
     - 16 to 17 core cycles, 34,012 to 34,013 cycles
     - The filter's horizontal multiply-add takes two cycles.
   * - scan chains
     - chain lengths
     - 79 spare flops added, longest chain 987
     - Spare cells for later metal-only fixes.

``make compare-release`` on the release-1.1 views (run r24) found no pin or
outline change, and lists 1,473 arcs that moved by more than 0.1 ns in
``build/reports/release_compare.txt``, summed up by interface above. On
views built from release 1.0's layout with this release's view scripts, the
comparison found no pin or outline change, no capacitance change and no arc
that moved.

Known misses
------------

- The kit's density rules for Metal1 to Metal5 and Activ fill fail on the
  block alone, because the block has no metal or active fill. Fill is left to
  the chip's fill step. The kit's off-grid check also flags Metal1 pin shapes
  inside the kit's own SRAM layouts, and its extra rules add nothing (run
  r21). The sign-off's DRC, which leaves the extra rules and density out at
  this size, is clean.
- The IR figure rests on ideal sources over every TopMetal1 pin, not on the
  chip's TopMetal2 crossings. The margin above covers the difference.
- clk_core's inputs have no hold comparison of the Liberty views at typical
  and fast, because sign-off records none of their paths as a register's worst.
- Four data registers keep a reset that they do not need (see the
  specification's Resets section). This costs a little area and nothing at
  the ports.
- A diagonal line at 4.5 output pixels per texel overruns the band budget
  (*Sabine-WBE design review*, D3), so the texel-density envelope is stated
  per slope.

The tables above are generated by ``flow/integration_tables.py`` (``make
integration-tables RUN=NAME``) from the reports of ``make reports``, ``make
check-views`` and sign-off of the named run, and each names that run.
