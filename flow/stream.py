import os
import re
import sys
import tempfile

import klayout.db as db

design = "frt"
source_def, target_gds = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
macro_masters = ("fakeram_256x128", "fakeregfile_64x64", "fakeregfile_128x64")
via_layers = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65}
via_prefix = "VIA_"


# A failed run leaves no GDS, neither a partial one nor that of an earlier run.
def fail(message):
    print("ERROR", message)
    for path in (target_gds, target_gds + ".partial"):
        if os.path.exists(path):
            os.remove(path)
    sys.exit(1)


# The reader prints an unknown via as a warning on stdout and goes on without it, so its messages are captured
# and searched.
def read_def(layout, path, options):
    sys.stdout.flush()
    with tempfile.TemporaryFile() as capture:
        saved = os.dup(1)
        os.dup2(capture.fileno(), 1)
        try:
            layout.read(path, options)
        finally:
            os.dup2(saved, 1)
            os.close(saved)
        capture.seek(0)
        messages = capture.read().decode(errors="replace")
    sys.stdout.write(messages)
    texts = [line.split(" (line=")[0] for line in messages.splitlines()]
    return [text for text in texts if re.search(r"\bvias?\b", text, re.IGNORECASE)]


# READER SETTINGS
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout/asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# The technology file names its LEF relative to the DEF's folder, and a missing technology LEF only costs a
# warning while every via of the DEF is dropped. The LEF list is therefore given in full, with absolute paths.
lef_dir = os.path.join(platform, "lef")
lef_files = ["asap7_tech_1x_201209.lef"]
lef_files += ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]
lef_files += [name + ".lef" for name in macro_masters]
lef_files = [os.path.join(lef_dir, name) for name in lef_files]
for path in lef_files + [source_def]:
    if not os.path.isfile(path):
        fail("missing input %s" % path)
config.lef_files = lef_files
config.read_lef_with_def = False

# Macros keep their LEF outline and pins, because the platform has no layout for them.
config.macro_resolution_mode = 1
config.via_cellname_prefix = via_prefix

# Metal fill goes onto the drawn layers. Placement blockages and regions are no mask data.
config.fills_suffix = ""
config.fills_datatype = 0
config.produce_placement_blockages = False
config.produce_regions = False

# DEF
layout = db.Layout()
via_messages = read_def(layout, source_def, options)
if via_messages:
    fail("%d reader messages on vias, the first: %s" % (len(via_messages), via_messages[0]))
top = layout.cell(design)
if top is None:
    fail("DEF has no cell %s" % design)
print("read %s: %d instances" % (source_def, top.child_instances()))

# STANDARD CELL LIBRARIES
library = db.Layout()
for vt in ("L", "R", "SL"):
    library.read(os.path.join(platform, "gds/asap7sc7p5t_28_%s_220121a.gds" % vt))
if abs(library.dbu - layout.dbu) > 1e-9:
    fail("library unit %g differs from the DEF's %g" % (library.dbu, layout.dbu))

# CELL SWAP
masters = sorted({layout.cell(index).name for index in top.each_child_cell()})
standard_cells = {}
macros = []
missing = []
for name in masters:
    if name.startswith(via_prefix):
        continue
    if name in macro_masters:
        macros.append(name)
        continue
    source = library.cell(name)
    if source is None or source.is_empty():
        missing.append(name)
        continue
    target = layout.cell(name)
    target.clear()
    target.copy_tree(source)
    standard_cells[name] = sum(source.shapes(index).size() for index in library.layer_indexes())

if missing:
    fail("no layout in the cell libraries for: %s" % " ".join(missing))
if macros:
    print("WARNING no layout for the macros %s, kept as LEF outline and pins" % " ".join(macros))

# UNMAPPED LAYERS
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer < 0 and not top.bbox_per_layer(index).empty():
        fail("DEF layer %s has no GDS number" % info.name)

# STREAM OUT
os.makedirs(os.path.dirname(os.path.abspath(target_gds)), exist_ok=True)
partial_gds = target_gds + ".partial"
stream_options = db.SaveLayoutOptions()
stream_options.format = "GDS2"
layout.write(partial_gds, stream_options)
print("wrote %s with %d standard cells and %d macros" % (partial_gds, len(standard_cells), len(macros)))

# CHECK OF THE WRITTEN FILE
written = db.Layout()
written.read(partial_gds)

# top cell
top_names = [cell.name for cell in written.top_cells()]
if top_names != [design]:
    fail("top cells are %s, expected %s only" % (top_names, design))
top = written.cell(design)

# standard cells
for name, count in standard_cells.items():
    cell = written.cell(name)
    if cell is None:
        fail("standard cell %s is missing from the output" % name)
    written_count = sum(cell.shapes(index).size() for index in written.layer_indexes())
    if written_count != count:
        fail("standard cell %s has %d shapes, the library %d" % (name, written_count, count))

# Vias inside the standard cells don't count, only those of the routing and the power grid.
excluded = [written.cell(name).cell_index() for name in list(standard_cells) + macros]
for name, number in via_layers.items():
    index = written.find_layer(number, 0)
    if index is None:
        fail("no %s (%d/0) in the output" % (name, number))
    shapes = db.RecursiveShapeIterator(written, top, index)
    shapes.unselect_cells(excluded)
    if shapes.at_end():
        fail("no %s shapes outside the standard cells" % name)
    print("%s present in the routing and power grid" % name)

os.replace(partial_gds, target_gds)
print("stream check passed, %s" % target_gds)
