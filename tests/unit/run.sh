#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
units=${*:-"ndc_wave_stage ndc_sync ndc_reset_sync ndc_clock_gate ndc_sram_512x32 ndc_sram_256x32 ndc_lane ndc_window ndc_dither"}
[ $# -gt 0 ] || units="$units eolienne_ndc_smoke"
status=0

# the clock gate cell's model, cut from the kit at run time
mkdir -p "$build"
sed -n '/^`ifndef SKY130_FD_SC_HD__SDLCLKP_4_V/,/^`endif  \/\/ SKY130_FD_SC_HD__SDLCLKP_4_V/p' \
    "$cells/sky130_fd_sc_hd.v" > "$build/clock_gate_cell.v"
if ! grep -q "module sky130_fd_sc_hd__sdlclkp_4" "$build/clock_gate_cell.v"; then
    echo "clock gate model not found in the kit"
    exit 1
fi

for unit in $units; do
    mkdir -p "$build/$unit"
    if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -DFUNCTIONAL -DUNIT_DELAY= -v "$cells/primitives.v" -v "$build/clock_gate_cell.v" \
            -y "$root/rtl" -y "$root/tb/models" --top-module "${unit}_tb" \
            --Mdir "$build/$unit" -o sim "$root/tests/unit/${unit}_tb.sv" > "$build/$unit/build.log" 2>&1; then
        echo "$unit: build failed, see $build/$unit/build.log"
        status=1
        continue
    fi
    timeout 600 "$build/$unit/sim" "+seed=${SEED:-1}" > "$build/$unit/run.log" 2>&1
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/$unit/run.log" | tail -n 1)
    echo "$unit: ${result:-no result line}"
    case "$result" in
        "") status=1 ;;
        "0 passed"*) status=1 ;;
        *", 0 failed") ;;
        *) status=1 ;;
    esac
done

exit $status
