# Sultana-HTS screening unit

Sultana-HTS screens cyan, magenta, yellow and black contone for a 1200 dpi print bar. In every cycle of a 127.5 MHz core clock it takes four pixels per ink, maps each through a tone curve, compares it with six thresholds from a Holladay brick and hands a 3-bit drop size per pixel to the head-data formatter. It is built in IHP SG13G2 as one top level, `sultana_hts`, an L around the formatter's notch, with four placements of one hardened partition, `hts_ink`, each holding four 512 x 64 threshold SRAMs.

![Floorplan of the routed top: u_ink_c and u_ink_m in the west arm, u_ink_y and u_ink_k in the south arm, the spine between the arms, the notch at the northeast](doc/pictures/sultana_hts_small.png)

The picture is the routed top after its ECO round, with its logic cells coloured by region and the routing and supply grid left out. `make floorplan-pictures` draws it together with the larger pictures in the floorplan notes.

## Status: release 1.1

Release 1.1 adds spare cells, metal fill to the kit's density rules, a transition limit on data nets with the partitions' input slew in their budget, and stand-alone hand-off constraints, on the RTL and testbench of release 1.0. `make signoff SIGNOFF_FLAGS=--release THREADS=8` from a clean checkout of commit ec00ee7 rebuilt both levels to filled GDS in 45 minutes (2026-12-26). **The partition is signed off**: SIGNOFF PASS for `hts_ink` with the release bars and the density rules (30 checks passed). **The top is not**: `sultana_hts` passed 30 checks and failed only `drc`, on the kit's 800 um density windows that reach into the formatter's notch. The kit's deck counts the notch as empty; its own report gives every one of these windows a gap of 0.000 over its part inside the L. They stand in `signoff/pending` as `tool:` rows, which a release run counts as failures (see *Open items*). The project's own checks and `make handoff` then passed in the same checkout. The verdict lines are in `runs/release_1.1.txt`, and `runs/signoff.csv` holds the figures recorded on these layouts.

What changed since release 1.0:

- Spare cells. 16 clusters of 13 cells along the partition's band (208 spares, 1.4% of its cells) and 21 clusters at the top through the spine, the ingress block, the band, the strip and the channel (182 spares), with tied inputs and open outputs, placed after the timing-driven placement and kept out of the chains and of timing repair. The floorplan check counts them per region and holds every register within 250 um of one (163 um in the partition and 207 um at the top). *Floorplan*, *Spare cells*.
- Metal fill. A fill step after stream-out fills both levels' GDS to the kit's global density ranges, and both sign-off configurations run the density rules. The chip's TopMetal2 straps now repeat every 64.89 um, so that they cross every partition at the same height and each partition fills TopMetal2 between them. Every other row of the top's strip takes decap before detailed routing (8,013 cells, about 284 pF), which lifts the Activ of the windows along the notch edge from 21.8% to 29.5% over their part inside the L. `make density-windows` judges every window over its part inside the L, and `make fill-cost` measures what the fill costs in timing. Run record *Metal fill to the kit's density rules*.
- Data transition. Every net at both levels is held to 0.75 ns, repeaters stand at most 800 um apart and no weaker than `sg13g2_buf_4`, a `sg13g2_buf_4` stands beside every partition pin, and port buffers are held beside their pins. The ECO stage keeps the antenna diode already on a partition pin's net, so no output net runs to a second one. The top's worst data transition fell from 2.09 ns to 0.74 ns, its partition input pins from 1.50 ns to 0.117 ns, and no partition output carries more than 14.2 fF. *Timing constraints*, *Data transition*, and run record *Data transition and the partitions' pins*.
- Hand-off constraints. `make handoff` writes each level's SDC for each mode and corner with every port delay counted from the clock edge at the port, and times both levels on the delivered files alone against the project's constraints (run record *Stand-alone hand-off constraints*).
- The clock slew check reads the sign-off's parasitics, `make clock-insertion` reports the unit's clock insertion for the integration notes, and `make antenna-strict` runs a stricter copy of the kit's antenna deck on the top's GDS (run record *Strict antenna check of the top*).

