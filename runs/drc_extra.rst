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

Not covered
-----------

- The kit's density rules were not run.
- Inside the partitions the extra rules rest on the partition's own passing run, and inside the SRAMs on the kit.

