import re
import sys

netlist_path, register, broken_path = sys.argv[1:4]
text = open(netlist_path).read()

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out"}
# The floorplan swaps flops for scan flops, so a final netlist has SDF cells where synthesis wrote DFF.
FLOP_CELLS = ("DFF", "SDF")
instance_pattern = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")

# CONNECTIVITY
instances = {}
driver = {}
sinks = {}
for match in instance_pattern.finditer(text):
    cell, name, body = match.groups()
    pins = {pin: net for pin, net in pin_pattern.findall(body)}
    if not pins or cell in ("module", "primitive"):
        continue
    instances[name] = (cell, pins, match.span())
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            driver[net] = name
        else:
            sinks.setdefault(net, []).append(name)
for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
    name = "assign " + target
    instances[name] = ("BUFassign", {"A": source, "Y": target}, None)
    driver[target] = name
    sinks.setdefault(source, []).append(name)

def combinational(name):
    return not re.match(r"(DFF|DHL|DLL|SDF|ICG|fakeram)", instances[name][0])

# RESET NETS
# Walk from each reset pin through the synchronizer flops, buffers and inverters. A net holds its
# active value when the pin is low, and every inverter or QN output flips it.
active = {}
for pin in ("core_rst_n", "ring_rst_n"):
    stack = [(pin, 0)]
    while stack:
        net, value = stack.pop()
        if net in active:
            continue
        active[net] = value
        for name in sinks.get(net, []):
            cell, pins, _ = instances[name]
            passes = cell.startswith(("BUF", "HB")) or cell.startswith("INV") \
                or (cell.startswith(FLOP_CELLS) and "reset_sync" in name and pins.get("D") == net)
            if not passes:
                continue
            flip = not cell.startswith(("BUF", "HB"))
            for out_pin, out_net in pins.items():
                if out_pin in OUTPUT_PINS:
                    stack.append((out_net, value ^ flip))

# CONE OF THE REGISTER
flop_pattern = re.compile(r"\\" + re.escape(register) + r"(\[\d+\])*\$")
flops = [name for name in instances if flop_pattern.match(name) and instances[name][0].startswith(FLOP_CELLS)]
if not flops:
    sys.exit(f"cut-reset: no flop named {register} in {netlist_path}")

cone = set()
stack = [instances[flop][1]["D"] for flop in flops]
while stack:
    net = stack.pop()
    name = driver.get(net)
    if net in active or name is None or name in cone or not combinational(name):
        continue
    cone.add(name)
    stack.extend(net for pin, net in instances[name][1].items() if pin not in OUTPUT_PINS)

# Only cells whose outputs reach no other register and no port are changed.
ports = set()
for declaration in re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
    ports.update(port.strip() for port in declaration.split(","))

def private(net):
    return re.sub(r"\[\d+\]$", "", net) not in ports and net in sinks

owned = set(flops)
changed = True
while changed:
    changed = False
    for name in cone - owned:
        outputs = [net for pin, net in instances[name][1].items() if pin in OUTPUT_PINS]
        if all(private(net) and all(sink in owned for sink in sinks[net]) for net in outputs):
            owned.add(name)
            changed = True

edits = {}
for name in owned - set(flops):
    for pin, net in instances[name][1].items():
        if pin not in OUTPUT_PINS and net in active:
            edits.setdefault(name, []).append((pin, "1'b1" if active[net] == 0 else "1'b0"))
if not edits:
    sys.exit(f"cut-reset: no reset input in the logic that feeds only {register}")

# BROKEN COPY
pieces = []
position = 0
for name in sorted(edits, key=lambda name: instances[name][2][0]):
    start, end = instances[name][2]
    body = text[start:end]
    for pin, value in edits[name]:
        body = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}({value})", body, count=1)
    pieces += [text[position:start], body]
    position = end
pieces.append(text[position:])
open(broken_path, "w").write("".join(pieces))

tied = sum(len(pins) for pins in edits.values())
print(f"cut-reset: {len(flops)} flops of {register}, {tied} reset inputs tied inactive in {len(edits)} cells")
