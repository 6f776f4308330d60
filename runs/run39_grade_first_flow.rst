Run 39: the 1.2 GHz grade's first base revision
================================================

The first flow of ``papeete_lpm_1200``, ``make grt``, ``make route`` and ``make postroute-repair`` with
``GRADE=1200`` in the main checkout, at eight threads, from an empty ``build/grade1200``. The flow's inputs are those
of 57a96cb; the later commits change the post-route repair (below), records and documents. The grade's settings come
from run 38: the flow closes the core reset synchronizer's paths 45 ps inside the period once the tree is built,
repairs setup with 30 ps of margin, puts 15 ps of extra hold margin on the scan inputs, takes its pins from the pin
file, and after the tree gives back balance buffers of branches whose port registers arrive late.

Three earlier starts gave no routed result. The first was stopped after the tree, which read −320.9 ps on the reset
into ``cp_valid``, ``up_ready`` and ``lk_ready`` because the flow's reset bound replaced those ports' budgets, and
which added 5,201 hold buffers with a hold margin of 16 ps. The next two failed in the macro step on the floorplan's
written SDC (STA-0562), because the scan swap replaces the synchronizer's instance after the floorplan. Each fix is a
commit (e3d2085, 1fe7eb8, 57a96cb).

Flow
----

The synthesized netlist equals release 1.1's byte for byte, so the grade's logic is release 1.1's. The flow took
6,056 s, detailed routing 4,426 s of it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 39 (833 ps)
     - Run 37 (943 ps)
   * - Tree: hold buffers after the tree
     - 1,981
     - 2,311
   * - Tree: branch balance buffers (trunk, gates)
     - 18, 264
     - 13, 283
   * - Tree: port-branch step
     - 1 buffer given back; port registers 421.7 to 463.2 ps against a mean of 440.8 ps (flow's estimate, SS)
     - no such step
   * - Tree: flow's slack after repair, setup at SS, hold at SS and FF
     - +43.8, +18.1, +10.0 ps
     - +25.5, +10.2, +8.7 ps
   * - Global route
     - no overflow (M2 14.5%, M3 15.2%), setup +32.1 ps, 129 hold buffers
     - no overflow
   * - Detailed route
     - 0 violations, 4,426 s
     - 0 violations, 4,803 s

.. image:: images/run39_layout.png

Spare cells in pink, entry gates in light green, flops in orange, other cells in blue. The macros stand where
release 1.1 put them. The congestion map of global routing (the load of each GCell, red at full):

.. image:: images/run39_congestion.png

Post-route repair
-----------------

With sign-off's parasitics the routed design read +37.5 ps setup at SS and −5.4 ps hold at FF on seven endpoints.
148 threshold-voltage swaps lifted hold to +13.9, +9.7 and +3.3 ps at SS, TT and FF, with seven endpoints left under
the 9 ps aim and no cell left to swap.

We signed that database off whole, without ``--record`` (``-D variant=postroute_swaps``)::

    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 23 pins over; worst g_level[4].u_level.count3_d[2]$_DFF_P_/SE 0.3276 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
            port_skew/func/SS/core_clk: 0.029479 ns (at most 0.04165); 0 of 270 port registers over
    PASS  ir           2 of 2 items passed        (VDD 1.14%, VSS 1.30%)
    PASS  drc          3 of 3 items passed
    FAIL  goals        3 of 4 items passed
            fail hold_slack_ns: 0.003333 (at least 0.006)
    figures: ... power_mw=154.36 period_ns=0.833 setup_slack_ns=0.042828 hold_slack_ns=0.003333 ...
    SIGNOFF FAIL papeete_lpm_1200 (not signed off): 27 passed; failed: electrical, goals, record

``record`` failed because ``runs/signoff.csv`` had no row of this level yet. Setup at SS is +42.8 ps, 0.3 ps more than
release 1.1 at 943 ps, and the reset paths into the clock-gate enables, −64.6 ps on release 1.1's layout (run 38), are
no longer the worst. The port-register spread is 29.5 ps at SS against the 41.65 ps bar (45.7 ps in run 38). Power is
154.4 mW and the drop 1.30% on VSS, as the plan estimated.

The repair's cell tier then ran, since endpoints stood under the hold margin and pins over their slew limit. It
added one buffer on the scan-enable net of level 4 and six delay cells, and its incremental routing changed 256 nets
(2,301 s, 0 violations). With the flow's own extraction it read +7.6 ps of hold at FF. A second pass of swaps alone,
with parasitics extracted from that database, found nothing to swap, so the final database is the cell tier's.

Sign-off of the final database
------------------------------

``make signoff-checks GRADE=1200`` (the whole ``signoff run`` with ``--record``, seven cores, and the own checks)::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  slack        32 of 36 items passed
            fail hold/func/TT: -4.3e-05 ns (at least 0), scan_in[11] to g_level[12].u_level.result_base_d[9]$_DFF_P_/SI
            fail hold/func/FF: -0.003566 ns (at least 0), scan_in[11] to g_level[12].u_level.result_base_d[9]$_DFF_P_/SI
            (and the same in mode shift)
    PASS  clocks       16 of 16 items passed
            port_skew/func/SS/core_clk: 0.029512 ns (at most 0.04165); 0 of 270 port registers over
    PASS  ir           2 of 2 items passed        (VDD 1.14%, VSS 1.30%)
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    FAIL  goals        3 of 4 items passed
            fail hold_slack_ns: -0.003566 (at least 0.006)
    figures: bench_result_latency_cycles=53 bench_lost_lookup_slots=0 bench_least_bank_reads=3669 synth_cells=27958
             die_area_um2=58342 core_area_um2=56256 cell_area_um2=5470.6 wire_length_um=2.0614e+05 power_mw=154.36
             period_ns=0.833 setup_slack_ns=0.044403 hold_slack_ns=-0.003566 timed_endpoints=42667 exceptions=11
             excepted_endpoints=8079 max_delays_ns=0.833
    SIGNOFF FAIL papeete_lpm_1200 (not signed off): 27 passed; failed: slack, goals; not applicable: antenna,
             rebuilt, levels, faults, record

Setup at SS is +44.4 ps. The one miss is hold on ``scan_in[11]`` into the first register of chain 11, which the swaps
had left with margin and which the incremental routing took to −3.6 ps at FF::

    fail hold/func/FF: -0.003566 ns (at least 0), scan_in[11] to g_level[12].u_level.result_base_d[9]$_DFF_P_/SI

The path has no delay cell: ``scan_in`` at the mean arrival (232.4 ps at FF), one RVT ``BUFx2`` and the chain's
first register, clocked at 268.7 ps. Its setup slack is +203.8 ps at SS, so a delay cell would fit, but the
repair's ``repair_timing -hold`` left it (RSZ-0064) in both passes. A third pass that put a delay cell in front of
the pin with ``insert_buffer -load_pins`` crashed in that command (signal 11, after RSZ-0069), while every wire was
detached for the incremental routing. That change was not kept.

Every own check passed on the final database and failed on its broken input: the floorplan check placed and final
(52.7% of the L, notch empty, all 382 pins on their edges, every spare in its cluster), SLVT 3,057 of 32,943 cells
(9.3%), the scan shift through all 17 chains with 0 mismatches, the four-state reset run at 0.833 ns (24 core cycles
of reset), and ``make pins-selftest``. ``make signoff-checks`` ended with ``failed: signoff-run``. The figures went
to ``runs/signoff.csv`` (``--record``). The misses stand in ``signoff/pending``.

Against release 1.1's base revision (run 37, at 943 ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 39 (833 ps)
     - Run 37 (943 ps)
   * - Setup at SS, TT, FF (func)
     - +44.4, +159.0, +196.0 ps
     - +42.5, +165.8, +218.9 ps
   * - Hold at SS, TT, FF
     - +3.8, −0.04, −3.6 ps
     - +17.3, +10.1, +0.03 ps
   * - Port-register spread, SS
     - 29.5 ps (bar 41.65)
     - 45.7 ps (bar 47.15)
   * - Mean clock arrival of ``core_clk``, SS, TT, FF
     - 420.3, 311.4, 249.2 ps
     - 416.2, 308.3, 246.7 ps
   * - Placed cells, SLVT
     - 32,943, 9.3%
     - 33,268, 9.1%
   * - Power, drop VDD and VSS
     - 154.4 mW, 1.14%, 1.30%
     - 136.7 mW, 1.10%, 1.15%
   * - Hold buffers after the tree
     - 1,981
     - 2,311

The poison change on this base (G2)
-----------------------------------

``make poison-metal-trial GRADE=1200`` made the metal-only change on this database (123 spare cells, 317 nets),
routed it in the first session (1,368 s; 2 violations against 2 held nets, 2,501 held nets near the new wires), and
sign-off timed the result with that session's wires (``signoff/papeete_lpm_1200_measure.toml``, 285 nets with wires,
34 single-pin nets without). It is a trial, not the poison revision. Setup at SS by class, against the base:

.. list-table::
   :header-rows: 1

   * - Class
     - Base, worst (ps)
     - Trial, worst (ps)
   * - Lookup ports
     - +44.4
     - +48.1
   * - Scan
     - +56.3
     - +55.4
   * - Update and completion ports
     - +60.4
     - +59.4
   * - Core reset paths
     - +82.5
     - +69.3
   * - Slice D and R registers
     - +106.4
     - +95.6
   * - Result ports
     - +154.0
     - +145.0

The change costs the reset paths up to 176.5 ps on endpoints with slack to spare and 13.2 ps on the worst one, and
the slice registers up to 52.8 ps, again on endpoints with slack. No class comes within 40 ps of a miss, so the
reset margin and the 30 ps repair margin leave the metal-only change room on this base. Hold in the trial is the
base's (the same ``scan_in[11]`` miss).

What failed or was not done
---------------------------

* The base revision of the grade is not signed off: hold at FF is −3.6 ps on one scan input, and the hold goal of
  +6 ps is not met.
* The poison revision of the grade was not built; only the trial above ran.
* No hand-off views of the grade were written.
