# ==============================================================================
# stream.py    GDS of the final DEF with the cells' layouts
# ==============================================================================

import pya

def_file = def_file
gds_file = gds_file
technology_file = technology_file
lef_files = lef_files.split()
cell_layouts = cell_layouts.split()

# The platform's technology gives the layer map of the DEF reader
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.dbu = 0.001

# Cells take their drawn layouts; the fake macros have none and keep their LEF
macros = []
for path in cell_layouts:
    macro = pya.Layout()
    macro.read(path)
    macros.append(macro)
options.lefdef_config.macro_layouts = macros
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)

missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != layout.top_cell().name]
print(f"stream: {layout.top_cell().name}, {layout.cells()} cells, {len(missing)} without layout")
layout.write(gds_file)
