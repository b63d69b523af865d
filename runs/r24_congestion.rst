r24: where the global route overflows
=====================================

The route stage of release 1.1 (run r24) ended its global routing with 1,315
gcell edges over their adjusted capacity, against 183 in release 1.0 (r21).
The detailed router finished both without a violation. This record finds
where the new edges lie, what crowds them, whether the metal-only change of
release 1.2 meets them, and what a later placement would change. No new
placement was run.

Reproduction
------------

``flow/route.tcl`` starts from ``build/cts/wbe.odb``. It sets the layer
adjustments of ``ROUTING_ADJUSTMENTS`` (Metal2 and Metal3 0.3, Metal4 and
Metal5 0.15) and routes with ``-congestion_report_file``. Repair then runs
inside ``global_route -start_incremental`` and ``-end_incremental``, and the
incremental route writes the report again under the same name. The stage's
figure is the number of entries in that second report.

We ran the stage's steps up to that count in a scratch session, from
``build/cts/wbe.odb`` with the environment recorded in ``build/route/stamp``
and 8 threads, as r24 had, and saved the database right after the last
global route. Both reports came out byte for byte equal to r24's (the first
by the digest in ``build/route/route.log``, the second against
``build/route/congestion.rpt``), and the session printed r24's line::

    global route: 1315 gcell edges over their adjusted capacity

The count is right, but it is a count of edges by direction. The report has
one entry for each gcell edge and direction on which any layer is over, and
its congestion field sums the layers. The router's own log counts each layer
apart, so it gives larger numbers for the same routes:

