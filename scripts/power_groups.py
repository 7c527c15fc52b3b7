#!/usr/bin/env python3
"""Power by instance and by group from sign-off's power/instances.tsv"""
import collections
import csv
import re
import sys

if len(sys.argv) < 2:
    sys.exit("usage: power_groups.py INSTANCES_TSV [COUNT]")
path = sys.argv[1]
count = int(sys.argv[2]) if len(sys.argv) > 2 else 20

with open(path) as handle:
    rows = list(csv.DictReader(handle, delimiter="\t"))
if not rows:
    sys.exit(f"power: FAIL, no instances in {path}")
for column in ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"):
    if column not in rows[0]:
        sys.exit(f"power: FAIL, no column {column} in {path}")

# name the group of one instance by its role in the layout
GROUPS = [
    ("clock tree buffers", r"^(clkbuf|clkload|clock_balance|clock_macro_buffer|cfg_scan_delay|\w+_clk_register_buffer|delaybuf)"),
    ("hold buffers", r"^hold"),
    ("repair and port buffers", r"^(place|rebuffer|wire|split|clone|input|output|eco|max_cap|max_length)\d*"),
]


def group_of(row):
    cell = row["cell"]
    if cell.startswith("fake"):
        return "SRAMs"
    for name, pattern in GROUPS:
        if re.match(pattern, row["instance"]):
            return name
    if cell.startswith(("SDF", "DFF", "DHL", "DLL", "ICG")):
        return "flops, latches and clock gates"
    if cell.startswith(("TAP", "FILLER", "DECAP")):
        return "taps and fill"
    return "logic"


total = collections.Counter()
cells = collections.Counter()
for row in rows:
    group = group_of(row)
    total[group] += float(row["total_w"])
    cells[group] += 1

whole = sum(total.values())
print(f"power: {len(rows)} instances, {whole * 1e3:.3f} mW in instances.tsv")
print(f"{'group':32s} {'cells':>7s} {'mW':>8s} {'share':>6s}")
for group, watts in total.most_common():
    print(f"{group:32s} {cells[group]:7d} {watts * 1e3:8.3f} {100 * watts / whole:5.1f}%")

print()
print(f"{'instance':60s} {'cell':28s} {'mW':>8s}")
for row in sorted(rows, key=lambda item: -float(item["total_w"]))[:count]:
    print(f"{row['instance'][:60]:60s} {row['cell']:28s} {float(row['total_w']) * 1e3:8.3f}")
