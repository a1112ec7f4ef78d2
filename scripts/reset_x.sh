#!/bin/bash
# Four-state reset simulation of a level in Icarus: no control output unknown after reset
# usage: scripts/reset_x.sh LEVEL WORK_DIR                 the level's RTL from rtl/
#        scripts/reset_x.sh LEVEL WORK_DIR rtl DIR         the RTL from another copy of rtl/
#        scripts/reset_x.sh LEVEL WORK_DIR netlist FILE... netlists, with the kit's cell models
set -uo pipefail

if [[ $# -lt 2 ]]; then
  echo "usage: $0 LEVEL WORK_DIR [rtl DIR | netlist FILE...]"
  echo "FAIL reset_x: no level or folder given"
  exit 2
fi
level=$1
work=$2
kind=${3:-rtl}
repository=$(cd "$(dirname "$0")/.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
start=$(date +%s)

fail() {
  echo "FAIL reset_x $level ($kind): $*"
  exit 1
}

case $level in
  coal_tile) bench=$repository/tests/reset_x_tile_tb.sv; units="common tile" ;;
  coal_top) bench=$repository/tests/reset_x_top_tb.sv; units="common tile top" ;;
  *) fail "no reset bench for level $level" ;;
esac
tools="iverilog vvp timeout"
[[ $kind == netlist ]] && tools+=" tclsh yosys"
for tool in $tools; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$work" || fail "cannot make $work"
rm -f "$work"/{cells.v,physical.v,reset.vvp,compile.log,reset.log}

# Sources
sources=()
case $kind in
  rtl)
    rtl=${4:-$repository/rtl}
    for unit in $units; do
      files=("$rtl/$unit"/*.v)
      [[ -r ${files[0]} ]] || fail "no RTL in $rtl/$unit"
      sources+=("${files[@]}")
    done
    ;;
  netlist)
    shift 3
    [[ $# -gt 0 ]] || fail "no netlist given"
    for netlist in "$@"; do
      [[ -r $netlist ]] || fail "no netlist $netlist"
    done

    # Cell models from the kit's Liberty, at the typical corner since the function is the same at all
    libraries=$(echo 'source flow/lib/platform.tcl; puts [concat [kit_liberty L TT] [kit_liberty SL TT]]' \
      | (cd "$repository" && tclsh)) || fail "cannot list the kit's Liberty files"
    reads=""
    for library in $libraries; do
      [[ -r $library ]] || fail "no Liberty file $library"
      reads+="read_liberty -ignore_miss_func $library; "
    done
    timeout 300 yosys -q -l "$work/cells.log" -p "$reads write_verilog -noattr $work/cells.v" > /dev/null \
      || fail "yosys could not write the cell models (see $work/cells.log)"

    # Taps, fill and decap have no Liberty model and no signal pins.
    grep -ohE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* ' "$@" | sort -u \
      | awk '{ print "module " $1 ";\nendmodule" }' > "$work/physical.v"
    sources=("$work/cells.v" "$work/physical.v" "$@")
    ;;
  *)
    fail "unknown source kind $kind, use rtl or netlist"
    ;;
esac

# Simulation
# The RTL instantiates the kit's clock gate, so its model goes in for the RTL and the netlist alike.
timeout 900 iverilog -g2012 -o "$work/reset.vvp" -s "reset_x_${level#coal_}_tb" \
  "${sources[@]}" "$repository/tests/kit_icg_model.v" "$bench" > "$work/compile.log" 2>&1
compiled=$?
if [[ $compiled -ne 0 ]]; then
  grep -i error "$work/compile.log" | head -5
  fail "iverilog could not build the simulation (see $work/compile.log)"
fi
timeout 900 vvp -n "$work/reset.vvp" > "$work/reset.log" 2>&1
simulated=$?
grep -E '^(cycle|time|note|no cycle)' "$work/reset.log" | head -30
[[ $simulated -eq 0 ]] || fail "the simulation stopped with code $simulated (see $work/reset.log)"
summary=$(grep -E "^reset_x $level: .*, [0-9]+ errors$" "$work/reset.log") \
  || fail "the simulation ended without its summary (see $work/reset.log)"
errors=$(echo "$summary" | sed 's/.*, \([0-9]*\) errors$/\1/')
seconds=$(( $(date +%s) - start ))
[[ $errors -eq 0 ]] || fail "$errors checks failed (see $work/reset.log)"
echo "PASS reset_x $level ($kind): ${summary#reset_x $level: } ($seconds s)"
