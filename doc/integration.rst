Integration notes
=================

These notes are for the team that places ``sultana_hts`` in the press imaging controller. The unit is one hard block, an L around the head-data formatter, with the formatter in the notch at its northeast corner. It holds four placements of the partition ``hts_ink`` and routes signals up to TopMetal1. Its TopMetal2 carries nothing but the chip's supply straps.

Unless a figure names another source, it was read from the final layouts of release 1.1 (commit ec00ee7), each level after its ECO round (``6_eco``). Their DEF files have SHA-256 sums beginning ``46f057a2268bf461`` (top) and ``d3ac074280d9322c`` (partition). A release run from a clean checkout of commit 647341c rebuilt them byte for byte and gave SIGNOFF PASS at both levels with the release bars, with the kit's density rules at the partition (*Density windows at the notch*). Their outline, pins and supply straps are those of the earlier layouts that this note first described, but for the TopMetal2 straps, which now repeat every 64.89 um. Coordinates are in um, in R0, from the lower left corner of the die.

Release 1.2 changes the top alone. A metal-only ECO on its spare cells adds bit 1 of the top's ``STATUS`` register (*Interface*, *Top registers*) and wires the new flip-flop into scan chain 0, which grows to 3,360 flip-flops. Its cells, their places, the base layers, the outline, the pins and the pin order are those of release 1.1, and the partition is release 1.1's, so every figure of these notes holds for it unless this paragraph gives its own. The ECO's top DEF and GDS have SHA-256 sums beginning ``348b935dad9b35d5`` and ``f229049b8e6e089d``, and ``make handoff RELEASE=1.2`` delivers them with the partition's release 1.1 files. The same checkout gave SIGNOFF PASS for this top with the release bars (run record *Release 1.2: EGRESS_HELD by a metal-only ECO*).

Release 1.3 changes the partition alone. It is release 1.1's netlist laid out again, with the same outline, pins, pin order and timing budgets, and the top's own layout is release 1.2's. The partition's DEF and GDS have SHA-256 sums beginning ``61038261081f0451`` and ``26851a7d5e99b61a``. Every shape of its layout lies inside release 1.1's obstructions or on a pin, on every layer over the whole die, and its abstract has release 1.1's header, pins, pin shapes and obstructions; only the pins' antenna figures differ. Its timing models and the top's, which rest on them, are written again, and ``make handoff RELEASE=1.3`` delivers both levels from ``build/r13/handoff`` (run records *Release 1.3: the partition's setup margin recovered* and *Release 1.3 inside release 1.1's obstructions*). The figures of these notes that come from the partition's timing are release 1.1's unless this paragraph gives its own.

Release 1.4 is the 140 MHz grade, with ``clk`` at 7.14 ns. Its top is release 1.2's layout, unchanged, and its partition is release 1.1's netlist laid out again at 7.14 ns inside release 1.1's obstructions, behind the same outline, pins and pin order. A chip places it exactly as it places the 127.5 MHz unit. What differs for integration is under *Speed grade of 140 MHz* below. Take release 1.3 for 127.5 MHz and release 1.4 for 140 MHz, each with its own hand-off, since their timing models differ.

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
     - 22
     - 10 um
     - y = 66.86 + 64.89 k, k = 0 to 21
     - 9.12 to 5212.80 for k = 0 to 10, 9.12 to 1925.20 for k = 11 to 21
   * - VDD
     - 22
     - 10 um
     - y = 86.86 + 64.89 k, k = 0 to 21
     - as VSS

The straps run east to west in VSS and VDD pairs, 10 um apart, with a pair every 64.89 um, twelve to the 778.68 um between the two rows of partitions, so that they cross every partition at the same height (*Fill*). The eleven lower pairs cross the whole L and the eleven upper ones the west arm alone, ending 2.0 um short of the notch. One pair lies inside the egress strip at y = 715.76 and 735.76.

