Integration notes
=================

These notes are for the team that places ``sultana_hts`` in the press imaging controller. The unit is one hard block, an L around the head-data formatter, with the formatter in the notch at its northeast corner. It holds four placements of the partition ``hts_ink`` and routes signals up to TopMetal1. Its TopMetal2 carries nothing but the chip's supply straps.

Unless a figure names another source, it was read from the final layouts of commit bf1594f, each level after its ECO round (``6_eco``). Their DEF files have SHA-256 sums beginning ``91ed1732b7c44de1`` (top) and ``5ec72392aeff131b`` (partition), and both levels gave SIGNOFF PASS on them in whole sign-off runs (partition 29 checks passed, top 30). The partition's layout has the clock tree of commit 3f966eb, and the top's the ingress block of commit 011430f. Their outline, pins and supply straps are those of the earlier layouts that this note first described. Coordinates are in um, in R0, from the lower left corner of the die.

Outline and orientation
-----------------------

The die is a rectilinear polygon with six corners, and every layer is clipped to it.

=========== =================== ==================================================
Corner      Point (um)          Note
=========== =================== ==================================================
1           (0, 0)              southwest
2           (0, 1474.20)        northwest
3           (1927.20, 1474.20)  north end of the west arm
4           (1927.20, 763.56)   inner corner of the notch
5           (5217.60, 763.56)   north end of the south arm
6           (5217.60, 0)        southeast
=========== =================== ==================================================

The L covers 5.353 mm2. Its bounding box is 5217.60 by 1474.20 um (7.69 mm2), which the sign-off command reports as the die area. The notch is 3290.40 by 710.64 um and belongs to the formatter. No shape of the unit lies in it.

The specification allows the unit to be mirrored but never rotated, so it is placed in R0, MX or MY. Mirroring moves the notch and the pin edges with it:

- R0 puts the notch at the northeast, the contone pins on the west edge and the foot pins on the south edge.
- MY puts the notch at the northwest and the contone pins on the east edge.
- MX puts the notch at the southeast and the foot pins on the north edge.

Pins
----

All signal pins are 0.20 um wide and 0.72 um deep. Within a group the single-bit ports come first and each bus follows in ascending bit order. The layers alternate from pin to pin, starting with the first layer named.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports, in order
     - Edge
     - Layers
     - Pitch
     - Pin centres (um)
   * - contone
     - ``in_valid``, ``in_ready``, ``in_data[0:167]``
     - west, x = 0 to 0.72
     - Metal3, Metal5
     - 0.42 um
     - y = 772.80 down to 701.82
   * - drop codes
     - ``out_valid``, ``out_ready``, ``out_data[0:47]``
     - notch edge of the south arm, y = 762.63 to 763.35
     - Metal2, Metal4
     - 0.96 um
     - x = 1932.00 to 1979.04
   * - foot
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_frame``, ``ring_in_data[0:7]``, ``ring_out_frame``, ``ring_out_data[0:7]``, ``test_mode``, ``scan_en``, ``scan_in[0:4]``, ``scan_out[0:4]``
     - south, y = 0 to 0.72
     - Metal2, Metal4
     - 0.96 um
     - x = 1762.56 to 1794.24

The contone group is centred on the ingress band (y = 691.74 to 782.46) and the foot group on the spine (x = 1634.40 to 1922.40). The drop code group starts 4.80 um east of the notch's inner corner, next to the spine.

The contone and foot pins touch the die edge. The drop code pins stop 0.21 um short of the notch edge, because the router took the notch for an obstruction and would have counted a pin on the edge as a spacing violation. The formatter therefore meets them from the north on their own layers. Each of its wires must cross the notch edge and overlap its pin, reaching down to y = 763.35 um at least. Metal2 and Metal4 run north to south in this kit, so these are straight drops from the notch. The unit keeps no metal of its own between the pins and the notch edge.

Every input is timed as driven by ``sg13g2_buf_4``, clocks included, and every output as driving 20 fF. A chip net that drives an input more weakly, or loads an output more heavily, needs its own check against the budgets below.

Supply
------

