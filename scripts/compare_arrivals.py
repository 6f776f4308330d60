import sys

# Compares two lists of clock-pin arrivals (pin, ps) and fails on a pin that is missing from either list.
base_file, changed_file = sys.argv[1:3]


def read(path):
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            pin, value = line.rsplit(None, 1)
            arrivals[pin] = float(value)
    return arrivals


base = read(base_file)
changed = read(changed_file)
if not base or set(base) != set(changed):
    sys.exit(f"Clock arrivals: pins differ, {len(set(base) - set(changed))} only in the base and"
             f" {len(set(changed) - set(base))} only in the change")
deltas = sorted(((changed[pin] - base[pin], pin) for pin in base), key=lambda entry: abs(entry[0]))
banks = [entry for entry in deltas if "u_ram" in entry[1]]
print(f"Clock arrivals: {len(deltas)} clock pins, {len(banks)} of them banks")
print(f"Clock arrivals: largest change {deltas[-1][0]:+.2f} ps at {deltas[-1][1]}")
if banks:
    print(f"Clock arrivals: largest change at a bank {banks[-1][0]:+.2f} ps at {banks[-1][1]}")
print(f"Clock arrivals: {sum(1 for delta, pin in deltas if abs(delta) >= 0.01)} pins changed by 0.01 ps or more")