The chip must connect every one of the 44 straps, because the drop figures below hold all of them at the supply. The usual way is to continue each strap on its own track beyond the west edge and beyond the east ends, with the same net and width. TopMetal2 lines over 5 um wide that run side by side for more than 50 um need 5 um between them (the kit's TM2.bR), which the chip's joins and rings must keep as well. No other TopMetal2 of the chip may cross the unit.

IR drop
~~~~~~~

The specification's static drop limit of 3% per rail is shared between the unit's two levels, 2.0% for the partition and 1.0% for the top, because their drops add. Each share is counted from the ideal supply at its own level's supply pins, the partition's TopMetal1 straps and the top's TopMetal2 straps. The unit therefore leaves none of the 3% to the chip, and the chip's own drop down to the straps must be budgeted in the chip's plan.

============ ======== ============== =========================================
Level        Share    Measured       Run
============ ======== ============== =========================================
partition    2.0%     0.141%         partition sign-off, release 1.1 (VSS)
top          1.0%     0.095%         top sign-off, release 1.1 (VDD)
============ ======== ============== =========================================

Together the two levels use 0.24%. Both are static drops at the typical corner and at the power of the testbench's workload, with no package or bump model.

Clocks
------

============ ============ =========== =========== ==============================
Clock        Port         Mode func   Mode shift  Relation
============ ============ =========== =========== ==============================
``clk``      ``clk``      7.84 ns     40 ns       core clock, 127.5 MHz
``ring_clk`` ``ring_clk`` 40 ns       40 ns       asynchronous to ``clk``
============ ============ =========== =========== ==============================

Both clocks have 235 ps of setup and 50 ps of hold uncertainty and are timed with 5% on-chip variation. Every pin of both clock trees stays under the design's limit of 150 ps at every corner and mode, on the sign-off's parasitics (``make clock-slew``).

Clock insertion
~~~~~~~~~~~~~~~

The unit contains its own clock trees from ``clk`` and ``ring_clk``, so the chip sees each clock port as a single load with a long insertion behind it. The tables give the clock arrival after the edge at the unit's port, in ns, over every flip-flop of each group, as ``make clock-insertion`` measured it on the release 1.1 layouts. Each arrival is taken midway between the early and the late arrival, as the port budgets count it.

.. list-table:: Insertion from ``clk``, min / mean / max (ns)
   :header-rows: 1

   * - Flip-flops
     - Count
     - Slow
     - Typical
     - Fast
   * - top's own
     - 3,523
     - 4.021 / 4.136 / 4.221
     - 2.492 / 2.565 / 2.622
     - 1.652 / 1.705 / 1.750
   * - ``u_ink_c``
     - 2,516
     - 3.509 / 3.598 / 3.901
     - 2.176 / 2.239 / 2.437
     - 1.438 / 1.486 / 1.620
   * - ``u_ink_m``
     - 2,516
     - 3.571 / 3.660 / 3.962
     - 2.212 / 2.275 / 2.472
     - 1.459 / 1.507 / 1.642
   * - ``u_ink_y``
     - 2,516
     - 3.527 / 3.617 / 3.919
     - 2.185 / 2.248 / 2.446
     - 1.442 / 1.490 / 1.624
   * - ``u_ink_k``
     - 2,516
     - 3.555 / 3.645 / 3.947
     - 2.216 / 2.279 / 2.476
     - 1.469 / 1.517 / 1.652

.. list-table:: Insertion from ``ring_clk``, min / mean / max (ns)
   :header-rows: 1

   * - Flip-flops
     - Count
     - Slow
     - Typical
     - Fast
   * - top's own
     - 54
     - 2.538 / 2.540 / 2.543
     - 1.599 / 1.601 / 1.603
     - 1.086 / 1.088 / 1.090
   * - ``u_ink_c``
     - 102
     - 2.448 / 2.521 / 2.529
     - 1.552 / 1.603 / 1.608
     - 1.055 / 1.094 / 1.097
   * - ``u_ink_m``
     - 102
     - 2.421 / 2.494 / 2.502
     - 1.532 / 1.583 / 1.588
     - 1.040 / 1.079 / 1.082
   * - ``u_ink_y``
     - 102
     - 2.428 / 2.501 / 2.509
     - 1.537 / 1.588 / 1.592
     - 1.042 / 1.081 / 1.084
   * - ``u_ink_k``
     - 102
     - 2.398 / 2.471 / 2.480
     - 1.505 / 1.556 / 1.560
     - 1.014 / 1.053 / 1.056

The partitions' ``clk`` pins are reached 1.438 to 1.500 ns after the port edge at the slow corner (0.899 to 0.940 ns typical, 0.602 to 0.634 ns fast), and their ``ring_clk`` pins 1.325 to 1.373 ns (0.836 to 0.883 ns, 0.569 to 0.609 ns). From its own ``clk`` pin a partition reaches its flip-flops in 2.07 to 2.46 ns at slow (mean 2.16 ns), 1.28 to 1.54 ns at typical (1.34 ns) and 0.84 to 1.02 ns at fast (0.88 ns). This is the same in every placement to 5 ps. The partitions' flip-flops are clocked about 0.5 ns ahead of the top's own at the slow corner and 0.2 ns ahead at fast. Their SRAM clock pins (``A_CLK``) come a further 0.25 ns earlier at slow (3.308 to 3.459 ns), as the partition's early bank clock intends. The 5% derate spreads the early and late arrivals around these figures, from 3.820 to 4.432 ns for the top's own flip-flops on ``clk`` at the slow corner.


Balancing the chip's tree
~~~~~~~~~~~~~~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the top's own flip-flops, which is 4.136 ns after the edge at ``clk`` at the slow corner, 2.565 ns at typical and 1.705 ns at fast. The chip's registers that launch into the unit's ports or capture from them (the band decompressor at the west edge, the head-data formatter at the notch) must be clocked at that mean. The chip's tree must therefore reach the unit's ``clk`` port earlier than those registers by the unit's insertion.

- The unit's ``clk`` pin is given to the chip's tree as a sink with the mean arrival as its insertion delay, and the chip's other sinks are balanced against it. Neither the latest flip-flop nor the model's range is the reference.
- Balance at the slow corner, where the insertion is largest and setup is timed against the full budgets.
- The balance must then be checked at the typical and fast corners. The unit's insertion falls by a factor of 2.42 from slow to fast, and a chip branch whose delay scales differently drifts off the reference. A branch that scales by 2.3, for example, clocks its registers 0.09 ns late at the fast corner when it is balanced at slow. That is beyond the hold allowance of a capturing register below.

The unit's own registers on port paths sit near the mean, with the offsets below. The ``out_ready`` port also reaches 17 clock gate enables and ``in_valid`` one, which are timed as gating checks at the gates' own clock pins. The unit's timing counts each of them at its own arrival, so the chip adds none of this spread to its allowance. The largest offset is 0.095 ns at slow, against the sign-off's bar of 0.5 ns.

.. list-table:: Unit registers on port paths, offset from the mean arrival (ns)
   :header-rows: 1

   * - Ports
     - Registers
     - Slow
     - Typical
     - Fast
   * - ``in_data``, ``in_valid``
     - 180 capturing
     - -0.095 to +0.015
     - -0.064 to -0.002
     - -0.049 to -0.008
   * - ``in_ready``
     - 1 launching
     - +0.001
     - -0.011
     - -0.014
   * - ``out_data``, ``out_valid``
     - 49 launching
     - -0.029 to +0.066
     - -0.020 to +0.032
     - -0.008 to +0.011
   * - ``out_ready``
     - 14 capturing
     - -0.035 to -0.021
     - -0.024 to -0.020
     - -0.023 to -0.002
   * - ``ring_in_data``, ``ring_in_frame``
     - 50 capturing
     - -0.002 to +0.003
     - -0.002 to +0.002
     - -0.002 to +0.001
   * - ``ring_out_data``, ``ring_out_frame``
     - 9 launching, in ``u_ink_k``
     - -0.065 to -0.062
     - -0.043 to -0.041
     - -0.033 to -0.032

Allowed skew
~~~~~~~~~~~~

The top's constraints give each neighbor a maximum delay (45% of the period at the west edge, 40% at the notch, 20 ns on the ring) and a minimum delay of 0. The unit's own timing takes 235 ps of setup and 50 ps of hold uncertainty on every port path. The budgets set aside nothing else for the difference between the clock at a chip register and the unit's mean arrival, so that difference and the chip's clock jitter must together stay within the uncertainty.

.. list-table:: Clock arrival at a chip register against the unit's mean arrival
   :header-rows: 1

   * - Chip register
     - Ports
     - May be late by
     - May be early by
   * - launches into the unit
     - ``in_data``, ``in_valid``, ``out_ready``, ``ring_in_data``, ``ring_in_frame``
     - 235 ps
     - 50 ps
   * - captures from the unit
     - ``in_ready``, ``out_data``, ``out_valid``, ``ring_out_data``, ``ring_out_frame``
     - 50 ps
     - 235 ps

A launching register that is clocked late delivers its data late to the unit's capture, which costs setup. Clocked early, its data changes before the reference edge that the minimum delay of 0 promises, which costs hold. For a capturing register the two sides change places. Hold is timed at slow and fast alike, so the window must hold at every corner, and the 50 ps side binds. A chip register that both launches and captures at the same edge (the formatter's ``out_ready`` and ``out_data``, for example) must meet both rows, which leaves it 50 ps either side of the mean.

