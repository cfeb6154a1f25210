#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/tests/power_rules"
work="${POWER_RULES_WORK:-$root/build/power_rules}"
jobs=3

# the shortest runs of the bench that load symbols
tests="latency core_reset fullscale backpressure ring_reset overrun"

fail() {
  echo "power_rules: FAIL, $1"
  exit 1
}

mkdir -p "$work" && work=$(cd "$work" && pwd) || fail "cannot create $work"

case "${1:-}" in
  "") cases=design ;;
  --bad) cases="stuck_buffer_enable gate_test_enable" ;;
  *) fail "unknown option $1, the only option is --bad" ;;
esac

# tools
for tool in verilator make c++ jq xargs timeout patch; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

files=$(jq -r '.files[]' "$root/design.json") || fail "cannot read the file list of design.json"
[ -n "$files" ] || fail "design.json lists no files"

# build the bench with the checker bound into the design and run the tests,
# leaving one line per test in $run/verdicts
run_case() {
  case_name=$1
  run="$work/$case_name"
  rm -rf "$run"
  mkdir -p "$run/runs" || fail "cannot create $run"

  sources="$root"
  if [ "$case_name" != design ]; then
    sources="$run/source"
    for file in $files; do
      mkdir -p "$sources/$(dirname "$file")"
      cp "$root/$file" "$sources/$file" || fail "cannot copy $file"
    done
    patch -p1 -s -d "$sources" < "$here/$case_name.patch" || fail "$case_name.patch does not apply"
  fi
  design=""
  for file in $files; do
    design="$design $sources/$file"
  done

  start=$(date +%s)
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
      --x-assign unique --x-initial unique -j "$jobs" --build-jobs "$jobs" -CFLAGS -O1 \
      --top-module feq_tb --Mdir "$run/obj" -o bench -I"$root/tb" -I"$sources/rtl" \
      "$root/tb/rflink_phy_pkg.sv" "$root/tb/feq_tb_pkg.sv" "$root/tests/cell_models.sv" $design \
      "$root/models/fakeram_256x128.v" "$root/models/fakeram_256x64.v" "$root/tb/rflink_phy.sv" \
      "$root/tb/feq_tb.sv" "$here/power_rules.sv" > "$run/build.log" 2>&1; then
    grep -m 20 -e '^%Error' "$run/build.log"
    fail "the build of $case_name failed, see $run/build.log"
  fi
  [ -x "$run/obj/bench" ] || fail "no simulator in $run/obj"
  built=$(date +%s)

  # the bench reads its vectors relative to the repository root
  cd "$root" || fail "cannot enter $root"
  for test in $tests; do
    echo "$test"
  done | xargs -P "$jobs" -I TEST sh -c \
    'timeout 120 "$1/obj/bench" +verilator+seed+1 +test=TEST +period_ns=1.24 > "$1/runs/TEST.log" 2>&1
     echo $? > "$1/runs/TEST.status"' sh "$run"
  finished=$(date +%s)

  : > "$run/verdicts"
  for test in $tests; do
    log="$run/runs/$test.log"
    status=$(cat "$run/runs/$test.status" 2> /dev/null || echo none)
    bench=$(grep -m 1 -E '^BENCH (PASS|FAIL)$' "$log" 2> /dev/null)
    rules=$(grep -m 1 -E '^power_rules: (PASS|FAIL), ' "$log" 2> /dev/null || echo "no verdict")
    symbols=$(echo "$rules" | sed -n 's/.*, \([0-9][0-9]*\) symbols.*/\1/p')
    if [ -z "$bench" ] || [ -z "$symbols" ]; then
      verdict=none
    elif [ "$status" = 0 ] && [ "$bench" = "BENCH PASS" ] && [ "${rules#power_rules: PASS}" != "$rules" ] &&
        [ "$symbols" -gt 0 ] && ! grep -q -e '%Error' -e 'Assertion failed' "$log"; then
      verdict=pass
    else
      verdict=fail
    fi
    echo "$test $verdict, status $status, ${bench:-no bench verdict}, checker ${rules#power_rules: }" >> "$run/verdicts"
  done
  echo "power_rules: $case_name: build $((built - start)) s, runs $((finished - built)) s"
}

for case_name in $cases; do
  run_case "$case_name"
  run="$work/$case_name"
  passed=$(grep -c '^[a-z_]* pass,' "$run/verdicts")
  failed=$(grep -c '^[a-z_]* fail,' "$run/verdicts")
  unjudged=$(grep -c '^[a-z_]* none,' "$run/verdicts")

  if [ "$case_name" = design ]; then
    sed 's/^/power_rules: /' "$run/verdicts"
    [ "$unjudged" -eq 0 ] || fail "$unjudged runs gave no verdict, see $run/runs"
    [ "$failed" -eq 0 ] || {
      grep -h -e '^power_rules: FAIL ' -e '^check failed' -e '%Error' -e 'Assertion failed' "$run"/runs/*.log | head -n 8
      fail "$failed of $((passed + failed)) runs failed, see $run/runs"
    }
    echo "power_rules: PASS, $passed runs"
  else
    case "$case_name" in
      stuck_buffer_enable) rule="buffer chip enable" ;;
      gate_test_enable) rule="engine clock" ;;
    esac
    grep -h "^power_rules: FAIL $rule, " "$run"/runs/*.log | head -n 2
    [ "$unjudged" -eq 0 ] || fail "$unjudged runs gave no verdict with $case_name, see $run/runs"
    [ "$failed" -gt 0 ] || fail "every run passed with $case_name"
    grep -q "^power_rules: FAIL $rule, " "$run"/runs/*.log || fail "no run reported the $rule rule with $case_name"
    echo "power_rules: $case_name fails $failed of $((passed + failed)) runs on the $rule rule, as expected"
  fi
done
[ "$cases" = design ] || echo "power_rules: PASS, every bad case failed"
