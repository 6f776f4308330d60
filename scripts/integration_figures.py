import json
import re
import sys

# The shift-mode budget of scan_en after the mean arrival, from the constraints of mode shift
SCAN_EN_BUDGET_PS = 4000.0

report_file, ir_report_file = sys.argv[1:3]


def fail(message):
    print(f"Integration: FAIL {message}")
    sys.exit(1)


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if value is None:
        fail(f"{report_file} has no figure {name}")
    return value


def item(report, check, name):
    for entry in report.get("checks", {}).get(check, {}).get("items", []):
        if entry["name"] == name:
            return entry
    fail(f"check {check} has no item {name}")


def parse(text, pattern, what):
    match = re.search(pattern, text)
    if not match:
        fail(f"cannot read {what} from '{text}'")
    return match.groups()


def ps(seconds):
    return f"{seconds * 1000:+.2f}"


report = load(report_file)
print(f"Integration: sign-off of {report.get('name')}: {report.get('verdict')}")

# SLACK
for mode in ("func", "shift"):
    for kind in ("setup", "hold"):
        values = [figure(report, f"{kind}_slack_{mode}_{corner}_ns") for corner in ("SS", "TT", "FF")]
        print(f"Integration: {kind}, mode {mode}, SS / TT / FF: {' / '.join(ps(value) for value in values)} ps")
for check in ("setup", "hold"):
    for corner in ("SS", "FF"):
        text = item(report, "slack", f"{check}/func/{corner}")["text"]
        slack, path = parse(text, r"^([-\d.e]+) ns \(at least [-\d.]+\), (.+)$", "the worst path")
        print(f"Integration: worst {check} path, mode func, {corner}: {ps(float(slack))} ps, {path}")

# MEAN CLOCK ARRIVAL AND PORT REGISTERS
means = {}
for clock in ("core_clk", "ring_clk"):
    for corner in ("SS", "TT", "FF"):
        means[clock, corner] = figure(report, f"clock_arrival_{clock}_func_{corner}_ns") * 1000
        shift = figure(report, f"clock_arrival_{clock}_shift_{corner}_ns") * 1000
        print(f"Integration: mean clock arrival {clock} {corner} (sign-off): {means[clock, corner]:.1f} ps in mode func,"
              f" {shift:.1f} ps in mode shift")
for clock in ("core_clk", "ring_clk"):
    text = item(report, "clocks", f"port_skew/func/SS/{clock}")["text"]
    spread, limit, over, registers = parse(text, r"^([\d.e-]+) ns \(at most ([\d.]+)\).* (\d+) of (\d+) port registers over",
                                           "the port-register spread")
    print(f"Integration: port registers furthest from the mean, {clock}, SS: {float(spread) * 1000:.1f} ps"
          f" (at most {float(limit) * 1000:.2f}), {registers} registers, {over} over")
latest = max(means.values())
earliest = min(means.values())
print(f"Integration: scan_en window (derived): {latest:.1f} to {earliest + SCAN_EN_BUDGET_PS:.1f} ps after the common"
      f" rising edge")

# POWER AND STATIC DROP
ir_report = load(ir_report_file)
ir = ir_report.get("checks", {}).get("ir", {})
if ir.get("status") != "pass":
    fail(f"ir in {ir_report_file} is {ir.get('status', 'not run')}:"
         f" {'; '.join(entry['text'] for entry in ir.get('items', []))[:300]}")
power = figure(report, "power_mw")
banks = figure(report, "macro_power_mw")
print(f"Integration: block power, of which the banks: {power:.1f} mW, {banks:.1f} mW")
supply_v = None
for rail in ("VDD", "VSS"):
    text = item(ir_report, "ir", f"drop/{rail}")["text"]
    percent, limit, millivolts = (float(value) for value in parse(
        text, r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV", "the drop"))
    supply_v = millivolts / percent / 10
    print(f"Integration: static drop inside the block, {rail}: {percent:.2f}% ({millivolts:.2f} mV)")
    print(f"Integration: left for the chip grid to the block's pins, {rail} (derived): {limit - percent:.2f}%"
          f" ({(limit - percent) * supply_v * 10:.2f} mV)")
print(f"Integration: block current at {supply_v:.2f} V (derived): {power / supply_v:.1f} mA")
