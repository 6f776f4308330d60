Run 29: make signoff of release 1.1
===================================

``make signoff`` in a clean clone of efd9cc7 at eight threads, from an empty build folder, started at 07:12. The base
revision's flow and its checks ran as committed there. The routing of the poison change was rewritten while the base
was built (run 30), and the clone moved to e85a736 before the poison revision started; those commits change only
``flow/scripts/eco_route.py``, ``mk/poison_metal.mk``, documents and records, none of the base revision's inputs.

Base revision
-------------

The flow reached the final database at 09:13 (2 h 1 min), the post-route repair at 09:22, and the whole
``signoff run`` (``--record``) at 09:55::

    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_result_latency_cycles=53 bench_lost_lookup_slots=0 bench_least_bank_reads=3653 synth_cells=27958
             die_area_um2=58342 core_area_um2=56256 cell_area_um2=5498.7 wire_length_um=2.0587e+05 power_mw=136.68
             period_ns=0.943 setup_slack_ns=0.042543 hold_slack_ns=3.3e-05 timed_endpoints=42667 exceptions=11
             excepted_endpoints=8079 max_delays_ns=0.9
    SIGNOFF PASS papeete_lpm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own check passed and each failed on its broken input: the floorplan check on the placed and the final
database (every spare cluster complete, within 12 um of its registers, every spare flop on its register's clock gate
and in a chain), the threshold-voltage share (SLVT 3,015 of 33,268 cells, 9.1%), the scan shift through all 17 chains
(475 or 476 flops on ``core_clk``, 0 mismatches) and the four-state run. ``make signoff`` printed ``the sign-off run
and every own check passed`` and wrote the hand-off views (GDS, LEF, netlists, Liberty and SPEF at SS, TT and FF, and
the constraints of both modes) by 10:08. Their read-back failed one check, which this record first left out::

    FAIL the physical netlist has 33215 logic cells and macros, the logical netlist 33286
    handoff base: failed: physical

The check counted the instances of class ``CORE`` and ``BLOCK`` in the physical netlist, and the 71 tie cells of the
spare clusters and entry gates (class ``CORE TIEHIGH`` and ``CORE TIELOW``) fell outside that count. Run 35 traced
it and compares the two netlists cell by cell; the views of this run read back there.

.. image:: images/run29_layout.png

Spare cells in pink, entry gates in light green, flops in orange, other cells in blue. The congestion map of global
routing (the load of each GCell, red at full):

.. image:: images/run29_congestion.png

