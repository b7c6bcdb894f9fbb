import os
import sys

import pya


def stop(message):
    # Under klayout -zz -r, sys.exit with a message ends with status 0 and
    # prints nothing, so the message goes to stderr and the status is given
    # as a number, which KLayout passes on.
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)

# INPUTS
# Given on the command line as -rd def_file=... -rd gds_file=... (KLayout
# sets them as globals).
design_top = "buteo_tgx"
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
sram_masters = ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"]
cell_gds = [os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
sram_gds = [os.path.join(platform_dir, "gds", f"{macro}.gds") for macro in sram_masters]

# The LEF paths of the platform's .lyt count from the DEF's folder, and a
# DEF read from elsewhere silently loses its vias, so they are set here by
# absolute path.
lef_files = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lef_files += [os.path.join(platform_dir, "lef", f"{macro}.lef") for macro in sram_masters]

technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files

# DEF
if not os.path.isfile(def_file):
    stop(f"no DEF file {def_file}")
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design_top)
if top is None:
    stop(f"no cell {design_top} in {def_file}")

# CELL LAYOUTS
# The abstracts made from the LEFs are cleared and filled from the kit's GDS
# by cell name. Via cells stay as the DEF made them.
masters = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        masters.add(cell.name)
        cell.clear()

for path in cell_gds + [path for path in sram_gds if os.path.exists(path)]:
    layout.read(path)

# The fakeram macros ship with no GDS, so they stay empty and are judged by
# their LEF pins.
empty = sorted(name for name in masters if layout.cell(name).is_empty())
missing = [name for name in empty if not name.startswith("fakeram")]
if missing:
    stop(f"no layout for {len(missing)} cells, such as {missing[0]}")

# PINS
# The port shapes come on the pin datatype (251) alone, so they are copied
# to the drawing datatype too, where the DRC deck and the wire trace read metal.
for layer_number in (19, 20, 30, 40, 50, 60, 70, 80, 90):
    pin_layer = layout.find_layer(layer_number, 251)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(layer_number, 0)
    top.shapes(drawing_layer).insert(top.shapes(pin_layer))

# OUTPUT
# Only the design's own tree is written, without cells that the GDS files
# brought and the design does not use.
output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(design_top)
output_top.copy_tree(top)
output.write(gds_file)
print(f"wrote {gds_file}: {output.cells()} cells, {len(empty)} empty macro masters ({', '.join(empty)})")