====================================  ===============  ===============
figure                                first route      last route (r24)
====================================  ===============  ===============
report entries (the flow's figure)    1,137            1,315
edges over on one layer               2,062            2,189
tracks over                           5,606            5,349
Metal2, Metal3, Metal4, Metal5 edges  967, 33,         1,017, 68,
                                      1,053, 9         1,029, 75
====================================  ===============  ===============

Repair took 257 tracks off the overflow but spread it over more edges.
``flow/congestion_map.tcl`` on the saved database finds the same 1,315 edges
and 5,349 tracks from the usage that the router keeps by layer in the gcell
grid. On ``build/route/wbe.odb`` itself, whose grid the detailed router has
cleared, the script routes the placement again without timing and finds
1,139 edges (2,076 on one layer, 5,702 tracks) in the same places.

Map
---

The script's table for r24, with the regions taken from the macros of the
layout (their places equal those of ``build/eco/wbe.def``). Edges are
counted by direction as the report counts them, the layer columns by layer,
and the empty rows are left out but for the pin edges:

==============================================  =====  ======  ======  ======  ======  ======
region                                          edges  Metal2  Metal3  Metal4  Metal5  tracks
==============================================  =====  ======  ======  ======  ======  ======
north band                                         62       0      16      19      29      70
channels between banks, north bank row            860     774      13     727       2   3,691
west keep-out, north bank row                     148     146       2     143       1   1,114
gap to the east column, north bank row            107      86       6      79       0     292
over the banks and their halos, north bank row     20       0      20       0       4      43
spine                                               1       0       0       0       1       1
channels between banks, south bank row             15       8       1       8       0      18
south band                                          5       0       0       1       4       5
east memory column                                 97       3      10      52      34     115
pin edges                                           0       0       0       0       0       0
total                                           1,315   1,017      68   1,029      75   5,349
==============================================  =====  ======  ======  ======  ======  ======

Usage by layer from the same grid, with the tracks that the adjustments hold
back counted as used (Metal4's capacity includes the tracks that the router
adds off its grid when it runs short)::

    layer      capacity      usage   share   edges over  tracks over
    Metal2      1397647     870373   62.3%         1017         3184
    Metal3      1600445    1058527   66.1%           68          102
    Metal4      1616318     932704   57.7%         1029         1983
    Metal5      1600445     894455   55.9%           75           80

.. figure:: ../doc/images/r24_congestion.png
   :width: 100%

   Run r24, the last global route of the route stage, drawn by
   ``flow/congestion_map.tcl`` on the eco stage's DEF with the macros
   outlined. Each mark stands for three by three gcells, in which at least one
   edge is over on that layer. Each layer has its own quarter of the mark
   (Metal2 lower left, Metal3 lower right, Metal4 upper left, Metal5 upper
   right), and the key at the lower left shows the layers' colours from
   Metal2 to Metal5.

Of the 1,315 edges, 1,135 lie in the north bank row: the three channels
between its banks, the keep-out west of bank 0 and the gap east of bank 3.
Nearly every gcell column of each channel is over on both Metal2 and Metal4
through the row's full height (y 1,066 to 1,282 um), by up to 8 tracks at
the row's south edge. Release 1.0's 183 edges were the other way round, with
169 in the south bank row and 5 in the north one. Over the banks only Metal5
runs, and it runs across, so every wire between the north band and the spine
must pass the north bank row in one of those five gaps.

Cause
-----

The placement of r24 put tap alignment and the filter's rows north of the
north bank row, although their inputs come from the bank output registers
in the spine and their outputs go back into the spine. Registers by region,
on the release-1.0 layout that the machine still holds (route stage at 183
edges, no spare cells) and on r24:

=============================  ===========  =========  ===========  =========
registers                      north band   spine      north band   spine
                               (1.0)        (1.0)      (r24)        (r24)
=============================  ===========  =========  ===========  =========
tap alignment (u_tap_align)    85           742        449          457
filter (u_bicubic)             3            503        201          479
cache (u_tex_cache)            3,692        1,158      3,147        1,606
=============================  ===========  =========  ===========  =========

The spine now holds 120 of the split multiply-add's 150 registers
(``inner_high``, ``outer_high``, ``borrow``, at x 15 to 700 um) and 1,219 of
the cache's ``queue_pixel`` registers, where release 1.0 had 815. Tap
alignment's ``raw_taps`` (228), ``upper`` (120) and ``corner_sum`` (24), and
the filter's ``row_pair`` (92) and ``far_rows`` (109), went to the north band
above banks 0 and 1 (x 30 to 630 um). Each bank read bit then crosses the row
north to them, and their results cross it south again, through the west
keep-out and the channel between banks 0 and 1, which are the worst gcells.

A scratch query traced every net on the 382 edges that are 6 or more tracks
over through its buffers to the registers at its ends. Its shares of the net
crossings on those edges:

===============================================  =====
nets                                             share
===============================================  =====
within the filter (rows to the multiply-add)     24%
within tap alignment (selects, corner sums)      20%
fill write data from the cache to the bank pins  19%
bank output registers to tap alignment           15%
tap alignment to the filter rows                 8%
scan connections                                 4%
AXI address outputs and scan outputs to pins     3%
cache tags, probe and queue                      3%
bank addresses and enables                       2%
clock trees                                      1.0%
tie cells                                        0.5%
spare cells                                      0.3%
port buffers                                     0
===============================================  =====

Over all 1,017 vertical edges over capacity in the north row's gaps the fill
write data take 22%. Their registers stood in the north band in release 1.0
as well (226 of the 240 write registers), so the growth comes from the
datapath that the spine no longer holds. The 79 spare groups, the 1,375
tie cells of the reset pins and the port buffers at the pins add under 1%
each. The placer's own routing estimate put its top 1% of gcells at 1.25 of
its target and its top 5% near 1.0 (``build/place/place.log``). Placement sets
no layer adjustment, so that estimate counts every track of Metal2 and Metal3,
of which the router holds back 30%.

Release 1.2's nets
------------------

The change's cells sit in the south band and at the spine's east end. The
APB request registers ``u_apb.req_addr`` lie along the south band (x 492 to
1,611 um, y 223 to 370 um), ``req_wdata[9]`` near x 460 um, y 189 um, and
``req_write``, ``u_regs.ack``, ``u_regs.u_req_sync.stable``, ``u_regs.irq``
and ``u_regs.rsp_rdata[9]`` together at x 1,613 to 1,700 um, y 299 to 401 um.
The frame-start net leaves ``u_seq`` at (1,994, 828) um and its buffers reach
FRAME_COUNT's registers at x 1,866 to 1,967 um, y 672 to 763 um. The nearest
spare groups are ``spare_22`` to ``spare_24`` at y 302 um, ``spare_9`` and
``spare_10`` at y 140 um, and ``spare_30`` at (2,016, 786) um. The change as
its connection step now builds it uses groups 9, 10 and 24 and touches 40
nets, whose pins span x 458 to 1,994 um and y 76 to 828 um.

No bounding box of those 40 nets, nor of the tapped nets above drawn to their
nearest group, holds a Metal2, Metal3 or Metal4 edge over capacity. The south
band has four Metal5 edges one track over (at x 1,253 to 1,534 um, y 245 to 295
um), each with free tracks on Metal3 in the same direction (usage 17 to 21 of
22 tracks in the report). Three of the 40 boxes hold one of them, and so would
the boxes from ``req_wdata[9]`` and ``req_addr[3]`` to ``req_addr[9]`` to
``spare_23``. The present routes of ``req_addr[2]`` and ``req_addr[5]`` cross
two of them. Around ``u_regs`` and ``spare_23`` no layer is above 88% of its
capacity. Near the frame-start tree only two Metal4 edges reach 94%. The review
expected the change's nets to cross the bank channels (*Sabine-WBE design
review*, T2). In r24 they cross the south band and the spine's east end only,
away from every overflowing channel, and their Metal2 and Metal3 wiring has
room.