The figures equal run 26's and run 28's (the same flow since fc2c127 apart from the spare cells' supply pins, which
change no shape): setup +42.5 / +165.8 / +218.9 ps at SS / TT / FF, hold +17.3 / +10.1 / +0.03 ps, setup in mode
shift +811.7 ps at SS, IR drop 1.15% on VSS (7.25 mV) and 1.10% on VDD (6.96 mV), 136.7 mW. Run 26's record compares them with run 17. The hold of
0.03 ps at FF is the one endpoint named there (``u_result.word_t[17]`` into result bank 1's ``wd_in[17]``).

Release sign-off of the base revision (run 31)
----------------------------------------------

``signoff run signoff/papeete_lpm.toml --release -j 4 --out <scratch folder>`` in the main checkout at 39245fd, with
``build/flow`` linked to run 29's flow folder, from 10:14 to 10:54 (the commits made during it change only the poison
revision's routing script, its make file and records). ``lock`` compared the project's locked limits, and ``record``
compared the run's figures with ``runs/signoff.csv`` as run 29 wrote it::

    PASS  lock         2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS papeete_lpm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed as well. The DRC deck ran on sign-off's sample of 124 of 616 windows, as in every run.

Poison revision
---------------

The first start of the poison revision in this run passed the sessions' variables to the routing script as
arguments instead of its environment, so its first session routed in the default form and was still at its 49th
pass when it was stopped. The make file was corrected (e85a736), and ``make poison-metal-eco`` was started again by
hand in the same clone at 10:44, on the base revision above::

    Poison ECO: 123 spare cells used, 318 nets connected or changed
    ECO route: 318 nets to route (0 of them released), held nets: 0 read as FIXED, 33475 as special wiring, 13 s
    ECO route: 2 violations, 2 held nets in them: ['_00270_', '_05635_']
    ECO route: first session done in 972 s, 2 held nets to release, 1105 to read as FIXED
    ECO route: 320 nets to route (2 of them released), held nets: 1105 read as FIXED, 32368 as special wiring, 12 s
    ECO route: 0 violations, 0 held nets in them: []
    ECO route: 1105 of 1105 nets read as FIXED keep their wires exactly
    ECO route: 341 nets held as special wiring corner to corner with a new wire, less than 0.05 um apart
    ECO route: held nets to read as FIXED, route again

The first session released the same two nets as run 27b. The second, with 1,105 held nets read as ``FIXED``, went
from 725 violations after its first pass to 0 after its sixth in 22 minutes, and kept every ``FIXED`` wire. Its
last check then found 341 special nets corner to corner with new wires within 0.05 um, the margin that selects the
``FIXED`` nets, because a session that routes afresh does not lay the wires of the one before. That margin is wider
than any corner-spacing rule, so the check now measures each layer's own spacing from the technology LEF (68d0244),
and the third session, which make had started with 1,446 ``FIXED`` nets, was stopped and run again by hand with that
script, followed by the rest of the make recipe, the poison revision's sign-off, the clock-arrival comparison and its
hand-off views.

The third session::

    ECO route: corner spacing {'M1': 0.018, 'M2': 0.02, 'M3': 0.02, 'M4': 0.04, 'M5': 0.04, 'M6': 0.04, 'M7': 0.04}
    ECO route: 320 nets to route (2 of them released), held nets: 1446 read as FIXED, 32027 as special wiring, 18 s
    ECO route: 0 violations, 0 held nets in them: []
    ECO route: 1446 of 1446 nets read as FIXED keep their wires exactly
    ECO route: 18 nets held as special wiring corner to corner with a new wire, nearer than the layer's corner spacing
    ECO route: new wires come corner to corner nearer than the corner spacing to special wiring, e.g. ['_03106_',
    '_05983_', '_07388_', '_08820_', '_13430_']

Its router went from 705 violations to 0 in six passes, but the new wires met 18 held special nets nearer than the
corner spacing (measured between rectangles, so some may not be polygon corners and may not break the rule), and
the session wrote no wires. So the poison revision of run 29 has no final database, and its sign-off, clock-arrival
comparison and hand-off views were not run. The make file now runs up to four sessions after the first, each adding
the nets that the one before found (499ceec). Two more sessions of that loop ran on run 29's changed database by
hand (the loop's commands in a script, at 499ceec). The fourth, with the third's inputs, repeated it exactly (705,
31, 5, 1, 1 and 0 violations after its passes, the same 18 nets), so a session repeats at eight threads. The fifth::

    ECO route: 320 nets to route (2 of them released), held nets: 1464 read as FIXED, 32009 as special wiring, 20 s
    ECO route: 0 violations, 0 held nets in them: []
    ECO route: 1464 of 1464 nets read as FIXED keep their wires exactly
    ECO route: 3 nets held as special wiring corner to corner with a new wire, nearer than the layer's corner spacing

The near nets fell from 341 (within 0.05 um) to 18 and then 3 (nearer than the corner spacing), each session about
25 minutes at eight threads.

The sixth session (1,467 nets read as ``FIXED``, the loop's last form with ``ECO_MAY_RELEASE=0``) went from 715
violations to 0 in six passes (715, 37, 5, 1, 1, 0) and wrote wires::

    ECO route: 320 nets to route (2 of them released), held nets: 1467 read as FIXED, 32006 as special wiring, 13 s
    ECO route: 0 violations, 0 held nets in them: []
    ECO route: 1467 of 1467 nets read as FIXED keep their wires exactly
    ECO route: 0 nets held as special wiring corner to corner with a new wire, nearer than the layer's corner spacing
    ECO route: done in 1546 s
    ECO apply: wires of 288 nets encoded into build/flow/results/asap7/papeete_lpm/poison_metal/6_1_fill.odb

The rest of the recipe (final report, GDS) and ``make poison-metal-signoff`` followed::

    FAIL  routing      5 of 8 items passed, 911 s
            fail rules/Corner_Spacing/M3: 1 ...: _07725_ and _13133_ at 246.735 31.003 um
            fail rules/Lef58EolKeepOut/M3: 3 ...: _20366_ and g_level[1].u_level.double_error at 110.988 24.221 um, ...
            fail rules/Lef58SpacingEndOfLine/M3: 1 ...: _20366_ and g_level[1].u_level.double_error at 110.997 24.221 um
    FAIL  drc          3 of 4 items passed, 1519 s
            fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (246.74, 31.00) in papeete_lpm
    SIGNOFF FAIL papeete_lpm_poison (not signed off): 26 passed; failed: routing, drc; not applicable: lock, antenna,
    rebuilt, levels, faults, record

Every other check passed, among them ``frozen`` (9 of 9), ``goals`` (8 of 8: no cell added, removed, resized or
moved), ``slack`` (36 of 36), ``equiv``, ``lvs``, ``clocks``, ``ir`` and ``mutants``. In each violation a new
wire (``_07725_``, ``double_error`` of level 1) meets a held net that was special wiring in the session
(``_13133_``, ``_20366_``). The database's rectangles there: ``_13133_``'s VIA34 enclosure on M3 lies 0.018 um
beside and 0.020 um above ``_07725_``'s VIA23 enclosure, which the corner-only measurement, strictly nearer than
0.02 um on both axes, let pass; and ``_20366_``'s line end lies 0.038 um below ``double_error``'s on the same M3
track, a rule (end of line) that the router also skips for special wiring and that the measurement did not cover.
The router's and the deck's markers lie up to 0.007 um nearer than those rectangles; the cause of that difference
was not found. The own checks after sign-off were stopped (this database would not ship), and the clock arrivals
and views were not run.

So the measurement now also covers held line ends, and each distance is widened by 0.01 um (a715683 and 3516a7b,
``flow/scripts/eco_near.py``, tested by ``make eco-near-test`` on these two geometries). Run 32 builds the poison
revision through make with it.

A seventh session by hand, at six threads with 3516a7b's script, read the sixth's 1,467 nets and the two of the
violations as ``FIXED``; its passes went 721, 31, 5, 1, 1, 0 violations, every ``FIXED`` wire was kept, and the new
measurement found 60 held special nets near its wires, so it wrote none. It was run only to see the new measurement
on a session like the sixth, ahead of run 32.

Not run in this run: the poison revision's own checks, clock arrivals and views. The all-layer ECO of release 1.0
was not built on the spare-cell base.

