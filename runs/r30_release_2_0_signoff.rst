r30: release 2.0 sign-off
=========================

r30 is the release sign-off of release 2.0. ``make signoff
SIGNOFF_FLAGS=--release TOOL_THREADS=8`` ran in a clean clone of commit
59b27ea, with an empty ``build/`` and an empty home folder, on a machine
that also ran other jobs. It rebuilt every stage from synthesis in
44 minutes and exited 0. The routed DEF is r29's byte for byte (sha256
59f43cfa...), so every figure below is also r29's. The GDS differs from r29's
only in its time stamps: KLayout's layout comparison found the geometry
identical. A first run of the same command at commit 98d7066, before the
survivor and pinned-line benches and the unit-by-unit release equivalence
were added, ended the same way in 86 minutes, with the same DEF.

Sign-off
--------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  bench        18 of 18 items passed, 97 s
    PASS  antenna      1 of 1 items passed, 169 s
    PASS  placement    3 of 3 items passed, 205 s
    PASS  parasitics   3 of 3 items passed, 216 s
    PASS  electrical   19 of 19 items passed, 218 s
    PASS  slack        42 of 42 items passed, 223 s
    PASS  corners      12 of 12 items passed, 226 s
    PASS  crossings    11 of 11 items passed, 228 s
    PASS  equiv        6 of 6 items passed, 229 s
    PASS  grid         7 of 7 items passed, 241 s
    PASS  coverage     3 of 3 items passed, 316 s
    PASS  frozen       1 of 1 items passed, 364 s
    PASS  constrained  19 of 19 items passed, 454 s
    PASS  clocks       16 of 16 items passed, 454 s
    PASS  sdc          23 of 23 items passed, 454 s
    PASS  exceptions   3 of 3 items passed, 454 s
    PASS  power        6 of 6 items passed, 710 s
    PASS  macros       19 of 19 items passed, 720 s
    PASS  ir           2 of 2 items passed, 902 s
    PASS  drc          3 of 3 items passed, 1104 s
    PASS  gatesim      24 of 24 items passed, 1108 s
    PASS  lvs          13 of 13 items passed, 1156 s
    PASS  routing      6 of 6 items passed, 1288 s
    PASS  mutants      2 of 2 items passed, 1546 s
    PASS  rtl          7 of 7 items passed, 1600 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wbe: 31 passed; not applicable: rebuilt, levels, faults

The equivalence check noted that 1,097 of its 45,030 compare points rest on
20,000 random cycles rather than a proof (filter borrow bits among them). It
passed, and the project's own equivalence proof of the routed netlist below
needs no random cycles.

The project's scripts that ``make signoff`` runs after the sign-off:

=====================================  ==========================================
script                                 result
=====================================  ==========================================
clock trees (``make reports``)         pass, insertion and skew within limits at
                                       every corner, gate enables met
hold buffers and hold slack            pass, table below
port timing against the budgets        pass
utilization and aspect                 61.96%, 1.5977, pass
worst paths                            tables below
floorplan and scan rules               0 failures
views against the GDS, release 1.2     pass, 0 pin or outline changes,
                                       2,670 port arcs moved by over 0.1 ns
scan shift                             16 of 16 chains (longest 897 flops)
four-state check                       no unknown control output or read data in
                                       65,646 samples
equivalence of the routed netlist      EQUIVALENT in 91 s
=====================================  ==========================================

Mutants with the extra benches
------------------------------

At a release the sign-off's mutant check counts the locked bench alone
(96.7% of all and 85.0% of the control mutants, survivors 7, 100, 109 and
110). ``signoff run signoff/wbe.toml --only design,bench,mutants`` on commit
8975185, with both extra benches (survivor and pinned-line), gave::

    all       100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
    control   90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)

7 fell to ``wbe_tb_survivors.test=miss_room`` and 109 to
``wbe_tb_survivors.test=abandoned_frame``. 100 and 110 survive, and
``tb/README.rst`` (Survivor bench) gives why no port can see them.

Worst paths
-----------

The five worst setup endpoints of each mode at the slow corner and hold
endpoints at the fast corner (``make worst-paths``), slack in ns:

::

    mode   check  corner   slack  start                                        unit           end                                          unit
    func   setup  slow     0.466  u_face_proj.divide[3].divisor_q[1]$_DFFE_PP_/Q u_face_proj    u_face_proj.divide_rem[4][23]$_DFFE_PP_/D    u_face_proj
    func   setup  slow     0.492  u_color.selected[25]$_DFF_P_/Q               u_color        u_color.mixed[0][12]$_DFF_P_/D               u_color
    func   setup  slow     0.507  u_bicubic.g_weight[0].w1_q[3]$_DFF_P_/Q      u_bicubic      u_bicubic.inner_high[0][2][13]$_DFF_P_/D     u_bicubic
    func   setup  slow     0.517  u_grid_interp.g_stage[6].fx_q[0]$_DFFE_PP_/Q u_grid_interp  u_grid_interp.out_dx[23]$_DFFE_PP_/D         u_grid_interp
    func   setup  slow     0.522  u_grid_interp.g_stage[6].fx_q[0]$_DFFE_PP_/Q u_grid_interp  u_grid_interp.out_weight[11]$_DFFE_PP_/D     u_grid_interp
    func   hold   fast     0.061  u_tex_cache.bank_ren[3]$_DFF_PP0_/Q          u_tex_cache    u_bank[3].u_mem.u_macro/A_REN                u_bank
    func   hold   fast     0.062  u_grid_fetch.port_wen$_DFF_PP0_/Q            u_grid_fetch   u_grid_mem.u_macro/A_WEN                     u_grid_mem
    func   hold   fast     0.062  u_tex_cache.bank_wen[2]$_DFF_PP0_/Q          u_tex_cache    u_bank[2].u_mem.u_macro/A_WEN                u_bank
    func   hold   fast     0.066  u_tex_cache.bank_men[6]$_DFF_PP0_/Q          u_tex_cache    u_bank[6].u_mem.u_macro/A_MEN                u_bank
    func   hold   fast     0.067  u_curve_interp.curve_wen[2]$_DFF_PP0_/Q      u_curve_interp u_curve[2].u_mem.u_macro/A_WEN               u_curve
    shift  setup  slow    14.175  core_rst_n                                   port           u_tex_cache.u_address_gate.u_cell/GATE       u_tex_cache
    shift  setup  slow    14.244  core_rst_n                                   port           u_tex_cache.g_set[4].u_pin_gate.u_cell/GATE  u_tex_cache
    shift  setup  slow    14.423  core_rst_n                                   port           u_tex_cache.g_set[14].u_gate.u_cell/GATE     u_tex_cache
    shift  setup  slow    14.458  core_rst_n                                   port           u_tex_cache.g_set[11].u_gate.u_cell/GATE     u_tex_cache
    shift  setup  slow    14.522  core_rst_n                                   port           u_tex_cache.g_set[13].u_gate.u_cell/GATE     u_tex_cache
    shift  hold   fast     0.061  u_tex_cache.bank_ren[3]$_DFF_PP0_/Q          u_tex_cache    u_bank[3].u_mem.u_macro/A_REN                u_bank
    shift  hold   fast     0.062  u_grid_fetch.port_wen$_DFF_PP0_/Q            u_grid_fetch   u_grid_mem.u_macro/A_WEN                     u_grid_mem
    shift  hold   fast     0.062  u_tex_cache.bank_wen[2]$_DFF_PP0_/Q          u_tex_cache    u_bank[2].u_mem.u_macro/A_WEN                u_bank
    shift  hold   fast     0.066  u_tex_cache.bank_men[6]$_DFF_PP0_/Q          u_tex_cache    u_bank[6].u_mem.u_macro/A_MEN                u_bank
    shift  hold   fast     0.067  u_curve_interp.curve_wen[2]$_DFF_PP0_/Q      u_curve_interp u_curve[2].u_mem.u_macro/A_WEN               u_curve

The worst setup path of the functional mode is one stage of the face
projection's divider. Each stage makes two restoring division steps in one
cycle, each a 24-bit compare and subtract, so the path from the divisor
register to the next stage's remainder passes 42 cells, 6.27 ns of logic at
the slow corner. The launching register sits below its stage's load gate and
takes its clock at 2.51 ns, while the capturing register takes it at
2.20 ns, which costs the path another 0.31 ns. The next four endpoints lie
in the colour matrix, the filter's first cycle and the grid interpolator's
output, all within 0.06 ns of it. In shift mode the worst setup ends at the
clock gates' enable pins from ``core_rst_n``, with 14.2 ns to spare. The worst
hold endpoints of both modes are the bank, grid and curve memories' enable
pins at the fast corner, just above the hold repair's margin of 0.05 ns.

Clock gates
-----------

Worst enable slack over the gates of each tree in the functional mode
(``build/reports/clock_trees.txt``; each gate is in ``clock_gates.txt``), ns:

::

    mode   tree      corner  gates     setup (gate)                                            hold (gate)                                       result
    func   clk_core  slow      152     0.786 u_tex_cache.u_address_gate.u_cell                0.773 u_grid_interp.g_stage_gate[5].u_gate.u_cell  pass
    func   clk_core  typ       152     2.569 u_axi_rd.g_skid_entry[0].u_gate.u_cell           0.439 u_grid_interp.g_stage_gate[5].u_gate.u_cell  pass
    func   clk_core  fast      152     2.995 u_axi_rd.g_skid_entry[0].u_gate.u_cell           0.253 u_grid_interp.g_stage_gate[5].u_gate.u_cell  pass
    func   clk_pix   slow       10    11.071 u_video.u_clock_gate.u_cell                      1.123 u_out_fifo.g_buffer_entry[3].u_gate.u_cell   pass
    func   clk_pix   typ        10    12.589 u_video.u_clock_gate.u_cell                      0.666 u_out_fifo.g_buffer_entry[3].u_gate.u_cell   pass
    func   clk_pix   fast       10    13.428 u_video.u_clock_gate.u_cell                      0.411 u_out_fifo.g_buffer_entry[3].u_gate.u_cell   pass
    func   PCLK      slow        1     9.290 u_apb.u_request_gate.u_cell                      1.323 u_apb.u_request_gate.u_cell                  pass
    func   PCLK      typ         1    10.125 u_apb.u_request_gate.u_cell                      0.789 u_apb.u_request_gate.u_cell                  pass
    func   PCLK      fast        1    10.593 u_apb.u_request_gate.u_cell                      0.484 u_apb.u_request_gate.u_cell                  pass

