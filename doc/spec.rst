Sultana-HTS specification
=========================

Sultana-HTS is the screening unit of the press imaging controller. It takes contone for cyan, magenta, yellow and black from the band decompressor, maps each pixel through a tone curve, compares it with six thresholds from a Holladay brick, and hands a 3-bit drop size for each pixel to the head-data formatter of a 1200 dpi print bar. It takes one beat of four pixels per ink in every cycle of a 127.5 MHz core clock, with no stalls.

The unit is built in IHP SG13G2 as one top level, ``sultana_hts``, around four placements of one hardened partition, ``hts_ink``, one for each ink. What is seen at the ports and registers is given in the interface specification (*Sultana-HTS interface*), which this document does not repeat.

Levels and sizes
----------------

========= =============== ============================== ==================================== ==============================
Level     Module          Instances                      Macros                               Cells (first synthesis)
========= =============== ============================== ==================================== ==============================
top       ``sultana_hts`` one                            four ``hts_ink``                     see *Cell counts*
partition ``hts_ink``     ``u_ink_c``, ``u_ink_m``,      four                                 see *Cell counts*
                          ``u_ink_y``, ``u_ink_k``       ``RM_IHPSG13_1P_512x64_c2_bm_bist``
========= =============== ============================== ==================================== ==============================

The sizing parameter ``LANES`` is the number of pixels per ink in a beat. It is set in the package ``hts_pkg`` and may be 2, 3 or 4. Every partition keeps four banks at every value. The top never overrides the partition's parameter, so one partition netlist serves all four places.

Cell counts
~~~~~~~~~~~

The requirements estimate about 24,000 cells for each partition and 17,000 for the top's own logic, 113,000 in all. The first synthesis of each level, with every register kept and at the slow corner, gave far fewer:

=========== ============ ============ ===========================================
LANES       Partition    Top's own    Unit (four partitions and the top)
=========== ============ ============ ===========================================
4           15,317       8,667        69,935
3           14,378       not run      below the LANES = 4 figure
2           12,085       not run      below the LANES = 4 figure
=========== ============ ============ ===========================================

The partition figures are from its trial synthesis at each value and the flow's synthesis at 4. ``LANES`` stays at 4, the largest accepted value, which comes nearest to 113,000. The difference is in the estimate, not in the function: the knot store, the trackers and the counters are as planned, and nothing was added to reach a size. The floorplans are derived from these counts, not from the estimate.

Clocks and modes
----------------

============ =========== ============ ===========================================
Clock port   Mode func   Mode shift   Notes
============ =========== ============ ===========================================
``clk``      7.84 ns     40 ns        core clock, every pixel register and SRAM
``ring_clk`` 40 ns       40 ns        configuration ring, asynchronous to ``clk``
============ =========== ============ ===========================================

The uncertainty is 235 ps for setup and 50 ps for hold on both clocks, and timing is signed off at the slow corner (1.08 V, 125 C) with 5% OCV, and for hold also at the fast corner. Mode ``func`` holds ``test_mode`` and ``scan_en`` at 0, mode ``shift`` holds both at 1. There is no capture mode in this release.

The two clocks meet only in the ring nodes' four-phase handshakes. Each direction crosses through a two-stage synchronizer, and the address, data and read response are held stable on the sending side until the other side has acknowledged, so they are qualified by the synchronized request or acknowledge.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain, in every level, each through a two-stage synchronizer of its own that asserts asynchronously and releases on the domain's clock. Each partition has its own synchronizers fed by the raw resets, and the top holds ``in_ready`` low for 8 cycles after its own release, which covers the spread between the levels' synchronizers. With ``test_mode`` high the synchronizers are bypassed, so scan controls every reset.

Flip-flops that hold address or data across the crossing, and those that drive a bank's address, data and mask pins, have no reset, so an asynchronous reset can never tear a held request or a bank access. Bank enables are cleared by the synchronized reset. What each reset clears and its minimum length are given in the interface specification (*Resets*).

Pipeline
--------

=================== ============= ==================================================================
Edge after accept   Where         Register
=================== ============= ==================================================================
0                   top           ingress register, taken at ``in_valid && in_ready``
1                   top           beat register, stamped with x and y
2                   partition     input register at the pins
3                   partition     knot pair and fraction per lane, and the bank address in the SRAM
4                   partition     interpolated tone per lane, and read data at the bank pins
5                   partition     drop size per lane
6                   partition     output register at the pins
7                   top           gather register
8                   top           egress FIFO head, driving ``out_data``
=================== ============= ==================================================================

