#!/usr/bin/env python3
import argparse
import collections
import re
import sys

MACROS = {"fakeram_256x128": "grid", "fakeregfile_128x64": "ingress FIFO"}

UNITS = [
    ("bank channels", r"u_core\.u_grid_banks\.g_channel"),
    ("grid banks", r"u_core\.u_grid_banks\."),
    ("merger", r"u_core\.u_grid_merger\."),
    ("expander", r"u_core\.u_prb_expander\."),
    ("writer", r"u_core\.u_grid_writer\."),
    ("scheduler", r"u_core\.u_symbol_scheduler\."),
    ("prefetch FIFO", r"u_prefetch_fifo\."),
    ("ingress FIFO", r"u_ingress_fifo\."),
    ("section parser", r"u_section_parser\."),
    ("counters", r"u_(core|dfe)_counters\."),
    ("AHB registers", r"u_ahb_regs\."),
    ("uplink", r"u_uplink_pipe\."),
    ("timer", r"u_symbol_timer\."),
    ("output controller", r"u_output_ctrl\."),
    ("clock mux", r"u_clock_mux\."),
]


def cell_class(name, cell):
    if cell in MACROS:
        return "macros"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flops"
    if name.startswith(("clkbuf", "clkload")) or "clk" in name.split(".")[-1] and cell.startswith(("BUF", "INV")):
        return "clock tree buffers"
    return "logic and buffers"


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return "top level: tree, port and repair buffers"


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off instance table by class and by unit")
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="fixed power added per macro instance, as the sign-off configuration gives it")
    args = parser.parse_args()

    added = {}
    for item in args.macro_mw:
        cell, value = item.split("=")
        added[cell] = float(value)

    classes = collections.defaultdict(lambda: [0, 0.0])
    macros = collections.defaultdict(lambda: [0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0])
    with open(args.table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"{args.table}: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{args.table}: line with {len(fields)} fields: {line.strip()}")
            name, cell = fields[0], fields[1]
            if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            power = float(fields[-1]) * 1e3
            kind = cell_class(name, cell)
            classes[kind][0] += 1
            classes[kind][1] += power
            if kind == "macros":
                label = MACROS[cell]
                macros[label][0] += 1
                macros[label][1] += power
                if cell not in added:
                    sys.exit(f"no fixed power given for macro {cell}")
            else:
                units[unit_of(name)][0] += 1
                units[unit_of(name)][1] += power

    fixed = sum(count * added[cell] for cell, count in
                collections.Counter(cell for cell in added for _ in range(macros[MACROS[cell]][0])).items())
    total = sum(power for _, power in classes.values()) + fixed
    print(f"{'class':34s} {'instances':>9s} {'mW':>8s}")
    print(f"{'macros, fixed power added':34s} {sum(c for c, _ in macros.values()):9d} {fixed:8.2f}")
    for label, (count, power) in sorted(macros.items()):
        print(f"{'macros, Liberty, ' + label:34s} {count:9d} {power:8.2f}")
    for kind in ("flops", "clock tree buffers", "clock gates", "logic and buffers"):
        count, power = classes[kind]
        print(f"{kind:34s} {count:9d} {power:8.2f}")
    print(f"{'total':34s} {'':9s} {total:8.2f}")
    print()
    print(f"{'unit, cells without macros':34s} {'instances':>9s} {'mW':>8s}")
    for unit, (count, power) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{unit:34s} {count:9d} {power:8.2f}")


if __name__ == "__main__":
    main()
