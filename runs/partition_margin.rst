Partition setup margin with spares and held port buffers
========================================================

Release 1.1 added spare cells and held port buffers to the partition together, and its sign-off setup slack at the slow corner fell from +0.145 ns (release 1.0) to +0.113 ns (run record *Data transition and the partitions' pins*). Two runs of the partition's flow, each from a clean clone of commit ab268cd with one of the two taken out, were set beside the flow as it stands. All three ran from synthesis to the ECO round at 4 threads, with the release run beside them. The figures are the flow's own slack of its final timing (``reports/6_eco.summary``, the flow's extraction, all corners and modes), which read +0.119 ns where the sign-off reads +0.113 ns on the same layout.

=============================================== ========== ============ =========== ==========
Partition flow                                  Cells      Setup after  Setup after Hold after
                                                after ECO  placement    ECO         ECO
=============================================== ========== ============ =========== ==========
as built: spares and held port buffers          22,922     +0.511       +0.119      +0.082
no spares (``place_spares`` left out)           23,165     +0.515       -0.036      +0.079
port buffers placed but not held                23,015     +0.515       +0.063      +0.086
=============================================== ========== ============ =========== ==========

Taking either out made the final slack worse, by 0.155 ns without spares and by 0.056 ns with the port buffers left free, from the same slack after placement. The 32 ps between release 1.0 and 1.1 is therefore not a cost that either addition carries. It lies within what any change to placement moves the final slack of this partition, whose worst paths are port paths to the budgets' 5 ns input delay, through hold buffers (run record *Metal fill to the kit's density rules*, *Timing cost*).

Not covered
-----------

- Each variant ran once, at one thread count. The spread of the final slack over other small changes was not measured.
- The variants were not signed off, and the one without spares would fail the floorplan check.

Worst paths of release 1.0 and release 1.1
------------------------------------------

We compared the slow-corner setup paths of the two releases' sign-off layouts endpoint by endpoint, and timed each layout again as it stood before its ECO round. The ECO round decides the figure in both releases. Before it, release 1.1 read +0.442 ns against +0.199 ns for release 1.0. The round then took 0.329 ns from release 1.1 and 0.054 ns from release 1.0.

Runs
~~~~

All runs were made on 2026-12-26 at 4 threads.

- Release 1.1: the whole sign-off run of a clean checkout of ec00ee7 (``6_eco.def`` SHA-256 beginning ``d3ac074280d9322c``), with setup +0.112778 ns at slow and hold +0.082870 ns at fast.
- Release 1.0: a clean clone checked out at bf1594f and ``make hts_ink-gds hts_ink-views THREADS=4``. Its ``6_eco.def`` has the SHA-256 beginning ``5ec72392aeff131b`` that the integration notes of commit a7e8e89 give for release 1.0, so the build at 4 threads repeats the release layout. ``signoff run signoff/hts_ink.toml --only slack -j 4 --out build/signoff_slack`` passed 42 of 42 items with setup +0.14506 ns and hold +0.070231 ns, the release's own figures.
- Paths: an OpenROAD session of our own reads each run's ``layout/final.odb``, its slow SPEF and ``constraints/hts_ink.func.sdc`` as sign-off times one corner, and reports the worst path into each of the 33 endpoints that are among the 20 worst of either release, with input pins shown so that wire and cell delays separate. It gives the sign-off's worst slack to the picosecond in both releases. Ranks are taken from the sign-off's own endpoint list (``timing/func/slow_1p08V_125C/sta.tsv``, 6,837 endpoints).
- Before the ECO: each release's ``6_final.def`` and ``6_eco.def`` were extracted with ``flow/fill_cost/extract.tcl`` of ec00ee7 and timed in the same way at slow and fast. On ``6_eco`` this repeats the sign-off's figures (setup +0.145 and +0.113 ns, hold +0.070 and +0.083 ns).
- ECO variants: copies of ``flow/hts_ink/eco.tcl`` of ec00ee7 were run by the router on a copy of release 1.1's ``6_final.odb`` in a folder of their own, followed by ``flow/stages/final.tcl`` and the same extraction and timing. The unchanged copy gave release 1.1's ``6_eco.def`` byte for byte. No flow file was changed.

Worst paths
~~~~~~~~~~~

Slack in ns at slow in func mode, for the eight worst endpoints of each release. A contone register is reached from the ``in_data`` bit of the same index and ``run_q`` from ``run``.

============================================================ ==== ======= ======== ==== ======= ========
Endpoint (startpoint)                                        Rank Before  Sign-off Rank Before  Sign-off
                                                             1.0  ECO 1.0 1.0      1.1  ECO 1.1 1.1
