#!/usr/bin/env python3
# ============================================================================
# stage_times.py : wall time and peak memory of each flow step
# ============================================================================

"""Usage: scripts/stage_times.py LOG_DIR [LOG_DIR ...]

Reads the 'Elapsed time ... Peak memory' line of every step log (*.log) and
of the own steps (*.time), and prints them in step order with the total.
A step log without the line is reported as a failure, never skipped."""

import pathlib
import re
import sys

LINE = re.compile(r"Elapsed time: ([\d:.]+)\[h:\]min:sec\..*Peak memory: (\d+)KB")


def seconds(text):
    total = 0.0
    for part in text.split(":"):
        total = total * 60 + float(part)
    return total


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    steps = {}
    missing = []
    for folder in map(pathlib.Path, sys.argv[1:]):
        paths = sorted(folder.glob("*.log")) + sorted(folder.glob("*.time"))
        if not paths:
            missing.append(f"{folder}/")
        for path in paths:
            found = LINE.findall(path.read_text(errors="replace"))
            if found:
                elapsed, memory = found[-1]
                steps[path.stem] = (seconds(elapsed), int(memory) / 1024 / 1024)
            elif path.suffix == ".time" or not path.with_suffix(".time").exists():
                missing.append(path.name)
    if not steps:
        sys.exit("stage_times: no step times found")

    print(f"{'step':32s} {'wall':>9s} {'peak GB':>8s}")
    total = 0.0
    for name in sorted(steps):
        wall, memory = steps[name]
        total += wall
        print(f"{name:32s} {wall / 60:8.1f}m {memory:8.1f}")
    print(f"{'total':32s} {total / 60:8.1f}m")
    for name in missing:
        print(f"FAIL {name}: no time line")
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
