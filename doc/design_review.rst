Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan, and a second set of cases was read from the plan later. Each finding below gives the case that failed, its severity, the fix that went into the specification, and the test or run that covers it. A test named here is a run of the top-level testbench (``+test=NAME``) unless another file is named. Every test and check named here passes on the layouts and RTL of the passing sign-off runs of both levels (see the table of runs).

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Short packets overrun a node. A handshake takes 6 to 8 ring cycles while knot writes to one node arrive every 4 or 5, so writes are lost although marked taken, and a read right after a write returns stale data.
     - high
     - A node is busy from its request until the acknowledge has fallen, and refuses packets meanwhile. The host resends refused packets and spaces packets to one node as the interface specifies. The read gap covers the worst-case handshake.
     - ``ring``: 99 back-to-back knot writes at several phases, each taken or refused and resent, then read back, and a read right after a write. ``spacing``: packets at the specified spacing are never refused.
   * - R2
     - An asynchronous reset tears held data: a bank write with cleared address and data pins, read data cleared under the ring's sample, or a ring reset that leaves the core writing zeros to word 0.
     - high
     - Held crossing registers and bank address, data and mask registers have no reset. Bank enables are cleared by the synchronized reset.
     - ``reset_core``, ``reset_ring`` and ``reset_both``: each reset at many phases across a threshold write and a read, then the positions read back.
   * - R3
     - The bounding-box die is 9.2 mm2, over the 7 mm2 limit, and covers the formatter's notch.
     - high
     - The die is a six-corner L given as a polygon, with no fallback.
     - Top floorplan stage and the floorplan check script (outline and area).
   * - R4
     - A threshold read while running gets no bank cycle, because at LANES = 4 every bank is read in every clock.
     - medium
     - Threshold reads are served only while ``run`` is low and the partition holds no beat, and are refused otherwise.
     - ``workload``: threshold reads injected while running are refused, the egress matches the reference and the throughput stays 1.0.
   * - R5
     - The identity curve needs K[32] = 1024, which 10-bit knots cannot hold, so a full solid gets size 5 instead of 6.
     - medium
     - Knots are 11 bits, reset to 32 j, and the tone is clamped to 1023.
     - ``tests/test_model.py`` (tone equals c for every code and tag after reset) and ``identity``: c = 1000 to 1023 against thresholds at c - 1.
   * - R6
     - At LANES = 3 one brick needs two words in one beat.
     - medium
     - Below LANES = 4 each bank gets its own word.
     - ``tests/lanes``: the partition at LANES 2, 3 and 4 against the model, with W of 8 and 12 and S = 4.
   * - R7
     - A brick rewritten in mid-page leaves the incremental trackers outside the new brick.
     - medium
     - Brick registers, line width and page length are shadowed and take effect at the next beat with x = y = 0. A restart command sets x and y to 0.
     - ``bricks``: run cleared in mid-page, a brick rewritten, run set again, compared to the end of the page and into the next.
   * - R8
     - After a ring reset the tail of a cut packet is decoded as a header, and a packet that starts while a node is in reset does the same.
     - medium
     - A header is a frame-high byte after a frame-low one, and after a ring reset every node waits for frame low before it decodes (see case 3 below).
     - ``reset_ring``: ring reset at each byte of a short and a long packet, and headers 0 to 7 cycles after release.
   * - R9
     - A FIFO sized for the beats in flight gives 0.9 beats a clock.
     - low
     - The FIFO holds the whole credit loop plus its head (10), with 16 entries.
     - ``workload`` reports ``pixels_per_lane_clock``. ``backpressure`` checks that no beat is lost or repeated.
   * - R10
     - The top regions were 45% utilized and the partition 56%, not the planned 68% and 62%.
     - medium
     - The spine is sized by its tracks, the egress strip is stated, and both outlines are derived from the first synthesis.
     - Floorplan stage and the floorplan check script (utilization per region).
   * - R11
     - 64 read-data registers do not fit in one row along a bank (1,075 um against a 784 um edge).
     - low
     - Two interleaved rows under each bank's pins.
     - Placement stage: the read-data distance script, and the slow-corner setup report of those paths.

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``run`` does not stop ingress, so beats are screened on defaults before configuration. When ``run`` falls with a beat still in the top, a partition that sees ``run`` low and no beat serves a threshold write, and the late beat then reads the changed word.
     - high
     - ``in_ready`` is low while ``RUN`` is 0. The ``run`` sent to the partitions stays high until the last accepted beat has reached the gather register.
     - ``run_gate``: ``in_ready`` low with ``RUN`` at 0, and writes racing the fall of ``RUN`` with beats in flight change no beat's result. The partition's own ``run`` is not seen at the ports, and an assertion in ``hts_ink`` flags a ring access to a bank while a beat is read.
   * - 2
     - A ring write pending across a core reset is replayed after it, so ``RUN`` can be set again on default settings and every following write dropped.
     - high
     - After a core reset the core side acknowledges a pending request without executing it. The transfer is discarded and must be sent again.
     - ``reset_core``: ``RUN`` and knot writes pending across a core reset leave ``RUN`` at 0 and the knots at the identity.
   * - 3
     - After a ring reset the downstream nodes see frame low and then the tail of the cut packet, which they take for a header.
     - medium
     - After a ring reset every node forwards frame low and takes nothing until it has sampled its own ``ring_in_frame`` low.
     - ``reset_ring``: ring reset at each byte of short and long packets, with nothing written at any node.
   * - 4
     - The spacing of 8 ring cycles between headers does not avoid refusals, because the handshake starts after the packet's last byte.
     - medium
     - The spacing runs from the last byte of a packet to the next header for the same node, and is 12 ring cycles, above the worst-case handshake of 10.
     - ``spacing``: back-to-back packets at the specified spacing are never refused, and every other run counts a refusal as an error.
