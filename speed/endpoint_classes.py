#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# endpoint_classes.py  Sign-off slack by endpoint class
# ----------------------------------------------------------------------------

import argparse
import math
import pathlib
import re
import sys

# Setup at the slow corner, hold at the fast corner
CHECKS = (
    ("func", "SS", "max", "setup"),
    ("shift", "SS", "max", "setup"),
    ("func", "FF", "min", "hold"),
    ("shift", "FF", "min", "hold"),
)
NEAR_PS = 30.0
PORT_PREFIXES = ("in_", "out_", "reg_", "scan_")

# Table rows, in print order
CLASSES = (
    ("sram", "SRAM enables and pins"),
    ("stage_gates", "Stage clock-gate enables"),
    ("broadcast", "Discrepancy broadcast"),
    ("gf_arrays", "GF arrays"),
    ("recovery", "Recovery stages"),
    ("input", "Input stage"),
    ("reencoder", "Re-encoder"),
    ("ports", "Ports"),
    ("crossings", "Crossings"),
    ("multicycle", "Multicycle"),
    ("scan_links", "Scan chain links"),
    ("other", "Other"),
)

SRAM_GATE = re.compile(
    r"^(codeword_buffers\.g_buffer\[\d+\]\.sram|reencoded_values|stage2\.evu[01]\.memory)"
    r"\.clock_gate\.gate/ENA$")
STAGE_GATE = re.compile(r"^(s[123]_gate|input_stage\.(symbol|bank)_gate)\.[^/]+/ENA$")
BROADCAST = re.compile(
    r"^(stage2\.interpolator[12]\.(select_q|disc_keep_q|disc_other_q|xp_q)"
    r"|stage2\.evu[01]\.(balance_q|next_job_q|read_job_q))(\[\d+\])*(_clone\d+|\$_\w+)?/")
GF_ARRAY = re.compile(
    r"^(stage2\.interpolator[12]\.(lane_slice\[\d+\]\.column[01]_q|evaluator\.|pe_d[01]\[)"
    r"|input_stage\.(synd_q|bank_synd)\["
    r"|recovery\.(chien_q|numerator_q|syndrome_q)\[)")
UNIT_CLASSES = (("recovery.", "recovery"), ("input_stage.", "input"), ("reencoder.", "reencoder"))


def fail(message):
    print(f"ENDPOINT CLASSES ERROR: {message}")
    sys.exit(1)


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


# ----------------------------------------------------------------------------
# Sign-off's timing facts
# ----------------------------------------------------------------------------
def read_facts(path, side):
    if not path.is_file():
        fail(f"{path} is missing")
    slacks = {}
    clocks = {}
    ports = set()
    macro_pins = set()
    worst = None
    ended = False
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"
            if ended:
                fail(f"{where}: a line after the end line")
            line = line.rstrip("\n")
            fields = line.split("\t")
            kind = fields[0]
            if not re.fullmatch(r"[a-z_]+", kind):
                fail(f"{where}: no record kind in '{line[:80]}'")
            if kind == "end":
                ended = True
            elif kind == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                    fail(f"{where}: slack line not understood: '{line[:120]}'")
                try:
                    slack = float(fields[4])
                except ValueError:
                    fail(f"{where}: slack '{fields[4]}' is not a number")
                if not math.isfinite(slack) or not fields[5] or not fields[6]:
                    fail(f"{where}: slack line not understood: '{line[:120]}'")
                if fields[1] != side:
                    continue
                endpoint, startpoint = fields[5], fields[6]
                if endpoint not in slacks or slack < slacks[endpoint][0]:
                    slacks[endpoint] = (slack, startpoint, fields[2])
            elif kind == "sink":
                if len(fields) != 4 or not fields[1] or not fields[2]:
                    fail(f"{where}: sink line not understood: '{line[:120]}'")
                clocks.setdefault(instance_of(fields[2]), set()).add(fields[1])
            elif kind == "port":
                if len(fields) < 3 or not fields[1]:
                    fail(f"{where}: port line not understood: '{line[:120]}'")
                ports.add(fields[1])
            elif kind == "macro_pin":
                if len(fields) != 2 or "/" not in fields[1]:
                    fail(f"{where}: macro pin line not understood: '{line[:120]}'")
                macro_pins.add(fields[1])
            elif kind == "worst":
                if len(fields) != 3 or fields[1] not in ("max", "min"):
                    fail(f"{where}: worst line not understood: '{line[:120]}'")
                if fields[1] == side:
                    try:
                        worst = float(fields[2])
                    except ValueError:
                        fail(f"{where}: worst slack '{fields[2]}' is not a number")
    if not ended:
        fail(f"{path} has no end line, so it is cut short")
    if not slacks:
        fail(f"{path} holds no {side} slack")
    if worst is None:
        fail(f"{path} gives no worst {side} slack")
    least = min(slack for slack, _, _ in slacks.values())
    if abs(least - worst) > 1e-6:
        fail(f"{path}: worst {side} slack {worst} ns, but its endpoints' least is {least} ns")
    if not clocks:
        fail(f"{path} names no clock sink")
    return slacks, clocks, ports, macro_pins


# ----------------------------------------------------------------------------
# Multicycle paths of the constraints as the timer held them
# ----------------------------------------------------------------------------
def bracket_end(text, start):
    depth = 0
    position = start
    while position < len(text):
        character = text[position]
        if character == "{":
            braces = 1
            while braces and position + 1 < len(text):
                position += 1
                braces += {"{": 1, "}": -1}.get(text[position], 0)
        elif character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
            if depth == 0:
                return position
        position += 1
    return -1


