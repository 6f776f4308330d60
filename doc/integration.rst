Papeete-LPM integration notes
=============================

Papeete-LPM is hardened flat as ``papeete_lpm``, an L-shaped ASAP7 block whose
northeast quadrant is left free for the packet buffer. It runs two
asynchronous clocks, ``core_clk`` at 943 ps and ``ring_clk`` at 4 ns, has one
reset pin per clock domain and seventeen scan chains, and takes its supply
through straps on M9. Behaviour at the ports and registers is in the interface
note, and the plan of the block in the specification.

The base revision is signed off by run 17 (``SIGNOFF PASS``, every own check
passed). The poison revision, the ECO on that database, is signed off by run
21.
Every figure below names the run that measured it, and a later run replaces
the figure in its table.

Outline and placement
---------------------

The outline is a box with its northeast quadrant cut out. The notch carries
no rows, cells, wires, pins or grid on any layer of the block, so the chip may
place and route in it freely. The core is the same L, set in 2.16 um (eight
rows) from every die edge and from both walls of the notch.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Item
     - Value
     - Source
   * - Bounding box (die)
     - (0, 0) to (275.616, 211.680) um, 1.30:1, 58,342.4 um²
     - runs 11 and 20
   * - Notch, northeast corner
     - (137.808, 105.840) to (275.616, 211.680) um, 14,585.6 um²
     - runs 11 and 20
   * - L area
     - 43,756.8 um², 52.6% used at placement
     - runs 11 and 20
   * - Orientation
     - R0, notch at the northeast. No other orientation has been built or
       checked.
     - flow
   * - Placement grid
     - x and y multiples of 8.64 um
     - derived
   * - Box sizes
     - W = 319 × 0.864 um, H = 98 × 2.16 um
     - floorplan

Every signal pin lies on an M4 or M5 track (offset 0.012 um, pitch 0.048 um
from the block origin), so an origin on the 0.048 um grid keeps the pins on
the chip's tracks. We ask for 8.64 um, the least common multiple of the track
pitches of M2 to M9 (0.036, 0.048, 0.064 and 0.08 um), the site width
(0.054 um) and a pair of rows (0.54 um). On that grid, with the platform's
track offsets at the chip origin, every track, site and rail of the block
continues the chip's own.

The LEF abstract gives the bounding box as its size. The chip's tools must take
the notch as open from the abstract's obstructions, not from its size.

Pins
----

``flow/scripts/pins.tcl`` gives each interface an edge region and nothing
more. The pin placer orders the pins inside a region for wire length, so the
bit order along an edge is not monotonic (``lk_key`` and ``lk_tag`` bits are
interleaved, for example). The chip takes the order from the LEF or the DEF
of the final database, never from the bit index. The poison revision keeps
every pin shape, edge and order of the base revision.

No pin lies on the east edge or on either wall of the notch. Signal pins are
0.024 um wide and 0.084 um deep, set at the die edge, at a pitch of at least
0.096 um (two tracks).
The extents below were read from the final database in run 11 and from the
hand-off LEF of both revisions in run 20, and all three agree.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 6 30 24

   * - Interface
     - Pins
     - Edge
     - Layer
     - Region (``pins.tcl``)
     - Extent on the final database, runs 11 and 20 (both revisions)
   * - Lookup request: ``lk_valid``, ``lk_ready``, ``lk_key``, ``lk_map``,
       ``lk_tag``
     - 84
     - west
     - M4
     - y from the core edge to 1 um below the result banks
     - y 5.676 to 13.644 um
   * - Result: ``rs_*``
     - 58
     - west
     - M4
     - y from 1 um above the result banks to the core edge
     - y 182.412 to 187.884 um
   * - Update command: ``up_*``
     - 98
     - south
     - M5
     - x 2.16 um to 0.3 W
     - x 73.548 to 82.572 um, and the eleven reserved bits
       (``up_cmd[73:64]``, ``up_cmd[92]``) at x 2.220 to 3.180 um
   * - Completion: ``cp_*``
     - 9
     - south
     - M5
     - shared with the update command
     - x 79.020 to 82.668 um
   * - Scan: ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - 35
     - south
     - M5
     - x 0.3 W to W/2 − 4 um
     - ``scan_en`` and ``scan_in`` at x 82.764 to 84.396 um, ``scan_out``
       at x 85.164 to 115.980 um
   * - ``core_clk``, ``core_rst_n``
     - 2
     - south
     - M5
     - x W/2 ± 2 um
     - ``core_clk`` at x 135.948 um, ``core_rst_n`` at 135.852 um
   * - Register ring: ``ring_in_*``, ``ring_out_*``, ``ring_clk``,
       ``ring_rst_n``
     - 96
     - north
     - M5
     - x 2.16 um to W/2 − 2.16 um, west of the notch
     - x 87.084 to 111.276 um, ``ring_clk`` at 106.380 um,
       ``ring_rst_n`` at 104.364 um
   * - Total signal pins
     - 382
     -
     -
     -
     - all on their edges, runs 11 and 20

