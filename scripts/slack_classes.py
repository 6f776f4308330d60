#!/usr/bin/env python3
"""Sorts the setup and hold endpoints of a sign-off timing run into path classes.

Usage: slack_classes.py RUN [OTHER] [--below NS] [--mode func] [--corners SS,TT,FF]

RUN and OTHER are sign-off output folders (the folder given to --out). With OTHER, the endpoints whose worst setup
slack at SS differs by more than 0.5 ps between the two runs are listed with the change.
"""
import argparse
import collections
import os
import re
import sys

PORT_CLASSES = [
    ("port lookup", re.compile(r"^(lk_valid|lk_key|lk_map|lk_tag|lk_ready)")),
    ("port result", re.compile(r"^rs_")),
    ("port update and completion", re.compile(r"^(up_|cp_)")),
    ("port ring", re.compile(r"^ring_(in|out)_")),
    ("scan", re.compile(r"^scan_")),
]


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def read_run(folder, mode, corner):
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        sys.exit(f"slack_classes: {path} is missing")
    clocks, setup, hold = {}, {}, {}
    with open(path) as facts:
        for line in facts:
            field = line.rstrip("\n").split("\t")
            if field[0] == "sink" and len(field) >= 3:
                clocks[instance(field[2])] = field[1]
            elif field[0] == "slack" and len(field) >= 7:
                table = setup if field[1] == "max" else hold
                end, start, slack = field[5], field[6], float(field[4])
                if end not in table or slack < table[end][0]:
                    table[end] = (slack, start)
    if not setup or not hold:
        sys.exit(f"slack_classes: {path} has no slack rows")
    return clocks, setup, hold


def classify(end, start, clocks):
    end_inst, start_inst = instance(end), instance(start)
    for name, pattern in PORT_CLASSES:
        if (end_inst is None and pattern.match(end)) or (start_inst is None and pattern.match(start)):
            return name
    if end.endswith("/SI") or end.endswith("/SE"):
        return "scan"
    if start_inst is None and start in ("core_rst_n", "ring_rst_n"):
        return "reset"
    if start_inst and "reset_sync" in start_inst:
        return "reset"
    end_clock, start_clock = clocks.get(end_inst), clocks.get(start_inst)
    if end_clock and start_clock and end_clock != start_clock:
        return "crossing"
    if end.endswith("/ENA"):
        return "clock-gate enable"
    if re.match(r"g_level\[\d+\]\.u_level\.u_bank\.", end):
        return "bank R (node bank pins)"
    if re.match(r"g_level\[\d+\]\.u_level\.", end):
        if re.search(r"_c(\[|_|\$)|_c$|internal_c|corrected|syndrome", end):
            return "slice C"
        return "slice D and R registers"
    if end.startswith("u_result."):
        return "result stage"
    if end.startswith("u_update."):
        return "update unit"
    if end.startswith("u_ingress."):
        return "ingress"
    if end.startswith("u_ring."):
        return "ring"
    return "other"


def summary(table, clocks, below, title):
    classes = collections.defaultdict(list)
    for end, (slack, start) in table.items():
        classes[classify(end, start, clocks)].append((slack, end, start))
    print(f"{title}: {len(table)} endpoints, worst {min(s for s, _ in table.values()) * 1000:+.1f} ps")
    print(f"{'class':28} {'endpoints':>9} {'<0':>5} {'<' + format(below * 1000, '.0f') + 'ps':>7} "
          f"{'worst ps':>9} {'TNS ps':>9}")
    for name in sorted(classes, key=lambda n: min(classes[n])[0]):
        rows = sorted(classes[name])
        failing = [r for r in rows if r[0] < 0]
        near = [r for r in rows if r[0] < below]
        print(f"{name:28} {len(rows):9d} {len(failing):5d} {len(near):7d} {rows[0][0] * 1000:+9.1f} "
              f"{sum(r[0] for r in failing) * 1000:+9.1f}")
    return classes


def worst_paths(classes, below, count):
    for name in sorted(classes, key=lambda n: min(classes[n])[0]):
        rows = [r for r in sorted(classes[name]) if r[0] < below][:count]
        if rows:
            print(f"  {name}")
            for slack, end, start in rows:
                print(f"    {slack * 1000:+7.1f} ps  {start} -> {end}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("other", nargs="?")
    parser.add_argument("--below", type=float, default=0.030)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", default="SS,TT,FF")
    parser.add_argument("--paths", type=int, default=4)
    args = parser.parse_args()

    runs = [args.run] + ([args.other] if args.other else [])
    for folder in runs:
        for corner in args.corners.split(","):
            clocks, setup, hold = read_run(folder, args.mode, corner)
            print(f"\n== {folder} {args.mode} {corner}")
            classes = summary(setup, clocks, args.below, "setup")
            worst_paths(classes, args.below, args.paths)
            classes = summary(hold, clocks, 0.010, "hold")
            worst_paths(classes, 0.006, args.paths)

    if args.other:
        clocks, base, _ = read_run(args.run, args.mode, "SS")
        _, other, _ = read_run(args.other, args.mode, "SS")
        changed = []
        for end in sorted(set(base) | set(other)):
            if end in base and end in other:
                delta = other[end][0] - base[end][0]
                if abs(delta) > 0.0005:
                    changed.append((delta, end, base[end][0], other[end][0], other[end][1]))
            else:
                slack = (other.get(end) or base.get(end))[0]
                changed.append((0.0, end + (" (second run only)" if end in other else " (first run only)"),
                                slack, slack, ""))
        print(f"\n== setup at SS, {args.mode}: {len(changed)} endpoints differ by more than 0.5 ps")
        by_class = collections.defaultdict(list)
        for row in changed:
            by_class[classify(row[1].split(" ")[0], row[4] or "x", clocks)].append(row)
        for name, rows in sorted(by_class.items()):
            rows.sort()
            print(f"  {name}: {len(rows)} endpoints, change {rows[0][0] * 1000:+.1f} to {rows[-1][0] * 1000:+.1f} ps")
            for delta, end, first, second, _ in rows[:args.paths]:
                print(f"    {delta * 1000:+7.1f} ps  {end}: {first * 1000:+.1f} -> {second * 1000:+.1f} ps")


if __name__ == "__main__":
    main()
