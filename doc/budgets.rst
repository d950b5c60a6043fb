Partition budgets
=================

The partition ``hts_ink`` is signed off alone against one set of port budgets and is placed four times in the top. Every budget counts from the mean clock arrival at the partition's own flip-flops. A budget must therefore cover the top's route to or from a partition pin together with the difference between the top's clock and the partition's clock insertion, in every placement. We wrote the first set from the floorplan (*Timing constraints*, *Partition budgets*), timed both levels flat in all four placements, and rebudgeted once from what that run measured. The second set now stands in the partition's SDC and sign-off configuration.

The final layouts are those of commit bf1594f, both levels after their ECO round (``6_eco``): the partition with the balanced branch stages of commit 3f966eb, and the top with the 660-site ingress block of commit 011430f. Their flat result is given first below. The sections after it keep the figures of earlier layouts, which led to the second set and to the choice of parasitics, and are marked as such.

Pin transition and load
-----------------------

The partition's constraints drive every input from a ``sg13g2_buf_4`` and load every output with 20 fF. In the partition's own sign-off that drive gives most input ports a transition of about 0.03 ns at the slow corner. The top keeps its side of this budget by construction:

- A ``sg13g2_buf_4`` stands beside every partition pin but ``clk`` and ``ring_clk``, within 20 um of it: a driver (``drive_*``) for each input and a receiver (``receive_*``) for each output. The flow places them by hand in the rows next to the pins, holds them there and keeps timing repair off them. Each input pin therefore sees a ``sg13g2_buf_4`` and a few micrometres of wire, and each output pin a buffer's input and the same short wire.
- The partition in turn holds its own port buffers beside its pins, so that its pins' capacitance in the timing views is that of a buffer input and a short wire.

The budget states the worst that the top delivers: at most 0.12 ns of transition at every partition input pin, and at most 20 fF on every partition output, at every corner and in both modes. Most pins see about 0.05 ns. The ring inputs ``ring_in_data[3]`` and ``ring_in_data[4]`` carry 42 to 48 fF in the partition's timing views, because the partition's hold repair put a delay cell on their port nets about 200 um from the pin, and the top's driver gives them up to 0.11 ns. The partition's first cell at each other input is its port buffer (``sg13g2_buf_1``), whose delay at the slow corner grows by about 0.05 ns between an input transition of 0.03 ns and one of 0.12 ns. Flat timing, which times the real transitions through every placement, includes that. ``make partition-input-slew`` reads the final top on its sign-off parasitics and fails on any pin over either bound (*Timing constraints*, *Data transition*).

Flat timing
-----------

``make flat-timing`` times the layouts that both levels' sign-off configurations name as one design. It runs one session for each mode (``func``, ``shift``) and corner (slow with maximum RC, fast with minimum RC).

- Each level takes the parasitics that its last sign-off run extracted, the slow corner's for maximum RC and the fast corner's for minimum RC (``FLAT_PARASITICS = signoff``, the default). That run must have read the same DEF as the one beside the database being timed, or the flat run stops before it times anything. The reason is given under *Correlation with sign-off*.
- With ``FLAT_PARASITICS = flow`` each database is extracted here instead, with the kit's rules and every via taking the technology LEF's resistance, and capacitance scaled by 1.12 for maximum RC and 0.88 for minimum RC. This serves layouts that have no sign-off run yet, and its results are not a flat verdict.
- The partition's netlist and parasitics are linked under each of ``u_ink_c``, ``u_ink_m``, ``u_ink_y`` and ``u_ink_k``, and the top's SDC of the mode is read with propagated clocks.
- For each placement the run reports the slack of the paths into its input pins, out of its output pins and inside it, for setup and hold. It also reports the top's own paths, which start and end at the top's ports and cells and touch no partition.
- For each placement and group of ports it writes the ten worst setup and hold paths in full, and the release of each raw reset (*Reset release*).
- For each group of ports it also reports the input or output delay that the partition's own constraints would need to cover that placement, counted from the partition's mean clock arrival in the flat design. A maximum is read at the cell just inside the partition pin and a minimum at the cell just outside it, so the partition's short wire to its pin is counted on the safe side.

Each run writes ``build/flat/MODE_CORNER/summary.txt``, and ``build/flat/summary.txt`` joins them. The run stops on a missing input, a missing report or a line of a report that it cannot read.