The supply nets are ``VDD`` and ``VSS``. The unit's supply pins are its TopMetal2 straps, which are the chip's straps over its area.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Width
     - Centres (um)
     - Extent in x (um)
   * - VSS
     - 24
     - 10 um
     - y = 50.48 + 60.48 k, k = 0 to 23
     - 9.12 to 5212.80 for k = 0 to 11, 9.12 to 1925.20 for k = 12 to 23
   * - VDD
     - 24
     - 10 um
     - y = 70.48 + 60.48 k, k = 0 to 23
     - as VSS

The straps run east to west in VSS and VDD pairs, 10 um apart, with a pair every 60.48 um. The twelve lower pairs cross the whole L and the twelve upper ones the west arm alone, ending 2.0 um short of the notch. One pair lies inside the egress strip at y = 715.76 and 735.76.

The chip must connect every one of the 48 straps, because the drop figures below hold all of them at the supply. The usual way is to continue each strap on its own track beyond the west edge and beyond the east ends, with the same net and width. TopMetal2 lines over 5 um wide that run side by side for more than 50 um need 5 um between them (the kit's TM2.bR), which the chip's joins and rings must keep as well. No other TopMetal2 of the chip may cross the unit.

IR drop
~~~~~~~

The specification's static drop limit of 3% per rail is shared between the unit's two levels, 2.0% for the partition and 1.0% for the top, because their drops add. Each share is counted from the ideal supply at its own level's supply pins, the partition's TopMetal1 straps and the top's TopMetal2 straps. The unit therefore leaves none of the 3% to the chip, and the chip's own drop down to the straps must be budgeted in the chip's plan.

============ ======== ============== =========================================
Level        Share    Measured       Run
============ ======== ============== =========================================
partition    2.0%     0.133%         partition sign-off, layout of 3f966eb
top          1.0%     0.070%         top sign-off, layout of 011430f
============ ======== ============== =========================================

Together the two levels use 0.20%. Both are static drops at the typical corner and at the power of the testbench's workload, with no package or bump model.

Clocks
------

============ ============ =========== =========== ==============================
Clock        Port         Mode func   Mode shift  Relation
============ ============ =========== =========== ==============================
``clk``      ``clk``      7.84 ns     40 ns       core clock, 127.5 MHz
``ring_clk`` ``ring_clk`` 40 ns       40 ns       asynchronous to ``clk``
============ ============ =========== =========== ==============================

Both clocks have 235 ps of setup and 50 ps of hold uncertainty and are timed with 5% on-chip variation. The unit contains its own clock trees from its ports, so the chip sees each clock port as a single load with a large insertion delay behind it. The clock reports of both levels (``6_eco.clock.rpt``) give these arrivals after the port edge at the slow corner, with the number of registers in brackets.

.. list-table::
   :header-rows: 1

   * - Clock
     - Top's own registers
     - Partition clock pins
     - Partition registers, from the partition's own pin
   * - ``clk``
     - 4.219 to 4.434 ns (3,501)
     - 1.505 to 1.545 ns
     - 2.222 to 2.592 ns (2,484)
   * - ``ring_clk``
     - 2.809 to 2.816 ns (54)
     - 1.356 to 1.370 ns
     - 1.368 to 1.378 ns (102)

Every pin of both clock trees stays under the design's limit of 150 ps at every corner and mode. ``make clock-slew`` on these layouts read 0.146 ns in the partition and 0.138 ns at the top at the slow corner, as worst pins.

The timing views model the insertion from each clock pin to the registers as follows, for a rising clock at the fastest input edge of the model's table. The flow wrote them from the same layouts, reading each corner's extraction. The figures are estimates from a model, and the top's rest on the partition's, which the top reads as a macro. The top's model also gives its ``clk`` pin 23 fF of input capacitance at the slow corner.

.. list-table::
   :header-rows: 1

   * - View
     - Clock
     - Slow
     - Typical
     - Fast
   * - top
     - ``clk``
     - 3.316 to 4.161 ns
     - 2.052 to 2.586 ns
     - 1.347 to 1.705 ns
   * - top
     - ``ring_clk``
     - 2.496 to 2.628 ns
     - 1.552 to 1.627 ns
     - 1.031 to 1.084 ns
   * - partition
     - ``clk``
     - 1.909 to 2.362 ns
     - 1.186 to 1.476 ns
     - 0.783 to 0.973 ns
   * - partition
     - ``ring_clk``
     - 1.225 to 1.234 ns
     - 0.763 to 0.770 ns
     - 0.507 to 0.513 ns

Every port budget counts from the mean clock arrival at the top's own registers, not from the port. The neighbors' registers must therefore be clocked about 4.04 ns (slow) and 1.65 ns (fast) after the edge at the unit's ``clk`` port for the budgets below to hold as written. These are the mean arrivals in the top's sign-off run. A chip tree that balances the unit's port against its other sinks moves every budget by the insertion delay. The hand-off SDC files source the sign-off command's helper (``sdc.tcl``) for ``at_mean_arrival``, which finds that reference. A chip flow without the helper must give each port delay its clock and a reference pin of its own.

Resets
------

Both resets are active low, asserted asynchronously and released through a two-stage synchronizer in every level and domain. The unit's paths from each reset pin to every synchronizer, the partitions' included, are bounded to one core period, so the releases inside the unit are spread by at most about two cycles. With ``test_mode`` high the synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low
     - After release
   * - ``rst_n``
     - 4 ``clk`` cycles
     - ``in_ready`` stays low for at least 10 ``clk`` cycles, and ``out_valid`` stays low until the first beat comes through
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the host waits 4 ``ring_clk`` cycles before it sends the next header

The minimum lengths count cycles of a running clock. The two resets may be asserted and released in any order, alone or together. A core reset alone keeps the threshold SRAM contents and leaves the ring running. A ring reset alone leaves every core register as it is. What each reset clears, and what becomes of a ring transfer that a reset cuts, is specified in the interface specification (*Resets*). The release timing in every placement is in the partition budget notes (*Reset release*).

Configuration ring
------------------

The ring enters at ``ring_in_data`` and ``ring_in_frame`` and leaves at ``ring_out_data`` and ``ring_out_frame``, all on ``ring_clk``. It passes five nodes, each registering every byte and forwarding it one ring cycle later, so a byte takes 5 ring cycles through the unit. The ring has no backpressure.

======== =============== ===
Node     Instance        Hop
======== =============== ===
top      ``sultana_hts`` 0
cyan     ``u_ink_c``     1
magenta  ``u_ink_m``     2
yellow   ``u_ink_y``     3
black    ``u_ink_k``     4
======== =============== ===

The host addresses a node by giving the header the node's hop number. It must leave 12 ring cycles between the last byte of one packet and the header of the next to the same node, and at least one frame-low cycle between any two packets. The packet format and the rest of the rules are in the interface specification (*Configuration ring*).

Scan
----

The unit has five scan chains. Chains 0 to 3 are clocked by ``clk`` and chain 4 by ``ring_clk``, so no chain changes clock. Each chain runs from ``scan_in[i]`` through the top's own flip-flops of its clock, then through ``u_ink_c``, ``u_ink_m``, ``u_ink_y`` and ``u_ink_k`` to ``scan_out[i]``. The lengths below come from the flow's chain report. ``make scan-flush``, run among the project's own checks on the netlists of both levels' final layouts, shifted 256 bits through each of the five chains of each level intact.

======= ========== ============ ============ ======
Chain   Clock      Top's own    Partition    Total
======= ========== ============ ============ ======
0       clk        875          621          3,359
1       clk        875          621          3,359
2       clk        875          621          3,359
3       clk        876          621          3,360
4       ring_clk   54           102          462
======= ========== ============ ============ ======

Each partition's length is counted once and occurs four times in the total. ``scan_en`` and ``test_mode`` are both held at 0 in functional operation and both at 1 while the chains shift, at 25 MHz on both clocks. This release has no capture mode, and no test patterns have been generated for it. While ``scan_en`` is high the SRAMs are never written.

Port budgets
------------

The top's budgets are the specification's targets. Every minimum delay is 0. In mode ``shift`` every port has 20 ns against its own clock.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Budget in func
     - What it leaves to the neighbor
   * - ``in_data[167:0]``, ``in_valid``
     - in
     - ``clk``
     - 3.528 ns (45%)
     - the band decompressor launches them and reaches the west edge within 45% of the period
   * - ``in_ready``
     - out
     - ``clk``
     - 3.528 ns (45%)
     - the decompressor catches it within 45% of the period after it leaves the west edge
   * - ``out_data[47:0]``, ``out_valid``
     - out
     - ``clk``
     - 3.136 ns (40%)
     - the formatter catches them within 40% of the period after they leave the notch edge
   * - ``out_ready``
     - in
     - ``clk``
     - 3.136 ns (40%)
     - the formatter launches it and reaches the notch edge within 40% of the period
   * - ``ring_in_data[7:0]``, ``ring_in_frame``
     - in
     - ``ring_clk``
     - 20 ns
     - the host launches them within half a ring cycle
   * - ``ring_out_data[7:0]``, ``ring_out_frame``
     - out
     - ``ring_clk``
     - 20 ns
     - the host catches them within half a ring cycle
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - ``clk``
     - 3.136 ns (40%)
     - nothing is sampled in func, and the budget only keeps the ports constrained
   * - ``scan_in[4]``, ``scan_out[4]``
     - in, out
     - ``ring_clk``
     - 20 ns
     - as for chains 0 to 3
   * - ``rst_n``, ``ring_rst_n``
     - in
     - none
     - 7.84 ns from the pin to every synchronizer
     - asynchronous, with no input delay

Each budget is an input or output delay from the mean clock arrival at the top's own registers (see *Clocks*). A minimum of 0 means that the neighbor must hold an input until that reference edge and may take an output from it on. The unit met every budget in the top's sign-off run on the final layouts, and flat timing of both levels closed on them in every placement, mode and corner (partition budget notes, *Flat result on the final layouts*).

The partition budgets stay inside the unit. They are given in the partition budget notes, with the flat figures that set them.

Views
-----

``make handoff`` writes the views into ``build/handoff``, with a manifest that names the level, stage, corner and contents of every file, and a README written from it. It was run on the final layouts from a clean checkout of commit bf1594f (14 s after the release run), and the list below is what it delivered. Every layout view comes from the stage that sign-off judges, each level's ``6_eco``, and ``LEVEL`` stands for ``sultana_hts`` and ``hts_ink`` alike.

.. list-table::
   :header-rows: 1

   * - File
     - Corner or mode
     - Contents
   * - ``LEVEL/LEVEL.gds``
     -
     - layout with the standard cells and macros merged in, the top's with the partition's GDS
   * - ``LEVEL/LEVEL.v``
     -
     - netlist without fill and decap cells
   * - ``LEVEL/LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - slow, typ, fast
     - extracted parasitics, with capacitance scaled by 1.12, 1.0 and 0.88
   * - ``LEVEL/LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C
     - timing model
   * - ``LEVEL/LEVEL.func.sdc``, ``LEVEL/LEVEL.shift.sdc``
     - func, shift
     - constraints of each mode, as signed off
   * - ``LEVEL/LEVEL.lef``
     -
     - abstract, the top's with its L outline on the OVERLAP layer
   * - ``LEVEL/LEVEL.pins``
     -
     - pin order, with the name, edge, layer, offset and centre of every signal pin
   * - ``checks/LEVEL.views.txt``
     - slow, typ, fast
     - the abstract checked against the DEF, and each timing model against the layout timed at its corner
   * - ``budgets/first/hts_ink.func.sdc``, ``budgets/first/hts_ink.shift.sdc``
     - func, shift
     - the partition's first budget set, derived from the floorplan
   * - ``budgets/second/hts_ink.func.sdc``, ``budgets/second/hts_ink.shift.sdc``
     - func, shift
     - the partition's second budget set, from flat timing, which the partition is signed off against
   * - ``flat/summary.txt``, ``flat/MODE_CORNER/``
     - func and shift, slow and fast
     - the flat timing tables and reports of every placement (partition budget notes, *Reports for chip integration*)

The top's timing models rest on the partition's, which the top reads as a macro. Their arcs through the partitions are therefore estimates from a model, and the flat reports are the reference for them. On the final layouts ``make check-views`` passed at every corner, with every figure of the partition's models within 12.8 ps of its layout and every figure of the top's within 10.8 ps.

Open items
----------

- The top's sign-off runs leave out the kit's extra DRC rules, as a release run does above 10,000 cells. The partition passed them in its own run. The top's check with them was run once on the final GDS and passed in 2 hours 38 minutes (run record *Top DRC with the extra rules*). The kit's density rules were not run.
- The top's IR figure is a static drop at the typical corner, fed over its 48 TopMetal2 straps as ideal supplies. No package or bump model was given.
- Latency and throughput are the bench's figures at the RTL, and the power figure rests on the workload run without cell delays.
- There is no scan capture mode, so scan test covers shifting alone.
