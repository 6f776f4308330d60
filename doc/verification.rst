Papeete-LPM verification
========================

The block is verified by one self-checking testbench, ``papeete_lpm_tb`` in
``tb/papeete_lpm_tb.sv``, against a reference model in
``model/lpm_model.sv``. Both were written from the interface note alone, with
the top's port list as the only contact with the RTL. The bench instantiates
``papeete_lpm`` once as ``dut`` with its default parameters, drives both
clocks and resets and every input, and compares every output with the model
in every cycle in which the interface note defines it.

Reference model
---------------

The model is a SystemVerilog class that the bench steps once for every rising
edge of each clock. It holds the sixteen node banks, the result table, the
roots, the command register, the two-entry queue and the epoch counter, and it
applies the issue rule, the write edges and the completion delay exactly as
the interface note gives them. A lookup reads its root when it is accepted
and each bank at the edge at which its slot samples that bank, so the order of
lookups and updates follows the issue cycle. A core reset drops every write
that has not reached its bank by the first reset cycle.

The node and result codes are decoded by the syndrome table of the interface
note, so that any pattern of flipped bits has one predicted outcome, including
triple errors that the code miscorrects. A walk that reads an entry that the
bench never wrote is counted, and a run with any such lookup fails, because
gate-level runs start from random memory contents.

The ring side is exact for flit forwarding, responses, ``ID``, ``SCRATCH``,
unlisted addresses and the reset behaviour. ``STATUS``, the five counters and
``EPOCHS`` depend on when the handshake from the core delivers its events,
which the interface note bounds but does not fix. For every read of them the
model forms two limits from the event history of the core:

- events that must be counted: those after the last clear of the register
  whose delivery bound of 10 ``ring_clk`` plus 8 ``core_clk`` periods has
  passed, less those that a core reset may have dropped;
- events that may be counted: those whose delivery bound reaches past the last
  clear, up to two core cycles after the read.

A counter must lie between the two, must not fall without a clear, and a
status bit must be set or clear when the limits force it. Each field of
``EPOCHS`` must equal a value that the issued or completed epoch held within
the delivery bound, or zero shortly after a ring reset.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Output
     - Check, in every cycle of its domain once its reset has acted
   * - ``lk_ready``, ``up_ready``
     - Equal to the model, and low in every cycle of a core reset
   * - ``rs_valid`` and the result fields
     - Equal to the model, tag included, with ``rs_valid`` low in reset;
       directed lookups are also checked against the outcome that the test
       built into the map
   * - ``cp_valid``, ``cp_epoch``
     - Equal to the model, low in reset. ``cp_epoch`` reads 0 in the first
       cycle after a core reset of at least 57 cycles and holds until the
       next completion
   * - ``ring_out_valid`` and the flit
     - Equal to the model, or within the limits above for core-fed registers;
       valid low in every cycle of a ring reset
   * - data outputs of the three ports
     - Unchanged while their valid is low, from the first valid after the last reset of their domain
   * - ``scan_out``
     - Not checked, because the chains are stitched in layout

The check of ``cp_epoch`` after a long reset goes beyond the interface note,
which leaves ``cp_epoch`` unknown from a core reset to the next completion.
It holds the specification's reset rule instead (Pipeline): every clock gate
opens in reset, so a reset of at least LATENCY + 4 = 57 core cycles moves the
zero epoch that the ingress holds in reset through the 55 registers between
the ingress and ``cp_epoch``. Two mutants that every other check leaves
alive show only here (see Surviving mutants).

``scan_en`` and ``scan_in`` are held low. A watchdog ends a run at 120 us of
simulated time with ``BENCH FAIL``. The last line of a run is ``BENCH PASS``
only when no check failed and the run's own coverage checks were met.

Runs
----

