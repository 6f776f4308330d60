Papeete-LPM specification
=========================

Papeete-LPM is the eBPF longest-prefix-match map engine of a 2x400G SmartNIC.
It serves the XDP offload cores with one lookup per clock on a 64-bit key in
one of four maps, and returns the value of the longest matching prefix at a
fixed latency. Each lookup walks a multibit trie of stride-4 tree-bitmap
nodes, one level per pipeline slice. The NIC carries two instances, one per
port. The block is hardened flat as ``papeete_lpm`` in ASAP7 at 943 ps
(1.06 GHz). Release 1.2 adds a 1.2 GHz grade of the same RTL,
``papeete_lpm_1200``, described under Speed grade 1.2 GHz.

What is seen at the ports and registers is in the interface note, which is
the reference for verification. This note covers the plan of the block: its
units, pipeline, floorplan, clocking, resets and budgets, with the main sizes
derived.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Module
     - Contents
   * - ingress
     - ``lpm_ingress``
     - Lookup input registers, the four map roots, the slot scheduler
   * - level slice x16
     - ``lpm_level``
     - ``lpm_node_bank`` (fakeram_256x64), SEC-DED correction, node decode
   * - result stage
     - ``lpm_result``
     - Two ``lpm_result_bank`` (fakeram7_2048x39), correction, result output
       registers
   * - update and epoch unit
     - ``lpm_update``
     - Command register, check-bit encoders, two-entry queue, epoch counter,
       completion output
   * - register ring
     - ``lpm_ring``
     - Ring node, status and counters, the crossing from the core

Every SRAM, clock gate and synchronizer sits behind a wrapper:
``lpm_node_bank``, ``lpm_result_bank``, ``lpm_clock_gate`` (one ICGx1 with its
test enable on ``scan_en``), ``lpm_sync`` and ``lpm_reset_sync``. ``LEVELS`` in
``lpm_pkg`` sets the trie depth, from 12 to 16. Prefix reach, bank count and
latency follow as 4·LEVELS bits, LEVELS banks and 5 + 3·LEVELS cycles.

Pipeline
--------

A slot carries a lookup, an update or nothing. The slot bus between stages
holds valid, update, live, hit, the 64-bit key, the 16-bit tag, the best
result index (12 bits), the best length (7 bits), the update op (2 bits) and
two error flags, 107 bits in all. An update reuses the key for its code word,
the tag for its index, the best index for its epoch and the best length for
its level. The next bank address (8 bits) is formed in the D cycle and goes
straight to the next bank without a register.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Stage (lookup accepted in cycle t)
   * - t
     - Accepted, input registers load
   * - t+1
     - Root select, level-0 address at bank 0
   * - t+2+3L
     - Slice L, R: bank read, raw word and syndrome registered
   * - t+3+3L
     - Slice L, C: correction, double-error flag, nibble selects, external
       bit, masked popcounts, corrected fields registered
   * - t+4+3L
     - Slice L, D: best-match select, adds to the bases, next address sampled
       by bank L+1
   * - t+50
     - Transport of the final index to the result banks
   * - t+51
     - Result R: bank read, raw word and syndrome registered
   * - t+52
     - Result C: correction, output registers load
   * - t+53
     - ``rs_valid`` high

The 53 cycles leave no spare, so extra stages cannot relieve the loop through
a level or the channels. The D cycle also covers the wire to the next bank,
which is why the popcounts are done in C. Slices keep no state between
lookups, and a walk that has ended or failed passes the later slices without
a read.

Only control and state flops have a synchronous reset. The data fields of
every stage sit behind a clock gate that opens for a valid slot (or a read),
and every gate opens while its domain is in reset, so that the reset reaches
the gated flops.

Timing budget
-------------

All figures are at SS, 0.63 V, 100 C, with 5% OCV and the uncertainties of
the requirements. The fakeram views are typical only, so their delays carry
10% instead of 5%, and figures that rest on them are estimates. The budgets
below are derived from the period, the uncertainties and the Liberty views,
not measured. They are those of the 1.06 GHz grade, and the 1.2 GHz grade's
port budgets are derived under Speed grade 1.2 GHz.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Path
     - Budget
   * - bank R
     - 943 − 28 = 915 ps for the bank access (218 ps × 1.10 = 240 ps), the
       six syndrome trees and the 64-input overall parity, plus the bank's
       early clock offset
   * - slice C
     - 915 ps for the syndrome decode, correction, double-error flag,
       nibble selects, external bit and the masked popcounts (the last level's
       full internal popcount too)
   * - slice D
     - 915 ps for the best-match select, the 8- and 12-bit adds (three
       operands at the last level), up to 60 um of wire and the bank's
       55 ps setup (50 ps × 1.10), less the bank's early offset
   * - lookup in
     - 943 − 425 − 28 = 490 ps from the port to the input registers
   * - result out
     - 943 − 380 − 28 = 535 ps from the output registers to the port
   * - update in, completion out
     - 943 − 470 − 28 = 445 ps each
   * - ring
     - 4,000 − 1,800 − 120 = 2,080 ps each way
   * - resets, crossing
     - 900 ps bound, below the 943 ps limit of the requirements (833 ps, one
       core period, at the 1.2 GHz grade)

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Notes
   * - ``core_clk``
     - 943 ps in mode ``func`` (833 ps at the 1.2 GHz grade), 10 ns in
       ``shift``
   * - ``ring_clk``
     - 4 ns in ``func``, 10 ns in ``shift``, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - Asynchronous at the pin, asserted and released on clock edges by
       ``lpm_reset_sync``
   * - ``ring_rst_n``
     - The same in the ring domain
   * - scan
     - ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``; chains 0 to 15
       core by location and clock branch, chain 16 ring

ASAP7 scan flops have no asynchronous reset, so only the reset synchronizers
see the raw pin and the rest of each domain enters and leaves reset on one
clock edge. This keeps a node write whole: a reset that fell just before a
bank's sampling edge would otherwise clear part of the word's fields.

The two clocks cross in one place. The core accumulates a 32-bit count of
each event kind and a flag for each error kind, and samples them and its two
epochs into a payload register, and a four-phase request and acknowledge
handshake passes two-flop synchronizers each way. The counts are as wide as
the ring's counters and wrap as they do, so a transfer carries every event
since the last one however long the ring takes none (a ring reset has no
maximum length), and the flags set the status bits also where a count has
wrapped to zero. The payload
register has no reset and loads only when a request starts, so a core reset
never changes it while the ring can still sample it. The minimum reset
lengths in the interface note follow from this loop: the ring may take the
payload up to three ring cycles after the request falls, and the core must
see the acknowledge of that before it starts again, which gives
3·T\ :sub:`ring` + 4·T\ :sub:`core` rounded up to 4·T\ :sub:`ring` +
4·T\ :sub:`core`.

The bound from a core event to its ring register follows from the same loop.
In the worst case the event just misses a request, which then takes up to
three ring cycles to be seen and taken, three core cycles for the
acknowledge, three ring cycles for the request to fall and the acknowledge to
follow, three core cycles before the next request, and three ring cycles
again: 9·T\ :sub:`ring` + 6·T\ :sub:`core` (41.66 ns in mode ``func`` at
943 ps and 41.00 ns at 833 ps). The loop passes a synchronizer five times,
and the three cycles of each step already include an edge missed at its
synchronizer. The bound is stated as 10·T\ :sub:`ring` + 8·T\ :sub:`core`
(47.544 ns at 943 ps and 46.664 ns at 833 ps), and the extra
1·T\ :sub:`ring` + 2·T\ :sub:`core` is margin for wire and clock-to-output
delays.

Constraints
-----------

Mode ``func`` times the block at speed with ``scan_en`` held low. Mode
``shift`` times shift and capture at the 10 ns test period, with ``scan_en``
free and both clocks driven in phase from one tester source. Each mode has
its own SDC, and sign-off reads both at SS, TT and FF. The flow reads only the
``func`` constraints, and there it cuts the setup paths from ``scan_en``
instead of holding the pin low, so that hold repair still sees the shift
paths. Sign-off never reads that cut.

Sign-off counts 11 exceptions. The table gives them for the 1.06 GHz grade,
with the endpoints that each one covers, measured on run 20's final database
with sign-off's parasitics at SS. An endpoint under two exceptions is listed
under both. The 1.2 GHz grade has the same exceptions with 833 in place of
900 (see Speed grade 1.2 GHz).

