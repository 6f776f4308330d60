Run 06: core_clk trunk with taps, against the stock tree
========================================================

The tree step and global route were run from one placed database (``3_place.odb`` of run 05, commit 4790a0c), once with
the stock tree builder and the committed hooks, and once with the trunk hooks ``cts.tcl`` and ``post_cts.tcl``
described below. Both runs used ``flow/config.mk`` unchanged, the trunk run with ``PRE_CTS_TCL`` and ``POST_CTS_TCL``
given on the command line. Every figure in the tables was read the same way from both databases, by ``scripts/measure_tree.tcl``, which
loads both corners, the flow SDC, ``set_wire_rc -clock -layer M5`` and placement parasitics. After global route the
script routes the database globally once more and reads global-route parasitics. The stock tree step, run again
from the same database at four threads, gave the same figures (4,002 hold buffers). Detailed routing was not run on
the trunk.

.. image:: images/run06_trunk.png

The picture is the trunk database after the tree and its repair.

Trunk
-----

The pre-tree hook places a tap buffer (BUFx12) in the channel of each street row, in the result channel and in the
south band, and moves every register and clock gate on ``core_clk`` to its nearest tap:

.. list-table::
   :header-rows: 1

   * - Taps
     - Found from
     - Location (um)
     - Sinks
   * - ``row0_street0`` to ``row3_street0`` (street A)
     - the facing ``fakeram_256x64`` columns of each row
     - x 100.2, y 36.3, 78.3, 133.4, 175.4
     - 74, 92, 84, 102
   * - ``row0_street1``, ``row1_street1`` (street B)
     - as above
     - x 170.1, y 36.3, 78.3
     - 71, 70
   * - ``row0_street2``, ``row1_street2`` (street C)
     - as above
     - x 239.0, y 36.3, 78.3
     - 69, 52
   * - ``result``
     - the ``fakeram7_2048x39`` pair, at the median height of the sinks between them
     - 33.5, 161.2
     - 35
   * - ``south``
     - the median of the ``u_ingress`` and ``u_update`` sinks
     - 78.2, 10.8
     - 53

