import os
import re
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_near  # noqa: E402

# ROUTE ONLY THE CHANGED NETS
# The session is read from DEF, and every other routed net keeps its wires and is held in one of two forms:
# - special: the net becomes special, with its wires as special wiring. The router leaves it exactly as it was and
#   works fast, but it does not apply the corner-spacing rule against special wiring (run 27b: 72 corner-spacing
#   violations between rerouted and held wires that the routing session did not report).
# - fixed: the net stays an ordinary net and its DEF wiring is read as FIXED. The router never rips it up and checks
#   every rule against it, but each such net slows every routing pass that it lies in.
# A first session (ECO_HOLD=special) holds every net as special wiring and routes the change. It names the held nets
# in its remaining violations, which cover the only access to a spare pin and are released (their wires removed and
# routed with the change), and the held nets that come near its new wires (below), each distance widened by MARGIN.
# A second session (ECO_HOLD=fixed) routes the change again, with those neighbours read as FIXED and the rest as
# special wiring. It then measures how near each new wire comes to special wiring on its layer, and a held net that
# comes near is read as FIXED in one more session. That session keeps the wires of the routed nets that came near no
# held wire (ECO_REROUTE_IN lists the others, and the session before wrote its wires to ROUTED.try.def): those wires
# were checked against every FIXED net of their session and lie near no special wiring, so they need no new check,
# and only the nets that came near are routed afresh. A session that started from the router's own earlier wires
# and read their neighbours as FIXED afterwards left violations that the router never rechecked (run 30c); here no
# kept wire is near a net whose form changed. Run 32's sessions that routed everything afresh met 86, 11 and 10 new
# near nets in turn.
#
# NEAR
# Which held wires count as near new wires is in eco_near.py.
lefs = os.environ["ECO_LEFS"].split()
patched_def = os.environ["ECO_DEF"]
routed_def = os.environ["ECO_ROUTED_DEF"]
threads = int(os.environ.get("ECO_THREADS", "4"))
hold = os.environ.get("ECO_HOLD", "")
may_release = os.environ.get("ECO_MAY_RELEASE") == "1"
try_def = os.path.splitext(routed_def)[0] + ".try.def"
MARGIN = 0.03  # um, added to each distance for the first session


def stop(message):
    # openroad -python reports any sys.exit only as a traceback, so the message is printed first for make to read.
    print(message, flush=True)
    sys.exit(1)


def read_list(variable):
    if not os.environ.get(variable):
        return set()
    with open(os.environ[variable]) as handle:
        return set(handle.read().split())


