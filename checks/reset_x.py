#!/usr/bin/env python3
import argparse
import os
import sys

import simulation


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
    except OSError as error:
        return simulation.report(name, False, f"cannot prepare the run: {error}")
    log, status, seconds = simulation.run(args.simulator, files + bench, "reset_x_tb", work,
                                          args.netlist_options.split())
    passed, figure = summary(log, status, seconds)
    return simulation.report(name, passed, figure)


if __name__ == "__main__":
    sys.exit(main())
