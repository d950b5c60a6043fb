Release 1.3 inside release 1.1's obstructions
=============================================

The change request for release 1.3 asks that the new partition's abstract keep release 1.1's pins and obstructions, so that the top, routed against release 1.1's abstract, takes the new partition without change. The first release 1.3 layout (run record *Release 1.3: the partition's setup margin recovered*) kept release 1.1's obstructions only over the 9.6 um strip of the pin edge, and its abstract listed its own routing inside the band. Release 1.3 is now laid out again so that every shape of the partition, on every layer and over the whole die, lies inside release 1.1's obstructions or on a pin, and its abstract takes release 1.1's obstruction section unchanged. ``make RELEASE=1.3`` builds it (``FROZEN_OBS=die``, the default); ``make RELEASE=1.3 FROZEN_OBS=strip`` still builds the first layout, byte for byte (DEF ``2daba47c5ed07483``, GDS ``e1c070ba47d8bf56``, rebuilt at commit 28a1424).

======================================== ============== ================ ================
Partition, sign-off figures              release 1.1    release 1.3,     release 1.3
                                                        first layout     (this record)
======================================== ============== ================ ================
setup slack, slow, func (ns)             +0.113         +0.341           +0.463
hold slack, fast (ns)                    +0.083         +0.111           +0.120
power, typical (mW)                      10.769         10.585           10.665
cell area (um2)                          372,435        372,206          367,235
placed cells                             22,922         22,735           22,580
routed wire (m)                          1.921          1.955            1.875
hold cells in the final layout           1,037          703              655
DEF SHA-256                              d3ac074280d9   2daba47c5ed0     61038261081f
======================================== ============== ================ ================

The figures of this layout are from ``signoff run signoff/hts_ink_r13.toml --record -j 8`` at commit bc8b603 on 2026-12-26, which passed all 30 checks, ``frozen`` and the goals included, and wrote them to ``runs/signoff.csv``. Its GDS has the SHA-256 sum ``1672e877561bbf53...``. The goals are those of the change request: setup at least +0.25 ns, hold at least +0.05 ns, power at most 10.77 mW and cell area at most 372,435 um2.

How it is built
---------------

