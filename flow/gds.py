# GDS of the routed block: the final DEF merged with the kit's cell layouts.
# Run by KLayout: klayout -zz -r flow/gds.py -rd def_file=DEF -rd gds_file=GDS
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavors = ["L", "R", "SL"]
macros = ["fakeram7_256x32", "fakeregfile_128x64"]

lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in flavors]
lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
cell_gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in flavors]

# Layer map and reader options from the platform's technology. The LEF paths
# in it count from the DEF's folder, and a DEF read from anywhere else loses
# its vias with only a warning, so they are replaced by absolute ones.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

for path in lef_files + cell_gds_files + [def_file]:
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} is missing")

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None or top.name != "pipal_tja":
    raise RuntimeError("the DEF gave no top cell pipal_tja")

# Cell layouts
# Each cell that the DEF places is replaced by the kit's drawing of it. The
# fake SRAMs ship no layout and are left empty, as black boxes at their places.
masters = set()
for path in lef_files[1:]:
    with open(path) as lef:
        masters.update(line.split()[1] for line in lef if line.startswith("MACRO "))

libraries = []
for path in cell_gds_files:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)

missing = []
replaced = 0
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name not in masters:
        continue
    cell.clear()
    if cell.name in macros:
        continue
    source = next((library.cell(cell.name) for library in libraries if library.has_cell(cell.name)), None)
    if source is None:
        missing.append(cell.name)
        continue
    cell.copy_tree(source)
    replaced += 1
if missing:
    raise RuntimeError(f"no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

options = pya.SaveLayoutOptions()
options.format = "GDS2"
layout.write(gds_file, options)
print(f"gds: {replaced} cell layouts merged, {', '.join(macros)} left as black boxes, wrote {gds_file}")
