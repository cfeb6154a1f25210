#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
kit="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# icarus cannot parse the edge-sensitive path in the kit models' specify
# blocks, so they are simulated from copies without them
mkdir "$work/kit"
for size in 256x128 256x64; do
  sed '/^ *specify/,/endspecify/d' "$kit/fakeram_$size.v" > "$work/kit/fakeram_$size.v" || exit 1
done

simulate() {
  iverilog -g2012 -s sram_model_tb -o "$work/$1.vvp" \
    "$2/fakeram_256x128.v" "$2/fakeram_256x64.v" \
    "$root/rtl/sram_256x128.sv" "$root/rtl/sram_256x64.sv" \
    "$root/tests/sram_model/sram_model_tb.sv" || return 2
  vvp -n "$work/$1.vvp" > "$work/$1.log" 2>&1 || return 2
  grep -v '\$finish' "$work/$1.log" | sed 's/^/  /'
  grep -q '^PASS$' "$work/$1.log"
}

echo "kit models:"
simulate kit "$work/kit"
kit_result=$?

echo "project models:"
simulate project "$root/models"
project_result=$?

if [ "$kit_result" -eq 2 ] || [ "$project_result" -eq 2 ]; then
  echo "FAIL: a simulation could not run"
  exit 1
fi
# the kit models must fail, or the bench cannot see their write fault
if [ "$kit_result" -eq 0 ]; then
  echo "FAIL: the bench did not catch the kit models' write fault"
  exit 1
fi
if [ "$project_result" -ne 0 ]; then
  echo "FAIL: the project models do not pass"
  exit 1
fi
echo "PASS"
