#!/bin/bash
# scan chains of the placed layout: traced in its netlist, then shifted in simulation
# usage: tests/scan/run.sh [--netlist FILE | --def FILE] [--report FILE] [--build DIR] [--seed N]
set -u
cd "$(dirname "$0")/../.."
build=build/scan
layout=build/flow/results/sky130hd/eolienne_ndc/base/3_place.def
report=build/flow/reports/sky130hd/eolienne_ndc/base/scan_chains.rpt
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
lefs="${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
build/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef
build/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
netlist=
seed=1
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=${2:-}; shift 2 ;;
    --def) layout=${2:-}; shift 2 ;;
    --report) report=${2:-}; shift 2 ;;
    --build) build=${2:-}; shift 2 ;;
    --seed) seed=${2:-}; shift 2 ;;
    *) echo "usage: $0 [--netlist FILE | --def FILE] [--report FILE] [--build DIR] [--seed N]"; exit 2 ;;
  esac
done

# clocks, enable, resets, synchronizers, 8 chains, coverage, full scan, 8 shifts
expected=22
log=$build/checks.log
mkdir -p "$build"
: > "$log"

finish() {
  passed=$(grep -c '^PASS' "$log")
  failed=$(grep -c '^FAIL' "$log")
  missing=$((expected - passed - failed))
  [ $missing -gt 0 ] && failed=$((failed + missing))
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
}

stop() {
  echo "FAIL $1" | tee -a "$log"
  finish
}

# netlist from the placed DEF
if [ -z "$netlist" ]; then
  netlist=$build/eolienne_ndc_scan.v
  for file in $layout $report $lefs; do
    [ -r "$file" ] || stop "setup: $file not found (make setup place)"
  done
  # the placed DEF is written from the placed database, and must not be older
  if [ "$layout" = build/flow/results/sky130hd/eolienne_ndc/base/3_place.def ]; then
    [ "$layout" -nt "${layout%.def}.odb" ] || stop "setup: $layout is older than its database"
  fi
  rm -f "$netlist"
  SCAN_LEFS="$lefs" SCAN_DEF=$layout SCAN_NETLIST=$netlist \
    openroad -exit -no_init -threads 4 tests/scan/write_netlist.tcl > $build/netlist.log 2>&1
  [ -s "$netlist" ] || stop "netlist: not written, see $build/netlist.log"
  grep '^netlist:' $build/netlist.log
fi
[ -r "$netlist" ] || stop "setup: $netlist not found"
[ -r "$report" ] || stop "setup: $report not found"

# kit models of the cells used
python3 tests/scan/scan_chains.py models "$netlist" "$cells/sky130_fd_sc_hd.v" $build/cells.v \
  || stop "models: cannot cut the cell models"

# chains traced pin by pin
rm -f $build/plusargs
python3 tests/scan/scan_chains.py trace "$netlist" $build/cells.v tb/models/*.v \
  --report "$report" --plusargs $build/plusargs | tee -a "$log"
[ -s $build/plusargs ] || stop "shift: no chain lengths to simulate"

# shift through all chains at once
rm -rf $build/sim
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
    -DFUNCTIONAL -DUNIT_DELAY= -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module scan_tb --Mdir $build/sim -o scan_sim \
    "$cells/primitives.v" $build/cells.v tb/models/*.v "$netlist" tests/scan/scan_tb.sv \
    > $build/sim.build.log 2>&1; then
  stop "shift: build failed, see $build/sim.build.log"
fi
timeout 120 $build/sim/scan_sim $(cat $build/plusargs) +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2 \
  > $build/sim.log 2>&1
status=$?
grep -E '^(PASS|FAIL|chain)' $build/sim.log | tee -a "$log"
if [ $status -ne 0 ] || ! grep -q '^shift done' $build/sim.log; then
  echo "FAIL shift: simulation ended with $status, see $build/sim.log" | tee -a "$log"
fi
finish