Reports for chip integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every run folder ``MODE_CORNER`` (``func_slow``, ``func_fast``, ``shift_slow``, ``shift_fast``) under ``FLAT_DIR`` holds the same files. ``INSTANCE`` is a placement, ``GROUP`` one of ``core_in``, ``core_out``, ``scan_in``, ``scan_out``, ``ring_in`` and ``ring_out`` (the groups of the port delay table), ``CHECK`` is ``setup`` or ``hold`` and ``PORT`` is ``rst_n`` or ``ring_rst_n``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``INSTANCE.GROUP.CHECK.rpt``
     - the ten worst paths through the group's pins, in full, one per endpoint
   * - ``INSTANCE.in.CHECK.rpt``, ``INSTANCE.out.CHECK.rpt``, ``INSTANCE.inside.CHECK.rpt``
     - every endpoint once, with the slack of its worst path into, out of or inside the placement
   * - ``INSTANCE.paths.rpt``
     - the worst path of each of these classes in full
   * - ``INSTANCE.PORT.release.rpt``, ``INSTANCE.PORT.release.paths.rpt``
     - the release of the raw reset at every pin that it reaches in the placement, and the worst such path in full
   * - ``INSTANCE.PORT.reached.txt``
     - every pin that the raw reset reaches through the placement's reset pin
   * - ``top.own.CHECK.rpt``, ``top.paths.rpt``
     - the top's own paths
   * - ``setup.rpt``, ``hold.rpt``, ``overall.txt``
     - the twenty worst paths of the whole design, and its WNS and TNS
   * - ``ports.txt``, ``summary.txt``
     - port delays as measured, and the tables of the run

``make flat-timing`` stops if one of these reports is missing or cannot be read.

``make flat-timing`` fails when the setup or hold WNS of any run, or any reset release, is negative, unless the pending list (``signoff/pending``) has a row with the key ``flat-timing`` and a reason. A ``flat-timing`` row under which nothing fails also fails. The verdict is taken on every call, so a change to the pending list counts without timing again. ``make flat-timing-test`` sees each of these cases fail.

Top-level port budgets
~~~~~~~~~~~~~~~~~~~~~~

The top's budgets count from the mean clock arrival at the top's own flip-flops. Its own sign-off measures them that way, because the partitions are timing models there and their flip-flops are not seen. In the flat design the sign-off helper that the top's SDC sources would take the mean over every flip-flop, and about three quarters of them are the partitions'. Their trees reach them earlier than the top's tree reaches its own, so that mean came 0.10 ns earlier at the fast corner and 0.28 ns earlier at the slow corner on the layouts of the first sign-off, and every top port budget would move with it.

The flat session therefore replaces the helper's ``at_mean_arrival`` and ``mean_clock_arrival`` while the SDC is read. They take the mean over the top's own flip-flops (3,501 on ``clk`` and 54 on ``ring_clk``, macros left out), midway between early and late arrival, and give the top's flip-flop nearest that mean as the reference pin of every port delay. The constraint files are read unchanged, as the sign-off reads them. Each run's summary names the reference pin and the mean for each clock.

Paths across the partition pins run from register to register and do not depend on the reference. Only the top's port paths do, including those that run from a top port through a scan or ring link into a partition or back out.

First set
---------

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Max
     - Min
   * - ``in_valid``, ``in_data``, ``in_tag``, ``in_x``, ``in_y``, ``run``, ``scan_in[3:0]``
     - in
     - ``clk``
     - 5.5 ns
     - -0.35 ns
   * - ``out_valid``, ``out_drop``, ``scan_out[3:0]``
     - out
     - ``clk``
     - 5.5 ns
     - -0.1 ns
   * - ``ring_in_data``, ``ring_in_frame``, ``scan_in[4]``
     - in
     - ``ring_clk``
     - 30 ns
     - -0.35 ns
   * - ``ring_out_data``, ``ring_out_frame``, ``scan_out[4]``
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

Measured figures, earlier layouts
---------------------------------

These figures come from earlier layouts, the partition's ``6_final`` and the top's ``6_eco``, both built with the first set (flat run of commit 847a956). Both databases were extracted as above, and every driver of the flat design had parasitics. The port delays are those of the core ports (the 48 data and tag bits with ``in_valid``, ``in_x``, ``in_y`` and ``run`` in, the 12 drop bits with ``out_valid`` out). Maximums are from the slow corner and minimums from the fast corner, which gave the smaller value in every placement.

.. list-table::
   :header-rows: 1

   * - Instance
     - Slot
     - Mean clock arrival, slow / fast
     - Input max
     - Input min
     - Output max
     - Output min
   * - ``u_ink_c``
     - west arm, north (MY)
     - 3.413 / 1.430 ns
     - 2.410 ns
     - -0.018 ns
     - 1.817 ns
     - 0.201 ns
   * - ``u_ink_m``
     - west arm, south (MY)
     - 3.271 / 1.382 ns
     - 2.545 ns
     - 0.064 ns
     - 2.062 ns
     - 0.359 ns
   * - ``u_ink_y``
     - south arm, by the spine (R0)
     - 3.279 / 1.402 ns
     - 2.226 ns
     - 0.041 ns
     - 2.151 ns
     - 0.163 ns
   * - ``u_ink_k``
     - south arm, by the channel (R0)
     - 3.311 / 1.382 ns
     - 4.198 ns
     - 0.101 ns
     - 5.011 ns
     - 0.536 ns

The scan and ring links measured at most 4.35 ns in and 5.01 ns out on chains 0 to 3, and 4.50 ns in on the ring. The ring output of ``u_ink_k`` reached 23.5 ns, because it ends at the top's ``ring_out`` port with its own 20 ns. No link came below 0.05 ns in or 0.44 ns out.

