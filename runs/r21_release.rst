r21: release 1.0
================

The release layout is run r21, built by ``make final`` at commit
ad8dda0 from synthesis on, with 8 threads. It differs from r20
only in the tie cells of the scan outputs (see the tie cell record). The
figures below come from that build. ``make signoff`` from a clean checkout at
the release commit rebuilt the same layout and is recorded at the end.

Flow
----

=====================================  ================================
figure                                 r21
=====================================  ================================
synthesized cells, registers           106,511, 14,048
placed standard cells, area            122,219, 1.904 mm2
macros                                 13, 1.018 mm2
utilization, core                      62.1%, 2,741.76 x 1,716.12 um
die                                    2,772.48 x 1,746.36 um, 4,841,751 um2
global route over adjusted capacity    183 gcell edges, 264 tracks
router violations                      0
setup WNS, slow (flow)                 +0.106 ns
hold WNS, slow / typ / fast (flow)     +0.193 / +0.120 / +0.057 ns
hold cells                             4,610 um2, 0.24% of cell area
=====================================  ================================

Clock report (``make reports``), slow corner::

    func   clk_core  clk_core  slow  13533  2.171  3.0  0.476  0.6  1.896  -0.305..-0.087  pass
    func   clk_pix   clk_pix   slow    426  1.452  2.7  0.141  0.6  1.348  -0.106..-0.106  pass
    func   PCLK      PCLK      slow    103  1.204  2.7  0.012  0.6  1.140       none       pass
    shift  clk_core  scan_clk  slow  13533  2.880    -  0.476  0.6  2.572  -0.305..-0.087  pass
    shift  clk_pix   scan_clk  slow    426  2.906    -  0.141  0.6  2.734  -0.106..-0.106  pass
    shift  PCLK      scan_clk  slow    103  2.784    -  0.012  0.6  2.645       none       pass

Every clock meets its insertion and skew limit at every corner, with
0.83 ns to spare on clk_core at the slow corner. The 183 gcell edges over
the adjusted capacity lie in the channels of the lower bank row (170 of
them) and carry one or two tracks more each. Those channels are 66 um, the
widest that the outline allows, and the router finished them without a
violation.

Sign-off
--------

``signoff run signoff/wbe.toml --record`` on the r21 build (run ``record``)::

    PASS  lock, design, size, bench, structure, placement, coverage, antenna,
          grid, crossings, equiv, parasitics, electrical, slack, corners,
          macros, clocks, constrained, exceptions, sdc, power, lvs, drc,
          routing, gatesim, ir, mutants, rtl, goals
    N/A   record    14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wbe: 29 passed; not applicable: frozen, rebuilt, levels,
          faults, record

=====================================  ================================
figure (sign-off)                      r21
=====================================  ================================
setup WNS, func slow / typ / fast      +0.109 / +2.079 / +2.649 ns
setup WNS, shift slow                  +15.121 ns
hold WNS, slow / typ / fast            +0.192 / +0.120 / +0.057 ns
clock latency figure                   2.580 ns (scan_clk, shift, slow)
mean register arrival, slow            clk_core 1.898, clk_pix 1.349, PCLK 1.140 ns
clock skew figure, clock-pin slew      0.343 ns, 106 ps
IR drop, power                         0.12% (1.45 mV), 87.2 mW
wire length, vias                      7.68 m, 998,861
coverage, mutants                      100% lines, 99.7% branches; 96.7%, control 80%
band cycles (workload)                 34,012
=====================================  ================================

The figures that the record check compares are in ``runs/signoff.csv``.

The rtl check of this run still had ``[[retimed]]`` on grid fetch and grid
interpolation. The cause of the 522 registers that the RTL comparison found
different was not a merge by synthesis: every register of both units stands
in the netlist under its own name, and the comparison numbered the ascending
arrays ``stage_valid [0:LAST-1]`` and ``track_valid [0:2]``, which have a
reset, from their far end, pairing each valid flop with the wrong one. With
the arrays declared descending (commit 1ddd28d) synthesis writes the same
netlist byte for byte, and the exception is gone.

