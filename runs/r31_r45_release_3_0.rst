r31 to r45: release 3.0 at 7.0 ns, and the memory clocks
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

r35 to r40: a tighter tree, leads from taps, and gated subtrees pulled in                
-------------------------------------------------------------------------

r35 builds the tree with a skew limit of 0.10 ns (0.25 before) and the                   
memory step of r34 at a lead of 0.5 ns. The tree builder's own estimate was
142 ps of skew, and the routed registers spread over 1.95 to 2.45 ns (mean
2.164 ns), with a tail of late gated subtrees (texel cache and filter)
that the estimate does not show: setup -0.246 ns, window 0.781 ns. A trace
of one tail register shows its gate's output wire and subtree 0.1 to 0.2 ns
slower on the extracted layout than in the tree builder's estimate. r36
added the router's own tree repair on global routes, which left the window at
0.78 ns, since the memories' lead counts as skew to it. Dropped.

r37 gives each single-port memory clock pin a buffer of its own on the free              
clock net that brings it closest to a 0.45 ns lead over its earliest DOUT
register, in place of whole levels of the tree. Every memory lands within
about 0.1 ns of its target. r38 aimed each memory at the slack that its read
lacked instead. r39 and r40 add, on global routes, a move of each clock gate
whose registers end after the window to an earlier free clock net (r39
without a lower bound on the tap, which moved some gates 0.8 ns and made the
window 1.37 ns). The routed results:

=====  ================================  ===========  =========  ===========  =========  ============
run    change                            setup (ns)   endpoints  window (ns)  hold (ns)  cells (um2)
=====  ================================  ===========  =========  ===========  =========  ============
r35    skew limit 0.10, levels, 0.5 ns   -0.246       48         0.781        +0.054     1,920,246
r37    taps, lead 0.45 ns                -0.010       10         0.850        +0.065     1,909,326
r38    taps, lead by missing slack       -0.004       1          0.961        +0.070     1,919,029
r39    r37 and gates moved, no bound     -0.001       1          1.374        +0.078     1,924,489
r40    r37 and gates moved within 0.1    +0.014       0          0.835        +0.079     1,911,648
=====  ================================  ===========  =========  ===========  =========  ============

r41 to r44 are the working flow on the final RTL. r41 and r42 took the
register-file gates' RTL, with the taps of r37 at a lead of 0.5 ns and the
gate moves of r40: r41 missed setup by 0.119 ns on bank 6, whose tap search
(six candidates within 600 um) found nothing early enough, and r42, with
twelve candidates within 800 um and a second buffer where the tap is still
late, gave +0.058 ns. r43 added the texel cache's gate enables: the gate
moves then took 65 gates (18 to 23 before), loaded the free clock nets and
made the tree 3.57 ns deep with 1.56 ns of skew, and setup fell to -0.996
ns. The gate moves are dropped, since they had taken only 0.015 ns off the
window in r40. r44 is the flow without them: setup +0.029 ns, but the cache's
47 new flops had grown the synthesized netlist by 30,400 um2, and the routed
cells took 1,953,053 um2, over the 1,946,750 um2 budget, at 63.1%
utilization. The cache's enables went back to release 2.0's.

r45 is the release 3.0 layout, built from the files of commit bb176a0 (the
flow without the gate moves): release 2.0's RTL with the
register-file, colour, pixel timing, sequencer and grid interpolator gates at
two levels, the tree at a 0.10 ns skew limit and the memory taps at a lead of
0.5 ns. Routed, with the sign-off's parasitics, at the slow corner of the
functional mode: setup +0.079 ns with no failing endpoint, hold +0.210 ns
(+0.113 typical, +0.049 fast), 1,904,331 um2 of cells (42,419 under the
budget), 62.1% utilization. The clock report::

    mode   tree      clock     corner  sinks  insertion   (limit)      skew   (limit)      mean  memories  result
    func   clk_core  clk_core  slow    13830      2.561       3.0     0.767       0.6     2.284 -0.612..-0.091  FAIL
    func   clk_core  clk_core  typ     13830      1.629       3.0     0.482       0.6     1.461 -0.391..-0.068  pass
    func   clk_core  clk_core  fast    13830      1.091       3.0     0.311       0.6     0.988 -0.260..-0.047  pass

The banks lead the mean of their DOUT registers by 0.52 to 0.57 ns at the
slow corner (``make reports``, Memory clock leads).

The window is the clk_core skew at the slow corner with the memories
counted. At the typical and fast corners r40's is 0.532 and 0.343 ns, inside
0.6 ns. The sign-off's slack check on r37 gave -0.0047 ns (flow -0.010 ns)
and passed its clocks check (16 of 16).

On r40 the registers alone spread from 1.90 to 2.38 ns at the slow corner,
and the memories lead their earliest DOUT registers by 0.31 to 0.64 ns. A
0.6 ns window with a lead of about 0.45 ns would need every register within
about 0.15 ns of the earliest DOUT register, which neither tree setting nor
the gate moves reached. The flow keeps the tree setting and the taps of r37
at a lead of 0.5 ns, so that setup is met with some room, and the
slow-corner window stays open.

Sign-off of r45
---------------

