import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CHECK = ROOT / "checks" / "spare_reach.py"

SIZES = {
    "INVx2_ASAP7_75t_R": (0.324, 0.27, "CORE"),
    "INVx3_ASAP7_75t_R": (0.378, 0.27, "CORE"),
    "SDFHx1_ASAP7_75t_R": (1.458, 0.27, "CORE"),
    "TIELOx1_ASAP7_75t_R": (0.216, 0.27, "CORE TIELOW"),
    "NAND2x1_ASAP7_75t_R": (0.324, 0.27, "CORE"),
    "TAPCELL_ASAP7_75t_R": (0.108, 0.27, "CORE WELLTAP"),
    "FILLER_ASAP7_75t_R": (0.054, 0.27, "CORE SPACER"),
    "fakeram_256x128": (16.72, 84.0, "BLOCK"),
}


def island(number, x, y, inv="INVx2_ASAP7_75t_R", tie=True):
    # the members of one island in a row starting at (x, y) um
    members = [(f"spare_{number:02d}_inv_0", inv, x), (f"spare_{number:02d}_flop_0", "SDFHx1_ASAP7_75t_R", x + 0.5)]
    if tie:
        members.append((f"spare_{number:02d}_tie", "TIELOx1_ASAP7_75t_R", x + 2.0))
    return [(name, master, left, y) for name, master, left in members]


def write_layout(folder, components, nets=""):
    # a die of 100 x 40 um, places in um
    lef = folder / "cells.lef"
    lef.write_text("".join(f"MACRO {name}\n  CLASS {kind} ;\n  SIZE {width} BY {height} ;\nEND {name}\n"
                           for name, (width, height, kind) in SIZES.items()))
    settings = folder / "settings.tcl"
    settings.write_text("set spare_mix {\n  inv INVx2_ASAP7_75t_R flop SDFHx1_ASAP7_75t_R tie TIELOx1_ASAP7_75t_R\n}\n"
                        "set spare_reach 20.0\nset scan_clock_mux_output {u_clock_mux?u_core_clock_or}\n")
    lines = [f"- {name} {master} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) N ;"
             for name, master, x, y in components]
    layout = folder / "layout.def"
    layout.write_text("VERSION 5.8 ;\nDESIGN dlur ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                      "DIEAREA ( 0 0 ) ( 100000 40000 ) ;\n"
                      f"COMPONENTS {len(lines)} ;\n" + "\n".join(lines) + "\nEND COMPONENTS\n"
                      f"PINS 0 ;\nEND PINS\nNETS {nets.count(';')} ;\n{nets}END NETS\nEND DESIGN\n")
    return layout, ["--lef-dir", str(folder), "--settings", str(settings)]


def run_check(*args):
    return subprocess.run([sys.executable, str(CHECK), *args], capture_output=True, text=True, cwd=ROOT)


def faults(result):
    return [line for line in result.stdout.splitlines() if line.startswith("FAIL")]


def test_cells_within_reach_pass(tmp_path):
    components = island(0, 10, 10) + island(1, 50, 10) + [
        ("u_near", "NAND2x1_ASAP7_75t_R", 24, 14),
        ("tap_far", "TAPCELL_ASAP7_75t_R", 95, 35),
        ("fill_far", "FILLER_ASAP7_75t_R", 95, 30),
        ("u_ram", "fakeram_256x128", 80, 0),
    ]
    layout, options = write_layout(tmp_path, components)
    result = run_check("--def", str(layout), *options)
    assert result.returncode == 0, result.stdout
    assert "spares: 2 islands, 6 cells beside 1 standard cells" in result.stdout
    assert result.stdout.splitlines()[-1] == "spare reach: PASS"


def test_far_cell_fails_with_kind_and_distance(tmp_path):
    components = island(0, 10, 10) + island(1, 50, 10) + [("u_far", "NAND2x1_ASAP7_75t_R", 90, 30)]
    layout, options = write_layout(tmp_path, components)
    result = run_check("--def", str(layout), *options)
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == "spare reach: FAIL"
    # centre (90.162, 30.135) against the inverter's (50.162, 10.135)
    found = faults(result)
    assert "FAIL inv: 1 cells over 20.0 um, the worst u_far at (90.2, 30.1) is 60.00 um from a spare inv" in found
    assert any(re.match(r"FAIL tie: 1 cells over 20.0 um, the worst u_far .* is 58\.0\d um", line) for line in found)


def test_resized_spare_and_short_island_fail(tmp_path):
    components = island(0, 10, 10, tie=False) + island(1, 50, 10, inv="INVx3_ASAP7_75t_R")
    layout, options = write_layout(tmp_path, components)
    result = run_check("--def", str(layout), *options)
    assert result.returncode == 1
    assert ("FAIL spare_01_inv_0 is INVx3_ASAP7_75t_R, spare_mix gives INVx2_ASAP7_75t_R: it was resized"
            in faults(result))
    assert "FAIL island 00 has 2 of 3 members, without tie_0" in faults(result)


def test_no_spares_and_unreadable_layout_fail(tmp_path):
    layout, options = write_layout(tmp_path, [("u_cell", "NAND2x1_ASAP7_75t_R", 10, 10)])
    result = run_check("--def", str(layout), *options)
    assert result.returncode == 1
    assert "FAIL the layout has no spare cells" in faults(result)

    result = run_check("--def", str(tmp_path / "missing.def"), *options)
    assert result.returncode == 1
    assert any("cannot be read" in line for line in faults(result))


def test_flop_distance_by_clock_is_reported(tmp_path):
    components = island(0, 10, 10) + island(1, 50, 10) + [("u_reg", "SDFHx1_ASAP7_75t_R", 40, 10)]
    nets = ("- clk_fab ( PIN clk_fab ) ( u_reg CLK ) ( spare_00_flop_0 CLK ) + USE SIGNAL ;\n"
            "- clk_core ( spare_01_flop_0 CLK ) + USE SIGNAL ;\n")
    layout, options = write_layout(tmp_path, components, nets)
    islands = tmp_path / "spare_islands.tcl"
    islands.write_text("spare_island 0 11.000 10.000 clk_fab\nspare_island 1 51.000 10.000 clk_core\n")
    result = run_check("--def", str(layout), *options, "--islands", str(islands))
    assert result.returncode == 0, result.stdout
    assert "not held to the reach" in result.stdout
    assert re.search(r"clk_fab +1 scan flops, +1 spare flops, worst 29\.50 um at u_reg", result.stdout), result.stdout
    assert re.search(r"clk_core +0 scan flops, +1 spare flops", result.stdout), result.stdout


def test_central_island_dropped(tmp_path):
    components = island(0, 10, 10) + island(1, 50, 20) + [("u_cell", "NAND2x1_ASAP7_75t_R", 30, 15)]
    nets = "- spare_01_low ( spare_01_tie L ) ( spare_01_inv_0 A )\n  ( spare_01_flop_0 D ) + USE SIGNAL ;\n"
    layout, options = write_layout(tmp_path, components, nets)
    copy = tmp_path / "without.def"
    result = run_check("--def", str(layout), *options, "--drop-central-island", str(copy))
    assert result.returncode == 0, result.stdout
    assert result.stdout.startswith("removed island 01 ")
    text = copy.read_text()
    assert "COMPONENTS 4 ;" in text and "spare_01_inv_0" not in text and "- spare_01_low" in text

    result = run_check("--def", str(copy), *options)
    assert result.returncode == 1
    assert "spares: 1 islands, 3 cells" in result.stdout
