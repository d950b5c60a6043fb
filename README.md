# Sultana-HTS screening unit

Sultana-HTS screens cyan, magenta, yellow and black contone for a 1200 dpi print bar. In every cycle of its core clock, 127.5 MHz or 140 MHz by speed grade, it takes four pixels per ink, maps each through a tone curve, compares it with six thresholds from a Holladay brick and hands a 3-bit drop size per pixel to the head-data formatter. It is built in IHP SG13G2 as one top level, `sultana_hts`, an L around the formatter's notch, with four placements of one hardened partition, `hts_ink`, each holding four 512 x 64 threshold SRAMs.

![Floorplan of the routed top: u_ink_c and u_ink_m in the west arm, u_ink_y and u_ink_k in the south arm, the spine between the arms, the notch at the northeast](doc/pictures/sultana_hts_small.png)

The picture is the routed top after its ECO round, with its logic cells coloured by region and the routing and supply grid left out. `make floorplan-pictures` draws it together with the larger pictures in the floorplan notes.

## Speed grades and releases

The unit comes in two speed grades with the same function, ports, outline, floorplan, partition placements, partition pins and partition obstructions, so a chip that places one places the other unchanged. Take release 1.3 for 127.5 MHz and release 1.4 for 140 MHz.

| Grade | `clk` in func | Release | Partition | Top | Sign-off configurations | Build |
|---|---|---|---|---|---|---|
| 127.5 MHz | 7.84 ns | 1.3 | release 1.1's netlist laid out again inside release 1.1's obstructions | release 1.2's layout | `hts_ink_r13`, `sultana_hts_r13` | `make release-1.3` |
| 140 MHz | 7.14 ns | 1.4 | release 1.1's netlist laid out again at 7.14 ns inside release 1.1's obstructions | release 1.2's layout | `hts_ink_140`, `sultana_hts_140` | `make release-1.4` |

Releases 1.1 (`make signoff`) and 1.2 (`make eco`) are the earlier 127.5 MHz releases, which releases 1.3 and 1.4 start from. Every release's DEF still builds byte for byte; every GDS changed with the partition's TopMetal1 fill (next section). `signoff/pending` holds one row, a `tool:` row on the top's drc, which `make assembled-drc` stands in for.

## Fill where the levels meet

Each partition's TopMetal1 fill keeps 10.3 um inside its outline, clear of the outer 7.2 um of each edge, where the top's router may lay TopMetal1 (run record *Fill rules on the assembled top*). With the earlier 4.0 um, the merged top GDS of every release held 22 markers of the kit's `TM1Fil.c`, between `u_ink_y`'s fill and a TopMetal1 wire of the top 1.64 um inside its east edge, 2.36 um apart against the kit's 3.0 um.

- **Why sign-off passed it.** The top's sign-off takes each partition as a black box once the partition's own run has passed, and copies none of its fill into the GDS that it checks. `signoff/pending` lists this as the command's gap (`sultana_hts/assembled-drc`, a `tool:` row).
- **What stands in.** `make assembled-drc` runs the kit's own decks on the merged GDS: the main deck's five fill tables on the whole top, and the extra rules deck on strips 15 um either side of every partition edge. Own-checks and CI run it. It failed on release 1.1's top before the fix (22 markers) and passes on every release's top after it. `make assembled-drc-clip` runs both decks on a box cut out of the merged GDS, by default round the wire.
- **What changed.** Only the GDS. The partition's TopMetal1 density goes from 28.96% to 28.46%, and the top's over the L from 27.37% to 27.20%, against the kit's 25%. Every DEF, netlist, timing and power figure is as before. With the fill grounded, release 1.1's partition keeps +0.048 ns of setup (+0.051 ns before), and every other fill cost figure is as before (`make fill-cost` in the release runs below).

## Status: release 1.4, the 140 MHz grade

Release 1.4 adds the 140 MHz grade (*Specification*, *Speed grade of 140 MHz*; run record *Release 1.4: the 140 MHz grade*). Its function is release 1.2's, with `EGRESS_HELD`, and no RTL changed. The top is release 1.2's layout with 0 changes, signed off at 7.14 ns on the grade's partition models; its own paths close as laid out, so no timing ECO was made. The partition is release 1.1's netlist laid out again at 7.14 ns, like release 1.3 inside release 1.1's obstructions and behind release 1.1's ports, pins, pin order and outline.

In clean checkouts of commit a97b761 (2026-12-27, 8 threads, an empty HOME and the locked limits beside it), four targets ran, each with `SIGNOFF_FLAGS=--release`, and each exited 0 (`runs/release_1.4.txt`). `make release-1.4`, `make signoff` and `make eco` ran in turn in one checkout, and `make release-1.3` in a second beside them, so the times are those of two runs sharing the machine:

