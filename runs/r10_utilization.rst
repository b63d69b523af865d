r10: core sized for the routed cell area
========================================

r09 met timing but sat at 65.9% utilization against the 62% target. The
floorplan stage sized the core from the scan netlist's cell area (1.692 mm2),
and the clock trees, timing repair, hold cells and port buffers then added
12% (1.899 mm2 routed). The floorplan now adds that growth
(``LAYOUT_GROWTH`` = 12 in ``flow/config.mk``) before sizing the core at 62%
and 1.6:1.

From ``build/reports/utilization.txt`` and ``clock_trees.txt``::

    core (um)               2741.8 x 1716.1
    die area (mm2)                  4.842
    cell area (mm2)                 1.923
    utilization (%)                  62.5
    clk_core  slow  insertion 2.747  skew 0.489

=============================  ===========  ===========
figure                         r09          r10
=============================  ===========  ===========
core (um)                      2661 x 1663  2742 x 1716
utilization, routed            65.9%        62.5%
clk_core setup WNS, slow (ns)  +0.555       +0.279
hold WNS, fast (ns)            +0.043       +0.050
hold cells (um2, share)        4,988, 0.26  3,358, 0.17
clk_core insertion, slow (ns)  2.26         2.75
clk_core skew, slow (ns)       0.51         0.49
overflow (edges, free tracks)  24           812
router DRC                     0            0
=============================  ===========  ===========

The larger core lengthened the clock tree by 0.49 ns, which leaves 0.25 ns
below the 3.0 ns insertion limit, and the bank read paths lost 0.28 ns of
setup slack to longer wires. The global router's count of edges over their
adjusted capacity rose to 812; all of them still had free tracks and the
detailed router finished without a violation. We did not look further into
that count in this run.

Not run here: the sign-off command's full run on this layout, which follows
as ``full2``.
