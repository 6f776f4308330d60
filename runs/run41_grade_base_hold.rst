Run 41: the 1.2 GHz grade's base revision signed off (hold, attempt 2)
======================================================================

Run 39 left one miss in ``papeete_lpm_1200``: hold −3.6 ps at FF on ``scan_in[11]`` into
``g_level[12].u_level.result_base_d[9]``, the first register of chain 11. This run repairs run 39's routed database
again with a changed post-route repair and signs the result off. The flow's inputs are unchanged, so the flow stages
of run 39 stand; its routed database (``base/6_final.odb``) and the parasitics that sign-off extracted from it were
reused (``make postroute-repair GRADE=1200 REPAIR_EXTRACT=0`` in the main checkout, eight threads).

Cause
-----

Run 39's repair session read the path at +7.6 ps with sign-off's parasitics, under the 9 ps margin, and
``repair_timing -hold`` left it (RSZ-0064). Sign-off read the same routed database at +4.1 ps, 3.5 ps less than the
session. The cell tier's incremental routing of six delay cells elsewhere then changed 256 nets, and sign-off read
−3.6 ps on the result. The path is the port, the input buffer ``scan_in_buffer_11`` (``BUFx2``, RVT, driving 14 fF of
wire) and the register's SI pin; there is no cell on it that a threshold-voltage swap could slow, and its setup slack
is about 200 ps.

Change
------

``flow/scripts/postroute_repair.tcl``: after ``repair_timing -hold``, each endpoint still under the hold margin gets a
delay cell made directly in the database at its pin, in front of it. The cell grows from ``HB1xp67`` to ``HB4xp67``
(RVT), and up to three cells are chained, until the endpoint reads ``REPAIR_DELAY_TARGET`` (20 ps at the grade, set in
``mk/postroute.mk``), while the endpoint keeps 30 ps of setup at every corner. The target lies above the 9 ps margin
by the two amounts above. The cells are legalized and routed by the same incremental routing as the others. The
1.06 GHz grade does not add cells after routing, so its repair is unchanged.

Result
------

The repair session::

    Repair: 148 threshold-voltage swaps
    Repair fast hold: worst slack 3.3 ps, total negative slack 0.0 ps
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 6 hold buffers.
    Repair delay cells: 1 endpoints under the margin after repair_timing
    Repair delay cells: g_level[12].u_level.result_base_d[9]$_DFF_P_/SI hold 7.6 -> 22.9 ps, setup 190.4 -> 119.6 ps,
      cells {HB4xp67_ASAP7_75t_R}; it reached the target
    Incremental route: 8 cells new or resized, 0 moved by the edits, 0 removed
    Incremental route: 16 nets with changed or moved pins, 8 of them lose their wires, 33362 keep theirs
    Incremental route: detailed route pass 1, 16 nets without wires, 1189 s
    Incremental route: 257 nets routed anew or changed by detailed routing, 0 violations left

The swaps, the six hold buffers and the slew buffer are those of run 39. The second pass, with parasitics extracted
from the cell tier's database, found 0 endpoints under the margin and wrote it unchanged. Both passes, the final
report and the GDS took 34 minutes.

