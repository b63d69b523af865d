r46 to r54: release 3.0, the DOUT registers at the late end of the clk_core tree
==================================================================================

Release 3.0's first layout (r45) met setup at 7.0 ns, but its clk_core window
with the memory clock pins counted was 0.767 ns at the slow corner, over the
0.6 ns limit: the memories led their DOUT registers by 0.5 ns, and the DOUT
registers sat near the middle of the registers' spread. The corrected plan
clocks each bank's and curve's DOUT registers at the late end of the spread,
with the memory clock pin ahead of them by what its read needs. These runs
build it. All were built with 8 threads from the same RTL and netlist as
r45 (no RTL change), on the flow files named in each section. Figures are
the flow's own extraction, scaled as the sign-off scales it, at the slow
corner of the functional mode unless named; windows are the clock report's
(``make reports``).

What r45's registers looked like
--------------------------------

On r45's routed layout the clk_core registers (without the memories) spread
from 2.137 to 2.439 ns at the slow corner, 0.30 ns, with the gated texel
cache's registers at the late end and a few ungated ones 0.04 ns before the
rest at the early end; on the tree builder's estimate they spread from 2.179
to 2.391 ns. The DOUT registers sat from 2.159 to 2.307 ns, the memories
from 1.672 to 1.925 ns. (The run record of r31 to r45 put the spread at about
0.45 ns; that figure counted the memories.) With a lead of about 0.45 ns
and a register spread of 0.30 ns, the window is at least the lead plus the
DOUT registers' own spread, and the memories must sit no later than the
early end and no earlier than the late end less that lead.

r46: one tap a memory, the stage and the subtree
------------------------------------------------

``flow/memory_clocks.tcl`` rewritten: after the tree, each bank's and curve's
DOUT registers leave their leaves and hang in groups of up to eight, by
their place along the row, on leaf buffers below one subtree net; a stage
drives that net from a tap buffer beside the memory, which drives the
memory clock pin as well. The stage is the shortest of a list that gives
the reads a set slack on the tree's estimate. The tap hangs on the free
clock net that brings the memory clock pin to a set offset from the mean.
The scan stitch keeps each memory's DOUT registers together along a chain
(``SCAN_GROUP``; in r45 they were cut into 12 to 28 runs, each a shift hold
path into later clocks). The grid memory and the FIFO keep the tree's places.

Tree stage only. The stage list was coarse (one buffer, then two of
``buf_4``), so the banks took a 0.51 ns lead for +0.156 ns of read slack,
and the taps hung straight on upper tree nets with wires of up to 800 um:
the registers on those nets moved up to 0.2 ns later, and the memory clocks
spread over 0.12 ns. Window on the tree's estimate about 0.65 ns. Stopped
before routing.

A sweep on r46's tree (bank 0 and curve 0, each stage and leaf size) gave
the reads' slack as the lead less 0.355 ns for a bank and less 0.19 ns for
a curve on the estimate, and the DOUT registers' spread under one subtree
0.005 ns with ``buf_8`` leaves (0.012 with ``buf_4``). This set the stage
list and the leaves.

r47: a feeder, the late end as the target
-----------------------------------------

The tap hangs on its tree net through a feeder that stands beside the net's
driver, so that the long wire to the memory loads no other sinks, and the
DOUT registers are aimed 0.04 ns past the other registers' late end. Leaves
``buf_8``, read slack aim 0.11 ns: banks took a 0.46 to 0.47 ns lead on the
estimate, curves 0.29 ns, and the memories lay within 0.02 ns of their
targets on the estimate.

Routed: setup +0.139 ns, hold +0.058 ns (fast), 1,935,780 um2 of cells,
overflow 53 edges. Window 0.616 / 0.391 / 0.268 ns (slow, typical, fast).
The leads grew by about 0.035 ns after routing, and the memories moved by
-0.05 to +0.07 ns against each other: bank 3 at 1.965 ns and bank 1's DOUT
registers at 2.580 ns set the window.

r48: alignment on the routes
----------------------------

