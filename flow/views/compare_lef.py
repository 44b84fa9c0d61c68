#!/usr/bin/env python3
"""Compares the outline and the pins of two LEF abstracts of one macro.

Reads each file's MACRO block: CLASS, ORIGIN, SIZE, SYMMETRY and SITE, and every PIN
with its DIRECTION, USE and port shapes (layer and rectangles, in the file's order).
Obstructions are not compared. Prints one line a difference and a verdict, and exits
1 on any difference or on a file that it cannot read.
"""

import argparse
import re
import sys


def read_macro(path, name):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL  cannot read {path}: {error}")
    match = re.search(rf"^MACRO\s+{re.escape(name)}\s*$(.*?)^END\s+{re.escape(name)}\s*$", text, re.S | re.M)
    if not match:
        sys.exit(f"FAIL  {path} has no MACRO {name}")
    body = match.group(1)
    outline = {}
    for key in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
        found = re.search(rf"^\s*{key}\s+([^;]*);", body, re.M)
        outline[key] = " ".join(found.group(1).split()) if found else None
    if outline["SIZE"] is None:
        sys.exit(f"FAIL  {path}: MACRO {name} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        pin_name, pin_body = pin.group(1), pin.group(2)
        fields = {}
        for key in ("DIRECTION", "USE"):
            found = re.search(rf"^\s*{key}\s+([^;]*);", pin_body, re.M)
            fields[key] = found.group(1).strip() if found else None
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT"):
                shapes.append((layer, tuple(round(float(value), 4) for value in re.findall(r"-?\d+\.?\d*", line))))
        fields["shapes"] = shapes
        pins[pin_name] = fields
    if not pins:
        sys.exit(f"FAIL  {path}: MACRO {name} has no PIN")
    return outline, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()

    outline_a, pins_a = read_macro(args.reference, args.macro)
    outline_b, pins_b = read_macro(args.candidate, args.macro)
    differences = []
    for key in outline_a:
        if outline_a[key] != outline_b[key]:
            differences.append(f"{key} {outline_a[key]} against {outline_b[key]}")
    for pin in sorted(set(pins_a) | set(pins_b)):
        if pin not in pins_b:
            differences.append(f"pin {pin} missing")
        elif pin not in pins_a:
            differences.append(f"pin {pin} added")
        elif pins_a[pin] != pins_b[pin]:
            differences.append(f"pin {pin} differs: {pins_a[pin]} against {pins_b[pin]}")
    for line in differences[:20]:
        print(f"  {line}")
    if differences:
        print(f"FAIL  lef: {args.candidate} differs from {args.reference} in {len(differences)} outline or pin items")
        sys.exit(1)
    print(f"pass  lef: {args.candidate} has the outline ({outline_a['SIZE']}) and the {len(pins_a)} pins of {args.reference}")


if __name__ == "__main__":
    main()
