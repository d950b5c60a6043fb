Stand-alone hand-off constraints
================================

``make handoff`` delivered each level's constraints as the project keeps them. Every file sources the sign-off helper ``sdc.tcl`` and gives each port delay the clock and reference pin that ``at_mean_arrival`` returns on the layout being timed. A chip flow without the helper could read none of the 16 port delays of the partition's ``func`` file or the 20 of the top's.

``make handoff`` now writes ``LEVEL.MODE.CORNER.sdc`` for both levels, both modes and the slow, typical and fast corners. For each of them a session reads the delivered netlist, the parasitics of that corner and the kit's LEF and Liberty (at the top also the partition's delivered abstract and model), and then the project's constraints with the tree taken as built. It records every port delay as the helper gave it. On each port group's worst path it reads the time at the reference pin less its clock edge, and any clock pessimism removed. ``flow/handoff/standalone_sdc.py`` then rewrites the project's file: the helper lines become ``set_propagated_clock [all_clocks]``, each ``{*}$core`` becomes ``-clock clk``, and each delay becomes the budget plus that arrival (inputs) or less it (outputs). The project's own constraints are unchanged, and the flow and sign-off still read them.

We ran ``make check-handoff-sdc-test THREADS=4``, which runs ``make handoff`` first, in a copy of the repository whose build folder held copies of the release 1.0 layouts (``6_eco`` DEF sums ``5ec72392aeff131b`` and ``91ed1732b7c44de1``) with their flat timing, sign-off and view check folders. Every stamp matched, so no layout, flat timing or view was rebuilt.

=================================== ============================== ======================================
Hand-off constraints                Before                         After
=================================== ============================== ======================================
files per level                     2, ``LEVEL.MODE.sdc``          6, ``LEVEL.MODE.CORNER.sdc``
file sourced                        ``/opt/signoff/sdc.tcl``       none
delays with a reference pin         all, 24 partition and 28 top   none
groups held to the project's file   none                           78 at setup and hold, within 0.1 ps
=================================== ============================== ======================================

Which timer
-----------

The router's timer and OpenSTA read an output delay with a reference pin differently. On the same netlist, parasitics and constraints, the router counted the worst ``out_drop`` setup path of the partition (``func``, slow) from the early arrival of its reference register, 2.1053 ns, and removed 97.7 ps of pessimism on the shared clock path, for a slack of 0.0726 ns. OpenSTA in OpenROAD counted from the late arrival, 2.3276 ns, and removed none::

   7.8400    7.8400   clock clk (rise edge)
   2.3276   10.1676   clock network delay (propagated)
  -0.2350    9.9326   clock uncertainty
   0.0000    9.9326   clock reconvergence pessimism
             9.9326 ^ u_knots.g_curve[2].g_knot[10].knot_q[5]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
  -6.0000    3.9326   output external delay
             0.1973   slack (MET)

For hold it is the other way round, late against early. The two timers also picked different reference registers, which moved the inputs by a few ps. Timing the project's constraints in both on the delivered files gave these differences, router less OpenSTA:

=========== ===== ====== ===================== =====================
Level       Mode  Corner Input groups (ps)     Output groups (ps)
=========== ===== ====== ===================== =====================
hts_ink     func  slow   -1.7 to +1.2          -124.7 to +0.1
hts_ink     func  fast   -0.2 to +0.4          -64.8 to -6.5
hts_ink     shift slow   -1.7 to +0.3          -124.6 to -55.6
hts_ink     shift fast   -0.2 to 0.0           -64.7 to -23.6
sultana_hts func  slow   -6.1 to +0.8          -341.3 to -149.0
sultana_hts func  fast   -2.1 to +0.3          -138.7 to -61.1
sultana_hts shift slow   -4.0 to +0.8          -341.3 to -150.1
sultana_hts shift fast   -0.1 to +0.2          -137.8 to -61.6
=========== ===== ====== ===================== =====================

The sign-off runs OpenROAD, so the hand-off files carry OpenSTA's reading and both the writing and the check run in OpenROAD. The partition's sign-off run reported 0.207 ns on ``out_drop[4]`` with its own extraction, in line with OpenSTA's reading. Given the sign-off's slow parasitics of the partition, the writing session chose the sign-off's reference register (``tag_q[6]$_DFF_P_/CLK``), and its figures moved by 9.6 ps at most from those written on the flow's extraction.

