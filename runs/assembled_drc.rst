Fill rules on the assembled top
===============================

The top's sign-off runs the kit's DRC decks with each partition as a black box, once the partition's own run has passed on the same GDS. Its checked GDS then holds only some of the partition's drawn shapes, those near the top's own (run record *Top DRC with the extra rules*), and none of the partition's fill. The kit's fill rules are therefore never applied where a partition's fill meets the top's wires and fill, and the partition's own run can't see the top's wires either.

The fault
---------

The kit's main deck, with its five fill tables (``metalnfiller``, ``topmetal1filler``, ``topmetal2filler``, ``activfiller``, ``gatpolyfiller``), on the whole merged top GDS of release 1.1 as commit b4ff495 builds it (SHA-256 ``cd6ea712c9de8cf1...``, partition GDS ``6ce3bdfb92c49844...``), 4 min 53 s at ``--mp=4``::

    Violated rules are : {'TM1Fil.c'}
    TM1Fil.c  22 markers, x 3543.68 to 3546.04 um, y 463.5 to 689.3 um
    every other fill rule: 0

Release 1.1's top sign-off had passed drc on this GDS. Each marker lies between the TopMetal1 fill of ``u_ink_y``, whose east edge is at x 3547.68 um, and a TopMetal1 wire of the top:

- The wire is 1.64 um wide and runs from y 465.38 to 720.28 um at x 3546.04 to 3547.68 um, along the inside of ``u_ink_y``'s east edge, beside the channel. It is a signal route of the top, not a strap.
- The partition's TopMetal1 fill kept 4.0 um inside its outline, to x 3543.68 um, 2.36 um from the wire, where the kit asks 3.0 um (TM1Fil.c).
- The top closes TopMetal1 over each partition to its global router from one gcell (7.2 um) inside the partition's edges (``flow/sultana_hts/grt.tcl``), and the partition's abstract obstructs TopMetal1 only over its straps. The detailed router may therefore lay TopMetal1 anywhere in that outer band, and did so here.

A script read off the same GDS, for each layer, every shape of the top's own (the top cell and its vias, no partition shape) that lies inside a partition's outline, in the partition's coordinates. On TopMetal1 the only ones are the via pads of the chip's straps on the partition's own straps, the ends of the top's region straps 1.5 um inside the north and south edges, and this wire. On Metal1 to Metal5 and TopMetal2 no shape of the top comes nearer a partition's fill than the kit's fill spacing.

The fix
-------

The partition's TopMetal1 fill keeps 10.3 um inside its outline on every edge (``--edge-margin TopMetal1 10.3`` in the Makefile's ``hts_ink_FILL_ARGS``): the top's 7.2 um band where its router may lay TopMetal1, and 3.1 um beside it. The pin edge keeps its 12.7 um. Nothing else of the fill changes, and no DEF, netlist or parasitics change. The fill step's own report:

============ ==================== ==================== =============
TopMetal1    before this change   after this change    kit's range
============ ==================== ==================== =============
partition    28.96%               28.46%               25 to 70%
top (L)      27.37%               27.20%               25 to 70%
============ ==================== ==================== =============

The partition's GDS becomes ``02ad1e396ac10607...`` and release 1.1's top GDS ``cab50b823fdf6451...`` (working tree at commit e97f9de, 8 threads). Every other layer's density is as before.

The check that stands in
------------------------

``make assembled-drc`` runs the kit's own decks on the merged top GDS:

- the main deck's five fill tables on the whole GDS, partitions and their fill included. Every marker fails.
- the extra rules deck, which holds the rules between fill shapes (width, space and distance to TRANS of each fill layer), on strips of 15 um either side of every partition edge, cut out flat with the fill layers, TRANS and PWell:block (``scripts/clip_outlines.py``). A marker of a fill rule fails unless it comes within 1 um of the strips' cut edge, where the cut leaves fill pieces narrower than the kit's minimum. The top's fill keeps 1 um off every partition's outline and each partition's fill keeps 1.5 um or more inside it, so fill of the two levels can meet only within such a strip.

