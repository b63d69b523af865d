r13: clock trees from the root mux at the sinks' centre
=======================================================

clk_core's insertion at the slow corner rose from 2.26 ns (r04) to 2.75 (r10)
and 2.91 ns (r12) as the core grew, and on the sign-off's parasitics it was
3.144 ns, over the 3.0 ns limit, with 0.595 ns of skew against 0.6. The r12
tree, traced from the port to the latest register at the slow corner::

    clk_core port, root buffer              0.17 ns  (1347, 1724)
    u_core_clock_mux                        0.47 ns  (408, 1433)
    clkbuf_0, clkbuf_2_0_0, clkbuf_3_0_0    1.27 ns  fanout 1, 1, 1
    clkbuf_4_0 .. clkbuf_leaf               1.83 ns  fanout 5 .. 7
    u_color.g_zone[15].u_gate               2.07 ns
    three buffer levels below the gate      2.91 ns

Causes:

- The root mux stood at the west edge, where placement had pulled it towards
  ``scan_clk``, about 1,000 um from the port and from the middle of the
  sinks. The first three levels of the tree only carried the clock back.
- Leaf clusters were limited to 60 um. They held 4.4 sinks on average, so
  the tree had 3,097 leaf buffers for 13,533 sinks and a level more than
  eight sinks a leaf need.
- Each clock gate hangs at a leaf of the tree above, with a tree of its own
  below, and the 16 colour-zone gates with 144 registers each set the latest
  arrival.

Trials on the r12 placement, tree alone, slow corner, placement estimates:

================================================  ==========  =============
tree                                              clk_core    clock cells
                                                  latest (ns)
================================================  ==========  =============
r12 settings (60 um clusters)                     3.064       3,897
120 um clusters                                   2.375       2,881
120 um clusters, inverters allowed                2.373       2,917
120 um clusters, each gate copied per 8 sinks     2.370 (1)   2,597 leaves
90 um clusters                                    2.556       3,208
200 um clusters                                   2.467 (1)   1,867 leaves
120 um clusters, root mux at the sinks' centre    2.194       not counted
================================================  ==========  =============

(1) the tree builder's own latest latency, from its report.

Copying the gates gained nothing, since the tree builder still put a leaf
buffer below each copy. Moving each gate up the tree where its registers came
last would have gained 0.07 ns, and most gates could not move because the
buffer above already drove eight loads; neither was kept.

Fix. The placement stage puts each functional clock's root mux at the centre
of the pins that it clocks, found by query (clk_core's at 1,422 x 1,121 um,
660 um from the port), and leaf clusters may span 120 um. The tree builder
buffers the port's wire to the mux.

On the routed r13 layout the clock report (each corner on the sign-off's
parasitics, 5% late derate) read::

    func   clk_core  slow  insertion 2.460  skew 0.857  mean 2.109  memories -0.623..-0.150  FAIL
    func   clk_pix   slow  insertion 1.667  skew 0.332  mean 1.485
    func   PCLK      slow  insertion 1.165  skew 0.019  mean 1.097

The skew failed on the memory clocks. The script that moves each memory's
leaf buffer up the tree, to clock it 0.3 ns ahead of the mean register
arrival, overshot by a level on two banks, to 0.62 ns ahead. It now moves a
memory only where the level's delay keeps it within 0.05 ns of the target,
and the advance is 0.2 ns. The sign-off's own figures on r13: mean register
arrival of clk_core 2.109 ns at the slow corner, equal to the report's, and
``clock_latency_ns`` 2.590 ns, which is the largest mean arrival over clocks,
modes and corners (``scan_clk`` in shift mode). On r12 the same figure was
3.05 ns.

The clock report now covers both modes: in shift mode ``scan_clk`` reaches
each tree through its mux from the west edge, 2.96 ns at the latest on r13.
That arrival has no limit in the specification, whose insertion limits are
the functional clocks', and is reported. Skew is judged there too.

The figures of the final layout are in the record of the release run.