============================================================ ==== ======= ======== ==== ======= ========
``contone_q[30]``                                            24   +0.967  +0.320   1    +0.756  +0.113
``contone_q[20]``                                            14   +0.839  +0.231   2    +0.591  +0.127
``contone_q[33]``                                            2    +0.988  +0.165   3    +0.737  +0.129
``run_q``                                                    21   +1.090  +0.302   4    +0.802  +0.136
``g_tracker[2].u_tracker.shift_active[3]`` (``scan_in[1]``)  13   +0.801  +0.229   5    +0.631  +0.155
``contone_q[23]``                                            34   +0.960  +0.386   6    +0.651  +0.160
``u_knots.g_curve[0].g_knot[20].knot_q[2]`` (``scan_in[2]``) 1    +0.573  +0.145   7    +0.638  +0.172
``u_ring_node.resp_rdata_q[7]`` (``u_config.addr_q``)        326  +0.782  +0.773   8    +0.465  +0.204
``scan_out[0]`` (``g_tracker[2].u_tracker.page_line_q[23]``) 3    +0.720  +0.180   45   +0.685  +0.477
``g_lane[2].u_tone.slope_q[11]`` (``tag_q[4]``)              4    +0.199  +0.181   34   +0.456  +0.404
``g_lane[2].u_tone.slope_q[10]`` (``tag_q[4]``)              5    +0.207  +0.190   38   +0.486  +0.433
``out_drop[4]`` (``out_drop[4]`` register)                   6    +0.560  +0.207   119  +0.740  +0.607
``g_lane[2].u_tone.slope_q[9]`` (``tag_q[4]``)               7    +0.227  +0.209   44   +0.522  +0.475
``scan_out[3]`` (``g_tracker[1].u_tracker.page_line_q[40]``) 8    +0.665  +0.219   16   +0.644  +0.302
============================================================ ==== ======= ======== ==== ======= ========

The worst paths are not the same ones. Release 1.0's 20 worst endpoints were 7 inputs, 8 outputs and 5 tone slope paths from ``tag_q``. Release 1.1's are 13 inputs, 4 outputs, the two ``rst_n`` releases into ``u_core_reset`` and the ring node's read data, and only 7 endpoints are in both lists. Release 1.0's worst path gained 27 ps, and release 1.1's worst was 24th in release 1.0 at +0.320 ns. The tone slope paths gained 0.17 to 0.27 ns and left the list.

The two worst paths as the sign-off reports them (``timing/func/slow_1p08V_125C/setup.rpt``, arrival times in ns)::

    release 1.1, ec00ee7                                   release 1.0, bf1594f
    2.3311 ^ spare_band_9_11/CLK (sg13g2_sdfrbp_1)         2.3180 ^ tag_q[6]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
    7.3311 ^ input external delay                          7.3180 ^ input external delay
    7.3393 ^ in_data[30] (in)                              7.3251 ^ scan_in[2] (in)
    7.6191 ^ rebuffer5220/X (sg13g2_buf_4)                 7.5923 ^ input6211/X (sg13g2_buf_4)
    8.0876 ^ max_length7057/X (sg13g2_buf_4)               8.1510 ^ load_slew9371/X (sg13g2_buf_2)
    8.6328 ^ hold9060/X (sg13g2_dlygate4sd2_1)             9.2435 ^ hold9119/X (sg13g2_dlygate4sd3_1)
    9.2762 ^ hold9785/X (sg13g2_dlygate4sd3_1)             9.2436 ^ ...knot_q[2]$_DFF_PN0_/SCD
    9.9621 ^ contone_q[30]$_DFF_P_/CLK                     9.9450 ^ ...knot_q[2]$_DFF_PN0_/CLK
    0.1128   slack (MET)                                   0.1451   slack (MET)

``hold9785`` (0.643 ns) and ``load_slew9371`` (0.489 ns) are cells that each release's ECO round added. In release 1.1 ``rebuffer5220`` is the port buffer, held at the pin (x = 11.5 um), and the register stands at x = 1,131 um. In release 1.0 the same port drove 417 um of wire to ``rebuffer5220`` at x = 405 um.

What changed on the input paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every input path in the table runs from the pin edge to a register 1,000 to 1,400 um east, through nets of 1,250 to 1,750 um of routed wire in both releases (2,440 um on ``scan_in[1]`` in release 1.1). The registers stand within 40 um of their release 1.0 places. The table splits each change of slack (release 1.1 less release 1.0, at sign-off, in ns, signed as it acts on slack).

=============== ========= ======= ====== ====== ====== ====== ======
Input           Budget    Capture Setup  Hold   Other  Wires  Slack
                reference clock   time   cells  cells
=============== ========= ======= ====== ====== ====== ====== ======
``in_data[30]`` -0.013    +0.058  -0.009 -0.083 -0.148 -0.011 -0.207
``in_data[20]`` -0.013    +0.081  +0.173 -0.479 +0.109 +0.026 -0.104
``in_data[33]`` -0.013    +0.080  +0.082 -0.033 -0.125 -0.026 -0.036
``run``         -0.013    +0.068  -0.008 -0.085 -0.115 -0.013 -0.167
``scan_in[1]``  -0.013    +0.058  +0.093 -0.066 -0.137 -0.009 -0.075
``in_data[23]`` -0.013    +0.035  +0.034 +0.245 -0.513 -0.013 -0.226
``scan_in[2]``  -0.013    +0.058  -0.022 -0.099 -0.055 +0.159 +0.027
=============== ========= ======= ====== ====== ====== ====== ======

