Papeete-LPM interface
=====================

Papeete-LPM looks up the longest prefix of a 64-bit key in one of four
longest-prefix-match maps and returns a 32-bit value a fixed 53 cycles after
the request. The maps are multibit tries of stride-4 tree-bitmap nodes held in
sixteen node banks, one per trie level, and their values in a 4,096-entry
result table. The map-management core changes the tries by node writes and
copy-on-write commits on a separate update port, and a register ring carries
status, counters and epochs.

This note gives everything that is seen at the ports and registers. All cycle
numbers count rising edges of ``core_clk``: "cycle n" is the clock period that
ends with rising edge n, and a transfer takes place in cycle n when valid and
ready are both high in it. The trie depth ``LEVELS`` is 16. Where a figure
depends on it, the rule for any depth from 12 to 16 is given too.

The block is built in two revisions. The base revision is the frozen design,
and the poison revision is made from it by the functional ECO. They behave
alike except where the section Poison revision says otherwise.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     -
     - Core clock, 943 ps
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low
   * - ``ring_clk``
     - in
     -
     - Ring clock, 4 ns only, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - async
     - Ring reset, active low
   * - ``lk_valid``
     - in
     - core
     - Lookup request valid
   * - ``lk_ready``
     - out
     - core
     - Lookup request accepted when high with ``lk_valid``
   * - ``lk_key[63:0]``
     - in
     - core
     - Key, most significant nibble first
   * - ``lk_map[1:0]``
     - in
     - core
     - Map number
   * - ``lk_tag[15:0]``
     - in
     - core
     - Tag, returned with the result
   * - ``rs_valid``
     - out
     - core
     - Result valid, one cycle per lookup
   * - ``rs_value[31:0]``
     - out
     - core
     - Value of the longest matching prefix, zero on a miss
   * - ``rs_hit``
     - out
     - core
     - A prefix matched
   * - ``rs_len[6:0]``
     - out
     - core
     - Length of the matched prefix, zero on a miss
   * - ``rs_tag[15:0]``
     - out
     - core
     - Tag of the lookup
   * - ``rs_error``
     - out
     - core
     - Uncorrectable error on the walk, reported as a miss
   * - ``up_valid``
     - in
     - core
     - Update command valid
   * - ``up_ready``
     - out
     - core
     - Update command accepted when high with ``up_valid``
   * - ``up_cmd[95:0]``
     - in
     - core
     - Update command
   * - ``cp_valid``
     - out
     - core
     - Commit completion, one cycle per commit
   * - ``cp_epoch[7:0]``
     - out
     - core
     - Epoch of the completed commit
   * - ``ring_in_valid``, ``ring_in_op[1:0]``, ``ring_in_hop[3:0]``, ``ring_in_addr[7:0]``, ``ring_in_data[31:0]``
     - in
     - ring
     - Incoming flit
   * - ``ring_out_valid``, ``ring_out_op[1:0]``, ``ring_out_hop[3:0]``, ``ring_out_addr[7:0]``, ``ring_out_data[31:0]``
     - out
     - ring
     - Outgoing flit
   * - ``scan_en``
     - in
     -
     - Scan shift enable, low in functional mode
   * - ``scan_in[16:0]``
     - in
     -
     - Scan chain inputs, chains 0 to 15 on ``core_clk``, 16 on ``ring_clk``
   * - ``scan_out[16:0]``
     - out
     -
     - Scan chain outputs, low until the chains are stitched in layout

While ``rs_valid`` is low, the other ``rs_`` outputs keep the values of the
last result. While ``cp_valid`` is low, ``cp_epoch`` keeps the last epoch.
While ``ring_out_valid`` is low, the other ``ring_out_`` outputs keep the last
flit. These outputs are unknown before the first result, completion or flit,
and from the first cycle of a reset of their domain until the next one.

Lookups
-------

