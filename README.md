# Sultana-HTS screening unit

Sultana-HTS screens cyan, magenta, yellow and black contone for a 1200 dpi print bar. In every cycle of a 127.5 MHz core clock it takes four pixels per ink, maps each through a tone curve, compares it with six thresholds from a Holladay brick and hands a 3-bit drop size per pixel to the head-data formatter. It is built in IHP SG13G2 as one top level, `sultana_hts`, an L around the formatter's notch, with four placements of one hardened partition, `hts_ink`, each holding four 512 x 64 threshold SRAMs.

![Floorplan of the routed top: u_ink_c and u_ink_m in the west arm, u_ink_y and u_ink_k in the south arm, the spine between the arms, the notch at the northeast](doc/pictures/sultana_hts_small.png)

The picture is the routed top after its ECO round, with its logic cells coloured by region and the routing and supply grid left out. `make floorplan-pictures` draws it together with the larger pictures in the floorplan notes.

## Status: release 1.0

**Release 1.0 is signed off at both levels.** `make signoff SIGNOFF_FLAGS=--release THREADS=8` from a clean checkout of commit bf1594f rebuilt both levels to GDS, their ECO rounds included, and gave SIGNOFF PASS with the release bars for `hts_ink` (30 checks passed) and `sultana_hts` (31 passed). Every own check of the project passed in the same run: scan flush of all chains, the four-state check, flat timing and its correlation with sign-off, the floorplan rules, read capture, clock-tree slew and the views against their layouts. The run took 22 minutes (2026-12-25), and `make handoff` after it gave every view of both levels in 14 s. The verdict lines are in `runs/release_1.0.txt`. The figures below are from commit bf1594f; later commits change documents, records and CI only. As a release run does above 10,000 cells, the top's sign-off leaves out the kit's extra DRC rules. A separate run with them on the final GDS passed, as the table says.

