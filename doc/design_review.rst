Sabine-WBE design review
========================

The plan was reviewed before design work began. Concrete cases were worked
through it step by step (area and pins against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own
hazards) and its budgets were recomputed. Each finding below is a case that
broke the plan as first written, with the fix that the plan and the
specification now carry. No requirement was eased. Findings R1 to R11 come
from the first round on the plan, and D1 to D5 from a second round on the
revised cache, fills and grid layout. Release 1.1 (a revision inside release
1.0's outline and pins, with the deferred RTL changes and spare cells) added
N1 to N4 for its RTL changes and S1 to S8 from a round on its plan and its
first layouts. N1 to N4 are the cases behind the RTL
changes of release 1.1, each shown on release 1.0's layout or checks.
Release 1.2 (a frame interrupt built as a metal-only change of release 1.1)
added T1 to T5 from a round on its plan, and T6 for the change itself. The
files and make targets that rows T1 to T6 name stand in release 1.2's commit,
7a8f5c4. Release 2.0 (clock gating and the outline derived again) added U1
to U5 from a round on its plan, and U6 and U7 for what its sign-off left
open. Release 3.0 (clk_core at 7.0 ns in release 2.0's outline) added V1 to
V5 from a round on its plan, V6 and V7 for the two rules of the plan that its
first layout (run r45) could not meet with the rest, and W1 to W4 from a
round on the plan's correction. Release 3.1 (seven defects of release 3.0
mended in one layout) added X1 to X5 from a round on the plan of its mends.

Severity is high where the case breaks the function, a limit or sign-off, and
medium where it breaks a budget or an estimate that later work would have
found. Runs named in the last column are runs of the testbench described in
*Sabine-WBE specification*, Verification.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At 4 output pixels per texel a line and its footprint span 259
       texels, 33 or 34 tile columns over two tile rows, up to 68 tiles for
       64 lines. With the set taken from the tile column alone, columns
       c, c+16 and c+32 share a set and LRU misses on all six every line
       (96 to 192 fills a band). A line along the face's y axis, or a
       rotated neighbour's edge column, falls into one or two sets.
     - high
     - The set index mixes tile row and column (now the enumerated index
       of D3). The specification states the texel-density envelope, at most
       30 tile columns and at least 4.5 output pixels per texel along a
       line. Denser warps are outside the display rate and are shown by
       underflow handling, not by a throughput figure.
     - workload (envelope edge, worst straddling phase, fills), cache
       (line along y), underflow
   * - R2
     - On +X at (300.2, 0.9), next to +Y across a rotated edge, tap row -1
       maps to one column of +Y and needs bank 3 three times with a plain
       bank mapping. The footprint takes four cycles, and a single extra
       read loses a tap. A band along a rotated edge can exceed the
       display's 41,354 cycles.
     - high
     - Skewed bank mapping ``((x + 2 y[1]) mod 4) + 4 y[0]``, so that 4x2
       and 2x4 blocks never conflict. With extension tiles filled rotated
       (D1) every footprint now takes two reads.
     - model/analysis.py (reads per footprint over the edge table), edges
       (along an X face's top edge), workload (rotated-edge band)
   * - R3
     - At (511.7, 511.7) taps 512 and 513 lie beyond both edges on both
       axes. Four taps are missing and (513, 513) has no neighbour inside a
       face, so the mean of its three neighbours is undefined and does not
       fit one stage.
     - high
     - Every tap beyond both edges takes one value, the mean of the three
       texels that meet at the corner, one from each face. In the one-tap
       case these are its three neighbours.
     - edges (s = -0.25, 0.75, 510.75 and 511.75 on each axis at all 24
       face corners)
   * - R4
     - All eight single-port banks are read in every hit cycle, and a beat
       wrote only two banks, so a fill cost 32 issue cycles. The issue rule
       had no write slot and the band budget no fill cost, and a warm band
       reached about 38,300 cycles.
     - medium
     - Eight beats are gathered into two eight-bank writes, 8 bank cycles a
       tile. Writes take idle or held cycles, with priority at a footprint
       boundary when the buffer is full. The band budget counts 8 cycles a
       fill.
     - workload (fill count, band figure), cache (full gather buffer
       during hits)
   * - R5
     - Two curve reads need four cycles from the curve address, not three.
       The chain was then 18 cycles, and a rotated-edge footprint with two
       extra reads reached 20 from its first bank address.
     - medium
     - The plain footprint is planned at 16, with the curve index formed in
       the matrix's last stage. The specification derives the chain edge by
       edge, and after D1 and D4 every footprint takes 16.
     - latency assertion in the RTL, exercised by workload and edges
   * - R6
     - The bridge raises its request with address and data, and the core's
       first synchronizer stage takes it. ``PRESETn`` then clears request,
       address and data together, the second stage still passes the
       request, and the core writes 0 to register 0, a request out of
       nothing.
     - high
     - Only request and acknowledge flops are reset. The held address,
       data, direction and response have no reset and change only on a new
       request. Each side learns of the other's reset from a copy that
       asserts at once, never from a missing acknowledge.
     - reset_apb (``PRESETn`` in each core and pixel cycle between request
       and capture, checking register contents), reset_core, reset_pix
   * - R7
     - With the whole pixel side gated while the display is off, a write of
       ``VID_CTRL.on`` gets no acknowledge and APB hangs. A core reset while
       the display is off is never seen, so the read pointer stays at 300
       against a write pointer of 0 and the FIFO appears to hold 724 words.
     - high
     - Only the video timing, the output path and the FIFO read port are
       gated. The pixel registers, handshake receivers, synchronizers and
       read pointer run on the free ``clk_pix``.
     - display (display-on write while off, core reset while off and then
       on)
   * - R8
     - The first sketch put banks 4 to 7 and the three curves in one row,
       2,657 um with 20 um halos in a 2,560 um core, and 20 um pin-edge
       halos leave too little routing room between stacked SRAMs.
     - high
     - 40 um halos on pin edges and 40 um channels. The grid memory, curves
       and FIFO stack in an east column. The global route later showed the
       channels between the banks too narrow for the wires that cross the
       bank rows, and they are now 66 um, which makes the array about
       1,885 um wide.
     - floorplan check (keep-outs, orientation, pin sides), global routes of
       runs r13 to r20
   * - R9
     - A scan flop with reset is 63.5 to 69 um2, so 12,000 flops alone take
       0.8 mm2. At about 10 um2 a logic cell the cells come to about
       1.9 mm2, and the planned 4.1 mm2 core would run at 71%, not 62%.
     - medium
     - Cell area estimate 1.9 mm2, core about 4.7 mm2 (2,740 x 1,710 um),
       hold-buffer budget about 38,000 um2, all replaced by the first
       synthesis.
     - first synthesis run record, floorplan check (utilization)
   * - R10
     - During an active line the display drains 39 words more than an
       all-hit engine makes, so the FIFO is full only after blanking and
       covers at most 945 lost cycles in one active period. A line that
       first reaches a new tile row lost about 1,470 cycles and underflowed
       while the band figure still passed.
     - medium
     - A per-line budget of 472 lost cycles, half the FIFO's cover, and a
       FIFO low-water register that the bench bounds at 236 words or more.
     - workload (low-water mark, no underflow)
   * - R11
     - ``TAPS_PER_CYCLE`` = 4 gives 4 cycles a pixel, 65,536 cycles a band
       and 4,096 a line against 2,585. It fails the band limit and the
       display, and adds cycles to the latency chain.
     - medium
     - 8 is the only compliant value, and size is never recovered by the
       tap count.
     - the specification's Size section, workload (band figure)
   * - D1
     - Footprints at rotated face edges needed three or four reads while
       neighbour tiles were stored in their own orientation. With 4.5 lines
       of a band in the edge zone and three extra cycles for each of their
       1,024 pixels, a band along such an edge lost 13,824 cycles and
       missed the 37,000-cycle limit.
     - high
     - Extension tiles are filled rotated into the requesting face's
       coordinates and tagged as that face's, so every footprint takes two
       reads. A fill still costs 8 bank cycles.
     - model/analysis.py (two reads for every footprint over the edge
       table), edges, workload (rotated-edge band)
   * - D2
     - The tile cache was never invalidated. With 64x64 faces and a 40 x 30
       degree view all tiles stay resident, and a new picture never shows.
     - high
     - At each frame start the outstanding fills finish and every valid bit
       is cleared before the first probe. *Sabine-WBE interface*, Frames and
       configuration, says when texels and face bases may change.
     - cache (small faces resident while the picture changes), workload
       (successive frames with new texels)
   * - D3
     - The XOR set index put a diagonal line's tiles (k, k) into one set,
       which cost 4,736 fill cycles a band against the 4,232 available.
     - medium
     - The GF(16) product first chosen still put every tile (2k, k) in one
       set (up to 12 ways on a line of 64 tiles). The set index is now
       ``ex[3:0] XOR M ey[3:0]`` with the matrix of columns 4, 12, 2 and 7,
       chosen by enumerating all 20,160 invertible candidates against lines
       of every slope; the fullest set on any line of 64 tiles is 7 ways.
       Open: a diagonal line at 4.5 output pixels per texel touches 64
       tiles, the whole cache, and no index keeps it within the band
       budget. The envelope is therefore stated per slope: 4.5 output
       pixels per texel along the face axes, 5.5 at any slope.
     - model/analysis.py (set spread and band cycles per slope), cache
       (diagonal line, one band)
   * - D4
     - A fill write between the two reads of one footprint could stretch
       the chain to 20 cycles, past the 18-cycle limit.
     - medium
     - Fill writes take the banks only between footprints, and
       ``m_axi_rready`` falls while a full gather buffer waits.
     - latency assertion in the RTL, cache (full gather buffer during
       hits), axi
   * - D5
     - With packed grid rows a burst could cross a 4 KB boundary, row 7
       lying at bytes 3,640 to 4,159.
     - high
     - Rows are 1,024 bytes apart from a 1 KB aligned base, so a 520-byte
       row never crosses.
     - axi, and the bench's AXI model checks every burst of every run
   * - N1
     - On the release-1.0 layout the three worst setup endpoints at the slow
       corner (flow timing on the sign-off's parasitics) are
       ``u_bicubic.row_sum[*][*][14]``, +0.106 to +0.167 ns, from
       ``w1[0]``, ``w3[0]`` and ``row_pair``. The row registers sit in the
       spine, where the tap bus pulls them, and the sums in the south band,
       so one horizontal multiply-add crosses the lower bank row within its
       cycle. On the worst, of 38 gates, an ``inv_4`` drives 259 fF and an
       ``inv_2`` 231 fF at 0.73 ns slew, about 1.1 ns on two cells.
     - high
     - The multiply-add takes two cycles with an exact cut of 25 flops a
       slot and channel (inner sum's high 14 bits, outer sum's high 10, a
       borrow), 150 in all against 228 for the two whole sums. The chain
       grows from 16 to 17 cycles, one of the two spare, and the weights,
       qualifiers and pixel tag move with it.
     - every bench run, bit-exact against the reference model, the latency
       assertions, the equivalence check of the synthesized netlist; the
       slack at the slow corner on the release-1.1 layout
   * - N2
     - In one cycle from the second bank read, tap alignment picked the
       corner's three sources, summed them, scaled the sum by 683/2048 and
       substituted it into up to four of 16 taps. At run r12 that path
       (``u_tap_align.upper[31]`` to ``tp_taps[9]``) failed the sign-off's
       slow corner by 0.033 ns, and later layouts met it only with the
       corrected parasitics.
     - medium
     - The three 12-bit sums and the corner mask are registered at n+4 beside
       the raw taps (52 flops), and the scaling and substitution run on the
       way into the filter's row registers. No cycle and no 480-bit register
       are added.
     - edges (one, two and four taps beyond a corner at all 24 face
       corners), the equivalence check of the synthesized netlist
   * - N3
     - The chain from first bank address to FIFO write grows to 17 cycles.
       An assertion left at 16, or a busy count that ends a cycle before the
       last write, would let a curve access meet the last pixel's curve
       reads, and ``make bench`` judged a run by its last line alone, so a
       failed assertion still passed.
     - medium
     - The two latency assertions (exactly 17 cycles, and every issue
       reaches the FIFO unless a core reset intervenes, sampled at every odd
       distance and at 16), ``engine_busy`` for 18 cycles after an issue, and
       the bench target fails on the simulator's exit status. The FIFO credit
       counts each pixel from issue to write, at most nine at this depth.
     - the RTL's assertions in all 15 bench runs, on every footprint kind
       that the bench makes (inside a face, across edges, at corners with
       one, two and four taps beyond); an assertion set to 16 was seen to
       fail every run
   * - N4
     - Release 1.0 gave eight data registers a reset they do not need, and
       the four-state reset check judged no data output. A copy of the
       synthesized netlist whose ``BAND_CYCLES`` register has no reset
       passes that check although ``PRDATA`` reads unknown.
     - low
     - The data registers loaded before they are read lose their reset
       (*Sabine-WBE specification*, Registers with and without reset). The
       check also judges ``PRDATA`` in the last cycle of every read, reads
       the counters at their reset values and once loaded, and keeps
       ``m_axi_araddr`` and ``m_axi_arlen`` while ARVALID is high.
     - ``make xcheck`` on the synthesized netlist, and
       ``make xcheck-negative``, which fails the broken copy on ``PRDATA``
   * - S1
     - A spare scan flop with its clock, scan input and scan enable tied and
       its output open is a flop that scan shift never reaches, and no
       metal-only change can give it a clock later, since every leaf buffer
       already drives up to the fanout limit of 8.
     - high
     - Each spare flop is clocked from the net below its domain's root mux
       before the tree is built, so it gets a leaf like any register, is
       stitched into the nearest chain with its scan enable on ``scan_en``,
       and has only data and reset tied (*Sabine-WBE specification*, Spare
       cells). The clock report and the chain check count them.
     - ``make scan-sim`` through all 16 chains, spare flops included;
       the clock report (79 spare flops among the sinks); the floorplan and
       scan check (spare ties, clocks and places)
   * - S2
     - At the fixed core (4.705 mm2, 62.1% in release 1.0) a 63% ceiling
       leaves about 42,800 um2. About 260 spare groups (38,700 um2) and a
       split multiply-add of whole sums (about 20,000 um2 of scan flops)
       together exceed it, and a removed reset saves no area, since every
       flop of the kit keeps its reset pin.
     - high
     - Spare cells at most 20,000 um2 (79 groups, about 14,000 um2), the
       RTL changes measured at their first synthesis (11,362 um2 less, fewer
       buffers), an exact cut of 150 flops for the filter. The spare count
       gives way first, down to 60 groups.
     - ``make reports``: utilization of the routed layout between 61% and
       63% and the core at 1.6:1 within 0.01 (it fails at a 60% target)
   * - S3
     - Listing a change that needs a bench edit, or a standing miss (D3,
       mutants 99 and 107, DRC density), in a pending list gives SIGNOFF
       OPEN or a row under which nothing fails, and a release run allows
       nothing open.
     - high
     - No such change is taken, the bench is the locked one, and the
       standing misses are listed in the README and this table, not in a
       pending list, which stays empty.
     - ``make signoff`` from a clean checkout and the ``--release`` run
   * - S4
     - The chain is exactly 16 cycles for every footprint. A corner-sum
       register plus a split row sum would reach 18 with nothing left, and
       any further stage breaks the limit of 18.
     - medium
     - The corner sum is registered without a cycle (N2) and only the filter
       adds one (N1), 17 cycles in all, every footprint still at two reads.
     - the RTL's latency assertions in every bench run (N3)
   * - S5
     - A later metal-only fix held by ``keep = ["base_layers"]`` alone could
       move a pin or the die and still pass, breaking the premise that what
       the chip sees is unchanged.
     - medium
     - The next fix keeps ``base_layers``, ``pins``, ``pin_order`` and
       ``outline`` against the release-1.1 layout.
     - the frozen check of that release's sign-off configuration
   * - S6
     - With the core sized from the netlist's area, the two deferred RTL
       changes grew the die to 4.864 mm2, past the frozen outline, and the
       pins, supply pins and straps would have moved with it.
     - high
     - Die and core are release 1.0's fixed figures, the macros keep their
       places, and every signal pin comes from the pin table generated from
       release 1.0's final DEF. The floorplan of the release-1.0 netlist is
       byte for byte release 1.0's.
     - the sign-off's frozen check (pins, pin order and outline against
       release 1.0's DEF); ``make check-views`` (LEF pins and outline
       against release 1.0's)
   * - S7
     - One RTL change moved clk_pix's mean register arrival at the slow
       corner from 1.349 to 1.561 ns and PCLK's from 1.140 to 1.266 ns, with
       the tree builder's depth, against trees of the chip that are balanced
       to release 1.0's figures within 0.10 ns.
     - medium
     - The tree is built in trial at five cluster diameters, each in a
       session of its own, and the first whose mean arrivals all lie within
       0.05 ns of release 1.0's is taken. Release 2.0 withdrew the 0.10 ns
       target, since it issues new timing views, and the clock report
       prints the mean arrivals without a limit. Release 3.2 builds the
       trial with the least tree area instead (run r57).
     - the clock report's mean arrivals of the release-1.1 layout; the
       sign-off's clock figures in ``runs/signoff.csv``
   * - S8
     - Setup repair moved the only buffer of 15 APB and AXI inputs up to
       1.1 mm towards their logic, which put up to 0.19 pF of wire on the
       pin, against 3.7 fF in release 1.0.
     - medium
     - An input whose buffer is farther than 40 um from its pin gets one at
       the pin in front of it.
     - ``make check-views``: the comparison of port capacitances with
       release 1.0's
   * - T1
     - Mapping the resynthesized cones onto spare cells: read-data bit 9
       alone has about 40 inputs (a 16-way select, a 13-bit address decode,
       the handshake and the curve terms), about 10 to 15 spare groups up to
       three pitches away and over 100 nets, with gate and net names unlike
       release 1.1's netlist.
     - high
     - Only the increment is built, on release-1.1 nets that
       ``flow/eco_nets.py`` finds by their function of named registers
       (``eco/frame_irq_taps.json``): the frame flag, the enable bit, the
       interrupt register's D and read-data bit 9, within six groups. It
       took 19 spare cells of 3 groups.
     - the connection list; equivalence of the changed netlist with the
       patched RTL (``make wbe-eco-equivalence``) and the sign-off's
       ``equiv`` against the patched RTL's synthesis
   * - T2
     - The kit's ECO route reruns the router's first passes and moves
       neighbours and clock trunks. The change's nets cross the south band
       and the bank channels, so "other wires held", 100 rerouted nets and
       10 ps could not hold, and antenna repair adds diodes, which breaks
       ``base_layers``.
     - high
     - The changed nets are routed in a scratch session from the DEF with
       every other net held as special wiring, and their wiring is spliced
       back (``flow/eco_route.tcl``, ``flow/eco_splice.py``). Antennas are
       mended by layer changes only.
     - the frozen check (``base_layers``), the goal on ``nets_rerouted``,
       the antenna check, and the slack goals against r24
   * - T3
     - A configuration named ``wbe_eco`` must include a limits file of its
       own name, and with only ``wbe.limits.toml`` the lock check fails.
     - medium
     - ``signoff/wbe_eco.limits.toml`` holds the same limits as ``wbe``'s,
       and the change's own targets are goals in ``signoff/wbe_eco.toml``.
     - the lock check in CI
   * - T4
     - The bench writes all ones to IRQ_ENABLE and expects 0x100 under a
       full mask. With bit 9 read-write it reads 0x300, and the APB run
       fails on the patched RTL and both netlists (seen on the patched RTL:
       ``IRQ_ENABLE: 0008 reads 00000300, expected 00000100``).
     - medium
     - The change's bench is a patch, ``eco/frame_irq_bench.patch``, written
       apart from the RTL patch. It widens the mask and adds the frame bit's
       cases. The bench in ``tb/`` is unchanged and passes on release 1.1.
     - the bench and gate-level runs of ``wbe_eco``
   * - T5
     - The frozen start is release 1.1 as make rebuilds it, so a tool update
       or a changed input gives another placement, and the change would pass
       ``base_layers`` against a layout that is no longer release 1.1.
     - medium
     - The digests of r24's final DEF and of its GDS's geometry stand in
       ``eco/release_1_1.md5``, and the change stops when the rebuild
       differs.
     - ``make wbe-eco-start`` (``flow/gds_digest.py``)
   * - T6
     - The change itself: software that swaps buffers polls FRAME_COUNT,
       holding the APB for up to 24 PCLK cycles a poll.
     - medium
     - ``STATUS.frame`` and ``IRQ_ENABLE.frame`` join the core's interrupt
       level at its register's D input, so the crossing and the constraints
       are unchanged. Built as a metal-only change of release 1.1.
     - the patched bench's frame cases on the RTL and the changed netlist,
       mutants of the patched RTL, and the sign-off of ``wbe_eco``
   * - U1
     - At the estimated 1.81 mm2 of cells the derived core is about 2,701 x
       1,688 um, but the bank array with 66 um channels and three curves side
       by side need 2,738.8 um, so the macro plan stops 37 um short. Narrower
       channels failed before (911 overflow edges at 60 um).
     - high
     - The east column is planned again: the curves two over one, the FIFO
       at the south by the video pins, and the grid memory in the north band
       beside the grid fetch and the AXI pins, 2,633.9 um in all. The macro
       plan's least width is a checked step below the derived core width.
     - ``make outline`` and ``make check-floorplan`` (least width); the
       global route's overflow on the release-2.0 layout
   * - U2
     - A gate over the engine opened by its busy flag is closed during an
       APB curve access, which is granted only while the engine is stopped,
       so the shared curve address and data registers keep stale values and
       the write lands at the last pixel's address. It is also closed for the
       first 190 cycles of a frame, while the AXI read buffer and the grid
       beat path load rows 0 and 1.
     - high
     - No gate over the engine. The curve address and access registers keep
       their exact hold logic under a gate that opens on the pixel valids or
       while the engine is stopped, and an assertion checks that no curve
       access is granted while the engine runs. The AXI skid buffer and the
       grid beat register are gated on an accepted beat.
     - the locked APB, colour and reset runs on the RTL and the netlists;
       the lock-step comparison with release 1.2 (``make lockstep``)
   * - U3
     - The plan locks release 1.2's bench, but the lock still held release
       1.1's bench and ``wbe_eco.limits.toml``, so taking the patch into
       ``tb/`` and dropping ``wbe_eco`` would fail the lock check on every
       landing.
     - high
     - The lock holds release 1.2's bench and no longer the change's limits,
       and the first landing of release 2.0 carries both.
     - the lock check in CI
   * - U4
     - The engine's busy flags stay high through blanking, where the engine
       waits for FIFO credit with a full queue, so a gate on them would close
       for about 1,600 of a frame's 2,083,000 core cycles and the saving
       would not come.
     - medium
     - Each pipeline stage is gated by its registered input valid, with the
       stall kept in the hold logic. The stopped share is reported by unit
       over the bands and over the whole run.
     - ``make activity`` on the gated RTL; the sign-off's power
   * - U5
     - The pixel queue, the tags and the miss queue load on ``commit``, from
       the same cycle's tag compare (+0.290 ns at the D pins). On a gate
       enable about 1 ns earlier it fails, and a registered copy moves the
       writes a cycle later. The locked bench compares no port cycle by
       cycle, so a moved miss queue would shift ARVALID unseen.
     - medium
     - Every group that loads on ``commit`` keeps its exact hold logic, under
       a gate that opens on registered terms that cover each load, so every
       register keeps its timing, and the miss queue's AXI requests with it.
       Release 1.2's RTL and release 2.0's are compared register by register
       by the equivalence tool, and at every output port in every cycle of
       every bench run by simulation.
     - ``make equivalence-release`` (24 units EQUIVALENT; the registers
       listed as differences are free inputs there, so their enables rest
       on the lock-step alone) and ``make lockstep`` (0 differences)
   * - U6
     - The kit's whole DRC with its extra rules had not finished on any
       release: the maximal deck was stopped twice after two and a half
       hours, with no trace of how far it had got.
     - medium
     - The maximal deck runs in a target of its own with a log of the deck
       line that it has reached. On the release GDS it ran all 292 rules
       with no error in 7,428 s (a first run on r29's GDS of equal geometry
       also found none, and KLayout then crashed on exit). The rule tables
       mark only the density windows of a block
       without fill, which is left to the chip, and off-grid Metal1 pin
       shapes inside the kit's SRAM views. Open in ``signoff/pending``.
     - ``make full-drc-run`` and ``make full-drc-maximal``
       (``runs/r30_release_2_0_signoff.rst``)
   * - U7
     - The unit-by-unit release equivalence takes the registers listed as
       differences from release 1.2 as free inputs, so a wrong gate enable
       on one of them is not seen there.
     - medium
     - None in the proof. The lock-step comparison compares every output in
       every cycle of every bench run, and the gate mutants' open-share
       check catches an enable held open.
     - ``make lockstep``; ``make gate-mutants``
   * - V1
     - The plan let the outline be derived again at 62% if the cells passed
       63%. 63% of the core less the macros leaves 1,946,750 um2 of cells,
       about 49,000 um2 over r29, and a larger outline breaks the locked die
       area.
     - high
     - No larger outline: release 2.0's outline and pins stay frozen, and
       every RTL fix is chosen by area as well as delay. Release 2.0's RTL
       at 7.0 ns took 1,919,963 um2 (r31), with no RTL stage added, and
       release 3.0 takes 1,904,331 um2 (r45). The cache's registered gate
       terms, which took it over the budget (r44), were left out.
     - the frozen check; the cell-area goal in ``signoff/wbe.toml``
       (``runs/r31_r45_release_3_0.rst``)
   * - V2
     - The DOUT registers must not take the memory clocks' lead by moving
       later, and a lead of 0.3 ns leaves the bank read at about zero.
     - medium-high
     - Each memory clock pin is driven from a free clock net through a
       buffer of its own, 0.5 ns ahead of its earliest DOUT register, and
       the DOUT registers keep their places (``flow/memory_clocks.tcl``).
       Setup went from -0.274 ns (r31) to +0.083 ns (r45), both by the
       sign-off. With that lead the clk_core window at the slow corner was
       0.767 ns, over 0.6 ns; the correction (V6) lets the DOUT registers
       take the late end instead, since placement had closed the stages
       that they feed (r54: reads +0.146 ns, corner sum +0.396 ns, window
       0.579 ns).
     - the clock report's memory leads; the worst-path report's two-cycle
       rows
   * - V3
     - The minimum reset lengths were given in clk_core cycles of 8 ns (8, 8
       and 13), which at 7.0 ns hold 56, 56 and 91 ns.
     - medium
     - Derived again with ``Tc`` = 7 ns and the 7 ns crossing bound: 60, 60
       and 100 ns, or 9, 9 and 15 clk_core cycles (*Sabine-WBE
       specification*, Resets).
     - bench runs reset_core, reset_pix, reset_apb and reset_all at 7.0 ns
   * - V4
     - The read latency of 39 cycles (312 ns) allowed at 8.0 ns is 45 cycles
       at 7.0 ns and loses 630 cycles a line with 30 new tiles.
     - medium
     - The latency allowed is 41 core cycles (287 ns), counted from the edge
       that takes the address handshake to the edge that takes the first
       beat (*Sabine-WBE specification*, Throughput budgets).
     - extra bench run ``test=workload +axi_latency=40``: no underflow, band
       34,423; underflow first at 71 cycles
   * - V5
     - The locked frame-interrupt race only runs at 8.0 ns.
     - low
     - The ``apb`` run keeps ``+period_ns=8.000``, and a bench top of its
       own repeats the race at 7.0 ns with frames of 875 pixel clocks and
       leads stepped by 1 ns.
     - extra bench ``wbe_tb_frame_race`` (fails on four planted faults)
   * - V6
     - With the memories 0.5 ns ahead of DOUT registers near the middle of
       the registers' spread, the clk_core window with the memory clock pins
       counted was 0.767 ns at the slow corner (r45), over 0.6 ns.
     - high
     - The DOUT registers of each bank and curve take the late end of the
       spread, below a delay stage on a tap of their memory's own, and each
       memory is aligned again on the routes (*Sabine-WBE specification*,
       Clock trees). Run r54: 0.579 ns at the slow corner, 0.399 ns
       typical, 0.292 ns fast, against the aim of 0.50 ns; two banks that no
       size of their delay buffer and feeder could move later set the early
       end.
     - the clock report's window by corner in both modes
       (``runs/r46_r54_release_3_0_window.rst``)
   * - V7
     - The rule that gate enables come from registers through at most two
       levels of logic could not be met within the area budget: registering
       the cache's terms (47 flops) grew synthesis by 30,400 um2 and put the
       routed cells 6,300 um2 over the budget (r44), while the gates' enable
       setup was +0.485 ns and hold +0.330 ns without it (r45).
     - medium
     - The rule is withdrawn; each gate's own setup and hold at every corner
       in both modes stay the target, and ``make gate-enable-depth`` gives
       the depths as information (*Sabine-WBE specification*, Clock gating).
     - the clock report's gate checks (r54: worst enable setup +0.371 ns
       at the slow corner, hold +0.268 ns at the fast corner)
   * - W1
     - The +0.10 ns aim needs more lead over a bank's DOUT registers than the
       registers' spread, so a memory lands before the early end and the
       window is the lead plus its DOUT registers' spread, up to about
       0.69 ns with a tap accuracy of 0.1 ns.
     - high
     - The memory clock pin and a delay stage hang on one tap beside the
       memory, so only the stage is derated; each macro's lead is set from
       its reads' slack (banks 0.48 to 0.51 ns, curves 0.30 to 0.32 ns after
       routing, r54), and the DOUT registers under one subtree spread over
       about 0.005 ns. The memories are aligned on the global routes and on
       the extracted wires.
     - the clock report's window by corner and each lead over the earliest
       DOUT register; the worst-path report's two-cycle rows
   * - W2
     - Gates moved earlier take the same time from their enables (r39,
       r43), and a late clock ECO was left open.
     - medium
     - Gates keep the tree builder's places. The alignment on the routes
       changes only the sizes of each memory's delay buffer and feeder,
       which lie before its tap, and the clock report checks every gate's
       enable setup and hold at every corner in both modes.
     - the clock report's gate checks (r54: all pass; worst setup +0.371 ns,
       hold +0.268 ns)
   * - W3
     - A lead for the grid memory, whose read leaves about 1 ns with none,
       would cost the row mix into the landed columns, which no two-cycle
       row covers.
     - medium
     - The grid memory gets no lead: only the banks and curves do
       (``MEMORY_LEAD_MACROS``), and its clock pin and DOUT registers keep
       the tree's places (+0.03 ns between them in r54). No grid register
       moved, so the worst-path report has no grid row.
     - the clock report's leads
   * - W4
     - The memory clocks move later than in r45, so hold at their address and
       data inputs (0.85 and 0.91 ns needed at the slow corner) shrinks.
     - low
     - The alignment runs before the route stage's and the ECO's repair, so
       hold repair sees the memories' final arrivals. The hold table is
       taken by mode and corner: r54 has 10,774 um2 of hold buffers (0.56%,
       against r45's 0.16%), and hold +0.220 / +0.158 / +0.073 ns at the
       slow, typical and fast corners in both modes.
     - the hold table (``make reports``) and the sign-off's hold checks
   * - X1
     - With the FIFO and the footprint queue full, the sequencer holds a pixel
       of the old frame when a token comes. An abandon of one cycle drops the
       probe, but ``hold`` falls two cycles later, and the held pixel enters
       the front end in the cycle in which the new frame starts, so a word of
       the old frame is written after the frame echo has changed. A frame
       still running at its token also keeps walking while the start waits
       for the old pixels to drain.
     - high
     - The token clears the sequencer's frame and its pixel at once, and
       the registered abandon blocks the pixel and clears every front-end
       valid bit, also under ``hold``. The frame starts only after two
       cycles with no issued pixel in flight, and an assertion holds the new
       frame's first issue at least 16 cycles after the echo changes.
     - ``resync_display``, ``resync_late`` and ``abandon_hang``
       (``wbe_tb_frames``); the RTL assertion ``first_issue_after_echo``
   * - X2
     - The echo is cleared only by the core reset and the token count by the
       pixel reset. After a pixel reset the first token makes the count equal
       to a stale echo, and the read side keeps a word of the frame before
       the reset as the new frame's first.
     - low
     - The echo clears while the core sees ``pix_rst_n``, so only a frame
       started after the reset can match the count.
     - ``abandon_pixreset`` (``wbe_tb_frames``)
   * - X3
     - With rows wanted whenever a frame had started since reset, a frame
       size written while stopped, then ``CTRL.enable`` set with no token,
       still makes grid reads with no frame running.
     - medium
     - Rows are requested only while a frame is in progress and not
       abandoned, and a request that the read manager has not taken when
       the frame stops is withdrawn.
     - ``stopped_grid`` (``wbe_tb_figures``)
   * - X4
     - The plan listed the band budget at 41 cycles as a miss with no
       attempt, on a queue depth of 41 that was over the cell budget. A
       deeper queue alone misses anyway: a cycle model of the RTL's cache
       still gives 39,885 cycles at 41 entries.
     - medium
     - The cycle model measured queue depths, replacement variants, set
       indices and a shorter fill path over a population of linear views,
       and the replacement rule of Tile cache, Mapping (recently used lines
       kept) meets the budget with about 10,700 um2 of cells.
     - ``band_latency``, ``band_quarter`` and ``band_steep``
       (``wbe_tb_figures``); ``model/cache_cycles.py``
   * - X5
     - The frame start now waits for the old frame's issued pixels, but the
       interface still said that a frame starts in the cycle in which the
       core takes the token, and a clear of ``CTRL.enable`` between the two
       leaves a token that FRAME_COUNT never counts.
     - low
     - The interface states the start as built (at most 20 cycles after the
       token, counted there, no frame when the enable is cleared first).
     - *Sabine-WBE interface*, Frames and configuration

The first round also recomputed these figures and found them consistent with
the plan, the macro areas (1.018 mm2), the SRAM read access (6.45, 5.22, 6.31
and 6.62 ns at the slow corner) and address hold (0.85 ns slow, 0.34 ns fast),
about 567 SRAM inputs, the band arithmetic (32,768 and 41,354 cycles), the
grid memory's use (195 of 256 words), a bank read slack of about +0.6 ns at the
slow corner before any clock advance, one delay cell per SRAM input (about
9,200 um2), the stall's fan-out within about 3 ns, an insertion delay of about
2.2 ns, the pins per edge, the 16 chains, and the static IR drop.