- **`make release-1.4` (103 min 42 s): SIGNOFF PASS for `hts_ink_140` (31 checks, `lock`, `frozen`, the goals and `record` included) and for `sultana_hts_140` (32 checks)**. Every own check passed, `make assembled-drc` included. The partition's DEF has the SHA-256 sum `5021118b389d7e8b...`, as before, and its GDS `87397f3608d69399...`; the top's GDS `9fbbe4f6a664da30...`.
- **`make signoff` (78 min 26 s): SIGNOFF PASS for `hts_ink` (30 checks) and `sultana_hts` (31 checks)**, with release 1.1's DEFs byte for byte; partition GDS `02ad1e396ac10607...`, top GDS `cab50b823fdf6451...`.
- **`make eco` (67 min 18 s): SIGNOFF PASS for `sultana_hts_eco` (32 checks)**, with release 1.2's top DEF byte for byte; top GDS `f229049b8e6e089d...`.
- **`make release-1.3` (102 min 24 s): SIGNOFF PASS for `hts_ink_r13` (31 checks) and `sultana_hts_r13` (32 checks)**, with release 1.3's DEF byte for byte; partition GDS `26851a7d5e99b61a...`, top GDS `541817de906ec252...`.
- Later commits change only documents and run records. The top's drc with the kit's extra rules, through the command, last ran on release 1.4's merged GDS before the fill change (92 min; run record *Top DRC with the extra rules*).

In the working tree of commit 95862c9 (2026-12-27, 8 threads):

- **SIGNOFF PASS for `hts_ink_140` (30 checks, `lock`, `frozen` and the goals included)**: setup +0.209 ns, hold +0.053 ns, power 11.187 mW and cell area 370,803 um2, against goals of at least +0.05 ns, at most 11.8 mW and 391,000 um2. 422 hold cells. DEF SHA-256 `5021118b389d7e8b...`.
- **SIGNOFF PASS for `sultana_hts_140` (31 checks)**: release 1.2's layout with 0 changes in its 19 frozen items, 0 cells added, removed or moved and 0 nets rerouted; setup +0.518 ns, hold +0.082 ns, power 51.32 mW.
- Every own check passed (`make RELEASE=1.4 own-checks`, 12 min). Flat timing at 7.14 ns closes in all four placements: setup +0.222 ns, hold +0.082 ns, reset release +1.706 ns; the worst input path into `u_ink_k` (`in_tag[3]` into `tag_q[3]`) keeps +0.910 ns. Grounded fill leaves the partition +0.187 ns and the top +0.325 ns. `make RELEASE=1.4 pin-edge` and `compare-lef` pass against release 1.1's abstract. The slowest clock edge is 0.140 ns against 0.150 ns, and the worst partition input slew at the top 0.097 ns against 0.12 ns.
- `make handoff RELEASE=1.4` passed (1 min 25 s): both levels' GDS, netlists, SPEF, LEF, Liberty at three corners, stand-alone SDC per mode and corner with their check, the grade's budget set beside the 127.5 MHz sets, and the flat reports.

What the grade changes in the partition's flow (`flow/hts_ink/release_1.4.tcl`), each from a path or clock report:

- **Budgets.** The partition's port budgets are derived from release 1.2's frozen top (*Partition budgets*, *Budget set of the 140 MHz grade*): core inputs 4.83 ns, core outputs 3.30 ns, `scan_in[3:0]` 4.55 ns, `scan_out[3:0]` 5.40 ns, minimums as at 127.5 MHz. The top's own budgets keep their shares of the period, 45% (3.213 ns) and 40% (2.856 ns).
- **Later register clocks.** Two buffers between the `clk` pin and the tree's root clock the registers 0.26 ns later on the placed estimates. On the sign-off parasitics the registers' mean clock comes 0.54 ns later from the `clk` pin than in release 1.3, so the frozen top's inputs arrive 4.454 ns after it at worst, inside the 4.83 ns budget.
- **Bank clock lead.** Each bank's clock pin taps the tree up to 0.3 ns beyond a lead of 0.72 ns and takes buffers back under it. The final leads are 0.591 to 0.698 ns, and the worst read keeps +0.223 ns.
- **Last round.** Clock buffers whose edge comes within 20 ps of the limit are sized up before it, a clock gate's load keeps its size where the smaller buffer's own edge would come that close, and cells on paths under 0.20 ns are sized on the extracted wires.
- **No chain sizing.** Release 1.3's clock chain sizing saved 0.21 mW but widened the register clock spread at slow from 0.288 to 0.510 ns, so the grade leaves it out (trial `chain_sizing`, `make release-1.4-trials`).

To build release 1.4, with releases 1.1 and 1.2 as far as it starts from them:

```
make release-1.4 SIGNOFF_FLAGS=--release THREADS=8   # release 1.4: partition, top GDS, sign-off, own checks
make handoff RELEASE=1.4 THREADS=8                   # release 1.4 hand-off into build/r14/handoff
make release-1.4-trials THREADS=8                    # the grade's trial, the chain sizing, and a table
```

