Timing constraints
==================

Sultana-HTS is timed as two levels, the top ``sultana_hts`` and the hardened partition ``hts_ink`` that is placed four times. Each level has one SDC file for each mode, and one partition constraint set serves all four placements.

Clocks
------

Both levels have the same two clocks, each created on its own port.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode func
     - Mode shift
     - Uncertainty
   * - ``clk``
     - ``clk``
     - 7.84 ns
     - 40 ns
     - 235 ps setup, 50 ps hold
   * - ``ring_clk``
     - ``ring_clk``
     - 40 ns
     - 40 ns
     - 235 ps setup, 50 ps hold

The two clocks are asynchronous in both modes. There is no generated clock. The clock gates (``sg13g2_slgcp_1``) are timed as gating checks on their own clock.

Every input, the clocks included, is driven by ``sg13g2_buf_4``, and every output drives 20 fF. On-chip variation is 5% early and late on the delays of cells and nets (``set_timing_derate`` 0.95 and 1.05), for clock and data paths alike.

Port budgets count from the mean clock arrival at the registers. Each SDC sources the sign-off helper after clocks, case analysis and loads, and every port delay takes its clock and reference pin from ``at_mean_arrival``. Before the clock tree is built this is the bare clock, so the flow must read the SDC again once the tree exists.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - normal operation, resets through synchronizers
   * - ``shift``
     - 1
     - 1
     - chains shifting at 25 MHz, resets from the pins

Both controls are held by case analysis. There is no capture mode in this release. The partition's scan chains 0 to 3 run on ``clk`` and chain 4 on ``ring_clk``, and every scan port is timed against the clock of its own chain.

Top-level budgets
-----------------

The top's budgets are the specification's targets and are locked in the top's limits. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - func
     - shift
   * - ``in_data[167:0]``, ``in_valid``
     - in
     - ``clk``
     - 3.528 ns (45%)
     - 20 ns
   * - ``in_ready``
     - out
     - ``clk``
     - 3.528 ns (45%)
     - 20 ns
   * - ``out_data[47:0]``, ``out_valid``
     - out
     - ``clk``
     - 3.136 ns (40%)
     - 20 ns
   * - ``out_ready``
     - in
     - ``clk``
     - 3.136 ns (40%)
     - 20 ns
   * - ``ring_in_data[7:0]``, ``ring_in_frame``
     - in
     - ``ring_clk``
     - 20 ns
     - 20 ns
   * - ``ring_out_data[7:0]``, ``ring_out_frame``
     - out
     - ``ring_clk``
     - 20 ns
     - 20 ns
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - ``clk``
     - 3.136 ns (40%)
     - 20 ns
   * - ``scan_in[4]``, ``scan_out[4]``
     - in, out
     - ``ring_clk``
     - 20 ns
     - 20 ns
   * - ``rst_n``
     - in
     - ``clk`` in shift
     - bound of 7.84 ns
     - 20 ns
   * - ``ring_rst_n``
     - in
     - ``ring_clk`` in shift
     - bound of 7.84 ns
     - 20 ns

In ``func`` the scan ports carry nothing that is sampled, but ``scan_out`` is driven by a functional flip-flop once the chains are stitched. We give chains 0 to 3 the egress budget of 40% and chain 4 the ring's 20 ns, so that no port is left unconstrained. The limits have no budget for them, so the top's own configuration states it.

Partition budgets
-----------------

Every partition input is caught by a register at its pins, and every output comes from one. The partition's own paths are therefore short, and most of each period goes to the top, whose routes run up to 2.4 mm from the spine to the far corner of the west arm. The figures below are for single cells of the kit at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C), read in OpenSTA with the 5% derate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Cell or length
   * - clock to Q of a scan flip-flop
     - 0.41 ns
     - 0.15 ns
     - ``sg13g2_sdfrbp_1``, 20 fF
   * - setup of a scan flip-flop
     - 0.34 ns
     - 0.13 ns
     - ``sg13g2_sdfrbp_1``
   * - hold of a scan flip-flop
     - -0.26 ns
     - -0.10 ns
     - ``sg13g2_sdfrbp_1``
   * - repeater
     - 0.2 ns
     - 0.08 ns
     - ``sg13g2_buf_4``, 20 fF
   * - hold delay cell
     - 0.58 ns
     - 0.25 ns
     - ``sg13g2_dlygate4sd3_1``
   * - longest route, wire alone
     - 0.8 ns
     - 
     - 2.4 mm

