Runs
====

One row for each run that decided something. Setup and hold are the worst slack in mode ``func`` at SS and FF. Runs
that stop before routing have no overflow or DRC figure. Area is the placed standard-cell area without the macros
(18,009 um²).

.. list-table::
   :header-rows: 1
   :widths: 8 14 18 9 9 9 9 8 8 8

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um²)
   * - 01
     - fb449a8 (RTL)
     - global placement
     - +48
     - 0
     - −9
     - not run
     - not run
     - 27,755
     - 4,871
   * - 02
     - 17b276b
     - floorplan (stage check failed)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 27,755
     - not placed
   * - 03
     - 3a86531
     - global placement
     - +48
     - 0
     - −9
     - not run
     - not run
     - 27,755
     - 4,871
   * - 04
     - b2e86b2
     - global route
     - −335
     - −250,000
     - +9
     - 0
     - not run
     - 27,755
     - not measured
   * - 05
     - 4790a0c
     - GDS, whole sign-off run
     - +70.1
     - 0
     - −15.5
     - 0
     - 8 (router), 0 (deck, sampled)
     - 27,755
     - 5,576
   * - 06
     - ad5ec79 and the trunk hooks
     - global route (trunk)
     - +47
     - 0
     - +1.5
     - 0
     - not run
     - 27,755
     - not measured
   * - 07
     - eb315c1
     - GDS; sign-off partly read (netlist checks stopped)
     - +23.7 (global route)
     - 0
     - −31.1 (trunk nets unextracted)
     - 0
     - 0 (router)
     - 27,755
     - not measured
   * - 08
     - e07e39f and the leaf step
     - global route
     - +26.7
     - 0
     - +9.4 (tree step)
     - 0
     - not run
     - 27,755
     - not measured
   * - 09
     - 6addb1f
     - GDS, whole sign-off run, own checks
     - +58.0
     - 0
     - −10.8 (SS), −6.4 (FF)
     - 0
     - 0 (router), 0 (deck, sampled)
     - 27,737
     - 5,597
   * - 10
     - 988f1c9 (ECO on run 09)
     - ECO, whole sign-off run (OPEN), own checks
     - +58.0
     - 0
     - +2.3 (SS), −2.5 (FF)
     - 0
     - 0 (router), 0 (deck, sampled)
     - 27,737
     - 5,597
   * - 11
     - e9ec38b, ECO of ecff47c
     - GDS, ECO, whole sign-off run, own checks
     - +59.8
     - 0
     - −5.8 (SS), −2.5 (FF)
     - 0
     - 0 (router), 0 (deck, sampled)
     - 27,737
     - 5,596
   * - 12
     - f15e535, sign-off of dd59e5e
     - GDS, post-route repair, whole sign-off run, own checks
     - +51.1
     - 0
     - +9.2 (SS), +4.0 (FF)
     - 0
     - 0 (router), 0 (deck, sampled)
     - 27,737
     - 5,597
   * - 13
     - f15e535 and the cell tier, on run 11's database
     - post-route repair with 11 added cells, routed locally; timing and routing checks
     - +60.0
     - 0
     - +6.5 (SS), +5.0 (FF)
     - 0
     - 0 (router)
     - 27,737
     - not read
   * - 14
     - 64ef8a1 (stitching), from f15e535
     - global route (one run per clock branch in each chain)
     - +19.9
     - 0
     - +17.9 (SS), +6.0 (FF)
     - 0
     - not run
     - 27,737
     - 5,393
   * - 15
     - f15e535 and a trial hook
     - global route (chains cut at branch boundaries)
     - +23.3
     - 0
     - +13.7 (SS), +9.6 (FF)
     - 0
     - not run
     - 27,737
     - 5,414
   * - 16
     - f15e535 and a trial hook
     - global route (run 15 and a restitch by leaf after the tree)
     - +19.7
     - 0
     - +13.7 (SS), +9.5 (FF)
     - 0
     - not run
     - 27,737
     - 5,405
   * - 17
     - 64ef8a1, sign-off of c3f3393
     - GDS, post-route repair, whole sign-off run (SIGNOFF PASS), own checks
     - +43.8
     - 0
     - +11.3 (SS), +5.0 (FF)
     - 0
     - 0 (router), 0 (deck, sampled)
     - 27,737
     - 5,393
   * - 18
     - 4b96cdf (ECO script), on run 11's database
     - poison ECO edited, legalized, detailed routing stopped unconverged
     - not timed
     - not timed
     - not timed
     - 0
     - 2,197 after the first pass
     - not read
     - not read
   * - 19
     - e1d1f66 (ECO script and routing library), on run 12's database
     - poison ECO routed to GDS (0 violations); partial sign-off (frozen, equiv, slack, routing, clocks passed)
     - +27.2
     - 0
     - +9.6 (SS), +3.8 (FF)
     - 0
     - 0 (router)
     - not read
     - 5,630
   * - 20
     - 4a3e531
     - ``make signoff`` of both revisions from an empty folder: SIGNOFF PASS for ``papeete_lpm`` and ``papeete_lpm_poison``, own checks and hand-off views passed
     - +43.8 / +37.2
     - 0
     - +5.0 / +4.4 (FF)
     - 0
     - 0
     - 27,737 / 28,146
     - 5,393 / 5,425
   * - 21
     - 4a3e531, on run 17's database
     - poison ECO to GDS and whole sign-off: SIGNOFF PASS (``papeete_lpm_poison``), own checks passed
     - +37.2
     - 0
     - +12.4 (SS), +4.4 (FF)
     - 0
     - 0
     - 28,146
     - 5,425
   * - 22
     - 4a3e531, on run 17's database
     - ``signoff run --release`` of ``papeete_lpm``: SIGNOFF PASS (29 passed)
     - +43.8
     - 0
     - +11.3 (SS), +5.0 (FF)
     - 0
     - 0
     - 27,737
     - 5,393
   * - 23
     - 6726fcc
     - ``make poison-test`` (design, bench, coverage, mutants of the poison revision): passed
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not run
   * - 24
     - c293daf, on run 21's database
     - ``signoff run --release`` of ``papeete_lpm_poison``: SIGNOFF PASS (30 passed)
     - +37.2
     - 0
     - +12.4 (SS), +4.4 (FF)
     - 0
     - 0
     - 28,146
     - 5,425
   * - 25
     - 85623b0
     - ``make model`` (both Murphi models): no error, every cover hit
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not run
   * - 26
     - ec282a8
     - base with spare cells, entry gates and tap nets, to GDS and whole sign-off: SIGNOFF FAIL on ``grid`` and ``ir`` only (spare supply pins on no net, fixed in fc2c127); own checks passed
     - +42.5
     - 0
     - +17.3 (SS), +0.03 (FF)
     - 0
     - 0
     - 27,958
     - 5,499
   * - 27
     - fc2c127, on run 26's database
     - poison change in spares, first routing: 318 nets routed with every other wire held, two shorts at spare outputs
     - not timed
     - not timed
     - not timed
     - not run
     - 2 shorts
     - 27,958
     - not run
   * - 27b
     - 7ad4682 and 200b218, on run 26's database with its spare supplies connected
     - poison change in spares, 320 nets routed (two held nets released); SIGNOFF FAIL, 26 passed (``frozen``, ``goals``, ``equiv``, ``slack``, ``lvs``, ``ir`` among them), ``routing`` and ``drc`` failed on 72 corner-spacing violations against held wires
     - +39.5
     - 0
     - +17.3 (SS), +0.1 (FF)
     - not run
     - 72 (routing check)
     - 27,894
     - 5,499 (no cell added)
   * - 28
     - fc2c127, ``make signoff`` in a clean clone
     - base revision to GDS and its whole sign-off run: SIGNOFF PASS, 27 passed; stopped by the end of the session during the own checks, before the poison revision
     - +42.5
     - 0
     - +17.3 (SS), +0.03 (FF)
     - not read
     - 0 (routing check)
     - 27,958
     - 5,499
   * - 29
     - efd9cc7; the poison revision at e85a736 (routing of the change only), started by hand
     - ``make signoff`` in a clean clone: base revision SIGNOFF PASS, 27 passed, every own check passed, hand-off views; the poison revision as recorded in its record
     - +42.5
     - 0
     - +17.3 (SS), +0.03 (FF)
     - not read
     - 0 (routing check)
     - 27,958
     - 5,499
   * - 30
     - 8deb9ba to ad80dad, on run 27b's changed database
     - trials of held wires read as ``FIXED`` (30a to 30d); 30c applied: ``routing`` failed on 65 corner-spacing violations
     - not timed
     - not timed
     - not timed
     - not read
     - 65 (routing check, 30c)
     - 27,894
     - 5,499 (no cell added)
   * - 31
     - 39245fd, in the main checkout on run 29's base database
     - ``signoff run --release`` of the base revision: SIGNOFF PASS, 29 passed (``lock`` and ``record`` among them)
     - +42.5
     - 0
     - +17.3 (SS), +0.03 (FF)
     - not read
     - 0 (routing check)
     - 27,958
     - 5,499
   * - 32
     - 3516a7b, ``make poison-metal-eco`` in a clean clone on a copy of run 29's base
     - metal-only routing, every session afresh: 86, 11 and 10 held nets near new wires after sessions 2 to 4; stopped in session 5, no wires written
     - not timed
     - not timed
     - not timed
     - not read
     - 0 router violations (sessions 2 to 4)
     - 27,894
     - 5,499 (no cell added)
   * - 33
     - 78644ba, ``make poison-metal-eco`` and ``poison-metal-signoff`` in a clean clone on a copy of run 29's base
     - metal-only routing keeping the wires of nets that came near nothing: 86, 9, 2, 1, 0 near nets, wires written; sign-off FAIL (26 passed): one M4 corner-spacing violation against a held net; DRC deck clean in its sample
     - +39.5
     - 0
     - +17.3 (SS), +0.08 (FF)
     - not read
     - 1 (routing check)
     - 27,894
     - 5,499 (no cell added)
   * - 34
     - 2decdf7, ``make poison-metal-eco`` and the poison sign-off run in a clean clone on a copy of run 29's base; own checks and views from ae48a49
     - metal-only routing with the router's patches measured: 123, 31, 6, 1, 0 near nets, wires written; every sign-off item passed (verdict FAIL only on the stale pending row); own checks passed, views read back
     - +39.3
     - 0
     - +17.3 (SS), +0.08 (FF)
     - not read
     - 0
     - 27,894
     - 5,499 (no cell added)
   * - 35
     - 2decdf7 and a932e69, hand-off and four-state checks on run 29's base and run 33's poison results
     - hand-off read-back failure traced to tie cells outside the old count; the cell-by-cell comparison passes on both revisions and fails on three edited netlists; the metal-only variant's four-state self-test runs and fails its cut input
     - (no new layout)
     -
     -
     -
     -
     -
     -
   * - 36
     - 96bcdcf, in the main checkout on run 34's poison database
     - ``signoff run --release`` of the poison revision: SIGNOFF PASS, 30 passed (``lock`` and ``record`` among them)
     - +39.3
     - 0
     - +17.3 (SS), +0.08 (FF)
     - not read
     - 0
     - 27,894
     - 5,499 (no cell added)
   * - 37
     - 9d12210, ``make signoff`` in a clean clone from an empty build folder
     - both revisions: base SIGNOFF PASS (27 passed), poison SIGNOFF PASS (28 passed), every own check passed, hand-off views of both read back; 96 of 97 and 101 of 102 figures equal runs 29 and 34, the others are run times
     - +42.5 / +39.3
     - 0
     - +17.3 (SS), +0.03 / +0.08 (FF)
     - not read
     - 0 (routing check)
     - 27,958 / 27,894
     - 5,499
   * - 38
     - 003edc4, sign-off's timing group on run 37's final databases with the 1.2 GHz grade's constraints
     - base and poison revisions timed at 833 ps: setup fails on the core reset into five clock-gate enables and on scan_in[0], the port-register spread is 45.7 ps against 41.65
     - −64.6 / −64.7
     - −263.3 / −355.3
     - +17.3 (SS), +0.03 / +0.08 (FF)
     - not run
     - not run
     - run 37's
     - run 37's
   * - 39
     - 57a96cb (flow), eec19d1 and 5a35265 (post-route repair), ``make route postroute-repair GRADE=1200``
     - 1.2 GHz grade, first attempt: GDS with 0 router violations; sign-off of the swapped database failed on hold +3.3 ps (goal 6) and 23 scan-enable slews, that of the cell tier's database on hold −3.6 ps at FF (scan_in[11])
     - +44.4
     - 0
     - +3.8 (SS), −3.6 (FF); +13.1 and +3.3 before the cell tier
     - 0
     - 0 (routing check)
     - 27,958
     - 5,471
   * - 40
     - 4ddace5, whole sign-off of the 1.06 GHz grade's configuration with the pin file, on run 37's base database
     - SIGNOFF PASS papeete_lpm (29 passed, frozen 7 of 7); make pins-selftest fails on lk_valid moved
     - +42.5
     - 0
     - +17.3 (SS), +0.03 (FF)
     - not read
     - 0 (routing check)
     - 27,958
     - 5,499

   * - 41
     - the commit of its record, ``make postroute-repair GRADE=1200 REPAIR_EXTRACT=0`` on run 39's routed database, then ``make signoff-checks`` and ``make signoff-run`` with ``GRADE=1200``
     - 1.2 GHz grade, base revision: the repair's own delay cell in front of ``scan_in[11]``'s register; SIGNOFF PASS papeete_lpm_1200 (29 passed), every own check passed; release sign-off at f51f120: SIGNOFF PASS (30 passed, lock and record among them); views read back
     - +44.4
     - 0
     - +14.7 (SS), +9.0 (FF)
     - run 39's
     - 0 (routing check)
     - 27,958
     - 5,471

   * - 42
     - f51f120, ``make poison-metal-eco`` and ``make poison-metal-signoff`` with ``GRADE=1200`` on run 41's base
     - 1.2 GHz grade, poison revision: 319 nets routed in five sessions (2 h 4 min), 0 cells changed, frozen 9 of 9; SIGNOFF FAIL papeete_lpm_1200_poison (28 passed) on the hold goal alone, +5.58 ps at FF on a scan hop whose neighbour net the change rerouted
     - +47.7
     - 0
     - +14.4 (SS), +5.6 (FF)
     - not read
     - 0 (routing check)
     - 27,894
     - 5,471 (no cell added)

   * - 43
     - 3870158 in a clean clone on copies of run 39's flow results, ``make postroute-repair``, ``signoff-checks`` and ``poison-metal-eco`` with ``GRADE=1200``
     - 1.2 GHz grade, base again with the poison change's hold loss on one hop: SIGNOFF PASS papeete_lpm_1200 (28 passed in the clone), the hop at +22.8 ps at FF; its poison revision (routed again at f6a900b) has run 42's wires, and sign-off's timing group read hold +9.0 ps at FF on it, the hop +15.8 ps (no whole sign-off)
     - +44.4
     - 0
     - +14.7 (SS), +9.0 (FF)
     - run 39's
     - 0 (routing check)
     - 27,958
     - 5,471

   * - 44
     - f6a900b in a clean clone, ``make signoff GRADE=1200`` from an empty build folder; release sign-offs in the main checkout
     - 1.2 GHz grade, both revisions: the flow equals run 39's and the repaired base run 43's byte for byte; SIGNOFF PASS papeete_lpm_1200 (28 passed; release sign-off 30 passed) and SIGNOFF PASS papeete_lpm_1200_poison (28 passed, 319 nets routed, 0 cells changed; release sign-off 30 passed), every own check passed, views read back
     - +44.4 / +47.7
     - 0
     - +14.7 (SS), +9.0 (FF) in both
     - run 39's
     - 0 (routing check)
     - 27,958 / 27,894
     - 5,471
   * - 45
     - dc06173, ``make signoff`` of the 1.06 GHz grade in a clean clone from an empty build folder
     - both revisions of the 1.06 GHz grade with the pin comparison: base SIGNOFF PASS (28 passed, frozen 7 of 7), poison SIGNOFF PASS (28 passed), every own check passed, views of both read back; flow, routing sessions and figures equal run 37's
     - +42.5 / +39.3
     - 0
     - +17.3 (SS), +0.03 / +0.08 (FF)
     - not read
     - 0 (routing check)
     - 27,958 / 27,894
     - 5,499
   * - 46
     - cf6fdc8, ``signoff run --release`` of the grade's poison configuration with the grade's own bound on rerouted nets, on run 44's database
     - 1.2 GHz grade, poison revision: SIGNOFF PASS papeete_lpm_1200_poison (30 passed), 319 nets rerouted (at most 325), figures equal to run 44's
     - +47.7
     - 0
     - +14.4 (SS), +9.0 (FF)
     - run 39's
     - 0 (routing check)
     - 27,894
     - 5,471
   * - 47
     - d0bdb5b, ``signoff run --release`` of the 1.06 GHz grade's base configuration with the pin comparison, on run 45's database
     - SIGNOFF PASS papeete_lpm (30 passed), frozen 7 of 7; figures equal runs 37 and 45
     - +42.5
     - 0
     - +17.3 (SS), +0.03 (FF)
     - not read
     - 0 (routing check)
     - 27,958
     - 5,499
   * - 48
     - f4f7f24, ``make signoff`` of the 1.06 GHz grade with the 32-bit event counts from an empty build folder, both revisions
     - SIGNOFF FAIL papeete_lpm and papeete_lpm_poison, each on crossings alone (the payload's error flags not listed; 27 passed each); every own check passed, views read back
     - +63.7 / +44.8
     - 0
     - +25.1 / +25.1 (SS), +3.8 / +3.8 (FF)
     - 0
     - 0
     - 30,467
     - 5,759
   * - 49
     - da37be4, ``make signoff GRADE=1200`` of the 32-bit event counts from an empty build folder, stopped after the base revision's sign-off
     - SIGNOFF FAIL papeete_lpm_1200: crossings (the payload's error flags not listed) and the port-register spread at SS (48.6 ps against 41.65); 26 passed
     - +33.6
     - 0
     - +13.8 (SS), +7.7 (FF)
     - 0
     - 0
     - 30,467
     - 5,769
   * - 50
     - 685ab7c and later, ``make cts``, ``route`` and ``grt`` of the grade with the tree hook's delayed early port registers, on run 49's placement
     - clock tree: port registers 394.8 to 441.8 ps at SS against a mean of 418.7 ps (run 49: from 369.7 ps); global route stopped on ODB-0372 until pin swaps were turned off, then passed with no overflow
     - not read
     - not read
     - not read
     - not run
     - not run
     - 30,467
     - not read
   * - 51
     - 685ab7c, ``signoff run --release`` of the 1.06 GHz base configuration with the payload's error flags listed, on run 48's database
     - SIGNOFF PASS papeete_lpm (30 passed); figures equal run 48's but for one mutant
     - +63.7
     - 0
     - +25.1 (SS), +3.8 (FF)
     - not read
     - 0 (routing check)
     - 30,467
     - 5,759
   * - 52
     - 685ab7c, ``signoff run --release`` of the 1.06 GHz poison configuration, on run 48's poison database
     - SIGNOFF PASS papeete_lpm_poison (30 passed), frozen 9 of 9, 324 nets rerouted; figures equal run 48's
     - +44.8
     - 0
     - +25.1 (SS), +3.8 (FF)
     - not read
     - 0 (routing check)
     - 30,580
     - 5,759

Run 04 gives setup and hold after the tree and its repair, and the overflow of global routing. Runs 20 and 37 give the base revision's figure before the poison revision's in each cell. Runs 05 to 12, 17, 20 to 22
and 24 give
the figures of the whole ``signoff run`` with extracted parasitics, and their area is sign-off's ``cell_area_um2`` of the
final database. Runs 14 to 16 stop at global routing and give the flow's own timing there, with estimated
parasitics, and their area is the cell area after global routing. Timing at global
placement uses ideal clocks and wires estimated from the placement. Hold is at the bank inputs
before the clock tree, whose 30 ps early bank clock removes it (see run 01). Cells are the synthesized count (sign-off's ``synth_cells`` from run 09 on, which reads 18 fewer than the flow's
count of 27,755); placement adds buffers and taps (28,258 instances at run 03, 34,273 at run 09).

Records
-------

.. toctree::

   run01_first_placement
   run02_scan_enable_exception
   run03_ci_placement
   run04_clock_tree
   run05_first_full_pass
   run06_clock_trunk
   run07_make_signoff
   run08_leaf_buffers
   run09_make_signoff
   run10_eco
   run11_bank_grid_halo
   run12_closure
   run13_local_routing
   run14_scan_hop_hold
   run17_signoff_pass
   run18_poison_eco_trial
   run20_make_signoff
   run21_poison_eco
   run22_release
   run26_spare_base
   run27_metal_eco_first
   run27b_metal_eco
   run29_make_signoff
   run30_metal_eco_fixed_hold
   run32_metal_eco_fresh_sessions
   run33_metal_eco_kept_wires
   run34_metal_eco_patches
   run35_handoff_readback
   run36_poison_release
   run37_make_signoff
   run38_grade_first_measurement
   run39_grade_first_flow
   run40_frozen_pins_106
   run41_grade_base_hold
   run42_grade_poison_first
   run43_grade_hold_extra
   run44_grade_make_signoff
   run45_make_signoff_106
   run46_grade_poison_bound
   run47_release_106
   run48_make_signoff_106
   run49_grade_make_signoff
   run50_grade_port_register_trial