``flow/memory_align.tcl``: on the global routes, before any repair of the
route stage, and again on the extracted wires at the start of the ECO stage,
each memory clock that lies outside its place is moved back by the sizes of
its feeder and tap, timed on the parasitics already loaded. The ECO then
repairs and routes the changed nets again.

Window 0.588 / 0.384 / 0.267 ns, setup +0.138 ns, 1,936,126 um2. The ECO's
predictions held within 0.013 ns, but the latest banks could not come
earlier (their feeder and tap were already the largest).

r49: the middle of the range, a shorter lead
--------------------------------------------

Read slack aim 0.09 ns (one ``buf_2`` for a bank's stage, 0.44 ns of lead on
the estimate), and the feeder and tap built at middle sizes so that the
alignment can move either way. Window 0.599 ns: the alignment gave several
banks a ``buf_1`` tap, whose slow edge lengthened their stage's delay, and
the leads spread from 0.477 to 0.547 ns. Cells 1,952,169 um2, over the
budget.

r50: a strong tap, the feeder alone
-----------------------------------

The tap is ``buf_16`` and stays; only the feeder's size aligns. Leads
0.463 to 0.502 ns, window 0.604 ns: on the long wires a smaller feeder broke
the 0.25 ns transition limit of the alignment, so the early banks could not
be moved later, and two of the ECO's changes (``buf_16`` to ``buf_4``
feeders) came out 0.048 ns from their prediction after routing again.
Cells 1,948,531 um2, over the budget.

r51: a delay buffer, and the ECO twice
--------------------------------------

A delay buffer stands before each feeder on a short net of its own, so that
the alignment can move a memory later without slowing the long wire; its
size is chosen at the tree stage and by the alignment, which keeps the
feeder's size where it comes within 0.01 ns of the best. The ECO stage runs
twice, the second time on its own extracted result.

Window 0.567 / 0.346 / 0.245 ns, setup +0.134 ns, hold +0.061 ns. Every bank
but bank 5 lay within 2.070 to 2.095 ns; bank 5 stayed at 2.013 ns, since no
size of its delay buffer and feeder moved it later within the transition
limit. Without it the window would have been 0.511 ns. Cells 1,948,194 um2,
1,444 um2 over the budget: setup repair after the tree sized every cell
together (+1.3% of area) to mend a reset recovery chain to the texel cache's
pin counts (-0.075 ns on the estimate before repair; the path runs from the
core reset synchronizer through 30 repair buffers).

r52: setup repair on failing paths alone
----------------------------------------

Setup repair after the tree and on the global routes changes only the cells
of failing paths (the router hooks ``cts_repair`` and ``route_repair``).
After the tree that repair left the recovery chain as it was (132 endpoints
at -0.333 ns); on the global routes it mended all 995 failing endpoints
(worst -0.633 ns) with 0.1% of area, and the ECO's two passes closed the
rest. The cells fell to 1,917,051 um2, 29,699 um2 under the budget.

Window 0.579 / 0.399 / 0.292 ns (slow, typical, fast), insertion 2.844 ns at
the slow corner (limit 3.0), setup +0.050 ns (the aim of +0.10 ns missed),
hold +0.073 ns (fast), 1,237 hold cells. The ECO's second pass found two
memories still out of place, banks 0 and 5 at 2.129 and 2.163 ns against a
place from 2.190 ns, with no later size of delay buffer and feeder within the
0.35 ns transition limit: they set the window's early end, and bank 6's and
bank 7's DOUT registers at 2.708 ns its late end.

r52 was to be the release 3.0 layout, but its netlist gave each new buffer
of the memory clocks and the net that it drives the same name. The sign-off
command's netlist reader stopped on that in a release run of a clean clone
(rtl, structure, crossings, equivalence, frozen, power, IR and the gate-level
simulation of the final netlist could not run, and 69 nets had no
parasitics), so the release run ended ``SIGNOFF FAIL`` and was stopped. See
r54.

r53: no alignment on the global routes, a setup margin of 0.10 ns
------------------------------------------------------------------

