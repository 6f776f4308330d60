import re
import sys

# A copy of a Verilog netlist with one instance removed, or with its cell replaced by another master.
source, target, edit, name = sys.argv[1:5]
text = open(source).read()
pattern = re.compile(r"^[ \t]*(\w+)[ \t]+" + re.escape(name) + r"[ \t]*\(.*?\);\n", re.M | re.S)
match = pattern.search(text)
if not match:
    sys.exit(f"edit-netlist: no instance {name} in {source}")
if edit == "remove":
    text = text[:match.start()] + text[match.end():]
else:
    text = text[:match.start()] + match.group(0).replace(match.group(1), edit, 1) + text[match.end():]
open(target, "w").write(text)
print(f"edit-netlist: {edit} {name} ({match.group(1)})")
