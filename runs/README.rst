Runs
====

One row for each run that decided something. Setup is at the slow corner and hold at the fast corner, with 5% OCV and the specification's uncertainty. Flow figures are the flow's own timing, sign-off figures the sign-off command's. Overflow is in global-route gcell edges, DRC is the router's count. A dash means the stage did not measure it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - trial synthesis
     - 26bb1a8
     - partition
     - synthesis
     - +0.04 (estimate)
     - 0
     - \-
     - \-
     - \-
     - 14,752 cells
     -
   * - trial synthesis
     - a52e271
     - top
     - synthesis
     - +0.55 (estimate)
     - 0
     - \-
     - \-
     - \-
     - 8,643 cells
     -
   * - first placement
     - bb8b96e
     - partition
     - placement
     - -0.611
     - -2.696
     - \-
     - \-
     - \-
     - 1620.48 x 687.96 um
     - ``ink_placement.rst``
   * - placement with setup repair
     - 126f632
     - partition
     - clock tree
     - +0.144
     - 0
     - +0.057
     - \-
     - \-
     - 60.4% at floorplan
     - ``ink_placement.rst``
   * - first top floorplan
     - 921ec68
     - top
     - clock tree
     - +1.352
     - 0
     - +0.051
     - \-
     - \-
     - L 4.925 mm2
     -
   * - band with a 30% track reserve
     - b4e1667
     - partition
     - global route
     - \-
     - \-
     - \-
     - 5 edges, 15% of the die over
     - \-
     - \-
     - ``ink_routing.rst``
   * - first routed partition
     - 8f0cfa9
     - partition
     - GDS
     - +0.005
     - 0
     - +0.056
     - 0
     - 0
     - 61.8% at floorplan
     - ``ink_routing.rst``
   * - flat timing, first budget set
     - 847a956
     - both
     - flat, 4 contexts
     - +0.083
     - 0
     - +0.022
     - \-
     - \-
     - \-
     - ``rebudget.rst``
   * - partition on the second budget set
     - 8c2bbe6
     - partition
     - GDS
     - +0.238
     - 0
     - +0.031
     - 0
     - 0
     - 61.9% at floorplan
     - ``rebudget.rst``
   * - first whole partition sign-off
     - 8c2bbe6
     - partition
     - sign-off
     - +0.311
     - 0
     - +0.031
     - \-
     - 0 (KLayout deck)
     - 1,118,128 um2 die
     - ``signoff_hts_ink_first.txt``
   * - routed top with ECO
     - 69d1497
     - top
     - GDS
     - +0.553
     - 0
     - +0.060
     - 0
     - 0
     - L 5.353 mm2
     -
   * - flat timing, second budget set
     - a7ddff6
     - both
     - flat, 4 contexts
     - +0.238
     - 0
     - +0.031
     - \-
     - \-
     - \-
     - ``rebudget.rst``
   * - first whole top sign-off
     - 7cb422c
     - top
     - sign-off (stopped in DRC)
     - +0.553 (flow)
     - 0
     - +0.060 (flow)
     - 0
     - \-
     - VSS drop 1.75%
     - ``top_ir.rst``
   * - top with edge-rail vias
     - 1017632
     - top
     - GDS
     - +0.918
     - 0
     - +0.051
     - 0
     - 0
     - VSS drop 0.039%
     - ``top_ir.rst``
   * - partition sign-off, passing
     - aae17b3
     - partition
     - sign-off, SIGNOFF PASS
     - +0.311
     - 0
     - +0.031
     - \-
     - 0 (KLayout deck, extra rules in)
     - IR 0.131%
     - ``signoff_hts_ink.txt``
   * - top sign-off, passing
     - 821de88
     - top
     - sign-off, SIGNOFF PASS
     - +0.939
     - 0
     - +0.055
     - \-
     - 0 (KLayout deck, extra rules out)
     - IR 0.049%, L 5.353 mm2
     - ``signoff_sultana_hts.txt``
   * - make signoff from a clean checkout
     - 7817591
     - both
     - sign-off, SIGNOFF PASS at both levels, own checks pass
     - +0.311 / +0.939
     - 0
     - +0.031 / +0.055
     - 0
     - 0
     - as above
     -
   * - flat timing on sign-off parasitics, with reset release
     - 48aa694
     - both
     - flat, 4 contexts, correlated with sign-off
     - +0.310
     - 0
     - +0.031
     - \-
     - \-
     - \-
     - ``flat_correlation.rst``
   * - routing maps of both ECO layouts
     - 9260243
     - both
     - detailed route, read only
     - \-
     - \-
     - \-
     - 0 (after routing: worst cut 74% in the top's channel, 90% across the partition's band)
     - 0
     - \-
     - ``congestion.rst``
   * - clock slew on the sign-off layouts
     - dbe5381
     - both
     - clock slew check, partition over 150 ps (0.262 ns at slow), top passes (0.138 ns)
     - +0.220 / +0.689
     - 0
     - +0.078 / +0.087
     - \-
     - 0
     - \-
     - ``clock_slew.rst``
   * - partition tree with 400 um between tree cells, not committed
     - dbe5381 with the change
     - both
     - GDS, clock slew passes at both levels (0.143 / 0.140 ns at slow)
     - +0.085 / +1.029
     - 0
     - +0.088 / +0.081
     - \-
     - 0
     - 22,651 partition cells
     - ``clock_slew.rst``
   * - hand-off views of both levels, held to their layouts
     - d2b54f3
     - both
     - hand-off, views checked at slow, typ and fast
     - +0.220 / +0.689
     - 0
     - +0.078 / +0.087
     - \-
     - 0
     - \-
     - ``views.rst``
   * - mutants after the late-read and knot re-read checks
     - 0d95189
     - both
     - mutants, 27 of 30 and 20 of 20 at each level
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``mutants_closure.rst``
   * - partition reset pins timed on release at the top
     - 66f5d1d
     - top
     - fault report, 0 unconstrained endpoints (8 with the reset bound taken out)
     - +0.689
     - 0
     - +0.087
     - \-
     - 0
     - \-
     - ``reset_pins.rst``
   * - hold repaired to 80 ps in every placed stage, not committed
     - 374c504 without the ECO
     - partition
     - GDS, setup -0.057 ns (-0.380 ns at global route)
     - -0.057
     - -0.079
     - +0.054
     - 0
     - 0
     - 21,712 cells
     - ``hold_margin.rst``
   * - partition ECO round, hold to 80 ps
     - 374c504
     - partition
     - whole sign-off, passes
     - +0.238
     - 0
     - +0.082
     - 0
     - 0
     - 22,195 cells
     - ``hold_margin.rst``
   * - partition tree with balanced branch stages
     - 3f966eb
     - partition
     - whole sign-off, passes, clock slew 0.146 ns
     - +0.145
     - 0
     - +0.070
     - 0
     - 0
     - 22,189 cells
     - ``clock_slew.rst``
   * - top with the longer ingress block
     - 011430f
     - top
     - whole sign-off, passes, clock slew 0.142 ns
     - +0.568
     - 0
     - +0.104
     - 0
     - 0
     - 13,886 cells, ingress block 92.6%
     - ``hold_margin.rst``
   * - flat timing on the final layouts
     - bf1594f
     - both
     - flat timing, every context, reset release +3.004 ns
     - +0.180
     - 0
     - +0.104
     - \-
     - \-
     - \-
     - ``flat_correlation.rst``
   * - release 1.0, make signoff SIGNOFF_FLAGS=--release from a clean checkout
     - bf1594f
     - both
     - GDS, SIGNOFF PASS with the release bars at both levels (30 and 31 passed), every own check passes, 22 min
     - +0.145 / +0.568
     - 0
     - +0.070 / +0.104
     - 0
     - 0
     - 67,612 cells
     - ``release_1.0.txt``
   * - top drc with the kit's extra rules
     - 011430f
     - top
     - drc with the extra rules passes, 0 violations, 2 h 38 min
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - ``drc_extra.rst``
   * - clock slew on the sign-off's parasitics, release 1.0 layouts
     - 3f9bb0b
     - both
     - make clock-slew passes, 0.148 ns partition, 0.143 ns top
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``clock_slew.rst``
   * - stand-alone hand-off constraints, release 1.0 layouts
     - 99f2bdf
     - both
     - make handoff, 78 port groups within 0.1 ps of the project's constraints
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``handoff_sdc.rst``
   * - metal fill and the density rules
     - 09014e5
     - both
     - partition drc with density passes; top windows into the notch fail
     - \-
     - \-
     - \-
     - \-
     - 0 partition
     - \-
     - ``fill.rst``
   * - data transition, pin buffers and spares
     - 91f57a1
     - both
     - sign-off electrical passes, partition pins 0.117 ns worst
     - +0.113 / +0.951
     - 0
     - +0.083 / +0.083
     - 0
     - 0
     - 22,922 / 16,651 cells
     - ``transition.rst``
   * - release 1.1, make signoff SIGNOFF_FLAGS=--release from a clean checkout
     - 354aff8
     - both
     - see ``release_1.1.txt``
     - +0.113 / +0.951
     - 0
     - +0.083 / +0.083
     - 0
     - 0
     - 67,620 logic cells
     - ``release_1.1.txt``
   * - decap in the strip and one diode a partition pin, top sign-off
     - b776f50
     - top
     - drc open on the notch windows alone, every marker at a gap of 0.000 inside the L; partition input slew passes (14.2 fF worst output)
     - +0.949
     - 0
     - +0.082
     - 0
     - 0
     - 16,641 cells
     - ``fill.rst``
   * - fill timing cost on the final layouts, make fill-cost
     - 6130196
     - both
     - passes; grounded fill costs 0.063 ns (partition) and 0.115 ns (top) of setup at slow, flat +0.147 ns
     - +0.051 / +0.836 with fill
     - 0
     - +0.082 / +0.083 with fill
     - \-
     - \-
     - \-
     - ``fill.rst``
   * - release 1.1 again, make signoff SIGNOFF_FLAGS=--release from a clean checkout
     - ec00ee7
     - both
     - partition SIGNOFF PASS; top fails drc on the notch windows alone; own checks and hand-off pass
     - +0.113 / +0.949
     - 0
     - +0.083 / +0.082
     - 0
     - 0
     - 22,922 / 16,641 cells
     - ``release_1.1.txt``
   * - strict antenna check, with and without the top's diodes
     - 170a977
     - top
     - 0 markers in both runs
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``antenna_strict.rst``
   * - top drc with the kit's extra rules on the filled release 1.1 GDS
     - b776f50
     - top
     - drc with the extra rules passes, 0 violations, 80 min
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - ``drc_extra.rst``
   * - partition flow without spares, and without held port buffers
     - ab268cd
     - partition
     - flow to the ECO round; both variants end worse than the flow as built
     - -0.036 / +0.063 (flow)
     - \-
     - +0.079 / +0.086 (flow)
     - 0
     - \-
     - 23,165 / 23,015 cells
     - ``partition_margin.rst``

   * - release 1.0 and 1.1 partitions, worst 20 setup paths and the ECO round's hold repair
     - bf1594f, ec00ee7
     - partition
     - sign-off slack of 1.0 rebuilt (+0.145 / +0.070); the ECO round's hold repair decides both figures
     - +0.145 / +0.113
     - 0
     - +0.070 / +0.083
     - \-
     - \-
     - 22,189 / 22,922 cells
     - ``partition_margin.rst``
   * - the top's six M5.d markers, clips of the merged and of the checked GDS
     - 47cde38
     - top
     - merged GDS clean at all six pads; the checked GDS copies the pads without their wires
     - \-
     - \-
     - \-
     - \-
     - 0 at the pads
     - \-
     - ``drc_extra.rst``
   * - release 1.2 ECO on the top's spare cells, with tied inputs, sign-off of every layout and timing check
     - 7581f1c
     - top
     - 23 checks pass; the own flat correlation fails by 6 ps at the flag's D pin
     - +0.948
     - 0
     - +0.082
     - \-
     - 0
     - 16,641 cells
     - ``eco_egress_held.rst``
   * - release 1.2 ECO without tied inputs, whole sign-off with the release bars and own checks
     - bc9746e
     - top
     - SIGNOFF PASS, 32 checks, frozen 0 changes, 0 cells added, removed or moved, 25 nets rerouted
     - +0.938
     - 0
     - +0.082
     - \-
     - 0
     - 16,641 cells
     - ``eco_egress_held.rst``
   * - releases 1.1 and 1.2, make signoff and make eco with SIGNOFF_FLAGS=--release from one clean checkout
     - 647341c
     - both
     - SIGNOFF PASS hts_ink (30), sultana_hts (31), sultana_hts_eco (32); own checks and both hand-offs pass
     - +0.113 / +0.949 / +0.938
     - 0
     - +0.083 / +0.082 / +0.082
     - 0
     - 0
     - 22,922 / 16,641 cells
     - ``release_1.1.txt``, ``release_1.2.txt``
   * - release 1.3 partition, first settings: hold by scene, port buffers sized, slow drivers sized, tags at their lanes
     - 1379167
     - partition
     - SIGNOFF PASS, 31 checks, goals included; the top's sign-off with it fails routing (23) and LVS (3) at the pin edges
     - +0.419
     - 0
     - +0.088
     - 0
     - 0
     - 22,844 cells
     - ``recovery_1.3.rst``
   * - release 1.3 partition routed inside release 1.1's obstructions over the whole die, two runs
     - 860edec, blockage script not kept
     - partition
     - detailed route left 468 and then 99 violations, mostly shorts to the blockages
     - \-
     - \-
     - \-
     - 0
     - 468 / 99
     - \-
     - ``recovery_1.3.rst``
   * - release 1.3 with a setup margin of 0.05 ns
     - 1379167
     - partition
     - sign-off electrical fails at one pin, 0.751 ns against 0.75 ns
     - +0.426
     - 0
     - +0.098
     - 0
     - 0
     - \-
     - ``recovery_1.3.rst``
   * - release 1.3 partition with the pin-edge strip, the ECO round's new settings and the last round
     - 0a8d232
     - partition
     - SIGNOFF PASS, 30 checks, frozen and goals included; make pin-edge passes
     - +0.341
     - 0
     - +0.111
     - 0
     - 0
     - 22,735 cells
     - ``recovery_1.3.rst``
   * - release 1.3 trials, one fix taken back each
     - 7dd8151
     - partition
     - two stop at global route (1 gcell edge over); two fail electrical; the others pass slack and electrical
     - +0.074 to +0.366
     - 0
     - +0.075 to +0.117
     - 1 / 0
     - 0
     - 445 to 723 hold cells
     - ``recovery_1.3.rst``
   * - release 1.3 trials held inside release 1.1's obstructions over the whole die
     - 28a1424 and working-tree variants
     - partition
     - six of nine routed clean, and each of those missed the power goal, left metal outside the obstructions or lost setup in the last round
     - -0.334 to +0.453 (flow)
     - \-
     - +0.024 to +0.109 (flow)
     - 0
     - 0 to 2,479
     - 10.667 to 10.857 mW where signed off
     - ``obstructions_1.3.rst``
   * - release 1.3 partition held inside release 1.1's obstructions, vias kept from their steps
     - bc8b603
     - partition
     - SIGNOFF PASS, 30 checks, frozen and goals included (``--record``); make pin-edge passes over the whole die with no margin
     - +0.463
     - 0
     - +0.120
     - 0
     - 0
     - 22,580 cells
     - ``obstructions_1.3.rst``
   * - releases 1.3, 1.1 and 1.2: make release-1.3, make signoff and make eco with SIGNOFF_FLAGS=--release in one clean checkout
     - a5c6da9
     - both
     - SIGNOFF PASS hts_ink_r13 (31), sultana_hts_r13 (32), hts_ink (30), sultana_hts (31), sultana_hts_eco (32); own checks pass; every layout byte for byte as recorded
     - +0.463 / +0.938
     - 0
     - +0.120 / +0.082
     - 0
     - 0
     - 22,580 / 16,641 cells
     - ``release_1.3.txt``
   * - release 1.3's partition timed at 7.14 ns under the 140 MHz constraints, unchanged
     - 4b5f570
     - partition
     - flow timing of the routed layout (``6_fix``) only
     - -0.235 (bank 0 read; tone slopes -0.125)
     - \-
     - \-
     - \-
     - \-
     - 22,580 cells
     - ``grade_140.rst``
   * - release 1.4 runs 1 to 4: root buffers, bank lead with overshoot and pads, last-round clock edges and sizing on extracted wires
     - working-tree variants up to 8058d6f
     - partition
     - last round; run 4 signed off with record failing only
     - +0.050, +0.005, +0.206, +0.199 (flow); +0.201 (sign-off, run 4)
     - 0
     - +0.051 to +0.056 (flow); +0.054 (sign-off, run 4)
     - 0
     - 0
     - 10.974 mW (run 4)
     - ``grade_140.rst``
   * - release 1.4 partition, no chain sizing
     - 95862c9
     - partition
     - SIGNOFF PASS hts_ink_140, 30 checks, frozen and goals included (``--record``)
     - +0.209
     - 0
     - +0.053
     - 0
     - 0
     - 22,867 cells, 11.187 mW
     - ``grade_140.rst``
   * - release 1.4 top: release 1.2's layout at 7.14 ns on the grade's partition views
     - 95862c9
     - top
     - SIGNOFF PASS sultana_hts_140, 31 checks, frozen and goals included (``--record``); own checks and hand-off pass; flat +0.222 / +0.082 ns in all four placements
     - +0.518
     - 0
     - +0.082
     - 0
     - 0
     - 16,641 cells, 51.32 mW
     - ``grade_140.rst``
   * - releases 1.4, 1.1, 1.2 and 1.3: make release-1.4, make signoff, make eco and make release-1.3 with SIGNOFF_FLAGS=--release in one clean checkout
     - 24d20a4
     - both
     - SIGNOFF PASS hts_ink_140 (31), sultana_hts_140 (32), hts_ink (30), sultana_hts (31), sultana_hts_eco (32), hts_ink_r13 (31), sultana_hts_r13 (32); own checks pass; every layout byte for byte as recorded
     - +0.209 / +0.518
     - 0
     - +0.053 / +0.082
     - 0
     - 0
     - 22,867 / 16,641 cells
     - ``release_1.4.txt``
   * - fill rules where the levels meet: the kit's main deck's fill tables on the whole merged top and its extra rules deck on strips along every partition edge (``make assembled-drc``)
     - b4ff495, e97f9de
     - both
     - before: FAIL, 22 markers of TM1Fil.c (partition TopMetal1 fill 2.36 um from a top wire inside ``u_ink_y``); after the partition's TopMetal1 fill keeps 10.3 um inside its outline: PASS on releases 1.1 and 1.2
     - \-
     - \-
     - \-
     - \-
     - 22, then 0 (kit's decks)
     - \-
     - ``assembled_drc.rst``
   * - releases 1.4, 1.1, 1.2 and 1.3 after the partition's TopMetal1 fill change: make release-1.4, make signoff and make eco in turn in one clean checkout, make release-1.3 in a second beside them, each with SIGNOFF_FLAGS=--release
     - a97b761
     - both
     - SIGNOFF PASS hts_ink_140 (31), sultana_hts_140 (32), hts_ink (30), sultana_hts (31), sultana_hts_eco (32), hts_ink_r13 (31), sultana_hts_r13 (32); own checks pass, make assembled-drc on every release's top included; every DEF byte for byte as recorded, every GDS new
     - +0.209 / +0.518
     - 0
     - +0.053 / +0.082
     - 0
     - 0
     - 22,867 / 16,641 cells
     - ``release_1.4.txt``
