Run 13: cells added on the routed database, routed locally
==========================================================

The cell tier of the post-route repair adds and resizes cells on the routed database. In run 10 its detailed
routing of 21 new cells went over the whole die and stopped with DRT-1231 after 80 minutes, so the tier has been
off since. We found why, moved the routing steps into ``flow/scripts/incremental_route.tcl``, which the post-route
repair and the functional ECO both source, and ran the tier on run 11's routed base design.

Every attempt ran ``make postroute-repair REPAIR_ADD_CELLS=1 REPAIR_EXTRACT=0 NUM_CORES=4`` in a clone of commit
f15e535 with the changes of this run, on a copy of run 11's ``build/flow`` and sign-off's extraction of run 11's base
design (``REPAIR_EXTRACT=0`` reads it from ``build/postroute/signoff`` instead of extracting again). Detailed
routing used four threads.

Why run 10 went over the whole die
----------------------------------

Three things added up.

- **The router's schedule.** On a database whose nets already have wires, ``detailed_route`` runs its first three
  passes in incremental mode, and each goes over every tile of the die. Such a pass routes only the nets without
  wires and rips up no other, so a marker against a kept wire cannot be mended there. Run 10 spent 28:46 and 29:53 on
  the first two passes at eight threads (run 09's own first pass took 28:50) and went from 863 markers to 804.
- **The clock tree's non-default rules.** The tree's 240 nets with double spacing (1,122 cell pins) are kept with
  their wires, and the incremental pass checks them against their rule, where the original routing was accepted.
  It reports metal-spacing markers at their pins all over the die. Run 13a, with eleven new cells on scan inputs
  in run 11's database, read nearly the same markers as run 10 with 21 cells on bank write data in run 09's::

      run 10:  Metal Spacing  297 (M1)  511 (M2), 863 in all after pass 0
      run 13a: Metal Spacing  290 (M1)  510 (M2), 832 in all after the incremental step

  On the platform's gcd design, an incremental pass with nothing to route reads four such markers, all on the
  clock root net ``clknet_0_clk``, and none once the rule is taken off the two clock nets. With the rule off the
  240 clock nets, run 13b's incremental step read 37 markers, none on M1, and took 19 minutes instead of 51.
  Sign-off's routing check holds such nets to the LEF's spacing, not to their rule, and found nothing there.
- **Wires dropped by the global router.** In incremental mode the global router removes the wires of every net
  that an edit touches as soon as timing repair asks it for routes, before the script's own rip-up. Run 10 read
  "42 nets touched, 0 of them unrouted". A rerun of run 10's tier on run 11's database read the same (22 nets, 0 of
  them unrouted) and showed two nets, ``scan_in[13]`` and ``scan_in[8]``, whose pins ended unchanged but whose
  wires were gone, since hold repair had put a trial buffer on each and taken it out again. Such a net is routed
  afresh from its pins. The rerun on run 09's database reproduced run 10's tier exactly (27 swaps, 21 cells, 42
  nets) and found three such nets: ``_05720_``, ``scan_in[13]`` and ``scan_in[8]``.

The pin that stopped run 10, ``g_level[2].u_level.result_base_d[10]$_DFF_P_/D`` at (160.4, 31.3) um, is none of
these. Its net kept its wires, and the nearest new or resized cell was 48.8 um away, so no new cell blocked its
access. We did not find why the router had no access point for it. Run 13b never met DRT-1231.

Fix
---

``incremental_route_begin`` goes ahead of the edits and ``incremental_route_finish`` after them.

- Fillers are removed, every cell's footprint, place and nets and every net's pins are recorded, and incremental
  global routing starts. Every wire is then detached from its net, so that nothing during the edits can drop it.
- After the edits, only new and resized cells are legalized, with every other placed cell ``LOCKED`` and set back
  to ``PLACED`` afterwards. Each move is reported.
- A net loses its wires only if its pins changed or one of its cells is new, resized or moved. Every other net gets
  its own wires back after ``global_route -end_incremental``, and a rerouted net without guides stops the run.
- The non-default rules are taken off the nets that keep their wires while the router runs.
- Detailed routing runs in single steps: one incremental step, then the search-and-repair rows of the router's
  schedule, which rip up only the nets at markers and, with few markers, work only in the tiles around them. A
  DRT-1231 destroys the wires of the net whose pin it names and starts the routing again, three times at most.
  Violations left at the end stop the run.
- Fillers go back and ``global_connect`` runs.

The repair now writes its database before the flow's own extraction for the report. ``extract_parasitics``
encodes the wires anew and loses shapes: on the gcd design, the routed database had 12,590 wire entries and 5
markers from ``drt::check_drc``, and after extraction and ``write_db`` it had 2,264 and 5,843.

Result
------

Run 13a had every part of the fix but the non-default rules. Run 13b is the final library. Both added the same
cells, since the repair is deterministic.

The repair read hold misses of -42.5 ps at SS on 17 endpoints before the threshold-voltage swaps, far more than run
11's -17.5 ps, because the flow's constraints now ask 25 ps more hold on the scan inputs than sign-off does (commit
332394f). The 44 swaps left -30.8 ps on 10 endpoints. ``repair_timing -hold`` then added 11 delay cells
(``HB4xp67_ASAP7_75t_R``, ``hold6379`` to ``hold6389``) and resized nothing::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 11 hold buffers.
    Incremental route: 11 cells new or resized, 0 moved by the edits, 0 removed
    Incremental route: legalization moved 11 of 11 cells, largest displacement 2.63 um
    Incremental route: 22 nets with changed or moved pins, 11 of them lose their wires, 34970 keep theirs
    Incremental route: non-default rules off on 240 nets that keep their wires

Nine cells sit at the south edge (x = 82.8 to 84.9 um, y = 2.7 to 3.8 um) on ``scan_in[1]``, ``scan_in[2]``,
``scan_in[4]``, ``scan_in[8]`` to ``scan_in[13]``, one on ``lk_key[10]`` at (34.5, 13.0) and one on net
``_03981_`` at (39.0, 149.6). The largest move in legalization was ``hold6386``, 2.63 um.

.. list-table:: Detailed routing at four threads
   :header-rows: 1

   * - Step
     - Run 13a
     - Run 13b
   * - pin access
     - 11:50
     - 9:33
   * - incremental step (22 nets without wires)
     - 50:36, 832 violations (M1 290, M2 510 metal spacing)
     - 19:20, 37 violations (M2: 9 short, 5 metal spacing, 15 end-of-line keep-out; M3 and M4: 8)
   * - first repair step
     - 10% done after 6:39 over the whole die, stopped by hand
     - 0:14 in the tiles around the markers (guides flow), 0 violations
   * - whole pass
     - not finished
     - 29:38

The tool's own lines from run 13b::

    [INFO DRT-0199]   Number of violations = 37.
    [INFO DRT-0195] Start 1st guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    Incremental route: pass 1 step incremental, 37 violations, 1161 s
    Incremental route: pass 1 step 1, 0 violations, 14 s
    Incremental route: 266 nets routed anew or changed by detailed routing, 0 violations left
    [INFO ANT-0002] Found 0 net violations.
    [INFO DPL-0001] Placed 74992 filler instances.

No DRT-1231 occurred, so the retry was not exercised. Of the 266 nets whose wire length changed, 22 had been
without wires. The make target took 36:54 from start to GDS.

Timing in the repair's own session (the flow's constraints with the extra 25 ps on the scan inputs). Before the
cells it reads sign-off's parasitics, after them the flow's own extraction at every corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup before (ps)
     - Hold before (ps)
     - Hold after the swaps (ps)
     - Setup after (ps)
     - Hold after (ps)
   * - SS
     - +59.8
     - -42.5
     - -30.8
     - +59.8
     - -18.8
   * - TT
     - +150.2
     - -33.6
     - -27.3
     - +150.2
     - -16.0
   * - FF
     - +183.3
     - -31.1
     - -27.4
     - +183.3
     - -13.4

