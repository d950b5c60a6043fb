Flat timing against sign-off
============================

Flat timing had been run on the flow's own extraction, while sign-off extracts each level itself. We timed each level alone in the flat session and set it beside the sign-off run of the same layout, to learn whether a flat pass can be trusted.

Runs
----

All runs are ``make flat-timing flat-correlation`` with 4 threads, on the layouts that the passing sign-off runs of 2026-12-25 judged: the partition's ``6_final`` (DEF SHA-256 beginning ``a3811ac1e12be8d2``) and the top's ``6_eco`` (``50c09fd6cf0889d3``), with the partition views that the top's sign-off read. Both layouts were rebuilt in the flow shortly after these runs, so the runs read copies of their netlists, flow parasitics and views kept from before the rebuild, named with ``FLAT_NETLIST_LEVEL``, ``FLAT_SPEF_LEVEL_max``, ``FLAT_SPEF_LEVEL_min`` and the top's ``MACRO_LEFS`` and ``MACRO_LIBS``.

- Before: ``FLAT_PARASITICS=flow``, the flow's extraction of those layouts.
- After: ``FLAT_PARASITICS=flow`` with ``FLAT_SPEF_LEVEL_max`` and ``_min`` naming the sign-off runs' ``slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef``, which is what ``FLAT_PARASITICS=signoff`` reads. The check that the sign-off run read the same DEF could not run, because the flow's DEF had already changed.

Cause
-----

With the flow's extraction the comparison failed in 13 places. Flat timing was kinder than sign-off on hold near the worst endpoints of both levels, and on the top's setup in ``shift``::

  FAIL    flat-correlation  hts_ink func slow hold: u_banks.g_bank[0].u_bank.u_sram/A_DIN[35] is 0.030 ns kinder than sign-off, over 0.010 ns
  FAIL    flat-correlation  sultana_hts func slow hold: u_counters.g_ink[0].g_size[4].u_counter.count_q[0]$_DFF_PN0_/SCD is 0.058 ns kinder than sign-off, over 0.010 ns
  FAIL    flat-correlation  sultana_hts shift slow setup: flat WNS 2.298 ns against 2.243 ns, over 0.010 ns

The two extractions use the same rules file, via resistances and corner scaling, but not the same engine. The flow's gives more capacitance net by net:

.. list-table::
   :header-rows: 1

   * - Figure, maximum RC
     - Flow
     - Sign-off
   * - partition, total capacitance
     - 435.66 pF
     - 426.91 pF
   * - top, total capacitance
     - 268.61 pF
     - 263.74 pF
   * - capacitance per net, median ratio (partition, top)
     - 1.059, 1.071
     - 1
   * - resistance per net, median ratio (partition, top)
     - 0.995, 0.996
     - 1
   * - top ``_04009_`` (D of ``count_q[0]`` above)
     - 4.26 fF, 110.2 ohm
     - 3.79 fF, 110.6 ohm
   * - partition ``net8988`` (``A_DIN[35]`` above)
     - 4.09 fF, 68.4 ohm
     - 3.97 fF, 68.8 ohm
   * - partition ``net7671`` (D of ``resp_rdata_q[3]``, worst setup)
     - 33.77 fF, 138.5 ohm
     - 33.53 fF, 139.1 ohm

The extra capacitance on a short data path makes it later, which hides hold slack that sign-off does not grant. The figures come from ``flow/flat/compare_spef.py`` on the two SPEF files of each level.

On the sign-off's parasitics the flat session agrees with sign-off to 1 ps at every worst slack but one, where it is 32 ps harsher. The derate, uncertainty and CRPR settings are therefore the same, and the timer is not the cause.

Fix
---

Flat timing reads each level's sign-off parasitics by default, and stops when the sign-off run did not read the DEF that is being timed. ``make flat-correlation`` fails where flat timing is more than 10 ps kinder than sign-off at the worst slack or within 0.5 ns of it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``make flat-correlation``
     - FAIL, 13 misses
     - PASS
   * - worst flat setup, both levels flat
     - +0.238 ns
     - +0.310 ns
   * - worst flat hold, both levels flat
     - +0.031 ns
     - +0.031 ns
   * - worst reset release (``rst_n`` into ``u_ink_k``, func, slow)
     - +3.511 ns
     - +3.491 ns
   * - kindest endpoint within 0.5 ns of the worst, any level, mode and corner
     - +0.058 ns
     - +0.002 ns
   * - flat TNS, every run
     - 0
     - 0

Unchecked
---------

- The layouts now in the flow (the partition's new ``6_eco``, DEF SHA-256 beginning ``58b746d7f3a7861f``, and the top rebuilt on it, ``3415dca637a957a1``) have no whole sign-off run, so the default flat run stops on them. With ``signoff run --only timing`` of each level into a folder of its own, named by ``FLAT_SIGNOFF_hts_ink`` and ``FLAT_SIGNOFF_sultana_hts``, flat timing on them passed with setup +0.293 ns, hold +0.081 ns and a worst reset release of +2.340 ns (``rst_n`` into ``u_ink_k``, func, slow), and the correlation passed. These layouts and the settings that made them were not committed when this was run, so the figures are not in the budget notes. A timing run of an earlier rebuild of the top showed ``min_period`` at ``u_ink_c/clk`` 57 ps short, which the rebuild above no longer shows.
- The final layouts of commit bf1594f have whole sign-off runs. On them the default flat run passed (setup +0.180 ns, hold +0.104 ns, worst reset release +3.004 ns) and so did the correlation, in ``make own-checks``. The budget notes give those tables.
- The typical corner is not timed flat.
- The correlation compares each level alone. The flat design itself, with the partition's parasitics under each placement, has no sign-off run to compare with.
