Protocol models
===============

The update port, the slot pipeline and the completion port together decide
what every lookup reads while the map-management firmware changes a trie by
copy-on-write. We checked that protocol with two Murphi models before the
update unit's RTL was written. ``model/update_protocol.m`` follows the
messages between the firmware, the update port, the pipeline and the
completion port. ``model/slot_pipeline.m`` follows the slot pipeline cycle by
cycle with the issue rule, the command register, the queue and every table.
``make model`` turns each model into a C verifier with rumur (the Debian
package), builds it with ``cc -O2 -mcx16 -std=c11 -pthread`` in
``build/model`` and runs it with a limit of five minutes. The target is not
part of CI.

Message model
-------------

The agents are the firmware, the update port, a pipeline of one stage per
table and the completion port. A lookup source offers lookups at any time.
Every agent is a state machine, and a message that its state does not expect
is an error.

- The firmware keeps one map with one key, so the trie is the path root,
  level-0 node, leaf. It changes the map in two ways: a new leaf followed by
  a node commit of the parent in place, or a new leaf and a new level-0 node
  followed by a root commit. It marks the nodes that a commit replaces as
  retired with the epoch it expects for that commit, and frees them when that
  epoch comes back. A freed node is used again by writing it again.
- The update port has the command register, the two-entry queue, the
  registered ``up_ready`` and the issue rule of the interface note, section
  Issue rule.
- The pipeline is a sequence of four slots (ingress and root table, bank 0,
  bank 1, result and completion) that advance together.
- The completion port passes the epoch of each commit to the firmware, which
  expects the epoch of its oldest outstanding commit.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Size
     - Value
   * - Levels
     - 2
   * - Node addresses
     - 2 at level 0, 3 at level 1
   * - Maps, keys
     - 1, 1
   * - Epoch counter
     - 1 bit, so it wraps every second commit
   * - Lookups in flight
     - at most 2

Three leaf addresses let firmware keep two commits outstanding, which is the
whole range of the 1-bit epoch. The properties are:

- Ownership. A lookup reads only nodes that were in its map when it was
  accepted, so no node that a commit replaced is read by a lookup accepted
  after the commit's issue. No write lands on a node while a lookup that
  needs the old contents can still read it.
- Data. Every lookup reads the map of the last commit issued before its
  acceptance at every level, all old or all new.
- Order. Results leave in the order of acceptance. Completions come in commit
  order, each after the result of every lookup accepted before its commit.
- Deadlock. The firmware can always go on to start another update (a
  liveness property), and no state is stuck.

Slot pipeline model
-------------------

The model steps one ``core_clk`` cycle at a time. It contains the command
register, the queue, ``up_ready`` as a register, the issue rule, the epoch
counter, the root table, one bank per level and the result table. A slot's
age is the number of cycles since its acceptance or issue. The accesses are
placed at these ages:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Table
     - Lookup reads
     - Update writes
   * - Root table
     - during t + 1
     - at the end of s
   * - Bank L
     - address sampled at the end of t + 1 + 3L
     - at the end of s + 1 + 3L
   * - Result banks
     - address sampled at the end of t + 2 + 3·LEVELS
     - at the end of s + 2 + 3·LEVELS

The result is presented in t + 5 + 3·LEVELS and the completion in
s + 7 + 3·LEVELS. Each bank and result table has one port, so a read and a
write at the same edge is an error. The requesters hold valid and the command
until the transfer. The model runs with 2 levels, at most 2 lookups in flight
and at most 4 commands offered, held, queued or in the pipeline at once. It
issues five kinds of command: a root commit, a node commit to level 0, a node
write to level 1, a node write to a level beyond the last, and a result
write.

The properties are:

- Every lookup sees, in every table, every update issued before its
  acceptance and none issued after it, and writes to one table land in issue
  order.
- No bank is accessed twice at one edge, and no command is loaded into a
  full command register.
- A waiting lookup is accepted within one cycle, a waiting command within one
  cycle, and a queued command is issued within one cycle. While updates go
  out back to back, ``up_ready`` stays high.
- Completions come in commit order, after the results of every lookup
  accepted before the commit, and at least three cycles after each of them.

