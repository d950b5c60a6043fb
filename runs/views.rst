Hand-off views
==============

Chip integration takes ``sultana_hts`` as a hardened block with ``hts_ink`` inside it. Both levels now get the same views from their final layouts (``6_eco`` at both levels): GDS, netlist, SPEF at slow, typ and fast, SDC for ``func`` and ``shift``, a LEF abstract, Liberty at slow, typ and fast, and a pin order. ``make handoff`` delivers them with both partition budget sets and the flat timing reports, and writes a README that gives the stage and corner of every file.

We ran ``make BUILD=/var/cache/sultana-build/views THREADS=4 FLAT_STAGE=6_eco FLAT_PARASITICS=flow handoff`` and then ``make check-views-test`` at commit d2b54f3, from an empty build folder. Both levels were laid out again, flat timing passed (setup +0.220 ns, hold +0.087 ns) and every view check passed. The whole run took 5 min 38 s.

Top abstract
------------

The router writes a block's abstract as a rectangle. For the top it gave ``SIZE 5217.6 BY 1474.2`` and obstructed the formatter's notch on every layer, the masterslice layers included. Our check of that abstract against ``6_eco.def`` found 440 faults::

    outline: OVERLAP covers 0 cells outside the die and misses 3 of it
    obstruction on LOCKED reaches outside the die: (1927.2, 763.56, 5217.6, 1474.2)
    obstruction on Metal3 reaches outside the die: ...

The views stage now writes the die polygon beside the abstract, and ``flow/views/abstract_outline.py`` clips every obstruction to the L and puts the L on the ``OVERLAP`` layer as two rectangles (0 0 5217.6 763.56 and 0 763.56 1927.2 1474.2). It stops if a pin shape lies outside the die. A rectangular die, such as the partition's, passes unchanged. The TopMetal2 straps are the ``VDD`` and ``VSS`` pins (``USE POWER`` and ``USE GROUND``), 24 shapes each, as the DEF has them.

The pin order names each pin's edge of the outline. Edges inside the bounding box are prefixed ``notch_``, so the drop code pins are on ``notch_north``. Each line gives name, edge, layer, offset along the edge from its west or south end, and centre, in um.

Typical timing models
---------------------

The views stage read a corner's extraction only where the flow had scaled one for it. The flow scales for slow and fast alone, so the partition's typical model was written on placement estimates. The typical model now reads the nominal extraction, whose capacitance scale (1.0) is the typical corner's. We wrote the old typical model again on the final partition layout and held both to the layout:

=================================== ======================= =======================
Partition, typ                      Placement estimates     Nominal extraction
=================================== ======================= =======================
figures over 20 ps off the layout   232 of 250              0 of 250
worst setup                         +190.1 ps               -11.2 ps
worst hold                          -204.8 ps               +0.2 ps
worst output delay                  -352.0 ps (ring_out)    +3.6 ps
=================================== ======================= =======================

On the partition layout before its ECO round the old model had been up to 584 ps off (``ring_in_data[6]`` setup). The top's synthesis stamp includes the partition's views, so a build folder whose partition views were written before commit b0c55d4 rebuilds the top from synthesis once.

Checks
------

``make check-views`` holds each level's views to the layout that they were written from.

- The abstract is read against the DEF of the same stage. The ``OVERLAP`` shapes must cover exactly the die polygon, every obstruction must lie inside it, every signal pin must have the DEF's name, layer and rectangles and lie on an edge of the die, and each supply pin must have the DEF's use and shapes.
- Each timing model is timed alone in a wrapper with the level's ports, and the routed database is timed with its parasitics at the same corner. Both sessions read the view constraints for clocks, case analysis, derates and load, and drop port budgets and exceptions. Every data input then arrives at 0 from each clock (each clock its own group), with 0.1 ns slew and no uncertainty. For each port and clock the sessions write the setup and hold that an input must meet, and the longest and shortest clock-to-output delay of an output. A figure must agree within 20 ps, and one that only one side has fails.

=========== ===== ======== ========================================================
Level       View  Figures  Result
=========== ===== ======== ========================================================
hts_ink     LEF   129 pins pass, 21 + 21 TopMetal1 supply shapes
hts_ink     slow  250      pass, worst -11.9 ps (``in_data[24]`` setup)
hts_ink     typ   250      pass, worst -11.2 ps (``in_data[24]`` setup)
hts_ink     fast  250      pass, worst -10.4 ps (``in_data[24]`` setup)
sultana_hts LEF   254 pins pass, 6 corners, 24 + 24 TopMetal2 supply shapes
sultana_hts slow  500      pass, worst -8.1 ps (``ring_out_data[3]`` shortest delay)
sultana_hts typ   500      pass, worst -3.3 ps (``ring_out_data[3]`` shortest delay)
sultana_hts fast  500      pass, worst -2.1 ps (``ring_out_frame`` shortest delay)
=========== ===== ======== ========================================================

The first timing comparison of the top failed on ``rst_n`` (view +2.239 ns, layout -2.141 ns), because the script took the first path end that came back, which was the recovery check of the top's own synchronizer. It now takes the worst end of all path groups.

``make check-views-test`` copies each level's views, moves ``in_valid`` by 0.42 um in one copy and adds 0.1 ns to its setup table in the slow model of another. Both checks fail on both levels, and the unchanged copies pass::

    pin in_valid: abstract [('Metal3', (0.0, 773.12, 0.72, 773.32))] against DEF [('Metal3', (0.0, 772.7, 0.72, 772.9))]
    in_valid clk setup: view -1.5298 ns, layout -1.6297 ns, +99.9 ps
    in_valid clk setup: view 0.1816 ns, layout 0.0837 ns, +97.9 ps

``tests/test_check_views.py``, which ``make ci-model`` runs, sees the same scripts fail on a small L-shaped case with a moved pin, a pin on another layer, a missing pin, a rectangular outline, an obstruction in the notch, a supply pin as a signal, a missing strap, a changed or missing arc and unreadable inputs.

What the views rest on
----------------------

- The top's timing models see each partition through the partition's model of the same corner. The arcs of ``rst_n`` and ``ring_rst_n`` (which end at the partitions' reset pins), and of ``ring_out_*`` and ``scan_out[*]`` (which start at ``u_ink_k``), therefore rest on the partition's models. The top's check uses those models on both sides and cannot see their error. The partition's own check bounds that error at 11.9 ps, so those top arcs can differ from flat timing by both checks' errors together, about 20 ps.
- The models hold no path exception with ``-through`` or ``-to``, and the check leaves every exception out on both sides.
- Every figure is the router's timer on the flow's own extraction, not the sign-off command's.

Not checked, and open
---------------------

- The drop code pins stop 0.21 um short of the notch edge, by the Metal2 and Metal4 spacing that the top's floorplan keeps there. The abstract shows them where they are, and the check allows that gap for the top alone. A wire from the formatter must reach 0.21 um into the outline.
- Timing figures are compared at one input slew (0.1 ns) and the constraints' 20 fF load, in ``func`` alone. The models are written from ``func`` only.
- The GDS is not compared with the abstract, and the OVERLAP outline was read by our own script only.
- This run timed flat with the flow's extraction (``FLAT_PARASITICS=flow``) and on this folder's layouts (``FLAT_STAGE=6_eco``). The default reads each level's sign-off parasitics, and the sign-off configurations name the layouts in ``build/``, not those of another build folder.
- The delivered SDC files source the sign-off helper ``sdc.tcl`` for the mean clock arrival, which chip integration must supply or replace.
