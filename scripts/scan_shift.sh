#!/bin/bash
# Scan shift simulation of a level's netlist through every chain, in mode scan
# usage: scripts/scan_shift.sh LEVEL CHAINS WORK_DIR NETLIST [NETLIST...]
# A top's netlist is given with its tile's (coal_top 80 DIR top.v tile.v).
set -uo pipefail

if [[ $# -lt 4 ]]; then
  echo "usage: $0 LEVEL CHAINS WORK_DIR NETLIST [NETLIST...]"
  echo "FAIL scan_shift: no level, chain count, folder or netlist given"
  exit 2
fi
level=$1
chains=$2
work=$3
shift 3
netlists=("$@")
repository=$(cd "$(dirname "$0")/.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
start=$(date +%s)

fail() {
  echo "FAIL scan_shift $level: $*"
  exit 1
}

for tool in tclsh yosys openroad iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for netlist in "${netlists[@]}"; do
  [[ -r $netlist ]] || fail "no netlist $netlist"
done
mkdir -p "$work" || fail "cannot make $work"
rm -f "$work"/{cells.v,chains.vh,dut.vh,physical.v,shift.vvp,trace.log,compile.log,shift.log}

# Cell models from the kit's Liberty
# The typical corner's files serve, since a cell's function is the same at every corner. The clock
# gate has no function that yosys can read and comes from tests/kit_icg_model.v.
libraries=$(echo 'source flow/lib/platform.tcl; puts [concat [kit_liberty L TT] [kit_liberty SL TT] [kit_liberty R TT]]' \
  | (cd "$repository" && tclsh)) || fail "cannot list the kit's Liberty files"
reads=""
for library in $libraries; do
  [[ -r $library ]] || fail "no Liberty file $library"
  reads+="read_liberty -ignore_miss_func $library; "
done
timeout 300 yosys -q -l "$work/cells.log" -p "$reads write_verilog -noattr $work/cells.v" > /dev/null \
  || fail "yosys could not write the cell models (see $work/cells.log)"

# Chains
SCAN_LEVEL=$level SCAN_CHAINS=$chains SCAN_NETLISTS="${netlists[*]}" SCAN_DIR=$work \
  timeout 900 openroad -no_init -exit "$repository/scripts/scan_shift.tcl" > "$work/trace.log" 2>&1
traced=$?
grep -E '^(FAIL|chain|clocks)' "$work/trace.log"
faults=$(grep -c '^FAIL' "$work/trace.log")
[[ $faults -eq 0 ]] || fail "the chain trace failed ($faults FAIL lines in $work/trace.log)"
if [[ $traced -ne 0 || ! -s $work/dut.vh ]]; then
  grep -E '^\[ERROR' "$work/trace.log" | head -5
  fail "the chains could not be traced (see $work/trace.log)"
fi
lengths=$(sed -n 's/^chain [0-9]*: \([0-9]*\) flops.*/\1/p' "$work/trace.log" | sort -n)
[[ $(echo "$lengths" | wc -l) -eq $chains ]] || fail "the trace gave $(echo "$lengths" | wc -l) chains, not $chains"

# Simulation
timeout 900 iverilog -g2012 -o "$work/shift.vvp" -s scan_shift_tb -I "$work" \
  "$work/cells.v" "$work/physical.v" "$repository/tests/kit_icg_model.v" "${netlists[@]}" \
  "$repository/tests/scan_shift_tb.sv" > "$work/compile.log" 2>&1
compiled=$?
if [[ $compiled -ne 0 ]]; then
  grep -i error "$work/compile.log" | head -5
  fail "iverilog could not build the simulation (see $work/compile.log)"
fi
timeout 3600 vvp -n "$work/shift.vvp" > "$work/shift.log" 2>&1
simulated=$?
grep -E '^(chain|shifted)' "$work/shift.log" | head -40
[[ $simulated -eq 0 ]] || fail "the simulation stopped with code $simulated (see $work/shift.log)"
summary=$(grep -E '^shifted [0-9]+ cycles: [0-9]+ of [0-9]+ chains failed$' "$work/shift.log") \
  || fail "the simulation ended without its summary (see $work/shift.log)"
failed=$(echo "$summary" | sed 's/.*: \([0-9]*\) of.*/\1/')
cycles=$(echo "$summary" | sed 's/shifted \([0-9]*\) cycles.*/\1/')
seconds=$(( $(date +%s) - start ))
[[ $failed -eq 0 ]] || fail "$failed of $chains chains do not shift (see $work/shift.log)"
echo "PASS scan_shift $level: $chains chains of $(echo "$lengths" | head -1) to $(echo "$lengths" | tail -1) flops" \
  "shift zeros, ones and random bits back out in $cycles cycles ($seconds s)"
