Run 30: holding wires as FIXED so that the router checks corner spacing against them
====================================================================================

Run 27b left 72 corner-spacing violations between rerouted and held wires, which its routing session never
reported. These trials look for a form of the held wires against which the router applies that rule. All ran on
run 27b's changed database (``patched.def``, run 26's base with its spare supplies connected), with run 27b's two
released nets, at four threads beside run 29.

Cause
-----

Sign-off's routing check found the violations on the final database, where every net is an ordinary net. The same
check on the routing session's own DEF, where held nets are special, found none of them at the same places. The
router checks corner spacing from a corner of one polygon to a corner of another net's polygon, and it builds those
corners only for ordinary nets, so special wiring never takes part. Its other rules it applies against special
wiring, and every other routing rule passed in run 27b.

A net whose DEF wiring is ``FIXED`` stays ordinary, and the router never rips it up: it marks the net fixed and
switches its first pass to incremental ripping.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Trial
     - Held nets
     - Result
   * - 30a
     - all 33,473 read as ``FIXED``, the change routed afresh
     - first pass of the detailed router about 75 minutes (791 violations after it), the second at 30% after ten
       minutes; stopped, too slow for the flow
   * - 30b
     - the 7,651 within 0.2 um of run 27b's new wires read as ``FIXED``, the rest special
     - first pass at 70% after about 30 minutes; stopped to give its cores to 30c
   * - 30c
     - the 2,969 within 0.05 um of run 27b's new wires read as ``FIXED``, the rest special, starting from run 27b's
       new wires
     - 0 router violations after two passes, every ``FIXED`` net's wire unchanged, one special net within 0.05 um of
       a new wire (a parallel neighbour; none corner to corner). Applied to the changed database, sign-off's
       ``routing`` failed on 65 corner-spacing violations (15 on M2, 50 on M3), at run 27b's places
   * - 30d
     - the first session of the committed script: every held net special
     - 2 violations after ten passes, naming the two nets that run 27b released, and 2,972 held nets within
       0.05 um of its new wires; 37 minutes

30c's routing session said::

    ECO route: 286 changed nets start from the wires of .../start.def
    ECO route: 320 nets to route (2 of them released), held nets: 2969 read as FIXED, 30504 as special wiring, 22 s
    ECO route: 0 violations, 0 held nets in them: []
    ECO route: 2969 of 2969 nets read as FIXED keep their wires exactly
    ECO route: 1 nets held as special wiring within 0.05 um of a new wire

and sign-off (``--only routing,drc,frozen,goals``, so no sign-off) on the result::

    PASS  frozen       9 of 9 items passed
    FAIL  routing      5 of 7 items passed
            fail rules/Corner_Spacing/M2: 15 ... _02070_ and g_level[0].u_level.bank_data[5] at 87.864 25.551 um ...
            fail rules/Corner_Spacing/M3: 50 ... _00060_ and net1946 at 231.219 43.530 um ...
    FAIL  drc          3 of 5 items passed
            fail rule/M2.S.6: 14 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 48 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

Its figures: 0 cells added, moved, removed or resized, 320 nets rerouted. ``goals`` read the other goals as errors,
because ``--only`` measured no bench or area figure.

The partners of 70 of run 27b's 72 violations were among 30c's ``FIXED`` nets, so the form of the held wires was
right, and the wires were not: the router reads wires that a net already has as settled, and in its first,
incremental pass it neither rips them up nor checks them against fixed wiring. The violations that it did find and
repair came from the two released nets routed afresh.

What changed
------------

``flow/scripts/eco_route.py`` now routes the change in two sessions, or three:

1. every held net as special wiring; it names the held nets in the remaining violations (released next) and the
   held nets whose wires lie corner to corner with the new wires, less than 0.05 um apart on both axes (more than
   the largest corner-spacing rule of M2 to M7, 0.04 um);
2. the change routed afresh, with those nets released and read as ``FIXED`` and the rest as special wiring. The
   script fails if a ``FIXED`` wire changed, and measures the corner-to-corner distance from the new wires to
   special wiring again; a held net nearer than 0.05 um is read as ``FIXED`` in a third session.

The corner-to-corner measure replaced the plain distance of 30c after its one near net turned out to be a parallel
neighbour, against which the router does check every rule. The router's thread count is now eight. Run 29 is the
first run of this form.

Not done
--------

30b and the second session of the committed form were not run to the end on run 27b's database. The changed database
of 30c was checked only by ``routing``, ``drc``, ``frozen`` and ``goals``.
