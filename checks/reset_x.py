#!/usr/bin/env python3
import argparse
import os
import sys

import simulation


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="folder of the RTL, with its models/ folder")
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--simulator", required=True, help="command template with {files}, {top} and {work}")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    name = "outputs known after reset"
    try:
        files = simulation.rtl_files(args.rtl, args.kit_models)
    except OSError as error:
        return simulation.report(name, False, f"cannot prepare the run: {error}")
    bench = [os.path.join(simulation.ROOT, f) for f in ("tb/dlur_tb_pkg.sv", "tb/ahb_master.sv")]
    files += bench + [os.path.join(simulation.ROOT, "checks", "reset_x_tb.sv")]
    log, status, seconds = simulation.run(args.simulator, files, "reset_x_tb", args.work)

    lines = log.splitlines()
    for line in lines:
        if " unknown in " in line or "MISMATCH" in line:
            print(line)
    summary = [line for line in lines if line.startswith("RESETX outputs")]
    if not summary:
        print("\n".join(lines[-10:]))
        return simulation.report(name, False, f"the simulation gave no result (exit {status})")
    words = summary[-1].split()
    outputs, unknown, samples, errors = int(words[2]), int(words[4]), int(words[6]), int(words[8])
    passed = status == 0 and unknown == 0 and errors == 0 and samples > 1000
    return simulation.report(name, passed, f"{outputs - unknown} of {outputs} control outputs known in "
                                           f"{samples} clk_dfe cycles after the chip reset, {seconds:.0f} s")


if __name__ == "__main__":
    sys.exit(main())
