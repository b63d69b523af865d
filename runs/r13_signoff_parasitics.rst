r13: the flow times the routed layout on the sign-off's parasitics
==================================================================

The frozen layout of r12 ended the sign-off with one miss, setup at the slow
corner, while the flow read +0.364 ns on the same paths::

    fail setup/func/slow_1p08V_125C: -0.033 ns on 6 of 28674 endpoints,
         u_tap_align.upper[31] to u_tap_align.tp_taps[9]

Cause. The sign-off extracts the layout with OpenROAD's extractor and the
kit's nominal rules file, then times the slow corner with 1.12 times that
capacitance and the fast corner with 0.88 times (its SPEF headers carry the
factor in ``*C_UNIT``). The flow extracted with the router's own extractor,
which reads a median 8% more capacitance per net than OpenROAD's on the same layout
(from equal at the 95th percentile to 29% more at the 5th), and used that one file at every
corner. Timed by the router on the sign-off's own slow SPEF, the r12 layout
read -0.0338 ns on the same endpoint, so the timers agree and the parasitics
made the whole difference.

Fix. The route and ECO stages now write the DEF, extract it with OpenROAD
exactly as the sign-off does, and write a copy of the SPEF for each corner
with the sign-off's scaling. Every later script (ECO, stage reports, clock,
hold and port reports, views) reads each corner's copy into that corner's
scenes. ``make correlation`` times the sign-off's 20 worst setup and 20 worst
hold endpoints of each mode and corner again in the flow.

On the r13 layout, against a sign-off run of its timing (``--only
slack,clocks,electrical,parasitics,corners``):

======  =======  ==========================  =====================
mode    corner   largest difference, setup   largest difference, hold
======  =======  ==========================  =====================
func    slow     1.1 ps                      0.7 ps
func    typ      42.5 ps                     0.4 ps
func    fast     32.8 ps                     0.3 ps
shift   slow     38.6 ps                     0.7 ps
shift   typ      9.8 ps                      0.4 ps
shift   fast     11.5 ps                     0.3 ps
======  =======  ==========================  =====================

The setup differences over 20 ps are on paths from ports (``u_axi_rd``
input registers) and on scan-enable pins, with 1.7 ns and more of slack.
Their budgets count from the mean register clock arrival, which the
constraints computed before the parasitics were read. The scene set-up now
reads the constraints again once each corner has its parasitics.

The ECO margins that stood in for the old difference (0.5 ns setup, 30% slew,
15% capacitance) fall to 0.05 ns, 5% and 5%. Sign-off's setup on r13 was
+0.131 ns against +0.129 ns in the flow, and the pending row for the slow
corner's setup had nothing left to cover.

Not settled here: one slew miss (a detoured wire, see the congestion record)
and one tie net without parasitics (see the tie cell record) failed the same
sign-off run.
