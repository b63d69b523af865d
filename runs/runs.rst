Runs
====

One row a run that decided something. WNS and TNS are clk_core setup at the
slow corner (1.08 V, 125 C) with 5% OCV and the full uncertainty; hold is the
worst hold slack over modes and corners where it was measured. Area is the
standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - area (mm2)
   * - r01 first synthesis
     - RTL of 8329483
     - synthesis
     - -0.74 (estimate)
     - n/a
     - not run
     - n/a
     - n/a
     - 101,705
     - 1.463
   * - r02 placement, 140 um spine
     - RTL before e0a28f3
     - placement
     - -1.36
     - -9.1
     - not run
     - not run
     - n/a
     - not kept
     - not kept
   * - r03 placement, 300 um spine, memory registers held
     - e0a28f3
     - placement
     - +0.518
     - 0
     - -0.57 (trial global route, before the tree)
     - 0 (trial global route)
     - n/a
     - 106,511 synthesized
     - 1.568 synthesized, 1.692 with scan
   * - r04 clock tree trials
     - before 0a32c71
     - cts
     - +0.45
     - 0
     - -0.51 (before hold repair)
     - not run
     - n/a
     - not kept
     - not kept
   * - r05 global route, Metal2 0.5, Metal3 0.4
     - before 0a32c71
     - global route
     - -0.865
     - -2.35
     - +0.001 slow, -0.010 fast
     - 381 edges
     - n/a
     - not kept
     - not kept
   * - r06 first detailed route
     - before 0a32c71
     - eco
     - +0.531
     - 0
     - +0.046 (fast)
     - 29 edges, free tracks
     - 0
     - not kept
     - 1.90
   * - r07 memory output registers beside their pins
     - before 0a32c71
     - eco
     - +0.653
     - 0
     - +0.044 (fast)
     - 1 edge
     - 0
     - not kept
     - 1.90
   * - r09 port buffers kept after repair
     - 0a32c71
     - eco, GDS, views
     - +0.555
     - 0
     - +0.043 (fast)
     - 24 edges, free tracks
     - 0
     - not kept
     - 1.899
   * - r10 core sized for the routed cell area
     - c61cb1e
     - eco, GDS, views
     - +0.279
     - 0
     - +0.050 (fast)
     - 812 edges over the adjusted capacity, free tracks
     - 0
     - 124,751 placed
     - 1.923
   * - r11 memory output registers fill spilled rows from the right
     - 19c2394
     - eco, GDS, views, sign-off (stopped)
     - +0.125 flow, -0.117 sign-off
     - -0.75 sign-off
     - +0.051 (fast)
     - 1,272 edges over the adjusted capacity, free tracks
     - 0
     - 124,622 placed
     - 1.929
   * - r12 ECO against sign-off margins
     - 02875d2
     - eco, GDS, views, sign-off
     - +0.364 flow, -0.033 sign-off
     - -0.14 sign-off
     - +0.051 (fast)
     - as r11
     - 0
     - 124,625 placed
     - 1.930
   * - r13 sign-off parasitics in the flow, root muxes at the sinks' centre, 120 um leaf clusters
     - before 9a75ab9
     - eco, sign-off timing
     - +0.129 flow, +0.131 sign-off
     - 0
     - +0.058 (fast)
     - 1,558 edges over the adjusted capacity
     - 0
     - not kept
     - not kept
   * - r14 60 um channels (die 1.4% over the outline)
     - before bcd1cdc
     - global route
     - not kept
     - not kept
     - not run
     - 527 edges
     - n/a
     - not kept
     - not kept
   * - r15 tap alignment held in the spine by a region
     - before bcd1cdc
     - placement, stopped
     - -6.46
     - -1,125
     - not run
     - not run
     - n/a
     - not kept
     - not kept
   * - r16 60 um channels, 340 um spine (die over the outline)
     - before bcd1cdc
     - detailed route
     - +0.290
     - 0
     - +0.014 (fast)
     - 121 edges
     - 0
     - not kept
     - not kept
   * - r17 380 um spine (die over the outline)
     - before bcd1cdc
     - global route, stopped
     - not kept
     - not kept
     - not run
     - 2,094 edges, stopped
     - n/a
     - not kept
     - not kept
   * - r18 60 um channels at the frozen outline
     - a4894d2
     - eco, GDS
     - +0.099 flow
     - 0
     - +0.058 (fast)
     - 911 edges
     - 0
     - not kept
     - not kept
   * - r19 66 um channels
     - before 87f8119
     - global route
     - not kept
     - not kept
     - not run
     - 283 edges
     - n/a
     - not kept
     - not kept
   * - r20 66 um channels, tie nets named apart
     - 87f8119
     - eco, GDS, sign-off timing and layout checks
     - +0.069 flow, +0.069 sign-off
     - 0
     - +0.053 (fast)
     - 283 edges
     - 0
     - 123,336 placed
     - 1.904
   * - r21 release 1.0: tie cells of the scan outputs apart
     - ad8dda0
     - eco, GDS, views, full sign-off (PASS)
     - +0.106 flow, +0.109 sign-off
     - 0
     - +0.057 (fast)
     - 183 edges
     - 0
     - 122,219 placed
     - 1.904
   * - r22 release 1.1 RTL (filter over two cycles, corner sum registered, resets), fixed outline
     - 96b6d1b
     - eco, GDS, sign-off slack and clocks
     - +0.311 sign-off
     - 0
     - +0.054 (fast)
     - not kept
     - 0
     - 121,534 placed
     - 1.898
   * - r23 spare cells on release 1.0's netlist, pitches of 150 to 170 um
     - spare cells before 36e05cf
     - eco, GDS, sign-off checks of the spares
     - +0.061 flow, +0.062 sign-off
     - 0
     - +0.043 (fast)
     - 434 edges
     - 0
     - not kept
     - not kept
   * - r24 release 1.1: r22 with spare cells, clock tree trials and port buffers at the pins
     - 88ea930
     - eco, GDS, views, full sign-off
     - +0.159 flow, +0.159 sign-off
     - 0
     - +0.041 (fast)
     - 1,315 edges
     - 0
     - 122,485 placed
     - 1.909
   * - r25 release 1.2: frame interrupt from spare cells on r24, metal only
     - 8fd6326 with the eco/ patches
     - change routed, GDS, views, full sign-off of ``wbe_eco``
     - +0.159 flow, +0.159 sign-off
     - 0
     - +0.041 (fast)
     - not run (43 nets routed alone)
     - 0
     - 122,485 placed, 19 spares used
     - 1.909

   * - r26 release 2.0: first gated layout, trial outline from the estimate
     - RTL of ab78393, floorplan scripts uncommitted
     - eco; sign-off power only
     - not kept
     - not kept
     - not kept
     - 17 edges
     - 0
     - 1.919 mm2 of cells, outline derived from it
     - 1.919
   * - r27 release 2.0: fixed outline, gates at their registers, balanced chains
     - 311e8e3
     - eco, GDS, views, full sign-off (rtl and record failed)
     - +0.604 flow, +0.606 sign-off
     - 0
     - +0.048 (fast)
     - 76 edges
     - 0
     - 119,092 placed
     - 1.896
   * - r28 release 2.0: arrays declared packed
     - 41bbc3c
     - eco, GDS; sign-off bench failed in its simulator
     - +0.648 flow
     - 0
     - +0.060 (fast)
     - 65 edges
     - 0
     - not kept
     - not kept
   * - r29 release 2.0: entries' registers in their own blocks
     - b228d00
     - eco, GDS, views, full sign-off (exceptions failed, passed alone after the fix)
     - +0.466 flow, +0.466 sign-off
     - 0
     - +0.061 (fast)
     - 46 edges
     - 0
     - 119,527 placed
     - 1.898
   * - r30 release sign-off, a clean rebuild of r29
     - 59b27ea
     - full sign-off with ``--release`` (SIGNOFF PASS), every project script passed
     - +0.466 flow, +0.466 sign-off
     - 0
     - +0.061 (fast)
     - 46 edges
     - 0
     - 119,527 placed
     - 1.898
   * - r31 release 2.0 at 7.0 ns
     - 32d3c7f
     - ECO stage (routed); sign-off slack only
     - -0.277 flow, -0.274 sign-off (memory DOUT registers only)
     - -31.9
     - +0.055 (fast)
     - 94 edges
     - 0
     - not counted
     - 1.920
   * - r32 memory clocks and 68 gates moved up the built tree
     - 32d3c7f and a trial script
     - ECO stage
     - -0.341 flow; skew 1.197 ns, insertion 3.008 ns
     - -10.6
     - +0.083 (fast)
     - 75 edges
     - 0
     - not counted
     - 1.933
   * - r33 memory leads built as skew by the tree builder
     - 32d3c7f and a trial script
     - ECO stage
     - -0.444 flow
     - -47.1
     - +0.061 (fast)
     - 110 edges
     - 0
     - not counted
     - 1.961
   * - r34 memory clocks alone moved up the tree
     - 32d3c7f and flow/memory_clocks.tcl at a lead of 0.45 ns
     - ECO stage
     - -0.070 flow; skew 0.924 ns
     - -0.9
     - +0.075 (fast)
     - 86 edges
     - 0
     - not counted
     - 1.903
   * - r35 builder skew limit 0.10 ns, memory clocks up the tree
     - a trial script, not kept
     - ECO stage
     - -0.246 flow; window 0.781 ns
     - -6.1
     - +0.054 (fast)
     - not read
     - 0
     - not counted
     - 1.920
   * - r37 memory clocks on taps, lead 0.45 ns
     - the tap step in trial form, later 471f464
     - ECO stage; sign-off slack and clocks
     - -0.010 flow, -0.005 sign-off; window 0.850 ns
     - -0.05
     - +0.065 (fast)
     - not read
     - 0
     - not counted
     - 1.909
   * - r40 taps and gated subtrees moved on global routes
     - 471f464
     - ECO stage
     - +0.014 flow; window 0.835 ns
     - 0
     - +0.079 (fast)
     - not read
     - 0
     - not counted
     - 1.912
   * - r43 with the texel cache's registered enables
     - f171b50
     - ECO stage
     - -0.996 flow; skew 1.56 ns
     - -
     - +0.084 (fast)
     - not read
     - 0
     - not counted
     - 1.975
   * - r44 gate moves dropped, cache enables kept
     - f171b50 and the flow of bb176a0
     - ECO stage, views
     - +0.029 flow; over the cell budget
     - 0
     - +0.082 (fast)
     - not read
     - 0
     - not counted
     - 1.953
   * - r45 release 3.0 layout
     - bb176a0 (clean clone: same DEF)
     - full sign-off with --record (SIGNOFF PASS)
     - +0.079 flow, +0.083 sign-off; window 0.767 ns
     - 0
     - +0.042 (shift, fast)
     - 51 edges
     - 0
     - 120,944 placed
     - 1.904
   * - r46 DOUT registers on a tap of their memory's own
     - trial files before b057fdd (the record says what they did)
     - clock trees (stopped)
     - window about 0.65 ns on the tree's estimate
     - not read
     - not read
     - not read
     - n/a
     - not counted
     - not read
   * - r47 a feeder, DOUT registers at the late end
     - trial files before b057fdd
     - ECO stage
     - +0.139 flow; window 0.616 ns
     - 0
     - +0.058 (fast)
     - 53 edges
     - 0
     - not counted
     - 1.936
   * - r48 alignment on the routes by feeder and tap
     - trial files before b057fdd
     - ECO stage
     - +0.138 flow; window 0.588 ns
     - 0
     - +0.074 (fast)
     - 75 edges
     - 0
     - not counted
     - 1.936
   * - r49 middle sizes, shorter lead
     - trial files before b057fdd
     - ECO stage
     - +0.134 flow; window 0.599 ns; over the cell budget
     - 0
     - +0.062 (fast)
     - 33 edges
     - 0
     - not counted
     - 1.952
   * - r50 strong tap, feeder alone
     - trial files before b057fdd
     - ECO stage
     - +0.133 flow; window 0.604 ns; over the cell budget
     - 0
     - +0.058 (fast)
     - 21 edges
     - 0
     - not counted
     - 1.949
   * - r51 delay buffer, ECO twice
     - trial files before b057fdd
     - ECO stage
     - +0.134 flow; window 0.567 ns; over the cell budget
     - 0
     - +0.061 (fast)
     - 31 edges
     - 0
     - not counted
     - 1.948
   * - r52 setup repair on failing paths alone
     - b057fdd (flow) and d19c598 (router hooks)
     - GDS; release run stopped (a buffer and its net shared a name)
     - +0.050 flow; window 0.579 ns
     - 0
     - +0.073 (fast)
     - 42 edges
     - 0
     - 122,884 placed
     - 1.917
   * - r53 no alignment on global routes, margin 0.10 ns
     - trial files after b057fdd
     - ECO stage
     - +0.049 flow; window 0.590 ns
     - 0
     - +0.073 (fast)
     - 49 edges
     - 0
     - not counted
     - 1.947
   * - r54 release 3.0 layout (r52 with the nets named apart)
     - 011fc82
     - full sign-off with --record (SIGNOFF PASS), release run
     - +0.050 flow, +0.051 sign-off; window 0.579 ns
     - 0
     - +0.073 (fast)
     - 42 edges
     - 0
     - 122,884 placed
     - 1.917
   * - r55 release 3.1 layout (seven defects mended)
     - 74ee220
     - full sign-off with --record (SIGNOFF PASS), release run
     - +0.047 flow and sign-off; window 0.532 ns
     - 0
     - +0.074 (fast)
     - 85 edges
     - 0
     - 123,379 placed
     - 1.928
   * - r56 release 3.2 RTL, from synthesis
     - 434d6a4
     - ECO (second pass took its repair back, 1,468 nets routed again)
     - -0.044 flow
     - -0.271
     - +0.068 (fast)
     - 106 edges
     - 0
     - not kept
     - 1.952 (flow, about)
   * - r57 ECO's second pass against 0 ns
     - 83a9ada
     - full sign-off with --record (SIGNOFF FAIL: cell area, utilization)
     - +0.032 flow and sign-off
     - 0
     - +0.068 (fast)
     - 106 edges
     - 0
     - 124,747 placed
     - 1.952
   * - r58 tree at the least trial area (160 um)
     - 83a9ada and tree selection
     - ECO (buffering step +1.2% of the cells)
     - +0.004 flow
     - 0
     - +0.062 (fast)
     - 113 edges
     - 0
     - not kept
     - 1.978 (flow, about)
   * - r59 ECO a few cells at a time
     - r58 and ECO -few_cells
     - ECO
     - -0.015 flow
     - -0.042
     - +0.062 (fast)
     - 113 edges
     - 0
     - not kept
     - 1.943 (flow, about)
   * - r60 release 3.2 layout (tag compare fields on the free clock)
     - 22038a1
     - full sign-off with --record (SIGNOFF PASS), release run
     - +0.051 flow, +0.053 sign-off; window 0.525 ns
     - 0
     - +0.059 (fast)
     - 93 edges
     - 0
     - 123,529 placed
     - 1.932

Records: ``r01_first_synthesis.rst``, ``r02_r03_placement.rst``,
``r04_r09_clock_tree_and_route.rst``, ``r10_utilization.rst``,
``r11_r12_memory_registers_and_eco.rst``, ``r13_signoff_parasitics.rst``,
``r13_clock_trees.rst``, ``r13_tie_cells.rst``, ``r14_r19_congestion.rst``,
``r21_release.rst``, ``r23_spare_cells.rst``, ``r24_release_1_1.rst``,
``r24_congestion.rst``, ``r25_release_1_2.rst``, ``r26_r29_release_2_0.rst``,
``r30_release_2_0_signoff.rst``, ``r31_r45_release_3_0.rst``,
``r46_r54_release_3_0_window.rst``, ``r55_release_3_1.rst``,
``r56_r60_release_3_2.rst``.