The unit meets its budgets with margin to spare. The flat design's worst slack through each group of ports is given below (``func``, with the uncertainty already taken). This margin is the unit's, not part of the budgets, and it can shrink with any change to the unit. It also does nothing for the neighbor's own share of the period.

.. list-table:: Worst port slack in the flat design (ns)
   :header-rows: 1

   * - Ports
     - Setup, slow / typical / fast
     - Hold, slow / typical / fast
   * - ``in_data``, ``in_valid``
     - 1.443 / 2.442 / 2.994
     - 0.335 / 0.187 / 0.111
   * - ``in_ready``
     - 2.208 / 2.883 / 3.308
     - 1.360 / 0.759 / 0.471
   * - ``out_data``, ``out_valid``
     - 2.682 / 3.377 / 3.791
     - 0.667 / 0.347 / 0.196
   * - ``out_ready``
     - 1.339 / 2.571 / 3.240
     - 0.538 / 0.320 / 0.190
   * - ``ring_in_data``, ``ring_in_frame``
     - 15.312 / 17.020 / 17.989
     - 0.417 / 0.237 / 0.128
   * - ``ring_out_data``, ``ring_out_frame``
     - 15.325 / 17.048 / 18.027
     - 2.691 / 1.586 / 0.983

Ring clock
~~~~~~~~~~

