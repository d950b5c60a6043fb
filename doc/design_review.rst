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

Review of the 140 MHz speed grade
---------------------------------

The plan's section on the 140 MHz grade was reviewed once, by one reviewer who had only the requirements, the plan and the locked limits, for faults against the budgets at the new period, at limits and at mode changes. Its findings are S1 to S3. The grade's own section of the specification (*Speed grade of 140 MHz*) was then reviewed once, by one reviewer who had only the requirements and that section, and its findings are G1 to G12. The figures named here are from release 1.4's sign-off runs and own checks (run record *Release 1.4: the 140 MHz grade*).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The frozen top leaves the partition too little input time. Release 1.2's top delivers ``u_ink_k``'s core inputs 5.13 ns after the partition's mean register clock, which leaves 1.77 ns at 7.14 ns against the 1.99 ns of release 1.3's tag inputs. Moving the contone registers to their lanes makes 40 more inputs fail.
     - high
     - The input maximum is derived from the frozen top. The partition clocks its registers later by buffers between its ``clk`` pin and the tree's root, so the input maximum becomes 4.83 ns and the outputs give the time up. The contone registers are not moved.
     - The budget derivation (*Partition budgets*, *Budget set of the 140 MHz grade*). Flat timing at 7.14 ns in all four placements: ``u_ink_k``'s core inputs measured at 4.454 ns against the 4.83 ns budget, its worst input path (``in_tag[3]`` into ``tag_q[3]``) at +0.910 ns. The partition's sign-off against that budget: worst input ``in_data[22]`` at +0.209 ns.
   * - S2
     - The testbench fails if a pipeline stage is added, since the workload run bounds the credit count at 10.
     - high
     - No RTL change. Where one is forced, the grade gets a testbench patch that bounds the credit count at the new latency plus one.
     - No stage was added: both levels' sign-off runs the eleven bench runs at 7.14 ns with the unchanged testbench, and the workload reports a latency of 9 cycles. No grade patch and no one-ink mutant exist, since there is no added stage to test.
   * - S3
     - A lead of 0.55 ns at the bank clock pins leaves about +0.06 ns on the read path, about what grounded fill costs.
     - medium
     - The flow aims at a lead of about 0.65 ns, with a limit of 0.72 ns, padding each pin back under the limit after tapping further up the tree.
     - The final stage's bank clock report (``6_fix.banks.rpt``): leads of 0.591 to 0.698 ns at the slow corner. Sign-off setup at 7.14 ns, worst read (bank 0) +0.223 ns. ``make fill-cost`` with the partition at 0 ns or more with grounded fill.
   * - G1
     - The top's port budgets fall to 3.213 and 2.856 ns, 45% and 40% of 7.14 ns. If the neighbors still take the requirements' 3.5 and 3.1 ns, ingress has 0.287 ns and egress 0.244 ns less than constrained.
     - high
     - The locked limits of the grade give the ports their shares of the period, and the grade keeps them. The integration notes state the grade's budgets and what the top's own paths keep at 3.5 and 3.1 ns.
     - The top's sign-off against the locked limits. Integration notes, *Speed grade of 140 MHz*.
   * - G2
     - The lead comes off the read's hold margin, and neither the fast corner's lead nor the SRAM's least access is given.
     - medium
     - The specification gives the fast corner's access (2.35 ns, 2.23 ns derated), which leaves the read over 1 ns of hold.
     - Sign-off hold at both corners on every path, the reads included.
   * - G3
     - The read inequality leaves out the wire from ``A_DOUT`` to the capture register, and rounds 0.205 ns down.
     - medium
     - The 6.79 ns is the arrival at the capture register's D pin, wire included, and the bound is 0.21 ns.
     - Sign-off setup on every read.
   * - G4
     - The lead rule has only an upper stop. With tree levels of 0.25 ns it can stop short of the lead that the read needs.
     - medium
     - Each bank pin taps up to 0.3 ns beyond the limit, never past a clock gate, and buffers bring it back under the limit.
     - ``bank_clock.txt`` and ``6_fix.banks.rpt`` of the flow, and sign-off setup on every read.
   * - G5
     - The SRAM's input pins keep 5 - 0.70 - 0.65 = 3.6 ns, not over 4 ns.
     - low
     - Corrected in the specification, and then corrected again from the layout: the plan's 5 ns of spare did not hold, since the address is computed in the cycle before the read. The address paths keep +0.58 ns with the lead.
     - The setup and hold at the bank inputs in ``6_fix.banks.rpt``: worst setup +0.576 ns (bank 0, ``A_ADDR[3]``) at slow, worst hold +0.121 ns at fast. Sign-off setup on every path.
   * - G6
     - The input arrival of 5.13 ns had no source, and the table used 5.00 ns.
     - medium
     - Both figures are given with their layouts. The budget keeps 0.13 ns over the 5.00 ns case.
     - Flat timing at 7.14 ns: 4.454 ns measured against the 4.83 ns budget.
   * - G7
     - Figures for the other three placements are missing.
     - medium
     - The budget notes give every placement's figures.
     - Flat timing in all four placements (*Partition budgets*, *Budget set of the 140 MHz grade*).
   * - G8
     - Hold at the boundary is given only for ``func`` at the fast corner, while the insertion also cuts the margin of the scan links in ``shift``.
     - medium
     - Flat timing reads hold in both modes and at both corners.
     - Flat timing: worst boundary hold +0.419 ns (``shift``, fast, into ``u_ink_y``); ``make scan-flush`` passes every chain.
   * - G9
     - The power goal leaves out the 5% of area that the grade may add, and the IR drops at 140 MHz are not given.
     - medium
     - The goal is the change request's. The IR drop is measured in each level's sign-off.
     - Sign-off ``power`` and ``ir`` of both levels.
   * - G10
     - It was not said that the top is signed off on the grade's partition models, and paths launched in the partitions lose the insertion too.
     - low
     - Stated in the specification.
     - The top's sign-off configuration names the grade's partition views.
   * - G11
     - An RTL change would reopen synthesis, layout and budgets, which the fallback did not say.
     - low
     - Stated in the specification.
     - None needed: no RTL change was made.
   * - G12
     - The grade lies outside the statement of work's 127.5 MHz, and its limits must be locked.
     - low
     - The grade is an addition beside the 127.5 MHz releases, which keep building. Its limits are in the lock.
     - The ``lock`` check of both levels' sign-off.
