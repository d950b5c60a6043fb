Release 1.2: EGRESS_HELD by a metal-only ECO
============================================

Release 1.2 adds bit 1 of the top's ``STATUS`` register, ``EGRESS_HELD`` (*Interface*, *Top registers*). It is set at every edge of ``clk`` at which ``out_valid`` is high and ``out_ready`` low, cleared by a write of 1 or a core reset, and read at address 0x03 beside bit 0. The change went into release 1.1's routed top as a metal-only ECO on its spare cells. The partition is untouched, and so are the RTL, the testbench and the scripts of release 1.1, from which ``make signoff`` still rebuilds it.

How it is made
--------------

- ``make eco-sources`` applies the patches in ``eco/egress_held`` (RTL, Python model, testbench) to copies in ``build/eco/src``, and ``make eco-synth`` synthesizes the patched RTL into ``build/eco/synth``. That netlist is the reference of the sign-off's equivalence check, and was the guide for the patch below.
- ``scripts/net_functions.py`` finds the nets of release 1.1's top netlist that already carry each function the change needs, by evaluating every candidate net over all assignments of its inputs. The functions are written over register outputs and ports in ``flow/sultana_hts/egress_held_nets.json``. The address decode of ``STATUS``, the register write strobe, write data bit 1 and the register read select are each carried by one net, and synthesis of the patched RTL uses the same four. The inverse of the egress hold (``!(out_valid & !out_ready)``) is carried by four nets, of which the nearest one with fewer than eight loads is joined.
- ``flow/sultana_hts/spare_eco.tcl`` reads release 1.1's final database (``6_eco``), picks the spares, rewires their pins, and reroutes the nets whose pins changed, by incremental global routing and detailed routing. No cell is added, removed, moved or resized, and the final stage checks and extracts the result as ``7_spare``. The GDS step then fills the metal again as for any layout.
- ``make signoff RELEASE=1.2`` (or ``make eco``) runs both levels' sign-off, the ECO's own configuration ``signoff/sultana_hts_eco.toml`` and every own check on the ECO's top. ``make handoff RELEASE=1.2`` delivers it.

The patch
---------

The flag's next state is ``set | held & !clear``, with ``set = out_valid & !out_ready`` and ``clear = write & address_status & data[1]``, built as ``!((!held | clear) & !set)`` from the flip-flop's inverted output. Read data bit 1 becomes ``register_read ? (address_status ? held : old) : old``, which equals the RTL's because the old bit 1 is 0 whenever a register read addresses ``STATUS``.

======================= ================ =============================================================
Spare                   Cell             Function
======================= ================ =============================================================
``spare_spine_2_8``     ``sdfrbp_1``     the flag, reset by the core reset, on scan chain 0
``spare_spine_2_7``     ``buf_4``        the address decode of ``STATUS``, buffered for the two loads
``spare_spine_2_1``     ``nand2_2``      ``!(write & address_status)``
``spare_spine_2_0``     ``inv_2``        ``!data[1]``
``spare_spine_2_2``     ``nor2_2``       ``clear``
``spare_spine_2_4``     ``o21ai_1``      the next state, from ``!held``, ``clear`` and ``!set``
``spare_spine_7_6``     ``mux2_2``       ``address_status ? held : old``
``spare_spine_2_6``     ``mux2_2``       ``register_read ? (that) : old``, into ``resp_rdata_q[1]``
======================= ================ =============================================================

Choice of the spares
~~~~~~~~~~~~~~~~~~~~

No gate input is tied. A first mapping used an ``xor2`` with one input on a tie-high net as the inverter of ``set`` and an ``a21oi`` with B1 on a tie-low net as the next state's NAND. Its sign-off passed, but the own flat correlation check failed: at the flag's D pin the project's timer read hold 16 ps kinder than the sign-off at the slow corner (+0.788 against +0.772 ns), over its 10 ps. The sign-off's timer took the transition of the a21oi's arc from its tied B1 (0.0185 ns) as the pin's least transition, where the project's timer took 0.0641 ns from A1, and the D pin's hold time follows its transition (-0.2056 against -0.2210 ns). The mapping above leaves no input tied.

Every complete spine cluster was scored by the distance from its centre to the nearest pin of each net that it joins. Each micrometre counts by the inverse of the net's setup slack (at least 0.5 ns) plus the inverse of its transition margin to 0.75 ns (at least 50 ps), both at the slow corner, because new wire slows a net and its edge in proportion to its driver, and several of these nets have single-strength drivers. The script's report (``reports/7_spare.eco.txt``)::

    Joined nets at the slow corner (worst setup slack, worst transition, loads, weight per um):
      _01068_               3.209 ns  0.361 ns  1   2.88     old read data bit 1
      _01052_               5.204 ns  0.288 ns  2   2.36     address decode of STATUS
      _00187_               3.756 ns  0.196 ns  4   2.07     register write strobe
      hold_wdata_q[1]       4.891 ns  0.150 ns  4   1.87     write data bit 1
      _01036_               4.619 ns  0.453 ns  4   3.58     register read select
      net7976               1.261 ns  0.061 ns  1   2.25     !set, nearest to spine_2
    Flag clusters by weighted distance:
      spare_spine_2   2645  read_old 158.9, address_status 72.8, register_write 108.3, write_data_1 119.9,
                            register_read 109.7, egress_not_held 522.5, scan link +7.1
      spare_spine_7   2983  read_old 167.2, address_status 132.5, register_write 164.5, write_data_1 198.3,
                            register_read 174.5, egress_not_held 378.5, scan link +22.1

