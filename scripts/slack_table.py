import json
import sys

report = json.load(open(sys.argv[1]))
items = {item["name"]: item for item in report["checks"]["slack"]["items"]}

print(".. list-table::")
print("   :header-rows: 1")
print()
print("   * - Mode, corner")
print("     - Setup (ps)")
print("     - Worst setup path")
print("     - Hold (ps)")
print("     - Worst hold path")
for mode in ("func", "shift"):
    for corner in ("SS", "TT", "FF"):
        row = [f"{mode}, {corner}"]
        for check in ("setup", "hold"):
            item = items.get(f"{check}/{mode}/{corner}")
            if item is None:
                sys.exit(f"no {check}/{mode}/{corner} item in {sys.argv[1]}")
            slack, _, rest = item["text"].partition(" ns (at least 0), ")
            path = rest.split(";")[0]
            row += [f"{1000 * float(slack):+.1f}", f"``{path}``"]
        print("   * - " + row[0])
        for cell in row[1:]:
            print("     - " + cell)
