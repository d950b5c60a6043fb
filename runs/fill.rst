Metal fill to the kit's density rules
=====================================

Release 1.0 was signed off without fill and without the kit's density rules. With ``density = true`` the partition's drc check on the release GDS failed six global rules::

    fail rule/M2.j   Min. global Metal2 density [%]: 35.00       (25.84%)
    fail rule/M3.j   Min. global Metal3 density [%]: 35.00       (34.52%)
    fail rule/M4.j   Min. global Metal4 density [%]: 35.00       (33.87%)
    fail rule/M5.j   Min. global Metal5 density [%]: 35.00       (18.86%)
    fail rule/TM1.c  Min. global TopMetal1 density [%]: 25.00    (5.63%)
    fail rule/TM2.c  Min. global TopMetal2 density [%]: 25.00    (0.00%)

The SRAMs cover 54% of the partition and hold only 13% Metal5, and the band between them routes most of its Metal2, so the rest of the partition must carry the density of both. The top read 34.2% Activ, 22.7% Metal2 and 7.1% TopMetal1 over its L.

Fill step
---------

``flow/stages/fill.py`` adds fill to each level's streamed GDS, in its top cell, on the kit's fill datatype (22). The Makefile streams ``6_eco_nofill.gds`` and writes the filled ``6_eco.gds`` from it. The top streams with the partition's filled GDS merged in and fills only around the partitions. The database, DEF, netlist and SPEF are unchanged.

- The die is cut into tiles of 100 um. In each tile and layer the free room is what remains after the clearances to drawn shapes, the die edge and the macros.
- A macro keeps out every layer that its abstract pins or obstructs, and Activ. The SRAMs keep Metal1 to Metal4 and Activ free. Metal5 and TopMetal1 over them, which the partition routes and straps, are filled like the rest of the partition. Each partition keeps out every layer at the top.
- Activ fill keeps off every cell outline, 1.2 um off GatPoly and Cont, and 1.1 um off every NWell edge. GatPoly reads 18.5% at both levels and gets no fill.
- TopMetal2 carries the chip's straps. With the straps every 60.48 um they crossed the two rows of partitions at different heights, the room that both rows left free would have held 12.7% at most, and the partition failed TM2.c with 0%. The top's straps now repeat every 64.89 um, twelve to the 778.68 um between the rows, so they cross every partition at the same height, 23.19 to 58.08 um of each period stays free, and the partition fills it with three rows of pieces 10 um long and 7.5 um wide, 3 um apart and 3.1 um off the straps, on the 5 nm grid. The top gets no TopMetal2 fill. The top's fill step fails when any TopMetal2 fill comes within 3 um of drawn TopMetal2, since that filler rule is among the extra rules that the top's sign-off leaves out (``tests/test_fill.py`` sees it fail).
- The densest Metal2 pattern keeps only the kit's 0.42 um from wires and between pieces, because the partition's band routes most of its Metal2. With 0.43 um the partition read 34.97% against the kit's 35%.
- The top routes TopMetal1 in the partition's 9.6 um margin on its pin side, which the abstract leaves open, so the partition's TopMetal1 fill keeps 3.1 um clear of that margin. A run without this failed the top's ``TM1Fil.c`` at 20 places. The top's router may also lay TopMetal1 in the outer 7.2 um of every other edge, so the partition's TopMetal1 fill keeps 10.3 um inside its outline there (run record *Fill rules on the assembled top*).
- Each tile is raised to a target with the sparsest of six patterns that reaches it, from 1 um squares on a 4 um pitch to 5 um squares 0.43 um apart with bars in what they leave. The target rises until the level as a whole is 2 points over the kit's global minimum. Metal fill keeps 0.6 um from wires, and 0.43 um only in the densest pattern.
- Fill keeps 1.5 um inside the outline, 2.0 um on Activ and 4.0 um on TopMetal1, because the top's rails, wells and wires reach up to 0.72 um into a partition to meet its rows and pins. The partition's TopMetal1 fill keeps 10.3 um, as above.
- The top's die is an L, so the step also writes the L as prBoundary, which the kit's deck and the sign-off command take for the chip's area. Without it the command adds the bounding box, and the top's area is 7.69 mm2 with the notch counted as empty.