.. list-table::
   :header-rows: 1
   :widths: 8 20 16 30 26

   * - Mode
     - Constraint
     - From, to
     - Endpoints covered
     - Reason
   * - func
     - ``set_case_analysis 0``
     - ``scan_en``
     - 7,977 held constant: the SE pins of all 7,881 scan flops and of the
       96 clock gates
     - ``scan_en`` is low in functional operation and is timed in mode
       ``shift``
   * - func
     - ``set_max_delay 900 -ignore_clock_latency``
     - ``core_rst_n``, ``ring_rst_n``
     - 2, the D pins of the reset synchronizers' first stages
     - Asynchronous pins, bounded as in the timing budget
   * - func
     - ``set_false_path -hold``
     - ``core_rst_n``, ``ring_rst_n``
     - The same 2
     - Asynchronous pins, each into its own synchronizer
   * - func
     - ``set_max_delay 900 -ignore_clock_latency``
     - ``core_clk`` to ``ring_clk``
     - 181 D pins: the request synchronizer's first stage and the 180 ring
       registers that take the payload (160 counter, 16 epoch and 4 status
       bits)
     - Four-phase handshake through two-flop synchronizers, with the payload
       held while the request is high
   * - func
     - ``set_max_delay 900 -ignore_clock_latency``
     - ``ring_clk`` to ``core_clk``
     - 1, the D pin of the acknowledge synchronizer's first stage
     - The same handshake
   * - func
     - ``set_false_path -hold``
     - ``core_clk`` to ``ring_clk``
     - The same 181
     - Asynchronous clocks
   * - func
     - ``set_false_path -hold``
     - ``ring_clk`` to ``core_clk``
     - The same 1
     - Asynchronous clocks
   * - shift
     - ``set_max_delay 900 -ignore_clock_latency``
     - ``core_rst_n``, ``ring_rst_n``
     - 2, as in ``func``
     - As in ``func``
   * - shift
     - ``set_false_path -hold``
     - ``core_rst_n``, ``ring_rst_n``
     - 2, as in ``func``
     - As in ``func``
   * - shift
     - ``set_false_path -hold``
     - ``core_clk`` to the request synchronizer's first stage
     - 1, its D pin
     - The tester masks a synchronizer's captured bit
   * - shift
     - ``set_false_path -hold``
     - ``ring_clk`` to ``core_clk``
     - 7,664: the D pin of the acknowledge synchronizer's first stage, and the
       SE pins of the 7,570 core scan flops and 93 core clock gates from
       ``scan_en``'s budget against ``ring_clk``
     - The tester masks the synchronizer's bit and changes ``scan_en`` only
       after the mean arrival of both clocks, and the hold of ``scan_en``
       into the core registers is timed against ``core_clk``'s budget

Sign-off's ``excepted_endpoints`` adds up these counts for the path
exceptions at SS, 368 in ``func`` and 7,669 in ``shift``. Its timing checks
gave 8,037 on run 20's database with these constraints. The case analysis
counts as an exception but adds no endpoints. In run 20 the cut from
``core_clk`` to ``ring_clk`` in mode ``shift`` was a cut of the whole clock
pair and covered 495 endpoints, so the figure was 8,531. The 494 endpoints
that it no longer covers are the 180 payload registers and the SE pins of the
ring domain's 311 scan flops and 3 clock gates. Their hold is met by at least
+299.6 ps at SS, +220.9 ps at TT and +172.1 ps at FF on run 20's database,
because the ring registers are clocked ahead of the core ones.

The cut from ``ring_clk`` to ``core_clk`` in mode ``shift`` cannot be narrowed
to the acknowledge synchronizer. ``scan_en``'s budget against ``ring_clk``
starts at the ring registers' mean arrival, about 250 ps before the core
registers are clocked. Timed against it, 224 core SE pins miss hold by up to
174.1 ps at SS, 220 by up to 139.5 ps at TT and 219 by up to 117.5 ps at FF
(run 20's database). The tester changes ``scan_en`` only where the budgets of
both clocks allow it, so not before ``core_clk``'s mean arrival, and against
that budget the same pins hold with at least +61.1 ps at SS, +35.6 ps at TT and
+25.6 ps at FF. The integration notes put the start of that window at 432 ps
after the common clock edge, from run 11's latencies. Run 20's mean arrival of
``core_clk`` at SS is 433.5 ps, and the 1.5 ps between them is within the
margin above.

Inside one clock, the hold cuts on the reset pins are false paths, because
each pin's zero input delay is set on its own clock. Each pin reaches only
the first stage of its own two-flop synchronizer, and sign-off's crossings
check found the structure of that reset scheme at both pins (run 20). A missed
hold there moves the domain's reset entry or release by one clock, as a pin
change one cycle later would, and the bench's reset runs sweep the reset over
consecutive cycles and compare every output with the model. No bench
assertion checks the synchronizer itself. In mode
``shift`` the two clocks come from one source, so the two hold cuts between
them act inside one clock. They have neither a proof nor a bench assertion,
because the scan-shift simulation holds ``scan_en`` high without delays and
no capture is simulated.

Floorplan
---------

The outline is an L whose bounding box is W wide and H tall, about 1.3:1,
with the northeast quadrant (W/2 by H/2) cut out for the packet buffer's
macros. The notch carries no rows, cells, wires, pins or grid on any layer.
The L's area is the synthesized cell area (scan flops and clock gates
included) plus 18,009 um² of macros, over a starting utilization of 0.53.

The node banks stand in streets: a column of MY banks faces a column of R0
banks across a channel that holds both levels' logic, because the bank pins
lie on M4 along one vertical edge. Street A spans the west leg with four bank
rows (levels 0 and 1, 11 and 10, 12 and 13, 15 and 14), and streets B and C
fill the southeast leg with two rows each (levels 2, 3, 9, 8 and 4, 5, 7, 6).
The chain runs east along the lower rows, turns in street C, returns along the
second rows and turns north up street A around the notch corner. Over the
banks only M6 runs east and west, since M1 to M4 are blocked there and M5 and
M7 are vertical.

Banks that are stacked in one column stand 0.864 um apart. The lowest read
data pin (``rd_out[0]``) lies 48 nm above a bank's lower edge on M4, and with
abutting banks it broke the M4 spacing to the obstruction of the bank below
(run 05).

The two result banks stand in the west strip with a result channel between
them, R180 on the west and MX on the east, so that their read data pins face
north towards the result output registers. The ingress and the update unit
sit in the southwest band, the result output registers and the ring unit in
the northwest band.

Clock tree
----------

``core_clk`` enters on the south edge at x = W/2 and feeds a root buffer, from which a
trunk of BUFx12 stages (four in run 06, five on the floorplan of run 07 with
its gaps between stacked banks) reaches ten taps: one in the channel of each
street row (four in street A, two each in B and C), one in the result channel
and one in the south band. The northwest band has no tap of its own, because
its registers lie within 30 um of the top tap of street A. Every register and
clock gate is moved to its nearest tap, and the tree builder grows only the
tap nets, the 96 gated nets and ``ring_clk``. After the tree, buffers ahead of
the taps and the clock gates bring every branch to within 10 ps (SS) of the
latest tap and 20 ps of the latest gated branch.

The tree builder grows each gated net as a small tree over the spread of its
registers and leaves some leaf buffers far from the registers that they drive
(40 um in run 05, where one such leaf read 75.7 ps at TT against the 60 ps
limit on clock edges). After the tree, each leaf buffer that drives only
registers and stands more than 8 um from their median is moved to it, before
the branches are balanced (run 08; in run 09 the worst register clock pin read
46.1 ps at TT).

The bank clock pins are taken off the net before the tree and hung on it
afterwards, each on the tree net that puts the pin about 20 ps (FF) ahead of
the registers that drive the bank, within a window of 14 to 32 ps. The early
pin covers the fakeram's 50 ps input hold at FF with the clock rather than
with delay cells, and the D paths at SS pay for it (see the timing budget).
Run 06 compares this tree with the stock tree on the same placement.

Size
----