``ring_clk`` is asynchronous to ``clk``, so its tree need not be balanced against anything on ``clk``. Towards the host's ring registers it is treated like ``clk``. The unit's ``ring_clk`` pin is a sink with the mean arrival of the top's ring flip-flops as its insertion delay (2.540 ns slow, 1.601 ns typical, 1.088 ns fast), and the same window applies. With 20 ns budgets on a 40 ns period setup does not bind, so only the 50 ps side of the window matters.

A host that clocks its ring registers without this balance clocks them early by the whole ring insertion. Its captures of ``ring_out_data`` and ``ring_out_frame`` then lose that time from their 20 ns, which leaves more than 17 ns. Its launches into ``ring_in_data`` and ``ring_in_frame`` must then keep their data still for at least the insertion less 50 ps after its own clock edge, which is 2.49 ns at slow and 1.04 ns at fast.

Run
~~~

``make clock-insertion`` writes every figure of this section to ``build/clock_insertion/insertion.txt``. It times both levels as one design in the same way as flat timing (*Partition budgets*, *Top-level port budgets*). The partition's netlist and SPEF are linked under all four placements, and the top's SDC is read with its ports counted from the top's own flip-flops.

- Each level is read as its final layout (``6_eco``) on the parasitics of its last sign-off run, and the run stops unless that sign-off run read the same DEF.
- There is one session for each corner in mode ``func``: slow (1.08 V, 125 C, maximum RC), typical (1.20 V, 25 C, nominal RC) and fast (1.32 V, -40 C, minimum RC).
- The run fails when an input is missing, a session fails, a driver has no parasitics or a group of the table comes out empty or cannot be read. It is a report and holds no figure to a limit.

