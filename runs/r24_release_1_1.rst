r24: release 1.1
================

Release 1.1 is a revision inside release 1.0's outline and pins. Run r24 is
built by ``make final views`` with 8 threads from synthesis on, at commit
88ea930 (the flow) with the RTL of the release. It takes the filter's
horizontal multiply-add over two cycles, registers the corner-tap sums, takes
the reset off the data registers that need none, and adds 79 groups of spare
cells. A clean clone of the release commit rebuilt the same DEF byte for byte.

Flow
----

=====================================  ==================  ==================
figure                                 r21 (release 1.0)   r24 (release 1.1)
=====================================  ==================  ==================
synthesized cells, flops               106,511, 14,048     106,136, 14,266
placed standard cells, area            122,219, 1.904 mm2  122,485, 1.909 mm2
spare cells                            none                79 groups, 14,047 um2
utilization, aspect                    62.1%, 1.598        62.19%, 1.598
die, core                              fixed               equal to r21
global route over adjusted capacity    183 gcell edges     1,315 gcell edges
router violations                      0                   0
setup WNS, slow (flow)                 +0.106 ns           +0.159 ns
hold WNS, slow / typ / fast (flow)     +0.193/+0.120/      +0.190/+0.103/
                                       +0.057 ns           +0.041 ns
hold cells                             4,610 um2, 0.24%    2,731 um2, 0.14%
latency, first bank read to FIFO       16 cycles           17 cycles
=====================================  ==================  ==================

Clock report (``make reports``), slow corner::

    func   clk_core  clk_core  slow    13824      2.150       3.0     0.460       0.6     1.867 -0.279..-0.040  pass
    func   clk_pix   clk_pix   slow      430      1.473       2.7     0.191       0.6     1.340 -0.128..-0.128  pass
    func   PCLK      PCLK      slow      105      1.214       2.7     0.026       0.6     1.138      none  pass
    Spare flops among the sinks: clk_core 73, clk_pix 4, PCLK 2

Hold table (``make reports``)::

    mode   corner  buffers (um2)  share (%)  (limit)  hold WNS (ns)  result
    func   slow             2731       0.14        2          0.190  pass
    func   typ              2731       0.14        2          0.103  pass
    func   fast             2731       0.14        2          0.041  pass
    shift  slow             2731       0.14        2          0.190  pass
    shift  typ              2731       0.14        2          0.103  pass
    shift  fast             2731       0.14        2          0.041  pass

Worst setup path
----------------

On release 1.0 the five worst setup endpoints at the slow corner were
``u_bicubic.row_sum[*][*][13..14]``, +0.109 to +0.229 ns, from ``w1[0][1]``,
``w3[0][3]`` and ``row_pair[206]``. The filter straddles the lower bank row.
Its row registers sit in the spine, where the 480-bit tap bus pulls them, and
its sums, the vertical filter, blend and colour in the south band, so one
horizontal multiply-add crossed the bank row within its cycle: an ``inv_4``
drove 380 um across the spine and an ``inv_2`` 285 um south past bank 5 (0.5
ns on that net). The multiply-add now takes two cycles with an exact cut of
150 flops (*Sabine-WBE design review*, N1).

Three layouts of the new RTL came out at +0.311 (r22, no spares), +0.526 (r23
flow with spares, before the port buffers) and +0.159 ns (r24). The aim of
+0.25 ns is not reached in r24. What limits it is the corner-sum register's
own cycle, from the source selects through the 16-way select and the 3-input
add (``u_tap_align.a_select[9]`` to ``corner_sum[22]``, +0.159 ns), and the
filter's first cycle (+0.183 ns). Both moved by 0.2 to 0.4 ns between the
three layouts with placement alone.

Mean clock arrivals
-------------------

r22 moved clk_pix's mean register arrival at the slow corner from 1.349 to
1.561 ns and PCLK's from 1.140 to 1.266 ns, past the 0.10 ns that the chip
allows. The tree builder's depth follows small changes of placement (the
clk_pix tree went from 7 to 10 levels, and the gated video branch got a buffer
of its own ahead of its gate, which the free branches were then padded to
match). Rebuilding the tree in one session at several diameters gave other
results than fresh sessions, so the tree stage now tries each cluster
diameter in a session of its own and takes the first within 0.05 ns of
release 1.0's figures. In r24::

    clock trial at 120 um: worst 0.2048
    clock trial at 160 um: worst 0.0482   (taken)
    clock trial at 200 um: worst 0.0538
    clock trial at 240 um: worst 0.0422
    clock trial at 100 um: worst 0.2131

Port buffers
------------

With spares and the trials, the comparison with release 1.0's views showed
up to 0.19 pF on 15 APB and AXI input pins (3.7 fF in release 1.0). Setup
repair had moved each one's only buffer up to 1.1 mm towards its logic. An
input whose buffer is farther than 40 um from its pin now gets one at the pin
in front of it; in r24 the largest port capacitance is PCLK's 23 fF.

Sign-off
--------

``signoff run signoff/wbe.toml --record`` on r24 (run ``record``)::

    PASS  lock, design, size, bench, structure, placement, antenna, grid,
          crossings, parasitics, equiv, electrical, slack, corners, coverage,
          frozen, clocks, constrained, exceptions, sdc, power, macros,
          routing, drc, lvs, gatesim, mutants, goals
    FAIL  rtl    24 of 14170 registers' next states differ from the RTL:
          u_bicubic.borrow[0][0], u_bicubic.borrow[0][2], ...
    N/A   record 14 figures were written to runs/signoff.csv