## Release 1.3, the 127.5 MHz grade

Release 1.3 lays out the partition again from release 1.1's synthesized netlist, under the same constraints and budgets, to recover its setup margin, and puts it under release 1.2's top, whose own layout is not touched. Every shape of the new partition lies inside release 1.1's obstructions or on a pin, over the whole die, and its abstract keeps release 1.1's header, pins and obstructions, so the top takes it as it took release 1.1's. The partition's sign-off setup slack goes from +0.113 ns to +0.463 ns at the slow corner, and hold from +0.083 ns to +0.120 ns, with 655 hold cells where release 1.1 held 1,037. The run records are *Release 1.3: the partition's setup margin recovered* (the fixes, and the first release 1.3 layout) and *Release 1.3 inside release 1.1's obstructions* (the layout now released). The GDS sums below are those of the runs that they name, before the partition's TopMetal1 fill margin changed; the current ones are under *Status*.

In one clean checkout of commit a5c6da9 (2026-12-26, 8 threads, an empty HOME and the locked limits beside it), three targets ran in turn, each with `SIGNOFF_FLAGS=--release`, and each exited 0 (`runs/release_1.3.txt`):

- **`make release-1.3` (38 min 24 s): SIGNOFF PASS for `hts_ink_r13` (31 checks, `lock`, `frozen`, the goals and `record` included) and for `sultana_hts_r13` (32 checks)**. Every own check passed. The target rebuilt releases 1.1 and 1.2 byte for byte, as far as release 1.3 needs them.
- **`make signoff` (31 min): SIGNOFF PASS for `hts_ink` (30 checks) and `sultana_hts` (31 checks)**, on release 1.1's layouts: partition DEF `d3ac074280d9322c...`, GDS `6ce3bdfb92c49844...`; top `46f057a2268bf461...`, `cd6ea712c9de8cf1...`.
- **`make eco` (32 min): SIGNOFF PASS for `sultana_hts_eco` (32 checks)**, on release 1.2's top `348b935dad9b35d5...`, `676810f168652f3f...`.
- Release 1.3's sums were those of the working tree below. Later commits change only documents, run records, pictures and `runs/signoff.csv`, whose top power figure was recorded again (48.84 mW).

In the working tree at commit a5c6da9 (2026-12-26, 8 threads), after the partition's figures were recorded, `make release-1.3 SIGNOFF_FLAGS=--release` passed in 29 min 55 s:

- **SIGNOFF PASS for `hts_ink_r13` with the release bars (31 checks passed, `lock`, `frozen`, the goals and `record` included)**. Setup +0.463 ns, hold +0.120 ns, power 10.665 mW, cell area 367,235 um2, against goals of at least +0.25 ns and +0.05 ns, at most 10.77 mW and 372,435 um2. DEF SHA-256 `61038261081f0451...`, GDS `1672e877561bbf53...`.
- **SIGNOFF PASS for `sultana_hts_r13` with the release bars (32 checks passed)**. The top's layout is release 1.2's, with 0 changes in its 19 frozen items, 0 cells added, removed or moved and 0 nets rerouted. Setup +0.938 ns, hold +0.082 ns, power 48.84 mW. GDS `05e4ad418d7b60d4...`.
- Every own check passed. Flat timing in all four placements gives +0.463 ns setup and +0.120 ns hold in and at each partition, and +0.082 ns hold at the top's own paths. Grounded fill leaves the partition +0.333 ns (OpenROAD's timing, +0.389 ns without fill), against the 0.20 ns asked. `make RELEASE=1.3 pin-edge` finds nothing of the partition's GDS outside release 1.1's obstructions and pins, on Metal1 to TopMetal1 over the whole die. `make RELEASE=1.3 compare-lef` finds the header, pins, pin shapes and obstructions the same; the pins' antenna figures differ, since the nets behind them changed. The clock tree's slowest edge is 0.136 ns against 0.150 ns, and the partition's worst input slew at the top is 0.083 ns against 0.12 ns.
- `make handoff RELEASE=1.3` passed in the working tree on the same layouts (1 min 38 s), with the stand-alone constraints' check within 0.1 ps.
- The top's drc with the kit's extra rules passed with no marker on the released merged GDS (`make RELEASE=1.3 drc-extra-sultana_hts`, 81 min, at commit a5c6da9; run record *Top DRC with the extra rules*).

What changed in the partition's flow, each from a cause that a report showed (`flow/hts_ink/release_1.3.tcl`):

