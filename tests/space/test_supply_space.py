#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_supply_space.py  Small layouts against checks/supply_space.py
# ----------------------------------------------------------------------------
# Each case draws a few rectangles on M8 and M9 (coordinates in nm, 1 nm
# database unit), runs the check on it and compares its exit status and the
# violations it reports in each class with the expected ones. The bad cases
# hold each kind of gap that the check is there to find; the good ones sit
# just at or above each class's spacing.
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as kdb

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "checks", "supply_space.py")
M9_SHAPE = ("M9", (0, 5000, 400, 9000))

# name: (rectangles as (layer, (left, bottom, right, top))), exit status,
#        {class: violations}
CASES = {
    # two 400 nm straps end to end, 20 nm apart, as over back-to-back macros
    "strap_ends_20": ([("M8", (0, 0, 2000, 400)), ("M8", (2020, 0, 4000, 400)), M9_SHAPE],
                      1, {"both long": 1}),
    # a 49 nm pad end 41 nm from a strap's side: legal for two long edges only
    "pad_end_41": ([("M8", (0, 0, 4000, 400)), ("M8", (1000, 441, 1049, 1441)), M9_SHAPE],
                   1, {"one short": 1}),
    # two pad ends, 45 nm apart face to face
    "pad_ends_45": ([("M8", (0, 0, 49, 1000)), ("M8", (0, 1045, 49, 2045)), M9_SHAPE],
                    1, {"both short": 1}),
    # two corners 30 nm apart on the diagonal, which projection does not see;
    # the check counts pairs of edges, and both pairs at the corners meet
    "corners_30": ([("M8", (0, 0, 400, 400)), ("M8", (421, 421, 821, 821)), M9_SHAPE],
                   1, {"both long": 2}),
    # the same gaps on M9
    "m9_strap_ends_20": ([("M8", (0, 0, 400, 400)), ("M9", (0, 5000, 400, 7000)),
                          ("M9", (0, 7020, 400, 9000))], 1, {"both long": 1}),
    # each gap at its class's spacing
    "at_spacing": ([("M8", (0, 0, 2000, 400)), ("M8", (2040, 0, 4000, 400)),
                    ("M8", (1000, 443, 1049, 1443)), ("M8", (6000, 0, 6049, 1000)),
                    ("M8", (6000, 1046, 6049, 2046)), M9_SHAPE], 0, {}),
    # no M9 shape at all: the check cannot judge M9
    "no_m9": ([("M8", (0, 0, 400, 400))], 2, {}),
}
LAYERS = {"M8": (80, 0), "M9": (90, 0)}


def write_case(path, rects):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    for layer, box in rects:
        top.shapes(layout.layer(*LAYERS[layer])).insert(kdb.Box(*box))
    layout.write(path)


def counts(output):
    found = {}
    for match in re.finditer(r"^\s+(both long|one short|both short)\s+spacing \d+ nm: (\d+) violations",
                             output, re.M):
        found[match.group(1)] = found.get(match.group(1), 0) + int(match.group(2))
    return {kind: number for kind, number in found.items() if number}


def main():
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, (rects, status, expected) in CASES.items():
            path = os.path.join(folder, name + ".gds")
            write_case(path, rects)
            run = subprocess.run([sys.executable, CHECK, "--gds", path], capture_output=True, text=True)
            seen = counts(run.stdout)
            good = run.returncode == status and seen == expected
            failed += not good
            print(f"{name:18s} exit {run.returncode} (expected {status}), violations {seen} "
                  f"(expected {expected}): {'ok' if good else 'MISMATCH'}")
            if not good:
                print(run.stdout + run.stderr)
    print(f"supply_space cases: {len(CASES) - failed} of {len(CASES)} as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
