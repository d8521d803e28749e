#!/usr/bin/env python3
# ============================================================================
# passing_runs.py : design file without the pending bench runs
# ============================================================================

import json
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: passing_runs.py design.json signoff/pending OUT.json")

design_path, pending_path, out_path = sys.argv[1:]
design = json.load(open(design_path))

# Pending rows name a run as NAME:bench:run/test=X,seed=N
pending = set()
for line in open(pending_path):
    match = re.match(r"^\S+:bench:run/(\S+)", line)
    if match:
        pending.add(match.group(1))

def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())

runs = design["bench"]["plusargs"]
kept = [run for run in runs if run_name(run) not in pending]
if len(kept) != len(runs) - len(pending):
    sys.exit("passing_runs.py: a pending run matches no bench run: %s" % sorted(pending))
if not kept:
    sys.exit("passing_runs.py: no run left")

design["bench"]["plusargs"] = kept
with open(out_path, "w") as out:
    json.dump(design, out, indent=2)
print("passing_runs.py: %d of %d runs kept, left out %s" % (len(kept), len(runs), ", ".join(sorted(pending))))