A lookup is accepted in cycle t when ``lk_valid`` and ``lk_ready`` are high in
it. Its result is presented with ``rs_valid`` high in cycle t + 53 (t + 5 +
3·LEVELS), whatever the walk finds. Results leave in the order of acceptance,
and every accepted lookup gives exactly one result unless a core reset
intervenes.

A requester keeps ``lk_valid`` high and the request fields unchanged until
the transfer, and the same holds for ``up_valid`` and ``up_cmd``.

``lk_ready`` is low in a cycle in which the ingress issues an update slot
(see Updates) and while the core is in reset, and high otherwise. With no
update waiting, a lookup can be accepted in every cycle.

Node format
~~~~~~~~~~~

A node is a 64-bit code word: 57 data bits in [56:0] under a (64,57) extended
Hamming code.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Use
   * - [14:0]
     - internal bitmap
     - Prefixes of length 0 to 3 inside the stride
   * - [30:15]
     - external bitmap
     - Bit n set when a child exists for nibble n (last level: a full-length prefix)
   * - [38:31]
     - child base
     - Bank address of the first child in the next level
   * - [50:39]
     - result base
     - Index of the first result in the result table
   * - [51]
     - poison
     - Spare, ignored in the base revision (see Poison revision)
   * - [56:52]
     - reserved
     - Written as zero, ignored
   * - [62:57]
     - check bits
     - Check bit j is the parity of the data bits whose code position has bit j set
   * - [63]
     - overall parity
     - The XOR of all 64 bits is zero

Data bit i has code position p(i) = i + 3 + [i ≥ 1] + [i ≥ 4] + [i ≥ 11] +
[i ≥ 26], which lists the positions 3, 5, 6, 7, 9, ... 63 that are not powers
of two. A result word uses the same positions for its 32 data bits in [31:0],
check bits in [37:32] and the overall parity in [38].

On a read the syndrome s (six bits, from the check bits and the data) and the
overall parity e give:

.. list-table::
   :header-rows: 1

   * - s
     - e
     - Outcome
   * - 0
     - 0
     - No error
   * - any
     - 1
     - Single error, corrected: s = 0 is the parity bit, s = 2^j is check bit j,
       otherwise the data bit whose position is s. In a result word a position
       s that belongs to no bit (above 38) is uncorrectable.
   * - not 0
     - 0
     - Double error, uncorrectable

Walk
~~~~

Map m has a root: a valid bit and the level-0 bank address. A lookup on a map
whose root is not valid returns a miss without reading any bank.

At level L (0 to LEVELS − 1) the walk reads the node at its address in bank L
and takes the nibble n = key[63 − 4L −: 4]. The internal bitmap holds one bit
for each prefix of length len = 0 to 3 inside the stride, at bit index
b(len) = 2^len − 1 + (the top len bits of n). The longest len with bit b(len)
set is the match of this level. It replaces the best match so far, with
length 4L + len and result index (result base + the number of set internal
bits below b(len)) mod 4096.

If external bit n is set, the walk goes on to level L + 1 at address
(child base + the number of set external bits below n) mod 256. Otherwise the
walk ends, and the later banks are not read.

At the last level there are no children. A set external bit n marks the prefix
of the full length 4·LEVELS, which is the best match with result index
(result base + the number of set internal bits + the number of set external
bits below n) mod 4096.

When the walk ends with a best match, the value is read from the result table
at its index. Index bit 11 selects the result bank. The result has
``rs_hit`` = 1, ``rs_len`` = the match length and ``rs_value`` = the
corrected value. A walk with no match returns ``rs_hit`` = 0,
``rs_len`` = 0 and ``rs_value`` = 0. A zero-length match (internal bit 0 of
the root node) is a hit with length 0.

Errors
~~~~~~

A single error in a node or a result word is corrected and counted, and the
lookup goes on as if the word were intact. An uncorrectable node word ends the
walk at once, and an uncorrectable result word replaces the value. In both
cases the result is a miss (``rs_hit``, ``rs_len`` and ``rs_value`` zero) with
``rs_error`` = 1. The banks are never written back by a read.

