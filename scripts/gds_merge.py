# GDS merge of a routed block

import os
import sys

import pya


def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


def given(name):
    value = globals().get(name, "")
    if not value:
        fail(f"{name} is not given")
    return value


def readable(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return os.path.abspath(path)


design = given("design")
def_path = readable(given("def_file"))
tech_path = readable(given("tech_file"))
lef_paths = [readable(path) for path in given("lef_files").split()]
gds_paths = [readable(path) for path in given("cell_gds").split()]
out_path = given("gds_file")
black_boxes = set(globals().get("black_boxes", "").split())

# Take the layer map from the kit's technology, and give it the LEFs by absolute path, because the
# file counts its own LEF paths from the DEF's folder and the vias go missing when that is wrong
technology = pya.Technology()
technology.load(tech_path)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(design)
if top is None:
    fail(f"{def_path} holds no cell {design}")
print(f"gds: read {def_path}, {top.child_instances()} instances in {design}")

# Empty the cells that the kit's GDS will fill, so that their LEF views don't stay behind
library_cells = set()
for path in gds_paths:
    library = pya.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())
used = {layout.cell(index).name for index in top.called_cells()}
for name in used & library_cells:
    layout.cell(name).clear()

# Merge the cells' layouts by name
for path in gds_paths:
    layout.read(path)
    print(f"gds: merged {path}")

# Every cell that the design places must come from the GDS files, apart from the vias that the
# DEF reader builds as cells named VIA_*, and the black boxes, which keep their LEF view because
# the kit ships no layout of its SRAMs
missing = sorted(name for name in used if not name.startswith("VIA_") and name not in black_boxes
                 and (name not in library_cells or layout.cell(name).is_empty()))
kept = sorted(used & black_boxes)
if kept:
    print(f"gds: kept the LEF view of {', '.join(kept)}")
if missing:
    fail(f"{len(missing)} cells have no layout: {', '.join(missing[:10])}")

# Keep the design's own tree and drop the library cells that it never places
for cell in layout.top_cells():
    if cell.name != design:
        cell.prune_cell()

save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
layout.write(out_path, save_options)
print(f"gds: wrote {out_path} with {len(list(layout.each_cell()))} cells")
