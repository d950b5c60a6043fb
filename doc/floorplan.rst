Top floorplan
=============

The top ``sultana_hts`` is an L around the head-data formatter, which sits in the notch at the northeast. The die is given to the floorplan as a polygon with six corners, and the rows and the power grid are clipped to it. A bounding box would cover the notch, so it is never used as the die.

Layout
------

The four partitions are found by their master and placed in fixed slots. Their size comes from the partition's abstract, 1620.48 by 687.96 um in the current build.

================ ================================ ===========
Instance         Slot                             Orientation
================ ================================ ===========
``u_ink_m``      west arm, southwest corner       MY
``u_ink_c``      west arm, north of the band      MY
``u_ink_y``      south arm, east of the spine     R0
``u_ink_k``      south arm, east of the channel   R0
================ ================================ ===========

The top's own cells may only use four regions, and hard placement blockages cover the partitions:

- The ingress band lies between ``u_ink_m`` and ``u_ink_c``. It takes the contone from the west edge to the spine.
- The spine runs along the east side of the west arm, from the south edge to the top of the arm.
- The channel lies between ``u_ink_y`` and ``u_ink_k``, where ``u_ink_k`` has its pins.
- The egress strip runs along the north edge of the south arm, under the notch.

The core is the L of the partitions and the regions. The die adds 4.80 um (ten sites) on the west and east and 3.78 um (one row) on the south and north, so that rails and straps stay clear of the pins on the die edge.

Region sizes
------------

We sized the band, the spine and the channel by the wires that cross them, and gave the strip the rest of the area that the first synthesis needs at 68%. The top's own logic came to 8,667 cells and 3,555 registers. With every flip-flop swapped for its scan twin, it covers 280,080 um2.

- Band. Its west edge holds 170 pins (``in_data``, ``in_valid``, ``in_ready``), one per 0.42 um track, alternating between Metal3 and Metal5. They span 71.4 um, so we took 21 rows (79.38 um). The band then has 189 tracks a layer for the 170 contone signals that run along it.
- Spine. By the plan's count, its busiest cut carries about 330 upright signals. At 0.48 um on Metal2 and Metal4 that is 79 um of tracks, so we took 209 sites (100.32 um), which uses 79% of them.
- Channel. About 130 of ``u_ink_k``'s signals run down it on Metal2 and Metal4. We took 83 sites (39.84 um), under the 40 um limit, which uses 78% of the 166 tracks.
- Strip. At 68% the cells need 411,900 um2. The band (128,634 um2), the spine (145,996 um2) and the channel (27,408 um2) leave 109,850 um2 over the strip's length of 3,280.80 um, which is 33.5 um. We took 9 rows (34.02 um). Its 162 tracks on Metal3 and Metal5 carry ``u_ink_k``'s buses at 80%.

================ ==================== ============ ====================
Region           Size (um)            Free (um2)   Basis
================ ==================== ============ ====================
band             1620.48 x 79.38      128,634      contone pins
spine            100.32 x 1455.30     145,996      upright signals
channel          39.84 x 687.96       27,408       ``u_ink_k`` signals
strip            3280.80 x 34.02      111,613      cell area at 68%
all regions                           413,651      67.7% utilization
================ ==================== ============ ====================

The L is then 5011.20 by 1462.86 um, with its inner corner at (1730.40, 729.54). It covers 4.925 mm2, against the limit of 7.0 mm2. Its bounding box would cover 7.33 mm2.

Pins
----

Every pin is 0.72 um long and touches the die edge. Bus bits go in ascending order after the single-bit ports.

============ =============================================== ============================== ============== =======
Group        Ports                                           Edge                           Layers         Pitch
============ =============================================== ============================== ============== =======
contone      ``in_valid``, ``in_ready``, ``in_data``         west, centred on the band      Metal3, Metal5 0.42 um
drop codes   ``out_valid``, ``out_ready``, ``out_data``      notch edge, from 4.8 um east   Metal2, Metal4 0.96 um
                                                             of the inner corner
foot         clocks, resets, ring, ``scan_en``,              south, centred on the spine    Metal2, Metal4 0.96 um
             ``test_mode``, ``scan_in``, ``scan_out``
============ =============================================== ============================== ============== =======

Power grid
----------