The requirements estimated about 50,000 cells and the plan about 9,300 flops. The first synthesis at full size (run
01) gives 27,755 cells, among them 7,881 flops and 96 clock gates, with ``LEVELS`` at 16, the largest depth the
architecture allows. No setting of ``LEVELS`` comes nearer the estimate, so the planned size is corrected to about
28,000 cells, and the design is neither padded nor cut. The cell area is 3,926 um², or 4,795 um² once the flops are
scan flops. With 18,009 um² of macros at 53% the L needs 43,029 um², which gives a box of 275.616 by 211.680 um on the
site grid (1.30:1), with the notch above x = 137.808 um and y = 105.840 um.

RTL freeze
----------

The RTL is frozen at the sources of commit fb449a8, which every later run has synthesized unchanged. The
full sign-off build of commit eb315c1 (run 07) measured the figures that fix the outline:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 27,755, among them 7,881 flops and 96 clock gates
   * - Synthesized cell area, flops counted as scan flops, clock gates included
     - 4,795.4 um²
   * - Macro area
     - 18,009.8 um²
   * - L area at 53% starting utilization
     - 43,028.8 um²
   * - Bounding box, W by H
     - 275.616 by 211.680 um (1.30:1)
   * - Bounding-box die area
     - 58,342.4 um²
   * - Notch
     - above x = 137.808 um and y = 105.840 um

The floorplan script keeps this box. It still derives the box from the netlist and warns when the two differ, so that
a later change whose cells no longer fit the frozen outline is seen at the floorplan. A later RTL change needs a
reason from a report, a review or a failing test.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps, sparse M7 straps for the via
stacks, and M8 and M9 straps. The core straps stop at the bank grid's halo,
which is 1.5 um above and below each bank and 2 um beside it: with 2 um all
round, the core M5 straps ended one rail short of the last cell row under and
over each bank row, and that rail, fed only beyond the banks' ends, dropped
20.5 mV (3.25%, run 09). With 1.5 um the worst drop is 1.18% on VDD and
1.49% on VSS (run 11). The block's supply pins are the M9 straps.
Signals route on M2 to M7. The grid is sized for 3% static drop at the
estimated total power at 943 ps: the cells (about 25 mW, half of it clock) plus 3 mW per node bank and
5 mW per result bank, 83 mW in all, or 132 mA at 0.63 V. The 3% (18.9 mV) is
split between the layers above M7 and those below. The 1.2 GHz grade keeps
this grid (see Speed grade 1.2 GHz).

Repair on the routed design
---------------------------

The flow repairs hold and setup with estimated parasitics, which sign-off's
extraction does not match path for path. The first register of a scan chain
can be clocked 30 ps or more after the mean arrival that the scan inputs'
budget counts from, and extraction found about 15 ps less hold there than the
estimate (run 11), so the flow's constraints ask 25 ps more hold on the scan
inputs than sign-off does (run 12: +22 ps or more at every corner). The
1.2 GHz grade asks 15 ps (see Speed grade 1.2 GHz).

After routing, ``make postroute-repair`` extracts the routed design with
``signoff run --only parasitics`` and times it with that SPEF at SS, TT and FF
in the project's constraints. It then swaps threshold voltages, which keeps
every footprint and wire: a clock buffer that gives a clock pin an edge over
57 ps at TT goes to SLVT, and the data cells of a path that misses hold go one
step slower while they keep 30 ps of setup. With ``REPAIR_ADD_CELLS=1`` it
also adds delay cells and larger clock buffers for what is left and routes
them locally (``flow/scripts/incremental_route.tcl``, run 13): only the new
and resized cells are legalized, only the nets whose pins changed lose their
wires, and detailed routing repairs only around its markers. The step is off
by default because the router's first pass still takes about 30 minutes at
four threads (run 13). Where ``repair_timing -hold`` leaves an endpoint under
the margin (RSZ-0064), the repair makes a delay cell itself in the database at
the endpoint's pin, in front of it, and grows it from HB1 to HB4 (up to three
cells) until the endpoint reads ``REPAIR_DELAY_TARGET`` ps, while the endpoint
keeps 30 ps of setup at every corner. The target (20 ps at the 1.2 GHz grade)
lies above the margin because the session read the one such endpoint of run 39
3.5 ps better than sign-off did and the incremental routing moved it by 7 ps
more (run 41). Endpoints listed in ``REPAIR_HOLD_EXTRA`` are repaired to the
margin plus the hold that the metal-only poison change took from them on a
candidate base: at the grade, a scan hop in level 4 lost 6.3 ps when the
change rerouted a net that ran beside it (run 42), and it is taken 7 ps above
the margin. Later rounds then extract the result again and repair it in the
same way, with cells, wherever hold is under 7 ps, until a round changes no
wire. Its result is the variant ``postroute``, which sign-off reads. The
threshold of the later rounds lies 1 ps above the grade's 6 ps goal, because
sign-off read the worst hold of run 53 0.3 ps below the session, and it lies
under the 9 ps margin so that each round's routing, which moves other
endpoints by a few ps, does not call for yet another. In run 53 the routing of
the first pass's 13 hold buffers took ``u_ingress.slot_key[16]`` from over
9 ps to +1.4 ps at FF, and a second round of one swap and one hold buffer
brought it back.

Scan chains
-----------

The flops are swapped for scan flops after the floorplan and stitched after
global placement. Each core chain takes the flops nearest one stretch of the
path through the node banks in level order, and chain 16 takes the ring
domain. Within a chain, the flops of one clock gate's branch are stitched in
one run, and the runs follow their mean place along a serpentine. A hop
between two branches carries the early and late derates of both branches below
their common buffer, about 14 ps of hold at FF, and such hops took most of the
4,100 hold buffers before (runs 11 and 14). A chain never ends on a
synchronizer's first stage. ``scan_en`` is held low in mode ``func`` and left
free in mode ``shift``, where its tree into every scan enable and clock-gate
test enable is timed against both clocks at the test period.

Speed grade 1.2 GHz
-------------------

A faster part of the NIC runs ``core_clk`` at 1.2 GHz, so release 1.2 adds a
second speed grade of the block. It is built from the same RTL, with the same
spare clusters, tap nets and entry gates as release 1.1, so the function, the
testbench and the poison change are unchanged. Only the core period in mode
``func`` differs. ``core_clk`` runs at 833 ps there, with the same 28 ps
setup and 8 ps hold uncertainty, because jitter does not scale with the
period. ``ring_clk`` stays at 4 ns with 120 ps and 8 ps, and mode ``shift``
stays at 10 ns on both clocks. The 1.06 GHz grade stays as released and can
still be built: run 45 built both of its revisions from an empty build folder
with the pin comparison, equal to release 1.1's run 37.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Level
     - Contents
   * - ``papeete_lpm_1200``
     - Base revision of the grade
   * - ``papeete_lpm_1200_poison``
     - The poison change on it, made in the metal layers from the grade's
       spare cells as in release 1.1

With ``GRADE=1200``, make builds and judges the grade under
``build/grade1200``, and ``make signoff GRADE=1200`` rebuilds both levels
from an empty build folder. Modes, ports, port prefixes, scan chains and unit
names are those of ``papeete_lpm``. The grade's bench runs set
``+period_ns=0.833``, so that the crossing, reset-length and delivery checks
see the grade's clock ratio (4.80 core cycles a ring cycle against 4.24).

The grade drops into the chip floorplan of release 1.1. Its outline, die
area, notch, supply pins and the position, layer and order of every signal
pin are those of release 1.1's base revision, and the grid above M7 is kept
as released. ``make pin-file`` wrote them once from that revision's final
database (run 37) to ``flow/pins/papeete_lpm.pins.def``, which holds the die,
the 382 signal pins, the supply pins and the M8, V8 and M9 supply shapes with
their vias from M7. The file is written again only on request. The grade's
pin hook (``flow/scripts/pins_from_file.tcl``) places the pins from it, and
sign-off's ``frozen`` check compares ports, pins, pin order, outline and the
layers M8, V8 and M9 with it in the base configurations of both grades, so a
rebuild of the 1.06 GHz grade that moved a pin fails too. Macros may move
inside the L as long as the data flow of the floorplan stands.

