Release 1.3: the partition's setup margin recovered
===================================================

Release 1.3 lays out the partition again from release 1.1's synthesized netlist, under release 1.1's constraints and budgets, and puts it under release 1.2's top, whose own layout is not touched. The partition's sign-off setup slack goes from +0.113 ns to +0.341 ns at the slow corner, hold from +0.083 ns to +0.111 ns at the fast corner, and the layout holds 703 hold cells where release 1.1 held 1,037.

This record describes release 1.3's first layout, which kept release 1.1's obstructions only along the pin edge. Release 1.3 is now that layout held inside release 1.1's obstructions over the whole die, with the same fixes and three more steps: setup +0.463 ns, hold +0.120 ns, 655 hold cells (run record *Release 1.3 inside release 1.1's obstructions*). ``make RELEASE=1.3 FROZEN_OBS=strip`` still builds the first layout byte for byte.

======================================== ============== ==============
Partition, sign-off figures              release 1.1    release 1.3
======================================== ============== ==============
setup slack, slow, func (ns)             +0.113         +0.341
hold slack, fast (ns)                    +0.083         +0.111
power, typical (mW)                      10.769         10.585
cell area (um2)                          372,435        372,206
placed cells                             22,922         22,735
routed wire (m)                          1.921          1.955
hold cells in the final layout           1,037          703
final stage                              ``6_eco``      ``6_fix``
DEF SHA-256                              d3ac074280d9   2daba47c5ed0
======================================== ============== ==============

The release 1.1 figures are from its release run (``runs/release_1.1.txt``). The release 1.3 figures are from ``signoff run signoff/hts_ink_r13.toml --record -j 8`` on 2026-12-26 in the working tree of commit 0a8d232, which passed all 30 checks, ``frozen`` and the goals included, and wrote the figures to ``runs/signoff.csv``. Hold cells are counted by ``scripts/hold_cells.py`` in the stages' DEF files, as every cell whose name begins with ``hold``.

How it is built
---------------

- ``flow/hts_ink/release_1.3.tcl`` holds every setting that differs from release 1.1, and the flow reads it over the partition's own settings where ``FLOW_VARIANT`` names it. Release 1.1 keeps its settings, and its layouts rebuild byte for byte: partition DEF ``d3ac074280d9322c`` and GDS ``6ce3bdfb92c49844``, top ``46f057a2268bf461`` and ``cd6ea712c9de8cf1``, release 1.2's top ``348b935dad9b35d5`` and ``676810f168652f3f`` (``make BUILD=build/v11 flow`` and ``make BUILD=build/v11 RELEASE=1.2 eco-layout`` at 8 threads, with the release 1.3 settings in place but the pin-edge and last-round changes not yet made).
- ``make RELEASE=1.3`` builds in ``build/r13``. The partition's netlist is a copy of release 1.1's ``1_synth.v``, and its floorplan, pins and scan chains come out as release 1.1's. After the ECO round, ``flow/hts_ink/slew_fix.tcl`` runs a last round of wire and hold repair on the extracted layout (``6_fix``). The top is a copy of release 1.2's build, whose DEF OpenROAD writes again, and only its GDS is streamed and filled again around the new partition's GDS (mk/release.mk).
- ``make release-1.3`` runs releases 1.1 and 1.2 as far as release 1.3 needs them, then release 1.3's sign-off of both levels and its own checks.

Causes and fixes
----------------

The run record *Partition setup margin with spares and held port buffers* traced the margin of release 1.1 to the input paths and to the ECO round. Each cause below got one fix, judged on the flow's own timing of each saved stage (``flow/checks/path_slack.tcl``), and at the end by the sign-off's slack and electrical checks on trials that take one fix back each (next section).