The first budget set is the following. It stood in the partition's SDC and sign-off configuration until the rebudget described under *What rests on estimates*.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Max
     - Min
   * - ``in_valid``, ``in_data``, ``in_tag``, ``in_x``, ``in_y``, ``run``
     - in
     - ``clk``
     - 5.5 ns
     - -0.35 ns
   * - ``out_valid``, ``out_drop``
     - out
     - ``clk``
     - 5.5 ns
     - -0.1 ns
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - ``ring_clk``
     - 30 ns
     - -0.35 ns
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - ``ring_clk``
     - 30 ns
     - -0.1 ns
   * - ``scan_in[3:0]``
     - in
     - ``clk``
     - 5.5 ns
     - -0.35 ns
   * - ``scan_out[3:0]``
     - out
     - ``clk``
     - 5.5 ns
     - -0.1 ns
   * - ``scan_in[4]``
     - in
     - ``ring_clk``
     - 30 ns
     - -0.35 ns
   * - ``scan_out[4]``
     - out
     - ``ring_clk``
     - 30 ns
     - -0.1 ns
   * - every input in ``shift``
     - in
     - its chain's clock
     - 30 ns
     - -0.35 ns
   * - every output in ``shift``
     - out
     - its chain's clock
     - 30 ns
     - -0.1 ns
   * - ``rst_n``, ``ring_rst_n`` in ``func``
     - in
     - none
     - bound of 2.0 ns
     - 

Core inputs, maximum
~~~~~~~~~~~~~~~~~~~~

The top launches every partition input from its beat register in the spine. The longest route needs:

- 0.41 ns from the clock to Q of the beat register,
- 0.8 ns of wire over 2.4 mm and about six repeaters at 0.2 ns, 2.0 ns in all,
- 0.3 ns of skew between the spine's registers and the partition's mean arrival, for the OCV on a tree that spans 5 mm.

That is about 2.7 ns. We give the top 5.5 ns (70% of the period), which leaves it 2.8 ns for repeaters that the router may add and for the rebudget. The partition then has 7.84 - 5.5 - 0.235 = 2.1 ns from its pin to the input register. It needs 0.2 ns for the input buffer, 0.1 ns of wire, about 0.6 ns of hold delay cells for the minimum below, and 0.34 ns of setup. That is 1.24 ns and leaves 0.86 ns.

Core inputs, minimum
~~~~~~~~~~~~~~~~~~~~

The hold budget must cover the shortest route together with the partition's own clock insertion. The shortest route runs from the spine into ``u_ink_y``, whose pins face it, and takes about 0.15 ns at the fast corner, almost all of it the beat register's clock to Q. The partition's tree reaches about 2,600 flip-flops across 1.6 mm with a fanout of 8 at most, in about seven buffer levels, which we estimate at 0.5 ns at the fast corner. If the top clocks the partition's clock pin at the same time as its own registers, the input data can therefore change 0.15 - 0.5 = -0.35 ns after the partition's mean clock arrival.

With -0.35 ns the partition must hold each input for 0.30 ns at the fast corner, which one delay cell and the input buffer provide. The same cells take about 0.8 ns at the slow corner, which covers the slow corner's larger insertion (about 1.0 ns against 0.38 ns of route). If the top balances its tree against the insertion that the partition's timing views give, the real margin is larger.

Core outputs
~~~~~~~~~~~~

The partition needs 0.41 ns from the clock to Q of its output register, 0.2 ns for the output buffer and 0.1 ns of wire, about 0.7 ns. With 5.5 ns for the top it has 2.34 ns and keeps 1.6 ns spare. The top then has 5.5 - 0.235 = 5.27 ns for 2.0 ns of route, 0.34 ns of setup at the gather register and 0.3 ns of skew, and keeps 2.6 ns spare.

For hold, the shortest route to the gather register is a few tens of micrometres, about 0.02 ns. The gather register's hold at the fast corner is -0.10 ns, and we allow its clock to arrive up to 0.2 ns after the partition's mean. The minimum output delay is then 0.02 - 0.2 + 0.10 = -0.08 ns, rounded to -0.1 ns. The output register's clock to Q covers it without delay cells.

