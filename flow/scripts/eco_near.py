"""Held wiring near new wiring, for the metal-only routing sessions (eco_route.py).

NEAR
The router builds no polygon edges or corners for special wiring, so no rule that starts from a held wire's corner
or line end is applied to it: run 27b left 72 corner-spacing violations, and run 29's sixth session, which measured
corners only, one corner-spacing and four end-of-line violations. A held rectangle is near a new one on its layer
- corner to corner, when the larger of the two gaps is within the layer's corner spacing (LEF58_CORNERSPACING), or
- facing it from a line end (a rectangle side shorter than the end-of-line width of LEF58_SPACING ENDOFLINE),
  when the gap is within the end-to-end spacing or the keep-out's forward extension (LEF58_SPACING ENDTOEND,
  LEF58_EOLKEEPOUT) and the sideways offset within the rule's WITHIN or the keep-out's side extension.
Each distance is widened by TOLERANCE: the router's markers in run 29's sign-off lay up to 0.007 um nearer than the
rectangles of the wire segments and via enclosures that are measured here. Rectangles, not polygons, are measured,
so a rectangle's end inside a longer wire counts as a line end: the check may name more nets than break a rule.

PATCHES
A routed wire may carry patches: rectangles of metal that the router adds beside a segment or via, written in DEF as
'( x y ) RECT ( dx1 dy1 dx2 dy2 )'. The database's wire-path iterator, which yields the segments and vias, does not
yield them, and the Python binding of the wire decoder cannot return them, so they are read from the DEF statements
(def_patches). Run 33's one sign-off violation lay between held _07727_ and a patch of new eco_level5_poison_n, 0.035
by 0.024 um apart, while the nearest segments and vias were 0.068 by 0.024 um apart.
"""
import re

TOLERANCE = 0.01  # um
ROUTING_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
NUMBER = r"([0-9]*\.?[0-9]+)"


def read_rules(tech_lef):
    """Each routing layer's corner spacing and end-of-line rules, from the technology LEF: the largest SPACING of
    LEF58_CORNERSPACING; of LEF58_SPACING ... ENDOFLINE, the end-of-line width, WITHIN and ENDTOEND; of
    LEF58_EOLKEEPOUT, the side and forward extensions. Raises ValueError if a layer of M2 to M7 lacks one."""
    rules = {}
    with open(tech_lef) as handle:
        for block_text in re.split(r"\n\s*LAYER\s+", "\n" + handle.read())[1:]:
            layer_name = block_text.split()[0]
            text = block_text.split("END " + layer_name)[0]
            if not re.search(r"TYPE\s+ROUTING", text):
                continue
            layer_rules = {}
            match = re.search(r'LEF58_CORNERSPACING\s+"([^"]*)"', text)
            if match:
                layer_rules["corner"] = max(float(value) for value in re.findall(r"SPACING\s+" + NUMBER, match.group(1)))
            match = re.search(r'LEF58_SPACING\s+"[^"]*?ENDOFLINE\s+' + NUMBER + r"\s+WITHIN\s+" + NUMBER
                              + r"\s+ENDTOEND\s+" + NUMBER, text)
            if match:
                layer_rules["eol_width"] = float(match.group(1))
                layer_rules["side"] = float(match.group(2))
                layer_rules["forward"] = float(match.group(3))
            match = re.search(r'LEF58_EOLKEEPOUT\s+"\s*EOLKEEPOUT\s+' + NUMBER + r"\s+EXTENSION\s+" + NUMBER
                              + r"\s+" + NUMBER + r"\s+" + NUMBER, text)
            if match and "eol_width" in layer_rules:
                layer_rules["eol_width"] = max(layer_rules["eol_width"], float(match.group(1)))
                layer_rules["side"] = max(layer_rules["side"], float(match.group(3)))
                layer_rules["forward"] = max(layer_rules["forward"], float(match.group(4)))
            rules[layer_name] = layer_rules
    if "corner" not in rules.get("M1", {}):
        raise ValueError(f"no corner spacing of M1 was read from {tech_lef}")
    for name in ROUTING_LAYERS:
        if sorted(rules.get(name, {})) != ["corner", "eol_width", "forward", "side"]:
            raise ValueError(f"the corner and end-of-line rules of {name} were not all read from {tech_lef}:"
                             f" {rules.get(name)}")
    return rules