- **Hold repair counted misses that no scene shows.** With both corners loaded, the router's repair counted 398 endpoints under 80 ps on release 1.1's routed layout, worst -0.390 ns at ``u_banks.g_bank[1].u_bank.u_sram/A_DIN[61]``, where the fast scene of the same session reads +0.149 ns. Its view takes the SRAM's hold time at that pin as about 0.86 ns, the slow library's, where the fast library gives 0.337 ns. With the SRAM pins excluded it still counted 155 endpoints, worst -0.097 ns at ``contone_q[33]/D``, where the scenes read +0.078 ns or more. Loaded with the fast corner alone it counted 5, and the scenes show 5. Release 1.3 repairs hold by the scenes' own slack (``flow/lib/hold.tcl``). It lists the endpoints under the margin in each scene, puts one delay cell in front of each, shortest first, and keeps the cell only where the endpoint's setup at every scene stays above the setup margin. A true miss may take setup down to zero. On release 1.1's routed layout this repair placed 5 cells in 0.16 s, where the router's placed 555.
- **Port buffers could not be sized.** 92 of release 1.1's 100 port buffers were ``sg13g2_buf_1``, held and out of timing repair. At placement and again at global route each port buffer now takes the size among ``buf_1``, ``buf_2``, ``buf_4`` and ``buf_8`` that leaves its input path the most setup slack, and stays held at its pin. 55 changed size at placement, and the final layout holds 35 ``buf_1``, 24 ``buf_4`` and 41 ``buf_8``.
- **The wire repair buffered where a larger driver would do.** Before the wire repair at global route and in the ECO round, the driver of every net whose slowest load edge is over 0.48 ns (the flow's 0.6 ns less the repair's 20% margin) takes the next size of the same cell. Port buffers, clock cells, latches and macros keep their size. This sized 27 drivers at global route and 20 in the ECO round, after which the round's wire repair put in 21 buffers, where release 1.1's put in 70. The ``rst_n`` release into ``u_core_reset`` went from +0.227 to +0.554 ns at sign-off.
- **Tag registers stood at the pins, away from their lanes.** Each ``tag_q`` bit feeds the tone slope of one lane, and lanes 2 and 3 stand at the band's east end. In release 1.1 ``tag_q[4]`` stood at x = 51 um and ``tag_q[7]`` at x = 163 um, 1,000 um from their loads, with over 1 ns of input slack. In the first run of release 1.3, with the fixes above, ``tag_q[7]`` into ``g_lane[3].u_tone.slope_q[10]`` was the partition's worst path at +0.042 ns (flow). Before the timing-driven placement, each ``tag_q`` register is now placed at the centre of the 25 registers that it feeds and held there while the rest is placed; ``tag_q[4]`` moved to x = 1,087 um and ``tag_q[7]`` to x = 1,149 um. The input paths from ``in_tag`` keep +0.614 ns or more at sign-off.
- **Budget reference moved in the ECO round.** The port budgets count from the register nearest the mean clock arrival. The ECO round's clock edge repair and routing moved that arrival by 40 ps at the fast corner, which took input paths such as ``in_y[8]`` into ``y_q[8]`` from +0.083 to +0.043 ns after a round that had repaired them to 80 ps. The ECO round repairs hold to 0.12 ns.
- **The ECO round could lose setup that it did not look at.** The round judged setup only before its repairs. On one layout its wire repair put an ``inv_1`` on 0.089 pF of wire into ``out_drop[8]`` (0.425 ns, a 0.561 ns edge) and the round ended at -0.067 ns, and on another a tag path went from +0.316 to -0.106 ns. The round now judges setup again after its wire repair, and the wire repair may not use ``inv_1`` and ``inv_2``, as it may not use ``buf_1`` and ``buf_2``.
- **The round's own hold cells made slow nets.** Its hold cells come after its wire repair. One ``buf_1`` stood 180 um from ``u_banks.g_bank[2].u_bank.u_sram/A_DIN[58]`` and gave it a 0.6147 ns edge against the SRAM's 0.5952 ns, which failed sign-off's ``electrical`` check. The last round (``6_fix``) sizes drivers and repairs wires on the extracted ECO layout, then repairs hold again to 0.12 ns: 4 drivers sized, 6 buffers in, 42 cells resized, 17 hold cells. Where a clock gate's output edge comes within 10 ps of the 0.15 ns clock limit, the tree buffers that it drives take the next size down, since the clock tree stage had sized one of them up to ``buf_16`` and left four gate outputs at 0.154 ns at the slow corner (``make clock-slew``). Seven buffers went from ``buf_16`` to ``buf_8``, and the round routed 528 nets again.
- **Setup margin.** Every repair aims at 0.30 ns, 50 ps past the goal of 0.25 ns, the placement's repair too, and the ECO round repairs setup below 0.30 ns. The hold repair before routing keeps 50 ps of setup, and the ECO round's keeps 0.30 ns.
- **Pin edge.** The top's first sign-off with a release 1.3 partition (section *The top with the new partition*) failed at the partition's pin edge, where the top's wires run to the pins inside the partition's outline beside release 1.1's obstructions. The partition now routes the 9.6 um strip along its pin edge only inside release 1.1's obstructions: routing blockages cover the rest of the strip during routing, drawn back by the layers' 0.21 um spacing and kept 1 um off each pin, and they come out before the abstract is written. ``make pin-edge`` holds the routed GDS to that (``scripts/frozen_abstract.py``), and the top's routing and LVS checks then passed.

