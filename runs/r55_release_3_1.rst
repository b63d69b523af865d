r55: release 3.1, seven defects of release 3.0 mended in one layout
===================================================================

Release 3.0's RTL (commit f983a3b) had seven defects at the ports, each
against a rule of *Sabine-WBE interface* or *Sabine-WBE specification*. All
seven are mended in the RTL of commit 74ee220, and r55 is its layout, built
with 8 threads from synthesis on with release 3.0's flow, constraints and
floorplan (one crossing bound added). Each defect has a bench run that fails
on release 3.0's RTL and passes on release 3.1's, in two new bench tops
(``tb/wbe_tb_frames.sv``, ``tb/wbe_tb_figures.sv``), except the reset-copy
paths, which no simulation with ideal delays shows and a structural check
of the RTL (``make reset-copies``) finds.

Causes and mends
----------------

- Abandoned frames. The texel cache had no way to drop a frame. Its probe,
  footprint queue and miss queue kept the old frame's footprints, which
  issued whenever their tiles were present and credit was free, and
  ``STATUS.busy`` stayed high for as long as the display was off. A
  registered ``abandon`` (the cycle after a token, and while
  ``CTRL.enable`` is clear or the core sees ``pix_rst_n``) now clears the
  front end's valid bits, the probe, the queue behind a head in its second
  read, every pin count and valid bit, and the misses that the read manager
  has not taken, and starts no read. ``STATUS.busy`` counts outstanding
  fills as well.
- Resynchronisation loop. The read side kept the first ``sof`` word that it
  met, of any frame, for the next frame's first pixel. The token is now a
  2-bit Gray count, and the core returns the count of the frame that it
  starts (the frame echo) once the old frame's issued pixels are written.
  Until the echo matches, and then up to the write pointer of that moment,
  the read side discards every word.
- Grid rows were requested whenever a frame had started since reset. They
  are now requested only while a frame runs.
- ``FIFO_LOW_WATER`` took the level registered a pixel clock earlier. It now
  takes the level at the pixel, 0 with the head empty.
- ``BAND_CYCLES``: the older band's tail left out credit waits that belonged
  to the next band's first pixel. The tail now counts every cycle.
- Band budget at 41 cycles of read latency. Least recently used replacement
  refetched every line the tiles of sets that each output line asked for
  more than four. The victim in a full set is now the least recently used
  unpinned way if no footprint used its line in this or the previous output
  line, else the most recently used unpinned way. A cycle model of the cache
  (``model/cache_cycles.py``, ``model/envelope.py``, 1,344 views) compared
  queue depths of 33 to 41, set indices, a shorter fill path and replacement
  variants first: 41 entries alone still gave 39,885 cycles, over the cell
  budget, and the rule above gave 36,745 (44,275 with release 3.0's).
- Reset copies. A copy of another domain's reset cleared registers that
  others read in the same cycle, so an assertion near an edge could set the
  underflow flag, move the low-water mark or give an APB transfer two
  ``PREADY`` pulses. Each copy is now registered once in its receiving
  clock before it clears or gates, the token flops clear with the core reset
  alone, and the bridge's acknowledge synchronizers with ``PRESETn`` alone.

A review of the plan of these mends (*Sabine-WBE design review*, X1 to X5)
found that a one-cycle abandon let a held pixel of the old frame enter the
new one, that a stale echo could match the count after a pixel reset, that
a frame start with no token could still read grid rows, that the band miss
had been listed with no attempt, and that the interface's frame start no
longer held. Each is mended or restated before r55.

Bench runs
----------

Each run on release 3.0's RTL and on r55's (the sign-off's bench runs in
Verilator, and the simulator's).

================  ======================================  ==================
run               release 3.0                             release 3.1
================  ======================================  ==================
abandon_hang      busy still 1 after 4.5 us with the      busy 0 after
                  display off, the curve write refused,   0.74 us, 516 words
                  563 abandoned words shown
abandon_base      2,048 wrong pixels in the first frame   exact, no underflow
                  after the swap, then underflow
abandon_pixreset  as abandon_base                         exact, no underflow
resync_display    563 words then black in every frame     exact, no underflow
resync_late       as resync_display                       exact, no underflow
stopped_grid      two grid reads from the stopped engine  no AXI read
low_water         2 after a whole frame (1 expected)      1, and 0 after an
                                                          underflow
band_floor        520, below the floor of 527             527 at least
band_latency      38,597 cycles, 669 fills                34,147, 220 fills
band_quarter      37,023, 530 fills                       33,869, 194 fills
band_steep        37,285, 585 fills                       34,607, 266 fills
================  ======================================  ==================

``make reset-copies``: 44 register pairs on release 3.0's RTL, 0 on
release 3.1's; it exits 2 on a netlist that it cannot trace
(``tests/cases/reset_copies/bad_netlist.json``). The locked bench passes
its 12 runs and the three random starts, with the band figure at 34,011 as
in release 3.0 (34,423 at 41 cycles of latency).

The locked survivor run ``abandoned_frame`` withholds read data from the
first frame's 533rd tile request; with the new replacement the frame makes
512, so it waits until its watchdog (3 ms) and fails. It runs under ``make
survivors-abandoned`` and stays a listed miss.

Layout
------

Synthesis grew by 20,100 um2 (103,602 cells, 14,441 registers, 164 clock
gates). The flow's figures, slow corner of the functional mode unless named,
from the ECO stage's extraction and ``make reports``:

==================================  ===========  ===========
figure                              r54 (3.0)    r55 (3.1)
==================================  ===========  ===========
setup WNS, slow                     +0.050       +0.047
hold WNS, slow / typ / fast         +0.220 /     +0.260 /
                                    +0.158 /     +0.146 /
                                    +0.073       +0.074
hold buffers                        10,774 um2   7,386 um2
                                    (0.56%)      (0.38%)
standard cells                      1,917,051    1,927,912
                                    um2          um2
placed cells                        122,884      123,379
utilization                         62.37%       62.60%
overflow, last global route         42 edges     85 edges
router violations                   0            0
clk_core window, slow / typ / fast  0.579 /      0.532 /
                                    0.399 /      0.354 /
                                    0.292 ns     0.263 ns
clk_core insertion, slow            2.844 ns     2.622 ns
memory leads, banks / curves        0.48 to      0.47 to
                                    0.51 /       0.50 /
                                    0.30 to      0.29 to
                                    0.32 ns      0.31 ns
gate enables, worst setup / hold    +0.371 /     +0.300 /
                                    +0.268 ns    +0.330 ns
==================================  ===========  ===========

After the tree the worst setup paths were the reset recovery chain into the
texel cache's miss pointers (-0.336 ns, as in r54) and three colour zone
gates' enables; the route stage's repair closed them, and left 23 endpoints
in the cache's tags and pin counts at -0.095 ns, where the new victim choice
reads the pin counts. The ECO stage's two passes closed those (+0.017 ns
after the first, +0.047 ns after the second).

Sign-off of r55
---------------

``make signoff SIGNOFF_FLAGS=--record`` on the working build of commit
74ee220's files (8 threads), which renewed ``runs/signoff.csv`` (commit
a133f69)::

    PASS  crossings    11 of 11 items passed, 194 s
    PASS  slack        42 of 42 items passed, 430 s
    PASS  bench        18 of 18 items passed, 476 s
    PASS  clocks       16 of 16 items passed, 801 s
    PASS  lvs          13 of 13 items passed, 1142 s
    PASS  drc          3 of 3 items passed, 1269 s
    PASS  gatesim      24 of 24 items passed, 1302 s
    PASS  ir           2 of 2 items passed, 1491 s
    PASS  mutants      2 of 2 items passed, 1629 s
    PASS  rtl          7 of 7 items passed, 1875 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wbe: 30 passed; not applicable: rebuilt, levels, faults, record