The banks' assumed power scales with the clock, to 3.4 mW a node bank and
5.7 mW a result bank. We estimate about 155 mW in all, against 136.7 mW for
release 1.1's base revision at 943 ps (run 37), and a static drop near 1.3% a
rail, scaled from that run's 1.15%. That is well inside the 3% limit, so the
grid is not changed. The grade's own power and drop figures come from its
sign-off run.

Constraints at the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The grade's constraints, ``flow/sdc/papeete_lpm_1200_func.sdc`` and
``flow/sdc/papeete_lpm_1200_shift.sdc``, are those of the 1.06 GHz grade with
the core period, the port budgets and the bounds changed. The chip splits
each core cycle with the block's neighbours in the same shares as at 943 ps,
so each functional budget is the 943 ps one scaled by 833/943 and rounded up
to the picosecond (425 ps gives 375.4 ps, so 376 ps). The time left inside
the block is the period less the budget and the 28 ps setup uncertainty, as
in the timing budget above.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 30

   * - Ports
     - At 943 ps
     - At 833 ps
     - Scaled by 833/943
     - Left inside the block at 833 ps
   * - Lookup request, in and out (``lk_``)
     - 425
     - 376
     - 375.4
     - 833 − 376 − 28 = 429 ps to the input registers and from the
       ``lk_ready`` register
   * - Result, out (``rs_``)
     - 380
     - 336
     - 335.7
     - 833 − 336 − 28 = 469 ps from the output registers
   * - Update command and completion, in and out (``up_``, ``cp_``)
     - 470
     - 416
     - 415.2
     - 833 − 416 − 28 = 389 ps each
   * - Scan ports in mode ``func``
     - 470
     - 416
     - 415.2
     - 389 ps for the ports of the core chains
   * - Ring, each way (``ring_in_``, ``ring_out_``)
     - 1,800
     - 1,800
     - kept
     - 4,000 − 1,800 − 120 = 2,080 ps, unchanged
   * - Every port in mode ``shift``
     - 4,000
     - 4,000
     - kept
     - Unchanged at the 10 ns test period

All budgets are in ps and count from the mean clock arrival at the port
registers, as in the 1.06 GHz grade. The grade's limits give any other
functional port 416 ps too, and the reset pins have no budget but a bound
(below). The bank R, slice C and D cycles have 833 − 28 = 805 ps. On release
1.1's layout none of them failed at 833 ps (run 38: worst +23.6 ps, level 7
into the chip enable of level 8's bank).

The uncertainties do not change (28 ps setup and 8 ps hold on ``core_clk``,
120 ps and 8 ps on ``ring_clk``). The grade's limits bound the longest
``set_max_delay`` at one core period (``max_delay_ns`` is 0.833), so the
reset pins and both crossings are bounded at 833 ps instead of 900 ps. The
crossings still need only a bound well inside one ring cycle, and each reset
pin still reaches only the first stage of its own synchronizer.

The grade has the 1.06 GHz grade's 11 exceptions with 833 in place of 900.
The endpoints are sign-off's counts from run 38, its timing of release 1.1's
final base database (run 37) under the grade's constraints, with sign-off's
parasitics at SS.

.. list-table::
   :header-rows: 1
   :widths: 8 20 16 30 26

   * - Mode
     - Constraint
     - From, to
     - Endpoints covered (run 38)
     - Reason
   * - func
     - ``set_case_analysis 0``
     - ``scan_en``
     - 8,021 held constant: the SE pins of all 7,925 scan flops and of the
       96 clock gates
     - ``scan_en`` is low in functional operation and is timed in mode
       ``shift``
   * - func
     - ``set_max_delay 833 -ignore_clock_latency``
     - ``core_rst_n``, ``ring_rst_n``
     - 2, the D pins of the reset synchronizers' first stages
     - Asynchronous pins, bounded at one core period
   * - func
     - ``set_false_path -hold``
     - ``core_rst_n``, ``ring_rst_n``
     - The same 2
     - Asynchronous pins, each into its own synchronizer
   * - func
     - ``set_max_delay 833 -ignore_clock_latency``
     - ``core_clk`` to ``ring_clk``
     - 181 D pins: the request synchronizer's first stage and the ring
       registers that take the payload
     - Four-phase handshake through two-flop synchronizers, with the payload
       held while the request is high
   * - func
     - ``set_max_delay 833 -ignore_clock_latency``
     - ``ring_clk`` to ``core_clk``
     - 1, the D pin of the acknowledge synchronizer's first stage
     - The same handshake
   * - func
     - ``set_false_path -hold``
     - ``core_clk`` to ``ring_clk``
     - The same 181
     - Asynchronous clocks
   * - func
     - ``set_false_path -hold``
     - ``ring_clk`` to ``core_clk``
     - The same 1
     - Asynchronous clocks
   * - shift
     - ``set_max_delay 833 -ignore_clock_latency``
     - ``core_rst_n``, ``ring_rst_n``
     - 2, as in ``func``
     - As in ``func``
   * - shift
     - ``set_false_path -hold``
     - ``core_rst_n``, ``ring_rst_n``
     - 2, as in ``func``
     - As in ``func``
   * - shift
     - ``set_false_path -hold``
     - ``core_clk`` to the request synchronizer's first stage
     - 1, its D pin
     - The tester masks a synchronizer's captured bit
   * - shift
     - ``set_false_path -hold``
     - ``ring_clk`` to ``core_clk``
     - 7,706: the D pin of the acknowledge synchronizer's first stage, and the
       SE pins of the 7,612 core scan flops and 93 core clock gates from
       ``scan_en``'s budget against ``ring_clk``
     - The tester masks the synchronizer's bit and changes ``scan_en`` only
       after the mean arrival of both clocks, and the hold of ``scan_en``
       into the core registers is timed against ``core_clk``'s budget

Sign-off's ``excepted_endpoints`` read 8,079 in run 38 (368 in ``func`` and
7,711 in ``shift``), with 11 exceptions and ``max_delays_ns`` at 0.833. The
same database under the 1.06 GHz grade's constraints also gave 8,079 (run 37),
so the counts do not depend on the period. They differ from run 20's table
only by the SE pins of the 44 spare flops of release 1.1, 42 of them in the
core domain. Sign-off gives no count for the case analysis, and the 8,021 pins
are the SE pins that its timing of mode ``shift`` lists in run 38. The
reasons for the two hold cuts in mode ``shift``, given under Constraints, do
not depend on the core period, since that mode runs at 10 ns in both grades.
In run 38 every hold path that they leave timed passed, the worst at
+0.03 ps at FF.

Flow settings of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's flow adds the settings below to those of the 1.06 GHz grade.
They are flow settings, not constraints of the block. The two constraints
among them stand in the grade's ``func`` constraints behind a test of
``SIGNOFF_MODE``, which sign-off sets, so sign-off never reads them and times
the grade with the constraints above alone.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Setting
     - Action
     - Reason
   * - Core reset margin (constraint, flow only)
     - A ``set_max_delay`` of 833 − 45 = 788 ps from the core reset
       synchronizer's output flop to every register and bank data pin and
       every clock-gate enable, from the clock tree on. Paths to output ports
       keep their budgets. Before the tree the scan swap replaces the flop's
       instance, and the SDC that the floorplan writes would lose the bound's
       start.
     - The metal-only poison change loads the core reset tree and can resize
       no cell. It costs the endpoints reached from the synchronizer 28 to
       38 ps (run 38). A bound to an output port would replace that port's
       budget, so the ports are left out.
   * - Scan input hold (constraint, flow only)
     - A minimum input delay of −15 ps instead of −25 ps on ``scan_in``, so
       the flow repairs their hold 15 ps beyond its own margin. The
       post-route repair reads extracted parasitics and drops it.
     - With 25 ps, hold repair put three delay cells (321 ps at SS) on
       ``scan_in[0]`` of release 1.1, which then missed setup by 13.5 ps at
       the grade, where its budget is 54 ps shorter (run 38). 15 ps still
       covers the hold that extraction found missing at a chain's first
       register against the flow's estimate, about 15 ps (run 11).
   * - Setup repair margin
     - 30 ps, against 20 ps in the 1.06 GHz grade
     - The poison change takes 10 to 13 ps from the walk-end and live terms
       behind the parity registers (run 38), and no spare can give it back.
   * - Hold repair margin
     - 10 ps, as in the 1.06 GHz grade. The grade's 6 ps hold goal is left to
       the post-route repair, which repairs hold to 9 ps with sign-off's
       extracted parasitics (5 ps in the 1.06 GHz grade) and takes an
       endpoint that ``repair_timing`` leaves under that to 20 ps with delay
       cells of its own.
     - A 16 ps margin, tried on the grade's first tree in a flow run that
       was stopped, added more than twice as many hold buffers after the
       tree.
   * - Port branches after the tree (``flow/scripts/post_cts_1200.tcl``)
     - After the branch balance, each branch whose port registers arrive more
       than 26 ps after the mean arrival of all ``core_clk`` registers at SS
       gives back the balance buffer nearest above them, for up to four
       rounds, and timing is repaired again.
     - Sign-off bounds the port registers' spread at 41.65 ps at the grade
       (5% of 833 ps). The 26 ps allowance leaves 15.65 ps of it for the
       changes after the tree.

