import os
import re
import sys
import time

import odb
from openroad import Design, Tech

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
# comes near is read as FIXED in one more session.
#
# NEAR
# The router builds no polygon edges or corners for special wiring, so no rule that starts from a held wire's corner
# or line end is applied to it: run 27b left 72 corner-spacing violations, and run 29's sixth session, which measured
# corners only, one corner-spacing and four end-of-line violations. A held rectangle is near a new one on its layer
# - corner to corner, when the larger of the two gaps is within the layer's corner spacing (LEF58_CORNERSPACING), or
# - facing it from a line end (a rectangle side shorter than the end-of-line width of LEF58_SPACING ENDOFLINE),
#   when the gap is within the end-to-end spacing or the keep-out's forward extension (LEF58_SPACING ENDTOEND,
#   LEF58_EOLKEEPOUT) and the sideways offset within the rule's WITHIN or the keep-out's side extension.
# Each distance is widened by TOLERANCE: the router's markers in run 29's sign-off lay up to 0.007 um nearer than the
# rectangles of the wire segments and via enclosures that are measured here. Rectangles, not polygons, are measured,
# so a rectangle's end inside a longer wire counts as a line end: the check may name more nets than break a rule.
lefs = os.environ["ECO_LEFS"].split()
patched_def = os.environ["ECO_DEF"]
routed_def = os.environ["ECO_ROUTED_DEF"]
threads = int(os.environ.get("ECO_THREADS", "4"))
hold = os.environ.get("ECO_HOLD", "")
may_release = os.environ.get("ECO_MAY_RELEASE") == "1"
MARGIN = 0.03  # um, added to each distance for the first session
TOLERANCE = 0.01  # um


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
# From the technology LEF: the largest SPACING of LEF58_CORNERSPACING; of LEF58_SPACING ... ENDOFLINE, the
# end-of-line width, WITHIN and ENDTOEND; of LEF58_EOLKEEPOUT, the side and forward extensions.
rules = {}
number = r"([0-9]*\.?[0-9]+)"
with open(lefs[0]) as handle:
    for block_text in re.split(r"\n\s*LAYER\s+", "\n" + handle.read())[1:]:
        layer_name = block_text.split()[0]
        if not re.search(r"TYPE\s+ROUTING", block_text.split("END " + layer_name)[0]):
            continue
        text = block_text.split("END " + layer_name)[0]
        layer_rules = {}
        match = re.search(r'LEF58_CORNERSPACING\s+"([^"]*)"', text)
        if match:
            layer_rules["corner"] = max(float(value) for value in re.findall(r"SPACING\s+" + number, match.group(1)))
        match = re.search(r'LEF58_SPACING\s+"[^"]*?ENDOFLINE\s+' + number + r"\s+WITHIN\s+" + number
                          + r"\s+ENDTOEND\s+" + number, text)
        if match:
            layer_rules["eol_width"] = float(match.group(1))
            layer_rules["side"] = float(match.group(2))
            layer_rules["forward"] = float(match.group(3))
        match = re.search(r'LEF58_EOLKEEPOUT\s+"\s*EOLKEEPOUT\s+' + number + r"\s+EXTENSION\s+" + number + r"\s+"
                          + number + r"\s+" + number, text)
        if match and "eol_width" in layer_rules:
            layer_rules["eol_width"] = max(layer_rules["eol_width"], float(match.group(1)))
            layer_rules["side"] = max(layer_rules["side"], float(match.group(3)))
            layer_rules["forward"] = max(layer_rules["forward"], float(match.group(4)))
        rules[layer_name] = layer_rules
for name in ("M2", "M3", "M4", "M5", "M6", "M7"):
    if sorted(rules.get(name, {})) != ["corner", "eol_width", "forward", "side"]:
        stop(f"ECO route: the corner and end-of-line rules of {name} were not all read from {lefs[0]}:"
             f" {rules.get(name)}")
print("ECO route: rules " + ", ".join(f"{name} {rules[name]}" for name in ("M2", "M3", "M4", "M5", "M6", "M7")))
changed = read_list("ECO_NETS")
released = read_list("ECO_RELEASE_IN")
fixed_names = read_list("ECO_FIXED_IN") - changed - released if hold == "fixed" else set()