Hold by mode and corner
-----------------------

::

    mode   corner  buffers (um2)  share (%)  (limit)  hold WNS (ns)  result
    func   slow             9758       0.51        2          0.268  pass
    func   typ              9758       0.51        2          0.138  pass
    func   fast             9758       0.51        2          0.061  pass
    shift  slow             9758       0.51        2          0.268  pass
    shift  typ              9758       0.51        2          0.138  pass
    shift  fast             9758       0.51        2          0.061  pass
    1026 hold cells of 1026 listed remain, in 1897792 um2 of standard cells. Hold and removal checks, with each corner's own extraction.

The hold cells serve both modes at all three corners. The mean register
arrivals that the clock report prints, with their change from release 1.0,
have no limit (*Sabine-WBE specification*, Clock trees)::

    mean arrival clk_core  func_slow 2.399 ns, release 1.0 1.898 ns, change +0.501 ns
    mean arrival clk_pix   func_slow 1.869 ns, release 1.0 1.349 ns, change +0.520 ns
    mean arrival PCLK      func_slow 1.332 ns, release 1.0 1.140 ns, change +0.192 ns

Congestion at placement
-----------------------

``make congestion-map CONGESTION_STAGE=place`` on r29's placed database,
which has no gcell grid yet, routes the placement globally in its own
session. It found 16 gcell edges over their adjusted capacity (19 tracks),
15 of them in the channels between the north bank row's banks, against the
46 edges of the last global route after the tree and repair::

    region                                               edges  Metal2  Metal3  Metal4  Metal5  tracks
    pin edges                                                0       0       0       0       0       0
    north band                                               1       0       0       0       1       1
    channels between banks, north bank row                  15       7       0      11       0      18
    west keep-out, north bank row                            0       0       0       0       0       0
    gap to the east column, north bank row                   0       0       0       0       0       0
    over the banks and their halos, north bank row           0       0       0       0       0       0
    spine                                                    0       0       0       0       0       0
    channels between banks, south bank row                   0       0       0       0       0       0
    west keep-out, south bank row                            0       0       0       0       0       0
    gap to the east column, south bank row                   0       0       0       0       0       0
    over the banks and their halos, south bank row           0       0       0       0       0       0
    south band                                               0       0       0       0       0       0
    east memory column                                       0       0       0       0       0       0
    total                                                   16       7       0      11       1      19

Kit DRC with its extra rules
----------------------------

``make full-drc-run`` and ``make full-drc-maximal`` ran twice. The first
time they read r29's GDS, whose geometry KLayout's layout comparison found
equal to r30's, beside r30's first run and other jobs. The rule tables took
53 minutes on four parts. Their angle table was stopped at 31 minutes to
free memory and was run again alone (``DRC_TABLES=angle``, 21 minutes, no
violation). The maximal deck ran all 292 rules with no error in 8,453 s and
wrote its report, and KLayout 0.30.8 then crashed on exit (signal 11 while
freeing its deep shape store), so that target exited 2.

The second time they read r30's own GDS (md5 1b459c8c...) on a quieter
machine. The rule tables took 38 minutes with the same markers. The maximal
deck ran all 292 rules with no error in 7,428 s and exited 0. It runs with
eight threads but mostly on one core, and its log shows the deck line that
it has reached. Three grow-by-steps shapes of its latch-up rules take most
of its time (29 steps on the contacts, then 200 steps of 7 to 10 s on the
well ties, then three more of 29 steps). The earlier runs on r27's and r28's
GDS had been stopped after two and a half hours.

=========================  ==========  ===========================================
rule                       markers     cause
=========================  ==========  ===========================================
AFil.g                     1           no Activ fill, left to the chip
M1.j to M5.j               1 each      no metal fill
M2Fil.h to M5Fil.h         24 each     no metal fill
TM1.c, TM2.c               1 each      no top metal fill
metal1_pin_Offgrid         5,888       1,472 Metal1 pin shapes off the 5 nm grid
                                       inside the kit's SRAM views (128 in each
                                       512x32, 256 in the 256x64, 64 in each
                                       512x16, none in the two-port memory),
                                       four edges each
maximal deck, 292 rules    0
every other table rule     0
=========================  ==========  ===========================================

The off-grid shapes were counted in the kit's SRAM GDS files themselves, so
no shape of the block's own drawing is off the grid. The full DRC stays open
in ``signoff/pending``, because its density markers wait for the chip's fill
and the SRAM views are the kit's.
