#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# breakdown.py  Power by group and by unit from a sign-off run
# ----------------------------------------------------------------------------
# Usage: python3 power/breakdown.py SIGNOFF_DIR NETLIST_TSV [--macro-mw 9.8]
# SIGNOFF_DIR is build/signoff/NAME: power/instances.tsv and
# activity/activity.tcl. NETLIST_TSV is written by power/netlist_dump.tcl from
# the same database.

import argparse
import collections
import re
import sys

CLOCK_PORTS = ("clk_core", "clk_reg")
STAGE_UNITS = {"s1_gate": "reencoder", "s2_gate": "stage2", "s3_gate": "recovery"}
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

parser = argparse.ArgumentParser()
parser.add_argument("signoff")
parser.add_argument("netlist")
parser.add_argument("--macro-mw", type=float, default=9.8)
args = parser.parse_args()

# Sign-off's figures
power = {}
with open(f"{args.signoff}/power/instances.tsv") as handle:
    next(handle)
    for line in handle:
        inst, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
        power[inst] = (cell, float(internal), float(switching), float(leakage), float(total))
if not power:
    sys.exit("breakdown: no instance power")

activity = {}
pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
with open(f"{args.signoff}/activity/activity.tcl") as handle:
    for line in handle:
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
clock_rate = activity.get("clk_core")
if not clock_rate:
    sys.exit("breakdown: no activity on clk_core")

# Netlist
master = {}
driver_of = {}
loads_of = {}
net_of_pin = {}
with open(args.netlist) as handle:
    for line in handle:
        fields = line.rstrip("\n").replace("\\", "").split("\t")
        if fields[0] == "I":
            master[fields[1]] = fields[2]
        elif fields[0] == "N":
            name, driver = fields[1], fields[2]
            loads = fields[3].split() if len(fields) > 3 and fields[3] else []
            driver_of[name] = driver
            loads_of[name] = loads
            for pin in loads + ([driver] if driver else []):
                net_of_pin[pin] = name
missing = [inst for inst in power if inst not in master]
if missing:
    sys.exit(f"breakdown: {len(missing)} instances of the power table not in the netlist, first {missing[0]}")


def kind(inst):
    cell = master[inst]
    if cell.startswith("fakeram"):
        return "macro"
    if cell.startswith(("SDF", "DFF")):
        return "flop"
    if cell.startswith("ICG"):
        return "gate"
    if cell.startswith(("FILLER", "DECAP", "TAP")) or cell.startswith("FILL"):
        return "fill"
    return "logic"


def unit_of(inst):
    name = inst
    if name.startswith("spare_"):
        return "spare cells"
    top = name.split(".")[0]
    for gate, unit in STAGE_UNITS.items():
        if top.startswith(gate):
            return unit
    return top


def pin_inst(pin):
    return pin.rsplit("/", 1)[0]


# Clock network from the ports: buffers, inverters and gates pass it on
clock_nets = {}
stack = [(net, None) for net in CLOCK_PORTS if net in loads_of]
tree_cells = {}
while stack:
    net, gate = stack.pop()
    if net in clock_nets:
        continue
    clock_nets[net] = gate
    for pin in loads_of[net]:
        if pin.startswith("PORT:"):
            continue
        inst, port = pin.rsplit("/", 1)
        cell = master[inst]
        if cell.startswith(("BUF", "INV", "CKINV")) and port == "A":
            tree_cells[inst] = gate
            for out in ("Y",):
                out_net = net_of_pin.get(f"{inst}/{out}")
                if out_net:
                    stack.append((out_net, gate))
        elif cell.startswith("ICG") and port == "CLK":
            out_net = net_of_pin.get(f"{inst}/GCLK")
            if out_net:
                stack.append((out_net, inst))

# Clock sinks below each tree cell, by unit
below = {}


def sinks(net, seen):
    counts = collections.Counter()
    for pin in loads_of.get(net, []):
        if pin.startswith("PORT:"):
            continue
        inst, port = pin.rsplit("/", 1)
        if inst in seen:
            continue
        cell = master[inst]
        if inst in tree_cells:
            seen.add(inst)
            counts.update(sinks(net_of_pin.get(f"{inst}/Y", ""), seen))
        elif cell.startswith("ICG") and port == "CLK":
            seen.add(inst)
            gated = sinks(net_of_pin.get(f"{inst}/GCLK", ""), seen)
            counts.update(gated if gated else {unit_of(inst): 1})
        elif port in ("CLK", "clk"):
            counts[unit_of(inst)] += 1
    return counts


sys.setrecursionlimit(100000)
for inst in tree_cells:
    below[inst] = sinks(net_of_pin.get(f"{inst}/Y", ""), set())


def stage_gate(inst):
    return re.sub(r"_leaf\d+$", "", inst)


def gate_of_flop(inst):
    net = net_of_pin.get(f"{inst}/CLK")
    gate = clock_nets.get(net)
    return stage_gate(gate) if gate else None


# Combinational cells take the unit of the nearest register or macro that
# they feed, by a backward search from every register and macro input
inputs_of = collections.defaultdict(list)
for net, loads in loads_of.items():
    for pin in loads:
        if not pin.startswith("PORT:"):
            inputs_of[pin_inst(pin)].append(net)
logic_unit = {}
frontier = collections.deque(inst for inst in master if kind(inst) in ("flop", "macro"))
for inst in frontier:
    logic_unit[inst] = unit_of(inst)
