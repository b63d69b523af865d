r14 to r19: channels and spine against the global route's overflow
====================================================================

The global route of r12 left 1,272 gcell edges over their adjusted capacity
(2,080 tracks), and r13 1,558 (3,852 tracks), 81% of them vertical. The
detailed router still finished both without a violation, but the sign-off's
slew check on r13 found its cost::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst load_slew45566/A
         2.669 ns (at most 2.507)

That net joins two buffers 300 um apart, one on each side of the upper bank
row, and its route ran 334 segments long, round the east end of the array.

Where. The overflow of r13 in 250 um bins (x across, y up; the bank rows
span y 491 to 714 and 1066 to 1257)::

    y\x     0   250   500   750  1000  1250  1500  1750  2000
    1250    5     7     0     7     0    15    55   168    69
    1000  135   189     0   198     0   190     0   224    38
     500  114    92     3     0     0     0     0     1     0

In 25 um bins the edges lie in vertical stripes along the 40 um channels
between the banks (x 452 to 492, 909 to 949, 1366 to 1406), along the 20 um
keep-out west of bank 0 and east of bank 3, through the full height of the
rows. Over the memories only Metal5 runs, and it runs across, so every wire
between the tag logic in the north and the spine crosses a bank row in a
channel.

Why. Placement of r13 had put 207 of tap alignment's 956 registers (112 of
``tp_taps``, 16 of ``upper``, the corner masks) and 105 of the filter's row
registers north of the upper bank row: the 300 um spine held the 1,136 memory
output registers, 821 cache registers and the rest of tap alignment, and
spilled. The 480-bit tap bus then crossed the channels twice.

Runs, each from synthesis to the first global route with the same netlist:

=====  ==========================================  ================  ============
run    change                                      edges over        tracks over
=====  ==========================================  ================  ============
r13    40 um channels, 300 um spine                1,558             3,852
r14    60 um channels                              527               660
r15    60 um channels, tap alignment held in the   stopped: setup    -
       spine by a placement region                 -6.46 ns placed
r16    60 um channels, 340 um spine                121               140
r17    60 um channels, 380 um spine                stopped at 2,094  6,093
=====  ==========================================  ================  ============

The region of r15 kept tap alignment's registers between the bank rows, but
the placer then kept the rest of the design out of the region as well, and
setup missed by 6.46 ns after placement. In r17 the north and south rows,
40 um shorter each, overflowed everywhere.

A trial that lowered the adjustment to 0.05 in the keep-outs beside the
memories raised the overflow to 1,122 edges: the router takes such a region
adjustment off the capacity that the layer adjustment leaves, so it cut the
channels further. It was dropped.

Runs r14 to r17 were made at a die 1.4% wider and 1.3% taller than the
outline frozen at RTL freeze, 2,811.84 x 1,769.04 um, by a mistake: 60 um
between the curves too widened the east column and the macro plan. The
floorplan now stops instead of growing the die, and the curves keep 40 um.
At the frozen outline:

=====  ==========================================  ================  ============
run    change                                      edges over        tracks over
=====  ==========================================  ================  ============
r18    60 um channels, 340 um spine                911               1,448
r19    66 um channels, 340 um spine                283               429
=====  ==========================================  ================  ============

Fix. 66 um channels between the banks, the widest that the outline allows
with 40 um between the array and the east column, and a 340 um spine. The
overflow left in r19 lies mostly in the three channels of the lower bank row
(236 of the 283 edges, 120 of them between banks 6 and 7), where the wires
from the colour registers in the south cross to the spine, with one or two
tracks over each edge. The release layout's figures, and whether the detailed router
finished them without a violation, are in its run record.
