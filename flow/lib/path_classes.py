#!/usr/bin/env python3
"""Groups the worst setup endpoints of one level by path class.

Reads the table that flow/lib/worst_paths.tcl writes (slack, startpoint, endpoint and
the instances crossed, each as name:cell), keeps the N worst endpoints of the level and
prints, for each class, how many of them it holds, its worst slack, how many miss, the
mean number of cells a path and the threshold-voltage mix of those cells. At the top
(flat with its slices), a path that starts and ends inside one slice belongs to the
slice's level and is left out. Exits 1 on a line that it cannot read.
"""

import argparse
import re
import sys

VT = {"_R": "RVT", "_L": "LVT", "_SL": "SLVT"}


def vt_of(cell):
    match = re.search(r"_ASAP7_75t(_R|_L|_SL)$", cell)
    return VT[match.group(1)] if match else None


def slice_of(name):
    match = re.match(r"(u_slice\d)/", name)
    return match.group(1) if match else None


def is_port(name):
    return "/" not in name


def classify_slice(start, end, cells):
    if is_port(start) and start.startswith("scan_") or is_port(end) and end.startswith("scan_"):
        return "scan"
    if is_port(start) or is_port(end):
        return "ports"
    if "u_pipeline.s6_sum" in end:
        return "bank forwarding loop"
    if any(cell.startswith("fakeregfile") for cell in (cells[0], cells[-1])):
        return "macro read and write"
    return "other slice logic"


def classify_top(start, end, cells):
    if is_port(start) and start.startswith("scan_") or is_port(end) and end.startswith("scan_"):
        return "scan"
    if is_port(start) and start.startswith("csr_") or is_port(end) and end.startswith("csr_"):
        return "register port"
    if is_port(start) or is_port(end):
        return "ports"
    if "u_csr" in start or "u_csr" in end:
        return "register block"
    if start.startswith("u_export_merge") and end.startswith("u_export_fifo"):
        return "export merge"
    if any(cell.startswith("fakeram") or cell.startswith("fakeregfile") for cell in (cells[0], cells[-1])):
        return "macro read and write"
    if slice_of(start) or slice_of(end):
        return "slice interface"
    if re.search(r"u_route|u_lookup|u_spine|u_port|u_command", start + end):
        return "crossbar"
    return "other top logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--count", type=int, default=50)
    args = parser.parse_args()

    rows = []
    with open(args.table) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"{args.table}:{number}: expected 4 fields, found {len(fields)}")
            try:
                slack = float(fields[0])
            except ValueError:
                sys.exit(f"{args.table}:{number}: no slack in '{fields[0]}'")
            start, end = fields[1], fields[2]
            cells = [item.rsplit(":", 1)[1] for item in fields[3].split()]
            if not cells:
                sys.exit(f"{args.table}:{number}: no instances")
            if args.level == "top" and slice_of(start) and slice_of(start) == slice_of(end):
                continue
            rows.append((slack, start, end, cells))
    rows.sort(key=lambda row: row[0])
    rows = rows[: args.count]
    if len(rows) < args.count:
        sys.exit(f"{args.table}: only {len(rows)} endpoints of the level, {args.count} wanted")

    classify = classify_slice if args.level == "slice" else classify_top
    classes = {}
    for slack, start, end, cells in rows:
        classes.setdefault(classify(start, end, cells), []).append((slack, start, end, cells))

    print(f"{args.level}: the {args.count} worst endpoints, slack from {rows[0][0]:.1f} to {rows[-1][0]:.1f} ps")
    print(f"{'class':<22} {'endpoints':>9} {'missing':>7} {'worst ps':>8} {'cells':>5}  RVT/LVT/SLVT  worst startpoint -> endpoint")
    for name, members in sorted(classes.items(), key=lambda item: item[1][0][0]):
        cells = [cell for member in members for cell in member[3]]
        mix = {flavour: 0 for flavour in ("RVT", "LVT", "SLVT")}
        for cell in cells:
            flavour = vt_of(cell)
            if flavour:
                mix[flavour] += 1
        total = sum(mix.values()) or 1
        shares = "/".join(f"{100 * mix[flavour] / total:.0f}" for flavour in ("RVT", "LVT", "SLVT"))
        worst = members[0]
        missing = sum(1 for member in members if member[0] < 0)
        print(f"{name:<22} {len(members):>9} {missing:>7} {worst[0]:>8.1f} {len(cells) / len(members):>5.1f}  {shares:<12}  {worst[1]} -> {worst[2]}")


if __name__ == "__main__":
    main()
