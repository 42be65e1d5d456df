#!/usr/bin/env python3
import argparse
import os
import re
import sys

import simulation
from netlist import Netlist, cell_kind

# A reset leaves the flush handshake's state as it is unless the handshake is idle, so that a reset never cuts a
# handshake under way, and from every state the handshake reaches idle through a full flush. From all X the two
# sides hold each other unknown through the request and acknowledge synchronisers, which four-state simulation
# cannot resolve, so these registers start at 0 in one run and at 1 in the other, and the chip reset must make
# every other register known.
KNOWN_START = ["u_ingress_fifo.u_write_flush.state", "u_ingress_fifo.u_read_flush.state",
               "u_prefetch_fifo.u_write_flush.state", "u_prefetch_fifo.u_read_flush.state"]


def start_registers(netlist_path):
    netlist = Netlist(netlist_path)
    found = []
    for register in KNOWN_START:
        pattern = re.compile(re.escape(register) + r"(\[\d+\])?\$")
        flops = sorted(name for name in netlist.instances if pattern.match(name) and netlist.is_flop(name))
        if not flops:
            raise LookupError(f"no flop of {register} in the netlist")
        for name in flops:
            kind, _ = cell_kind(netlist.master(name))
            pins = netlist.instances[name][1]
            if "QN" in pins:
                found.append((name, "QN", True))
            elif "Q" in pins:
                found.append((name, "Q", False))
            else:
                raise LookupError(f"{name} ({kind}) has no Q or QN pin")
    return found


def write_force_header(path, registers, value):
    # the flop's own state is loaded at the clock edges inside the window, so it stays known after the release
    lines = ["task automatic force_sources();"]
    for name, pin, inverted in registers:
        lines.append(f"  force dut.\\{name} .{pin} = 1'b{value ^ inverted:d};")
    lines += ["endtask", "", "task automatic release_sources();"]
    lines += [f"  release dut.\\{name} .{pin};" for name, pin, _ in registers]
    lines.append("endtask")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def summary(log, status, seconds, label=""):
    lines = log.splitlines()
    for line in lines:
        if " unknown in " in line or "MISMATCH" in line:
            print(f"{line} ({label.rstrip(': ')})" if label else line)
    result = [line for line in lines if line.startswith("RESETX outputs")]
    if not result:
        print("\n".join(lines[-10:]))
        return False, f"{label}the simulation gave no result (exit {status})"
    words = result[-1].split()
    outputs, unknown, samples, errors = int(words[2]), int(words[4]), int(words[6]), int(words[8])
    passed = status == 0 and unknown == 0 and errors == 0 and samples > 1000
    return passed, (f"{label}{outputs - unknown} of {outputs} control outputs known in {samples} clk_dfe cycles "
                    f"after the chip reset, {seconds:.0f} s")


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", help="folder of the RTL, with its models/ folder")
    source.add_argument("--netlist")
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--simulator", required=True, help="command template with {files}, {top} and {work}")
    parser.add_argument("--netlist-options", default="")
    parser.add_argument("--no-known-start", action="store_true",
                        help="start every register of the netlist unknown, as for handshakes that the reset clears")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    bench = [os.path.join(simulation.ROOT, f) for f in ("tb/dlur_tb_pkg.sv", "tb/ahb_master.sv")]
    bench.append(os.path.join(simulation.ROOT, "checks", "reset_x_tb.sv"))

    if args.rtl:
        name = "outputs known after reset"
        try:
            files = simulation.rtl_files(args.rtl, args.kit_models)
        except OSError as error:
            return simulation.report(name, False, f"cannot prepare the run: {error}")
        log, status, seconds = simulation.run(args.simulator, files + bench, "reset_x_tb", args.work)
        passed, figure = summary(log, status, seconds)
        return simulation.report(name, passed, figure)

    name = "outputs known after reset (netlist)"
    work = os.path.abspath(args.work)
    try:
        files = simulation.netlist_files(args.netlist, work, args.kit_models)
        registers = [] if args.no_known_start else start_registers(args.netlist)
    except (OSError, LookupError) as error:
        return simulation.report(name, False, f"cannot prepare the run: {error}")

    if not registers:
        log, status, seconds = simulation.run(args.simulator, files + bench, "reset_x_tb", work,
                                              args.netlist_options.split())
        passed, figure = summary(log, status, seconds)
        return simulation.report(name, passed, f"no flop started known, {figure}")

    # one run with the listed registers at 0 and one at 1
    results = []
    for value in (0, 1):
        run_work = os.path.join(work, f"start{value}")
        os.makedirs(run_work, exist_ok=True)
        write_force_header(os.path.join(run_work, "reset_x_force.svh"), registers, value)
        options = ["+define+RESET_X_FORCE", f"+incdir+{run_work}"]
        log, status, seconds = simulation.run(args.simulator, options + files + bench, "reset_x_tb", run_work,
                                              args.netlist_options.split())
        results.append(summary(log, status, seconds, f"start {value}: "))

    passed = all(result[0] for result in results)
    figure = "; ".join(result[1] for result in results)
    return simulation.report(name, passed, f"{len(registers)} flush state flops started known, {figure}")


if __name__ == "__main__":
    sys.exit(main())
