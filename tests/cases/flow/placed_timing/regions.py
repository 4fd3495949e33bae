# ==============================================================================
# regions.py               Station regions for the net delay fit design
# ==============================================================================

import re

corners = {
    0: (8, 8, 23, 20),
    1: (100, 8, 115, 20),
    2: (100, 72, 115, 84),
    3: (8, 72, 23, 84),
    4: (56, 40, 71, 52),
    5: (8, 40, 23, 52),
    6: (100, 40, 115, 52),
    7: (56, 8, 71, 20),
}

for station, (x0, y0, x1, y1) in corners.items():
    ctx.createRectangularRegion("station_%d" % station, x0, y0, x1, y1)

pattern = re.compile(r"^station\[(\d+)\]\.")
for name, cell in ctx.cells:
    match = pattern.match(name)
    if match:
        ctx.constrainCellToRegion(name, "station_%s" % match.group(1))
