# No TopMetal2 in the block's GDS: the layer belongs to the chip top
import sys
import xml.etree.ElementTree as ElementTree

import pya

# Layer numbers by name from the kit's layer properties.
numbers = set()
for entry in ElementTree.parse(layers).getroot().iter("properties"):
    name = entry.findtext("name") or ""
    source = entry.findtext("source") or ""
    if name.split(".")[0] == "TopMetal2" and "/" in source:
        numbers.add(int(source.split("@")[0].split("/")[0]))
if not numbers:
    print(f"FAIL no TopMetal2 layer in {layers}")
    sys.exit(1)

layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"FAIL {gds} has {len(tops)} top cells")
    sys.exit(1)
top = tops[0]

# Shapes through the whole hierarchy, every datatype of the layer.
count = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in numbers:
        continue
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        if count < 10:
            box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            print(f"FAIL TopMetal2 shape on {info.layer}/{info.datatype} at {box} in {shapes.cell().name}")
        count += 1
        shapes.next()

print(f"{top.name}: {count} TopMetal2 shapes (layer {', '.join(map(str, sorted(numbers)))})")
if count:
    sys.exit(1)
print(f"check_topmetal2: clean, {gds}")