A beat is delivered at the earliest at edge 9, so the latency from ingress handshake to egress handshake is 9 cycles against the specification's bound of 14. The five spare cycles are for repeater stages that flat timing may call for, which would be added to all four inks alike so that the inks stay aligned.

Tone curve
~~~~~~~~~~

Each partition holds 3 curves of 33 knots of 11 bits in flip-flops, 1,089 bits behind clock gates that open only for a ring write. Each lane selects its curve by its tag and reads the knot pair at its segment, split by the parity of the knot index so that each half is a 17-way or 16-way select. It registers the lower knot, the slope K[s+1] - K[s] and the fraction (edge 3). One 12 by 5 bit multiply and one add give the 11-bit tone in the next cycle (edge 4), and the clamp to 1023 is folded into the compare (edge 5). The eleventh knot bit is needed because the identity curve has K[32] = 1024.

Brick addressing
~~~~~~~~~~~~~~~~

The partition tracks the brick position incrementally from the broadcast x and y. For each brick it keeps the line within the brick (yy), the row offset (r S mod W), the column of lane 0 (xx) and the line's base word (B + yy W/4, mod 512). At a beat with x = y = 0 the trackers restart and the active bricks are loaded from their shadows. At a beat with x = 0 a new line starts: yy steps, and at the brick's height it returns to 0 and the row offset steps by S. Otherwise xx steps by LANES modulo W. Each tracker computes both candidates for the next beat from its registers, so that the input register's x = 0 and x = y = 0 flags only select between them.

At LANES = 4 the column of lane 0 is a multiple of 4, so lane i reads bank i and all lanes that use one brick read the same word. Each bank's address is the word of the brick that its lane's tag selects. At fewer lanes lane i reads bank (x + i) mod 4, and each bank gets its own word, because the pixels of one beat can straddle two words of a brick row.

Threshold banks
~~~~~~~~~~~~~~~

Each bank is a 512 x 64 single-port SRAM behind the wrapper ``hts_bank``. Its address, data and mask pins are driven by registers without reset, and its memory enable by a register cleared by the synchronized reset and forced low while ``scan_en`` is high, so that shifting never writes a bank. The read data is caught at edge 4 by 64 registers placed in two interleaved rows right under the bank's pins. The bank's clock-to-data time at the slow corner is 6.5 ns, 6.8 ns with OCV, which leaves about 0.6 ns for the wire, the capture register's setup and skew. The SRAM clock pins may be clocked up to 0.3 ns ahead of the capture registers, because the address side has over 5 ns to spare.

The ring reaches a bank only while the partition's ``run`` is low and no beat is in the partition, so a ring access never meets a pixel read.

Compare and encode
~~~~~~~~~~~~~~~~~~

Six 10-bit compares of the tone against T0 to T5 and a count of the true results give the drop size (edge 5). Bits 63:60 of a word are stored and not used.

Egress and credit
~~~~~~~~~~~~~~~~~

The partitions never stall. ``in_ready`` is a register that falls before the egress FIFO could overflow. To keep one beat a clock with ``out_ready`` high, the FIFO must hold the beats in flight in the whole credit loop plus one at its head: 10 at the 9-cycle latency. It has 16 entries, so that the spare repeater stages fit without a change.

While ``RUN`` is 0 the top holds ``in_ready`` low. The ``run`` that the top sends to the partitions is ``RUN`` or any beat accepted and not yet in the gather register, so a partition sees ``run`` low only after the last beat has left it.

Configuration ring
------------------

The ring is byte wide on ``ring_clk`` and passes five nodes, one in the top and one in each partition. All nodes are the module ``hts_ring_node``. A node registers every byte and forwards it one ring cycle later, and a header's hop count tells each node whether it is the target, so one partition netlist serves all four places without strapping pins. The packet format, the status bits and the spacing rules are in the interface specification (*Configuration ring*).

A node's ring side decodes the packet, collects the address and data into held registers, and raises a request. Its core side synchronizes the request, hands one command to the level's register client, holds the response and raises the acknowledge. The ring side drops the request once the acknowledge is seen, and is busy until the acknowledge has fallen. The handshake is bounded as follows, in ring cycles of 40 ns with the core clock at 7.84 ns:

================================ ============
Step                             Ring cycles
================================ ============
request register                 1
synchronizer and command to core at most 1 (about 4 core cycles)
command served, acknowledge      at most 1 (a bank read takes 3 core cycles)
acknowledge synchronizer         at most 3
request falls, seen by the core  at most 1
acknowledge falls, synchronized  at most 3
total busy                       at most 10
================================ ============