- Hold is repaired by the scenes' own slack (`flow/lib/hold.tcl`). With both corners loaded, the router's repair counted 398 endpoints under 80 ps on release 1.1's routed layout, worst -0.390 ns at an SRAM data pin that the fast scene reads at +0.149 ns. The scenes showed 5.
- Port buffers take the size that their input paths need, held at their pins. Drivers of slow nets are sized before the wire repair buffers them. The wire repair may not use the smallest inverters.
- The tag registers stand at the centre of the lane that each feeds, where release 1.1's placement left two of them 1,000 um away, at the pins.
- The ECO round repairs hold to 0.12 ns, since its clock and routing changes move the budgets' reference arrival by 40 ps, and judges setup again after its wire repair. Every repair aims 50 ps past the 0.25 ns goal.
- A last round on the extracted ECO layout (`6_fix`, `flow/hts_ink/slew_fix.tcl`) repairs the nets of the round's own hold cells and the clock gates' output edges.
- The whole partition routes inside release 1.1's obstructions: routing blockages outside them from global route on, no cells under the Metal2 and Metal3 blockages, and in the last round no vias beside the 5 nm steps of the obstructions' edges, where a via pad would stand out of them. The abstract then takes release 1.1's obstructions. The first release 1.3 layout held only the 9.6 um strip of the pin edge, and its abstract's obstructions followed its own routing (`make RELEASE=1.3 FROZEN_OBS=strip` builds it again).
- With the new placement, the clock tree's chain buffers, which drive one other tree buffer each, take the next size down while the edge at their load stays under 0.10 ns. Without this the partition read 10.857 mW against the goal of 10.77 mW.

To build release 1.3, with releases 1.1 and 1.2 as far as it starts from them:

```
make release-1.3 SIGNOFF_FLAGS=--release THREADS=8   # release 1.3: partition, top GDS, sign-off, own checks
make handoff RELEASE=1.3 THREADS=8                   # release 1.3 hand-off into build/r13/handoff
make release-1.3-trials THREADS=8                    # each of release 1.3's first fixes taken back, and a path table
```

## Release 1.2

Release 1.2 adds bit 1 of the top's `STATUS` register, `EGRESS_HELD`, a sticky record that the head-data formatter has held the unit's egress (`out_valid` high, `out_ready` low) since the bit was last cleared by a write of 1 or a core reset. It exists from release 1.2 on (*Interface*, *Top registers*). The change went into release 1.1's routed top as a metal-only ECO on its spare cells, and the partition is release 1.1's. From a clean checkout of commit 647341c, `make eco SIGNOFF_FLAGS=--release THREADS=8` gave **SIGNOFF PASS for `sultana_hts_eco` with the release bars (32 checks passed, `frozen` included)**, the partition's SIGNOFF PASS again, and every own check passed on the ECO's top, in 32 minutes after release 1.1's run (2026-12-26). `make handoff RELEASE=1.2` then passed. The verdict lines are in `runs/release_1.2.txt`, and the run record is *Release 1.2: EGRESS_HELD by a metal-only ECO*. The ECO's top DEF has the SHA-256 sum `348b935dad9b35d5...` and its GDS `676810f168652f3f...`.

- **How.** The RTL, model and testbench changes are patches in `eco/egress_held`, applied to copies in `build/eco/src`. The patched RTL is synthesized on its own for equivalence. `scripts/net_functions.py` finds the nets of the routed top that already carry each function that the change joins. `flow/sultana_hts/spare_eco.tcl` then maps the flag onto spares on release 1.1's final database, rewires their pins, reroutes the changed nets incrementally, and the GDS step fills the metal again.
- **Spares used.** Eight cells, chosen by the distance to the nets that they join, weighed by each net's setup slack and transition margin. Cluster `spare_spine_2` gives the flip-flop, a `buf_4` for the address decode, `nand2_2`, `inv_2`, `nor2_2` and `o21ai_1` for the next state, and the `mux2_2` into read data bit 1. `spare_spine_7` gives the second `mux2_2`. The flip-flop joins scan chain 0, which grows to 3,360 flip-flops.
- **Frozen.** No cell added, removed, moved or resized. Base layers, pins, pin order and outline are unchanged, and 25 nets were rerouted.
- **Timing.** The top's worst setup is +0.938 ns and hold +0.082 ns (release 1.1: +0.949 and +0.082 ns). Flat timing closes in all four placements.
- **Build.** `make eco` is `make signoff RELEASE=1.2`: both levels to GDS as release 1.1, the ECO, the sign-off of the partition and of the ECO's top, and the own checks with the change's mutants and model tests. `make handoff RELEASE=1.2` delivers the ECO's top. The flow itself always builds release 1.1.

![The ECO's spares (green) and the nets on their pins (yellow) in the spine, west of the top's register logic](doc/pictures/eco_egress_held.png)

`make eco-picture` draws this picture from the ECO's DEF.

## Release 1.1

