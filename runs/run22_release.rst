Runs 22 and 24: the release sign-off of both revisions
======================================================

``signoff run --release`` judges every check against the release bars and lets nothing stay open, so it runs with an
empty pending list and without ``--only``. Both runs were made in the main checkout, beside the locked limits, so
that ``lock`` compares the project's copies with them, which a clone cannot do.

Run 22: base revision
---------------------

``signoff run signoff/papeete_lpm.toml --release -j 3`` at commit 4a3e531, with ``build/flow`` linked to run 17's
flow folder. Run 17's final database is the one that ``make signoff`` of 4a3e531 builds (run 20 rebuilt it from an
empty folder to the same final DEF checksum). The run took 57 minutes at three threads, and mutants was the last
check to finish (3,404 s)::

    PASS  lock         2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       17 of 17 items passed
    figures: ... power_mw=136.31 ... setup_slack_ns=0.043843 hold_slack_ns=0.005035 timed_endpoints=42535 ...
    SIGNOFF PASS papeete_lpm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed as well (placement, size, structure, design, lvs, equiv, grid, electrical, parasitics,
corners, crossings, power, routing, macros, exceptions, constrained, sdc, coverage, bench and rtl). The figures equal
run 17's, so ``record`` passed against ``runs/signoff.csv``. Not applicable, with sign-off's reasons: ``frozen`` (the
base configuration freezes nothing), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed view),
``levels`` (no hardened block among the macros) and ``faults`` (none listed).

The DRC deck ran on sign-off's sample of 124 of 616 windows, as in every run. The rest of the layout was not checked
by the deck.

Run 24: poison revision
-----------------------

``signoff run signoff/papeete_lpm_poison.toml --release -j 4`` at commit c293daf, whose ``runs/signoff.csv`` holds
run 21's recorded figures, with ``build/flow`` linked to run 21's flow folder (the ECO on run 17's database) and the
revision's sources made by ``make poison-src``. The run took 50 minutes at four threads::

    PASS  lock         1 of 1 items passed
    PASS  frozen       9 of 9 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS papeete_lpm_poison: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals run 21's (setup +37.2 ps, hold +4.4 ps, 136.5 mW, 0 cells moved, 237 added). One verdict differs:
mutants caught 28 of 30 with one proved equivalent, where run 21 caught 29 of 30 with two proved equivalent. Mutant
18, a reset constant of level 8's ``control_r`` that is overwritten a cycle after reset, survived here and in runs 20 and 23
and was proved equivalent in run 21. Both counts are within the bars (85% and 70%).