A run is selected by its plusargs, and signoff appends ``+period_ns``
(in mode ``func``, 0.943 in the 1.06 GHz grade and 0.833 in the 1.2 GHz
grade). ``ring_clk`` runs at 4 ns with a random phase.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Plusargs
     - Coverage
   * - ``+test=directed``
     - Paths built for one key end at every level with every match length and
       with none, full 64-bit prefixes, zero-length matches at the root,
       child sums that wrap at 256, result sums (the three-operand one too)
       that wrap at 4,096, both result banks, a walk with no match and an
       invalid root. Then steered lookups at full rate.
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - Random maps built by node writes, node commits, root commits and result
       writes, some of them raw with one or two flipped bits, racing lookups
       at full rate and with gaps, with random ring traffic including clears
       and W1C writes. Both alternation cases and a full queue must occur.
   * - ``+test=errors``
     - Raw writes plant single data, check and parity errors and double errors
       at levels 0, 7 and 15, and single, double and triple errors in an entry
       of each result bank. Every counter and ``STATUS`` is read over the ring
       after each case and compared with the count that the case implies.
       Then the same-take cases below, and the error sweep below, which plants
       a single error in every bit and a double error of every syndrome, in a
       node at each level and in an entry of each result bank.
   * - ``+test=commits``
     - Node commits against lookups of the node in both alternation cases and
       at three lookup rates, the queue full, root commits with lookups in the
       slots before and after, result writes against lookups of the entry, two
       updates to one node, node writes at levels 0 and 15 between lookups
       that read them, a replaced node written again while its commit is in
       flight and again after its epoch returns, and 300 commits in flight,
       so that ``cp_epoch`` wraps from 255 to 0. Each update kind must issue
       between two lookups, and a commit issued right after a lookup must
       complete exactly three cycles after that lookup's result.
   * - ``+test=ring``
     - ``ID``, ``SCRATCH``, unlisted addresses, writes to read-only registers,
       requests with every hop value and op, passing responses, back-to-back
       flits. With an event on every core cycle: back-to-back reads that must
       never fall and must end equal, 40 counter clears and 40 W1C writes each
       bracketed by reads. A clear that meets an increment and a W1C that meets
       an event at the same edge must each be seen. Then a W1C followed at once
       by a read, and back-to-back W1C writes.
   * - ``+test=reset_core``
     - Core resets of the minimum length (21 cycles at 943 ps, 24 at 833 ps)
       and longer in mid-traffic, with a lookup and a command accepted in the
       first cycle after each. Two of them last 78 and 79 to 108 cycles at
       943 ps (81 and 82 to 111 at 833 ps), and ``cp_epoch`` must be checked
       after both.
       Then the reset is asserted at every cycle of a node write's pass to
       levels 15, 7 and 0, and lookups check which version each bank kept.
   * - ``+test=reset_ring``
     - Ring resets of the minimum length (4 ring cycles) and longer in
       mid-traffic, with a request taken in the first ring cycle after each,
       and a ring reset at every ring cycle of a ``SCRATCH`` write's pass.
   * - ``+test=reset_both``
     - Both resets together at the minimum lengths and longer, at six relative
       phases, with an access to each port in the first cycle after.
   * - ``+test=reset_crossing``
     - A burst of three lookups that each count a lookup, a corrected node and
       a corrected result, then a core reset swept over 46 consecutive core
       cycles (43.4 ns at 943 ps and 38.3 ns at 833 ps, more than one
       handshake loop at either), a ring reset over 14 steps of 4 core cycles
       (0.94 ring periods a step at 943 ps, 0.83 at 833 ps) and both over 12
       steps of 3 core cycles.
       The counters must move together by a whole number of events, never
       more than the burst, and each single-reset sweep must see both whole and
       cut bursts. Then two long ring resets, each with 256 and then 300
       lookups on the counting path accepted in consecutive cycles from the
       first core cycle after the ring domain entered reset, and every result
       inside the reset: after it each counter must read exactly the number
       of lookups (0 for the failed kinds) and ``STATUS`` 0x05.
   * - ``+test=workload``
     - 10,000 cycles of lookups at full rate with about 750 updates and ring
       reads, on a result window of 544 entries from index 1,776, which
       straddles the boundary of the two result banks. Prints ``FIGURE
       result_latency_cycles`` (the largest accept-to-result distance, which
       must be 53), ``FIGURE lost_lookup_slots`` (lookup slots lost beyond
       one per accepted command, which must be 0), the reads of every node
       bank and result bank on a line ``READS``, and ``FIGURE
       least_bank_reads``. The run fails if any bank goes unread.

