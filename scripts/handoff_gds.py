# ============================================================================
# handoff_gds.py : read-back of the block's GDS in KLayout
# ============================================================================

import re
import sys

import klayout.db as db

gds_path, netlist_path, size = sys.argv[1], sys.argv[2], float(sys.argv[3])
notch = size / 2

REGFILES = {"fakeregfile_128x64": 4, "fakeregfile_64x64": 8}
DIE_AREA_LAYER = (235, 0)

problems = []

layout = db.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["weft_rco"]:
    print(f"FAIL gds  top cells {tops}")
    sys.exit(1)
top = layout.top_cell()

box = top.dbbox()
if (box.left, box.bottom, box.right, box.top) != (0, 0, size, size):
    problems.append(f"extent {box}")

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# The regfiles are abstract in the kit, so they must be the only empty cells
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() or cell.is_ghost_cell())
if empty != sorted(REGFILES):
    problems.append(f"empty cells {empty[:6]}")
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name in REGFILES:
        placed[name] = placed.get(name, 0) + instance.size()
if placed != REGFILES:
    problems.append(f"regfile instances {placed}")

# ----------------------------------------------------------------------------
# Pin labels
# ----------------------------------------------------------------------------

ports = set()
for line in open(netlist_path):
    match = re.match(r"\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
    if match:
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            ports.update(f"{match.group(5)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            ports.add(match.group(5))
    elif re.match(r"\s*wire\s", line):
        break

labels = set()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 2:
        continue
    for shape in top.shapes(index).each(db.Shapes.STexts):
        labels.add(shape.text_string)
missing = sorted(ports - labels)
if missing:
    problems.append(f"{len(missing)} ports without a label, {missing[:4]}")
if not {"VDD", "VSS"} <= labels:
    problems.append("no VDD or VSS label")

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------

# The adapter may use the whole notch, so nothing but the die area box and
# a box of exactly the notch may reach into it
inside = db.DBox(notch, notch, size, size).enlarged(-0.001, -0.001)
marker = db.DBox(notch, notch, size, size)
intruders = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) == DIE_AREA_LAYER:
        continue
    shapes = top.begin_shapes_rec_touching(index, inside)
    while not shapes.at_end():
        shape_box = shapes.shape().dbbox().transformed(shapes.dtrans())
        if shape_box != marker:
            key = f"{info.layer}/{info.datatype}"
            intruders[key] = intruders.get(key, 0) + 1
        shapes.next()
if intruders:
    problems.append(f"shapes in the notch {intruders}")

verdict = "PASS" if not problems else "FAIL"
print(f"{verdict} gds  top cell weft_rco {box.width()} x {box.height()} um, "
      f"empty cells {', '.join(empty)} ({sum(placed.values())} placed), "
      f"{len(ports & labels)} of {len(ports)} port labels"
      + (f"; {len(problems)} problems: {'; '.join(problems[:4])}" if problems else ""))
sys.exit(0 if not problems else 1)
