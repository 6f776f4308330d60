Run 38: release 1.1's final databases timed at the 1.2 GHz grade
=================================================================

Before any flow run of the grade, we timed release 1.1's final databases with the grade's limits and constraints
(commit 003edc4). The databases are run 37's: the base revision's post-route database and the poison revision's
metal-only change on it. Sign-off ran its timing group alone, with the scratch configuration
``signoff/papeete_lpm_1200_measure.toml``::

    signoff run signoff/papeete_lpm_1200_measure.toml -j 3 --only timing -D build=<run 37's build folder> \
        -D variant=postroute --out build/measure/base
    signoff run signoff/papeete_lpm_1200_measure.toml -j 3 --only timing -D build=<run 37's build folder> \
        -D variant=poison_metal --out build/measure/poison

Both read::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.064645 ns (at least 0), u_core_reset_sync.reset$_DFF_P_/QN to
            u_ring.u_payload_gate.u_icg/ENA; 7 of 17190 endpoints miss, by 0.2633 ns in all
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.045681 ns (at most 0.04165), u_ingress.slot_key[32]$_DFF_P_/CLK at
            0.4619, mean 0.4162; 43 of 269 port registers over
    PASS  parasitics, electrical, corners, constrained, exceptions, sdc
    figures: period_ns=0.833 setup_slack_ns=-0.064645 hold_slack_ns=3.3e-05 ... max_delays_ns=0.833

The poison revision read -64.7 ps with 12 endpoints and -355.3 ps in all, and the same port-register spread (45.7 ps,
44 over). Setup passes at TT (+109.8 ps) and FF (+162.9 ps) and in mode ``shift`` (+744.7 ps at SS). Hold is
that of release 1.1, since hold does not depend on the period: +17.3, +10.1 and +0.03 ps at SS, TT and FF, with 18
endpoints under the grade's 6 ps goal at FF (the worst is ``u_result.word_t[17]`` into result bank 1).

Failing endpoints by class
--------------------------

``scripts/slack_classes.py`` sorts each endpoint by its worst path at SS in mode ``func``. A path that starts at the
core reset synchronizer counts as reset, whatever its endpoint.

.. list-table::
   :header-rows: 1

   * - Class
     - Base: failing, worst (ps)
     - Poison: failing, worst (ps)
     - Worst path
   * - Reset into clock-gate enables
     - 6, −64.6
     - 6, −64.7
     - core reset synchronizer to the enables of ``u_ring.u_payload_gate``, ``u_result.u_gate_c``, ``u_gate_r``,
       ``u_gate_result`` and ``u_gate_c_word``
   * - Reset into bank enables and ring accumulators
     - 0
     - 5, −33.2
     - synchronizer to result bank 1 ``we_in`` (−33.2), result bank 0 ``we_in`` (−25.4), level 15 ``ce_in`` (−24.5)
   * - Scan input
     - 1, −13.5
     - 1, −16.7
     - ``scan_in[0]`` to ``u_update.command[2]/SI``
   * - Ports (lookup, result, update and completion, ring)
     - 0, worst +12.9
     - 0, worst +16.2
     - core reset synchronizer to ``up_ready``
   * - Bank R, slice C and D, result stage, crossing, ingress, update unit, ring
     - 0, worst +23.6
     - 0, worst +23.6
     - level 7 ``slot_out[106]`` into level 8 bank ``ce_in``

The total negative slack is −263.3 ps in the base revision and −355.3 ps in the poison revision.

Causes
------

* **Reset into gate enables.** The synchronizer's output flop hangs on an ungated subtree whose root the branch balance
  delayed by six buffers, so it is clocked at 459 ps, while the gates' own clock pins arrive at 280 ps. Its net is
  weakly buffered (a ``BUFx3`` with a 136 ps edge, then an ``AND3x4`` with 28 loads), and the path from its clock pin
  to the enable takes 627 ps. At 943 ps these paths had +45 to +57 ps, so the flow never repaired them.
* **scan_in[0].** Hold repair put three delay cells (321 ps at SS) on the input, because the flow asks 25 ps more hold
  margin on the scan inputs than sign-off does. The budget shrinks by 54 ps at the grade.
* **Port-register spread.** The branch balance aligns every gated branch to the latest one less 20 ps. The ingress
  registers arrive at 454 ps mean (445 to 462 ps) behind two balance buffers, while all registers average 416 ps,
  so 43 ingress registers lie more than 41.65 ps after the mean. The result registers (382 to 411 ps) are within the
  bar.

Change between the base and poison databases (G2)
---------------------------------------------------

Of 17,323 endpoints, 1,735 differ by more than 0.5 ps at SS. The change costs the endpoints reached from the core
reset synchronizer 28 to 38 ps (81 endpoints lose 30 to 40 ps, and ``g_level[8].clear_d`` loses 324 ps but keeps
+36.4 ps), since the change loads the reset tree. The walk-end and live terms behind the parity registers lose 10 to
13 ps, and ``rs_valid`` loses 20.9 ps (+69.3 ps left). No other endpoint under +120 ps loses more than 3.3 ps.

The grade's base therefore needs about 40 ps of setup margin on every path from the core reset synchronizer, and
about 15 ps on the rest of the logic that the change reaches.

What the first grade flow does about it
---------------------------------------

* The flow closes the core reset synchronizer's paths into registers, banks and clock-gate enables 45 ps inside the
  period (a ``set_max_delay`` that only the flow reads) and repairs setup with 30 ps of margin instead of 20.
* The extra hold margin on the scan inputs drops from 25 to 15 ps. The flow's hold margin stays at 10 ps (16 ps put
  5,201 hold buffers in after the tree, against 2,311 in run 37), and the post-route repair aims at 9 ps for the 6 ps
  goal.
* After the branch balance, each branch whose port registers arrive more than 26 ps after the mean gives back
  balance buffers, and timing is repaired again.
* The pins come from the pin file of release 1.1.

Not done here: the poison change was not applied to a grade database, and the power, drop and hold figures at the grade
come from the grade's own runs.
