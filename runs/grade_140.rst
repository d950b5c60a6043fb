Release 1.4: the 140 MHz grade
==============================

Release 1.4 is the unit's 140 MHz grade: ``clk`` at 7.14 ns in ``func``, with release 1.2's function, release 1.2's top as it is, and a partition laid out again from release 1.1's netlist inside release 1.1's obstructions (*Specification*, *Speed grade of 140 MHz*). No RTL was changed. ``make release-1.4`` builds it, and ``make RELEASE=1.4 ...`` reaches each of its steps.

======================================== ============== ================
Partition, sign-off figures              release 1.3    release 1.4
                                         at 7.84 ns     at 7.14 ns
======================================== ============== ================
setup slack, slow, func (ns)             +0.463         +0.209
hold slack, fast (ns)                    +0.120         +0.053
power, typical (mW)                      10.665         11.187
cell area (um2)                          367,235        370,803
placed cells (flow)                      22,580         22,867
routed wire (m)                          1.875          1.863
hold cells in the final layout           655            422
utilization of the core (flow)           80.0%          80.8%
DEF SHA-256                              61038261081f   5021118b389d
======================================== ============== ================

The figures are from ``signoff run signoff/hts_ink_140.toml --record -j 8`` on 2026-12-27 in the working tree of commit 95862c9, which passed all 30 checks, ``frozen``, ``lock`` and the goals included (hold at least +0.05 ns, power at most 11.8 mW, cell area at most 391,000 um2), and wrote them to ``runs/signoff.csv``. The partition's GDS has the SHA-256 sum ``8fc9f6da318bd8e6...``. The synthesized cells fill 62.5% of the core's free area, inside the floorplan check's band of 62% plus or minus 2, since the netlist and outline are release 1.1's. The top (``signoff/sultana_hts_140.toml``, same day) passed all 31 checks with 0 changes in its 19 frozen items: setup +0.518 ns, hold +0.082 ns, power 51.32 mW. Its own paths close as laid out, so no timing ECO was made on it.

Starting point
--------------

Release 1.3's routed partition, timed at 7.14 ns under the grade's constraints before any change, missed by 0.235 ns. Its worst paths were bank 0's read data, from ``A_CLK`` through ``A_DOUT`` into the capture registers, whose clock pin stood 0.085 ns behind them on the routed layout (late launch against early capture), and five tone slopes in lanes 2 and 3, at -0.125 to -0.041 ns. Every input path kept +0.06 ns or more against the 4.83 ns budget, and every other path more than +0.1 ns.

Fixes
-----

Each fix was judged on the flow's own reports of the whole partition run (``make RELEASE=1.4 hts_ink-fix``, about 2.5 minutes at 8 threads), mostly at the last round (``6_fix``), since the paths that moved were decided by routing. The first four runs used variants of the working tree on the way to commit 8058d6f, which holds them all; they cannot be built again on their own.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Run and change
     - Judged at
     - What it gained, and what it showed next
   * - 1: buffers at the tree's root (0.256 ns, two ``sg13g2_buf_4``), a bank lead limit of 0.70 ns, repairs aimed 0.20 ns past zero
     - bank clock report at the tree, ``6_fix`` setup
     - leads of 0.495 to 0.635 ns at the tree, but 0.461 ns at bank 2 on the final layout, whose reads read +0.050 ns; the tone slopes closed at +0.169 ns and more; three clock pins at 0.162 ns at the slow corner after the last round
   * - 2: bank pins tap up to 0.3 ns beyond a limit of 0.72 ns and take buffers back under it; clock buffers near the limit sized up before the last round
     - bank clock report, ``6_fix`` setup
     - leads of 0.642 to 0.674 ns at the tree and 0.594 to 0.718 ns on the final layout, reads at +0.214 ns; but ``run`` and ``in_data[34]`` fell to +0.005 and +0.041 ns, because the ECO round's wire repair put a ``sg13g2_buf_4`` on their 1.5 mm inputs and its setup repair read them on estimates at +0.200 ns
   * - 3: the last round sizes cells on the extracted wires back to 0.20 ns, without new buffers
     - ``6_fix`` setup
     - setup +0.206 ns; one clock pin at 0.200 ns, where the last round's step for clock gate outputs had sized a gate's load down from ``sg13g2_buf_8`` to ``sg13g2_buf_4``
   * - 4: a gate's load keeps its size where the smaller buffer's own edge would come within 20 ps of the limit
     - ``6_fix`` setup and clock report, sign-off
     - setup +0.199 ns and clock pins under 0.141 ns in the flow; sign-off +0.201 ns, hold +0.054 ns, 10.974 mW; register clock spread 0.510 ns
   * - 5 (the release): no clock chain sizing
     - clock spread report, sign-off
     - spread 0.288 ns; sign-off +0.209 ns, +0.053 ns, 11.187 mW

