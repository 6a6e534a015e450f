#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_nets.py  Held and touched nets of the ECO route
# ----------------------------------------------------------------------------
# The detailed router routes every regular net of a design again, so the ECO
# routes its touched nets in a scratch design in which every other routed net
# is a special net. Its wiring becomes flush special wires and vias of the
# same shapes, which the router keeps as they are and routes around.
#
#   def_nets.py hold   PLACED_DEF TOUCHED TECH_LEF SCRATCH_DEF [GUARDS]
#   def_nets.py splice PLACED_DEF SCRATCH_ROUTED_DEF TOUCHED ROUTED_DEF
#   def_nets.py box    ROUTED_DEF NETS MARGIN_UM
#   def_nets.py layers DEF NETS TECH_LEF
#
# TOUCHED lists the nets to route, one a line. PLACED_DEF is the placed
# change, or a routed design whose listed nets are routed again. box prints
# the box (database units) around the wiring of the listed nets, widened by
# the margin, for route_check.tcl. GUARDS (from route_check.tcl) lists boxes,
# one a line as NET LAYER X1 Y1 X2 Y2, that are added to held nets' special
# wiring in the scratch design only, where the router checked no corner
# spacing. layers prints the metal and cut layers of the listed nets' wiring,
# for the masks that an ECO changes. Names are compared without DEF escapes.

import re
import sys


def read_entries(lines, section):
    """Index range of a section and the text of each of its entries."""
    start = next(i for i, line in enumerate(lines) if line.startswith(f"{section} "))
    end = next(i for i, line in enumerate(lines) if line.startswith(f"END {section}"))
    entries = []
    current = []
    for line in lines[start + 1:end]:
        current.append(line)
        if line.rstrip().endswith(";"):
            entries.append("\n".join(current))
            current = []
    if current:
        raise SystemExit(f"def_nets: unterminated entry in {section}")
    return start, end, entries


def entry_name(entry):
    return entry.split()[1].replace("\\", "")


def read_names(file):
    return {name.replace("\\", "") for name in open(file).read().split()}


def split_routing(entry):
    """Connections and properties, and the routing statement, of a net."""
    match = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b", entry)
    if not match:
        return entry.rstrip().rstrip(";").rstrip(), ""
    head = entry[:match.start()].rstrip()
    routing = entry[match.start():].rstrip().rstrip(";")
    return head, routing


def layer_widths(tech_lef, units):
    widths = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = round(float(words[1]) * units)
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    return widths


def via_layers(lines, tech_lef, cuts=False):
    """Metal layers of every via (and its cut layer with cuts), from the
    technology and the DEF's VIAS."""
    layers = {}
    via = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            via = words[1]
            layers[via] = []
        elif via and len(words) >= 2 and words[0] == "LAYER" and (cuts or words[1].startswith("M")):
            layers[via].append(words[1])
        elif via and len(words) >= 2 and words[0] == "END" and words[1] == via:
            via = None
    for line in lines:
        match = re.match(r"\s*- (\S+) .*\+ LAYERS (\S+) (\S+) (\S+)", line)
        if match:
            layers[match.group(1)] = [match.group(2), match.group(3), match.group(4)] if cuts \
                else [match.group(2), match.group(4)]
    return layers


def non_default_widths(lines):
    rules = {}
    rule = None
    in_rules = False
    for line in lines:
        if line.startswith("NONDEFAULTRULES"):
            in_rules = True
            continue
        if line.startswith("END NONDEFAULTRULES"):
            break
        if not in_rules:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match:
            rule = match.group(1)
            rules[rule] = {}
        match = re.match(r"\s*\+ LAYER (\S+) WIDTH (\d+)", line)
        if match and rule:
            rules[rule][match.group(1)] = int(match.group(2))
    return rules