Every run starts from a reset of both domains, so every run checks the ready
and valid outputs in reset.

The directed cases that the protocol models call for are all in these runs.
Updates back to back with no lookup waiting are the map initialization at the
start of most runs, in which ``up_ready`` must stay high. A node command for
level LEVELS cannot be written while LEVELS is 16, because the level field has
four bits, so that case is not run.

Error sweep
~~~~~~~~~~~

A fault in the correction of one field bit can show for only a few syndromes,
and only in a lookup whose result depends on that bit. The sweep in
``+test=errors`` therefore plants an error in every bit at every level, under
lookups that depend on every field.

The sweep path runs through all sixteen levels on map 2. Each of its nodes has
internal bits 0 and 14 and external bit 15 set, and external bit 14 clear. A key
with nibble 15 at a level passes it, and a key with nibble 14 ends the walk
there with a match of length 3 at internal bit 14. Two lookups follow each
planted single error:

- the key that ends at the level, whose result index counts internal bits 0 to
  13 and adds the whole result base, and which walks on to the next level if
  external bit 14 is set;
- the key that passes the level (at level 15, the full-length key), whose next
  address counts external bits 0 to 14 and adds the whole child base, and which
  ends early if external bit 15 is clear.

At levels 1 to 15, the addresses one and each power of two away from the path
node hold empty nodes, so a wrong child address ends the walk one level early
with a shorter match. The node at each level takes a single error in each of its 64
bits, then each of its 63 other bits paired with the overall parity bit, which
gives a double error of every nonzero syndrome. An entry of each result bank
takes a single error in each of its 39 bits, a double error of every nonzero
syndrome and a triple error of every syndrome above 38. The counters and
``STATUS`` are checked after the node sweep and after each bank.

Same take
~~~~~~~~~

A transfer from the core delivers every count and status bit of an event at
one ring edge, the take. The same-take cases in ``+test=errors`` check this
for ``NODE_FAILED`` and ``STATUS[1]``. A node at levels 0, 7 and 15 in turn
takes a double error, and eight failed lookups of it follow, delayed by 0 to
16 core cycles so that their events fall at different points of the
handshake loop. Each lookup is made under 48 back-to-back reads that
alternate between ``STATUS`` and ``NODE_FAILED``, which start before the
result and end after the delivery bound. Once one read shows the event, no
later read of the other register may miss it. Across the 24 cases each
register must be the first to show the event at least once, and the counters
and ``STATUS`` must then read 24 failed lookups. In every second case the
reads start one ring period later. Without that, the takes kept one phase to
the reads in a run under sign-off's simulator seed, and every event showed
first in ``NODE_FAILED``.

Two takes are at least one handshake loop (4 ring plus 4 core periods)
apart, so a count that lands at the next take is seen. A lag of a single
ring period between the two registers cannot be seen, because reads of the
two alternate.

Running
-------

``make sim`` builds the bench with Verilator (``--binary --timing``) in
``build/sim`` and runs every entry of ``SIM_RUNS`` in ``mk/sim.mk``, which is
the list that ``design.json`` gives signoff. The build uses run-time copies of
the kit's fakeram models with the OR into the old word removed, and of the
kit's ``ICGx1_ASAP7_75t_R`` model with the notifier input of its latch tied
low. Under Verilator that notifier drives the latch unknown and closes the
gate in some cycles, and the reset runs then disagree with the gate's
function. ``+max_errors=N`` raises the limit of 20 errors after which a run
stops. All eleven runs take about 3 s together on the RTL. ``make sim``
prints each run's verdict and its ``FIGURE`` and ``READS`` lines.

