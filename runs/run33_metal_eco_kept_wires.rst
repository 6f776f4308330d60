Run 33: the metal-only poison revision through make, keeping the wires of nets that came near nothing
======================================================================================================

``make poison-metal-eco`` in a clean clone of 78644ba, on a copy of run 29's build folder with the poison revision's
folders removed, then ``make poison-metal-signoff``, ``make poison-metal-arrivals`` and the poison revision's
``make handoff``, the poison part of ``make signoff``. The base revision's inputs are those of run 29 (efd9cc7); the
commits since change the routing script and its make file, the integration-notes generator, a test, documents and
records. The routing sessions ran at eight threads (``POISON_METAL_THREADS``), started at 15:56. The shell script
that chained the make targets was stopped during the routing sessions and the rest was started by a second one, so
that sign-off could run at fourteen cores (``SIGNOFF_CORES=14``); the make targets and their order are those of
``make signoff``.

Routing sessions
----------------

The first two sessions repeat run 32's exactly (same violations after each pass, the same two released nets, 2,200
and then 86 more nets to read as ``FIXED``), so the routing repeats at eight threads. From the third on, each session
keeps the wires of the routed nets that came near no held wire and routes only the others afresh:

.. list-table::
   :header-rows: 1

   * - Session
     - Nets read as ``FIXED``
     - Routed nets kept / routed afresh
     - Router violations after each pass
     - ``FIXED`` wires kept
     - Held special nets near the new wires (from routed nets)
     - Ended
   * - 1
     - 0 (all special)
     - 0 / 318
     - 617, 81, 44, 10, 10, 2, 2, 2, 2, 2
     - (none read as ``FIXED``)
     - 2,200 named with 0.03 um added; 2 nets released
     - 16:12
   * - 2
     - 2,200
     - 0 / 320
     - 777, 24, 6, 0
     - all
     - 86 (from 64)
     - 16:34
   * - 3
     - 2,286
     - 256 / 64
     - 298, 3, 1, 0
     - all
     - 9 (from 9)
     - 17:03
   * - 4
     - 2,295
     - 311 / 9
     - 41, 0
     - all
     - 2 (from 2)
     - 17:29
   * - 5
     - 2,297
     - 318 / 2
     - 7, 1, 0
     - all
     - 1 (from 1)
     - 17:55
   * - 6
     - 2,298
     - 319 / 1
     - 5, 0
     - all
     - 0
     - 18:12

The sixth session wrote its wires::

    ECO route: 319 routed nets keep the wires of build/poison_metal/routed.try.def, 1 are routed afresh
    ECO route: 320 nets to route (2 of them released), held nets: 2298 read as FIXED, 31175 as special wiring, 11 s
    ECO route: 0 violations, 0 held nets in them: []
    ECO route: 2298 of 2298 nets read as FIXED keep their wires exactly
    ECO route: 0 nets held as special wiring near a new wire (corner or line end), from 0 routed nets
    ECO route: done in 1237 s

The near nets fell 86, 9, 2, 1, 0, where run 32's fresh sessions gave 86, 11, 10. The make file allows six sessions after
the first (``POISON_METAL_ROUNDS``), and this run used five; a change whose loop needs more fails
``make poison-metal-eco``. The routing took 2 hours 16 minutes at eight threads, most of it in the router's first
pass over the whole die, which each session repeats however few nets it routes.

The applied database (``ECO apply: wires of 288 nets encoded``), final report and GDS followed. The change over the
dimmed base layout (``make poison-metal-picture``: 0 cells added, moved or resized; 101 new nets and 219 existing
nets with a changed wire):

.. image:: images/run33_poison_metal.png

Sign-off
--------

