Run 08: leaf buffers moved to their registers
=============================================

The tree step and global route of run 07 were run again from run 07's placed database (commit e07e39f's hooks, four
threads, a work folder of its own), with one new step in the post-tree hook: each leaf buffer of the tree that drives
only registers and stands more than 8 um from their median is moved to it, before the branches are balanced. The
tree builder's dummy loads stay where they are. Detailed routing and sign-off were not run on this database.

Cause
-----

Run 05's clock-edge miss (75.7 ps at TT, limit 60) and run 07's estimate (95.3 ps at SS) were leaf buffers of the
gated trees placed 35 to 40 um from their registers (see run 07). The step moved 92 such buffers::

    Leaf buffers moved to their registers: 92

Results
-------

Slew is the estimate of ``scripts/leaf_slew.tcl`` at the slow corner with parasitics from a fresh global route of
each database after the tree step. On run 05 it ranked the leaves as sign-off did and read its worst leaf 6 ps above
sign-off's TT figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08
   * - worst register clock-pin slew (estimate, SS)
     - 93.2 ps at a flop
     - 66.9 ps at a bank clock pin; the ten worst pins are bank clock pins (65.5 to 66.9 ps)
   * - register clock pins over 60 / 80 ps (estimate, SS)
     - 140 / 74
     - 18 / 0
   * - register latency after the tree step, SS
     - 407.3 to 482.1 ps
     - 426.6 to 483.4 ps
   * - register latency after the tree step, FF
     - 245.7 to 282.3 ps
     - 247.9 to 284.3 ps
   * - bank offsets at FF
     - 15.3 to 37.0 ps
     - 16.1 to 27.7 ps
   * - setup at SS / hold at FF after the tree step
     - +20.0 / +3.4 ps
     - +21.8 / +9.4 ps
   * - hold buffers, tree step and global route
     - 4,034 and 151
     - 4,056 and 100
   * - global route
     - overflow 0, 7.83%, 257,349 um, setup +23.7 ps after repair
     - overflow 0, 7.89%, 257,870 um, setup +26.7 ps after repair

The step is now part of ``flow/scripts/post_cts.tcl``. Whether sign-off's clock-edge check passes needs a routed
database and a whole run, which the next ``make signoff`` gives.