To leave the ECO the whole range of sizes, the route stage did not align
the memories, and the setup margin of repair after the tree, on the global
routes and in the ECO went from 0.05 to 0.10 ns. Window 0.590 / 0.382 /
0.277 ns, setup +0.049 ns, 1,946,557 um2 of cells (193 um2 under the budget),
1,368 hold cells. Worse than r52 on the window and the area with the same
worst slack, so the flow keeps r52's settings.

r54: the nets of the memory clock buffers named apart
-----------------------------------------------------

The buffers that ``flow/memory_clocks.tcl`` adds drive nets named after the
buffer with ``_clock`` added. Nothing else changed from r52's files.
The layout is r52's. Flow figures (``make reports`` on r54, with the
sign-off's parasitics at each corner), clk_core in both modes::

    mode   tree      clock     corner  sinks  insertion   (limit)      skew   (limit)      mean  memories  result
    func   clk_core  clk_core  slow    13830      2.844       3.0     0.579       0.6     2.412 -0.283..-0.101  pass
    func   clk_core  clk_core  typ     13830      1.851       3.0     0.399       0.6     1.542 -0.179..-0.080  pass
    func   clk_core  clk_core  fast    13830      1.264       3.0     0.292       0.6     1.039 -0.128..-0.056  pass
    shift  clk_core  scan_clk  slow    13830      3.466         -     0.579       0.6     3.005 -0.283..-0.101  pass
    shift  clk_core  scan_clk  typ     13830      2.267         -     0.399       0.6     1.939 -0.179..-0.080  pass
    shift  clk_core  scan_clk  fast    13830      1.569         -     0.292       0.6     1.330 -0.128..-0.056  pass

Memory leads at the slow corner of the functional mode (each lead over the
earliest DOUT register)::

    memory clock pin                         corner   arrival registers  earliest      mean    latest      lead
    u_bank[0].u_mem.u_macro/A_CLK            slow       2.129        30     2.605     2.608     2.611    +0.476
    u_bank[1].u_mem.u_macro/A_CLK            slow       2.185        30     2.674     2.676     2.679    +0.489
    u_bank[2].u_mem.u_macro/A_CLK            slow       2.197        30     2.693     2.696     2.699    +0.495
    u_bank[3].u_mem.u_macro/A_CLK            slow       2.204        30     2.695     2.698     2.700    +0.490
    u_bank[4].u_mem.u_macro/A_CLK            slow       2.213        30     2.695     2.699     2.701    +0.482
    u_bank[5].u_mem.u_macro/A_CLK            slow       2.163        30     2.673     2.676     2.678    +0.510
    u_bank[6].u_mem.u_macro/A_CLK            slow       2.205        30     2.702     2.706     2.708    +0.498
    u_bank[7].u_mem.u_macro/A_CLK            slow       2.228        30     2.703     2.706     2.709    +0.475
    u_curve[0].u_mem.u_macro/A_CLK           slow       2.311        16     2.629     2.630     2.631    +0.318
    u_curve[1].u_mem.u_macro/A_CLK           slow       2.302        16     2.603     2.605     2.607    +0.301
    u_curve[2].u_mem.u_macro/A_CLK           slow       2.293        16     2.588     2.590     2.592    +0.295
    u_grid_mem.u_macro/A_CLK                 slow       2.252        64     2.281     2.296     2.306    +0.029
    u_out_fifo_mem.u_macro/A_CLK             slow       2.308 write port
    u_out_fifo_mem.u_macro/B_CLK             slow       1.419        32     1.426     1.432     1.435    +0.007

