#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# supply_space.py  Spacing of the supply layers M8 and M9 over the whole die
# ----------------------------------------------------------------------------
# The kit's spacing rules for M8 and M9 depend on the lengths of the two facing
# edges (rules M8.S.1 to M8.S.3 and M9.S.1 to M9.S.3, as the text of the
# flow's ASAP7 deck states them):
#
#   both edges >= 80 nm                     40 nm
#   one edge < 80 nm, the other >= 80 nm    43 nm
#   both edges < 80 nm                      46 nm
#
# Sign-off runs that deck on a sample of 10 um windows, and the deck, which
# measures gaps by projection, misses some gaps at short edges. This check
# reads every M8 and M9 shape of the GDS, measures every gap under 46 nm in
# the Euclidean metric with the whole facing edges, takes the class of the
# pair from the lengths of those edges and fails on each gap below its
# class's spacing. Violations are counted as pairs of facing edges, so a gap
# between two corners counts twice. A layer with no shapes fails too.
#
# Exit status: 0 clean, 1 violations, 2 the check could not run.
import argparse
import sys
from collections import defaultdict

try:
    import klayout.db as kdb
except ImportError as error:
    print(f"supply_space: cannot import klayout.db: {error}")
    sys.exit(2)

LAYERS = {"M8": (80, 0), "M9": (90, 0)}
LONG_EDGE_NM = 80
SPACING_NM = {"both long": 40, "one short": 43, "both short": 46}
WORST_SHOWN = 20


def edge_class(first, second, dbu_nm):
    long_edges = sum(1 for edge in (first, second) if edge.length() * dbu_nm >= LONG_EDGE_NM)
    return {2: "both long", 1: "one short", 0: "both short"}[long_edges]


def check_layer(layout, top, name, layer, report):
    index = layout.find_layer(*layer)
    if index is None:
        report.append(f"{name}: layer {layer[0]}/{layer[1]} is not in the GDS")
        return None
    region = kdb.Region(top.begin_shapes_rec(index))
    region.merge()
    if region.is_empty():
        report.append(f"{name}: no shapes on layer {layer[0]}/{layer[1]}")
        return None
    dbu_nm = layout.dbu * 1000.0
    reach = int(round(max(SPACING_NM.values()) / dbu_nm))
    pairs = region.space_check(reach, True, kdb.Metrics.Euclidian)
    found = defaultdict(list)
    measured = 0
    for pair in pairs.each():
        measured += 1
        kind = edge_class(pair.first, pair.second, dbu_nm)
        gap_nm = pair.distance() * dbu_nm
        if gap_nm < SPACING_NM[kind] - 1e-6:
            found[kind].append((gap_nm, pair.bbox()))
    report.append(f"{name}: {region.count()} polygons, {measured} gaps under "
                  f"{max(SPACING_NM.values())} nm measured")
    total = 0
    for kind, spacing in SPACING_NM.items():
        items = sorted(found[kind], key=lambda item: item[0])
        total += len(items)
        report.append(f"  {kind:10s} spacing {spacing} nm: {len(items)} violations"
                      + (f", smallest gap {items[0][0]:.1f} nm" if items else ""))
        for gap_nm, box in items[:WORST_SHOWN]:
            report.append(f"    gap {gap_nm:5.1f} nm at ({box.left * layout.dbu:.3f}, "
                          f"{box.bottom * layout.dbu:.3f}) to ({box.right * layout.dbu:.3f}, "
                          f"{box.top * layout.dbu:.3f}) um")
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", help="top cell (default: the GDS's only top cell)")
    parser.add_argument("--report", help="file for the report (also printed)")
    args = parser.parse_args()

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"supply_space: cannot read {args.gds}: {error}")
        return 2
    if args.top:
        top = layout.cell(args.top)
    else:
        tops = layout.top_cells()
        top = tops[0] if len(tops) == 1 else None
    if top is None:
        print(f"supply_space: no single top cell in {args.gds}; name one with --top")
        return 2

    report = [f"supply_space: {args.gds}, top cell {top.name}"]
    totals = {name: check_layer(layout, top, name, layer, report) for name, layer in LAYERS.items()}
    if any(total is None for total in totals.values()):
        verdict, status = "FAIL: a layer could not be checked", 2
    elif sum(totals.values()):
        verdict, status = f"FAIL: {sum(totals.values())} violations", 1
    else:
        verdict, status = "PASS: no gap below its spacing", 0
    report.append(f"supply_space: {verdict}")
    text = "\n".join(report) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