The northwest band got no tap of its own, because the median of the ``u_ring`` and ``u_result`` sinks lies 21.8 um
from the street A row 3 tap (``Trunk: no north tap, since its sinks' median lies 21.8 um from another tap``). Each
tap is fed from a root buffer beside the ``core_clk`` pin through four BUFx12 stages spaced evenly along its path
(65 to 261 um), so that every tap sees the same number of stages. The tree builder then runs with ``-clk_nets`` on
the ten tap nets, the 96 clock-gate output nets and ``ring_clk``::

    [INFO CTS-0011]  Clock net "core_clk_tap_row1_street0" for macros has 10 sinks.
    [INFO CTS-0011]  Clock net "core_clk_tap_row1_street0_regs" for registers has 68 sinks.

The post-tree hook first evens out the taps with buffers ahead of the tap buffers. It then balances the clock-gate
branches and, new in this run, the ungated register subtree of each tap (``*_regs``) in the same loop::

    Register latency after the tree at slow: 7570 registers from 257.1 to 463.4 ps
    Balance of 10 branches (trunk_balance): target 366.3 ps at SS and 224.4 ps at FF
    Balance of trunk_balance at slow: 13 buffers, branch means from 351.4 to 376.6 ps
    Balance of 103 branches (gate_clock): target 437.7 ps at SS and 258.9 ps at FF
    Balance of gate_clock at slow: 247 buffers, branch means from 418.1 to 455.5 ps
    Register latency after the branch balance at slow: 7570 registers from 408.3 to 463.6 ps

The bank step keeps its method (a buffer beside each bank clock pin, hung on the tree net that gives the offset at
FF), but a net that is too early may now take extra buffer stages. Without them, the branch balance left only late
nets near some banks, and on a first trial three banks ended 4.7, 4.4 and −2.2 ps ahead of their registers at FF.
The 18 banks now use 47 extra stages.

Results
-------

Register latency is the mean of the early and late arrival at each of the 7,570 ``core_clk`` register clock pins.

.. list-table::
   :header-rows: 1

   * - After the tree step (post-tree repair included)
     - Stock tree
     - Trunk
   * - register latency at SS
     - 389.5 to 490.3 ps (spread 100.8)
     - 408.4 to 477.0 ps (spread 68.5)
   * - register latency at FF
     - 214.4 to 283.6 ps (spread 69.2)
     - 246.2 to 292.2 ps (spread 46.0)
   * - 1st to 99th percentile at SS
     - 395.0 to 489.3 ps
     - 421.8 to 468.8 ps
   * - ``report_clock_skew`` setup / hold at SS
     - 190.3 / −187.0 ps
     - 210.3 / −164.1 ps
   * - ``report_clock_skew`` setup / hold at FF
     - 114.7 / −104.1 ps
     - 133.8 / −101.9 ps
   * - node banks ahead of their registers at SS / FF
     - 13.5 to 66.6 / 17.7 to 34.9 ps
     - 28.3 to 60.6 / 14.7 to 35.5 ps
   * - result banks ahead of their registers at SS / FF
     - 25.3 and −14.9 / 22.3 and −5.1 ps
     - −8.2 and −7.9 / 12.6 and 12.9 ps
   * - endpoints with hold violations before repair (``RSZ-0046``)
     - 4,478
     - 4,846
   * - hold TNS before repair at SS / FF
     - −28.6 / −26.9 ns
     - −15.0 / −17.8 ns
   * - hold buffers
     - 4,002
     - 4,069
   * - setup WNS at SS / FF
     - +48.7 / +203.3 ps
     - +14.1 / +223.5 ps
   * - hold WNS at SS / FF
     - +10.3 / +9.2 ps
     - +18.5 / +2.3 ps
   * - ``core_clk`` clock buffers
     - 1,094
     - 1,241
   * - ``ring_clk`` clock buffers
     - 48
     - 45
   * - worst clock slew
     - 177.0 ps at ``clkbuf_0_core_clk/A``
     - 120.7 ps at ``clkbuf_0_u_result.payload_r_clock/A``

The trunk's 1,241 buffers are 865 from the tree builder, 41 trunk stages, 10 taps, 13 tap balance buffers, 247
branch balance buffers and 65 at the banks. The stock tree has 891 from the tree builder, 184 gate balance buffers
and 19 at the banks. The ``report_clock_skew`` figures are set by clock-gate and bank clock pins, which arrive early
on purpose, so the register latency spread is the figure to compare. The trunk cuts it by a third at both corners,
while its earliest registers arrive 19 ps later at SS and 32 ps later at FF.

At SS the worst setup path in both runs is the reset synchronizer into a clock-gate enable, which run 04 found::

    u_core_reset_sync.reset -> u_ring.u_payload_gate.u_icg/ENA     +14.1 ps   (trunk)

It had +13.9 ps before repair, so the repair, which works to a setup margin of 0, left it alone. On an earlier trunk
trial the same path had −10.1 ps and the repair took it to +45.2 ps. The setup figure at SS therefore says little
about the tree.

Hold buffers
------------

The trunk is 67 hold buffers worse than the stock tree, although it cuts the hold TNS before repair by half at SS
and by a third at FF. Most hold buffers sit on paths with almost no logic, which miss the repair's 10 ps margin
(``HOLD_SLACK_MARGIN``) under either tree:

.. list-table::
   :header-rows: 1

   * - Before repair, at FF
     - Stock tree
     - Trunk
   * - scan-in (SI) endpoints below 0 ps / from 0 to 10 ps
     - 1,319 / 1,261
     - 902 / 1,783
   * - data (D) endpoints below 0 ps / from 0 to 10 ps
     - 548 / 850
     - 404 / 870
   * - median SI slack
     - 15.5 ps
     - 15.5 ps

After repair (counted by ``scripts/hold_classes.tcl``), 2,717 of the trunk's 4,069 hold buffers drive a scan-in pin, 1,146 an inverter or data pin of a
register copy (``QN`` to an inverter to ``D``), and 206 other logic (stock tree: 2,773, 906 and 323). The trunk cuts
the real misses by 30% (1,306 against 1,867), but the median scan hop has only 15.5 ps of hold slack whatever the
tree, so about 3,970 endpoints lie below the margin under both trees, and the count is set by the scan hops and the
margin. The register copies are the part that the tree moves. They run between gated and ungated registers of one
level, as on the trunk's worst hold path after repair (+2.3 ps at FF)::

    g_level[15].u_level.payload_c[64]/CLK    239.5 ps (early)
    g_level[15].u_level.slot_out[68]/CLK     304.8 ps (late), CRPR 21.4 ps

The branch balance evens out the branch means only to 418.1 to 455.5 ps at SS and 246.3 to 267.8 ps at FF, and
OCV adds to that on the part of the two clock paths that is not shared. Small changes to the balance move the count
by more than the difference between the trees:

.. list-table::
   :header-rows: 1

   * - Trunk variant
     - First buffer expected at SS / FF
     - Branch allowance
     - Branch balance buffers
     - Hold buffers
   * - this run
     - 24 / 14 ps (a BUFx4 as measured)
     - 20 / 10 ps
     - 247
     - 4,069
   * - trial A
     - 12 / 7 ps
     - 20 / 10 ps
     - 232
     - 3,937
   * - trial B
     - 12 / 7 ps
     - 10 / 5 ps
     - 263
     - 4,065

Trial A has the same tree and bank method. Its taps end 33 ps apart at SS instead of 25, and it took 132 fewer
hold buffers, so a difference of about 130 buffers between two trees is within this spread.

Global route
------------

Both databases were routed globally by the flow, with its repair::

    stock: GRT-0018 total wirelength 257946 um, RSZ-0032 inserted 192 hold buffers, overflow 0
    trunk: GRT-0018 total wirelength 256810 um, RSZ-0032 inserted 196 hold buffers, overflow 0

.. list-table::
   :header-rows: 1

   * - After global route
     - Stock tree
     - Trunk
   * - register latency at SS
     - 398.7 to 502.9 ps (spread 104.2)
     - 418.3 to 487.2 ps (spread 68.9)
   * - register latency at FF
     - 220.2 to 284.3 ps (spread 64.1)
     - 253.7 to 296.5 ps (spread 42.8)
   * - hold buffers
     - 4,194
     - 4,265
   * - setup WNS at SS
     - +40.1 ps
     - +46.9 ps
   * - hold WNS at SS / FF
     - +18.3 / +8.6 ps
     - +14.8 / +1.5 ps
   * - worst clock slew
     - 179.2 ps at ``clkbuf_0_core_clk/A``
     - 130.5 ps at ``clkbuf_0_u_result.payload_r_clock/A``

After global route the trunk's register spread is still a third below the stock tree's, and it has 71 more hold
buffers. Its hold WNS at FF (+1.5 ps) is below the repair's 10 ps margin on the script's own global route, which
differs from the one that the flow repaired on.

Not checked
-----------

- Detailed routing, extraction and ``signoff`` were not run on the trunk, so no figure here is a sign-off figure.
- The clock slew is read against no limit, since the SDC sets none on clock paths.
- Only the functional mode was timed. Scan shift at 100 MHz was not timed separately.
- Each variant was run once. The spread of the hold count between variants is the only measure of its noise.

Next
----

- Balance the branches on their early and late registers rather than the mean, or place the register copies
  between gated and ungated branches on one branch, since they are the part of the hold count that the tree moves.
- Decide on the 10 ps hold margin, which the scan hops turn into about 1,800 buffers on the trunk.
- Fix the reset fan-out into the clock-gate enables, which sets setup at SS with either tree.
