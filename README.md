# Sultana-HTS screening unit

Sultana-HTS screens cyan, magenta, yellow and black contone for a 1200 dpi print bar. In every cycle of a 127.5 MHz core clock it takes four pixels per ink, maps each through a tone curve, compares it with six thresholds from a Holladay brick and hands a 3-bit drop size per pixel to the head-data formatter. It is built in IHP SG13G2 as one top level, `sultana_hts`, an L around the formatter's notch, with four placements of one hardened partition, `hts_ink`, each holding four 512 x 64 threshold SRAMs.

![Routed top: u_ink_c and u_ink_m in the west arm, u_ink_y and u_ink_k in the south arm, the notch at the northeast](doc/layout.png)

The picture is the routed top after its ECO round, drawn by `make sultana_hts-picture`.

**Status: not signed off.** The partition passes every check of its own sign-off run. The top's run stops on its static IR drop and on the checks that wait for the partition's passing run (see *Open items*).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow, 1.08 V, 125 C, 5% OCV, 235 ps | 7.84 ns, slack >= 0 | partition +0.311 ns; top +0.553 ns (flow) | partition sign-off, top flow ECO stage |
| Hold at fast, 50 ps | slack >= 0 | partition +0.031 ns; top +0.060 ns (flow) | same runs |
| Flat timing, four contexts, both modes, slow and fast | closes on the rebudgeted set | setup +0.238 ns, hold +0.031 ns, TNS 0 everywhere | `make flat-timing` |
| Throughput | 1 pixel per lane per ink per clock | 1.000 | bench `workload` |
| Latency, ingress to egress | at most 14 cycles | 9 | bench `workload` |
| Contone ingress, drop-code egress, ring budgets | 3.5 ns, 3.1 ns, 20 ns | in the SDC, sdc check passes | top sign-off |
| Utilization at the floorplan | 62% partition, 68% top logic | 61.9%, 68.8% | floorplan check |
| Channel between partitions | at most 40 um | 39.84 um | floorplan check |
| Outline | at most 7.0 mm2 | L of 5.353 mm2 (bounding box 7.69 mm2) | floorplan check |
| Static IR drop | 3% (2.0% partition, 1.0% top) | partition 0.13%; top VSS 1.75% (open) | sign-off runs |
| DRC, LVS | clean | partition 0 and clean | partition sign-off |
| Mutants | 26 of 30, 14 of 20 | partition 27/30, 20/20; top 27/30, 18/20 | sign-off mutants |
| Coverage | 90% lines and branches | 100% at both levels | sign-off coverage |
| Cells | about 113,000 | 4 x 15,317 + 8,667 = 69,935 (first synthesis) | synthesis |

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

