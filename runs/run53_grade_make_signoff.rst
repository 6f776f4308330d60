Run 53: ``make signoff GRADE=1200`` of the 32-bit event counts, taken up again after the post-route repair
==========================================================================================================

``make signoff GRADE=1200`` in a clean clone of 050127e under ``/var/cache``, from an empty build folder, with the flow
and the routing sessions at eight threads, from 22:07. 050127e has the grade's tree hook that gives an early port
register a clock buffer of its own (685ab7c), the grade's repairs without pin swaps (f37d7b3), and the payload's error
flags in the crossing configuration. Beside it the machine ran only the integration-figure sessions of the 1.06 GHz
grade (two threads) and, for a minute, an extraction of run 49's database.

The base revision, first pass
-----------------------------

Synthesis gave 30,467 cells, as in runs 48 and 49. Placement ended at 22:12, the tree at 22:16, global route at 22:19
with no overflow, and detailed routing at 22:52 (33 min on the idle machine, 0 violations). The floorplan printed
``Tap nets: 185 nets kept with dont_touch``, and the tree hook::

    Port registers, round 1: mean 418.7 ps at SS, 1 registers to delay
    Port registers: a clock buffer ahead of u_result.rs_valid_q$_SDFF_PP0_/CLK
    Port registers after 0 buffers removed and 1 added: 394.8 to 441.8 ps at SS against a mean of 418.7 ps

