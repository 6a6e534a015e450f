#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_tables.py  Stage-slack and clone tables for the hand-off
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = "build/flow/results/asap7/sabang_rsd/base"
REPORTS = "build/flow/reports/asap7/sabang_rsd/base"

UNITS = {"reencoder": "Re-encoder", "recovery": "Recovery",
         "stage2.evu0": "EVU 0", "stage2.evu1": "EVU 1"}


def stop(reason):
    print(f"HANDOFF TABLES FAIL: {reason}")
    sys.exit(1)


def run(script, environment, log_path, timeout):
    command = ["openroad", "-no_init", "-no_splash", "-exit", os.path.join(ROOT, "checks", script)]
    with open(log_path, "w") as log:
        try:
            process = subprocess.run(command, env=dict(os.environ, **environment), stdout=log,
                                     stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            stop(f"{script} timed out after {timeout} s")
    return process.returncode, open(log_path).read()


# ----------------------------------------------------------------------------
# Stage slack, from checks/stage_balance.tcl
# ----------------------------------------------------------------------------
# Its exit status tells whether the spread meets the limit. Only a missing
# verdict line, or a group it could not time, stops these tables. The slack
# and the limit follow the core period, so each grade has its own table.
def stage_groups(arguments, grade):
    _, text = run("stage_balance.tcl", {"DATABASE": arguments.database, "SPEF": arguments.spef,
                                        "SABANG_GRADE": grade},
                  os.path.join(arguments.work, f"stage_balance_{grade}.log"), arguments.timeout)
    verdict = re.search(r"^STAGE BALANCE (PASS|FAIL): spread (-?[\d.]+) ps over (\d+) groups, (\S+) to (\S+) "
                        r"\(limit ([\d.]+) ps, (\d+)% of ([\d.]+) ps\)", text, re.M)
    if verdict is None:
        reason = re.search(r"^STAGE BALANCE FAIL: (.*)$", text, re.M)
        stop(f"stage balance at grade {grade} gave no spread: {reason.group(1) if reason else 'no verdict line'}")
    groups = []
    for unit, stage, endpoints, slack, result in re.findall(
            r"^(\S+):(\d+)\s+(\d+)\s+(-?[\d.]+|-)\s+(PASS|FAIL.*)$", text, re.M):
        if slack == "-":
            stop(f"stage group {unit}:{stage} has no slack at grade {grade} ({result})")
        groups.append({"unit": unit, "stage": int(stage), "endpoints": int(endpoints), "slack": float(slack)})
    if len(groups) != int(verdict.group(3)):
        stop(f"{len(groups)} group rows against {verdict.group(3)} in the verdict")
    return groups, {"result": verdict.group(1), "spread": float(verdict.group(2)),
                    "limit": float(verdict.group(6)), "period": float(verdict.group(8))}


def stage_table(grade, groups, verdict, source):
    least = min(group["slack"] for group in groups)
    header = ["Unit", "Stage", "Endpoints", "Worst slack (ps)", "Above least (ps)", f"Within {verdict['limit']:.1f} ps"]
    rows = []
    for group in sorted(groups, key=lambda group: (list(UNITS).index(group["unit"]) if group["unit"] in UNITS
                                                   else len(UNITS), group["unit"], group["stage"])):
        above = group["slack"] - least
        rows.append([UNITS.get(group["unit"], group["unit"]), f"_s{group['stage']}", str(group["endpoints"]),
                     f"{group['slack']:.1f}", f"{above:.1f}", "yes" if above <= verdict["limit"] else "no"])
    lines = simple_table(header, rows, right=(2, 3, 4))
    lines.append("")
    lines.append(f"Grade {grade}: spread {verdict['spread']:.1f} ps against {verdict['limit']:.1f} ps "
                 f"(15% of {verdict['period']:.1f} ps): {verdict['result']}. Source: {source}.")
    return lines


# ----------------------------------------------------------------------------
# Clones, from checks/clone_loads.tcl and the placed database
# ----------------------------------------------------------------------------
def clone_rows(arguments):
    status, text = run("clone_loads.tcl", {"DATABASE": arguments.database, "CLONE_LIST": arguments.clones},
                       os.path.join(arguments.work, "clone_loads.log"), arguments.timeout)
    verdict = re.search(r"^CLONE LOADS (PASS|FAIL): (\d+) clones in the database", text, re.M)
    if verdict is None:
        reason = re.search(r"^CLONE LOADS FAIL: (.*)$", text, re.M)
        stop(f"clone loads gave no verdict: {reason.group(1) if reason else 'no verdict line'}")
    loads = {}
    table = text.split("driver", 1)[1] if "\ndriver " in text else ""
    for name, direct, traced, _ in re.findall(r"^(\S+)\s+(\d+)\s+(\d+)\s+(PASS|FAIL)$", table, re.M):
        loads[name] = max(int(direct), int(traced))

    registers = {}
    for line in open(arguments.clones).read().splitlines()[1:]:
        fields = line.split()
        if len(fields) != 5:
            break
        registers.setdefault(fields[0], [])
        if fields[1] != "-":
            registers[fields[0]].append(fields[1])
    cloned = {register: clones for register, clones in registers.items() if clones}
    if not cloned:
        stop(f"no cloned register in {arguments.clones}")

    names = [name for register, clones in cloned.items() for name in [register] + clones]
    missing = [name for name in names if name not in loads]
    if missing:
        stop(f"clone loads gave no load for {len(missing)} drivers, first {missing[0]}")
    names_file = os.path.join(arguments.work, "clone_names.txt")
    places_file = os.path.join(arguments.work, "clone_places.txt")
    open(names_file, "w").write("\n".join(names) + "\n")
    status, text = run("handoff_tables.tcl", {"DATABASE": arguments.database, "NAMES": names_file,
                                              "OUTPUT": places_file},
                       os.path.join(arguments.work, "clone_places.log"), arguments.timeout)
    if status != 0 or not os.path.exists(places_file):
        stop("instance locations not read, see clone_places.log")
    places = {}
    for line in open(places_file):
        name, x, y, _ = line.split()
        places[name] = (float(x), float(y))
    return cloned, loads, places, verdict.group(1)


def readable(name):
    return re.sub(r"\$_[A-Za-z0-9_]*$", "", name).replace("\\", "")


def clone_table(cloned, loads, places, result, source):
    header = ["Register", "Copy", "Loads", "x (um)", "y (um)"]
    rows = []
    for register in sorted(cloned, key=lambda name: [int(part) if part.isdigit() else part
                                                     for part in re.split(r"(\d+)", readable(name))]):
        copies = [("original", register)] + [(re.sub(r".*_(clone\d+)$", r"\1", clone), clone)
                                             for clone in cloned[register]]
        rows.append([[readable(register)], [copy for copy, _ in copies],
                     [str(loads[name]) for _, name in copies],
                     [f"{places[name][0]:.2f}" for _, name in copies],
                     [f"{places[name][1]:.2f}" for _, name in copies]])
    lines = grid_table(header, rows)
    clones = sum(len(copies) for copies in cloned.values())
    most = max(loads[name] for register, copies in cloned.items() for name in [register] + copies)
    lines.append("")
    lines.append(f"{len(cloned)} registers with {clones} clones, at most {most} loads on a copy "
                 f"(limit 24): {result}. Source: {source}.")
    return lines


# ----------------------------------------------------------------------------
# reStructuredText tables
# ----------------------------------------------------------------------------
def simple_table(header, rows, right=()):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).rjust(width) if column in right else str(cell).ljust(width)
                         for column, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def grid_table(header, rows):
    cells = [[[text] for text in header]] + [[[f"| {text}" for text in cell] for cell in row] for row in rows]
    widths = [max(len(text) for row in cells for text in row[column]) for column in range(len(header))]

    def rule(mark):
        return "+" + "+".join(mark * (width + 2) for width in widths) + "+"

    lines = [rule("-")]
    for index, row in enumerate(cells):
        height = max(len(cell) for cell in row)
        for number in range(height):
            lines.append("| " + " | ".join((cell[number] if number < len(cell) else "").ljust(width)
                                           for cell, width in zip(row, widths)) + " |")
        lines.append(rule("=" if index == 0 else "-"))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Stage-slack and clone tables of the final database")
    parser.add_argument("--database", default=f"{RESULTS}/6_final.odb")
    parser.add_argument("--spef", default=f"{RESULTS}/6_final.spef")
    parser.add_argument("--clones", default=f"{REPORTS}/clones.rpt")
    parser.add_argument("--grades", nargs="+", default=["1066", "1200"], help="speed grades of constraints/grade.tcl")
    parser.add_argument("--work", default="build/checks/handoff_tables")
    parser.add_argument("--source", default="final database", help="run named under each table")
    parser.add_argument("--output", help="reStructuredText file for the tables")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    for name in ("database", "spef", "clones", "work"):
        setattr(arguments, name, os.path.abspath(getattr(arguments, name)))
    for path in (arguments.database, arguments.spef, arguments.clones):
        if not os.path.isfile(path):
            stop(f"no file {path}")
    os.makedirs(arguments.work, exist_ok=True)

    lines = []
    counts = []
    for grade in arguments.grades:
        groups, verdict = stage_groups(arguments, grade)
        lines += [f".. stage slack after route, grade {grade}", "",
                  *stage_table(grade, groups, verdict, arguments.source), ""]
        counts.append(f"{len(groups)} stage groups at grade {grade} ({verdict['result']})")
    cloned, loads, places, result = clone_rows(arguments)
    lines += [".. register clones", "", *clone_table(cloned, loads, places, result, arguments.source)]
    text = "\n".join(lines) + "\n"
    if arguments.output:
        open(arguments.output, "w").write(text)
    print(text)
    print(f"HANDOFF TABLES: {', '.join(counts)}, {len(cloned)} cloned registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
