Run 50: the 1.2 GHz grade's tree hook with delayed early port registers, through the clock tree
===============================================================================================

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
