#!/usr/bin/env python3
import argparse
import os
import sys

import simulation

SOURCES = ["clock_gate.sv", "models/ICGx1_ASAP7_75t_R.sv", "section_parser.sv"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="folder of the RTL, with its models/ folder")
    parser.add_argument("--simulator", required=True, help="command template with {files}, {top} and {work}")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    # The parser runs alone and its stop is driven directly, because in the block the FIFO's own stop hides a
    # header's push unless the stop lasts at most two cycles.
    name = "parser header under a FIFO stop"
    files = [os.path.join(os.path.abspath(args.rtl), source) for source in SOURCES]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        return simulation.report(name, False, f"cannot prepare the run: no {missing[0]}")
    files.append(os.path.join(simulation.ROOT, "checks", "parser_stop_tb.sv"))
    log, status, seconds = simulation.run(args.simulator, files, "parser_stop_tb", args.work)

    lines = log.splitlines()
    for line in lines:
        if line.startswith("ERROR"):
            print(line)
    result = [line for line in lines if line.startswith("PARSERSTOP")]
    if not result:
        print("\n".join(lines[-10:]))
        return simulation.report(name, False, f"the simulation gave no result (exit {status})")
    words = result[-1].split()
    sections, stopped, short, pushes, errors = (int(words[i]) for i in (2, 5, 8, 10, 12))
    passed = status == 0 and errors == 0 and sections >= 400 and short >= 50
    return simulation.report(name, passed, f"{sections} sections, {stopped} headers decoded under a stop "
                                           f"({short} of at most two cycles), {pushes} pushes, {errors} errors, "
                                           f"{seconds:.0f} s")


if __name__ == "__main__":
    sys.exit(main())
