import os
import re
import sys
import time

import odb
from openroad import Design, Tech

# ROUTE ONLY THE CHANGED NETS
# The session is read from DEF. Every other routed net becomes special, with its wires as special wiring, so that
# the global and detailed routers treat it as fixed metal and leave it exactly as it was.
lefs = os.environ["ECO_LEFS"].split()
patched_def = os.environ["ECO_DEF"]
changed_list = os.environ["ECO_NETS"]
routed_def = os.environ["ECO_ROUTED_DEF"]
threads = int(os.environ.get("ECO_THREADS", "4"))

tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(patched_def)
block = design.getBlock()

with open(changed_list) as handle:
    changed = set(handle.read().split())
found = {net.getName() for net in block.getNets()} & changed
if found != changed:
    sys.exit(f"ECO route: {len(changed - found)} changed nets are not in the DEF, e.g. {sorted(changed - found)[:5]}")

# Held nets released by an earlier session lose their wires and are routed with the changed nets.
released = []
if os.environ.get("ECO_RELEASE_IN"):
    with open(os.environ["ECO_RELEASE_IN"]) as handle:
        released = sorted(set(handle.read().split()))
    for name in released:
        net = block.findNet(name)
        if net is None or net.getSigType() in ("CLOCK", "POWER", "GROUND") or net.isSpecial():
            sys.exit(f"ECO route: {name} is a clock or supply net or unknown, and is not released")
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
    changed |= set(released)

start = time.time()
held = 0
shapes = 0
for net in block.getNets():
    if net.getName() in changed or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    special = odb.dbSWire.create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia()
                if via is not None:
                    odb.dbSBox.create(special, via, x, y, "NONE")
                else:
                    odb.dbSBox.create(special, shape.getVia(), x, y, "NONE")
            else:
                odb.dbSBox.create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                  shape.yMax(), "NONE")
            shapes += 1
    odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1
print(f"ECO route: {held} nets held as special wiring ({shapes} shapes), {len(changed)} nets to route,"
      f" {time.time() - start:.0f} s")

design.evalTclString(f"set_thread_count {threads}")
design.evalTclString("set_routing_layers -signal M2-M7")
report_stem = os.path.splitext(routed_def)[0]


def route(name, iterations):
    design.evalTclString("global_route -verbose")
    design.evalTclString(f"detailed_route -verbose 1 -droute_end_iter {iterations} -output_drc {report_stem}.{name}.drc.rpt")
    violations = []
    with open(f"{report_stem}.{name}.drc.rpt") as handle:
        for line in handle:
            if line.strip().startswith("srcs:"):
                violations.append(re.findall(r"net:(\S+)", line))
    return violations


# A held wire can cover the only access to a spare pin that the base never connected, and the router then leaves a
# short. The first session names each held net in a remaining violation (never a clock or supply net) and stops, and
# a second session releases them: they lose their wires and are routed with the changed nets.
violations = route("routed", 12 if not released else 64)
blocking = sorted({name for names in violations for name in names if name not in changed})
print(f"ECO route: {len(violations)} violations, {len(blocking)} held nets in them: {blocking}")
if violations and blocking and not released:
    for name in blocking:
        if block.findNet(name).getSigType() in ("CLOCK", "POWER", "GROUND"):
            sys.exit(f"ECO route: a clock or supply net blocks a changed net: {name}")
    with open(os.environ["ECO_RELEASED"], "w") as handle:
        handle.write("\n".join(blocking) + "\n")
    sys.exit("ECO route: held nets to release, route again")
if violations:
    sys.exit(f"ECO route: {len(violations)} violations remain, e.g. {violations[:3]}")
with open(os.environ["ECO_RELEASED"], "w") as handle:
    handle.write("\n".join(released) + ("\n" if released else ""))

unrouted = [name for name in sorted(changed) if block.findNet(name).getWire() is None
            and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
if unrouted:
    sys.exit(f"ECO route: {len(unrouted)} changed nets have no wire, e.g. {unrouted[:5]}")
design.evalTclString(f"write_def {routed_def}")
print(f"ECO route: done in {time.time() - start:.0f} s")
