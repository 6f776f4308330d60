Run 44: ``make signoff GRADE=1200`` from an empty build folder
==============================================================

``make signoff GRADE=1200`` in a clean clone of f6a900b under ``/var/cache``, from an empty build folder, with the flow
and the routing sessions at eight threads (the flow's fixed ``NUM_CORES``), from 16:43. f6a900b is the commit that
took the poison revision's hold row out of ``signoff/pending`` (run 43's forecast put the hop at +15.8 ps); its flow
inputs are run 43's. Until 19:03 run 43's poison routing shared the machine with this run, so the stage times below are
longer than on an idle machine.

The base revision
-----------------

The flow, 16:43 to 18:34 (1 h 51 min, detailed routing 1 h 23 min of it), repeated run 39: the synthesized netlist,
the databases of floorplan, placement and tree, the route guides and the final DEF and Verilog of the routed design
are equal to run 39's byte for byte.

The post-route repair, 18:34 to 19:12, made run 43's changes::

    Repair fast hold: worst slack -5.4 ps, total negative slack -18.8 ps
    Repair: 1 endpoints with an extra hold margin, from flow/postroute/papeete_lpm_1200_hold_extra.tsv
    Repair: g_level[4].u_level.control_r[0]$_SDFF_PP0_/SI is 4.1 ps short of its margin of 16.0 ps
    Repair hold swaps, round 1: 142 endpoints under the margin, 144 cells swapped
    Repair: 149 threshold-voltage swaps
    Incremental route: 257 nets routed anew or changed by detailed routing, 0 violations left
    Repair: no clock edge over the margin and no endpoint misses setup or hold at any corner; the routed design is written unchanged

Its final DEF and Verilog equal run 43's byte for byte, so the base revision is run 43's, whose sign-off figures are
run 41's but for the hop.

The base revision's sign-off and own checks (``make signoff-checks`` on six cores, beside the poison change's routing
sessions), 19:12 to 19:52::

    PASS  crossings    7 of 7 items passed, 217 s
    PASS  lvs          7 of 7 items passed, 361 s
    PASS  bench        15 of 15 items passed, 430 s
    PASS  equiv        6 of 6 items passed, 430 s
    PASS  clocks       16 of 16 items passed, 569 s
    PASS  sdc          23 of 23 items passed, 570 s
    PASS  coverage     3 of 3 items passed, 724 s
    PASS  power        4 of 4 items passed, 756 s
    PASS  routing      6 of 6 items passed, 801 s
    PASS  ir           2 of 2 items passed, 977 s
    PASS  gatesim      22 of 22 items passed, 981 s
    PASS  mutants      2 of 2 items passed, 1645 s
    PASS  drc          3 of 3 items passed, 1840 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... power_mw=154.36 period_ns=0.833 setup_slack_ns=0.044396 hold_slack_ns=0.009032 ...
    SIGNOFF PASS papeete_lpm_1200: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    make signoff: passed: signoff-run check-floorplan check-floorplan-final check-floorplan-selftest check-vt-final
      check-vt-selftest scan-sim scan-selftest four-state-final four-state-selftest pins-selftest

