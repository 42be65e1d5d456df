#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

DELAY_LINE = re.compile(r"^\s*(?:\d+\s+[0-9.]+\s+)?[0-9.]+\s+(-?[0-9.]+)\s+(-?[0-9.]+) ([v^]) (\S+) \((\S+)\)")


def paths(report):
    with open(report) as handle:
        text = handle.read()
    for block in re.split(r"\n(?=Startpoint: )", text):
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if block.startswith("Startpoint:") and slack:
            yield float(slack.group(1)), block


def excerpt(block, stages=4):
    lines = [line.rstrip() for line in block.splitlines()]
    head = [line for line in lines if re.match(r"^(Startpoint|Endpoint|Path Group):", line)]
    start = re.match(r"Startpoint: (\S+)", head[0]).group(1)
    end = re.match(r"Endpoint: (\S+)", head[1]).group(1)
    arrival = next(index for index, line in enumerate(lines) if "data arrival time" in line)
    first = next((index for index, line in enumerate(lines)
                  if (DELAY_LINE.match(line) and DELAY_LINE.match(line).group(4) in (start, ))
                  or f" {start}/" in line), None)
    if first is None:
        sys.exit(f"run_excerpts: the path from {start} has no start line")
    launch = DELAY_LINE.match(lines[first])
    data = [(float(DELAY_LINE.match(line).group(1)), line) for line in lines[first + 1:arrival]
            if DELAY_LINE.match(line)]
    keep = set(line for _, line in sorted(data, key=lambda item: -abs(item[0]))[:stages])
    capture = [line for line in lines[arrival + 1:] if f" {end}/" in line and DELAY_LINE.match(line)]
    port = "/" not in launch.group(4) if launch else True
    summary = [f"  {'arrival at the input port' if port else 'launch clock at the start point'} "
               f"{float(launch.group(2)) * 1000:.1f} ps" if launch else "  launched at the input port",
               f"  {len(data)} stages in the data path, the {min(stages, len(data))} slowest:"]
    summary += [line for line in lines[first + 1:arrival] if line in keep]
    summary += [f"  capture clock at the end point {float(DELAY_LINE.match(capture[0]).group(2)) * 1000:.1f} ps"
                if capture else "  captured at the output port" if "output port" in head[1] else
                "  no capture clock path (a max_delay bound without clock latency)"]
    checks = [line for line in lines if re.search(r"(clock uncertainty|reconvergence pessimism|library (setup|hold) "
                                                   r"time|output external delay|input external delay|max_delay)$", line)]
    slack = [line for line in lines if re.search(r"slack \((MET|VIOLATED)\)", line)]
    return head + summary + checks + slack


def worst(report):
    found = list(paths(report))
    if not found:
        sys.exit(f"run_excerpts: no path with a slack in {report}")
    return min(found, key=lambda item: item[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the sign-off run's folder")
    parser.add_argument("--clock-check", required=True)
    parser.add_argument("--account", required=True)
    parser.add_argument("--stage-times", required=True)
    parser.add_argument("--step-times", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = [f"written by flow/run_excerpts.py (make run-excerpts) from {args.signoff}, {args.clock_check}, "
           f"{args.account}, {args.stage_times} and {args.step_times}", ""]
    report = json.load(open(os.path.join(args.signoff, "report.json")))
    out.append(f"sign-off verdict {report['verdict']}, version {report['version']}")
    seconds = {name: check.get("seconds") for name, check in report["checks"].items()}
    out.append("check seconds (from the start of the run): " + ", ".join(
        f"{name} {value:.0f}" for name, value in sorted(seconds.items(), key=lambda item: item[1] or 0) if value))

    timing = os.path.join(args.signoff, "timing")
    for mode in ("mode_a", "mode_b", "scan_shift"):
        slack, block = worst(os.path.join(timing, mode, "SS", "setup.rpt"))
        out += ["", f"worst setup path, {mode} at SS ({slack * 1000:.1f} ps)"] + excerpt(block)
    for corner in ("SS", "FF"):
        candidates = [(worst(os.path.join(timing, mode, corner, "hold.rpt")), mode)
                      for mode in ("mode_a", "mode_b", "scan_shift")]
        (slack, block), mode = min(candidates, key=lambda item: item[0][0])
        out += ["", f"worst hold path at {corner}, over the three modes: {mode} ({slack * 1000:.1f} ps)"] + excerpt(block)

    out += ["", "clock trees of the final layout (own clock check; skew and insertion without derates)"]
    reports = sorted(glob.glob(os.path.join(args.clock_check, "final_*.txt")))
    if not reports:
        sys.exit(f"run_excerpts: no clock check report in {args.clock_check}")
    for path in reports:
        with open(path) as handle:
            out += [line.rstrip() for line in handle if re.match(r"^final \S+ \S+\s+clk_", line)]

    out += [""] + open(args.account).read().rstrip().splitlines()

    out += ["", "flow stage wall times, last run of each"]
    last = {}
    for line in open(args.stage_times):
        words = line.split()
        if len(words) == 3:
            last[words[0]] = line.rstrip()
    out += list(last.values())
    out += [""] + [line.rstrip() for line in open(args.step_times)]

    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"run_excerpts: wrote {args.out}")


if __name__ == "__main__":
    main()
