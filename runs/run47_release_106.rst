Run 47: release sign-off of the 1.06 GHz grade's base revision with the pin comparison
======================================================================================

``signoff run signoff/papeete_lpm.toml --release -j 6`` in the main checkout at d0bdb5b, beside the locked limits, on
run 45's final base database (the checkout's ``build/flow`` linked to run 45's clone), from 02:27 to 03:00, beside
run 45's poison routing sessions. The configuration is release 1.1's with the ``[frozen]`` comparison against the pin
file that release 1.2 added; release 1.1's release sign-off of this revision (run 31) ran without it, and run 40 ran
the whole sign-off with it but without the release bars::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 120 s
    PASS  slack        36 of 36 items passed, 299 s
    PASS  routing      6 of 6 items passed, 917 s
    PASS  mutants      2 of 2 items passed, 1901 s
    PASS  drc          3 of 3 items passed, 2015 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_result_latency_cycles=53 bench_lost_lookup_slots=0 bench_least_bank_reads=3653 synth_cells=27958
             die_area_um2=58342 core_area_um2=56256 cell_area_um2=5498.7 wire_length_um=2.0587e+05 power_mw=136.68
             period_ns=0.943 setup_slack_ns=0.042543 hold_slack_ns=3.3e-05 timed_endpoints=42667 exceptions=11
             excepted_endpoints=8079 max_delays_ns=0.9
    SIGNOFF PASS papeete_lpm: 30 passed; not applicable: antenna, rebuilt, levels, faults

(The other 22 passed groups are left out above.) The figures equal runs 37, 40 and 45: setup +42.5 ps at SS, hold
+0.03 ps at FF (``u_result.word_t[17]`` into result bank 1, the finding that release 1.2 keeps open for this grade),
port-register spread 45.7 ps at SS against 47.15 ps, 136.7 mW. ``record`` passed against the committed
``runs/signoff.csv``. No release sign-off of the 1.06 GHz poison revision was run in release 1.2. Its configuration is
release 1.1's (run 36), but the poison bench's reset sweep changed (``eco/bench.patch``); run 45 ran the whole sign-off of
that revision with it, without the release bars.
