import glob
import json
import os
import re
import shlex
import subprocess
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACRO_MODELS = ["rtl/models/fakeram_256x128.sv", "rtl/models/fakeregfile_128x64.sv"]
# the testbench's files as the sign-off bench lists them
with open(os.path.join(ROOT, "design.json")) as handle:
    BENCH_FILES = json.load(handle)["bench"]["files"]


def kit_models(kit_dir):
    files = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*.v"))) + [os.path.join(kit_dir, "empty.v")]
    missing = [f for f in files if not os.path.exists(f)]
    if missing or len(files) < 6:
        raise FileNotFoundError(f"cell models missing in {kit_dir}")
    return files


def rtl_files(rtl_dir, kit_dir):
    sources = sorted(glob.glob(os.path.join(os.path.abspath(rtl_dir), "*.sv")))
    package = [f for f in sources if os.path.basename(f) == "dlur_pkg.sv"]
    if not package:
        raise FileNotFoundError(f"no dlur_pkg.sv in {rtl_dir}")
    models = sorted(glob.glob(os.path.join(os.path.abspath(rtl_dir), "models", "*.sv")))
    # the RTL instantiates the kit's OR cell in the clock mux
    simple = [f for f in kit_models(kit_dir) if "SIMPLE" in f]
    return package + [f for f in sources if f not in package] + models + ["-v " + f for f in simple]


def netlist_files(netlist, work, kit_dir):
    # the kit models only the RVT cells, and the LVT and SLVT cells have the same function
    os.makedirs(work, exist_ok=True)
    copy = os.path.join(os.path.abspath(work), "netlist_rvt.v")
    with open(netlist) as source, open(copy, "w") as target:
        for line in source:
            target.write(re.sub(r"_ASAP7_75t_(?:L|SL)\b", "_ASAP7_75t_R", line))
    models = [os.path.join(ROOT, f) for f in MACRO_MODELS]
    return [copy] + models + ["-v " + f for f in kit_models(kit_dir)]


def bench_files():
    return [os.path.join(ROOT, f) for f in BENCH_FILES]


def run(template, files, top, work, extra=(), log_name="sim.log", timeout=7200, folder=ROOT):
    """Compile and run with the simulator command template; returns the log, the exit code and the seconds."""
    work = os.path.abspath(work)
    os.makedirs(work, exist_ok=True)
    file_list = os.path.join(work, f"{top}.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")
    command = template.format(files=file_list, top=top, work=work)
    arguments = shlex.split(command) + list(extra)
    log_path = os.path.join(work, log_name)
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(arguments, stdout=log, stderr=subprocess.STDOUT, cwd=folder, timeout=timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = -1
        except OSError as error:
            log.write(f"cannot start the simulator: {error}\n")
            status = -2
    with open(log_path) as log:
        text = log.read()
    return text, status, time.time() - start


def report(name, passed, figure):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {figure}", flush=True)
    return 0 if passed else 1