Check
-----

``make check-handoff-sdc`` times each level at each mode and corner twice, under the project's constraints and under the hand-off file, on the same delivered netlist and parasitics. The hand-off side reads only delivered files and the kit's LEF and Liberty. ``scripts/check_handoff_sdc.py`` compares the worst setup and hold slack of every port group, as the lines of the file list them, and fails on a difference over 10 ps. It also fails on a missing or empty report, a line it cannot read, a group missing from either side or without a timed path, a different port count, a file read from outside the hand-off and the kit, and a helper line left in the hand-off file. ``make handoff`` runs it and stops when it fails.

=========== ===== ====== ====== ================ ================
Level       Mode  Corner Groups Setup difference Hold difference
=========== ===== ====== ====== ================ ================
hts_ink     func  slow   8      0.0 ps           0.0 ps
hts_ink     func  typ    8      0.0 ps           0.0 ps
hts_ink     func  fast   8      0.0 ps           0.0 ps
hts_ink     shift slow   4      0.0 ps           0.0 ps
hts_ink     shift typ    4      0.0 ps           0.0 ps
hts_ink     shift fast   4      0.0 ps           0.0 ps
sultana_hts func  slow   10     0.0 ps           0.0 ps
sultana_hts func  typ    10     0.0 ps           0.0 ps
sultana_hts func  fast   10     0.0 ps           0.0 ps
sultana_hts shift slow   4      0.1 ps           0.0 ps
sultana_hts shift typ    4      0.0 ps           0.0 ps
sultana_hts shift fast   4      0.0 ps           0.0 ps
=========== ===== ====== ====== ================ ================

Once, outside make, we read the slow and fast hand-off files in ``sta`` (OpenSTA 3.1.0, without LEF) and in the router, against OpenROAD's reading of the project's constraints. ``sta`` agreed within 0.1 ps on every group, and the router within 6.3 ps.

``make check-handoff-sdc-test`` copies the delivered ``func`` slow file of a level and runs the check on it. A copy with 50 ps added to the first maximum output delay fails on both levels, one without the lines of ``scan_out[4]`` fails on the partition, and the project's own file in its place fails as not standing alone. The unchanged copies pass::

    FAIL hts_ink func slow: output {out_valid out_drop[*]} setup: hand-off 0.1473 ns, project 0.1973 ns, -50.0 ps

``tests/handoff/test_check.py``, in the same run, sees the comparison fail on reports that are missing, empty or unreadable, on a missing group, a group without a path, a file read from elsewhere and a helper line left in, and the writer fail on a figure that does not match its line or is missing.

=========================================== ============
Step                                        Time
=========================================== ============
``make handoff`` before                     29 s
writing the 12 files, 4 sessions at a time  37 to 43 s
the check, 24 sessions, 4 at a time         55 to 65 s
``make handoff`` after                      1 min 47 s
``make check-handoff-sdc-test`` alone       57 s
=========================================== ============

Release 1.1
-----------

``make handoff THREADS=4`` on the release 1.1 layouts (commit 354aff8, the same DEF files as the release run's) wrote all twelve files and passed its check in 1 min 41 s. Every port group of both levels, both modes and all three corners agreed with the project's constraints within 0.0 ps. The top's ``func`` files take ``clk`` at its reference register 4.028 ns early and 4.452 ns late at the slow corner, so the 3.136 ns budget of ``out_data`` becomes an output delay of -1.316 ns.

Not checked, and open
---------------------

- The figures rest on the flow's extraction that the hand-off delivers, not on the sign-off's own. On the partition the two differ by 9.6 ps at most at the slow corner in ``func``. The other levels, modes and corners were not compared.
- The check compares each port group's worst slack, not each port's. Both sides are timed in OpenSTA, which also wrote the figures, so the check shows that the delivered files alone reproduce OpenSTA's reading of the project's constraints. It cannot say which reading is meant. The router's reading is up to 341 ps stricter on outputs.
- The files were read by OpenSTA and the router only, not by another timer. The run was made from a copy of the repository, not a clean checkout, and flat timing was not run with the new files.
- The partition's budget sets under ``budgets/`` still source the helper. They are delivered as a record of the budgets, and the hand-off README says so.
