# ============================================================================
# handoff_lef.py : L-shaped obstructions for the abstract
# ============================================================================

import re
import sys

raw_path, outline_path, lef_path = sys.argv[1:4]

OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

die = None
notch = None
pitch = {}
for line in open(outline_path):
    words = line.split()
    if words[0] == "die":
        die = [float(value) for value in words[1:]]
    elif words[0] == "notch":
        notch = [float(value) for value in words[1:]]
    elif words[0] == "pitch":
        pitch[words[1]] = float(words[2])
if die is None or notch is None:
    sys.exit(f"{outline_path}: no die or no notch")
if notch[2] != die[2] or notch[3] != die[3]:
    sys.exit(f"{outline_path}: the notch {notch} is not the northeast corner of the die {die}")

# The L as two boxes: the south arm and the west arm above it
south_arm = (die[0], die[1], die[2], notch[1])
west_arm = (die[0], notch[1], notch[0], die[3])

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

text = open(raw_path).read()
head, obstructions = text.split("\n  OBS\n", 1)
if not obstructions.rstrip().endswith("END LIBRARY"):
    sys.exit(f"{raw_path}: the obstructions are not the last part of the macro")

pin_boxes = {layer: [] for layer in OBSTRUCTED}
for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", head, re.M | re.S):
    if re.search(r"USE (POWER|GROUND)", pin.group(2)):
        continue
    layer = None
    for line in pin.group(2).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer in pin_boxes:
            pin_boxes[layer].append(tuple(float(value) for value in words[1:5]))

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

def subtract(boxes, hole):
    left, bottom, right, top = hole
    kept = []
    for box in boxes:
        x0, y0, x1, y1 = box
        if left >= x1 or right <= x0 or bottom >= y1 or top <= y0:
            kept.append(box)
            continue
        if x0 < left:
            kept.append((x0, y0, left, y1))
        if right < x1:
            kept.append((right, y0, x1, y1))
        middle_left, middle_right = max(x0, left), min(x1, right)
        if y0 < bottom:
            kept.append((middle_left, y0, middle_right, bottom))
        if top < y1:
            kept.append((middle_left, top, middle_right, y1))
    return kept


# Each signal pin keeps a window of one pitch on either side along its
# edge, so that a wire of the hub can reach it along its track. The window
# stops at the pin's inner end, where the block's own wire goes on.
def window(box, gap):
    x0, y0, x1, y1 = box
    if y0 == die[1] or y1 == die[3] or y1 == notch[1]:
        return (x0 - gap, y0, x1 + gap, y1)
    if x0 == die[0] or x1 == notch[0]:
        return (x0, y0 - gap, x1, y1 + gap)
    sys.exit(f"pin {box} is on no edge of the L")


lines = ["  OBS"]
for layer in OBSTRUCTED:
    boxes = [south_arm, west_arm]
    for box in sorted(pin_boxes[layer]):
        boxes = subtract(boxes, window(box, pitch[layer]))
    lines.append(f"    LAYER {layer} ;")
    for box in sorted(boxes, key=lambda box: (box[1], box[0])):
        lines.append("      RECT " + " ".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in box) + " ;")
lines += ["  END", "END weft_rco", "", "END LIBRARY", ""]

with open(lef_path, "w") as lef:
    lef.write(head + "\n" + "\n".join(lines))
