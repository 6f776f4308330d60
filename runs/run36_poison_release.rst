Run 36: release sign-off of the poison revision
===============================================

``signoff run signoff/papeete_lpm_poison.toml --release -j 10`` in the main checkout at 96bcdcf, beside the locked
limits, on run 34's final database (the checkout's flow folder linked to run 34's, and ``make poison-src`` run
first). ``signoff/pending`` was empty, and ``runs/signoff.csv`` held run 34's poison figures. It started at 22:12 and
ended at 22:30::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       9 of 9 items passed, 181 s
    PASS  routing      6 of 6 items passed, 568 s
    PASS  drc          3 of 3 items passed, 1064 s
            note: the deck ran on 124 of the die's 616 windows; --seed draws others
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_result_latency_cycles=53 bench_lost_lookup_slots=0 bench_least_bank_reads=3780 synth_cells=27894
             ... power_mw=136.82 period_ns=0.943 setup_slack_ns=0.039316 hold_slack_ns=8.1e-05 timed_endpoints=42711
    SIGNOFF PASS papeete_lpm_poison: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals run 34's: setup +39.3 / +165.8 / +219.8 ps at SS / TT / FF, hold +17.3 / +10.1 / +0.08 ps,
setup in mode shift +811.7 ps at SS, 136.8 mW, IR drop 1.15% (7.26 mV) on VSS, 321 nets rerouted. The base
revision's release sign-off is run 31, on run 29's database; no input of the base revision's flow or sign-off
configuration changed between its commit (39245fd) and this one.
