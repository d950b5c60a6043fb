Top DRC with the extra rules
============================

The top's sign-off runs leave out the kit's extra DRC rules, as the command allows above 10,000 cells and as every release run does. The partition passes them in its own runs. We ran the top's drc check once with them, on its own, with the command's patience raised to 8 and the machine's memory sampled every 30 s (``make drc-extra-sultana_hts THREADS=2``, which writes a copy of the top's configuration without the ``[decks]`` table).

First run
---------

The first run started at 14:59 on the layouts of commit 010a650 and was stopped after 94 minutes, because the layouts were rebuilt under it. No partition run had passed on that partition GDS yet, so the command checked the partitions and their SRAMs inside the top. Its main decks finished:

::

    front   0 markers, 2,025 s
    wells   0 markers
    back    16,384 markers, all metal1_pin_Offgrid, 2,069 s

Every one of these markers lies on a Metal1 pin shape inside the kit's SRAM (cell ``RM_IHPSG13_1P_BLDRV``, for example (3428.409, 530.22) to (3429.009, 530.82) um in ``u_ink_y``), which the command treats as a black box once a passing partition run is found. The extra rules deck ran on one core and had reached 21.8 GB after 90 minutes of CPU time without finishing. The machine peaked at 35.7 GB in use, with other jobs beside it. A second run, on the layouts of commit 397fc85, was stopped after 20 minutes when the top's ingress block was lengthened.

Run on the final GDS
--------------------

The third run started at 16:50 on the final GDS (commit 011430f, which commit bf1594f rebuilds unchanged). By then the partition's own whole run had passed drc and lvs on its GDS, so the command took each partition as a black box and checked the top's own wiring, straps, fill and cells. Its checked GDS holds 60 cells, where the first run's held 277.

::

    wells   0 markers, 125 s
    front   0 markers, 102 s
    back    0 markers, 117 s
    extra   3 markers in its report, 862 rules in all, finished after 9,470 s

    PASS  drc          3 of 3 items passed, 9470 s
            note: black boxes, not checked inside: hts_ink (passed in build/signoff/hts_ink/report.json)
            note: density was not checked

The check passed with 0 violations after 2 hours 38 minutes. The extra rules deck ran on one core for most of that time and never used more than 2.7 GB. The machine's memory in use stayed between 3.8 and 11.1 GB through the run, with the release run and CI's trial run beside it.

The deck's own report holds three markers, one of rule M3.d and two of M5.d (minimum metal area), on 0.29 x 0.20 um shapes at x 1633.36 to 1633.65 um, y 463 to 501 um. These are pin shapes of ``u_ink_m`` just inside its outline at its pin edge, which the command counts with the partition's black box and not as the top's. In the partition's GDS each of them joins the partition's own routing, and the partition's own run passes the same rules. We left them as the command judged them.

Run on the filled release 1.1 GDS
---------------------------------

The fourth run started at 03:13 on 2026-12-26 on the filled top GDS of commit b776f50, with the strip's decap, which the release run of commit ec00ee7 rebuilt byte for byte (SHA-256 ``cd6ea712c9de8cf1...``). The partition's whole run had passed on its own filled GDS, so the command again took each partition as a black box, and it checked the top's own cells, wiring, straps and fill, the strip's 8,013 decap cells included (``make drc-extra-sultana_hts THREADS=2``)::

    PASS  drc          3 of 3 items passed, 4823 s
            note: black boxes, not checked inside: hts_ink (passed in build/signoff/hts_ink/report.json)
            note: density was not checked

The check passed with 0 violations after 80 minutes, with the release run, a CI trial and the strict antenna runs beside it. The machine's memory in use peaked at 16.3 GB. The deck's own report holds six markers of rule M5.d (minimum metal area), on 0.29 x 0.20 um shapes at x 1632.115 to 1632.405 um, three in ``u_ink_m`` and three in ``u_ink_c``: small Metal5 shapes of the partitions 2 um inside their outline at the pin edge of the west arm, which the command counts with the partition's black box. In the partition's GDS they join its own routing, and the partition's whole run on that same GDS (SHA-256 ``6ce3bdfb92c49844...``, 2026-12-26 00:21, not a release run) passed drc with the extra rules. They are of the same kind as the three markers of the third run.

The six M5.d markers of the west arm
------------------------------------

