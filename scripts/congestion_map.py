#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : overflow of a global-route report by region
# ============================================================================

"""Usage: scripts/congestion_map.py CONGESTION_REPORT [CELL_UM]

Sums the overflow of every congested edge of a global-route congestion report
in square cells of CELL_UM (default 20 um) and prints the worst cells."""

import collections
import re
import sys

ITEM = re.compile(r"violation type: (\w+) congestion.*?overflow:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\)", re.S)


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    size = float(sys.argv[2]) if len(sys.argv) == 3 else 20.0
    text = open(sys.argv[1]).read()
    cells = collections.Counter()
    for direction, overflow, x, y in ITEM.findall(text):
        key = (direction[0], int(float(x) // size * size), int(float(y) // size * size))
        cells[key] += int(overflow)
    if not cells and "violation type" in text:
        sys.exit("congestion_map: report not parsed")
    print(f"total overflow {sum(cells.values())} in {len(cells)} cells of {size:g} um")
    for (direction, x, y), overflow in cells.most_common(12):
        print(f"  {direction}  x {x:4d}-{x + size:<4g} y {y:4d}-{y + size:<4g} overflow {overflow}")


if __name__ == "__main__":
    main()
