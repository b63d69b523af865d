r13: tie cells by place, and the reset pins of data registers
==============================================================

r11 failed the sign-off's slew check at a register of tap alignment::

    fail slew/func/slow_1p08V_125C: 8 pins over; worst
         u_tap_align.upper[154]/RESET_B 3.207 ns (at most 2.507)

``upper`` has no reset in the RTL (``$_DFF_P_``). Every IHP flop has a reset
pin, so synthesis ties the reset pin of each register without a reset high,
and it does so from one ``sg13g2_tiehi`` for the whole block. Traced back on
the r12 netlist, ``upper[154]/RESET_B`` sat behind 14 buffers and inverters
from that one cell, and the r12 netlist held 1,898 buffers and inverters
(1,228 ``buf_1``, 513 ``inv_1``) in trees on tie nets, driving 10,197 reset
pins and 7 data inputs. Placement had built these trees to meet the fanout
limit of 8 on a net with over 10,000 loads. The core reset itself never
reached the data registers.

Fix. The tie nets are held whole through global placement, then every load
of a tie cell is grouped with its neighbours by place, eight loads a group,
and each group gets a tie cell of its own at its centre. A tie that drives a
port (the scan outputs of the RTL's stand-in) is left as it is. On r16 the
one tie-high net became 1,332 tie cells and no buffer.

The specification now states which registers each domain resets and why;
data and pipeline registers carry none.

The first version of the split (r13) ran after global placement had already
buffered the net, and grouped the six buffers that it found. One
of its new nets, ``tie_L_HI_1``, was left with only a stub of wire, and the
sign-off's parasitics check failed it::

    fail slow_1p08V_125C: 1 of 122891 loaded nets have no or partial
         parasitics (unrouted or open?): tie_L_HI_1

The project's connectivity report had passed the net, since it counts a net
without any wire as unrouted, not one whose wire misses a pin. The release
layout's sign-off run shows whether any tie net is left unrouted.
