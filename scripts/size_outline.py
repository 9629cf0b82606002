"""Size the bounding box of the L from a scan netlist's placed area.

Run as: openroad -python -exit scripts/size_outline.py DATABASE
DATABASE is a floorplan database after the scan swap (2_1_floorplan.odb or later).
Cells and macros are counted from it. Taps are scaled from its own tap cells when
it has them, else estimated from the platform's tapcell rule (endcaps at both row
ends, a tap every 25 um in alternate rows) plus a third for the endcaps beside
the macros, as the stand-in floorplan showed.
"""

import math
import sys

import odb

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TAP_WIDTH = 0.108
TAP_DISTANCE = 25.0
NOTCH_WIDTH_FRACTION = 0.40
NOTCH_HEIGHT_FRACTION = 0.35
CORE_INSET = 0.27  # one row at the south and north edges
TARGET = 0.54
# Width over height. The first estimate's 195 x 155 um left the notch's inner corner 16.4 um
# above the TLB SRAMs, and global route overflowed in that strip (run r6); this gives 28.6 um.
ASPECT = 0.9852
# notch edges on a common multiple of the site, the row and the 0.57 um gcell
NOTCH_GRID = 5.13
# the TLB SRAMs are 84 um tall, and the corner wants 28 um of rows above them
MIN_NOTCH_FLOOR = 84.0 + 28.0


def on_grid(value, pitch):
    return round(value / pitch) * pitch


def notch(width, height):
    return (on_grid(width * (1 - NOTCH_WIDTH_FRACTION), NOTCH_GRID),
            on_grid(height * (1 - NOTCH_HEIGHT_FRACTION), NOTCH_GRID))


def l_area(width, height):
    notch_x, notch_y = notch(width, height)
    top = height - CORE_INSET
    return width * (top - CORE_INSET) - (width - notch_x) * (top - notch_y)


def rule_tap_area(width, height):
    notch_x, notch_y = notch(width, height)
    area = 0.0
    rows = round((height - 2 * CORE_INSET) / ROW_HEIGHT)
    for row in range(rows):
        length = width if CORE_INSET + row * ROW_HEIGHT < notch_y else notch_x
        taps = 2 + math.floor(length / (2 * TAP_DISTANCE)) + row % 2
        area += taps * TAP_WIDTH * ROW_HEIGHT
    return 4 / 3 * area


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: openroad -python -exit scripts/size_outline.py DATABASE")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    cells = macros = taps = 0.0
    macro_count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.getType() == "BLOCK":
            macros += area
            macro_count += 1
        elif master.getType() == "CORE":
            cells += area
        elif master.getType() == "CORE_WELLTAP":
            taps += area
    die = block.getDieArea()
    die_width, die_height = die.dx() / dbu, die.dy() / dbu

    def tap_area(width, height):
        if taps:
            return taps * l_area(width, height) / l_area(die_width, die_height)
        return rule_tap_area(width, height)
    if macro_count != 9:
        print(f"warning: {macro_count} macros, not nine")

    best = None
    for rows in range(200, 1200):
        height = rows * ROW_HEIGHT
        width = on_grid(height * ASPECT, SITE_WIDTH)
        used = cells + macros + tap_area(width, height)
        utilization = used / l_area(width, height)
        if best is None or abs(utilization - TARGET) < abs(best[2] - TARGET):
            best = (width, height, utilization, used)

    width, height, utilization, used = best
    notch_x, notch_y = notch(width, height)
    print(f"database      {sys.argv[1]}")
    print(f"cells         {cells:10.1f} um2")
    print(f"taps          {tap_area(width, height):10.1f} um2 ({'scaled from the database' if taps else 'estimated'})")
    print(f"macros        {macros:10.1f} um2 ({macro_count})")
    print(f"L area        {l_area(width, height):10.1f} um2 of a {width * height:.1f} um2 box")
    print(f"utilization   {100 * utilization:10.2f} %")
    print(f"notch         {notch_x:.3f} {notch_y:.3f}")
    if notch_y < MIN_NOTCH_FLOOR:
        print(f"warning: the notch floor at {notch_y:.2f} um leaves no room for the pending band")
    print(f"export BOX_WIDTH ?= {width:.3f}")
    print(f"export BOX_HEIGHT ?= {height:.3f}")


main()
