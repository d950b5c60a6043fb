Top IR drop
===========

The first whole sign-off run of the top failed its static drop on VSS, with both nets fed over their 24 TopMetal2 pin shapes::

    fail drop/VSS: 1.7489 % (at most 1), 21 mV at rebuffer6154 (3555.95, 691.987)

The top's share of the specification's 3% is 1.0%, because the partition takes 2.0%.

Cause
-----

The voltage map read 21 mV flat along the Metal1 VSS rail at y = 691.74 um from x = 2900 um to the east end, and 11.5 mV along the rail at y = 782.46 um. Every other rail read under 0.6 mV. Both rails lie exactly on a partition edge: the bottom rail of the strip on the north edge of ``u_ink_m``, ``u_ink_y`` and ``u_ink_k``, and the bottom rail of the band's upper half on the south edge of ``u_ink_c``. The grid closed Metal2 to Metal5 over each partition's whole outline, so no via stack could stand on those rails, and they were fed from the spine alone along 3.3 mm of bare Metal1. The power grid step had warned about it for all four partitions (rails beside a macro with no via up).

Fix
---

Metal2 to Metal5 stay open 1 um inside a partition's north or south edge where it lies inside the core (commit 1017632). The via stacks reach 0.31 um past the edge, and the partition's abstract keeps those layers clear for 2.78 um inside its edges. The router's keep-outs over the partitions start 1 um inside the same edges, since the first build with the grid change alone gave 640 shorts between the new vias and the keep-outs.

Results
-------

=================== ======================== ========================
Figure              Before                   After
=================== ======================== ========================
VSS drop            1.749% (21 mV)           0.039% (0.47 mV)
VDD drop            0.078% (0.94 mV)         0.049% (0.59 mV)
cells               14,350                   14,685
setup WNS, slow     +0.553 ns                +0.918 ns
hold WNS, fast      +0.060 ns                +0.051 ns
router violations   0                        0
=================== ======================== ========================

Drops are the sign-off command's ``grid,power,ir`` checks, timing the flow's own figures after the ECO stage. The partitions drew no current in these runs, because the top finds a partition's power in the partition's own passing run, and none had passed yet. With 10.39 mW added for each partition in a scratch configuration the drop stayed at 0.05% and 0.04%. The whole run of the top on the new layout is recorded in ``runs/README.rst``.
