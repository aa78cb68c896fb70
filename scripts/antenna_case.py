# Small antenna test layout: inverters whose inputs carry long Metal1 wires.
# Run as: klayout -zz -r antenna_case.py -rd cells=KIT_GDS -rd wires="LENGTH[:diode] ..." -rd gds_out=O
import pya

layout = pya.Layout()
layout.read(cells)
inverter = layout.cell("sg13g2_inv_1")
diode = layout.cell("sg13g2_antennanp")
if inverter is None or diode is None:
    raise RuntimeError(f"antenna case: no sg13g2_inv_1 or sg13g2_antennanp in {cells}")

top = layout.create_cell("antenna_case")
metal1 = layout.layer(8, 0)
um = round(1 / layout.dbu)

# One inverter a row, 20 um apart. Each wire leaves pin A (Metal1 at x 0.31
# to 0.625, y 1.52 to 1.85) westwards at 0.25 um width, clear of the rails,
# and a diode cell 3 um west of the inverter sits on it where asked.
for row, spec in enumerate(wires.split()):
    length, _, option = spec.partition(":")
    y = row * 20 * um
    top.insert(pya.CellInstArray(inverter.cell_index(), pya.Trans(0, y)))
    top.shapes(metal1).insert(pya.Box(-round(float(length) * um), y + 1550, 500, y + 1800))
    if option == "diode":
        top.insert(pya.CellInstArray(diode.cell_index(), pya.Trans(-3 * um, y)))
    elif option:
        raise RuntimeError(f"antenna case: unknown wire option {option}")

used = {top.cell_index()} | set(top.called_cells())
for index in [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used]:
    layout.delete_cell(index)
layout.write(gds_out)
print(f"antenna case: {len(wires.split())} wires in {gds_out}")