Release 1.1 adds spare cells, metal fill to the kit's density rules, a transition limit on data nets with the partitions' input slew in their budget, and stand-alone hand-off constraints, on the RTL and testbench of release 1.0. `make signoff SIGNOFF_FLAGS=--release THREADS=8` from a clean checkout of commit 647341c rebuilt both levels to filled GDS in 34 minutes, byte for byte the layouts of the first cut at ec00ee7, and gave **SIGNOFF PASS for `hts_ink` (30 checks passed) and for `sultana_hts` (31 checks passed)** with the release bars (2026-12-26). The own checks passed in the same run, and `make handoff` in the same checkout. The verdict lines are in `runs/release_1.1.txt`, and `runs/signoff.csv` holds the figures recorded on these layouts.

What changed since the first cut at ec00ee7, where the top failed `drc` on the kit's density windows:

- The kit's density rules run on the partition, a filled rectangle, and not on the top. Their 800 um windows reach into the formatter's notch, which the deck counts as empty on the unit's GDS alone, so they are left to the chip. `make density-windows` stands in at the top, and the integration notes give, per layer, the notch density that the chip's fill must reach in each shared window (13.8 to 24.4%, `make notch-share`).
- The strict antenna check is withdrawn. Antennas are judged by the sign-off command, and the rewritten deck had found no marker (run record *Strict antenna check of the top*).
- The six M5.d markers of the top's run with the kit's extra rules are Via4 pads of partition wires that the command's black box copied without their wires. Clips of the merged GDS pass M5.d there (run record *Top DRC with the extra rules*).
- The partition's setup margin fell from +0.145 to +0.113 ns in the ECO round's hold repair, which runs in a two-corner session and repairs hold misses that neither corner alone shows. Before that round, release 1.1 was 0.243 ns ahead of release 1.0 (run record *Partition setup margin with spares and held port buffers*). It was left as it is, since no fix leaves the other figures in place.

What release 1.1 changed since release 1.0:

- Spare cells. 16 clusters of 13 cells along the partition's band (208 spares, 1.4% of its cells) and 21 clusters at the top through the spine, the ingress block, the band, the strip and the channel (182 spares), with tied inputs and open outputs, placed after the timing-driven placement and kept out of the chains and of timing repair. The floorplan check counts them per region and holds every register within 250 um of one (163 um in the partition and 207 um at the top). *Floorplan*, *Spare cells*.
- Metal fill. A fill step after stream-out fills both levels' GDS to the kit's global density ranges. The chip's TopMetal2 straps now repeat every 64.89 um, so that they cross every partition at the same height and each partition fills TopMetal2 between them. Every other row of the top's strip takes decap before detailed routing (8,013 cells, about 284 pF). `make fill-cost` measures what the fill costs in timing. Run record *Metal fill to the kit's density rules*.
- Data transition. Every net at both levels is held to 0.75 ns, repeaters stand at most 800 um apart and no weaker than `sg13g2_buf_4`, a `sg13g2_buf_4` stands beside every partition pin, and port buffers are held beside their pins. The ECO stage keeps the antenna diode already on a partition pin's net, so no output net runs to a second one. *Timing constraints*, *Data transition*, and run record *Data transition and the partitions' pins*.
- Hand-off constraints. `make handoff` writes each level's SDC for each mode and corner with every port delay counted from the clock edge at the port, and times both levels on the delivered files alone against the project's constraints (run record *Stand-alone hand-off constraints*).

To rebuild either release and its views from a clean checkout:

```
make signoff SIGNOFF_FLAGS=--release THREADS=8   # release 1.1: both levels to GDS, sign-off, own checks
make handoff                                     # release 1.1 views and constraints into build/handoff
make eco SIGNOFF_FLAGS=--release THREADS=8       # release 1.2: the ECO, its sign-off and own checks
make handoff RELEASE=1.2                         # release 1.2 hand-off into build/eco/handoff
```

## Targets and results

Figures are from the whole sign-off runs with the release bars and from the own checks on the same layouts (`runs/release_1.1.txt` to `runs/release_1.4.txt`, `runs/signoff.csv`), unless the row says otherwise. The 127.5 MHz column gives release 1.3, with releases 1.1 and 1.2 where they differ; the 140 MHz column gives release 1.4.