The interface specification asks for 12 ring cycles between the last byte of a packet and the next header to the same node, which leaves 2 cycles of margin. A read has its data in the node after at most 6 ring cycles, and the status byte passes 9 cycles after the last address byte.

After a core reset the core side takes no command until it has seen the request low once. A request that was pending across the reset is acknowledged without being executed, so the configuration that the reset restored is never changed by a replayed write.

After a ring reset a node forwards frame low and decodes nothing until it has seen its own ``ring_in_frame`` low, so the tail of a cut packet is dropped at the first node that it reaches while frame is high, and no later node can take it for a header.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop. Each partition has four chains on ``clk`` and one on ``ring_clk``, so no chain changes clock, and no chain ends on a synchronizer's first stage. The top's chains pass its own flip-flops and then the partitions' chains of the same number in ring order. Clock gates are ``sg13g2_slgcp_1`` behind the wrapper ``hts_clock_gate``, with the test enable on ``scan_en``. They gate the knot and brick registers, the pipeline stages, and the FIFO and counter shadows.

Floorplan
---------

The partition is a rectangle with its four SRAMs in two rows. The north row is in R0 and the south row is mirrored in MX, so that all address, data and read pins face a central band. Banks 0 and 1 are on the west side and banks 2 and 3 on the east side, and lane i sits beside bank i. The knot registers and interpolators are in the middle of the band. All signal pins are on the band's west edge in R0, on Metal3 and Metal5, because nothing but Metal5 crosses an SRAM.

The unit is an L around the head-data formatter, which sits in the notch at the northeast. The die is a rectilinear polygon with six corners, with rows and grids clipped to it.

- West arm, from south to north: ``u_ink_m``, the ingress band, then ``u_ink_c``. Both are mirrored in MY, so their pins face east.
- A vertical spine of top logic runs along the east side of the west arm from the south edge to its top. It holds the beat and gather registers, the x and y counters, the egress FIFO, the drop counters, the ring node, the reset synchronizers and the clock root.
- South arm, east of the spine: ``u_ink_y`` in R0 with its pins on the spine, a channel of at most 40 um, and ``u_ink_k`` in R0 with its pins on that channel.
- The ingress band carries the contone from the west edge to the spine and holds the ingress register at its west end.
- The egress strip runs along the north edge of the south arm, under the notch. It holds only repeaters and diodes, carries ``u_ink_k``'s buses and the clock trunks to the south arm, and has the egress pins on its north edge next to the spine.
- Clocks, resets, ring and scan enter at the foot of the spine on the south edge.

Power
-----

The supply nets are ``VDD`` and ``VSS``. Each SRAM's ``VDD!`` and ``VDDARRAY!`` join ``VDD``. The partition has Metal1 rails, Metal5 straps across the band and across the SRAMs' Metal4 stripes, and TopMetal1 straps that are its supply pins. The top carries the chip's TopMetal2 straps, drops to the partitions' TopMetal1 pins by vias only, and grids its own regions on TopMetal1, Metal5 and Metal1. The specification's 3% static drop is shared as 2.0% for the partition and 1.0% for the top, because the drops of the two levels add. TopMetal2 lines keep 5 um apart wherever one is wider than 5 um and they run side by side for over 50 um.

RTL freeze
----------