The six M5.d markers of the fourth run lie at the same three places of the partition in ``u_ink_m`` and ``u_ink_c``, the two west-arm instances, which are mirrored (``FN`` in the top's DEF, ``m90`` at x 1634.4 um in its GDS, which puts the partition's pin edge at x 1634.4 um). Each marker is the Metal5 landing pad of a Via4 (cell ``VIA_Via4_YX``, 0.29 x 0.20 um, so 0.058 um2 against the rule's 0.144 um2), where an internal net of the partition turns from Metal5 down to Metal4 about 2 um inside the outline. None of them is a pin shape.

==========  ================================  ==================  ==========  ====================
Instance    Marker in the top (um)            Pad in the          Net         Merged Metal5
                                              partition (um)                  in the top GDS
==========  ================================  ==================  ==========  ====================
u_ink_m     (1632.115, 151.94) (1632.405,     x 1.995, y 148.16   _10086_     1.469 um2
            152.14)
u_ink_m     (1632.115, 212.00) (1632.405,     x 1.995, y 208.22   _10086_     21.878 um2
            212.20)
u_ink_m     (1632.115, 457.28) (1632.405,     x 1.995, y 453.50   _03086_     48.199 um2
            457.48)
u_ink_c     (1632.115, 930.62) (1632.405,     x 1.995, y 148.16   _10086_     1.469 um2
            930.82)
u_ink_c     (1632.115, 990.68) (1632.405,     x 1.995, y 208.22   _10086_     21.878 um2
            990.88)
u_ink_c     (1632.115, 1235.96) (1632.405,    x 1.995, y 453.50   _03086_     48.199 um2
            1236.16)
==========  ================================  ==================  ==========  ====================

In the merged top GDS (``build/sultana_hts/6_eco.gds``) each pad sits on the end of its own Metal5 wire, which starts 45 nm further in (x 2.04 um in the partition) and runs 7, 108 and 240 um into the partition. The merged polygons in the last column are well above the rule's area, lie on the 5 nm grid, and are the same in all four instances. No wire or via of the top touches them. At the six marked pads the nearest drawn Metal5 of the top lies more than 3.5 um away, and the nearest Metal5 of the top at all is its fill, 2.995 um away.

Why the top's run marked them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The command ran the deck on its checked GDS (``build/drc_extra/out/drc/checked.gds``), which has no ``hts_ink`` cell. Of each black box, only some shapes are copied flat into the top cell. We compared the 549 Metal5 shapes of the partition that reach into its outer 30 um with the checked GDS in all four instances. A shape is present when it comes within about 3 um of the top's own Metal5 (wires, pins or fill) and missing otherwise. The shapes kept lie at most 2.997 um away and those left out at least 3.04 um, with distances taken as a square enlargement. We read this off the checked GDS and not off the command.

The top's Metal5 fill keeps 1.0 um off every partition outline (``BLOCK_HALO`` in ``flow/stages/fill.py``). Along the west arm's pin edge it starts at x 1635.4 um, level with all three pads, which puts the pads 2.995 um from it and their wires 3.04 um. The checked GDS therefore holds each pad without its wire, and the deck sees a lone 0.058 um2 polygon. At the same pads of the south arm, ``u_ink_y`` has no Metal5 of the top within 3 um, so neither pad nor wire is copied. In ``u_ink_k`` a wire of the top comes within 2.32 um of the pad at y 453.5 um, so pad and wire are both copied and merge, and its other two pads are 3.5 um from fill. The mirroring changes no shape. What differs is where the top's fill and wiring fall next to each pin edge. The partition's own run reads its whole GDS, where every pad merges with its wire.

Clip runs
~~~~~~~~~

We cut six 30 um squares centred on the six pads from the merged top GDS and from the checked GDS with KLayout's ``Layout.clip``, flattened them into one cell ``m5d_clip``, and did the same at the same pads of the two south-arm instances. Each clip went through the deck with the command's options and absolute paths, on 2026-12-26 at commit 47cde38, on the release 1.1 layouts of the fourth run (SHA-256 ``cd6ea712c9de8cf1...`` for the top, ``6ce3bdfb92c49844...`` for the partition) and on that run's checked GDS (``a2465173c9c04231...``)::

    klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc \
      -rd input=$PWD/merged_clip.gds -rd report=$PWD/merged_clip.lyrdb \
      -rd top_cell=m5d_clip -rd topcell=m5d_clip -rd thr=1 -rd threads=1 \
      -rd run_mode=flat -rd log=/dev/null -rd no_recommended=false

Each run took 3 to 7 s. Clips, reports and logs are in ``build/m5d``.

==============  ==========  ====================  ===================  ====================
Pads            GDS         M5.d at the pads      M5.d on the clip     Markers of any rule
                                                  border               0.5 um or more inside
==============  ==========  ====================  ===================  ====================
west arm        merged      0                     3                    0 of 1,205
west arm        checked     6                     1                    6 of 443, all M5.d
south arm       merged      0                     4                    0 of 1,248
south arm       checked     0                     2                    0 of 480
==============  ==========  ====================  ===================  ====================

The checked clip gives back the fourth run's six markers, polygon for polygon. On the merged clip the same rule marks only wire ends that the clip cut, and every other marker of the deck lies on the border, where the clip cut wells, devices, wires and fill::

    checked_clip  Rule M5.d: 7 error(s)   6 at the pads, 1 on the border
    merged_clip   Rule M5.d: 3 error(s)   0 at the pads, 3 on the border

The assembled GDS meets M5.d at these places, so the layout needs no change. The markers come from the black box, which copies a via's pad without the wire under it.

Not checked here:

- How the command chooses what it copies of a black box. The 3 um reach is read off its output.
- Metal5 shapes of the partition more than 30 um from its pin edge, and other layers.
- The main deck (front, back, wells) on the clips. Markers within 0.5 um of a clip's border were not judged.
- The M3.d and M5.d markers of the third run, whose layouts were rebuilt.

Run on release 1.3's merged GDS
-------------------------------

Release 1.2's top was never run with the extra rules. Release 1.3 keeps release 1.2's top layout and streams its GDS again around release 1.3's partition, so one run covers both tops' own shapes. It started at 14:37 on 2026-12-26 (``make RELEASE=1.3 drc-extra-sultana_hts THREADS=2``, configuration ``signoff/sultana_hts_r13.toml`` without its ``[decks]`` table) on the merged GDS of that time (SHA-256 ``beccfe308995bb52...``). Its partition was release 1.3's layout before the last round's clock gate step (DEF ``44ef4d7ccf0777a0``), whose own whole run had passed, so the command took the partitions as black boxes::

    PASS  drc          3 of 3 items passed, 5303 s
            note: black boxes, not checked inside: hts_ink (passed in build/signoff/hts_ink_r13/report.json)
            note: density was not checked
    drc with extra rules: exit 0 after 5304 s, peak 15:38:37 17743 MB

The deck ran its 862 rules and its reports (front, back and extra) hold no marker. The three pin-shape markers that the deck's report held in the third run above do not appear. Why was not traced. The memory figure is the machine's, with two sign-off runs, a CI trial and the trials of release 1.3 beside it.

The final release 1.3 partition differs from the one checked here by the last round's clock gate step, seven clock buffers inside the partition, which its own passing run covers. The top's own shapes are the same in both merged GDS files.

Run on release 1.3's final merged GDS
-------------------------------------

The same command ran again on the final merged GDS of release 1.3 (SHA-256 ``b7417b18cab5cbfb...``, the sum of the release record; partition DEF ``2daba47c5ed07483``), from 17:18 on 2026-12-26 at commit c72e608 (``make RELEASE=1.3 drc-extra-sultana_hts THREADS=2``). The partition's own whole run on its final GDS had passed, so the command again took the partitions as black boxes::

    PASS  drc          3 of 3 items passed, 4946 s
            note: black boxes, not checked inside: hts_ink (passed in build/signoff/hts_ink_r13/report.json)
            note: density was not checked
    drc with extra rules: exit 0 after 4948 s, peak 17:44:23 23695 MB

The deck's reports (front, back and extra) hold no marker. The memory figure is the machine's, with a clean-checkout sign-off run and trial layouts beside it.

Run on the merged GDS of release 1.3 inside release 1.1's obstructions
----------------------------------------------------------------------

Release 1.3's partition was then laid out again inside release 1.1's obstructions (run record *Release 1.3 inside release 1.1's obstructions*), and the same command ran on the new merged top GDS (SHA-256 ``05e4ad418d7b60d4...``, partition DEF ``61038261081f0451``), from 20:20 on 2026-12-26 at commit a5c6da9 (``make RELEASE=1.3 drc-extra-sultana_hts THREADS=2``). The partition's whole run on its GDS had passed, so the partitions were black boxes again::

    PASS  drc          3 of 3 items passed, 4864 s
            note: black boxes, not checked inside: hts_ink (passed in build/signoff/hts_ink_r13/report.json)
            note: density was not checked
    drc with extra rules: exit 0 after 4866 s, peak 21:06:46 20089 MB

The deck's reports (front, back and extra) hold no marker. A clean-checkout release run and a sign-off record run ran beside it.

Release 1.4
-----------

Release 1.4 keeps release 1.2's top layout and streams its GDS again around the 140 MHz grade's partition. The same command ran once on that merged GDS (SHA-256 ``b3ca91007f9e7acb...``, partition DEF ``5021118b389d7e8b``), from 00:48 on 2026-12-27 in the working tree of commit 95862c9 (``make RELEASE=1.4 drc-extra-sultana_hts THREADS=2``, configuration ``signoff/sultana_hts_140.toml`` without its ``[decks]`` table). The partition's whole run on its GDS had passed, so the partitions were black boxes::

    PASS  drc          3 of 3 items passed, 5514 s
            note: black boxes, not checked inside: hts_ink (passed in build/signoff/hts_ink_140/report.json)
            note: density was not checked
    drc with extra rules: exit 0 after 5516 s, peak 00:59:22 15380 MB

The front, back and wells reports hold no marker. The extra rules' report holds one, of rule M5.d (minimum metal area), on a 0.29 x 0.20 um Metal5 shape from (1632.115, 237.62) to (1632.405, 237.82) um, about 2 um inside ``u_ink_m``'s pin edge at x 1634.40 um. The command counts it with the partition's black box, as it counted release 1.1's three such markers, and the partition's own sign-off runs the extra rules on its GDS and passes. We left it as the command judged it. The release run and CI ran beside it.

Not covered
-----------

- The kit's density rules were not run.
- Inside the partitions the extra rules rest on the partition's own passing run, and inside the SRAMs on the kit.

