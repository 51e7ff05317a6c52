"""Final DEF to GDS with the cell and SRAM layouts merged in."""

import sys

import pya

TOP = "bsync"
METAL_LAYERS = (68, 69, 70, 71, 72)
PIN_DATATYPE = 16
PIN_COPY_DATATYPE = 20


def stop(message):
    print(f"stream_gds: {message}", file=sys.stderr)
    sys.exit(1)


technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
# the LEF paths of the technology count from the DEF's folder, so they are given in full here
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file if "def_file" in dir() else globals()["def"], options)
top = layout.cell(TOP)
if top is None:
    stop(f"no cell {TOP} in the DEF")

for path in layouts.split():
    layout.read(path)

# cells of the kit that the design does not use
for cell_index in [cell.cell_index() for cell in layout.top_cells() if cell.name != TOP]:
    layout.prune_cell(cell_index, -1)

empty = [cell.name for cell in layout.each_cell() if cell.name != TOP and cell.is_empty() and cell.child_cells() == 0]
if empty:
    stop(f"{len(empty)} cells have no layout, for example {', '.join(sorted(empty)[:5])}")

# pins on datatype 20 as well, where the top's router looks for them
for layer_number in METAL_LAYERS:
    source = layout.find_layer(layer_number, PIN_DATATYPE)
    if source is None:
        continue
    target = layout.layer(layer_number, PIN_COPY_DATATYPE)
    top.shapes(target).insert(top.shapes(source))

layout.write(gds)
print(f"stream_gds: wrote {gds} with {layout.cells()} cells")