The reserved command bits are read by no logic. Firmware writes them as zero,
and the chip may tie them low.

Supply
------

The block has one supply net pair, ``VDD`` and ``VSS``, and no power domains.
Its grid is its own on every layer from M1 to M9 inside the L. Signals route on
M2 to M7 only, and M8 and M9 carry the grid alone.

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - Layer
     - Direction
     - Width, pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018, 0.54 per net
     - Rails on the cell rows
   * - M5
     - vertical
     - 0.12, 5.4
     - Core straps, stopped at the bank halo (2 um beside a bank, 1.5 um
       above and below)
   * - M5 over the banks
     - vertical
     - 0.12, 2.7
     - Bank grid, from the banks' M4 supply rails to M6
   * - M6
     - horizontal
     - 0.288, 5.4
     - Straps
   * - M7
     - vertical
     - 0.544, 10.8
     - Sparse straps for the via stacks
   * - M8
     - horizontal
     - 1.6, 10.8
     - Straps
   * - M9
     - vertical
     - 1.6, 21.6 per net
     - Straps, which are the block's supply pins

The supply pins are thirteen M9 straps of each net. ``VSS`` straps are centred
at x = 7.56 + 21.6·k um and ``VDD`` straps 3.2 um east of them. The six pairs
west of x = 136 um run from y = 2.151 to 209.529 um, and the seven pairs east
of it stop at y = 104.84 um, below the notch. No pin reaches a die edge.

The only layer above M9 in the ASAP7 stack is Pad, so the chip grid owns Pad
and V9 over the block and joins the block through V9 onto the M9 pins. Every one
of the 26 pin shapes must be fed, because sign-off's drop analysis takes all of
them as ideal supplies. Over the block the chip may not route signals on any
layer up to M9, and it puts no M8 or M9 shapes there.

The specification's static drop limit is 3% per rail (18.9 mV at 0.63 V, SS),
and it holds from the chip's supply to every cell of the block. The block's
share is what sign-off measured from its pins, and the chip has the rest for
its grid, from its supply to the block's M9 pins.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (sign-off, SS)
     - ``VDD``
     - ``VSS``
     - Run
   * - Static drop inside the block
     - 1.04% (6.53 mV)
     - 1.15% (7.25 mV)
     - run 17
   * - Left for the chip grid to the block's pins
     - 1.96% (12.37 mV)
     - 1.85% (11.65 mV)
     - derived from run 17
   * - Block power, of which the banks
     - 136.3 mW, 112.0 mW
     -
     - run 17
   * - Block current at 0.63 V
     - 216.3 mA
     -
     - derived from run 17

Power and drop are estimates (see Estimates). The grid was sized for the
specification's 83 mW, and it met the limit at the larger figure that
sign-off reads.

Clocks
------

``core_clk`` enters on the south edge near W/2 and ``ring_clk`` on the north
edge. The two are asynchronous. Their only paths to each other are the
request, acknowledge and payload of the ring unit's handshake, which are
bounded to 900 ps and have no hold check.

