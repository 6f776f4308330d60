#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
kit=$FLOW_HOME/platforms/asap7/verilog

# NETLIST
# A database is written out as Verilog in the work folder first.
netlist_of() {
  local design=$1 work=$2
  if [[ $design == *.odb ]]; then
    local netlist=$work/$(basename "$design" .odb).v
    printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "$work/write_netlist.tcl"
    openroad -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
      || { tail -n 20 "$work/write_netlist.log" >&2; return 1; }
    echo "$netlist"
  else
    echo "$design"
  fi
}

# RESET CUT
# Ties every reset input of the logic that feeds only REGISTER to its inactive value, so that
# the register keeps what it held before the reset.
if [[ ${1:-} == --cut-reset ]]; then
  register=$2
  broken=$4
  [[ -f $3 ]] || { echo "cut-reset: no design $3"; exit 1; }
  mkdir -p "$(dirname "$broken")"
  netlist=$(netlist_of "$3" "$(dirname "$broken")")
  python3 "$root/tests/cases/cut_reset.py" "$netlist" "$register" "$broken"
  exit
fi

design=${1:-$root/build/flow/results/asap7/papeete_lpm/base/1_2_yosys.v}
work=${2:-$root/build/four_state}
mkdir -p "$work"
[[ -f $design ]] || { echo "FOUR STATE FAIL: no design $design"; exit 1; }
netlist=$(netlist_of "$design" "$work") || { echo "FOUR STATE FAIL: cannot write the netlist of $design"; exit 1; }
echo "netlist: $netlist"

# CELL MODELS
# Each primitive is kept once, QN gets 20 ps so that a flop never takes its neighbour's new value
# in the same time step, and the LVT and SLVT cells are renamed copies of the RVT models.
awk '
  /^(module|primitive) / { name = $2; sub(/[ (].*/, "", name); skip = (name in seen); seen[name] = 1 }
  !skip { print }
  /^(endmodule|endprimitive)/ { skip = 0 }
' "$kit"/stdcell/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_RVT_TT_*.v "$kit"/stdcell/empty.v > "$work/cells_R.v"
sed -i -E -e 's/^([[:space:]]*)buf \((QN?),/\1buf #0.02 (\2,/' \
  -e '/^[[:space:]]*ifnone \((posedge|negedge)/d' "$work/cells_R.v"
for flavor in L SL; do
  awk '/^module /, /^endmodule/' "$work/cells_R.v" | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" \
    > "$work/cells_$flavor.v"
done

# The RAM copies store the written word, and lose the specify blocks that Icarus cannot parse.
for ram in fakeram_256x64 fakeram7_2048x39; do
  sed -e 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' -e '/^[[:space:]]*specify/,/endspecify/d' \
    "$kit/$ram.v" > "$work/$ram.v"
done

# SIMULATION
iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb \
  "$root/tests/four_state/four_state_tb.sv" "$work"/cells_{R,L,SL}.v \
  "$work/fakeram_256x64.v" "$work/fakeram7_2048x39.v" "$netlist" > "$work/compile.log" 2>&1 \
  || { tail -n 20 "$work/compile.log"; echo "FOUR STATE FAIL: build error, see $work/compile.log"; exit 1; }
# The core period is the speed grade's (FOUR_STATE_PERIOD_NS), and the bench sizes the core reset from it.
period_ns=${FOUR_STATE_PERIOD_NS:-0.943}
timeout 300 vvp -n "$work/four_state.vvp" +period_ns="$period_ns" > "$work/four_state.log" 2>&1 || true

# RESULT
grep -E '^(PASS|FAIL|result|completion|response) ' "$work/four_state.log" || true
warnings=$(grep -c '^warning: ce_in=1' "$work/four_state.log" || true)
echo "RAM accesses with an unknown address or write enable: $warnings"
result=$(grep -E '^FOUR STATE (PASS|FAIL):' "$work/four_state.log" \
  || echo "FOUR STATE FAIL: the simulation did not reach its end, see $work/four_state.log")
echo "$result"
[[ $result == "FOUR STATE PASS:"* ]]
