Run 12: make signoff with the scan-input hold margin and scan_en free in mode shift
==================================================================================

``make signoff`` in a fresh clone of commit f15e535, from an empty ``build/flow``, at eight threads. The commit
gives the scan inputs 25 ps more hold margin in the flow's constraints than sign-off asks for, leaves ``scan_en`` free
in mode shift so that sign-off times its tree, names the post-route repair ``postroute`` and keys each flow stage on
its own inputs. While detailed routing ran, the clone was moved to dd59e5e, which changes the sign-off configuration
and the shift constraints (the reset crossing listed for mode shift, ``scan_en`` timed against both clocks, a comment
above each exception), documents and files of the poison revision. None of these is an input of a flow stage, so the
flow up to the GDS is that of f15e535 and the post-route repair and sign-off are those of dd59e5e. The whole target
took 185 minutes, 133 of them to the GDS and 96 in detailed routing, on a machine that ran other work beside it.

.. image:: images/run12_layout.png

The congestion map of its global route reads as run 11's (205,503 guides, median load 0.00, 99th percentile 0.69,
largest 1.26; ``images/run12_congestion.png``).

Flow
----

The tree step inserted 3,989 hold buffers (run 11: 4,056) and global routing 100 more (98). Detailed routing left
9,483, 831, 469, 11, 4 and 0 violations after its passes.

The post-route repair read, with the flow's constraints (which carry the 25 ps scan-input margin) and sign-off's
parasitics::

    Repair fast hold: worst slack -6.5 ps, total negative slack -23.1 ps
    Repair endpoints below 0 at some corner: setup 0, hold 9
    Repair: 37 threshold-voltage swaps
    Repair fast hold: worst slack -3.0 ps, total negative slack -3.0 ps

The one endpoint left is ``scan_in[10]`` into ``g_level[11].u_level.read_c`` at FF, -3.0 ps against the flow's
margin, which is +22.1 ps against sign-off's constraints. The nine endpoints before the swaps were that scan input
and write data of both result banks (``u_result.u_bank1.u_ram/wd_in[20]`` -5.5 ps).

Sign-off
--------

Verdict: ``SIGNOFF FAIL``, 26 checks passed and one failed::

    FAIL  constrained  18 of 19 items passed
          fail crossings/shift: core_clk to ring_clk: no bound on the paths to u_ring.acknowledge$_SDFFE_PP0P_/SE,
          u_ring.counter[0][0]$_SDFF_PP0_/SE and 312 more; ring_clk to core_clk: no bound on the paths to
          g_level[0].u_level.clear_d$_SDFF_PP0_/SE ... and 7661 more

With ``scan_en`` free in mode shift it is timed against both clocks, and each clock's registers see it also as a
crossing from the other clock. The crossing's 900 ps bound is shorter than the 4 ns input delay alone (-7.5 ns at SS
on run 11's database), so dd59e5e had taken these paths out with two false paths, and a full false path leaves a
crossing without a bound. A set_max_delay of one test period was then tried on run 12's database and failed ``sdc``
(``set_max_delay: 10 (at most 0.943)``, the specification's longest max delay).

Fix (c3f3393): in mode shift the tester drives both clocks in phase from one source at 10 ns, so the paths between
them are timed for setup as synchronous at that period and keep the hold false paths between the clocks with their
reason. Mode func still bounds every crossing at 900 ps. On run 12's database, sign-off with these constraints
(``--only constrained,exceptions,slack,sdc``) passed all four. The same without the hold false paths failed hold in
mode shift by 218 ps at SS on 228 endpoints (``u_ring.acknowledge`` into ``u_ring.u_acknowledge_sync.stage1``), as
the ring registers are clocked about 250 ps ahead of the core ones, so those two false paths stay.

Every other check passed. Hold is met everywhere, and the scan inputs have margin:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - setup SS / TT / FF, mode func
     - +59.8 / +150.3 / +183.4 ps
     - +51.1 / +151.2 / +184.0 ps
   * - hold SS / TT / FF, both modes
     - -5.8 / -2.5 / -2.5 ps
     - +9.2 / +6.5 / +4.0 ps (``lk_key[10]`` into ``u_ingress.slot_key[10]``)
   * - hold from the scan inputs, SS / TT / FF
     - -5.8 / -2.5 / -2.5 ps
     - +46.9 / +36.6 / +22.1 ps
   * - IR drop VDD / VSS
     - 1.18% / 1.49%
     - 1.18% / 1.49%
   * - clock edge at register clock pins, TT
     - 43.5 ps
     - 46.0 ps
   * - port registers from the mean arrival, ``core_clk`` at SS
     - 21.6 ps
     - 21.5 ps
   * - power
     - 136.5 mW
     - 136.5 mW
   * - placed cells, cell area
     - 34,271, 5,596.4 um²
     - 34,282, 5,597.4 um²
   * - SLVT share (own check)
     - 7.8%
     - 7.8% of 34,282

The ``scan_en`` tree, timed in mode shift against both clocks with c3f3393's constraints on run 12's database, in a
session that read sign-off's Liberty files, parasitics and constraints (a scratch script, not part of the
repository):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, worst
     - Hold, worst
   * - SS
     - +1,563.9 ps at ``u_ring.u_out_gate.u_icg/SE``
     - +59.3 ps at ``u_update.command[0]/SE``
   * - TT
     - +2,762.0 ps at ``u_ring.u_out_gate.u_icg/SE``
     - +33.9 ps at ``u_update.command[0]/SE``
   * - FF
     - +3,319.7 ps at ``u_ring.u_out_gate.u_icg/SE``
     - +22.9 ps at ``u_update.command[0]/SE``

The flow itself builds that tree by its buffering for fanout and slew and repairs its hold paths; it does not time
its setup, since the flow has only mode func. The own checks all passed on the final database: floorplan and scan
(placed and final), SLVT share, a shift through all 17 chains of the final netlist and the four-state reset run,
each with its run on a broken input that failed.

Not checked or left: the DRC deck ran on 124 of the 616 windows that sign-off samples. The scan-input margin in the
flow's constraints also applies in the post-route repair's session, which therefore reports the scan inputs 25 ps
worse than sign-off does.
