Run 48: ``make signoff`` of the 1.06 GHz grade with the 32-bit event counts, and release sign-offs 51 and 52
============================================================================================================

``make signoff`` (the 1.06 GHz grade) in a clean clone of f4f7f24 under ``/var/cache``, from an empty build folder,
with the flow and the routing sessions at eight threads, from 17:36. f4f7f24 has the ring unit's 32-bit event counts
and error flags (2ec5ca7), the tap nets marked before the floorplan's removal of dead logic (da37be4), and the grade's
pins taken from the pin file (f4f7f24). Run 49 (the 1.2 GHz grade) shared the machine until 19:17, and runs 50, 51
and 52 after it.

Before the mend
---------------

At 65ef97a, the bench of this release (the locked testbench's two long ring resets in ``+test=reset_crossing``, and
256 poisoned lookups in one long ring reset in the poison bench's ``+test=poison``) on the 8-bit RTL, with
``signoff run --only design,bench`` of each configuration::

    papeete_lpm       fail run/test=reset_crossing: after 256 lookups in one ring reset the counters read 0 0 0 0 0
                      (and STATUS 00, expected 05; after 300 lookups 44 44 0 44 0)
    papeete_lpm_poison      the same, and fail run/test=poison: after 256 poisoned lookups in one ring reset the
                      counters read 0 0 0 0 0; STATUS reads 10, expected 12 (bit 4 without bit 1)
    papeete_lpm_1200, papeete_lpm_1200_poison   the same failures at 833 ps

With the mend (2ec5ca7) the test command passed at both grades (``bench`` 15 of 15) and ``make poison-test`` at both
grades (16 of 16).

Two earlier starts
------------------

The first start, at 16:35 from 2ec5ca7, stopped in the floorplan on 179 of the 185 kept nets (see run 49). The second,
at 16:44 from da37be4, was stopped at 17:36 after its clock tree: its pin placer had put 165 of the 384 pins where
the pin file does not have them (``lk_valid`` among those that stayed), which sign-off's ``frozen`` check fails. The
grade has taken its pins from the pin file since f4f7f24.

The base revision
-----------------

Synthesis ended at 17:38 (30,467 cells), placement at 17:48, the tree at 17:54, global route at 17:59 with no
overflow, and detailed routing at 18:56 (54 min, 0 violations). The floorplan printed ``Tap nets: 185 nets kept with
dont_touch``. The post-route repair, 18:56 to 19:03, made five threshold-voltage swaps::

    Repair fast hold: worst slack -10.2 ps, total negative slack -11.6 ps
    Repair: 4 endpoints under the hold margin, 0 pins over their slew limit
    Repair hold swaps, round 1: 4 endpoints under the margin, 5 cells swapped
    Repair: 5 threshold-voltage swaps
    Repair: swaps alone met every corner; no cell is added and no net is routed again

The base revision's ``signoff run`` (``--record``, six cores, beside the poison change's routing) ran from 19:03 to
19:32::

    FAIL  crossings    5 of 7 items passed, 180 s
            fail unlisted/func: 4 crossings with no [[crossing]] entry: u_ring.payload_occurred[4] (core_clk) to u_ring.status[3] (ring_clk).
    PASS  frozen       7 of 7 items passed, 88 s
    PASS  slack        36 of 36 items passed, 276 s
    PASS  clocks       16 of 16 items passed, 726 s
    PASS  mutants      2 of 2 items passed, 1456 s
    PASS  drc          3 of 3 items passed, 1550 s
    figures: bench_result_latency_cycles=53 bench_lost_lookup_slots=0 bench_least_bank_reads=3653 synth_cells=30467
             die_area_um2=58342 core_area_um2=56256 cell_area_um2=5758.5 wire_length_um=2.1578e+05 power_mw=136.38
             period_ns=0.943 setup_slack_ns=0.063685 hold_slack_ns=0.003818 timed_endpoints=43907 exceptions=11
             excepted_endpoints=8327 max_delays_ns=0.9
    SIGNOFF FAIL papeete_lpm (not signed off): 27 passed; failed: crossings; not applicable: lock, antenna, rebuilt, levels, faults, record

The configuration at f4f7f24 listed the payload's counts and epochs with its crossing, but not the new error flags;
685ab7c lists them. Every own check passed (``make signoff: failed: signoff-run`` and nothing else): the floorplan
check placed and final, SLVT 1,842 of 35,181 cells (5.2%), and the self-test failing at a 1% bar, the scan shift
through the 17 chains in 748 shift cycles, the four-state reset run and its self-test, and ``make pins-selftest``
(``frozen`` failing on ``lk_valid`` moved). The hand-off views were written and read back (``handoff base: every view
in build/handoff/base reads back``), and the read-back failed on the physical netlist without one flop.