- **Routing blockages over the whole die.** Everything outside release 1.1's obstructions on Metal2 to Metal5, drawn back by the layers' 0.21 um spacing, is a routing blockage from global route on (``scripts/frozen_abstract.py blockages``, 1,329 rectangles). The blockages stay in the database for the later rounds and come out before the abstract is written. With no margin round the pins they touch the pin shapes, where the router needs nothing outside them.
- **No cells under the Metal2 and Metal3 blockages.** The second earlier layout (run record above, section *The abstract*) ended detailed routing with 97 shorts to small Metal2 blockages inside the band, where cells of the new placement needed pin access. Every Metal2 and Metal3 blockage in the core, grown by 1.5 um, is now a placement blockage from the floorplan on, and cells that the floorplan holds in place keep their places, the blockages going round them (``scripts/frozen_abstract.py placement``, ``block_placement`` in ``flow/lib/drivers.tcl``): 19 blockages over 21,606 um2 of the core's box. Most of that area lies in the gap between the banks, which has rows only at its ends; in the band they are an 11 um column along the core's east edge, where release 1.1 had routed no Metal2 or Metal3, strips of up to 4.5 um at the pin edge and two patches of about 10 by 15 um.
- **Chain buffers of the clock tree sized down.** The new placement gave the tree builder other branches. In the first trial its ungated tree held 86 single-load ``buf_2`` and 27 single-load ``buf_8`` that balance the branches (the first release 1.3 layout: 44 and 13), and the partition read 10.857 mW at sign-off against the goal of 10.77 mW. The clock tree power had grown by 0.25 mW while every other group of cells stayed within 0.03 mW (sign-off's ``power/instances.tsv``). Each tree buffer that drives one other tree buffer now takes the next size down, in up to two rounds, and goes back where the edge at its load would pass 0.10 ns, near the 92 ps that the leaves aim at (``shrink_clock_chains`` in ``flow/lib/clock.tcl``, ``clock_chain_slew`` in ``flow/hts_ink/release_1.3.tcl``). It made 183 buffers smaller, and power fell to 10.667 mW at sign-off.
- **No vias at the obstructions' steps.** The obstructions' edges step by 5 nm where a via pad of release 1.1 stood beside its wire (46 such steps on Metal2, 44 on Metal3 and 82 on Metal4), and by 40 to 95 nm in 44 places. A blockage drawn back 0.21 um from the wider part reaches 0.21 um along the track past the step, so the router may put a via pad of its own beside the narrower part and stand 5 nm out of the obstruction. One layout did exactly that, with a ``Via4`` pad at (1447.69, 210.695) um, 5 nm by 35 nm outside. The last round now keeps the vias into each layer out of a 0.4 um square round every step of 0.1 um or less, except within 1 um of a pin, and routes again the nets of the ECO layout that have a via inside one (``scripts/frozen_abstract.py steps``, ``flow/hts_ink/slew_fix.tcl``): 322 via blockages and 7 nets, two of them clock nets. The via blockages come out again before the round's layout is saved.
- **The abstract.** After the views are written, the abstract's obstruction section is replaced by release 1.1's (``scripts/frozen_abstract.py obstructions``). ``make RELEASE=1.3 pin-edge`` holds the routed GDS without fill to release 1.1's obstructions on Metal1 to TopMetal1 over the whole die, with nothing outside them but the pins, and it is among release 1.3's own checks. The abstract that the flow writes from the release's own routing (``views/hts_ink.abstract.lef``) also lies inside release 1.1's obstructions on every layer, over 507,576 of their 611,044 um2 on Metal5. Run on the first release 1.3 layout, even with 1 um round the pins left free, the check fails (Metal2 51 um2, Metal3 62 um2, Metal4 951 um2 and Metal5 3,497 um2 outside); on the trial with the step's via pad it fails on that one piece.
- **The router's check without the blockages.** The final stage now takes the routing blockages out of its session before the router's check, since they are no metal: with them, the check counted 240 spacings between the wide supply straps and blockages as faults.

Trials
------

Each trial is ``make RELEASE=1.3 FROZEN_OBS=die BUILD=build/trials/NAME ... hts_ink-fix hts_ink-gds`` at 8 threads on 2026-12-26, on release 1.1's netlist, with the code of its row. "Outside" is ``scripts/frozen_abstract.py check`` over the whole die with no margin round the pins. The sign-off figures come from ``signoff run signoff/hts_ink_r13.toml -D build=build/trials/NAME/r13 -j 6``, whose only other failure in each trial was ``record``, since a trial's figures are not the recorded ones. Only the rows that name a commit, and the release, can be built again from committed files; the other rows ran on variants of the working tree of that afternoon whose settings were not kept.

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 8 24

   * - Trial
     - Flow's final setup / hold (ns)
     - Sign-off setup / hold (ns)
     - Power (mW)
     - Outside release 1.1's obstructions
   * - placement blockages, 1 um round the pins
     - +0.292 / +0.105
     - +0.373 / +0.118
     - 10.857
     - 0.39 um2 in 7 pieces, all within 1.5 um of the pin edge
   * - the same, nothing round the pins
     - +0.227 / +0.086
     - +0.321 / +0.120
     - 10.852
     - none
   * - placement blockages only after global placement
     - last round left 2,479 router violations
     - \-
     - \-
     - \-
   * - placement blockages under Metal2 only
     - detailed route 635 s against 17 s, stopped
     - \-
     - \-
     - \-
   * - clock chain buffers sized down (commit 28a1424)
     - +0.412 / +0.109
     - +0.440 / +0.120
     - 10.667
     - one via pad, 5 nm by 35 nm, on Metal4
   * - the same, routing blockages drawn back 0.25 um
     - +0.453 / +0.107
     - \-
     - \-
     - 0.15 um2 in 42 pieces, each 5 nm wide
   * - the same, routing blockages drawn back 0.20 um
     - detailed route left 6 shorts
     - \-
     - \-
     - \-
   * - routing and placement blockages not drawn back
     - +0.292 / +0.024
     - \-
     - \-
     - 3.57 um2 in 37 pieces
   * - via blockages at the steps from global route on
     - -0.334 / +0.088
     - \-
     - \-
     - none
   * - via blockages at the steps in the last round (release)
     - +0.412 / +0.109
     - +0.463 / +0.120
     - 10.665
     - none

What the trials show:

- The placement blockages change the whole placement, and with it the clock tree. Both trials without the chain sizing missed the power goal by 0.08 mW, and the trial that put the blockages in only after global placement, to keep release 1.3's first placement, still got another tree and ended its last round with 2,479 router violations around x 900 to 1,000 um, y 250 to 400 um.
- Without placement blockages under Metal3 the router took 37 times as long, since cells stood where their pins could only be reached through release 1.1's Metal3 gaps.
- The router counts no fault against a blockage (its warning DRT-9916) and leaves wires and vias over blockages in place. Blockages not drawn back gave 3.57 um2 outside, and drawn back by 0.25 um they let 42 via pads stand 5 nm into steps. At 0.21 um one pad did.
- With the via blockages from global route on, the steps' nets routed otherwise, and the last round put in 19 buffers for 9 slow nets, two of which then ran 300 um to a buffer (``_12636_``, 9.3 um before), which took a tone path to -0.334 ns (flow). With the via blockages only in the last round, the ECO layout is the trial's before it, and the round routes 7 nets more.
- A round that routed again each net with a fault against a blockage, as the router's check lists them, found 297 faults on signal nets after routing, all at the pins or from the spacing table of wide metal, and not the step's via pad; after three rounds 298 remained. Its code was not kept.

Each trial ran once. How far the figures spread over other small changes of the placement was not measured.

Hold cells by stage
-------------------

============== ====================== ====================== ======================
Stage          release 1.1 (router)   release 1.3, first     release 1.3 (this)
============== ====================== ====================== ======================
placement      1                      8                      3
clock tree     348                    362                    330
global route   133                    14                     4
ECO round      555                    301                    307
last round     \-                     18                     11
final          1,037                  703                    655
============== ====================== ====================== ======================

Cells added at each stage, from ``python3 scripts/hold_cells.py 3_place=... 4_cts=... 5_1_grt=... 5_2_route=... 6_final=... 6_eco=... 6_fix=...`` on ``build/r13/hts_ink``. No stage removed any.

Worst paths
-----------

The 20 worst setup endpoints at slow in func mode, from each sign-off's ``timing/func/slow_1p08V_125C/sta.tsv`` (``python3 scripts/worst_paths.py``, names shortened), with release 1.1's slack of release 1.3's endpoints::

   rank release 1.1 endpoint (startpoint)                      slack | release 1.3 endpoint (startpoint)        slack  1.1 there
      1 contone_q[30]/D (in_data[30])                        +0.113 | bank 0 read_q[39]/D (A_DOUT[39])         +0.463  +0.574
      2 contone_q[20]/D (in_data[20])                        +0.127 | bank 0 read_q[35]/D (A_DOUT[35])         +0.463  +0.576
      3 contone_q[33]/D (in_data[33])                        +0.129 | bank 0 read_q[9]/D (A_DOUT[9])           +0.466  +0.611
      4 run_q/D (run)                                        +0.136 | bank 0 read_q[19]/D (A_DOUT[19])         +0.466  +0.599
      5 shift_active[3]/SCD (scan_in[1])                     +0.155 | bank 0 read_q[37]/D (A_DOUT[37])         +0.467  +0.575
      6 contone_q[23]/D (in_data[23])                        +0.160 | bank 0 read_q[38]/D (A_DOUT[38])         +0.468  +0.578
      7 knot_q[2]/SCD (scan_in[2])                           +0.172 | bank 0 read_q[33]/D (A_DOUT[33])         +0.468  +0.577
      8 u_ring_node.resp_rdata_q[7]/D (u_config.addr_q[5]/Q) +0.204 | bank 0 read_q[25]/D (A_DOUT[25])         +0.469  +0.628
      9 contone_q[32]/D (in_data[32])                        +0.220 | bank 0 read_q[30]/D (A_DOUT[30])         +0.469  +0.631
     10 contone_q[22]/D (in_data[22])                        +0.223 | bank 0 read_q[13]/D (A_DOUT[13])         +0.469  +0.607
     11 u_core_reset.stage2_q/RESET_B (rst_n)                +0.227 | bank 0 read_q[34]/D (A_DOUT[34])         +0.469  +0.577
     12 contone_q[34]/D (in_data[34])                        +0.229 | bank 0 read_q[17]/D (A_DOUT[17])         +0.469  +0.602
     13 contone_q[24]/D (in_data[24])                        +0.274 | bank 0 read_q[32]/D (A_DOUT[32])         +0.469  +0.577
     14 out_drop[9] (out_drop[9]/Q)                          +0.284 | bank 0 read_q[29]/D (A_DOUT[29])         +0.469  +0.630
     15 beat_q/D (in_valid)                                  +0.298 | bank 0 read_q[24]/D (A_DOUT[24])         +0.470  +0.632
     16 scan_out[3] (page_line_q[40]/Q)                      +0.302 | bank 0 read_q[11]/D (A_DOUT[11])         +0.471  +0.605
     17 out_valid (out_valid/Q)                              +0.317 | bank 0 read_q[27]/D (A_DOUT[27])         +0.471  +0.627
     18 out_drop[8] (out_drop[8]/Q)                          +0.326 | bank 0 read_q[31]/D (A_DOUT[31])         +0.471  +0.629
     19 tag_q[5]/D (in_tag[5])                               +0.327 | bank 0 read_q[21]/D (A_DOUT[21])         +0.471  +0.599
     20 u_core_reset.stage1_q/RESET_B (rst_n)                +0.339 | bank 0 read_q[15]/D (A_DOUT[15])         +0.471  +0.607

The worst 20 are now all bank 0's read data, from the SRAM's ``A_DOUT`` pins into their capture registers, at +0.463 to +0.471 ns; in the first release 1.3 layout they stood from rank 5 on at +0.401 ns. The tone slopes from ``contone_q[17]`` and ``tag_q[1]`` that led that layout are no longer among them, and release 1.1's four worst input paths keep +0.751 to +0.944 ns (``contone_q[30]`` +0.901 ns, ``contone_q[20]`` +0.751 ns, ``contone_q[33]`` +0.943 ns, ``run_q`` +0.944 ns). The worst hold endpoints at fast are scan shift paths into tracker registers and the input ``in_y[12]`` into ``y_q[12]``, at +0.120 and +0.121 ns.

Layout
------

.. figure:: ../doc/pictures/hts_ink_r13.png
   :width: 100%

   Release 1.3's partition after its last round, held inside release 1.1's obstructions, drawn from ``build/r13/hts_ink/6_fix.def`` by ``make RELEASE=1.3 hts_ink-picture`` (``flow/stages/picture.tcl``) and copied by ``make RELEASE=1.3 release-pictures``.

The routing map in the run record *Routing congestion after detailed routing* is drawn from this layout (section *Release 1.3* there).

Runs of record
--------------

- The partition's figures were recorded with ``signoff run signoff/hts_ink_r13.toml --record -j 8`` at commit bc8b603, and the top's with ``signoff run signoff/sultana_hts_r13.toml --record -j 4`` afterwards, with the same layouts.
- In the working tree at commit a5c6da9, ``make release-1.3 SIGNOFF_FLAGS=--release THREADS=8`` passed in 29 min 55 s (both sign-offs, every own check), and ``make handoff RELEASE=1.3`` in 1 min 38 s.
- In one clean checkout of commit a5c6da9 with the locked limits beside it, ``make release-1.3``, ``make signoff`` and ``make eco``, each with ``SIGNOFF_FLAGS=--release THREADS=8``, exited 0 in 38, 31 and 32 minutes with SIGNOFF PASS for every level, and releases 1.1, 1.2 and 1.3 came out byte for byte as recorded (``runs/release_1.3.txt``).
- The top's drc with the kit's extra rules passed with no marker on the merged GDS of this layout (run record *Top DRC with the extra rules*).

Not checked
-----------

- Each trial ran once at 8 threads. How far the figures spread over other small changes of the placement was not measured.
- The chain sizing widened the spread of the registers' clock arrivals in the flow's clock report from 0.264 to 0.405 ns at the slow corner (``reports/6_fix.clock.rpt``). Timing closes with it; which branches moved was not traced.
- The trials of the first fixes (run record *Release 1.3: the partition's setup margin recovered*) were not run again on this layout; ``make release-1.3-trials`` would now build them inside release 1.1's obstructions.
- The abstract claims release 1.1's obstructions, which on Metal5 cover 103,468 um2 more than the abstract that the flow writes from this layout's own routing. A later top routed against it keeps out of area that this partition does not use.
