trial-14: repeaters on the top's SRAM clock branch
==================================================

Signoff-4 left one slew miss at the top, 0.933 ns at clkbuf_sram_RM_IHPSG13_1P_256x64_c2_bm_bist6472/A.
The top's SRAM branch had one sg13g2_buf_16 at the clk pin (x = 2,817 um) driving both SRAMs'
local buffers at the strip's two ends, 2.4 mm to the west and 1.6 mm to the east, over 0.81 pF
of wire. The tree script now puts a sg13g2_buf_16 halfway along the branch to each SRAM that lies
beyond 1,200 um of the clk pin. The partition's SRAMs beyond that reach already share a buffer of
their own, so only the top changes.

The trial ran the tree stage alone on signoff-4's placed top (4 threads, scratch folder), and the
branch was read with placement estimates at slow, as the stage leaves it:

.. list-table::
   :header-rows: 1

   * - Pin
     - signoff-4 tree
     - trial-14 tree
   * - clkbuf_sram_..._256x32_..6471/A (east)
     - 0.422 ns
     - 0.111 ns
   * - clkbuf_sram_..._256x64_..6472/A (west)
     - 0.642 ns
     - 0.180 ns
   * - repeater inputs
     - none
     - 0.188 and 0.236 ns
   * - SRAM clock advance (u_route, u_stats)
     - 0.898, 0.711 ns
     - 0.910, 0.778 ns

Tree figures otherwise match signoff-4's (insertion 2.978 ns mean, skew 0.272 ns, hold +0.048 ns
at fast). The routed result and sign-off are not run; the next full build carries the change.
