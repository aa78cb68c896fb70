# Top GDS: the routed DEF with the kit's cells, the banks and the routed slice merged in
# Run as: klayout -zz -r gds.py -rd design_def=D -rd top_cell=T -rd lefs="..." -rd layouts="..."
#   -rd blocks="..." -rd layer_map=M -rd gds_out=O
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 0
config.macro_layout_files = layouts.split()
options.lefdef_config = config

layout = pya.Layout()
layout.read(design_def, options)
design = layout.cell(top_cell)
if design is None:
    raise RuntimeError(f"gds: no cell {top_cell} in {design_def}")

# A hardened block comes in from its own GDS, which holds copies of the kit's
# cells and banks under the same names. Reading it over the layout replaces
# the block's abstract and leaves one cell of each name.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for block in blocks.split():
    layout.read(block, merge)

# Every placed cell must have found its drawn layout.
empty = sorted({layout.cell(index).name for index in design.each_child_cell()
                if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")})
if empty:
    raise RuntimeError(f"gds: no drawn layout for {', '.join(empty)}")
renamed = sorted(cell.name for cell in layout.each_cell() if "$" in cell.name)
if renamed:
    raise RuntimeError(f"gds: cells of the same name were kept twice: {', '.join(renamed[:5])}")

for index in list(layout.each_top_cell()):
    if index != design.cell_index():
        layout.delete_cell_rec(index)

layout.write(gds_out)
print(f"gds: {gds_out}, {sum(1 for _ in design.each_inst())} instances")
