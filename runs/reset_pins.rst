Partition reset pins at the top
===============================

The flow's fault report listed eight unconstrained endpoints at the top, the ``rst_n`` and ``ring_rst_n`` pins of the four partitions, in ``func``. The pending list carried the row ``sultana_hts/flow/unconstrained`` for them.

Cause
-----

Inside the partition the raw resets reach the asynchronous pins of the two reset synchronizers, where the cells' recovery and removal checks time the rising (release) edge only. The partition's timing model turns these into a setup and a hold check on the rising edge of the pin, against ``clk`` or ``ring_clk``. At the top the pins are driven from the ``rst_n`` and ``ring_rst_n`` ports, which carry no input delay and are bounded by ``set_max_delay 7.84 -ignore_clock_latency``.

A probe on the top's routed layout at the slow corner showed that the release is timed:

::

    u_ink_c/rst_n rise 6.582429 fall INF        (slack_max_rise, slack_max_fall)
    u_ink_c/ring_rst_n rise 6.093501 fall INF

With the ``set_max_delay`` line taken out of the SDC both read ``INF``. The installed ``check_setup`` counts an endpoint of a setup-type check as constrained only when a clocked path arrives at it, so an arrival that only a maximum delay bounds is listed although it is timed. The falling (assertion) edge has no requirement, because it resets the synchronizers at once.

Fix
---

The fault report (``flow/lib/report.tcl``) now reads the maximum slack of the rising edge at each listed pin that the level names in ``release_only_pins`` (the partitions' two reset pins in the top's settings). Such a pin counts as constrained where that slack is finite and is written to the report with it. Every other listed endpoint still counts. The pending row is removed.

``make unconstrained-test``, run in CI after the layout, loads the top's final layout and counts the endpoints under three constraint files:

============================== ======== =======================================
Constraints                    Expected Result (6_eco, commit 374c504)
============================== ======== =======================================
the top's ``func`` SDC         0        0, every reset pin's release timed
reset bound taken out          8        8
drop-code output delays out    above 0  58
============================== ======== =======================================

Release slack at the slow corner on the same layout (func): ``rst_n`` +4.163 ns (``u_ink_k``) to +7.362 ns (``u_ink_m``), ``ring_rst_n`` +5.600 ns (``u_ink_k``) to +7.162 ns (``u_ink_y``). The release from each reset port to every partition's synchronizers across both levels is timed in flat timing (see *Partition budgets*).

Not covered: the check reads the slow corner in each mode that the stage times. Only the partitions' two reset pins are treated this way, and only by name.