A clean clone of commit bb176a0 with an empty ``build/`` and home folder ran
``make signoff SIGNOFF_FLAGS="--release --record"``. It rebuilt every stage
from synthesis with r45's routed DEF (sha256 c3e063c7..., the same as the
working build's). The sign-off command refuses ``--record`` together with
``--release`` ("CI and releases compare figures with the record; write it in
a run of your own"), so the record was written by a run of its own on the
same layout, ``signoff run signoff/wbe.toml --record`` (25 min), which ended
``SIGNOFF PASS wbe: 30 passed; not applicable: rebuilt, levels, faults,
record``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  placement    3 of 3 items passed, 108 s
    PASS  grid         7 of 7 items passed, 179 s
    PASS  antenna      1 of 1 items passed, 181 s
    PASS  bench        18 of 18 items passed, 223 s
    PASS  crossings    11 of 11 items passed, 292 s
    PASS  frozen       1 of 1 items passed, 303 s
    PASS  coverage     3 of 3 items passed, 310 s
    PASS  equiv        6 of 6 items passed, 312 s
    PASS  parasitics   3 of 3 items passed, 387 s
    PASS  electrical   19 of 19 items passed, 387 s
    PASS  slack        42 of 42 items passed, 390 s
    PASS  corners      12 of 12 items passed, 391 s
    PASS  exceptions   3 of 3 items passed, 718 s
    PASS  clocks       16 of 16 items passed, 719 s
    PASS  constrained  19 of 19 items passed, 719 s
    PASS  sdc          23 of 23 items passed, 719 s
    PASS  macros       19 of 19 items passed, 730 s
    PASS  routing      6 of 6 items passed, 828 s
    PASS  lvs          13 of 13 items passed, 1075 s
    PASS  gatesim      24 of 24 items passed, 1108 s
    PASS  power        6 of 6 items passed, 1187 s
    PASS  drc          3 of 3 items passed, 1219 s
    PASS  ir           2 of 2 items passed, 1338 s
    PASS  rtl          7 of 7 items passed, 1480 s
    PASS  mutants      2 of 2 items passed, 1496 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        11 of 11 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared

Its figures: setup +0.083 ns at the slow corner (+1.398 typical, +1.862
fast), hold +0.209 / +0.112 / +0.048 ns in the functional mode and +0.042
ns at the fast corner in shift, workload power 37.88 mW, IR drop 0.08%
(0.95 mV), 1,904,331 um2 of cells, 62.10% utilization, 120,944 placed
cells, band figure 34,011.

The project's scripts on the same build, in that first run: the floorplan
and scan rules passed, scan shift 16 of 16 chains, no unknown control output
in 65,646 samples, the routed netlist EQUIVALENT to the RTL (89 s), the
hold report (3,066 um2 of hold cells, 0.16%), ports and utilization passed;
the clock report failed on the slow corner's window (0.767 ns), and the
worst paths and the Liberty check had no sign-off output to read, since the
sign-off command had stopped.

The release run followed in the same clone, at commit f7ce591, which adds
only the record and documents: ``make signoff SIGNOFF_FLAGS=--release``
kept every stage (inputs unchanged) and ended ``SIGNOFF PASS wbe: 31
passed; not applicable: rebuilt, levels, faults``, with goals 11 of 11 and
the record 18 of 18. Every project script passed (hold, ports, utilization,
worst paths, floorplan and scan rules, views with the release comparison,
scan shift 16 of 16, 65,646 samples without an unknown, the routed netlist
EQUIVALENT in 220 s) except the clock report, which fails on the slow
corner's window, so make exited 2. The worst-path report's memory reads::

    memory      DOUT    next     sum  DOUT endpoint                                next endpoint
    bank       0.083   0.571   0.654  u_bank[2].u_mem.rdata[14]$_DFF_P_/D          u_tap_align.corner_sum[10]$_DFF_P_/D
    curve      0.137   0.802   0.939  u_curve[2].u_mem.rdata[6]$_DFF_P_/D          u_curve_interp.left_part[0][19]$_DFF_P_/D

CI in a clean clone of f7ce591 with an empty home folder: 6 of 6 steps
passed in 21 minutes, beside the release run.

Function at the final RTL, outside the sign-off:

- ``make bench``: 15 of 15 runs pass at 7.0 ns (``apb`` at 8.0 ns), band
  34,011.
- ``make lockstep`` against release 2.0: 15 runs, 0 port differences.
- ``make equivalence-release``: 24 of 24 units EQUIVALENT (the texel cache
  in a run of its own); ``make equivalence-release-negative`` fails on its
  planted enable fault, as it must.
- ``make gate-mutants`` against the open shares of release 2.0's RTL at
  7.0 ns (``make gate-open-reference``): 326 of 326 mutants caught, 205 by
  a run and 121 by the open shares.
- The kit's rule tables on r45's GDS (``make full-drc-run``, 43 min): the
  same 104 density windows and 5,888 off-grid SRAM pin edges as release
  2.0's; the maximal deck was not run on it.

Open
----

- The clk_core window at the slow corner, 0.767 ns against 0.6 ns, with the
  memory clocks' lead. A lead built without widening the window needs the
  registers within about 0.15 ns of the earliest DOUT register after
  routing.
- 68 clock gate enables deeper than two levels (67 in the texel cache).
- The kit's maximal DRC deck on 3.0's GDS.
