r25: release 1.2, the frame interrupt as a metal-only change
============================================================

Run r25 is release 1.1's routed layout (run r24, as ``make`` rebuilds it)
with ``STATUS.frame`` and ``IRQ_ENABLE.frame`` built from its spare cells.
It is made by ``make wbe-eco-layout`` with 8 threads and signed off by
``make wbe-eco-signoff``. The start was checked against r24's digests first:
the rebuilt final DEF has md5 1af2a05c9551dee8134811d3e9b6d5df, the digest
of that release's DEF on another machine, and the GDS's geometry, with its
write dates zeroed, 9eaaea84feac76f0640a7c506af0e264. A second GDS merge of
the same DEF gave another file digest and the same geometry digest, and a
DEF and GDS of another layout made ``make wbe-eco-start`` stop.

Taps and connections
--------------------

``flow/eco_nets.py`` found each decode and strobe among release 1.1's nets
by its truth table over the named registers, in 4 s. The STATUS write strobe
exists only merged with bit 8 (``axi_error``'s clear), so it is decoded from
the store and two address decodes. The frame start has ten copies, and
``write_data`` and ``write`` four and three buffered ones, so each is taken
from the copy nearest the spare group that uses it with a load to spare.

=====================  =============  =========================================
tap                    net            function
=====================  =============  =========================================
store                  ``_028871_``   accepted request that writes
accept                 ``_028848_``   accepted request
low_half_page          ``_000875_``   ``req_addr[14:6] == 0``
word_one               ``_001652_``   ``req_addr[6:2] == 1``
irq_enable_select      ``_000881_``   ``req_addr[14:2] == 2``
irq_enable_write       ``_051481_``   inverted IRQ_ENABLE write strobe
frame_start            ``net25001``   buffered frame start
write_data             ``net2927``    buffered ``req_wdata[9]``
write                  ``_000768_``   buffered ``req_write``
=====================  =============  =========================================

The connection list (``build/wbe_eco/connect/connections.tsv``) has 57
rows on 19 spare cells of groups ``spare_24`` (read data), ``spare_10``
(STATUS.frame) and ``spare_9`` (IRQ_ENABLE.frame and the interrupt level),
and on the D pins of ``u_regs.irq`` and ``u_regs.rsp_rdata[9]``. The two
flops' reset pins move to ``net13959``, the reset of ``u_regs.irq``, which
then drives 8 pins. Its last rows::

    spare_9_mux2_1_0      sg13g2_mux2_1     A0       net2927               frame enable
    spare_9_mux2_1_0      sg13g2_mux2_1     A1       scan_q_124762         frame enable
    spare_9_mux2_1_0      sg13g2_mux2_1     S        _051481_              frame enable
    spare_9_mux2_1_0      sg13g2_mux2_1     X        frame_irq_enable_next frame enable
    spare_9_flop          sg13g2_sdfrbpq_1  D        frame_irq_enable_next frame enable
    spare_9_a21oi_1_2     sg13g2_a21oi_1    A1       scan_q_124776         interrupt level
    spare_9_a21oi_1_2     sg13g2_a21oi_1    A2       scan_q_124762         interrupt level
    spare_9_a21oi_1_2     sg13g2_a21oi_1    B1       _027925_              interrupt level
    spare_9_a21oi_1_2     sg13g2_a21oi_1    Y        frame_irq_irq_next_n  interrupt level
    spare_9_inv_1_8       sg13g2_inv_1      A        frame_irq_irq_next_n  interrupt level
    spare_9_inv_1_8       sg13g2_inv_1      Y        frame_irq_irq_next    interrupt level
    u_regs.irq$_DFF_PP0_  sg13g2_sdfrbpq_1  D        frame_irq_irq_next    interrupt level

The connected netlist was proved equal to the patched RTL by the
equivalence check (95 s) before routing.

Three attempts
--------------

The first connection took every spare cell from the nearest group with one
free, so the read-data cone ran through three groups. At routing, the path
from ``u_apb.req_addr[3]`` to ``u_regs.rsp_rdata[9]`` missed its 8 ns bound
by 0.899 ns: seven spare gates of drive 1 drove 0.04 to 0.1 pF of wire
between groups, with slews up to 1.1 ns. Each part is now built in one group,
chosen first for the read data, whose path is the longest.

The second connection took the frame start from its first copy, a
``nor2_1`` with one load. Its new 0.21 pF wire to the flag's group gave a
2.6 ns slew and FRAME_COUNT's registers missed setup by 0.141 ns. The taps
now come from the copy nearest the group, with a load to spare. The router
also stopped once on the open output of ``spare_9_mux2_1_0``, which held
Metal2 wiring left no way onto. The routing step now frees held Metal1 and
Metal2 wiring over open spare outputs only when that happens (3 nets).

The sign-off of the third layout failed only its capacitance check:
``u_apb.req_wdata[9]``'s register drove 321 fF against its 300 fF limit,
after two new loads 300 um away. The write data and the write strobe are now
taken from their buffered copies too, and the fourth layout is r25.

Routing and masks
-----------------

``eco_route.txt``::

    top Metal3: 3 held nets near the changed pins freed
    top Metal3: router violations 0, antenna nets 0, unrouted pins 0
    routed nets 43
    held nets 122246
    held nets freed for pin access 3
    router violations 0
    routed nets with antenna violations 0
    held nets whose wiring moved 0
    cells before 264142 after 264142

Every other net's wiring is byte for byte r24's in the final DEF. The masks
that differ from r24's GDS (``make wbe-eco-masks``), by the area of the
difference:

=========  ==========  ========================================================
layer      area (um2)  cause
=========  ==========  ========================================================
Metal2     822         new wiring, and old wiring of the rerouted nets
Via1       1.5         new wiring
Via2       13          new wiring
Metal3     884         new wiring, and old wiring of the rerouted nets
Via3       0.65        old wiring of six rerouted nets removed
Metal4     107         old wiring of six rerouted nets removed
Via4       0.40        old wiring of two rerouted nets removed
Metal5     136         old wiring of two rerouted nets removed
=========  ==========  ========================================================

Metal1, the layers below it, TopMetal1 and the pin layers are unchanged.
The new wiring stays on Metal2 and Metal3. The aim of leaving Metal4 and up
unchanged is missed, because six of the nets whose pins changed had wiring
on Metal4 in r24 (``_001652_``, ``_051481_``, ``scan_q_124776``, the freed
``_042654_``, and on Metal5 too the reset net ``net13959`` and
``net2927``). Two of them, the word decode and the IRQ_ENABLE strobe, have no
other copy. Keeping the upper masks would need the router to add a branch to
a net while its old wiring stays, which this flow does not do.

Before and after
----------------

Sign-off of ``wbe`` on r24 against the sign-off of ``wbe_eco`` on r25 (both
recorded in ``runs/signoff.csv``), and the flow's reports:

=======================================  ===================  ===================
figure                                   r24 (release 1.1)    r25 (release 1.2)
=======================================  ===================  ===================
verdict                                  SIGNOFF PASS, 31     SIGNOFF PASS, 30
cells added, removed, moved, resized     (fixed outline)      0, 0, 0, 0
nets rerouted                            all                  43 (goal: 100)
setup WNS func, slow / typ / fast        +0.159 / +1.930 /    +0.159 / +1.930 /
                                         +2.538 ns            +2.538 ns
hold WNS func, slow / typ / fast         +0.189 / +0.103 /    +0.189 / +0.103 /
                                         +0.041 ns            +0.041 ns
setup WNS shift, slow                    +14.313 ns           +14.313 ns
mean arrival clk_core, clk_pix, PCLK     1.876, 1.339,        1.876, 1.339,
                                         1.137 ns             1.137 ns
clock skew (sign-off)                    0.280 ns             0.280 ns
hold cells, share                        2,731 um2, 0.14%     2,731 um2, 0.14%
registers, timed endpoints               14,266, 80,435       14,268, 80,443
wire length, vias                        7,721,544 um,        7,727,285 um,
                                         1,008,257            1,008,447
power, static IR drop                    88.94 mW, 0.11%      88.94 mW, 0.11%
bench band cycles                        34,013               34,013
coverage lines, branches                 100%, 99.67%         100%, 99.67%
mutants, all / control                   100% / 80%           100% / 85%
router violations, DRC                   0, 0                 0, 0
=======================================  ===================  ===================

A second run with ``--release`` on the same layout ended SIGNOFF PASS with 31
checks, the record's comparison among them. Every slack goal of
``signoff/wbe_eco.toml`` (r24's worst slack in each mode
and corner within 10 ps) passed, and so did the goals on cells and rerouted
nets. The clock report and the hold table
of ``make wbe-eco-reports`` equal r24's to the last digit but one PCLK mean
arrival in shift mode at the fast corner (1.097 against 1.098 ns).
Surviving mutants of the draw on the patched RTL: 98 and 104
(``wbe_face_proj``, release 1.1's 99 and 105) and 105 (``hold`` without
reset), for the reasons in ``tb/README.rst``. Release 1.1's survivor 110 is
caught by the patched colour case.

The project's scripts on r25: scan shift through all 16 chains (16 passed,
longest 987), the four-state reset check (65,646 samples, no unknown control
output or read data), equivalence of the routed netlist with the patched RTL
(EQUIVALENT, 216 s in the CI dry run, whose clean clone rebuilt r24's DEF and
r25's DEF byte for byte), clock, hold, port and utilization reports (pass),
and the view checks (``make wbe-eco-check-views``: LEF against the GDS
pass, both hand-off SDC files equal to the source, every Liberty group within
tolerance with the slow clk_core input hold optimism at 0.026 ns, and no pin,
outline, capacitance or arc change against release 1.1's views).

The worst five setup endpoints (``make worst-paths``) keep r24's first two,
``u_tap_align.corner_sum[22]`` at +0.159 ns and the filter's ``inner_high``
at +0.183 ns. The next three are now APB reads, ``u_apb.req_addr[8]`` to
``u_regs.rsp_rdata[6]``, ``[2]`` and ``[7]`` at +0.217 to +0.277 ns against
their 8 ns bound. They pass through the word and page decodes that the change
taps, whose new loads and wire slowed them, and in r24 they were not among
the worst five (which ended at +0.308 ns). They stay above the worst slack.
Hold's worst five are r24's.

Kit DRC with the extra rules
----------------------------

The kit's whole deck ran on r25's GDS outside CI (``make wbe-eco-full-drc``,
4 processes, started at 21:55). Every table but the extra rules'
``sg13g2_maximal``, which runs on one core, had finished at 23:15 and is
summed by ``flow/drc_summary.py``::

    AFil.g                           1
    M1.j                             1
    M2.j                             1
    M2Fil.h                          24
    M3.j                             1
    M3Fil.h                          24
    M4.j                             1
    M4Fil.h                          24
    M5.j                             1
    M5Fil.h                          24
    TM1.c                            1
    TM2.c                            1
    metal1_pin_Offgrid               5376
    38 result databases, 13 rules violated, 5480 violations

- ``AFil.g``, ``M1.j`` to ``M5.j``, ``TM1.c``, ``TM2.c`` and ``M2Fil.h`` to
  ``M5Fil.h`` are density rules over the chip or a window. The block has no
  active or metal fill, which is left to the chip's fill step, as in release
  1.0.
- ``metal1_pin_Offgrid``: all 5,376 lie inside the memories, 1,280 in the
  cells of the kit's 256x64 and 512x16 layouts and 4,096 at points within
  the other memories' outlines. They are the kit's SRAM pin shapes, as in
  release 1.0.
- No rule fails at the spare cells or the new wiring. The ``sg13g2_maximal``
  table had not finished when this record was written, so its result is not
  recorded.

Not run or not met
------------------

- Metal4, Via3, Via4 and Metal5 change (see Routing and masks).
- ``make signoff`` from a clean checkout was not run in one piece. The CI dry
  run on a clean clone rebuilt r24's and r25's DEF byte for byte, and
  ``wbe_eco``'s sign-off and scripts ran on that layout. The CI run took 41
  minutes on a machine shared with a sign-off run, over the aim of 30.
- ``make check-floorplan`` was not run on r25. Its placement is r24's, which
  the frozen check holds.
