Run 26: the base revision with spare cells, entry gates and tap nets
====================================================================

``make route``, ``make postroute-repair`` and ``make signoff-checks`` in a clean clone of commit ec282a8, at eight
threads, from an empty build folder. The flow took 1 h 48 min to GDS (detailed routing 82 min, 0 violations), the
post-route repair 7 min and the whole ``signoff run`` with the own checks 31 min.

Commit ec282a8 carries, against release 1.0, the tap nets kept by synthesis with ``dont_touch`` from the floorplan,
the 128 entry gates ahead of the walk registers, the 19 spare clusters placed after global placement, and the
post-route repair judged without the flow's scan-input margin. Two earlier starts of this run (on bbb0c34 and
85be111) were stopped at the tree and at global placement: the first lost the kept good-read net at the floorplan
and four ring taps and one double-error flag in placement, the second still had no entry gates (see the review of
the spare-cell plan, S1, in the design review).

.. image:: images/run26_layout.png

Spare cells are drawn in pink, entry gates in light green, flops in orange and other cells in blue. Each level's
cluster sits in its street beside the level's syndrome registers, the ring cluster in the north of street A, and the
result and south clusters at the result stage and in the ingress band. The congestion map of global routing is
below (the load of each GCell, red at full).

.. image:: images/run26_congestion.png

Result
------

Sign-off read ``SIGNOFF FAIL``: every check passed except ``grid`` and ``ir``, both on one cause::

    FAIL  grid         6 of 7 items passed
            fail pins: 634 supply pins are on no net of their kind (global_connect ties cells that were added
            late): spare_level3_NOR3x1_1/VDD, spare_level3_NOR3x1_1/VSS, ...
    ERROR ir           0 of 1 items passed
            error run: the current of spare_level3_NOR3x1_1, ... and 314 more cannot be counted, since their
            supply pins are on no supply net

The hook set ``dont_touch`` on the 317 spare gates and ties as it made them, and a ``dont_touch`` cell takes no new
connection, so the flow's later ``global_connect`` passed them over. The hook now connects the supplies before it
sets ``dont_touch`` and fails on any spare pin left on no net (fc2c127). To judge the rest of the run, the supply
pins of run 26's final database were connected by ``global_connect`` in a scratch session with ``dont_touch`` lifted
and set again, which changes no shape, and ``signoff run --only grid,ir,lvs`` passed on that copy: ``grid`` 7 of 7,
``lvs`` 7 of 7, ``ir`` 1.15% (7.26 mV). Run 28, ``make signoff`` of fc2c127, rebuilds the design with the fixed hook.

Every own check passed: the floorplan check on the placed and the final database (0 failures, every spare cluster
complete and within 12 um of its registers, every spare flop on its register's clock gate and in a chain), the
threshold-voltage share (9.1% SLVT), the scan shift through all 17 chains (475 or 476 flops each on ``core_clk``,
0 mismatches) and the four-state run, each also failing on its broken input.

Against run 17
--------------

Run 20's sign-off report gives run 17's figures (the same database).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 17
     - Run 26
   * - Cells at synthesis (``synth_cells``)
     - 27,737
     - 27,958 (the 128 entry gates and 32 ties included)
   * - Placed cells
     - 32,321
     - 33,268 (361 spare cells)
   * - Cell area
     - 5,392.5 um²
     - 5,498.7 um²
   * - Utilization of the L at placement (own check)
     - 52.6%
     - 52.7%
   * - Hold buffers, tree and global routing
     - 2,024 and 181
     - 2,311 and 157
   * - Setup, mode func, SS / TT / FF
     - +43.8 / +180.0 / +245.2 ps
     - +42.5 / +165.8 / +218.9 ps
   * - Hold, SS / TT / FF
     - +11.3 / +9.3 / +5.0 ps
     - +17.3 / +10.1 / +0.03 ps
   * - Setup, mode shift, SS
     - +818.7 ps
     - +811.7 ps
   * - Power at SS
     - 136.3 mW
     - 136.5 mW
   * - Clock edge at TT
     - 38.1 ps
     - 33.9 ps
   * - Global-route overflow, total wire
     - 0, 261,048 um
     - 0, 262,066 um
   * - Excepted endpoints
     - 8,531
     - 8,079 (the shift-mode cut narrowed, the spare flops' scan enables added)

Synthesis with the kept nets gave 27,632 cells before the entry gates, 123 fewer than without them, because the kept
nets cut the logic cones differently. Setup at SS lost 1.3 ps. The worst setup path at SS is ``scan_in[0]`` into the
first flop of its chain (+42.5 ps), then the core reset into the enables of the ring's and the result stage's clock
gates (+45.4 and +56.7 ps). No path through an entry gate is among the five worst.

Hold at FF is 0.03 ps, on one endpoint: ``u_result.word_t[17]`` into ``wd_in[17]`` of result bank 1, through an
inverter and a placement buffer, all RVT already, so the post-route repair, which only swaps threshold voltages, had
nothing to slow. It reported ``fast hold: worst slack 0.0 ps`` and one endpoint left under its 5 ps margin. Sign-off
passes it, but it leaves no margin for flat chip timing (see the integration notes). Run 17 had 5.0 ps at FF.
Adding a delay cell there needs the post-route repair's cell tier, which is off; with the routing of changed nets
that holds every other wire (run 27) it would take minutes instead of an hour. Not done yet.

The equivalence of the base netlist with the 44 spare flops (D tied low) was proved by sign-off in this run, as on
the placed database before it (``signoff run --only equiv,structure`` on a copy of run 26's ``3_place.odb``).
