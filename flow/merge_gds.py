# Merges the routed DEF with the cell and macro layouts into one GDS.
# Run as: klayout -zz -rd tech=LYT -rd def_file=DEF -rd lefs="A B" -rd gds="C D" -rd out=GDS -r flow/merge_gds.py
import fnmatch
import os
import sys
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# The technology names its layer map relative to itself, not to the DEF.
options.lefdef_config.map_file = os.path.join(os.path.dirname(tech), options.lefdef_config.map_file)
# Relative LEF paths would count from the DEF's folder.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.macro_layout_files = [os.path.abspath(path) for path in gds.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.technology_name = technology.name
layout.read(def_file, options)

# The SRAM layouts hold empty placeholder cells of their bit kit; any other
# empty cell means a missing layout.
top = layout.top_cell()
missing = []
for cell in layout.each_cell():
    if cell.is_empty() and cell.cell_index() != top.cell_index():
        if not fnmatch.fnmatch(cell.name, "RM_IHPSG13_*_BITKIT_*"):
            missing.append(cell.name)
if missing:
    print("merge_gds: cells without layout:", " ".join(missing))
    sys.exit(1)

# No time stamps, so that a rebuild of the same layout gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print("merge_gds: wrote", out)
