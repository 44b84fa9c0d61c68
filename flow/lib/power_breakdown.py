#!/usr/bin/env python3
"""Power of one level on the workload, by group, by unit and by macro instance.

Reads the report.json and power/instances.tsv that a sign-off run wrote. The groups are
the power figures of the report. Units are the instance names cut after --depth levels
of hierarchy; clock tree buffers, the clock gates' own cells, spares and cells at the
top of the hierarchy have rows of their own, and each macro instance is listed with its
Liberty power plus the fixed figure that the configuration adds to it (--macro-mw). A
hardened block counts with the power of its own run, read from the report's note.
Exits 1 on a file that it cannot read, a line that it cannot parse, or a sum that
differs from the report's total by more than 0.1 mW.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

GROUPS = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
          "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]


def fail(message):
    sys.exit(f"power breakdown: {message}")


def unit_of(instance, cell, depth):
    if re.match(r"(clkbuf|clkload|sram_clock_buffer|cts_|delaybuf|clone_)", instance):
        return "clock tree"
    if instance.startswith("spare_"):
        return "spare cells"
    if re.match(r"(FILLER|TAP|PHY|WELLTAP|TAPCELL|ANTENNA|DECAP)", instance, re.I):
        return "fill and taps"
    if re.match(r"(rebuffer|fanout|remap|input|output|hold|split|wire|max_length|place)\d+$", instance):
        return "buffers added in layout"
    parts = re.split(r"\.(?![^\[]*\])", instance)
    if len(parts) == 1:
        return "the level's own logic"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--depth", type=int, default=2)
    parser.add_argument("--macro-mw", action="append", default=[], help="CELL=MW added to each instance")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    added = {}
    for item in args.macro_mw:
        cell, _, value = item.partition("=")
        added[cell] = float(value)

    try:
        report = json.load(open(f"{args.run}/report.json"))
        lines = open(f"{args.run}/power/instances.tsv").read().splitlines()
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.run}: {error}")
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        fail(f"{args.run} has no passed power check")
    figures = {name: item["value"] for name, item in power["figures"].items()}
    for name in GROUPS:
        if name not in figures:
            fail(f"{args.run} has no figure {name}")

    blocks = {}
    for note in power.get("notes", []):
        found = re.match(r"each (\S+) counts with the ([\d.]+) mW of its own run", note)
        if found:
            blocks[found.group(1)] = float(found.group(2))

    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail("instances.tsv has no header line")
    units = defaultdict(lambda: [0, 0.0])
    macros = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"instances.tsv line {number} has {len(fields)} fields")
        instance, cell = fields[0], fields[1]
        try:
            total = float(fields[5]) * 1000.0
        except ValueError:
            fail(f"instances.tsv line {number}: {fields[5]}")
        if cell in added or cell in blocks:
            fixed = added.get(cell, 0.0) + blocks.get(cell, 0.0)
            macros.append((instance, cell, total, fixed))
            continue
        unit = unit_of(instance, cell, args.depth)
        units[unit][0] += 1
        units[unit][1] += total

    cells_mw = sum(value for _, value in units.values())
    macros_mw = sum(total + fixed for _, _, total, fixed in macros)
    if abs(cells_mw + macros_mw - figures["power_mw"]) > 0.1:
        fail(f"the instances add to {cells_mw + macros_mw:.2f} mW, the report says {figures['power_mw']:.2f} mW")

    total = figures["power_mw"]
    print(f"# {args.title}")
    print(f"#   {power['items'][1]['text'] if len(power.get('items', [])) > 1 else ''}")
    print("# by group (the report's figures)")
    for name in GROUPS:
        print(f"  {name[:-3].replace('_power', ''):<16} {figures[name]:9.2f} mW  {100 * figures[name] / total:5.1f} %")
    print("# macros, each with its Liberty power (mostly the clock pins) and the added fixed figure")
    for instance, cell, liberty, fixed in sorted(macros):
        print(f"  {instance:<58} {cell:<20} {liberty:7.2f} + {fixed:6.2f} = {liberty + fixed:7.2f} mW")
    print(f"  {'all macros':<58} {len(macros):<20} {sum(m[2] for m in macros):7.2f} + {sum(m[3] for m in macros):6.2f} = {macros_mw:7.2f} mW  {100 * macros_mw / total:5.1f} %")
    print("# standard cells by unit (macros left out)")
    fill = units.pop("fill and taps", [0, 0.0])
    if fill[1] > 0.005:
        fail(f"fill and tap cells draw {fill[1]:.3f} mW")
    for unit, (count, value) in sorted(units.items(), key=lambda item: -item[1][1]):
        if value < 0.005:
            continue
        print(f"  {unit:<58} {count:6d} cells {value:7.2f} mW  {100 * value / total:5.1f} %")
    print(f"  {'all standard cells':<58} {sum(c for c, _ in units.values()):6d} cells {cells_mw:7.2f} mW  {100 * cells_mw / total:5.1f} %")


if __name__ == "__main__":
    main()
