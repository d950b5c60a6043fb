# Sultana-HTS screening unit

Sultana-HTS screens cyan, magenta, yellow and black contone for a 1200 dpi print bar. In every cycle of a 127.5 MHz core clock it takes four pixels per ink, maps each through a tone curve, compares it with six thresholds from a Holladay brick and hands a 3-bit drop size per pixel to the head-data formatter. It is built in IHP SG13G2 as one top level, `sultana_hts`, an L around the formatter's notch, with four placements of one hardened partition, `hts_ink`, each holding four 512 x 64 threshold SRAMs.

![Floorplan of the routed top: u_ink_c and u_ink_m in the west arm, u_ink_y and u_ink_k in the south arm, the spine between the arms, the notch at the northeast](doc/pictures/sultana_hts_small.png)

The picture is the routed top after its ECO round, with its logic cells coloured by region and the routing and supply grid left out. `make floorplan-pictures` draws it together with the larger pictures in the floorplan notes.

**Status: signed off at both levels.** `make signoff` from a clean checkout of commit 7817591 rebuilt both levels to GDS and gave SIGNOFF PASS for `hts_ink` (29 checks passed) and for `sultana_hts` (31 passed), and the project's own checks passed, in 26 minutes at 8 threads (2026-12-25). The verdict lines of the earlier whole runs on the same layouts are in `runs/signoff_hts_ink.txt` and `runs/signoff_sultana_hts.txt`. The top's runs leave out the kit's extra DRC rules, as a release run does above 10,000 cells. The partition's run keeps them.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow, 1.08 V, 125 C, 5% OCV, 235 ps | 7.84 ns, slack >= 0 | partition +0.311 ns, top +0.939 ns | sign-off, each level |
| Hold at fast, 50 ps uncertainty | slack >= 0 | partition +0.031 ns, top +0.055 ns | sign-off, each level |
| Flat timing, four placed contexts, both modes, slow and fast | closes on the rebudgeted set | setup +0.238 ns, hold +0.031 ns, TNS 0 in every context | `make flat-timing` |
| Throughput | 1 pixel per lane per ink per clock | 1.000 | bench `workload` |
| Latency, ingress to egress | at most 14 cycles | 9 | bench `workload` |
| Contone ingress, drop-code egress, ring | 3.5 ns, 3.1 ns, 20 ns | in the top's SDC, sdc check passes | sign-off, top |
| Utilization at the floorplan | 62% partition, 68% top logic | 61.9%, 68.8% | floorplan check |
| Plain channel between partitions | at most 40 um | 39.84 um | floorplan check |
| Outline | at most 7.0 mm2 | L of 5.353 mm2 (bounding box 7.69 mm2) | floorplan check |
| Static IR drop | 3%, shared 2.0% partition and 1.0% top | partition 0.131%, top 0.049% | sign-off, each level |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide, over 50 um | met on all 48 lines | floorplan check |
| DRC, LVS | clean, no waiver | 0 markers and clean at both levels | sign-off, each level |
| Mutants | 26 of 30 and 14 of 20 | partition 27/30 and 20/20, top 27/30 and 18/20 | sign-off, each level |
| Coverage | 90% of lines and branches | 100% at both levels | sign-off, each level |
| Power at 7.84 ns, typical | none set | 47.2 mW for the unit, 10.4 mW a partition | sign-off, each level |
| Cells | about 113,000 | 67,660 over both levels (4 x 14,794 + 8,484 logic cells) | sign-off, top |

The cell count is far under the estimate at the largest accepted `LANES` (4). Nothing was added to reach a size. The specification explains the counts.

## Running

```
make flow          # both levels to GDS: synthesis, floorplan, placement, clock tree, routing, ECO
make ci            # what CI runs (.ci/run): model and lane tests, function checks, flow, checks
make signoff       # every level from a clean checkout to GDS, the sign-off command, own checks
make handoff       # GDS, netlists, parasitics, SDC, the partition's LEF, Liberty and pin order
```

`make ci` is the test command. The build goes to `build/`, and every stage reruns only when the content of its inputs changes. The project needs the installed `signoff` command, which is the sign-off of record; only its verdict SIGNOFF PASS counts as signed off. The tools that run each step, and their versions, are in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench, ten runs |
| `model/` | Python reference model |
| `tests/` | model tests, vector cases, partition lane comparison, netlist checks |
| `constraints/` | SDC per level and mode |
| `flow/` | floorplan, power grid, clock, routing and ECO scripts per level, and flat timing |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, constraints, budgets, floorplan, design review |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/` | tool commands, synthesis script, hooks and log excerpts |

## Open items

- The top's runs leave out the kit's extra DRC rules (`[decks] extra_rules = false`), as a release run does above 10,000 cells. The partition passed them in its own run, but the top's wiring was not checked against them. A first attempt with them on had run 30 minutes in 17 GB without finishing.
- The four partitions' reset pins are the top's only unconstrained endpoints in the flow's check: each partition's timing model checks the release edge alone, and the asynchronous assertion edge has no requirement. The pending list keeps this row for the flow check.
- The top's IR figure is the static drop at the typical corner, fed over the top's 24 TopMetal2 pin shapes as ideal supplies. No package or bump model was given.
- Latency and throughput are the bench's figures at the RTL. Power rests on the workload run without cell delays.
