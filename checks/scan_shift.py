#!/usr/bin/env python3
import argparse
import os
import sys

from netlist import Netlist, cell_kind
import simulation


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "chain":
                chains[int(words[1])] = (words[2], words[4:])
    return chains


def inverters_before(netlist, net):
    # inverting buffers between a scan output and the next scan input
    count = 0
    seen = set()
    while net in netlist.driver and net not in seen:
        seen.add(net)
        name, _ = netlist.driver[net]
        kind, _ = cell_kind(netlist.master(name))
        if kind.startswith(("BUF", "HB")):
            net = netlist.pin(name, "A")
        elif kind.startswith(("INV", "CKINV")):
            count += 1
            net = netlist.pin(name, "A")
        else:
            break
    return count


def chain_table(netlist, chains, ports):
    rows = []
    for index in range(ports):
        if index not in chains:
            rows.append("0")
            continue
        _, flops = chains[index]
        inversions = len(flops)
        for flop in flops:
            if flop in netlist.instances:
                inversions += inverters_before(netlist, netlist.pin(flop, "SI"))
        inversions += inverters_before(netlist, f"scan_out[{index}]")
        rows.append(f"{(inversions % 2) << 16 | len(flops):08x}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--simulator", required=True, help="command template with {files}, {top} and {work}")
    parser.add_argument("--netlist-options", default="")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    name = "scan shift"
    try:
        netlist = Netlist(args.netlist)
        chains = read_chains(args.chains)
        width = netlist.ports["scan_in"][1]
        ports = int(width.strip("[]").split(":")[0]) + 1
        files = simulation.netlist_files(args.netlist, args.work, args.kit_models)
    except (OSError, KeyError, ValueError) as error:
        return simulation.report(name, False, f"cannot prepare the run: {error}")
    if not chains:
        return simulation.report(name, False, f"no chain in {args.chains}")

    table = os.path.join(os.path.abspath(args.work), "chains.hex")
    with open(table, "w") as handle:
        handle.write("\n".join(chain_table(netlist, chains, ports)) + "\n")
    longest = max(len(flops) for _, flops in chains.values())
    files.append(os.path.join(simulation.ROOT, "checks", "scan_shift_tb.sv"))
    if ports > 64:
        return simulation.report(name, False, f"{ports} scan ports, the harness takes 64")
    extra = args.netlist_options.split() + [f"+chains={table}", f"+used={ports}"]
    log, status, seconds = simulation.run(args.simulator, files, "scan_shift_tb", args.work, extra)
    for line in log.splitlines():
        if line.startswith("chain "):
            print(line)
    summary = [line for line in log.splitlines() if line.startswith("SCAN ")]
    if not summary:
        print("\n".join(log.splitlines()[-10:]))
        return simulation.report(name, False, f"the simulation gave no result (exit {status})")
    words = summary[-1].split()
    failed = int(words[-1])
    shifted = int(words[4])
    passed = status == 0 and failed == 0 and shifted == len(chains) == ports
    return simulation.report(name, passed, f"{shifted - failed} of {ports} chains shift through "
                                           f"(up to {longest} flops), {seconds:.0f} s")


if __name__ == "__main__":
    sys.exit(main())