Setup +63.7 / +183.2 / +222.7 ps at SS / TT / FF (the worst at SS ``up_valid`` into the command gate's enable), hold
+25.1 / +14.4 / +3.8 ps (at FF ``u_result.word_t[35]`` into result bank 1), port-register spread 26.2 ps at SS
against 47.15, clock slew 38.1 ps at TT, 136.4 mW, drop 1.02% on VDD and 1.15% on VSS. Equivalence proved 8,163
registers and 116 outputs; mutants 30 of 30 and 20 of 20, two proved equivalent.

.. image:: images/run48_layout.png

.. image:: images/run48_congestion.png

Run 51: release sign-off of the base revision
---------------------------------------------

``signoff run signoff/papeete_lpm.toml --release -j 6`` in the main checkout at 685ab7c, beside the locked limits,
on run 48's final base database (the checkout's ``build/flow`` linked to run 48's clone) and with
``runs/signoff.csv`` holding the figures that run 48 recorded, from 19:39 to 20:09, beside the poison change's routing
sessions. 685ab7c lists the payload's error flags with the payload's crossing::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 94 s
    PASS  crossings    7 of 7 items passed, 236 s
    PASS  slack        36 of 36 items passed, 315 s
    PASS  clocks       16 of 16 items passed, 810 s
    PASS  mutants      2 of 2 items passed, 1688 s
            note: survivor 17 (all): rtl/lpm_level.sv:134: bit 2 of a constant inverted in 'if (reset) begin', in the logic of g_level[8].u_level.control_r
    PASS  drc          3 of 3 items passed, 1797 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS papeete_lpm: 30 passed; not applicable: antenna, rebuilt, levels, faults

(The other 21 passed groups are left out above.) Its figures equal run 48's but for the mutants: sign-off's prover
proved mutant 17 equivalent in run 48 (30 of 30 caught, 2 proved equivalent) and left it a survivor here (29 of 30,
1 proved equivalent); the proof in the verification plan (Surviving mutants) holds for it either way. The
pending row of the 1.2 GHz grade names another design and did not apply.

The poison revision
-------------------

``make poison-metal-eco``, 19:03 to 21:06 (beside the base sign-off, run 51 and a CI run), rewired the spares of
this base::

    Poison ECO: 25 core and 3 ring reset nets carry the true reset
    Poison ECO: 123 spare cells used, 321 nets connected or changed
    ECO route: 3 violations, 3 held nets in them: ['_07436_', '_19213_', 'g_level\\[9\\].u_level.bank_data\\[40\\]']
    ECO route: first session done in 778 s, 3 held nets to release, 2619 to read as FIXED
    session 1: 2,619 nets read as FIXED, 0 violations; 97 held nets near new wires
    session 2: 2,716 read as FIXED, 0 violations; 20 near
    session 3: 2,736 read as FIXED, 0 violations; 6 near
    session 4: 2,742 read as FIXED, 0 violations; 1 near
    session 5: 2,743 read as FIXED, 0 violations; 0 near, every FIXED net kept its wires (1,372 s)
    ECO apply: wires of 292 nets encoded into build/flow/results/asap7/papeete_lpm/poison_metal/6_1_fill.odb

``make poison-metal-picture`` drew the change, 101 new nets and 223 existing nets with a changed wire:

.. image:: images/run48_poison_metal.png

The poison revision's ``signoff run`` (13 cores, from 21:06) failed ``crossings`` alone, on the same missing entry::

    FAIL  crossings    5 of 7 items passed, 110 s
    SIGNOFF FAIL papeete_lpm_poison (not signed off): 27 passed; failed: crossings; not applicable: lock, antenna, rebuilt, levels, faults, record

No cell was added, removed, resized or moved (``frozen`` against the base, 9 of 9), and 324 nets were routed again
(321 connected and 3 released; the bound is 326). Setup +44.8 / +183.4 / +222.0 ps at SS / TT / FF (at SS the core
reset into ``u_ring.accumulator[0][93]``; the change adds loads to the core reset's nets, and the base has +63.7 ps), hold
+25.1 / +14.3 / +3.8 ps, port-register spread 26.3 ps at SS, clock slew 46.4 ps at TT, 136.5 mW, drop 1.02% and
1.15%. Equivalence proved 8,169 registers and 116 outputs against the resynthesized changed RTL. The bench (16 of 16,
``+test=poison`` with its long ring reset among them), ``gatesim``, lines 423 of 423, branches 112 of 112 and mutants
30 of 30 and 20 of 20 passed. Every own check passed (``make poison-metal-signoff: failed: signoff-run`` and nothing
else), the clock arrivals moved at most 3.25 ps (``u_result.word_t[1]``) and 0.05 ps at a bank, and the views were
written and read back (``handoff poison: every view in build/handoff/poison reads back``).

``make signoff`` ended at 21:27 with ``make signoff: failed: base poison`` (3 h 51 min), because of the two
``crossings`` failures.

Run 52: release sign-off of the poison revision
-----------------------------------------------

``signoff run signoff/papeete_lpm_poison.toml --release -j 6`` in the main checkout, beside the locked limits, on
run 48's poison database (through the same ``build/flow`` link), with the poison sources made by ``make poison-src``
in the checkout and ``runs/signoff.csv`` holding the figures that run 48 recorded, from 21:09 to 21:36. The
configuration was that of 685ab7c; the comment above its bound on rerouted nets was brought up to date after the run
started, with no key changed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       9 of 9 items passed, 156 s
    PASS  crossings    7 of 7 items passed, 230 s
    PASS  slack        36 of 36 items passed, 521 s
    PASS  clocks       16 of 16 items passed, 962 s
    PASS  mutants      2 of 2 items passed, 1313 s
    PASS  drc          3 of 3 items passed, 1374 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS papeete_lpm_poison: 30 passed; not applicable: antenna, rebuilt, levels, faults

(The other 21 passed groups are left out above.) Every figure equals run 48's poison sign-off, the mutants included
(30 of 30 and 20 of 20).