.. list-table::
   :header-rows: 1
   :widths: 18 20 20 42

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Uncertainty, setup and hold
   * - ``core_clk``
     - 943 ps
     - 10 ns
     - 28 ps, 8 ps
   * - ``ring_clk``
     - 4 ns
     - 10 ns
     - 120 ps, 8 ps

Both clocks need a propagated tree on the chip up to the block's clock pins,
and the block's own tree takes them from there. The table gives the insertion
delay from each clock pin to the block's registers. We measured it read-only
on run 17's final database, one session per corner, with sign-off's Liberty
files, sign-off's extracted SPEF of that database and the constraints of mode
``func`` as sign-off reads them. Each register's latency is taken midway
between its early and late arrival, as sign-off does, and the early minimum and
late maximum include the 5% derates. Latencies are the same in mode
``shift``. The BUFx2 driver that the constraints put on each clock pin shapes
its slew, and its own delay is not part of the figures.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 10 10 10 10 16

   * - Clock pin to
     - Corner
     - Early min (ps)
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Late max (ps)
     - Run
   * - ``core_clk``, 7,570 registers
     - SS
     - 356.8
     - 383.9
     - 433.5
     - 457.9
     - 490.5
     - run 17
   * -
     - TT
     - 266.9
     - 286.8
     - 321.2
     - 337.0
     - 360.3
     - run 17
   * -
     - FF
     - 215.9
     - 231.7
     - 257.1
     - 268.1
     - 286.0
     - run 17
   * - ``ring_clk``, 311 registers
     - SS
     - 135.5
     - 148.4
     - 175.8
     - 189.4
     - 206.0
     - run 17
   * -
     - TT
     - 98.1
     - 106.9
     - 127.5
     - 138.0
     - 149.5
     - run 17
   * -
     - FF
     - 77.1
     - 83.6
     - 100.5
     - 109.4
     - 118.1
     - run 17
   * - ``core_clk``, 18 bank clock pins
     - SS
     -
     - 360.5
     -
     - 407.1
     -
     - run 17
   * -
     - TT
     -
     - 270.8
     -
     - 303.2
     -
     - run 17
   * -
     - FF
     -
     - 219.6
     -
     - 244.5
     -
     - run 17

The bank clock pins are early on purpose (see the specification, Clock tree).

Every port budget counts from the mean arrival. The constraints set each
input and output delay with ``at_mean_arrival``, which makes the clock pin of
the register nearest the mean latency of its clock the reference. An input
delay of 425 ps on ``lk_key`` therefore means that the data arrives 425 ps
after the clock edge reaches that register, which is the mean in the table.
The chip's clock tree must bring the edge to its own registers on these
interfaces at the same time, that is, the latency of the chip's sinks must
equal its latency to the block's clock pin plus the mean above at each
corner. Any difference comes off the budget. For an input, a chip sink later
than the mean costs setup and an earlier one costs hold, and for an output it
is the other way round.

The port registers lie close to the mean, so the reference stands for all of
them. Sign-off bounds their distance from the mean at 5% of the period of
each clock.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Port registers, furthest from the mean (sign-off)
     - Registers
     - SS
     - Run
   * - ``core_clk`` (at most 47.15 ps)
     - 271
     - 25.1 ps
     - run 17
   * - ``ring_clk`` (at most 200 ps)
     - 96
     - 27.4 ps
     - run 17

The least hold slack inside the block is 5.0 ps at FF (run 17). Flat timing at
the chip, with the chip's own clock tree and crosstalk around the block, can
read a few picoseconds less, so we advise timing the block flat with its SPEF
at the chip's hold sign-off rather than only through the Liberty model.

Port budgets
------------

