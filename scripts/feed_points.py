#!/usr/bin/env python3
# ============================================================================
# feed_points.py : supply feed points for the drop check
# ============================================================================

"""Writes the [power] sources of the sign-off configuration from the outline
in flow/config.mk and the M9 strap plan of flow/pdn.tcl.

Usage: scripts/feed_points.py flow/config.mk signoff/weft_rco.power.toml
"""

import re
import sys

# M9 plan of flow/pdn.tcl: one strap of each rail every 40 um from the core
# edge, VSS first. The second strap of each pair carries no feed point.
STRAP_OFFSET = 10.0
STRAP_PITCH = 40.0
FIRST_NET, SECOND_NET = "VSS", "VDD"

# Bumps of the hub: one on each strap every 40 um, both rails on the same rows
ROW_OFFSET = 12.0
ROW_PITCH = 40.0


def area(text, name):
    match = re.search(rf"^export {name}\s*=\s*([\d. ]+)$", text, re.M)
    if not match:
        sys.exit(f"feed_points: {name} not found")
    return [float(value) for value in match.group(1).split()]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    config = open(sys.argv[1]).read()
    die = area(config, "DIE_AREA")
    core = area(config, "CORE_AREA")
    keepout = area(config, "WEFT_NOTCH_KEEPOUT")[0]

    # Notch corner at the centre of the die
    corner_x = (die[0] + die[2]) / 2
    corner_y = (die[1] + die[3]) / 2

    points = {FIRST_NET: [], SECOND_NET: []}
    index = 0
    x = core[0] + STRAP_OFFSET
    while x + 1.6 <= core[2]:
        net = FIRST_NET if index % 2 == 0 else SECOND_NET
        top = core[3] if x + 1.6 < corner_x else corner_y - keepout
        y = ROW_OFFSET
        while y < top:
            points[net].append((x, y))
            y += ROW_PITCH
        x += STRAP_PITCH / 2
        index += 1

    lines = [
        "# " + "=" * 76,
        "# weft_rco.power.toml : feed points, written by scripts/feed_points.py",
        "# " + "=" * 76,
        "",
        "# Generated from flow/config.mk; do not edit by hand",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        for x, y in points[net]:
            lines.append(f'  ["M9", {x:8.2f}, {y:8.1f}],')
        lines.append("]")
    open(sys.argv[2], "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
