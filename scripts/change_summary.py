#!/usr/bin/env python3
"""Hand-off summary of a metal-only change of the top.

change_summary.py REPORT SPARES MASKS

REPORT is the top's sign-off report.json, whose frozen check must have
passed; SPARES the top's spare listing from scripts/spare_list.py; MASKS
the output of scripts/mask_diff.py between the base and the changed top.
"""
import csv
import json
import re
import sys


def fail(text):
    print(f"CHANGE SUMMARY ERROR {text}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: change_summary.py REPORT SPARES MASKS")
report_path, spares_path, masks_path = sys.argv[1:]

with open(report_path) as stream:
    report = json.load(stream)
frozen = report.get("checks", {}).get("frozen")
if frozen is None:
    fail(f"{report_path} has no frozen check")
if frozen.get("status") != "pass":
    fail(f"the frozen check reads {frozen.get('status')} in {report_path}")

with open(spares_path) as stream:
    rows = list(csv.DictReader(stream))
used = [row for row in rows if row.get("used") == "yes"]
if not used:
    fail(f"{spares_path} marks no spare as used")

masks = {}
with open(masks_path) as stream:
    for line in stream:
        match = re.match(r"MASK (\S+) (unchanged|changed|FAIL changed)(.*)", line)
        if match:
            masks[match.group(1)] = (match.group(2) != "unchanged", match.group(3).strip(" :"))
if not masks:
    fail(f"no MASK line in {masks_path}")

print(f"# Change of {report.get('name')}, sign-off verdict {report.get('verdict')}")
print("# Written by scripts/change_summary.py from the sign-off report, the spare listing")
print("# and scripts/mask_diff.py between the base and the changed top.")
print()
print("frozen check")
for name, figure in sorted(frozen.get("figures", {}).items()):
    value = figure.get("value") if isinstance(figure, dict) else figure
    print(f"  {name}\t{value}")
for item in frozen.get("items", []):
    print(f"  {item['name']}\t{item['status']}\t{item['text']}")
print()
changed = [layer for layer, (moved, _) in masks.items() if moved]
print("masks changed\t" + (" ".join(changed) or "none"))
print("masks unchanged\t" + " ".join(layer for layer, (moved, _) in masks.items() if not moved))
for layer in changed:
    print(f"  {layer}\t{masks[layer][1]}")
print()
print(f"spares used\t{len(used)}")
keys = [key for key in ("instance", "cell", "cluster", "x_um", "y_um", "inputs", "outputs") if key in used[0]]
print("\t".join(keys))
for row in used:
    print("\t".join(row[key] for key in keys))
