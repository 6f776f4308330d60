Run 35: hand-off read-back and the four-state self-test of the metal-only revision
=================================================================================

Two own checks could not pass on the spare-cell revisions, and both were defects of the checks' make files or
scripts, not of the layouts. This run traced them on run 29's base results and run 33's poison results, in a clean
clone of 2decdf7 with a build folder copied from run 33's, at three threads, and then ran the corrected checks
(committed in a932e69) on the same results.

Physical netlist
----------------

Run 29's base hand-off and run 33's poison hand-off both failed their read-back the same way::

    FAIL the physical netlist has 33215 logic cells and macros, the logical netlist 33286

The check counted the physical netlist's instances of class ``CORE`` and ``BLOCK``. Compared name by name, the two
netlists of each revision hold the same 33,286 instances with the same masters; the physical one has 80,655 more,
all fill, decap and tap cells. The 71 cells outside the count are the tie cells of the spare clusters and entry
gates (55 ``TIELOx1``, 16 ``TIEHIx1``), whose class is ``CORE TIEHIGH`` or ``CORE TIELOW``. Release 1.0 had no tie
cells, so its count matched. The physical netlist was right and the count was not.

The read-back now writes every instance of the logical netlist with its master and compares the physical netlist
with it cell by cell, after leaving out the masters that the flow's own ``find_physical_only_masters`` names (the
rule that drops them from the logical netlist). A missing, extra or re-mastered cell fails it. With that change::

    Physical netlist: 33286 of 33286 cells of the logical netlist with the same master, instances by type
      CORE_SPACER 75331 CORE_WELLTAP 5324 CORE 33197 CORE_TIEHIGH 16 CORE_TIELOW 55 BLOCK 18
    handoff poison: every view in build/handoff/poison reads back
    handoff base: every view in build/handoff/base reads back

On copies of the poison revision's physical netlist edited by hand, the check failed each time: without
``u_ingress.issue$_SDFF_PP0_``, without the tie cell ``spare_level5_tie_0``, and with ``place1997`` changed from
``BUFx3`` to ``BUFx4f`` (one missing and one extra cell). ``make handoff`` now ends with
``make handoff-physical-selftest``, which repeats the first case on the revision's own views::

    FAIL 1 cells of the logical netlist are not in the physical one: u_ingress.issue$_SDFF_PP0_ SDFHx1_ASAP7_75t_L
    handoff-physical-selftest: the physical netlist without one cell failed the read-back, as expected

Four-state self-test
--------------------

``make poison-metal-signoff`` gave the four-state self-test the variant's results folder, where it looked for a
synthesized netlist that a metal-only variant never has. It now cuts the reset of ``u_ingress.issue`` in the
variant's final netlist, the one that ``four-state-final`` judges and the only one holding the rewired spares. The
cut script had accepted only ``DFF`` cells, and the floorplan swaps every flop for a scan flop, so it now also takes
``SDF`` cells. In the final netlist the cut ties input C of the OR-AND gate in front of the flop, driven there by
the placement buffer ``net1997`` instead of synthesis's ``_18229_``. On run 33's variant::

    FOUR STATE PASS: 5 control outputs known for 500 core and 100 ring cycles after reset
    FOUR STATE FAIL: 5 checks
    four-state-selftest: lk_ready unknown with the reset of u_ingress.issue cut, as expected

The base and all-layer poison self-tests are unchanged: ``make -n`` prints the same commands for them, and the broken
netlists cut from their synthesized netlists are byte-identical before and after the change.

Not done here: neither revision's views from this run are release views, and the full ``make poison-metal-signoff``
was not run on run 33's results, which do not sign off.