Figures: setup +0.047 ns (func, slow), hold +0.259 / +0.146 / +0.074 ns
(slow, typical, fast, the same in both modes), shift setup +13.45 ns, power
40.6 mW (39.5 in r54, the clock tree 11.0 mW of it), IR drop 0.16%
(1.93 mV), 1,927,912 um2 of cells, 62.60%, wire length 7.84 m. Every project
script that ``make signoff`` runs passed: clock trees, hold buffers, ports,
utilization, worst paths (bank reads +0.149 ns, +0.668 ns over two cycles;
curve reads +0.132 ns, +0.447 ns), the floorplan and scan rules (16 chains of
907 or 908), the views against the GDS and against release 2.0's (0 pin or
outline changes, 1,761 arcs moved over 0.1 ns), scan shift 16 of 16, the
four-state reset check, and the routed netlist EQUIVALENT to the RTL in 95 s.

The five worst setup paths of the functional mode end in the texel cache's
pin counts (+0.047 to +0.053 ns), from the probe's set registers and from
other pin counts through the victim choice. The worst hold paths are the
grid memory's enables and a curve's write data at the fast corner
(+0.074 ns).

The mutant check's draw left three survivors that the bars allow: 27 (a
pin count's bit 3 held at 1 in its hold path), 94 (``flight_empty`` held at
1) and 101 (one term of a set's gate enable held at 1).

Release run
-----------

A clean clone of commit a133f69 (r55's files and the renewed record), with
an empty ``build/`` and home folder, ran ``make signoff
SIGNOFF_FLAGS=--release`` in 57 minutes beside a CI dry run and the kit's
DRC tables. It rebuilt every stage from synthesis to r55's routed DEF, byte
for byte, and the sign-off command ended::

    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wbe: 31 passed; not applicable: rebuilt, levels, faults

Every project script passed (clock trees, hold, ports, utilization, worst
paths, floorplan and scan rules, views, scan shift 16 of 16, 65,646 samples
with no unknown control output, routed netlist EQUIVALENT in 81 s), and make
exited 0.

CI dry run: ``.ci/run`` on a clean clone of commit f60e854 (the extra
benches' runs for the surviving mutants on top of a133f69) with an empty
home folder: 7 of 7 steps passed in 1,998 s, over the 30-minute aim, beside
the release run and the DRC tables (the machine ran about 20 threads on 15
cores); the function checks took 10.2 minutes and the flow 18.2. A second
dry run on a clean clone of commit cb10269, whose CI inputs are the landing's,
passed 7 of 7 steps in 1,483 s beside the maximal DRC deck.

The kit's rule tables (``make full-drc-run``) on r55's GDS (md5 2530eca8)
took 2,436 s and mark what they marked on release 3.0's GDS: the 104
density windows of a block without fill and 5,888 off-grid Metal1 pin
edges inside the kit's SRAM views.

The kit's maximal deck (``make full-drc-maximal``, 10 threads) on the same
GDS ran all 292 rules with no error in 8,340 s and exited 0.

Not run: ``make equivalence-release`` and ``make gate-mutants`` on release
3.1's RTL.
