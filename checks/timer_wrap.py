#!/usr/bin/env python3
import argparse
import os
import sys

import simulation


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="folder of the RTL")
    parser.add_argument("--simulator", required=True, help="command template with {files}, {top} and {work}")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    # The timer runs alone, because two frames of the whole block do not fit the bench's time.
    name = "timer frame wrap"
    timer = os.path.join(os.path.abspath(args.rtl), "symbol_timer.sv")
    if not os.path.isfile(timer):
        return simulation.report(name, False, f"cannot prepare the run: no {timer}")
    files = [timer, os.path.join(simulation.ROOT, "checks", "timer_wrap_tb.sv")]
    log, status, seconds = simulation.run(args.simulator, files, "timer_wrap_tb", args.work)

    lines = log.splitlines()
    for line in lines:
        if line.startswith("ERROR"):
            print(line)
    result = [line for line in lines if line.startswith("TIMERWRAP")]
    if not result:
        print("\n".join(lines[-10:]))
        return simulation.report(name, False, f"the simulation gave no result (exit {status})")
    words = result[-1].split()
    nr, lte, errors = int(words[2]), int(words[3]), int(words[5])
    passed = status == 0 and errors == 0
    return simulation.report(name, passed, f"{nr} NR and {lte} LTE closes over a wrap without a pulse and a pulse on "
                                           f"the next boundary, {errors} errors, {seconds:.0f} s")


if __name__ == "__main__":
    sys.exit(main())
