import re
import sys

import pya


# KLayout turns sys.exit with a message into status 0, so the message is printed first.
def fail(message):
    print(f"FAIL {gds}: {message}")
    sys.exit(1)


layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail(f"top cells {tops}, expected {top} alone")
cell = layout.cell(top)

with open(def_file) as file:
    text = file.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
x0, y0, x1, y1 = (float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups())

# the stream holds the die's placed cells, and its shapes stay inside the die
box = cell.dbbox()
inside = box.left >= x0 - 0.001 and box.bottom >= y0 - 0.001 and box.right <= x1 + 0.001 and box.top <= y1 + 0.001
covered = box.width() * box.height() / ((x1 - x0) * (y1 - y0))
instances = cell.child_instances()
if not inside or covered < 0.95 or instances == 0:
    fail(f"bounding box {box} against die ({x0}, {y0}) to ({x1}, {y1}), {instances} instances")
print(f"PASS {gds}: top cell {top}, {instances} instances, {len(list(layout.each_cell()))} cells, "
      f"shapes within the {x1 - x0:.3f} x {y1 - y0:.3f} um die ({100 * covered:.1f}% covered)")