Ring and scan
~~~~~~~~~~~~~

A ring byte or a scan bit leaves one node's register and is caught by the next node's register. Both ends of such a link can be partitions, so each partition keeps 10 ns of the 40 ns period at each side (30 ns budgets), and the link between them has 40 - 10 - 10 = 20 ns for a route of at most 2.4 mm. The ring input passes the node's header decode before its register, about 1.5 ns at the slow corner and well within 10 ns. The minimum delays follow the core ports, because the shortest ring and chain links are as short as the core's and the ring tree spans the same partition.

In ``shift`` every partition port takes 30 ns and the same minimum delays, against the clock of its chain. ``rst_n`` is timed against ``clk`` and ``ring_rst_n`` against ``ring_clk``, because ``test_mode`` takes the raw resets straight to the flip-flops.

What rests on estimates
~~~~~~~~~~~~~~~~~~~~~~~

The clock insertion, the skew between levels and the route delays above were estimates from the floorplan, not from a layout. This first set is kept here as it was derived. After the first flat timing with extracted parasitics in all four contexts we rebudgeted once, and the second set now stands in the partition's SDC and configuration: inputs from -0.2 to 5.0 ns and outputs from -0.1 to 6.0 ns, with -0.2 ns on the ring and chain 4 inputs. The flat figures that drove the change, and both sets side by side, are in the partition budget notes (*Partition budgets*).

Data transition
---------------

Both levels hold every net to a transition of 0.75 ns, at every corner and in both modes (``set_max_transition 0.75`` on the design in each SDC, and ``max_slew_ns`` in each level's sign-off configuration, so that the sign-off's electrical check reads it). Clock nets have their own limit of 150 ps, which the flow and ``make clock-slew`` hold. Without a limit of its own a data net is held only to the kit's 2.507 ns, which is the last point of the cells' tables and no real bound. The release 1.0 top had 429 input pins over 1.0 ns at the slow corner, with weak repair buffers driving long spans of the spine and the strip.

We derived the limit from three things:

- The period. 0.75 ns is a tenth of the 7.84 ns cycle.
- The cells' tables at the slow corner. The tables step from 0.33 ns to 0.64 ns to 1.26 ns of input slew. With a light load, ``sg13g2_buf_4`` takes 0.108 ns at a sharp edge, 0.341 ns at 0.64 ns and 0.462 ns at 1.26 ns. Near the 0.64 ns point each stage that receives a slow edge loses about a quarter of a nanosecond, and beyond it the loss grows quickly.
- The long routes. With the flow's wire estimate (2.07 ohm and 0.173 fF per um) a ``sg13g2_buf_4`` brings 800 um of wire to about 0.35 ns, and 1.2 mm to about 0.6 ns, the wire's own delay taking an ever larger share. Repeaters no more than 800 um apart therefore keep every span of the spine, the strip and the channel, which run up to 2.4 mm, well inside 0.75 ns, and 800 um is also close to the spacing that gives these buffers the least delay per millimetre.

Every repair of wires in the flow (after placement, after global routing and in the ECO round) puts repeaters at most 800 um apart, takes no buffer weaker than ``sg13g2_buf_4`` for them, and keeps 20% of the limit in hand, since the routed extraction reads longer than the estimates. At the top the repeaters then stay as placed and sized: timing repair had sized them down to ``sg13g2_buf_1``, which lost up to 0.5 ns on each span. In the partition they stand on logic paths, and timing repair sizes them with the gates around them.

The top's side of each partition pin is set by the partition's budget (*Partition budgets*): a ``sg13g2_buf_4`` stands beside every partition pin but the clocks, a driver for each input and a receiver for each output. ``make partition-input-slew`` holds the top to the budget on the final layout.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous in ``func``. They have no input delay, and a ``set_max_delay -ignore_clock_latency`` from each pin bounds the path to every reset synchronizer. The top allows one core period (7.84 ns) from its pin to every synchronizer, the partitions' included, and the partition allows 2.0 ns from its pin to its own. The top's route to a partition pin therefore has 5.84 ns.