Updates
-------

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Use
   * - [95:94]
     - op
     - 0 node write, 1 node commit, 2 root commit, 3 result write
   * - [93]
     - raw
     - 1: the payload is the finished code word; 0: the check bits are computed
   * - [92]
     - reserved
     - Zero
   * - [91:88]
     - level
     - Target bank of a node write or commit
   * - [87:86]
     - map
     - Target root of a root commit
   * - [85:74]
     - index
     - Node address in [81:74], or result index in [85:74]
   * - [73:64]
     - reserved
     - Zero
   * - [63:0]
     - payload
     - Node: data in [56:0] (or the code word if raw). Result: data in [31:0]
       (or the code word in [38:0] if raw). Root commit: valid in [8],
       level-0 address in [7:0].

Fields and payload bits that a command does not use are ignored. These are
the map of a node or result write, the level and index of a root commit, the
index bits [85:82] of a node command, root payload bits above [8], and payload
bits [63:57] of a non-raw node, [63:32] of a non-raw result and [63:39] of a
raw result.

A node write or node commit writes one node of bank ``level``; a command for a
level of LEVELS or above writes nothing but still takes its slot. A result
write writes one result word. A root commit sets the root of ``map``. Node and
root commits are commits: each takes the next epoch and later returns it on
the completion port. Node writes and result writes are not commits.

Raw commands let firmware self-test and the testbench plant single and double
errors. ``raw`` is ignored by a root commit.

Acceptance and the queue
~~~~~~~~~~~~~~~~~~~~~~~~

The update unit has one command register, a check-bit encoder and a queue of
two encoded commands. Write cmd(c) for the command register being full during
cycle c, count(c) for the number of queued commands, and issue(c) for an
update slot in cycle c. With move(c) = cmd(c) and count(c) − issue(c) ≤ 1,
every rising edge at the end of cycle c does, in this order:

1. If issue(c), the oldest queued command leaves the queue in an update slot.
2. If move(c), the command register is encoded and queued behind the others.
3. If ``up_valid`` and ``up_ready`` are high in c, the command register loads
   ``up_cmd``.

``up_ready`` is registered: up_ready(c + 1) = not cmd(c + 1) or
move(c + 1). A command accepted in cycle a is therefore queued at the end of
cycle a + 1 at the earliest and issued in cycle a + 2 at the earliest, and
the port takes one command per cycle while the queue drains.

Issue rule
~~~~~~~~~~

The slot of cycle c is an update slot exactly when

    issue(c) = count(c) > 0 and not (issue(c − 1) and ``lk_valid`` in c − 1)

and a lookup slot otherwise. ``lk_ready`` is low exactly in the update slots
(and in reset). When both ports wait, lookup and update slots alternate. With
no lookup waiting, updates go out back to back. Each update costs exactly one
lookup slot, and commands are issued in the order of acceptance. The cycle of
issue, not the cycle of acceptance, orders an update against the lookups: the
n-th cycle out of reset in which ``lk_ready`` is low issues the n-th command
accepted since the reset.

Write timing
~~~~~~~~~~~~

An update issued in cycle s travels the pipeline in the slot that a lookup
accepted in cycle s would have used.

.. list-table::
   :header-rows: 1

   * - Command
     - Written at the rising edge ending cycle
   * - root commit
     - s (the root of ``map``)
   * - node write or commit to level L
     - s + 1 + 3L (bank L)
   * - result write
     - s + 50 (s + 2 + 3·LEVELS, the result bank)

Each write lands at the edge at which a lookup in the same slot would sample
the address of the same storage, so that every lookup accepted before cycle s
sees the old contents at every level and every lookup accepted after cycle s
sees the new contents.

Epochs and completions
~~~~~~~~~~~~~~~~~~~~~~

