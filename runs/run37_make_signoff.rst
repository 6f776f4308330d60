Run 37: make signoff of release 1.1, both revisions from an empty build folder
==============================================================================

``make signoff`` in a clean clone of 9d12210, from an empty build folder, with the make file's default threads (the
flow and the routing sessions at eight), started at 23:54. 9d12210 is the release 1.1 commit (3f16d8c, tag ``v1.1``)
with one change to ``make signoff``: the stages that do not read each other run side by side (the poison synthesis
beside the base flow; the base revision's sign-off, own checks and hand-off views beside the ECO's routing sessions,
its sign-off run on six cores; the poison revision's sign-off run on 13 cores with its own checks beside it). No
input of a flow stage, script or configuration changed.

A first start, of 3f16d8c itself at 23:18, was stopped in its base revision's detailed routing to make that
change, which brought the expected run time within the session's window; it gave no result.

Base revision
-------------

The poison synthesis ended at 23:57, the flow reached the final database at 01:37 (detailed routing 4,803 s), and the
post-route repair at 01:44. The base revision's whole ``signoff run`` (``--record``, six cores, beside the poison
change's routing sessions) ended at 02:16::

    PASS  slack        36 of 36 items passed, 207 s
    PASS  routing      6 of 6 items passed, 819 s
    PASS  ir           2 of 2 items passed, 883 s
    PASS  mutants      2 of 2 items passed, 1621 s
    PASS  drc          3 of 3 items passed, 1750 s
    figures: bench_result_latency_cycles=53 bench_lost_lookup_slots=0 bench_least_bank_reads=3653 synth_cells=27958
             die_area_um2=58342 core_area_um2=56256 cell_area_um2=5498.7 wire_length_um=2.0587e+05 power_mw=136.68
             period_ns=0.943 setup_slack_ns=0.042543 hold_slack_ns=3.3e-05 timed_endpoints=42667 exceptions=11
             excepted_endpoints=8079 max_delays_ns=0.9
    SIGNOFF PASS papeete_lpm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Of the 97 figures in sign-off's report, 96 equal run 29's exactly; the one that differs is the RTL simulation's run
time (2.45 s against 2.75 s). Every own check passed and each failed on its broken input (floorplan check placed and
final, SLVT 3,015 of 33,268 cells or 9.1%, scan shift through 17 chains with 0 mismatches, four-state reset), and
``make signoff`` printed ``passed: signoff-run check-floorplan check-floorplan-final check-floorplan-selftest
check-vt-final check-vt-selftest scan-sim scan-selftest four-state-final four-state-selftest``. The hand-off views
were written and read back by 02:25::

    Physical netlist: 33286 of 33286 cells of the logical netlist with the same master, instances by type
      CORE_SPACER 75331 CORE_WELLTAP 5324 CORE 33197 CORE_TIEHIGH 16 CORE_TIELOW 55 BLOCK 18
    handoff base: every view in build/handoff/base reads back
    handoff-physical-selftest: the physical netlist without one cell failed the read-back, as expected

The views equal run 29's: the LEF, both netlists, the Liberty models of three corners and the SDC of both modes byte
for byte, the SPEF files apart from their ``*DATE`` line, and the GDS in every shape (compared with KLayout's layout
diff; the file differs in its time stamps).

``make pictures`` on this run's database gave pictures byte-identical to run 29's:

.. image:: images/run37_layout.png

Spare cells in pink, entry gates in light green, flops in orange, other cells in blue. The congestion map of global
routing (the load of each GCell, red at full):

.. image:: images/run37_congestion.png

Poison revision
---------------

``make poison-metal-eco`` started at 01:47 on the post-route database, while the base revision's sign-off ran beside
it. The change and its six routing sessions repeated run 34's::

    Poison ECO: 123 spare cells used, 318 nets connected or changed
    ECO route: 318 nets to route (0 of them released), held nets: 0 read as FIXED, 33475 as special wiring with 48558 patches, 16 s
    ECO route: 3 violations, 3 held nets in them: ['_00270_', '_05635_', 'net1996']
    ECO route: first session done in 1126 s, 3 held nets to release, 2429 to read as FIXED

.. list-table::
   :header-rows: 1

   * - Session
     - Nets read as ``FIXED``
     - Router violations after each pass
     - Held special nets near the new wires (from routed nets)
     - Ended
   * - 1
     - 0 (all special, 48,558 patches)
     - 638, 62, 42, 7, 7, 3, 3, 3, 3, 3
     - 2,429 named; 3 nets released
     - 02:05
   * - 2
     - 2,429
     - 763, 22, 8, 1, 1, 0
     - 123 (from 75)
     - 02:34
   * - 3
     - 2,552
     - 373, 3, 1, 0
     - 31 (from 15)
     - 03:02
   * - 4
     - 2,583
     - 107, 1, 0
     - 6 (from 4)
     - 03:28
   * - 5
     - 2,589
     - 44, 0
     - 1 (from 1)
     - 03:53
   * - 6
     - 2,590
     - 17, 0
     - 0
     - 04:16

The last session::

    ECO route: 320 routed nets keep the wires of build/poison_metal/routed.try.def, 1 are routed afresh
    ECO route: 2590 of 2590 nets read as FIXED keep their wires exactly
    ECO route: 0 nets held as special wiring near a new wire (corner or line end), from 0 routed nets
    ECO route: done in 1374 s
    ECO apply: wires of 289 nets encoded into build/flow/results/asap7/papeete_lpm/poison_metal/6_1_fill.odb

The routed DEF, the spliced wiring of the routed nets and the lists of changed, released and ``FIXED`` nets are byte
for byte run 34's. The routing took 2 hours 29 minutes (run 34: 2 hours 35 minutes, alone on the machine).

The change over the dimmed base layout (``make poison-metal-picture`` on this run's database, byte-identical to run
34's picture: 0 cells added, moved or resized; 101 new nets and 220 existing nets with a changed wire):

.. image:: images/run37_poison_metal.png

The poison revision's sign-off run (13 cores, the own checks beside it) ended at 04:38::

    PASS  frozen       9 of 9 items passed, 223 s
    PASS  equiv        6 of 6 items passed, 395 s
    PASS  routing      6 of 6 items passed, 630 s
    PASS  drc          3 of 3 items passed, 1083 s
            note: the deck ran on 124 of the die's 616 windows; --seed draws others
    PASS  goals        8 of 8 items passed, 0 s
    figures: bench_result_latency_cycles=53 bench_lost_lookup_slots=0 bench_least_bank_reads=3780 synth_cells=27894
             die_area_um2=58342 core_area_um2=56256 cell_area_um2=5498.7 wire_length_um=2.078e+05 power_mw=136.82
             period_ns=0.943 setup_slack_ns=0.039316 hold_slack_ns=8.1e-05 timed_endpoints=42711 exceptions=11
             excepted_endpoints=8081 max_delays_ns=0.9
    SIGNOFF PASS papeete_lpm_poison: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Of the 102 figures in sign-off's report, 101 equal run 34's exactly; the one that differs is the RTL simulation's run
time (4.02 s against 3.69 s). The figures that ``--record`` wrote left ``runs/signoff.csv`` unchanged for both
revisions. Every own check passed and each failed on its broken input (floorplan check of the final database, SLVT
3,015 of 33,268 cells, scan shift through 17 chains in 732 shift cycles, four-state reset with 5 control outputs
known; the self-tests failed on the notch, pins and spares, a 5% bar, chain 3 with SI tied low and chain 16 with SE
tied low, and the cut reset of ``u_ingress.issue``), and ``make poison-metal-signoff`` printed ``passed:
signoff-run check-floorplan-final check-floorplan-selftest check-vt-final check-vt-selftest scan-sim scan-selftest
four-state-final four-state-selftest``.

``make poison-metal-arrivals``::

    Clock arrivals: 7943 clock pins, 18 of them banks
    Clock arrivals: largest change +0.48 ps at u_result.tag_c[6]$_DFF_P_/CLK
    Clock arrivals: largest change at a bank +0.30 ps at g_level[15].u_level.u_bank.u_ram/clk

The hand-off views of the poison revision were written and read back; the read-back's self-test failed on the
physical netlist without one flop, as it must. They equal run 34's in the same way as the base views equal run 29's
(byte for byte apart from the SPEF ``*DATE`` lines and the GDS time stamps; GDS shapes compared with KLayout's layout
diff). ``make signoff`` ended at 04:45 with ``make signoff: both revisions passed`` and exit status 0, 4 hours 51
minutes after it started.

Not run in this run: ``signoff run --release`` (runs 31 and 36 ran it on runs 29's and 34's databases, whose
figures this run repeated), and ``make integration-figures``.