Each fix taken back
-------------------

``make release-1.3-trials THREADS=8`` lays out one trial for each fix, each release 1.3 with that fix taken back (``flow/hts_ink/trials``), and tabulates the flow's worst slack of each path group at each saved stage (``build/trials/path_slack.txt``). The sign-off figures come from ``signoff run signoff/hts_ink_r13.toml -D build=build/trials/TRIAL/r13 --only slack,electrical -j 3`` on each trial's final layout. All ran on 2026-12-26 at 8 threads, at commit 7dd8151, before the last round's clock gate step (commit 2a3e656). Its release 1.3 layout (DEF ``44ef4d7ccf0777a0``) read +0.333 ns of setup and +0.114 ns of hold at sign-off. The last round of that commit sized every driver where the settings give no limit, so the trial without driver sizing stopped there and was built again with the round's guard.

====================== ============ ============ =========== ========== ===========================================
Trial                  Setup, slow  Hold, fast   Electrical  Hold cells Flow's worst setup after placement, global
                       sign-off     sign-off                            route, detailed route, ECO, last round
====================== ============ ============ =========== ========== ===========================================
release 1.3 (7dd8151)  +0.333       +0.114       pass        703        +0.519, +0.272, +0.185, +0.278, +0.227
router's hold repair   \-           \-           \-          366 (tree) +0.519, 1 gcell edge over capacity
port buffers held      +0.366       +0.114       pass        658        +0.519, +0.245, +0.297, +0.225, +0.228
no driver sizing       +0.249       +0.111       4 fail      723        +0.519, +0.237, +0.341, +0.257, +0.244
tags at the pins       \-           \-           \-          \-         +0.519, 1 gcell edge over capacity
setup margin 0.05 ns   +0.345       +0.117       pass        575        +0.514, +0.213, +0.298, +0.228, +0.236
ECO hold margin 0.08   +0.348       +0.075       pass        445        +0.519, +0.272, +0.185, +0.324, +0.287
ECO setup before wires +0.333       +0.114       pass        703        the same layout as release 1.3
smallest inverters     +0.074       +0.084       4 fail      597        +0.519, +0.242, +0.316, +0.095, -0.045
====================== ============ ============ =========== ========== ===========================================

What the trials show, and what they do not:

- Without the hold repair by scene, or with the tags at the pins, global route ended one gcell edge over capacity and the flow stopped. The router's repair counted 265 endpoints at the clock tree stage, worst -0.460 ns at an SRAM data pin, and placed 366 hold cells there. Neither trial reached a routed layout, so their slack was not measured.
- Driver sizing gains 0.084 ns at sign-off and the transition limit at four pins. Without it the ``rst_n`` release falls from +0.551 to +0.244 ns after the last round (flow).
- Keeping the smallest inverters out of the wire repair gains 0.26 ns at sign-off and the transition limit at four pins. With them, the tag path into lane 3 ends at -0.045 ns in the flow.
- The ECO hold margin of 0.12 ns gains 39 ps of hold for 15 ps of setup and 258 hold cells.
- Port buffer sizing and the setup margin of 0.30 ns cost 33 ps and 12 ps of setup at sign-off on this layout, where the worst paths are tone slopes from input registers. Port buffer sizing lifted the input paths by 0.8 ns at placement (+1.564 against +0.749 ns) and the ``rst_n`` release by 0.07 ns at the end. Both were kept. Each trial changes the whole placement, and single differences of a few tens of ps lie within that spread.
- Judging setup after the ECO round's wire repair found nothing to repair on this layout, whose trial is byte for byte the release. It decided two earlier layouts (section *Causes and fixes*).

