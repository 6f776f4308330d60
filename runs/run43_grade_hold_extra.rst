Run 43: the grade's base again with the poison change's hold loss
==================================================================

Run 42's poison revision missed the hold goal on one scan hop, ``g_level[4].u_level.control_r[0]``'s SI pin, which
the change made 6.3 ps faster by rerouting a neighbour net. This run builds the grade's base revision again with that
loss in the post-route repair (``flow/postroute/papeete_lpm_1200_hold_extra.tsv``, 7 ps on that endpoint), then the
poison revision on it. It runs in a clean clone of 3870158 under ``/var/cache``, with copies of run 39's flow results
and of the parasitics that sign-off extracted from run 39's routed database (``make postroute-repair GRADE=1200
REPAIR_EXTRACT=0``, then ``make signoff-checks GRADE=1200`` beside ``make poison-metal-eco GRADE=1200``, then ``make
poison-metal-signoff GRADE=1200``). The first poison routing was stopped with the session that started it; the last
section gives the poison revision of a second start.

Base revision
-------------

The repair, 14:34 to 15:10::

    Repair: 1 endpoints with an extra hold margin, from flow/postroute/papeete_lpm_1200_hold_extra.tsv
    Repair: g_level[4].u_level.control_r[0]$_SDFF_PP0_/SI is 4.1 ps short of its margin of 16.0 ps
    Repair hold swaps, round 1: 142 endpoints under the margin, 144 cells swapped
    Repair: 149 threshold-voltage swaps
    Repair delay cells: g_level[12].u_level.result_base_d[9]$_DFF_P_/SI hold 7.6 -> 22.9 ps, setup 190.4 -> 119.6 ps,
      cells {HB4xp67_ASAP7_75t_R}; it reached the target
    Incremental route: detailed route pass 1, 16 nets without wires, 1159 s
    Incremental route: 257 nets routed anew or changed by detailed routing, 0 violations left

One swap more than in run 41 (149 against 148) took the hop to its margin in the session; the cell tier and its
routing are run 41's. The second pass found nothing to repair.

Sign-off in the clone (``make signoff-checks GRADE=1200``, six cores, 15:11 to 15:40)::

    PASS  frozen       7 of 7 items passed, 133 s
    PASS  equiv        6 of 6 items passed, 193 s
    PASS  electrical   13 of 13 items passed, 206 s
    PASS  slack        36 of 36 items passed, 213 s
    PASS  clocks       16 of 16 items passed, 537 s
    PASS  ir           2 of 2 items passed, 850 s
    PASS  drc          3 of 3 items passed, 1763 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... power_mw=154.36 period_ns=0.833 setup_slack_ns=0.044396 hold_slack_ns=0.009032 ...
    SIGNOFF PASS papeete_lpm_1200: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` and ``record`` read N/A in the clone, which has no locked copy beside it and whose ``runs/signoff.csv`` is
not compared without ``--record``. Setup and hold at every corner equal run 41's (+44.4 ps at SS, +9.0 ps at FF), and
so do power and drop. The hop reads +22.75 ps of hold at FF (+11.85 ps in run 41) and +578.4 ps of setup at SS. Every
own check passed and failed on its broken input (SLVT 3,057 of 32,944 cells, LVT 11,490 against run 41's 11,491).

The poison revision's first routing session on this base repeated run 42's (317 nets, 2 violations against
``_16542_`` and ``net1402``, 2,500 held nets to read as ``FIXED``), as expected from a base whose wires are run 41's.

A forecast of the poison revision
---------------------------------

Run 43's base differs from run 41's in the master of one cell, ``g_level[4].u_level.control_c[1]`` (LVT to RVT), and of
three fill cells; every wire is the same. Its poison revision should therefore be run 42's with that one swap. We
made that database by script (run 42's poison database with the swap written as the variant ``poison_predict``) and
timed it with sign-off's timing group in the scratch configuration (``signoff run
signoff/papeete_lpm_1200_measure.toml --only timing -D build=build/grade1200 -D variant=poison_predict``)::

    PASS  slack        36 of 36 items passed, 128 s

Hold is +14.4, +14.0 and +9.0 ps at SS, TT and FF in both modes, the hop +15.8 ps at FF, and setup +47.7 ps at SS.
This is a forecast, not the poison revision's sign-off: that database was not built by the flow, and only the
timing group ran on it. Run 43's own poison revision was still being routed.

The poison revision
-------------------

``make poison-metal-eco GRADE=1200`` ran again in the clone, on the base revision above and at eight threads, from
16:43 to 19:03, beside the clean build of run 44 (which shared the machine's cores with it)::

    Poison ECO: 123 spare cells used, 317 nets connected or changed
    ECO route: 2 violations, 2 held nets in them: ['_16542_', 'net1402']
    ECO route: first session done in 790 s, 2 held nets to release, 2500 to read as FIXED
    ECO route: 319 nets to route (2 of them released), held nets: 2500 read as FIXED, ...
    ECO route: 0 violations, 0 held nets in them: []
    (three more sessions, 2,627, 2,662 and 2,664 held nets read as FIXED, 0 violations each)
    ECO route: done in 1774 s
    ECO apply: wires of 287 nets encoded into .../poison_metal/6_1_fill.odb

The sessions are run 42's. The final DEF differs from run 42's in four lines only: the master of
``g_level[4].u_level.control_c[1]`` (RVT here, LVT in run 42) and of three fill cells beside it. Every wire is run
42's, so the database is the one that the forecast above made by script.

Sign-off's timing group on it (``signoff run signoff/papeete_lpm_1200_poison.toml --only timing -j 4`` with its own
``--out``, in the clone at f6a900b) passed ``parasitics``, ``electrical``, ``slack`` and ``corners``. In mode func,
hold reads +14.4, +14.0 and +9.0 ps at SS, TT and FF, and the hop +15.76 ps at FF, as forecast. The run was stopped
while it timed mode shift, since run 44 builds and signs off both revisions from an empty build folder. This is not
the poison revision's sign-off: the whole sign-off, the own checks and the views were not run on this database.