Three versions failed before this one. Two broke the kit's extra rules in the partition (``M2Fil.a1`` and ``M2Fil.b``, 672 markers), with pieces that met corner to corner or through a narrow neck. The step now cuts only rectangles and drops any pair that comes closer than the gap. The third kept 1.0 um inside the partition's outline, and the top's drc check then found the top's cells and wires too close to the partition's fill::

    fail rule/AFil.c:    17600 of 'Min. Activ:filler space to Cont, GatPoly is 1.1 um' at (2611.44, 691.20)
    fail rule/AFil.d:      403 of 'Min. Activ:filler space to NWell, nBuLay is 1.0 um' at (1633.78, 1285.32)
    fail rule/M2Fil.c:       2 of 'Min. Metal2:filler space to Metal2 is 0.42 um' at (1633.59, 1079.40)
    fail rule/TM1Fil.c:    188 of 'Min. TopMetal1:filler space to TopMetal1 is 3.0 um' at (2756.65, 689.94)

The rail contacts and NWell of the top's fill cells stand 0.08 um and 0.24 um inside the partition's edge, and its wires and vias reach 0.63 um in to the pins. The margins above follow from these.

Density
-------

.. list-table:: Density over each level's die, from the fill step
   :header-rows: 1

   * - Layer
     - Kit's global range
     - Partition before
     - Partition after
     - Top before
     - Top after
   * - Activ
     - 35 to 55%
     - 35.43%
     - 37.01%
     - 34.19%
     - 35.96%
   * - Metal1
     - 35 to 60%
     - 35.93%
     - 37.03%
     - 33.75%
     - 37.30%
   * - Metal2
     - 35 to 60%
     - 25.84%
     - 35.14%
     - 22.69%
     - 37.06%
   * - Metal3
     - 35 to 60%
     - 34.52%
     - 37.35%
     - 30.72%
     - 37.03%
   * - Metal4
     - 35 to 60%
     - 33.87%
     - 40.00%
     - 29.61%
     - 38.39%
   * - Metal5
     - 35 to 60%
     - 18.86%
     - 38.02%
     - 18.56%
     - 37.07%
   * - TopMetal1
     - 25 to 70%
     - 5.63%
     - 27.05%
     - 7.05%
     - 27.09%
   * - TopMetal2
     - 25 to 70%
     - 0.00%
     - 0.00%
     - 31.92%
     - 31.92%

The top's figures before fill are those of the release GDS, whose partitions had none. The fill step took 92 s for the partition and 210 s for the top at 4 threads, and writes the same GDS byte for byte when run twice. Partition Metal2 is at its room's limit, with 0.14 points to spare.

DRC with the density rules
--------------------------

Both levels' drc checks ran with ``density = true`` on the final GDS (``signoff run --only drc``, copies of the configurations that name these files). Every global density rule passes at the top. The partition passes all but one rule, the kit's extra rules included (607 s)::

    FAIL  drc          3 of 4 items passed, 607 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (812.64, 343.98) in hts_ink

TopMetal2 over a partition belongs to the chip's straps, which give it 33% in the unit, and the partition can hold none of its own. Because this run fails, the top's check takes no partition as a black box, and it checks each partition and its SRAMs inside the top (2,016 s)::

    fail rule/AFil.g2:   18 of 'Min. Activ coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00.'
    fail rule/M1Fil.h:   18 of 'Min. Metal1 and Metal1:filler coverage ratio ... [%]: 25.00'
    fail rule/M2Fil.h:   18, M3Fil.h: 17, M4Fil.h: 18, M5Fil.h: 18 (the same windows)
    fail rule/TM1Fil.c:  20 of 'Min. TopMetal1:filler space to TopMetal1 is 3.0 um' at (1625.29, 554.67)
    fail rule/metal1_pin_Offgrid: 16384 at (3428.41, 530.22)

- The window markers are the 800 um windows that reach into the notch. The kit's deck counts the notch as empty, so no fill inside the L can pass them. Over their part inside the L the deck's own report reads 30.6 to 60.3% on Metal1 to Metal5, and 21.7 to 34.8% on Activ, 8 of 18 windows below 25%. The Activ windows lie over the egress strip, whose rows leave Activ fill no room.
- ``TM1Fil.c`` is a real fault of this fill. The top routes TopMetal1 in the 9.6 um between ``u_ink_m``'s and ``u_ink_c``'s outline and their rows, which the partition's abstract leaves open, and the partition's fill there comes within 1.98 um of it. The fix is to fill a partition only where its own abstract obstructs each layer. It is not made yet.
- The Offgrid markers are the kit's SRAM pin shapes, which the command checks only while no passing partition run lets it take the partition as a black box (run record *Top DRC with the extra rules*).

On the release 1.1 GDS (commit 354aff8), with the TopMetal2, Metal2 and TopMetal1 changes above, the release run's drc passed in the partition with the density rules (3 of 3 items), and the partition's passing run let the top take each partition as a black box. The top's drc then failed on the window rules alone, every marker a window that reaches into the notch::

    fail rule/AFil.g2: 18 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00.' at (3600.00, 1074.20)
    fail rule/M1Fil.h: 17, M2Fil.h: 18, M3Fil.h: 17, M4Fil.h: 18, M5Fil.h: 18