With these settings the grade's first flow (run 39) and a second post-route
repair of its routed database (run 41) met every limit of the base revision:
setup +44.4 ps at SS and hold +9.0 ps at FF. With the poison change's hold
loss on one scan hop added to the repair's margin there, ``make signoff
GRADE=1200`` from an empty build folder (run 44) signed off both revisions:
setup +44.4 and +47.7 ps at SS, hold +9.0 ps at FF in both.

Release 1.3's RTL (run 53) took two more steps at the grade. The post-route
repair works in rounds, as described under Repair on the routed design,
since the routing of its first round's hold buffers left one input path at
+1.4 ps at FF. The poison change puts three spare cells of the ring cluster
in series in front of the payload flop's D, since that flop sits behind the
payload clock gate, 59 ps after the pending flop at FF. The base revision was signed off
with setup +35.6 ps at SS and hold +8.8 ps at FF.

Clock tree at the grade
~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps the clock structure described under Clock tree, with the
port-branch step above. On release 1.1's tree timed at 833 ps (run 38),
``core_clk`` reaches its registers at 416 ps mean at SS, from 382 to 462 ps,
and the port registers spread up to 45.7 ps after the mean, over the 41.65 ps
bar. The cause is the branch balance, which aligns every gated branch to the
latest one less 20 ps. The ingress registers sit behind two balance buffers
and arrive at 454 ps mean (445 to 462 ps), so 43 of the 269 port registers lie
past the bar, while the result registers (382 to 411 ps) are within it.

The grade's first tree (run 39) has the same structure. The branch balance
added 18 trunk and 264 gate buffers (13 and 283 in release 1.1), and the
port-branch step gave one back. Sign-off reads the mean arrival of ``core_clk``
at 420.3 ps at SS, 311.4 ps at TT and 249.1 ps at FF, and the port registers
within 29.5 ps of the mean at SS, so the spread is now inside its bar.

The tree costs the grade in two ways. At 420 ps of insertion, the 5% derates
put up to about 42 ps between a late launch clock and an early capture clock
whose paths part near the root, less the reconvergence credit of their shared
part. And the clock gates are clocked a gate's subtree ahead of their registers
(280 ps against 459 ps for the core reset synchronizer in run 38), so an enable
path loses that difference. We did not shorten the tree in the first attempt.
The reset's enable paths were closed in the flow instead (the reset margin
above), and setup at SS came out at +42.8 ps in run 39, the same as release
1.1 at 943 ps.

Poison revision
---------------

The poison revision is the second revision of the block, made from the frozen
base revision by the functional ECO. Firmware sets bit 51 of the node word,
the spare poison bit, in every node that it frees. A lookup that reads a node
whose corrected word has the bit set fails as if the word were uncorrectable,
and the ring gains a sticky poison bit, ``STATUS[4]``. What is seen at the
ports and registers is in the interface note, section Poison revision. This
section gives the plan of the change, its reasons and its verification.
Nothing of it applies to the base revision.

The base revision's RTL, scripts and database stay as they are, so that make
still rebuilds the base design. The RTL and testbench changes are a patch that
the build applies to a copy, and the layout change is a script on the routed
base database, within the limits given under ECO limits below.

Hardware
~~~~~~~~

Each level tests bit 51 of the node that a lookup reads. In the base revision
the C stage registers only the word fields that the decode uses (the two
bitmaps, the child and result bases, the syndrome halves and the overall
parity), so bit 51 of the bank output has no load and each level needs one
more flop for it, beside the gates that the design review (R14) counted. The
test is made on the corrected bit, and a poisoned read is treated as an
uncorrectable one: the node-uncorrectable flag, the double-error flag ORed
with the corrected bit 51, takes the place of the double-error flag in
``live``, ``node_failed``, ``read_good`` and ``clear_d``, so the walk ends
and its earlier match is dropped as for a double error.

The level does not make the poison event. It marks the walk, and the result
stage makes the event in the cycle in which it counts ``NODE_FAILED``, so
that the event and the count leave in the same transfer to the ring. The mark
is the slot's ``hit`` bit. In the base revision a failed walk always has
``hit`` low, because the read that sets ``node_failed`` clears ``hit`` and
the walk is no longer live, so no later level changes either bit. The poison
revision sets ``hit`` on a poisoned read without a double error, and the
pair of ``hit`` and ``node_failed`` then has four meanings:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - ``hit``
     - ``node_failed``
     - Walk
   * - 0
     - 0
     - No match so far
   * - 1
     - 0
     - A match so far
   * - 0
     - 1
     - Ended on a double error
   * - 1
     - 1
     - Ended on a poisoned node (poison revision only)

The result stage reads the result bank only for ``hit`` without
``node_failed``, so a poisoned walk reads nothing and ``rs_value``,
``rs_hit`` and ``rs_len`` are zero, with ``rs_error`` set. The result stage
carries ``hit`` no further than its T register, so it forms the poison flag
there, from a lookup with ``hit_t`` and ``node_failed_t``, and carries it
through ``poisoned_r`` and ``poisoned_c`` beside ``node_failed_r`` and
``node_failed_c``. In the cycle in which ``node_failed_q`` loads
``lookup_c`` and ``node_failed_c``, a new flop ``poisoned_q`` loads
``lookup_c`` and ``poisoned_c``. The new output ``event_poison`` of
``lpm_result`` is ``poisoned_q`` masked by the reset, as ``event_node_failed``
is, so both are high in cycle t + 53 with ``rs_valid``.

The slot keeps its width and the levels need no flop beyond ``poison_c``. A
mark in the failed walk's best length would need flops that synthesis has
removed from the base netlist (bit 6 of the length is constant at every level
that cannot reach a full-length match), and a mark decoded from the length
would need the level to know in D which failure it had.

The test is made on a lookup's read only. ``read_c`` is the R-stage
``node_read`` registered twice, and ``node_read`` is high only for a valid
slot that is not an update and whose walk is live. The fakeram also reads the
old word in the cycle in which it writes, but a node write or commit is an
update slot, so ``read_c`` stays low for it, and the C word clock, which
opens on ``read_r``, does not even load that word into ``poison_c``. Update
slots cannot be taken as poisoned at the result stage either, because the
flag is formed only for a lookup.

.. list-table::
   :header-rows: 1
   :widths: 20 60 10 10

   * - Place
     - Change
     - Cells
     - Flops
   * - Each level, R to C
     - ``poison_c``, bit 51 of the bank output, on the C word clock with the
       other word fields. It has no reset, because ``read_c`` qualifies every
       use.
     - 0
     - 1
   * - Each level, C
     - The corrected bit 51, ``poison_c`` inverted by the single-error select
       of code position 58 (``parity_c``, ``syndrome_high_c[7]`` and
       ``syndrome_low_c[2]``), as ``correct_field`` does for the other fields
     - 2
     - 0
   * - Each level, C
     - The node-uncorrectable flag, in ``live``, ``node_failed``,
       ``read_good`` and ``clear_d`` in place of the double-error flag
     - 1
     - 0
   * - Each level, C
     - ``hit`` set by a poisoned read without a double error, and kept low by
       a double error
     - 2
     - 0
   * - Result stage, T to C
     - The poison flag from ``hit_t`` and ``node_failed_t`` of a lookup,
       carried by ``poisoned_r`` and ``poisoned_c``, then ``poisoned_q`` and the
       output ``event_poison`` beside ``node_failed_q`` and
       ``event_node_failed``
     - 3
     - 3
   * - Top
     - ``event_poison`` from ``u_result`` to ``u_ring``, beside
       ``event_node_failed``
     - 0
     - 0
   * - Ring, core side
     - ``poison_pending``, the accumulator of poison events (see Crossing)
     - 2
     - 1
   * - Ring, core side
     - ``payload_poison``, loaded with the payload when a transfer starts,
       without reset like the rest of the payload
     - 1
     - 1
   * - Ring, ring side
     - ``STATUS[4]``, set when the ring takes a payload with
       ``payload_poison`` high, cleared by a W1C of bit 4 and by a ring
       reset, and bit 4 of the read multiplexer
     - 5
     - 1

