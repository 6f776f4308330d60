Design review
=============

The plan was reviewed before any design work in separate review sessions
that had no part in it and saw only the requirements and the plan. Each
worked concrete cases through it and reported only faults that it could
show. A second set of
cases came later from a reading of the plan and the requirements (S1), and our own
work found a few more (W1 to W3). Each fault
below has the fix that the plan or the design took and the test or run that
covers it. Figures in a failing case are estimates from the plan, and
measured figures in the last column name their run. Testbench runs are named
by their plusargs (see the verification note), and layout runs by their record
under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R1
     - With the bank clock 60 ps after its slice's registers, a node write's
       code word reaches ``wd_in`` of the next bank 30 to 70 ps after the edge
       and must hold for 118 ps, so about 1,290 bank inputs miss hold.
     - serious
     - The bank clock arrives slightly before the registers that drive it,
       sized at FF for the 50 ps hold and at SS for the D setup; the masked
       popcounts and the external-bit select moved from D to C.
     - Hold at FF in both modes from ``signoff run`` (run 05: 4,194 hold
       buffers, every bank input held except those of the one bank whose
       clock ended late; run 09, with the trunk of run 06: every bank input
       held at every corner, banks 16.1 to 27.7 ps ahead at FF)
   * - R2
     - With status in the core and a ring-side snapshot, a W1C followed by a
       read returns the bit still set, and a second W1C during the clear
       handshake is lost.
     - serious
     - Status and counters live in the ring domain and act in the cycle of the
       write. The core sends only accumulated events through one free-running
       handshake.
     - ``+test=ring``
   * - R3
     - A commit accepted in cycle 10 is issued in cycle 13 or later, so
       lookups accepted in cycles 11 to 15 still read the old node.
     - serious
     - The ordering point is the issue cycle, and the specification gives the
       exact issue rule.
     - ``+test=commits``, the slot pipeline model
   * - R4
     - An asynchronously asserted reset clears only part of a node write's
       fields before the bank samples them, and a half-cleared node is
       written.
     - serious
     - The reset synchronizers assert and release on clock edges, and the
       whole domain enters reset on one edge. No bank is written from the
       first cycle of reset.
     - ``+test=reset_core``
   * - R5
     - A registered ready stays high in the first cycle of reset, so a
       transfer is accepted and lost.
     - serious
     - Ready and valid outputs are forced low from the first cycle of the
       synchronized reset.
     - Every reset run checks the ready and valid outputs in reset
   * - R6
     - A closed clock gate keeps a random state through a synchronous reset
       and launches a phantom result.
     - serious
     - Every clock gate opens while its domain is in reset.
     - Gate-level simulation from random starts (``signoff run`` gatesim,
       all 22 runs on the synthesized and the final netlist of run 09) and
       the four-state run on the final netlist (runs 05 and 09)
   * - R7
     - A synchronous reset on every flop adds about 8,800 cells and a reset
       net of 9,300 loads.
     - serious
     - Only control and state flops have a reset.
     - Cell count of the first synthesis in the run table
   * - R8
     - The grid sized for the banks alone drops about 4% once the cells are
       counted.
     - serious
     - The grid is sized for the total power, with the 3% split between the
       layers above M7 and those below.
     - ``signoff run`` ir on the routed block: 1.19% (7.5 mV) in run 05, the
       whole drop above and below M7 together; 3.25% on VDD in run 09, on
       one rail under a bank row that the core straps did not reach; 1.18%
       in run 11, with the bank grid's halo cut to 1.5 um above and below
   * - R9
     - Sums modulo the bank size wrap a result block at 2,048.
     - minor
     - Child sums wrap at 256 and result sums at 4,096.
     - ``+test=directed`` (index wrap)
   * - R10
     - The slot bus had no hit bit, so a zero-length match looked like a miss,
       and no bit for a live walk.
     - minor
     - Both bits added.
     - ``+test=directed`` (zero-length prefix)
   * - R11
     - The overall parity is a 64-input XOR, one level more than the R budget
       counted.
     - minor
     - Counted in the budget.
     - Placed timing of the R stage
   * - R12
     - The result banks' read data pins lie at their south end, far from the
       output registers.
     - minor
     - R180 and MX, so that read data faces north.
     - Floorplan check (macro orientation)
   * - R13
     - The last level's full-length result index is a three-operand add.
     - minor
     - The full internal popcount moved to C, and D budgets the add.
     - Placed timing of the last level's D stage
   * - R14
     - With bit 51 ignored, synthesis removes its correction, so the ECO
       needs about five gates a level.
     - minor
     - No change to the base revision. The ECO adds the decode and counts its
       cells against the move limit.
     - The poison revision's ECO (runs 19 and 21: 237 cells added)
   * - R15
     - East-west hops over the banks have only M6, streets B and C have no
       band between their rows, and the flops alone need about 3,400 um².
     - minor
     - The plan states M6 and sizes the box from the cell area.
     - Floorplan and global-route runs
   * - S1
     - A core reset alone clears the crossing payload while the ring still
       sees the old request and samples it, so a mix of old and cleared bits
       is added to the ring counters.
     - serious
     - The payload register has no reset and loads only when a request
       starts. After a core reset the core starts a request only once its
       synchronized acknowledge is low, and the minimum core reset length
       covers the time in which the ring can still sample.
     - ``+test=reset_crossing``
   * - W1
     - The plan said a completion comes two cycles after the result of the
       last earlier lookup. The slot pipeline model showed that a lookup
       accepted just before the commit gives its result three cycles earlier.
     - minor
     - The specification says three cycles, from the same s + 55.
     - ``+test=commits`` (completion after a lookup in the cycle before the
       commit)
   * - W2
     - A result, completion or flit loaded on the edge that starts a reset is
       dropped, so its data outputs change while valid is low. Keeping the
       last values would cost 54 flops and a multiplexer on each output.
     - minor
     - The specification leaves these outputs undefined from a reset to the
       next valid.
     - The reset runs check the hold rule outside resets
   * - W3
     - The planned 50,000 cells do not fit the architecture: synthesis gives
       27,755 cells with ``LEVELS`` at its largest value of 16.
     - minor
     - The specification gives the measured size. Nothing was padded or cut.
     - Run 01