The repair after global route ended 19.2 ps short of its 30 ps setup margin on ``u_ring.accumulator[0][31]``, as in
run 50. The post-route repair's first pass (with cells) made 143 threshold-voltage swaps and 13 hold buffers, and its
incremental routing left 0 violations. Its second pass, with the parasitics extracted again, read::

    Repair fast hold: worst slack 1.7 ps, total negative slack 0.0 ps
    u_ingress.slot_key[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  259.80  261.54    1.74 (MET)
    Repair: 1 endpoints under the hold margin, 0 pins over their slew limit
    Repair: no clock edge over the margin and no endpoint misses setup or hold at any corner; the routed design is written unchanged

The second pass made swaps alone and acted only on negative slack, so it wrote the design unchanged. The base
revision's ``signoff run`` then failed the grade's hold goal::

    FAIL  clocks       16 of 17 items passed, 271 s
            fail pending/port_skew/func/SS/core_clk: nothing fails under the pending row papeete_lpm_1200:clocks:port_skew/func/SS/core_clk: remove the row
    FAIL  goals        3 of 4 items passed, 0 s
            fail hold_slack_ns: 0.001399 (at least 0.006)
    SIGNOFF FAIL papeete_lpm_1200 (not signed off): 26 passed; failed: clocks, goals; not applicable: lock, antenna, rebuilt, levels, faults, record

The port-register spread passed (29.6 ps at SS against 41.65, ``u_update.command[7]``), so the pending row had
nothing left under it. The hold miss is the input path from ``lk_key[16]`` through its port buffer and one AO21 into
``u_ingress.slot_key[16]``, whose register is clocked 26.8 ps after the mean at FF. The first pass had read it over
its 9 ps margin before routing its 13 hold buffers, and the extraction after that routing read 1.4 ps at FF in
sign-off. The run was stopped there, with the poison change's first routing session done, since the base had to
change.

The fix (22d918f)
-----------------

- Every round after the first extracts the design again and repairs it with cells, as the first pass does, wherever
  hold is under 7 ps (``REPAIR_HOLD_GOAL``; sign-off's goal is 6 ps, and its timing read this run's worst hold
  0.3 ps below the session's). A round that adds cells becomes the input of the next. A round that changes no wire
  ends the repair, and the repair fails if round 4 still adds cells.
- ``make signoff-revisions`` is the part of ``make signoff`` from the repaired base onwards. The 1.06 GHz grade's
  repair adds no cells and is not changed.

The run was taken up again at 23:27 in the same clone at 22d918f, from the first pass's database, with
``make postroute-second-pass GRADE=1200`` and then ``make signoff-revisions GRADE=1200``. The earlier stages' inputs
did not change. Round 2 swapped the port buffer ``input26`` to RVT (1.7 to 5.1 ps), and ``repair_timing`` added one
hold buffer::

    Incremental route: 1 cells new or resized, 0 moved by the edits, 0 removed
    Incremental route: 3 nets routed anew or changed by detailed routing, 0 violations left

Round 3, with the parasitics extracted again, read +9.1 ps at FF and ended the repair at 23:43::

    Repair: 0 endpoints under the hold margin, 0 pins over their slew limit
    Repair: no clock edge over the margin and no endpoint misses setup or hold at any corner; the routed design is written unchanged

The base revision
-----------------

The base revision's ``signoff run`` (six cores, beside the poison change's routing sessions) passed::

    PASS  frozen       7 of 7 items passed, 75 s
    PASS  crossings    7 of 7 items passed, 96 s
    PASS  slack        36 of 36 items passed, 125 s
    PASS  clocks       16 of 16 items passed, 344 s
    PASS  bench        15 of 15 items passed, 461 s
    PASS  gatesim      22 of 22 items passed, 590 s
    PASS  mutants      2 of 2 items passed, 924 s
    PASS  drc          3 of 3 items passed, 1023 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_result_latency_cycles=53 bench_lost_lookup_slots=0 bench_least_bank_reads=3669 synth_cells=30467
             die_area_um2=58342 core_area_um2=56256 cell_area_um2=5767.8 wire_length_um=2.1498e+05 power_mw=154.21
             period_ns=0.833 setup_slack_ns=0.035636 hold_slack_ns=0.008837 ...
    SIGNOFF PASS papeete_lpm_1200: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

(The other passed groups are left out above.) ``lock`` and ``record`` do not apply in a clone. Every own check
passed: the floorplan check placed and final (53.5% of the L at placement), SLVT 2,015 of 35,250 cells (5.7%) with
the self-test failing at its 1% bar, the scan shift through the 17 chains (491 or 492 flops on ``core_clk``) with 0
mismatches and its self-tests failing on a tied SI and a tied SE, the four-state reset run and its self-test, and
``make pins-selftest``. The hand-off views were written and read back, and the read-back failed on the physical
netlist without one cell.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Run 49 (before the fixes)
     - Run 53
   * - Setup, func, SS / TT / FF
     - +33.6 / +162.9 / +196.6 ps
     - +35.6 / +157.9 / +191.2 ps
   * - Hold, SS / TT / FF
     - +13.8 / +12.6 / +7.7 ps
     - +15.3 / +13.8 / +8.8 ps
   * - Port registers from the mean, ``core_clk`` at SS
     - 48.6 ps (over 41.65)
     - 29.6 ps
   * - Clock slew at TT, power, drop ``VDD`` / ``VSS``
     - 40.5 ps, 154.2 mW, 1.74% / 1.55%
     - 40.3 ps, 154.2 mW, 1.74% / 1.55%
   * - Placed cells
     - 35,274
     - 35,250

The worst setup path at SS runs from result bank 0's ``rd_out[30]`` into ``u_result.parity_c``, and the least hold
at FF is ``lk_key[27]`` into ``u_ingress.slot_key[27]`` (+8.8 ps).

.. image:: images/run53_layout.png

.. image:: images/run53_congestion.png

The poison revision, first change
---------------------------------

``make poison-metal-eco`` (beside the base sign-off) rewired 123 spare cells and 318 nets of this base. Its routing
sessions held 94, 23, 3, 3 and 0 nets near new wires, and every net read as ``FIXED`` kept its wires. The poison
revision's ``signoff run`` (13 cores) ended at 01:14 with one hold miss::

    FAIL  slack        30 of 36 items passed, 74 s
            fail hold/func/FF: -0.011832 ns (at least 0), spare_ring_core_flop/QN to spare_ring_payload_flop/D; 1 of 17704 endpoints miss, by 0.01183 ns in all
    FAIL  goals        8 of 9 items passed, 0 s
            fail hold_slack_ns: -0.011832 (at least 0.006)
    SIGNOFF FAIL papeete_lpm_1200_poison (not signed off): 26 passed; failed: slack, goals; not applicable: lock, antenna, rebuilt, levels, faults, record

It missed by 4.3, 7.1 and 11.8 ps at SS, TT and FF in both modes. The path runs from the pending flop (``poison_pending``,
on the accumulator leaf) through the spare AND2 and AOI22 into the payload flop, which sits behind the payload clock
gate::

    205.28  spare_ring_core_flop/CLK
    239.69  spare_ring_core_flop/QN
    254.79  spare_ring_AND2x2_0/Y
    262.31  spare_ring_payload_flop/D
    264.50  spare_ring_payload_flop/CLK (then 8 ps uncertainty, 5 ps library hold)

The base ties that D low, so neither its repair nor the extra-margin table could give the path any margin. Every other
endpoint held at least +15.2 / +13.8 / +9.1 ps, and the own checks passed.

The fix (99090e4)
-----------------

The ring cluster carries a spare buffer and a delay cell for repairs after a change. At the grade the change now puts
``spare_ring_HB1xp67_0``, ``spare_ring_BUFx2_0`` and the unused ``spare_ring_AND2x2_1`` (both inputs joined) in series
between the AOI22 and the payload flop's D (``POISON_PAYLOAD_DELAY`` in ``mk/poison_metal.mk``). An OpenSTA session
on the failed database with sign-off's FF parasitics, with the first two wired in and no wire on their nets, read
+6.85 ps at FF (HB1 10.7 ps, buffer 10.0 ps) and +407 ps of setup. The AND2 (15.1 ps on this path) was added for the
wires' margin. The change touches three more nets (321), within the grade's bound of 325. The 1.06 GHz grade's change
does not use them.

The poison part was run again at 01:30 with ``make signoff-revisions GRADE=1200`` at 99090e4, on the same base.
``make signoff-revisions`` ran the base revision's sign-off, own checks and views again beside the change (the same
verdict and figures), and the poison change::

    Poison ECO: 126 spare cells used, 321 nets connected or changed
    ECO route: first session done in 646 s, 0 held nets to release, 2656 to read as FIXED
    session 1: 2,656 nets read as FIXED, 0 violations; 92 held nets near new wires
    session 2: 2,748 read as FIXED, 0 violations; 17 near
    session 3: 2,765 read as FIXED, 0 violations; 8 near
    session 4: 2,773 read as FIXED, 0 violations; 1 near
    session 5: 2,774 read as FIXED, 0 violations; 1 near
    session 6: 2,775 read as FIXED, 0 violations; 0 near, every FIXED net kept its wires
    ECO apply: wires of 289 nets encoded into build/grade1200/flow/results/asap7/papeete_lpm/poison_metal/6_1_fill.odb