To rebuild release 1.1 and its views from a clean checkout:

```
make signoff SIGNOFF_FLAGS=--release THREADS=8   # both levels to GDS, sign-off, own checks
make handoff                                     # views and stand-alone constraints into build/handoff
```

## Targets and results

Figures are from the whole sign-off runs on the release 1.1 layouts (`runs/release_1.1.txt`, `runs/signoff.csv`) and from `make own-checks` on the same layouts, unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow, 1.08 V, 125 C, 5% OCV, 235 ps | 7.84 ns, slack >= 0 | partition +0.113 ns, top +0.949 ns | sign-off, each level |
| Hold at fast, 50 ps uncertainty | slack >= 0 | partition +0.083 ns, top +0.082 ns | sign-off, each level |
| Ring clock and scan shift | 25 MHz, ring asynchronous to the core | 40 ns clocks in both SDCs, setup +3.150 ns (partition, shift, slow) | sign-off, each level |
| Modes, scan and clock gating | func and shift, full scan and clock gating in every partition | 5 chains per level pass a 256-bit flush | `make scan-flush` |
| One netlist and constraint set in all four contexts | setup and hold met | flat setup +0.204 ns, hold +0.082 ns, reset release +2.300 ns, TNS 0; with grounded fill +0.147 ns and +0.082 ns | `make flat-timing`, `make fill-cost` |
| Data transition | none set; 0.75 ns derived | no data pin over 0.75 ns at any corner or mode (worst 0.739 ns at slow) | sign-off electrical, each level |
| Partition input slew and output load | 0.12 ns and 20 fF (budget) | inputs 0.117 ns worst (`u_ink_c/ring_in_data[3]`), outputs 14.2 fF worst (`u_ink_c/out_valid`) | `make partition-input-slew` |
| Contone ingress | 3.5 ns input delay, 3.5 ns on ready | in the top's SDC, sdc check passes | sign-off, top |
| Drop-code egress | 3.1 ns output delay, 3.1 ns on ready | in the top's SDC, sdc check passes | sign-off, top |
| Ring | 20 ns input and output delay | in the top's SDC, sdc check passes | sign-off, top |
| Throughput | 1 pixel per lane per ink per clock | 1.000 | bench `workload` |
| Latency, ingress to egress | at most 14 cycles | 9 | bench `workload` |
| Utilization at RTL freeze | 62% partition, 68% top logic | 61.9%, 68.4% | floorplan check |
| Plain channel between partitions | at most 40 um | 39.84 um | floorplan check |
| Outline | at most 7.0 mm2, L around the notch | L of 5.353 mm2, bounding box 5217.60 x 1474.20 um, partition 1625.28 x 687.96 um | floorplan check, sign-off goals |
| Static IR drop | 3% per rail, shared 2.0% partition and 1.0% top | partition 0.141%, top 0.095% | sign-off, each level |
| Clock-tree slew on the final layout | 150 ps at every tree pin, corner and mode | partition 0.140 ns, top 0.140 ns (slow), on the sign-off's parasitics | `make clock-slew` |
| DRC, LVS | clean, no waiver | partition 0 markers with the density rules; top: the kit's 800 um density windows that reach into the notch fail (listed as open, each at a gap of 0.000 over its part inside the L), otherwise 0 markers; LVS clean at both levels | sign-off, each level |
| Density, global | the kit's ranges | every layer inside them at both levels (partition Metal2 35.08%, TopMetal2 26.2%) | fill step, sign-off drc |
| Density, 800 um windows over the L | the kit's ranges | Activ 29.5 to 37.5%, Metal1 to Metal5 31.4 to 62.4% over each window's part inside the L, 234 windows | `make density-windows` |
| Timing cost of fill | margin kept | grounded fill: partition setup +0.114 to +0.051 ns, top +0.951 to +0.836 ns at slow, hold within 2 ps | `make fill-cost` |
| Mutants | 26 of 30 and 14 of 20 | 27/30 and 20/20 at both levels | sign-off, each level |
| Coverage | 90% of lines and branches | 100% at both levels | sign-off, each level |
| Power at 7.84 ns, typical | none set | 49.3 mW for the unit, 10.8 mW a partition | sign-off, each level |
| Cells | planned 69,935 at `LANES` = 4 | 67,620 logic cells over both levels (4 x 14,794 + 8,444), besides spares, pin buffers and repeaters | sign-off |

