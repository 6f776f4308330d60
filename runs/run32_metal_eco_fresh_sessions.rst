Run 32: the metal-only poison routing through make, every session afresh
=======================================================================

``make poison-metal-eco``, then the rest of the poison part of ``make signoff``, in a clean clone of 3516a7b, on a
copy of run 29's build folder with the poison revision's folders removed. The base revision's inputs are the same
as run 29's (efd9cc7): the commits since change the routing script, its make file, the integration-notes generator,
documents and records. Eight threads, the same machine as run 29, with run 29's seventh session (six threads) beside
it until 14:50. It was first started at about 13:10 with e23894d's script (corners only) and stopped at 14:01 in its
second session, when run 29's sixth session had failed sign-off; it was started again at 14:03 with 3516a7b's, which measures corners and line ends with 0.01 um added
(see run 29's record).

The first session (every held net special) routed as run 29's had, to 2 violations naming the same two nets, and
its wider measurement (each distance plus 0.03 um) named 2,200 held nets to read as ``FIXED``, where run 29's 0.05 um
corner-to-corner margin had named 1,105::

    ECO route: 318 nets to route (0 of them released), held nets: 0 read as FIXED, 33475 as special wiring, 16 s
    ECO route: 2 violations, 2 held nets in them: ['_00270_', '_05635_']
    ECO route: first session done in 972 s, 2 held nets to release, 2200 to read as FIXED

Each later session routed the whole change afresh:

.. list-table::
   :header-rows: 1

   * - Session
     - Nets read as ``FIXED``
     - Router violations after each pass
     - ``FIXED`` wires kept
     - Held special nets near the new wires
     - Ended
   * - 2
     - 2,200
     - 777, 24, 6, 0
     - all
     - 86
     - 14:49
   * - 3
     - 2,286
     - 779, 20, 6, 0
     - all
     - 11
     - 15:13
   * - 4
     - 2,297
     - 772, 32, 7, 1, 1, 0
     - all
     - 10
     - 15:39
   * - 5
     - 2,307
     - 765 after the first pass
     - not reached
     - not reached
     - stopped at 15:56

Every session ended with 0 router violations and every ``FIXED`` wire unchanged, and each met held special nets that
the one before had not: a session that routes afresh lays its wires differently, and after the first drop the count
stayed near ten. The fifth session was stopped, because the loop was not converging: from then on, a session after
one that ended near special wiring keeps the wires of the routed nets that came near nothing and routes only the
others afresh (78644ba). Those kept wires were checked against every ``FIXED`` net of their session and lie near no
special wiring, so the nets whose form changes (special to ``FIXED``) are near none of them, which is what run 30c's
kept wires lacked. Run 33 builds the revision through make with it.

No session wrote wires, so run 32 has no poison database, sign-off, arrivals or views.
