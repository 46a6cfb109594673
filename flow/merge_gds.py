# GDS of the final DEF, with each standard cell's layout from the platform's GDS and the macros left empty
import glob
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x128", "fakeram7_256x34", "fakeregfile_128x64")]

# READER
# The platform's technology gives the layer map. Its LEF path is relative to the DEF, so the files are named
# here in full, or the signal vias would be lost with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# The DEF leaves an empty placeholder for each LEF macro, which takes the layout of the cell of the same name.
# Via cells come with their shapes and stay as they are.
library = pya.Layout()
for path in cell_gds:
    library.read(path)
used = {layout.cell(index).name for index in top.called_cells()}
missing = []
for name in sorted(used):
    target = layout.cell(name)
    if not target.is_empty():
        continue
    source = library.cell(name)
    if source is None:
        missing.append(name)
        continue
    target.copy_tree(source)

allowed = re.compile(empty)
unexplained = [name for name in missing if not allowed.fullmatch(name)]
if unexplained:
    print("merge_gds: no layout for " + ", ".join(unexplained))
    sys.exit(1)
if missing:
    print("merge_gds: left empty, as allowed: " + ", ".join(missing))

layout.write(gds_file)
print("merge_gds: wrote %s with %d cells under %s" % (gds_file, len(used), top.name))
