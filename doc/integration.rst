Papeete-LPM integration notes
=============================

Papeete-LPM is hardened flat as ``papeete_lpm``, an L-shaped ASAP7 block whose
northeast quadrant is left free for the packet buffer. It runs two
asynchronous clocks, ``core_clk`` at 943 ps and ``ring_clk`` at 4 ns, has one
reset pin per clock domain and seventeen scan chains, and takes its supply
through straps on M9. Behaviour at the ports and registers is in the interface
note, and the plan of the block in the specification.

These notes are for release 1.3. It changes the RTL (the 32-bit event
counts of the interface note, Events from the core) and keeps the ports,
pins, outline and supply grid of release 1.1, which sign-off's ``frozen``
check compares with the pin file written from release 1.1's final base
database. The figures of the 1.06 GHz grade are release 1.3's, from run 48
and the release sign-offs of runs 51 and 52. The section Speed grade 1.2 GHz
gives the figures of the 1.2 GHz grade's release 1.3, from run 53 and the
release sign-offs of runs 54 and 55.

The base revision carries 361 spare cells in 19 clusters, among them 44 scan
flops that are stitched into the chains, and keeps 185 tap nets and 128 entry
gates for changes in metal (run 48, see the specification, Spare cells and
metal-only changes). The poison revision is a metal-only change on the base
revision's final database: it has the same cells in the same places, and only
the nets whose pins change are routed again. Its outline, pins, scan chains
and clock tree are therefore those of the base revision.

Both revisions were built by run 48, a ``make signoff`` of f4f7f24 in a clean
clone from an empty build folder. Its own sign-off of each revision passed
every check that applies except ``crossings`` (27 passed), because the
configuration did not yet list the payload's new error flags. With the
corrected configuration, the release sign-offs of run 48's final databases
passed every one of the 30 checks that apply, run 51 for the base revision
and run 52 for the poison revision, and read the same timing, clock, power
and drop figures. All of these sign-offs ran on the final databases as built,
``grid`` and ``ir`` included. Every figure below names the run that measured
it, and ``make integration-figures`` regenerates the measured ones from a
final database and its sign-off folder.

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
     - run 48
   * - Notch, northeast corner
     - (137.808, 105.840) to (275.616, 211.680) um, 14,585.6 um²,
       placement blockage and obstructions on M1 to M9
     - run 48
   * - L area
     - 43,756.8 um², 53.5% used at placement (own floorplan check, run 48,
       on the placement that both revisions share)
     - run 48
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

The pins are those of release 1.1. The flow places every pin from the pin
file written from release 1.1's final base database, and sign-off's
``frozen`` check found no change to the ports, pins and pin order in run 48.
Release 1.1's pin placement gave each interface an edge region and nothing
more, and ordered the pins inside a region for wire length, so the bit order
along an edge is not monotonic (``lk_key`` and ``lk_tag`` bits are
interleaved, for example). The chip takes the order from the LEF or the DEF
of the final database, never from the bit index. The poison revision keeps
every pin shape, edge and order of the base revision.