With the first set the flat design meets setup and hold in every placement, mode and corner. The worst slacks are below (ns). Every TNS is 0.

.. list-table::
   :header-rows: 1

   * - Instance
     - Setup in
     - Setup out
     - Setup inside
     - Hold in
     - Hold out
     - Hold inside
   * - ``u_ink_c``
     - 3.255
     - 2.800
     - 0.083
     - 0.550
     - 0.421
     - 0.022
   * - ``u_ink_m``
     - 2.800
     - 3.308
     - 0.083
     - 0.544
     - 0.641
     - 0.022
   * - ``u_ink_y``
     - 3.307
     - 1.296
     - 0.083
     - 0.511
     - 0.374
     - 0.022
   * - ``u_ink_k``
     - 1.296
     - 0.672
     - 0.083
     - 0.911
     - 0.795
     - 0.022

Setup is from ``func`` at the slow corner and hold from either mode at the fast corner. Paths through a partition's pins include the scan and ring links to the next partition, so one link can show at both of its ends. ``u_ink_k``'s worst output path is ``scan_out[1]``, which leaves the top at its own port. Inside the partition flat timing reads setup 35 ps better than the partition's own run and the same hold (0.022 ns).

Second set
----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Max
     - Min
   * - ``in_valid``, ``in_data``, ``in_tag``, ``in_x``, ``in_y``, ``run``, ``scan_in[3:0]``
     - in
     - ``clk``
     - 5.0 ns
     - -0.2 ns
   * - ``out_valid``, ``out_drop``, ``scan_out[3:0]``
     - out
     - ``clk``
     - 6.0 ns
     - -0.1 ns
   * - ``ring_in_data``, ``ring_in_frame``, ``scan_in[4]``
     - in
     - ``ring_clk``
     - 30 ns
     - -0.2 ns
   * - ``ring_out_data``, ``ring_out_frame``, ``scan_out[4]``
     - out
     - ``ring_clk``
     - 30 ns
     - -0.1 ns
   * - every input in ``shift``
     - in
     - its chain's clock
     - 30 ns
     - -0.2 ns
   * - every output in ``shift``
     - out
     - its chain's clock
     - 30 ns
     - -0.1 ns

We keep at least 0.8 ns (a tenth of the period) above the longest measured route and at least 0.18 ns below the shortest, for the repairs that the top will still make.

- Input maximum, 5.0 ns. The longest route is 4.20 ns into ``u_ink_k``, whose pins face the channel. The partition then has 7.84 - 5.0 - 0.235 = 2.6 ns from its pin to the input register, where the first set left it 2.1 ns.
- Input minimum, -0.2 ns. The shortest route is -0.02 ns into ``u_ink_c``, on ``run`` from the top's ``u_ingress.partition_run``. The first set assumed that the partition's clock insertion would run 0.5 ns past the top's launch. In the layout that register is clocked only 0.22 ns before the partition's mean arrival, and its clock to Q and one buffer add 0.20 ns. At -0.2 ns the partition must hold each input for about 0.15 ns at the fast corner instead of 0.30 ns, and each input path gains about 0.3 ns at the slow corner.
- Output maximum, 6.0 ns. The longest route is 5.01 ns from ``u_ink_k`` along the egress strip to the gather register, where the first set left the top 0.5 ns. The partition keeps 1.6 ns from its clock to the pin and uses about 0.9 ns of it.
- Output minimum, -0.1 ns, unchanged. The shortest route is +0.16 ns from ``u_ink_y``, which the first set already covers by 0.26 ns.
- Scan chains 0 to 3 take the core figures as before. The ring, chain 4 and ``shift`` keep 30 ns and take the core minimums. Every scan and ring link measured above lies inside these figures.

The second set changes no top budget. The partition must be closed again against it and its timing views written anew before the top is timed on them.

Flat result on the final layouts
--------------------------------

We ran the project's own checks (``make own-checks``) on the final layouts of commit bf1594f: the partition's ``build/hts_ink/6_eco`` (DEF SHA-256 beginning ``5ec72392aeff131b``) and the top's ``build/sultana_hts/6_eco`` (``91ed1732b7c44de1``). Flat timing read the parasitics of each level's whole sign-off run of the same DEF, and every driver of the flat design had parasitics. The verdict was PASS, and every TNS is 0. The slacks below are the worst of each group in ns, from ``build/flat/summary.txt``.

