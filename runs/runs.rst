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

Records: ``r01_first_synthesis.rst``, ``r02_r03_placement.rst``.