``spare_spine_2`` lies closest to the ring node's register logic, whose single-strength decode nets carry most of the weight. The inverse of the egress hold is joined 523 um away, on a buffered net that keeps 1.26 ns of slack. The status bit's multiplexer needs a second cluster, and ``spare_spine_7_6`` is the nearest free one to the flag and the old read data.

The first version weighed the nets by slack alone and took ``spare_spine_7``. Sign-off then failed ``electrical`` at the slow corner: the register read select (``_01036_``, a ``nor2_1``) reached 0.798 ns at six pins against 0.75 ns, and ``rebuffer4599`` drove 9 loads against the cells' limit of 8, because the flag's reset had joined it. The weights above, a fanout limit on every joined net and the buffer on the address decode followed. The decode net now reads 0.477 ns and the read select 0.664 ns in the flow's extraction.

The flag joins scan chain 0 between ``u_beat.x_q[11]`` and ``u_beat.x_q[9]``, the link of a clk chain that it lengthens least (15.1 um). Chain 0 grows from 3,359 to 3,360 flip-flops, and the scan flush holds the chains to 3360, 3359, 3359, 3360 and 462.

Spares left in the spine after the ECO: 19 flip-flops, 9 each of ``buf_4``, ``inv_2``, ``nand2_2``, ``nor2_2`` and ``o21ai_1``, 10 each of ``a21oi_2`` and ``xor2_1``, and 8 ``mux2_2``. The ingress, band, strip and channel clusters are untouched.

.. figure:: ../doc/pictures/eco_egress_held.png
   :width: 100%

   The used spares (green) and the nets on their pins (yellow), from x 1667 to 1890 um and y 231 to 480 um of the top. ``make eco-picture`` draws it from the ECO's DEF.

Rerouted nets
~~~~~~~~~~~~~

The script destroyed the wires of the 24 nets whose pins changed: the nine new nets, the five joined logic nets and the old read data, the core reset and scan enable branches, the chain link, and the freed tie nets. The router's incremental run finished with 0 violations.

Figures
-------

From the ECO top's whole sign-off run with the release bars in ``make eco SIGNOFF_FLAGS=--release THREADS=8`` from a clean checkout of commit 647341c, 2026-12-26: SIGNOFF PASS, 32 checks passed, and every own check passed on the ECO's top. The same checkout's release 1.1 run gives the other column. The ECO's layout equals that of the working build at commit bc9746e byte for byte (DEF SHA-256 ``348b935dad9b35d5...``). Slack in ns, func mode. The endpoint figures are the sign-off's own endpoint tables (``timing/func/CORNER/sta.tsv``).

=============================================== =========== ===========
Figure                                          Release 1.1 Release 1.2
=============================================== =========== ===========
setup, slow (worst of the top)                  +0.949      +0.938
hold, fast (worst of the top)                   +0.082      +0.082
setup, slow, into the flag                      \-          +2.903
hold, slow / fast, into the flag                \-          +0.361 / +0.111
setup, slow, into ``resp_rdata_q[1]``           +3.259      +2.319
hold, fast, into ``resp_rdata_q[1]``            +0.279      +0.390
setup, slow, into ``u_egress.out_valid``        +2.232      +1.927
wire length (um)                                1,493,992   1,495,836
power (mW)                                      49.256      49.257
cells_added, cells_removed, cells_moved         \-          0, 0, 0
nets_rerouted                                   \-          25
frozen: base_layers, pins, pin_order, outline   \-          0 changes each
=============================================== =========== ===========

The top's worst setup path is now ``out_ready`` into the gate of an egress entry's clock gate (+0.938 ns), which shares the inverse of the egress hold with the flag. The ECO added 523 um of wire and one load to that net, whose worst path had 1.26 ns before.

The ECO's sign-off configuration keeps ``base_layers``, ``pins``, ``pin_order`` and ``outline`` from release 1.1's final DEF, and lists no ``except``. The spares keep their masters and places, so ``base_layers`` finds no change in them, and a run with the eight spares listed failed the check with "8 frozen.except names that match no change".

Not covered here
----------------

- The ECO's top was not run through the kit's extra DRC rules.
- The start of the frozen check is release 1.1's final database as its DEF, since the sign-off command cannot read the router's database.