.. list-table::
   :header-rows: 1

   * - Instance
     - Mode
     - Corner
     - Setup in
     - Setup out
     - Setup inside
     - Hold in
     - Hold out
     - Hold inside
   * - ``u_ink_c``
     - func
     - slow
     - 1.479
     - 2.949
     - 0.180
     - 1.924
     - 0.955
     - 0.319
   * - ``u_ink_c``
     - func
     - fast
     - 5.179
     - 5.745
     - 4.549
     - 0.759
     - 0.440
     - 0.109
   * - ``u_ink_c``
     - shift
     - slow
     - 9.341
     - 32.370
     - 5.903
     - 1.924
     - 0.955
     - 0.320
   * - ``u_ink_c``
     - shift
     - fast
     - 15.719
     - 36.885
     - 7.088
     - 0.759
     - 0.440
     - 0.109
   * - ``u_ink_m``
     - func
     - slow
     - 1.436
     - 3.560
     - 0.180
     - 2.048
     - 0.995
     - 0.319
   * - ``u_ink_m``
     - func
     - fast
     - 5.163
     - 5.955
     - 4.549
     - 0.780
     - 0.405
     - 0.109
   * - ``u_ink_m``
     - shift
     - slow
     - 10.557
     - 32.884
     - 5.903
     - 1.477
     - 0.995
     - 0.320
   * - ``u_ink_m``
     - shift
     - fast
     - 16.133
     - 37.064
     - 7.088
     - 0.559
     - 0.405
     - 0.109
   * - ``u_ink_y``
     - func
     - slow
     - 1.426
     - 2.109
     - 0.180
     - 1.965
     - 0.965
     - 0.319
   * - ``u_ink_y``
     - func
     - fast
     - 5.154
     - 5.081
     - 4.549
     - 0.751
     - 0.388
     - 0.109
   * - ``u_ink_y``
     - shift
     - slow
     - 10.589
     - 31.753
     - 5.903
     - 1.839
     - 0.965
     - 0.320
   * - ``u_ink_y``
     - shift
     - fast
     - 16.158
     - 36.492
     - 7.088
     - 0.671
     - 0.388
     - 0.109
   * - ``u_ink_k``
     - func
     - slow
     - 0.562
     - 1.797
     - 0.180
     - 2.596
     - 1.199
     - 0.319
   * - ``u_ink_k``
     - func
     - fast
     - 4.505
     - 3.140
     - 4.549
     - 1.082
     - 0.497
     - 0.109
   * - ``u_ink_k``
     - shift
     - slow
     - 8.273
     - 15.419
     - 5.903
     - 2.510
     - 1.199
     - 0.320
   * - ``u_ink_k``
     - shift
     - fast
     - 15.179
     - 18.053
     - 7.088
     - 1.082
     - 0.497
     - 0.109

The top's own paths, and the whole flat design, in the same run:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Top setup
     - Top hold
     - Design setup
     - Design hold
   * - func
     - slow
     - 1.658
     - 0.322
     - 0.180
     - 0.319
   * - func
     - fast
     - 3.094
     - 0.104
     - 3.094
     - 0.104
   * - shift
     - slow
     - 2.589
     - 0.323
     - 2.589
     - 0.320
   * - shift
     - fast
     - 5.921
     - 0.104
     - 5.921
     - 0.104

- The worst setup slack of the design is +0.180 ns inside the partition, from ``tag_q[4]`` to ``g_lane[2].u_tone.slope_q[11]``, the same in every placement (``func``, slow).
- The worst hold slack is +0.104 ns on the top's own paths at the fast corner, from ``u_counters.g_ink[2].g_size[6].u_counter.shadow[5]`` to ``u_counters.g_ink[2].g_size[4].u_counter.count_q[7]``. Inside the partitions it is +0.109 ns, at the scan inputs of knot registers.
- The closest boundary path for setup is +0.562 ns into ``u_ink_k``, from the top's ``u_beat.beat_data[121]`` to ``contone_q[1]``. For hold it is +0.388 ns out of ``u_ink_y``, from ``out_drop[5]`` to the top's ``u_egress.gather_data_q[29]`` at the fast corner.
- The top's port budgets count from ``u_egress.g_entry[8].data_q[5]`` at the slow corner and ``u_counters.g_ink[0].g_size[1].u_counter.shadow[16]`` at the fast corner, nearest the mean clock arrival of the top's 3,501 flip-flops on ``clk`` (4.039 and 1.653 ns).

``make flat-correlation`` passed in the same run (*Correlation with sign-off*). The release of the raw resets is under *Reset release*.

