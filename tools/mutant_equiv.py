#!/usr/bin/env python3

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# The parser and the ingress FIFO as the top joins them. The macros are dropped from the check and the read data
# is left open, because every entry is written under the pointers alone and no data bit reaches the control.
PARSER_INGRESS = """module parser_ingress (
  input  logic         scan_en,
  input  logic         clk_fab,
  input  logic         fabric_reset,
  input  logic         rst_fab_n,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic         ingress_enable,
  input  logic         core_not_ready,
  output logic         event_malformed,
  output logic         event_range_error,
  output logic         event_truncated,
  output logic         event_ingress_full,
  input  logic         clk_core,
  input  logic         core_reset,
  output logic         read_request,
  output logic         out_valid,
  input  logic         out_pop
);

  logic         fifo_stopped;
  logic [7:0]   fifo_free;
  logic         push_valid;
  logic [255:0] push_data;

  section_parser u_section_parser (
    .clk               (clk_fab),
    .scan_en           (scan_en),
    .reset             (fabric_reset),
    .reset_n           (rst_fab_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tlast      (s_axis_tlast),
    .ingress_enable    (ingress_enable),
    .core_not_ready    (core_not_ready),
    .fifo_stopped      (fifo_stopped),
    .fifo_free         (fifo_free),
    .push_valid        (push_valid),
    .push_data         (push_data),
    .event_malformed   (event_malformed),
    .event_range_error (event_range_error),
    .event_truncated   (event_truncated),
    .event_ingress_full(event_ingress_full)
  );

  ingress_fifo u_ingress_fifo (
    .scan_en      (scan_en),
    .write_clk    (clk_fab),
    .write_reset  (fabric_reset),
    .push_valid   (push_valid),
    .push_data    (push_data),
    .free_count   (fifo_free),
    .write_stopped(fifo_stopped),
    .read_clk     (clk_core),
    .read_reset   (core_reset),
    .read_request (read_request),
    .out_valid    (out_valid),
    .out_data     (),
    .out_pop      (out_pop)
  );

endmodule
"""