The sessions ran from 01:41 to 03:03, partly beside the base sign-off and a CI run. ``make poison-metal-picture
GRADE=1200`` drew the change, 104 new nets and 217 existing nets with a changed wire:

.. image:: images/run53_poison_metal.png

The poison revision's ``signoff run`` (13 cores) passed::

    PASS  bench        16 of 16 items passed, 92 s
    PASS  frozen       9 of 9 items passed, 111 s
    PASS  gatesim      24 of 24 items passed, 330 s
    figures: bench_result_latency_cycles=53 bench_lost_lookup_slots=0 bench_least_bank_reads=3356 synth_cells=30580 ...
    SIGNOFF PASS papeete_lpm_1200_poison: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

No cell was added, removed, resized or moved, and 321 nets were routed again, none released (the bound is 325). Setup
+35.7 / +157.2 / +190.1 ps at SS / TT / FF, hold +15.2 / +14.3 / +9.0 ps (at FF the read data of level 4 into level
5's bank), and the payload flop's D now holds +70.9 / +45.0 / +27.2 ps. Port-register spread 29.6 ps at SS, clock
slew 40.3 ps at TT, 153.9 mW, drop 1.74% and 1.55%. Equivalence proved 8,170 registers and 116 outputs against the
resynthesized changed RTL; lines 423 of 423, branches 112 of 112, mutants 30 of 30 and 20 of 20. Every own check
passed (``make poison-metal-signoff: passed``), the clock arrivals moved at most 1.51 ps
(``g_level[7].u_level.slot_out[69]``) and 0.32 ps at a bank, and the views were written and read back (``handoff
poison: every view in build/grade1200/handoff/poison reads back``). ``make signoff-revisions`` ended at 03:21 with
``make signoff: both revisions passed``.

Runs 54 and 55: release sign-offs
---------------------------------

``signoff run signoff/papeete_lpm_1200.toml --release -j 6`` in the main checkout beside the locked limits, on run
53's final base database (the checkout's ``build/grade1200`` linked to the clone's) and with ``runs/signoff.csv``
holding the figures that run 53 recorded, from 00:15 to 00:31, beside the poison change's first routing::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 882 s
    PASS  drc          3 of 3 items passed, 941 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS papeete_lpm_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/papeete_lpm_1200_poison.toml --release -j 12`` in the main checkout, on run 53's poison
database and with the figures that run 53 recorded for it, from 03:25 to 03:35::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 480 s
    PASS  drc          3 of 3 items passed, 577 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS papeete_lpm_1200_poison: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both release runs gave run 53's figures (mutants 30 of 30 and 20 of 20 in each).

Not checked
-----------

- Run 53 is no single ``make signoff`` from an empty build folder at one commit: the flow and the first repair round
  ran at 050127e, the later rounds at 22d918f and the poison part at 99090e4. The earlier stages' inputs did not
  change between those commits.
- The DRC deck ran on sign-off's sample of windows only.