Clock gates of clk_core, worst enable setup and hold of each corner and mode
(every gate of every tree passes)::

    mode   tree      corner  gates     setup (gate)                                            hold (gate)                                       result
    func   clk_core  slow      152     0.371 u_tex_cache.g_set[4].u_pin_gate.u_cell           0.811 u_curve_interp.u_late_gate.u_cell            pass
    func   clk_core  typ       152     1.556 u_axi_rd.g_skid_entry[0].u_gate.u_cell           0.458 u_curve_interp.u_late_gate.u_cell            pass
    func   clk_core  fast      152     2.009 u_axi_rd.g_skid_entry[0].u_gate.u_cell           0.268 u_curve_interp.u_late_gate.u_cell            pass
    shift  clk_core  slow      152    11.474 u_grid_interp.u_right_gate.u_cell                0.811 u_curve_interp.u_late_gate.u_cell            pass
    shift  clk_core  typ       152    15.998 u_grid_interp.u_right_gate.u_cell                0.458 u_curve_interp.u_late_gate.u_cell            pass
    shift  clk_core  fast      152    18.539 u_grid_interp.u_right_gate.u_cell                0.268 u_curve_interp.u_late_gate.u_cell            pass

Hold table::

    mode   corner  buffers (um2)  share (%)  (limit)  hold WNS (ns)  result
    func   slow            10774       0.56        2          0.220  pass
    func   typ             10774       0.56        2          0.158  pass
    func   fast            10774       0.56        2          0.073  pass
    shift  slow            10774       0.56        2          0.220  pass
    shift  typ             10774       0.56        2          0.158  pass
    shift  fast            10774       0.56        2          0.073  pass

Setup +0.050 ns at the slow corner in the flow (the aim of +0.10 ns missed),
1,917,051 um2 of cells (29,699 um2 under the budget), 62.37% utilization,
122,884 standard cells, overflow 42 edges at the last global route, no router
violation. The views of r54 against release 2.0's: no pin or outline change,
1,449 arcs moved by more than 0.1 ns over the three corners (*Sabine-WBE
integration notes*, Changes from release 2.0).

The kit's maximal DRC deck (``make full-drc-maximal``, 6 threads, beside the
other runs) ran on r52's GDS (md5 74dfbc9e), whose geometry r54's GDS (md5
99f4df02) repeats: KLayout's layout comparison without properties, which carry
the net names, finds no difference. It ran all 292 rules with no error in
8,623 s (``Number of DRC errors for maximum rule set: 0``; the result database
summary: 0 rules violated). The rule tables (``make full-drc-run``) were not
run again on this GDS; on r45's they marked only the density windows of a
block without fill and the off-grid Metal1 pin shapes inside the kit's SRAM
views.

Sign-off of r54
---------------

``signoff run signoff/wbe.toml --record`` on the working build of commit
011fc82 (r54, views built by ``make views``) ended ``SIGNOFF PASS wbe: 30
passed; not applicable: rebuilt, levels, faults, record`` and wrote the 16
recorded figures to ``runs/signoff.csv``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  antenna      1 of 1 items passed, 193 s
    PASS  crossings    11 of 11 items passed, 223 s
    PASS  grid         7 of 7 items passed, 268 s
    PASS  placement    3 of 3 items passed, 328 s
    PASS  bench        18 of 18 items passed, 330 s
    PASS  frozen       1 of 1 items passed, 373 s
    PASS  equiv        6 of 6 items passed, 373 s
    PASS  coverage     3 of 3 items passed, 375 s
    PASS  parasitics   3 of 3 items passed, 428 s
    PASS  electrical   19 of 19 items passed, 429 s
    PASS  slack        42 of 42 items passed, 434 s
    PASS  corners      12 of 12 items passed, 435 s
    PASS  constrained  19 of 19 items passed, 749 s
    PASS  clocks       16 of 16 items passed, 749 s
    PASS  exceptions   3 of 3 items passed, 749 s
    PASS  sdc          23 of 23 items passed, 750 s
    PASS  routing      6 of 6 items passed, 1215 s
    PASS  power        6 of 6 items passed, 1295 s
    PASS  macros       19 of 19 items passed, 1313 s
    PASS  lvs          13 of 13 items passed, 1356 s
    PASS  drc          3 of 3 items passed, 1386 s
    PASS  gatesim      24 of 24 items passed, 1386 s
    PASS  ir           2 of 2 items passed, 1481 s
    PASS  mutants      2 of 2 items passed, 1764 s
    PASS  rtl          7 of 7 items passed, 1945 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        11 of 11 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared

Its figures: setup +0.051 ns at the slow corner (+1.114 typical, +1.691
fast; shift +11.471 ns), hold +0.219 / +0.158 / +0.073 ns (slow, typical,
fast) in both modes, 39.5 mW for the workload (clock 10.9 mW), static IR
drop 0.13% (1.57 mV), 1,917,051 um2 of cells, wire length 7.57 m.

The five worst setup paths of each mode at the slow corner and hold paths at
the fast corner, and the memory reads as two-cycle budgets (``make
worst-paths`` on that run)::

    mode   check  corner   slack  start                                        unit           end                                          unit
    func   setup  slow     0.051  u_tex_cache.probe_set[0]$_DFF_P_/Q           u_tex_cache    u_tex_cache.line_pins[131]$_DFF_PP0_/D       u_tex_cache
    func   setup  slow     0.058  u_tex_cache.probe_set[0]$_DFF_P_/Q           u_tex_cache    u_tex_cache.miss_tx[2][0]$_DFFE_PP_/D        u_tex_cache
    func   setup  slow     0.064  u_tex_cache.probe_set[0]$_DFF_P_/Q           u_tex_cache    u_tex_cache.miss_face[2][1]$_DFFE_PP_/D      u_tex_cache
    func   setup  slow     0.065  u_blend.blend_rgb[12]$_DFF_P_/Q              u_blend        u_color.mixed[1][14]$_DFF_P_/D               u_color
    func   setup  slow     0.069  u_tex_cache.probe_set[10]$_DFF_P_/Q          u_tex_cache    u_tex_cache.line_pins[275]$_DFF_PP0_/D       u_tex_cache
    func   hold   fast     0.073  u_grid_fetch.port_wen$_DFF_PP0_/Q            u_grid_fetch   u_grid_mem.u_macro/A_WEN                     u_grid_mem
    func   hold   fast     0.082  u_grid_fetch.port_ren$_DFF_PP0_/Q            u_grid_fetch   u_grid_mem.u_macro/A_REN                     u_grid_mem
    func   hold   fast     0.085  spare_64_flop/Q                              spare_64_flop  u_face_proj.axis_t[18]$_DFFE_PP_/SCD         u_face_proj
    func   hold   fast     0.086  u_tex_cache.bank_ren[0]$_DFF_PP0_/Q          u_tex_cache    u_bicubic.g_power[0].cube_q[16]$_DFF_P_/SCD  u_bicubic
    func   hold   fast     0.087  u_tex_cache.line_pins[209]$_DFF_PP0_/Q       u_tex_cache    u_tex_cache.line_pins[325]$_DFF_PP0_/SCD     u_tex_cache
    shift  setup  slow    11.471  scan_en                                      port           u_grid_interp.u_right_gate.u_cell/SCE        u_grid_interp
    shift  setup  slow    11.472  scan_en                                      port           u_grid_interp.u_left_gate.u_cell/SCE         u_grid_interp
    shift  setup  slow    11.630  scan_en                                      port           u_grid_interp.g_stage_gate[6].u_gate.u_cell/SCE u_grid_interp
    shift  setup  slow    11.646  scan_en                                      port           u_grid_interp.u_column_gate.u_cell/SCE       u_grid_interp
    shift  setup  slow    11.843  scan_en                                      port           u_grid_interp.u_out_gate.u_cell/SCE          u_grid_interp
    shift  hold   fast     0.073  u_grid_fetch.port_wen$_DFF_PP0_/Q            u_grid_fetch   u_grid_mem.u_macro/A_WEN                     u_grid_mem
    shift  hold   fast     0.082  u_grid_fetch.port_ren$_DFF_PP0_/Q            u_grid_fetch   u_grid_mem.u_macro/A_REN                     u_grid_mem
    shift  hold   fast     0.085  spare_64_flop/Q                              spare_64_flop  u_face_proj.axis_t[18]$_DFFE_PP_/SCD         u_face_proj
    shift  hold   fast     0.086  u_tex_cache.bank_ren[0]$_DFF_PP0_/Q          u_tex_cache    u_bicubic.g_power[0].cube_q[16]$_DFF_P_/SCD  u_bicubic
    shift  hold   fast     0.087  u_tex_cache.line_pins[209]$_DFF_PP0_/Q       u_tex_cache    u_tex_cache.line_pins[325]$_DFF_PP0_/SCD     u_tex_cache
    
    Memory reads as two cycles, func mode, slow corner:
    memory      DOUT    next     sum  DOUT endpoint                                next endpoint
    bank       0.146   0.396   0.541  u_bank[7].u_mem.rdata[24]$_DFF_P_/D          u_tap_align.corner_sum[10]$_DFF_P_/D
    curve      0.135   0.431   0.566  u_curve[2].u_mem.rdata[15]$_DFF_P_/D         u_curve_interp.left_part[1][18]$_DFF_P_/D