Each check was seen to fail once. A copy of the model with one rule changed
was run against the RTL, and every change failed the runs named:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Change to the model
     - Failing runs
   * - Latency 54 instead of 53
     - directed
   * - Updates issued with no alternation
     - random, commits
   * - Root commits lost in some slots
     - random, commits
   * - Node writes landing one edge late
     - reset_core (the write sweep)
   * - ``up_ready`` without the move term
     - random, commits
   * - A single error in the parity bit treated as uncorrectable
     - errors
   * - Counter clears ignored
     - ring, errors, random
   * - W1C writes ignored
     - ring, errors, random
   * - Delivery bound of 2 ring periods
     - ring, workload
   * - Issued epoch one higher in ``EPOCHS``
     - random, workload
   * - Commits taking every second epoch
     - random, commits, workload

The write edge is only seen through a reset, because without one the slot
order alone decides what a lookup reads.

The error sweep was also run against three copies of the RTL, each with the
correction of one field bit at one level changed so that it acts on the wrong
syndromes: internal bit 2 at level 12, result base bit 1 at level 13 and
result base bit 5 at level 10. Each copy passes the bench without the sweep,
and the errors run failed on each.

The checks of the bank reads, the same take and ``cp_epoch`` after a long
reset were seen to fail on a copy of the RTL or of the bench with one change,
built with the bench in Verilator and run with all eleven runs:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Change
     - Failing runs
   * - ``NODE_FAILED`` adds the count of each take at the next take
     - errors (64 errors, all in the same-take cases), random (both seeds,
       counter limits)
   * - Workload result window from index 0, all in result bank 0
     - workload (``the workload never read result bank 1``)
   * - Reset value of ``select_d`` bit 3 set at level 4 (mutant 28)
     - reset_core (``cp_epoch`` 202 and 203 after the long resets)
   * - Reset term of the update unit's ``done_enable`` removed (mutant 97)
     - reset_core (``cp_epoch`` 31 and 19)

The earlier errors cases pass on the first copy, because after a settle the
late count has arrived. With the bench's earlier result window the workload
read result bank 1 only (8,365 reads, 0 on bank 0), and it now fails with
that window.

Surviving mutants
~~~~~~~~~~~~~~~~~

The base bench of release 1.0 left three survivors in sign-off's draw (run
20), and the poison bench the same three under other numbers:

.. list-table::
   :header-rows: 1
   :widths: 12 12 40 36

   * - Base
     - Poison
     - Mutant
     - Answer
   * - 17
     - 18
     - Reset value of ``control_r`` bit 2 (``op[0]``) set at level 8
     - Equivalent, proof below
   * - 28
     - 29
     - Reset value of ``select_d`` bit 3 set at level 4
     - ``cp_epoch`` after a long core reset
   * - 97
     - 98
     - ``done_enable`` without its reset term, so ``done_epoch_delayed``
       keeps its value through a reset
     - ``cp_epoch`` after a long core reset

Mutants 28 and 97 change only data that a core reset loads into the gated
payload registers, and that data reaches a port only as ``cp_epoch`` after a
reset longer than the pipeline. Each fails ``+test=reset_core`` with the check above
in both revisions, and every other run passes.

Mutant 17 changes no output. Proof: the mutant differs from the design only
in the reset value of ``control_r.op`` at level 8, and in both the reset
value has ``valid`` low. The field ``op`` of a slot is copied unchanged from
``control_r`` through ``control_c`` and ``control_d`` of each level and into
``op_t`` of the result stage, and every other use of it is gated by the valid
bit of the same register: ``node_write`` at each level takes
``slot_in.valid``, and ``result_write`` and ``commit_r`` take ``valid_t``.
At the first edge after the reset ``control_r`` loads ``control_in``, which
is the same in both. By induction over the edges, wherever the two differ the
register holding the difference has ``valid`` low in both, and its other
bits are equal. No gated use then changes, and since ``valid``, ``update``,
``hit`` and the error flags are equal in every register, so are every clock
gate enable, bank access and output. The poison revision adds no use of
``op``, so the proof holds for mutant 18 as well. Sign-off's prover found
mutant 18 equivalent in run 21 and left it undecided in the other runs.

Results
~~~~~~~