Poison revision
---------------

The plan of the poison revision (the sections Poison revision of the
specification and of the interface note) was reviewed in the same way, in a
separate review session that had no part in the plan and saw only the
requirements and the plan. The severities are that session's. The fixes are
in the plan. The covering tests are phases of ``+test=poison``, named by the
``phase`` string that the bench prints with a failure (L is the poisoned
level), the base runs under the bench define and the model's checks. Their
results are those of run 23, ``make poison-test`` on 6726fcc, in which all
twelve runs passed. Layout checks of the ECO are named by their run record.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - F1
     - A lookup hits a poisoned node at level 0. Its poison event is made in
       cycle t + 3 and its ``NODE_FAILED`` count at the result stage in
       t + 53, so the two mostly cross in different transfers. Firmware that
       reads and clears ``STATUS`` between them sees bit 1 alone afterwards
       and reports a double error.
     - high
     - The result stage makes the event in the cycle of the count, so both
       leave in one transfer and set bits 1 and 4 at one ring edge. The level
       marks a poisoned walk by setting ``hit`` with ``node_failed``, a pair
       that a walk of the base revision never has, and the result stage
       decodes it. The OR of sixteen
       levels is gone.
     - ``poison: level L, STATUS[4] within the bound`` for L = 0, 7 and 15,
       where bits 1 and 4 must rise in the same one of back-to-back reads of
       ``STATUS``, and ``poison: level L, poisoned on a walk with no match``.
       In every run the model fails a read with bit 4 set and bit 1 clear.
       Passed in run 23. No check reads ``NODE_FAILED`` at the edge of the
       two bits, because the bench reads the count only once the bound has
       passed.
   * - F2
     - An event taken just before a ring reset is cleared by it and never
       sent again, while the ring reset row said that it sets ``STATUS[4]``
       after the reset. An event made during a ring reset is dropped by an
       overlapping core reset, which that row did not allow.
     - medium
     - The ring reset row gives three cases: an event at least B before the
       reset does not set the bit again, one less than B before may set it,
       and a later one sets it within B of the later of its cycle and the
       reset's end unless a core reset drops it first.
     - ``poison: level 0, core reset step`` 0 to 59, ``poison: level 0,
       ring reset step`` 0 to 20 and ``poison: level 0, both resets, trial``
       0 to 11, and the model's rule for events after a ring reset's first
       edge, in every run. Passed in run 23.
   * - F3
     - The reset tests swept each reset alone around a poisoned read, but ran
       neither both resets together nor a reset over every cycle of a
       transfer that carries the poison flag.
     - medium
     - Both added to the plan.
     - ``poison: level 0, both resets, trial`` 0 to 11 (21 core cycles and
       4 ring periods, from a random cycle of a poisoned stream), and the
       core and ring reset steps of F2, which run from before the event to
       past its bound. Passed in run 23, where none of the 12 double resets
       left an event applied, so only the dropped outcome was seen there.
   * - F4
     - The plan gave neither the priority of set and clear of
       ``poison_pending`` nor what ``payload_poison`` loads, so an event in a
       start cycle could be lost or sent twice unseen.
     - medium
     - ``poison_pending`` follows the event accumulators: the payload loads
       pending OR event at a start, and pending clears then and loads
       pending OR event at every other edge.
     - ``poison: level 0, lone events over one handshake loop`` (45
       lookups, 0 to 44 core cycles after a W1C of bits 1 and 4), and the
       model's check in every run that bit 4 is never set without a cause.
       Passed in run 23, with deliveries 11.2 to 32.6 ns after the event.
   * - F5
     - The poison test was not tied to a lookup's read. The fakeram reads the
       old word on a write, so a reuse write to a freed node could make a
       false event.
     - medium
     - The test is made only when ``read_c`` is high, which needs a valid,
       live lookup slot that reads its bank. The C word clock does not load
       the word of a write.
     - ``poison: level L, reuse write with no lookup in flight`` and
       ``poison: level L, node freed, cleared and linked again`` for L = 0, 7
       and 15. Passed in run 23.
   * - F6
     - The ECO limits were tied to no check. ``clock_tree`` fails on the
       added flops and ``placement`` on any moved start cell.
     - medium
     - Start cells are locked in legalization and the goal bounds
       ``cells_moved`` at 300. ``[frozen]`` keeps ports, pins, pin order,
       outline, the clock tree with the new flops under ``except``, and the
       layers M8, V8 and M9. The lower grid is left to the grid and drop
       checks.
     - The whole sign-off of the poison revision in runs 21 and 24:
       ``frozen`` 9 of 9 (0 changes to ports, pins, pin order, outline,
       clock tree beyond the 22 listed flops, M8, V8 and M9) and
       ``cells_moved`` 0 of at most 300
   * - F7
     - With bit 51 in one node of eight, random walks end early and rarely
       reach the deep levels or the result banks, which would starve power,
       drop, coverage and mutants if the workload used such maps.
     - medium
     - The workload keeps every linked node unpoisoned and gives the power
       activity. The random maps poison about one node in 128, and dense
       poisoning stays in ``+test=poison``.
     - ``+test=workload``, which fails on any poisoned read and prints the
       reads of each bank, and ``+test=random`` with seeds 1 and 2, which
       must each see a poisoned read and a read of ``STATUS`` with bit 4
       set. Passed in run 23 (no poisoned read in the workload, 330 and 528
       in the random runs). Not done: the base bench does not print reads
       per bank, so the two revisions have not been compared.
   * - F8
     - The triple error that the code miscorrects into bit 51 was stated but
       not tested.
     - low
     - Added: check bits 0 and 1 and data bit 50 inverted give s = 58 and
       e = 1.
     - ``poison: level L, clean, check bits 0 and 1 and bit 50 inverted``
       and ``poison: level L, poisoned, check bits 0 and 1 and bit 50
       inverted`` for L = 0, 7 and 15, and the same syndrome from bits 52 to
       54 (``clean, triple error miscorrected into bit 51`` and ``poisoned,
       triple error miscorrected out of bit 51``). Passed in run 23.
   * - F9
     - The reason given for the bound 10 T\ :sub:`ring` + 8 T\ :sub:`core`
       counted one metastable cycle at each synchronizer, which would give
       12 T\ :sub:`ring` + 8 T\ :sub:`core`. The bound holds because the
       three cycles of each step already include a missed edge.
     - low
     - The extra 1 T\ :sub:`ring` + 2 T\ :sub:`core` is stated as margin for
       wire and clock-to-output delays.
     - Wording only. The bound is checked by the model in every run, and
       all twelve runs passed in run 23.
   * - F10
     - The new crossing from ``payload_poison`` to ``STATUS[4]`` was not
       named in the plan.
     - low
     - ``payload_poison`` is in the qualified crossing of the payload, and
       the constraints' 900 ps bound from ``core_clk`` to ``ring_clk``
       covers its path.
     - No bench test. ``signoff`` crossings and constrained passed on the
       routed database in runs 21 and 24 (the payload's qualified crossing
       counts 1,189 crossings with the new flag).
   * - F11
     - The same-edge reason for the W1C rule applies as well to an event
       between the read and the W1C, which is cleared. "The scan chain of its
       level" is undefined, because the chains run by location.
     - low
     - Firmware writes back only the bit 4 that it read as set. Each new flop
       joins the chain through the nearest register of its clock domain.
     - Wording, and the shift through all 17 chains of the ECO's final
       netlist on the signed-off base database in run 21 (7,903 flops, 0
       mismatches), as on the netlists of runs 18 and 19.

