#!/usr/bin/env python3
import argparse
import os
import re
import sys

from netlist import Netlist, cell_kind
from simulation import report

SLVT_LIMIT = 0.28
UTILIZATION = 0.52
UPLINK_BITS = 512
UPLINK_STAGES = 2


def slvt_share(args):
    name = "SLVT share"
    try:
        cells = Netlist(args.netlist).logic_cells()
    except OSError as error:
        return report(name, False, f"cannot read the netlist: {error}")
    counts = {"R": 0, "L": 0, "SL": 0}
    for master in cells.values():
        _, threshold = cell_kind(master)
        if threshold in counts:
            counts[threshold] += 1
    total = sum(counts.values())
    if total == 0:
        return report(name, False, f"no kit cell in {args.netlist}")
    share = counts["SL"] / total
    return report(name, share <= SLVT_LIMIT,
                  f"{share:.1%} of {total} cells ({counts['SL']} SLVT, {counts['L']} LVT, {counts['R']} RVT), "
                  f"limit {SLVT_LIMIT:.0%}")


def utilization(args):
    # the floorplan check's reader, with macros and cells over the core rows, taps left out
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from floorplan_check import core_box, read_def, read_lef_sizes

    name = "starting utilization"
    try:
        layout = read_def(args.floorplan)
        sizes = read_lef_sizes(args.lef_dir)
    except (OSError, AttributeError) as error:
        return report(name, False, f"cannot read the floorplan: {error}")
    unknown = sorted({c[0] for c in layout["components"].values() if c[0] not in sizes})
    if unknown or not layout["rows"]:
        return report(name, False, f"no LEF size for {unknown[:3]} or no rows")
    area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in layout["components"].values()
               if not c[0].startswith("TAPCELL"))
    x0, y0, x1, y1 = core_box(layout)
    measured = area / ((x1 - x0) * (y1 - y0))
    figures = [f"{measured:.1%} from the floorplan DEF"]
    values = [measured]
    if args.log:
        try:
            with open(args.log) as handle:
                found = re.findall(r"Effective utilization:\s+([\d.]+)", handle.read())
        except OSError as error:
            return report(name, False, f"cannot read {args.log}: {error}")
        if not found:
            return report(name, False, f"no utilization in {args.log}")
        values.append(float(found[-1]))
        figures.append(f"{values[-1]:.1%} in the floorplan log")
    passed = all(round(value, 2) == UTILIZATION for value in values)
    return report(name, passed, ", ".join(figures) + f", target {UTILIZATION:.0%}")


def clock_source(netlist, net):
    # through buffers, inverters and clock gates to a port
    seen = set()
    while net not in netlist.ports and net not in seen:
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        instance, _ = driver
        kind, _ = cell_kind(netlist.master(instance))
        if kind.startswith(("BUF", "INV", "HB")):
            net = netlist.pin(instance, "A")
        elif kind.startswith("ICG"):
            net = netlist.pin(instance, "CLK")
        else:
            return None
    return net if net in netlist.ports else None


def flops_reached(netlist, net, exclude):
    """Flops whose data pin the net reaches through logic, and the ports it reaches, scan inputs left out."""
    flops = set()
    ports = set()
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.split("[")[0] in netlist.ports:
            ports.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if instance == exclude:
                continue
            kind, _ = cell_kind(netlist.master(instance))
            if kind.startswith(("DFF", "SDF")):
                if pin == "D":
                    flops.add(instance)
            elif kind.startswith("ICG") or kind.startswith(("fakeram", "fakeregfile")):
                continue
            else:
                for out_pin in ("Y", "CON", "SN"):
                    out = netlist.pin(instance, out_pin)
                    if out:
                        pending.append(out)
    return flops, ports


def output_net(netlist, flop):
    return netlist.pin(flop, "QN") or netlist.pin(flop, "Q")


def uplink_stages(args):
    name = "uplink stages"
    try:
        netlist = Netlist(args.netlist)
    except OSError as error:
        return report(name, False, f"cannot read the netlist: {error}")
    pairs = [(f"ul_in_data[{i}]", f"ul_out_data[{i}]") for i in range(UPLINK_BITS)]
    pairs.append(("ul_in_valid", "ul_out_valid"))
    faults = []
    failing = set()
    for source, target in pairs:
        # stage by stage from the input, each flop's own output left out of its next stage
        reached = {}
        frontier = {None: source}
        for stage in range(UPLINK_STAGES + 2):
            next_frontier = {}
            for flop, net in frontier.items():
                flops, ports = flops_reached(netlist, net, flop)
                if target in ports:
                    reached.setdefault(stage, set()).add(flop)
                for found in flops:
                    next_frontier[found] = output_net(netlist, found)
            frontier = next_frontier
            if not frontier:
                break
            clocks = {clock_source(netlist, netlist.pin(f, "CLK")) for f in frontier}
            if clocks != {"clk_dfe"}:
                faults.append(f"{source}: stage {stage + 1} clocked by {sorted(map(str, clocks))}")
                failing.add(source)
                break
        stages = sorted(reached)
        if stages != [UPLINK_STAGES]:
            faults.append(f"{source} reaches {target} after {stages or 'no'} register stages")
            failing.add(source)
    for fault in faults[:10]:
        print(fault)
    passed = not faults
    return report(name, passed, f"{len(pairs) - len(failing)} of "
                                f"{len(pairs)} uplink bits reach the north pins after exactly {UPLINK_STAGES} "
                                f"clk_dfe register stages")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("slvt")
    command.add_argument("--netlist", required=True)
    command.set_defaults(run=slvt_share)

    command = commands.add_parser("utilization")
    command.add_argument("--floorplan", required=True, help="DEF after the floorplan stage")
    command.add_argument("--lef-dir", required=True)
    command.add_argument("--log", help="log of the floorplan stage")
    command.set_defaults(run=utilization)

    command = commands.add_parser("uplink")
    command.add_argument("--netlist", required=True)
    command.set_defaults(run=uplink_stages)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
