#!/usr/bin/env python3
"""Counts the spare cells of one level and its utilization with and without them.

Reads the level's final DEF and the LEF files that size its cells. Counts the spare
cells (named spare_NN_kind) by cell and by region of the core, a 2 x 2 split of the
box that holds the clusters, and gives the core utilization (every cell and macro but
fillers, over the core) with the spares and without them. At the top the slices are
taken out of both, so the figure is the spine's and the port strips'. Exits 1 on a DEF or LEF that
it cannot read, or on a level without spares.
"""

import argparse
import re
import sys


def read_sizes(paths):
    sizes, fillers = {}, set()
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            sys.exit(f"spares: cannot read {path}: {error}")
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"CLASS\s+CORE\s+SPACER", macro.group(2)):
                fillers.add(macro.group(1))
    return sizes, fillers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    sizes, fillers = read_sizes(args.lef)
    try:
        text = open(args.def_file).read()
    except OSError as error:
        sys.exit(f"spares: cannot read {args.def_file}: {error}")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = re.search(r"^DESIGN\s+(\S+)", text, re.M).group(1)
    core = None
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)", text, re.M)
    if not rows:
        sys.exit(f"spares: {args.def_file} has no rows")
    x_min = min(int(row[0]) for row in rows)
    y_min = min(int(row[1]) for row in rows)
    x_max = max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows)
    row_height = sorted({int(row[1]) for row in rows})
    row_height = row_height[1] - row_height[0]
    y_max = max(int(row[1]) for row in rows) + row_height
    core_area = (x_max - x_min) * (y_max - y_min) / units**2

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    used = spare_area = 0.0
    spares = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components, re.M):
        name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        if master in fillers:
            continue
        if master not in sizes:
            sys.exit(f"spares: no LEF size for {master}")
        area = sizes[master][0] * sizes[master][1]
        if master == "stats_slice":
            core_area -= area
            continue
        used += area
        if re.match(r"spare_\d+_", name):
            spare_area += area
            spares.append((name, master, x / units, y / units))
    if not spares:
        sys.exit(f"spares: {design} has no spare cells")

    kinds = {}
    for _, master, _, _ in spares:
        kinds[master] = kinds.get(master, 0) + 1
    xs = [spare[2] for spare in spares]
    ys = [spare[3] for spare in spares]
    x_mid, y_mid = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
    regions = {}
    for _, _, x, y in spares:
        region = ("south" if y < y_mid else "north") + ("-west" if x < x_mid else "-east")
        regions[region] = regions.get(region, 0) + 1
    clusters = len({re.match(r"(spare_\d+)_", spare[0]).group(1) for spare in spares})
    masters = [match.group(1) for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)\s", components, re.M)]
    standard = sum(1 for master in masters if master not in fillers and master in sizes and sizes[master][1] < 1.0)
    logic = sum(1 for master in masters if master not in fillers and master in sizes and sizes[master][1] < 1.0
                and not master.startswith("TAPCELL"))

    print(f"{design}: {len(spares)} spare cells in {clusters} clusters, {len(spares) - clusters} spares and {clusters} tie cells, "
          f"against {standard} placed standard cells ({100.0 * (len(spares) - clusters) / standard:.2f}% spares), "
          f"{logic} without the taps ({100.0 * (len(spares) - clusters) / logic:.2f}%)")
    for kind, count in sorted(kinds.items()):
        print(f"  {kind:<32} {count}")
    print(f"  by region: " + ", ".join(f"{region} {count}" for region, count in sorted(regions.items())))
    print(f"  spare area {spare_area:.1f} um2; utilization of the {core_area:.1f} um2 core "
          f"{100.0 * used / core_area:.2f}% with the spares, {100.0 * (used - spare_area) / core_area:.2f}% without")


if __name__ == "__main__":
    main()