Closed in this release: the outline goals of the locked limits, clock-tree slew on the final layout at every corner and mode (the partition's tree now has a balanced buffer stage on each long upper net), the partitions' reset pins at the top (their release is timed, and the flow's check now counts them as constrained), a dangling clock buffer of the top, hold widened by an ECO round at both levels, flat timing correlated with sign-off and read on the sign-off's own parasitics, the exact `in_ready` edge after each reset, the data bytes of a late ring read, the views of both levels held to their layouts, and both budget sets in the hand-off. `signoff/pending` is empty.

To rebuild release 1.0 and its views from a clean checkout:

```
make signoff SIGNOFF_FLAGS=--release THREADS=8   # both levels to GDS, sign-off, own checks
make handoff                                     # views of both levels into build/handoff
```

## Targets and results

Figures are from the whole sign-off runs on the layouts of commit bf1594f (`runs/signoff_hts_ink.txt`, `runs/signoff_sultana_hts.txt`, `runs/signoff.csv`) and from `make own-checks` on the same layouts, unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow, 1.08 V, 125 C, 5% OCV, 235 ps | 7.84 ns, slack >= 0 | partition +0.145 ns, top +0.568 ns | sign-off, each level |
| Hold at fast, 50 ps uncertainty | slack >= 0 | partition +0.070 ns, top +0.104 ns | sign-off, each level |
| Ring clock and scan shift | 25 MHz, ring asynchronous to the core | 40 ns clocks in both SDCs, setup +2.340 ns (partition, shift, slow) | sign-off, each level |
| Modes, scan and clock gating | func and shift, full scan and clock gating in every partition | 5 chains per level pass a 256-bit flush; 136 clock gates in each partition, 70 at the top | `make scan-flush`, sign-off structure |
| One netlist and constraint set in all four contexts | setup and hold met | flat setup +0.180 ns, hold +0.104 ns, TNS 0 in every context, mode and corner | `make flat-timing` |
| Flat timing with extracted parasitics, rebudgeted once | closes on the second set | both sets in `constraints/`, flat on sign-off parasitics within 10 ps of sign-off | `make flat-timing flat-correlation` |
| Contone ingress | 3.5 ns input delay, 3.5 ns on ready | in the top's SDC, sdc check passes | sign-off, top |
| Drop-code egress | 3.1 ns output delay, 3.1 ns on ready | in the top's SDC, sdc check passes | sign-off, top |
| Ring | 20 ns input and output delay | in the top's SDC, sdc check passes | sign-off, top |
| Throughput | 1 pixel per lane per ink per clock | 1.000 | bench `workload` |
| Latency, ingress to egress | at most 14 cycles | 9 | bench `workload` |
| Utilization at RTL freeze | 62% partition, 68% top logic | 61.9%, 68.4% | floorplan check |
| Plain channel between partitions | at most 40 um | 39.84 um | floorplan check |
| Outline | at most 7.0 mm2, L around the notch | L of 5.353 mm2, bounding box 5217.60 x 1474.20 um (locked goal 7,691,800 um2), partition 1625.28 x 687.96 um (goal 1,118,200 um2) | floorplan check, sign-off goals |
| Static IR drop | 3% per rail, shared 2.0% partition and 1.0% top | partition 0.133%, top 0.070% | sign-off, each level |
| Clock-tree slew on the final layout | 150 ps at every tree pin, corner and mode | partition 0.146 ns, top 0.138 ns (slow) | `make clock-slew` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide, over 50 um | met on all 48 lines | floorplan check |
| DRC, LVS | clean, no waiver | 0 markers and clean at both levels | sign-off, each level |
| Top DRC with the kit's extra rules | clean | 0 violations on the top's own wiring, straps and fill in 2 h 38 min, partitions as black boxes from their own passing runs | `make drc-extra-sultana_hts` |
| Mutants | 26 of 30 and 14 of 20 | 27/30 and 20/20 at both levels | sign-off, each level |
| Coverage | 90% of lines and branches | 100% at both levels | sign-off, each level |
| Power at 7.84 ns, typical | none set | 47.3 mW for the unit, 10.5 mW a partition | sign-off, each level |
| Cells | planned 69,935 at `LANES` = 4 (specification, from the first synthesis; the requirements estimated 113,000) | 67,612 over both levels (4 x 14,794 + 8,436 logic cells) | sign-off, top |

## Running

```
make flow          # both levels to GDS: synthesis, floorplan, placement, clock tree, routing, ECO
make ci            # what CI runs (.ci/run): model and lane tests, function checks, flow, checks
make signoff       # every level from a clean checkout to GDS, the sign-off command, own checks
make handoff       # both levels' GDS, netlists, SPEF, SDC, LEF, Liberty, pin order, budgets, flat reports
```

`make ci` is the test command. The build goes to `build/`, and every stage reruns only when the content of its inputs changes. The project needs the installed `signoff` command, which is the sign-off of record; only its verdict SIGNOFF PASS counts as signed off. The tools that run each step, and their versions, are in `tools/README.rst`. The *Integration notes* in `doc/` describe the hand-off for the team that places the unit.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench, ten runs |
| `model/` | Python reference model |
| `tests/` | model tests, vector cases, partition lane comparison, tests of the project's checks |
| `constraints/` | SDC per level and mode, and the partition's first budget set |
| `flow/` | floorplan, power grid, clock, routing and ECO scripts per level, views, checks and flat timing |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, constraints, budgets, floorplan, integration notes, design review, pictures |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/` | tool commands, synthesis script, hooks and log excerpts |

## Open items

- The top's sign-off runs leave out the kit's extra DRC rules, as a release does above 10,000 cells. A run with them on the final GDS passed in 2 h 38 min (run record *Top DRC with the extra rules*), so it stays out of `make signoff`. The kit's density rules were not run.
- The partition's setup margin is +0.145 ns at sign-off, down from +0.311 ns before its clock tree got the stages that hold the 150 ps slew limit. The margin is spent on its ports (`scan_in[2]` and the contone inputs against their budgets), not inside it, where flat timing reads +0.180 ns.
- In the flat design `u_ink_k`'s inputs need 5.132 ns of the partition's 5.0 ns input budget, and two placements' outputs reach a minimum of -0.131 and -0.113 ns against -0.1 ns. Slack through those pins stays positive (+0.562 ns setup, +0.955 and +1.199 ns hold), so no third budget set was made. *Partition budgets* gives the table.
- The drop-code pins stand 0.21 um inside the notch edge, where the top's floorplan puts them. The abstract shows them there, and chip integration must reach that far into the outline.
- The hand-off SDC files source the sign-off command's `sdc.tcl` for the mean clock arrival. A chip flow without it must give each port delay its own reference.
- The top's timing models see the partitions through the partitions' own models. Arcs that end or start at a partition pin are estimates to about 20 ps.
- The IR figures are static drops with ideal supplies on the pin shapes. No package or bump model was given.
- Latency and throughput are the bench's figures at the RTL. Power rests on the workload run without cell delays.
- The locked limits plan 48,000 cells for the partition and 34,000 for the top, twice the requirements' estimates of 24,000 and 17,000. Nothing fails on it, and the limits were left as locked.
- Six mutants survive because no legal stimulus shows them (run record *Mutant check: closing the survivors*).
- The partition's band keeps 10% of its east-west wires free at its fullest cut (run record *Routing congestion after detailed routing*), so a change that adds wires there may not route clean.
- The typical corner is not timed flat, and the clock slew check reads the flow's extraction, not the sign-off's.