An earlier set of trials, run at commit 860edec against release 1.3's first settings (without the pin-edge strip, the ECO round's new settings and the last round), gave these sign-off figures, release 1.3 then being +0.419 ns and +0.088 ns:

====================== ============ ============ ===========
Trial                  Setup, slow  Hold, fast   Electrical
====================== ============ ============ ===========
router's hold repair   \-           \-           stopped in the ECO round
port buffers held      +0.305       +0.111       4 fail
no driver sizing       +0.217       +0.090       2 fail
tags at the pins       +0.310       +0.058       pass
setup margin 0.05 ns   +0.426       +0.098       2 fail
ECO hold margin 0.08   +0.414       +0.051       pass
====================== ============ ============ ===========

There the tags gained 0.11 ns of setup and 30 ps of hold. The router's hold repair trial stopped because the ECO round's route left 215 places where nets touch; that repair counted 717 endpoints under 0.12 ns in the ECO round, worst -0.331 ns at an SRAM data pin, where the scenes showed 258. Estimates before routing were a poor judge of the fixes in both sets. Global route read setup between -0.161 and +0.326 ns across the first set, which routed to between +0.263 and +0.481 ns in no matching order.

Hold cells by stage
-------------------

============== ====================== ======================
Stage          release 1.1 (router)   release 1.3 (scenes)
============== ====================== ======================
placement      1                      8
clock tree     348                    362
global route   133                    14
ECO round      555                    301
last round     \-                     18
final          1,037                  703
============== ====================== ======================

Cells added at each stage, from ``python3 scripts/hold_cells.py 3_place=... 4_cts=... 5_1_grt=... 5_2_route=... 6_final=... 6_eco=... 6_fix=...`` on each build's DEF files. No stage removed any. The cells at placement come from the router's setup repair, which names its cells the same way. Release 1.3's repairs by scene counted 265 endpoints under 50 ps at the clock tree, 12 at global route, 296 under 0.12 ns in the ECO round and 17 in the last round. Output ports get no hold cell from the repair by scene; ``scan_out[2]``, the one under the margin, holds +0.201 ns at sign-off.

Worst paths
-----------

The 20 worst setup endpoints at slow in func mode, from each sign-off's ``timing/func/slow_1p08V_125C/sta.tsv`` (``python3 scripts/worst_paths.py``, names shortened), with release 1.1's slack of release 1.3's endpoints::

   rank release 1.1 endpoint (startpoint)                      slack | release 1.3 endpoint (startpoint)               slack  1.1 there
      1 contone_q[30]/D (in_data[30])                        +0.113 | g_lane[1].u_tone.slope_q[11]/D (contone_q[17]/Q) +0.341  +0.465
      2 contone_q[20]/D (in_data[20])                        +0.127 | g_lane[1].u_tone.slope_q[10]/D (contone_q[17]/Q) +0.346  +0.486
      3 contone_q[33]/D (in_data[33])                        +0.129 | g_lane[0].u_tone.slope_q[10]/D (tag_q[1]/Q)      +0.370  +0.552
      4 run_q/D (run)                                        +0.136 | out_valid (out_valid/Q)                          +0.380  +0.317
      5 shift_active[3]/SCD (scan_in[1])                     +0.155 | bank 0 read_q[53]/D (A_DOUT[53])                 +0.401  +0.601
      6 contone_q[23]/D (in_data[23])                        +0.160 | bank 0 read_q[49]/D (A_DOUT[49])                 +0.402  +0.602
      7 knot_q[2]/SCD (scan_in[2])                           +0.172 | bank 0 read_q[35]/D (A_DOUT[35])                 +0.402  +0.576
      8 u_ring_node.resp_rdata_q[7]/D (u_config.addr_q[5]/Q) +0.204 | bank 0 read_q[45]/D (A_DOUT[45])                 +0.402  +0.601
      9 contone_q[32]/D (in_data[32])                        +0.220 | bank 0 read_q[51]/D (A_DOUT[51])                 +0.402  +0.601
     10 contone_q[22]/D (in_data[22])                        +0.223 | bank 0 read_q[37]/D (A_DOUT[37])                 +0.403  +0.575
     11 u_core_reset.stage2_q/RESET_B (rst_n)                +0.227 | bank 0 read_q[39]/D (A_DOUT[39])                 +0.403  +0.574
     12 contone_q[34]/D (in_data[34])                        +0.229 | bank 0 read_q[55]/D (A_DOUT[55])                 +0.404  +0.604
     13 contone_q[24]/D (in_data[24])                        +0.274 | bank 0 read_q[33]/D (A_DOUT[33])                 +0.404  +0.577
     14 out_drop[9] (out_drop[9]/Q)                          +0.284 | bank 0 read_q[52]/D (A_DOUT[52])                 +0.404  +0.602
     15 beat_q/D (in_valid)                                  +0.298 | bank 0 read_q[63]/D (A_DOUT[63])                 +0.404  +0.608
     16 scan_out[3] (page_line_q[40]/Q)                      +0.302 | bank 0 read_q[54]/D (A_DOUT[54])                 +0.405  +0.606
     17 out_valid (out_valid/Q)                              +0.317 | bank 0 read_q[47]/D (A_DOUT[47])                 +0.405  +0.604
     18 out_drop[8] (out_drop[8]/Q)                          +0.326 | bank 0 read_q[43]/D (A_DOUT[43])                 +0.405  +0.602
     19 tag_q[5]/D (in_tag[5])                               +0.327 | bank 0 read_q[41]/D (A_DOUT[41])                 +0.406  +0.604
     20 u_core_reset.stage1_q/RESET_B (rst_n)                +0.339 | bank 0 read_q[59]/D (A_DOUT[59])                 +0.406  +0.608