The figures below are from ``signoff run signoff/papeete_lpm.toml --only
bench,coverage,mutants`` at four threads, on the bench and model of this
change and the RTL of release 1.0. It gave ``SIGNOFF PARTIAL`` with the three
checks passed in 3 minutes 56 seconds. The run has no number in the run
table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Bench
     - All eleven runs pass, 2.8 s of RTL simulation together
   * - Coverage
     - Every line and branch (100%)
   * - Mutants
     - 29 of 30 caught, and 20 of 20 in control logic, with one of each
       proved equivalent. The survivor is mutant 17, and mutants 28 and 97
       are caught by ``+test=reset_core``.
   * - ``+test=workload``
     - Reads per node bank fall from 8,467 at level 0 to 3,653 at level 15.
       Result bank 0 is read 4,096 times and result bank 1 4,186 times
       (``bench_least_bank_reads`` 3,653)

``make sim`` gives slightly different counts (8,637 to 3,683, and 4,115 and
4,250), because it starts the simulator with its own seed.

Poison revision
---------------

The poison revision is verified by the same testbench and model, changed by
the revision's bench patch and built with the define ``POISON_REVISION``,
which only the revision's design description sets. Without the define the
model ignores bit 51 and the bench behaves as the base bench. With it the
model follows the interface note, section Poison revision:

- Bit 51 is tested on the node word as corrected by the syndrome table, at
  every level that a lookup reads. A poisoned read ends the walk as a double
  error does, and a word with a double error is not tested.
- The poison event is recorded with the result's counts at the end of cycle
  t + 53, so ``STATUS[4]`` is bounded from each poisoned result in the same
  way as ``STATUS[1]`` and ``NODE_FAILED``.
- After a ring reset, every poison event made from the reset's first ring
  edge on must reach ``STATUS[4]`` within the delivery bound of the later of
  its cycle and the reset's end. The rule is not applied when a core reset
  began after that edge, because the core reset may drop the event.
- A read of ``STATUS`` with bit 4 set and bit 1 clear fails, unless a W1C of
  bit 1 without bit 4 acted after the last clear of bit 4.

Every base run is kept. Under the define three of them change their maps:

- The directed paths, the error sweep path and its neighbour nodes are built
  with bit 51 clear, because these runs check their lookups against their own
  account of the map. The random draw of the bit is still made, so the rest
  of each run is unchanged.
- The random maps set bit 51 in one node in 128 instead of one in eight. Each
  random run must see at least one poisoned read and one read of ``STATUS``
  with bit 4 set.
- The workload keeps the base draw but writes every node that a root or child
  base can reach with bit 51 clear. A node command whose draw gives bit 51
  writes the poisoned word to the same offset 64 entries further on, beyond
  the window that roots and child bases cover. The run fails on any poisoned
  read, and on any bank that it never reads, as in the base revision.

