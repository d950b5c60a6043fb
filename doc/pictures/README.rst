Floorplan pictures
==================

The pictures in this folder are generated. ``make floorplan-pictures`` draws them with
``flow/stages/floorplan_picture.tcl`` from the layouts that sign-off reads, each level after its
ECO round (``6_eco.def``). They show the partitions or banks, the regions, the placed logic cells
and the pin groups, and leave out the routing and the supply grid.