The port delays that would cover each placement, from the same run (core ports, ns from the partition's mean clock arrival). Maximums are from the slow corner. Each minimum is the smaller of the two corners, which is now the slow corner for the outputs of ``u_ink_c`` and ``u_ink_k``.

.. list-table::
   :header-rows: 1

   * - Instance
     - Mean clock arrival, slow / fast
     - Input max
     - Input min
     - Output max
     - Output min
   * - ``u_ink_c``
     - 3.544 / 1.456 ns
     - 3.838
     - 0.286
     - 1.699
     - -0.131
   * - ``u_ink_m``
     - 3.525 / 1.445 ns
     - 3.897
     - 0.309
     - 1.015
     - 0.014
   * - ``u_ink_y``
     - 3.523 / 1.443 ns
     - 3.857
     - 0.317
     - 1.047
     - -0.019
   * - ``u_ink_k``
     - 3.545 / 1.450 ns
     - 5.132
     - 0.362
     - 3.310
     - -0.113

Three figures lie outside the second set: the input maximum of ``u_ink_k`` (5.132 ns against 5.0 ns) and the output minimums of ``u_ink_c`` and ``u_ink_k`` (-0.131 and -0.113 ns against -0.1 ns, slow corner). Flat timing times every path to its own capture clock and still closes through those pins, with +0.562 ns of setup into ``u_ink_k`` and +0.955 and +1.199 ns of hold out of ``u_ink_c`` and ``u_ink_k`` at the slow corner. The 0.8 ns that the second set kept above the longest route is used up on ``u_ink_k``'s inputs, and the partition's sign-off is held to the budget, not to these figures. We have not rebudgeted.

Flat result on the second set, earlier layouts
----------------------------------------------

These figures are from earlier layouts, which the final ones replaced. We ran ``make flat-timing`` with 4 threads on 2026-12-25, on the routed layouts that both sign-off configurations named then:

- the top's ``build/sultana_hts/6_eco.odb``, written at 12:24 UTC (SHA-256 beginning ``85559cf64655b635``),
- the partition's ``build/hts_ink/6_final.odb``, written at 12:47 UTC (SHA-256 beginning ``a67093bfc6ddf178``), laid out from a synthesis against the second set.

Both were extracted as above. One driver had no parasitics, the top's clock buffer ``clkbuf_leaf_18_clk``, whose output net has no load. The verdict was PASS, and every TNS is 0. The slacks below are the worst of each group in ns.

.. list-table::
   :header-rows: 1

   * - Instance
     - Mode
     - Corner
     - Setup in
     - Setup out
     - Setup inside
     - Hold in
     - Hold out
     - Hold inside
   * - ``u_ink_c``
     - func
     - slow
     - 2.302
     - 3.645
     - 0.238
     - 2.135
     - 0.705
     - 0.265
   * - ``u_ink_c``
     - func
     - fast
     - 5.540
     - 6.018
     - 4.651
     - 0.744
     - 0.317
     - 0.031
   * - ``u_ink_c``
     - shift
     - slow
     - 10.251
     - 32.932
     - 5.900
     - 1.668
     - 0.705
     - 0.265
   * - ``u_ink_c``
     - shift
     - fast
     - 16.054
     - 36.999
     - 7.087
     - 0.650
     - 0.317
     - 0.031
   * - ``u_ink_m``
     - func
     - slow
     - 2.174
     - 4.543
     - 0.238
     - 1.585
     - 0.732
     - 0.265
   * - ``u_ink_m``
     - func
     - fast
     - 5.463
     - 6.244
     - 4.651
     - 0.610
     - 0.327
     - 0.031
   * - ``u_ink_m``
     - shift
     - slow
     - 11.141
     - 33.542
     - 5.900
     - 1.585
     - 0.732
     - 0.265
   * - ``u_ink_m``
     - shift
     - fast
     - 16.377
     - 37.217
     - 7.087
     - 0.589
     - 0.327
     - 0.031
   * - ``u_ink_y``
     - func
     - slow
     - 1.676
     - 1.336
     - 0.238
     - 1.721
     - 0.725
     - 0.265
   * - ``u_ink_y``
     - func
     - fast
     - 5.329
     - 5.193
     - 4.651
     - 0.671
     - 0.327
     - 0.031
   * - ``u_ink_y``
     - shift
     - slow
     - 10.997
     - 32.254
     - 5.900
     - 1.662
     - 0.725
     - 0.265
   * - ``u_ink_y``
     - shift
     - fast
     - 16.335
     - 36.545
     - 7.087
     - 0.608
     - 0.327
     - 0.031
   * - ``u_ink_k``
     - func
     - slow
     - 0.550
     - 2.070
     - 0.238
     - 2.440
     - 1.069
     - 0.265
   * - ``u_ink_k``
     - func
     - fast
     - 4.742
     - 3.426
     - 4.651
     - 1.045
     - 0.457
     - 0.031
   * - ``u_ink_k``
     - shift
     - slow
     - 8.329
     - 14.433
     - 5.900
     - 2.440
     - 1.069
     - 0.265
   * - ``u_ink_k``
     - shift
     - fast
     - 15.397
     - 17.772
     - 7.087
     - 1.045
     - 0.457
     - 0.031

The top's own paths, and the whole flat design, in the same run:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Top setup
     - Top hold
     - Design setup
     - Design hold
   * - func
     - slow
     - 1.732
     - 0.201
     - 0.238
     - 0.201
   * - func
     - fast
     - 3.061
     - 0.061
     - 3.061
     - 0.031
   * - shift
     - slow
     - 2.216
     - 0.201
     - 2.216
     - 0.201
   * - shift
     - fast
     - 5.685
     - 0.061
     - 5.685
     - 0.031

- The worst setup slack of the design is +0.238 ns inside the partition (``u_config.addr_q`` to ``u_ring_node.resp_rdata_q``), the same in every placement. The worst hold slack is +0.031 ns inside the partition, at the fast corner, from ``contone_q[1]`` into the scan input of a bank's read register.
- The closest boundary path for setup is +0.550 ns into ``u_ink_k``, from the top's ``u_beat.beat_data[153]`` to ``contone_q[33]``. For hold it is +0.317 ns out of ``u_ink_c``, from ``out_valid`` to the top's ``u_egress.gather_valid_q``.
- The top's worst hold is +0.061 ns, from ``u_ingress.ingress_data[36]`` to ``u_beat.beat_data[36]``. Its worst port path for hold is +0.066 ns on ``scan_in[4]``. Its worst setup is +1.732 ns, on ``in_valid`` at the slow corner.

The reference of the top's port budgets was the only change between this run and the one before it, on the same databases and parasitics. Under the mean over every flip-flop, the top's ingress ports failed hold at the fast corner in both modes, although the top's own timing meets them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Mean over every flip-flop
     - Mean over the top's own
   * - mean clock arrival on ``clk``, fast / slow
     - 1.457 / 3.501 ns
     - 1.555 / 3.781 ns
   * - hold, ``in_data[141]`` to ``u_ingress.ingress_data[141]``, fast
     - -0.022 ns
     - +0.071 ns
   * - hold, ``out_ready`` to ``u_egress.delivered_q``, fast
     - -0.010 ns
     - +0.083 ns
   * - design hold WNS and TNS, fast, both modes
     - -0.022 ns, -0.090 ns
     - +0.031 ns, 0
   * - design hold WNS, slow, both modes
     - +0.010 ns
     - +0.201 ns

The paths into and out of the partitions that start or end at a top port moved as well, by up to 0.29 ns, and none came near zero. The figures in the port delay table of each run moved only for the chain and ring outputs of ``u_ink_k``, which end at the top's ports.

The flat run uses the flow's extraction with the scaling above, not the sign-off command's own extraction, and the typical corner is not timed flat.

Budget set of the 140 MHz grade
-------------------------------

The 140 MHz grade (release 1.4, *Specification*, *Speed grade of 140 MHz*) keeps release 1.2's top as it is, so its budget set is derived from that top. Flat timing of release 1.2's top over release 1.3's partition (``make RELEASE=1.3 flat-timing``) gave the figures that each group of ports needs in each placement, counted from the partition's mean register clock. They do not depend on the period. The grade's partition clocks its registers later from its ``clk`` pin, which takes each input figure down and each output figure up by the added insertion. The set was written for 0.3 ns of it and a margin over the worst placement, and it stands in ``constraints/hts_ink_140.func.sdc`` and in ``signoff/hts_ink_140.toml``. The ring ports, ``scan_in[4]`` and ``scan_out[4]`` keep 30 ns, and every port keeps 30 ns in ``shift``, with the 127.5 MHz set's minimum delays.

Flat timing at 7.14 ns over the grade's own layouts (``make RELEASE=1.4 flat-timing``, release 1.4's final partition and release 1.2's top on their sign-off parasitics, 2026-12-27) then measured the same figures. The partition's mean register clock came 0.54 ns later than over release 1.3's partition in every placement (``u_ink_k``: 4.104 ns against 3.566 ns from the top's ``clk`` port at the slow corner). The buffers at the root give 0.26 ns of it, and the rest comes with the tree that the builder made for the grade's placement, which was not traced further. The core figures moved by about that much, and the scan figures, whose paths the chains' stitching sets, by less or the other way. Every figure stays inside the budget.

