#!/bin/bash
# outputs after both resets, from an all-unknown start, in the simulator's four-state mode
# usage: tools/four_state.sh [rtl] [synth] [placed] [unreset], by default rtl and synth
# DESIGN_JSON, FOUR_STATE_NETLIST and FOUR_STATE_BUILD name another design, netlist and folder
set -u
cd "$(dirname "$0")/.."
build=${FOUR_STATE_BUILD:-build/four_state}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
designs=${*:-rtl synth}
mkdir -p "$build"
log=$build/checks.log
: > "$log"

# each run: two first-cycle checks, thirteen outputs, the head words
items=16
expected=0
for design in $designs; do
  expected=$((expected + items))
done

if ! command -v poppy > /dev/null; then
  echo "FAIL setup: poppy not found" | tee -a "$log"
fi

# the clock gate cell's model, taken from the kit at run time
sed -n '/^`ifndef SKY130_FD_SC_HD__SDLCLKP_4_V/,/^`endif  \/\/ SKY130_FD_SC_HD__SDLCLKP_4_V/p' \
  "$cells/sky130_fd_sc_hd.v" > "$build/clock_gate_cell.v"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('${DESIGN_JSON:-design.json}'))['files']))")

for design in $designs; do
  options=
  case $design in
    rtl)
      sources="$build/clock_gate_cell.v $rtl" ;;
    unreset)
      # a copy with the reset of st_err_type taken out, which must fail
      mkdir -p "$build/unreset"
      cp $rtl "$build/unreset/"
      sed -i '/if (!rst_n) begin/,/end else begin/{/error_type <= 1.b0;/d}' "$build/unreset/ndc_ingress.v"
      if [ "$(diff "$build/unreset/ndc_ingress.v" rtl/ndc_ingress.v | grep -c '^>')" -ne 1 ]; then
        echo "FAIL unreset: the reset of error_type was not taken out" | tee -a "$log"
        continue
      fi
      sources="$build/clock_gate_cell.v $(for file in $rtl; do echo "$build/unreset/$(basename "$file")"; done)" ;;
    synth|placed)
      # placed is the scan-stitched netlist that tests/scan/run.sh writes
      netlist=${FOUR_STATE_NETLIST:-build/synth/eolienne_ndc.v}
      [ "$design" = placed ] && netlist=build/scan/eolienne_ndc_scan.v
      if [ ! -r "$netlist" ]; then
        echo "FAIL $design: $netlist not found" | tee -a "$log"
        continue
      fi
      if ! python3 tests/scan/scan_chains.py models "$netlist" "$cells/sky130_fd_sc_hd.v" "$build/$design.cells.v" \
          > /dev/null; then
        echo "FAIL $design: cell models not cut" | tee -a "$log"
        continue
      fi
      sources="$build/$design.cells.v $netlist"
      options=-nospecify ;;
    *)
      echo "FAIL $design: unknown design" | tee -a "$log"
      continue ;;
  esac

  timeout 170 poppy sim --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= $options --threads 4 --build-threads 4 \
    "$cells/primitives.v" $sources tb/models/*.v tests/four_state/four_state_tb.sv --top four_state_tb \
    > "$build/$design.log" 2>&1
  status=$?
  echo "== $design"
  grep -E '^(PASS|FAIL) ' "$build/$design.log" | sed "s/^\(PASS\|FAIL\) /\1 $design, /" | tee -a "$log"
  if [ $status -ne 0 ] || ! grep -q '^four-state done' "$build/$design.log"; then
    echo "FAIL $design: run ended with $status, see $build/$design.log" | tee -a "$log"
  fi
done

passed=$(grep -c '^PASS' "$log")
failed=$(grep -c '^FAIL' "$log")
[ $((passed + failed)) -lt $expected ] && failed=$((expected - passed))
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
