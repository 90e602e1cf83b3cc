import re

import pya

names = {}
with open(lyp) as text:
    for name, source in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)", text.read()):
        names[source] = name

layout = pya.Layout()
layout.read(gds)
print(f"gds: {gds}, {layout.cells()} cells, database unit {layout.dbu} um")
print(f"gds: top cells {[cell.name for cell in layout.top_cells()]}")
top = layout.top_cell()
print(f"gds: top {top.name}, bbox {top.dbbox()} um")

# layers with their extent under the top cell
for index in layout.layer_indexes():
    info = layout.get_info(index)
    source = f"{info.layer}/{info.datatype}"
    box = top.dbbox_per_layer(index)
    extent = "empty" if box.empty() else f"{box}"
    print(f"gds: layer {source:7} {names.get(source, 'unnamed'):22} {extent}")

# top-level shapes of the routing layers
for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"):
    source = next((key for key, name in names.items() if name == f"{layer}.drawing"), None)
    index = layout.find_layer(*map(int, source.split("/")))
    count = 0 if index is None else top.shapes(index).size()
    print(f"gds: {layer} {source}, {count} shapes in the top cell")
