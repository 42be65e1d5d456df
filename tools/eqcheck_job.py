#!/usr/bin/env python3
"""Write an eqcheck job that proves a netlist of dlur equal to its RTL reference."""

import argparse
import pathlib
import re
import shutil
import sys

CLOCKS = ["clk_fab", "clk_a", "clk_b", "clk_dfe"]
SCAN_OUTPUT = "scan_out"


def without_port(text, top, port):
    """Turn an output port of the top module into a plain wire."""
    header = re.compile(r"(module\s+%s\s*\()(.*?)(\)\s*;)" % re.escape(top), re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"no module {top} in the netlist")
    names = [name.strip() for name in match.group(2).split(",")]
    if port not in names:
        sys.exit(f"module {top} has no port {port}")
    names.remove(port)
    text = text[: match.start(2)] + ", ".join(names) + text[match.end(2):]
    declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port))
    text, count = declaration.subn(r"wire\1%s;" % port, text, count=1)
    if count != 1:
        sys.exit(f"no declaration of the output {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--reference", required=True, type=pathlib.Path)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--stages", type=pathlib.Path)
    parser.add_argument("--scan", action="store_true", help="hold scan off and compare without the scan outputs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    inputs = args.folder / "in"
    if args.folder.exists():
        shutil.rmtree(args.folder)
    inputs.mkdir(parents=True)

    boxes = args.reference.with_name(args.reference.name + ".boxes")
    shutil.copy(args.reference, inputs / "reference.v")
    shutil.copy(boxes, inputs / "reference.v.boxes")
    netlist = args.netlist.read_text()
    if args.scan:
        netlist = without_port(netlist, "dlur", SCAN_OUTPUT)
    (inputs / "netlist.v").write_text(netlist)

    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        "verilog_design1_top: dlur",
        "verilog_design2_top: dlur",
        "liberty_files: [%s]" % ", ".join(f"'{path}'" for path in args.liberty),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [%s]" % ", ".join(CLOCKS),
        "control_rule: off",
    ]
    if args.scan:
        lines.append("constants: {scan_en: 0}")
    if args.stages:
        shutil.copytree(args.stages, inputs / "stages")
        lines.append("hints: ['in/stages']")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (args.folder / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