The RTL is frozen at commit ad517c3, after the last changes that the first whole runs and the testbench called for (the ring node's byte capture, the partition's bank-ownership assertions and the drop counters' reset from any start state). From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit message.

At the freeze the partition is 1625.28 by 687.96 um. The top's die is the six-corner L with its inner corner at (1927.20, 763.56) um, 5217.60 by 1474.20 um overall. The L covers 5.353 mm2, and its bounding box 7.69 mm2, which the sign-off command reports as the die area.

Speed grade of 140 MHz
----------------------

The unit comes in a second speed grade beside the 127.5 MHz releases: release 1.4, with ``clk`` at 140 MHz. Its function is release 1.2's, with the egress hold (``EGRESS_HELD``). Its ports, outline, floorplan, partition placements, partition pins, pin order and the partition's obstructions are release 1.1's, so that a chip that places the 127.5 MHz unit places this one unchanged. Its sign-off configurations are ``hts_ink_140`` and ``sultana_hts_140``, each including the locked limits of its own name.

Clocks
~~~~~~

============ =========== ============ ===========================================
Clock port   Mode func   Mode shift   Notes
============ =========== ============ ===========================================
``clk``      7.14 ns     40 ns        core clock, every pixel register and SRAM
``ring_clk`` 40 ns       40 ns        configuration ring, asynchronous to ``clk``
============ =========== ============ ===========================================

Uncertainty (235 ps for setup, 50 ps for hold), OCV (5%), corners, modes and resets are those of the 127.5 MHz grade. Every bound that is one core period becomes 7.14 ns: the top's reset bound from its pins to every synchronizer, and the bound on each direction between ``clk`` and ``ring_clk`` in both modes. The partition's reset bound stays at 2.0 ns.

Pipeline
~~~~~~~~

The pipeline is unchanged: 9 cycles from ingress handshake to egress handshake, against the specification's bound of 14. No RTL change is planned for the grade. One is made only where a path report shows that synthesis and layout cannot close a path. It then goes in as a patch applied to copies after release 1.2's, every ink gets the same stages, the latency stays constant and at most 14 cycles, and the grade's testbench patch bounds the credit count at the new latency plus one. Such a change reopens the partition's synthesis, its layout and its budgets, since the grade lays out release 1.1's netlist.

The partition is release 1.1's synthesized netlist, laid out again as in release 1.3 inside release 1.1's obstructions, with the repairs aimed at 7.14 ns.

Bank clock lead
~~~~~~~~~~~~~~~

A bank read runs from the SRAM's ``A_CLK`` through ``A_DOUT`` to its capture register in one period. At the slow corner the SRAM's access is 6.42 to 6.47 ns over the loads and clock edges that the partition gives it. On the worst bit of bank 0 in release 1.3's layout the data reached the capture register's D pin 6.79 ns after ``A_CLK`` with the 5% late derate, and that figure includes the wire, which is a few micrometres because the capture registers stand in the rows at the read pins. The capture register (``sg13g2_sdfrbpq_1``) needs 0.32 ns of setup there. The read therefore closes when

   lead >= 6.79 + 0.32 + 0.235 - 7.14 = 0.21 ns,

where the lead is the time by which ``A_CLK`` rises ahead of the capture register's clock, with the launch clock late and the capture clock early (OCV), after the reconvergence credit. The flow's bank clock report gives the lead without OCV, as the capture registers' mean arrival less ``A_CLK``'s, both late, at the slow corner. On release 1.3's layout the OCV on the unshared clock paths and the spread among the capture registers took about 0.3 ns off the flow's figure, so the flow's lead must be about 0.51 ns for the read to close.

We plan on a lead of about 0.65 ns in the flow's report, with a limit of 0.72 ns, which leaves the read about 0.14 ns over the 0.51 ns, more than the 0.056 ns that grounded fill took from release 1.3's partition. The flow sets the lead after the tree. Each bank's clock pin keeps a buffer of its own, whose input moves up the tree a level at a time, never past a clock gate, to at most 0.30 ns beyond the limit. Buffers in front of the pin then bring the lead back under the limit, to within one buffer's delay of it, so the tree's levels of 0.15 to 0.25 ns do not leave it short. The flow reports each bank's lead on the final layout, and sign-off times every read.

The lead comes off the paths into the bank's input pins (address, enables, write data and mask), which leave the register at the capture registers' clock and meet the same ``A_CLK`` edge one period later. The plan took them to have about 5 ns to spare, which would leave 5 - 0.70 - 0.65 = 3.6 ns. The address is computed from the input registers in the cycle before the read, though, and on the grade's layout the worst address path keeps +0.58 ns at the slow corner with the lead (bank 0, ``A_ADDR[3]``). The lead fits, and it is the address that bounds it. The lead only adds to the hold margin at the SRAM's input pins, whose address hold at the fast corner is 0.34 ns. The flow reports setup and hold at the SRAM's input pins at both corners.

The lead comes off the hold margin of the read instead. At the fast corner the access is at least 2.35 ns, 2.23 ns with the 5% early derate, against a lead at the fast corner of well under 1 ns, so the read keeps over 1 ns of hold.

Partition insertion
~~~~~~~~~~~~~~~~~~~

Release 1.2's top is frozen, with its route to every partition pin. Flat timing of that top over an earlier partition layout read ``u_ink_k``'s core inputs 5.13 ns after the partition's mean register clock at the slow corner, and over release 1.3's partition 5.00 ns. The figure moves with the partition's own input buffers and its insertion, by about 0.1 ns between layouts. At 7.14 ns, 5.13 ns leaves 7.14 - 0.235 - 5.13 = 1.77 ns from the pin to the input register, where release 1.3's tag inputs use 1.99 ns and its contone inputs 1.85 ns.

The partition therefore clocks its registers later, by a longer insertion from its ``clk`` pin of about 0.3 ns at the slow corner: buffers between the pin and the tree's root, added one at a time until the registers' mean arrival has moved by 0.3 ns to within half a buffer's delay. The top's route stays as it is, so the inputs arrive about 0.3 ns earlier against the partition's registers, and the outputs leave about 0.3 ns later. ``u_ink_k`` has about 3.6 ns on its output side at 7.14 ns, of which release 1.3 uses about 1.2 ns. At the fast corner the insertion moves by about 0.12 ns, which comes off the input hold margin of at least 0.4 ns that flat timing of release 1.3 read.

The contone and tag registers stay at the input pins. A contone register moves toward its lane only where its input path shows the room.

Budget set
~~~~~~~~~~

The partition's port budgets for the grade are derived from release 1.2's frozen top. For each group of ports, flat timing of release 1.2's top over release 1.3's partition gives the input or output delay that the partition's constraints must state to cover each placement, counted from the partition's mean register clock (*Partition budgets*, *Flat timing*). These figures do not depend on the period. Against the partition's new insertion, an input's figure falls by the insertion and an output's rises by it. The budget must cover the worst of the four placements, and flat timing at 7.14 ns in all four then shows that it does.

.. list-table::
   :header-rows: 1

   * - Ports
     - Worst placement
     - Measured (release 1.3)
     - With 0.3 ns of insertion
     - Budget at 7.14 ns
     - Left to the partition
   * - core inputs, max
     - ``u_ink_k``
     - 5.00 ns
     - 4.70 ns
     - 4.83 ns
     - 2.08 ns
   * - core outputs, max
     - ``u_ink_k``
     - 2.41 ns
     - 2.71 ns
     - 3.30 ns
     - 3.61 ns
   * - ``scan_in[3:0]``, max
     - ``u_ink_k``
     - 3.24 ns
     - 2.94 ns
     - 4.55 ns
     - 2.36 ns
   * - ``scan_out[3:0]``, max
     - ``u_ink_k``
     - 4.78 ns
     - 5.08 ns
     - 5.40 ns
     - 1.51 ns
   * - core inputs, min (fast)
     - ``u_ink_c``
     - 0.42 ns
     - about 0.30 ns
     - -0.20 ns
     - 
   * - core outputs, min (fast)
     - ``u_ink_c``
     - 0.02 ns
     - about 0.14 ns
     - -0.10 ns
     - 

The ring ports and ``scan_in[4]`` and ``scan_out[4]`` keep their 30 ns budgets on ``ring_clk``, whose tree the grade does not change, and every port keeps 30 ns in ``shift``, with the same minimum budgets. The minimum budgets keep the 127.5 MHz set's -0.20 and -0.10 ns, which the measured figures cover with margin. Hold at the slow corner and in ``shift`` is looser than at the fast corner in ``func``, and flat timing reads both. The input maximum of 4.83 ns keeps 0.13 ns over the 4.70 ns expected from release 1.3's layout, for the spread of the input paths and the insertion between layouts, and none over the earlier layout's 5.13 ns. Flat timing of the grade's partition in all four placements decides whether it covers them.

The top
~~~~~~~

The top is release 1.2's layout, unchanged. Its port budgets keep their shares of the period: ingress 45% (3.213 ns), egress 40% (2.856 ns) and the scan ports of chains 0 to 3 40% (2.856 ns). The ring keeps 20 ns. At 7.14 ns its register paths lose 0.70 ns and its ingress and egress paths about 0.39 and 0.42 ns, against the +0.938 ns that release 1.2's top leaves at 7.84 ns, so its own paths should close as laid out. Paths that the partitions launch lose the 0.3 ns of insertion as well. The top's sign-off reads the grade's own timing models of the partition, and sees the partitions only through them, so flat timing in the four placements decides the boundary. A timing ECO on its routed database is made only where its own paths miss.

Power
~~~~~

Dynamic power rises by about 10% with the clock. The partition's goal is release 1.1's 10.77 mW scaled by the clock, 11.8 mW, and its cell area stays within release 1.1's 372,435 um2 plus 5%, 391,000 um2. The IR-drop shares of 2.0% and 1.0% are unchanged.