``scripts/check_assembled_drc.py`` judges both reports. It fails on a table or deck that did not finish, on a report that is missing or can't be read, and on a marker with no shape (``tests/test_assembled_drc.py``, which also runs the kit's decks on a small layout with a TopMetal1 wire 2.4 um from a partition's fill and two Metal2 fill pieces 0.2 um apart across an outline, and sees both marked). Own-checks and CI's layout stage run it. ``signoff/pending`` holds the row ``sultana_hts/assembled-drc``, whose reason starts with ``tool:``, since the gap is the sign-off command's.

Runs of ``make assembled-drc`` (2026-12-27, machine of this session):

=========================================== =========== ========== ===================================================
GDS                                         Threads     Time       Verdict
=========================================== =========== ========== ===================================================
release 1.1 top before the fix              5           5 min 2 s  FAIL: 22 markers of TM1Fil.c, main deck; strips 0
release 1.1 top after the fix (e97f9de)     5           5 min 53 s PASS: main deck 0; strips 0 of fill rules
release 1.2 top after the fix (e97f9de)     8           4 min 28 s PASS: main deck 0; strips 0 of fill rules
=========================================== =========== ========== ===================================================

In the release runs of commit a97b761 (clean checkouts, 8 threads, ``runs/release_1.4.txt``) own-checks ran it on the merged top of each release, 1.1 to 1.4, and it passed on each with no marker. On every run the strips' report holds only width markers of fill rules at the cut edge (after the fix, release 1.2's top: 2,769, of them 942 ``TM1Fil.a`` and 120 ``TM2Fil.a``) and no marker of another rule.

Both decks on a cut-out
-----------------------

``make assembled-drc-clip`` cuts a box out of the merged top GDS with every layer, flat, and runs the kit's main deck (every table but density) and its extra rules deck on it. ``scripts/marker_table.py`` lists the markers by rule, wholly more than 1 um inside the box or nearer its cut edge. The default box, x 3520 to 3575 um and y 440 to 745 um, holds the wire and ``u_ink_y``'s east edge.

Run on 2026-12-27 at commit a97b761 with ``THREADS=4``, about 2 minutes each, on release 1.1's merged top before the fix (``cd6ea712c9de8cf1...``) and after it (``cab50b823fdf6451...``):

=============== ======================================== ========================================
Deck            before the fix                           after the fix
=============== ======================================== ========================================
main            50 markers inside: 22 ``TM1Fil.c``,      28 markers inside: 28
                28 ``metal1_pin_Offgrid``; 1,349 at the  ``metal1_pin_Offgrid``; 1,349 at the
                cut edge                                 cut edge
extra rules     0 inside; 1,057 at the cut edge          0 inside; 1,057 at the cut edge
=============== ======================================== ========================================

- The 22 ``TM1Fil.c`` markers are those of the fill tables on the whole GDS, x 3543.68 to 3546.04 um.
- The 28 ``metal1_pin_Offgrid`` markers lie on Metal1 pin shapes of the kit's SRAM (cell ``RM_IHPSG13_1P_BLDRV`` inside ``RM_IHPSG13_1P_512x64_c2_bm_bist`` of ``u_ink_y``, y 530.22 and 530.82 um), which the kit supplies and sign-off takes as a black box at both levels.
- The markers at the cut edge are of rules that a cut breaks: widths, areas, enclosures and via sizes of shapes that the box cuts through. None lies more than 1 um inside.

Not covered
-----------

- Rules between the top's drawn shapes and a partition's drawn shapes. The sign-off command's black box copies the partition's drawn shapes near the top's and checks them.
- Markers within 1 um of the strips' cut edge, and the extra rules deck's rules other than the fill rules, whose layers the strips leave out.
- The kit's density rules, which run on the partition and, over the L, in ``make density-windows``.
- The extra rules deck on the whole merged GDS, which an earlier run found too slow (run record *Top DRC with the extra rules*).
