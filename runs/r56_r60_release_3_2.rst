r56 to r60: release 3.2, the first footprint's victims, one layout
=================================================================

Release 3.1's texel cache loaded ``line_before`` from ``line_recent`` only in
the cycles in which a probe with ``sol`` waited with queue room, the commit
cycle included. A first footprint of a line that committed in its first such
cycle judged its victims with ``line_before`` still holding the marks of the
line two back, so a line used there but not in the previous line counted as
recent and the most recently used unpinned way was replaced. In case
``figures_start`` the first footprint of line 29 replaced tile (15, 19), which
was fetched again 473 footprints later: 103 fills where the rule of
*Sabine-WBE specification*, Tile cache, Mapping gives 102. A probe with
``sol`` now judges on ``line_recent`` alone (commit 434d6a4), and the cycle
model and the reference model's cache timing follow the same rule.

Test
----

Runs ``start_victim`` and ``start_victim_slow`` of ``wbe_tb_figures``
(memory latency 25 and 41 cycles), extra benches of the sign-off:

=====================  ===========================  ===========================
figure                 release 3.1 (3218e22)        release 3.2
=====================  ===========================  ===========================
FILL_COUNT             103                          102
tiles fetched again    27                           26
tile (15, 19), last    fill 103                     fill 94
request
result                 BENCH FAIL (four checks)     BENCH PASS
=====================  ===========================  ===========================

Figures measured again with the mended rule: band runs ``band_latency``
34,147 cycles and 220 fills, ``band_quarter`` 33,841 and 193 (33,869 and
194 before), ``band_steep`` 34,607 and 266, ``resident_row`` 606 fills; the
cycle model's worst over 1,344 views 36,745 cycles at L = 41 and 35,057 at
L = 25 (unchanged), its view of +Z at slope 1/4 34,059 at L = 41 (34,081
before); ``model/analysis.py``'s worst line loss at 4.0 output pixels a
texel 304 cycles (317 before). ``make lockstep`` against release 3.0: the
same 42 listed port differences, PASS.

The survivor bench's ``abandoned_frame``, whose locked file now withholds
the data of tile request 441, is again an extra bench: it passes on release
3.1's RTL and on release 3.2's (first frame exact to line 13, pixel 16,
second frame exact).

Layouts
-------

All from 8 threads. WNS is clk_core setup at the slow corner after the ECO
stage (flow extraction), area the placer's movable cells (the sign-off's
cell area adds about 24,400 um2 of fixed cells).

=====  ===================================  ==========  =========  ===========
run    change                               tree        WNS (ns)   movable
                                                                   (um2)
=====  ===================================  ==========  =========  ===========
r56    RTL of 434d6a4, from synthesis       100 um      -0.044     1,927,573
r57    ECO's second pass against 0 ns       100 um      +0.032     1,927,573
r58    tree by least trial area, from the   160 um      +0.004     1,953,898
       tree
r59    ECO a few cells at a time            160 um      -0.015     1,918,713
r60    probe tag fields on the free clock   200 um      +0.051     1,907,644
       (c9e6434), from synthesis
=====  ===================================  ==========  =========  ===========

r56. The route stage ended at -0.051 ns and the ECO's first pass at
+0.032 ns with six endpoints under its 0.05 ns margin. The second pass tried
them again and took its repair back ("ended worse than it began"), but had
already removed the detailed wires of 1,468 nets; routed again, they left
15 endpoints at -0.044 ns, from ``probe_set`` to ``line_pins``.

r57. The second pass repaired only failing endpoints (commit 83a9ada) and
the ECO ended at +0.032 ns. ``make signoff SIGNOFF_FLAGS=--record`` on it
ended ``SIGNOFF FAIL wbe (not signed off): 29 passed; failed: goals``::

    fail cell_area_um2: 1.952e+06 (at most 1.9468e+06)
    fail utilisation_pct/max: 63.111 (at most 63)

The clock tree trials chose their diameter by the mean arrivals' distance
from release 1.0's, a target withdrawn in release 2.0: 100 um won over
200 um by 2 ps and built 4,182 clock buffers against r55's 3,542
(+9,754 um2). Each trial now counts the cells that the tree builder adds, and
the diameter with the least area is built.

r58. At 160 um (48,060 um2 in its trial against 58,957 at 100 um) the tree
stage's cells fell by 10,100 um2, but the ECO's first pass took a buffering
step of 2,746 buffers and 4,181 resized cells (+1.2% of the cell area) for
0.04 ns, far over the budget.

r59. Both ECO passes now repair with ``-few_cells`` at the 0.05 ns margin,
as r55's closing did in effect (its buffering steps were taken back). The
cells stayed in the budget, but three endpoints kept -0.015 ns. The worst
path started at ``probe_set[3]``, clocked at 2.844 ns behind the probe gate's
four-level subtree, and ended at ``line_pins[375]``, clocked at 2.435 ns::

    2.844  u_tex_cache.probe_set[3]$_DFF_P_/CLK
    8.990  u_tex_cache.line_pins[375]$_DFF_PP0_/D   data arrival
    9.323  u_tex_cache.line_pins[375]$_DFF_PP0_/CLK (with uncertainty and CRPR)
   -0.015  slack (VIOLATED)

