Run 21: the poison ECO on the signed-off base database, SIGNOFF PASS
=====================================================================

``make poison-src poison-synth poison-eco NUM_CORES=4`` in a fresh clone of commit 4a3e531, on a copy of run 17's
build folder, so that the ECO started from the signed-off base database (variant ``postroute``). Then
``make poison-signoff SIGNOFF_CORES=4`` in the same clone: the whole ``signoff run`` of
``signoff/papeete_lpm_poison.toml`` with ``--record``, and every own check on the revision's final database. Run 17's
database is the one that ``make signoff`` of 4a3e531 builds: run 20 rebuilt it from an empty folder, and its final
DEF has the same checksum.

The ECO took 86 minutes, 78 of them in detailed routing, on a machine that ran run 20's detailed routing beside it.
The sign-off run took 47 minutes and the whole ``make poison-signoff`` 55 minutes, at four threads.

.. image:: images/run21_poison_eco.png

The picture shows the change over the dimmed base layout (``make poison-picture``): the 237 added cells in red and
every net whose wire changed in cyan. Nothing was moved or resized. The added cells sit beside each level's correction
logic in the channels between the node banks, three flops and their gates at the result stage, and the ring's status
logic in the north of the west street. The close-up below is level 7 (window 205 50 260 95 um)::

    klayout -zz -r scripts/layout_image.py -rd shapes=build/images/poison_eco.shapes \
      -rd image=level7.png -rd window="205 50 260 95"

.. image:: images/run21_poison_eco_level7.png

The change
----------

The ECO script found every register by its RTL name, added 22 scan flops (one ``poison_c`` per level,
``poisoned_r``, ``poisoned_c`` and ``poisoned_q`` at the result stage, and ``poison_pending``, ``payload_poison`` and
``status[4]`` in the ring unit) and rewired the next state of 129 existing registers::

    Poison ECO: 237 cells added, 129 registers get a new next state
    Incremental route: 237 cells new or resized, 0 moved by the edits, 0 removed
    Incremental route: 577 nets with changed or moved pins, 340 of them lose their wires, 32692 keep theirs
    Incremental route: detailed route pass 1, 577 nets without wires, 4672 s
    Incremental route: pass 1 step incremental, 1313 violations, 1505 s
    Incremental route: pass 1 step 1, 532 violations, 2249 s
    Incremental route: pass 1 step 2, 10 violations, 316 s
    Incremental route: pass 1 step 3, 3 violations, 12 s
    Incremental route: pass 1 step 4, 3 violations, 0 s
    Incremental route: pass 1 step 5, 0 violations, 92 s
    Incremental route: 1429 nets routed anew or changed by detailed routing, 0 violations left

Each new flop hangs on the clock leaf net of the register that it precedes in the scan chain: the sixteen
``poison_c`` on their level's C-word gated leaf, the result and ring-request flops on leaves of the core trunk,
``payload_poison`` on the payload gate's leaf and ``status[4]`` on the ring register leaf. No clock buffer or gate was
added, moved or resized. Legalization moved only new cells, by at most a few micrometres.

Sign-off's ``[frozen]`` check against run 17's database::

    PASS  frozen       9 of 9 items passed
        ports, pins, pin_order, outline, clock_tree, layer/M8, layer/V8, layer/M9: 0 changes
        note: clock_tree: frozen.except allows 22 changes
    cells_added 237, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 1512
    goals: cells_moved 0 (at most 300)

The detailed router also changed the wires of nets that the ECO did not touch. ``scripts/eco_image.tcl`` counts
1,042 existing nets whose wire differs from run 17's and 237 new nets; sign-off counts 1,512 nets rerouted.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 17 (base)
     - Run 21 (poison)
   * - setup, func, SS / TT / FF
     - +43.8 / +180.0 / +245.2 ps
     - +37.2 / +179.7 / +247.1 ps
   * - setup, shift, SS / TT / FF
     - +818.7 / +845.8 / +859.2 ps
     - +818.7 / +845.8 / +859.2 ps
   * - hold, both modes, SS / TT / FF
     - +11.3 / +9.3 / +5.0 ps
     - +12.4 / +9.5 / +4.4 ps
   * - port registers from the mean, ``core_clk`` / ``ring_clk``, SS
     - 25.1 / 27.4 ps
     - 25.6 / 27.6 ps
   * - clock edge at register pins, TT
     - 38.1 ps
     - 38.1 ps
   * - placed cells, cell area
     - 32,321, 5,392.5 um²
     - 32,558, 5,425.4 um²
   * - registers
     - 7,881
     - 7,903
   * - wire length
     - 205,274 um
     - 207,458 um
   * - power (workload, SS)
     - 136.3 mW
     - 136.5 mW
   * - static IR drop, VDD / VSS
     - 1.04% / 1.15%
     - 1.04% / 1.15%
   * - SLVT share
     - 8.3%
     - 8.3% (2,693 of 32,558)

The worst setup path is the same kind as in the base revision, the core reset synchronizer's output into a slot
register of level 15, now 6.6 ps slower. The ECO taps the nearest net of the core reset tree for each new reset
term, so those nets carry more load; which tap slowed this path was not traced::

    setup/func/SS   0.037172 ns, u_core_reset_sync.reset$_DFF_P_/QN to g_level[15].u_level.slot_out[103]$_SDFF_PP0_/D
    hold/func/FF    0.00439 ns, g_level[11].u_level.slot_out[56]$_DFF_P_/QN to g_level[12].u_level.u_bank.u_ram/wd_in[17]

The hold path at FF is a bank write-data input that the ECO did not touch. Its 0.6 ps loss is most likely coupling to
rerouted neighbours; it was not traced further.

Checks
------

``SIGNOFF PASS papeete_lpm_poison: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record``. Lock
reads N/A because the clone has no locked copy beside it, and record because the run wrote the figures
(``runs/signoff.csv``). Equivalence proved all 7,903 registers' next states, clocks and resets and all 116 outputs
equal to the resynthesized changed RTL (scan_en = 0). The bench ran its 12 runs on the final netlist at gate level
too (gatesim 24 of 24), and crossings found the new flag in the payload's qualified crossing.

The own checks on the final database passed, and each failed on its broken input:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan, final
     - 0 failures (notch empty, 382 pins on their edges)
   * - floorplan self-test
     - fails on a bank in the notch and ``lk_valid`` on the north edge
   * - SLVT share
     - 8.3%, at most 32% (self-test fails at a 5% bar)
   * - scan shift
     - 7,903 flops traced in 17 chains (473 to 478 flops on ``core_clk``, 312 on ``ring_clk``), 0 mismatches in
       734 shift cycles (self-tests fail with SI or SE tied low)
   * - four-state reset
     - every control output known after reset (self-test fails with a reset cut)

Not done here: the hand-off views of this database were not built; ``make signoff`` (run 20) builds them for its own
ECO database.
