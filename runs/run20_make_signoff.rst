Run 20: make signoff of both revisions from a clean checkout
=============================================================

``make signoff`` in a fresh clone of commit 4a3e531, from an empty build folder, at eight threads. The target builds
the base revision to GDS, repairs it, runs the whole ``signoff run`` with ``--record`` and every own check, writes its
hand-off views, then makes the poison revision by the ECO on the base revision's final database, signs it off, runs
the own checks on it and writes its views. The clone stayed at 4a3e531 for the whole run. Other work shared the
machine: run 21's ECO and sign-off, the release sign-off runs 22 and 24, run 23 and CI.

Base revision
-------------

.. list-table::
   :header-rows: 1

   * - Step
     - Finished at (minutes from the start)
   * - synthesis, floorplan, placement
     - 9
   * - clock tree
     - 18
   * - global route
     - 25
   * - detailed route (82 minutes; violations after each pass 9,037, 977, 433, 7, 0)
     - 107
   * - GDS
     - 112
   * - post-route repair and its GDS
     - 121
   * - whole sign-off run
     - 143
   * - own checks, hand-off views
     - 156

The final DEF of the variant ``postroute`` has the same MD5 checksum as run 17's, so the flow repeats exactly at eight
threads, and run 17's record, pictures and figures stand for this run's base revision::

    SIGNOFF PASS papeete_lpm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=5392.5 wire_length_um=2.0527e+05 power_mw=136.31 period_ns=0.943
             setup_slack_ns=0.043843 hold_slack_ns=0.005035 ...
    make signoff: the sign-off run and every own check passed

Lock reads N/A in a clone, and record because the run wrote the figures; the release sign-off of run 22 passed both.
The own checks passed: floorplan and scan on the placed and the final database, SLVT share 8.3%, the shift through
all 17 chains of the final netlist (473 or 474 flops on ``core_clk``, 311 on ``ring_clk``), the four-state reset run,
and each self-test failed on its broken input.

The base revision's hand-off views took 5 minutes with sign-off's parasitics at hand, and every view read back::

    Liberty SS: 382 signal pins, arcs: {min clock tree path} 2 {max clock tree path} 2 setup 235 {Reg Clk to Q} 133 hold 233
    Netlist: 32339 instances, 33043 nets, 382 ports
    SPEF SS: 33032 nets, 0 loaded drivers unannotated (640 drivers without a load)
    Liberty corner order: 133 outputs with a clock-to-output arc, 0 failures
    handoff base: every view in build/handoff/base reads back

Poison revision
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Finished at (minutes from the start)
   * - synthesis of the changed RTL
     - 162
   * - ECO on the base revision's final database (detailed routing 47 minutes; violations after each step 1,313, 532,
       10, 3, 3, 0)
     - 210
   * - final report and GDS
     - 215
   * - whole sign-off run
     - 240
   * - own checks
     - 248
   * - hand-off views
     - 257

The ECO at eight threads gave the same final DEF and netlist as run 21's at four threads (equal MD5 checksums), so
run 21's record, pictures and before-and-after table stand for this run's poison revision. The recorded figures equal
the committed ones of run 21::

    Poison ECO: 237 cells added, 129 registers get a new next state
    Incremental route: 577 nets with changed or moved pins, 340 of them lose their wires, 32692 keep theirs
    Incremental route: 1429 nets routed anew or changed by detailed routing, 0 violations left
    SIGNOFF PASS papeete_lpm_poison: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=5425.4 wire_length_um=2.0746e+05 power_mw=136.49 period_ns=0.943
             setup_slack_ns=0.037172 hold_slack_ns=0.00439 ...
    make poison-signoff: the sign-off run and every own check passed

The mutants check caught 28 of 30 (one proved equivalent), as in runs 23 and 24; run 21 read 29 of 30 (see run 24 in
the release record). The own checks passed on the final database: floorplan and scan (0 failures), SLVT share 8.3%,
the shift through all 17 chains (7,903 flops, 734 shift cycles), the four-state reset run, each self-test failing on
its broken input. The poison revision's views read back::

    Liberty SS: 382 signal pins, arcs: {min clock tree path} 2 {max clock tree path} 2 setup 235 {Reg Clk to Q} 133 hold 233
    Netlist: 32576 instances, 33280 nets, 382 ports
    SPEF SS: 33269 nets, 0 loaded drivers unannotated (640 drivers without a load)
    Liberty corner order: 133 outputs with a clock-to-output arc, 0 failures
    handoff poison: every view in build/handoff/poison reads back
    make signoff: both revisions passed

The whole target took 4 hours 17 minutes. Not done in this run: the release sign-off (``--release`` needs the locked
limits beside the checkout, which a clone lacks); runs 22 and 24 made it on the same databases.