Two levels are enough because every read and write age is 3L plus a
constant, with the same constant for the lookup and the update of one bank.
Whether a lookup accepted in t sees an update issued in s at level L depends
only on the sign of t − s, the same at every level. Two levels show the rule
at a level and across levels, which is what an all-old or all-new walk needs.
The result and completion ages differ by 2 at every depth. The bounded waits
depend only on the issue rule's state of the last cycle, which the model
reaches with two lookups in flight, so more lookups cannot lengthen them.

What the models leave out
-------------------------

- Core and ring resets, the register ring and ECC errors. A reset clears the
  port, the pipeline and the epoch counter, and the testbench covers it.
- Walks that end early. Such a walk reads fewer banks, so it cannot add a
  read to a bank or a table.
- More than one address per bank in the slot model. A write to one address
  cannot change a read of another, and the timing does not depend on the
  address.
- Four maps. Roots of different maps do not interact.
- Node commits to level 1 and node writes to level 0 in the slot model. A node
  write and a node commit travel the same way to their bank and differ only in
  the completion.
- In the message model, a queue full enough to hold the port back. The
  firmware cannot send commands faster than the alternation drains them at
  this size, so ``up_ready`` stays high. The slot model covers that case.
- Requesters that drop valid before the transfer (see below).

Decisions
---------

- The message model lets the firmware run at any speed against the clock, so
  its commands and completions meet the lookups in every phase.
- The firmware identifies completions by order and checks the epoch against
  the one it predicted. It keeps no more commits outstanding than the epoch
  has values.
- The slot model records, for each table, the age of the last update that
  wrote it. A read is correct when no older update is still waiting to write
  and the last writer is older than the lookup. This needs no absolute
  counters, which would multiply the states without adding any behaviour.
- Idle fields are undefined, so that equal states compare equal.
- A commit that has written its table travels on as a completion with only
  its epoch and its count of earlier lookups.

Results
-------

``make model`` in run 25 (commit 85623b0), both verifiers with 15 threads on a
machine that ran other work beside them, so the times are only a guide:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 12 24

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``update_protocol``
     - 1,063,971
     - 2,466,843
     - 8 s
     - no error, all covers hit
   * - ``slot_pipeline``
     - 9,410,604
     - 27,799,224
     - 95 s
     - no error, all covers hit

The covers show that the collisions occur: a lookup accepted the cycle
before and the cycle after an update's issue, a root commit between two
lookups, a node write between two lookups at its bank, updates back to back,
a command waiting with the queue full, two commits in flight, the epoch
wrapping, a completion three cycles after a result, a lookup behind a commit
that replaced its leaf or its root, and a freed leaf written again.

Neither model found a fault in the rules of the interface note. The checks
below found one sentence of the note wrong and show two margins. Each ran once
on a modified copy of a model that is not committed, so their figures have no
run number and cannot be rebuilt from the repository.

Completion three cycles after a result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The section Epochs and completions says that the completion in s + 55 comes
"two cycles after the result of the last lookup accepted before it". A lookup
accepted in s − 1 has its result in s + 52, so the completion comes three
cycles after it, and later for older lookups. A copy of the slot model that
asserted the sentence as written failed after 12 cycles (a lookup and a root
commit accepted together, the commit issued two cycles later, and the
completion four cycles after the result). The model as committed checks a
gap of at least three, and its cover shows that three is reached. The
interface note should read: "in cycle s + 55 (s + 7 + 3·LEVELS), at least
three cycles after the result of every lookup accepted before it (exactly
three when a lookup was accepted in s − 1)". The row "A commit in flight and
a lookup accepted after it" of Ordering cases should say "at least three
cycles after" as well.

Reuse before the epoch returns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A copy of the message model in which the firmware frees the replaced nodes
as soon as it sends the commit passed on 5,272,761 states, and its cover
showed a freed leaf written again while a lookup accepted before the commit
was still in flight. A write sent after a commit is issued after it, and it
lands behind every lookup accepted before the commit's issue, so the lookup
reads the old node first. The rule that firmware waits for the epoch is
therefore a margin, not a need, in this pipeline. We keep it, because it
still holds if a later revision lets slots overtake.

Epoch wrap
~~~~~~~~~~

The unit holds fewer than 60 commits that were accepted and not yet
completed (the command register, two queue entries and 56 cycles from issue
to completion), so an 8-bit epoch never repeats among them. A copy of the
message model with a 1-bit epoch, four leaves and up to four commits
outstanding passed every safety property on 173.9 million states in 249 s,
and its cover showed one completion freeing the nodes of two commits with
the same epoch. That early free is safe for the reason above. Its liveness
pass was stopped at 900 s. Firmware that keeps 256 or more commits outstanding
can therefore free nodes early or, if it overwrites its retire list, lose
them, but it cannot make a lookup read a wrong node.