On the layouts named above every driver with loads had parasitics (the spare cells' open outputs have none), and the three sessions took 2 to 3 s each. The mean arrivals on ``clk`` are 4.136, 2.565 and 1.705 ns. Mode ``shift`` and the scan ports were not measured.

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
     - 4 ``ring_clk`` cycles, in which ``clk`` makes at least 10 rising edges
     - the host waits 4 ``ring_clk`` cycles before it sends the next header

The minimum lengths count cycles of a running clock. The ring nodes end a transfer that the ring reset cut on ``clk``, so while ``clk`` is stopped or far slower the ring reset is held until ``clk`` has made 10 edges. The two resets may be asserted and released in any order, alone or together. A core reset alone keeps the threshold SRAM contents and leaves the ring running. A ring reset alone leaves every core register as it is. What each reset clears, and what becomes of a ring transfer that a reset cuts, is specified in the interface specification (*Resets*). The release timing in every placement is in the partition budget notes (*Reset release*).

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

Constraints
-----------

The hand-off has one constraint file for each level, mode and corner, ``LEVEL.MODE.CORNER.sdc``, such as ``sultana_hts.func.slow.sdc``. They are plain SDC and source no other file, so OpenSTA or any other timer reads them as they are. Time a level with the file of the same corner as its Liberty and parasitics: ``slow`` with ``LEVEL_slow.lib`` or ``LEVEL_slow.spef``, and likewise for ``typ`` and ``fast``. The files set propagated clocks, so they are meant for the routed netlist with its parasitics or for the level's timing model.

The project's own constraints count each port delay from the mean clock arrival at the level's registers, through a reference pin that the sign-off helper chooses. In the hand-off files each delay counts from the clock edge at the port instead, and the arrival at that reference pin is added to every input delay and subtracted from every output delay. The arrival is taken as OpenSTA times it, the late one for setup and the early one for hold. Each file lists its reference pins and their arrivals at its head, and a comment above each delay gives the budget and the arrival that make it up. For the top the arrivals are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``clk``
     - 4.028 to 4.452 ns
     - 2.494 to 2.757 ns
     - 1.652 to 1.826 ns
   * - ``ring_clk``
     - 2.500 to 2.763 ns
     - 1.572 to 1.737 ns
     - 1.063 to 1.175 ns

For example, the 3.136 ns budget of ``out_data`` becomes an output delay of -1.316 ns at the slow corner (3.136 less 4.452 ns), so the formatter's register may capture the data 1.316 ns after the edge at the unit's ``clk`` port, plus its own clock insertion.

The figures belong to the final layouts of this release, with the flow's extraction at each corner. They must be written again whenever either level's layout changes, and ``make handoff`` does so on every run. It also times each level at every mode and corner under both the project's constraints and the hand-off files, on the delivered netlist and parasitics. The worst setup and hold slack of every port group agreed within 0.1 ps, against a limit of 10 ps (``checks/LEVEL.sdc.txt``).

Fill
----

The unit's GDS is filled to the kit's density rules, and its DEF, netlist and parasitics hold no fill. The fill is floating metal and Activ on the kit's fill datatype (22), drawn in the top cell of each level, and each partition carries its own. Over the L every layer meets the kit's global range (Activ 36.5%, Metal1 to Metal5 37.0 to 38.4%, TopMetal1 27.2%, TopMetal2 51.1%). The top's GDS gives the L as prBoundary, which the kit's density deck takes for the chip's area. The chip's own fill must respect the unit as follows:

- Inside the outline the unit is filled on Activ and Metal1 to TopMetal1. The chip adds no fill there on any of these layers, over the partitions and the SRAMs included.
- Inside each SRAM, Metal1 to Metal4 and Activ stay free. Metal5 and TopMetal1 over the SRAMs already carry the partition's fill.
- TopMetal2 over the unit carries the chip's straps, a VDD and VSS pair 30 um wide every 64.89 um, and between them the partitions' own TopMetal2 fill. The straps must stay where the unit puts them, because each partition's fill is drawn for the free band between them (23.19 to 58.08 um of each period above the partition's lower edge). The chip adds no TopMetal2 fill over the unit.
- The notch belongs to the formatter, and the unit has no shape in it, fill included. The kit's 800 um windows that reach into the notch count it as empty, so they pass only once the formatter or the chip fills the notch (*Density windows at the notch* below).
- The unit's fill keeps 1.5 um inside the outline, 2.0 um on Activ and 4.0 um on TopMetal1, so chip fill outside needs only the kit's own spacing to the edge. None of it lies between the drop-code pins and the notch edge, where the formatter's wires come in.

