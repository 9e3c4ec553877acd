#!/bin/bash
# cut and splice of eco/hold/def_wires.py on the hand-written DEF cases
# DEF_WIRES_CASES names the case folder, DEF_WIRES_BUILD the output folder
set -u
cd "$(dirname "$0")/../.."
tool=$PWD/eco/hold/def_wires.py
cases=$(realpath "${DEF_WIRES_CASES:-tests/cases/def_wires}") || exit 1
build=$(realpath -m "${DEF_WIRES_BUILD:-build/def_wires/tests}")
rm -rf "$build"
mkdir -p "$build"
cd "$cases" || exit 1
if [ ! -s messages.txt ]; then
  echo "def_wires tests: no messages.txt in $cases"
  exit 1
fi

passed=0
failed=0
verdict() {
  if [ "$1" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "$1: $2"
}

same() {
  if cmp -s "$1" "$2"; then
    verdict pass "$3"
  else
    verdict FAIL "$3"
    diff "$1" "$2" | head -n 10
  fi
}

# each case runs from the case folder, so the messages name files alone
python3 "$tool" cut layout.def cuts.txt "$build/cut.def" "$build/cut_report.txt" > "$build/cut.log" 2>&1
echo "exit $?" >> "$build/cut.log"
same cut.log "$build/cut.log" "cut messages and exit status equal cut.log"
same cut.def "$build/cut.def" "cut output equals cut.def"
same cut_report.txt "$build/cut_report.txt" "cut report equals cut_report.txt"
python3 "$tool" splice layout.def routed.def nets.txt "$build/splice.def" > "$build/splice.log" 2>&1
echo "exit $?" >> "$build/splice.log"
same splice.log "$build/splice.log" "splice messages and exit status equal splice.log"
same splice.def "$build/splice.def" "splice output equals splice.def"

# a net that gains pins keeps its released wiring and takes the routed
# shapes it lacks; a routed copy that lost a released shape is refused
python3 "$tool" splice layout.def routed_gain.def nets_gain.txt "$build/splice_gain.def" > "$build/splice_gain.log" 2>&1
same splice_gain.def "$build/splice_gain.def" "splice of a net that gained a pin equals splice_gain.def"
python3 "$tool" splice layout.def routed_gain_lost.def nets_gain.txt "$build/splice_gain_lost.def" \
  > "$build/splice_gain_lost.log" 2>&1
status=$?
message=$(tail -n 1 "$build/splice_gain_lost.log")
expected="def_wires: nets_gain.txt:1: net n_two lost its released met2 wire ( 9890 6610 ) ( 9890 7310 ) in routed_gain_lost.def"
if [ $status = 1 ] && [ "$message" = "$expected" ] && [ ! -e "$build/splice_gain_lost.def" ]; then
  verdict pass "splice nets_gain.txt on routed_gain_lost.def refused: $message"
else
  verdict FAIL "splice nets_gain.txt on routed_gain_lost.def: exit $status, $message"
fi

# a net left with its driver alone loses all its wiring
python3 "$tool" cut layout.def cuts_whole.txt "$build/cut_whole.def" "$build/cut_whole_report.txt" \
  > "$build/cut_whole.log" 2>&1
status=$?
block=$(sed -n '/^    - n_feed /,/;$/p' "$build/cut_whole.def" 2>/dev/null)
if [ $status = 0 ] && [ -n "$block" ] && ! grep -q 'ROUTED' <<< "$block"; then
  verdict pass "cut cuts_whole.txt leaves n_feed, now with its pin alone, without wiring"
else
  verdict FAIL "cut cuts_whole.txt: exit $status, n_feed: $block"
fi

# kept wiring over or through a lost pin is cleared too, and the net is
# listed to be joined again by the router
for item in cuts_over.txt:n_over:ov_a cuts_thru.txt:n_thru:th_a; do
  IFS=: read -r list net inst <<< "$item"
  out=$build/${list%.txt}.def
  python3 "$tool" cut layout.def "$list" "$out" "$build/${list%.txt}_report.txt" "$build/${list%.txt}_join.txt" \
    > "$build/${list%.txt}.log" 2>&1
  status=$?
  if [ $status = 0 ] && [ "$(cat "$build/${list%.txt}_join.txt")" = "rewire $net" ] \
      && grep -q "net $net ran over a lost pin" "$build/${list%.txt}.log"; then
    verdict pass "cut $list clears $net off $inst and lists it to be joined again"
  else
    verdict FAIL "cut $list: exit $status, $(tail -n 1 "$build/${list%.txt}.log")"
  fi
done

# a kept pin named on a "keep" line stops the walk: without it the branch
# of km_a runs on past the macro pin and takes the macro pin's wire
cd "$cases" || exit 1
python3 "$tool" cut layout_extra.def cuts_kmac_keep.txt "$build/cut_kmac_keep.def" "$build/cut_kmac_keep_report.txt" \
  > "$build/cut_kmac_keep.log" 2>&1
status=$?
if [ $status = 0 ]; then
  same cut_kmac_keep.def "$build/cut_kmac_keep.def" "cut cuts_kmac_keep.txt keeps n_kmac's wire to the macro pin (cut_kmac_keep.def)"
else
  verdict FAIL "cut cuts_kmac_keep.txt: exit $status, $(tail -n 1 "$build/cut_kmac_keep.log")"
fi
python3 "$tool" cut layout_extra.def cuts_kmac.txt "$build/cut_kmac.def" "$build/cut_kmac_report.txt" \
  > "$build/cut_kmac.log" 2>&1
status=$?
block=$(sed -n '/^    - n_kmac /,/;$/p' "$build/cut_kmac.def" 2>/dev/null)
if [ $status = 0 ] && [ -n "$block" ] && ! grep -q 'met2 ( 9000 12750 )' <<< "$block"; then
  verdict pass "cut cuts_kmac.txt without the keep line takes the macro pin's wire, as the keep case guards against"
else
  verdict FAIL "cut cuts_kmac.txt: exit $status, n_kmac: $block"
fi
python3 "$tool" cut layout.def cuts_keep.txt "$build/cut_keep.def" "$build/cut_keep_report.txt" \
  > "$build/cut_keep.log" 2>&1
status=$?
block=$(sed -n '/^    - n_stub /,/;$/p' "$build/cut_keep.def" 2>/dev/null)
if [ $status = 0 ] && [ -n "$block" ] && ! grep -q 'ROUTED' <<< "$block"; then
  verdict pass "cut cuts_keep.txt stops at the kept macro pin of n_stub, which cuts_stub.txt refuses, and leaves it unwired"
else
  verdict FAIL "cut cuts_keep.txt: exit $status, n_stub: $block"
fi

# a patch of kept wiring on met1 over a lost pin is cleared, and the net is
# listed to be joined again
python3 "$tool" cut layout_extra.def cuts_patch.txt "$build/cut_patch.def" "$build/cut_patch_report.txt" \
  "$build/cut_patch_join.txt" > "$build/cut_patch.log" 2>&1
status=$?
if [ $status = 0 ] && [ "$(cat "$build/cut_patch_join.txt")" = "rewire n_pov" ] \
    && grep -q "net n_pov ran over a lost pin" "$build/cut_patch.log"; then
  same cut_patch.def "$build/cut_patch.def" "cut cuts_patch.txt clears n_pov's met1 patch off pv_a (cut_patch.def) and lists it to be joined again"
else
  verdict FAIL "cut cuts_patch.txt: exit $status, $(tail -n 1 "$build/cut_patch.log")"
fi

# refusals, each with its message and no output
while read -r list expected; do
  out=$build/${list%.txt}.def
  case $list in
    cuts*) args=(cut layout.def "$list" "$out" "$build/${list%.txt}_report.txt") ;;
    nets*) args=(splice layout.def routed.def "$list" "$out") ;;
    *) verdict FAIL "messages.txt: unknown case $list"; continue ;;
  esac
  python3 "$tool" "${args[@]}" > "$build/${list%.txt}.log" 2>&1
  status=$?
  message=$(tail -n 1 "$build/${list%.txt}.log")
  if [ $status = 1 ] && [ "$message" = "$expected" ] && [ ! -e "$out" ]; then
    verdict pass "${args[0]} $list refused: $message"
  else
    verdict FAIL "${args[0]} $list: exit $status, $message"
  fi
done < messages.txt

echo "$passed passed, $failed failed"
[ $failed = 0 ]
