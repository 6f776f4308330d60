import os
import re
import sys

import odb

# WIRES OF THE CHANGED NETS
# read_def -incremental takes no routing, and the wire decoder gives no patch rectangles to Python, so the DEF
# routing of each changed net is encoded here into the changed database. Every other net keeps its wire untouched.
in_odb = os.environ["ECO_IN_ODB"]
nets_def = os.environ["ECO_NETS_DEF"]
out_odb = os.environ["ECO_OUT_ODB"]

db = odb.dbDatabase.create()
odb.read_db(db, in_odb)
block = db.getChip().getBlock()
tech = db.getTech()

statements = {}
with open(nets_def) as handle:
    text = handle.read()
body = text.split("\nNETS ", 1)[1].split("\nEND NETS", 1)[0]
for statement in body.split(";")[:-1]:
    statement = statement.strip()
    if not statement.startswith("- "):
        continue
    name = statement.split()[1]
    statements[name] = statement

token_pattern = re.compile(r"\(|\)|[^\s()]+")
encoded = 0
for name, statement in sorted(statements.items()):
    net = block.findNet(name)
    if net is None:
        sys.exit(f"ECO apply: net {name} is not in {in_odb}")
    if "+ ROUTED" not in statement:
        continue
    routing = statement.split("+ ROUTED", 1)[1]
    if re.search(r"\+ |MASK|VIRTUAL|TAPER|STYLE|SHAPE", routing):
        sys.exit(f"ECO apply: net {name} has routing options that this script does not encode")
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    tokens = token_pattern.findall("NEW " + routing)
    index = 0
    x = y = None
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW":
            layer = tech.findLayer(tokens[index + 1])
            if layer is None:
                sys.exit(f"ECO apply: unknown layer {tokens[index + 1]} on net {name}")
            encoder.newPath(layer, "ROUTED")
            index += 2
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            if len(values) == 3:
                encoder.addPoint(x, y, int(values[2]))
            else:
                encoder.addPoint(x, y)
            index = close + 1
        elif token == "RECT":
            values = [int(value) for value in tokens[index + 2:index + 6]]
            encoder.addRect(*values)
            index += 7
        else:
            via = tech.findVia(token)
            if via is not None:
                encoder.addTechVia(via)
            else:
                block_via = block.findVia(token)
                if block_via is None:
                    sys.exit(f"ECO apply: unknown via {token} on net {name}")
                encoder.addVia(block_via)
            index += 1
    encoder.end()
    encoded += 1

odb.write_db(db, out_odb)
print(f"ECO apply: wires of {encoded} nets encoded into {out_odb}")