The fix that was tried and lost is release 1.3's clock chain sizing (``make release-1.4-trials`` builds it as the trial ``chain_sizing``). At 7.14 ns it saved 0.21 mW (10.974 against 11.187 mW at sign-off), but it widened the spread of the register clock arrivals at the slow corner from 0.288 to 0.510 ns, and that of the bank read capture registers from 0.133 to 0.234 ns, and it cost 8 ps of sign-off setup. The power it saved is not needed under the 11.8 mW goal, so the grade leaves the builder's chain buffers as they are. ``make release-1.4-trials THREADS=8`` built the trial again from committed files on 2026-12-27, with the same DEF as run 4 (SHA-256 ``8235b9ac64452c92...``), and gave its table of flow figures::

  1.4 cells 22867 setup_wns_ns 0.151 hold_wns_ns 0.055 clk registers 2516 mean 2.810 earliest 2.719 latest 3.007 spread 0.288 ns at the slow corner
  chain_sizing cells 23029 setup_wns_ns 0.199 hold_wns_ns 0.054 clk registers 2516 mean 2.861 earliest 2.669 latest 3.179 spread 0.510 ns at the slow corner

The flow's own setup reads the trial better (+0.199 against +0.151 ns), while sign-off reads it worse (+0.201 against +0.209 ns).

Insertion and bank leads
------------------------

Two ``sg13g2_buf_4`` between the ``clk`` pin and the tree's root move the registers' mean arrival by 0.256 ns at the slow corner on the placed estimates (``reports/clock_root.txt``). On the sign-off parasitics of the whole unit (``make RELEASE=1.4 clock-insertion``) the partition's registers now come 2.626 ns after its ``clk`` pin at the slow corner, against 2.084 ns in release 1.3, and 1.091 ns against 0.846 ns at the fast corner. The tree built for the grade's placement adds the rest of the 0.54 ns, which was not traced further. The partition's registers now stand 0.02 to 0.08 ns before the top's own mean at the slow corner, where release 1.3's stood 0.55 to 0.62 ns before it.

The bank leads, from the final stage's report (``reports/6_fix.banks.rpt``, the capture registers' mean less ``A_CLK``, both late, at the slow corner):

====== ======= ================= ===== ====================
Bank   A_CLK   capture mean      lead  lead at the tree
====== ======= ================= ===== ====================
0      2.197   2.788             0.591 0.655, 2 buffers
1      2.223   2.889             0.665 0.674, 2 buffers
2      2.136   2.835             0.698 0.652, 3 buffers
3      2.139   2.798             0.658 0.642, 3 buffers
====== ======= ================= ===== ====================

Bank 0's reads are the worst at sign-off, at +0.223 ns. The lead comes off the bank's input pins, whose worst setup at the slow corner is +0.576 ns at bank 0's ``A_ADDR[3]`` and whose worst hold at the fast corner is +0.121 ns (the same report). The address, computed from the input registers in the cycle before the read, bounds the lead, not the 5 ns of spare that the plan assumed.

Clock spread
------------