An 8-bit epoch counter starts at zero after a core reset. Each commit takes
the next value (the first commit gets 1, and 255 is followed by 0) in its
issue cycle. A commit issued in cycle s is completed with ``cp_valid`` high
and ``cp_epoch`` = its epoch in cycle s + 55 (s + 7 + 3·LEVELS), at least
three cycles after the result of every lookup accepted before it (exactly
three when a lookup was accepted in s − 1). Completions come in
commit order, at most one per cycle. Firmware may reuse the nodes that commit
E replaced once epoch E has returned.

Ordering cases
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A lookup and a node commit or write that change one node, in either
       order and either alternation phase
     - The lookup reads the new node if it was accepted after the issue cycle
       of the update, and the old node if before. No lookup is accepted in the
       issue cycle.
   * - A root commit issued in cycle s and a lookup accepted in s + 1
     - The lookup uses the new root. A lookup accepted in s − 1 uses the old
       one.
   * - A result write and a lookup of that result
     - As for a node: the issue cycle of the write orders them.
   * - Two commands back to back with the queue full
     - The second waits in the command register with ``up_ready`` low until
       the queue has room. Both are issued in order, in separate slots.
   * - Two updates to one address
     - The later issue wins.
   * - A commit in flight and a lookup accepted after it
     - The completion of the commit comes at least three cycles after the
       results of all lookups accepted before its issue, and its epoch is
       returned before that of any later commit.

Register ring
-------------

Flits
~~~~~

A flit is valid, op (0 read request, 1 write request, 2 read response,
3 write response), hop, addr and data. Every ``ring_clk`` edge samples the
ring input into an input register, and the next edge loads the output
register, so a flit leaves two ring cycles after it arrived.

.. list-table::
   :header-rows: 1

   * - Incoming flit
     - Outgoing flit
   * - Request with hop 0
     - Response for this block: op 2 or 3, hop 0, the same addr; data = the
       register's value for a read, the written data for a write
   * - Request with hop h > 0
     - The same request with hop h − 1
   * - Response
     - Unchanged
   * - Not valid
     - ``ring_out_valid`` low

Registers
~~~~~~~~~

All registers live in the ring domain. Addresses not listed read as zero and
ignore writes, and their requests are still answered.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 58

   * - Addr
     - Name
     - Access
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x4C504D01
   * - 0x01
     - ``STATUS``
     - W1C
     - Sticky events: [0] node corrected, [1] node uncorrectable, [2] result
       corrected, [3] result uncorrectable, [4] poisoned node (poison
       revision only, zero in the base revision)
   * - 0x02
     - ``LOOKUPS``
     - WC
     - Results returned
   * - 0x03
     - ``NODE_CORRECTED``
     - WC
     - Results whose walk corrected at least one node word
   * - 0x04
     - ``NODE_FAILED``
     - WC
     - Results whose walk ended on an uncorrectable node word
   * - 0x05
     - ``RESULT_CORRECTED``
     - WC
     - Results whose result word was corrected
   * - 0x06
     - ``RESULT_FAILED``
     - WC
     - Results whose result word was uncorrectable
   * - 0x07
     - ``EPOCHS``
     - RO
     - [7:0] epoch of the last issued commit, [15:8] epoch of the last
       completion, zero above
   * - 0x08
     - ``SCRATCH``
     - RW
     - Free for software

WC counters are 32 bits, wrap, are not changed by a read, and are cleared by
any write. A status bit is
set by an event of its kind and cleared by writing 1 to it.

A request that enters the input register at ring edge k is answered at edge
k + 1. A read returns the register as it stood between edges k and k + 1. A
write, a W1C or a clear acts at edge k + 1. Events that reach the ring at the
same edge are applied with it:

.. list-table::
   :header-rows: 1

   * - Same edge
     - Outcome
   * - W1C of a status bit and an event of that bit
     - The bit stays set
   * - Counter clear and an increment of N
     - The counter becomes N
   * - Read and an increment or event
     - The read returns the value before the edge; a read one cycle later sees
       the new value

Events from the core
~~~~~~~~~~~~~~~~~~~~

