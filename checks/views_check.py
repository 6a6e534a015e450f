#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_check.py  Hand-off views against the layout and speed grades
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import gzip
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = "build/flow/results/asap7/sabang_rsd/base"
LOGS = "build/flow/logs/asap7/sabang_rsd/base"

# Pin plan of flow/scripts/pins.tcl: name, edge, layer, clock, budget and
# the group that the tables give. A budget is (kind, size), with the kind
# input, output or hold, and the size the grade's core_in or core_out or a
# share of the clock period.
PLAN = [
    (r"clk_core",                                 "south", "M5", None,       None,                   None),
    (r"clk_reg",                                  "south", "M5", None,       None,                   None),
    (r"in_.*",                                    "west",  "M4", "clk_core", ("input", "core_in"),   "in_*"),
    (r"out_.*",                                   "east",  "M4", "clk_core", ("output", "core_out"), "out_*"),
    (r"reg_(req|write|addr\[\d+\]|wdata\[\d+\])", "south", "M5", "clk_reg",  ("input", 0.45),        "reg_* in"),
    (r"reg_(ack|rdata\[\d+\])",                   "south", "M5", "clk_reg",  ("output", 0.45),       "reg_* out"),
    (r"scan_in\[[0-6]\]",                         "south", "M5", "clk_core", ("input", "core_in"),   "scan_in"),
    (r"scan_out\[[0-6]\]",                        "south", "M5", "clk_core", ("output", "core_in"),  "scan_out"),
    (r"scan_in\[7\]",                             "south", "M5", "clk_reg",  ("input", 0.40),        "scan_in[7]"),
    (r"scan_out\[7\]",                            "south", "M5", "clk_reg",  ("output", 0.40),       "scan_out[7]"),
    (r"scan_en",                                  "south", "M5", "clk_core", ("hold", "core_in"),    "scan_en"),
    (r"rst_.*",                                   "south", "M5", None,       None,                   None),
]

# The flow's constraints, which the models are written from, cut the setup
# of scan_en, so only its hold is held to the budget here. Its setup, and its
# hold at the clk_reg enables of chain 7, are judged in shift mode.

# Speed grades: the base grade's constraints keep the names of earlier
# releases, and the others carry the grade in their names.
BASE_GRADE = "1066"
MODES = ("func", "shift")
SHIFT_PERIOD = 10000.0
REG_PERIOD = 5000.0
SDC_COMMANDS = {"current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock",
                "set_clock_latency", "set_input_delay", "set_output_delay", "set_max_delay",
                "set_min_delay", "set_false_path", "set_multicycle_path", "set_case_analysis",
                "set_load", "set_driving_cell", "set_input_transition", "set_timing_derate"}

# Specification: uncertainty, keep-out, supply layers, pin loads of the SDC
SETUP_UNCERTAINTY = 28.0
HOLD_UNCERTAINTY = 8.0
KEEPOUT_UM = 25.0
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")
SUPPLY_LAYERS = ("M8", "M9")
LOADS_FF = {"out_*": 10.0, "reg_*": 5.0, "scan_out*": 5.0}

# The model and the scratch session time the same database with the same
# tool, so they differ only by table interpolation and rounding.
TOLERANCE_PS = 2.0

failures = []


def item(ok, name, detail=""):
    print(f"{'PASS' if ok else 'FAIL'}  {name:<46} {detail}")
    if not ok:
        failures.append(name)


def stop(reason):
    print(f"VIEWS CHECK FAIL: {reason}")
    sys.exit(1)


def plan_of(port):
    for entry in PLAN:
        if re.fullmatch(entry[0], port):
            return entry
    return None


def sdc_name(grade, mode):
    return f"sabang_rsd_{mode}.sdc" if grade == BASE_GRADE else f"sabang_rsd_{grade}_{mode}.sdc"


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef(path):
    macro = {"size": None, "pins": {}, "obs": []}
    pin = None
    layer = None
    section = None
    for raw in open(path):
        words = raw.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"use": "SIGNAL", "direction": None, "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "USE" and section == "pin":
            pin["use"] = words[1]
        elif key == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            box = tuple(float(value) for value in words[-4:])
            if section == "pin":
                pin["shapes"].append((layer, box))
            elif section == "obs":
                macro["obs"].append((layer, box))
        elif key == "END" and len(words) > 1 and section == "pin" and words[1] in macro["pins"]:
            section = None
    if macro["size"] is None or not macro["pins"]:
        stop(f"{path} holds no macro with pins")
    return macro