| Target | Specification | 127.5 MHz (releases 1.1 to 1.3) | 140 MHz (release 1.4) | Run |
|---|---|---|---|---|
| Core clock, setup at slow, 1.08 V, 125 C, 5% OCV, 235 ps | 7.84 ns or 7.14 ns, slack >= 0 | partition +0.463 ns (1.3), +0.113 ns (1.1, 1.2); top +0.938 ns (1.2, 1.3), +0.949 ns (1.1) | partition +0.209 ns; top +0.518 ns | sign-off, each level |
| Hold at fast, 50 ps uncertainty | slack >= 0 | partition +0.120 ns (1.3), +0.083 ns (1.1, 1.2); top +0.082 ns | partition +0.053 ns (goal +0.05 ns); top +0.082 ns | sign-off, each level |
| Ring clock and scan shift | 25 MHz, ring asynchronous to the core | 40 ns clocks in both SDCs, setup +3.150 ns (partition, shift, slow, 1.1) | the same clocks, setup +3.151 ns (partition, shift, slow) | sign-off, each level |
| Modes, scan and clock gating | func and shift, full scan and clock gating in every partition | 5 chains per level pass a 256-bit flush; from 1.2 top chain 0 holds 3,360 flip-flops, the flag included | the same | `make scan-flush` |
| One netlist and constraint set in all four contexts | setup and hold met | flat setup +0.463 ns and hold +0.120 ns in and at each placement, +0.082 ns hold at the top's own paths, reset release +2.627 ns (1.3); +0.204 ns, +0.082 ns, +2.300 ns (1.1, 1.2); with grounded fill +0.333 ns (1.3), +0.147 ns (1.1) | flat setup +0.222 ns, hold +0.082 ns, reset release +1.706 ns at 7.14 ns in all four placements; worst input into `u_ink_k` +0.910 ns; budget set covers every placement | `make flat-timing`, `make fill-cost` |
| Data transition | none set; 0.75 ns derived | no data pin over 0.75 ns at any corner or mode (worst 0.739 ns at slow, 1.1) | the same limit, sign-off electrical passes | sign-off electrical, each level |
| Partition input slew and output load | 0.12 ns and 20 fF (budget) | inputs 0.083 ns worst (1.3), 0.117 ns (`u_ink_c/ring_in_data[3]`, 1.1 and 1.2); outputs 14.2 fF worst (`u_ink_c/out_valid`) | inputs 0.097 ns (`u_ink_c/ring_in_data[4]`); outputs 14.2 fF | `make partition-input-slew` |
| Contone ingress | 3.5 ns input delay, 3.5 ns on ready (45%) | 3.528 ns in the top's SDC, sdc check passes | 3.213 ns (45% of 7.14 ns, the locked limits); the top's own paths would keep +0.740 ns at 3.528 ns | sign-off, top |
| Drop-code egress | 3.1 ns output delay, 3.1 ns on ready (40%) | 3.136 ns in the top's SDC, sdc check passes | 2.856 ns (40%); the top's own paths would keep +0.238 ns at 3.136 ns | sign-off, top |
| Ring | 20 ns input and output delay | in the top's SDC, sdc check passes | the same | sign-off, top |
| Throughput | 1 pixel per lane per ink per clock | 1.000 | 1.000 at 7.14 ns | bench `workload` |
| Latency, ingress to egress | at most 14 cycles | 9 | 9 | bench `workload` |
| Utilization at RTL freeze | 62% partition, 68% top logic | 61.9%, 68.4% | 62.5% of the partition's free area by the synthesized cells (release 1.1's netlist and outline) | floorplan check |
| Plain channel between partitions | at most 40 um | 39.84 um | the same top | floorplan check |
| Outline | at most 7.0 mm2, L around the notch | L of 5.353 mm2, bounding box 5217.60 x 1474.20 um, partition 1625.28 x 687.96 um | the same | floorplan check, sign-off goals |
| Static IR drop | 3% per rail, shared 2.0% partition and 1.0% top | partition 0.141%, top 0.095% (1.1) | partition 0.139%, top 0.104% | sign-off, each level |
| Clock-tree slew on the final layout | 150 ps at every tree pin, corner and mode | partition 0.136 ns (1.3), 0.140 ns (1.1), top 0.140 ns (slow) | partition 0.139 ns, top 0.140 ns (slow) | `make clock-slew` |
| DRC, LVS | clean, no waiver | 0 markers at both levels; the kit's density rules at the partition only (next rows); the top's extra rules in separate runs (open items); LVS clean; the kit's fill rules where the levels meet: 0 markers | 0 markers at both levels, LVS clean; fill rules where the levels meet: 0 markers | sign-off, each level; `make assembled-drc` |
| Density, global | the kit's ranges | every layer inside them at both levels (partition Metal2 35.08%, TopMetal1 28.46%, TopMetal2 26.2%, 1.1) | the kit's rules pass in the partition's sign-off | fill step, sign-off drc of the partition |
| Density, 800 um windows | the kit's ranges | partition: the kit's rules run in its sign-off and pass; top: not run by the kit's rules, because its windows reach into the notch that only the chip fills; `make density-windows` over each window's part inside the L: Activ 29.5 to 37.5%, Metal1 to Metal5 31.4 to 62.4%, 234 windows (1.1) | partition: the kit's rules pass; top: `make density-windows` passes, 234 windows | sign-off drc of the partition, `make density-windows`, `make notch-share` |
| Timing cost of fill | margin kept; 1.3's partition at least +0.20 ns; 1.4 at least 0 ns | grounded fill: partition +0.389 to +0.333 ns (1.3), +0.114 to +0.048 ns (1.1); top +0.937 to +0.742 ns (1.3), +0.951 to +0.836 ns (1.1) | partition +0.210 to +0.187 ns, top +0.517 to +0.325 ns | `make fill-cost` |
| Mutants | 26 of 30 and 14 of 20 | 27/30 and 20/20 at both levels and in 1.2's top; the 18 hand-written mutants of the ECO's lines all caught | 27/30 and 20/20 at both levels, on release 1.2's bench at 7.14 ns | sign-off, each level, `make eco-mutants` |
| Coverage | 90% of lines and branches | 100% at both levels | passes at both levels | sign-off, each level |
| Power, typical | none set; goals 10.77 mW (1.3) and 11.8 mW (1.4) for the partition | 48.8 mW for the unit and 10.665 mW a partition (1.3); 49.3 mW and 10.8 mW (1.1) | 51.3 mW for the unit, 11.187 mW a partition | sign-off, each level |
| Cells | planned 69,935 at `LANES` = 4 | 67,620 logic cells over both levels (4 x 14,794 + 8,444), besides spares, pin buffers and repeaters | the same netlists | sign-off |
| Release 1.2 ECO | metal only: no cell added, removed or moved; base layers, pins, pin order and outline frozen | 0, 0, 0 cells; 0 changes in each frozen item; 25 nets rerouted; 8 spares used | the same top | sign-off of 1.2's top, `frozen` and goals |
| Partition of release 1.3 or 1.4 | ports, pins, pin order and outline of release 1.1; 1.3: setup at least +0.25 ns, hold +0.05 ns, power at most 10.77 mW, area 372,435 um2; 1.4: hold at least +0.05 ns, power at most 11.8 mW, area 391,000 um2 | +0.463 ns, +0.120 ns, 10.665 mW, 367,235 um2; 0 changes in each frozen item; 655 hold cells | +0.209 ns, +0.053 ns, 11.187 mW, 370,803 um2; 0 changes in each frozen item; 422 hold cells | sign-off of the partition, `frozen` and goals |
| Top of release 1.3 or 1.4 | release 1.2's layout, every routing layer frozen, 0 cells added, removed or moved, 0 nets rerouted | 0 changes in each of the 19 frozen items, 0 on each goal | the same | sign-off of the top, `frozen` and goals |
| Abstract of release 1.3 or 1.4 | pins and obstructions of release 1.1 | header, 131 pins and their shapes and the obstructions the same, the pins' antenna figures differ; no shape of the partition's GDS outside release 1.1's obstructions and pins | the same | `make compare-lef`, `make pin-edge` |