## Running

```
make flow          # both levels to GDS: synthesis, floorplan, placement, clock tree, routing, ECO
make ci            # what CI runs (.ci/run): model and lane tests, function checks, flow, checks
make signoff       # every level from a clean checkout to GDS, the sign-off command, own checks
make handoff       # both levels' GDS, netlists, SPEF, SDC, LEF, Liberty, pin order, budgets, flat reports
make own-checks    # the project's own checks on the built layouts, among them flat timing, density windows,
                   # fill cost and the strict antenna check (about 20 minutes at 8 threads)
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

- The kit's 800 um density windows at the top (`AFil.g2`, `M1Fil.h` to `M5Fil.h`, 107 markers) fail wherever a window reaches into the notch, which the deck counts as empty although it belongs to the head-data formatter and must hold no shape of the unit. The deck's own report gives each of these windows a gap of 0.000 over its part inside the L. They stand in `signoff/pending` as `tool:` rows, so the top's release verdict is not a pass. `make density-windows` stands in and judges every window over its part inside the L: Activ 29.5 to 37.5%, Metal1 to Metal5 31.4 to 62.4%. Three attempts went at them (run record *Metal fill to the kit's density rules*, *Windows along the notch edge*): the L as prBoundary, fill inside the L, and decap in the strip. No fill inside the L can lift a window of which 89% is notch.
- The partitions' `ring_in_data[3]` and `[4]` carry 42 to 48 fF in the timing views, because the partition's hold repair put a delay cell on their port nets. The top's drivers give them 0.117 ns, inside the budget's 0.12 ns.
- The timing cost of fill was measured with the fill grounded, an upper bound for floating fill: 0.063 ns inside the partition and 0.115 ns at the top at the slow corner. The hand-off parasitics leave fill out.
- The partition's setup margin is +0.113 ns at sign-off, down from +0.145 ns in release 1.0, and +0.051 ns with grounded fill. Flow runs without the spares, or without the held port buffers, ended 0.155 and 0.056 ns worse than the flow as built, so neither addition accounts for the fall (run record *Partition setup margin with spares and held port buffers*). Both levels' worst clock tree pins read 0.140 ns at the slow corner against 150 ps.
- The strict antenna check found no marker on the top's GDS, and none either with its 516 antenna diodes taken out. It has been seen to mark a gate whose diode only a higher metal joins only on the small layouts of its test.
- The drop-code pins stand 0.21 um inside the notch edge, where the top's floorplan puts them.
- The top's timing models see the partitions through the partitions' own models.
- The top's sign-off runs leave out the kit's extra DRC rules, as a release does above 10,000 cells. A drc run with them passed on the release 1.1 GDS in 80 minutes, 0 violations (run record *Top DRC with the extra rules*).
- The IR figures are static drops with ideal supplies on the pin shapes. Power rests on the workload run without cell delays. The typical corner is not timed flat.
- The locked limits plan 48,000 cells for the partition and 34,000 for the top, twice the requirements' estimates of 24,000 and 17,000. Nothing fails on it, and the limits were left as locked.
- Six mutants survive because no legal stimulus shows them (run record *Mutant check: closing the survivors*).