Density windows at the notch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's density rules judge a filled chip. Their 800 um windows step by 400 um over the unit's bounding box, and 30 windows of each layer reach into the notch. On the unit's GDS alone the deck counts the notch as empty, so the top's sign-off leaves these rules to the chip, and the partition's sign-off keeps them. ``make density-windows`` reads every window over its part inside the L instead. On the release GDS every window reads 25% or more there: 31.4 to 62.4% on Metal1 to Metal5 and 29.5 to 36.4% on Activ.

For each window that the unit shares with the notch, the chip's own density run needs the formatter's share of the window: with the unit's density d over the fraction f of the window inside the L, the window meets the kit's minimum of 25% once the notch part reaches (0.25 - f d) / (1 - f), and stays under the kit's maximum while it is below (max - f d) / (1 - f). The table gives the window with the highest such minimum along the notch's south edge and at its inner corner, for each layer. Windows of the south edge hold 11.2% of the L (89 um of the 800), and those at the corner 47.5%.

======== ====== ================ ======== ============ ============ ============
Layer    Edge   Window corner    Inside   Unit's       Notch needs  Notch must
                (x, y um)        the L    density      at least     stay under
======== ====== ================ ======== ============ ============ ============
Activ    south  (4417.6, 674.2)  11.2%    29.54%       24.4%        69.5%
Activ    corner (1600.0, 674.2)  47.5%    36.34%       14.7%        90.9%
Metal1   south  (3600.0, 674.2)  11.2%    34.46%       23.8%        80.1%
Metal1   corner (1600.0, 674.2)  47.5%    36.84%       14.3%        none
Metal2   south  (2400.0, 674.2)  11.2%    57.44%       20.9%        77.2%
Metal2   corner (1600.0, 674.2)  47.5%    37.42%       13.8%        none
Metal3   south  (3600.0, 674.2)  11.2%    35.74%       23.6%        80.0%
Metal3   corner (1600.0, 674.2)  47.5%    37.22%       13.9%        none
Metal4   south  (2000.0, 674.2)  11.2%    31.36%       24.2%        80.5%
Metal4   corner (1600.0, 674.2)  47.5%    32.85%       17.9%        none
Metal5   south  (2000.0, 674.2)  11.2%    32.45%       24.1%        80.4%
Metal5   corner (1600.0, 674.2)  47.5%    33.71%       17.1%        none
======== ====== ================ ======== ============ ============ ============

The table was made by ``make notch-share`` (``scripts/notch_share.py`` on the window table of ``make density-windows``) from the release 1.1 GDS of ec00ee7 (SHA-256 ``cd6ea712c9de8cf1...``) on 2026-12-26. So a notch filled to the kit's own minimum of 25% on every layer passes every shared window, and the formatter's own density may fall to 13.8 to 24.4% near these edges. The kit's window rules cover Activ and Metal1 to Metal5, the layers of the table.

Measured with the fill grounded, which bounds floating fill from above, the fill costs 0.115 ns of setup at the slow corner at the top and 0.066 ns inside the partition, and flat timing over both levels keeps +0.147 ns of setup and +0.082 ns of hold (``make fill-cost`` on release 1.1's layouts in the release run of commit a97b761; the method is in the run record *Metal fill to the kit's density rules*). The hand-off parasitics leave it out, so a chip extraction from the GDS reads more capacitance than they do: 7.8% more in all on the top's own nets and 2.8% in a partition.

Views
-----

``make handoff`` writes the views into ``build/handoff``, with a manifest that names the level, stage, corner and contents of every file, and a README written from it. It was run on the final layouts from a clean checkout of commit ec00ee7 after the release run, and the list below is what it delivered. Every layout view comes from the stage that sign-off judges, each level's ``6_eco``, and ``LEVEL`` stands for ``sultana_hts`` and ``hts_ink`` alike.