Sign-off of the final database (``make signoff-checks GRADE=1200``, six cores) passed every item and every own check
but failed ``slack`` and ``goals`` on the two rows of ``signoff/pending`` that run 39 had left, because nothing failed
under them any more::

    fail pending/hold/*: nothing fails under the pending row papeete_lpm_1200:slack:hold/*: remove the row
    fail pending/hold_slack_ns: nothing fails under the pending row papeete_lpm_1200:goals:hold_slack_ns: remove the row

With the rows removed, ``make signoff-run GRADE=1200`` on the same database::

    PASS  frozen       7 of 7 items passed, 87 s
    PASS  equiv        6 of 6 items passed, 145 s
    PASS  electrical   13 of 13 items passed, 271 s
    PASS  slack        36 of 36 items passed, 274 s
    PASS  clocks       16 of 16 items passed, 539 s
    PASS  ir           2 of 2 items passed, 724 s
    PASS  drc          3 of 3 items passed, 1652 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_result_latency_cycles=53 bench_lost_lookup_slots=0 bench_least_bank_reads=3669 synth_cells=27958
             die_area_um2=58342 core_area_um2=56256 cell_area_um2=5470.8 wire_length_um=2.0614e+05 power_mw=154.36
             period_ns=0.833 setup_slack_ns=0.044396 hold_slack_ns=0.009032 timed_endpoints=42667 exceptions=11
             excepted_endpoints=8079 max_delays_ns=0.833
    SIGNOFF PASS papeete_lpm_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Hold is +9.0 ps at FF (``g_level[0].u_level.slot_out[72]``, data from the payload register of the same level), and
the path from ``scan_in[11]`` reads +49.7 ps at FF and +98.5 ps of setup at SS: the session counted the delay cell
without its wires, which add the rest.

The own checks, from the same database: floorplan placed and final (52.7% of the L, notch empty, 0 of 382 pins off
their edge), SLVT 3,057 of 32,944 cells (9.3%), scan shift through all 17 chains with 0 mismatches, the four-state
reset run (5 control outputs known for 500 core and 100 ring cycles), and ``make pins-selftest``. Each self-test failed
on its broken input: the floorplan check on its bad copy, the SLVT share on a 5% bar, chain 3 with SI tied low and
chain 16 with SE tied low, the four-state run with the reset of ``u_ingress.issue`` cut, and ``frozen`` on
``lk_valid`` moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 41 (833 ps)
     - Run 39 (833 ps)
     - Run 37 (943 ps, release 1.1)
   * - Setup at SS, TT, FF (func)
     - +44.4, +159.0, +195.0 ps
     - +44.4, +159.0, +196.0 ps
     - +42.5, +165.8, +218.9 ps
   * - Setup at SS, TT, FF (shift)
     - +744.6, +773.0, +787.9 ps
     - not read
     - +811.7, +840.1, +855.1 ps
   * - Hold at SS, TT, FF (both modes)
     - +14.7, +14.7, +9.0 ps
     - +3.8, −0.04, −3.6 ps
     - +17.3, +10.1, +0.03 ps
   * - Port-register spread of ``core_clk``, SS, TT, FF
     - 29.5, 18.2, 17.1 ps (bar 41.65)
     - 29.5 ps at SS
     - 45.7 ps at SS (bar 47.15)
   * - Mean clock arrival of ``core_clk``, SS, TT, FF
     - 420.3, 311.4, 249.2 ps
     - the same
     - 416.2, 308.3, 246.7 ps
   * - Cell area, placed cells, SLVT
     - 5,470.8 um², 32,944, 9.3%
     - 5,470.6 um², 32,943, 9.3%
     - 5,498.7 um², 33,268, 9.1%
   * - Power at SS, drop VDD and VSS
     - 154.4 mW, 1.14% and 1.30%
     - the same
     - 136.7 mW, 1.10% and 1.15%
   * - Hold buffers after the tree
     - 1,981 (run 39's flow)
     - 1,981
     - 2,311

The layout (spare cells in pink, entry gates in light green, flops in orange, other cells in blue) differs from run
39's by eight cells. The congestion map is run 39's, since global routing is the same database.

.. image:: images/run41_layout.png

Release sign-off
----------------

``signoff run signoff/papeete_lpm_1200.toml --release -j 7`` in the main checkout at f51f120 (the commit of this
record's first part, with ``signoff/pending`` empty and the figures above in ``runs/signoff.csv``), beside the locked
limits, on the same database, from 13:04 to 13:30::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 107 s
    PASS  slack        36 of 36 items passed, 228 s
    PASS  clocks       16 of 16 items passed, 594 s
    PASS  ir           2 of 2 items passed, 954 s
    PASS  drc          3 of 3 items passed, 1547 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS papeete_lpm_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those above.

The hand-off views (``make handoff GRADE=1200 HANDOFF_PARASITICS=build/signoff/papeete_lpm_1200``) were written from
this database and read back: GDS, LEF, netlists, Liberty at SS, TT and FF, SPEF and both modes' SDC, and the
read-back's self-test failed on the physical netlist without one flop, as it must. Clock to output of ``rs_valid`` in
the models: 710.3, 535.2 and 435.8 ps at SS, TT and FF, each corner's model faster than the one before at all 133
outputs. ``make integration-figures GRADE=1200`` gave the figures of the integration notes' grade section.

The flow again in a clean clone
-------------------------------

To see whether the grade's flow repeats, ``make route GRADE=1200`` ran in a clean clone of 065fbbd (whose flow inputs
are run 39's) from an empty build folder, at eight threads, beside the runs above. It was paused while they needed
the cores and stopped at 14:45 in the second iteration of detailed routing, so it gives no routed database. Up to
there it repeated run 39:

* the synthesized netlist and the databases of synthesis, floorplan, placement and the tree are equal to run 39's
  byte for byte;
* after global routing, the route guides are equal byte for byte, and so are the stage's metrics and its log apart
  from run times; the database file itself differs in its bytes, and the SDC written after the tree lists two
  derate lines of the banks in the other order.

What this run did not do: it did not rebuild the flow stages (run 39's stand), and it is no ``make signoff
GRADE=1200`` from an empty build folder.