The worst setup paths are the texel cache's pin counts and miss queue from
the probe's set register, and one colour matrix path; the memory reads keep
+0.146 ns (banks) and +0.135 ns (curves), and the stages that their DOUT
registers feed +0.396 ns (corner sum) and +0.431 ns (curve interpolation).
The worst hold paths are the grid memory's write and read enables.

Release run
-----------

A clean clone of commit 2b1e735 (the record above and r54's flow), with an
empty ``build/`` and home folder, ran ``make signoff
SIGNOFF_FLAGS=--release`` in 59 minutes, beside the maximal DRC deck and a CI
dry run. It rebuilt every stage from synthesis to r54's routed DEF (sha256
equal to the working build's), and the sign-off command ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  bench        18 of 18 items passed, 105 s
    PASS  crossings    11 of 11 items passed, 247 s
    PASS  placement    3 of 3 items passed, 265 s
    PASS  equiv        6 of 6 items passed, 290 s
    PASS  parasitics   3 of 3 items passed, 305 s
    PASS  electrical   19 of 19 items passed, 306 s
    PASS  corners      12 of 12 items passed, 338 s
    PASS  slack        42 of 42 items passed, 338 s
    PASS  antenna      1 of 1 items passed, 362 s
    PASS  grid         7 of 7 items passed, 368 s
    PASS  coverage     3 of 3 items passed, 407 s
    PASS  frozen       1 of 1 items passed, 417 s
    PASS  clocks       16 of 16 items passed, 734 s
    PASS  constrained  19 of 19 items passed, 734 s
    PASS  exceptions   3 of 3 items passed, 734 s
    PASS  sdc          23 of 23 items passed, 735 s
    PASS  macros       19 of 19 items passed, 781 s
    PASS  power        6 of 6 items passed, 848 s
    PASS  routing      6 of 6 items passed, 1078 s
    PASS  ir           2 of 2 items passed, 1200 s
    PASS  gatesim      24 of 24 items passed, 1427 s
    PASS  lvs          13 of 13 items passed, 1454 s
    PASS  drc          3 of 3 items passed, 1515 s
    PASS  mutants      2 of 2 items passed, 1772 s
    PASS  rtl          7 of 7 items passed, 2064 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        11 of 11 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wbe: 31 passed; not applicable: rebuilt, levels, faults

Every project script that it runs passed and make exited 0: the clock
report (window 0.579 ns at the slow corner, every gate's enable checks),
hold buffers, ports, utilization, worst paths with the two-cycle memory
reads, the floorplan and scan rules, the views against the GDS and against
release 2.0's (no pin or outline change), scan shift through 16 of 16
chains, no unknown control output, and the routed netlist EQUIVALENT to the
RTL (77 s).

A CI dry run (``.ci/run`` on a clean clone of 2b1e735 with an empty home
folder) passed its 6 steps in 30 minutes, run beside the release run and
the DRC deck. The commits after 2b1e735 change only documents, ``runs/`` and
the text of the full DRC's row in ``signoff/pending``.
