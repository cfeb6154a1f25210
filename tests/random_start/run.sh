#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/tests/random_start"
work="${RANDOM_START_WORK:-$root/build/random_start}"
seeds="${RANDOM_START_SEEDS:-1000}"
jobs=3

fail() {
  echo "random_start: FAIL, $1"
  exit 1
}

case "${1:-}" in
  "") mode=design ;;
  --bad) mode=bad_start ;;
  --bad-order) mode=bad_order ;;
  *) fail "unknown option $1, the options are --bad and --bad-order" ;;
esac
[ "$seeds" -ge 60 ] 2> /dev/null || fail "RANDOM_START_SEEDS must be 60 or more"

# tools
for tool in verilator make c++ jq xargs seq timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

run="$work/$mode"
rm -rf "$run"
mkdir -p "$run/seeds" || fail "cannot create $run"

# design sources
files=$(jq -r '.files[]' "$root/design.json") || fail "cannot read the file list of design.json"
[ -n "$files" ] || fail "design.json lists no files"
design=""
for file in $files; do
  design="$design $root/$file"
done

# build
start=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -j "$jobs" --build-jobs "$jobs" \
    -CFLAGS -O1 --top-module random_start_tb --Mdir "$run/obj" -o random_start \
    "$root/tb/rflink_phy_pkg.sv" "$root/tests/cell_models.sv" $design "$root/tb/rflink_phy.sv" \
    "$root/models/fakeram_256x64.v" "$root/models/fakeram_256x128.v" \
    "$here/random_start_tb.sv" > "$run/build.log" 2>&1; then
  grep -m 20 -e '^%Error' "$run/build.log"
  fail "the build failed, see $run/build.log"
fi
[ -x "$run/obj/random_start" ] || fail "no simulator in $run/obj"
built=$(date +%s)

# one run a seed, each from its own random start
bad_argument=""
[ "$mode" = design ] || bad_argument="+$mode"
seq 1 "$seeds" | xargs -P "$jobs" -I SEED sh -c \
  'timeout 60 "$1/obj/random_start" +verilator+rand+reset+2 +verilator+seed+SEED +seed=SEED '"$bad_argument"' \
     > "$1/seeds/SEED.log" 2>&1; echo $? > "$1/seeds/SEED.status"' sh "$run"
finished=$(date +%s)

# verdict of each seed
passed=0
failed=0
unjudged=0
for seed in $(seq 1 "$seeds"); do
  log="$run/seeds/$seed.log"
  status=$(cat "$run/seeds/$seed.status" 2> /dev/null || echo none)
  assertion=$(grep -m 1 -e 'Assertion failed' "$log" 2> /dev/null)
  if [ "$status" = 0 ] && grep -q '^random_start: PASS$' "$log" && [ -z "$assertion" ] &&
      ! grep -q -e '%Error' -e '^random_start: FAIL' "$log"; then
    passed=$((passed + 1))
  elif [ -n "$assertion" ] || grep -q '^random_start: FAIL' "$log"; then
    failed=$((failed + 1))
    [ "$mode" = design ] && { grep -e '^random_start: FAIL seed' "$log"; [ -n "$assertion" ] && echo "seed $seed: $assertion"; }
  else
    unjudged=$((unjudged + 1))
    echo "random_start: seed $seed ended with status $status and no verdict, see $log"
  fi
done
echo "random_start: $seeds seeds, $passed passed, $failed failed, $unjudged without a verdict" \
  "(build $((built - start)) s, runs $((finished - built)) s)"

# verdict
[ "$unjudged" -eq 0 ] || fail "$unjudged seeds gave no verdict"
if [ "$mode" = design ]; then
  [ "$failed" -eq 0 ] || fail "$failed of $seeds seeds failed, see $run/seeds"
  echo "PASS"
else
  case "$mode" in
    bad_start) spoiled="reset inputs that start low and never fall" ;;
    bad_order) spoiled="ring_clk starting after core reset has ended" ;;
  esac
  [ "$failed" -gt 0 ] || fail "every seed passed with $spoiled"
  echo "PASS: $failed of $seeds seeds failed with $spoiled, as expected"
fi