.. list-table:: Measured figures and the budget, in ns
   :header-rows: 1

   * - Ports
     - ``u_ink_c``
     - ``u_ink_m``
     - ``u_ink_y``
     - ``u_ink_k``
     - ``u_ink_k``, release 1.3
     - Budget
   * - core inputs, max (slow)
     - 3.100
     - 2.985
     - 3.316
     - 4.454
     - 4.999
     - 4.83 ns
   * - core outputs, max (slow)
     - 1.708
     - 1.680
     - 1.643
     - 3.026
     - 2.412
     - 3.30 ns
   * - ``scan_in[3:0]``, max (slow)
     - 1.923
     - 2.303
     - 2.075
     - 3.523
     - 3.235
     - 4.55 ns
   * - ``scan_out[3:0]``, max (slow)
     - 2.942
     - 2.686
     - 4.168
     - 5.036
     - 4.776
     - 5.40 ns
   * - core inputs, min (fast)
     - 0.175
     - 0.182
     - 0.239
     - 0.692
     - 0.934
     - -0.20 ns
   * - core outputs, min (fast)
     - 0.291
     - 0.318
     - 0.328
     - 0.430
     - 0.178
     - -0.10 ns

A maximum is covered where the measured figure is at most the budget, and a minimum where it is at least the budget. The largest input figure, ``u_ink_k``'s 4.454 ns, keeps 0.38 ns under the 4.83 ns budget, and the largest output figure, ``u_ink_k``'s 3.026 ns, 0.27 ns under 3.30 ns. Flat timing at 7.14 ns closes in every placement, with setup at least +0.222 ns and hold at least +0.082 ns, and the worst input path into ``u_ink_k`` (``in_tag[3]`` from the beat register into ``tag_q[3]``) keeps +0.910 ns.

