# run with klayout -zz -rd def=... -rd gds=... -rd lefs='...' -rd cells='...'
# -rd tech=PLATFORM.lyt [-rd blocks='...'] [-rd empty=REGEX] -r flow/gds.py
import re
import sys

import klayout.db as db

def_file = globals()["def"]
out_file = globals()["gds"]
lef_files = globals()["lefs"].split()
cell_files = globals()["cells"].split() + globals().get("blocks", "").split()
empty = re.compile(globals().get("empty", "^$"))

# the kit's technology gives the layer map, pins on datatype 251 and labels
# on datatype 2. the LEF paths are given in full, because the technology's
# own path counts from the DEF's folder and the vias would be lost.
technology = db.Technology()
technology.load(globals()["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"read {def_file}: top cell {top.name}, {layout.cells()} cells")

# cell layouts
# each cell that the DEF places is cleared and filled with its drawn layout
placed = {layout.cell(index).name for index in top.called_cells()}
drawn = set()
for path in cell_files:
    library = db.Layout()
    library.read(path)
    for source in library.each_cell():
        if source.name not in placed or source.name in drawn:
            continue
        target = layout.cell(source.name)
        target.clear()
        target.copy_tree(source)
        drawn.add(source.name)
    print(f"{path}: {len(drawn)} cells drawn so far")

# cells without a layout
# the memories are abstracts only, so their cells are left empty
missing = []
for name in sorted(placed - drawn):
    cell = layout.cell(name)
    if empty.search(name):
        cell.clear()
    elif cell.is_leaf() and not name.startswith("VIA"):
        missing.append(name)
if missing:
    print(f"no layout for {len(missing)} cells, first {missing[0]}")
    sys.exit(1)

layout.write(out_file)
print(f"wrote {out_file}")