r60. The probe register's tag compare fields (face, tiles needed, set
indices and keys, 63 bits) load with a hold mux on the free clock, so they
launch from leaves of the free tree (commit c9e6434). Synthesis gave
103,941 cells, the tree was built at 200 um (46,095 um2 in its trial), the
route stage ended at -0.045 ns with 126 endpoints under the margin, and the
two ECO passes at +0.041 and +0.051 ns by resizing 126 and 6 cells.

Sign-off of r60
---------------

``make signoff SIGNOFF_FLAGS=--record`` on the working build of commit
22038a1's files (8 threads), which renewed ``runs/signoff.csv`` (commit
819f5e4)::

    PASS  crossings    11 of 11 items passed, 228 s
    PASS  bench        18 of 18 items passed, 428 s
    PASS  slack        42 of 42 items passed, 436 s
    PASS  clocks       16 of 16 items passed, 694 s
    PASS  lvs          13 of 13 items passed, 1092 s
    PASS  drc          3 of 3 items passed, 1216 s
    PASS  gatesim      24 of 24 items passed, 1240 s
    PASS  ir           2 of 2 items passed, 1389 s
    PASS  mutants      2 of 2 items passed, 1608 s
    PASS  rtl          7 of 7 items passed, 1772 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wbe: 30 passed; not applicable: rebuilt, levels, faults, record

==================================  ===========  ===========
figure                              r55 (3.1)    r60 (3.2)
==================================  ===========  ===========
setup WNS, slow (sign-off)          +0.047       +0.053
hold WNS, slow / typ / fast         +0.259 /     +0.262 /
(sign-off, both modes)              +0.146 /     +0.154 /
                                    +0.074       +0.059
hold buffers                        7,386 um2    10,747 um2
                                    (0.38%)      (0.56%)
standard cells (sign-off)           1,927,912    1,932,029
                                    um2          um2
placed cells                        123,379      123,529
utilization                         62.60%       62.69%
overflow, last global route         85 edges     93 edges
clk_core tree diameter              160 um       200 um
clk_core window, slow / typ / fast  0.532 /      0.525 /
                                    0.354 /      0.368 /
                                    0.263 ns     0.269 ns
clk_core insertion, slow            2.622 ns     2.926 ns
memory leads, banks / curves        0.47 to      0.46 to
                                    0.50 /       0.51 /
                                    0.29 to      0.29 ns
                                    0.31 ns
gate enables, worst setup / hold    +0.300 /     +0.393 /
                                    +0.330 ns    +0.285 ns
power, IR drop                      40.6 mW,     40.8 mW,
                                    0.16%        0.11%
==================================  ===========  ===========

Every project script that ``make signoff`` runs passed: clock trees, hold
buffers, ports, utilization, worst paths (bank reads +0.142 ns, +0.523 ns
over two cycles; curve reads +0.131 ns, +0.752 ns), the floorplan and scan
rules (16 chains of 907 or 908), the views against the GDS and against
release 2.0's (0 pin or outline changes, 2,322 arcs moved over 0.1 ns), scan
shift 16 of 16, 65,646 samples with no unknown control output, and the
routed netlist EQUIVALENT to the RTL in 76 s.

The worst setup paths end in the texel cache's pin counts and tags
(+0.053 ns, from ``probe_set[4]``). clk_core's later mean arrival (2.61 ns
against 2.23 ns) comes from the 200 um tree, whose insertion is 0.07 ns
inside its limit. The mutant check's draw left one survivor, 102, a term
of ``set_probed`` held at 1, which reaches no port (``tb/README.rst``).

Release run
-----------

A clean clone of commit 819f5e4 (r60's files and the renewed record), with
an empty ``build/`` and home folder, ran ``make signoff
SIGNOFF_FLAGS=--release`` in 50 minutes beside the kit's DRC decks. It
rebuilt every stage from synthesis to r60's routed DEF, byte for byte (the
GDS differs only in its header's dates), and the sign-off command ended::

    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wbe: 31 passed; not applicable: rebuilt, levels, faults

Every project script passed (clock trees, hold, ports, utilization, worst
paths, floorplan and scan rules, views, scan shift 16 of 16, 65,646 samples
with no unknown control output, routed netlist EQUIVALENT in 85 s), and make
exited 0.

Kit DRC outside the sign-off: ``make full-drc-run`` on r60's GDS (md5
08a2bac8) ran 1,942 s and marked the same rules as on release 3.1's GDS:
the 104 density windows of a block without fill and 5,888 off-grid pin
edges inside the kit's SRAM views. ``make full-drc-maximal`` on the same GDS
ran the kit's maximal deck with 0 errors in 8,831 s (``signoff/pending``).

Not run on release 3.2: ``make equivalence-release`` and ``make
gate-mutants``.

CI dry run: ``.ci/run`` on a clean clone of commit d79d34d (every CI input
as landed) with an empty home folder passed 7 of 7 steps in 1,482 s, beside
the kit's maximal DRC deck: function checks 7.1 min, flow through detailed
routing and the layout check 13.3 min, floorplan and scan targets, early
sign-off, equivalence 1.6 min, lock-step with release 3.0 (the same 42
listed differences), reset copies. A second one on commit c260d26, whose
later commits change only documents, passed 7 of 7 in 1,685 s beside the
maximal deck.