def overlaps(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def pin_edge(box, width, height):
    edges = []
    if abs(box[0]) < 1e-6:
        edges.append("west")
    if abs(box[2] - width) < 1e-6:
        edges.append("east")
    if abs(box[1]) < 1e-6:
        edges.append("south")
    if abs(box[3] - height) < 1e-6:
        edges.append("north")
    return edges


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+')


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group():
        nonlocal position
        entries = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";" and tokens[position + 1] not in (":", "("):
                    value.append(tokens[position])
                    position += 1
                if tokens[position] == ";":
                    position += 1
                entries.append((name, " ".join(value).strip('"'), None))
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    body = group()
                    position += 1
                    entries.append((name, arguments, body))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    entries.append((name, arguments, None))
            else:
                raise ValueError(f"unexpected '{tokens[position]}' after '{name}'")
        return entries

    try:
        top = group()
    except (IndexError, ValueError) as error:
        stop(f"{path} not parsed: {error}")
    return top


def children(entries, name):
    return [entry for entry in entries if entry[0] == name and entry[2] is not None]


def attribute(entries, name):
    for entry in entries:
        if entry[0] == name and entry[2] is None:
            return entry[1]
    return None


def numbers(arguments):
    return [float(value) for value in ",".join(arguments).replace(" ", "").split(",") if value]


def read_model(path):
    library = children(parse_liberty(path), "library")
    if len(library) != 1:
        stop(f"{path} holds no library group")
    library = library[0][2]
    cells = children(library, "cell")
    if len(cells) != 1:
        stop(f"{path} holds {len(cells)} cells, not one")
    model = {"voltage": attribute(library, "nom_voltage"),
             "temperature": attribute(library, "nom_temperature"),
             "time_unit": attribute(library, "time_unit"),
             "voltage_map": {entry[1][0]: entry[1][1] for entry in library
                             if entry[0] == "voltage_map" and entry[2] is None and len(entry[1]) == 2},
             "cell": cells[0][1][0], "area": attribute(cells[0][2], "area"), "pins": {},
             "pg_pins": {arguments[0]: {"pg_type": attribute(body, "pg_type"),
                                        "voltage_name": attribute(body, "voltage_name")}
                         for _, arguments, body in children(cells[0][2], "pg_pin")}}

    def collect(entries):
        for name, arguments, body in entries:
            if name == "pin":
                arcs = []
                for _, _, timing in children(body, "timing"):
                    arc = {"related": attribute(timing, "related_pin"),
                           "type": attribute(timing, "timing_type"), "tables": {}}
                    for table_name, _, table in timing:
                        if table is None:
                            continue
                        index = [numbers(entry[1]) for entry in table if entry[0] == "index_1"]
                        values = [numbers(entry[1]) for entry in table if entry[0] == "values"]
                        arc["tables"][table_name] = (index[0] if index else None, values[0])
                    arcs.append(arc)
                model["pins"][arguments[0]] = {"direction": attribute(body, "direction"), "arcs": arcs}
            elif name == "bus":
                collect(body)

    collect(cells[0][2])
    return model


def at_load(table, load):
    index, values = table
    if index is None:
        return values[0]
    for low in range(len(index) - 1):
        if index[low] <= load <= index[low + 1] or low == len(index) - 2:
            share = (load - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])
    return values[0]


def arcs_of(model, port, kind):
    pin = model["pins"].get(port)
    return [] if pin is None else [arc for arc in pin["arcs"] if arc["type"] == kind]


