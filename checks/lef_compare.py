#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_compare.py  Two abstracts compared pin by pin
# ----------------------------------------------------------------------------
# Usage: checks/lef_compare.py REFERENCE_LEF LEF
# The pins are compared as a set, each with its text, since a database read
# back from DEF writes them in another order. Everything outside the pins
# must be equal line for line.

import re
import sys

PIN = re.compile(r"  PIN (\S+)\n.*?  END \1\n", re.S)


def parts(path):
    text = open(path).read()
    pins = {match.group(1): match.group(0) for match in PIN.finditer(text)}
    rest = [line for line in PIN.sub("", text).split("\n") if not line.startswith("# Written by")]
    return pins, rest


reference_pins, reference_rest = parts(sys.argv[1])
pins, rest = parts(sys.argv[2])
missing = sorted(set(reference_pins) - set(pins))
added = sorted(set(pins) - set(reference_pins))
changed = sorted(name for name in set(pins) & set(reference_pins) if pins[name] != reference_pins[name])
print(f"lef_compare: {len(reference_pins)} and {len(pins)} pins, {len(missing)} missing, {len(added)} added, "
      f"{len(changed)} changed, rest {'equal' if rest == reference_rest else 'different'}")
for label, names in (("missing", missing), ("added", added), ("changed", changed)):
    if names:
        print(f"lef_compare: {label}: {' '.join(names[:10])}")
if missing or added or changed or rest != reference_rest or not pins:
    print("LEF COMPARE FAIL")
    sys.exit(1)
print("LEF COMPARE PASS")
