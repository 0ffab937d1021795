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
block_names = set()
for path in cell_files:
    library = db.Layout()
    library.read(path)
    if path in globals().get("blocks", "").split():
        block_names |= {cell.name for cell in library.top_cells()}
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

# hardened blocks
# the DEF reader places a mirrored block by its origin alone, so a block in
# FS stood below its place. each block is placed again from the DEF, with
# its outline from the LEF kept at the DEF location
def_text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
sizes = {}
for path in lef_files:
    for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;",
                                          open(path).read(), re.S | re.M):
        sizes[name] = (float(width), float(height))
orientations = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}
placements = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                        def_text, re.M)
for name in sorted(block_names & placed):
    cell = layout.cell(name)
    for instance in list(top.each_inst()):
        if instance.cell_index == cell.cell_index():
            instance.delete()
    width, height = sizes[name]
    count = 0
    for component, master, x, y, orient in placements:
        if master != name:
            continue
        rotation, mirror = orientations[orient]
        outline = db.DTrans(rotation, mirror, 0, 0) * db.DBox(0, 0, width, height)
        x, y = int(x) / units, int(y) / units
        trans = db.DTrans(rotation, mirror, x - outline.left, y - outline.bottom)
        top.insert(db.DCellInstArray(cell.cell_index(), trans))
        count += 1
    print(f"{name}: {count} placements from the DEF")

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
print(f"wrote {out_file}")
