Routing congestion after detailed routing
=========================================

Both levels route with no global-route overflow and 0 detailed-route violations, but the global router's own summary marks two places as tight. At the top it names the 28.8 um area (3556.8, 432.0) to (3585.6, 460.8) um in the channel, at 105% of what it expects detailed routing to fill, with 0.1% of the die over 100%. In the partition it names (619.2, 201.6) to (648.0, 230.4) um at the south edge of the band, at 135%, with 21% of the die over 100%. Those are estimates made before detailed routing. We measured the routed wires instead, to see how much of the tracks the final layouts really use and what margin is left.

The figures come from ``make routing-maps`` (``scripts/routing_map.py`` at b0c7413) on ``6_eco.def`` of both levels, the sign-off layouts as commit 9260243 builds them. The two areas above were given as ``ROUTING_MAP_AREAS_sultana_hts`` and ``ROUTING_MAP_AREAS_hts_ink`` and are marked 1 on the maps.

Method
------

For every routed signal and clock net, the wire that runs along a layer's preferred direction is binned by track and by 7.2 um gcell. That is the global router's grid at both levels (``router_grid`` at the top, and the partition's own gcell grid). Usage is that wire over the free length of the tracks in the gcell. Supply nets count only as blockages. A clock wire on the clock tree's wider-spaced rule counts twice, since it closes the next track.

- Free length is the track length left after the DEF's routing blockages (the top's keep-outs over the partitions), the obstructions and supply pins of the SRAMs or partition abstracts, the supply stripes, straps and their via stacks, each grown by the layer's spacing and half a wire width.
- TopMetal1's width and spacing (1.64 um each) pass its 2.28 um track pitch, so only every other free track can carry a wire. Its figures are estimates.
- A gcell with under half its wires free, at a partition, bank or strap edge, is listed apart, because one track there can read 100%.
- A cut is a line of gcells across a region on the layers that run along it. Its usage tells how many more wires the region could carry past that point.

Top
---

.. figure:: ../doc/pictures/sultana_hts_routing.png
   :width: 100%

   ``sultana_hts`` after its ECO round: the most used layer in each gcell. Partitions are grey. The spine's three bus corridors lie beside the pins of ``u_ink_m``, ``u_ink_c`` and ``u_ink_y``. Box 1 is the global router's tightest area.

The routing is densest in the channel above ``u_ink_k``'s pins (y from 461 to 691 um), where its 129 signals come down from the strip. Single gcells are full on Metal2 (x 3571.2 to 3578.4, y 482.4 to 532.8) and on Metal4 (x 3564.0 to 3571.2, y 626.4 to 684.0), and TopMetal1 carries 2 of 2 wires next to them. The load across the channel is uneven. On Metal2 the column beside ``u_ink_k`` (x 3578.4 to 3585.6) is about half used while its neighbour is full.

::

   channel                    Metal2      32.7%  70.3%    464.4   82.0   57.6   24.4
   channel                    Metal4      41.2%  84.7%    651.6   82.0   69.5   12.5
   channel                    TopMetal1   37.6%  66.7%    298.8    6.0    4.0    2.0
   channel                    together    36.9%  74.0%    579.6  173.0  128.1   44.9

(region, layer, mean, worst cut, its y in um, wires across, used, free)

================================== ====================== ================= ==================
Place                              Worst 7.2 um gcell     Worst 28.8 um     Worst cut, free
                                                          window            wires
================================== ====================== ================= ==================
channel                            100% (Metal2, Metal4)  91.2% (Metal4)    44.9 of 173.0
bus corridor of ``u_ink_m``        99.1% (Metal4)                           92.7 of 244.2
bus corridor of ``u_ink_y``        97.8% (Metal4)         80.0% (TopMetal1) 93.5 of 243.3
strip, west end by the spine       97.0% (Metal5)         80.2% (Metal3)    133.9 of 312.5
band                                                                        190.4 of 396.0
spine                                                                       599.4 of 1182.1
================================== ====================== ================= ==================

Outside the channel, the hot spots are the ends of the bus corridors next to the band and the strip, where the buses turn onto the partition pins, and the strip's west end beside ``u_ink_y``'s corridor. The strip east of the channel carries almost nothing, because ``u_ink_k``'s buses leave it at the channel.

Only 57 of 16,310 open gcells on Metal4 and 17 on Metal2 are above 90%. In the router's tightest area the routed layout uses 66.2% of Metal2, 77.4% of Metal4 and about 60% of TopMetal1, with 90.6% in its fullest gcell. The router's 105% was therefore cautious.

We judge the top's margin to be enough. At its fullest cut the channel still has 45 free wires (26%), and the corridors, band and strip keep more than a third of theirs. The channel cannot be widened, since it is 39.84 um against the specification's 40 um for a plain channel. Its margin could still grow in the following ways, none of them tried:

- Even out the load across the channel, into the half-used Metal2 column beside ``u_ink_k`` and onto TopMetal1, which keeps about a third of its wires free above the rows.
- Let the global router use TopMetal1 over the partitions' edges between their supply straps, which adds room beside the channel.

Partition
---------

.. figure:: ../doc/pictures/hts_ink_routing.png
   :width: 100%

   ``hts_ink`` of release 1.3 after its last round: the most used layer in each gcell, with the banks outlined. The figures below the picture are release 1.1's, where box 1 marked the global router's tightest area (section *Release 1.3*).

