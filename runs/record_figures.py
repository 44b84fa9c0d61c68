#!/usr/bin/env python3
"""Writes one level's rows of runs/signoff.csv from a sign-off report.json."""
import csv
import json
import sys

if len(sys.argv) != 3:
    sys.exit("usage: record_figures.py REPORT_JSON CSV")
report_path, csv_path = sys.argv[1:]

with open(report_path) as handle:
    report = json.load(handle)
name = report["name"]
recorded = {}
for check in report["checks"].values():
    for figure, entry in check["figures"].items():
        if entry.get("recorded"):
            recorded[figure] = entry["value"]
if not recorded:
    sys.exit(f"{report_path} records no figure")

with open(csv_path) as handle:
    rows = [row for row in csv.DictReader(handle) if row["name"] != name]
rows += [{"name": name, "figure": figure, "value": f"{value:.6g}"} for figure, value in recorded.items()]
rows.sort(key=lambda row: (row["name"], row["figure"]))

with open(csv_path, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=["name", "figure", "value"], lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
print(f"{csv_path}: {len(recorded)} figures of {name} from {report_path}")
