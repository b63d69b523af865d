r26 to r28: release 2.0, clock gating and the outline derived again
===================================================================

Release 2.0 carries release 1.2's function with the engine's idle registers
behind clock gates. Runs r26 to r28 are full layouts of the gated RTL, built
by ``make eco`` with 8 threads (r26 about 12 minutes, r27 18 minutes). r27
and r28 were signed off by ``make signoff``.

Measurement before the change
-----------------------------

``make activity`` runs the workload run of the locked bench on release 1.2's
RTL (commit 3e019a7) and writes, for every group of registers that shares a
load condition, its size and the share of core cycles in which it loads and
in which it changes, over the two bands and over the whole run
(``doc/tables/register_loads.csv``). The run has 215,397 core cycles after
reset, 68,038 of them in bands. Of 14,394 RTL register bits, 2,674 were
behind a gate and 12,102 lay in groups that load in under half of the
cycles. The pipeline's input valids are high in 48.9% of the band cycles and
15.5% of the run, and the stall in 52.7% of the run, because the engine
waits for FIFO credit with a full queue through blanking.

The same script on the gated RTL (``doc/tables/register_loads_2_0.csv``)
reports each gate's open share:

=================  =========  =======  ======================  ======================
unit               registers  gated    clock stopped, bands    clock stopped, run
=================  =========  =======  ======================  ======================
u_tex_cache        5,777      5,699    0.857                   0.935
u_color            2,537      2,535    0.955                   0.985
u_face_proj        1,194      866      0.357                   0.297
u_bicubic          1,064      1,056    0.280                   0.767
u_tap_align        1,036      1,007    0.497                   0.822
u_grid_interp      597        568      0.754                   0.778
u_regs             378        292      0.772                   0.768
u_footprint        220        218      0.501                   0.701
u_axi_rd           200        134      0.657                   0.665
u_grid_fetch       192        129      0.671                   0.671
u_curve_interp     179        161      0.438                   0.712
u_out_fifo         243        148      0.184 (core)            0.302 (core), 0.634 (pix)
u_pix_regs         139        121      (pix)                   0.870
u_apb              97         47       (PCLK)                  0.465
all                14,394     13,129                           0.805
=================  =========  =======  ======================  ======================

Stopped shares are register-weighted over each unit's registers, and the
pix and PCLK rows count their own clock's cycles.

The first gated layout and the outline (r26)
--------------------------------------------

r26 placed and routed the gated RTL on a trial outline sized from the plan's
estimate of 1.81 mm2 of cells (core 2,702.40 x 1,689.66 um). It routed with
0 router violations and 17 gcell edges over capacity at the last global
route. Its cells, fill left out, take 1.919 mm2 (``make outline`` on its
final DEF), not 1.81:

=====================  =========  =========
cell area (um2)        r24        r26
=====================  =========  =========
registers              914,855    919,576
logic                  737,376    708,848
repair buffers         137,174    148,251
clock tree             33,109     55,673
hold cells             1,087      7,464
clock gates            894        5,028
=====================  =========  =========

Gating removed 28,500 um2 of logic, but the gated subtrees took 22,600 um2
more clock buffers and the hold repair and gates 10,500 more. The cache,
which holds most of the hold logic that the plan counted on, keeps it under
its gates, because its groups load on the same cycle's tag compare and must
keep their timing (*Sabine-WBE design review*, U5). A trial with the placer's
own buffering turned off cut 27,000 um2 of buffers at placement but grew the
logic by 37,000, so it was not kept.

``make outline`` derives the core at 62% and 1.6:1 on the site and row grid
from r26's 1.919 mm2 of cells and 1.018 mm2 of macros::

    core at 62% (mm2)          4.736, ideally 2752.6 x 1720.4 um at 1.6:1
    core on the grid (um)      2741.76 x 1716.12 (5712 sites of 0.48, 454 rows of 3.78)
    utilization (%)            62.40, within 61 to 63
    die (um)                   2772.48 x 1746.36, margins 15.36 and 15.12
    die area (um2)             4,841,748, goal at most 4,842,000
    macro plan's least width   2633.89 um against the core's 2741.76 um

That is release 1.0's outline, so the die, core and every pin place stay as
they were, and the outline is fixed there for the release. The new east
column (curves two over one, FIFO by the video pins, grid memory in the
north band) is kept, since on release 1.2's RTL at the trial outline it took
the last global route from r24's 1,315 overflow edges to 27.

Layout at the fixed outline (r27)
---------------------------------

r27 is the gated RTL at the fixed outline, with the spine and port
registers placed before global placement, the clock gates moved to the
centre of their registers before the tree, and the 16 chains cut equally
(896 or 897 flops, two lockup latches).

A first attempt (run in ``build/`` before r27, not kept) built each clock's
tree again alone at its next best cluster diameter until its mean arrival
came within 0.05 ns of release 1.0's. It took 30 minutes for the tree stage,
left clk_core 0.218 ns late, and the repair after the tree sized 22,741
cells up, clock buffers among them: 3,321 of the 3,732 clock buffers became
``sg13g2_buf_16`` and the tree took 155,697 um2. r27 went back to one
diameter for all trees.

The lockup latches made two functional-mode paths from a latch on one clock
to a scan input on another, which the sign-off timed at -1.294 ns::

    fail setup/func/slow_1p08V_125C: -1.2937 ns (at least 0), scan_lockup_0/Q to
        u_video.h_count[5]$_DFF_PP0_/SCD; 2 of 29317 endpoints miss

They get the bound of every crossing in ``constraints/func.sdc``, with the
reason there, and the latches are listed under ``[[allow]]``.

r27's sign-off ended SIGNOFF FAIL with 29 checks passed. Two failed:

- ``rtl``: the sign-off's RTL reading made memories of the arrays whose
  entries now have clocks of their own, and could not map a memory with
  several write clocks::

      error run: read_slang: these cells are in no Liberty file and no
          [[macro]]: $mem_v2

  Those arrays are now packed (21 arrays in six units), which the reading
  keeps as registers. Bench and band figure are unchanged.
- ``record``: the figures differ from release 1.1's record, as they must,
  and two new goals have no row. ``--record`` renews it.

Power
-----

Sign-off power with the workload's activity, ``scripts/power_by_unit.py`` on
``power/instances.tsv`` (``runs/power_r24.csv`` and ``runs/power_r27.csv``),
in mW:

=============  ======  ======
kind           r24     r27
=============  ======  ======
registers      57.04   15.87
clock tree     19.43   8.77
other logic    7.72    6.18
memories       4.69    4.69
clock gates    0.05    0.50
total          88.94   36.02
=============  ======  ======

By unit, registers and gates: the cache from 26.96 to 2.15, face projection
6.03 to 4.41, filter 5.74 to 2.20, tap alignment 5.45 to 1.12, grid
interpolation 2.85 to 0.74. The clock tree, which the sign-off reports at
the top level, halves because the gated subtrees stop with their registers.
Face projection keeps the most: its divider's remainder and quotient are not
gated, and its stages hold a stalled pixel with their valid high.