No pin lies on the east edge or on either wall of the notch. Signal pins are
0.024 um wide and 0.084 um deep, set at the die edge, at a pitch of at least
0.096 um (two tracks).
The extents below were read from the final databases of both revisions of
run 48, and the two agree. They equal release 1.1's (run 29), so a chip
floorplan made for release 1.1 or 1.2 takes release 1.3 as it is. The scan
and register-ring pins and the top of the update pins lie elsewhere than in
release 1.0 (run 20), so a chip floorplan made for release 1.0 must take the
new positions.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 6 30 24

   * - Interface
     - Pins
     - Edge
     - Layer
     - Region (release 1.1)
     - Extent on the final database, run 48 (both revisions)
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
     - x 73.548 to 82.476 um, and the eleven reserved bits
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
     - ``scan_en`` and ``scan_in`` at x 83.148 to 85.644 um, ``scan_out``
       at x 82.764 to 89.868 um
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
     - x 93.132 to 115.020 um, ``ring_clk`` at 111.276 um,
       ``ring_rst_n`` at 111.756 um
   * - Total signal pins
     - 382
     -
     -
     -
     - all on their edges (142 on the west, 144 on the south and 96 on the
       north edge), run 48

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
of it stop at y = 104.84 um, below the notch (run 48, both revisions). No
pin reaches a die edge. Sign-off's ``frozen`` check found no change to M8, V8
and M9 against release 1.1 in run 48.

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
   * - Static drop inside the block, base
     - 1.02% (6.43 mV)
     - 1.15% (7.25 mV)
     - run 48
   * - Static drop inside the block, poison
     - 1.02% (6.44 mV)
     - 1.15% (7.26 mV)
     - run 48
   * - Left for the chip grid to the block's pins
     - 1.98% (12.47 mV)
     - 1.85% (11.65 mV)
     - derived from run 48 (poison)
   * - Block power, of which the banks
     - 136.4 mW, 112.0 mW (base), 136.5 mW, 112.0 mW (poison)
     -
     - run 48
   * - Block current at 0.63 V
     - 216.6 mA
     -
     - derived from run 48

Power and drop are estimates (see Estimates). The grid was sized for the
specification's 83 mW, and it met the limit at the larger figure that
sign-off reads. The flow joins the spare cells' supply pins to the grid
itself, so the figures are those of run 48's own sign-off of each final
database, which passed ``grid`` and ``ir`` in both revisions. The release
sign-offs of runs 51 and 52 read the same figures.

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
delay from each clock pin to the base revision's registers, the 44 spare
flops included. ``make integration-figures`` measured it read-only on run
48's final databases, one session per corner, with sign-off's Liberty files,
sign-off's extracted SPEF of each database and sign-off's constraints of mode
``func`` at that corner. These were taken from the release sign-offs (runs 51
and 52), whose SPEF equals that of run 48's own sign-off. Each register's
latency is taken midway between its early and late arrival, as sign-off does,
so the means equal sign-off's mean arrivals, and the early minimum and late
maximum include the 5% derates. Sign-off's mean arrivals are the same in mode
``shift``. The BUFx2 driver that the constraints put on each clock pin shapes
its slew, and its own delay is not part of the figures. In the poison
revision (run 48) no clock wire changed (sign-off's ``frozen`` check), no
clock pin's arrival at SS moved by more than 3.25 ps (0.05 ps at a bank clock
pin), and every figure of the table is within 0.7 ps of the base's.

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
   * - ``core_clk``, 7,860 registers
     - SS
     - 329.1
     - 354.8
     - 386.7
     - 412.5
     - 442.1
     - run 48
   * -
     - TT
     - 247.0
     - 266.0
     - 286.5
     - 304.7
     - 326.6
     - run 48
   * -
     - FF
     - 198.0
     - 212.1
     - 229.8
     - 248.6
     - 266.2
     - run 48
   * - ``ring_clk``, 313 registers
     - SS
     - 139.4
     - 152.4
     - 186.0
     - 201.9
     - 219.2
     - run 48
   * -
     - TT
     - 100.4
     - 109.1
     - 134.2
     - 146.6
     - 158.6
     - run 48
   * -
     - FF
     - 78.5
     - 85.1
     - 105.4
     - 116.0
     - 125.1
     - run 48
   * - ``core_clk``, 18 bank clock pins
     - SS
     - 310.5
     - 332.0
     - 349.1
     - 405.1
     - 429.8
     - run 48
   * -
     - TT
     - 229.4
     - 245.2
     - 258.3
     - 296.3
     - 314.2
     - run 48
   * -
     - FF
     - 183.8
     - 196.3
     - 206.8
     - 233.9
     - 247.8
     - run 48

