#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design.py  Design file of the patched copy, for its sign-off
# ----------------------------------------------------------------------------
# Sign-off runs from the project's root, so every source path of the copy's
# design.json gets the copy's folder in front. The bench opens its cases by
# the path tests/cases, which is the root's. Where the patches change a case,
# each run also gets +cases with the copy's folder and keeps its name, and a
# patched bench that reads no +cases stops the script, since it would run
# the unpatched cases.

import json
import os
import sys

CASES = "tests/cases"

copy = sys.argv[1].rstrip("/")
with open(f"{copy}/design.json") as handle:
    design = json.load(handle)


def moved(path):
    return f"{copy}/{path}"


def cases_in(folder):
    found = {}
    for name in sorted(os.listdir(folder)):
        if name.endswith(".hex"):
            with open(os.path.join(folder, name), "rb") as handle:
                found[name] = handle.read()
    return found


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
design["flow"]["config"] = moved(design["flow"]["config"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

# Cases of the copy
if cases_in(CASES) != cases_in(moved(CASES)):
    benches = []
    for path in design["bench"]["files"]:
        with open(path) as handle:
            benches.append(handle.read())
    if not any('"cases=%s"' in text for text in benches):
        sys.exit(f"design.py: the patches change the cases in {CASES}, but the patched bench "
                 f"reads no +cases folder, so it would run the unpatched ones")
    design["bench"]["data"] = [moved(folder) if folder == CASES else folder for folder in design["bench"]["data"]]
    design["bench"]["plusargs"] = [{"name": ",".join(word.lstrip("+") for word in run.split()),
                                    "plusargs": f"{run} +cases={moved(CASES)}"}
                                   for run in design["bench"]["plusargs"]]

json.dump(design, sys.stdout, indent=2)
print()
