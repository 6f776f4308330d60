Run 27b: the poison change in spare cells, routed with every other wire held
============================================================================

``make poison-metal-eco`` of commit 7ad4682 in a clean clone, on a copy of run 26's final database whose spare cells
had their supply pins connected (see run 26's record), with the poison RTL synthesized by ``make poison-synth``.
The first routing session ran as committed in 7ad4682 and named the two held nets that blocked spare pins, but its
release of them inside the same session failed (DRT-0218, a guide that missed a pin of a released net). The second
session was then run by hand with those two nets released, which is what commit 200b218 makes ``make
poison-metal-eco`` do on its own; the splice, the encoding into the database, the final report and the GDS followed as
in the make file. Then ``make poison-metal-signoff SIGNOFF_CORES=6``.

.. image:: images/run27b_poison_metal.png

The picture shows every net whose wire changed (cyan) over the dimmed base layout (``make poison-metal-picture``):
101 new nets and 219 existing ones. No cell was added, moved or resized. Most of the change lies in the streets beside
the level clusters. The few long wires are reset-tree and ``rd_out[51]`` nets that gained a load and were routed
again whole, among them one across the west street to the ring unit.

The change
----------

::

    Poison ECO: 24 core and 2 ring reset nets carry the true reset
    Poison ECO: 123 spare cells used, 318 nets connected or changed
    ECO route: 33475 nets held as special wiring (525476 shapes), 318 nets to route, 5 s
    ECO route: 2 violations after the first pass, 2 held nets released: ['_00270_', '_05635_']
    ECO route: 33473 nets held as special wiring (525420 shapes), 320 nets to route, 6 s
    ECO route: 0 violations, 0 held nets in them: []
    ECO route: done in 1538 s
    ECO apply: wires of 288 nets encoded into .../poison_metal/6_1_fill.odb

Of the 320 routed nets, 32 are tie nets left with their tie cell alone, so they have no wire. The two released nets
are signal nets whose M2 wires covered the outputs of the NOR3 spares that make ``th`` at levels 4 and 11, as in run
27. Each routing session took about 25 minutes at four threads beside run 28's detailed routing at eight.

Sign-off
--------

The whole sign-off run of ``signoff/papeete_lpm_poison.toml`` (``--record``, six threads, 40 minutes) read::

    SIGNOFF FAIL papeete_lpm_poison (not signed off): 26 passed; failed: routing, drc; not applicable: lock,
    antenna, rebuilt, levels, faults, record

- ``frozen`` passed, 9 of 9 items: ``base_layers`` (the same cells in the same places, fill included), ports, pins,
  pin order, outline, clock tree and M8, V8 and M9 unchanged, with no ``except`` list. ``goals`` passed, 8 of 8:
  ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` are 0, and ``nets_rerouted`` is 320 (at
  most 326), the routed set exactly, as the picture's own comparison also finds.
- ``mutants`` passed (29 of 30, 20 of 20 in control logic), power 136.8 mW, IR drop 1.15%.
- ``equiv`` passed: the routed metal-only netlist is equivalent to the resynthesized poison RTL, register by
  register, with the 123 rewired spares standing for the new registers under other names. ``rtl``, ``structure``,
  ``crossings`` (with ``spare_ring_payload_flop`` in the payload's qualified crossing), ``lvs``, ``grid``, ``ir``,
  ``power``, ``electrical``, ``clocks``, ``constrained``, ``exceptions``, ``sdc``, ``macros``, ``bench``,
  ``coverage`` and ``gatesim`` (24 of 24) passed.
- ``slack`` passed at every corner in both modes:

  .. list-table::
     :header-rows: 1
     :widths: 40 30 30

     * - Worst slack, mode func
       - Base (run 26)
       - Poison, metal-only
     * - Setup SS / TT / FF
       - +42.5 / +165.8 / +218.9 ps
       - +39.5 / +165.8 / +219.1 ps
     * - Hold SS / TT / FF
       - +17.3 / +10.1 / +0.03 ps
       - +17.3 / +10.1 / +0.1 ps
     * - Setup, mode shift, SS
       - +811.7 ps
       - +811.7 ps

- ``routing`` and ``drc`` failed: 72 corner-spacing violations (19 on M2, 52 on M3, 1 on M4). Each is between a rerouted net
  and a held one, for example ``_00270_`` and ``net2049`` on M3, or ``_04284_`` and the tie net
  ``spare_level15_low_0`` on M2. The routing session reported 0 violations, so its router does not hold the
  corner-spacing rule against special wiring, which is how the held nets were presented to it. The DRC deck found
  the same rule in its sampled windows (15 ``M2.S.6`` and 50 ``M3.S.6``). Run 26's base has none.

No spare buffer or delay cell was used: setup and hold needed none.

Clock arrival
-------------

``make poison-metal-arrivals`` compared the late arrival at SS at all 7,943 register and bank clock pins, each
revision with its own sign-off parasitics::

    Clock arrivals: 7943 clock pins, 18 of them banks
    Clock arrivals: largest change +0.57 ps at u_ring.counter[0][57]$_SDFF_PP0_/CLK
    Clock arrivals: largest change at a bank +0.35 ps at g_level[15].u_level.u_bank.u_ram/clk
    Clock arrivals: 6608 pins changed by 0.01 ps or more

No clock wire changed, so the small changes come from the extracted capacitance of the clock wires, which the
rerouted signal wires beside them alter.

Next
----

The third attempt has to keep the rerouted wires clear of the held ones by the corner-spacing rule: either present
the held wires to the router in a form whose spacing rules it checks in full, or release the held partner of each
violation that sign-off's routing check reports and route once more, as for the two blocked spare pins. Both misses
stand in ``signoff/pending``.