The planned total is about 91 cells and 22 flops: 80 cells and 16 flops in
the levels, 3 cells and 3 flops at the result stage, and 8 cells and 3 flops
in the ring unit. These figures are counted from the planned logic, not
synthesized. The sixteen ``poison_c`` flops put the count above the
requirements' estimate of a few flops, because the base C stage does not
register bit 51. The OR of the sixteen levels and its repeaters of the first
plan are gone.

Every new flop hangs on an existing clock leaf: ``poison_c`` on the level's C
word clock, ``poisoned_r``, ``poisoned_c`` and ``poisoned_q`` on that of
``node_failed_q``, ``poison_pending`` on that of the event accumulators,
``payload_poison`` on the payload's gated clock and ``STATUS[4]`` on the ring
register clock. Each joins the scan chain that runs through the nearest
register of its own clock domain, which is one of the core chains 0 to 15 for all
but ``STATUS[4]``, and chain 16 for ``STATUS[4]``.

Crossing
~~~~~~~~

No synchronizer is added. The poison flag crosses in the payload of the
existing four-phase handshake, whose request and acknowledge already pass the
two ``lpm_sync`` instances of the ring unit. A signal through a synchronizer
of its own would need a clear from the ring, and only the acknowledge crosses
back to the core. A one-cycle pulse is shorter than a ring period and would
be missed, and a toggle loses two events that fall within one ring period.

``poison_pending`` works as the flags of the error kinds do. Each cycle the core
forms ``poison_pending | event_poison``. At the edge that ends a cycle with
``start`` high, ``payload_poison`` loads that value and ``poison_pending``
clears. At every other edge ``poison_pending`` loads it. A core reset clears
``poison_pending``, and ``start`` is low in reset. An event therefore goes
into exactly one payload, the one that starts at the end of its own cycle or
else the next one. ``payload_poison`` is a qualified crossing like the
counts, and the constraints' bound of 900 ps (833 ps at the 1.2 GHz grade)
on every path from ``core_clk`` to ``ring_clk`` covers its path to
``STATUS[4]``.

The event of a poisoned lookup accepted in cycle t is in cycle t + 53, with
its ``NODE_FAILED`` count, and has the delivery bound of every core event:
``STATUS[4]`` reads 1 no later than 10 ring periods plus 8 core periods
(47.544 ns at 943 ps and 46.664 ns at 833 ps) after the end of that cycle, at
the same ring edge as ``STATUS[1]`` and the count. Measured from the C cycle
of the poisoned read at level L, the bound is (50 − 3L) core periods longer,
at most 94.69 ns at 943 ps and 88.31 ns at 833 ps for a read at level 0. A
core reset can drop the event only together with the lookup's counts,
whether the lookup was still in flight or its counts were not yet sent. The
minimum reset lengths do not change, because the loop that sets them does not
change.

Timing
~~~~~~

``poison_c`` is loaded straight from the bank output, which is shorter than
the syndrome trees beside it in R. In C, the corrected bit is two gates from
the C registers and the uncorrectable flag one more, and their loads
(``live``, ``hit``, ``node_failed`` and ``read_good``) lie off the
popcount paths that limit C. ``read_good`` gates ``select_d`` and ``full_d``,
whose match and bitmap inputs arrive later than it, and the poisoned read
adds one gate ahead of the ``hit`` register. D is unchanged. At the result
stage the flag is one gate from ``hit_t`` and ``node_failed_t`` to
``poisoned_r``, and ``event_poison`` runs beside ``event_node_failed`` from the result output
registers to the ring unit, both in the northwest band. These are estimates
until the ECO's own sign-off times the changed database at every corner and
mode, to the same targets as the base revision.

ECO limits
~~~~~~~~~~

The ECO starts from the base revision's final database (the variant
``postroute``). New cells are placed near their loads, and legalization runs
with every unchanged start cell locked, so that it moves only the cells that
the ECO adds or resizes. The configuration's goal bounds ``cells_moved`` at
300. The ``placement`` item of ``[frozen]`` is not kept, because it fails on
any moved start cell, and the goal bounds the moves instead.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Kept in ``[frozen]``
     - Notes
   * - ``ports``, ``pins``, ``pin_order``, ``outline``
     - The block's ports, pin shapes, their edges and order, die and core
       outline
   * - ``clock_tree``
     - Cells, places and sinks of the tree. The new flops are listed under
       ``except``, because each adds a sink to an existing leaf net, while no
       clock buffer or gate is added, moved or resized.
   * - layers ``M8``, ``V8``, ``M9``
     - The grid's own layers. Signals route on M2 to M7, so nothing on these
       layers may change.

The grid below M8 (the M1 and M2 rails and the M5 to M7 straps) shares its
layers with signal wires and cannot be frozen by layer. The sign-off checks
``grid`` (every supply pin on its net, each net in one piece) and ``ir``
(static drop within 3%) judge it on the changed database. Macros do not move.

Decisions
~~~~~~~~~

- The poison bit is tested on the corrected word. A single error in a freed
  node, bit 51 included, must not let a lookup through, and a single error
  that sets bit 51 of a live node must not fail one.
- A double error wins over the poison bit. The corrected word of a double
  error is unknown, so its bit 51 means nothing. The lookup fails either way,
  and only ``STATUS[4]`` differs, which stays clear.
- The poison event is made at the result stage and not at the level. Made at
  the level, it would reach the ring 50 − 3L core cycles before the
  ``NODE_FAILED`` count, mostly in an earlier transfer, and firmware that read
  and cleared ``STATUS`` between the two would take the count for a double
  error. Made with the count, both change at one ring edge. The mark costs
  one flop and three gates a level and no slot bit.
- A poisoned read counts in ``NODE_FAILED`` and sets ``STATUS[1]``. The
  requirements treat it as an uncorrectable ECC error. A separate count would
  need a new slot bit through every stage of every level and the result
  stage, about 50 flops, and ``STATUS[4]`` already tells a poisoned read from
  a double error.
- A W1C of ``STATUS[4]`` at the edge at which a poison event arrives leaves
  the bit set, as for the other status bits, whose logic bit 4 shares. An
  event that arrives after firmware's read and before that edge is cleared
  with the bit, as for the other bits. Firmware therefore writes back only
  the bit 4 that it read as set, so that it never clears a bit 4 that it has
  not seen set.
- Writes are not checked. Firmware writes poisoned words on purpose, and only
  the read of a lookup shows that a freed node is still linked.

Verification
~~~~~~~~~~~~

The poison revision is verified with the base testbench and reference model.
A bench define, ``POISON_REVISION``, which only the poison revision's design
description sets, switches the model's poison rule on. Every base run is kept
and run on the changed RTL.

Under the define the base runs poison only a small share of nodes, so that
walks still reach the deep levels and the result banks:

- The directed paths, the error sweep and its empty neighbour nodes set bit
  51 at random today and check their lookups against their own account of
  the map, which takes the bit as ignored. Under the define these nodes are
  built with bit 51 clear.
- The workload run keeps every linked node unpoisoned and writes poisoned
  words only to nodes that no root or child base reaches, so its walks read
  the banks as in the base revision. The poison revision's bench prints the
  reads per bank. The power and drop checks take their activity from this
  run.
- The random maps set bit 51 in about one node in 128 instead of one in
  eight, so that a walk of sixteen reads meets a poisoned node about 12% of
  the time.
  They still give poisoned reads among racing lookups, node writes, commits
  and ring W1C traffic.

