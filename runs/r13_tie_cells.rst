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

Its extraction had the net whole. The sign-off read the net's name as that of
its cell, ``tie_L_HI_1``, which has no parasitics, so tie nets are now named
``tie_<pin>_net_<n>``. The connectivity report also counts every loaded net
whose driver has no or only partial parasitics; a SPEF with one net taken out
fails it.

r20 brought a second case of the same kind. Synthesis had named its tie-low
net ``scan_out[0]`` after the first port that it drove. Kept whole for its
ports, that net outlived the scan stitch with a memory's BIST input on it,
and the sign-off's structure, equivalence and RTL checks took it for the
port's net::

    fail drivers: 1 nets with drivers that can fight not listed under
         [[allow]] what = "drivers": scan_out[0]
    fail macros: 1 of 2118 macro inputs differ from the synthesised netlist:
         u_curve[1].u_mem.u_macro/A_BIST_BM[13]

Every port on a tie net now moves to a tie of its own before the split, and
the scan stitch removes it. On the release layout (r21) the structure,
equivalence, RTL and parasitics checks pass.