Every result counts once in ``LOOKUPS``, and once in each of the four error
counters whose condition it meets. The core sends these counts and its two
epochs to the ring over a four-phase request and acknowledge handshake that
runs continuously. The core loads a payload register (a 32-bit count of each
kind accumulated since the last transfer, a flag for each of the four error
kinds that is set when one occurred since then, and both epochs) and raises
its request. The payload takes the events and the last completion up to and
including the cycle in which it is loaded, and the epoch of the last commit
issued before that cycle. The ring, behind a two-flop synchronizer, adds the
counts, sets the status bit of each flagged kind and takes the epochs at one
ring edge, and raises its acknowledge. Every event is counted exactly once.
Each count is as wide as its counter and wraps as the counter does, so the
events of a kind between two transfers are counted exactly however long the
ring takes no transfer, as during a ring reset of any length, and a kind that
occurred sets its status bit also when its count has wrapped to zero.

An event in core cycle e is visible in the ring registers at a ring edge no
later than 10 ``ring_clk`` periods plus 8 ``core_clk`` periods after the end
of cycle e. Nothing crosses from the ring to the core apart from the
acknowledge.

Resets
------

Each domain has its own reset pin. A synchronizer of two flops samples each
pin, so the domain enters reset at the second rising edge after the pin goes
low and leaves it at the second rising edge after the pin goes high. Every
control flop of the domain is cleared by the same edge.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - Core reset alone
     - From the first cycle in which the synchronized reset is asserted,
       ``lk_ready``, ``up_ready``, ``rs_valid`` and ``cp_valid`` are low and
       no bank is read or written. The pipeline empties, the roots become
       invalid, the command register, the queue and the epoch counter clear,
       and lookups and commits in flight are dropped without results or
       completions. Core events not yet sent to the ring are dropped. A
       transfer to the ring that was under way is applied whole or not at all,
       never in part. No transfer starts during the reset, so ``EPOCHS``
       keeps the epochs sent before it until the first transfer after it, and
       then reads zero for both. The banks keep their contents, and node
       writes that reached their bank before the reset are kept. The ring runs
       on. Firmware cannot tell which accepted commands were written, so after
       the reset it writes again the nodes and results that it needs, commits
       every root again, and awaits no epoch from before the reset.
   * - Ring reset alone
     - From the first ring cycle in which the synchronized reset is asserted,
       ``ring_out_valid`` is low and incoming flits are dropped. The first ring
       cycle after its release accepts flits. Status, counters and
       ``SCRATCH`` clear, and ``EPOCHS`` reads zero until the next transfer.
       The core runs on, and its events wait for the next transfer, however
       long the reset lasts, so after a ring reset the counters may include
       the events of one transfer that was under way when it began.
   * - Both
     - Both of the above.

The first cycle after the synchronized reset is released accepts lookups and
commands.

Minimum lengths
~~~~~~~~~~~~~~~

``core_rst_n`` must stay low for at least 4 ``ring_clk`` periods plus 4
``core_clk`` periods (in mode ``func``, 21 ``core_clk`` cycles at 943 ps and 24
at 833 ps). That covers the two synchronizer stages, the one edge that clears
the pipeline, and the time
in which the ring may still take the payload of a transfer that the reset cut
short: the payload register has no reset and is loaded only when a new request
starts, and after the reset the core starts a transfer only once its
synchronized acknowledge is low.

``ring_rst_n`` must stay low for at least 4 ``ring_clk`` periods, which covers
the two synchronizer stages, the edge that clears the ring state, and the two
stages of the request synchronizer, which have no reset.

Both reset pins may change at any time with respect to either clock. Both
clocks must run during a reset.

Test
----

Mode ``shift`` holds ``scan_en`` high and runs both clocks at 100 MHz. Chains 0
to 15 hold the core flops by location and chain 16 the ring flops. In
functional mode ``scan_en`` must be low. ``scan_in`` is ignored while
``scan_en`` is low. The banks are not in the chains.

Poison revision
---------------