The model bounds ``STATUS[4]`` from the result of each poisoned lookup, as it
bounds ``STATUS[1]``. In every run it also checks that bit 4 is never set
without a cause (after a W1C of bit 4, only an event whose cycle ended less
than the bound before the W1C, or later, may set it again), and that no read
shows a poisoned lookup in ``STATUS[4]`` but not in ``STATUS[1]`` and
``NODE_FAILED``, apart from the W1C cases that the interface note allows. A
duplicate that arrives within the bound passes these checks, and the lone-event
sweep below catches it.

One run is added, ``+test=poison``, which brings the bench to twelve runs. It
takes each node case below at levels 0, 7 and 15 and checks the result, the
counters and ``STATUS`` after each:

- a poisoned node with no error, under a walk that has matches at the earlier
  levels, so that the dropped match is seen, with ``rs_len`` zero;
- a poisoned node with a single error in a data bit, a check bit, the parity
  bit and bit 51 itself, and an unpoisoned node with a single error in bit 51;
- a poisoned node with a double error, with bit 51 in the pair and without;
- a triple error that the code miscorrects into bit 51: check bits 0 and 1
  (code bits 57 and 58, positions 1 and 2) and data bit 50 (position 57)
  inverted give s = 58 and e = 1, so a live node fails as poisoned, and the
  same three bits inverted in a poisoned node clear its bit 51 and let the
  walk go on with data bit 50 wrong;
- a walk that ends above the poisoned level, a lookup on an invalid root, and
  update slots that pass the poisoned level;
- node writes and commits of poisoned words against lookups of the node in
  both orders, and a node cleared and linked again;
- the reuse write: a W1C of bit 4, then a node write with bit 51 clear to a
  poisoned node, with no lookup in flight, after which bit 4 and
  ``NODE_FAILED`` must stay unchanged until the bound has passed from cycle
  s + 53 of the write's slot;
- a lone poisoned lookup with back-to-back reads of ``STATUS``, which must
  show bits 1 and 4 together within the bound;
- a lone poisoned lookup swept over 45 core cycles, so that its event falls
  on every core cycle of one handshake loop (the loop repeats after at most
  6 ring plus 6 core periods, 32 core cycles at 943 ps and 35 at 833 ps),
  with a W1C of bits 1 and 4 before each, checking that bit 4 is set exactly
  once and stays clear after its W1C;
- poison events on every core cycle with 40 W1C writes of bit 4, one of which
  must meet an event at the same edge and leave the bit set;
- a core reset and a ring reset, each alone, swept over every cycle of its
  own clock within one handshake loop that carries a poison event, from the
  event to the take that delivers it, so that the reset falls before the
  payload loads, while ``payload_poison`` is high in the payload and after
  the take;
- both resets together at their minimum lengths (4 ring plus 4 core periods,
  which is 21 core cycles at 943 ps and 24 at 833 ps, and 4 ring periods)
  from random starts, with poisoned lookups in flight.

After every reset case the run checks the rules of the interface note's reset
table, where either outcome is allowed, and that ``STATUS[1]``, ``STATUS[4]``
and ``NODE_FAILED`` of each poisoned lookup moved together or not at all.

The ECO's own sign-off configuration keeps the base limits and adds the
``[frozen]`` table above. The changed database is proved equivalent to the
changed RTL, and ``payload_poison`` is listed in the qualified crossing of the
payload. Gate-level runs, mutants and coverage are judged on the changed RTL
and netlists with the bench above, and the scan shift simulation runs on the
changed netlist.

The functional checks above ran in run 23 (``make poison-test``, that is
``signoff run`` of the poison configuration with ``--only
design,bench,coverage,mutants``) and passed: all twelve runs, every line and
branch, and 28 of 30 and 19 of 20 mutants caught. The ECO's layout runs are
runs 18, 19 and 21 of the run records. Run 21 made it on the signed-off base
database and its whole sign-off passed there, with the gate-level runs on its
netlists and every own check, and the release sign-off of run 24 passed too.
``make signoff`` (run 20) rebuilt the same database from a clean checkout. The
base revision and its sign-off are unchanged.

Spare cells and metal-only changes
----------------------------------

From release 1.1 the base revision carries spare cells, so that a change after
the base masks, such as the poison change, can be made in the metal layers
alone. The poison revision is built that way on the base revision's final
database. The all-layer ECO of release 1.0 stays buildable as the fallback.

Tap nets
~~~~~~~~

A metal-only change can connect only nets that the base layout has. Register
outputs and the D inputs of registers always exist. Synthesis keeps by name
the internal nets below (``keep`` set by the synthesis script, with the RTL
unchanged), and the floorplan stage's first hook sets ``dont_touch`` on them,
before the stage removes dead logic, because buffer removal in placement
otherwise merges them into their drivers' nets and the removal would take out
a kept net that synthesis left without loads. Such a net keeps its driver and
is still a tap for a change in metal. The floorplan stage fails if any of the
185 nets is missing (16 ``double_error``, the 160 bits of the five
``accumulated`` counts, ``start``, ``take``, the four ``status_set`` bits,
``read_here``, ``write_here`` and ``event_node_failed``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Net
     - Use
   * - ``g_level[L].u_level.double_error``
     - Double-error flag of the C stage, which the poisoned read must not
       override in ``hit``
   * - ``u_ring.start``, ``u_ring.take``
     - Launch of a transfer (core) and its take (ring)
   * - ``u_ring.accumulated``, ``u_ring.status_set``
     - Event accumulation and the status-set path of the crossing
   * - ``u_ring.read_here``, ``u_ring.write_here``
     - Register read and write decode of the ring unit
   * - ``event_node_failed``
     - The result stage's node-failed event

The poison change reads ``double_error``, ``start``, ``take``, ``read_here``
and ``write_here``. The others are kept for changes to the event path.

The plan asks for the R-stage register of raw bit 51. The RTL has no such
register: the node bank's read data is the raw word of the R stage, and bit 51
of it feeds the syndrome and parity trees, so the net is in every netlist. The
C-stage register of bit 51 that the change needs is a spare flop of the level's
cluster on the leaf of ``word_c_clock``, the clock of the syndrome registers.
Two other keeps were tried and dropped. With ``control_next`` kept, synthesis
named the ``control_d`` registers after it. The kept ``read_good`` net had no
loads after technology mapping, which rebuilt its loads from the register
outputs, so the floorplan removed it.

Entry gates
~~~~~~~~~~~

The poison change sets or clears eight registers of each level: ``node_failed``,
``clear_d`` and ``hit`` are set, and ``live`` (``full_d`` at level 15, which
has no ``live`` register) and the four ``select_d`` bits are cleared. Their D
paths from the C stage have about 40 ps of setup at SS, which a gate and a
detour to a spare cluster after routing would take, and no spare can repair
setup. The floorplan stage therefore puts an OR2 (set) or AND2 (clear) in
front of each of these D pins, with its second input tied low or high by a
tie cell of the level. The flow places, sizes and times these 128 gates with
the rest. A change rewires only the tied input. In the netlists the registers
appear as ``slot_out[0]`` (``node_failed``), ``slot_out[103]`` (``hit``) and
``slot_out[104]`` (``live``), because synthesis names them after the level's
output.

Clusters
~~~~~~~~

Each cluster is created after global placement by the flow hook, at the centre
of the registers it serves, and is legalized with the rest of the design. Gate
inputs are tied low through the cluster's own tie cells (at most 24 inputs
each), outputs are open, and gates, ties and tie nets are ``dont_touch``. The
spare flops are scan flops whose clock pin joins the clock net of a named
register before the tree is built, so the tree builder puts them on that
register's leaf. Their D is tied low, their scan enable is that register's,
and the chain stitching takes them into the chain of their branch like any
other flop.

