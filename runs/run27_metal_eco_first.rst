Run 27: the poison change in spare cells, first routing attempt
===============================================================

``make poison-synth poison-metal-eco`` in a clone of commit fc2c127 (the ECO scripts then uncommitted, the same as
committed in fc2c127) on a copy of run 26's final database (variant ``postroute``). It was the first attempt at the
poison revision as a metal-only change.

The ECO script found every tap and spare and rewired them in seconds::

    Poison ECO: 24 core and 2 ring reset nets carry the true reset
    Poison ECO: reset for spare_level0_NOR3x1_0 from net1949, driver 19.0 um away
    ...
    Poison ECO: reset for spare_ring_ring_flop from _09174_, driver 22.0 um away
    Poison ECO: 123 spare cells used, 318 nets connected or changed

The 318 nets are the new nets between spares, the tap nets that gain a load (``rd_out[51]`` of each bank, the
syndrome, parity and ``read_c`` outputs, the reset nets, ``double_error`` and the ring's taps), the tie nets whose
pins moved and the old D net of ``ring_out_data[4]``. They were routed in a session read from DEF with the other
33,475 nets held as special wiring (525,476 shapes), at four threads beside run 28's flow and run 26's sign-off::

    ECO route: 33475 nets held as special wiring (525476 shapes), 318 nets to route, 4 s
    [INFO DRT-0199]   Number of violations = 617.
    [INFO DRT-0199]   Number of violations = 81.
    [INFO DRT-0199]   Number of violations = 44.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 2.
    ... (43 more iterations between 2 and 5)
    ECO route: done in 3055 s

The router could not clear the last two and ended after 49 iterations::

    violation type: Short
        srcs: net:_05635_ net:eco_level11_hit
        bbox = (91.6110, 71.7660) - (91.6430, 71.7840) on Layer M2
    violation type: Short
        srcs: net:_00224_ net:eco_level4_hit
        bbox = (229.2030, 25.7220) - (229.2710, 25.7400) on Layer M2

Both are at the output of a level's second NOR3 spare, ``th``. The base router had run an M2 wire of another net
over that unconnected pin, and with the wire held the router found no other access. Everything else routed, and the
wires of 286 nets were written into the changed database (the other 32 changed nets are tie nets left with one pin).

This start also ran on run 26's database before its spare supplies were connected, so its sign-off was stopped. A
second start on the supply-connected copy was stopped during routing when the cause above was known.

Fix: the router now stops after 12 iterations, releases every held net that is in a remaining violation (never a
clock or supply net), and routes again with them (7ad4682). The configuration's goal allows eight such nets beyond
the 318 connected ones. Run 27b is the second attempt.
