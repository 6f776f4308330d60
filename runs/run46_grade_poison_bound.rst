Run 46: release sign-off of the grade's poison revision with the grade's own bound on rerouted nets
===================================================================================================

Until cf6fdc8 the configuration of ``papeete_lpm_1200_poison`` carried the 1.06 GHz grade's bound on
``nets_rerouted``, 326 (318 nets that the change connects there and at most eight released held nets), with a comment
that the grade's own count was still to come. Runs 42 to 44 made the change on the grade's base: 317 nets whose pins
change (``build/grade1200/poison_metal/changed_nets.txt``) and 2 held nets that the first routing session released
(``released_nets.txt``), 319 in all. cf6fdc8 sets the bound to the grade's count by the same rule, 317 and at most
eight released nets, 325. No other input changed.

``signoff run signoff/papeete_lpm_1200_poison.toml --release -j 6`` in the main checkout at cf6fdc8, beside the locked
limits, on run 44's final poison database (the checkout's ``build/grade1200`` linked to run 44's clone), from 22:52 to
23:25, beside the first two hours' stages of run 45::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       9 of 9 items passed, 157 s
    PASS  slack        36 of 36 items passed, 179 s
    PASS  routing      6 of 6 items passed, 716 s
    PASS  gatesim      24 of 24 items passed, 1130 s
    PASS  ir           2 of 2 items passed, 1173 s
    PASS  mutants      2 of 2 items passed, 1890 s
    PASS  drc          3 of 3 items passed, 1947 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_result_latency_cycles=53 bench_lost_lookup_slots=0 bench_least_bank_reads=3356 synth_cells=27894
             die_area_um2=58342 core_area_um2=56256 cell_area_um2=5470.8 wire_length_um=2.081e+05 power_mw=154.01
             period_ns=0.833 setup_slack_ns=0.047736 hold_slack_ns=0.009032 timed_endpoints=42711 exceptions=11
             excepted_endpoints=8081 max_delays_ns=0.833
    SIGNOFF PASS papeete_lpm_1200_poison: 30 passed; not applicable: antenna, rebuilt, levels, faults

(The other 20 passed groups are left out above.) The goals read::

    nets_rerouted   319 (at most 325)
    hold_slack_ns   0.009032 (at least 0.006)
    cells_added, cells_removed, cells_resized, cells_moved   0 (at most 0) each

Every figure equals run 44's release sign-off of the same database: setup +47.7 / +160.4 / +220.9 ps at SS / TT / FF
(the worst of ``setup`` and ``output_setup`` at FF is +195.9 ps), hold +14.4 / +14.0 / +9.0 ps, port-register
spread 29.6 ps at SS, 154.0 mW, drop 1.14% on VDD and 1.30% on VSS. ``runs/signoff.csv`` is unchanged (``record``
passed, no ``--record``). The database and the pictures are run 44's, so none is added here.
