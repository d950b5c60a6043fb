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

=============== ================================ =====================================
Level           All modules (26 of 30 needed)    Control logic (14 of 20 needed)
=============== ================================ =====================================
``hts_ink``     24 of 30                         18 of 20
``sultana_hts`` 27 of 30                         18 of 20
=============== ================================ =====================================

The partition's survivors lay in the brick register read-back, the third brick's tracker and the ring node's last data byte. Three better tests answered them (commits a57de1b, 8bd04d0, 0447bd3): every brick register read back with values that differ between bricks, brick 2 screened over several brick rows and as a brick 513 lines tall, and threshold writes with the core clock at an eighth of its rate.

=============== ================================ =====================================
Level           All modules, after               Control logic, after
=============== ================================ =====================================
``hts_ink``     27 of 30                         20 of 20
``sultana_hts`` 27 of 30                         18 of 20
=============== ================================ =====================================

Survivors left, and why no legal stimulus shows them:

- ``u_core_reset.stage1_q`` never reset. The second stage keeps its reset, so the core leaves reset one edge early. The two designs differ only for a request raised between the second and third edges after ``rst_n`` rises, where the interface lets the core serve it.
- Bank 3's memory enable stuck at 1. The extra reads fall in cycles whose data no register captures.
- ``stage3_valid_q`` never reset. It is cleared by the second edge of a reset through the stage before it, and a reset lasts at least 4 cycles.
- At the top: the reset bypass input seen only with ``test_mode`` high, a counter shadow whose gate opens in reset and loads 0 anyway, bit 16 of x + 4, which cannot carry, the data bytes of a late read, which the interface leaves open, and one knot address rewritten by a read.