These stand in ``signoff/pending`` as ``tool:`` rows, and ``make density-windows`` reads the same windows over their part inside the L (metal 31.4 to 62.4%, Activ 34.9 to 36.9% where at least half the window lies inside). The fill step reported these densities over the dies (the top's after the strip's decap below, commit b776f50; the release GDS of 354aff8 read Activ 36.12% and Metal1 37.68% at the top, the rest within 0.05 points):

=========== ========= ==========
Layer       Partition Top (the L)
=========== ========= ==========
Activ       37.04%    36.51%
Metal1      37.05%    37.17%
Metal2      35.08%    37.00%
Metal3      37.27%    37.19%
Metal4      39.92%    38.37%
Metal5      38.16%    37.13%
TopMetal1   28.96%    27.37%
TopMetal2   26.16%    51.11%
=========== ========= ==========

Windows along the notch edge
----------------------------

The kit's deck marks a window whose material over the whole 800 um square falls under the limit, and its own report then gives the same window's density over its part inside the chip's boundary, with the gap to the limit. In the release run of commit 354aff8, 98 of the top's 106 markers had a gap of 0.000 in that report: they fail only because the notch counts as empty. The other eight were Activ windows along the notch's south edge (y 674.2 to 1474.2 um), of which 11.2% lies inside the L, over the egress strip and the tops of the south arm's partitions. Over that part they read 21.8 to 23.6%. The strip holds only repeaters, its rows of plain fill read 20.6 to 21.4% Activ, and Activ fill finds no room between its rows.

Three attempts went at these windows:

1. The fill step writes the L as prBoundary, which the deck takes for the chip's area, its windows' origin and its report. The windows themselves still come from KLayout's ``with_density``, which counts all that lies outside the boundary as empty: the deck hands it the boundary as ``tile_boundary``, which only widens the extent that the tiles cover.
2. Fill inside the L lifts every metal window to 31.4% or more over its part inside. A window of which 45% is notch would need 46% inside it, and one of which 89% is notch more than 100%, so no fill inside the L passes them.
3. Decap in every other row of the strip, before detailed routing (commit b776f50, *Top floorplan*, *Power grid*): 7,968 ``sg13g2_decap_8`` and 45 ``sg13g2_decap_4``. The eight Activ windows read 29.5 to 30.2% over their part inside the L.

The top's whole sign-off run on the layout of commit b776f50 (2026-12-26, from 03:10) then failed drc on window rules alone, all of them open as ``tool:`` rows, with the same windows as before::

    OPEN  drc          3 of 9 items passed, 2145 s
            fail rule/AFil.g2: 18 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (3600.00, 1074.20)
            fail rule/M1Fil.h: 18, M2Fil.h: 18, M3Fil.h: 17, M4Fil.h: 18, M5Fil.h: 18

In the deck's report every one of these 107 markers now has a gap of 0.000 over its part inside the L, each window with at least 11.2% of its area there: Activ 29.54 to 36.36%, Metal1 34.46 to 37.37%, Metal2 36.87 to 62.39%, Metal3 35.74 to 38.25%, Metal4 31.36 to 39.73% and Metal5 32.45 to 38.42%, against the kit's 25%. ``make density-windows`` now judges every window that has any part inside the L, and passed on that GDS with 234 windows judged.

The release run of commit ec00ee7 (``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from a clean checkout, 2026-12-26, ``density = true`` in both configurations) streamed the same top GDS byte for byte (SHA-256 ``cd6ea712c9de8cf1...``) and failed the top's drc on the same 107 window markers, each at a gap of 0.000 over its part inside the L, whose verdict lines are kept with the release records. These rules judge a filled chip, and on the unit's GDS alone they count the formatter's notch as empty. After that run the top's sign-off configuration left ``density`` out, and the partition's keeps it, since a partition is a filled rectangle and passes. At the top ``make density-windows`` stands in over the L, and ``make notch-share`` gives each layer's worst shared window with the notch density that the chip's fill must reach there (integration notes, *Density windows at the notch*). On the release GDS it passed with 234 windows judged, in 6 min 12 s.

Timing cost
-----------

First measurement, on the release 1.0 layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level's fill shapes went into a copy of its final DEF as rectangles of ``VSS``. That counts every fill shape as grounded, which bounds the cost of floating fill from above. Both DEF files were extracted by OpenROAD with the platform's ``rcx_patterns.rules``, scaled by 1.12 and 0.88 as the flow scales its corners, and timed alone by ``flow/flat/level_timing.tcl`` with the level's own SDC. Without fill the figures equal the release sign-off's to the picosecond.