In release 1.1 the partition's band is full in its west half, between the pin edge and the middle gap, where the wires of the tone knots and the read-data crossbar cross it east to west on Metal3 and Metal5. Single gcells reach 100% on Metal5 across that half, and the fullest 28.8 um windows are at 95.6% on Metal5, (720.0, 266.4) to (748.8, 295.2), and at 94.6% on Metal3, (734.4, 453.6) to (763.2, 482.4). The east half stays under 70%.

::

   band                       Metal3      60.1%  85.6%    651.6  672.9  575.8   97.2
   band                       Metal5      52.9%  94.0%    651.6  655.0  616.0   39.0
   band                       together    56.6%  89.7%    651.6 1327.9 1191.8  136.2
   capture rows of bank 0     together    65.9%  98.3%    723.6   34.0   33.4    0.6
   capture rows of bank 1     together    65.1%  94.4%    608.4   34.0   32.1    1.9
   bank 0                     Metal5       3.8%   4.2%    565.2  381.0   16.0  365.0
   bank 1                     Metal5       5.8%   6.3%     75.6  382.0   24.0  358.0

(region, layer, mean, worst cut, its x in um, wires across, used, free)

In the router's tightest area the routed layout uses 89.6% of Metal3 and 91.4% of Metal5, with 98.4% in its fullest gcell. The router's 135% overstated the load, but not by much. Of the 9,708 gcells open on Metal3, 492 are above 90%, and about 1,300 gcells are above 90% on Metal5.

The layout is clean, so the margin is enough for the design as it stands, but it is thin. The band's fullest cut, at x = 651.6 um, leaves 136 of 1,328 east-west wires free (10%), and only 39 of them on Metal5. The capture rows under banks 0 and 1 have one or two free wires. A change that adds east-west wires across the west half, or moves the pins, may no longer route clean. What would widen it:

- Metal5 over the west banks. The banks leave Metal5 open, and over banks 0 and 1 it carries only 4 to 6% (about 360 free wires each). A global-router adjustment on the band's Metal5 in its west half would push crossings over the banks. This needs a trial route and a timing check of the longer wires.
- A taller band is not an option, because the partition's outline is frozen at 1625.28 by 687.96 um.

Between the middle gap and the east banks, the router sets Metal4 wires 0.415 um apart, off the 0.48 um track grid. They count on their nearest track, which is why a few gcells read just over 100%.

Global route against the routed layout
--------------------------------------

========= ========================================= ========================= =======================================
Level     Area (um)                                 Global route estimate     Routed wire, by layer
========= ========================================= ========================= =======================================
top       (3556.8, 432.0) to (3585.6, 460.8)        105%, 0.1% of die > 100%  Metal2 66.2%, Metal4 77.4%
partition (619.2, 201.6) to (648.0, 230.4)          135%, 21% of die > 100%   Metal3 89.6%, Metal5 91.4%
========= ========================================= ========================= =======================================

Final layouts
-------------

We ran ``make routing-maps`` again on the final layouts of commit bf1594f, after the partition's clock tree gained its branch stages and the top's ingress block grew to 660 sites, and redrew both maps from them. The fullest cut across the partition's band uses 1,183.5 of 1,327.9 wires (144.4 free, 10.9%), and the fullest cut across the top's channel 128.0 of 172.4 (44.4 free). The margins are as above.

Release 1.3
-----------

The partition's picture is now drawn from release 1.3's layout held inside release 1.1's obstructions (``make RELEASE=1.3 routing-map-hts_ink`` on ``build/r13/hts_ink/6_fix.def`` of commit bc8b603, which release 1.3's sign-off judged; run record *Release 1.3 inside release 1.1's obstructions*). The band is full from the pin edge to the middle gap and past it to about x = 950 um, and mostly under 70% further east, where a column of Metal4 near x = 1,205 um holds the seven Metal4 gcells over 100%. The fullest cut across the band uses 1,225.2 of 1,338.0 wires (112.8 free, 8.4%), against 1,193.4 of 1,327.9 (134.5 free) in release 1.1 and 1,170.7 of 1,326.7 in the first release 1.3 layout. The capture rows under banks 0 and 1 keep 2.5 and 2.2 free wires. The fullest 28.8 um windows are at 97.2% on Metal5, (669.6, 244.8) to (698.4, 273.6), 93.3% on Metal3 and 91.9% on Metal4, (1202.4, 316.8) to (1231.2, 345.6). 37 gcells read over 100% on their most used layer (by layer: 30 on Metal5, 7 on Metal4 and 1 on Metal3), the worst 108.3% on Metal4 at (1202.4, 288.0), and the layout routed with no router violation. The first release 1.3 layout read 25 such gcells and 95.4% at its fullest Metal5 window. The top's picture is unchanged, since release 1.3 keeps release 1.2's top.

What was not checked
--------------------

- The vias of signal nets are not counted as track use. Pin access on Metal2 is therefore lighter here than it is.
- Wire against a layer's preferred direction is left out of usage (3.5% of Metal2 at the top, 5.9% in the partition).
- TopMetal1's usage rests on the every-other-track estimate.
- No trial route was run for the remedies above.
- Only the most used layer of each gcell is drawn. The per-layer figures are in the reports that the target writes to ``build/congestion``.