The bound keeps the releases of all levels within one core cycle of each other, and within two cycles once the synchronizers have resolved. That is inside the 8 cycles for which the top holds ``in_ready`` low after its release, and inside the 4 ring cycles that the host waits after a ring reset. Recovery and removal after the synchronizers are timed normally.

Between clocks
--------------

``clk`` and ``ring_clk`` meet only in the ring nodes' four-phase handshake, at both levels. The request and the acknowledge each pass a two-stage synchronizer. The operation, address and data stay still in the ring domain from the request until the acknowledge has fallen, and the response stays still in the core domain until the next request. A ring reset keeps the first rule, because it spans 10 ``clk`` edges, in which the core side ends any transfer that the reset cut.

Each direction is bounded by ``set_max_delay 7.84 -ignore_clock_latency``, one core period. The held words then settle within one core cycle of their launch, while the synchronized request or acknowledge that selects them comes at least one cycle after the first synchronizer stage. Hold between the two clocks is cut, because the synchronizers take the metastability. The same bounds stand in ``shift``, where the handshake's paths are still in the netlist although no chain changes clock.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode``
     - func
     - scan shift and the reset bypass are off
   * - ``set_case_analysis 1`` on ``scan_en`` and ``test_mode``
     - shift
     - every flip-flop shifts and every reset comes from its pin
   * - ``set_max_delay`` from ``rst_n`` and ``ring_rst_n``
     - func
     - asynchronous resets, bounded as under *Resets*
   * - ``set_max_delay 7.84`` between ``clk`` and ``ring_clk``
     - both
     - asynchronous clocks, bounded as under *Between clocks*
   * - ``set_false_path -hold`` between ``clk`` and ``ring_clk``
     - both
     - no hold relation between asynchronous clocks

There is no multicycle path, no false path inside one clock and no disabled arc.

Clock slew
----------

The layout flow reads ``set_max_transition -clock_path`` from each level's flow margins: 0.12 ns in the partition and 0.10 ns at the top. These are targets for building the tree on placement estimates, so that the routed tree still comes in under the design's limit. The sign-off never reads them, and they are not the limit that the final layout is held to.

The design's limit is 150 ps on every pin of each clock tree, at the slow, typical and fast corners, in both modes, on the final layout with its extracted parasitics. Every pin counts: the clock port, the inputs and outputs of every buffer, inverter and clock gate, and the clock pins of the registers, of the SRAMs (``A_CLK``) and, at the top, of the partitions (``clk``, ``ring_clk``). It is derived as follows.

- The sign-off holds register clock pins to 150 ps at the typical corner. Our limit may be no looser, so 150 ps is its ceiling.
- The pins inside the tree must meet it too. A slow edge at a buffer input becomes delay in that stage, and the 5% derate then counts that delay apart on the launch and capture branches. The sign-off bar sees none of this, because it looks at register pins alone.
- We apply it at the slow corner, where setup is timed. The same tree gives edges 1.3 to 1.5 times slower there than at the typical corner. A limit held at typical alone would let the slow corner reach about 200 ps, and the flip-flops' clock to Q and setup grow with the clock edge.
- We keep the same figure at every corner instead of scaling it. The slow corner then binds. Once the slow corner meets 150 ps, the typical corner reads about 100 to 115 ps, which covers the difference between the flow's extraction (capacitance scaled by 1.12 and 0.88) and the sign-off's own (minimum and maximum RC about 11% from nominal).

The kit's own limits are far looser (0.595 ns on ``A_CLK``, 2.5 ns as the cell library's default), so they do not bind. ``make clock-slew`` measures the limit on both levels and is part of the project's own checks.

Sign-off settings
-----------------

Each level's sign-off configuration names its two modes with their SDC files. The partition's configuration holds the second budget set as its port limits, since the partition's limits are not locked. Both levels list their reset synchronizers, the request and acknowledge synchronizers and the held words of the ring node as crossings. At the top the raw resets also enter the partitions, which synchronize them themselves. The scan chains are stitched after placement, so the scan ports are listed as inserted and ``scan_en`` is held at 0 for the equivalence checks. At the top the partitions' ``scan_in`` pins are held as well, because placement puts the top's own flip-flops ahead of them and the partitions read them only while ``scan_en`` is high.
