Partition setup margin with spares and held port buffers
========================================================

Release 1.1 added spare cells and held port buffers to the partition together, and its sign-off setup slack at the slow corner fell from +0.145 ns (release 1.0) to +0.113 ns (run record *Data transition and the partitions' pins*). Two runs of the partition's flow, each from a clean clone of commit ab268cd with one of the two taken out, were set beside the flow as it stands. All three ran from synthesis to the ECO round at 4 threads, with the release run beside them. The figures are the flow's own slack of its final timing (``reports/6_eco.summary``, the flow's extraction, all corners and modes), which read +0.119 ns where the sign-off reads +0.113 ns on the same layout.

=============================================== ========== ============ =========== ==========
Partition flow                                  Cells      Setup after  Setup after Hold after
                                                after ECO  placement    ECO         ECO
=============================================== ========== ============ =========== ==========
as built: spares and held port buffers          22,922     +0.511       +0.119      +0.082
no spares (``place_spares`` left out)           23,165     +0.515       -0.036      +0.079
port buffers placed but not held                23,015     +0.515       +0.063      +0.086
=============================================== ========== ============ =========== ==========

Taking either out made the final slack worse, by 0.155 ns without spares and by 0.056 ns with the port buffers left free, from the same slack after placement. The 32 ps between release 1.0 and 1.1 is therefore not a cost that either addition carries. It lies within what any change to placement moves the final slack of this partition, whose worst paths are port paths to the budgets' 5 ns input delay, through hold buffers (run record *Metal fill to the kit's density rules*, *Timing cost*).

Not covered
-----------

- Each variant ran once, at one thread count. The spread of the final slack over other small changes was not measured.
- The variants were not signed off, and the one without spares would fail the floorplan check.
