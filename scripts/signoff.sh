#!/bin/bash
# every release to GDS, the sign-off command on each and every own check
# Releases 1.0 and 1.1, release 1.2, and releases 1.3 and 1.3.1 share no
# layout, so they run as three lanes side by side, each at its pinned
# thread counts, once the sources and syntheses they share are built.
set -u
cd "$(dirname "$0")/.."
checks=build/signoff-checks
rm -rf $checks
mkdir -p $checks
jobs=${SIGNOFF_JOBS:-5}

step() {
  local lane=$1 name=$2
  shift 2
  local log=$checks/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee -a $checks/$lane.steps
    touch $checks/$name.passed
  else
    echo "FAIL $name ($((SECONDS - start)) s), see $log" | tee -a $checks/$lane.steps
    tail -n 15 "$log" | sed 's/^/    /'
    touch $checks/$name.failed
  fi
}

# a step of another lane that this one needs: wait for it, and fail if it
# failed (release 1.2 is frozen against release 1.1's layout, release 1.3
# against release 1.2's)
after() {
  local name=$1
  while [ ! -e $checks/$name.passed ] && [ ! -e $checks/$name.failed ]; do
    sleep 10
  done
  if [ ! -e $checks/$name.passed ]; then
    echo "$name failed"
    return 1
  fi
}

sign_after() {
  after $1 && sign $2
}

sign() {
  signoff run signoff/$1.toml --out build/signoff/$1 -j $jobs | tee /dev/stderr | tail -n 1 | grep -q "^SIGNOFF PASS"
}

# shared sources and syntheses
step shared shared make setup synth eco-sources build/eco/synth/eolienne_ndc.v hold-sources \
  build/hold/synth/eolienne_ndc.v "$PWD/build/flow/sky130hd.lyt"

# release 1.0, then release 1.1 as an ECO on its layout, which release
# 1.2's sign-off needs; the stage margins have no ECO stage to judge
lane_base() {
  step base layout make place final views
  step base eco_layout make eco eco-views
  step base command sign eolienne_ndc
  step base clock_slew make clock-slew
  step base layout_report make layout-report
  step base rc make rc-check
  step base margins make check-margins
  step base scan tests/scan/run.sh
  step base four_state tools/four_state.sh rtl synth
  step base latency tests/latency/run.sh
  step base random_start tools/random_start.sh
  step base eco_command sign eolienne_ndc_eco
  step base eco_clock_slew make eco-clock-slew
  step base eco_layout_report make eco-layout-report
  step base eco_clock_breakdown make eco-clock-breakdown
  step base eco_rc make eco-rc-check
  step base eco_scan make eco-scan
  step base eco_four_state make eco-four-state
  step base eco_latency make eco-latency
}

# release 1.2: a new layout of release 1.1's function with its own clk tree
lane_rel12() {
  step rel12 rel12_layout make rel12-final rel12-views rel12-pictures
  step rel12 rel12_command sign_after eco_layout eolienne_ndc_rel12
  step rel12 rel12_clock_slew make rel12-clock-slew
  step rel12 rel12_layout_report make rel12-layout-report
  step rel12 rel12_clock_breakdown make rel12-clock-breakdown
  step rel12 rel12_rc make rel12-rc-check
  step rel12 rel12_margins make rel12-check-margins
  step rel12 rel12_scan make rel12-scan
  step rel12 rel12_four_state make rel12-four-state
  step rel12 rel12_latency make rel12-latency
}

# release 1.3: release 1.2's flow with spare cells, then release 1.3.1 as a
# metal-only ECO on its layout
lane_rel13() {
  step rel13 rel13_layout make rel13-final rel13-views rel13-pictures
  step rel13 rel13_command sign_after rel12_layout eolienne_ndc_rel13
  step rel13 rel13_spares make rel13-spares rel13-spares-fault
  step rel13 rel13_clock_slew make rel13-clock-slew
  step rel13 rel13_layout_report make rel13-layout-report
  step rel13 rel13_clock_breakdown make rel13-clock-breakdown
  step rel13 rel13_rc make rel13-rc-check
  step rel13 rel13_margins make rel13-check-margins
  step rel13 rel13_scan make rel13-scan
  step rel13 rel13_four_state make rel13-four-state
  step rel13 rel13_latency make rel13-latency
  step rel13 hold_layout make hold hold-views hold-pictures
  step rel13 hold_command sign eolienne_ndc_rel13_eco
  step rel13 hold_spares make hold-spares
  step rel13 hold_clock_slew make hold-clock-slew
  step rel13 hold_layout_report make hold-layout-report
  step rel13 hold_clock_breakdown make hold-clock-breakdown
  step rel13 hold_rc make hold-rc-check
  step rel13 hold_scan make hold-scan
  step rel13 hold_four_state make hold-four-state
  step rel13 hold_latency make hold-latency
}

lane_base &
lane_rel12 &
lane_rel13 &
wait

passed=$(cat $checks/*.steps | grep -c '^PASS')
failed=$(cat $checks/*.steps | grep -c '^FAIL')
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
