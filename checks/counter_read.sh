#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# counter_read.sh  Formal check of counter read and restart
# Usage: checks/counter_read.sh RTL_DIR
# ----------------------------------------------------------------------------

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
limit=${COUNTER_READ_TIMEOUT:-600}

fail() {
  echo "COUNTER READ FAIL: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs and tools
# ----------------------------------------------------------------------------
[ $# -eq 1 ] || fail "usage: $0 RTL_DIR"
rtl=$(cd "$1" 2>/dev/null && pwd) || fail "no directory $1"
for file in rsd_registers.sv rsd_sync.sv rsd_sequencer.sv; do
  [ -f "$rtl/$file" ] || fail "no $file in $rtl"
done
for file in counter_read.sby counter_read_props.sv; do
  [ -f "$here/$file" ] || fail "no $file in $here"
done
for tool in sby yosys yosys-abc yosys-smtbmc timeout; do
  command -v "$tool" > /dev/null || fail "$tool not on PATH"
done

work=$(mktemp -d "${TMPDIR:-/tmp}/counter_read.XXXXXX") || fail "no temporary folder"
trap 'rm -rf "$work"' EXIT
cd "$work"

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# Every task has its own folder, because sby keeps one status database per
# folder and two runs sharing it can fail on its lock.
tasks=(sequencer counters interval)
for task in "${tasks[@]}"; do
  mkdir "$task"
  cp "$here/counter_read.sby" "$here/counter_read_props.sv" "$task/"
  ln -s "$rtl" "$task/rtl"
done

# The two register tasks run at once, each on one thread
start=$(date +%s)
(cd sequencer && timeout -k 10 "$limit" sby -f counter_read.sby sequencer < /dev/null > ../sequencer.log 2>&1)
jobs=()
for task in counters interval; do
  (cd "$task" && timeout -k 10 "$limit" sby -f counter_read.sby "$task" < /dev/null > "../$task.log" 2>&1) &
  jobs+=($!)
done
for job in "${jobs[@]}"; do
  wait "$job"
done

verdict=PASS
for task in "${tasks[@]}"; do
  status=$(sed -n "s/.*\[counter_read_$task\] DONE (\([A-Z]*\).*/\1/p" "$task.log" | tail -n 1)
  printf '%-10s %-8s %s\n' "$task" "${status:-NONE}" \
    "$(grep -m 1 -o 'failed assertion.*' "$task.log" | sed 's/counter_read_props\._witness_\.check_flatten_//')"
  if [ "$status" != PASS ]; then
    verdict=FAIL
    grep -E 'ERROR|Assert failed|timeout|Status returned' "$task.log" | head -n 5
    trace=$(ls "$task"/counter_read_"$task"/engine_0/trace*.vcd 2>/dev/null | head -n 1)
    if [ -n "$trace" ]; then
      mkdir -p "${TMPDIR:-/tmp}/counter_read_traces"
      kept=$(mktemp "${TMPDIR:-/tmp}/counter_read_traces/$task.XXXXXX.vcd")
      cp "$trace" "$kept" && echo "counterexample: $kept"
    fi
  fi
done
echo "time: $(( $(date +%s) - start )) s"

if [ "$verdict" = PASS ]; then
  echo "COUNTER READ PASS"
  exit 0
fi
echo "COUNTER READ FAIL"
exit 1
