r01: first synthesis at full size
=================================

The whole RTL, all 13 SRAMs and ``TAPS_PER_CYCLE`` = 8, synthesized at the slow
corner against an 8 ns clk_core.

Result (``build/synth/results.rpt``)::

    cells 101705
    registers 12489
    area 2480620.878      (with 1,017,518 um2 of macros)
    worst slack -2.3825

The synthesis estimate missed clk_core by 0.74 ns. The latest path ran from
``u_out_fifo.read_gray`` to its synchronizer's first stage: the crossing had no
bound yet, so it was timed as a same-clock path across domains. With the
crossings bounded by ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold`` the next synthesis met the clock with 0.11 ns to spare
by the estimate, the latest path then in the bicubic filter's horizontal sums.

Size. The cell count is near the planned 100,000, so ``TAPS_PER_CYCLE`` stays
at 8, the only value that meets the band and display rates. Flops came to
12,489 against the planned 12,500; after the 32-entry footprint queue and the
cache's pin counters the next synthesis had 14,048.

=================  ==========  ==========
figure             r01         next (r03)
=================  ==========  ==========
cells              101,705     106,511
registers          12,489      14,048
cell area (mm2)    1.463       1.568
buffers            not split   8,451
=================  ==========  ==========

Not checked in this run: placement, any hold figure, equivalence.