def write_list(variable, names):
    with open(os.environ[variable], "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(names)))


if hold not in ("fixed", "special"):
    stop(f"ECO route: ECO_HOLD is '{hold}', not fixed or special")
# RULES OF EACH LAYER
# The corner and end-of-line rules of M2 to M7, from the technology LEF (eco_near.py).
try:
    rules = eco_near.read_rules(lefs[0])
except ValueError as error:
    stop(f"ECO route: {error}")
print("ECO route: rules " + ", ".join(f"{name} {rules[name]}" for name in eco_near.ROUTING_LAYERS))
changed = read_list("ECO_NETS")
released = read_list("ECO_RELEASE_IN")
fixed_names = read_list("ECO_FIXED_IN") - changed - released if hold == "fixed" else set()
reroute_in = os.environ.get("ECO_REROUTE_IN", "")
keep_mode = hold == "fixed" and bool(reroute_in) and os.path.exists(reroute_in)
kept = (changed | released) - read_list("ECO_REROUTE_IN") if keep_mode else set()


def net_statements(path, names):
    """The statements ('- NAME ... ;') of the named nets in the NETS section of a DEF, as lists of lines."""
    statements = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None and stripped.startswith("NETS "):
                section = "nets"
            elif section == "nets" and stripped == "END NETS":
                break
            elif section == "nets":
                if current is None and stripped.startswith("- ") and stripped.split()[1] in names:
                    current = stripped.split()[1]
                    statements[current] = []
                if current is not None:
                    statements[current].append(line)
                    if stripped.endswith(";"):
                        current = None
    return statements


kept_statements = {}
if keep_mode:
    if not os.path.exists(try_def):
        stop(f"ECO route: {reroute_in} is given but the earlier session's wires, {try_def}, are not")
    kept_statements = net_statements(try_def, kept)
    if set(kept_statements) != kept:
        stop(f"ECO route: {len(kept - set(kept_statements))} nets to keep have no statement in {try_def}")
    print(f"ECO route: {len(kept)} routed nets keep the wires of {try_def}, {len(changed | released) - len(kept)}"
          f" are routed afresh")

# SESSION DEF
# '+ ROUTED' becomes '+ FIXED' in the statements of the nets read as FIXED, and only there. The changed nets start
# without wires, or with the earlier session's where they are kept (above).
session_def = patched_def
if fixed_names or kept:
    session_def = os.path.splitext(routed_def)[0] + ".held.def"
    converted = set()
    with open(patched_def) as source, open(session_def, "w") as target:
        section = None
        name = None
        skipping = False
        for line in source:
            stripped = line.strip()
            if skipping:
                skipping = not stripped.endswith(";")
                continue
            if section is None and stripped.startswith("NETS "):
                section = "nets"
            elif section == "nets" and stripped == "END NETS":
                section = "done"
            elif section == "nets":
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    if name in kept:
                        target.writelines(kept_statements[name])
                        converted.add(name)
                        skipping = not stripped.endswith(";")
                        continue
                if "+ ROUTED" in line and name in fixed_names:
                    if line.count("+ ROUTED") != 1:
                        stop(f"ECO route: net {name} has more than one '+ ROUTED' on a line")
                    line = line.replace("+ ROUTED", "+ FIXED")
                    converted.add(name)
            target.write(line)
    if section != "done":
        stop(f"ECO route: no complete NETS section in {patched_def}")
    if converted != fixed_names | kept:
        stop(f"ECO route: {len((fixed_names | kept) - converted)} nets to read as FIXED or to keep were not found,"
             f" e.g. {sorted((fixed_names | kept) - converted)[:5]}")

tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(session_def)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
found = {net.getName() for net in block.getNets()} & changed
if found != changed:
    stop(f"ECO route: {len(changed - found)} changed nets are not in the DEF, e.g. {sorted(changed - found)[:5]}")

# RELEASED NETS
for name in sorted(released):
    net = block.findNet(name)
    if net is None or net.getSigType() in ("CLOCK", "POWER", "GROUND") or net.isSpecial():
        stop(f"ECO route: {name} is a clock or supply net or unknown, and is not released")
    if net.getWire() is not None and name not in kept:
        odb.dbWire.destroy(net.getWire())
routed_names = changed | released


def wire_items(net):
    """The shapes of the net's wire: ("rect", layer, box) for a segment, ("via", via, x, y) for a via."""
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                yield ("via", shape.getTechVia() or shape.getVia(), x, y)
            else:
                yield ("rect", shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def wire_shapes(net):
    """The net's wire as a sorted tuple, to compare it before and after routing."""
    return tuple(sorted((item[0], item[1].getName()) + tuple(item[2:]) for item in wire_items(net)))


def metal_rects(net):
    """Every metal rectangle of the net's wire, vias' enclosures included, as (layer, xl, yl, xh, yh)."""
    rects = []
    for item in wire_items(net):
        if item[0] == "rect":
            rects.append((item[1].getName(),) + tuple(item[2:]))
            continue
        kind, via, x, y = item
        for box in via.getBoxes():
            layer = box.getTechLayer()
            if layer is not None and layer.getType() == "ROUTING":
                rects.append((layer.getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
    return rects


# SPECIAL WIRING
# Its metal is indexed for the distance measurements. The patches of the held nets (eco_near.py, PATCHES) are read
# from the session's DEF, since the wire-path iterator does not yield them, and are written into the special wiring
# with the segments and vias: before run 34 they were left out of both, so the router saw no metal there and no
# distance was measured to them.
special_wiring = eco_near.HeldWiring(rules, dbu)
try:
    held_patches = eco_near.def_patches(session_def, dbu=dbu)
except ValueError as error:
    stop(f"ECO route: {error}")


start = time.time()
tech_db = block.getTech() if hasattr(block, "getTech") else block.getDataBase().getTech()
held_special = 0
special_patches = 0
held_fixed = {}
for net in block.getNets():
    if net.getName() in routed_names or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    if net.getName() in fixed_names:
        held_fixed[net.getName()] = hash(wire_shapes(net))
        continue
    for rect in metal_rects(net) + held_patches.get(net.getName(), []):
        special_wiring.add(rect, net.getName())
    special = odb.dbSWire.create(net, "ROUTED")
    for layer_name, xl, yl, xh, yh in held_patches.get(net.getName(), []):
        odb.dbSBox.create(special, tech_db.findLayer(layer_name), xl, yl, xh, yh, "NONE")
        special_patches += 1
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
    odb.dbWire.destroy(wire)
    net.setSpecial()
    held_special += 1
print(f"ECO route: {len(routed_names)} nets to route ({len(released)} of them released), held nets:"
      f" {len(held_fixed)} read as FIXED, {held_special} as special wiring with {special_patches} patches,"
      f" {time.time() - start:.0f} s")

# ROUTING
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString("set_routing_layers -signal M2-M7")
report = os.path.splitext(routed_def)[0] + f".{hold}.drc.rpt"
design.evalTclString("global_route -verbose")
design.evalTclString(f"detailed_route -verbose 1 -droute_end_iter {12 if hold == 'special' else 64}"
                     f" -output_drc {report}")
violations = []
with open(report) as handle:
    for line in handle:
        if line.strip().startswith("srcs:"):
            violations.append(re.findall(r"net:(\S+)", line))
blocking = sorted({name for names in violations for name in names if name not in routed_names})
print(f"ECO route: {len(violations)} violations, {len(blocking)} held nets in them: {blocking}")
for name in blocking:
    if block.findNet(name).getSigType() in ("CLOCK", "POWER", "GROUND"):
        stop(f"ECO route: a clock or supply net is in a violation with a changed net: {name}")

# PATCHES OF THE ROUTED NETS
# The session's wires are written to ROUTED.try.def, and the routed nets' patches are read back from it.
design.evalTclString(f"write_def {try_def}")
try:
    routed_patches = eco_near.def_patches(try_def, names=routed_names, dbu=dbu)
except ValueError as error:
    stop(f"ECO route: {error}")
print(f"ECO route: {sum(len(rects) for rects in routed_patches.values())} patches on"
      f" {len(routed_patches)} routed nets")


def special_neighbours(extra):
    """The held special nets near the routed nets' wires, and the routed nets that come near them."""
    names = set()
    nearing = set()
    for name in routed_names:
        for rect in metal_rects(block.findNet(name)) + routed_patches.get(name, []):
            found = special_wiring.near(rect, extra)
            if found:
                names |= found
                nearing.add(name)
    return names, nearing


def finish_fixed():
    """The end of a fixed-form session: release more held nets, fail, or check the held wires and write the DEF."""
    if violations and blocking and may_release:
        write_list("ECO_RELEASED", released | set(blocking))
        write_list("ECO_FIXED_OUT", fixed_names)
        # newly released nets change the routing: the next session routes every net afresh
        if os.environ.get("ECO_REROUTE_OUT") and os.path.exists(os.environ["ECO_REROUTE_OUT"]):
            os.remove(os.environ["ECO_REROUTE_OUT"])
        stop("ECO route: held nets to release, route again")
    if violations:
        stop(f"ECO route: {len(violations)} violations remain, e.g. {violations[:3]}")

    moved = sorted(name for name, before in held_fixed.items() if hash(wire_shapes(block.findNet(name))) != before)
    print(f"ECO route: {len(held_fixed) - len(moved)} of {len(held_fixed)} nets read as FIXED keep their wires exactly")
    if moved:
        stop(f"ECO route: the router changed the wires of {len(moved)} held nets, e.g. {moved[:5]}")

    near, nearing = special_neighbours(0)
    print(f"ECO route: {len(near)} nets held as special wiring near a new wire (corner or line end), from"
          f" {len(nearing)} routed nets")
    if near:
        write_list("ECO_FIXED_OUT", fixed_names | near)
        if os.environ.get("ECO_REROUTE_OUT"):
            write_list("ECO_REROUTE_OUT", nearing)
    if near and may_release:
        write_list("ECO_RELEASED", released)
        stop("ECO route: held nets to read as FIXED, route again")
    if near:
        stop(f"ECO route: new wires come near special wiring (corner or line end), e.g. {sorted(near)[:5]}")

    unrouted = [name for name in sorted(routed_names) if block.findNet(name).getWire() is None
                and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
    if unrouted:
        stop(f"ECO route: {len(unrouted)} changed nets have no wire, e.g. {unrouted[:5]}")
    write_list("ECO_RELEASED", released)
    write_list("ECO_FIXED_OUT", fixed_names)
    design.evalTclString(f"write_def {routed_def}")
    print(f"ECO route: done in {time.time() - start:.0f} s")


# openroad -python ends with status 1 on any sys.exit, so a session that succeeds reaches the end of the script.
if hold == "special":
    neighbours = special_neighbours(MARGIN)[0] - set(blocking)
    write_list("ECO_RELEASED", released | set(blocking))
    write_list("ECO_FIXED_OUT", neighbours)
    print(f"ECO route: first session done in {time.time() - start:.0f} s, {len(blocking)} held nets to release,"
          f" {len(neighbours)} to read as FIXED")
else:
    finish_fixed()