# SESSION DEF
# '+ ROUTED' becomes '+ FIXED' in the statements of the nets read as FIXED, and only there. The changed nets start
# without wires: wires read from an earlier session are not rechecked against FIXED wiring (run 30c).
session_def = patched_def
if fixed_names:
    session_def = os.path.splitext(routed_def)[0] + ".held.def"
    converted = set()
    with open(patched_def) as source, open(session_def, "w") as target:
        section = None
        name = None
        for line in source:
            stripped = line.strip()
            if section is None and stripped.startswith("NETS "):
                section = "nets"
            elif section == "nets" and stripped == "END NETS":
                section = "done"
            elif section == "nets":
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                if "+ ROUTED" in line and name in fixed_names:
                    if line.count("+ ROUTED") != 1:
                        stop(f"ECO route: net {name} has more than one '+ ROUTED' on a line")
                    line = line.replace("+ ROUTED", "+ FIXED")
                    converted.add(name)
            target.write(line)
    if section != "done":
        stop(f"ECO route: no complete NETS section in {patched_def}")
    if converted != fixed_names:
        stop(f"ECO route: {len(fixed_names - converted)} nets to read as FIXED have no routed wiring,"
             f" e.g. {sorted(fixed_names - converted)[:5]}")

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
    if net.getWire() is not None:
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
# Its metal is indexed on a grid of 2 um cells for the distance measurements.
CELL = 2 * dbu
special_grid = {}


def index_rect(rect, name):
    layer, xl, yl, xh, yh = rect
    for ix in range(xl // CELL, xh // CELL + 1):
        for iy in range(yl // CELL, yh // CELL + 1):
            special_grid.setdefault((layer, ix, iy), []).append((xl, yl, xh, yh, name))


def special_near(rect, extra):
    """Held special nets with a rectangle near this new one (see NEAR), each distance widened by extra (um)."""
    layer, xl, yl, xh, yh = rect
    layer_rules = rules.get(layer)
    if not layer_rules:
        return set()
    widen = extra + TOLERANCE
    corner = int(round((layer_rules["corner"] + widen) * dbu))
    forward = int(round((layer_rules["forward"] + widen) * dbu))
    side = int(round((layer_rules["side"] + widen) * dbu))
    eol_width = int(round(layer_rules["eol_width"] * dbu))
    reach = max(corner, forward)
    names = set()
    for ix in range((xl - reach) // CELL, (xh + reach) // CELL + 1):
        for iy in range((yl - reach) // CELL, (yh + reach) // CELL + 1):
            for other in special_grid.get((layer, ix, iy), ()):
                gap_x = max(other[0] - xh, xl - other[2])
                gap_y = max(other[1] - yh, yl - other[3])
                if gap_x >= 0 and gap_y >= 0 and max(gap_x, gap_y) <= corner:
                    names.add(other[4])
                # a line end of the held rectangle facing along y (its x extent is short), or along x
                elif 0 <= gap_y <= forward and gap_x <= side and other[2] - other[0] < eol_width:
                    names.add(other[4])
                elif 0 <= gap_x <= forward and gap_y <= side and other[3] - other[1] < eol_width:
                    names.add(other[4])
    return names


start = time.time()
held_special = 0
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
    for rect in metal_rects(net):
        index_rect(rect, net.getName())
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
    odb.dbWire.destroy(wire)
    net.setSpecial()
    held_special += 1
print(f"ECO route: {len(routed_names)} nets to route ({len(released)} of them released), held nets:"
      f" {len(held_fixed)} read as FIXED, {held_special} as special wiring, {time.time() - start:.0f} s")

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


def special_neighbours(extra):
    names = set()
    for name in routed_names:
        for rect in metal_rects(block.findNet(name)):
            names |= special_near(rect, extra)
    return names


def finish_fixed():
    """The end of a fixed-form session: release more held nets, fail, or check the held wires and write the DEF."""
    if violations and blocking and may_release:
        write_list("ECO_RELEASED", released | set(blocking))
        write_list("ECO_FIXED_OUT", fixed_names)
        stop("ECO route: held nets to release, route again")
    if violations:
        stop(f"ECO route: {len(violations)} violations remain, e.g. {violations[:3]}")

    moved = sorted(name for name, before in held_fixed.items() if hash(wire_shapes(block.findNet(name))) != before)
    print(f"ECO route: {len(held_fixed) - len(moved)} of {len(held_fixed)} nets read as FIXED keep their wires exactly")
    if moved:
        stop(f"ECO route: the router changed the wires of {len(moved)} held nets, e.g. {moved[:5]}")

    near = special_neighbours(0)
    print(f"ECO route: {len(near)} nets held as special wiring near a new wire (corner or line end)")
    if near and may_release:
        write_list("ECO_RELEASED", released)
        write_list("ECO_FIXED_OUT", fixed_names | near)
        stop("ECO route: held nets to read as FIXED, route again")
    if near:
        write_list("ECO_FIXED_OUT", fixed_names | near)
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
    neighbours = special_neighbours(MARGIN) - set(blocking)
    write_list("ECO_RELEASED", released | set(blocking))
    write_list("ECO_FIXED_OUT", neighbours)
    print(f"ECO route: first session done in {time.time() - start:.0f} s, {len(blocking)} held nets to release,"
          f" {len(neighbours)} to read as FIXED")
else:
    finish_fixed()
