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

Targeted fixes
--------------

We then tried to shorten only the long upper nets, after ``clock_tree_synthesis`` and before the early bank clock, and left the rest of the tree as built. Each trial rebuilt both levels from commit ccae813 with the change in ``flow/hts_ink/clock.tcl`` (``make BUILD=... THREADS=4 hts_ink-gds hts_ink-views sultana_hts-gds``, then ``make clock-slew``). The flow of ccae813 builds the same partition tree as dbe5381, which is the first row below. A net counts as long when its farthest load lies further from its driver than a set reach, measured cell to cell on the placement. Only nets between tree cells are looked at, never a net at registers.

- A: every long net (reach over 350 um) gets one new ``sg13g2_buf_16`` for each of two groups of its loads, split at the widest gap along the band and placed halfway to the farthest load, so that every load gains the same stage. A second round splits what is still long, which gave the trunk two repeaters.
- B: as A, but one round, ``sg13g2_buf_8``, and a net with a single load gets its repeater only above 550 um.
- C: as B, but a net with a single load above 550 um gets a rule of double width on Metal2 to Metal5 instead of a repeater.
- D: no new stage. The load of a single-load net over 450 um is moved halfway towards the farthest load behind it, and a net with several loads over 350 um gets a copy of its driver, fed from the same net, for its far group.
- E: as D, and the driver of the net that feeds a driver and its copy becomes ``sg13g2_buf_16``.

.. list-table:: Worst clock slew in ns (clk, both modes), flow timing of the ECO layouts
   :header-rows: 1

   * - Trial
     - Partition slew, slow / typical / fast
     - Top slew, slow / typical / fast
     - Partition setup, hold (ns)
     - Top setup, hold (ns)
     - Partition register arrival at slow (ns), mean and range
   * - tree as built
     - 0.262 / 0.205 / 0.167
     - 0.138 / 0.092 / 0.063
     - +0.220, +0.078
     - +0.689, +0.087
     - 2.161, 2.078 to 2.321
   * - A
     - 0.143 / 0.095 / 0.064
     - 0.174 (1 over) / 0.144 / 0.121
     - -0.025, +0.083
     - +0.377, +0.080
     - 2.447, 2.343 to 2.678
   * - B
     - 0.146 / 0.098 / 0.071
     - 0.142 / 0.111 / 0.095
     - +0.032, +0.100
     - +0.516, +0.110
     - 2.327, 2.222 to 2.592
   * - C
     - 0.180 (2 over) / 0.141 / 0.115
     - top stopped at global route
     - +0.062, +0.083
     - \-
     - 2.154, 2.060 to 2.368
   * - D
     - 0.163 (2 over) / 0.111 / 0.083
     - 0.141 / 0.109 / 0.088
     - +0.459, +0.083
     - +1.033, +0.079
     - 2.048, 1.840 to 2.269
   * - E
     - 0.178 (7 over) / 0.115 / 0.077
     - 0.143 / 0.119 / 0.101
     - +0.204, +0.088
     - +0.836, +0.081
     - not read

No trial meets both the limit and the partition's setup slack, so none was committed.

- A and B meet the limit in the partition, and B at the top as well. Both lose setup on the ports. The added stage sits under the knot gates (1,089 of the 2,484 registers) and the two western capture gates, so the mean clock arrival that the port budgets count from moves later, and the repeaters in the trunk make the whole tree later, which the 5% derate counts on ports without any common path to take back. In B the input path of ``contone_q[33]`` starts from a reference 0.367 ns later than its capture clock, where the tree as built had 0.234 ns, and it ends at +0.068 ns. A also made the top's own tree miss the limit (``clkbuf_6_3__f_clk/A``, 0.174 ns).
- C fails the limit, because the router went round the band's full west half with a double-width net as well (``clknet_0__00573_``, 1,084 um of wire for a load 596 um away, 0.180 ns). The partition's abstract changed with it and the top's global route ended 1 gcell edge over capacity.
- D adds no stage. The registers come 0.11 ns earlier on average, because the trunk's load now sits halfway along it, and their spread grows from 0.24 to 0.43 ns, yet setup improves at both levels. Two pairs of pins remain over the limit: the two loads of ``clknet_0__00610_`` (0.159 and 0.163 ns), where the copy of a knot gate's upper buffer now hangs on the ``sg13g2_buf_8`` right behind the gate, and the two loads of ``clknet_1_0_0_ring_clk`` (0.152 and 0.151 ns).
- E fixed those, but the larger buffer behind a knot gate (``sg13g2_slgcp_1``) slowed the gate's own output, up to 0.178 ns at ``clkbuf_0__00566_/A``. The routes also moved, and new pins came over elsewhere.

From the partition's slow report of D::

  slow func clk clkbuf_2_0__f__00610__copy/A input sg13g2_buf_16 rise 0.163
  slow func ring_clk clkbuf_2_1_0_ring_clk/A input sg13g2_buf_8 rise 0.152

The direction of D is the one to continue. A next try should enlarge only a feed driver that a buffer drives, never the root right behind a clock gate, and should keep the copy of a buffer behind a gate close enough to that root for its ``sg13g2_buf_8``. Hold was read only in the flow's own timing. Neither the sign-off command nor flat timing was run on any trial layout, and the top's ring clock was read only in the clock slew check.

Two further trials followed D on commit 374c504 with the later views and checks:

- F: as D, and a driver that gets a copy and the copy itself take the next size down, each with about half the loads. The weaker copies then missed at their own outputs (``clkbuf_2_0_0__00532__copy/X``, 0.165 ns), and 5 pins of ``clk`` and 2 of ``ring_clk`` came over, worst 0.168 ns. Partition setup +0.195 ns, top +0.699 ns.
- G: as D, and the buffer that feeds a driver and its copy takes the next size up, unless a clock gate drives it, where the pair takes the next size down instead. The ring clock pins came under the limit, but the two loads of ``clknet_0__00610_`` stayed over (0.162 and 0.154 ns), because the copy placed halfway to its far loads makes the gate-side net long whatever the sizes. Partition setup fell to +0.048 ns and the top's to +0.029 ns.

Adopted tree
------------

With the driver copies not converging, we took B, the only trial that meets the limit at both levels at every corner with positive slack, into the flow (commit 3f966eb). Its cost is setup slack on the partition's ports, not on any internal path. Rebuilt from main, the layouts gave:

.. list-table:: Sign-off layouts of commit 3f966eb
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - worst tree pin, slow (``make clock-slew``)
     - 0.146 ns
     - 0.142 ns
   * - flow setup, hold (6_eco)
     - +0.032, +0.100 ns
     - +0.516, +0.110 ns
   * - sign-off setup, hold (whole run)
     - +0.145, +0.070 ns
     - see the top's sign-off record
   * - cells
     - 22,189
     - 14,059

The flow's worst setup paths are now the scan input ``scan_in[2]`` into a knot register (+0.032 ns) and the contone input ``in_data[33]`` into ``contone_q[33]`` (+0.068 ns), both on the ports. The partition's whole sign-off run (``signoff run signoff/hts_ink.toml --record``) passed on this layout, and the pending row is gone. The setup margin on the partition's ports is thinner than before. Flat timing in every placement is the measure of it, and its figures are in *Partition budgets*.

Sign-off parasitics
-------------------

Until now the check read the flow's own extraction of each layout, while the sign-off extracts the layout itself with another engine (run record *Flat timing against sign-off*). It now reads the parasitics of each level's last whole sign-off run, the same files that flat timing reads (``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C`` in the run's ``parasitics`` folder), and it uses the flat flow's guard. If that run read another DEF than the final one, or there is no such run, the level fails before any session starts. The verdict also fails when a pin list was read on another file than the one that make named, or when a named SPEF is missing. ``CLOCK_SLEW_PARASITICS=flow`` gives the old reading for a layout that has no sign-off run yet.

We copied the release 1.0 layouts (``6_eco`` of commit bf1594f at both levels) and their sign-off runs into a build folder of our own and ran ``make clock-slew THREADS=4`` there twice, once with ``CLOCK_SLEW_PARASITICS=flow`` and once with the default. Both passed, in 12 to 14 s for both levels. Each read the same pins (33,492 in the partition and 35,862 at the top, over three corners and two modes). Both modes give the same slews, so one column stands for both.

.. list-table:: Worst slew in ns, release 1.0 layouts, flow extraction against sign-off parasitics
   :header-rows: 1

   * - Level
     - Clock
     - Flow, slow / typical / fast
     - Sign-off, slow / typical / fast
   * - ``hts_ink``
     - ``clk``
     - 0.146 / 0.098 / 0.071
     - 0.148 / 0.101 / 0.074
   * - ``hts_ink``
     - ``ring_clk``
     - 0.114 / 0.070 / 0.046
     - 0.114 / 0.071 / 0.049
   * - ``sultana_hts``
     - ``clk``
     - 0.138 / 0.092 / 0.072
     - 0.143 / 0.095 / 0.072
   * - ``sultana_hts``
     - ``ring_clk``
     - 0.094 / 0.061 / 0.042
     - 0.088 / 0.058 / 0.041

From the reports at the slow corner, sign-off parasitics::

  slow   func   clk       5417  2488    0    0.148  clkbuf_2_0__f__00605_/A (input, sg13g2_buf_8, rise)
  PASS: clock slew hts_ink, 33492 pins read, 0 over 0.150 ns, 0 faults
  slow   func   clk       5832  3505    0    0.143  clkbuf_17_2_0_clk/A (input, sg13g2_buf_8, rise)
  PASS: clock slew sultana_hts, 35862 pins read, 0 over 0.150 ns, 0 faults

Pin by pin the two readings differ by a median of about 1 ps. The partition's worst pin is the same in both and comes 2 ps closer to the limit, while the pins above 0.140 ns at the slow corner drop from 5 to 2. The top's worst pin moves to ``clkbuf_17_2_0_clk/A``, which rises from 0.105 to 0.143 ns. Its input net ``clknet_16_3_0_clk`` runs about 600 um along the spine on Metal4 to TopMetal1, and the sign-off's extraction gives it 130 fF against 90 fF in the flow's at maximum RC. The driver's output on that net (``clkbuf_16_3_0_clk/X``) moves by 32 ps, and no other pin of either level by more than 18 ps.

The test of the verdict (``tests/test_check_clock_slew.py``, 22 cases) now also sees it fail on a pin list read on other parasitics, on a list that names none and on a missing SPEF. It runs the make rule on a build folder of its own with a router that fails at once, and sees the rule stop on a sign-off run of another DEF and on a missing sign-off run, and fail on missing sign-off SPEF files.

Open
----

- The partition's setup margin at its ports fell from +0.238 ns to +0.145 ns at sign-off with the new tree. A tree that keeps the old margin and meets the limit was not found.
- On the sign-off's parasitics the partition's worst tree pin is 2 ps under the limit at the slow corner. A change to the partition's band or tree can push it over.
- ``make clock-slew`` now needs a whole sign-off run of each final layout, as flat timing does. The figures above were read on copies of the release layouts, not in a run of ``make signoff``.