The twelfth run, ``+test=poison``, builds a path with a match at every level
and a path with no match at any level, and poisons their nodes at levels 0, 7
and 15 in turn. After each case it reads
the counters and ``STATUS`` and compares them with the case's own count.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Check
   * - Node words, at each level
     - Poisoned on the path with no match, where only the poisoned read can
       mark the walk. On the path with matches: poisoned with no error, with a single error in a data bit, a check bit,
       the parity bit and bit 51, and an unpoisoned node with an error in bit
       51. Double errors with and without bit 51. Check bits 0 and 1 with data
       bit 50 inverted (s = 58, e = 1), which fails a live node as poisoned
       and lets a poisoned node through with the other result bank, and the
       same syndrome from reserved bits 52 to 54.
   * - Bystanders, at each level
     - Walks that end above the poisoned level, lookups on an invalid root
       that points at the path, and update slots of every kind that pass the
       poisoned node, with no count and no status bit.
   * - Writes against lookups, at each level
     - Poisoned and clean node writes and commits between lookups at full
       rate. Both outcomes must occur, and every failed result must count once
       in ``NODE_FAILED`` with ``STATUS`` reading 12h.
   * - Free and reuse, at each level
     - A node copied, linked, poisoned once its commit has completed, written
       clean and linked again, with no failed lookup. Then a W1C of bit 4 and a
       clean write over the poisoned node with no lookup in flight, after which
       bit 4 and ``NODE_FAILED`` must read zero until the bound has passed
       from cycle s + 53.
   * - Bound, at each level
     - One poisoned lookup under back-to-back reads of ``STATUS``. Bits 1 and
       4 must rise in the same read, not before the end of cycle t + 53 and
       no later than the bound. Then a W1C of bits 0 to 3 leaves bit 4, and
       a W1C of bit 4 clears it.
   * - W1C race, at each level
     - A poisoned lookup in every cycle against 40 W1C writes of bit 4, each
       read back at once. At least one must meet an event at the same edge and
       leave the bit set, and at least one must clear it.
   * - Same take, at each level
     - Eight poisoned lookups under alternating reads of ``STATUS`` and
       ``NODE_FAILED``, as in the same-take cases of ``+test=errors``, with
       ``STATUS`` reading 00h or 12h. Over the three levels each register
       must be the first to show the event at least once.
   * - Idle clear, at each level
     - Three poisoned lookups set bit 4, and the block idles. A W1C of bit 4
       follows, with the block still idle, and back-to-back reads over
       eight of the longest handshake loops (9 ring plus 6 core periods, so
       84 reads at 943 ps and 82 at 833 ps) must each read ``STATUS`` as
       02h. ``LOOKUPS`` and ``NODE_FAILED`` must then read 3.
   * - Lone events, level 0
     - 45 poisoned lookups, each after a W1C of bits 1 and 4, delayed by 0 to
       44 core cycles from the end of that write, which covers one handshake
       loop (at most 6 ring and 6 core periods, 32 core cycles at 943 ps and
       35 at 833 ps). Bits 1 and 4 rise in one read, and after a W1C of bit 4
       the bit must stay clear for 14 ring periods, so a second transfer of
       the same event fails. The delays from
       the event to ``STATUS[4]`` must spread over at least the shortest loop
       (4 ring and 4 core periods) less one ring period.
   * - Core reset sweep, level 0
     - Core resets of the minimum length, one cycle apart, whose first cycle
       falls from 4 cycles before the result to 3 cycles past the first start
       that lies a whole bound after the event. A reset at or before the
       result must leave no count, one that starts at least the bound after
       the event must leave it counted, and both outcomes must occur in
       between. The bound is 10 ring plus 8 core periods, 50.4 core cycles
       at 943 ps and 56.0 at 833 ps, so the sweep takes 60 resets at 943 ps
       (4 before the result to 55 after it) and 66 at 833 ps (4 before to 61
       after), and the last 4 start past the bound at either period.
   * - Ring reset sweep, level 0
     - 21 ring resets of the minimum length, one ring period apart, whose
       first edge falls from about 3 ring periods before the event to past
       its bound. An event at or after that edge must be counted after the
       reset, one at least the bound before it must not be counted again, and
       both outcomes must occur in between.
   * - Both resets, level 0
     - 12 pairs of resets of the minimum lengths, with the pins up to 20 core
       cycles apart in either order, from a random cycle of a stream of
       poisoned lookups. Then the root is committed again and one poisoned
       lookup must fail and count.
   * - Long ring reset, level 0
     - 256 poisoned lookups accepted in consecutive cycles from the first
       core cycle after the ring domain entered reset, every result inside
       the reset. After it ``LOOKUPS`` and ``NODE_FAILED`` must read 256, the
       other counters 0, and ``STATUS`` 12h.

After each reset case, bits 1 and 4 and ``NODE_FAILED`` must agree: all set
by the poisoned lookups whose transfer was applied, or all clear. The sweeps
and the reset cases run at level 0 only, because the event leaves with the
result whatever the level of the poisoned node.

Results
~~~~~~~