- Wires explain nothing. The net delays along these paths moved by -0.16 to +0.03 ns. Cell delays moved the slack.
- Clock latency works for release 1.1 on these paths. The input budgets count from the register nearest the mean arrival, which went from 2.2077 to 2.2201 ns; that register is now a spare flip-flop (``spare_band_9_11``), and every input path loses 13 ps to it. The capturing registers get their clock 0.04 to 0.08 ns later than in release 1.0, which gains more.
- Hold cells carry a third to three fifths of each path's delay in both releases (0.56 to 1.09 ns at slow), and at sign-off these paths keep 0.36 to 0.49 ns of hold slack at fast in both (``contone_q[30]`` +0.411 and +0.459 ns).
- In release 1.1 each port buffer is held at its pin, and 94 of the 100 held buffers are the stock ``sg13g2_buf_1``, which timing repair may not size. Such a buffer starts 9 of the 13 input paths among the 20 worst. Behind it a ``buf_4`` or a pair of ``inv_4`` carries the signal across the band in hops of 500 to 850 um. In release 1.0 the port buffers were free to move and be sized, and ``input6211`` on ``scan_in[2]`` had become a ``buf_4``.

The ECO round
~~~~~~~~~~~~~

The ECO round repairs hold when the worst hold of any scene is under ``eco_hold_margin`` (80 ps). Both routed layouts were just under it in the flow's own timing (+0.072 ns in release 1.1, +0.055 ns in release 1.0). The repair, in the flow's two-corner session, then counted 355 endpoints under 80 ps with a worst of -0.390 ns (425 and -0.430 ns in release 1.0), while every scene of the same session read +0.072 ns or more and ``contone_q[30]`` read +0.209 ns. Loaded with the fast corner alone, the same repair counted 5 endpoints, none below +0.072 ns. It added 555 hold cells in release 1.1 and 545 in release 1.0. The input paths in the table lost 0.34 to 0.82 ns each in the round, and they now keep the 0.36 to 0.49 ns of hold slack above. In release 1.1 the round's wire repair also put ``load_slew`` buffers on the path into ``u_ring_node.resp_rdata_q[7]`` (-0.26 ns) and on the ``rst_n`` path into both ``u_core_reset`` stages (-0.35 ns), which release 1.0's round left alone.

So the changes of release 1.1 did not lower the routed layout's setup margin. They left it 0.243 ns ahead of release 1.0, mainly on the tone slope paths. Most input paths entered the ECO round 0.1 to 0.3 ns below their release 1.0 slack, with more hold delay from the placed stages on nine of the thirteen (0.08 to 0.62 ns) and more repeater delay on most. The round then took 0.3 to 0.8 ns from each of them in both releases. Which input path ends worst, and by how much, depends on where the round's hold repair puts its cells, and that moves single paths by far more than the 32 ps between the releases.

============================================ ====== ====== ====== =================================
Layout                                       Cells  Setup  Hold   Worst setup path
                                                    slow   fast
============================================ ====== ====== ====== =================================
release 1.0, before the ECO (``6_final``)    21,623 +0.199 +0.053 ``g_lane[2].u_tone.slope_q[11]``
release 1.0, ECO as built (sign-off)         22,189 +0.145 +0.070 ``scan_in[2]`` into ``knot_q[2]``
release 1.1, before the ECO (``6_final``)    22,297 +0.442 +0.074 ``g_lane[3].u_tone.slope_q[10]``
release 1.1, ECO as built (sign-off)         22,922 +0.113 +0.083 ``in_data[30]``
release 1.1, ECO without its hold repair     22,367 +0.195 +0.074 ``u_ring_node.resp_rdata_q[7]``
release 1.1, ECO at the fast corner alone    22,558 +0.091 +0.081 ``run``
============================================ ====== ====== ====== =================================

Cells are the flow's counts. We found no change that restores the margin and leaves the other figures where they are. Leaving the hold repair out (``eco_hold_margin`` of 0.07 in ``flow/hts_ink/setup.tcl`` does that on this layout, whose worst hold reads 0.072 ns in the flow) gives +0.195 ns, but hold falls back to +0.074 ns against the 80 ps the round was made for, and the cell count moves. Running the whole round at the fast corner alone keeps hold at +0.081 ns, but the repair still pads ``run`` and ends at +0.091 ns. Neither was taken into the flow.

Not checked
~~~~~~~~~~~

- Why the hold repair in a two-corner session sees 0.46 ns more than either corner alone was not traced inside the router. We only counted its endpoints in both sessions.
- The variants ran once each, on release 1.1's routed layout only, and were timed by our own session, not signed off. Their slew, capacitance and clock figures, and the top with any of them, were not read.
- Only func mode at slow was compared path by path. Shift mode and the typical corner were not.
- The placed stages' hold repair (50 ps at the clock tree and global route), where the input paths gained hold cells before the ECO round, was not varied.
