Partition routing: track reserve in the band
============================================

With the band sized for 62% utilization and every routing layer held back 30%, global routing of ``hts_ink`` left 5 gcell edges short of tracks and 15% of the die over capacity, up to 150% near (547.2, 446.4) um. The router's own lines of this run and of the trial below are kept with the tools (*Tools*, log excerpts).

The band runs east to west between the banks, and all 129 signal pins enter it from its west edge, so its horizontal layers (Metal3 and Metal5) carry the whole input bus and the lanes' buses at once.

We tried one detailed route from a global route with about 180 edges one track over, to see whether such a route closes at all. It did, but took 25 minutes at 4 threads (11,690, 23,332, 4,017, 1,084, then 0 violations). We did not take that route into the flow, since detailed routing never starts on a congested global route.

Fix
---

- The rows in the middle gap between the west and east banks were removed, and a 9.6 um channel was added on the pin side.
- The Metal5 straps in the band were thinned.
- The router gets every track, with no reserve.

Global routing then reports no overflow, and detailed routing ends with 0 violations in 11 s at 4 threads. Taking the rows out of the gap also brought the floorplan utilization from 60.3% to 61.8% of the free area, nearer the 62% target.

What was not checked
--------------------

A route with a reserve kept on some layers and not on others was not tried.