# OpenSTA patterns know * and ? only; brackets are bus subscripts.
def glob_regex(pattern):
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + "$")


def read_multicycles(path):
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text().replace("\\\n", " ")
    commands = []
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] != "set_multicycle_path":
            continue
        if re.search(r"-(rise_|fall_)?through\b", line):
            fail(f"{path}: a multicycle path through pins cannot be matched by name: '{line[:160]}'")
        sides = [side for flag, side in (("-setup", "max"), ("-hold", "min")) if re.search(flag + r"\b", line)]
        command = {"sides": sides or ["max", "min"], "from": [], "to": []}
        for option in re.finditer(r"-(?:rise_|fall_)?(from|to)\s+\[", line):
            start = option.end() - 1
            end = bracket_end(line, start)
            if end < 0:
                fail(f"{path}: unbalanced brackets after -{option.group(1)}: '{line[:160]}'")
            for kind, names in re.findall(r"\[get_(pins|cells|ports|clocks)\s+(\{[^{}]*\}|[^\s\]]+)",
                                          line[start:end + 1]):
                for name in names.strip("{}").split():
                    command[option.group(1)].append((kind, glob_regex(name.replace("\\", ""))))
        if not command["from"] and not command["to"]:
            fail(f"{path}: a multicycle path without objects after -from or -to: '{line[:160]}'")
        commands.append(command)
    return commands


def matches(objects, pin, clocks, ports):
    for kind, pattern in objects:
        if kind == "pins" and pattern.match(pin):
            return True
        if kind == "cells" and pattern.match(instance_of(pin)):
            return True
        if kind == "ports" and pin in ports and pattern.match(pin):
            return True
        if kind == "clocks" and any(pattern.match(clock) for clock in clocks):
            return True
    return False


def multicycle(commands, side, endpoint, startpoint, end_clocks, start_clocks, ports):
    for command in commands:
        if side not in command["sides"]:
            continue
        if command["to"] and not matches(command["to"], endpoint, end_clocks, ports):
            continue
        if command["from"] and not matches(command["from"], startpoint, start_clocks, ports):
            continue
        return True
    return False


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
def classify(endpoint, startpoint, side, facts, commands):
    _, clocks, ports, macro_pins = facts
    end_clocks = clocks.get(instance_of(endpoint), set())
    start_clocks = clocks.get(instance_of(startpoint), set())
    if multicycle(commands, side, endpoint, startpoint, end_clocks, start_clocks, ports):
        return "multicycle"
    for pin in (endpoint, startpoint):
        if pin in ports and pin.startswith(PORT_PREFIXES):
            return "ports"
    if end_clocks and start_clocks and not end_clocks & start_clocks:
        return "crossings"
    if endpoint.endswith("/SI"):
        return "scan_links"
    if endpoint in macro_pins or SRAM_GATE.match(endpoint):
        return "sram"
    if STAGE_GATE.match(endpoint):
        return "stage_gates"
    if BROADCAST.match(endpoint) or BROADCAST.match(startpoint):
        return "broadcast"
    if GF_ARRAY.match(endpoint):
        return "gf_arrays"
    for prefix, name in UNIT_CLASSES:
        if endpoint.startswith(prefix):
            return name
    return "other"


def table(title, rows, total):
    print(title)
    print(f"  {'class':<28}{'endpoints':>10}{'violating':>11}{'WNS ps':>10}{'TNS ps':>11}"
          f"{'0 to 30 ps':>12}")
    for label, row in rows + [("Total", total)]:
        wns = f"{row['wns']:+.1f}" if row["count"] else "-"
        print(f"  {label:<28}{row['count']:>10}{row['violating']:>11}{wns:>10}{row['tns']:>11.1f}"
              f"{row['near']:>12}")
    print()


def main():
    parser = argparse.ArgumentParser(description="Sign-off slack by endpoint class")
    parser.add_argument("signoff", help="sign-off output folder holding timing/MODE/CORNER")
    args = parser.parse_args()
    root = pathlib.Path(args.signoff)

    for mode, corner, side, check in CHECKS:
        folder = root / "timing" / mode / corner
        if not folder.is_dir():
            fail(f"{folder} is absent")
        facts = read_facts(folder / "sta.tsv", side)
        commands = read_multicycles(folder / "effective.sdc")
        slacks = facts[0]

        rows = {key: {"count": 0, "violating": 0, "wns": math.inf, "tns": 0.0, "near": 0}
                for key, _ in CLASSES}
        total = {"count": 0, "violating": 0, "wns": math.inf, "tns": 0.0, "near": 0}
        for endpoint, (slack_ns, startpoint, _) in slacks.items():
            slack = slack_ns * 1000.0
            for row in (rows[classify(endpoint, startpoint, side, facts, commands)], total):
                row["count"] += 1
                row["wns"] = min(row["wns"], slack)
                if slack < 0:
                    row["violating"] += 1
                    row["tns"] += slack
                elif slack < NEAR_PS:
                    row["near"] += 1

        if sum(row["count"] for row in rows.values()) != len(slacks):
            fail(f"{folder}: the classes do not add up to the endpoints")
        title = (f"{mode} {corner} {check}: {folder / 'sta.tsv'}, {len(slacks)} endpoints, "
                 f"{len(commands)} set_multicycle_path in effective.sdc")
        table(title, [(label, rows[key]) for key, label in CLASSES], total)


if __name__ == "__main__":
    main()
