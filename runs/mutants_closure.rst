Mutant check: closing the survivors
===================================

The mutant runs recorded in *Mutant check: baseline failure on the flattened RTL* left three survivors in the partition and five at the top. Two of the top's survivors were behaviour that the interface had left open, the data bytes of a late read and a read that rewrites one knot. We settled the first in the interface (*Read status byte*), answered both with bench checks, and ran the mutant check again at both levels. The RTL is unchanged.

Runs
----

Each level was run alone with ``signoff run signoff/LEVEL.toml --only mutants -j 4``, the partition first. The runs before the changes used the bench of commit 010a650, the runs after it the bench of commit 0d95189.

================ ============================== ========================== ==========================
Level            Folder under ``build/bench3``  All modules (26 of 30)     Control logic (14 of 20)
================ ============================== ========================== ==========================
``hts_ink``      ``mutants_ink_before``         27 of 30                   20 of 20
``hts_ink``      ``mutants_ink_after``          27 of 30                   20 of 20
``sultana_hts``  ``mutants_top_before``         27 of 30                   18 of 20
``sultana_hts``  ``mutants_top_after``          27 of 30                   20 of 20
================ ============================== ========================== ==========================

The draw was the same in both runs of a level. Apart from the two survivors below, no verdict changed. A few caught mutants were caught by a different run, because the runs are taken in another order.

Survivors caught
----------------

Top mutant 98 inverts ``at_status`` as the condition of the fill flag in the ring node of ``u_ink_m``. The flag then follows the answer in every byte of a read but the status byte. A read that the core answers while its data bytes pass the node comes back with the bytes after the answer replaced by the response, although its status shows it late. The interface now says that a late read passes its data bytes on as they arrived, even where the answer comes while they pass. The ring run now sends one threshold read to each node with the core clock stopped, restarts the clock just after the status byte has passed the target, and checks that every data byte comes back as sent. The data bytes are sent as the complement of the word that the node served just before, so a replaced byte always differs::

    ERROR 555833.9 ns [late threshold read to node 2 answered during its data bytes]: byte 16 of the late read came back as ff, sent as 00

Top mutant 105 inverts ``register_update`` in the write enable of knot 29 of curve 0 (address 0x1D) in ``u_ink_c``. That knot then takes the held command data in every cycle in which the held address is 0x1D and no register write is being served. A read of address 0x1D returns the old value and then leaves the data of the last write in the knot. The ring run read every knot of nodes 1, 3 and 4 once after a load, which never shows it. It now reads the 99 knots of node 1 a second time::

    ERROR 460673.9 ns [ring]: register 1:0000001d read 0252, expected 0000066b

Both were caught by the ``ring`` run in ``mutants_top_after``. We also ran the ring run against the mutated netlist of ``mutants_top_before`` with each mutant switched on by hand, and with none switched on, which passed.

Other checks added
------------------

The same bench change makes the edge at which ``in_ready`` rises after a core reset exact, as the interface now gives it (*Resets*). The reset runs slow the core clock so that ``RUN`` is written inside the hold. They require ``in_ready`` low at edges 0 to 10 and high from edge 11, after a core reset alone (released early, halfway and late in a cycle), after both resets released together and after each release order. A ring reset alone in steady traffic must leave ``in_ready`` high at every edge. The ring run also checks late reads with the core clock stopped and at 1/32 of its rate, at every node.

``tests/test_ready_edge.py`` runs the ``reset_both`` run in the simulator three times: as it stands, where it must pass, and with ``+ready_edge=10`` and ``+ready_edge=12``, where it must fail with these lines::

    ERROR 326653.6 ns [in_ready after both resets released together, 0.30 of a cycle after an edge]: in_ready is low at edge 10 after the core reset was released, with RUN set
    ERROR 326779.0 ns [in_ready after both resets released together, 0.30 of a cycle after an edge]: in_ready is high at edge 11 after the core reset was released

No mutant in either draw touches the top's hold counter or reset synchronizer, so the exact check has not been seen to catch a mutant.

Survivors left
--------------

No legal stimulus shows these, because the interface either gives no outcome for the difference or never lets it arise.

- Partition, ``u_core_reset.stage1_q`` never reset. The partition's core leaves reset one edge early after its first reset. Only a ring request that meets the partition's release edge can be served in one design and discarded in the other, and the interface leaves that edge open.
- Partition, bank 3's memory enable stuck at 1. The extra reads fall in cycles whose data no capture register takes.
- Partition, ``stage3_valid_q`` never reset. The first edge of a reset clears it through the stage before it, and a reset lasts at least 4 ``clk`` cycles.
- Top, the ring reset bypass input of ``u_ink_c`` stuck at 1. It is seen only with ``test_mode`` high, which functional operation never uses.
- Top, a drop counter shadow never reset. Its gate opens during reset and loads the cleared counter at the first edge.
- Top, bit 16 of x + 4. x is at most ``LINE_WIDTH`` - 8, so the sum never carries.

What was run
------------

Besides the four mutant runs, ``--only bench,coverage`` passed at both levels on commit 0d95189 (``build/bench3/ink_bench`` and ``build/bench3/top_bench``), with 100% of lines and branches. The ten runs took 20.2 s together in the top's run. Their simulated time grew from 3,057 us to 3,225 us, read from the runs without a mutant in ``mutants_top_before`` and ``mutants_top_after``. ``--only gatesim`` passed at both levels on the same commit (``build/bench3/ink_gatesim`` and ``build/bench3/top_gatesim``, 20 of 20 runs each), on the signed-off layouts' netlists. The model's unit tests and ``tests/test_ready_edge.py`` pass. The rest of sign-off was not run, since no layout changed.
