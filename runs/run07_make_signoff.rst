Run 07: make signoff with the trunk and the fixes of run 05
==========================================================

``make signoff`` in a fresh clone of commit eb315c1, from an empty ``build/flow``, at eight threads. It carries the
trunk of run 06 and the fixes that run 05 called for: a 0.864 um gap between stacked banks, a buffer on each scan
input and a 20 ps setup margin in repair. While the flow ran, the clone was moved to later commits that change only
the testbench's hold rule (2130d1b), ``signoff/pending``, the documents and the default ``--record`` of
``mk/signoff.mk``, so that its sign-off run uses them. The flow files that the run read are those of eb315c1, apart
from the freeze guard in ``floorplan.tcl`` (620426a), which gives the same box for this netlist.

Three earlier starts of the same target were stopped:

.. list-table::
   :header-rows: 1

   * - Commit
     - Stopped in
     - Why
   * - 59e5fc0
     - detailed routing
     - run 05 showed the stacked-bank spacing errors, which this floorplan would repeat
   * - d4eb5be
     - global routing
     - run 05's sign-off showed the unbuffered scan inputs
   * - 88fec40
     - the tree step, by the tool
     - ``RSZ-3009 insert_buffer failed on drvr_pin 'scan_in[1]'``: the new scan-input buffers were dont_touch, so
       hold repair found no load to buffer on the port net. The buffers are now left free.

Flow
----

The frozen netlist gives the same outline as before::

    Outline: cells 4795.4 um2 (scan flops counted), macros 18009.8 um2
    Outline: L area 43028.8 um2 at 53%, box 275.616 x 211.680 um, notch above x 137.808 and y 105.840
    Macros: bands of 12.54 um, bank rows at y 14.70 57.57 112.11 154.98

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05 (stock tree)
     - Run 07 (trunk)
   * - register latency at SS after the tree step
     - 389.5 to 490.3 ps
     - 407.3 to 482.1 ps
   * - register latency at FF after the tree step
     - 214.4 to 283.6 ps
     - 245.7 to 282.3 ps
   * - setup at SS after the tree step
     - +60.2 ps
     - +20.0 ps (repair margin 20 ps)
   * - hold at SS / FF after the tree step
     - +10.3 / +9.9 ps
     - +10.8 / +3.4 ps
   * - hold buffers, tree step and global route
     - 4,002 and 192
     - 4,034 and 151
   * - node bank offsets at FF
     - 17.7 to 34.9 ps
     - 15.6 to 24.0 ps, and 37.0 ps at level 0 (above the 32 ps window; 77.4 ps at SS)
   * - result bank offsets at FF
     - 22.3 and −5.1 ps
     - 15.3 and 22.5 ps
   * - global route
     - overflow 0, 7.87%, 257,946 um
     - overflow 0, 7.83%, 257,349 um
   * - setup at SS after global-route repair
     - met
     - +23.7 ps

The trunk has five stages from the root to each tap on this floorplan (four in run 06), and the northwest band again
has no tap of its own (``Trunk: no north tap, since its sinks' median lies 15.8 um from another tap``).

Clock edges
-----------

Run 05's clock-edge miss was read again on its own global route with ``scripts/leaf_slew.tcl`` (slow corner,
global-route parasitics). The estimate finds the same leaf that sign-off found at 75.7 ps at TT, at 81.6 ps, so it
ranks the leaves as sign-off does. On run 07 the same estimate gives 95.3 ps at ``g_level[9].u_level.slot_out[77]``
and 65 register clock pins over 80 ps (run 05: 12). That leaf is a BUFx12 below the clock gate of ``payload_d`` at
x 149.7, y 103.4 um, 35 um east and 13 um north of its 20 registers. The tree builder grows the gated nets as small
trees over the whole spread of each gate's registers and leaves some leaf buffers away from the registers they
drive, so the trunk run will miss the 60 ps bar again. Run 08 moves each such leaf buffer to its registers.

Routing and sign-off
--------------------

The flow finished in 128 minutes (detailed routing 96 minutes), with no violation left after detailed routing: the
gap between stacked banks removed the errors of run 05. The whole sign-off run started then and was still running
when this record was written. Its first results::

    PASS  placement    4 of 4 items passed
    ERROR equiv        0 of 1 items passed: yosys exited with 1: final.v:96102: ERROR: Cannot add cell
                       `\core_clk_tap_result' because a signal with the same name was already created
    PASS  grid         7 of 7 items passed
    ERROR power, ir    the same Yosys error
    PASS  lvs          7 of 7 items passed
    PASS  electrical   every item (the scan inputs now have buffers)
    FAIL  parasitics   SS, TT, FF: 51 of 35009 loaded nets have no or partial parasitics: core_clk_trunk_row0_street0_3,
                       core_clk_trunk_row0_street0_2, core_clk_tap_row3_street0, core_clk_tap_row0_street1,
                       core_clk_trunk_root and 46 more
    PASS  corners      11 of 11 items passed
    FAIL  slack        hold/func/FF: -31.1 ps, u_result.word_t[20]$_DFF_P_/QN to u_result.u_bank1.u_ram/wd_in[20],
                       69 of 17142 endpoints; hold/func/SS: -33.7 ps, scan_in[4] to g_level[3]...internal_c[10]/SI

The trunk hook gave each trunk buffer the name of the net it drives. A Verilog netlist cannot hold an instance and
a wire of one name, so every check that reads the final netlist stopped, and the 51 nets of that kind (ten taps, the
root and 40 trunk stages) read as having no parasitics. With the trunk's wire delay missing, the clock arrivals
behind it and so the hold figures of this run are not trustworthy. The buffers now have names of their own
(bf927e1), and the tree step ran through with them on this placement. Its netlist, written after the tree step,
reads in Yosys without error, while run 07's final netlist stops there with the error above. Setup met at every corner in the items read.

Status
------

The rest of this run's sign-off (DRC, gate-level runs, mutants, clocks) and its own checks were still running at
this record, and its netlist checks cannot pass with the name clash. ``signoff/pending`` keeps the misses of run 05,
less the electrical item that this run passed, until a whole run on the current commit confirms them.
