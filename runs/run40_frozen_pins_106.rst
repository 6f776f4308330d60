Run 40: the 1.06 GHz grade's sign-off with the pin file
=======================================================

Release 1.2 adds a ``[frozen]`` section to ``signoff/papeete_lpm.toml``: ports, pins, pin order, outline and the
layers M8, V8 and M9 are compared with the pin file written from run 37's final base database. We ran the whole
sign-off of that configuration, at commit 4ddace5 in a clean clone, on copies of run 37's final base database and its
synthesized netlist, with six cores::

    PASS  frozen       7 of 7 items passed, 106 s
    PASS  slack        36 of 36 items passed, 292 s
    PASS  mutants      2 of 2 items passed, 1791 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_result_latency_cycles=53 bench_lost_lookup_slots=0 bench_least_bank_reads=3653 synth_cells=27958
             die_area_um2=58342 core_area_um2=56256 cell_area_um2=5498.7 wire_length_um=2.0587e+05 power_mw=136.68
             period_ns=0.943 setup_slack_ns=0.042543 hold_slack_ns=3.3e-05 timed_endpoints=42667 exceptions=11
             excepted_endpoints=8079 max_delays_ns=0.9
    SIGNOFF PASS papeete_lpm: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Against run 37, ``frozen`` now runs and passes, and ``record`` passes against the committed ``runs/signoff.csv``. The
figures above equal run 37's. ``make pins-selftest`` in the same clone moved ``lk_valid`` by 3.84 um along its edge and
failed ``frozen`` as it must::

    fail pins: 1 changes: lk_valid (was M4 0.0 8.64 0.084 8.664, is M4 0.0 4.8 0.084 4.824)
    fail pin_order: 3 changes: lk_key[0] (was left edge after the corner, is left edge after lk_valid), ...
    frozen fails on the database with lk_valid moved, as it must

This run judged run 37's database. It did not rebuild the 1.06 GHz grade: the flow's inputs of that grade did not
change (its stage keys are equal), but ``make signoff`` of the grade was not run again with this configuration. In the
clone ``lock`` reads N/A, since no locked copy sits beside it.