One endpoint is left below zero in these constraints, ``g_level[8].u_level.internal_c[9]$_DFF_P_/SI``, for which
hold repair found nothing more to insert.

Sign-off
--------

``signoff run signoff/papeete_lpm.toml --only timing,routing`` on the variant ``postroute`` of run 13b (three
threads), with the constraints of commit f15e535::

    PASS  clocks       16 of 16 items passed, 904 s
    PASS  routing      6 of 6 items passed, 637 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    FAIL  slack        33 of 36 items passed, 303 s
            fail setup/shift/SS: -7.4982 ns (at least 0), scan_en to u_ring.u_in_gate.u_icg/SE; 314 of 25123
                 endpoints miss, by 2228 ns in all

Hold is met at every corner in both modes, including the scan inputs that run 11 missed. The three failing items
are setup from ``scan_en`` in mode shift, which commit 332394f began to time, and the flow's constraints cut from
setup. Run 11's final design (variant ``eco``), timed by ``--only parasitics,slack`` with the same constraints,
fails them by the same amounts, so they do not come from the repair. It also keeps run 11's hold misses:

.. list-table:: Sign-off slack in mode func (ps); shift has the same hold
   :header-rows: 1

   * - Corner
     - Setup, run 11
     - Setup, run 13b
     - Hold, run 11
     - Hold, run 13b
   * - SS
     - +59.8
     - +60.0
     - -5.8
     - +6.5
   * - TT
     - +150.3
     - +150.3
     - -2.5
     - +7.5
   * - FF
     - +183.4
     - +183.0
     - -2.5
     - +5.0

Setup in mode shift is -7498, -6295 and -5733 ps at SS, TT and FF on 314 endpoints for both designs. Clock slew
at TT reads 43.5 ps and the port registers lie 28.6 ps from the mean arrival in run 13b.

Not checked
-----------

- The rest of sign-off on the result: DRC deck, LVS, equivalence, gate-level runs, power and IR drop, and the
  project's own checks (scan shift and four-state runs on the final netlist, floorplan, SLVT share).
- The shift-mode setup failure from ``scan_en``, which belongs to the constraints and was left alone.
- Why the pin that stopped run 10 had no access point.
- The DRT-1231 retry, which no run reached.
- The spacing of new wires to the clock nets, which only gets the default rule while the non-default rules are off.
- The functional ECO, which calls the same two procedures.
- With the wires detached during the edits, ``repair_timing`` sees an unrouted design and estimates the changed
  nets from placement instead of from incremental global routes. A repair of run 11 with the wires left on added 9
  cells and resized 2. Which estimate is closer to sign-off was not compared.
