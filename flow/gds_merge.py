import glob
import os
import re
import sys

import pya

tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
# the technology file names its LEF relative to the DEF's folder, which would lose the vias here;
# the cells' LEFs give their sizes, without which flipped rows are placed one row too low
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))
    + [os.path.join(lef_dir, name + ".lef") for name in ("fakeram_256x128", "fakeregfile_128x64")]
)

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"gds merge: expected one top cell, found {[cell.name for cell in top]}")
top = top[0]

# the cells' own layout replaces their LEF abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(path)

# cells with no layout: only those allowed may stay empty
allowed = re.compile(allow_empty)
used = set(top.called_cells())
missing = []
for index in used:
    cell = layout.cell(index)
    if cell.name.startswith("VIA") or allowed.fullmatch(cell.name):
        continue
    if cell.is_empty():
        missing.append(cell.name)
if missing:
    sys.exit(f"gds merge: no layout for {len(missing)} cells, first {sorted(missing)[:10]}")

# cells of the libraries that the design does not use are left out
keep = used | {top.cell_index()}
layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in keep])

layout.write(out)
print(f"gds merge: wrote {out}, top cell {top.name}, {len(keep)} cells")
