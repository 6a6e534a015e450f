#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design.py  Design file of the patched copy, for its sign-off
# ----------------------------------------------------------------------------
# Sign-off runs from the project's root, so every source path of the copy's
# design.json gets the copy's folder in front. The bench's test data stays at
# the root's tests/cases, since the bench opens it by that path.

import json
import sys

copy = sys.argv[1].rstrip("/")
with open(f"{copy}/design.json") as handle:
    design = json.load(handle)


def moved(path):
    return f"{copy}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
design["flow"]["config"] = moved(design["flow"]["config"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

json.dump(design, sys.stdout, indent=2)
print()
