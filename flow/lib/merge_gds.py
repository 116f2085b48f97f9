import glob
import os
import re
import sys

import pya

platform = os.path.abspath(platform)
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# the technology's LEF paths count from the DEF's folder, so every LEF is named here in full
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_[RL]_1x_220121a.lef")))
lef_files += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram7_128x64", "fakeregfile_128x64")]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

# cells by their own layout
masters = set()
for path in lef_files:
    with open(path) as lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_[RL]_220121a.gds"))):
    layout.read(path)

# macros without a layout stay empty boxes
allowed = re.compile(allow_empty)
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in masters and cell.is_empty():
        if allowed.fullmatch(cell.name):
            print("empty cell kept: " + cell.name)
        else:
            missing.append(cell.name)
if missing:
    print("cells without a layout: " + " ".join(sorted(missing)))
    sys.exit(1)

save = pya.SaveLayoutOptions()
save.clear_cells()
save.add_cell(top.cell_index())
layout.write(out, save)
print("wrote %s, top cell %s" % (out, top.name))
