Top floorplan
=============

The top ``sultana_hts`` is an L around the head-data formatter, which sits in the notch at the northeast. The die is given to the floorplan as a polygon with six corners, and the rows and the power grid are clipped to it. A bounding box would cover the notch, so it is never used as the die.

Layout
------

The four partitions are found by their master and placed in fixed slots. Their size comes from the partition's abstract, 1625.28 by 687.96 um in the current build.

================ ================================ ===========
Instance         Slot                             Orientation
================ ================================ ===========
``u_ink_m``      west arm, southwest corner       MY
``u_ink_c``      west arm, north of the band      MY
``u_ink_y``      south arm, east of the spine     R0
``u_ink_k``      south arm, east of the channel   R0
================ ================================ ===========

The top's own logic is placed in two logic regions:

- The spine runs along the east side of the west arm, from the south edge to the top of the arm. It holds the beat and gather registers, the egress FIFO, the drop counters, the register client, the ring node, the reset synchronizers and the clock root.
- The ingress block is the west end of the band, beside the contone pins. It holds the ingress register.

The rest of the top is wiring, sized by the wires that run along it. Soft blockages keep placement out of it and leave it to repeaters and antenna diodes:

- the band east of the ingress block, between ``u_ink_m`` and ``u_ink_c``, which carries the contone to the spine;
- the strip along the north edge of the south arm, under the notch, which carries ``u_ink_k``'s buses;
- the channel between ``u_ink_y`` and ``u_ink_k``, where ``u_ink_k`` has its pins;
- a bus corridor in the spine beside the pins of ``u_ink_m``, ``u_ink_c`` and ``u_ink_y``, from the band to the pins.

The channel keeps rows only beside ``u_ink_k``'s pins, one row beyond them at each end. Above and below them it has neither rails nor straps, so that every track is left to the wires that pass. Hard placement blockages cover the partitions.

The core is the L of the partitions and the regions. The die adds a margin of at least 4.80 um (ten sites) on the west and east and 3.78 um (one row) on the south and north, so that rails and straps stay clear of the pins on the die edge. The west margin grows until the spine starts on the global router's 7.2 um grid, 9.12 um in the current build, and the spine's width is a whole number of gcells, so that no cell of the spine stands in a gcell that is mostly partition.

The pictures below are drawn by ``make floorplan-pictures``. They leave out the routing and the supply grid. They were drawn from the final layouts of release 1.1 (commit ec00ee7), and show the spare cells in blue.

.. figure:: pictures/sultana_hts.png
   :width: 100%

   The top after its ECO round (``6_eco.def``). Logic cells are coloured by region: spine green, bus corridors dark green, ingress block yellow, band cyan, strip magenta and channel red. The pin markers show the contone pins on the west edge, the drop code pins on the notch edge and the foot pins on the south edge.

.. figure:: layout.png
   :width: 100%

   The routed top of release 1.1 with its supply grid, as the flow's picture stage draws it (``flow/stages/picture.tcl``, ``build/sultana_hts/reports/6_eco.png``, copied here).

.. figure:: pictures/hts_ink.png
   :width: 100%

   The partition after its ECO round (``6_eco.def``) in R0, as it stands in ``u_ink_y`` and ``u_ink_k``. The banks face the logic band, the read-data capture registers (red) fill two rows under each bank's pins, and the signal pins lie on the band's west edge.

Region sizes
------------

The first floorplan gave the egress strip the area that the first synthesis needed at 68%, and put its 9 rows beside a 100 um spine. The placer then drew the drop counters into the band and the spine and spread the egress FIFO along the strip and into the channel. Once the partitions' bands were closed to the router, the first global route overflowed by over 11,000 tracks, most of them along the strip. The top's logic is a hub around the egress and the register client, with a 1,008-bit counter select, so we gave it a wide spine and sized the other regions by their wires alone.

The top's own logic came to 8,788 cells and 3,555 registers. With every flip-flop swapped for its scan twin, it covers 281,268 um2.