The bank clock pins are early on purpose (see the specification, Clock tree).
The mean ``core_clk`` arrival at SS is 29.5 ps earlier than in release 1.1
(416.2 ps, run 29) and the mean ``ring_clk`` arrival 8.9 ps later (177.1 ps).
A chip clock tree balanced to release 1.1's means must be balanced to these,
or the difference comes off the port budgets (below).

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
     - 26.2 ps
     - run 48
   * - ``ring_clk`` (at most 200 ps)
     - 97
     - 33.6 ps
     - run 48

The furthest ``core_clk`` port register, ``u_result.epoch_r[3]``, is clocked
26.2 ps before the mean at SS in run 48, 20.9 ps inside sign-off's bound, and
26.3 ps before it in the poison revision. In release 1.1 the furthest was
45.7 ps from the mean (run 29).

The least hold slack inside the block is +3.8 ps at FF in both revisions
(run 48), from ``u_result.word_t[35]`` into ``wd_in[35]`` of result bank 1,
against +0.03 ps on bit 17 of the same path in release 1.1 (run 29). Flat
timing at the chip, with the chip's own clock tree and crosstalk around the
block, can read a few picoseconds less, so the block must be timed flat with
its SPEF at the chip's hold sign-off rather than only through the Liberty
model. That path keeps only 3.8 ps for it in run 48.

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
slack at SS was +63.7 ps in the base revision of run 48, from ``up_valid``
into the enable of the update unit's command clock gate, and +44.8 ps in the
poison revision, from the core reset synchronizer into
``u_ring.accumulator[0][93]``.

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
       transfer however long the reset lasts, each counted once.

The full rules, including the cases in which either outcome is allowed, are in
the interface note, section Resets.

Scan
----

The scan flops are ASAP7 SDFH cells, and every clock gate has its test enable
on ``scan_en``. Chains 0 to 15 hold the ``core_clk`` flops by location, in the
order of the node banks, and chain 16 holds the ``ring_clk`` flops. The banks
are not in any chain. The 44 spare flops are stitched into the chain of their
clock branch like any other flop, with D tied low in the base revision. The
poison revision uses 22 of them (21 on ``core_clk`` and 1 on ``ring_clk``)
and changes no cell, so its chains are the base revision's. The counts below
follow each chain from ``scan_in`` through the SI pins to ``scan_out`` in the
final databases of both revisions.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 24 18

   * - Chains
     - Clock
     - Flops each
     - ``scan_out`` against ``scan_in``
     - Run
   * - 0 to 2, 4 to 6, 8 to 10, 12 to 14
     - ``core_clk``
     - 491
     - inverted
     - run 48
   * - 3, 7, 11, 15
     - ``core_clk``
     - 492
     - not inverted
     - run 48
   * - 16
     - ``ring_clk``
     - 313
     - inverted
     - run 48
   * - All seventeen
     -
     - 8,173 in all, none left out
     -
     - run 48

The SDFH has only a QN output, and each flop's scan input takes the QN of the
flop before it. Every flop of a chain therefore holds the complement of its
neighbour's bit, and a chain with an odd number of flops inverts end to end.
No inverter or buffer on a shift path adds an inversion. Patterns must be
generated from the final netlist, which gives each flop's polarity.

The tester must:

- hold ``scan_en`` high and run both clocks at 100 MHz (mode ``shift``), with
  492 shift cycles to load the longest chain of either revision (run 48);
- change ``scan_en`` only while both clocks meet its budget of 0 to 4 ns after
  the mean arrival. With both clocks in phase at the block's pins, the window
  opens at the latest mean arrival, that of ``core_clk`` at SS, and closes
  4 ns after the earliest, that of ``ring_clk`` at FF. From sign-off's mean
  arrivals this is 387 to 4,105 ps after the common rising edge in both
  revisions (run 48: 386.7 and 105.4 ps in the base revision, 386.7 and
  105.7 ps in the poison revision), against 417 to 4,101 ps in release 1.1
  (run 29);
- keep ``scan_en`` low in functional operation, where sign-off holds it at
  zero and does not time it at 943 ps;
