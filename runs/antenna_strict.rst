Strict antenna check of the top
===============================

The check was withdrawn after release 1.1. Antennas are judged by the sign-off command, and the project does not run a second judgement of a check that the command makes. The runs below found no marker on the top, also with every diode removed, so they show no fault of the command. The target, its script, its test and the deck rewriting were removed, and this record stays as the account of what was run and found.

The partitions' abstracts carry no antenna areas, so the flow puts an ``sg13g2_antennanp`` beside every partition pin and beside every top gate that a partition output drives (*Top floorplan*, *Routing*). The sign-off's antenna check reads the database, and the kit's antenna deck, run on the GDS, takes a diode anywhere on a net as protecting every gate of it, even where only a higher metal joins the two. ``make antenna-strict`` runs a copy of the kit's deck, rewritten at run time in four lines, that counts a diode at each metal level only where the net already reaches it at that level, and judges every gate by the limit without a diode. ``scripts/check_antenna.py`` checks that the copy differs from the deck in exactly those four lines, and fails on any marker of the report, on a report it cannot read and on one without the deck's last rules (``tests/test_check_antenna.py`` sees each of these fail, and the deck copy mark a gate of its own, below).

Runs
----

All three runs read the top's filled GDS of commit b776f50 (SHA-256 ``cd6ea712c9de8cf1...``), with the partitions merged in, which the release run of commit ec00ee7 rebuilt byte for byte. The first two ran the deck copy by hand, the third ran ``make antenna-strict`` at commit e41d904. KLayout ran on one core. ``make antenna-strict`` at commit 170a977 had failed once: the deck takes a relative report path from the GDS's folder, could not write its report there and still exited 0, and the verdict failed on the missing report. The recipe now gives every path absolute.

==================================== ============ =================== =======
GDS                                  Time         Rules in the report Markers
==================================== ============ =================== =======
as built, 516 diodes                 11 min 32 s  31                  0
the 516 diodes taken out             12 min 8 s   31                  0
as built, ``make antenna-strict``    11 min 12 s  31                  0
==================================== ============ =================== =======

No run found a marker. Every partition pin's net joins a ``sg13g2_buf_4`` or a clock buffer within 20 um of the pin (*Partition budgets*, *Pin transition and load*), so the metal on the top's side of each pin is a few micrometres long, and no gate on either side reaches the kit's ratio even without the diodes. The diodes therefore stay as margin.

Small layouts
-------------

``tests/test_check_antenna.py`` writes the deck copy with ``make antenna-strict-deck`` and runs it on two layouts of its own: a 0.25 um2 gate under a 250 um2 Metal2 plate (a ratio of 1000, against the kit's 200 without a diode and 20,000 with one), and a 4 um2 diffusion as its diode. Where only Metal3 joins the diode to the plate, the copy marks the gate on ``Ant.b_Metal2`` and every level above it, and the check fails. Where the plate itself reaches the diode, it passes. Each run takes about 2 s. Run by hand on the same two layouts, the kit's own deck passed both, since it counts the diode on the whole net.

Not covered
-----------

- The second run on the top shows that the diodes are not needed on this layout. The strict deck has been seen to mark a gate only on the test's small layouts.
