r11 and r12: memory output registers, and the ECO against sign-off
==================================================================

r10 met the sign-off in every check but ``record`` (run ``full2``: setup
+0.049 ns and hold +0.024 ns at sign-off), but the floorplan check failed it:
at the 62% core, ``u_grid_mem.read_data[63]``'s register stood 57 um from the
memory against the check's reach of 55 um (halo and four rows). The greedy
placement of the 64 registers under the grid memory sent each register that
no longer fitted at a row's right end to a new row, so the last four took a
row each.

r11. Spilled registers now fill the next row from its right end leftwards;
all 384 registers lie within the reach. The placement moved everywhere, and
the sign-off then failed (run ``full3``, stopped after timing)::

    fail setup/func/slow_1p08V_125C: -0.11651 ns, u_bicubic.w3[0][2] to
         u_bicubic.row_sum[1][1][14]; 13 of 28674 endpoints miss
    fail slew/func/slow_1p08V_125C: 8 pins over; worst
         u_tap_align.upper[154]/RESET_B 3.207 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst 307.5 fF (300)

The flow had read +0.125 ns on the same layout: its nominal extraction sees
the slow corner about 0.24 ns better than the sign-off, whose maximum RC
takes 1.12 times the capacitance, and sees less slew on the long reset nets.

r12. The ECO now repairs setup against a 0.5 ns margin, and slew and
capacitance with 30% and 15% margins. The electrical check passes. Setup
improved to -0.033 ns on 6 endpoints, all into tap alignment's output
registers, where the ECO (at +0.364 ns by its own timing) sees nothing left
to repair. The miss stands in ``signoff/pending``.

The ECO's hold-cell list also counted every fill cell as a hold cell (59% of
the cell area) because it was written after the fill went back; it is now
written right after hold repair.

==============================  =========  =========  =========
figure                          r10        r11        r12
==============================  =========  =========  =========
memory registers within reach   383/384    384/384    384/384
setup WNS, flow (ns)            +0.279     +0.125     +0.364
setup WNS, sign-off (ns)        +0.049     -0.117     -0.033
sign-off electrical             pass       11 pins    pass
hold WNS, fast (ns)             +0.050     +0.051     +0.051
hold cells (um2, share)         3,358      5,057      5,086, 0.26%
clk_core insertion, slow (ns)   2.75       2.90       2.91
clk_core skew, slow (ns)        0.49       0.57       0.57
==============================  =========  =========  =========

Open: the flow's extraction does not match the sign-off's maximum RC, so the
flow cannot close the last setup paths by itself; a flow corner with the
sign-off's capacitance scaling is the next step. The clock tree moved to
2.91 ns of insertion and 0.57 ns of skew, close to the 3.0 and 0.6 ns limits.

Sign-off on r12 (run ``full4``, ``signoff run signoff/wbe.toml --record``)::

    OPEN  slack        41 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF OPEN wbe (not signed off): 28 passed; open: slack

Its figures: setup -0.033 ns (func, slow), hold +0.038 ns (fast), clock
latency 3.05 ns and skew 0.597 ns, IR drop 0.13% at 88.3 mW. The kit's extra
DRC rules were left out (``[decks] extra_rules = false``). ``runs/signoff.csv``
holds this run's figures, written by the sign-off command's ``--record``.