Flow against sign-off on this layout (``make correlation``, the 20 worst
setup and hold endpoints of each mode and corner)::

    func  slow  setup  2.2 ps    func  slow  hold  0.7 ps
    func  typ   setup  2.1 ps    func  typ   hold  0.4 ps
    func  fast  setup  1.3 ps    func  fast  hold  0.3 ps
    shift slow  setup  6.7 ps    shift slow  hold  5.2 ps
    shift typ   setup  1.9 ps    shift typ   hold  0.4 ps
    shift fast  setup  1.3 ps    shift fast  hold  0.3 ps

``signoff run signoff/wbe.toml --release`` on the same build, at commit
64c713c (the RTL of 1ddd28d and the bench's minimum-length reset cases),
run ``release``::

    PASS  rtl       7 of 7 items passed   (no [[retimed]] exception)
    PASS  record    16 of 16 items passed
    PASS  drc       3 of 3 items passed
          note: the kit's extra rules were not run: this is a release of over
          10,000 cells
    SIGNOFF PASS wbe: 30 passed; not applicable: frozen, rebuilt, levels,
          faults

Clean checkout
--------------

``make signoff`` in a fresh clone of commit 0066b4b with an empty ``build/``
(``make final views`` first, then ``make signoff``, which found every stage up
to date) rebuilt the layout from synthesis on. Its DEF equals the r21 DEF
byte for byte. The sign-off run in it ended::

    SIGNOFF PASS wbe: 30 passed; not applicable: frozen, rebuilt, levels,
          faults

and the project's own scripts that ``make signoff`` runs after it:

==================================  ============================================
script                              result
==================================  ============================================
clock report                        pass, every tree, mode and corner
hold report                         pass, 4,610 um2 (0.24%), hold +0.057 ns
port report, utilization            pass, 62.1% against at most 72%
floorplan and scan check            PASSED, 0 failures
view checks                         LEF against GDS, SDC against source and
                                    Liberty against sign-off, no failure
scan shift                          16 passed, 0 failed
four-state reset check              no unknown control output in 18,044 samples
equivalence (4 threads)             EQUIVALENT, after about 44 minutes
==================================  ============================================

``make signoff`` exited 0. Its equivalence step ran with the make include's
default of 4 threads and took about 44 minutes; ``make signoff`` now passes
the CI's 12 threads. The same routed netlist, byte for byte, was proved equal to the
RTL in 122 s with 12 threads (the CI's setting) in the r21 build, and in
1.9 minutes in a dry run of the CI on a clean clone, which passed all five of
its steps in 15.7 minutes.

Kit DRC with its extra rules
----------------------------

The kit's ``run_drc.py`` with its extra rules, density and off-grid checks
(the command of ``make full-drc``, here with 4 parts in parallel) ran on the
r21 GDS outside CI, started at 05:33. All 38 rule tables of the main deck
finished, the slowest the angle table in 25 minutes and the off-grid table in
13. Two tables report markers:

==========  ========  ==========================================================
table       markers   rules and where
==========  ========  ==========================================================
density     103       ``M2Fil.h`` to ``M5Fil.h`` (23 to 24 windows each),
                      ``M1.j`` to ``M5.j``, ``AFil.g``, ``TM1.c``, ``TM2.c``
                      once each: the block has no metal or active fill
offgrid     5,376     ``metal1_pin_Offgrid``, on Metal1 pin shapes of the kit's
                      SRAM layouts (1,280 inside their cells, 4,096 in the eight
                      512x32 banks as placed)
==========  ========  ==========================================================

Every other table is clean. The extra-rules deck (``sg13g2_maximal.drc``)
finished at 08:11 after 2 hours 38 minutes and added no marker. The whole run
reported 5,479 markers, all in the two tables above::

    Violated rules are : {'M2.j', 'M3.j', 'TM2.c', 'M1.j', 'M5Fil.h',
      'metal1_pin_Offgrid', 'AFil.g', 'M5.j', 'TM1.c', 'M2Fil.h', 'M4.j',
      'M3Fil.h', 'M4Fil.h'}
    Total DRC Run time: 9467.71 seconds

An earlier run of the same command on the r20 GDS gave the same two tables'
markers (102 density, 5,376 off-grid) and was stopped in the extra-rules deck.

Fill is left to the chip's fill step, and the off-grid shapes are the kit's
own. The sign-off's DRC (main rules, extra rules and density left out at this
size) is clean.
