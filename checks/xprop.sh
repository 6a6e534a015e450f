#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# xprop.sh  Four-state reset simulation of the RTL
# Usage: checks/xprop.sh [+reset_cycles=N]
# ----------------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
work=$root/build/checks/xprop
gate_model=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

item() {
  printf '%-36s %20s  %s\n' "$1" "$2" "$3"
}

fail() {
  echo "XPROP FAIL: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
sources=("$root"/rtl/*.sv "$root"/model/sram/*.sv)
[ -f "${sources[0]}" ] || fail "no RTL in $root/rtl"
[ -f "$root/checks/xprop_tb.sv" ] || fail "no testbench at checks/xprop_tb.sv"
grep -q '^module ICGx1_ASAP7_75t_R ' "$gate_model" 2>/dev/null ||
  fail "no ICGx1_ASAP7_75t_R model in $gate_model"
item "source files" "${#sources[@]}" PASS

rm -rf "$work"
mkdir -p "$work"
cd "$work"

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------
# The kit file is read as a library, so only the clock gate is elaborated.
iverilog -g2012 -s xprop_tb -o xprop.vvp -l "$gate_model" \
  "${sources[@]}" "$root/checks/xprop_tb.sv" > compile.log 2>&1
status=$?
errors=$(grep -c ': error' compile.log)
if [ $status -ne 0 ] || [ ! -f xprop.vvp ]; then
  item "compile (build/checks/xprop)" "$errors errors" FAIL
  grep ': error' compile.log | head -20
  fail "Icarus did not compile the design (compile.log)"
fi
item "compile" "$(grep -c 'warning\|sorry' compile.log) warnings" PASS

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
vvp -n xprop.vvp "$@" > run.log 2>&1
status=$?
unknown=$(sed -n 's/^XPROP FAIL: \([0-9]*\) unknown samples.*/\1/p' run.log)
asserted=$(grep -c '^ERROR:' run.log)
item "simulation exit status" "$status" "$([ $status -eq 0 ] && echo PASS || echo FAIL)"
item "failed assertions" "$asserted" "$([ "$asserted" -eq 0 ] && echo PASS || echo FAIL)"
grep -m 5 '^unknown' run.log
if grep -q '^XPROP PASS' run.log && [ -z "$unknown" ]; then
  item "unknown output samples" 0 PASS
else
  item "unknown output samples" "${unknown:--}" FAIL
fi

if [ $status -eq 0 ] && [ "$asserted" -eq 0 ] && [ -z "$unknown" ] && grep -q '^XPROP PASS' run.log; then
  echo "XPROP PASS: no control output unknown in 200 core cycles after reset${*:+ ($*)}"
  exit 0
fi
fail "${unknown:-no} unknown samples, $asserted failed assertions, simulation status $status (run.log)"
