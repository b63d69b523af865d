r31 to r34: release 2.0 at 7.0 ns, and the memory clocks
=========================================================

Release 3.0 runs clk_core at 7.0 ns with 0.21 ns of setup uncertainty. r31
is release 2.0's RTL and flow built with the new constraints at commit
32d3c7f, from synthesis to the routed ECO stage, with scan, clock gates,
derates and uncertainty in. r32 to r34 try three ways of giving the memory
clocks a lead over their DOUT registers. All four were built with 6 or 8
threads from the same netlist. The trial scripts of r32 and r33 were not
kept; the sections below say what they did.

r31: release 2.0 at 7.0 ns
--------------------------

The timing plan expected 1,540 failing endpoints in ten classes, timed on
r29's routed layout with a 0.97 ns shift. Placement and repair at the new
period closed every class but the memory reads. ``make endpoint-classes``
gives, at the slow corner of the functional mode:

.. list-table::
   :header-rows: 1

   * - class
     - plan, at 7.0 ns
     - r31 placed, ideal clocks
     - r31 routed (ECO stage)
   * - texel cache
     - 1,044, -0.41 ns
     - 0
     - 0 (worst +0.125 ns, ``line_pins``)
   * - bank DOUT registers
     - 240, -0.26 ns
     - 240, -0.295 ns
     - 240, -0.277 ns
   * - face projection divider
     - 80, -0.50 ns
     - 0
     - 0 (worst +0.121 ns, a load gate's enable)
   * - filter's first cycle
     - 59, -0.46 ns
     - 0
     - 0
   * - grid interpolator
     - 30, -0.45 ns
     - 0
     - 0
   * - curve DOUT registers
     - 25, -0.07 ns
     - 48, -0.140 ns
     - 36, -0.179 ns
   * - colour matrix
     - 17, -0.48 ns
     - 0
     - 0
   * - AXI read manager
     - 15, -0.32 ns
     - 0
     - 0
   * - APB crossing into the core
     - 9, -0.29 ns
     - 0
     - 0
   * - others
     - 21, -0.30 ns
     - 0
     - 0

Only three logic endpoints have less than +0.15 ns on the routed layout::

    u_face_proj.divide[4].u_load_gate.u_cell/GATE 0.121 from u_core_reset.stable, 36 cells
    u_tex_cache.line_pins[305]$_DFF_PP0_/D        0.125 from u_tex_cache.probe_set[2], 37 cells
    u_tex_cache.line_pins[304]$_DFF_PP0_/D        0.148

The sign-off's own slack check on r31's layout (``--only slack,parasitics``)
gives setup -0.274 ns and hold +0.055 ns, against the flow's -0.277 and
+0.055 ns. The stages after the DOUT registers keep time: the corner sum
+0.851 ns and the curve interpolation +0.690 ns at the slow corner. No RTL
change is needed for timing, so the stage counts, the chain from first bank
address to FIFO write (17 cycles) and the band figure (34,011) stand.

Area against the budget of 1,946,750 um2 (63% of the core less the
macros):

=====================  ============  ==========
layout                 cells (um2)   to budget
=====================  ============  ==========
r29 (release 2.0)      1,897,792     48,958
r31 placed             1,833,694     113,056
r31 routed             1,919,963     26,787
r32 routed             1,933,120     13,630
r33 routed             1,960,651     -13,901
r34 routed             1,902,926     43,824
=====================  ============  ==========

The clock report on r31: clk_core 2.592 ns insertion and 0.462 ns skew at the
slow corner, memories 0.16 to 0.30 ns ahead of the 2.309 ns mean. Each
memory clock leads the mean of its DOUT registers by only 0.15 to 0.28 ns,
and the earliest of them by 0.10 to 0.24 ns::

    memory clock pin                corner   arrival registers  earliest      mean      lead
    u_bank[1].u_mem.u_macro/A_CLK   slow       2.150        30     2.302     2.332    +0.182
    u_bank[3].u_mem.u_macro/A_CLK   slow       2.070        30     2.234     2.267    +0.197
    u_curve[2].u_mem.u_macro/A_CLK  slow       2.087        16     2.203     2.233    +0.145

A bank's worst DOUT slack follows the lead over its earliest register: about
lead less 0.33 to 0.43 ns. For +0.10 ns the worst bank needs about 0.53 ns.

Clock gate enables. ``flow/gate_enable_depth.py`` on r31's synthesized
netlist counts 98 of 163 gates whose enable is more than two levels of logic
from a register: 68 in the texel cache (up to 8 levels), the 16 colour zone
gates (5), 8 configuration register gates (5 to 8), 4 pixel timing gates
(4 to 5), the grid interpolator's column gate (4) and the sequencer's
position gate (3). Their enable slack is +0.121 ns or more on r31.

r32: memory clocks and gated subtrees moved up the tree
-------------------------------------------------------

After the tree was built, each memory clock pin was moved up its tree a level
at a time (the pin alone onto the net above its leaf buffer) until it led its
earliest DOUT register by 0.55 ns before repair, and 68 clock gates whose
registers ended more than 0.5 ns after the earliest memory were moved up the
same way where their enables had the time. Routed: setup -0.341 ns, 71
endpoints, clk_core insertion 3.008 ns (over 3.0) and skew 1.197 ns (over
0.6). Moving gate clock pins onto upper nets loaded those nets with long
wires and made every sink below them later, and the memories' leads came out
between 0.17 and 0.90 ns. Dropped.

r33: the lead built as skew by the tree builder
-----------------------------------------------

A clock latency of -0.40 ns on each single-port memory clock pin, which the
tree builder builds as skew and then removes. The builder delayed the whole
tree instead: clk_core's mean arrival rose to 2.650 ns and insertion to 2.914
ns, the memories kept 0.12 to 0.20 ns of lead, setup fell to -0.444 ns (266
endpoints) and the cells passed the area budget by 13,901 um2. Dropped.

r34: memory clocks alone moved up the tree
------------------------------------------

As r32 for the memories (lead 0.45 ns before repair) and no gate moved. Each
memory moves a whole buffer level at a time, so the banks moved one or two
levels. Routed: setup -0.070 ns, 25 endpoints, all bank DOUT registers of
bank 3 (lead +0.39 ns), every other endpoint +0.079 ns or more, hold +0.075
ns at the fast corner, 1,902,926 um2 of cells. But the memories that moved
two levels (banks 0 and 7, curves 0 and 1, the grid memory) came 0.63 to 0.76
ns ahead of their DOUT registers, and the clk_core window from the earliest
memory (1.583 ns) to the latest register grew to 0.924 ns, over the 0.6 ns
skew limit::

    mode   tree      clock     corner  sinks  insertion   (limit)      skew   (limit)      mean  memories  result
    func   clk_core  clk_core  slow    13829      2.633       3.0     0.924       0.6     2.335 -0.752..-0.278  FAIL

The step of a whole buffer level is too coarse, and the latest gated
subtrees (2.40 to 2.51 ns, mostly texel cache, filter and grid fetch) were
not pulled in. The memory step stays in the flow
(``flow/memory_clocks.tcl``) with ``MEMORY_CLOCK_LEAD = 0``, at which no
pin moves and the flow builds r31's trees.

Open
----

- Setup at 7.0 ns: -0.274 ns on the bank and curve DOUT registers (r31,
  sign-off), listed in ``signoff/pending``. The lead of about 0.5 ns that
  the reads need and the 0.6 ns window do not yet fit together. A lead built
  in finer steps than a buffer level, with the latest gated subtrees pulled
  in by their own leaf buffers, is the next trial.
- Clock gate enables deeper than two levels: 98 gates (above).
- No layout of release 3.0 has been built to GDS, signed off or checked by
  the kit's full DRC.