# Each edit names a file, the text as written and the mutant's text. A derived module is a renamed copy of a
# module that one instance takes, so that the mutant reaches that instance alone.
MUTANTS = {
    # tag 2 holds an item only while the phase is busy or the item holds a credit
    "merger_idle_tag2": dict(
        top="grid_merger",
        files=["rtl/clock_gate.sv", "rtl/models/ICGx1_ASAP7_75t_R.sv", "rtl/dlur_pkg.sv", "rtl/grid_merger.sv"],
        edits=[("rtl/grid_merger.sv", "& ~tag_2.valid &", "& 1'b1 &")],
        clocks=["clk"],
        reset={"rst": 1}),
    # a reset in IDLE finds the acknowledge low, and both versions reach REQUEST two cycles later
    "prefetch_write_flush_reset": dict(
        top="prefetch_fifo",
        files=["rtl/clock_gate.sv", "rtl/models/ICGx1_ASAP7_75t_R.sv", "rtl/sync_cell.sv", "rtl/flush_handshake.sv",
               "rtl/prefetch_fifo.sv"],
        derived=("rtl/flush_handshake.sv", "flush_handshake_mutant",
                 [("if (!reset || state != IDLE) begin", "if (1'b1 || state != IDLE) begin")]),
        edits=[("rtl/prefetch_fifo.sv", "flush_handshake u_write_flush (", "flush_handshake_mutant u_write_flush (")],
        clocks=["write_clk", "read_clk"],
        reset={"write_reset": 1, "read_reset": 1},
        # Every entry bit is written and read under the same pointers and no data bit reaches the control, so one
        # free bit (push_first) stands for all of them.
        held=["push_data", "push_last", "push_carrier", "push_mode", "push_symbol"]),
    # caught by the bench, so the job has to find them different
    "merger_phase_end": dict(
        top="grid_merger",
        files=["rtl/clock_gate.sv", "rtl/models/ICGx1_ASAP7_75t_R.sv", "rtl/dlur_pkg.sv", "rtl/grid_merger.sv"],
        edits=[("rtl/grid_merger.sv", "assign phase_end = (phase == PHASE_PRIME) | (phase == PHASE_HELD) | (remaining == 10'd1);",
                "assign phase_end = ~((phase == PHASE_PRIME) | (phase == PHASE_HELD) | (remaining == 10'd1));")],
        clocks=["clk"],
        reset={"rst": 1}),
    "prefetch_push_ready": dict(
        top="prefetch_fifo",
        files=["rtl/clock_gate.sv", "rtl/models/ICGx1_ASAP7_75t_R.sv", "rtl/sync_cell.sv", "rtl/flush_handshake.sv",
               "rtl/prefetch_fifo.sv"],
        edits=[("rtl/prefetch_fifo.sv", "assign push_ready = space & ~write_stopped;",
                "assign push_ready = space & write_stopped;")],
        clocks=["write_clk", "read_clk"],
        reset={"write_reset": 1, "read_reset": 1},
        held=["push_data", "push_last", "push_carrier", "push_mode", "push_symbol"]),
    # A stop of one or two fabric cycles that ends before the header's push lets the FIFO take that header, so
    # the FIFO masks the mutant only where every stop lasts longer.
    "parser_header_stop": dict(
        top="parser_ingress",
        files=["rtl/clock_gate.sv", "rtl/models/ICGx1_ASAP7_75t_R.sv", "rtl/sync_cell.sv", "rtl/flush_handshake.sv",
               "rtl/sram_2clk_128x64.sv", "rtl/models/fakeregfile_128x64.sv", "rtl/ingress_fifo.sv",
               "rtl/section_parser.sv", "parser_ingress.sv"],
        texts={"parser_ingress.sv": PARSER_INGRESS},
        macros=["fakeregfile_128x64"],
        derived=("rtl/section_parser.sv", "section_parser_mutant",
                 [("push_valid <= (good_header && !fifo_stopped) ||", "push_valid <= (good_header && 1'b1) ||")]),
        edits=[("parser_ingress.sv", "section_parser u_section_parser (", "section_parser_mutant u_section_parser (")],
        clocks=["clk_fab", "clk_core"],
        reset={"fabric_reset": 1, "rst_fab_n": 0, "core_reset": 1}),
    # survivors that change only the timing
    "counters_snapshot_acknowledge": dict(
        top="event_counters",
        files=["rtl/clock_gate.sv", "rtl/models/ICGx1_ASAP7_75t_R.sv", "rtl/sync_cell.sv", "rtl/event_counters.sv"],
        edits=[("rtl/event_counters.sv", ".enable     (request_synced != acknowledge),",
                ".enable     (request_synced != 1'b0),")],
        clocks=["clk"],
        reset={"reset": 1, "initialize": 1}),
    "bank_pin_slot": dict(
        top="grid_bank_channel",
        files=["rtl/clock_gate.sv", "rtl/models/ICGx1_ASAP7_75t_R.sv", "rtl/grid_bank_channel.sv"],
        edits=[("rtl/grid_bank_channel.sv", "pin_slot <= candidate_slot;", "pin_slot <= pin_slot;")],
        clocks=["clk"],
        reset={"rst": 1}),
}

VERDICTS = {0: "equivalent", 1: "different"}


def run(command, folder, log):
    with open(folder / log, "w") as handle:
        return subprocess.run(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT).returncode


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        sys.exit(f"{where}: the text '{old}' is not there exactly once")
    return text.replace(old, new)


