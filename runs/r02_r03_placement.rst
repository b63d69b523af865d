r02 and r03: placement and the spine between the bank rows
==========================================================

The floorplan puts the eight banks in two rows of four, pin edges facing a
horizontal spine that holds the bank address registers, the bank output
registers and tap alignment. Placement reports clk_core at the slow corner with
scan flops, clock gates, 5% OCV and full uncertainty, ideal clocks.

r02 had a 140 um spine. Tap alignment (984 flops and 7,400 cells) and the
footprint queue did not fit in it and spilled over the bank rows, so the bank
output paths (6.77 ns read access) grew long wires::

    clk_core  setup WNS  -1.36 ns  TNS  -9.1 ns      (no repair)
    clk_core  setup WNS  -3.87 ns  TNS  -490 ns      (with setup repair)

Repair made it worse: it spent buffers on the spilled cells' long nets, and
the repaired cones then crowded the spine further.

Fix, in r03: the spine grew to 300 um of rows, and the 384 registers that take
SRAM outputs are placed beside their macros' pins before global placement and
kept out of repair, following the rule that DOUT goes straight into a
register next to its pins.

==============================  ==========  ==========
figure                          r02         r03
==============================  ==========  ==========
spine (um)                      140         300
clk_core WNS (ns)               -1.36       +0.518
clk_core TNS (ns)               -9.1        0
clk_pix / PCLK WNS (ns)         not kept    +7.28 / +7.32
utilization placed              not kept    64.4%
==============================  ==========  ==========

r03's worst paths are the bank reads (macro output to register, +0.52 ns),
then the projection's divider (+0.56), the cache's pin counters (+0.58) and
tap alignment (+0.58). The stall net ``u_tex_cache.hold`` has +2.16 ns and the
memory inputs at least +5.5 ns. A trial global route outside make had no
overflow and gave -0.57 ns of hold at the memory inputs before the tree, which
hold repair after the tree must take.

Not run: clock trees, routing, hold repair.