# ----------------------------------------------------------------------------
# Scratch timing sessions
# ----------------------------------------------------------------------------
# One session for each grade and corner, two at a time
def run_sessions(arguments, ports):
    os.makedirs(arguments.work, exist_ok=True)
    port_file = os.path.join(arguments.work, "ports.txt")
    with open(port_file, "w") as handle:
        for port, clock in ports:
            handle.write(f"{port} {clock}\n")
    waiting = [(grade, corner) for grade in arguments.grades for corner in arguments.corners]
    running = []
    sessions = {}
    while waiting or running:
        while waiting and len(running) < 2:
            grade, corner = waiting.pop(0)
            folder = os.path.join(arguments.work, f"{grade}_{corner}")
            os.makedirs(folder, exist_ok=True)
            output = os.path.join(folder, "session.txt")
            if os.path.exists(output):
                os.remove(output)
            environment = dict(os.environ, DATABASE=arguments.database, SPEF=arguments.spef, CORNER=corner,
                               SABANG_GRADE=grade, PORTS=port_file, OUTPUT=output)
            log = open(os.path.join(folder, "session.log"), "w")
            process = subprocess.Popen(["openroad", "-no_init", "-no_splash", "-exit",
                                        os.path.join(ROOT, "checks", "views_check.tcl")],
                                       env=environment, stdout=log, stderr=subprocess.STDOUT)
            running.append((grade, corner, process, output, log))
        grade, corner, process, output, log = running.pop(0)
        try:
            status = process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            stop(f"grade {grade} {corner} session timed out after {arguments.timeout} s")
        log.close()
        if status != 0 or not os.path.exists(output):
            stop(f"grade {grade} {corner} session failed (exit {status}), see {log.name}")
        sessions[(grade, corner)] = read_session(output)
    return sessions


def read_session(path):
    session = {"clocks": {}, "ports": {}}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "clock":
            session["clocks"][words[1]] = {"period": float(words[2]), "mean": float(words[3])}
        elif words[0] == "grade":
            session["grade"] = {"name": words[1], "period": float(words[2]),
                                "core_in": float(words[3]), "core_out": float(words[4])}
        elif words[0] == "port":
            figures = [None if value == "-" else float(value) for value in words[4:12]]
            if len(figures) != 8:
                stop(f"{path}: port line '{line.strip()}' has not eight figures")
            session["ports"][words[1]] = {"clock": words[2], "direction": words[3],
                                          "derated": figures[:4], "nominal": figures[4:]}
        elif words[0] == "signals":
            session["signals"] = set(words[1:])
        elif words[0] in ("die", "core"):
            session[words[0]] = tuple(float(value) for value in words[1:5])
    for key in ("die", "core", "signals", "grade"):
        if key not in session:
            stop(f"{path} has no {key} line")
    return session


# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------
def read_sdc(path):
    commands = []
    pending = ""
    for raw in open(path):
        line = raw.rstrip("\n")
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        line = (pending + line).strip()
        pending = ""
        if line and not line.startswith("#"):
            commands.append(line)
    return commands


