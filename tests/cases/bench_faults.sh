#!/bin/sh
# ============================================================================
# bench_faults.sh : one-line RTL faults that the bench must fail
# ============================================================================

# Usage: tests/cases/bench_faults.sh WORKDIR
# Each fault below is put into a copy of the RTL in WORKDIR, the bench is
# built with it and the named bench run is started. The case passes only if
# the run prints a BENCH FAIL line that matches the fault's pattern. A fault
# whose line no longer reads as written, a build that fails, or a run that
# ends in BENCH PASS or in another failure fails the case.
#
# Fault rows, separated by '|': file, line number, the line as it is, the
# faulty line, the bench run's plusargs, the pattern of the expected
# BENCH FAIL line.
FAULTS='rtl/ingress.sv|271|  assign cfg_tag   = port_hdr[103:96];|  assign cfg_tag   = port_hdr[102:96];|+test=config|BENCH FAIL: configuration response'

set -u
if [ $# -ne 1 ]; then
    echo "usage: $0 WORKDIR" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$1
command -v verilator > /dev/null || { echo "verilator not found" >&2; exit 1; }
command -v python3 > /dev/null || { echo "python3 not found" >&2; exit 1; }

files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1

failed=0
count=0
IFS_SAVED=$IFS
while IFS='|' read -r file line old new plusargs pattern; do
    [ -n "$file" ] || continue
    IFS=$IFS_SAVED
    count=$((count + 1))
    dir=$work/fault$count
    rm -rf "$dir"
    mkdir -p "$dir"
    cp -r "$root/rtl" "$dir/rtl"
    # the fault: line LINE of FILE, only if it reads exactly OLD
    if ! OLD=$old NEW=$new LINE=$line python3 - "$dir/$file" <<'PY'
import os, sys
path = sys.argv[1]
lines = open(path).read().split('\n')
n = int(os.environ['LINE'])
if n > len(lines) or lines[n - 1] != os.environ['OLD']:
    sys.exit('line %d of %s does not read %r' % (n, path, os.environ['OLD']))
lines[n - 1] = os.environ['NEW']
open(path, 'w').write('\n'.join(lines))
PY
    then
        echo "fault $count ($file:$line): can't be applied"
        failed=$((failed + 1))
        continue
    fi
    # The C++ is compiled unoptimised: the largest generated file takes
    # about 12 minutes at -O1 and one at -O0, and the runs here are short
    rtl=""
    for f in $files; do rtl="$rtl $dir/$f"; done
    # shellcheck disable=SC2086
    if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe \
            --Mdir "$dir/obj" --prefix Vbench --top-module weft_rco_tb -o bench \
            --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
            -I"$root/tb" -I"$dir/rtl" \
            "$root/tests/cases/bench_cells.sv" "$root/models/fakeregfile_128x64.sv" \
            "$root/models/fakeregfile_64x64.sv" $rtl "$root/tb/weft_tb_pkg.sv" \
            "$root/tb/weft_rco_tb.sv" > "$dir/build.log" 2>&1 ||
       ! make -s -C "$dir/obj" -f Vbench.mk -j 4 OPT_FAST=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
            >> "$dir/build.log" 2>&1; then
        echo "fault $count ($file:$line): the bench does not build, see $dir/build.log"
        failed=$((failed + 1))
        continue
    fi
    # shellcheck disable=SC2086
    (cd "$root" && timeout 600 "$dir/obj/bench" +verilator+seed+1 $plusargs +period_ns=1) > "$dir/run.log" 2>&1
    if grep -q "^$pattern" "$dir/run.log"; then
        echo "fault $count ($file:$line): caught by $plusargs: $(grep -m1 "^$pattern" "$dir/run.log")"
    elif grep -q '^BENCH PASS' "$dir/run.log"; then
        echo "fault $count ($file:$line): survives $plusargs"
        failed=$((failed + 1))
    else
        echo "fault $count ($file:$line): $plusargs ended without the expected failure, see $dir/run.log"
        failed=$((failed + 1))
    fi
done <<END
$FAULTS
END

echo "$((count - failed)) of $count faults caught"
[ "$count" -gt 0 ] && [ "$failed" -eq 0 ]