Release 1.1's worst input paths gain 0.5 to 0.7 ns (``contone_q[30]`` +0.849 ns, ``contone_q[20]`` +0.636 ns, ``run_q`` +0.857 ns), ``u_ring_node.resp_rdata_q[7]`` goes from +0.204 to +1.086 ns and the ``rst_n`` release from +0.227 to +0.554 ns. Release 1.3's worst paths are tone slopes from input registers that stand away from their lanes, ``contone_q[17]`` into lane 1 (+0.341 ns) and ``tag_q[1]`` into lane 0 (+0.370 ns), then ``out_valid`` and bank 0's read data at +0.380 ns or more. The worst hold endpoints at fast are scan shift paths into knot registers, at +0.111 ns.

The top with the new partition
------------------------------

The top's own layout is release 1.2's. Its configuration for release 1.3 (``signoff/sultana_hts_r13.toml``) differs from release 1.2's in the partition's files, in its GDS, which is streamed again around the new partition's, and in a ``[frozen]`` table against release 1.2's final top DEF. That table keeps the netlist, placement, base layers, pins, pin order, outline and every routing and cut layer, with goals of 0 on cells added, removed and moved and nets rerouted. The command refuses a final layout that is its own start file, so the top's DEF for release 1.3 is release 1.2's written again by OpenROAD (``flow/stages/rewrite_def.tcl``). The GDS streamed from it is byte for byte the one streamed from release 1.2's DEF (``beccfe308995bb52``).

The first sign-off of this top, with the partition of the first release 1.3 run (DEF ``7d42d23709dc606d``, routed without pin-edge blockages), failed ``routing`` and ``lvs`` at the partitions' pin edges in all four placements::

    fail rules/Metal_Spacing/Metal3: 11 ... inst:u_ink_c and receive_u_ink_c_ring_out_data_0_6211 at 1634.160 1048.740 um
    fail rules/Short/Metal2: 11 ... inst:u_ink_c and net6906 at 1633.920 1076.880 um
    fail macro/hts_ink: 3 faults at the macro's edge: a wire touches its inner Metal2 at (1922.88, 295.47) ...

Every fault lay 0.24 to 0.48 um inside a partition's pin edge, where the top runs wires beside release 1.1's obstructions and the new partition had routed its own. With the pin-edge strip held to release 1.1's obstructions, ``signoff run signoff/sultana_hts_r13.toml --only routing`` and the whole run's ``lvs`` pass.

The abstract
------------