- drive both clocks in phase from one source in mode ``shift``. The
  constraints of that mode (from c3f3393) time the paths between the clocks
  for setup as synchronous at 10 ns, and not for hold, because the ring
  registers are clocked about 200 ps ahead of the core ones (run 48: 186.0
  against 386.7 ps at SS);
- capture at 100 MHz. Mode ``shift`` times capture at the test clock, and
  at-speed capture is not timed. Captures across the ring unit's crossing
  land in synchronizers and must be masked unless the clocks are pulsed one
  at a time.

The shift through all seventeen chains of the final netlist passed for both
revisions in run 48 (748 cycles, none of the 4,543 checked bits wrong).
That simulation held both resets low and ran ``ring_clk`` 2 ns behind
``core_clk``.

Run 11 missed hold on two scan inputs against the 0 ps minimum, by 5.8 ps at
SS and 2.5 ps at TT and FF (``scan_in[4]`` and ``scan_in[13]``), because the
first flop of each of those chains was clocked 30 ps or more after the mean
arrival. The flow has since repaired the scan inputs with 25 ps of extra
margin. In run 48 the paths from the scan inputs hold at least +37.7 ps at
SS, +33.9 at TT and +31.9 at FF in both modes (+38.5, +33.4 and +32.3 ps in
the poison revision, from sign-off's table of endpoint slacks), so the chip
may change every ``scan_in`` at the mean arrival.

Revisions
---------

The block ships in two revisions, base and poison, with their own views. The
poison revision is a metal-only change of the base revision's final database.
It rewires 123 spare cells and the entry gates' tied inputs, which changes the
pins of 321 nets. Those are routed again with 3 held nets that the router had
to free, 324 in all, and every other wire is held (run 48). It keeps every
cell and its place, the ports, pin shapes, pin order, outline, clock tree and
the grid on M8 and M9 (sign-off's ``frozen`` check, runs 48 and 52). A chip
floorplan made for one takes the other, but its timing must be closed against
the Liberty of the revision that it instantiates.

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
     - 8,173 (run 48): 7,860 on ``core_clk`` and 313 on ``ring_clk``, 44 of
       them spare with D tied low
     - the same cells (run 48): 22 spares in use, 21 on ``core_clk`` and 1
       on ``ring_clk``
   * - Scan chains
     - 16 of 491 or 492 flops on ``core_clk``, 313 on ``ring_clk``; 748
       shift cycles (run 48)
     - the same (run 48)
   * - Setup, func, SS / TT / FF
     - +63.7 / +183.2 / +222.7 ps (run 48)
     - +44.8 / +183.4 / +222.0 ps (run 48)
   * - Hold, SS / TT / FF
     - +25.1 / +14.4 / +3.8 ps (run 48)
     - +25.1 / +14.3 / +3.8 ps (run 48)
   * - Port registers from the mean, ``core_clk`` at SS
     - 26.2 ps (run 48)
     - 26.3 ps (run 48)
   * - Power, static drop VDD / VSS
     - 136.4 mW, 1.02% / 1.15% (run 48)
     - 136.5 mW, 1.02% / 1.15% (run 48)
   * - Sign-off
     - passed, every one of the 30 checks that apply, in the release sign-off
       of run 48's database (run 51). Run 48's own run failed only
       ``crossings``, whose configuration did not yet list the payload's
       error flags.
     - passed, every one of the 30 checks that apply, in the release sign-off
       of run 48's poison database (run 52). Run 48's own run failed only
       ``crossings``, for the same reason.
   * - Views
     - ``build/handoff/base/``
     - ``build/handoff/poison/``

Sign-off's mean clock arrival at SS is 386.7 ps for ``core_clk`` and 186.0 ps
for ``ring_clk`` in the base revision, and 386.7 and 186.6 ps in the poison
revision (run 48), so a chip clock tree balanced to one serves the other
within 1 ps. Both revisions have only 3.8 ps of hold at FF, and the advice on
flat timing above applies to both.

Firmware runs unchanged on both revisions, and no register names the
revision. With either revision:

- Firmware cannot tell which accepted commands were written, so after a core
  reset it writes again the nodes and results that it needs, commits every
  root again, and awaits no epoch from before the reset.

With the poison revision it must also:

- set bit 51 in a node when it frees it, by a node write, once the epoch of
  the commit that replaced the node has returned;
- write a freed node with bit 51 clear before it links the node again by a node
  or root commit;
- keep the reserved bits [56:52] zero in poisoned nodes too;
- clear ``STATUS[4]`` by writing back only the bit 4 that it read as set;
- read ``STATUS[1]`` set with ``STATUS[4]`` clear as a double error. While bit
  4 is set, ``NODE_FAILED`` and ``STATUS[1]`` may include poisoned reads.

The rules are those of the interface note, section Poison revision.

Speed grade 1.2 GHz
-------------------

The second speed grade of the block, ``papeete_lpm_1200``, runs ``core_clk``
at 833 ps in mode ``func``. It was added in release 1.2, and the figures below
are those of its release 1.3. The grade has the RTL of release 1.3 (the 32-bit
event counts) and the spare cells, tap nets and entry gates of the 1.06 GHz
grade. Its synthesized netlist, of 30,467 cells, equals that of the 1.06 GHz
grade byte for byte (runs 48 and 53). The grade's final base database holds
35,250 placed cells (run 53), against 35,181 at 1.06 GHz (run 48). Mode
``shift`` (10 ns) and ``ring_clk`` (4 ns) do not change, nor do the
uncertainties (28 ps setup and 8 ps hold on ``core_clk``) or the derates.
Everything in these notes holds for the grade except the figures below, which
are the grade's own. The grade has the same two revisions, base and poison,
and its poison revision is the same metal-only change on the grade's base
database.

Its pins, outline, notch and the supply grid on M8 and M9 are release 1.1's. The
grade places its pins from the pin file written once from release 1.1's final
base database (384 pins and 408 rectangles, equal to release 1.1's hand-off
LEF), and sign-off's ``frozen`` check compares the grade's final database
with that file (ports, pins, pin order, outline, M8, V8 and M9). It found no
change in run 53. A chip floorplan made for release 1.1 takes either grade.

The port budgets keep their shares of the period (see the specification,
Speed grade 1.2 GHz):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - ``func``, max (ps)
     - Left inside the block at SS, derived (ps)
   * - ``lk_valid``, ``lk_key``, ``lk_map``, ``lk_tag``, ``lk_ready``
     - 376
     - 429
   * - ``rs_*``
     - 336
     - 469
   * - ``up_valid``, ``up_cmd``, ``up_ready``, ``cp_*``, ``scan_*`` on
       ``core_clk``
     - 416
     - 389

The ring ports keep 1,800 ps of 4 ns, and every bound between the clocks and
from the resets is 833 ps.

The grade's release 1.3 was built by run 53, a ``make signoff GRADE=1200`` of
050127e in a clean clone from an empty build folder. Its first sign-off of the
base revision missed the grade's hold goal of 6 ps (+1.4 ps at FF, from
``lk_key[16]`` into ``u_ingress.slot_key[16]``), so the run was taken up again
at the post-route repair with the repair of 22d918f. Its later rounds extract
the routed design again and add cells wherever hold is under 7 ps. The base
sign-off that followed passed (SIGNOFF PASS ``papeete_lpm_1200``, 28 passed,
with ``lock`` and ``record`` not applicable in a clone), and every own check
passed. The first poison change on that base failed hold at one endpoint
(see below). With three spare cells more in its path (99090e4), the same run
made the poison change in 126 spare cells and routed its 321 changed nets
again, with no cell added, removed, resized or moved (sign-off's ``frozen``
check, 9 of 9), and its sign-off passed (SIGNOFF PASS
``papeete_lpm_1200_poison``, 28 passed). Every own check of both revisions
passed, and the views of both were written and read back. The release
sign-offs of run 53's databases passed every one of the 30 checks that apply
(run 54 for the base revision, run 55 for the poison revision). ``make
integration-figures GRADE=1200`` measured the figures below from run 53's
final database of each revision and the folder of its sign-off.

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
   * - ``core_clk``, 7,860 registers
     - SS
     - 326.3
     - 350.1
     - 397.0
     - 427.9
     - 458.2
     - run 53
   * -
     - TT
     - 248.6
     - 266.4
     - 294.6
     - 315.3
     - 337.1
     - run 53
   * -
     - FF
     - 204.3
     - 218.7
     - 236.5
     - 254.6
     - 272.2
     - run 53
   * - ``core_clk``, 18 bank clock pins
     - SS
     - 313.8
     - 335.2
     - 355.9
     - 390.9
     - 414.9
     - run 53
   * -
     - TT
     - 231.7
     - 247.4
     - 263.7
     - 287.6
     - 305.0
     - run 53
   * -
     - FF
     - 185.4
     - 197.7
     - 211.3
     - 228.0
     - 241.6
     - run 53
   * - ``ring_clk``, 313 registers
     - SS
     - 136.8
     - 149.7
     - 184.8
     - 201.5
     - 218.5
     - run 53
   * -
     - TT
     - 98.7
     - 107.4
     - 133.5
     - 146.2
     - 158.0
     - run 53
   * -
     - FF
     - 77.4
     - 83.9
     - 105.0
     - 115.5
     - 124.4
     - run 53

The table gives the base revision. In the poison revision (run 53) no clock
wire changed (sign-off's ``frozen`` check), no clock pin's arrival at SS moved
by more than 1.51 ps (0.32 ps at a bank clock pin), and every figure of the
table is within 0.4 ps of the base's.

The mean ``core_clk`` arrival at SS is 10.3 ps later than in the 1.06 GHz
grade's release 1.3 (386.7 ps, run 48), 8.1 ps later at TT and 6.7 ps later
at FF. The mean ``ring_clk`` arrival at SS is 1.2 ps earlier (186.0 ps). A
chip clock tree balanced to the 1.06 GHz grade therefore takes this grade
within 10.3 ps, and the difference comes off the port budgets unless the tree
is balanced to the means above. Against release 1.1 (416.2 ps, run 29) and the
grade's release 1.2 (420.3 ps, run 44), the mean ``core_clk`` arrival at SS is
19.2 and 23.3 ps earlier.

The port registers of ``core_clk`` lie within 29.6 ps of the mean at SS,
against 41.65 ps at the grade. The furthest is ``u_update.command[7]``,
clocked 29.6 ps after the mean (run 53). In the grade's release 1.2 the
furthest was 29.5 ps from the mean (run 44), and in the 1.06 GHz grade's
release 1.3 it is 26.2 ps against 47.15 ps (run 48). The port registers of
``ring_clk`` lie within 35.1 ps of the mean at SS, against 200 ps (run 53).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - Poison
   * - Setup, func, SS / TT / FF
     - +35.6 / +157.9 / +191.2 ps (run 53)
     - +35.7 / +157.2 / +190.1 ps (run 53)
   * - Setup, shift, SS / TT / FF
     - +740.5 / +770.3 / +786.0 ps (run 53)
     - +740.5 / +770.3 / +786.0 ps (run 53)
   * - Hold, SS / TT / FF (both modes)
     - +15.3 / +13.8 / +8.8 ps (run 53)
     - +15.2 / +14.3 / +9.0 ps (run 53)
   * - Port registers from the mean, ``core_clk`` at SS
     - 29.6 ps (run 53)
     - 29.6 ps (run 53)
   * - Clock slew at the register clock pins, TT (sign-off's 60 ps)
     - 40.3 ps (run 53)
     - 40.3 ps (run 53)
   * - Block power, of which the banks (SS)
     - 154.2 mW, 126.7 mW (run 53)
     - 153.9 mW, 126.6 mW (run 53)
   * - Static drop inside the block, ``VDD`` / ``VSS``
     - 1.74% (11.00 mV) / 1.55% (9.76 mV) (run 53)
     - 1.74% (11.00 mV) / 1.55% (9.76 mV) (run 53)
   * - Left for the chip grid to the block's pins, ``VDD`` / ``VSS``, derived
     - 1.26% / 1.45% (derived from run 53)
     - 1.26% / 1.45% (derived from run 53)
   * - Block current at 0.63 V, derived
     - 244.7 mA (derived from run 53)
     - 244.2 mA (derived from run 53)
   * - Sign-off
     - SIGNOFF PASS, 30 passed in the release sign-off (run 54)
     - SIGNOFF PASS, 30 passed in the release sign-off (run 55)
   * - Views
     - ``build/grade1200/handoff/base/``
     - ``build/grade1200/handoff/poison/``

The least setup slack at SS, +35.6 ps in the base revision and +35.7 ps in
the poison revision (run 53), is on the path from the read data of result
bank 0 into ``u_result.parity_c``, so it rests on the bank's typical-only
Liberty view (see Estimates).

The grade's limits set a goal of at least 6 ps of hold at every corner, for
the 4 to 6 ps by which flat chip timing has read a block's hold worse than the
block alone. Both revisions meet it. The base revision's least hold is +8.8 ps
at FF (run 53), on the path from ``lk_key[27]`` into ``u_ingress.slot_key[27]``,
and the poison revision's +9.0 ps, into ``wd_in[20]`` of level 5's bank.
That path starts at a port, so its margin also assumes that the chip holds
``lk_key`` until the mean arrival (see Port budgets).

The first poison change of run 53 missed hold at one endpoint, the D pin of
``spare_ring_payload_flop``, from ``spare_ring_core_flop`` through two spare
gates, by 4.3 ps at SS, 7.1 ps at TT and 11.8 ps at FF. The path exists only
in the poison revision, because the base ties the flop's D low. The capturing
flop sits behind the ring unit's payload clock gate and is clocked 59 ps after
the launching flop at FF. At this grade the change therefore passes the
signal through the ring cluster's spare HB1, buffer and second AND2, and the
path holds +70.9 ps at SS, +45.0 ps at TT and +27.2 ps at FF (run 53).

``scan_en`` may change from 397 to 4,105 ps after the common rising edge in
both revisions (derived from run 53's mean arrivals, 397.0 ps for
``core_clk`` at SS and 105.0 ps for ``ring_clk`` at FF in the base revision,
397.1 and 105.1 ps in the poison revision), against 421 to 4,101 ps in the
grade's release 1.2 (run 44) and 387 to 4,105 ps in the 1.06 GHz grade's
release 1.3 (run 48). The chains, their lengths and polarities are those of
the section Scan (16 of 491 or 492 flops on ``core_clk``, 313 on
``ring_clk``, 492 shift cycles; run 53). The shift through all seventeen
chains of the grade's final netlist passed for both revisions in run 53
(748 cycles, none of the 4,543 checked bits wrong).

The scan inputs may change at the mean arrival. In the base revision the
paths from them hold at least +15.3 ps at SS, +13.8 at TT and +9.2 at FF in
both modes, and in the poison revision +15.2, +14.3 and +10.1 ps (run 53, from
sign-off's table of endpoint slacks). At SS and TT these are the least hold
slacks of the base revision (``scan_in[7]`` and ``scan_in[13]``).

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
view back. The views are not committed. ``make signoff`` builds both, and
run 48 wrote and read back the views of both revisions.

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
       are the same extraction (byte for byte in runs 11, 20 and 48).
   * - SDC, modes ``func`` and ``shift``
     - The constraints as sign-off reads them
