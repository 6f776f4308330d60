Run 45: ``make signoff`` of the 1.06 GHz grade from an empty build folder, with the pin comparison
==================================================================================================

``make signoff`` (the 1.06 GHz grade, no ``GRADE``) in a clean clone of dc06173 under ``/var/cache``, from an empty
build folder, with the make file's default threads (the flow and the routing sessions at eight), started at 22:51.
dc06173 is the release 1.2 commit of run 44. Since release 1.1 (run 37, 9d12210) the 1.06 GHz grade's sign-off
configuration has gained the ``[frozen]`` comparison with the pin file (run 40 judged run 37's database with it), and
``make signoff`` also runs ``make pins-selftest``; the poison bench's core reset sweep is derived from the delivery
bound (60 steps at 943 ps, as before). No flow stage's input of this grade changed. For its first 34 minutes, run 46
(a release sign-off of the grade's poison revision, six cores) and, from 23:25 for 16 minutes, a CI run in another
clone shared the machine; from 02:27 run 47 (six cores) did.

Base revision
-------------

The poison synthesis ended at 22:53, the flow reached the final database at 00:42 (detailed routing 1 h 24 min), and
the post-route repair at 00:51. The flow repeats run 37 byte for byte: the synthesized netlist, the global-route
database, and the final DEF and Verilog of both the routed (``base``) and the repaired (``postroute``) design are
equal to run 37's. The repair made run 37's swaps; its log has every line of run 37's and, since release 1.2, also
the count of endpoints under the hold margin::

    Repair fast hold: worst slack -10.4 ps, total negative slack -13.6 ps
    Repair: 53 endpoints under the hold margin, 0 pins over their slew limit
    Repair hold swaps, round 1: 53 endpoints under the margin, 54 cells swapped
    Repair hold swaps, round 2: 2 endpoints under the margin, 1 cells swapped
    Repair hold swaps, round 3: 1 endpoints under the margin, 0 cells swapped
    Repair: 55 threshold-voltage swaps
    Repair: swaps alone met every corner; no cell is added and no net is routed again

The base revision's whole ``signoff run`` (``--record``, six cores, beside the poison change's routing sessions) ran
from 00:56 to 01:28::

    PASS  frozen       7 of 7 items passed, 172 s
    PASS  slack        36 of 36 items passed, 329 s
    ...
    figures: bench_result_latency_cycles=53 bench_lost_lookup_slots=0 bench_least_bank_reads=3653 synth_cells=27958
             die_area_um2=58342 core_area_um2=56256 cell_area_um2=5498.7 wire_length_um=2.0587e+05 power_mw=136.68
             period_ns=0.943 setup_slack_ns=0.042543 hold_slack_ns=3.3e-05 timed_endpoints=42667 exceptions=11
             excepted_endpoints=8079 max_delays_ns=0.9
    SIGNOFF PASS papeete_lpm: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` and ``record`` do not apply in a clone without the locked limits; ``--record`` left ``runs/signoff.csv``
unchanged. Against run 37 (27 passed), ``frozen`` now runs and passes: ports, pins, pin order, outline and the
shapes on M8, V8 and M9 equal the pin file. Of the 102 figures in sign-off's report, 96 equal run 37's; the others
are the RTL simulation's run time (2.50 s against 2.45 s) and five figures that ``frozen`` adds (``cells_added``
33,285, ``nets_rerouted`` 33,694, and 0 cells moved, removed and resized), which count against the pin file's
database, which holds no cells; no goal of this grade reads them. Setup is +42.5 / +175.3 / +249.3 ps at SS / TT / FF
on ``setup`` (output paths included, +42.5 / +165.8 / +218.9 ps), hold +17.3 / +10.1 / +0.03 ps, the
port-register spread 45.7 ps at SS against 47.15 ps, and the clock edges 33.9 ps at TT, as in run 37.

Every own check passed and each failed on its broken input, and ``make signoff`` printed ``passed: signoff-run
check-floorplan check-floorplan-final check-floorplan-selftest check-vt-final check-vt-selftest scan-sim
scan-selftest four-state-final four-state-selftest pins-selftest``: SLVT 3,015 of 33,268 cells (9.1%), scan shift
through 17 chains in 732 shift cycles, the four-state run with 5 control outputs known, and ``frozen`` failing on a
copy with ``lk_valid`` moved::

    fail pins: 1 changes: lk_valid (was M4 0.0 8.64 0.084 8.664, is M4 0.0 4.8 0.084 4.824)
    frozen fails on the database with lk_valid moved, as it must

The hand-off views were written and read back by 01:35 (``handoff base: every view in build/handoff/base reads
back``, and the self-test failed on the physical netlist without one flop). Against run 37's views: the LEF, both
netlists and the Liberty models of three corners are equal byte for byte, the SPEF files apart from their ``*DATE``
line, and the GDS in every shape (KLayout's layout diff; the file differs in its time stamps). The SDC of each mode
has the same lines as run 37's, but two ``set_timing_derate`` lines of the macro ``fakeram7_2048x39`` are written in
the other order against two lines of the other macro; this was not traced to its cause in ``write_sdc``.

``make pictures`` on this run's database gave pictures byte-identical to run 37's (``images/run37_layout.png`` and
``images/run37_congestion.png``, shown in run 37's record).

Poison revision
---------------

``make poison-metal-eco`` started at 00:56 on the post-route database, while the base revision's sign-off ran beside
it. The change and its six routing sessions repeated run 37's::

    Poison ECO: 123 spare cells used, 318 nets connected or changed
    ECO route: 318 nets to route (0 of them released), held nets: 0 read as FIXED, 33475 as special wiring with 48558 patches, 17 s
    ECO route: 3 violations, 3 held nets in them: ['_00270_', '_05635_', 'net1996']
    ECO route: first session done in 1239 s, 3 held nets to release, 2429 to read as FIXED

The held special nets near the new wires after sessions 2 to 6 were 123 (from 75 routed nets), 31 (15), 6 (4), 1 (1)
and 0, as in run 37; the sessions ended at 01:16, 01:46, 02:14, 02:44, 03:15 and 03:45 (the last took 1,791 s
against run 37's 1,374 s, beside run 47). The last session::

    ECO route: 2590 of 2590 nets read as FIXED keep their wires exactly
    ECO route: 0 nets held as special wiring near a new wire (corner or line end), from 0 routed nets
    ECO apply: wires of 289 nets encoded into build/flow/results/asap7/papeete_lpm/poison_metal/6_1_fill.odb

The routed DEF and the lists of changed, released and ``FIXED`` nets are byte for byte run 37's. The routing took
2 hours 49 minutes (run 37: 2 hours 29 minutes).

The poison revision's sign-off run (13 cores, the own checks beside it) ended at 04:05::

    PASS  slack        36 of 36 items passed, 164 s
    PASS  frozen       9 of 9 items passed, 200 s
    PASS  equiv        6 of 6 items passed, 347 s
    PASS  routing      6 of 6 items passed, 529 s
    PASS  drc          3 of 3 items passed, 973 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: bench_result_latency_cycles=53 bench_lost_lookup_slots=0 bench_least_bank_reads=3780 synth_cells=27894
             die_area_um2=58342 core_area_um2=56256 cell_area_um2=5498.7 wire_length_um=2.078e+05 power_mw=136.82
             period_ns=0.943 setup_slack_ns=0.039316 hold_slack_ns=8.1e-05 timed_endpoints=42711 exceptions=11
             excepted_endpoints=8081 max_delays_ns=0.9
    SIGNOFF PASS papeete_lpm_poison: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Of the 102 figures in sign-off's report, 101 equal run 37's; the other is the RTL simulation's run time (4.00 s
against 4.02 s). The goals read 0 cells added, removed, resized or moved and 321 nets rerouted (at most 326). This is
the first whole sign-off of this revision with the poison bench's new core reset sweep (60 steps at 943 ps), and its
bench figures equal run 37's. ``--record`` left ``runs/signoff.csv`` unchanged for both revisions.

``make poison-metal-signoff`` printed ``passed: signoff-run check-floorplan-final check-floorplan-selftest
check-vt-final check-vt-selftest scan-sim scan-selftest four-state-final four-state-selftest``. ``make
poison-metal-arrivals``::

    Clock arrivals: 7943 clock pins, 18 of them banks
    Clock arrivals: largest change +0.48 ps at u_result.tag_c[6]$_DFF_P_/CLK
    Clock arrivals: largest change at a bank +0.30 ps at g_level[15].u_level.u_bank.u_ram/clk

The poison revision's hand-off views were written and read back (``handoff poison: every view in build/handoff/poison
reads back``; the self-test failed on the physical netlist without one flop). Against run 37's: the LEF, both
netlists, the Liberty models and both SDC files byte for byte, the SPEF files apart from their ``*DATE`` line, and the
GDS in every shape (KLayout's layout diff). ``make poison-metal-picture`` on this run's database printed 0 cells added,
moved or resized, 101 new nets and 220 existing nets with a changed wire, and wrote a picture byte-identical to run
37's (``images/run37_poison_metal.png``).

``make signoff`` ended at 04:15 with ``make signoff: both revisions passed`` and exit status 0, 5 h 24 min after it
started (run 37: 4 h 51 min; the poison routing's sessions took 20 minutes longer beside runs 46 and 47).

What this run did not do: the release bars (run 47 ran them on this run's base database; none was run on its poison
database), and ``make integration-figures``, whose inputs are the release 1.1 figures that this run repeated.
