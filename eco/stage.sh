#!/bin/bash
# ----------------------------------------------------------------------------
# stage.sh  ECO stage on a copy of a routed final database
# ----------------------------------------------------------------------------
# The stage for a change made on a routed database, run in the results
# folder's flow with
#   ECO_CHANGE   the change script: it reads 6_0_start.odb, makes the netlist
#                change, places it and writes 6_0_placed.odb and
#                6_0_placed.def with the list of touched nets in
#                6_0_touched.txt (release 1.2's eco/counter_read.tcl, at
#                65370a6, is an example)
#   ECO_ORFS     the flow's make command for the ECO's work folder
#   ECO_RESULTS  its results folder, holding 6_0_start.odb and the SDCs
#   ECO_LOGS     its logs folder
#   TECH_LEF     the technology LEF
#   ECO_METAL_ONLY  1 for a change on spare cells that keeps every cell; the
#                change script then also writes the start's DEF
#                (6_0_start.def), and the repair session only times
#   ECO_TOP_LAYER   the highest layer that the route may use
#
# Each route pass holds every other net as it is (def_nets.py hold), routes
# the listed nets (route_touched.tcl), splices them back (def_nets.py splice,
# def_to_db.tcl) and runs the router's checker around every net rerouted so
# far (route_check.tcl). The nets of a marker that the pass routed go through
# one more pass, with a guard on the held nets' shapes at the marker, at most
# six passes in all. repair.tcl then times the result; a repair with buffers
# lists its nets for a second round of passes.
set -euo pipefail

: "${ECO_CHANGE:?}" "${ECO_ORFS:?}" "${ECO_RESULTS:?}" "${ECO_LOGS:?}" "${TECH_LEF:?}"
eco=$(cd "$(dirname "$0")" && pwd)
results=$ECO_RESULTS
passes=6

step() {  # step SCRIPT LOG_SUFFIX [VAR=VALUE ...], SCRIPT in eco/ or a path
  local script=$1 suffix=$2 path
  shift 2
  path=$eco/$script.tcl
  [ -f "$path" ] || path=$(cd "$(dirname "$script")" && pwd)/$(basename "$script")
  env ECO_DIR="$eco" "$@" $ECO_ORFS run RUN_SCRIPT="$path" RUN_LOG_NAME_STEM="6_0_$(basename "$script" .tcl)$suffix"
}

# The timer of the repair session has stopped with a segmentation fault in
# its arrival update, once at 12 threads and once at one thread on a
# database that another session at one thread had timed. Such a session is
# started again, three times at most; any other failure stops the stage.
repair() {  # repair ROUND
  local attempt log
  for attempt in 1 2 3; do
    log="$ECO_LOGS/6_0_repair_$1_$attempt.log"
    if step repair "_$1_$attempt"; then
      return 0
    fi
    if ! grep -q "^Signal 11 received" "$log"; then
      return 1
    fi
    echo "eco: repair session $attempt of round $1 stopped with a segmentation fault ($log)"
  done
  return 1
}

metal_only=${ECO_METAL_ONLY:-0}

step "$ECO_CHANGE" ""
if [ "$metal_only" = 1 ]; then
  echo "eco: layers of the touched nets' present wires, with their net counts"
  python3 "$eco/def_nets.py" layers "$results/6_0_start.def" "$results/6_0_touched.txt" "$TECH_LEF"
fi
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
    step route_check "_${round}_$pass" ECO_PASS="${round}_$pass" ECO_CHECK_BOX="$box"
    if [ ! -s "$results/6_0_conflicts.txt" ]; then
      echo "eco: round $round, pass $pass: the router's checker counts no marker on a rerouted net"
      break
    fi
    if [ "$pass" -eq "$passes" ]; then
      echo "eco: round $round: markers left on rerouted nets after $passes passes (6_0_conflicts.txt)"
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
echo "eco: $(tr -d '\\' < "$results/6_0_rerouted.txt" | sort -u | grep -c .) nets rerouted in all"
if [ "$metal_only" = 1 ]; then
  echo "eco: layers of the rerouted nets' new wires, with their net counts"
  python3 "$eco/def_nets.py" layers "$results/6_0_routed.def" "$results/6_0_rerouted.txt" "$TECH_LEF"
fi