Spare cells and metal-only changes
----------------------------------

The plan of release 1.1, spare cells in the base revision and the poison
change as a metal-only change on it (the section Spare cells and metal-only
changes of the specification), was reviewed twice: the plan's own review
(V1 to V3) and a separate session that had no part in it, saw the
requirements, the specification's section and the scripts as they stood, and
worked truth tables of every gate list against the poison RTL, a Yosys proof of
the changed level against the base level with the spares wired, and queries
on run 26's early databases (S1 to S9). The severities are those of the
reviews.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - V1
     - The ring unit's cluster had only ``ring_clk`` flops. A ``ring_clk``
       flop samples a one-cycle event in about one case in four, and a flop
       on a result-stage leaf is gated off when the transfer is taken, so its
       accumulator is never cleared and a cleared ``STATUS[4]`` is set again.
     - serious
     - The ring cluster holds two ``core_clk`` flops on the accumulator leaf
       (``poison_pending``) and two on ``payload_clock``
       (``payload_poison``), besides two ``ring_clk`` flops for the status
       bit. ``start`` and ``take`` are kept as taps.
     - The floorplan check places every spare flop on its register's clock
       gate (run 26). The poison bench's idle-clear case, which clears
       ``STATUS[4]`` after an idle period and reads it clear 84 times, and
       the crossings check of the metal-only revision (run 27b).
   * - V2
     - The ECO's route can move clock wires and bank inputs with no margin
       left: the release 1.0 ECO rerouted about 1,500 nets.
     - serious
     - Only the nets whose pins change are routed, in a session that holds
       every other net and fails if a held wire changed. The held nets
       near the new wires (corner to corner or at a line end) are read as
       ``FIXED`` ordinary wiring, the rest as special wiring (run 27b held
       all as special wiring, against which the router skips the rules that
       start from a held wire's corners and line ends; run 29's sixth
       session, measured at corners only, still failed on one corner and
       four line-end violations; run 33 missed the router's patches, which
       are now read from DEF and measured too). The configuration bounds
       ``nets_rerouted`` at that count, and the clock arrival at every
       register and bank clock pin is compared with the base.
     - Runs 27b and 29: ``nets_rerouted`` and the arrival comparison in
       their records. Run 34: sign-off's ``routing`` check passed with 321
       nets rerouted and every other wire held; clock arrivals moved at most
       0.48 ps.
   * - V3
     - The bit-51 tap does not exist in the base netlist, and each level
       would need a new flop for it.
     - minor
     - The RTL has no register of raw bit 51. The node bank's read data is
       the raw word, and bit 51 feeds the syndrome and parity trees, so the
       net exists. Each level cluster holds a spare flop on ``word_c_clock``
       for the C-stage bit.
     - The ECO script connects ``rd_out[51]`` of each bank to its level's
       spare (runs 27 and 27b). Synthesis with the kept nets gave 27,632
       cells against 27,755 (run 26's record).
   * - S1
     - The new gates in front of ``hit``, ``node_failed``, ``clear_d``,
       ``live`` and ``select_d`` lie on C-to-D paths with about 40 ps of
       setup at SS (the reset path into level 15's ``hit`` had +37.2 ps in
       release 1.0's poison revision), 6 to 56 um from their clusters, and
       no spare can repair setup.
     - serious
     - Entry gates: an OR2 or AND2 with a tied input in front of each of
       these D pins, placed and timed by the base flow (128 gates). The
       change rewires only the tied input.
     - Setup of the base with the entry gates (run 26) and of the
       metal-only revision (run 27b).
   * - S2
     - The kept ``read_good`` net had no loads after mapping, and the
       floorplan removed it, so the selects could not be changed through
       it. Level 15 has no ``live`` register.
     - minor
     - The selects and ``full_d`` have entry gates. Level 15 has an entry
       gate on ``full_d`` and none on ``live``. Leaving the selects as in
       the base, which the review showed cannot change an output, was not
       taken, because it would change the poison RTL and equivalence is
       judged register by register.
     - Equivalence of the metal-only revision with the resynthesized
       poison RTL (run 27b).
   * - S3
     - Routing only the connected nets would leave the tie nets' wires on
       the moved spare inputs, a short. ``dont_touch`` bars every such
       change.
     - minor
     - Every net whose pins change is routed again, tie nets and old D
       nets included. The script lifts ``dont_touch`` on those nets and sets
       it again.
     - Run 27 routed every changed net, tie nets included, and left two
       shorts where a held wire covered a spare output (its record). Run
       27b: no short, ``lvs`` passed, but ``routing`` failed on 72
       corner-spacing violations between rerouted and held wires, which is
       open.
   * - S4
     - The ring cluster's anchor named ``u_ring.out_data``, which matches
       nothing, without notice. Nets kept for the event path that this
       change does not read carry ``dont_touch`` and bar repair on them.
     - minor
     - The anchor names ``ring_out_data``, and the hook fails on any anchor
       prefix that matches nothing. The 45 unused taps stay: they are the
       taps that the plan asks for, and their cost is in the base's timing.
     - The spare hook of run 26 (every anchor matched). Setup and hold of
       run 26.
   * - S5
     - The ring cluster leaves exactly one of each kind only if both resets
       are tapped asserted high, and each level has one ``word_c_clock``
       flop.
     - minor
     - Both reset trees have nets asserted high near every cluster (24 core
       and 2 ring nets). A level's leftover flop is on ``core_clk``.
     - The ECO script's reset taps and spare counts (run 27b).
   * - S6
     - The change adds loads to about 14 existing nets per level on the R
       and C paths (``bank_data[51]``, the syndrome and parity outputs,
       ``read_c``), which are routed again around fixed wiring.
     - minor
     - Not pre-wired, since that would build the change into the base. The
       slack of the affected paths is compared between the revisions.
     - Setup and hold of run 27b against run 26.
   * - S7
     - The spare flops' scan enables hung on the port net ahead of its
       buffer.
     - minor
     - Each spare takes the scan enable net of its reference register.
     - Electrical and shift-mode timing of run 26.
   * - S8
     - The poison configuration named the release 1.0 registers, which a
       metal-only netlist does not have.
     - minor
     - The metal-only configuration names ``spare_ring_payload_flop`` in
       the payload's crossing and has no ``except``. Base equivalence with
       the 44 spare flops was checked on run 26's placed database.
     - Crossings, frozen and equivalence of run 27b. Equivalence and
       structure of run 26.
   * - S9
     - The review had no rows here.
     - minor
     - This table.
     - This table.

Speed grade (release 1.2)
-------------------------

The plan of release 1.2, a 1.2 GHz grade of the same RTL (the section Speed
grade 1.2 GHz of the specification), was reviewed in one fresh reading of the
requirements, the whole plan and the grade's draft limits, aimed at the
grade's budgets and limits in operation and at mode changes. That reading
recomputed the port budgets (376, 336 and 416 ps), the time left inside the
block (429, 469 and 389 ps), the banks' power (3.4 and 5.7 mW), the
port-register bar (41.65 ps) and the projections of the known path classes,
and found them right. The severities are the review's, and the fixes are in
the plan. Run 44 built and signed off both levels of the grade from an empty
build folder; the rows say what stays open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - G1
     - Flat timing of a block inside a chip has read 4 to 6 ps worse than the
       block alone. With a 5 ps hold aim and a list of exceptions, an endpoint
       at +5.0 ps reads −1 ps in the chip, and release 1.1's worst endpoint at
       FF (+0.03 ps, result-stage data into result bank 1) reads −4 to −6 ps.
     - serious
     - The grade's limits bound sign-off's worst hold slack at +6 ps over
       every corner and mode, in both revisions (a goal on
       ``hold_slack_ns``). The flow keeps its 10 ps hold margin, and the
       post-route repair repairs hold to 9 ps with sign-off's extracted
       parasitics, and puts delay cells to 20 ps in front of an endpoint
       that ``repair_timing`` leaves under that.
     - Sign-off's ``goals`` check of both grade levels. Run 38 read +0.03 ps
       at FF on release 1.1's base database, with 18 endpoints under 6 ps.
       Run 39's swaps reached +3.3 ps at FF (``goals`` failed), and after its
       cell tier sign-off read −3.6 ps on ``scan_in[11]``, where
       ``repair_timing -hold`` had left the path (RSZ-0064). Run 41 repaired
       run 39's routed database again with the repair's own delay cells in
       front of such an endpoint: +9.0 ps at FF and SIGNOFF PASS of the base
       level. The poison level built on it (run 42) read +5.58 ps at FF on
       one scan hop whose neighbour the change rerouted. The base repair now
       adds that loss to the hop's margin (runs 43 and 44), and run 44's
       ``make signoff GRADE=1200`` from an empty build folder passed the
       goal in both levels: +9.0 ps at FF, the hop at +22.75 ps in the base
       and +15.76 ps in the poison level.
   * - G2
     - The poison change's paths had at least +56.7 ps at 943 ps and lose
       110 ps at the grade, so on release 1.1's layout they could reach about
       −53 ps. A change that swaps, resizes or moves no cell can only add
       delay.
     - serious
     - The grade's base is closed with a setup margin on the endpoints that
       the change reaches, sized from the slack change between release 1.1's
       base and poison databases plus the reroute. The poison change and its
       timing are run on a candidate base before that base is accepted. The
       flow closes the core reset synchronizer's paths 45 ps inside the
       period and repairs setup with 30 ps of margin.
     - Run 38, the first measurement on both databases: −64.6 ps (base) and
       −64.7 ps (poison) at SS, all on paths from the core reset
       synchronizer and on ``scan_in[0]``. The change costs the endpoints
       reached from the core reset synchronizer 28 to 38 ps and the walk-end
       and live terms 10 to 13 ps, which sized both margins. The change on a
       candidate base of the grade and the poison level's sign-off:
       ``make poison-metal-trial`` ran the change's first routing session on
       run 39's database, and the poison level built on run 41's base (run
       42) read setup +47.7 ps at SS, 3.3 ps more than its base, with every
       slack item passed; it failed only the hold goal (row G1). Run 44
       repeated that setup in both levels, signed off.
   * - G3
     - A second make target never rebuilds every level in one run.
     - medium
     - In part. ``make signoff GRADE=1200`` rebuilds both revisions of the
       grade from an empty build folder, and ``make signoff`` the 1.06 GHz
       grade. One run of both grades is not offered, because one grade took
       4 h 51 min (run 37), and both would take about ten hours.
     - One clean run of each. Run 44, ``make signoff GRADE=1200`` in a
       clean clone from an empty build folder, signed off both levels of the
       grade from 16:43 to 22:18 (5 h 35 min); for its first 2 h 20 min another routing
       run shared the machine. Run 45, ``make signoff`` of the 1.06 GHz
       grade with the pin comparison in a clean clone from an empty build
       folder, signed off both of its revisions from 22:51 to 04:15
       (5 h 24 min), repeating run 37.
   * - G4
     - The pin check proved only that the pin file was applied. The 1.06 GHz
       grade still took its pins from the pin placer, which moved them
       between releases 1.0 and 1.1, and the supply straps were not in the
       file while the plan sized the grid again.
     - medium
     - ``make pin-file`` writes the file once from release 1.1's final base
       database, with the M8, V8 and M9 supply shapes. It is compared with
       that revision's hand-off LEF. The base configurations of both grades
       compare their final pins with it by sign-off's ``frozen`` check. The
       grid above M7 stays as released (about 1.3% drop expected at about
       155 mW).
     - ``make pin-file-compare``: 384 pins and 408 rectangles compared with
       release 1.1's hand-off LEF, 0 differences, and a file written from a
       copy with ``lk_valid`` moved differs on that pin. ``frozen``
       passed 7 of 7 items on run 37's final base database, and ``make
       pins-selftest`` sees it fail on the moved copy, on ``lk_valid``.
       The ``frozen`` check in each grade's sign-off run: 7 of 7 items in
       the grade's ``make signoff`` from an empty build folder and in its
       release sign-off (run 44), and in the 1.06 GHz grade's ``make
       signoff`` from an empty build folder (run 45, with ``make
       pins-selftest``) and its release sign-off (run 47).
   * - G5
     - One ring cycle is 4.24 core cycles at 943 ps and 4.80 at 833 ps, so a
       bound or reset length counted in core cycles at 943 ps would be about
       two cycles short at the grade.
     - medium
     - The specification states these figures in each clock's own cycles and
       gives their values at both periods. The bench takes the core period
       as an argument, and the grade's bench runs set ``+period_ns=0.833``.
     - The grade's bench at ``+period_ns=0.833`` (sign-off's lock, design,
       bench, coverage and mutants groups of ``papeete_lpm_1200``, with the
       bench change of run 38): 15 of 15 bench items, lines 410 of 410 and
       branches 110 of 110, mutants 29 of 30 and 20 of 20 in control logic,
       in 4 min 10 s. The poison bench's core reset sweep stopped short of
       the delivery bound at 833 ps. It now runs to four steps past the
       bound at either period (60 steps at 943 ps, as released, and 66 at
       833 ps), and the poison level's bench (16 of 16), coverage (420 of
       420 lines, 110 of 110 branches) and mutants (29 of 30, 20 of 20) pass
       at 833 ps.
   * - G6
     - The plan's list of the worst paths named four, not five, and its
       ``lk_valid`` figure (+43.8 ps) came from release 1.0's placement.
     - minor
     - The first measurement gives the figure, and every failing class, on
       release 1.1's database.
     - Run 38: ``lk_valid`` into the ingress data gate's enable has +68.9 ps
       at SS at 833 ps, and no port path fails (the worst, +12.9 ps, is the
       core reset into ``up_ready``).

