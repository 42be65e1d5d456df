#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "checks"))
from netlist import Netlist  # noqa: E402

CLASSES = ("macro", "flop", "clock_gate", "logic", "port_buffer", "scan_enable_buffer", "repair", "hold_buffer",
           "clock_buffer", "spare", "tap", "fill")
MACROS = ("fakeram_256x128", "fakeregfile_128x64")


# the same classes as the layout report, by the names that each step gives its cells
def cell_class(name, master):
    if master in MACROS:
        return "macro"
    if name.startswith("FILLER") or master.startswith("DECAP"):
        return "fill"
    if name.startswith(("TAP_", "PHY_EDGE_ROW")):
        return "tap"
    if name.startswith("spare_"):
        return "spare"
    if master.startswith("ICG"):
        return "clock_gate"
    if re.match(r"(clkbuf|clkload|clkinv)", name) or name.endswith("_root"):
        return "clock_buffer"
    if re.fullmatch(r"(input|output)\d+", name):
        return "port_buffer"
    if name.startswith("scan_en_buffer"):
        return "scan_enable_buffer"
    if name.startswith("hold"):
        return "hold_buffer"
    # gates of cones rebuilt by setup repair (remap*) count as logic
    if re.match(r"(rebuffer|split|load_slew|max_length|max_cap|wire)", name):
        return "repair"
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", master):
        return "flop"
    return "logic"


def def_components(path):
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                return
            elif in_components and line.lstrip().startswith("- "):
                words = line.split()
                yield words[1].replace("\\", ""), words[2]


def count(pairs):
    counts = dict.fromkeys(CLASSES, 0)
    for name, master in pairs:
        counts[cell_class(name, master)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the synthesized netlist")
    parser.add_argument("--stages", nargs="+", required=True, help="STAGE=DEF pairs, in flow order")
    parser.add_argument("--layout-report", required=True, help="the hold and repair report of the final layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    columns = [("synthesis", count((name, master) for name, (master, _) in Netlist(args.netlist).instances.items()))]
    for stage in args.stages:
        name, path = stage.split("=", 1)
        columns.append((name, count(def_components(path))))

    lines = ["cells by class, from synthesis to the final layout",
             f"{'class':<20}" + "".join(f"{name:>14}" for name, _ in columns)]
    for cell in CLASSES:
        lines.append(f"{cell:<20}" + "".join(f"{counts[cell]:>14,}" for _, counts in columns))
    lines.append(f"{'placed, without fill':<20}" + "".join(
        f"{sum(value for key, value in counts.items() if key != 'fill'):>14,}" for _, counts in columns))
    # sign-off counts the standard cells without macros, taps and fill
    lines.append(f"{'standard cells':<20}" + "".join(
        f"{sum(value for key, value in counts.items() if key not in ('fill', 'tap', 'macro')):>14,}"
        for _, counts in columns))
    lines.append(f"{'standard, no spares':<20}" + "".join(
        f"{sum(value for key, value in counts.items() if key not in ('fill', 'tap', 'macro', 'spare')):>14,}"
        for _, counts in columns))
    with open(args.layout_report) as handle:
        layout = handle.read()
    if "hold buffers:" not in layout or "repair buffers:" not in layout:
        sys.exit(f"cell_account: {args.layout_report} lacks the hold or repair section")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n" + layout)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
