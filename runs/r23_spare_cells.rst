Spare cells: pitch and clock arrivals
=====================================

The spare groups of the specification's Spare cells section went into the
release 1.0 netlist and floorplan, placed after global placement, and the flow
ran from placement to the GDS. At a 160 um pitch (79 groups, 14,047 um2) every
limit held, but the mean register arrivals moved past the 0.10 ns that the
chip allows against release 1.0::

    func   clk_core  clk_core  slow    13605      2.338       3.0     0.473       0.6     2.053
    func   clk_pix   clk_pix   slow      431      1.330       2.7     0.144       0.6     1.225
    func   PCLK      PCLK      slow      105      1.270       2.7     0.020       0.6     1.200

The spare flops did not widen any tree. Each lies inside the box of its
domain's other registers. The clk_core tree had one level more at its top,
where the root net drove three buffers and these five, against five at once
in release 1.0, so every path from the root mux was one buffer longer (8 to 10
levels became 9 to 11). The tree builder's estimates, with the placement and
tree steps alone, showed how far its latencies follow small changes. Each
pitch moves every group, and with it the legalized placement and the sinks of
the leaves:

=====  ======  ===================  ===================  ===================
pitch  groups  clk_core (ns)        clk_pix (ns)         PCLK (ns)
=====  ======  ===================  ===================  ===================
1.0    none    1.752 to 2.010       1.232 to 1.374       1.108 to 1.113
150    117     1.848 to 2.054       1.452 to 1.580       1.069 to 1.080
155    109     1.768 to 2.007       1.320 to 1.441       1.108 to 1.114
157    84      1.774 to 2.000       1.554 to 1.685       1.017 to 1.028
158    79      1.637 to 1.953       1.399 to 1.552       1.132 to 1.139
159    79      1.705 to 1.945       1.361 to 1.487       1.110 to 1.119
160    79      1.876 to 2.123       1.111 to 1.232       1.185 to 1.199
161    79      1.714 to 2.033       1.226 to 1.416       1.102 to 1.108
162    76      1.648 to 1.960       1.302 to 1.441       1.059 to 1.067
163    75      1.759 to 2.022       1.386 to 1.516       1.192 to 1.199
165    86      1.651 to 2.002       1.514 to 1.688       1.107 to 1.114
170    97      1.689 to 1.913       1.434 to 1.564       1.086 to 1.093
=====  ======  ===================  ===================  ===================

Fix. The pitch is 161 um, whose estimates came nearest release 1.0's at the
same count of 79 groups. The routed layout then kept every mean within
0.05 ns. This chooses one outcome of a tree builder that moves by up to
0.3 ns, so every later change of the netlist must check the means again.

===============================  ============  =============  =============
figure                           release 1.0   160 um         161 um
===============================  ============  =============  =============
clk_core mean, slow (ns)         1.898         2.053          1.934
clk_pix mean, slow (ns)          1.349         1.225          1.395
PCLK mean, slow (ns)             1.140         1.200          1.115
clk_core skew, slow (ns)         0.48          0.473          0.519
setup WNS, func, slow (ns)       +0.106        +0.141         +0.061
hold WNS, fast (ns)              +0.057        +0.052         +0.043
hold cells (um2)                 4,610         5,775          7,123
utilization (%)                  62.1          62.6           62.4
global route overflow (edges)    183           344            434
router violations                0             0              0
===============================  ============  =============  =============

Release 1.0's figures are those of run r21 and its sign-off, and the spare
columns are the flow's (``make reports``). The slowest setup path at 161 um
is release 1.0's own, in the filter (``u_bicubic.w2[0][0]`` to
``u_bicubic.row_sum[0][2][14]``), with the same long wire behind an
``sg13g2_inv_2`` and about 0.07 ns more of data delay. The fix of that path
belongs to the RTL and placement work of this release. The global route
overflowed on more gcell edges than in release 1.0, and the detailed route
still ended clean.

On the 161 um layout ``make check-floorplan``, ``make ci-check`` and ``make
scan-sim`` on the routed netlist passed (16 of 16 chains, 105, 430 and 970
or 971 flops). The sign-off's structure, equiv, rtl, crossings, placement,
clocks, electrical and slack checks passed with no setting for the spares.
Its setup slack was +0.062 ns at slow and its hold slack +0.043 ns at fast.
The whole sign-off, the hand-off views, the four-state reset check and the
equivalence check of the project's own were not run on this layout.
