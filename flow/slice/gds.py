# Stream the routed slice to GDS, with the kit's cell and bank layouts merged in.
# Run as: klayout -zz -r gds.py -rd design_def=D -rd lefs="L ..." -rd layouts="G ..." -rd layer_map=M -rd gds_out=O -rd top_cell=T
import pya

lef_files = lefs.split()
layout_files = layouts.split()

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lef_files
config.read_lef_with_def = False
# Every cell takes its drawn layout from the kit's GDS (the LEF's FOREIGN
# name), never its LEF abstract, so the stream matches the database.
config.macro_resolution_mode = 0
config.macro_layout_files = layout_files
options.lefdef_config = config

layout = pya.Layout()
layout.read(design_def, options)

design = layout.cell(top_cell)
if design is None:
    raise RuntimeError(f"gds: no cell {top_cell} in {design_def}")

# A cell that is still empty found no drawn layout.
empty = []
for index in design.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        empty.append(cell.name)
if empty:
    raise RuntimeError(f"gds: no drawn layout for {', '.join(sorted(set(empty)))}")

for index in layout.each_top_cell():
    if index != design.cell_index():
        layout.delete_cell_rec(index)

layout.write(gds_out)
print(f"gds: wrote {gds_out} with {sum(1 for _ in design.each_inst())} instances")