``make poison-metal-signoff`` with ``POISON_CHECKS=signoff-run`` and ``SIGNOFF_CORES=11`` (so the sign-off run alone),
beside the own checks in a second make. The run, with run 29's pending rows in ``signoff/pending``::

    OPEN  routing      5 of 6 items passed, 951 s
            fail rules/Corner_Spacing/M4: 1 ...: _07727_ and eco_level5_poison_n at 245.639 31.956 um [open: ...]
    FAIL  drc          3 of 4 items passed, 1189 s
            fail pending/*: nothing fails under the pending row papeete_lpm_poison:drc: remove the row
    PASS  goals        8 of 8 items passed
    figures: ... power_mw=136.82 period_ns=0.943 setup_slack_ns=0.039512 hold_slack_ns=8.3e-05 ...
    SIGNOFF FAIL papeete_lpm_poison (not signed off): 26 passed; failed: drc; open: routing; not applicable: lock,
    antenna, rebuilt, levels, faults, record

So the poison revision is still not signed off, on one violation. The DRC deck found nothing in its sampled windows
(124 of 616); ``drc`` failed only because its pending row had nothing left under it, and that row is removed.
The one routing violation is a corner spacing on M4 between the new net ``eco_level5_poison_n`` and the held net
``_07727_``, which was read as ``FIXED`` in the last sessions. The new net's wire was kept from an earlier session
(it is not in the last session's list of nets routed afresh), in which ``_07727_`` was still special wiring, and a
kept wire is not checked again against a net that becomes ``FIXED`` later. The database's rectangles there:
``_07727_``'s VIA34 enclosure on M4 ends at x = 245.621 um (y 31.920 to 31.944), and the new net's VIA34 enclosure
starts at x = 245.689 um (y 31.968 to 31.992), 0.068 um and 0.024 um apart, beyond the measurement's reach of
0.05 um. The router's marker spans x 245.621 to 245.656 and y 31.944 to 31.968, so it sees the new net's metal
0.033 um nearer than the database's rectangles, more than the 0.007 um of run 29 that the 0.01 um widening was set
for. Why the router's shapes reach farther than the wire segments and via enclosures read from the database was not
found; so the measurement of held wiring by rectangles can miss what sign-off's check sees, and a check by the
router itself of each session's result would be the sounder test.

Every other check passed: ``frozen`` (9 of 9), ``goals`` (0 cells added, removed, resized or moved; 320 nets
rerouted, at most 326), ``slack`` (setup +39.5 / +165.8 / +219.2 ps at SS / TT / FF; hold +17.3 / +10.1 / +0.08 ps;
shift +811.7 ps at SS), ``clocks`` (port-register spread 45.6 ps at SS against 47.15; clock edges 34.1 ps at TT),
``ir`` (1.11% on VDD, 1.15% on VSS, 7.26 mV), ``power`` (136.8 mW), ``equiv`` (7,923 of 7,923 registers, 116 of
116 outputs), ``rtl`` (144 of 25,259 compare points on random cycles), ``lvs``, ``gatesim``, ``bench``,
``coverage`` (100% lines and branches), ``mutants`` (29 of 30, 20 of 20), ``crossings``, ``sdc``, ``constrained``
and ``exceptions``. The figures are within 0.2 ps and 0.1 mW of run 29's poison database.

Own checks and the rest
-----------------------

The first own-check make raced the sign-off make's ``make poison-src`` (both copy and patch the poison sources) and
stopped there; the sources the sign-off read were compared afterwards with a clean ``make poison-src`` and are
identical. The own checks were then run with the variables of ``make poison-metal-signoff``: the floorplan check,
Vt share, scan shift (17 chains, 732 shift cycles) and four-state reset passed, each self-test on its broken input
failed as it must, except ``four-state-selftest``, which could not run: it cuts a reset in the variant's
synthesized netlist (``1_2_yosys.v``), and the metal-only variant has none. That is a defect of the make file for
this variant, not fixed here; the base revision's self-test ran in run 29.

``make poison-metal-arrivals``: 7,943 clock pins, the largest change +0.46 ps (``u_result.tag_c[2]``), +0.26 ps at a
bank, so the change moved no clock wire. The poison revision's ``make handoff`` wrote every view (GDS, LEF,
Liberty and SPEF at SS, TT and FF, both SDCs) and its read-back failed one check: ``the physical netlist has 33215
logic cells and macros, the logical netlist 33286``. The 71 cells were not traced; the views of this run are not
fit to hand off. ``runs/signoff.csv`` does not take this run's figures, because it did not sign off.