.. list-table:: Worst slack in ns, without and with fill
   :header-rows: 1

   * - Level
     - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - partition
     - func
     - +0.145 / +0.097
     - +0.319 / +0.327
     - +0.996 / +0.975
     - +0.070 / +0.072
   * - partition
     - shift
     - +2.340 / +2.253
     - +0.319 / +0.327
     - +6.834 / +6.806
     - +0.070 / +0.072
   * - top
     - func
     - +0.568 / +0.354
     - +0.322 / +0.303
     - +3.094 / +3.071
     - +0.104 / +0.106
   * - top
     - shift
     - +2.590 / +2.439
     - +0.322 / +0.303
     - +5.922 / +5.875
     - +0.104 / +0.106

.. list-table:: Net capacitance, nominal extraction
   :header-rows: 1

   * - Level
     - Total without and with fill
     - Median net
     - Upper quartile
     - Largest change
   * - partition, 22,542 nets
     - 388.4 pF, 399.6 pF (+2.9%)
     - +1.9%
     - +5.7%
     - +90%
   * - top, 13,692 nets
     - 225.8 pF, 247.3 pF (+9.6%)
     - +8.9%
     - +14.7%
     - +77%

The partition's worst setup path moves from a scan input of the knot registers to the tone slope of lane 2 (``g_lane[2].u_tone.slope_q[11]``, +0.097 ns). The top's stays on ``u_ink_k/in_data[1]``, the longest route to a partition input, which loses 0.214 ns. Hold moves by 19 ps at most, at the slow corner where it has 0.30 ns.

The fill therefore needs 0.05 ns of setup margin inside the partition and 0.22 ns at the top, both at the slow corner, and the layouts have it. With every top tile at its densest pattern the top lost 0.25 ns.

On the final layouts
~~~~~~~~~~~~~~~~~~~~

``make fill-cost`` repeats that measurement on each level's final layout and is among the project's own checks. ``flow/fill_cost/def_fill.py`` puts the fill of the level's GDS into a copy of its DEF as rectangles of ``VSS`` (179,688 on the top), both copies are extracted as the sign-off extracts them, and ``flow/flat/level_timing.tcl`` times each alone under the level's own SDC, the top with the partitions' timing views. Flat timing then runs on the filled parasitics of both levels. The check fails on any negative slack with fill, and ``tests/test_fill_cost.py`` sees it fail on a negative slack, a missing run and a line it cannot read.

The first run extracted in the router. Its figures without fill read 0.850 ns of setup at the top, against the sign-off's 0.949 ns, and its extraction read a median 6% more capacitance a net than the sign-off's on the same DEF. The extraction now runs as the sign-off's does, and the figures without fill equal each level's sign-off within 2 ps. From the run on the layouts of commit b776f50 (``build/fill_cost/report.txt``):

.. list-table:: Worst slack in ns, without / with grounded fill
   :header-rows: 1

   * - Level
     - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - partition
     - func
     - +0.114 / +0.051
     - +0.313 / +0.339
     - +0.986 / +0.945
     - +0.083 / +0.082
   * - partition
     - shift
     - +3.151 / +3.054
     - +0.324 / +0.347
     - +7.050 / +7.045
     - +0.083 / +0.082
   * - top
     - func
     - +0.951 / +0.836
     - +0.335 / +0.335
     - +2.994 / +2.973
     - +0.082 / +0.083
   * - top
     - shift
     - +2.850 / +2.685
     - +0.335 / +0.335
     - +5.978 / +5.926
     - +0.082 / +0.083

.. list-table:: Net capacitance, nominal extraction, without and with fill
   :header-rows: 1

   * - Level
     - Total
     - Median net
     - Upper quartile
     - Largest change
   * - partition, 23,072 nets
     - 392.2 pF, 403.4 pF (+2.9%)
     - +1.9%
     - +5.7%
     - +91%
   * - top, 16,238 nets
     - 250.9 pF, 270.4 pF (+7.8%)
     - +7.5%
     - +13.3%
     - +87%

Flat timing on the filled parasitics of both levels gave +0.147 ns of setup and +0.082 ns of hold, TNS 0 in every run, against +0.204 and +0.083 ns without fill (``build/fill_cost/flat/summary.txt``). Grounded fill costs 0.063 ns of setup inside the partition and 0.115 ns at the top at the slow corner, and moves hold by 2 ps at the fast corner. Both levels keep that margin.

Not checked
-----------

- The fill is measured grounded, which bounds floating fill from above. No floating-fill extraction was run.
- The partitions' timing views that the top reads alone leave the partition's fill out; flat timing reads it.
- The ``TM1Fil.c`` fault above was fixed by the TopMetal1 keep-out, and the release run's top drc found no marker but the windows.