def write_sources(spec, folder):
    """The unit as written in golden/, the mutant in mutant/; returns both file lists."""
    golden = folder / "golden"
    mutant = folder / "mutant"
    for path in (golden, mutant):
        path.mkdir(parents=True)
    golden_files = []
    mutant_files = []
    for name in spec["files"]:
        text = spec.get("texts", {}).get(name) or (ROOT / name).read_text()
        (golden / pathlib.Path(name).name).write_text(text)
        golden_files.append(golden / pathlib.Path(name).name)
        for path, old, new in spec["edits"]:
            if path == name:
                text = replace_once(text, old, new, name)
        (mutant / pathlib.Path(name).name).write_text(text)
        mutant_files.append(mutant / pathlib.Path(name).name)
    if "derived" in spec:
        source, module, edits = spec["derived"]
        text = (ROOT / source).read_text()
        text = re.sub(r"\bmodule\s+%s\b" % pathlib.Path(source).stem, "module " + module, text, count=1)
        for old, new in edits:
            text = replace_once(text, old, new, source)
        (mutant / (module + ".sv")).write_text(text)
        mutant_files.append(mutant / (module + ".sv"))
    return golden_files, mutant_files


def eqcheck(spec, folder, golden_files, mutant_files, libraries, threads, wall):
    inputs = folder / "in"
    inputs.mkdir()
    top = spec["top"]
    # the library's macros take the place of their models, which ABC alone reads
    macros = [word for library in libraries for word in ("--lib", library)] if spec.get("macros") else []
    status = run(["gatesyn", "ref", "--top", top, "--ignore-assertions", "-o", str(inputs / "golden.v")] + macros
                 + [str(path) for path in golden_files], folder, "reference.log")
    if status:
        sys.exit(f"{top}: the reference was not written, see {folder}/reference.log")
    command = ["gatesyn", "--top", top, "--registers", "keep", "--same-polarity", "--period", "1000",
               "--ignore-assertions", "--threads", str(threads), "-o", str(inputs / "mutant.v")]
    for library in libraries:
        command += ["--lib", library]
    if run(command + [str(path) for path in mutant_files], folder, "synthesis.log"):
        sys.exit(f"{top}: the mutant was not synthesized, see {folder}/synthesis.log")

    reset = ", ".join(f"{name}: {value}" for name, value in spec["reset"].items())
    lines = [
        "input_paths:",
        "  - ['in/golden.v', 'in/golden.v.boxes']",
        "  - ['in/mutant.v', 'in/golden.v.boxes']",
        f"verilog_design1_top: {top}",
        f"verilog_design2_top: {top}",
        "liberty_files: [%s]" % ", ".join(f"'{path}'" for path in libraries),
        "mode: reset",
        "reset: {%s}" % reset,
        "unset_registers: coupled",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [%s]" % ", ".join(spec["clocks"]),
    ]
    if len(spec["clocks"]) > 1:
        # a reset long enough for both synchronizer chains, on each clock
        lines += ["reset_cycles: 16", "settle_on: each_clock", "control_rule: off", "crossings: best_effort"]
    else:
        lines += ["reset_cycles: 1"]
    if spec.get("macros"):
        lines.append("ignored_cells: [%s]" % ", ".join(spec["macros"]))
    held = held_bits(spec, inputs / "golden.v")
    if held:
        lines.append("constants: {%s}" % ", ".join(f"'{bit}': 0" for bit in held))
    lines += [f"threads: {threads}", f"budget_wall_s: {wall}", "report_json: report.json", "log_file: eqcheck.log"]
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")
    return run(["eqcheck", "--config", "job.yaml"], folder, "eqcheck_run.log")


def held_bits(spec, reference):
    """Bits of the held inputs, as the reference declares them."""
    bits = []
    text = reference.read_text()
    for name in spec.get("held", []):
        match = re.search(r"\binput\s+(?:\[(\d+):(\d+)\]\s+)?%s\s*;" % re.escape(name), text)
        if not match:
            sys.exit(f"{spec['top']} has no input {name}")
        if match.group(1) is None:
            bits.append(name)
        else:
            high, low = int(match.group(1)), int(match.group(2))
            bits += [f"{name}[{index}]" for index in range(low, high + 1)]
    return bits


