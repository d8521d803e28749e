# ============================================================================
# handoff_compare.py : timing model against the block's own timing
# ============================================================================

import re
import sys

corner, block_log, model_log, tolerance = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

# The model has one clock-to-output table per output, which is the late
# path, so the early clock-to-output is shown but not judged
JUDGED = {"setup", "hold", "late"}


def figures(path):
    found = {}
    for line in open(path, errors="replace"):
        match = re.match(r"FIGURE (\S+) (\w+) (\S+)\s*$", line)
        if match:
            found[(match.group(1), match.group(2))] = float(match.group(3))
    return found


block = figures(block_log)
model = figures(model_log)

print(f"{'port':<22} {'figure':<7} {'block ps':>10} {'model ps':>10} {'diff ps':>9}  judged")
worst = 0.0
for key in block:
    if key not in model:
        continue
    difference = model[key] - block[key]
    judged = key[1] in JUDGED
    print(f"{key[0]:<22} {key[1]:<7} {block[key]:>10.2f} {model[key]:>10.2f} {difference:>9.2f}  {'yes' if judged else 'no'}")
    if judged and not abs(difference) <= abs(worst):
        worst = difference

paired = set(block) & set(model)
judged = [key for key in paired if key[1] in JUDGED]
ok = len(judged) > 0 and len(paired) == len(block) == len(model) and abs(worst) <= tolerance
verdict = "PASS" if ok else "FAIL"
print(f"{verdict} liberty_compare_{corner}  {len(judged)} judged figures of {len(block)} in the block and "
      f"{len(model)} in the model, largest difference {worst:+.2f} ps, tolerance {tolerance:g} ps")
sys.exit(0 if ok else 1)
