Partition placement: read-data pins and setup repair
====================================================

The first placement of ``hts_ink`` (flow at commit bb8b96e) missed setup at the slow corner by 0.61 ns, and the read-data registers of every bank had been pulled up to 170 um away from their pins.

Cause
-----

- The flow platform's copy of the SRAM Liberty gives ``A_DOUT`` a maximum capacitance of 6.4e-14 pF, where the kit's own file has 0.064 pF. Design repair therefore buffered every read-data pin and moved the loads away from it.
- The placement stage ran design repair only. The worst path, ``u_config.addr_q[0]`` to ``u_ring_node.resp_rdata_q[6]`` (the register read-back), ran through small cells on long wires.

Fix
---

- The flow reads the SRAM's LEF and Liberty from the kit itself (Makefile, ``SRAM_DIR``).
- The placement stage repairs setup after design repair (commit 126f632).
- The read-data registers are found from the ``A_DOUT`` nets and fixed in the two rows next to the pins, alternate bits in alternate rows.

Results
-------

======================= =================== ====================
Figure                  Before              After
======================= =================== ====================
setup WNS, slow         -0.611 ns           +0.518 ns
setup TNS, slow         -2.696 ns           0
read-data distance      up to 170 um        at most 11.2 um
======================= =================== ====================

Figures are the flow's own placed timing with 5% OCV and 235 ps uncertainty. The distance is the R11 capture check (``scripts/check_capture.py``) on the later placement, which reads at most 11.25 um and 9.25 um on average over all 256 bits.
