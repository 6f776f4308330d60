Run 42: the 1.2 GHz grade's poison revision, first build
========================================================

``make poison-metal-eco GRADE=1200`` on run 41's final base database (the variant ``postroute`` of the grade), in
the main checkout at f51f120, with the routing sessions at eight threads, beside run 41's sign-off; then ``make
poison-metal-signoff GRADE=1200 SIGNOFF_CORES=13``, ``make poison-metal-picture``, ``make poison-metal-arrivals`` and
the poison revision's hand-off views, all with ``GRADE=1200``. The change, its sources and its synthesized netlist are
release 1.1's poison change at the grade's period (``make poison-src`` and ``poison-synth`` of the previous runs).

The change and its routing
--------------------------

::

    Poison ECO: 123 spare cells used, 317 nets connected or changed
    ECO route: 317 nets to route (0 of them released), held nets: 0 read as FIXED, 33162 as special wiring with 48375 patches, 17 s
    ECO route: 2 violations, 2 held nets in them: ['_16542_', 'net1402']
    ECO route: first session done in 994 s, 2 held nets to release, 2500 to read as FIXED

.. list-table::
   :header-rows: 1

   * - Session
     - Nets read as ``FIXED``
     - Router violations after each pass
     - Held special nets near the new wires (from routed nets)
     - Ended
   * - 1
     - 0 (all special, 48,375 patches)
     - 654, 46, 32, 3, 3, 2, 2, 2, 2, 2
     - 2,500 named; 2 nets released
     - 12:04
   * - 2
     - 2,500
     - 881, 21, 8, 1, 1, 0
     - 127 (from 84)
     - 12:29
   * - 3
     - 2,627
     - 423, 8, 3, 0
     - 35 (from 20)
     - 12:54
   * - 4
     - 2,662
     - 137, 5, 1, 0
     - 2 (from 2)
     - 13:19
   * - 5
     - 2,664
     - 24, 1, 1, 0
     - 0
     - 13:47

::

    ECO route: 317 routed nets keep the wires of build/grade1200/poison_metal/routed.try.def, 2 are routed afresh
    ECO route: 2664 of 2664 nets read as FIXED keep their wires exactly
    ECO route: 0 nets held as special wiring near a new wire (corner or line end), from 0 routed nets
    ECO route: done in 1672 s
    ECO apply: wires of 287 nets encoded into build/grade1200/flow/results/asap7/papeete_lpm/poison_metal/6_1_fill.odb

The change took 2 hours 4 minutes from 11:47 to 13:51, with the final report and GDS; release 1.1's took 2 hours 29
minutes in six sessions (run 37). 319 nets were routed: the 317 whose pins change and 2 held nets that the first
session's violations named.

The change over the dimmed base layout (``make poison-metal-picture GRADE=1200``: 101 new nets and 218 existing nets
with a changed wire, no cell added, moved or resized):

.. image:: images/run42_poison_metal.png

Sign-off
--------

``make poison-metal-signoff GRADE=1200 SIGNOFF_CORES=13``, 14:02 to 14:19::

    PASS  frozen       9 of 9 items passed, 196 s
    PASS  equiv        6 of 6 items passed, 362 s
    PASS  slack        36 of 36 items passed, 154 s
    PASS  clocks       16 of 16 items passed, 453 s
    PASS  routing      6 of 6 items passed, 600 s
    PASS  ir           2 of 2 items passed, 668 s
    PASS  drc          3 of 3 items passed, 982 s
    FAIL  goals        8 of 9 items passed, 0 s
            fail hold_slack_ns: 0.005579 (at least 0.006)
    figures: bench_result_latency_cycles=53 bench_lost_lookup_slots=0 bench_least_bank_reads=3356 synth_cells=27894
             die_area_um2=58342 core_area_um2=56256 cell_area_um2=5470.8 wire_length_um=2.081e+05 power_mw=154.01
             period_ns=0.833 setup_slack_ns=0.047736 hold_slack_ns=0.005579 timed_endpoints=42711 exceptions=11
             excepted_endpoints=8081 max_delays_ns=0.833
    SIGNOFF FAIL papeete_lpm_1200_poison (not signed off): 28 passed; failed: goals; not applicable: antenna,
             rebuilt, levels, faults, record