Proposal for a later placement
------------------------------

None of this was run. Each step is judged at the first global route against
this record's table.

- Place tap alignment's input registers (``raw_taps``, ``upper``,
  ``corner_sum``, 756 in all) in the spine rows beside the bank output
  registers that feed them, before global placement, the way
  ``flow/memory_registers.tcl`` places those output registers now. A fence
  for the whole unit cost 6.46 ns of setup in r15, because the placer kept
  everything else out of it. Holding only the registers leaves the logic
  free, and the filter's rows should follow their inputs. In release 1.0
  this datapath sat in the spine and the north row carried 5 edges.
- Set ``ROUTING_ADJUSTMENTS`` in ``flow/place.tcl`` before
  ``global_placement -routability_driven``, so that the placer's congestion
  estimate sees the capacities that the router will use. Adjustments given
  to the placer can make it swell cells elsewhere, so
  ``-routability_target_rc_metric`` (0.9 or 1.0) is set with them.
- Place the 40 registers of ``m_axi_araddr`` and ``m_axi_arlen`` at their
  pins on the north edge. 31 of them stand in the spine in both releases, and
  their nets are 3% of the north row's channel crossings. Registers at the
  pins also give the outputs the most of their 3.6 ns budget.
- Leave the spare lattice, the tie fanout and the port buffers as they are,
  since none of them adds 1%.

The channels are at 66 um, the widest that the frozen outline allows (runs
r18 and r19), and the 340 um spine was the best of r16 and r17. No floorplan
change inside the outline is proposed.

Not checked
-----------

- The detailed router's wiring in the north row was not examined for detours
  or for the slack that they may cost.
- The release-1.0 comparison uses the release-1.0 layout kept on the build
  machine, which reports r21's 183 edges. That it equals r21 byte for byte
  was not checked.
- The net classes and the register counts come from scratch queries of the
  saved database, which are not in the repository. The table, the usage and
  the picture come from ``flow/congestion_map.tcl``.
- The release-1.2 check uses bounding boxes and the change's connection list
  as it stood. Its routes were not made here.
