Mutant check: baseline failure on the flattened RTL
===================================================

The first mutant check of ``hts_ink`` did not start. With no mutant switched on, every bench run failed on the check's own build of the RTL: register reads lost their upper byte and thresholds read as zero, so every drop size came out 6. The same sources passed in the simulator and in the bench check.

Cause
-----

The check flattens the RTL as Yosys reads it and builds it in Verilator. The ring node's byte capture::

    hold_wdata_q[8*write_offset[2:0] +: 8] <= ring_in_data

became a part-select with a negative start index for bytes 1 to 7 in the flattened netlist, which Verilator reads as zero. Every ring write therefore kept byte 0 alone. A clock-gate race was suspected first, but a named rebuild of the check's netlist showed that every gated register captured the right cycle.

Fix
---

Each of the 8 data bytes got its own enable, in place of the variable part-select (commit c62ba94). Function and hardware are unchanged.

Results
-------

============ ================================ =====================================
Level        All modules (26 of 30 needed)    Control logic (14 of 20 needed)
============ ================================ =====================================
``hts_ink``  24 of 30                          18 of 20
``sultana_hts`` 27 of 30                       18 of 20
============ ================================ =====================================

The partition's survivors lie in the brick register read-back, the third brick's tracker and the reset synchronizer. They are answered by better tests, and the partition's row stays in the pending list until they are caught.
