"""Test of the metal-only routing's measurement of held wiring near new wiring (flow/scripts/eco_near.py).

The near cases are the geometries of run 29's sixth poison session, whose corner-only measurement found nothing
there while sign-off's routing check failed on them: held _13133_ (a VIA34 enclosure on M3) corner to corner with
new _07725_ (a VIA23 enclosure), 0.018 and 0.020 um apart, and held _20366_'s line end 0.038 um below new
g_level[1].u_level.double_error on the same M3 track. The far cases must not be named. Run with the technology LEF
of the kit as its one argument; it exits 1 on any wrong answer.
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
failures = 0
for name, new, extra, expected in cases:
    found = held.near(new, extra)
    verdict = "PASS" if found == expected else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} {name}: named {sorted(found)}, expected {sorted(expected)}")
print(f"eco near test: {len(cases) - failures} of {len(cases)} cases as expected")
sys.exit(1 if failures else 0)
