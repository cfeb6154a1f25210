#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/tests/four_state"
work="$root/build/four_state"
cell_files="asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v"

fail() {
  echo "FAIL: $1"
  exit 1
}

case "${1:-}" in
  "") mode=design ;;
  --bad) mode=bad ;;
  *) fail "unknown option $1, the only option is --bad" ;;
esac

# tools and kit
for tool in iverilog vvp jq patch timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# icarus 12 leaves the delayed signals of the cells' timing checks undriven, and with them
# the clock gates' latch and output
for tool in iverilog vvp; do
  version=$("$tool" -V 2>&1 | sed -n 's/^Icarus Verilog.* version \([0-9][0-9]*\)\..*/\1/p' | head -n 1)
  [ "${version:-0}" -ge 13 ] || fail "$tool is not Icarus 13 or later"
done

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
for file in $cell_files; do
  [ -f "$cells/$file" ] || fail "$cells/$file not found"
done

run="$work/$mode"
rm -rf "$run"
mkdir -p "$run/cells" || fail "cannot create $run"

# icarus rejects ifnone on an edge-sensitive path, which the kit's flop cells use, so
# the cell files are read from copies without those lines
for file in $cell_files; do
  sed -E '/^[[:space:]]*ifnone[[:space:]]*\([[:space:]]*(pos|neg)edge/d' "$cells/$file" > "$run/cells/$file" ||
    fail "cannot copy $file"
done

# design sources
files=$(jq -r '.files[]' "$root/design.json") || fail "cannot read the file list of design.json"
[ -n "$files" ] || fail "design.json lists no files"
sources="$root"
if [ "$mode" = bad ]; then
  sources="$run/source"
  for file in $files; do
    mkdir -p "$sources/$(dirname "$file")"
    cp "$root/$file" "$sources/$file" || fail "cannot copy $file"
  done
  patch -p1 -s -d "$sources" < "$here/no_reset_in_gate.patch" || fail "no_reset_in_gate.patch does not apply"
fi
design=""
for file in $files; do
  design="$design $sources/$file"
done

# build
if ! iverilog -g2012 -gno-assertions -s four_state_tb -o "$run/four_state.vvp" \
    "$root/tb/rflink_phy_pkg.sv" "$here/four_state_tb.sv" $design "$root/tb/rflink_phy.sv" \
    "$root/models/fakeram_256x64.v" "$root/models/fakeram_256x128.v" \
    "$run/cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$run/cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    > "$run/build.log" 2>&1; then
  grep -v 'constant selects' "$run/build.log"
  fail "the build failed, see $run/build.log"
fi

# run
timeout 30 vvp -n "$run/four_state.vvp" > "$run/run.log" 2>&1
status=$?
grep -e '^UNKNOWN ' -e '^four_state: ' "$run/run.log"
[ "$status" -eq 0 ] || fail "the simulation ended with status $status, see $run/run.log"
if grep -q -i -e 'error' -e 'fatal' "$run/run.log"; then
  grep -i -e 'error' -e 'fatal' "$run/run.log"
  fail "the simulation reported an error"
fi
grep -q -e '^FOUR STATE PASS$' -e '^FOUR STATE FAIL$' "$run/run.log" || fail "the simulation gave no verdict"

# verdict
if grep -q -e '^UNKNOWN ' -e '^FOUR STATE FAIL$' "$run/run.log"; then
  unknown=yes
else
  unknown=no
fi
if [ "$mode" = design ]; then
  [ "$unknown" = no ] || fail "unknown control bits after reset"
  echo "PASS"
else
  [ "$unknown" = yes ] || fail "the check missed the gate enable without reset"
  echo "PASS: the design with no_reset_in_gate.patch failed as expected"
fi