Top rebuilt for its IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

These figures are also from earlier layouts. The top was laid out again after its grid change for the edge rails (run record *Top IR drop*), on the same partition. ``make flat-timing`` on the new ``build/sultana_hts/6_eco.odb`` and the same partition layout passed again, with the same worst figures: setup +0.238 ns and hold +0.031 ns, both inside the partition, and TNS 0 in every context, mode and corner. The top's own paths read setup +1.737 ns (func, slow), and hold +0.228 ns (func, slow) and +0.053 ns (shift, fast). The new database's SHA-256 begins ``da028fada8b32c1f``.

Correlation with sign-off
-------------------------

The flat verdict is only worth as much as its agreement with the sign-off command, which times each level alone. ``make flat-correlation`` therefore times each level alone in the flat session, the partition under its own SDC and the top under its own with the partitions as their Liberty views, on the parasitics that flat timing uses. It sets the worst setup and hold slack and every endpoint's slack beside those of the level's sign-off run of the same layout and mode, at ``slow_1p08V_125C`` and ``fast_1p32V_m40C``. The report (``FLAT_DIR/levels/correlation.txt``) lists the sign-off's ten worst endpoints of each check with both slacks.

The comparison fails where flat timing is kinder than sign-off by more than 10 ps, at the worst slack or at any endpoint within 0.5 ns of it. Endpoints further from the worst are listed but do not fail, because they cannot move the verdict.

We first ran it on earlier layouts, those that the first passing sign-off runs judged (the partition's ``6_final`` and the top's ``6_eco`` of the 2026-12-25 sign-off, DEF SHA-256 beginning ``a3811ac1e12be8d2`` and ``50c09fd6cf0889d3``), once with the flow's own extraction and once with the sign-off's parasitics. Slack is in ns. The kindest column gives flat less sign-off at the endpoint within 0.5 ns of the worst where flat timing is kindest, for the flow's extraction and for the sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Check
     - Sign-off
     - Flat, flow extraction
     - Flat, sign-off parasitics
     - Kindest near the worst
     - Ten worst in common
   * - ``hts_ink``
     - func
     - slow
     - setup
     - 0.311
     - 0.238
     - 0.310
     - +0.006 / +0.001
     - 8 / 10
   * - ``hts_ink``
     - func
     - slow
     - hold
     - 0.262
     - 0.265
     - 0.261
     - +0.030 / +0.002
     - 10 / 10
   * - ``hts_ink``
     - func
     - fast
     - setup
     - 1.208
     - 1.144
     - 1.176
     - +0.001 / +0.000
     - 10 / 10
   * - ``hts_ink``
     - func
     - fast
     - hold
     - 0.031
     - 0.031
     - 0.031
     - +0.018 / +0.001
     - 9 / 9
   * - ``hts_ink``
     - shift
     - slow
     - setup
     - 2.536
     - 2.440
     - 2.537
     - -0.080 / +0.001
     - 9 / 9
   * - ``hts_ink``
     - shift
     - slow
     - hold
     - 0.262
     - 0.265
     - 0.261
     - +0.023 / +0.002
     - 10 / 10
   * - ``hts_ink``
     - shift
     - fast
     - setup
     - 6.892
     - 6.867
     - 6.892
     - -0.001 / +0.001
     - 10 / 10
   * - ``hts_ink``
     - shift
     - fast
     - hold
     - 0.031
     - 0.031
     - 0.031
     - +0.018 / +0.001
     - 9 / 9
   * - ``sultana_hts``
     - func
     - slow
     - setup
     - 0.939
     - 0.917
     - 0.938
     - -0.022 / +0.000
     - 9 / 9
   * - ``sultana_hts``
     - func
     - slow
     - hold
     - 0.236
     - 0.228
     - 0.236
     - +0.058 / +0.002
     - 8 / 9
   * - ``sultana_hts``
     - func
     - fast
     - setup
     - 3.008
     - 3.012
     - 3.008
     - +0.007 / +0.000
     - 10 / 10
   * - ``sultana_hts``
     - func
     - fast
     - hold
     - 0.066
     - 0.066
     - 0.066
     - +0.025 / +0.002
     - 10 / 10
   * - ``sultana_hts``
     - shift
     - slow
     - setup
     - 2.243
     - 2.298
     - 2.242
     - +0.055 / +0.001
     - 10 / 10
   * - ``sultana_hts``
     - shift
     - slow
     - hold
     - 0.206
     - 0.200
     - 0.206
     - +0.058 / +0.002
     - 8 / 10
   * - ``sultana_hts``
     - shift
     - fast
     - setup
     - 5.794
     - 5.813
     - 5.794
     - +0.019 / +0.000
     - 10 / 10
   * - ``sultana_hts``
     - shift
     - fast
     - hold
     - 0.055
     - 0.053
     - 0.055
     - +0.025 / +0.002
     - 10 / 9