The budgets are the external delays that the chip may take before an input
and after an output, counted from the mean arrival of the port's clock. The
minimum is 0 ps on every port, so the chip must hold each input until the
clock edge has reached the block's mean register, and may change it from
then on. Every input is driven by a BUFx2_ASAP7_75t_R and every output sees
4.0 fF. Cells and nets carry a derate of 5% early and late, and the bank
cells 10%.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 16 16 16

   * - Ports
     - Dir
     - Clock
     - ``func``, max (ps)
     - Left inside the block at SS, derived (ps)
     - ``shift``, max (ps)
   * - ``lk_valid``, ``lk_key``, ``lk_map``, ``lk_tag``
     - in
     - ``core_clk``
     - 425
     - 490
     - 4,000
   * - ``lk_ready``
     - out
     - ``core_clk``
     - 425
     - 490
     - 4,000
   * - ``rs_*``
     - out
     - ``core_clk``
     - 380
     - 535
     - 4,000
   * - ``up_valid``, ``up_cmd``
     - in
     - ``core_clk``
     - 470
     - 445
     - 4,000
   * - ``up_ready``, ``cp_valid``, ``cp_epoch``
     - out
     - ``core_clk``
     - 470
     - 445
     - 4,000
   * - ``ring_in_*``
     - in
     - ``ring_clk``
     - 1,800
     - 2,080
     - 4,000
   * - ``ring_out_*``
     - out
     - ``ring_clk``
     - 1,800
     - 2,080
     - 4,000
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - ``core_clk``
     - 470
     -
     - 4,000
   * - ``scan_in[16]``, ``scan_out[16]``
     - in, out
     - ``ring_clk``
     - 470
     -
     - 4,000
   * - ``scan_en``
     - in
     - both
     - held low
     -
     - 4,000 against each clock
   * - ``core_rst_n``, ``ring_rst_n``
     - in
     - none
     - 900 from the pin to the first synchronizer stage, no hold
     -
     - the same