The figures below are from run 23, ``make poison-test`` in a clean clone of
6726fcc, which is ``signoff run`` of the poison configuration with ``--only
design,bench,coverage,mutants`` at four threads. It took 5 minutes and gave
``SIGNOFF PARTIAL`` with all four checks passed and the others not run.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Bench
     - All twelve runs pass, 3.9 s of RTL simulation together
   * - Coverage
     - 420 of 420 lines and 110 of 110 branches (100%)
   * - Mutants
     - 28 of 30 caught, and 19 of 20 in control logic, with one of each
       proved equivalent
   * - ``+test=poison``
     - 73 us of simulated time, within the 120 us watchdog. The first read
       of ``STATUS`` with bit 4 set came 30.9, 27.5 and 27.4 ns after the
       event at levels 0, 7 and 15 (bound 47.5 ns). Lone events reached
       ``STATUS[4]`` 11.2 to 32.6 ns after their cycle. Of the 40 W1C writes
       of bit 4, 7, 11 and 7 met an event at levels 0, 7 and 15.
   * - Reset cases of ``+test=poison``
     - Of the 60 core resets, 5 began at or before the result, 4 at least
       the bound after it and 51 between, of which 36 left the event
       applied. Of the 21 ring resets, 5 began at or before the event, 4 at
       least the bound after it and 12 between, of which 5 left it applied.
       None of the 12 double resets left an event applied.
   * - ``+test=random``
     - 330 poisoned reads (seed 1) and 528 (seed 2), and 47 reads of
       ``STATUS`` with bit 4 set in each
   * - ``+test=workload``
     - No poisoned read. Reads per node bank fall from 8,778 at level 0 to
       3,780 at level 15. Result bank 0 is read 8,570 times and result bank
       1 never.

The three survivors of run 23 lie in base logic: the reset values of
``control_r`` bit 2 at level 8 and of ``select_d`` bit 3 at level 4, and the
reset term of the update unit's ``done_enable``.

With the bench of this change, ``make poison-test`` at four threads gave
``SIGNOFF PARTIAL`` with design, bench, coverage and mutants passed in 4
minutes 4 seconds. The run has no number in the run table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Bench
     - All twelve runs pass, 3.3 s of RTL simulation together
   * - Coverage
     - Every line and branch (100%)
   * - Mutants
     - 29 of 30 caught, and 20 of 20 in control logic, with one of each
       proved equivalent. Mutants 29 and 98 are caught by
       ``+test=reset_core``, and mutant 18 survives (see Surviving mutants)
   * - ``+test=poison``
     - 82.8 us of simulated time, within the 120 us watchdog. In the
       same-take cases each register showed the event first 12 times
   * - ``+test=workload``
     - No poisoned read. Reads per node bank fall from 8,778 at level 0 to
       3,780 at level 15. Result bank 0 is read 4,663 times and result bank
       1 3,907 times

Each poison check was seen to fail once. Copies of the revision's RTL with one
rule changed were built with the bench in Verilator and run with all twelve
runs:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Change to the RTL
     - Failing runs
   * - Bit 51 not tested at level 7
     - random (seed 1), poison
   * - ``hit`` not set by a poisoned read
     - poison
   * - ``hit`` not set by a poisoned read at level 0
     - poison
   * - A double error with bit 51 set in its miscorrected word reported as
       poisoned
     - random (seed 2), errors, poison
   * - Bit 51 tested as read, without its correction
     - errors, reset_core, reset_ring, reset_both, poison
   * - Poison event without its ``NODE_FAILED`` count
     - random, reset_core, reset_ring, reset_both, poison
   * - Poison event one cycle ahead of the result's counts
     - poison
   * - ``STATUS[4]`` not sticky
     - random, reset_core, poison
   * - A W1C of bit 4 wins over an event at the same edge
     - poison
   * - A W1C of bit 4 ignored
     - random, reset_ring, poison
   * - ``STATUS[4]`` kept through a ring reset
     - ring, reset_both, workload
   * - ``poison_pending`` never cleared
     - random, poison
   * - ``poison_pending`` kept through a core reset
     - ring, reset_both, workload, poison
   * - The payload loads ``poison_pending`` alone, so an event in a start cycle
       is lost
     - poison

The two ``hit`` changes passed every run until the path with no match was
added, because every poisoned walk of the other runs had a match before it.
They were run again with ``+test=poison`` and ``+test=random +seed=1`` only.
The other copies were run before that path was added and have not been run
again since. None of these runs has a number or a record in the run table.
A further copy, in which ``poisoned_q`` loads ``poisoned_c`` without the
lookup term, passed every run. It changes no output, because an update slot
leaves the ingress with ``hit`` and ``node_failed`` low and only a lookup's
read sets them.

