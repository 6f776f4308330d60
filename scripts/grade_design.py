import argparse
import difflib
import json
import os
import re
import sys

WIDTH = 120

parser = argparse.ArgumentParser(description="Write a speed grade's design JSON from a design JSON.")
parser.add_argument("source", help="design JSON of the 1.06 GHz grade")
parser.add_argument("--period-ns", type=float, required=True, help="core clock period of the grade")
parser.add_argument("--clock", default="core_clk", help="port of the clock that the period applies to")
parser.add_argument("--grade", default=os.environ.get("GRADE") or None,
                    help="name of the grade, which names its flow configuration (default: $GRADE)")
parser.add_argument("--move", nargs=2, metavar=("OLD", "NEW"),
                    help="replace the folder OLD at the start of every path by NEW")
target = parser.add_mutually_exclusive_group(required=True)
target.add_argument("--output", help="file to write")
target.add_argument("--check", help="file that must equal the derived text")
args = parser.parse_args()


def fail(message):
    sys.exit(f"grade_design.py: {args.source}: {message}")


def inline(value):
    return json.dumps(value, ensure_ascii=False)


# Same layout as the hand-written design.json: a list or object stays on one line when it fits, so that the grade's
# file differs from its source only in the lines that change.
def layout(value, indent, prefix, suffix):
    text = inline(value)
    if indent and len(indent + prefix + text + suffix) <= WIDTH or not isinstance(value, (dict, list)) or not value:
        return [indent + prefix + text + suffix]
    inner = indent + "  "
    if isinstance(value, dict):
        items = [(inline(key) + ": ", entry) for key, entry in value.items()]
        opening, closing = "{", "}"
    else:
        items = [("", entry) for entry in value]
        opening, closing = "[", "]"
    lines = [indent + prefix + opening]
    for position, (key, entry) in enumerate(items):
        lines += layout(entry, inner, key, "," if position < len(items) - 1 else "")
    lines.append(indent + closing + suffix)
    return lines


def moved(value):
    if isinstance(value, dict):
        return {key: moved(entry) for key, entry in value.items()}
    if isinstance(value, list):
        return [moved(entry) for entry in value]
    if isinstance(value, str) and args.move and value.startswith(args.move[0].rstrip("/") + "/"):
        return args.move[1].rstrip("/") + value[len(args.move[0].rstrip("/")):]
    return value


# PERIOD OF THE CORE CLOCK
if args.period_ns <= 0:
    fail(f"period {args.period_ns} ns is not positive")
with open(args.source) as handle:
    design = json.load(handle)
clocks = [clock for clock in design.get("clocks") or [] if clock.get("port") == args.clock]
if len(clocks) != 1:
    fail(f"{len(clocks)} clocks on port {args.clock}, expected one")
clocks[0]["period_ns"] = args.period_ns
clocks[0]["target_ns"] = args.period_ns

# BENCH RUNS
# An earlier +period_ns= is dropped so that a run never carries two periods.
benches = [design.get("bench")] + list(design.get("extra_bench") or [])
if not benches[0] or not benches[0].get("plusargs"):
    fail("the bench has no plusargs")
period_arg = "+period_ns=" + inline(args.period_ns)
for bench in benches:
    runs = bench.get("plusargs") or []
    if not runs:
        fail(f"the bench {bench.get('top')} has no plusargs")
    bench["plusargs"] = [" ".join([word for word in run.split() if not word.startswith("+period_ns=")] + [period_arg])
                         for run in runs]

# FLOW CONFIGURATION AND CONSTRAINTS
# The grade's configuration sits beside the source's as config_GRADE.mk, and the design takes the SDC that it names.
flow = design.get("flow")
if flow:
    if not args.grade:
        fail("the design has a flow entry, and the grade is not named (--grade or GRADE)")
    if len(flow.get("sdc") or []) != 1:
        fail(f"the flow entry lists {len(flow.get('sdc') or [])} SDC files, expected one")
    stem, extension = os.path.splitext(flow["config"])
    config = f"{stem}_{args.grade}{extension}"
    try:
        with open(config) as handle:
            assignments = re.findall(r"^(?:export\s+)?SDC_FILE\s*[:?]?=\s*(\S+)\s*$", handle.read(), re.MULTILINE)
    except OSError as error:
        fail(f"cannot read the grade's flow configuration {config}: {error.strerror}")
    if not assignments:
        fail(f"{config} sets no SDC_FILE")
    if not os.path.isfile(assignments[-1]):
        fail(f"{config} names {assignments[-1]}, which does not exist")
    flow["config"] = config
    flow["sdc"] = [assignments[-1]]

# PATHS
design = moved(design)

text = "\n".join(layout(design, "", "", "")) + "\n"
if args.output:
    with open(args.output, "w") as handle:
        handle.write(text)
    sys.exit(0)
try:
    with open(args.check) as handle:
        committed = handle.read()
except OSError as error:
    fail(f"cannot read {args.check}: {error.strerror}")
if committed != text:
    sys.stdout.writelines(difflib.unified_diff(committed.splitlines(True), text.splitlines(True), args.check,
                                               f"derived from {args.source}"))
    sys.exit(f"grade_design.py: {args.check} differs from the file derived from {args.source}")
print(f"grade_design.py: {args.check} equals the file derived from {args.source}")
