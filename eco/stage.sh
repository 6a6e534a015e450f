#!/bin/bash
# ----------------------------------------------------------------------------
# stage.sh  ECO 1 stage on a copy of the release 1.1 final database
# ----------------------------------------------------------------------------
# Run by make eco1 in the results folder's flow, with
#   ECO1_ORFS     the flow's make command for the ECO's work folder
#   ECO1_RESULTS  its results folder, holding 6_0_start.odb and the SDCs
#   ECO1_LOGS     its logs folder
#   TECH_LEF      the technology LEF
#
# counter_read.tcl places the change and lists its touched nets. Each route
# pass holds every other net as it is (def_nets.py hold), routes the listed
# nets (route_touched.tcl), splices them back (def_nets.py splice,
# def_to_db.tcl) and runs the router's checker around every net rerouted so
# far (route_check.tcl). The nets of a marker that the pass routed go through
# one more pass, with a guard on the held nets' shapes at the marker, at most
# six passes in all. repair.tcl then times the result; a repair with buffers
# lists its nets for a second round of passes.
set -euo pipefail

: "${ECO1_ORFS:?}" "${ECO1_RESULTS:?}" "${ECO1_LOGS:?}" "${TECH_LEF:?}"
eco=$(cd "$(dirname "$0")" && pwd)
results=$ECO1_RESULTS
passes=6

step() {  # step SCRIPT LOG_SUFFIX [VAR=VALUE ...]
  local script=$1 suffix=$2
  shift 2
  env ECO1_DIR="$eco" "$@" $ECO1_ORFS run RUN_SCRIPT="$eco/$script.tcl" RUN_LOG_NAME_STEM="6_0_$script$suffix"
}

# The timer of the repair session has stopped with a segmentation fault in
# its arrival update, once at 12 threads and once at one thread on a
# database that another session at one thread had timed. Such a session is
# started again, three times at most; any other failure stops the stage.
repair() {  # repair ROUND
  local attempt log
  for attempt in 1 2 3; do
    log="$ECO1_LOGS/6_0_repair_$1_$attempt.log"
    if step repair "_$1_$attempt"; then
      return 0
    fi
    if ! grep -q "^Signal 11 received" "$log"; then
      return 1
    fi
    echo "eco1: repair session $attempt of round $1 stopped with a segmentation fault ($log)"
  done
  return 1
}

step counter_read ""
: > "$results/6_0_rerouted.txt"
for round in 1 2; do
  cp "$results/6_0_placed.def" "$results/6_0_base.def"
  cp "$results/6_0_touched.txt" "$results/6_0_route_set.txt"
  cat "$results/6_0_touched.txt" >> "$results/6_0_rerouted.txt"
  : > "$results/6_0_guards.txt"
  for pass in $(seq 1 $passes); do
    python3 "$eco/def_nets.py" hold "$results/6_0_base.def" "$results/6_0_route_set.txt" \
      "$TECH_LEF" "$results/6_0_scratch.def" "$results/6_0_guards.txt"
    step route_touched "_${round}_$pass"
    python3 "$eco/def_nets.py" splice "$results/6_0_base.def" "$results/6_0_scratch_routed.def" \
      "$results/6_0_route_set.txt" "$results/6_0_routed.def"
    step def_to_db "_${round}_$pass"
    box=$(python3 "$eco/def_nets.py" box "$results/6_0_routed.def" "$results/6_0_rerouted.txt" 1)
    step route_check "_${round}_$pass" ECO1_PASS="${round}_$pass" ECO1_CHECK_BOX="$box"
    if [ ! -s "$results/6_0_conflicts.txt" ]; then
      echo "eco1: round $round, pass $pass: the router's checker counts no marker on a rerouted net"
      break
    fi
    if [ "$pass" -eq "$passes" ]; then
      echo "eco1: round $round: markers left on rerouted nets after $passes passes (6_0_conflicts.txt)"
      break
    fi
    cp "$results/6_0_conflicts.txt" "$results/6_0_route_set.txt"
    echo >> "$results/6_0_rerouted.txt"
    cat "$results/6_0_conflicts.txt" >> "$results/6_0_rerouted.txt"
    cp "$results/6_0_routed.def" "$results/6_0_base.def"
  done
  repair "$round"
  if [ -f "$results/6_1_fill.odb" ]; then
    break
  fi
done
test -f "$results/6_1_fill.odb"
echo "eco1: $(sort -u "$results/6_0_rerouted.txt" | grep -c .) nets rerouted in all"
