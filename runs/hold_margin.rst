Hold margin at the fast corner
==============================

The first passing sign-off runs left hold at +0.031 ns in the partition and +0.055 ns at the top, both at the fast corner. Flat timing read the same +0.031 ns inside every placement. We read the worst paths to see what the margin rests on, and widened it.

Worst paths before
------------------

The partition's worst hold path at the fast corner (sign-off run of commit 7817591, func and shift alike) was a scan link, not a functional path::

    Startpoint: contone_q[1]$_DFF_P_
    Endpoint: u_banks.g_bank[0].read_q[0]$_DFF_P_
      0.8178 ^ contone_q[1]$_DFF_P_/CLK
      0.9535 v u_banks.g_bank[0].read_q[0]$_DFF_P_/SCD
      0.9895 ^ u_banks.g_bank[0].read_q[0]$_DFF_P_/CLK    (behind u_capture_gate)
      0.0500   clock uncertainty
      0.0310   slack (MET)

The read-data registers are clocked through their bank's capture gate, 0.17 ns after the contone register that the scan chain joins to them. The next paths were the contone inputs (``in_data[7]`` to ``contone_q[7]``, +0.055 ns), which count from the partition's input budget of -0.2 ns. Both are real, since the scan link shifts in ``shift`` mode and the inputs are timed against a budget that every placement must meet.

Fix
---

- Repairing hold to 80 ps in every placed stage of the partition, in place of 50 ps, left hold at +0.054 ns but cost setup. The extra hold buffers moved the band's placement, setup read -0.380 ns at global route, and the routed layout ended at -0.057 ns. It was not kept.
- The partition now ends with an ECO round on its routed layout, as the top does (commit 374c504). It repairs hold to ``eco_hold_margin`` = 80 ps and setup only where it fails, moves only new cells, and routes again the nets whose pins changed. It added 509 hold buffers, and setup stayed at +0.238 ns at sign-off.
- The top's ECO round counts hold below 80 ps as failing. At the top no path was under it after routing, so it added none.

Results
-------

.. list-table:: Worst hold at the fast corner, sign-off runs
   :header-rows: 1

   * - Layout
     - Partition
     - Top
   * - first passing sign-off (7817591)
     - +0.031 ns, scan link into ``read_q[0]``
     - +0.055 ns
   * - partition ECO round at 80 ps (374c504)
     - +0.082 ns, ``in_data[18]`` into ``contone_q[18]``
     - not run whole
   * - with the partition's new clock tree (3f966eb) and the longer ingress block (top of commit 011430f)
     - +0.070 ns, ``in_data[2]`` into ``contone_q[2]``
     - +0.104 ns

On the final partition every path inside it has +0.16 ns or more at the fast corner (``u_ring_node.hold_wdata_q[3]`` to ``hold_wdata_q[0]``, +0.162 ns). The five worst paths are all contone inputs at +0.070 to +0.084 ns, and they count from the -0.2 ns minimum input budget. In the four placements the real route to those pins gives far more, as the flat timing in *Partition budgets* shows for each placement.

Why it is enough
----------------

- The sign-off's hold figure already carries the specification's 50 ps of hold uncertainty and 5% OCV at the fast corner, so the +70 ps is margin on top of both.
- The internal paths keep +0.16 ns, over three times the 4 to 6 ps by which a block's hold is known to read worse in flat timing than alone.
- The ports' +0.070 ns is against the budget, not against a neighbor. Flat timing measures what the placements leave.

Routing margin
--------------

The global router's own estimate had marked the top's channel and the ends of the spine's bus corridors as tight. The record *Routing congestion after detailed routing* measures the routed wires there. The fullest cut across the channel uses 128 of 173 wires, so the top's routing keeps about a quarter of its tracks free where it is densest, and the router ends with 0 violations at both levels. The partition's band is tighter (10% free at its fullest cut), which the same record notes.

Not covered: the typical corner's hold is read only in the sign-off runs (+0.188 ns in the partition). The ECO's hold repair uses the flow's own extraction.
