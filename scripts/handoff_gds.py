import re
import sys

import klayout.db as db

gds, lef = sys.argv[1:3]
failures = []

layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", open(lef).read(), re.M)
if tops != ["papeete_lpm"]:
    failures.append(f"top cells {tops}, expected papeete_lpm alone")
if size is None:
    failures.append(f"no SIZE in {lef}")

# The stream must cover exactly the die box of the abstract.
if not failures:
    top = layout.cell("papeete_lpm")
    box = top.dbbox()
    width, height = float(size.group(1)), float(size.group(2))
    if max(abs(box.left), abs(box.bottom), abs(box.right - width), abs(box.top - height)) > 0.0005:
        failures.append(f"the stream spans {box}, the abstract 0,0;{width},{height}")
    layers = [info for info in layout.layer_infos() if not top.bbox_per_layer(layout.layer(info)).empty()]
    masters = len(list(top.each_child_cell()))
    print(f"GDS: top papeete_lpm, {box.width():.3f} x {box.height():.3f} um, {len(layers)} layers with shapes, "
          f"{masters} child cells")

for failure in failures:
    print(f"FAIL {failure}")
print(f"Hand-off check gds: {'PASS' if not failures else f'{len(failures)} failures'}")
sys.exit(1 if failures else 0)