.. list-table::
   :header-rows: 1

   * - File
     - Corner or mode
     - Contents
   * - ``LEVEL/LEVEL.gds``
     -
     - layout with the standard cells and macros merged in and the fill drawn, the top's with the partition's GDS
   * - ``LEVEL/LEVEL.v``
     -
     - netlist without fill and decap cells
   * - ``LEVEL/LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - slow, typ, fast
     - extracted parasitics, with capacitance scaled by 1.12, 1.0 and 0.88
   * - ``LEVEL/LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C
     - timing model
   * - ``LEVEL/LEVEL.MODE.CORNER.sdc``
     - func and shift, slow, typ and fast
     - constraints of each mode and corner, each port delay counted from the clock port (*Constraints*)
   * - ``checks/LEVEL.sdc.txt``
     - func and shift, slow, typ and fast
     - worst slack of each port group under these constraints and under the project's own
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

The top's timing models rest on the partition's, which the top reads as a macro. Their arcs through the partitions are therefore estimates from a model, and the flat reports are the reference for them. On the final layouts ``make check-views`` passed at every corner, with every figure of the partition's models within 8.6 ps of its layout and every figure of the top's within 10.3 ps.

Speed grade of 140 MHz
----------------------

Release 1.4 runs ``clk`` at 7.14 ns in ``func``, with the same uncertainty, derates and modes. ``ring_clk`` stays at 40 ns, and both clocks are 40 ns in ``shift``. ``make handoff RELEASE=1.4`` delivers it from ``build/r14/handoff``: both levels' GDS, netlists, parasitics, abstracts, timing models at three corners, stand-alone constraints per mode and corner with their check, the flat reports at 7.14 ns, and in ``budgets/grade_140`` the partition's budget set of the grade beside the 127.5 MHz sets. The partition's DEF and GDS have SHA-256 sums beginning ``5021118b389d7e8b`` and ``87397f3608d69399``.

- **Port budgets.** The top's budgets are the locked limits' shares of the period: 3.213 ns (45%) on ``in_data``, ``in_valid`` and ``in_ready``, 2.856 ns (40%) on ``out_data``, ``out_valid``, ``out_ready`` and the scan ports of chains 0 to 3, and 20 ns on the ring. The neighbors must keep to these shares at 140 MHz. Where one keeps the 127.5 MHz figures instead (3.528 and 3.136 ns), the top's own paths still close, with +0.740 ns on the ingress side and +0.238 ns on the egress side (``out_ready`` into the egress entries' clock gates) at the slow corner.
- **Clock insertion.** The top's own tree is release 1.2's, so the top's flip-flops keep the arrivals of the table above (4.136 ns mean from ``clk`` at slow, 1.706 ns at fast), and the chip balances its tree as for the 127.5 MHz unit. The grade's partitions clock their flip-flops later from their own ``clk`` pins: 2.63 ns at slow and 1.09 ns at fast, 0.54 and 0.24 ns more than release 1.3's. From the unit's ``clk`` port they come 4.057 to 4.119 ns after the edge at slow (mean) and 1.688 to 1.720 ns at fast, within 0.08 ns of the top's own, and their SRAM clock pins 3.456 to 3.518 ns at slow (``make RELEASE=1.4 clock-insertion``).
- **Timing views.** The grade's partition and top timing models are written from its own layouts at 7.14 ns. The 127.5 MHz views do not describe it.
- **Flat timing.** At 7.14 ns flat timing closes in all four placements, with setup at least +0.222 ns and hold at least +0.082 ns, and reset release +1.706 ns against the one-period bound of 7.14 ns.

Open items
----------

- The top's sign-off runs leave out the kit's extra DRC rules, as a release run does above 10,000 cells. The partition passed them in its own run, and a drc run of the top with them passed on the filled release 1.1 GDS (run record *Top DRC with the extra rules*).
- The kit's density rules run on the partition and not on the top, whose 800 um windows reach into the notch. They are the chip's to run once the notch is filled (*Density windows at the notch*).
- The top's sign-off takes each partition as a black box and applies none of the kit's fill rules to a partition's fill beside the top's shapes. ``make assembled-drc`` runs the kit's own decks on the merged GDS there instead: the fill tables of the main deck on the whole top, and the extra rules deck on strips along every partition edge (run record *Fill rules on the assembled top*).
- The top's IR figure is a static drop at the typical corner, fed over its 44 TopMetal2 straps as ideal supplies. No package or bump model was given.
- Latency and throughput are the bench's figures at the RTL, and the power figure rests on the workload run without cell delays.
- There is no scan capture mode, so scan test covers shifting alone.