TopMetal2 carries the chip's straps across the whole L. They are 10 um wide, with 10 um between the VDD and VSS strap of a pair and a pair every 60.48 um (sixteen rows). One pair lies inside the strip, because a region that one net cannot reach from above gets narrow repair straps, which would break the 5 um spacing that wide TopMetal2 lines need over 50 um (the kit's TM2.bR). The partitions are reached from these straps by vias onto their TopMetal1 pins, and by nothing else.

The top's own regions have Metal1 rails, TopMetal1 straps of 2.2 um every 40 um (one pair centred in the channel) and Metal5 straps of 1.6 um every 30.24 um, placed midway between rails so that the stacked vias from the rails are not blocked. TopMetal1 is closed over the partitions while the grid is built, so that the top's straps stay in its regions. The closures stop 1.5 um inside each partition, so the rail on a partition's edge still gets its vias, and the top's straps stay 2 um clear of the partition's own TopMetal1.

Scan
----

The top's flip-flops head each chain. Each chain runs from ``scan_in[i]`` through the top's own flip-flops of its clock into ``u_ink_c``, then through ``u_ink_m``, ``u_ink_y`` and ``u_ink_k`` to ``scan_out[i]``. Chains 0 to 3 are on ``clk`` and chain 4 on ``ring_clk``.

Floorplan check
---------------

``scripts/check_floorplan.py`` reads a level's floorplan and placed DEFs with the LEFs and the flow settings, and prints one line per check. It holds the layout to these rules:

- The top's die has six corners, is rectilinear, leaves the northeast notch open and covers at most 7.0 mm2.
- The west arm's partitions are in MY and the south arm's in R0. The partition's north banks are in R0 and its south banks in MX.
- The channel is at most 40 um wide.
- The synthesized cells fill 68% of the top's regions and 62% of the partition's free area, each within 2 points. Each region of the top is within 10 points of 68%, counting the synthesized cells where placement put them.
- Every top cell lies in a region, and every partition is under a hard blockage.
- Pins are on the edges above. The partition's signal pins are on the band's west edge, on Metal3 and Metal5.
- No signal pin, wire or flow setting goes above TopMetal1 at the top or Metal5 in the partition.
- No two TopMetal2 lines are closer than 5 um where one is wider than 5 um and they run side by side for over 50 um.
- Every chain of the flow settings runs from its ``scan_in`` port to its ``scan_out`` port.

A hand-made top in ``tests/cases/floorplan_bad_top.def`` breaks most of these rules, and ``tests/test_check_floorplan.py`` expects the check to reject it.

First results
-------------

These figures come from the top's flow at four threads, on the partition's abstract and timing model written from its placement, so the timing is an estimate. Setup is at the slow corner with ideal clocks at placement and a propagated clock after the tree.

============================== ============= ============
Figure                         Placement     Clock tree
============================== ============= ============
cells                          12,524        13,106
cell area (um2)                318,364       327,875
utilization of the regions     77.0%         79.3%
setup WNS (ns)                 +1.333        +1.352
setup TNS (ns)                 0.000         0.000
hold WNS (ns)                  +0.196        +0.051
============================== ============= ============

The worst setup paths run from ``u_egress.delivered_q`` to the drop counters (+1.33 ns), because that one register enables all 24 counters across the L. The ring-to-core crossing into ``u_regs.selected_q`` follows at +1.50 ns. Before the placement stage repaired setup, the same crossing missed by 1.35 ns and the counter paths by 0.80 ns.

================ ============ =============== ===========
Region           Synthesized  With placement  Check
================ ============ =============== ===========
band             68.5%        77.5%           pass
spine            73.4%        81.7%           pass
channel          66.3%        80.0%           pass
strip            57.4%        69.4%           miss
================ ============ =============== ===========

Open items:

- The strip holds 57.4% of its area in synthesized cells, more than 10 points under the target. The placer draws the top's logic towards the spine and the band, and the strip's height is set by the tracks that ``u_ink_k``'s buses need, so it cannot shrink without crowding them.
- The partition's clock pin reads 1.39 pF in a timing model written before the partition's clock tree, so each ``clk`` pin of a partition sees 1.1 ns of slew against its 0.6 ns limit. A model written after the partition's tree will replace this load with one buffer's.
- The top is not routed yet, so the pins on the notch edge, the channel's tracks and the TopMetal1 signal layer are untested by the router.