Root table slack
~~~~~~~~~~~~~~~~

A copy of the slot model that writes the root table one cycle late (at the end
of s + 1) passed, because no lookup is accepted in s. Two cycles late fails.
The bank and result writes have no slack: one edge early or late puts a write
and a read on one port.

Checks seen to fail
-------------------

Each property was seen to fail once in a scratch copy with one rule changed.
The copies are not kept.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Change
     - Model
     - Reported
   * - Updates issued whenever the queue is not empty
     - slot
     - lookup port waits too long
   * - Updates issued only after a cycle with no lookup valid
     - slot
     - queued command waits too long
   * - Node writes one edge early
     - slot
     - single-port bank accessed twice at one edge
   * - Root table written two cycles late
     - slot
     - lookup misses an update issued before its acceptance
   * - Root table read in t + 2
     - slot
     - lookup sees an update issued after its acceptance
   * - Level-0 commits landing in bank 1 at s + 1, no lookups
     - slot
     - table writes land out of issue order
   * - ``up_ready`` from this cycle's issue
     - slot
     - the port stalls while updates go out back to back
   * - ``up_ready`` always high
     - slot
     - a command is loaded into a full command register
   * - Completion in s + 3 + 3·LEVELS
     - slot
     - completion before the result of an earlier lookup
   * - Earlier lookups counted from age 2
     - slot
     - result of a lookup that no commit counted
   * - New leaf written into the live leaf
     - message
     - node rewritten while a lookup that needs its old contents can still
       read it
   * - Commit sent before the leaf write
     - message
     - lookup reads a value that its map never had
   * - Level-0 writes one stage late
     - message
     - lookup reads a leaf that its map no longer has
   * - Root written one stage late
     - message
     - lookup reads a root that its map no longer has
   * - Lookups on level-0 node 1 leave after bank 0
     - message
     - result out of lookup order
   * - Completions at the ingress
     - message
     - completion before the result of an earlier lookup
   * - Root commit completions lost
     - message
     - completion out of commit order
   * - Node writes completed too
     - message
     - completion while no commit is outstanding
   * - No limit on outstanding commits, four leaves
     - message
     - completion port overflows
   * - No completions at all
     - message
     - liveness "firmware can always start another update" violated
   * - Clock stopped while a completion waits, completions taken in pairs
     - message
     - deadlock

Directed tests
--------------

Each counterexample and each margin calls for a directed testbench run:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Test
     - What it checks
   * - completion after a lookup in the cycle before the commit
     - Lookup accepted in s − 1, commit issued in s, completion exactly three
       cycles after that lookup's result
   * - commit in each alternation phase
     - With both ports waiting, node and root commits issued right after and
       right before a lookup, lookups in s − 1 and s + 1 reading old and new
   * - root commit between two lookups
     - Lookup in s − 1 on the old root, lookup in s + 1 on the new root
   * - node write between two lookups at its bank
     - The write lands at the edge between the two reads of its bank, at
       levels 0 and LEVELS − 1
   * - command waits with the queue full
     - Three commands and a fourth held, with lookups waiting, ``up_ready``
       low for one cycle at most and no command lost
   * - updates back to back
     - No lookup waiting, one update per cycle, ``up_ready`` high throughout
   * - both ports waiting
     - Lookups and updates alternate, and each port waits at most one cycle
   * - freed node reused at once
     - Firmware writes a replaced node as soon as its epoch returns, and
       again with the commit still in flight, with lookups on the old path
   * - epoch wrap
     - More than 256 commits, ``cp_epoch`` going from 255 to 0 in order
   * - node command beyond the last level
     - A node write and a node commit for level LEVELS take a slot, write
       nothing, and the commit completes with its epoch

Open points
-----------

- The interface note does not say whether a requester may drop ``lk_valid``
  or ``up_valid`` before the transfer. The models assume it may not. A lookup
  request withdrawn after an update slot would leave the next slot empty,
  which costs throughput but no order. We propose adding "A requester keeps
  valid and its payload until the transfer" to section Lookups and to
  section Acceptance and the queue.
- The completion sentence above needs the change given there.
