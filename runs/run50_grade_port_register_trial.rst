Run 50: the 1.2 GHz grade's tree hook with delayed early port registers, through the tree and global route
===========================================================================================================

``make cts GRADE=1200 NUM_CORES=4`` in a clean clone of 685ab7c under ``/var/cache``, from an empty build folder,
from 19:14 to 19:37, beside run 48's poison routing and base sign-off. 685ab7c gives the grade's tree hook
(``flow/scripts/post_cts_1200.tcl``) a step that puts a clock buffer of its own ahead of the clock pin of each port
register that arrives more than 26 ps before the registers' mean at SS. The run stops after the tree; it is a trial
of that step, not a layout.

The placed database equals run 49's byte for byte (``3_place.odb``), at four threads against eight, so the step
works on run 49's placement. The hook printed::

    Port registers of core_clk: 239
    Port registers, round 1: mean 418.7 ps at SS, 0 branches to advance
    Port registers, round 1: mean 418.7 ps at SS, 1 registers to delay
    Port registers: a clock buffer ahead of u_result.rs_valid_q$_SDFF_PP0_/CLK
    Port registers, round 2: mean 418.7 ps at SS, 0 registers to delay
    Port registers after 0 buffers removed and 1 added: 394.8 to 441.8 ps at SS against a mean of 418.7 ps

Run 49's tree left the same register at 369.7 ps, 49 ps before the mean, and sign-off then read it 48.6 ps before the
mean (bar 41.65 ps). After the step the port registers lie within 23.9 ps of the mean at the tree, with the flow's
estimated wires. The tree's repair ended as run 49's did (setup table +8.2 ps over its margin at
``u_ring.accumulator[0][63]``). Routing, the post-route repair and sign-off were not run, so the spread in sign-off's
extracted timing is not known.

Global route
------------

``make route GRADE=1200 NUM_CORES=4`` from the trial's tree (19:41 to 19:53) stopped in global route: the repair
after it ended with::

    [ERROR ODB-0372] Attempt to disconnect iterm _38230_/A2 of dont_touch net u_ring.accumulated\[63\]
    Error: global_route.tcl, 121 ODB-0372

``repair_timing`` had tried to swap a pin off a tap net, which carries ``dont_touch``. The tool has this as a known
issue ('repair_timing / SwapPinsMove violates dont_touch net protection and crashes with ODB-0372'), with
``-skip_pin_swap`` as the way round it. Run 49's own repair after global route made no such move and passed. The
grade now sets ``SKIP_PIN_SWAP = 1`` (``flow/config_1200.mk``), which the flow's repairs read, and its post-route
setup repair passes ``-skip_pin_swap`` when it is set.

``make grt GRADE=1200 NUM_CORES=4`` at the commit with that setting, from the trial's placement (20:18 to 20:33),
ran the tree again (the same port-register step and figures as above) and global route to the end, with no overflow.
The repair after global route, now without pin swaps, ended on the same class of endpoint::

    repair_timing -setup_margin 30 -hold_margin 10 -repair_tns 100 -skip_pin_swap -verbose
        final |       6 |     131 |       32 |      1 |     0 |    +0.0% |  -19.165 |    -9670.7 |     -109.3 |     50 | u_ring.accumulator\[0\]\[31\]$_SDFF_PP0_/D

against ``-8.670`` in run 49, with the same margin. The 32-bit counts' carry paths from the core reset, through an
event, are the grade's tightest class after global route. Detailed routing, the post-route repair and sign-off were
not run on this trial.
