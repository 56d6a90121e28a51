import re
import sys

import pya

# INPUTS
# Given by klayout -rd: def_file, inputs (the list that the finish stage writes) and out.
settings = {"lef": [], "gds": [], "tech": [], "empty": []}
with open(inputs) as listing:  # noqa: F821
    for line in listing:
        kind, _, value = line.strip().partition(" ")
        settings[kind].append(value)
empty_allowed = re.compile("|".join(settings["empty"]) or "$^")

# DEF WITH CELL ABSTRACTS
# The technology gives the layer map; the LEF files are named in full, so that nothing is looked
# up beside the DEF.
technology = pya.Technology()
technology.load(settings["tech"][0])
options = technology.load_layout_options
options.lefdef_config.lef_files = settings["lef"]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.top_cell()

# CELL LAYOUTS
# Every cell that a library draws is emptied of its abstract and filled with its layout. Macros
# without a layout are emptied too and stay black boxes.
drawn = set()
for path in settings["gds"]:
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
used = {layout.cell(index).name for index in top.called_cells()}
for name in used:
    if name in drawn or empty_allowed.fullmatch(name):
        layout.cell(name).clear()
for path in settings["gds"]:
    layout.read(path)

missing = sorted(name for name in used
                 if name not in drawn and not empty_allowed.fullmatch(name)
                 and layout.cell(name).is_empty())
if missing:
    print("gds: cells without layout: " + " ".join(missing[:20]))
    sys.exit(1)

# OUTPUT
save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(out, save)  # noqa: F821
print(f"gds: {out} with {len(used)} cells under {top.name}")  # noqa: F821
