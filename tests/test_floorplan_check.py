import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CHECK = ROOT / "checks" / "floorplan_check.py"


def run_check(*args):
    return subprocess.run([sys.executable, str(CHECK), *args], capture_output=True, text=True, cwd=ROOT)


def test_flow_settings_meet_the_plan():
    result = run_check("--settings", "flow/settings.tcl", "--settings-only")
    assert result.returncode == 0, result.stdout
    assert " 0 failed" in result.stdout


def test_bad_settings_fail():
    result = run_check("--settings", "tests/cases/floorplan_bad_settings.tcl", "--settings-only")
    assert result.returncode == 1
    faults = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    assert len(faults) == 4, result.stdout
    assert any("starting utilization is 0.6" in line for line in faults)
    assert any("signal_layers M2-M8" in line for line in faults)
    assert any("512 flops" in line for line in faults)
    assert any("R180 on the west and MX on the east" in line for line in faults)


def test_missing_layout_fails(tmp_path):
    result = run_check("--settings", "flow/settings.tcl", "--lef-dir", str(tmp_path),
                       "--floorplan", str(tmp_path / "floorplan.def"), "--placed", str(tmp_path / "placed.def"),
                       "--chains", str(tmp_path / "scan_chains.txt"))
    assert result.returncode == 1
    assert "--placed" in result.stdout and "is missing" in result.stdout


def write_layout(folder, east_orient, fifo_gap):
    # a die of 256.5 x 171 um with the planned macro row, and the east macros in the given orientation
    lef = folder / "macros.lef"
    lef.write_text("MACRO fakeram_256x128\n  SIZE 16.720 BY 84.000 ;\nEND fakeram_256x128\n"
                   "MACRO fakeregfile_128x64\n  SIZE 8.360 BY 33.600 ;\nEND fakeregfile_128x64\n")
    orient = {"R180": "S", "MX": "FS", "R0": "N"}
    banks = ["nr[0]", "nr[1]", "nr[2]", "nr[3]", "nr[4]", "nr[5]", "nr[6]", "lte[0]", "lte[1]", "lte[2]"]
    columns = [2160, 35802, 52542, 86184, 102924, 136566, 153306, 186948, 203688, 237330]
    components = []
    for k, (bank, x) in enumerate(zip(banks, columns)):
        name = f"u_bank_{bank.split('[')[0]}\\[{bank[-2]}\\].u_ram"
        side = orient["R180"] if k % 2 == 0 else orient[east_orient]
        components.append(f"- {name} fakeram_256x128 + FIXED ( {x} 84780 ) {side} ;")
    for k, (fx, fy) in enumerate([(14202, 41040), (14202 + 8360 + fifo_gap, 41040),
                                  (14202, 7290), (14202 + 8360 + fifo_gap, 7290)]):
        side = orient["R180"] if k % 2 == 0 else orient["MX"]
        components.append(f"- u_ram_slice\\[{k}\\].u_ram fakeregfile_128x64 + FIXED ( {fx} {fy} ) {side} ;")
    rows = "\n".join(f"ROW ROW_{r} asap7sc7p5t 2160 {2160 + 270 * r} N DO 4670 BY 1 STEP 54 0 ;" for r in range(618))
    text = (f"VERSION 5.8 ;\nDESIGN dlur ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 256500 171180 ) ;\n"
            f"{rows}\nCOMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n"
            "PINS 0 ;\nEND PINS\nNETS 0 ;\nEND NETS\nEND DESIGN\n")
    layout = folder / "layout.def"
    layout.write_text(text)
    chains = folder / "scan_chains.txt"
    chains.write_text("")
    return ["--lef-dir", str(folder), "--floorplan", str(layout), "--placed", str(layout), "--chains", str(chains)]


def test_macro_row_and_fifo_faults_fail(tmp_path):
    good = run_check("--settings", "flow/settings.tcl", *write_layout(tmp_path, "MX", 10000))
    good_faults = [line for line in good.stdout.splitlines() if line.startswith("FAIL")]
    assert not any("expected" in line or "channel" in line or "grid" in line for line in good_faults), good.stdout

    bad = run_check("--settings", "flow/settings.tcl", *write_layout(tmp_path, "R0", 4000))
    assert bad.returncode == 1
    assert "FAIL bank nr1 is R0, MX expected" in bad.stdout
    assert "FAIL FIFO channel is 4.00 um" in bad.stdout