(The other passed groups are left out above.) ``lock`` and ``record`` read N/A in the clone, which has no locked
copy beside it and compares no recorded figures. The figures that ``--record`` wrote equal the committed
``papeete_lpm_1200`` rows of ``runs/signoff.csv`` (run 41's), so the file did not change. The own checks: floorplan
placed and final, SLVT 3,057 of 32,944 cells (9.3%, and the self-test failed at a 5% bar), the scan shift through the
17 chains with 0 mismatches, the four-state reset run, and ``make pins-selftest``, each self-test failing on its broken
input. The hand-off views were written and read back, and the read-back's self-test failed on the physical netlist
without one cell (19:52 to 19:55).

Worst setup paths by class at SS, mode func (``scripts/slack_classes.py`` on the sign-off folder)::

    class                        endpoints    <0  <100ps  worst ps
    port lookup                         85     0      38     +44.4   lk_valid -> u_ingress.u_data_gate.u_icg/ENA
    scan                              7942     0       3     +56.3   scan_in[1] -> g_level[1].u_level.internal_c[1]/SI
    port update and completion          97     0      39     +60.4   up_cmd[25] -> u_update.command[25]/D
    bank R (node bank pins)           1160     0       3     +68.3   level 9 external_below_d[0] -> level 10 bank addr_in[7]
    result stage                       341     0       2     +74.7   result bank 0 rd_out[26] -> u_result.parity_c/D
    reset                              669     0       2     +82.5   core reset -> u_ring.payload_count[0][23]/D
    slice C                           2541     0       0    +105.7
    slice D and R registers           3831     0       0    +106.4
    port result                         58     0       0    +154.0
    clock-gate enable                    2     0       0    +162.1
    crossing                           182     0       0    +255.9

Hold at FF, the worst class first: slice D and R registers +9.0 ps (48 endpoints under 10 ps), slice C +9.1 (71),
bank R +9.1 (24), scan +9.1 (13), result stage +9.2 (3), update unit +9.7 (2); every other class has more than 11 ps.
The hop into ``g_level[4].u_level.control_r[0]`` holds +22.75 ps at FF.

The layout picture and the congestion map that ``make pictures GRADE=1200`` drew from this run's databases are equal
byte for byte to run 41's layout picture and run 39's congestion map, which are therefore shown:

.. image:: images/run41_layout.png

.. image:: images/run39_congestion.png

Release sign-off of the base revision
-------------------------------------

``signoff run signoff/papeete_lpm_1200.toml --release -j 7`` in the main checkout at bb56e1c, beside the locked
limits, with ``build/grade1200`` linked to this run's build folder and ``runs/signoff.csv`` holding the figures
above, from 19:55 to 20:25, beside the poison change's routing sessions::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed, 1619 s
    PASS  drc          3 of 3 items passed, 1792 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS papeete_lpm_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

(The other 21 passed groups are left out above.) Its figures equal those of ``make signoff``. ``make
integration-figures GRADE=1200`` on this run's final base database and the release run's sign-off folder gave the
figures of the integration notes' grade section, equal to run 41's: mean ``core_clk`` arrival 420.3, 311.4 and
249.2 ps at SS, TT and FF, port registers within 29.5 ps of the mean at SS, ``scan_en`` window 420.3 to 4,100.3 ps,
154.4 mW (126.6 mW in the banks), drop 1.14% on VDD and 1.30% on VSS, 244.9 mA at 0.63 V.

The poison revision
-------------------

``make poison-metal-eco``, 19:12 to 21:41 (2 h 29 min, beside the base revision's sign-off and its release
sign-off), repeated run 42's five routing sessions::

    Poison ECO: 123 spare cells used, 317 nets connected or changed
    ECO route: 2 violations, 2 held nets in them: ['_16542_', 'net1402']
    ECO route: first session done in 1062 s, 2 held nets to release, 2500 to read as FIXED
    session 2: 2,500 nets read as FIXED, router violations 881, 21, 8, 1, 1, 0; 127 held nets near new wires
    session 3: 2,627 read as FIXED, 423, 8, 3, 0; 35 near
    session 4: 2,662 read as FIXED, 137, 5, 1, 0; 2 near
    session 5: 2,664 read as FIXED, 24, 1, 1, 0; 0 near
    ECO route: 2664 of 2664 nets read as FIXED keep their wires exactly
    ECO route: done in 1985 s
    ECO apply: wires of 287 nets encoded into build/grade1200/flow/results/asap7/papeete_lpm/poison_metal/6_1_fill.odb

The final DEF equals run 43's poison revision byte for byte, and so run 42's but for the master of
``g_level[4].u_level.control_c[1]`` and three fill cells. ``make poison-metal-picture GRADE=1200`` drew the change
(101 new nets and 218 existing nets with a changed wire) equal byte for byte to run 42's picture:

.. image:: images/run42_poison_metal.png

The poison revision's sign-off and own checks (``make poison-metal-signoff`` on 13 cores), 21:44 to 22:12::

    PASS  frozen       9 of 9 items passed
    PASS  equiv        6 of 6 items passed, 547 s
    PASS  clocks       16 of 16 items passed, 672 s
    PASS  gatesim      24 of 24 items passed, 835 s
    PASS  routing      6 of 6 items passed, 945 s
    PASS  ir           2 of 2 items passed, 982 s
    PASS  mutants      2 of 2 items passed, 1166 s
    PASS  drc          3 of 3 items passed, 1461 s
    PASS  goals        9 of 9 items passed, 0 s
    figures: bench_result_latency_cycles=53 bench_lost_lookup_slots=0 bench_least_bank_reads=3356 synth_cells=27894
             die_area_um2=58342 core_area_um2=56256 cell_area_um2=5470.8 wire_length_um=2.081e+05 power_mw=154.01
             period_ns=0.833 setup_slack_ns=0.047736 hold_slack_ns=0.009032 timed_endpoints=42711 exceptions=11
             excepted_endpoints=8081 max_delays_ns=0.833
    SIGNOFF PASS papeete_lpm_1200_poison: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    make poison-metal-signoff: passed: signoff-run check-floorplan-final check-floorplan-selftest check-vt-final
      check-vt-selftest scan-sim scan-selftest four-state-final four-state-selftest

(The other passed groups are left out above.) The goals: 0 cells added, removed, resized and moved, 319 nets rerouted
(at most 326), hold +9.032 ps (at least +6). Hold is +14.4, +14.0 and +9.0 ps at SS, TT and FF, the same endpoint as
the base revision's at FF; the hop into ``g_level[4].u_level.control_r[0]`` holds +15.76 ps at FF (+22.75 ps in the
base, +5.58 ps in run 42). Setup is +47.7, +160.4 and +195.9 ps at SS, TT and FF (output paths included), port
registers within 29.6 ps of the mean at SS, 154.0 mW, drop 1.14% on VDD and 1.30% on VSS. Equivalence with the
synthesized changed RTL: 7,923 registers, 116 outputs and 1,306 macro inputs proved. ``--record`` changed one row of
``runs/signoff.csv``: the poison revision's ``hold_slack_ns`` from run 42's 0.005579 to 0.009032.