Every other check passed: ``frozen`` (base layers, ports, pins, pin order, outline, clock tree, M8, V8 and M9: 0
changes), the goals of zero cells added, removed, resized and moved, 319 nets rerouted (at most 326), equivalence with
the synthesized poison netlist (7,923 registers, 116 outputs, 1,306 macro inputs), the bench at 833 ps on RTL, the
synthesized and the final netlist (16 runs), lines and branches 100%, mutants, crossings. Setup is +47.7, +160.4 and
+195.9 ps at SS, TT and FF in mode func, 3.3 ps more than the base at SS; hold +14.4, +12.7 and +5.6 ps. The port
registers of ``core_clk`` lie within 29.6 ps of the mean at SS. Power 154.0 mW, drop 1.14% on VDD and 1.30% on VSS.
Every own check passed and failed on its broken input (floorplan check, SLVT 3,057 of 32,944 cells, scan shift through
the 17 chains with 0 mismatches, four-state reset with 5 control outputs known, and their self-tests).

The hold miss
-------------

Only one endpoint lies under +9 ps at FF::

    0.005579  g_level[4].u_level.control_r[0]$_SDFF_PP0_/SI  from g_level[4].u_level.control_c[1]$_SDFF_PP0_/QN

It is a scan hop inside level 4, at +11.85 ps in the base revision. Its net, ``_02785_``, keeps its pins and its
wires in the change. Timed alone in both databases with sign-off's files (a diagnostic script of ours, not a check),
the launch and capture clocks differ by 0.04 ps, but the load on ``control_c[1]/QN`` fell from 9.04 to 6.93 fF, so
the flop's clock to output fell from 46.3 to 42.4 ps, the edge at SI sharpened from 54.1 to 43.2 ps, and the library
hold time rose from 2.8 to 4.1 ps. In the base revision's SPEF the net coupled 4.65 fF to ``net2246``, one of the 317
nets that the change connects; after its rerouting the net couples 1.8 fF each to ``net2246`` and to
``entry_level3_live_d``. Sign-off's timing counts coupling to ground, so losing a neighbour makes a path faster.

Over all 17,319 hold endpoints at FF, the change moved the others by at most −1.4 ps where they had less than 25 ps:
many port endpoints moved by −1.28 ps together, with the mean arrival that their budget counts from. This endpoint is
the only one whose loss came from a changed neighbour.

The fix, for the next build: ``scripts/poison_hold_losses.py`` lists every endpoint that the change leaves under
+9 ps and how much it lost against the base (``make hold-extra GRADE=1200``, which wrote
``flow/postroute/papeete_lpm_1200_hold_extra.tsv`` from runs 41 and 42: this endpoint, 7 ps), and the base revision's
post-route repair takes each listed endpoint to its margin plus that loss, by swaps and, with cells allowed, by delay
cells. The miss stays in ``signoff/pending`` until both revisions are built again with it.

Clock arrivals and views
------------------------

``make poison-metal-arrivals GRADE=1200`` (the late arrival at SS of every register and bank clock pin, each revision
with its own sign-off parasitics)::

    Clock arrivals: 7943 clock pins, 18 of them banks
    Clock arrivals: largest change +0.53 ps at u_ring.scratch[2]$_SDFFE_PP0P_/CLK
    Clock arrivals: largest change at a bank -0.34 ps at g_level[14].u_level.u_bank.u_ram/clk

The poison revision's hand-off views (``make handoff GRADE=1200 HANDOFF_REVISION=poison HANDOFF_VARIANT=poison_metal
HANDOFF_PARASITICS=build/signoff/papeete_lpm_1200_poison``) were written and read back, and the read-back's
self-test failed on the physical netlist without one flop, as it must. Clock to output of ``rs_valid`` in the models:
725.2, 545.3 and 444.0 ps at SS, TT and FF (710.3, 535.2 and 435.8 ps in the base revision), each corner faster than
the one before at all 133 outputs. They are views of a revision that is not signed off.

Not done in this run: ``signoff run --release`` on the poison revision, since it is not signed off.