def abc_check(spec, folder, golden_files, mutant_files, seconds):
    """Sequential equivalence from a start of zeros under any inputs: a miter for ABC's dprove."""
    top = spec["top"]
    if any(pathlib.Path(path).stem != top for path, _, _ in spec["edits"]):
        sys.exit(f"{top}: the miter takes edits of the top's own file only")
    renamed = folder / "mutant_top.sv"
    text = (folder / "mutant" / f"{top}.sv").read_text()
    renamed.write_text(re.sub(r"\bmodule\s+%s\b" % top, f"module {top}_mutant", text, count=1))
    others = [path for path in mutant_files if path.name != f"{top}.sv" and path.parent.name == "mutant"
              and not (folder / "golden" / path.name).exists()]
    sources = [str(path) for path in golden_files] + [str(renamed)] + [str(path) for path in others]
    script = [
        f"read_slang --top {top} --top {top}_mutant --ignore-assertions " + " ".join(sources),
        "proc",
        "opt_clean",
        f"miter -equiv -flatten {top} {top}_mutant miter",
        "hierarchy -top miter",
        "flatten",
    ]
    for name in spec.get("held", []):
        script.append(f"delete -port miter/in_{name}")
    script += ["opt_clean", "memory -nomap", "memory_map", "opt_clean", "setundef -undriven -init -zero"]
    # clock gates hold a latch, which the AIG takes only as logic on a global clock
    if len(spec["clocks"]) > 1 or "rtl/clock_gate.sv" in spec["files"]:
        script.append("clk2fflogic")
    script += ["dffunmap", "techmap", "opt_clean", "dffunmap", "aigmap", "write_aiger -zinit miter.aig"]
    (folder / "miter.ys").write_text("\n".join(script) + "\n")
    if run(["yosys", "-q", "miter.ys"], folder, "miter.log"):
        sys.exit(f"{top}: the miter was not written, see {folder}/miter.log")
    try:
        with open(folder / "dprove.log", "w") as handle:
            subprocess.run(["yosys-abc", "-c", "read_aiger miter.aig; print_stats; dprove -v"], cwd=folder,
                           stdout=handle, stderr=subprocess.STDOUT, timeout=seconds)
    except subprocess.TimeoutExpired:
        return 2
    # the bounded search reports a difference in capitals
    log = (folder / "dprove.log").read_text().lower()
    if "networks are equivalent" in log:
        return 0
    if "networks are not equivalent" in log:
        return 1
    return 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, type=pathlib.Path, help="one folder below it for each mutant")
    parser.add_argument("--expect", choices=["equivalent", "different"])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=300, help="eqcheck's budget in seconds")
    parser.add_argument("--lib", action="append", default=[], required=True)
    parser.add_argument("mutants", nargs="+", choices=sorted(MUTANTS))
    args = parser.parse_args()

    failed = 0
    for name in args.mutants:
        spec = MUTANTS[name]
        folder = args.folder.resolve() / name
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        golden_files, mutant_files = write_sources(spec, folder)

        # Both run. eqcheck decides where it answers, ABC stands in where it gives none, and two answers must agree.
        checked = eqcheck(spec, folder, golden_files, mutant_files, args.lib, args.threads, args.wall)
        if checked not in (0, 1, 2):
            sys.exit(f"{name}: eqcheck could not judge the job (exit {checked}), see {folder}/eqcheck_run.log")
        proved = abc_check(spec, folder, golden_files, mutant_files, 1800)
        first = VERDICTS.get(checked, f"no answer, exit {checked}")
        second = VERDICTS.get(proved, "no answer")
        if checked in VERDICTS and proved in VERDICTS and checked != proved:
            verdict = "contradiction"
        else:
            verdict = VERDICTS.get(checked, VERDICTS.get(proved, "no answer"))
        print(f"{name}: {verdict} (eqcheck: {first}; ABC dprove from a start of zeros: {second})")
        if verdict not in VERDICTS.values() or (args.expect and verdict != args.expect):
            failed += 1
    if failed:
        sys.exit(f"{failed} of {len(args.mutants)} mutants are undecided or not {args.expect or 'decided'}")


if __name__ == "__main__":
    main()
