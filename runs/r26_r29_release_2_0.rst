r26 to r29: release 2.0, clock gating and the outline derived again
===================================================================

Release 2.0 carries release 1.2's function with the engine's idle registers
behind clock gates. Runs r26 to r29 are full layouts of the gated RTL, built
by ``make eco`` with 8 threads (12 to 18 minutes each). r27 and r29 were
signed off by ``make signoff``; r29 is the release layout.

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
``power/instances.tsv`` (``runs/power_r24.csv``, ``runs/power_r27.csv`` and
``runs/power_r29.csv``), in mW:

=============  ======  ======  ======
kind           r24     r27     r29
=============  ======  ======  ======
registers      57.04   15.87   15.94
clock tree     19.43   8.77    8.31
other logic    7.72    6.18    6.20
memories       4.69    4.69    4.69
clock gates    0.05    0.50    0.50
total          88.94   36.02   35.64
=============  ======  ======  ======

By unit, registers and gates, r24 to r29: the cache from 26.96 to 2.15, face projection
6.03 to 4.42, filter 5.74 to 2.22, tap alignment 5.45 to 1.12, grid
interpolation 2.85 to 0.74. The clock tree, which the sign-off reports at
the top level, halves because the gated subtrees stop with their registers.
Face projection keeps the most: its divider's remainder and quotient are not
gated, and its stages hold a stalled pixel with their valid high.

Packed arrays (r28) and the release layout (r29)
------------------------------------------------

r28 declared the 21 arrays packed, which the RTL reading keeps as
registers. The sign-off's bench, which runs in another simulator than the
project's, then failed every run::

    fail run/test=workload: BENCH FAIL 1721648.2 ns video: 16384 wrong pixels
        in frame 1 (mode EXACT, expected frame 0), after: video: frame 1 line 0
        pixel 8: pixel differs, expected 347aad6d seen 2a7aa177

A packed variable written from blocks on different clocks is one signal to
that simulator, so one block's write undid the other's. r29 keeps each
entry's registers in its own generate block and drives the unpacked array by
assignment, as the colour banks always did. The bench passes in both
simulators, and the RTL reading finds no memory.

r29's sign-off ended SIGNOFF FAIL with 29 checks passed and one failed::

    FAIL  exceptions   2 of 3 items passed, 2234 s
        fail reasons: 3 of 33 exceptions have no reason (a comment of three
        words or more right above or after it, or -comment): set_max_delay at
        constraints/func.sdc:90, set_max_delay at constraints/func.sdc:98,
        set_max_delay at constraints/func.sdc:110

The three lines it names are comment lines, three above the crossings'
bounds. The lockup latches' bounds had moved into a conditional block (so
that placement, which reads the constraints before the chains exist, does
not warn of an empty list), and the check counts the lines after that block
three short. The block now stands at the end of the file. On r29's layout
with that file, ``signoff run --only exceptions,sdc,constrained`` passed
(3, 19 and 23 items). The rebuilt layout with it was not signed off again.

=====================================  ==========  ==========  ==========
figure (sign-off)                      r24         r27         r29
=====================================  ==========  ==========  ==========
power (mW)                             88.94       36.02       35.64
setup, slow (ns)                       +0.159      +0.606      +0.466
hold, slow / typ / fast (ns)           +0.189 /    +0.266 /    +0.268 /
                                       +0.103 /    +0.131 /    +0.138 /
                                       +0.041      +0.048      +0.061
cell area (mm2)                        1.909       1.896       1.898
utilization (%)                        62.19       61.92       61.96
mean arrival clk_core (ns)             1.876       2.356       2.400
mean arrival clk_pix (ns)              1.339       1.459       1.869
mean arrival PCLK (ns)                 1.137       1.280       1.331
IR drop (mV)                           1.28        1.07        0.52
mutants caught, all / control (%)      100 / 80    86.7 / 85   96.7 / 85
=====================================  ==========  ==========  ==========

The mean arrivals miss release 1.0's by more than 0.10 ns on every tree.
That target was withdrawn after these runs (*Sabine-WBE specification*,
Clock trees), and the clock report now prints the arrivals and their change
from release 1.0 without a limit. The tree trials choose one cluster diameter for all
trees by the worst tree, clk_core, and in r29 that was 160 um, which left
clk_pix 0.52 ns late; its trial at that diameter had read 1.39 ns. The gates
on clk_core add a gate and one or two levels to most registers.

Verification of the gated RTL
-----------------------------

- Locked bench 15 of 15 runs in the project's simulator and 18 of 18 items
  in the sign-off's, ``band_cycles`` 34,013.
- ``make lockstep``: release 1.2's RTL beside 2.0's under all 15 bench runs,
  every output compared before every edge of every clock: 0 differences.
  A planted widening of the AXI address register's enable, which the bench
  passes, is caught (``make lockstep-negative``).
- ``make equivalence-release``: EQUIVALENT for release 1.2 against itself
  (5.8 minutes), no answer for the gated RTL in 3,600 and 7,200 s. Proved
  unit by unit later (``r30_release_2_0_signoff.rst``).
- ``make gate-mutants``: 326 mutants, 200 caught, 126 survive (121 enables
  held high, which change no port, and the pin-count gates of sets 8, 10,
  11, 12 and 14 held low). The lock-step passes on every survivor. A
  pinned-line bench and an open-share check caught all 126 later
  (``r30_release_2_0_signoff.rst``).
- Scan shift, the four-state check and the equivalence of the routed netlist
  ran in ``make signoff`` on r29's layout; their results are in the README.
