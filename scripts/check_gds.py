import re
import sys

import klayout.db as db

failures = 0


def result(ok, item, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures += 1


if len(sys.argv) != 3:
    sys.exit("usage: check_gds.py GDS NETLIST")
gds_path, netlist_path = sys.argv[1:]

layout = db.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
result(tops == ["bonham_llr"], "top cell", f"{tops}, bonham_llr expected")
if tops != ["bonham_llr"]:
    sys.exit(1)
top = layout.top_cell()

# MASTERS IN THE NETLIST
# Every master that the netlist instantiates must be in the GDS with its own
# geometry, not as an empty reference, and the macros as often as in the
# netlist.
instance_line = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(")
netlist_counts = {}
with open(netlist_path) as netlist:
    for line in netlist:
        match = instance_line.match(line)
        if match:
            netlist_counts[match.group(1)] = netlist_counts.get(match.group(1), 0) + 1
result(len(netlist_counts) > 0, "netlist masters", f"{len(netlist_counts)} masters in {netlist_path}")

filled = set()
for index in layout.each_cell_bottom_up():
    cell = layout.cell(index)
    own_shapes = any(not cell.shapes(layer).is_empty() for layer in layout.layer_indexes())
    filled_children = any(child.cell_index in filled for child in cell.each_inst())
    if own_shapes or filled_children:
        filled.add(index)

missing = []
empty = []
for name in sorted(netlist_counts):
    cell = layout.cell(name)
    if cell is None:
        missing.append(name)
    elif cell.cell_index() not in filled:
        empty.append(name)
result(not missing and not empty, "masters with geometry",
       f"{len(netlist_counts)} masters, {len(missing)} missing {missing[:4]}, {len(empty)} empty {empty[:4]}")

placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    placed[name] = placed.get(name, 0) + instance.size()
for name in sorted(netlist_counts):
    if not name.startswith("sky130_sram"):
        continue
    cell = layout.cell(name)
    box = cell.dbbox() if cell else None
    result(placed.get(name, 0) == netlist_counts[name], f"macro {name}",
           f"{placed.get(name, 0)} placed in the GDS, {netlist_counts[name]} in the netlist, "
           f"{box.width():.2f} x {box.height():.2f} um" if box else "not in the GDS")

# KEEP-OUT
# The fuse-bank square at the south-west corner of the outline (layer 235/4),
# one fifth of its height on a side, holds no met1 to met3 drawing or pin.
boundary = layout.find_layer(235, 4)
outline = top.shapes(boundary).each() if boundary is not None else []
outline = [shape.bbox() for shape in outline]
result(len(outline) == 1, "outline", f"{len(outline)} boundary shapes on 235/4")
if len(outline) == 1:
    die = outline[0]
    side = die.height() // 5
    keepout = db.Box(die.left, die.bottom, die.left + side, die.bottom + side)
    shapes = 0
    for gds_layer in (68, 69, 70):
        for datatype in (20, 16):
            layer = layout.find_layer(gds_layer, datatype)
            if layer is None:
                continue
            region = db.Region(top.begin_shapes_rec_overlapping(layer, keepout)) & db.Region(keepout)
            shapes += region.count()
    result(shapes == 0, "keep-out", f"{shapes} met1 to met3 shapes in the {side * layout.dbu:.3f} um square")

if failures:
    print(f"gds check: {failures} failed")
    sys.exit(1)
print("gds check: all passed")
