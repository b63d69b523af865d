r04 to r09: clock trees, routing and the ECO
============================================

Timing below is the flow's own, at each corner with the extracted routed
layout from r06 on. Setup is clk_core at the slow corner; hold is the worst
over both modes.

r04, the tree. Asking the tree builder to make the SRAM clocks early through
pin latencies made them later and stretched clk_core's tree to 2.5 ns. The
plain tree put the memories only 0.07 ns ahead of the mean arrival, so hold
into their 0.85 ns address pins needed many delay cells. The flow now builds
the plain tree and then hangs each memory's leaf buffer one or two levels
higher (``flow/memory_clocks.tcl``). Hold repair then added 304 cells.

r05, global route. Overflow of 381 gcell edges sat on Metal2 over the cache
tag logic north-west of the banks; the -0.865 ns path was an a22oi driving
0.36 pF through the congestion detour. Lowering the Metal2 and Metal3
adjustments from 0.5 and 0.4 to 0.3 brought overflow down to 4 edges, all
with free tracks, and the router finished clean in 6 iterations.

r06, first detailed route. No router violation, but the ECO found four SRAM
outputs loaded with 0.08 to 0.13 pF against their 0.06 pF limit. Their output
registers had been legalized to the start of the next row, away from the
pins, and the placement script keeps those nets out of repair. r07 fixed the
placement of those registers at the cause; the ECO then had nothing to mend.

r08 and r09. The CI check found 16 unconstrained endpoints in func mode, the
first flop of each scan chain; ``scan_in`` now has an input delay beside its
bound. The sign-off electrical check then failed on ``PADDR[14]``, whose port
buffer setup repair had removed; ``flow/port_buffers.tcl`` restores port
buffers after repair.

r09, from ``build/route/timing_summary.txt`` and ``build/reports/``::

    func   slow  setup WNS   0.555 ns  TNS 0      hold WNS 0.116 ns
    func   fast  setup WNS   2.705 ns  TNS 0      hold WNS 0.043 ns
    shift  slow  setup WNS  15.774 ns  TNS 0      hold WNS 0.128 ns
    hold cells 472, 4,988 um2, 0.26% of the standard-cell area

==========  =================  ===========  ===========================
clock       insertion (limit)  skew (0.6)   memory clocks ahead of mean
==========  =================  ===========  ===========================
clk_core    2.26 (3.0)         0.51         0.155 to 0.357
clk_pix     1.43 (2.7)         0.34         0.233
PCLK        1.40 (2.7)         0.03         no memory
==========  =================  ===========  ===========================

==================  ==========  ==========  ==========
figure              r05         r06         r09
==================  ==========  ==========  ==========
overflow (edges)    381         29          24
router DRC          not routed  0           0
setup WNS (ns)      -0.865      +0.531      +0.555
hold WNS (ns)       -0.010      +0.046      +0.043
==================  ==========  ==========  ==========

Open after r09: some memory clocks lead the mean by 0.155 ns, short of the
planned 0.2 to 0.4, because pushing them earlier would take clk_core's skew
past 0.51 ns toward the 0.6 limit. Shift-mode insertion and skew on scan_clk
are not reported by the clock script. The kit has one set of extraction
rules, so the three SPEF files in the views are one extraction; the slow and
fast RC spread comes from sign-off alone.
