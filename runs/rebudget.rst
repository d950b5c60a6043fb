Flat timing and the partition rebudget
======================================

We ran flat timing across both levels (``make flat-timing``) on the top after its ECO stage and the partition's final layout, both extracted, in all four placed contexts, in ``func`` and ``shift``, at the slow corner with maximum RC and the fast corner with minimum RC. Every run met setup and hold on the first budget set, with zero TNS. The whole design's worst setup slack was +0.083 ns and its worst hold slack +0.022 ns, both inside the partition.

The measured port delays, from each placement's mean clock arrival, showed where the first set was off:

============ =========== =========== ============ ============
Instance     Input max   Input min   Output max   Output min
============ =========== =========== ============ ============
``u_ink_c``  2.410       -0.018      1.817        0.201
``u_ink_m``  2.545       0.064       2.062        0.359
``u_ink_y``  2.226       0.041       2.151        0.163
``u_ink_k``  4.198       0.101       5.011        0.536
============ =========== =========== ============ ============

- The first set's input minimum of -0.35 ns assumed 0.5 ns of partition clock insertion beyond the top's launch, which the layout does not show. It cost about 0.8 ns of hold delay on every input path, and left the input registers +0.005 ns of setup slack in the partition's own flow.
- ``u_ink_k``'s output route along the egress strip takes 5.01 ns, which left the top only 0.49 ns under the first set's output maximum of 5.5 ns.

Second set
----------

=================================== ================ ================
Ports                               First set        Second set
=================================== ================ ================
core inputs, ``scan_in[3:0]``       -0.35 to 5.5 ns  -0.2 to 5.0 ns
core outputs, ``scan_out[3:0]``     -0.1 to 5.5 ns   -0.1 to 6.0 ns
ring and chain 4 inputs             -0.35 to 30 ns   -0.2 to 30 ns
=================================== ================ ================

The second set was written into the partition's SDC and configuration (commit 8c2bbe6), and the partition was rebuilt from synthesis.

=============================== ============== ==============
Partition, flow's final figures First set      Second set
=============================== ============== ==============
setup WNS, func slow            +0.005 ns      +0.238 ns
hold WNS, fast                  +0.056 ns      +0.031 ns
cells                           22,270         21,667
router violations               0              0
=============================== ============== ==============

The derivation of each number, the per-instance figures of every mode and corner, and the flat result on the second set are in the partition budget notes (*Partition budgets*).