Everything in this section holds for the poison revision only. In the base
revision bit 51 of a node is ignored and ``STATUS[4]`` reads zero and ignores
writes. Ports, node format, commands, latencies and reset lengths are the same
in both revisions.

Firmware sets bit 51 (poison) in every node that it frees. A lookup that reads
a poisoned node fails as if the node word were uncorrectable, and the ring
records the event in ``STATUS[4]``.

Poisoned reads
~~~~~~~~~~~~~~

A node read by a walk is poisoned when bit 51 of its corrected word is set.
The word is first decoded by the syndrome table under Errors, and the test is
made on the result. A triple error that the code miscorrects is therefore
tested on the miscorrected word. A word with a double error is not tested.

The rule is the same at every level from 0 to LEVELS − 1. Level 0 holds the
node that a map root points to, and it is tested like any other node. The map
roots themselves have no poison bit, and a lookup on a map whose root is not
valid reads no node, so it returns a miss without ``rs_error``.

Only the nodes that a lookup's walk reads are tested. A node write or node
commit is never tested, also when it overwrites a poisoned word, and update
slots that pass a level test nothing.

A poisoned read ends the walk in the same way as an uncorrectable node word.
The later banks and the result table are not read, and any match found at an
earlier level is dropped. The lookup still gives its result in cycle t + 53,
as a miss with the error flag:

.. list-table::
   :header-rows: 1

   * - Output
     - Value for a lookup that read a poisoned node
   * - ``rs_valid``
     - High in cycle t + 53, as for every lookup
   * - ``rs_hit``, ``rs_len``, ``rs_value``
     - Zero
   * - ``rs_tag``
     - The lookup's tag
   * - ``rs_error``
     - 1

The outcome of one node read depends on its errors and on bit 51 as follows.
Counts are per result and add to the count in ``LOOKUPS`` that every result
makes.

.. list-table::
   :header-rows: 1
   :widths: 36 20 24 20

   * - Node word read
     - Walk
     - Counted in
     - STATUS bits set
   * - No error, bit 51 clear
     - Goes on
     - None
     - None
   * - Single error anywhere, corrected bit 51 clear (also when the error is in
       bit 51 of an unpoisoned node)
     - Goes on
     - ``NODE_CORRECTED``
     - [0]
   * - No error, bit 51 set
     - Ends, miss with ``rs_error``
     - ``NODE_FAILED``
     - [1], [4]
   * - Single error anywhere, corrected bit 51 set (also when the error is in
       bit 51 of a poisoned node)
     - Ends, miss with ``rs_error``
     - ``NODE_CORRECTED``, ``NODE_FAILED``
     - [0], [1], [4]
   * - Double error, whatever bit 51 holds
     - Ends, miss with ``rs_error``
     - ``NODE_FAILED``
     - [1]

A poisoned read thus counts in ``NODE_FAILED`` and sets ``STATUS[1]`` like a
double error, and ``STATUS[4]`` tells the two apart. A walk ends at its first
poisoned node, so a lookup makes at most one poison event.

The poison event of a lookup accepted in cycle t is made in cycle t + 53, with
its result and its counts, whatever the level of the poisoned node. A lookup
that gives no result makes no event.

Writes of a poisoned word are not checked. A node write or node commit whose
word has bit 51 set, encoded or raw, is written like any other word and makes
no event. The lookups order against it by its issue cycle as in Ordering
cases, so a lookup accepted after the issue cycle reads the poisoned word and
fails.

STATUS in the poison revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 10 50

   * - Bit
     - Name
     - Reset
     - Access
     - Set by
   * - [0]
     - node corrected
     - 0
     - W1C
     - A result whose walk corrected a node word
   * - [1]
     - node uncorrectable
     - 0
     - W1C
     - A result whose walk ended on a node word with a double error or a
       poisoned node
   * - [2]
     - result corrected
     - 0
     - W1C
     - A result whose result word was corrected
   * - [3]
     - result uncorrectable
     - 0
     - W1C
     - A result whose result word was uncorrectable
   * - [4]
     - poisoned node
     - 0
     - W1C
     - A result whose walk ended on a poisoned node
   * - [31:5]
     - reserved
     - 0
     - RO
     - Nothing, reads zero

