"""Kasos-TPG GDS merge"""

# Run as: klayout -zz -r flow/gds.py -rd design=DEF -rd out=FILE -rd lyt=FILE
#   -rd lefs="A.lef B.lef" -rd gds="A.gds B.gds"

import sys

import pya

METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
CUTS = {"mcon": (67, 44), "via": (68, 44), "via2": (69, 44), "via3": (70, 44), "via4": (71, 44)}


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# read the DEF with the kit's layer map and the LEF files by their full paths,
# since the technology's own list counts from the DEF's folder and loses vias
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lefs.split()
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
print(f"gds: read {top.name}, {sum(1 for _ in top.each_inst())} instances")

# put each cell's own layout in place of its LEF view
replaced = set()
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name in replaced:
            continue
        source = library.cell(cell.name)
        if source is None:
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced.add(cell.name)
children = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in children - replaced if not name.startswith("VIA_"))
if missing:
    fail(f"no layout for {len(missing)} cells, first {missing[0]}")
print(f"gds: {len(replaced)} cells taken from their layouts")

# copy the pin shapes to the drawing datatype, so that wires reach them
for name, number in METALS.items():
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    drawing = layout.layer(number, 20)
    top.shapes(drawing).insert(top.shapes(pin))

# check that the vias came through: each via cell of the DEF has its cuts
via_cells = [layout.cell(index) for index in top.each_child_cell() if layout.cell(index).name.startswith("VIA_")]
cut_layers = [layout.find_layer(*cut) for cut in CUTS.values()]
cut_layers = [index for index in cut_layers if index is not None]
hollow = [cell.name for cell in via_cells if not any(cell.shapes(index).size() for index in cut_layers)]
placed = sum(1 for inst in top.each_inst() if inst.cell.name.startswith("VIA_"))
print(f"gds: {len(via_cells)} via cells placed {placed} times in the top cell")
if not via_cells or hollow:
    fail(f"vias lost: {len(via_cells)} via cells, {len(hollow)} without cuts")

layout.write(out)
print(f"gds: wrote {out}")