The final stage's spread report (``reports/6_fix.spread.rpt``) gives the ``clk`` registers at the slow corner from 2.719 to 3.007 ns, a spread of 0.288 ns about a mean of 2.810 ns. The earliest and latest registers part after ``clkbuf_1_0_0_clk``: ``clock_branch8441`` feeds 663 registers from 2.719 to 2.958 ns and ``clock_branch8442`` 1,853 from 2.726 to 3.007 ns, and both extremes are knot registers behind their clock gates. The critical groups stay close to the mean:

============ ========= =========================
Group        registers from, to the mean (ns)
============ ========= =========================
bank read    256       -0.037 to +0.096
tone slopes  48        -0.028 to +0.090
contone      40        -0.040 to +0.099
tag          8         -0.039 to +0.010
x and y      32        -0.021 to -0.002
============ ========= =========================

With the chain sizing (run 4) the spread was 0.510 ns, parting at ``clkbuf_2_1_0_clk``, and the bank read group spread from -0.114 to +0.120 ns. That is the widening that release 1.3 recorded from 0.264 to 0.405 ns: the chain sizing takes chain buffers a size down where the edge at their one load stays under 0.10 ns, which slows some branches of the balanced tree more than others.

Hold cells by stage
-------------------

============== ======= ======
Stage          added   total
============== ======= ======
placement      5       5
clock tree     207     212
global route   11      223
ECO round      187     410
last round     12      422
============== ======= ======

From ``python3 scripts/hold_cells.py 3_place=... 6_fix=...`` on ``build/r14/hts_ink``. No stage removed any. The worst hold at sign-off is +0.053 ns, at inputs (``in_data[5]`` into ``contone_q[5]``, ``in_x[13]`` into ``x_q[13]``), against the budget's -0.20 ns; flat timing reads hold at the partitions' inputs at +0.54 ns and more in every placement.

Worst paths
-----------

The 20 worst setup endpoints at slow in ``func``, from the sign-off's ``timing/func/slow_1p08V_125C/sta.tsv`` (``python3 scripts/worst_paths.py`` against release 1.3's run, names shortened), with release 1.3's slack of the same endpoint at 7.84 ns::

  rank 1.4 (7.14 ns) endpoint (startpoint)                                      slack 1.3 (7.84 ns) there
     1 contone_q[22]/D (in_data[22])                                           +0.209    +0.931
     2 tag_q[0]/D (in_tag[0])                                                  +0.215    +0.832
     3 u_banks.g_bank[0].read_q[45]/D (u_banks.g_bank[0].u_bank.u_sram/A_DOUT[45])  +0.223    +0.476
     4 u_banks.g_bank[0].read_q[47]/D (u_banks.g_bank[0].u_bank.u_sram/A_DOUT[47])  +0.223    +0.478
     5 u_banks.g_bank[0].read_q[43]/D (u_banks.g_bank[0].u_bank.u_sram/A_DOUT[43])  +0.224    +0.477
     6 u_banks.g_bank[0].read_q[46]/D (u_banks.g_bank[0].u_bank.u_sram/A_DOUT[46])  +0.226    +0.480
     7 u_banks.g_bank[0].read_q[41]/D (u_banks.g_bank[0].u_bank.u_sram/A_DOUT[41])  +0.226    +0.480
     8 u_banks.g_bank[0].read_q[44]/D (u_banks.g_bank[0].u_bank.u_sram/A_DOUT[44])  +0.226    +0.480
     9 u_banks.g_bank[0].read_q[42]/D (u_banks.g_bank[0].u_bank.u_sram/A_DOUT[42])  +0.227    +0.480
    10 u_banks.g_bank[0].read_q[40]/D (u_banks.g_bank[0].u_bank.u_sram/A_DOUT[40])  +0.228    +0.483
    11 contone_q[33]/D (in_data[33])                                           +0.230    +0.943
    12 u_banks.g_bank[0].read_q[61]/D (u_banks.g_bank[0].u_bank.u_sram/A_DOUT[61])  +0.234    +0.482
    13 u_banks.g_bank[0].read_q[59]/D (u_banks.g_bank[0].u_bank.u_sram/A_DOUT[59])  +0.235    +0.481
    14 u_banks.g_bank[0].read_q[57]/D (u_banks.g_bank[0].u_bank.u_sram/A_DOUT[57])  +0.235    +0.480
    15 u_banks.g_bank[0].read_q[63]/D (u_banks.g_bank[0].u_bank.u_sram/A_DOUT[63])  +0.235    +0.482
    16 u_banks.g_bank[0].read_q[9]/D (u_banks.g_bank[0].u_bank.u_sram/A_DOUT[9])  +0.236    +0.466
    17 u_banks.g_bank[0].read_q[60]/D (u_banks.g_bank[0].u_bank.u_sram/A_DOUT[60])  +0.237    +0.485
    18 u_banks.g_bank[0].read_q[51]/D (u_banks.g_bank[0].u_bank.u_sram/A_DOUT[51])  +0.238    +0.482
    19 u_banks.g_bank[0].read_q[53]/D (u_banks.g_bank[0].u_bank.u_sram/A_DOUT[53])  +0.238    +0.479
    20 u_banks.g_bank[0].read_q[33]/D (u_banks.g_bank[0].u_bank.u_sram/A_DOUT[33])  +0.238    +0.468

