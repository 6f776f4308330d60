Run 17: make signoff of the base revision, SIGNOFF PASS
=======================================================

``make signoff`` in a fresh clone of commit 64ef8a1, from an empty ``build/flow``, at eight threads. Against run 12
the commit stitches each clock gate's flops in one run (runs 14 to 16). While detailed routing ran, the clone was
moved to c3f3393, whose changes reach no flow stage: the shift constraints that time the paths between the two
clocks as synchronous at the test period (the fix of run 12's one miss), the routing library of run 13 and the
post-route repair's cell tier (off, as by default), and records. So the flow up to the GDS is that of 64ef8a1, and
the post-route repair and sign-off are those of c3f3393. The flow reached the GDS in 123 minutes, 89 of them in
detailed routing; the whole target took 159 minutes on a machine that ran other work beside it.

.. image:: images/run17_layout.png

Flow
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12 (stitching by location)
     - Run 17 (one run per clock branch)
   * - hold buffers after the tree / at global route
     - 3,989 / 100
     - 1,890 / 181
   * - placed cells, cell area (sign-off)
     - 34,282, 5,597.4 um²
     - 32,321, 5,392.5 um²
   * - wire length (sign-off)
     - 200,702 um
     - 205,274 um
   * - detailed route, violations after each pass
     - 9,483, 831, 469, 11, 4, 0
     - 9,037, 977, 433, 7, 0
   * - global-route overflow
     - 0
     - 0

The post-route repair read, with the flow's constraints (25 ps of extra scan-input margin) and sign-off's
parasitics, 36 threshold-voltage swaps and then two endpoints under zero, both scan inputs against that margin::

    Repair slow hold: worst slack -6.0 ps, total negative slack -6.0 ps
    g_level[9].u_level.payload_d[11]$_DFF_P_/SI    -6.01 (VIOLATED)   (from scan_in[8])

Against sign-off's constraints that path has about +19 ps.

Sign-off
--------

``SIGNOFF PASS papeete_lpm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``.
``lock`` is not applicable in the clone, which has no copy of the locked limits beside it; the limits file itself is
included and equal to the locked one. ``record`` wrote the figures to ``runs/signoff.csv`` (``--record``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 17
   * - setup, mode func, SS / TT / FF
     - +51.1 / +151.2 / +184.0 ps
     - +43.8 / +180.0 / +245.2 ps
   * - setup, mode shift, SS / TT / FF
     - +304.4 / +482.7 / +575.3 ps
     - +818.7 / +845.8 / +859.2 ps
   * - hold, both modes, SS / TT / FF
     - +9.2 / +6.5 / +4.0 ps
     - +11.3 / +9.3 / +5.0 ps
   * - ``constrained``
     - failed in mode shift
     - passed, 19 of 19
   * - IR drop VDD / VSS
     - 1.18% / 1.49%
     - 1.04% / 1.15%
   * - power (workload, SS)
     - 136.5 mW
     - 136.3 mW
   * - clock edge at register clock pins, TT
     - 46.0 ps
     - 38.1 ps
   * - port registers from the mean arrival, ``core_clk`` at SS (limit 47.15 ps)
     - 21.5 ps
     - 25.1 ps
   * - coverage, mutants
     - 100% / 100%, 28 of 30 and 19 of 20
     - 100% / 100%, 28 of 30 and 19 of 20

The worst setup path in mode func is ``lk_valid`` into the ingress data gate's enable (+43.8 ps at SS), and the worst
hold path ``lk_key[30]`` into ``u_ingress.slot_key[30]`` (+5.0 ps at FF). In mode shift the worst setup path is the
core reset pin into its synchronizer's first stage, bounded at 900 ps.

The own checks all passed on the final database, and each failed on its broken input: the floorplan and scan check
(placed and final: utilization 52.6% of the L's 43,757 um², nothing in the notch, every pin on its edge, signals on
M2 to M7), the SLVT share (2,693 of 32,321 cells, 8.3%), the shift through all 17 chains of the final netlist (7,881
flops, 730 shift cycles) and the four-state reset run::

    make signoff: the sign-off run and every own check passed

The congestion map of its global route (201,401 guides, median load 0.00, 99th percentile 0.69, largest 1.33) is
``images/run17_congestion.png``.

Not checked or left: the DRC deck ran on 124 of the 616 windows that sign-off samples. Three mutants survive, as in
run 12 (two reset constants and one reset term of the update unit's done enable), within the bars.