while frontier:
    inst = frontier.popleft()
    for net in inputs_of[inst]:
        driver = driver_of.get(net, "")
        if not driver or driver.startswith("PORT:"):
            continue
        source = pin_inst(driver)
        if source in logic_unit or kind(source) != "logic" or source in tree_cells:
            continue
        logic_unit[source] = logic_unit[inst]
        frontier.append(source)

# Groups
GROUPS = ("clock tree above the gates", "clock tree below the gates", "clock tree dummy loads",
          "stage and input clock gates", "SRAM access gates", "flip-flops, gated",
          "flip-flops, ungated", "spare flip-flops", "combinational and data buffers",
          "spare gates", "SRAM macros (Liberty)")
groups = {name: [0, 0.0, 0.0] for name in GROUPS}
leakage = collections.Counter()
by_unit = collections.defaultdict(collections.Counter)
total = 0.0
for inst, (cell, internal, switching, leak, watts) in power.items():
    sort = kind(inst)
    if sort == "fill":
        continue
    total += watts
    flavour = cell.rsplit("_", 1)[-1]
    leakage["macro" if sort == "macro" else FLAVOURS.get(flavour, flavour)] += leak
    unit = unit_of(inst)
    if inst in tree_cells:
        out_net = net_of_pin.get(f"{inst}/Y", "")
        if not loads_of.get(out_net):
            group = "clock tree dummy loads"
        elif tree_cells[inst] is None:
            group = "clock tree above the gates"
        else:
            group = "clock tree below the gates"
            unit = unit_of(tree_cells[inst])
        if group != "clock tree below the gates":
            counts = below[inst]
            weight = sum(counts.values())
            groups[group][0] += 1
            groups[group][1] += watts
            groups[group][2] += leak
            for name, count in counts.items():
                by_unit[name]["clock tree above the gates"] += watts * count / weight
            if not weight:
                by_unit["clock tree"][group] += watts
            continue
    elif sort == "gate":
        sram = ".sram." in inst or ".memory." in inst or inst.startswith("reencoded_values")
        group = "SRAM access gates" if sram else "stage and input clock gates"
    elif sort == "flop":
        if inst.startswith("spare_"):
            group = "spare flip-flops"
        else:
            group = "flip-flops, gated" if gate_of_flop(inst) else "flip-flops, ungated"
    elif sort == "macro":
        group = "SRAM macros (Liberty)"
    elif inst.startswith("spare_"):
        group = "spare gates"
    else:
        group = "combinational and data buffers"
        unit = logic_unit.get(inst, "unattributed")
    groups[group][0] += 1
    groups[group][1] += watts
    groups[group][2] += leak
    by_unit[unit][group] += watts

mw = 1e3
print(f"Power of the cells {total * mw:.3f} mW, with the macros' specified {args.macro_mw:.1f} mW: "
      f"{total * mw + args.macro_mw:.3f} mW")
print()
print("Group                                 Cells    Total mW   Leakage mW")
for name in GROUPS:
    count, watts, leak = groups[name]
    print(f"{name:36s} {count:6d}   {watts * mw:8.3f}   {leak * mw:8.3f}")
print(f"{'SRAM macros (specified)':36s} {'':6s}   {args.macro_mw:8.3f}")
print()
print("Leakage by flavour: " + ", ".join(f"{name} {watts * mw:.3f} mW" for name, watts in sorted(leakage.items())))
print()

# Units
SHORT = {"clock tree above the gates": "above", "clock tree below the gates": "below",
         "stage and input clock gates": "gates", "SRAM access gates": "sram gates",
         "flip-flops, gated": "ff gated", "flip-flops, ungated": "ff free",
         "combinational and data buffers": "logic", "SRAM macros (Liberty)": "macros"}
columns = list(SHORT)
print("Unit                  " + "".join(f"{SHORT[name]:>11s}" for name in columns) + "      total")
for unit, counts in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
    row = sum(counts.values())
    if row * mw < 0.005:
        continue
    print(f"{unit[:21]:21s} " + "".join(f"{counts[name] * mw:11.3f}" for name in columns) + f"{row * mw:11.3f}")
print()

# Gates: open fraction of the workload's cycles
print("Gate                              Leaf gates  Registers  Open fraction")
leaves = collections.Counter()
registers = collections.Counter()
opened = {}
for inst in master:
    if kind(inst) == "flop":
        gate = gate_of_flop(inst)
        registers[gate or "none"] += 1
    if kind(inst) == "gate":
        name = stage_gate(inst)
        leaves[name] += 1
        rate = activity.get(f"{inst}.GCLK")
        if rate is not None:
            opened.setdefault(name, []).append(rate / clock_rate)
for name in sorted(leaves):
    values = opened.get(name, [])
    share = f"{sum(values) / len(values):.3f}" if values else "no activity"
    print(f"{name[:34]:34s} {leaves[name]:10d} {registers[name]:10d}  {share}")
print(f"{'(no gate)':34s} {'':10s} {registers['none']:10d}  1.000")
print()

# What gating each unit's branch above its leaf gates could save
print("Unit                 Tree above gates mW   Open fraction   Saving if gated mW")
unit_open = {}
for name, values in opened.items():
    unit = unit_of(name)
    unit_open.setdefault(unit, []).extend(values)
for unit, counts in sorted(by_unit.items(), key=lambda item: -item[1]["clock tree above the gates"]):
    above = counts["clock tree above the gates"]
    if above * mw < 0.005:
        continue
    values = unit_open.get(unit)
    fraction = sum(values) / len(values) if values else 1.0
    print(f"{unit[:20]:20s} {above * mw:19.3f}   {fraction:13.3f}   {above * (1 - fraction) * mw:18.3f}")
