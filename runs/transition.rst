Data transition and the partitions' pins
========================================

The constraints of release 1.0 limited transition on clock nets only, so every data net was held to the kit's 2.507 ns. On the release 1.0 top at the slow corner, on the sign-off's parasitics in mode ``func``, 983 input pins saw over 0.75 ns, 429 over 1.0 ns and 38 over 1.5 ns, the worst 2.094 ns at ``rebuffer6317/A``. The top's worst setup path ran from the beat register in the spine through an ``sg13g2_inv_1`` that drove 224 fF at 1.50 ns to ``u_ink_k/in_data[1]``, and the partitions' input pins saw 0.78 ns at the median and 1.50 ns at worst (399 of 400 over 0.10 ns), where their budget assumes an ``sg13g2_buf_4``.

Cause
-----

Two things together. The repairs had no data limit to meet, so repair after placement and on the global routes put the smallest buffers on the spine's, strip's and channel's long spans, and setup repair then sized them down further, to ``sg13g2_buf_1`` and ``sg13g2_inv_1``, wherever the path still met. And the buffers meant to stand at the pins did not stay there. The placement's later passes pulled each port buffer and each partition driver back along its input wire, by up to 560 um, and setup repair took some out. In the partition the same happened to its own port buffers (``in_data[24]`` ended 609 um from its pin, which gave the pin 155 fF in the timing views).

Fix
---

- Both levels' constraints hold every net to 0.75 ns in both modes, and both sign-off configurations name the limit (*Timing constraints*, *Data transition*, where the figure is derived).
- Every repair of wires (after placement, on the global routes and in the ECO round) puts repeaters at most 800 um apart, bars ``sg13g2_buf_1`` and ``sg13g2_buf_2`` as repeaters and keeps 20% of the limit in hand. The top holds its repeaters against sizing down. The ECO round may size them up, and it repairs wires again after its hold repair.
- A ``sg13g2_buf_4`` stands beside every partition pin but the clocks, placed by hand in the rows next to the pin and held there: 400 drivers and 108 receivers. Their nets to the pins are held, so that hold cells go beyond them.
- Port buffers at both levels are legalized beside their pins and held, and the top's are ``sg13g2_buf_4``.
- The channel keeps six more rows at its north end, where the repeaters of the wires from the strip gather. Without them the first global route overflowed one gcell edge at the channel's mouth.

Before and after
----------------

The figures after are those of commit 91f57a1: transitions on a sign-off extraction of the final top (``signoff run --only electrical,slack``), the partition pins from ``make partition-input-slew`` on it, and cells and utilization from the flow's own reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - top input pins over 0.75 ns, slow
     - 983
     - 0
   * - over 1.0 ns / 1.5 ns
     - 429 / 38
     - 0 / 0
   * - worst data transition, slow
     - 2.094 ns (``rebuffer6317/A``)
     - 0.739 ns (``max_length6620/A``, a reset net)
   * - partition input pins, median / worst, slow
     - 0.78 / 1.50 ns
     - 0.05 / 0.117 ns
   * - partition outputs over 20 fF, slow
     - 67 of 108 (worst 508 fF)
     - 6 of 108 (worst 43 fF)
   * - top setup / hold, sign-off
     - +0.568 / +0.104 ns
     - +0.951 / +0.083 ns
   * - partition setup / hold, sign-off
     - +0.145 / +0.070 ns
     - +0.113 / +0.083 ns
   * - top cells after the ECO round
     - 13,886
     - 16,651
   * - partition cells after the ECO round
     - 22,189
     - 22,922
   * - ingress block after placement
     - 92.6%
     - 90.5%
   * - spine after placement
     - 78.2%
     - 80.5%

The partition's figures include its spare cells, and the top's its spares, drivers, receivers and repeaters. The partition's setup margin fell by 32 ps with its spare cells and its held port buffers together, and the two were not built apart. A first trial top with the limit and drivers but without held repeaters lost 1.4 ns of setup at global route, because the repair's ``sg13g2_buf_2`` repeaters took 0.5 ns a span on the route to ``u_ink_k``.

What stays open
---------------

- Six outputs of ``u_ink_c`` (``out_valid`` and five ``out_drop`` bits) carry 26 to 43 fF against the budget's 20 fF, because their short nets to the receivers are routed round the crowded corner of the band and the bus corridor. They stand in the pending list as a known miss of the pin budget check. Later (commit b776f50) the cause showed: each of these nets carried a second antenna diode, which the ECO stage had added because the first had been legalized more than 20 um from its gate, and the second landed 65 um south. With the ECO keeping the diode already on a partition pin's net, no output carries more than 14.2 fF (``u_ink_c/out_valid``), ``make partition-input-slew`` passes with no pin over either bound, and the row left the pending list.
- The ring inputs ``ring_in_data[3]`` and ``[4]`` carry 42 to 48 fF in the partition's timing views, because the partition's hold repair put a delay cell on their port nets 200 um from the pin. The top's drivers give them 0.117 ns at worst, which the budget's 0.12 ns covers.
- The partition's repeaters are not held, since they stand on logic paths, and a later repair can still size one down.
