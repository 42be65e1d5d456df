#!/usr/bin/env python3
import argparse
import importlib.util
import os
import re
import sys

import simulation

SECTIONS_AHEAD = 150
CORE_CLOCK = {"rtl": "dut.u_clock_mux.u_core_clock_or.Y", "netlist": "dut.\\u_clock_mux.u_core_clock_or .Y"}


def write_short_case(folder, frame_cycles):
    # The testbench's mux switch run with every frame cut short by an early frame pulse. The switch waits
    # for the close of the next frame's first NR symbol, so the sections of the symbol after it are sent
    # from just before that close, and the switch falls under ingress traffic.
    path = os.path.join(simulation.ROOT, "tests", "gen_cases.py")
    spec = importlib.util.spec_from_file_location("gen_cases", path)
    cases = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(cases)
    cases.MODEL = cases.load_model(os.path.join(simulation.ROOT, "model", "dlur_model.py"))
    run = cases.Run("mux_switch", 3, [0, 1, 0], seed=53, frame_cycles=frame_cycles)
    switch_point = run.close(0, 1) - SECTIONS_AHEAD
    for frame in range(run.frames):
        for carrier in (0, 1):
            for n in run.symbols(frame, carrier):
                if frame > 0 and carrier == 0 and n == 2:
                    run.cover(frame, carrier, n, pieces=3, send=cases.SEND_AT, time=switch_point)
                else:
                    run.cover(frame, carrier, n, pieces=run.random.choice([1, 2, 3]))
    cases.generate(cases.MODEL, run, os.path.join(folder, "tests", "cases", "mux_switch"))
    return sum(len(run.symbols(frame, carrier)) for frame in range(run.frames) for carrier in (0, 1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", help="folder of the RTL, with its models/ folder")
    parser.add_argument("--netlist")
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--simulator", required=True, help="command template with {files}, {top} and {work}")
    parser.add_argument("--netlist-options", default="")
    parser.add_argument("--frame-cycles", type=int, default=0,
                        help="cut every frame to this many clk_dfe cycles; 0 runs the committed case")
    parser.add_argument("--period-ns", type=float, default=0.9042, help="clk_a's period of the speed grade")
    parser.add_argument("--shortest-phase-ps", type=float, default=452.0,
                        help="the speed grade's bound on every clk_core phase")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    level = "netlist" if args.netlist else "rtl"
    name = f"mux switch ({level})"
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    try:
        if args.netlist:
            files = simulation.netlist_files(args.netlist, work, args.kit_models)
        else:
            files = simulation.rtl_files(args.rtl, args.kit_models)
        folder = simulation.ROOT
        symbols = None
        if args.frame_cycles:
            folder = work
            symbols = write_short_case(work, args.frame_cycles)
    except (OSError, ImportError, AttributeError) as error:
        return simulation.report(name, False, f"cannot prepare the run: {error}")

    header = os.path.join(work, "core_clock.svh")
    with open(header, "w") as handle:
        handle.write(f"`define CORE_CLOCK {CORE_CLOCK[level]}\n")
    files += [header] + simulation.bench_files() + [os.path.join(simulation.ROOT, "checks", "mux_switch_tb.sv")]
    extra = (args.netlist_options.split() if args.netlist else []) + ["+test=mux_switch", f"+period_ns={args.period_ns}"]
    log, status, seconds = simulation.run(args.simulator, files, "mux_switch_tb", work, extra, folder=folder)

    lines = log.splitlines()
    for line in lines:
        if line.startswith(("SWITCH", "MISMATCH", "checks ")) or "MISMATCH" in line:
            print(line)
    summary = [line for line in lines if line.startswith("MUXSWITCH")]
    if not summary:
        print("\n".join(lines[-10:]))
        return simulation.report(name, False, f"the simulation gave no result (exit {status})")
    figures = dict(re.findall(r"(\w+) (-?[\d.]+)", summary[-1]))
    shortest = min(float(figures["shortest_high_ps"]), float(figures["shortest_low_ps"]))
    bench_passed = "BENCH PASS" in lines and not any("BENCH FAIL" in line for line in lines)
    switched = int(figures["a_to_b"]) >= 1 and int(figures["b_to_a"]) >= 1
    passed = (status == 0 and bench_passed and switched and shortest >= args.shortest_phase_ps
              and int(figures["quiet"]) == 0 and int(figures["unknown"]) == 0)
    frames = f"frames cut to {args.frame_cycles} cycles, {symbols} symbols" if symbols else "committed case"
    return simulation.report(name, passed,
                             f"shortest clk_core phase {shortest:.1f} ps (bound {args.shortest_phase_ps:.1f} ps, clk_a "
                             f"{args.period_ns * 1000:.1f} ps), {figures['a_to_b']} A to B and "
                             f"{figures['b_to_a']} B to A under traffic, bench {'passed' if bench_passed else 'failed'}"
                             f" ({frames}), {seconds:.0f} s")


if __name__ == "__main__":
    sys.exit(main())