def flush(layer, box):
    """A flush special wire that covers a box."""
    x1, y1, x2, y2 = box
    if x2 - x1 >= y2 - y1:
        span = y2 - y1 + (y2 - y1) % 2
        centre = (y1 + y2 + 1) // 2
        return f"NEW {layer} {span} ( {x1} {centre} ) ( {x2} {centre} )"
    span = x2 - x1 + (x2 - x1) % 2
    centre = (x1 + x2 + 1) // 2
    return f"NEW {layer} {span} ( {centre} {y1} ) ( {centre} {y2} )"


def special_wiring(routing, widths, rule_widths, vias):
    """Flush special wires and vias with the shapes of regular wiring."""
    tokens = routing.replace("(", " ( ").replace(")", " ) ").split()
    statements = []
    index = 0
    layer = None
    width = None
    last = None
    previous = None

    def rectangle(start, end):
        half = width // 2
        (x1, y1, e1), (x2, y2, e2) = start, end
        if y1 == y2:
            low, high = (x1 - e1, x2 + e2) if x1 <= x2 else (x2 - e2, x1 + e1)
            return (low, y1 - half, high, y1 + half)
        low, high = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
        return (x1 - half, low, x1 + half, high)

    while index < len(tokens):
        token = tokens[index]
        if token in ("+", "ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                layer = tokens[index + 1]
                index += 2
                taper = False
                while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                    if tokens[index] == "TAPER":
                        taper = True
                        index += 1
                    else:
                        index += 2
                width = widths[layer] if taper or not rule_widths else rule_widths.get(layer, widths[layer])
                last = None
                continue
            index += 1
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) > 2 else width // 2
            point = (x, y, ext)
            if last is not None:
                statements.append(flush(layer, rectangle(last, point)))
            last = point
            previous = (x, y)
            index = close + 1
            continue
        if token == "RECT":
            close = tokens.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
            x, y = previous
            statements.append(flush(layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
            index = close + 1
            continue
        if token == "VIRTUAL":
            raise SystemExit("def_nets: VIRTUAL wiring is not handled")
        if token not in vias:
            raise SystemExit(f"def_nets: unknown routing word {token}")
        x, y = previous
        statements.append(f"NEW {layer} 0 ( {x} {y} ) {token}")
        other = [name for name in vias[token] if name != layer]
        layer = other[0] if other else layer
        width = widths[layer] if not rule_widths else rule_widths.get(layer, widths[layer])
        last = (x, y, width // 2)
        index += 1
    return statements


def routed(statements):
    """The routing statement of a list of NEW statements."""
    if not statements:
        return ""
    return "\n      ".join(["+ ROUTED" + statements[0][len("NEW"):]] + statements[1:])


def read_guards(guards_file):
    """Guard boxes of held nets: lines of net, layer and box in DEF units."""
    guards = {}
    for line in open(guards_file) if guards_file else []:
        words = line.split()
        if not words:
            continue
        if len(words) != 6:
            raise SystemExit(f"def_nets: unread guard line: {line.strip()}")
        net, layer = words[0].replace("\\", ""), words[1]
        guards.setdefault(net, []).append(flush(layer, tuple(int(value) for value in words[2:])))
    return guards


def hold(placed_def, touched_file, tech_lef, scratch_def, guards_file=None):
    lines = open(placed_def).read().split("\n")
    touched = read_names(touched_file)
    guards = read_guards(guards_file)
    guarded = 0
    units = int(next(line.split()[3] for line in lines if line.startswith("UNITS DISTANCE MICRONS")))
    widths = layer_widths(tech_lef, units)
    vias = via_layers(lines, tech_lef)
    rules = non_default_widths(lines)

    net_start, net_end, nets = read_entries(lines, "NETS")
    special_start, special_end, specials = read_entries(lines, "SPECIALNETS")

    regular = []
    held = []
    found = set()
    for entry in nets:
        name = entry_name(entry)
        head, routing = split_routing(entry)
        if name in touched:
            found.add(name)
            regular.append(head + " ;")
        else:
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
            statements = special_wiring(routing, widths, rules[rule.group(1)] if rule else {}, vias) if routing else []
            if name in guards:
                statements += guards[name]
                guarded += 1
            head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head)
            wiring = routed(statements)
            held.append(f"{head}\n      {wiring} ;" if wiring else head + " ;")
    missing = touched - found
    if missing:
        raise SystemExit(f"def_nets: {len(missing)} touched nets not in the DEF, for example {sorted(missing)[0]}")

    output = (lines[:special_start] + [f"SPECIALNETS {len(specials) + len(held)} ;"] + specials + held
              + lines[special_end:net_start] + [f"NETS {len(regular)} ;"] + regular + lines[net_end:])
    open(scratch_def, "w").write("\n".join(output))
    unknown = set(guards) - {entry_name(entry) for entry in nets}
    if unknown:
        raise SystemExit(f"def_nets: guard on {len(unknown)} nets not in the DEF, for example {sorted(unknown)[0]}")
    print(f"def_nets: {len(found)} nets to route, {len(held)} held as special nets, {guarded} of them with guards")


def splice(placed_def, routed_def, touched_file, output_def):
    lines = open(placed_def).read().split("\n")
    touched = read_names(touched_file)
    routed = {entry_name(entry): entry for entry in read_entries(open(routed_def).read().split("\n"), "NETS")[2]}
    net_start, net_end, nets = read_entries(lines, "NETS")

    spliced = []
    for entry in nets:
        name = entry_name(entry)
        if name in touched:
            if name not in routed or not split_routing(routed[name])[1]:
                raise SystemExit(f"def_nets: touched net {name} has no route")
            head, _ = split_routing(entry)
            spliced.append(head + "\n      " + split_routing(routed[name])[1] + " ;")
        else:
            spliced.append(entry)
    output = lines[:net_start + 1] + spliced + lines[net_end:]
    open(output_def, "w").write("\n".join(output))
    print(f"def_nets: {len(touched)} routed nets spliced into {output_def}")


def box(routed_def, nets_file, margin):
    lines = open(routed_def).read().split("\n")
    wanted = read_names(nets_file)
    units = int(next(line.split()[3] for line in lines if line.startswith("UNITS DISTANCE MICRONS")))
    xs, ys = [], []
    for entry in read_entries(lines, "NETS")[2]:
        if entry_name(entry) not in wanted:
            continue
        routing = re.sub(r"RECT\s*\([^)]*\)", "", split_routing(entry)[1])
        for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", routing):
            xs.append(int(x))
            ys.append(int(y))
    if not xs:
        raise SystemExit(f"def_nets: no wiring on the nets of {nets_file}")
    widen = round(float(margin) * units)
    print(min(xs) - widen, min(ys) - widen, max(xs) + widen, max(ys) + widen)


def layers(def_file, nets_file, tech_lef):
    lines = open(def_file).read().split("\n")
    wanted = read_names(nets_file)
    cuts = via_layers(lines, tech_lef, cuts=True)
    used = {}
    routed_nets = 0
    for entry in read_entries(lines, "NETS")[2]:
        name = entry_name(entry)
        if name not in wanted:
            continue
        routing = split_routing(entry)[1]
        if routing:
            routed_nets += 1
        names = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", routing))
        for token in routing.replace("(", " ").replace(")", " ").split():
            if token in cuts:
                names.update(cuts[token])
        for layer in names:
            used.setdefault(layer, set()).add(name)
    order = lambda layer: (int(re.sub(r"\D", "", layer) or 0), layer.startswith("V"))
    for layer in sorted(used, key=order):
        print(f"{layer} {len(used[layer])}")
    print(f"def_nets: {routed_nets} of {len(wanted)} listed nets have wiring")


if __name__ == "__main__":
    if sys.argv[1] == "hold":
        hold(*sys.argv[2:7])
    elif sys.argv[1] == "splice":
        splice(*sys.argv[2:6])
    elif sys.argv[1] == "box":
        box(*sys.argv[2:5])
    elif sys.argv[1] == "layers":
        layers(*sys.argv[2:5])
    else:
        raise SystemExit(f"def_nets: unknown command {sys.argv[1]}")
