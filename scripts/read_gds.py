import re
import sys

import pya

layout = pya.Layout()
try:
    layout.read(gds_file)
except Exception as failure:
    sys.exit(f'{gds_file}: {failure}')

tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    sys.exit(f'{gds_file}: top cells {tops}, not {design}')
top = layout.cell(design)
box = top.dbbox()

size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', open(lef_file).read())
if not size:
    sys.exit(f'{lef_file}: no SIZE')
width, height = float(size.group(1)), float(size.group(2))
if abs(box.width() - width) > 0.5 or abs(box.height() - height) > 0.5:
    sys.exit(f'{gds_file}: {box.width():.3f} by {box.height():.3f} um, the LEF says {width} by {height}')

# ASAP7 metal layers M1 to M9 in the platform's layer map
counts = []
for number, gds_layer in enumerate((19, 20, 30, 40, 50, 60, 70, 80, 90), 1):
    index = layout.find_layer(gds_layer, 0)
    shapes = 0
    if index is not None:
        shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
    if not shapes:
        sys.exit(f'{gds_file}: no shapes on M{number} ({gds_layer}/0)')
    counts.append(f'M{number} {shapes}')

fillers = sum(1 for cell in layout.each_cell() if cell.name.startswith('FILLER'))
if not fillers:
    sys.exit(f'{gds_file}: no filler cells')
print(f'gds {design}: {box.width():.3f} by {box.height():.3f} um, {layout.cells()} cells, {fillers} filler masters')
print('shapes: ' + ', '.join(counts))
print('read back passed')