class HeldWiring:
    """The metal rectangles of held wiring, (layer, xl, yl, xh, yh) in database units, indexed on a grid of 2 um."""

    def __init__(self, rules, dbu):
        self.rules = rules
        self.dbu = dbu
        self.cell = 2 * dbu
        self.grid = {}

    def add(self, rect, name):
        layer, xl, yl, xh, yh = rect
        for ix in range(xl // self.cell, xh // self.cell + 1):
            for iy in range(yl // self.cell, yh // self.cell + 1):
                self.grid.setdefault((layer, ix, iy), []).append((xl, yl, xh, yh, name))

    def near(self, rect, extra):
        """Held nets with a rectangle near this new one (see NEAR), each distance widened by extra (um)."""
        layer, xl, yl, xh, yh = rect
        layer_rules = self.rules.get(layer)
        if not layer_rules or "corner" not in layer_rules:
            return set()
        widen = extra + TOLERANCE
        corner = int(round((layer_rules["corner"] + widen) * self.dbu))
        # M1 has a corner-spacing rule and no end-of-line rule: a held line end there is never near
        line_end = "eol_width" in layer_rules
        forward = int(round((layer_rules["forward"] + widen) * self.dbu)) if line_end else -1
        side = int(round((layer_rules["side"] + widen) * self.dbu)) if line_end else -1
        eol_width = int(round(layer_rules["eol_width"] * self.dbu)) if line_end else 0
        reach = max(corner, forward)
        names = set()
        for ix in range((xl - reach) // self.cell, (xh + reach) // self.cell + 1):
            for iy in range((yl - reach) // self.cell, (yh + reach) // self.cell + 1):
                for other in self.grid.get((layer, ix, iy), ()):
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


ROUTE_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NEW")


def statement_patches(text):
    """The patches of one net's DEF statement, as (layer, xl, yl, xh, yh) in DEF units. A patch is placed
    relative to the point before it; '*' repeats the earlier point's coordinate. Parenthesized groups before the
    first routing keyword are the net's connections, not points."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    patches = []
    layer = None
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ROUTE_KEYWORDS and index + 1 < len(tokens):
            layer = tokens[index + 1]
            index += 2
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if index > 0 and tokens[index - 1] == "RECT":
                if last is None or layer is None or len(values) != 4:
                    raise ValueError(f"a patch without a point or layer before it: {' '.join(tokens[:end + 1])}")
                dx1, dy1, dx2, dy2 = (int(value) for value in values)
                patches.append((layer, last[0] + min(dx1, dx2), last[1] + min(dy1, dy2),
                                last[0] + max(dx1, dx2), last[1] + max(dy1, dy2)))
            elif layer is not None and len(values) >= 2:
                x = last[0] if values[0] == "*" and last else int(values[0])
                y = last[1] if values[1] == "*" and last else int(values[1])
                last = (x, y)
            index = end + 1
            continue
        index += 1
    return patches


def def_patches(path, names=None, dbu=None):
    """The patches of the nets of a DEF's NETS section (of the named nets only, if names is given), as a dictionary
    net -> [(layer, xl, yl, xh, yh)], scaled to dbu database units per micron if given. Raises ValueError if the
    section or the DEF's units are missing."""
    patches = {}
    units = None
    section = None
    current = None
    lines = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped == "END NETS":
                section = "done"
                break
            if current is None and stripped.startswith("- "):
                name = stripped.split()[1]
                if names is None or name in names:
                    current = name
                    lines = []
            if current is not None:
                lines.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(lines)
                    if "RECT" in text:
                        patches[current] = statement_patches(text)
                    current = None
    if section != "done" or units is None:
        raise ValueError(f"no units or complete NETS section in {path}")
    if dbu is not None and dbu != units:
        if dbu % units:
            raise ValueError(f"database units {dbu} are not a multiple of the DEF's {units} in {path}")
        scale = dbu // units
        patches = {name: [(rect[0],) + tuple(value * scale for value in rect[1:]) for rect in rects]
                   for name, rects in patches.items()}
    return patches
