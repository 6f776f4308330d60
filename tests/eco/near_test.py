"""Test of the metal-only routing's measurement of held wiring near new wiring (flow/scripts/eco_near.py).

The near cases are the geometries of run 29's sixth poison session, whose corner-only measurement found nothing
there while sign-off's routing check failed on them: held _13133_ (a VIA34 enclosure on M3) corner to corner with
new _07725_ (a VIA23 enclosure), 0.018 and 0.020 um apart, and held _20366_'s line end 0.038 um below new
g_level[1].u_level.double_error on the same M3 track. The far cases must not be named. The patch cases are run 33's:
the DEF statement of new eco_level5_poison_n, whose M4 patch lies 0.035 by 0.024 um from held _07727_'s VIA34
enclosure while its segments and vias lie 0.068 by 0.024 um away; the patch must be read from the statement and
found near, and the segments and vias alone must not be. Run with the technology LEF of the kit as its one argument;
it exits 1 on any wrong answer.
"""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "scripts"))
import eco_near  # noqa: E402

DBU = 1000


def rect(layer, *corners):
    return (layer,) + tuple(int(round(value * DBU)) for value in corners)


rules = eco_near.read_rules(sys.argv[1])
print("rules:", {name: rules[name] for name in ("M1",) + eco_near.ROUTING_LAYERS})
held = eco_near.HeldWiring(rules, DBU)
held.add(rect("M3", 246.708, 31.003, 246.726, 31.037), "corner_held")
held.add(rect("M3", 110.988, 24.169, 111.006, 24.197), "line_end_held")
held.add(rect("M3", 110.916, 23.796, 110.934, 24.354), "parallel_held")
held.add(rect("M4", 20.0, 10.0, 21.0, 10.024), "m4_held")

cases = [
    ("corner 0.018 by 0.020 um on M3", rect("M3", 246.744, 30.955, 246.762, 30.983), 0, {"corner_held"}),
    ("line end 0.038 um on M3", rect("M3", 110.988, 24.235, 111.006, 24.269), 0, {"line_end_held"}),
    ("corner 0.04 by 0.04 um on M3", rect("M3", 246.766, 30.943, 246.784, 30.963), 0, set()),
    ("line end 0.045 um on M3", rect("M3", 110.988, 24.242, 111.006, 24.276), 0, set()),
    ("parallel run 0.054 um on M3", rect("M3", 110.988, 23.9, 111.006, 24.1), 0, set()),
    ("corner 0.045 by 0.03 um on M4", rect("M4", 21.045, 10.054, 22.0, 10.078), 0, {"m4_held"}),
    ("corner 0.06 by 0.03 um on M4", rect("M4", 21.06, 10.054, 22.0, 10.078), 0, set()),
    ("corner 0.06 by 0.03 um on M4, first session's margin", rect("M4", 21.06, 10.054, 22.0, 10.078), 0.03,
     {"m4_held"}),
    ("same rectangle on M2", rect("M2", 246.744, 30.955, 246.762, 30.983), 0, set()),
]
# run 33: held _07727_ (an M4 segment and a VIA34 enclosure, database rectangles) and new eco_level5_poison_n
held.add(("M4", 245301, 31920, 245613, 31944), "_07727_")
held.add(("M4", 245581, 31920, 245621, 31944), "_07727_")
statement = ("- eco_level5_poison_n ( spare_level5_XOR2x1_0 Y ) ( spare_level5_OR2x2_0 B ) + ROUTED M3 ( 249633 31365 )"
             " ( 249633 31980 ) NEW M2 ( 249633 31365 ) ( 249921 31365 ) NEW M3 ( 245709 31977 ) ( 245709 31980 )"
             " NEW M2 ( 245673 31977 ) ( 245709 31977 ) NEW M4 ( 245709 31980 ) ( 249633 31980 )"
             " NEW M3 ( 249633 31980 ) VIA34 NEW M2 ( 249633 31365 ) VIA23 NEW M1 ( 249921 31365 ) VIA12"
             " NEW M3 ( 245709 31980 ) VIA34 NEW M2 ( 245709 31977 ) VIA23 NEW M1 ( 245673 31977 ) VIA12"
             " NEW M3 ( 245709 31980 ) RECT ( -9 0 9 20 ) NEW M4 ( 245709 31980 ) RECT ( -53 -12 -20 12 )"
             " NEW M2 TAPER ( 245673 31977 ) RECT ( -23 -9 0 9 ) ;")
patches = eco_near.statement_patches(statement)
expected_patches = [("M3", 245700, 31980, 245718, 32000), ("M4", 245656, 31968, 245689, 31992),
                    ("M2", 245650, 31968, 245673, 31986)]
failures = 0
if patches != expected_patches:
    failures += 1
    print(f"FAIL patches of run 33's statement: read {patches}, expected {expected_patches}")
else:
    print(f"PASS patches of run 33's statement: {patches}")
cases += [
    ("run 33: M4 patch of eco_level5_poison_n", expected_patches[1], 0, {"_07727_"}),
    ("run 33: M4 segment of eco_level5_poison_n", ("M4", 245697, 31968, 249645, 31992), 0, set()),
    ("run 33: M4 enclosure of eco_level5_poison_n's VIA34", ("M4", 245689, 31968, 245729, 31992), 0, set()),
]
for name, new, extra, expected in cases:
    found = held.near(new, extra)
    verdict = "PASS" if found == expected else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} {name}: named {sorted(found)}, expected {sorted(expected)}")
print(f"eco near test: {len(cases) + 1 - failures} of {len(cases) + 1} cases as expected")
sys.exit(1 if failures else 0)