The reset values are taken at a ring reset. A core reset does not change
``STATUS``. Writing 1 to bit 4 clears it, and writing 0 leaves it. The rule
for a W1C and an event at the same edge (see Registers) holds for bit 4: a W1C
of bit 4 at the ring edge at which a poison event arrives leaves the bit set.
An event that arrives at an earlier edge is cleared by the W1C, as for every
status bit.

A poison event is sent to the ring in the same transfer as the counts of its
result, so ``STATUS[4]``, ``STATUS[1]`` and ``NODE_FAILED`` take a poisoned
lookup at the same ring edge. Several events between two transfers set the
bit once. ``STATUS[4]`` reads 1 at a ring edge no later than 10 ``ring_clk``
periods plus 8 ``core_clk`` periods after the end of cycle t + 53 (in mode
``func``, 47.544 ns at 943 ps and 46.664 ns at 833 ps), unless a W1C or a reset
clears it after that edge. A read request that enters the input register at
that edge or later returns bit 4 set. Counted from the read of the poisoned
node at level L, which is in cycle t + 3 + 3L, the bound is 50 − 3L
``core_clk`` periods longer, at most 94.69 ns at 943 ps and 88.31 ns at
833 ps for level 0.

Resets and poison events
~~~~~~~~~~~~~~~~~~~~~~~~

Write B for the bound above (10 ``ring_clk`` plus 8 ``core_clk`` periods). A
poison event is a core event like the counts of its result, and is applied or
dropped together with them.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect on poison events
   * - Core reset alone
     - Lookups in flight are dropped without results, and so make no poison
       event. An event whose cycle ended at least B before the first cycle of
       the reset has set ``STATUS[4]``. A later event may set it or may be
       dropped with the other core events not yet sent. The reset does not
       change ``STATUS[4]``. The banks keep their contents, so a lookup after
       the reset that reaches a poisoned node fails again.
   * - Ring reset alone
     - ``STATUS[4]`` clears with the other status bits. The lookups go on, and
       a poisoned read still gives a miss with ``rs_error``. An event whose
       cycle ended at least B before the first ring edge of the reset has set
       ``STATUS[4]`` before the reset and does not set it again. An event
       whose cycle ended less than B before that edge may set it after the
       reset or may not. An event whose cycle ends at that edge or later
       sets it no later than B after the later of the end of its cycle and
       the ring edge at which the reset ends, unless a core reset starts
       before it is delivered, in which case it may be dropped.
   * - Both
     - Both of the above. An event made while the ring is in reset may be
       dropped by the core reset.

Firmware
~~~~~~~~

- Firmware sets bit 51 in a node when it frees it, by a node write, once the
  epoch of the commit that replaced the node has returned. A node poisoned
  before that can still be read by lookups accepted before the commit, and
  they would fail.
- Before a freed node is used again, firmware writes it with bit 51 clear, and
  only then links it by a node or root commit. The write is issued before the
  commit, so no lookup can reach the node while it is still poisoned.
- The reserved bits [56:52] stay zero in poisoned nodes too.
- Firmware reads ``STATUS`` over the ring and clears bit 4 by writing back
  the bit 4 that it read as set. Bit 4 set means that a lookup reached a
  freed node since the bit was last cleared.
- Bits 1 and 4 of a poisoned lookup are set at the same ring edge, so a read
  of ``STATUS`` shows them together unless a W1C of only one of them acted
  between that edge and the read. Bit 1 set with bit 4 clear then means a
  double error. While bit 4 is set, ``NODE_FAILED`` and ``STATUS[1]`` may
  include poisoned reads, and they do not show whether a double error took
  place as well.
- The base revision walks poisoned nodes as ordinary nodes, so the same
  firmware runs on both revisions. ``ID`` reads the same in both, and there is
  no register that names the revision.