Release 1.3
-----------

Release 1.3 mends the counting of core events while the ring takes no
transfer, and makes CI simulate both revisions of both grades. The rows
below were found after release 1.2, by a case built from the interface note,
by reading the CI targets and by the 1.2 GHz grade's sign-off in run 53.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R1
     - A ring reset has no maximum length, and no transfer from the core is
       taken while it lasts. The core's 8-bit event accumulators wrapped
       every 256 events of a kind, so after 256 lookups inside one long ring
       reset the counters read 0 and ``STATUS`` 00h (05h expected), after 300
       they read 44, and in the poison revision ``STATUS[4]`` came without
       ``STATUS[1]`` and ``NODE_FAILED``.
     - high
     - Each count of the core is 32 bits, as wide as its counter, and each
       error kind has a flag that sets its status bit, so the status bit is
       set also when a count wraps to zero. The poison flag follows the same
       rule. The interface note, the specification and the integration notes
       state the rule. Both grades were laid out and signed off again.
     - ``+test=reset_crossing`` ends with two long ring resets (256 and 300
       lookups) and the poison bench's ``+test=poison`` with 256 poisoned
       lookups in one (``NODE_FAILED`` 256, ``STATUS`` 12h); all three failed
       on the 8-bit RTL at both grades and pass on the mended RTL.
       Run 48 laid out and signed off the 1.06 GHz grade with the mend
       (release sign-offs of runs 51 and 52), and run 53 the 1.2 GHz grade
       (release sign-offs of runs 54 and 55).
   * - R2
     - CI ran the functional checks of the 1.06 GHz base revision alone, so a
       change that broke the poison patches or either revision at 833 ps
       passed CI and showed only in ``make signoff``.
     - medium
     - ``make ci`` runs ``make poison-test`` at both grades and the test
       command at 833 ps too.
     - CI at 0eb6bd4 in a clean clone with an empty HOME: both grades passed,
       with ``make poison-test`` at each grade and the test command at 833
       ps, in 12 min on an otherwise idle machine.
   * - R3
     - Six rules of the interface note had to be guessed by a reader: the
       cycle that each payload field stands for, flits at the edges of a
       ring reset, the command fields that are ignored, the ``ring_clk``
       periods allowed, ``scan_in`` in functional mode, and what firmware
       does after a core reset.
     - minor
     - The interface note states each one (``ring_clk`` at 4 ns only), and
       the integration notes' firmware list takes the core reset rule.
     - Documents only. The payload rule and the ring reset's flits were
       read against ``lpm_ring.sv``, and ``scan_in`` against the scan flops'
       select; the list of ignored command fields was not traced through
       the RTL here.
   * - R4
     - The 1.2 GHz grade's post-route repair ended with a pass of swaps
       alone that acted only on negative hold, after the routing of its own
       hold buffers had moved other endpoints. In run 53 that left
       ``u_ingress.slot_key[16]`` at +1.4 ps at FF, under the grade's 6 ps
       goal, and the base sign-off failed ``goals``.
     - high
     - Every later round extracts again and repairs with cells wherever hold
       is under 7 ps, until a round changes no wire (22d918f).
     - Run 53, taken up again at the repair: round 2 added one buffer,
       round 3 changed nothing, and the base sign-off passed with +8.8 ps
       at FF (release sign-off run 54).
   * - R5
     - A metal-only change makes paths that the base never times, since a
       spare flop's D is tied low there. At the 1.2 GHz grade the poison
       change's path from the pending flop into the payload flop missed hold
       by 11.8 ps at FF, because the payload flop's leaf behind the payload
       clock gate is 59 ps later. The base repair's extra-margin table cannot
       name such a path.
     - high
     - At the grade the change puts the ring cluster's spare HB1, buffer and
       second AND2 in series in front of that D, still metal only.
     - Run 53's poison part, made again: the path holds +27.2 ps at FF,
       the revision +9.0 ps, with 321 nets routed again (bound 325), and its
       release sign-off passed (run 55). The 1.06 GHz grade's path holds
       +19.8 ps at FF without the cells (run 48).
