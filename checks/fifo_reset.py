#!/usr/bin/env python3
import argparse
import os
import sys

import simulation

SOURCES = ["flush_handshake.sv", "sync_cell.sv", "reset_sync.sv", "clock_gate.sv", "sram_2clk_128x64.sv",
           "ingress_fifo.sv", "prefetch_fifo.sv", "models/fakeregfile_128x64.sv", "models/ICGx1_ASAP7_75t_R.sv"]

# clk_fab and clk_core in mode A and mode B, then clk_core and clk_dfe
RUNS = [("ingress FIFO, mode A", 0, 2.0, 0.9042),
        ("ingress FIFO, mode B", 0, 2.0, 1.3563),
        ("prefetch FIFO, mode A", 1, 0.9042, 1.0172)]


def summary(log, status):
    lines = log.splitlines()
    for line in lines:
        if line.startswith("ERROR"):
            print(line)
    result = [line for line in lines if line.startswith("FIFORESET cases")]
    if not result:
        print("\n".join(lines[-10:]))
        return False, f"the simulation gave no result (exit {status})"
    words = result[-1].split()
    cases, offsets, pushes, pops, generations, errors = (int(words[i]) for i in (2, 4, 6, 8, 10, 12))
    kinds = [line.split(" ", 2)[2] for line in lines if line.startswith("FIFORESET errors")]
    latency = [line.split(" ", 1)[1] for line in lines if line.startswith("FIFORESET latest")]
    # every case but the power-up clears a pointer that has moved
    passed = status == 0 and errors == 0 and cases > 100 and pops > 10000 and generations >= cases - 1
    return passed, (f"{cases} cases ({offsets} overlap offsets), {pushes} pushes, {pops} pops, "
                    f"{generations} clears, {errors} errors ({kinds[-1] if kinds else 'no counts'}); "
                    + "; ".join(latency))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="folder of the RTL, with its models/ folder")
    parser.add_argument("--simulator", required=True, help="command template with {files}, {top} and {work}")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    rtl = os.path.abspath(args.rtl)
    files = [os.path.join(rtl, name) for name in SOURCES]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        return simulation.report("two-clock FIFO resets", False, f"cannot prepare the run: no {missing[0]}")
    with open(files[0]) as handle:
        joint = "joint_reset_seen" in handle.read()
    options = ["+define+JOINT_RESET"] if joint else []
    files.append(os.path.join(simulation.ROOT, "checks", "fifo_reset_tb.sv"))

    failed = 0
    for name, prefetch, write_period, read_period in RUNS:
        work = os.path.join(args.work, name.split(",")[0].split()[0] + "_" + name.split()[-1].lower())
        parameters = ["-G", f"PREFETCH={prefetch}", "-G", f"WRITE_PERIOD={write_period}",
                      "-G", f"READ_PERIOD={read_period}"]
        log, status, seconds = simulation.run(args.simulator, options + files, "fifo_reset_tb", work, parameters)
        passed, figure = summary(log, status)
        failed += simulation.report(f"{name} resets", passed, f"{figure}, {seconds:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
