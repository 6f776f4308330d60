Run 18: first trial of the poison ECO on run 11's database
=========================================================

``make poison-synth`` and ``make poison-eco NUM_CORES=4`` in a clone of the commit before 4b96cdf, on run 11's final
database (the base revision of the time, before the scan-input margin and the stitching by clock branch), with the
ECO script of 4b96cdf and an early copy of ``flow/scripts/incremental_route.tcl`` that did not yet turn the clock
tree's double-spacing rule off while routing. It decides how the ECO's logic is built and shows what its routing
still costs. No layout picture was made, because the route did not finish.

Logic
-----

The script finds each changed register by its RTL name and builds its new next state from its old D net and the
poison terms, with the synchronous reset taken from the nearest net of the reset buffer tree. It adds 237 cells and
removes none: 22 scan flops and 215 gates (19 NOR3, 16 XOR2, 21 NOR2, 16 OAI21, 33 AO21 and others), and 129
registers get a new next state. Flat synthesis of the changed RTL adds 89 cells; the layout needs more because it
keeps no internal net such as ``read_good`` to tap, so every changed register gets its own gate. Each new flop hangs
on the clock leaf of an existing register beside it, for example::

    Poison ECO: g_level[0].u_level.poison_c on clknet_3_4__leaf_g_level\[0\].u_level.u_gate_c_word.gated_clock,
      ahead of g_level[0].u_level.result_base_c[10] in its scan chain
    Poison ECO: u_ring.status[4] on clknet_leaf_18_u_ring.register_clock, ahead of u_ring.status[3] in its scan chain

On the edit without legalization or routing (``make poison-logic``), ``signoff`` equivalence against the synthesized
changed RTL passed (7,903 of 7,903 registers, 116 outputs). A copy of the edit with ``hit`` set without the
double-error term failed it on the 16 ``slot_out[103]`` registers. On the legalized edit before detailed routing,
``frozen`` passed (237 cells added, 0 removed, 0 resized, 0 start cells moved, 340 nets rerouted), as did
``equiv``, ``crossings``, ``structure``, ``size``, the floorplan check, the SLVT share (7.8%) and the shift through
all 17 chains (7,903 flops).

Routing
-------

Legalization moved 235 of the 237 new cells, by at most 9.6 um, with every start cell locked. 577 nets had changed
pins, and 340 of them lost their wires::

    Incremental route: 577 nets with changed or moved pins, 340 of them lose their wires, 34641 keep theirs
    [INFO DRT-0199]   Number of violations = 2197.

The first detailed-routing pass took 52 minutes at four threads and left 2,197 violations, 292 of them metal spacing
on M1 and 543 on M2. The repair step after it had reached 1,690 at 30% when the run was stopped with its session;
it had not converged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13 (11 delay cells, library of 8f0e5b0)
     - Run 18 (poison ECO, early library)
   * - cells added, nets that lost their wires
     - 11, 11
     - 237, 340
   * - violations after the first pass
     - 37
     - 2,197 (M1 292 and M2 543 metal spacing)
   * - first pass, four threads
     - 19 min
     - 52 min

The M1 and M2 spacing markers match the ones that the clock tree's double-spacing rule raised all over the die in
runs 10 and 13a (about 290 and 510), which the library of 8f0e5b0 avoids by turning that rule off while it routes.
The next trial uses that library. The 340 rerouted nets are the other cost: a net that gains a pin, such as a reset
tree net or a syndrome flop's QN, loses all its wires. Fewer new pins on long existing nets (one tap of the reset
for each level, shared by that level's new gates) would cut them; this was not tried.

Not run: detailed routing to the end, the final report and GDS, and the whole sign-off of the poison revision
(timing, DRC, LVS, power, IR, gate-level runs, mutants and coverage on the netlist).

Run 19: the same ECO on run 12's database with the current routing library
--------------------------------------------------------------------------

``make poison-src poison-synth poison-eco NUM_CORES=4`` in a clone of e1d1f66, on run 12's final database (the base
revision before the stitching by clock branch), with the library of 8f0e5b0. The edit was the same (237 cells, 129
new next states, 235 cells moved by at most 9.6 um, 340 nets without their wires), and the router kept the
double-spacing rule off on the 240 clock nets that kept their wires::

    Incremental route: non-default rules off on 240 nets that keep their wires
    [INFO DRT-0199]   Number of violations = 1383.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 19
   * - first pass, four threads
     - 52 min
     - 22 min
   * - violations after it
     - 2,197
     - 1,383
   * - of them metal spacing on M1 / M2
     - 292 / 543
     - 0 / 23
   * - shorts on M2 / M3
     - 267 / 203
     - 257 / 214

The repair steps after the first pass then converged::

    Incremental route: pass 1 step incremental, 1383 violations, 1319 s
    Incremental route: pass 1 step 1, 513 violations, 2314 s
    Incremental route: pass 1 step 2, 23 violations, 250 s
    Incremental route: pass 1 step 3, 2 violations, 6 s
    Incremental route: pass 1 step 4, 0 violations, 109 s
    Incremental route: 1436 nets routed anew or changed by detailed routing, 0 violations left

Detailed routing took 76 minutes at four threads, the whole ECO stage with synthesis, final report and GDS 83.
``signoff run signoff/papeete_lpm_poison.toml --only frozen,equiv,routing,slack,goals,placement,clocks`` on the
result (its ``[frozen]`` start is run 12's final database here) passed placement, slack (36 of 36), frozen (0 changes
to ports, pins, pin order, outline, clock tree beyond the 22 listed flops, M8, V8 and M9), equiv (6 of 6), clocks
and routing. ``goals`` failed only because this partial run measured no bench figures; ``cells_moved`` passed at 0
of at most 300. The shift through all 17 chains of its netlist passed (7,903 flops, 734 shift cycles).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12 (base)
     - Run 19 (poison ECO on it)
   * - setup, mode func, SS / TT / FF
     - +51.1 / +151.2 / +184.0 ps
     - +27.2 / +151.7 / +184.8 ps
   * - hold, mode func, SS / TT / FF
     - +9.2 / +6.5 / +4.0 ps
     - +9.6 / +7.0 / +3.8 ps
   * - cells added / removed / resized / moved
     -
     - 237 / 0 / 0 / 0
   * - nets rerouted (sign-off's count)
     -
     - 1,539
   * - cell area
     - 5,597.4 um²
     - 5,630.3 um²

Not run on it: the rest of the sign-off (bench, gate-level runs, coverage, mutants on the netlist, DRC, LVS, power,
IR drop, crossings, electrical, constraints), the four-state run and a picture of the changed area. The signed-off
base database is run 17's, which differs from run 12's in its scan stitching, so the ECO must run again on it.