The comparison numbered the filter's new ascending register arrays from their
far end, as it had the grid units' in release 1.0, and paired each register
with the wrong one. The equivalence check proved the same netlist equal to
the RTL. Declared descending, the RTL gives the same netlist byte for byte,
and the layout and figures stand.

=====================================  ==================  ==================
figure (sign-off)                      r21                 r24
=====================================  ==================  ==================
setup WNS, func slow                   +0.109 ns           +0.159 ns
setup WNS, shift slow                  +15.121 ns          +14.313 ns
hold WNS, slow / typ / fast            +0.192/+0.120/      +0.189/+0.103/
                                       +0.057 ns           +0.041 ns
mean register arrival, slow            1.898, 1.349,       1.876, 1.339,
(clk_core, clk_pix, PCLK)              1.140 ns            1.137 ns
clock latency figure, skew figure      2.580, 0.343 ns     2.443, 0.280 ns
IR drop, power                         0.12%, 87.2 mW      0.11% (1.28 mV),
                                                           88.9 mW
wire length, vias                      7.68 m, 998,861     7.72 m, 1,008,257
band cycles (workload)                 34,012              34,013
=====================================  ==================  ==================

Worst endpoints (``make worst-paths`` on run ``record``)::

    mode   check  corner   slack  start                                  end
    func   setup  slow     0.159  u_tap_align.a_select[9]                u_tap_align.corner_sum[22]
    func   setup  slow     0.183  u_bicubic.row_pair[46]                 u_bicubic.inner_high[0][1][13]
    func   setup  slow     0.289  u_tap_align.a_select[9]                u_tap_align.corner_sum[23]
    func   setup  slow     0.290  u_tex_cache.probe_set[1]               u_tex_cache.line_pins[329]
    func   setup  slow     0.308  u_bicubic.row_pair[46]                 u_bicubic.inner_high[0][1][12]
    func   hold   fast     0.041  u_tex_cache.bank_ren[2]                u_bank[2] A_REN
    func   hold   fast     0.043  u_tex_cache.bank_wen[2]                u_bank[2] A_WEN
    func   hold   fast     0.046  u_tex_cache.bank_addr[60]              u_bank[6] A_ADDR[6]
    func   hold   fast     0.046  u_tex_cache.bank_ren[0]                u_bank[0] A_REN
    func   hold   fast     0.046  u_curve_interp.px_word[17]             u_out_fifo_mem A_DIN[17]
    shift  setup  slow    16.058  core_rst_n (port)                      u_color.g_zone[15] gate
    shift  setup  slow    16.079  core_rst_n (port)                      u_color.g_zone[11] gate
    shift  setup  slow    16.095  core_rst_n (port)                      u_color.g_zone[7] gate
    shift  setup  slow    16.286  core_rst_n (port)                      u_regs.u_frame_size_gate
    shift  setup  slow    16.383  core_rst_n (port)                      u_regs.u_grid_base_gate
    shift  hold   fast     0.041  u_tex_cache.bank_ren[2]                u_bank[2] A_REN
    shift  hold   fast     0.042  scan_en (port)                         spare_50_flop SCE (spare cells)
    shift  hold   fast     0.043  u_tex_cache.bank_wen[2]                u_bank[2] A_WEN
    shift  hold   fast     0.046  u_tex_cache.bank_addr[60]              u_bank[6] A_ADDR[6]
    shift  hold   fast     0.046  u_tex_cache.bank_ren[0]                u_bank[0] A_REN

Clean checkout
--------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 93a306c
with an empty ``build/`` (``make final views`` first at dc3ab1b, then the
pull of the later commits, which rebuilt only synthesis to the same netlist)
rebuilt r24's DEF byte for byte. Its sign-off run::

    PASS  rtl          7 of 7 items passed   (arrays declared descending)
    PASS  frozen       3 of 3 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS wbe: 31 passed; not applicable: rebuilt, levels, faults

and the project's scripts that ``make signoff`` runs after it:

==================================  ============================================
script                              result
==================================  ============================================
clock report                        pass, every tree, mode and corner
hold report                         pass, 2,731 um2 (0.14%), hold +0.041 ns
port report, utilization            pass, 62.19% in 61% to 63%, aspect 1.598
worst paths                         written (above)
floorplan and scan check            PASSED, 0 failures (spares included)
view checks                         FAIL: Liberty hold optimism 0.059 ns at the
                                    slow corner on two AXI inputs, limit 0.05;
                                    LEF, SDC and the release comparison pass
scan shift                          16 passed, 0 failed
four-state reset check              no unknown control output or read data in
                                    65,646 samples
equivalence (12 threads)            EQUIVALENT, 57 s
==================================  ============================================

``make signoff`` therefore exits 1. The view check's miss stands in
``signoff/pending`` under a key of the project's own.

Not done or open
----------------

- The Liberty view's hold optimism at the slow corner on two AXI inputs,
  0.059 ns against 0.05 (release 1.0: 0.040). Its cause was not found.

- Setup WNS +0.159 ns meets release 1.0's +0.109 ns but not the aim of +0.25.
- The global route leaves 1,315 gcell edges over their adjusted capacity,
  against 183 in release 1.0. The detailed router finishes without a
  violation. Where the new edges lie was not analysed.
- Fast-corner hold fell from +0.057 to +0.041 ns, on the bank enables.
- The kit's full DRC with extra rules (``make full-drc``) was not run on r24.
- A metal-only fix was tried on a spare buffer in the spare-cell work (r23),
  not on r24.