- Spine. At 68% the logic needs 413,000 um2, of which the ingress block held 27,172 um2 at first (28,740 um2 now). A spine of 600 sites (288.00 um, 40 gcells) has 381,532 um2 of logic rows beside its bus corridors (40,860 um2), which is the nearest whole number of gcells.
- Bus corridors. Each partition's 129 signals run along the spine on Metal2 and Metal4 to its pins. At 70% of the tracks of both layers they need 44 um, so each corridor is 120 sites (57.60 um, eight gcells) wide.
- Band. Its west edge holds 170 pins (``in_data``, ``in_valid``, ``in_ready``), one per 0.42 um track, alternating between Metal3 and Metal5, over 71.4 um. Inside the ingress block the contone wires run beside the register's outputs, so we took 24 rows (90.72 um), which gives 216 tracks a layer.
- Ingress block. The register's 169 flip-flops stand in columns 28.8 um apart, each in the row of the pin that feeds it, with the port buffers and hold cells between them. They first took 624 sites (299.52 um). Once the partition's tree gained its balanced branch stages, the partition's input constraints grew, synthesis gave the ingress path more cells, and placement filled the block to 95.2%, over the 95% that routes clean. We lengthened it to 660 sites (316.80 um), which placement fills to 92.6%.
- Strip. It carries ``u_ink_k``'s 129 signals and the clock trunks to the south arm on Metal3 and Metal5. We took 18 rows (68.04 um), 162 tracks a layer, which leaves room for the turns into the channel and the spine.
- Channel. The 129 signals run down it on Metal2, Metal4 and TopMetal1. We took 83 sites (39.84 um), under the 40 um limit, which uses 71% of their 183 tracks.

================ ==================== ================= ==================
Region           Size (um)            Logic rows (um2)  Basis
================ ==================== ================= ==================
spine            288.00 x 1466.64     381,532           cell area at 68%
bus corridors    57.60 wide, three    wiring            129 signals each
band             1625.28 x 90.72      28,740            contone pins
ingress block    316.80 x 90.72       (in the band)     register columns
strip            3290.40 x 68.04      wiring            ``u_ink_k`` signals
channel          39.84 x 687.96       wiring            ``u_ink_k`` signals
logic rows                            410,272           68.4% utilization
================ ==================== ================= ==================

The utilization row is the floorplan check's on the final layout of commit bf1594f, where synthesis gives the top 8,736 cells. The L is then 5217.60 by 1474.20 um, with its inner corner at (1927.20, 763.56). It covers 5.353 mm2, against the limit of 7.0 mm2. Its bounding box would cover 7.69 mm2.

Pins
----

Every pin is 0.72 um long. Bus bits go in ascending order after the single-bit ports.

============ =============================================== ============================== ============== =======
Group        Ports                                           Edge                           Layers         Pitch
============ =============================================== ============================== ============== =======
contone      ``in_valid``, ``in_ready``, ``in_data``         west, centred on the band      Metal3, Metal5 0.42 um
drop codes   ``out_valid``, ``out_ready``, ``out_data``      notch edge, from 4.8 um east   Metal2, Metal4 0.96 um
                                                             of the inner corner
foot         clocks, resets, ring, ``scan_en``,              south, centred on the spine    Metal2, Metal4 0.96 um
             ``test_mode``, ``scan_in``, ``scan_out``
============ =============================================== ============================== ============== =======

The pins on the west and south edges touch the die edge. The router takes the notch for an obstruction, so the drop code pins stop 0.21 um, the Metal2 and Metal4 spacing, short of the notch edge. Each would otherwise count as a violation.

Power grid
----------

