import sys

# Copies the NETS statements of the changed nets out of the routing session's DEF into a DEF of its own, which
# read_def -incremental applies to the changed database.
routed_def, changed_list, out_def = sys.argv[1:4]

with open(changed_list) as handle:
    changed = set(handle.read().split())

header = []
statements = {}
section = None
current = []
with open(routed_def) as handle:
    for line in handle:
        stripped = line.strip()
        if section is None:
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.split()[:1] in (["VERSION"], ["DIVIDERCHAR"], ["BUSBITCHARS"], ["DESIGN"], ["UNITS"]):
                header.append(line)
            continue
        if stripped == "END NETS":
            break
        if stripped.startswith("- "):
            current = [line]
        else:
            current.append(line)
        if stripped.endswith(";"):
            name = current[0].split()[1]
            if name in changed:
                statements[name] = "".join(current)
            current = []

missing = changed - set(statements)
if missing:
    sys.exit(f"ECO splice: {len(missing)} changed nets are not in {routed_def}, e.g. {sorted(missing)[:5]}")
unrouted = [name for name, text in statements.items() if "ROUTED" not in text]
with open(out_def, "w") as handle:
    handle.writelines(header)
    handle.write(f"NETS {len(statements)} ;\n")
    for name in sorted(statements):
        handle.write(statements[name])
    handle.write("END NETS\nEND DESIGN\n")
print(f"ECO splice: {len(statements)} nets, {len(unrouted)} of them without wires (single-pin)")