The two poison cases added with the same-take and idle-clear checks were
seen to fail on two further copies, run with all twelve runs on the bench of
this change:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Change to the RTL
     - Failing runs
   * - ``STATUS[4]`` set from the poison flag of the previous take
     - poison (same take at each level, bound, lone events)
   * - ``poison_pending`` never cleared
     - random (both seeds), poison (idle clear at each level and most other
       cases)

A copy of the revision's bench with the workload's result window from index 0
failed the workload run (``the workload never read result bank 1``). The
copies of mutants 29 and 98 failed ``+test=reset_core`` and passed every
other run, and the copy of mutant 18 passed every run.

Speed grade 1.2 GHz
-------------------

The grade's design files set ``+period_ns=0.833``, so every run of the bench,
the gate-level runs and the mutant runs take ``core_clk`` at 833 ps, with the
reset lengths, crossings and event bounds that the bench derives from the
period (see Runs). In the sign-off of the grade's base revision (run 44's
``make signoff GRADE=1200`` and its release sign-off, as in run 41) the eleven runs passed on the RTL, and on the
synthesized and the final netlist from three random starts and from all ones;
lines and branches were covered 100% (410 and 110); sign-off's draw of 30
mutants caught 29 and of 20 in control logic all 20, the survivor being
mutant 17, which the proof above answers. In the poison revision's sign-off
of the grade (runs 42 and 44) the twelve runs, ``+test=poison`` among them, passed
on the RTL and at gate level, lines and branches were covered 100% (420 and
110), and the mutants 29 of 30 and 20 of 20, the survivor being mutant 18. These are sign-off's figures; no run
of the bench at 833 ps was compared with its run at 943 ps.

With release 1.3's RTL, the grade's base sign-offs (run 53 and its release
sign-off, run 54) passed the eleven runs on the RTL (``bench`` 15 of 15, the
two long ring resets of ``+test=reset_crossing`` among them) and ``gatesim``
22 of 22, with lines 413 of 413 and branches 112 of 112 covered and the
mutants 30 of 30 and 20 of 20.
In the poison revision's sign-offs (run 53 and its release sign-off, run
55) the twelve runs, ``+test=poison`` with its long ring reset among them,
passed on the RTL (``bench`` 16 of 16) and at gate level (``gatesim`` 24 of
24), lines 423 of 423 and branches 112 of 112 were covered, and the mutants
30 of 30 and 20 of 20 were caught.

Not covered
-----------

- The counters and the core's 32-bit event counts are never driven to their
  wrap. The largest transfer from the core carries 300 events of a kind (the
  long ring resets of ``+test=reset_crossing``), so a status flag whose count
  has wrapped to zero is not tried.
- Only ``LEVELS`` of 16 is simulated. Mode ``shift`` and the scan chains are
  covered by the scan shift simulation, not by this bench.
- After a core reset, ``EPOCHS[15:8]`` is not checked until the next
  completion, because the interface note does not say what it reads then.
- In the base revision the poison bit is set in about one node in eight and
  must be ignored.
- In the poison revision the lone events cannot be placed on a given cycle of
  the handshake, whose phase is not seen at the ports. The spread of their
  delivery delays stands in for that, and it is checked.
- Bank reads are counted by the model from the walks, not at the banks'
  pins.
- The workload reads both result banks only since its result window was
  moved. Before, the base workload read result bank 1 alone and the poison
  workload result bank 0 alone (0 reads of bank 1 in run 23, against 8,570
  on bank 0). Sign-off's power and drop have not been run on the new
  workload. The fakeram's internal power hardly follows its reads (2.988 and
  2.982 mW for the two result banks in run 22), so little change is
  expected.
- ``cp_epoch`` after a core reset is checked only after the two long resets
  of ``+test=reset_core``, and against the specification's reset rule, not
  the interface note.
- A lag of one ring period between ``STATUS`` and ``NODE_FAILED`` is not
  seen (see Same take).
- Mutant 17 (18 in the poison revision) is answered by the proof above, not
  by a test.
