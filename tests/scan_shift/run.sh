#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/tests/scan_shift"
work="$root/build/scan_shift"

fail() {
  echo "scan_shift: FAIL, $1"
  exit 1
}

mode=design
netlist="${NETLIST:-$root/build/flow/final.v}"
for argument in "$@"; do
  case "$argument" in
    --bad) mode=bad ;;
    --bad-enable) mode=bad_enable ;;
    -*) fail "unknown option $argument, the options are --bad and --bad-enable" ;;
    *) netlist="$argument" ;;
  esac
done

# tools and kit
for tool in verilator make c++ yosys awk timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
libraries=""
for group in AO OA SIMPLE INVBUF SEQ; do
  for threshold in LVT RVT SLVT; do
    library=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${threshold}_TT_nldm_*.lib* 2> /dev/null | head -n 1)
    [ -n "$library" ] || fail "no typical $group $threshold library in $FLOW_HOME/platforms/asap7/lib/NLDM"
    libraries="$libraries read_liberty -ignore_miss_func $library;"
  done
done

[ -f "$netlist" ] || fail "netlist $netlist not found"
run="$work/$mode"
rm -rf "$run"
mkdir -p "$run" || fail "cannot create $run"

# spoiled copies
case "$mode" in
  bad)
    # the first scan flop in the file gets a constant scan input, which cuts its chain
    awk '
      /^ *SDF[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ / { flop = 1 }
      flop && !cut && /\.SI\(/ { flop = 0; cut += sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)") }
      { print }
      END { exit cut == 1 ? 0 : 1 }' "$netlist" > "$run/netlist.v" || fail "cannot cut a chain in $netlist"
    netlist="$run/netlist.v"
    ;;
  bad_enable)
    awk '
      /^ *rflink_phy / { phy = 1 }
      phy && !tied && /\.enable\(/ { tied += sub(/\.enable\([^)]*\)/, ".enable(1'"'"'b1)") }
      phy && /\);$/ { phy = 0 }
      { print }
      END { exit tied == 1 ? 0 : 1 }' "$netlist" > "$run/netlist.v" || fail "cannot tie the phy enable in $netlist"
    netlist="$run/netlist.v"
    ;;
esac

scan_flops=$(grep -c -E '^ *SDF[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ ' "$netlist")
falling_flops=$(grep -c -E '^ *SDFL[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ ' "$netlist")
[ "$scan_flops" -gt 0 ] || fail "no scan flops in $netlist"

# cell models
yosys -q -p "$libraries opt_clean -purge; write_verilog -noattr $run/cells.v" > "$run/cells.log" 2>&1 ||
  fail "yosys cannot read the libraries, see $run/cells.log"

# tap, filler and decap cells are not in the libraries and have no pins
awk '
  /^ [A-Za-z_][A-Za-z0-9_]* [^ ]+ \(\);$/ { empty[$1] = 1; next }
  /^ [A-Za-z_][A-Za-z0-9_]* [^ ]+ +\(/ { connected[$1] = 1 }
  END { for (cell in empty) if (!(cell in connected)) print cell }' "$netlist" |
  while read -r cell; do
    grep -q "^module $cell(" "$run/cells.v" || printf 'module %s;\nendmodule\n' "$cell"
  done > "$run/physical_cells.v"

# build
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -j 4 --build-jobs 4 \
    --top-module scan_shift_tb --Mdir "$run/obj" -o scan_shift \
    "$here/scan_shift_tb.sv" "$here/icg_cell.v" "$here/rflink_phy_stub.v" \
    "$root/models/fakeram_256x64.v" "$root/models/fakeram_256x128.v" \
    "$run/cells.v" "$run/physical_cells.v" "$netlist" > "$run/build.log" 2>&1; then
  grep -m 20 -e '^%Error' "$run/build.log"
  fail "the build failed, see $run/build.log"
fi

# run
timeout 300 "$run/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+1 \
  +scan_flops="$scan_flops" +falling_flops="$falling_flops" > "$run/run.log" 2>&1
status=$?
grep '^scan_shift: ' "$run/run.log"
[ "$status" -eq 0 ] || fail "the simulation ended with status $status, see $run/run.log"
grep -q '^scan_shift: FAIL' "$run/run.log" && fail "see $run/run.log"
grep -q '^scan_shift: PASS$' "$run/run.log" || fail "no verdict in $run/run.log"