``make poison-metal-arrivals``::

    Clock arrivals: 7943 clock pins, 18 of them banks
    Clock arrivals: largest change +0.53 ps at u_ring.scratch[2]$_SDFFE_PP0P_/CLK
    Clock arrivals: largest change at a bank -0.34 ps at g_level[14].u_level.u_bank.u_ram/clk

The poison revision's hand-off views were written and read back (``handoff poison: every view in
build/grade1200/handoff/poison reads back``), and the read-back's self-test failed on the physical netlist without
one cell. Clock to output of ``rs_valid`` in the models: 725.2, 545.3 and 444.0 ps at SS, TT and FF, as in run 42.
``make signoff GRADE=1200`` ended at 22:18 with ``make signoff: both revisions passed`` and exit 0, 5 h 35 min after
it started (``/usr/bin/time``: 5:34:52 wall clock).

Release sign-off of the poison revision
---------------------------------------

``signoff run signoff/papeete_lpm_1200_poison.toml --release -j 5`` in the main checkout at f2cd5f9, beside the
locked limits, with ``build/grade1200`` linked to this run's build folder, from 21:45 to 22:32. It started as soon as
the poison revision's GDS was written, beside ``make signoff``'s own sign-off of it, so ``runs/signoff.csv`` then held
run 42's rows of the poison revision with ``hold_slack_ns`` set to 0.009032, the figure that sign-off's timing group
had read on run 43's equal database. ``make signoff``'s ``--record`` wrote the same rows (above)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       9 of 9 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed, 1900 s
    PASS  mutants      2 of 2 items passed, 2575 s
    PASS  drc          3 of 3 items passed, 2773 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS papeete_lpm_1200_poison: 30 passed; not applicable: antenna, rebuilt, levels, faults

(The other 22 passed groups are left out above.) Its figures equal those of ``make signoff``.

What this run did not do: ``make signoff`` of the 1.06 GHz grade was not run; the integration figures of the poison
revision were not measured by ``make integration-figures`` (the integration notes give its sign-off figures).

