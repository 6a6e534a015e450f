#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# idle_toggles.sh  Workload toggles while clock gates are closed
# Usage: power/idle_toggles.sh   (from the project root)
# ----------------------------------------------------------------------------

set -uo pipefail

root=$(pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
work=$root/build/power/idle_toggles
gate_model=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
gates_expected=13

fail() {
  echo "IDLE TOGGLES FAIL: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
[ -f "$root/design.json" ] || fail "no design.json in $root, run from the project root"
[ -f "$root/power/idle_monitor.sv" ] || fail "no power/idle_monitor.sv in $root"
grep -q '^module ICGx1_ASAP7_75t_R ' "$gate_model" 2>/dev/null ||
  fail "no ICGx1_ASAP7_75t_R model in $gate_model"

mapfile -t sources < <(python3 -c '
import json
design = json.load(open("design.json"))
for name in design["files"] + design["bench"]["files"]:
    print(name)
') || fail "design.json not read"
[ "${#sources[@]}" -gt 0 ] || fail "design.json lists no files"
for source in "${sources[@]}"; do
  [ -f "$root/$source" ] || fail "missing $source"
done

rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# The kit file is read as a library, so only the clock gate is elaborated.
start=$(date +%s)
verilator --binary --timing -j 2 --top-module rsd_idle_monitor --Mdir "$work/obj" \
  -Wno-fatal -Wno-lint -Wno-style \
  -v "$gate_model" "${sources[@]/#/$root/}" "$root/power/idle_monitor.sv" \
  > "$work/build.log" 2>&1 || fail "build failed ($work/build.log)"
built=$(date +%s)

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
"$work/obj/Vrsd_idle_monitor" +test=workload > "$work/run.log" 2>&1
status=$?
finished=$(date +%s)
grep -q '^BENCH PASS$' "$work/run.log" ||
  fail "bench did not pass: $(grep -m 1 '^BENCH' "$work/run.log" || echo "no verdict"), status $status ($work/run.log)"
[ $status -eq 0 ] || fail "simulation status $status ($work/run.log)"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
gates=$(grep -c '^IDLE_GATE' "$work/run.log")
[ "$gates" -eq "$gates_expected" ] || fail "$gates gate records, $gates_expected expected"
grep -q '^IDLE_TOGGLE' "$work/run.log" || fail "no toggle records"

# Every gated edge must follow a cycle with the enable high, and no other.
awk -F'\t' '$1 == "IDLE_GATE" && ($4 == 0 || $5 != 0) { print $2, "cycles", $4, "edge mismatches", $5; bad = 1 }
            END { exit bad }' "$work/run.log" > "$work/gates.log" ||
  fail "gate enables do not match gated edges: $(head -3 "$work/gates.log" | paste -sd ';')"

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
awk -F'\t' '
  BEGIN {
    units = split("input_symbol input_bank reencoder stage2 recovery sram_cwbuf0 sram_cwbuf1 " \
                  "sram_cwbuf2 sram_cwbuf3 sram_cwbuf4 sram_values sram_evu0 sram_evu1", unit_order, " ")
  }
  $1 == "IDLE_GATE" {
    open_cycles[$2] = $3
    cycles[$2] = $4
    window = $4
  }
  $1 == "IDLE_TOGGLE" {
    key = $2 SUBSEP $3
    if (!(key in bits)) {
      groups[$2] = groups[$2] SUBSEP $3
    }
    bits[key] += $4
    on[key] += $5
    off[key] += $6
    through[key] += $7
    off_cycles[key] += $8
  }
  $1 == "IDLE_BUS" {
    bus_cycles[$2] = $8
    bus_through[$2] = $9
    bus_first[$2] = $10
    bus_last[$2] = $11
  }
  function share(part, whole) {
    return whole ? sprintf("%.1f%%", 100 * part / whole) : "-"
  }
  END {
    printf "Window: %d core cycles from core reset release to the last output beat\n\n", window
    printf "%-13s %-25s %5s %10s %10s %7s %10s %7s %8s\n", "unit", "net group", "bits", "open", "closed",
           "closed", "closed", "through", "gate"
    printf "%-13s %-25s %5s %10s %10s %7s %10s %7s %8s\n", "", "", "", "toggles", "toggles",
           "share", "through", "share", "open"
    for (u = 1; u <= units; u++) {
      unit = unit_order[u]
      count = split(substr(groups[unit], 2), names, SUBSEP)
      for (g = 1; g <= count; g++) {
        key = unit SUBSEP names[g]
        total = on[key] + off[key]
        printf "%-13s %-25s %5d %10d %10d %7s %10d %7s %7.2f%%\n", unit, names[g], bits[key], on[key], off[key],
               share(off[key], total), through[key], share(through[key], total), 100 * open_cycles[unit] / cycles[unit]
      }
    }

    printf "\nSRAM cycles with the macro clock gate closed and the address or write data toggling\n\n"
    printf "%-12s %7s %7s %8s %8s %8s %8s %8s %8s\n", "macro", "open", "closed", "address", "data", "either",
           "through", "first", "last"
    for (u = 1; u <= units; u++) {
      unit = unit_order[u]
      if (unit !~ /^sram_/) {
        continue
      }
      printf "%-12s %7d %7d %8d %8d %8d %8d %8s %8s\n", unit, open_cycles[unit], cycles[unit] - open_cycles[unit],
             off_cycles[unit SUBSEP "addr_in"], off_cycles[unit SUBSEP "wd_in"], bus_cycles[unit], bus_through[unit],
             bus_first[unit] < 0 ? "-" : bus_first[unit], bus_last[unit] < 0 ? "-" : bus_last[unit]
    }
  }' "$work/run.log" | tee "$work/idle_toggles.txt"

echo
echo "IDLE TOGGLES PASS: BENCH PASS, $gates gates matched edge for edge, build $((built - start)) s, run $((finished - built)) s"