def check_constraints(arguments, grade):
    """The four hand-off SDCs: plain SDC, the grade's period and the port budgets"""
    for mode in MODES:
        path = os.path.join(arguments.views, sdc_name(grade["name"], mode))
        commands = read_sdc(path)
        label = f"{grade['name']} {mode} SDC"

        foreign = sorted({command.split()[0] for command in commands} - SDC_COMMANDS)
        item(not foreign, f"{label} plain SDC commands only",
             f"{os.path.basename(path)}, {len(commands)} commands" + (f", also {', '.join(foreign)}" if foreign else ""))

        clocks = {}
        for command in commands:
            found = re.match(r"create_clock -name (\S+) -period ([\d.]+)", command)
            if found:
                clocks[found.group(1)] = float(found.group(2))
        wanted = {"clk_core": grade["period"], "clk_reg": REG_PERIOD} if mode == "func" else \
                 {"clk_core": SHIFT_PERIOD, "clk_reg": SHIFT_PERIOD}
        item(all(abs(clocks.get(name, -1.0) - period) < 1e-3 for name, period in wanted.items())
             and len(clocks) == len(wanted), f"{label} clock periods",
             ", ".join(f"{name} {period:.1f} ps" for name, period in sorted(clocks.items())) or "no create_clock")

        bounds = [float(command.split()[-1]) for command in commands if command.startswith("set_max_delay")]
        item(bounds and all(abs(bound - grade["period"]) < 1e-3 for bound in bounds),
             f"{label} max delays at the core period",
             f"{len(bounds)} bounds, {', '.join(sorted({f'{bound:.1f}' for bound in bounds}))} ps "
             f"against {grade['period']:.1f} ps")

        if mode != "func":
            continue
        delays = {}
        for command in commands:
            found = re.match(r"set_(input|output)_delay ([-\d.]+) .*-max .*\[get_ports \{([^}]+)\}\]$", command)
            if found:
                for port in found.group(3).split():
                    delays.setdefault(port, []).append(float(found.group(2)))
        wrong = []
        timed = 0
        for port in sorted(arguments.signals):
            plan = plan_of(port)
            if plan is None or plan[4] is None:
                continue
            timed += 1
            kind, size = plan[4]
            budget = grade[size] if isinstance(size, str) else size * REG_PERIOD
            if [round(value, 3) for value in delays.get(port, [])] != [round(budget, 3)]:
                wrong.append(f"{port}: {delays.get(port, 'none')} against {budget:.1f} ps")
        item(not wrong and timed > 0, f"{label} port budgets of the grade",
             f"{timed} ports, in_* {grade['core_in']:.0f} ps, out_* {grade['core_out']:.0f} ps")
        for entry in wrong[:8]:
            print(f"      {entry}")


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_lef(lef, session):
    die = session["die"]
    core = session["core"]
    width, height = lef["size"]
    item(abs(width - (die[2] - die[0])) < 1e-3 and abs(height - (die[3] - die[1])) < 1e-3,
         "LEF size equals the die", f"{width} x {height} um")

    signals = {name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    item(signals == session["signals"], "LEF signal pins equal the database ports",
         f"{len(signals)} pins, {len(session['signals'])} ports")

    keepout = (core[2] - KEEPOUT_UM, core[3] - KEEPOUT_UM, die[2], die[3])
    misplaced = []
    edges = {}
    for name in sorted(signals):
        plan = plan_of(name)
        shapes = lef["pins"][name]["shapes"]
        if plan is None or not shapes:
            misplaced.append(f"{name} (no plan or no shape)")
            continue
        for layer, box in shapes:
            sides = pin_edge(box, width, height)
            if sides != [plan[1]] or layer != plan[2]:
                misplaced.append(f"{name} {layer} {'/'.join(sides) or 'inside'}")
            elif plan[1] == "east" and box[3] > keepout[1]:
                misplaced.append(f"{name} east beside the keep-out")
            edges.setdefault((plan[1], layer), 0)
            edges[(plan[1], layer)] += 1
    summary = ", ".join(f"{count} {edge} {layer}" for (edge, layer), count in sorted(edges.items()))
    item(not misplaced, "pins on their planned edge and layer", summary)
    for entry in misplaced[:20]:
        print(f"      {entry}")

    clock = lef["pins"].get("clk_core", {"shapes": []})["shapes"]
    centre = (clock[0][1][0] + clock[0][1][2]) / 2 if clock else None
    item(centre is not None and abs(centre - width / 2) <= 0.5, "clk_core at the south centre",
         f"x {centre} um of {width / 2}")

    blocked = [(layer, box) for layer, box in lef["obs"] if layer in KEEPOUT_LAYERS and overlaps(box, keepout)]
    blocked += [(layer, box) for pin in lef["pins"].values() for layer, box in pin["shapes"]
                if layer in KEEPOUT_LAYERS and overlaps(box, keepout)]
    keepout_text = f"({keepout[0]:.2f}, {keepout[1]:.2f}) to ({keepout[2]:.2f}, {keepout[3]:.2f})"
    item(not blocked, "keep-out free of M1 to M4 obstructions", keepout_text)
    for layer, box in blocked[:8]:
        print(f"      {layer} {box}")

    for use, net in (("POWER", "VDD"), ("GROUND", "VSS")):
        shapes = [shape for pin in lef["pins"].values() if pin["use"] == use for shape in pin["shapes"]]
        layers = sorted({layer for layer, _ in shapes})
        item(shapes and all(layer in SUPPLY_LAYERS for layer in layers),
             f"{net} supply pins on M8 and M9 only", f"{len(shapes)} shapes on {', '.join(layers) or 'none'}")


def check_reference(lef, path):
    reference = read_lef(path)
    item(lef["size"] == reference["size"], "LEF size equals the reference abstract's",
         f"{lef['size'][0]} x {lef['size'][1]} um against {reference['size'][0]} x {reference['size'][1]} um")
    differing = sorted(name for name in set(lef["pins"]) | set(reference["pins"])
                       if name not in lef["pins"] or name not in reference["pins"]
                       or {key: lef["pins"][name][key] for key in ("use", "direction")}
                       != {key: reference["pins"][name][key] for key in ("use", "direction")}
                       or sorted(lef["pins"][name]["shapes"]) != sorted(reference["pins"][name]["shapes"]))
    item(not differing, "LEF pins equal the reference abstract's, pin for pin",
         f"{len(lef['pins']) - len([name for name in differing if name in lef['pins']])} of "
         f"{len(reference['pins'])} equal" + (f", first differing {differing[0]}" if differing else ""))


def check_model(label, model, session, figures, margins):
    grade = session["grade"]
    wrong = []
    unread = 0
    for port, measured in sorted(session["ports"].items()):
        plan = plan_of(port)
        clock = plan[3]
        kind, size = plan[4]
        period = session["clocks"][clock]["period"]
        mean = session["clocks"][clock]["mean"]
        budget = grade[size] if isinstance(size, str) else size * period
        derated = measured["derated"]
        nominal = measured["nominal"]
        if kind in ("input", "hold"):
            setup = arcs_of(model, port, "setup_rising")
            hold = arcs_of(model, port, "hold_rising")
            if derated[2] is None:
                unread += 1
                if setup or hold:
                    wrong.append(f"{port} unread, but {len(setup) + len(hold)} model arcs")
                continue
            others = [arc for arc in setup + hold if arc["related"] != clock]
            setup = [arc for arc in setup if arc["related"] == clock]
            hold = [arc for arc in hold if arc["related"] == clock]
            if kind == "hold":
                expected = len(setup) == 0 and derated[0] is None and len(hold) == 1
                others = [arc for arc in others if arc["type"] != "hold_rising"]
            else:
                expected = len(setup) == 1 and derated[0] is not None and len(hold) == 1
            if not expected or others:
                wrong.append(f"{port}: {len(setup)} setup and {len(hold)} hold arcs to {clock}, "
                             f"{len(others)} to other clocks")
                continue
            needed = (2, 3) if kind == "hold" else (0, 1, 2, 3)
            if any(slacks[index] is None for slacks in (derated, nominal) for index in needed):
                wrong.append(f"{port}: session slacks incomplete ({derated} with derates, {nominal} without)")
                continue
            built = {"hold rise": hold[0]["tables"]["rise_constraint"][1][0],
                     "hold fall": hold[0]["tables"]["fall_constraint"][1][0]}
            layout = {name: {"hold rise": -slacks[2], "hold fall": -slacks[3]}
                      for name, slacks in (("nominal", nominal), ("derated", derated))}
            if kind == "input":
                built.update({"setup rise": setup[0]["tables"]["rise_constraint"][1][0],
                              "setup fall": setup[0]["tables"]["fall_constraint"][1][0]})
                for name, slacks in (("nominal", nominal), ("derated", derated)):
                    layout[name].update({"setup rise": period - slacks[0], "setup fall": period - slacks[1]})

            def input_margins(values):
                found = {"hold margin": mean - HOLD_UNCERTAINTY - max(values["hold rise"], values["hold fall"])}
                if kind == "input":
                    found["setup margin"] = period - SETUP_UNCERTAINTY - budget - mean \
                        - max(values["setup rise"], values["setup fall"])
                return found
            found = {"model": input_margins(built), "derated": input_margins(layout["derated"])}
        else:
            delay = arcs_of(model, port, "rising_edge")
            if derated[0] is None:
                unread += 1
                if delay:
                    wrong.append(f"{port} undriven, but {len(delay)} model arcs")
                continue
            if len(delay) != 1 or delay[0]["related"] != clock:
                wrong.append(f"{port}: {len(delay)} clock-to-output arcs, not one from {clock}")
                continue
            if any(slacks[index] is None for slacks in (derated, nominal) for index in (0, 1)):
                wrong.append(f"{port}: session slacks incomplete ({derated} with derates, {nominal} without)")
                continue
            load = next(value for pattern, value in LOADS_FF.items() if fnmatch.fnmatchcase(port, pattern))
            built = {"delay rise": at_load(delay[0]["tables"]["cell_rise"], load),
                     "delay fall": at_load(delay[0]["tables"]["cell_fall"], load)}
            layout = {name: {"delay rise": period - slacks[0], "delay fall": period - slacks[1]}
                      for name, slacks in (("nominal", nominal), ("derated", derated))}

            def output_margins(values):
                return {"setup margin": period - SETUP_UNCERTAINTY - budget - (max(values.values()) - mean)}
            found = {"model": output_margins(built), "derated": output_margins(layout["derated"])}
        for figure in built:
            figures.append({"grade": grade["name"], "corner": label, "port": port, "figure": figure,
                            "model": built[figure], "nominal": layout["nominal"][figure],
                            "derated": layout["derated"][figure]})
        for figure in found["model"]:
            margins.append({"grade": grade["name"], "corner": label, "port": port, "figure": figure,
                            "budget": budget, "model": found["model"][figure], "derated": found["derated"][figure]})
    timed = len(session["ports"]) - unread
    item(not wrong, f"{label} {grade['name']} model arcs of the timed ports",
         f"{timed} ports timed, {unread} unread or undriven without an arc")
    for entry in wrong[:10]:
        print(f"      {entry}")


def report_figures(figures, margins, grades):
    if not figures:
        item(False, "model figures compared", "none")
        return
    worst = max(figures, key=lambda row: abs(row["model"] - row["nominal"]))
    off = [row for row in figures if abs(row["model"] - row["nominal"]) > TOLERANCE_PS]
    item(not off, f"model within {TOLERANCE_PS} ps of the layout without derates",
         f"{len(figures)} figures, largest difference {worst['model'] - worst['nominal']:+.1f} ps "
         f"({worst['grade']} {worst['corner']} {worst['port']} {worst['figure']})")
    for row in off[:10]:
        print(f"      {row['grade']} {row['corner']} {row['port']} {row['figure']}: model {row['model']:.1f}, "
              f"layout {row['nominal']:.1f}")

    for grade in grades:
        rows = [row for row in margins if row["grade"] == grade]
        for source, name in (("derated", "layout with 5% derates"), ("model", "model")):
            short = [row for row in rows if row[source] < 0]
            least = min(rows, key=lambda row: row[source], default=None)
            item(rows and not short, f"{grade} {name} within the port budgets",
                 f"{len(rows)} margins, least {least[source]:+.1f} ps ({least['corner']} {least['port']} "
                 f"{least['figure']})" if least else "no margins")
            for row in short[:10]:
                print(f"      {row['corner']} {row['port']} {row['figure']} {row[source]:+.1f} ps")

    # Worst port of each group: the largest requirement or delay, the least margin
    print("")
    print(f"{'grade':<5} {'corner':<6} {'group':<11} {'figure':<13} {'ports':>5} {'model':>8} {'nominal':>8} "
          f"{'derated':>8} {'|diff|':>7}  worst port")
    groups = {}
    for row in figures:
        groups.setdefault((row["grade"], row["corner"], plan_of(row["port"])[5], row["figure"]), []).append(row)
    for (grade, corner, group, figure), rows in sorted(groups.items()):
        worst = max(rows, key=lambda row: row["model"])
        largest = max(abs(row["model"] - row["nominal"]) for row in rows)
        print(f"{grade:<5} {corner:<6} {group:<11} {figure:<13} {len(rows):>5} {worst['model']:>8.1f} "
              f"{worst['nominal']:>8.1f} {worst['derated']:>8.1f} {largest:>7.1f}  {worst['port']}")
    print("")
    print(f"{'grade':<5} {'corner':<6} {'group':<11} {'margin':<13} {'budget':>7} {'model':>8} {'derated':>8}  least port")
    groups = {}
    for row in margins:
        groups.setdefault((row["grade"], row["corner"], plan_of(row["port"])[5], row["figure"]), []).append(row)
    for (grade, corner, group, figure), rows in sorted(groups.items()):
        least = min(rows, key=lambda row: row["derated"])
        print(f"{grade:<5} {corner:<6} {group:<11} {figure:<13} {least['budget']:>7.1f} "
              f"{min(row['model'] for row in rows):>8.1f} {least['derated']:>8.1f}  {least['port']}")
    print("")


def kit_voltages(arguments, corner):
    """Rail voltages of the standard-cell libraries that the corner's view read"""
    log = os.path.join(arguments.logs, f"views_{corner}.log")
    if not os.path.exists(log):
        return None, f"no {log}"
    voltages = {}
    libraries = re.findall(r"^read_liberty -corner \S+ (\S+)", open(log).read(), re.M)
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        try:
            with opener(library, "rt") as handle:
                for line in handle:
                    if re.match(r"\s*cell\s*\(", line):
                        break
                    found = re.match(r'\s*voltage_map\s*\(\s*"?(\w+)"?\s*,\s*([-+0-9.eE]+)\s*\)', line)
                    if found:
                        voltages.setdefault(found.group(1), set()).add(float(found.group(2)))
        except OSError as error:
            return None, f"{library} not read: {error}"
    if not voltages:
        return None, f"no voltage_map in the {len(libraries)} libraries of {log}"
    return voltages, f"{len(libraries)} libraries"


def check_supplies(corner, model, lef, arguments):
    label = "SS" if corner == "slow" else "FF"
    kinds = {"POWER": "primary_power", "GROUND": "primary_ground"}
    supplies = {name: kinds[pin["use"]] for name, pin in lef["pins"].items() if pin["use"] in kinds}
    if not supplies:
        item(False, f"{label} supply pins of the LEF", "none with USE POWER or GROUND")
        return

    as_signal = sorted(set(supplies) & set(model["pins"]))
    item(not as_signal, f"{label} no supply pin as a signal pin",
         f"signal pins {', '.join(as_signal)}" if as_signal else f"{len(supplies)} supply pins, none a signal pin")

    found = {name: pin["pg_type"] for name, pin in model["pg_pins"].items()}
    text = ", ".join(f"{name} {kind}" for name, kind in sorted(found.items())) or "no pg_pin"
    item(found == supplies, f"{label} pg_pin groups equal the LEF supply pins", text)

    kit, source = kit_voltages(arguments, corner)
    wrong = []
    for name, pin in sorted(model["pg_pins"].items()):
        rail = pin["voltage_name"]
        value = model["voltage_map"].get(rail)
        if value is None:
            wrong.append(f"{name} on {rail}, which has no voltage_map")
            continue
        value = float(value)
        if kit is None or rail not in kit or len(kit[rail]) != 1:
            wrong.append(f"{name}: kit voltage of {rail} not found ({source})")
        elif abs(value - next(iter(kit[rail]))) > 1e-6:
            wrong.append(f"{name} at {value} V, kit {next(iter(kit[rail]))} V")
        nominal = model["voltage"]
        if supplies.get(name) == "primary_power" and (nominal is None or abs(value - float(nominal)) > 1e-6):
            wrong.append(f"{name} at {value} V, nom_voltage {nominal}")
        if supplies.get(name) == "primary_ground" and value != 0.0:
            wrong.append(f"{name} at {value} V")
    maps = ", ".join(f"{name} {value} V" for name, value in sorted(model["voltage_map"].items()))
    item(bool(model["pg_pins"]) and not wrong, f"{label} voltage_map of the pg_pins as in the kit",
         f"{maps or 'no voltage_map'} ({source})")
    for entry in wrong[:8]:
        print(f"      {entry}")

    width, height = lef["size"]
    try:
        area = float(model["area"])
    except (TypeError, ValueError):
        area = None
    item(area is not None and abs(area - width * height) < 1e-3, f"{label} model area equals the LEF size",
         f"{model['area']} um2 against {width * height:.3f} um2")


def check_writer(arguments):
    """Each view's log reads one corner's libraries and an SDC without set_driving_cell."""
    for corner in arguments.corners:
        log = os.path.join(arguments.logs, f"views_{corner}.log")
        if not os.path.exists(log):
            item(False, f"{corner} view written in a session of its own", f"no {log}")
            continue
        text = open(log).read()
        reads = re.findall(r"^read_liberty -corner (\S+) ", text, re.M)
        others = sorted(set(reads) - {corner})
        item(reads and not others, f"{corner} view written in a session of its own",
             f"{len(reads)} libraries read, other corners: {', '.join(others) or 'none'}")
        sdc = re.findall(r"^read_sdc (\S+)", text, re.M)
        if len(sdc) != 1 or not os.path.exists(sdc[0]):
            item(False, f"{corner} view SDC", f"read_sdc lines: {sdc}")
            continue
        drivers = [line for line in open(sdc[0]) if line.lstrip().startswith("set_driving_cell")]
        item(not drivers, f"{corner} view SDC without set_driving_cell",
             f"{os.path.basename(sdc[0])}, {len(drivers)} set_driving_cell lines")


def main():
    parser = argparse.ArgumentParser(description="Hand-off views against the final database at each speed grade")
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--lef")
    parser.add_argument("--lib-slow")
    parser.add_argument("--lib-fast")
    parser.add_argument("--grades", nargs="+", default=["1066", "1200"], help="speed grades of constraints/grade.tcl")
    parser.add_argument("--database", default=f"{RESULTS}/6_final.odb")
    parser.add_argument("--spef", default=f"{RESULTS}/6_final.spef")
    parser.add_argument("--logs", default=LOGS)
    parser.add_argument("--work", default="build/checks/views")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--reference-lef", help="abstract of the previous release, equal pin for pin")
    arguments = parser.parse_args()
    arguments.corners = ["slow", "fast"]
    arguments.lef = arguments.lef or os.path.join(arguments.views, "sabang_rsd.lef")
    libraries = {"slow": arguments.lib_slow or os.path.join(arguments.views, "sabang_rsd_slow.lib"),
                 "fast": arguments.lib_fast or os.path.join(arguments.views, "sabang_rsd_fast.lib")}
    for name in ("database", "spef", "work", "logs", "lef", "views"):
        setattr(arguments, name, os.path.abspath(getattr(arguments, name)))
    constraints = [os.path.join(arguments.views, sdc_name(grade, mode)) for grade in arguments.grades for mode in MODES]
    for path in [arguments.lef, arguments.database, arguments.spef, *libraries.values(), *constraints]:
        if not os.path.isfile(path):
            stop(f"no file {path}")
    if arguments.reference_lef and not os.path.isfile(arguments.reference_lef):
        stop(f"no file {arguments.reference_lef}")

    lef = read_lef(arguments.lef)
    models = {corner: read_model(path) for corner, path in libraries.items()}
    for corner, path in libraries.items():
        print(f"      {corner} model {path}")
    print(f"      LEF {arguments.lef}")

    ports = []
    for name in sorted(lef["pins"]):
        plan = plan_of(name)
        if plan is not None and plan[4] is not None:
            ports.append((name, plan[3]))
    sessions = run_sessions(arguments, ports)
    first = sessions[(arguments.grades[0], "slow")]
    arguments.signals = first["signals"]

    check_lef(lef, first)
    if arguments.reference_lef:
        check_reference(lef, arguments.reference_lef)
    check_writer(arguments)
    for corner in arguments.corners:
        label = "SS" if corner == "slow" else "FF"
        pins = set(models[corner]["pins"])
        item(pins == first["signals"], f"{label} model pins equal the database ports",
             f"{len(pins)} pins, cell {models[corner]['cell']}")
        item(models[corner]["time_unit"] == "1ps", f"{label} model time unit", models[corner]["time_unit"] or "none")
        check_supplies(corner, models[corner], lef, arguments)
    item(models["slow"]["voltage"] == "0.63" and models["slow"]["temperature"] in ("100", "100.0"),
         "SS model at 0.63 V and 100 C", f"{models['slow']['voltage']} V, {models['slow']['temperature']} C")
    item(models["fast"]["voltage"] != models["slow"]["voltage"], "FF model at its own voltage",
         f"{models['fast']['voltage']} V, {models['fast']['temperature']} C")

    figures = []
    margins = []
    for grade in arguments.grades:
        table = sessions[(grade, "slow")]["grade"]
        print(f"      grade {grade}: clk_core {table['period']:.1f} ps, in_* {table['core_in']:.0f} ps, "
              f"out_* {table['core_out']:.0f} ps (constraints/grade.tcl)")
        check_constraints(arguments, table)
        for corner in arguments.corners:
            label = "SS" if corner == "slow" else "FF"
            session = sessions[(grade, corner)]
            clock = session["clocks"]["clk_core"]
            item(abs(clock["period"] - table["period"]) < 1e-3, f"{label} {grade} session at the grade's period",
                 f"clk_core {clock['period']:.1f} ps, mean arrival at the registers {clock['mean']:.1f} ps")
            check_model(label, models[corner], session, figures, margins)
    report_figures(figures, margins, arguments.grades)

    unchecked = sorted(name for name in lef["pins"] if plan_of(name) and plan_of(name)[4] is None
                       and not name.startswith("clk_"))
    print(f"      not timed here (asynchronous): {', '.join(unchecked)}")
    if failures:
        print(f"VIEWS CHECK FAIL: {len(failures)} items failed: {', '.join(failures[:6])}")
        return 1
    print(f"VIEWS CHECK PASS: LEF, both Liberty models and the mode constraints agree with the layout, the plan "
          f"and the budgets of grades {' and '.join(arguments.grades)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