``make RELEASE=1.3 compare-lef`` compares the new abstract with release 1.1's (``scripts/compare_lef.py``). The header, the 131 pins and their 171 shapes are the same. The antenna figures differ at 598 places, because the pins' nets and their port buffers changed. The obstructions differ: the abstract lists every routed shape, and release 1.3 routes its own way inside the band, so 2,102 obstruction rectangles differ, and release 1.3 has shapes outside release 1.1's obstructions over 375 um2 of Metal2, 750 um2 of Metal3, 12,896 um2 of Metal4 and 41,673 um2 of Metal5. All of them lie past the 9.6 um pin-edge strip, or within 1 um of a pin. The miss stands in ``signoff/pending`` as the ``compare-lef`` row, and the check passes on pins only while that row stands.

Three layouts tried to keep the obstructions:

- Routing blockages over everything outside release 1.1's obstructions on Metal2 to Metal5, 0.5 um off each pin: detailed routing ended with 468 violations (316 shorts, 151 spacings to the blockages).
- The same blockages drawn back by the 0.21 um spacing and 1 um off each pin: 99 violations, 97 of them shorts to small Metal2 blockages inside the band, where cells of the new placement need pin access through gaps in release 1.1's Metal2.
- Blockages over the pin-edge strip only, as released: clean, and the top's checks pass, but the band's obstructions follow the new routing.

The top was routed against release 1.1's abstract, and its sign-off with this layout's abstract and GDS found no fault. A fourth layout, now release 1.3, keeps release 1.1's obstructions over the whole die, and its abstract has release 1.1's obstructions (run record *Release 1.3 inside release 1.1's obstructions*).

Layout
------

The picture of this first layout's partition was drawn from ``build/r13/hts_ink/6_fix.def`` by ``make RELEASE=1.3 hts_ink-picture``; its band was full up to the middle gap and lighter in its east third, as in release 1.1. ``doc/pictures/hts_ink_r13.png`` now shows the layout held inside release 1.1's obstructions (run record *Release 1.3 inside release 1.1's obstructions*, section *Layout*), and so does the routing map of the congestion record.

Tried and lost
--------------

- **Setup margin of 0.05 ns.** Built as the release for one run, it failed the sign-off's ``electrical`` check at ``rebuffer226/A`` (0.751 ns against 0.75 ns), and gained 7 ps of setup.
- **Hold cells placed at their endpoints.** Two runs gave ``insert_buffer`` the endpoint's location, the second moved out of the macros' halos. Both ended the ECO round with setup of -0.1 to -1.0 ns and edges up to 1.7 ns (flow). The cause was not traced. The router's own choice of place was kept, and the last round repairs the slow nets that it leaves.
- **Sizing drivers after the ECO round's hold repair.** One run sized the drivers again inside the round, after the hold repair, and ended at -0.131 ns (flow) where the same round without it ended at +0.278 ns.
- **Driver sizing alone in the last round.** Sizing the one slow pin's driver to ``buf_2`` moved the fault to its own input (0.75 ns), which a ``dlygate4sd3_1`` drives, a cell with no larger size. The last round now runs the wire repair.
- **Keeping release 1.1's obstructions everywhere.** See *The abstract*. A fourth layout did keep them, and is now release 1.3 (run record *Release 1.3 inside release 1.1's obstructions*).

Not checked
-----------

- ``make release-1.3 SIGNOFF_FLAGS=--release THREADS=8`` in a clean checkout of commit 1ddbce9 passed in 42 min 34 s and rebuilt releases 1.1 and 1.2 byte for byte (``runs/release_1.3.txt``), but ``make signoff`` and ``make eco`` were not run again there, and the locked limits were not beside that checkout, so its lock check was not applicable. The layout of this record is no longer the release; the clean-checkout runs of the release are in the run record *Release 1.3 inside release 1.1's obstructions*.
- Each trial ran once at 8 threads, before the last round's clock gate step, and the trials were signed off for slack and electrical only. The spread of the figures over other small changes of placement was not measured, and the gains above are single differences.
- The contone registers, which now start the worst paths, were not placed at their lanes.
- Why the router's repair reads an SRAM's hold time from the slow library with both corners loaded was not traced inside the router. We read its counts and worst endpoints against the scenes'.
