Clock slew on the final layouts
===============================

We measured the slew at every pin of both clock trees on the sign-off layouts (``6_eco`` at both levels) of commit dbe5381, with ``make clock-slew``. Each level was read in one session per corner on its own extraction, in both modes, and held to the design's limit of 150 ps (*Timing constraints*, *Clock slew*). The layouts were built from a clean export of that commit in a build folder of our own, and their flow summaries and clock reports match the integrator's current layouts figure for figure. Both modes read the same slews at every pin, so one column stands for both below.

Result
------

The top passes. The partition fails at all three corners, on 11 buffer inputs at the slow corner, 6 at typical and 2 at fast. Its register and SRAM clock pins stay at 109 ps or less at the slow corner and 69 ps at typical, which is why the sign-off's own bar, taken on register pins at the typical corner, passes on the same layout.

.. list-table:: Worst slew in ns, tree as built at dbe5381
   :header-rows: 1

   * - Level
     - Clock
     - Pins a mode
     - Slow
     - Typical
     - Fast
   * - ``hts_ink``
     - ``clk``
     - 5,319
     - 0.262 (11 over)
     - 0.205 (6 over)
     - 0.167 (2 over)
   * - ``hts_ink``
     - ``ring_clk``
     - 155
     - 0.130
     - 0.099
     - 0.079
   * - ``sultana_hts``
     - ``clk``
     - 5,736
     - 0.138
     - 0.092
     - 0.063
   * - ``sultana_hts``
     - ``ring_clk``
     - 129
     - 0.129
     - 0.100
     - 0.082

From the partition's report at the slow corner::

  slow func clk clkbuf_3_0__f__00590_/A input sg13g2_buf_2 rise 0.262 fall 0.254
  slow func clk clkbuf_leaf_0__00610_/A input sg13g2_buf_2 rise 0.206 fall 0.199
  slow func clk clkbuf_1_0_0_clk/A input sg13g2_buf_8 rise 0.167 fall 0.162
  slow func clk clkbuf_2_0_0__00510_/A input sg13g2_buf_16 rise 0.162 fall 0.157
  FAIL: clock slew hts_ink, 32844 pins read, 38 over 0.150 ns, 0 faults

Cause
-----

Every pin over the limit is the far input on a long net of an upper tree level. The buffer sizes are not the cause, because each of these nets is already driven by ``sg13g2_buf_16`` and leaves it at 0.08 to 0.15 ns. The wire itself is. The registers of one knot gate (``u_knots.g_curve[*].g_knot[*]``) sit with their lanes beside all four banks, so a gated branch spans about 900 um of the band:

- ``clknet_2_0_0__00590_``: 1,596 um of wire to 5 loads, the farthest 437 um from the driver, 0.145 ns out and 0.262 ns at the far input.
- ``clknet_2_0__f__00610_``: 1,026 um to 7 loads, the farthest 628 um away, 0.205 ns.
- ``clknet_0_clk``, the trunk from the root across the band: 910 um to one load 876 um away, 0.167 ns.
- ``clknet_0__00510_``: 833 um to one load 565 um away, 0.162 ns.

The tree builder aims at 120 ps on placement estimates, and at the clock tree stage the flow's report read 0.139 ns as the worst pin of the partition. Routed and extracted, the same tree reads 0.262 ns.

Trial fix
---------

We bounded the distance between tree cells in the partition's tree (``-distance_between_buffers`` of the tree builder) and rebuilt both levels in our own folder (``make BUILD=... THREADS=4 hts_ink-gds hts_ink-views sultana_hts-gds``). A first round on commit a8c7798, before the partition had its ECO round, chose the length:

.. list-table::
   :header-rows: 1

   * - Change to the partition's tree
     - Worst slew, slow (ns)
     - Setup (ns)
     - Hold (ns)
   * - none
     - 0.261
     - +0.238
     - +0.031
   * - ``repair_clock_nets -max_wire_length 400`` after the tree
     - 0.206
     - +0.272
     - +0.016
   * - 500 um between tree cells
     - 0.172
     - +0.048
     - +0.072
   * - 400 um between tree cells
     - 0.143
     - +0.191
     - +0.039

The repair after the tree left one branch at 0.206 ns and more than doubled the register spread (0.24 to 0.55 ns), so only the bounded tree was carried on. On dbe5381 it gives:

.. list-table:: Before and after, sign-off layouts, flow timing
   :header-rows: 1

   * - Figure
     - dbe5381
     - 400 um between tree cells
   * - partition worst clock slew, slow / typical / fast (ns)
     - 0.262 / 0.205 / 0.167
     - 0.143 / 0.102 / 0.078
   * - top worst clock slew, slow / typical / fast (ns)
     - 0.138 / 0.100 / 0.082
     - 0.140 / 0.093 / 0.068
   * - partition setup WNS, hold WNS (ns)
     - +0.220, +0.078
     - +0.085, +0.088
   * - top setup WNS, hold WNS (ns)
     - +0.689, +0.087
     - +1.029, +0.081
   * - partition register insertion at slow (ns), spread
     - 2.08 to 2.32, 0.243
     - 2.42 to 2.62, 0.199
   * - partition cells
     - 22,195
     - 22,651
   * - router violations, TNS
     - 0, 0 at both levels
     - 0, 0 at both levels

The bounded tree meets the limit at both levels and every corner, but the partition loses 135 ps of setup slack. Its worst path becomes the bank address (``x_q[8]`` to bank 0), because the early bank clock that the clock script builds loses most of its lead at bank 1 (0.173 to 0.038 ns) and the longer insertion counts more of the 5% derate. The output ports fall from +0.238 to +0.103 ns with it. We did not commit the change, since it trades the partition's timing for the limit.

Open
----

- The partition misses the limit on the sign-off layout. ``hts_ink/clock-slew`` stands in the pending list with its figure, so ``make clock-slew`` reports it as pending.
- A narrower fix is still to be tried: buffer only the few long branches of the knot gates and the trunk, and keep the early bank clock as it is built now.
- Neither the sign-off command nor flat timing was run on the trial layouts. The comparison rests on the flow's own extraction and timing.
