# ============================================================================
# gds.py  stream the final layout with the kit's cell layouts
# ============================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--black-box", action="append", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Layout from the DEF
# ----------------------------------------------------------------------------
# The LEF files are given by absolute path, because the technology file
# would look for them relative to the DEF's folder and lose the vias.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
library_cells = {}
for path in args.gds:
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        library_cells.setdefault(cell.name, (library, cell))

used = {layout.cell(index).name for index in top.called_cells()}
missing = []
for name in sorted(used):
    cell = layout.cell(name)
    if name in library_cells:
        library, source = library_cells[name]
        cell.clear()
        cell.copy_tree(source)
    elif name.startswith("VIA") or "_VIA" in name or name.startswith("via"):
        continue
    elif any(name.startswith(prefix) for prefix in args.black_box):
        print(f"black box: {name}")
    elif cell.is_empty() or not any(True for _ in cell.each_inst()):
        missing.append(name)

if missing:
    sys.exit("no layout for cells: " + " ".join(missing))

# ----------------------------------------------------------------------------
# Port shapes
# ----------------------------------------------------------------------------
# The DEF reader puts block pins on the pin purpose only. They are copied to
# the drawing purpose of their layer, so that the metal reaches every pin.
pin_datatype = 251
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawing = layout.layer(info.layer, 0)
    top.shapes(drawing).insert(top.shapes(index))
    print(f"port shapes {info.layer}/{info.datatype} copied to {info.layer}/0: {top.shapes(index).size()}")

layout.write(args.out)
print(f"wrote {args.out}: top cell {top.name}, {len(used)} cells")