The worst are two inputs (``in_data[22]`` into ``contone_q[22]`` +0.209 ns, ``in_tag[0]`` into ``tag_q[0]`` +0.215 ns), whose room inside the partition fell from 2.61 to 2.08 ns with the period and the budget, then bank 0's read data at +0.223 to +0.238 ns, the bank with the least lead. The tone slopes are no longer among them.

Layout
------

.. figure:: ../doc/pictures/hts_ink_r14.png
   :width: 100%

   Release 1.4's partition after its last round, held inside release 1.1's obstructions, drawn from ``build/r14/hts_ink/6_fix.def`` by ``make RELEASE=1.4 hts_ink-picture`` (``flow/stages/picture.tcl``) and copied by ``make RELEASE=1.4 release-pictures``.

Runs of record
--------------

- ``signoff run signoff/hts_ink_140.toml --record -j 8`` and ``signoff run signoff/sultana_hts_140.toml --record -j 8``, working tree of commit 95862c9, 2026-12-27: SIGNOFF PASS, 30 and 31 checks.
- ``make RELEASE=1.4 own-checks THREADS=8`` on the same layouts (12 min 17 s): every check passed. Flat timing at 7.14 ns: setup +0.222 ns, hold +0.082 ns, reset release +1.706 ns, in all four placements. Grounded fill: partition +0.210 to +0.187 ns, top +0.517 to +0.325 ns at slow. Clock slew at most 0.150 ns at every tree pin, corner and mode. ``pin-edge`` and ``compare-lef`` passed.
- ``make handoff RELEASE=1.4 THREADS=8`` (1 min 25 s) passed, with the stand-alone constraints within 0.1 ps.
- In one clean checkout of commit 24d20a4 with the locked limits beside it, ``make release-1.4``, ``make signoff``, ``make eco`` and ``make release-1.3``, each with ``SIGNOFF_FLAGS=--release THREADS=8``, exited 0 in 47, 33, 36 and 46 minutes with SIGNOFF PASS for every level, ``record`` included, and releases 1.1 to 1.4 came out byte for byte as recorded (``runs/release_1.4.txt``).

Not checked
-----------

- Each run ran once at 8 threads, and the spread of the figures over small placement changes was not measured.
- What makes the tree 0.28 ns longer than the root's buffers account for was not traced.
- The partition's hold margin at sign-off, +0.053 ns, is 3 ps over its goal. It lies at input pins whose budget the top exceeds by over 0.4 ns.
- The top's drc with the kit's extra rules is recorded in *Top DRC with the extra rules*.
