# klayout -b -r scripts/views_gds.py -rd gds=FILE
# Prints the top cells of the stream and the size of each in um.
import pya

layout = pya.Layout()
layout.read(gds)
for cell in layout.top_cells():
    box = cell.dbbox()
    print(f"views-check gds {cell.name} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
print(f"views-check gds-cells {layout.cells()}")
