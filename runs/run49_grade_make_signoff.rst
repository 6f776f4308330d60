Run 49: ``make signoff GRADE=1200`` of the 32-bit event counts, stopped after the base revision's sign-off
==========================================================================================================

``make signoff GRADE=1200`` in a clean clone of da37be4 under ``/var/cache``, from an empty build folder, with the flow
and the routing sessions at eight threads, from 16:44. da37be4 has the ring unit's 32-bit event counts and error
flags, and the tap nets marked before the floorplan's removal of dead logic. It differs from the later commits in
three ways that touch this grade: the sign-off configuration did not yet list ``u_ring.payload_occurred`` with the
payload's crossing, the grade's tree hook did not yet delay early port registers, and ``flow/config.mk`` still named
``pins.tcl`` as the pin hook, which ``flow/config_1200.mk`` overrides with ``pins_from_file.tcl`` (the grade's
effective setting did not change). Run 48 (the 1.06 GHz grade) shared the machine throughout, and a CI run from
17:06 to 17:27.

A first start of this run at 16:35 from 2ec5ca7 stopped in the floorplan: ``Tap nets: found 179 of the 185 kept
nets``. Synthesis had fed the loads of six kept nets (bit 15 of each 32-bit count and ``event_node_failed``) from equal
signals of its own, and the floorplan's removal of dead logic took those nets out with their drivers. da37be4 marks
the kept nets in the floorplan's first hook; in this run the floorplan printed ``Tap nets: 185 nets kept with
dont_touch``.

The base revision
-----------------

Synthesis ended at 16:46 (30,467 cells; release 1.2: 27,958), placement at 16:52, the tree at 16:57, global route at
17:01 with no overflow, and detailed routing at 17:55 (54 min, 0 violations). The tree hook printed::

    Port registers of core_clk: 239
    Port registers, round 1: mean 418.7 ps at SS, 0 branches to advance
    Port registers after 0 buffers removed: 369.7 to 441.8 ps at SS against a mean of 418.7 ps

so one port register lay 49 ps before the mean already after the tree. The hook then moved only late branches. The
repair after global route ended with ``u_ring.accumulator[0][31]`` as its worst setup endpoint (the flow's table:
-8.7 ps against its 30 ps margin), the core reset through an event into the count's carry chain.

The post-route repair, 17:56 to 18:24::

    Repair slow setup: worst slack 17.7 ps, total negative slack 0.0 ps
    Repair fast hold: worst slack -7.5 ps, total negative slack -66.9 ps
    Repair: 1 endpoints with an extra hold margin, from flow/postroute/papeete_lpm_1200_hold_extra.tsv
    Repair: 147 threshold-voltage swaps
    Repair delay cells: g_level[15].u_level.payload_c[39]$_DFF_P_/SI hold 1.3 -> 27.1 ps, setup 196.1 -> 114.6 ps, cells {HB4xp67_ASAP7_75t_R}; it reached the target
    Incremental route: 282 nets routed anew or changed by detailed routing, 0 violations left
    Repair fast hold: worst slack 9.0 ps, total negative slack 0.0 ps

The base revision's ``signoff run`` (six cores) ended at 18:56::

    FAIL  crossings    5 of 7 items passed, 162 s
            fail unlisted/func: 4 crossings with no [[crossing]] entry: u_ring.payload_occurred[4] (core_clk) to u_ring.status[3] (ring_clk).
    FAIL  clocks       15 of 16 items passed, 1156 s
            fail port_skew/func/SS/core_clk: 0.048649 ns (at most 0.04165), u_result.rs_valid_q$_SDFF_PP0_/CLK at 0.3485, mean 0.3972; 1 of 271 port registers over
    figures: bench_result_latency_cycles=53 bench_lost_lookup_slots=0 bench_least_bank_reads=3669 synth_cells=30467
             die_area_um2=58342 core_area_um2=56256 cell_area_um2=5769.2 wire_length_um=2.1495e+05 power_mw=154.2
             period_ns=0.833 setup_slack_ns=0.033614 hold_slack_ns=0.00773 ...
    SIGNOFF FAIL papeete_lpm_1200 (not signed off): 26 passed; failed: crossings, clocks; not applicable: lock, antenna, rebuilt, levels, faults, record

The other 26 checks passed: ``frozen`` 7 of 7 against the pin file, ``equiv`` (8,166 registers, 116 outputs), the
bench at 833 ps 15 of 15 with both long ring resets, ``gatesim`` 22 of 22, lines 413 of 413 and branches 112 of 112,
mutants 29 of 30 and 20 of 20 (survivor 17, the reset value of ``control_r`` bit 2 at level 8), 0 router violations,
LVS. Setup +33.6 / +162.9 / +196.6 ps at SS / TT / FF, hold +13.8 / +12.6 / +7.7 ps (goal 6 ps met), 154.2 mW, drop
1.74% on VDD and 1.55% on VSS, clock slew 40.5 ps at TT, 35,274 placed cells.

The two failures:

- ``crossings``: the configuration named the payload's counts and epochs but not its new error flags. The
  configurations of both grades and both revisions now list ``u_ring.payload_occurred*`` with the payload (685ab7c
  and later). ``signoff run signoff/papeete_lpm_1200.toml --only crossings`` with the corrected configuration on
  this run's final database: ``PASS crossings 7 of 7``.
- ``clocks``: ``u_result.rs_valid_q`` arrives 48.6 ps before the mean at SS, over the 41.65 ps bar (29.9 ps at TT and
  19.4 ps at FF). The tree hook of the grade moved late port branches only. It now gives a port register that
  arrives more than 26 ps before the mean a clock buffer of its own ahead of its clock pin. That change needs a new
  layout of the grade.

.. image:: images/run49_layout.png

.. image:: images/run49_congestion.png

The poison revision
-------------------

``make poison-metal-eco`` started beside the base sign-off: 123 spare cells, 318 nets to route, and a first session
with 2 violations on two held nets (``_07108_``, ``net2312``), 2 held nets to release and 2,624 to read as ``FIXED``.
Its later sessions were stopped at 19:17 with the run, because the base revision has to be laid out again; the poison
revision of this base was not finished or judged.