With the flow's own extraction flat timing was harsher than sign-off on the partition's setup (by up to 0.096 ns), but kinder on hold near the worst endpoints of both levels (by up to 0.058 ns) and on the top's setup in ``shift`` (by 0.055 ns at the worst slack). Net by net the flow's extraction gives a median of 6% (partition) and 7% (top) more capacitance than the sign-off's, from 0.64 to 2.1 times, and the same resistance within 0.5%. More capacitance on a data path delays it, which helps hold, and on a branch of the tree it moves the skew either way. The totals are 435.7 pF against 426.9 pF for the partition and 268.6 pF against 263.7 pF for the top, at maximum RC. Both extractions use the same rules file, the same via resistances and the same 1.12 and 0.88 scaling, so the difference lies in the two extraction engines.

The derate, uncertainty and CRPR are not a cause. On the sign-off's parasitics every worst slack agrees within 1 ps except the partition's setup at the fast corner, where flat timing is 32 ps harsher on its output ports. No endpoint within 0.5 ns of the worst is more than 2 ps kinder. The largest kinder difference anywhere is 23 ps, at a bank's ``A_MEN`` with 5.8 ns of slack.

Flat timing therefore reads the sign-off's parasitics by default. Its result on those layouts then passed with setup +0.310 ns and hold +0.031 ns, against +0.238 ns and +0.031 ns with the flow's extraction, and every TNS is 0.

On the final layouts the comparison passed on the sign-off's parasitics, and the table below gives the worst slacks of that run (``build/flat/levels/correlation.txt``, own checks at commit bf1594f). No endpoint within 0.5 ns of the worst is more than 2 ps kinder flat than in sign-off.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Check
     - Sign-off
     - Flat, sign-off parasitics
   * - ``hts_ink``
     - func
     - slow
     - setup
     - 0.145
     - 0.056
   * - ``hts_ink``
     - func
     - fast
     - hold
     - 0.070
     - 0.070
   * - ``hts_ink``
     - shift
     - slow
     - setup
     - 2.340
     - 2.340
   * - ``sultana_hts``
     - func
     - slow
     - setup
     - 0.568
     - 0.565
   * - ``sultana_hts``
     - func
     - fast
     - hold
     - 0.104
     - 0.104
   * - ``sultana_hts``
     - shift
     - slow
     - setup
     - 2.590
     - 2.589

The partition's flat setup at the slow corner is 0.089 ns harsher than its sign-off, on its output ports (``scan_out[0]`` and ``out_drop[4]``, 0.124 ns harsher each). Every other worst slack agrees within 0.065 ns on the harsh side and 1 ps on the kind side.

Reset release
-------------

``rst_n`` and ``ring_rst_n`` are released on their rising edge, since both are active low. In every run flat timing times that edge from the top's port through each placement's reset pin to every pin that the raw reset reaches there. In ``func`` these are the asynchronous pins of both synchronizer stages, and the bypass mux input, which ends there under ``test_mode`` = 0. In ``shift`` the bypass passes the raw reset to 1,344 pins of each placement on ``rst_n`` and 24 on ``ring_rst_n``, which are timed against their chain's clock.

The run stops if a synchronizer stage has no timed release path, or if any reached pin has none. A negative release slack fails the verdict like any other slack.

The worst release slack of the four placements on the final layouts, in ns, from the own checks at commit bf1594f:

.. list-table::
   :header-rows: 1

   * - Port
     - func, slow
     - func, fast
     - shift, slow
     - shift, fast
   * - ``rst_n``
     - 3.004 (``u_ink_k``)
     - 5.887 (``u_ink_k``)
     - 8.273 (``u_ink_k``)
     - 15.179 (``u_ink_k``)
   * - ``ring_rst_n``
     - 4.807 (``u_ink_k``)
     - 6.441 (``u_ink_k``)
     - 14.877 (``u_ink_k``)
     - 17.601 (``u_ink_k``)

In ``func`` the release reaches ``u_ink_k``'s synchronizer 4.62 ns after the port edge at the slow corner, against the top's bound of 7.84 ns less 0.21 ns of recovery. The other placements take 1.1 to 2.3 ns less. About 1.4 ns of it is one buffer of the top's reset net toward the south arm (``rebuffer1092``, ``sg13g2_buf_2``) and its wire, which carry 0.47 pF and reach a slew of 1.8 ns at the far end. Each run's summary gives the figure for every placement and port.

On the earlier layouts of the first sign-off the same table read as follows.

.. list-table::
   :header-rows: 1

   * - Port
     - func, slow
     - func, fast
     - shift, slow
     - shift, fast
   * - ``rst_n``
     - 3.491 (``u_ink_k``)
     - 5.994 (``u_ink_k``)
     - 9.401 (``u_ink_k``)
     - 15.547 (``u_ink_k``)
   * - ``ring_rst_n``
     - 3.969 (``u_ink_k``)
     - 6.005 (``u_ink_k``)
     - 14.079 (``u_ink_k``)
     - 17.192 (``u_ink_k``)

There the release reached ``u_ink_k``'s first synchronizer stage 4.15 ns after the port edge, and about 1.7 ns of it was one buffer of the reset net with 0.64 pF and a slew of 1.5 ns.