The time left inside the block is the period less the budget and the setup
uncertainty (see the specification, Timing budget). Sign-off's worst setup
slack in run 17 was +43.8 ps at SS, on ``lk_valid`` into a clock gate's
enable.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and may change at any time
with respect to either clock. No chip-side synchronizer is needed. Each pin
reaches only the first flop of a two-flop synchronizer in its own domain.
ASAP7 scan flops have no asynchronous reset, so assertion is synchronized as
well as release. The domain enters reset at the second rising edge of its
clock after the pin falls and leaves it at the second rising edge after the
pin rises. Both clocks must run during a reset. The chip's reset nets carry
only the 900 ps bound above.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Pin
     - Minimum low time
     - Reset alone
   * - ``core_rst_n``
     - 4 ``ring_clk`` plus 4 ``core_clk`` periods (21 ``core_clk`` cycles
       in ``func``, 80 ns in ``shift``)
     - Lookups and commits in flight are dropped, the roots and the update
       queue clear and the epoch restarts at zero. The banks keep their
       contents. The ring runs on, and core events not yet sent are dropped.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` periods (16 ns in ``func``, 40 ns in ``shift``)
     - The ring drops flits and clears ``STATUS``, the counters and
       ``SCRATCH``. The core runs on, and its events wait for the next
       transfer.

The full rules, including the cases in which either outcome is allowed, are in
the interface note, section Resets.

Scan
----

The scan flops are ASAP7 SDFH cells, and every clock gate has its test enable
on ``scan_en``. Chains 0 to 15 hold the ``core_clk`` flops by location, in the
order of the node banks, and chain 16 holds the ``ring_clk`` flops. The banks
are not in any chain.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 24 18

   * - Chains
     - Clock
     - Flops each
     - ``scan_out`` against ``scan_in``
     - Run
   * - 0 to 6, 8 to 14
     - ``core_clk``
     - 473
     - inverted
     - runs 11 and 20
   * - 7, 15
     - ``core_clk``
     - 474
     - not inverted
     - runs 11 and 20
   * - 16
     - ``ring_clk``
     - 311
     - inverted
     - runs 11 and 20
   * - All seventeen
     -
     - 7,881 in all
     -
     - runs 11 and 20

The poison revision adds its 22 flops to these chains, each ahead of an
existing flop of its own clock domain, so the chains grow as follows (run
21, the same database as run 20's).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 24 18

   * - Chains
     - Clock
     - Flops each
     - ``scan_out`` against ``scan_in``
     - Run
   * - 1, 3, 5, 8, 10, 12
     - ``core_clk``
     - 473
     - inverted
     - run 21
   * - 0
     - ``core_clk``
     - 474
     - not inverted
     - run 21
   * - 2, 4, 6, 9, 11, 13, 15
     - ``core_clk``
     - 475
     - inverted
     - run 21
   * - 7
     - ``core_clk``
     - 476
     - not inverted
     - run 21
   * - 14
     - ``core_clk``
     - 478
     - not inverted
     - run 21
   * - 16
     - ``ring_clk``
     - 312
     - not inverted
     - run 21
   * - All seventeen
     -
     - 7,903 in all
     -
     - run 21

The SDFH has only a QN output, and each flop's scan input takes the QN of the
flop before it. Every flop of a chain therefore holds the complement of its
neighbour's bit, and a chain with an odd number of flops inverts end to end.
No inverter or buffer on a shift path adds an inversion. Patterns must be
generated from the final netlist, which gives each flop's polarity.

The tester must:

- hold ``scan_en`` high and run both clocks at 100 MHz (mode ``shift``), with
  474 shift cycles to load the longest chain of the base revision and 478
  for the poison revision (runs 20 and 21);
- change ``scan_en`` only while both clocks meet its budget of 0 to 4 ns after
  the mean arrival. With both clocks in phase at the block's pins, the window
  opens at the latest mean arrival, that of ``core_clk`` at SS, and closes
  4 ns after the earliest, that of ``ring_clk`` at FF. From sign-off's mean
  arrivals this is 434 to 4,100 ps after the common rising edge for release
  1.0 (run 20, the database of run 17: 433.5 and 100.5 ps), and 417 to
  4,101 ps on the spare-cell base database of run 26 (416.2 and 101.0 ps);
- keep ``scan_en`` low in functional operation, where sign-off holds it at
  zero and does not time it at 943 ps;
- drive both clocks in phase from one source in mode ``shift``. The
  constraints of that mode (from c3f3393) time the paths between the clocks
  for setup as synchronous at 10 ns, and not for hold, because the ring
  registers are clocked about 250 ps ahead of the core ones (run 12);
- capture at 100 MHz. Mode ``shift`` times capture at the test clock, and
  at-speed capture is not timed. Captures across the ring unit's crossing
  land in synchronizers and must be masked unless the clocks are pulsed one
  at a time.

The shift through all seventeen chains of the final netlist passed in runs 11
and 20 (730 cycles, none of the 4,529 checked bits wrong), and for the poison
revision in runs 20 and 21 (734 cycles, none of 4,575 bits wrong). That simulation held both
resets low and ran ``ring_clk`` 2 ns behind ``core_clk``.

Run 11 missed hold on two scan inputs against the 0 ps minimum, by 5.8 ps at
SS and 2.5 ps at TT and FF (``scan_in[4]`` and ``scan_in[13]``), because the
first flop of each of those chains is clocked 30 ps or more after the mean
arrival. The flow now repairs the scan inputs with 25 ps of extra margin, and
run 12 has +46.9 ps at SS, +36.6 at TT and +22.1 at FF on them, so the chip
may change every ``scan_in`` at the mean arrival.

Revisions
---------

The block ships in two revisions, base and poison, with their own views. The
poison revision is a functional ECO of the base revision's final database
that keeps the ports, pin shapes, pin order, outline, clock tree and the grid
on M8 and M9. A chip floorplan made for one takes the other, but its timing
must be closed against the Liberty of the revision that it instantiates.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Base
     - Poison
   * - Ports, latency, reset lengths
     - as in the interface note
     - the same
   * - Node bit 51
     - ignored
     - poison: a lookup that reads a node with bit 51 set in its corrected
       word fails as if the word were uncorrectable
   * - ``STATUS[4]``
     - reads zero, ignores writes
     - set by a poisoned read, cleared by a W1C, at the same ring edge as
       ``STATUS[1]`` and ``NODE_FAILED``
   * - Flops
     - 7,881 (run 17)
     - 7,903 (run 21): 22 more, 21 on ``core_clk`` and 1 on ``ring_clk``,
       each in a chain of its own clock domain
   * - Scan chains
     - 16 of 473 or 474 flops on ``core_clk``, 311 on ``ring_clk``
     - 16 of 473 to 478 flops on ``core_clk``, 312 on ``ring_clk``; 734
       shift cycles (run 21)
   * - Setup, func, SS / TT / FF
     - +43.8 / +180.0 / +245.2 ps (run 17)
     - +37.2 / +179.7 / +247.1 ps (run 21)
   * - Hold, SS / TT / FF
     - +11.3 / +9.3 / +5.0 ps (run 17)
     - +12.4 / +9.5 / +4.4 ps (run 21)
   * - Port registers from the mean, ``core_clk`` at SS
     - 25.1 ps (run 17)
     - 25.6 ps (run 21)
   * - Power, static drop VDD / VSS
     - 136.3 mW, 1.04% / 1.15% (run 17)
     - 136.5 mW, 1.04% / 1.15% (run 21)
   * - Views
     - ``build/handoff/base/``
     - ``build/handoff/poison/``

Sign-off's mean clock arrival at SS is 433.5 ps for ``core_clk`` and 175.8 ps
for ``ring_clk`` in the base revision (run 22), and 433.9 and 176.6 ps in the
poison revision (run 21), so a chip clock tree balanced to one serves the other
within 1 ps. The hold margin of the poison revision at FF
is 0.6 ps smaller, and the advice on flat timing above applies to it as well.

Firmware runs unchanged on both revisions, and no register names the
revision. With the poison revision it must:

- set bit 51 in a node when it frees it, by a node write, once the epoch of
  the commit that replaced the node has returned;
- write a freed node with bit 51 clear before it links the node again by a node
  or root commit;
- keep the reserved bits [56:52] zero in poisoned nodes too;
- clear ``STATUS[4]`` by writing back only the bit 4 that it read as set;
- read ``STATUS[1]`` set with ``STATUS[4]`` clear as a double error. While bit
  4 is set, ``NODE_FAILED`` and ``STATUS[1]`` may include poisoned reads.

The rules are those of the interface note, section Poison revision.

Estimates
---------

The fakeram banks have Liberty views at the typical corner only, so the block's
timing carries 10% derates on the banks instead of 5%. These figures rest on
those views and are estimates:

- timing of every path that starts or ends at a bank, at every corner,
  including the bank clock pins' early offset and the banks' minimum period;
- the block's power and the banks' share of it;
- static drop, and with it the chip's share in Supply.

The pin positions and the port budgets do not depend on the bank views.

Hand-off views
--------------

``make handoff`` writes the views of a revision's final database into
``build/handoff/<revision>/``, for ``base`` and ``poison``, and reads each
view back. The views are not committed. ``make signoff`` builds both.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Notes
   * - GDS
     - The final GDS of the revision
   * - LEF
     - Abstract with the signal pins, the ``VDD`` and ``VSS`` pins on M9 and
       the obstructions
   * - Liberty at SS, TT and FF
     - Mode ``func``. Each corner is written by ``write_timing_model`` in a
       session that has only that corner loaded, because with several corners
       loaded every view takes the slow corner's clock-to-output. The session
       reads the constraints without ``set_driving_cell``, which the model
       would otherwise count into every arc from the clock pin.
   * - Netlist
     - Verilog of the final database, with and without the physical cells
       (tap, fill and decap)
   * - SPEF at SS, TT and FF
     - Sign-off's own extraction. ASAP7 has one set of RC rules, so the three
       are the same extraction (byte for byte in runs 11 and 20).
   * - SDC, modes ``func`` and ``shift``
     - The constraints as sign-off reads them