.. list-table::
   :header-rows: 1
   :widths: 14 30 34 22

   * - Cluster
     - Beside
     - Gates
     - Flops (leaf)
   * - ``level0`` to ``level15``
     - ``syndrome_low_c``, ``syndrome_high_c``, ``parity_c`` of the level
     - NOR3 3, XOR2 2, OR2 2, NOR2 2, AND2, INV, NAND2, BUF, HB1
     - 1 on ``word_c_clock``, 1 on ``core_clk``
   * - ``result``
     - ``hit_t``, ``node_failed_t/r/c/q``, ``lookup_c``
     - NOR3 3, NOR2 2, OR2 2, INV, NAND2, BUF, HB1
     - 4 on ``core_clk``
   * - ``ring``
     - accumulators, payload, status, ``in_addr``, ``ring_out_data``
     - AND2 2, NOR3 4, AOI22 2, INV 5, NAND4 2, NAND3 2, OR3 2, NOR2 5, OR2 2,
       BUF, HB1
     - 2 on ``core_clk`` (accumulator leaf), 2 on ``payload_clock``, 2 on
       ``register_clock`` (``ring_clk``)
   * - ``south``
     - ingress and update unit
     - INV 2, NAND2 2, NOR2 2, AND2 2, OR2 2, NOR3, XOR2, AOI22, BUF, HB1
     - 2 on ``core_clk``

The counts come from the poison change's gate list below, with one of each
kind left over and a buffer and a delay cell in each cluster for repairs after
a change. A level's second flop is on ``core_clk``, since a change needs only
one flop on ``word_c_clock``. The ``south`` cluster serves no part of this
change and holds a general set. All spares are LVT, x1 or x2. With the entry
gates and their ties, the base revision carries 521 cells for later changes.

Poison change in spares
~~~~~~~~~~~~~~~~~~~~~~~

The flops of the base netlist have only an inverted output, and each flop's D
is the register's next state, so the gate list reads register outputs
inverted (``_n``). ``R`` is the core reset and ``RR`` the ring reset, each
taken from its reset tree's nearest buffer output that carries the reset
asserted high. Each level uses one flop and five gates:

- ``poison_c``: the ``word_c_clock`` spare flop, D from ``bank_data[51]``
- ``s = NOR3(parity_c_n, syndrome_high_c_n[7], syndrome_low_c_n[2])``, the
  single error at position 58
- ``poison_n = XOR2(poison_c_n, s)``, ``np = OR2(read_c_n, poison_n)``
- ``t = NOR2(R, np)``, ``th = NOR3(R, np, double_error)``
- the entry gates of ``node_failed`` and ``clear_d`` take ``t``, that of
  ``hit`` takes ``th``, and those of ``live`` (``full_d``) and the selects
  take ``np``

At the result stage, three flops and four gates make ``poisoned_r``,
``poisoned_c``, ``poisoned_q`` and the inverted event:

- ``poisoned_r = NOR3(R, hit_t_n, node_failed_t_n)``,
  ``poisoned_c = NOR2(R, poisoned_r_n)``,
  ``poisoned_q = NOR3(R, lookup_c_n, poisoned_c_n)``
- ``event_poison_n = OR2(poisoned_q_n, R)``

In the ring unit, two core flops and four gates accumulate the event and load
it with the payload. The payload mux is needed because ``payload_clock`` opens
in core reset.

- ``accumulated_n = AND2(poison_pending_n, event_poison_n)``
- ``poison_pending = NOR3(R, start, accumulated_n)`` on the accumulator leaf
- ``payload_poison = AOI22(start, accumulated_n, INV(start),
  payload_poison_n)`` on ``payload_clock``
- at the 1.2 GHz grade the AOI22 reaches the flop's D through the cluster's
  HB1, BUF and second AND2 (both inputs joined) in series, for hold

One ``ring_clk`` flop on ``register_clock`` and thirteen gates decode address
0x01, set, clear and read ``STATUS[4]``. A set wins over a W1C at the same
edge, and the clock gate's enable (``take``, ``write_here`` or ``RR``) already
covers every edge at which the bit changes.

- ``status_n = OR3(NAND4(in_addr_n[4:1]), NAND3(in_addr_n[7:5]), in_addr_n[0])``
- ``clear = NOR3(INV(write_here), status_n, in_data_n[4])``,
  ``set = NOR2(INV(take), payload_poison_n)``
- ``STATUS[4] = NOR2(RR, NOR2(set, NOR2(status4_n, clear)))``
- D of ``ring_out_data[4]``: ``OR2(D, NOR3(INV(read_here), status_n,
  status4_n))``

The ECO script holds this list exactly, 123 spare cells in all, and 126 at the
1.2 GHz grade.

Metal-only ECO
~~~~~~~~~~~~~~

The script works on the base revision's final database and changes only
connections: it moves spare and entry-gate pins from their tie nets to tap
nets and new nets, and the D pin of ``ring_out_data[4]`` to a spare output. No
cell is added, removed, moved or resized, and the fill stays. The nets routed
again are those whose pins changed: the new nets, the tap nets that gain a
load, and the tie nets and the old D net that lose a pin, whose old wires
would otherwise reach the moved pins. ``dont_touch`` bars any new connection
to a tie or tap net, so the script lifts it there and sets it again after the
edit.

These nets are routed in sessions read from DEF (the tool notes report that
this step crashes in a session read from the database, which was not tried
here). Every other net keeps its wires and is held in one of two forms. As
special wiring, the router leaves it alone and works fast, but it builds no
polygon edges or corners for it, so no rule that starts from a held wire's
corner or line end is applied: run 27b, routed that way, left 72
corner-spacing violations between rerouted and held wires that its session
did not report. Read as ``FIXED`` ordinary wiring, the router never rips it
up and checks every rule against it, but every routing pass over it slows
down (in run 30, a session with all 33,473 held nets read as ``FIXED`` took about 75
minutes for its first pass at four threads and was stopped).

The first session holds every net as special wiring and routes the change.
It names the held nets in its remaining violations, whose wires cover the
only access to a spare pin, and the held nets that come near its new wires
(below), each distance widened by 0.03 um. The
second session routes the change again, releases the blocking nets (their
wires are removed and routed with the change), and reads the near ones as
``FIXED`` and the rest as special wiring. It does not start from the first
session's wires: the router treats wires that it reads as settled and does
not check them against ``FIXED`` wiring, so run 30c, which started from them,
kept 65 of the corner-spacing violations. It then fails if a wire read as ``FIXED`` changed, and
measures how near each new wire comes to special wiring on its layer. A held
rectangle is near a new one corner to corner when the larger of the two gaps
is within the layer's corner spacing (0.018 um on M1, 0.02 um on M2 and M3,
0.04 um on M4 to M7), and from a line end (a side shorter than the layer's
end-of-line width) when the gap is within the end-to-end spacing or the
end-of-line keep-out (0.031 um on M2 and M3, 0.048 um on M4 to M7) and the
sideways offset within the rule's reach (0.02, 0.0125 and 0.04 um), all read
from the technology LEF and widened by 0.01 um, because the router's markers
in run 29's sign-off lay up to 0.007 um nearer than the rectangles measured.
The rectangles include the router's patches (small rectangles of metal that
it adds beside a segment or via, written in DEF as ``RECT``), which the
database's wire-path iterator does not yield, so they are read from the DEF
of each session, both for the routed nets and for the held nets, whose
special wiring carries them too. Run 33 measured without them and failed
sign-off on one corner-spacing violation between a new net's M4 patch and a
held via enclosure, 0.035 um apart where the nearest segments and vias were
0.068 um apart.
Run 29's sixth session, measured at corners only and without the widening,
passed and still failed sign-off's routing check on one corner-spacing and
four end-of-line violations against held wires; ``make eco-near-test`` runs the
measurement on those two geometries. A near net is read as ``FIXED`` in the
next session, up to eight sessions after the first. That session keeps the
wires of the routed nets that came near no held wire and routes only the
others afresh: the kept wires were checked against every ``FIXED`` net of
their session and lie near no special wiring, so no net whose form changes
lies near them, which is what run 30c's kept wires lacked. Sessions that
routed everything afresh met new near nets each time (run 32: 86, 11, 10).
With the patches measured and the wires kept, run 34's sessions met 123,
31, 6, 1 and 0 near nets, and its sign-off found no violation.
The new wires are
then encoded into the changed database. No other wire changes, the clock
nets included, and the clock arrival at every bank and register clock pin is
compared with the base in the run record.

The poison revision's configuration keeps ``base_layers`` (the same cells in
the same places, fill included), ``ports``, ``pins``, ``pin_order``,
``outline`` and ``clock_tree`` in ``[frozen]``, with M8, V8 and M9 unchanged,
and sets goals of zero on ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` and a bound on ``nets_rerouted`` at the
count of connected nets. Timing after the change may be repaired from the
spare buffers and delay cells only.
