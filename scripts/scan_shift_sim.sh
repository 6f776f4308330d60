#!/bin/bash
set -euo pipefail

design=$1
work=${2:-build/scan/sim}
root=$(cd "$(dirname "$0")/.." && pwd)
kit=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$work"

# NETLIST
if [[ $design == *.odb ]]; then
  netlist=$work/$(basename "$design" .odb).v
  printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "$work/write_netlist.tcl"
  openroad -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || { tail -n 20 "$work/write_netlist.log"; exit 1; }
else
  netlist=$design
fi
echo "netlist: $netlist"

# CELL MODELS
# The kit's models are RVT only and repeat their primitives in every file.
# Keep the first copy of each, and rename the modules for LVT and SLVT.
awk '
  /^(module|primitive) / { name = $2; sub(/[ (].*/, "", name); skip = (name in seen); seen[name] = 1 }
  !skip { print }
  /^(endmodule|endprimitive)/ { skip = 0 }
' "$kit"/stdcell/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_RVT_TT_*.v "$kit"/stdcell/empty.v > "$work/cells_R.v"

# The flop models have no clock-to-output delay, so a flop late on the clock
# tree would take its neighbour's new value. 20 ps on QN restores the order.
# Icarus rejects ifnone on an edge path, which only carries timing.
sed -i -E -e 's/^([[:space:]]*)buf \((QN?),/\1buf #0.02 (\2,/' \
  -e '/^[[:space:]]*ifnone \((posedge|negedge)/d' "$work/cells_R.v"
for flavor in L SL; do
  awk '/^module /, /^endmodule/' "$work/cells_R.v" | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" \
    > "$work/cells_$flavor.v"
done

# The kit's RAM models OR each write into the old word, and their specify
# blocks, empty of delays, do not parse in Icarus.
for ram in fakeram_256x64 fakeram7_2048x39; do
  sed -e 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' -e '/^[[:space:]]*specify/,/endspecify/d' \
    "$kit/$ram.v" > "$work/$ram.v"
done

# CHAINS
status=0
python3 "$root/tests/scan/scan_chains.py" trace "$netlist" "$work/chains.txt" || status=1

# SHIFT SIMULATION
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  "$root/tests/scan/scan_shift_tb.sv" "$work"/cells_{R,L,SL}.v \
  "$work/fakeram_256x64.v" "$work/fakeram7_2048x39.v" "$netlist" > "$work/compile.log" 2>&1 \
  || { tail -n 20 "$work/compile.log"; exit 1; }
vvp -n "$work/scan_shift.vvp" +chains="$work/chains.txt" > "$work/shift.log" 2>&1 || true
grep -E '^chain ' "$work/shift.log" || true
result=$(grep -E '^SCAN SHIFT (PASS|FAIL)' "$work/shift.log" || echo "SCAN SHIFT FAIL: no result in $work/shift.log")
echo "$result"
[[ $result == "SCAN SHIFT PASS"* ]] || status=1
exit $status