## Running

```
make flow          # both levels to GDS: synthesis, floorplan, placement, clock tree, routing, ECO
make ci            # what CI runs (.ci/run): model and lane tests, function checks, flow, checks, the ECO,
                   # and the 140 MHz grade's partition with its function checks and equivalence
make signoff       # every level from a clean checkout to GDS, the sign-off command, own checks
make eco           # release 1.2: make signoff RELEASE=1.2, with the ECO on the spare cells
make release-1.3   # release 1.3: releases 1.1 and 1.2 as far as needed, then release 1.3's sign-off and own checks
make release-1.4   # release 1.4, the 140 MHz grade, the same way
make handoff       # both levels' GDS, netlists, SPEF, SDC, LEF, Liberty, pin order, budgets, flat reports
make own-checks    # the project's own checks on the built layouts, among them flat timing, density windows,
                   # fill cost and the kit's fill rules where the levels meet (about 15 minutes at 8
                   # threads, and 4 to 6 more for the fill rules)
```

`make ci` is the test command. The build goes to `build/`, and every stage reruns only when the content of its inputs changes. The project needs the installed `signoff` command, which is the sign-off of record; only its verdict SIGNOFF PASS counts as signed off. The tools that run each step, and their versions, are in `tools/README.rst`. The *Integration notes* in `doc/` describe the hand-off for the team that places the unit.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, as frozen for release 1.1 |
| `tb/` | self-checking top-level testbench, ten runs |
| `eco/` | release 1.2's changes to the RTL, the model and the testbench, as patches |
| `model/` | Python reference model |
| `tests/` | model tests, vector cases, partition lane comparison, tests of the project's checks |
| `constraints/` | SDC per level and mode at 127.5 MHz and for the 140 MHz grade (`*_140.*.sdc`), and the partition's first budget set |
| `flow/` | floorplan, power grid, clock, routing and ECO scripts per level, views, checks and flat timing |
| `signoff/` | sign-off configurations (the top's ECO, release 1.3 and the 140 MHz grade have their own), the locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, constraints, budgets, floorplan, integration notes, design review, pictures |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/` | tool commands, synthesis script, hooks and log excerpts |

## Open items

`signoff/pending` holds one row, `sultana_hts/assembled-drc`: the top's sign-off takes each partition as a black box and applies none of the kit's fill rules to its fill, and `make assembled-drc` stands in (*Fill where the levels meet*). These also stand open or were noticed and left:

- Release 1.3's abstract carries release 1.1's obstructions, which cover more than its own routing (on Metal5, 611,044 um2 of obstructions where the abstract that the flow writes from its own routing lists 507,576 um2, all of it inside release 1.1's). A later top would therefore route around release 1.1's partition. The router counts no fault against a routing blockage and leaves wires over one in place, so `make RELEASE=1.3 pin-edge` is what shows the layout inside the obstructions; the release's route left nothing outside, and four of the trials did (run record *Release 1.3 inside release 1.1's obstructions*).
- Release 1.3's clock chain sizing widened the spread of the partition's register clock arrivals in the flow's report from 0.264 to 0.405 ns at the slow corner. Release 1.4's spread report traced the same effect at 7.14 ns (0.288 against 0.510 ns, by branch), and release 1.4 leaves the sizing out; release 1.3 keeps it, since it closes with it and its power goal needs it.
- Release 1.4's registers come 0.54 ns later from the partition's `clk` pin than release 1.3's at the slow corner, where the two root buffers account for 0.26 ns. The rest comes with the tree built for the grade's placement and was not traced. The budget set covers it in every placement.
- Release 1.4's partition holds +0.053 ns at sign-off against its hold goal of +0.05 ns, at input pins whose budget of -0.20 ns the top exceeds by over 0.4 ns in flat timing.
- The plan took the paths into the SRAMs' input pins to have 5 ns to spare. In release 1.4 the address, computed in the cycle before the read, keeps +0.58 ns with the bank clock lead, so it is the address that bounds the lead.
- Release 1.4's top budgets are the locked shares of the period (3.213 and 2.856 ns); a neighbor that keeps the requirements' 3.5 and 3.1 ns at 140 MHz would leave the top's own paths +0.740 and +0.238 ns. The integration notes say so.
- Release 1.4's fixes ran once each, on working-tree variants up to commit 8058d6f; only the release and the chain sizing trial can be built again.
- Release 1.3's worst setup paths are bank 0's read data into its capture registers (+0.463 ns), then the rest of that bank's. The first release 1.3 layout's worst, tone slopes from contone registers away from their lanes, now keep more; placing the contone registers at their lanes was not tried.
- The trials of release 1.3's fixes ran once each, before the last round's clock gate step and on the first release 1.3 layout, and the spread of the figures over small changes of placement was not measured. Two fixes, port buffer sizing and the 0.30 ns setup margin, cost 33 and 12 ps of setup at sign-off on that layout and were kept. `make release-1.3-trials` now builds its trials inside release 1.1's obstructions, and that table was not made again. The trials of the obstructions also ran once each.
- The router puts the hold cells where it chooses, sometimes far from their endpoints, and the last round repairs the slow nets that this leaves. Two runs that placed them at their endpoints lost setup and were not kept.
- The kit's density rules are not run on the top. Windows that reach into the notch pass once the chip fills it to the kit's 25%, and the integration notes give the notch density each shared window needs.
- In releases 1.1 and 1.2 the partitions' `ring_in_data[3]` and `[4]` carry 42 to 48 fF in the timing views, because the partition's hold repair put a delay cell on their port nets. The top's drivers give them 0.117 ns, inside the budget's 0.12 ns. In release 1.3 the worst partition input is at 0.082 ns.
- The timing cost of fill was measured with the fill grounded, an upper bound for floating fill: 0.066 ns inside the partition and 0.115 ns at the top at the slow corner (release 1.1). The hand-off parasitics leave fill out.
- Release 1.2's flag joins the existing inverse of the egress hold, which also gates the egress entries' clock gates. That path is now the top's worst, at +0.938 ns.
- The sign-off's timer takes the transition of an arc from a tied gate input as the pin's least transition, and the project's flat timing does not. An ECO mapping with tied inputs failed the own flat correlation check by 6 ps, so the ECO ties no gate input.
- The drop-code pins stand 0.21 um inside the notch edge, where the top's floorplan puts them.
- The top's timing models see the partitions through the partitions' own models.
- The top's sign-off runs leave out the kit's extra DRC rules, as a release does above 10,000 cells. A drc run with them passed on the release 1.1 GDS in 80 minutes, and its six M5.d markers are clean in the merged GDS. On release 1.3's merged GDS, whose top is release 1.2's, it passed with no marker three times: before the first layout's last clock gate step (88 min), on the first layout's final GDS (82 min), and on the released GDS held inside release 1.1's obstructions (81 min; run record *Top DRC with the extra rules*). On release 1.4's merged GDS it passed in 92 minutes with one M5.d marker, which the command counts with the partition's black box.
- The IR figures are static drops with ideal supplies on the pin shapes. Power rests on the workload run without cell delays. The typical corner is not timed flat.
- The locked limits plan 48,000 cells for the partition and 34,000 for the top, twice the requirements' estimates of 24,000 and 17,000. Nothing fails on it, and the limits were left as locked.
- Six mutants survive because no legal stimulus shows them (run record *Mutant check: closing the survivors*).
