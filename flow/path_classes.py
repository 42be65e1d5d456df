#!/usr/bin/env python3
import argparse
import csv
import re
from collections import defaultdict

parser = argparse.ArgumentParser(description="Group setup endpoints into path classes.")
parser.add_argument("table", help="tab-separated endpoints from flow/path_classes.tcl")
parser.add_argument("--bits", action="store_true", help="keep bit indices in register names")
args = parser.parse_args()

notes = []
lines = []
with open(args.table) as handle:
    for line in handle:
        if line.startswith("#"):
            notes.append(line[1:].strip())
        else:
            lines.append(line)
rows = []
for row in csv.DictReader(lines, delimiter="\t"):
    for key, value in row.items():
        if re.fullmatch(r"-?\d+(\.\d+)?", value):
            row[key] = float(value)
    rows.append(row)


def mean(members, field):
    return sum(member[field] for member in members) / len(members)


def negative(members):
    return sum(min(member["slack"], 0.0) for member in members)


def worst(members):
    return min(member["slack"] for member in members)


def numbers(values):
    return [f"{value:.0f}" if index == 0 else f"{value:.1f}" for index, value in enumerate(values)]


def show(header, table):
    widths = [max(len(line[column]) for line in [header] + table) for column in range(len(header))]
    for line in [header] + table:
        print("  ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip())
    print()


# layout threshold voltages
for note in notes:
    print(note)
    words = note.split()
    if words[:2] == ["layout", "cells"]:
        counts = dict(zip(words[2::2], map(int, words[3::2])))
        print(f"SLVT share of the layout {100.0 * counts['SL'] / sum(counts.values()):.1f}%")
if rows:
    print(f"endpoints {len(rows)}, worst slack {worst(rows):.1f}, tns {negative(rows):.1f}")
else:
    print("no endpoints")
print()

# classes by unit, kinds of end and clocks
classes = defaultdict(list)
for row in rows:
    key = (row["unit"], row["start_unit"], f"{row['start_kind']}>{row['end_kind']}",
           f"{row['launch_clock']}>{row['capture_clock']}")
    classes[key].append(row)
order = sorted(classes, key=lambda key: (negative(classes[key]), worst(classes[key])))
total = negative(rows) or 1.0

# shares of the time taken from the budget: cells, wires, skew less reconvergence credit, setup and uncertainty
table = []
for key in order:
    members = classes[key]
    used = sum(member["budget"] - member["slack"] for member in members)
    cells = sum(member["launch_delay"] + member["cell_delay"] for member in members)
    wires = sum(member["wire_delay"] for member in members)
    skew = sum(-member["skew"] - member["crpr"] for member in members)
    margins = sum(member["setup"] + member["uncertainty"] for member in members)
    values = [len(members), worst(members), negative(members), 100.0 * negative(members) / total,
              mean(members, "depth"), mean(members, "buffers"), 100.0 * cells / used, 100.0 * wires / used,
              100.0 * skew / used, 100.0 * margins / used, mean(members, "launch_delay"), mean(members, "skew"),
              mean(members, "crpr"), mean(members, "rvt"), mean(members, "lvt"), mean(members, "slvt")]
    table.append(list(key) + numbers(values))
show(["unit", "from", "kinds", "clocks", "count", "wns", "tns", "tns%", "depth", "buf", "cell%", "wire%", "skew%",
      "setup%", "clk-q", "skew", "crpr", "R", "L", "SL"], table)

# worst path of each class
table = []
for key in order:
    path = min(classes[key], key=lambda member: member["slack"])
    table.append([key[0], f"{path['slack']:.1f}", path["startpoint"], path["endpoint"]])
show(["unit", "slack", "startpoint", "endpoint"], table)

# register groups, bit indices folded
def register(pin):
    name = pin.split("/")[0]
    return name if args.bits else re.sub(r"\[\d+\]", "[*]", name)


groups = defaultdict(list)
for row in rows:
    groups[(register(row["endpoint"]), register(row["startpoint"]))].append(row)
table = []
for key in sorted(groups, key=lambda key: negative(groups[key])):
    members = groups[key]
    values = [len(members), worst(members), negative(members), mean(members, "depth"), mean(members, "launch_delay"),
              mean(members, "cell_delay"), mean(members, "wire_delay"), mean(members, "setup"), mean(members, "skew")]
    table.append(list(key) + numbers(values))
show(["endpoint", "startpoint", "count", "wns", "tns", "depth", "clk-q", "cells", "wires", "setup", "skew"], table)
