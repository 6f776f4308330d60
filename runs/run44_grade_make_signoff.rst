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