TopMetal2 carries the chip's straps across the whole L. They are 10 um wide, with 10 um between the VDD and VSS strap of a pair and a pair every 64.89 um, twelve to the 778.68 um between the two rows of partitions, so that they cross every partition at the same height (see the run record *Metal fill to the kit's density rules*). One pair lies inside the strip, because a region that one net cannot reach from above gets narrow repair straps, which would break the 5 um spacing that wide TopMetal2 lines need over 50 um (the kit's TM2.bR). The partitions are reached from these straps by vias onto their TopMetal1 pins, and by nothing else.

The top's own regions have Metal1 rails, TopMetal1 straps of 2.2 um every 40 um (one pair centred in the channel) and Metal5 straps of 1.6 um every 30.24 um, placed midway between rails so that the stacked vias from the rails are not blocked. While the grid is built, every layer from Metal2 to Metal5 is closed over the partitions, since an abstract written before the partition is routed leaves its Metal5 open. TopMetal1 is closed 1.5 um inside each partition, so the rail on a partition's edge still gets its vias and the top's straps stay 2 um clear of the partition's own TopMetal1. The grid is also closed 2 um short of the notch, where the router's check would count a strap's end, and over the channel above and below its rows.

Decap goes in before detailed routing: about 30 pF where the grid's analysis finds the supply sagging most, and in every other row of the strip a decap cell in each free stretch, the widest first (7,968 ``sg13g2_decap_8`` and 45 ``sg13g2_decap_4``, about 284 pF, in the flow at commit b776f50). The strip holds only repeaters, so rows of plain fill left its Activ at 20.6 to 21.4%, and the kit's 800 um windows along the notch edge, whose part inside the L is the strip and the tops of the south arm's partitions, read 21.8 to 23.6% over that part against the kit's 25%. With the decap the worst of them reads 29.5% (``make density-windows``). The rows between stay free for the repeaters that the ECO may add.

Where a partition's north or south edge lies inside the core, the VSS rail of the band or the strip runs along it. Metal2 to Metal5 are left open for 1 um inside such an edge, so that this rail gets its via stacks, which reach 0.31 um past the edge. Without them the rail was fed from the spine alone, and VSS dropped 1.75% at the east end of the strip (see the run record *Top IR drop*).

Routing
-------

Signals and clocks route on Metal2 to TopMetal1. Before the global route:

- Obstructions on Metal2 to Metal5 keep the top's wires out of every partition, whatever its abstract leaves open. They reach out to the die edge where a partition lies along it, so that no route runs round a partition in the die margin, and leave a strip 1.0 um wide beside the pins. TopMetal1 over the partitions is closed to the global router alone, since it carries their supply pins, from one gcell (7.2 um) inside their edges. The detailed router may lay TopMetal1 in that outer band, and the partition's TopMetal1 fill keeps 10.3 um inside its outline, 3.1 um clear of it.
- The wiring regions hold only repeaters and diodes, so the router keeps back little of their tracks (nothing on Metal2 and Metal4, 10% of Metal3, 5% of Metal5 and TopMetal1). Between the spine's bus corridors it keeps a further fifth of Metal2 for pin access.
- The partitions' abstracts carry no antenna areas, so a diode (``sg13g2_antennanp``) is placed beside every partition input and beside every top gate that a partition output drives, and legalized with the other cells. Each partition pin's net joins one buffer, the held buffer beside the pin or a clock buffer, which the ECO never moves, so the ECO stage keeps any diode already on such a net wherever the placer put it. An earlier ECO stage looked for a diode within 20 um of the gate instead and added a second one to ten nets whose first had been legalized further away, up to 93 um off; six of ``u_ink_c``'s output nets ran round to it and carried 26 to 43 fF against the partitions' 20 fF budget.

Clock tree
----------

The partitions' timing views give each partition clock pin its tree's insertion delay, about 2.2 ns at the slow corner, and the tree builder balances the pins against it. On the final layout the partitions' ``clk`` pins are reached at 1.505 to 1.545 ns and the top's registers at 4.219 to 4.434 ns at the slow corner (``6_eco.clock.rpt``). Leaves drive eight sinks at most, and a flow-only limit builds the tree to 100 ps edges, so that the routed tree stays under 150 ps at every clock pin (138 ps at the worst, ``clkbuf_13_0_0_clk/A``). At 120 ps, the routed branches that cross the band and the strip reached 260 ps. The ECO stage sizes up any clock buffer whose routed edge still passes 150 ps.

The contone inputs count from the mean clock arrival with no hold time to give, so the ingress register's clock gate is moved one buffer up the tree, about 0.12 ns early at the slow corner. That saves a delay cell on most of the 170 inputs, which the ingress block would have no room for.

Scan
----

The top's flip-flops head each chain. Each chain runs from ``scan_in[i]`` through the top's own flip-flops of its clock into ``u_ink_c``, then through ``u_ink_m``, ``u_ink_y`` and ``u_ink_k`` to ``scan_out[i]``. Chains 0 to 3 are on ``clk`` and chain 4 on ``ring_clk``.

Spare cells
-----------

Both levels carry spare cells for changes in the metal layers alone. They stand in clusters, each a fixed mix of gates and flip-flops with its own tie cells, and the clusters are spread through every region that holds logic or repeaters. ``flow/lib/spares.tcl`` builds them in the placement stage from each level's settings (``spare_mixes`` and ``spare_clusters`` in ``flow/LEVEL/setup.tcl``), and ``reports/spares.txt`` lists every cluster with its point and cells.

The mix follows the cells that synthesis chose for this design. In the partition, AND-OR and OR-AND gates are about half of the logic (3,857 ``a22oi``, 1,390 ``o21ai`` and 420 ``a21oi``), inverters 16%, two-input NAND and NOR gates 16% and XOR gates 5%, and 2,586 of the 14,794 cells are registers. The top is a hub of counters and FIFO entries, with 3,555 registers in 8,436 cells. The band, the strip and the channel hold only repeaters, so their clusters are mostly buffers and inverters.

=================== ========= ========= ==========
Cell                Partition Top logic Top wiring
=================== ========= ========= ==========
``sg13g2_inv_2``    2         1         2
``sg13g2_nand2_2``  2         1         1
``sg13g2_nor2_2``   2         1         1
``sg13g2_a21oi_2``  1         1         1
``sg13g2_o21ai_1``  1         1         1
``sg13g2_xor2_1``   1         1         0
``sg13g2_mux2_2``   1         1         0
``sg13g2_buf_4``    1         1         2
``sg13g2_sdfrbp_1`` 2         2         0
tie cells           5         4         2
=================== ========= ========= ==========

Gates take the second drive strength where the kit has one, so that a spare can drive the wire to a register some way off. The flip-flop is the scan flip-flop with reset and both outputs, so that a change can take either polarity.

The clusters are spaced so that every register has a spare within 250 um. That much Metal2 to Metal4 adds about 43 fF by the platform's wire values, the load of about 16 gate inputs, which a ``buf_4`` spare drives easily.

- Partition. Sixteen clusters stand in two rows along the band, at a quarter and three quarters of its height and 201 um apart along it. They hold 208 spares, 1.4% of the synthesized cells, and 80 tie cells, on 4,877 um2 (1.05% of the free area). The farthest register is 164 um from a spare.
- Top. Seven logic clusters run down the middle of the spine, 209 um apart, and one stands in the ingress block. The band has two wiring clusters, the strip four, and the channel two, which land at the ends of its rows beside ``u_ink_k``'s pins. They hold 144 spares, 1.7% of the synthesized cells, and 48 tie cells, on 2,975 um2. The farthest register is 230 um from a spare.

Every input of a spare is tied, ``RESET_B`` to a tie-high cell and every other pin to a tie-low cell, and each tie cell drives eight pins at most, the kit's fanout limit. Outputs are left open. The spare flip-flops take ``clk`` on their clock pins, so the tree builder clocks them like any register.

The spares go in after the timing-driven global placement, so that the logic is placed as it would be without them, and after the chains are stitched, so that no chain runs through them. Each cell takes the free site nearest its cluster's point, clear of firm cells (the read-data capture and ingress registers) and, in the spine and the ingress block, of soft blockages. It is then held firm, and detailed placement moves the logic cells under it aside. In the partition, legalization moves cells by 2.5 um on average and 23 um at most, against 2.4 and 23.5 um without spares. The gates, the tie cells and the tie nets are marked dont_touch, so that ``repair_design``, ``repair_timing`` and the ECO round neither size nor remove them. The flip-flops are left free, because a dont_touch clock pin stops the tree builder. No step removed or resized a spare, and every spare and tie cell of placement is in the final layout at both levels with its own master.

We first put the spares in before the timing-driven placement, as obstacles that it placed around. The partition's placement then changed as a whole, and its ECO round ended at -0.017 ns and -0.073 ns of setup slack in the flow's own timing (sign-off read +0.008 and +0.020 ns). Put in after that placement, the partition keeps its placed figures and ends with positive slack.

With the spares in, one tree net of the partition (``clknet_2_0_0__00609_``, a ``buf_8`` driving two ``buf_8`` cells 290 um apart along the band) routed to a 163 ps edge at the slow corner, where the limit is 150 ps and the release layout had 146 ps. The partition's ECO round therefore sizes up the driver of any tree net whose extracted edge passes ``clock_max_slew``, as the top's round already did, and the edge is then 140 ps at worst. A shorter ``clock_branch_reach`` (280 um) split that net too, but the extra stages on 40 other nets gave a 322 ps edge and a hold miss before the ECO round, so the reach stays at 350 um.

=========================== ============ ============ ============ ============
Figure                      Partition    Partition    Top          Top
                            release 1.0  with spares  release 1.0  with spares
=========================== ============ ============ ============ ============
cells after placement       19,881       20,165       13,397       13,939
utilization after placement 71.1%        72.1%        41.7%        42.5%
cells after the ECO round   22,189       22,537       13,886       14,980
utilization after ECO       78.7%        79.7%        41.4%        42.9%
setup WNS after ECO (ns)    +0.032       +0.124       +0.459       +0.988
hold WNS after ECO (ns)     +0.100       +0.082       +0.112       +0.092
clock sinks on ``clk``      2,488        2,520        3,505        3,521
worst clock edge, slow (ns) 0.146        0.140        0.138        0.137
=========================== ============ ============ ============ ============

The figures are the flow's own, from each level's stage summary and ``6_eco.clock.rpt``, and utilization counts every cell over the free area. The top with spares is built on the views of the partition with spares, so its repairs differ from the release's beyond the spares themselves.

We also built the partition with the spare flip-flops' clocks tied low and the flip-flops dont_touch. Sign-off's ``constrained`` and ``clocks`` checks passed on that layout as well, so an unclocked spare register is no fault there. We kept the clock, because every leaf of the tree already drives up to eight sinks. A tied spare taken into use would have to join a leaf, which breaks the fanout limit, or take a spare buffer as a leaf of its own, which the tree was never balanced for.

The whole sign-off run of the partition with spares passed (setup +0.267 ns, hold +0.079 ns), and sign-off needs no entry for the spares:

- ``equiv`` and ``rtl`` compare the final netlist with the synthesized one and the RTL. The spares are only in the final netlist, and their outputs reach nothing, so both pass.
- ``structure`` and ``gatesim`` pass with the open outputs and tied inputs.
- ``placement``, ``routing``, ``lvs`` and ``drc`` read the spares from the DEF and the GDS like any cell.
- ``electrical`` holds every tie net to the fanout limit of eight.

Each spare flip-flop has ``SCD`` and ``SCE`` tied low, so it is on no chain. The scan flush traces each chain in the netlist from its ``scan_in`` port and fails on a scan flip-flop that no chain reaches, but it counts one whose scan enable a tie cell holds low as a spare (32 in the partition, 16 at the top). The chains keep their lengths, 621 and 102 flip-flops in the partition and 3,359 to 3,360 and 462 at the top, and every chain passes its 256 bits. ``make floorplan-pictures`` draws the spare cells in blue.

Floorplan check
---------------

``scripts/check_floorplan.py`` reads a level's floorplan and placed DEFs with the LEFs and the flow settings, and prints one line per check. It holds the layout to these rules:

- The top's die has six corners, is rectilinear, leaves the northeast notch open and covers at most 7.0 mm2.
- The west arm's partitions are in MY and the south arm's in R0. The partition's north banks are in R0 and its south banks in MX.
- The channel is at most 40 um wide.
- The synthesized cells fill 68% of the top's rows open to logic and 62% of the partition's free area, each within 2 points. Rows under a soft blockage are wiring, and at most 2% of their area may hold synthesized cells.
- With the cells that placement adds, each logic region of the top fills at most 95% of its rows. Placement fills the ingress block, with its register fixed in columns and the port buffers beside it, to 90 to 93%, and it routes clean there.
- Every top cell lies in a region, and every partition is under a hard blockage.
- Pins are on the edges above. The partition's signal pins are on the band's west edge, on Metal3 and Metal5.
- No signal pin, wire or flow setting goes above TopMetal1 at the top or Metal5 in the partition.
- No two TopMetal2 lines are closer than 5 um where one is wider than 5 um and they run side by side for over 50 um.
- Every chain of the flow settings runs from its ``scan_in`` port to its ``scan_out`` port.
- The partition's band and each of the top's spine, ingress block, band, strip and channel hold spare cells, and every register has a spare within 250 um, counted along x and y between cell centres.
- Given the final DEF with ``--final``, every spare and tie cell of placement is in it with the same master.

A hand-made top in ``tests/cases/floorplan_bad_top.def`` breaks most of these rules, and ``tests/test_check_floorplan.py`` expects the check to reject it. The same test holds a hand-made partition band (``tests/cases/floorplan_spares_ink.def``) with one spare cluster at its west end to the reach, and the same band without the cluster to the spare count.

Results
-------

The final layouts are those of commit bf1594f. Both levels end with an ECO round (``6_eco``), and the top is built on the timing views and abstract written from the partition's ``6_eco``. The figures below are the flow's own, from each stage's summary of the top. Setup is at the slow corner and hold at the fast one, in the functional and shift modes. From the clock tree on, the clocks are propagated, and from the detailed route on, parasitics are extracted.

===================== ========= ========= ========= ========= ========= =========
Figure                Placement Clock     Global    Detailed  Final     ECO
                                tree      route     route
===================== ========= ========= ========= ========= ========= =========
cells                 13,397    12,642    13,257    13,257    13,257    13,886
setup WNS (ns)        +2.237    +1.956    +1.706    +0.121    -0.429    +0.459
setup TNS (ns)        0.000     0.000     0.000     0.000     -0.429    0.000
hold WNS (ns)         +0.285    +0.050    +0.064    +0.061    +0.057    +0.112
overflow (edges)                          0
router violations                                   0         0         0
antenna violations                                            0         0
slew and load errors                                3         6         0
===================== ========= ========= ========= ========= ========= =========

The slew and load row counts data pins over the library's limits, from each stage's electrical report. The final stage's extraction left five data pins over their slew limit, among them ``u_ink_k/in_data[26]``, and one driver over its load limit, and its worst setup path, from ``u_beat.beat_data[150]`` to ``u_ink_k``, failed by 0.429 ns. The ECO round repaired them, and its worst path is ``u_beat.beat_data[121]`` to ``u_ink_k`` at +0.459 ns. The whole sign-off run of this layout read setup +0.568 ns and hold +0.104 ns and passed.

With the cells that placement adds, the floorplan check on the same layout finds the spine filled to 78.2%.

The partition's own ECO round, on its routed layout, repairs hold to 80 ps and setup only where it fails. On the final partition it added 566 cells (21,623 to 22,189) and took the flow's setup from +0.095 to +0.032 ns and hold from +0.055 to +0.100 ns. The partition's whole sign-off run read setup +0.145 ns and hold +0.070 ns.

The first routed top (commit 69d1497), on the partition's views of that time and before the partition had an ECO round, gave the following figures.

=================== ========= ========= ========= ========= ========= =========
Figure              Placement Clock     Global    Detailed  Final     ECO
                              tree      route     route
=================== ========= ========= ========= ========= ========= =========
cells               13,550    13,074    14,311    14,311    14,311    14,350
setup WNS (ns)      +2.008    +1.869    +1.770    +1.125    +0.656    +0.553
setup TNS (ns)      0.000     0.000     0.000     0.000     0.000     0.000
hold WNS (ns)       +0.285    +0.052    +0.071    +0.049    +0.060    +0.060
overflow (edges)                        0
router violations                                 0         0         0
antenna violations                                          0         0
slew violations                                             3         0
=================== ========= ========= ========= ========= ========= =========

The worst setup path after the ECO runs from the beat register to ``u_ink_k``'s tag and position inputs, along the strip. The final layout left three pins of one such net over their slew limit, and the ECO's repair buffered them, which costs 0.10 ns of that path's slack.

With that netlist the first floorplan and the present one, as it stood before the ingress block was lengthened, compare as follows.

============================== ============== ==================
Figure                         First          624-site ingress
============================== ============== ==================
L (mm2)                        4.925          5.353
logic rows (um2)               413,651        408,704
synthesized utilization        67.7%          68.8%
strip, synthesized cells       57.4%          wiring, 0.0%
global route overflow (tracks) over 11,000    0
============================== ============== ==================

After the grid change that gives the edge rails their vias (see the run record *Top IR drop*), the top was rebuilt on the partition's views of that time: 14,685 cells, setup WNS +0.918 ns and hold WNS +0.051 ns in the flow, no overflow and no router violations. Its whole sign-off run read +0.939 ns and +0.055 ns and passed.

Open items:

- The global route is near its limit in the channel and at the ends of the bus corridors. A change to the partition's pins or to the top's logic can bring back an overflow of a track or two there.
- ``scan_en`` is held by case analysis in both modes, so the flow neither repairs nor reports the edges of its nets. On the top built with spares, a repair at the clock tree stage drove ``u_ink_k/scan_en`` from an ``inv_1`` at the spine's east edge, 1.7 mm away, and sign-off's ``electrical`` check read a 3.015 ns edge there against the 2.507 ns limit. The release layout had a ``buf_4`` on that net. The nets of ``scan_en`` need a repair that includes ports under case analysis, or a buffer tree of their own.
