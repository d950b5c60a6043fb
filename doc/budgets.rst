Partition budgets
=================

The partition ``hts_ink`` is signed off alone against one set of port budgets and is placed four times in the top. Every budget counts from the mean clock arrival at the partition's own flip-flops. A budget must therefore cover the top's route to or from a partition pin together with the difference between the top's clock and the partition's clock insertion, in every placement. We wrote the first set from the floorplan (*Timing constraints*, *Partition budgets*), timed both levels flat in all four placements, and propose a second set from what that run measured. Until it is adopted, the partition's SDC and sign-off configuration hold the first set.

Flat timing
-----------

``make flat-timing`` times the layouts that both levels' sign-off configurations name as one design. It runs one session for each mode (``func``, ``shift``) and corner (slow with maximum RC, fast with minimum RC).

- Each level's database is extracted with the kit's rules, with every via taking the technology LEF's resistance. Capacitance is scaled by 1.12 for maximum RC and 0.88 for minimum RC.
- The partition's netlist and parasitics are linked under each of ``u_ink_c``, ``u_ink_m``, ``u_ink_y`` and ``u_ink_k``, and the top's SDC of the mode is read with propagated clocks.
- For each placement the run reports the slack of the paths into its input pins, out of its output pins and inside it, for setup and hold.
- For each group of ports it also reports the input or output delay that the partition's own constraints would need to cover that placement, counted from the partition's mean clock arrival in the flat design. A maximum is read at the cell just inside the partition pin and a minimum at the cell just outside it, so the partition's short wire to its pin is counted on the safe side.

Each run writes ``build/flat/MODE_CORNER/summary.txt``, and ``build/flat/summary.txt`` joins them. The run stops on a missing input, a missing report or a line of a report that it cannot read (``make flat-timing-test``).

Note that the top's own port delays count from the mean arrival over every flip-flop of the flat design, the partitions' included, so the top's port paths read slightly differently than in its own sign-off. Paths across the partition pins run from register to register and do not depend on it.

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

Measured figures
----------------

These figures come from the routed layouts that the sign-off configurations name, the partition's ``6_final`` and the top's ``6_eco``, both built with the first set. Both databases were extracted as above, and every driver of the flat design had parasitics. The port delays are those of the core ports (the 48 data and tag bits with ``in_valid``, ``in_x``, ``in_y`` and ``run`` in, the 12 drop bits with ``out_valid`` out). Maximums are from the slow corner and minimums from the fast corner, which gave the smaller value in every placement.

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
