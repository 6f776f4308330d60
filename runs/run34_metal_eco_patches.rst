Run 34: the metal-only poison revision with the router's patches measured
=========================================================================

``make poison-metal-eco`` in a clean clone of 2decdf7, on a copy of run 29's build folder without the poison
revision's folders, then the poison sign-off run (``make poison-metal-signoff POISON_CHECKS=signoff-run
SIGNOFF_CORES=11``) and ``make poison-metal-arrivals``. The own checks and the hand-off views ran beside it from a
second clone, of ae48a49, which has run 35's corrections of the four-state self-test and the hand-off read-back;
they were called one by one with the variables of ``make poison-metal-signoff``, so that no second ``make
poison-src`` raced the sign-off run's. The base revision's inputs are those of run 29 (efd9cc7). The routing
sessions ran at eight threads and started at 19:12.

Cause and fix
-------------

Run 33 failed sign-off on one corner spacing between held ``_07727_`` and new ``eco_level5_poison_n``. The new net's
DEF statement ends with two patches, small rectangles of metal that the router adds beside a via::

    NEW M3 ( 245709 31980 ) RECT ( -9 0 9 20 )
    NEW M4 ( 245709 31980 ) RECT ( -53 -12 -20 12 ) ;

The M4 patch spans x 245.656 to 245.689 um, exactly where the router's marker ended, 0.035 um from ``_07727_``'s VIA34
enclosure. The routing script read every wire through the database's wire-path iterator, which yields segments and
vias but not patches, so the patch was never measured, and the same iterator had copied the held nets into special
wiring without their patches (48,558 of them in the base's DEF), so the router never saw those either. From 2decdf7
the patches are read from each session's DEF (``flow/scripts/eco_near.py``), written into the held nets' special
wiring, and measured on both sides. ``make eco-near-test`` has run 33's statement as a case: the patch must be read
and named near ``_07727_``, and the segments and vias alone must not be (with the patch reading disabled, the test
fails).

Routing sessions
----------------

The change itself repeats run 33's (``Poison ECO: 123 spare cells used, 318 nets connected or changed``). Every
other net was held: 33,475 of them as special wiring in the first session, and in the last 2,590 read as ``FIXED``
and 30,882 as special wiring.

.. list-table::
   :header-rows: 1

   * - Session
     - Nets read as ``FIXED``
     - Routed nets kept / routed afresh
     - Router violations after each pass
     - Held special nets near the new wires (from routed nets)
     - Ended
   * - 1
     - 0 (all special, 48,558 patches)
     - 0 / 318
     - 638, 62, 42, 7, 7, 3, 3, 3, 3, 3
     - 2,429 named with 0.03 um added; 3 nets released
     - 19:31
   * - 2
     - 2,429
     - 0 / 321
     - 763, 22, 8, 1, 1, 0
     - 123 (from 75)
     - 19:56
   * - 3
     - 2,552
     - 246 / 75
     - 373, 3, 1, 0
     - 31 (from 15)
     - 20:22
   * - 4
     - 2,583
     - 306 / 15
     - 107, 1, 0
     - 6 (from 4)
     - 20:50
   * - 5
     - 2,589
     - 317 / 4
     - 44, 0
     - 1 (from 1)
     - 21:18
   * - 6
     - 2,590
     - 320 / 1
     - 17, 0
     - 0
     - 21:47

Every ``FIXED`` wire was kept in every session. The last one wrote its wires::

    ECO route: 320 routed nets keep the wires of build/poison_metal/routed.try.def, 1 are routed afresh
    ECO route: 321 nets to route (3 of them released), held nets: 2590 read as FIXED, 30882 as special wiring with 40084 patches, 13 s
    ECO route: 0 violations, 0 held nets in them: []
    ECO route: 935 patches on 234 routed nets
    ECO route: 2590 of 2590 nets read as FIXED keep their wires exactly
    ECO route: 0 nets held as special wiring near a new wire (corner or line end), from 0 routed nets
    ECO route: done in 1698 s

With the patches measured, more held nets came near than in run 33 (123 against 86 in the second session), and the
loop took the same five sessions after the first; the make file's limit was raised from six to eight such sessions
afterwards (ae48a49), which changes nothing in a loop that ends by the sixth. The routing took 2 hours 35 minutes.
The applied database (``ECO apply: wires of 289 nets encoded``), final report and GDS followed by 21:51.

The change over the dimmed base layout (``make poison-metal-picture``: 0 cells added, moved or resized; 101 new nets
and 220 existing nets with a changed wire):

.. image:: images/run34_poison_metal.png

Sign-off
--------

The sign-off run, with run 33's routing row still in ``signoff/pending``::

    FAIL  routing      6 of 7 items passed, 602 s
            fail pending/*: nothing fails under the pending row papeete_lpm_poison:routing: remove the row
    PASS  drc          3 of 3 items passed, 1064 s
            note: the deck ran on 124 of the die's 616 windows; --seed draws others
    PASS  goals        8 of 8 items passed, 0 s
    figures: bench_result_latency_cycles=53 bench_lost_lookup_slots=0 bench_least_bank_reads=3780 synth_cells=27894
             ... power_mw=136.82 period_ns=0.943 setup_slack_ns=0.039316 hold_slack_ns=8.1e-05 timed_endpoints=42711
    SIGNOFF FAIL papeete_lpm_poison (not signed off): 27 passed; failed: routing; not applicable: lock, antenna,
    rebuilt, levels, faults, record

Every item of every check passed, ``routing``'s rules among them (0 violations, 0 shorts, 0 of 33,804 signal nets
open); the one failure is sign-off's demand that the pending row with nothing left under it be removed. The row was
removed (96bcdcf) and the figures that this run wrote with ``--record`` were committed; the release sign-off of the
poison revision then ran on this database as run 36.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 29)
     - Poison, run 33
     - Poison, run 34
   * - Setup at SS / TT / FF (ps)
     - +42.5 / +165.8 / +218.9
     - +39.5 / +165.8 / +219.2
     - +39.3 / +165.8 / +219.8
   * - Hold at SS / TT / FF (ps)
     - +17.3 / +10.1 / +0.03
     - +17.3 / +10.1 / +0.08
     - +17.3 / +10.1 / +0.08
   * - Setup in mode shift at SS (ps)
     - +811.7
     - +811.7
     - +811.7
   * - Port-register spread of ``core_clk`` at SS (ps, at most 47.15)
     - 45.7
     - 45.6
     - 45.7
   * - IR drop VDD / VSS
     - 1.10% / 1.15%
     - 1.11% / 1.15%
     - 1.11% (6.97 mV) / 1.15% (7.26 mV)
   * - Power (mW)
     - 136.7
     - 136.8
     - 136.8
   * - Nets rerouted (at most 326)
     - -
     - 320
     - 321
   * - Routing violations
     - 0
     - 1
     - 0

``frozen`` passed 9 of 9 (``base_layers``, ports, pins, pin order, outline, clock tree, M8, V8, M9: 0 changes) and
``goals`` 8 of 8 (0 cells added, removed, resized or moved; 321 nets rerouted). ``equiv`` proved 7,923 of 7,923
registers and 116 of 116 outputs against the resynthesized changed RTL, and ``mutants`` caught 29 of 30 and 20 of 20.
The workload read every bank, at least 3,780 reads each.

``make poison-metal-arrivals``: 7,943 clock pins, 18 of them banks; the largest change +0.48 ps at
``u_result.tag_c[6]``, +0.30 ps at a bank (level 15), so the change moved no clock wire.

Own checks
----------

Run from the second clone with the variables of ``make poison-metal-signoff``, each beside its run on a broken input:

- floorplan check of the final database, 0 failures; its self-test failed on the notch, a pin off its edge and two
  spare clusters, as it must;
- Vt share, SLVT 3,015 of 33,268 cells (9.1%); the self-test's bound of 5% failed;
- scan shift, 17 chains, 732 shift cycles, 0 mismatches; chain 3 with SI tied low and chain 16 with SE tied low
  failed;
- four-state reset, 5 control outputs known for 500 core and 100 ring cycles; with the reset of ``u_ingress.issue``
  cut in the final netlist, ``lk_ready`` stayed unknown, as it must.

Hand-off views
--------------

``make handoff HANDOFF_REVISION=poison HANDOFF_VARIANT=poison_metal
HANDOFF_PARASITICS=build/signoff/papeete_lpm_poison`` from the second clone wrote every view and read each one back,
then ran its self-test::

    Physical netlist: 33286 of 33286 cells of the logical netlist with the same master, instances by type
      CORE_SPACER 75331 CORE_WELLTAP 5324 CORE 33197 CORE_TIEHIGH 16 CORE_TIELOW 55 BLOCK 18
    handoff poison: every view in build/handoff/poison reads back
    FAIL 1 cells of the logical netlist are not in the physical one: u_ingress.issue$_SDFF_PP0_ SDFHx1_ASAP7_75t_L
    handoff-physical-selftest: the physical netlist without one cell failed the read-back, as expected

Not done in this run: the base revision was not rebuilt (run 29's build was copied), so this is the poison part of
``make signoff``, not a whole ``make signoff`` from an empty folder.
