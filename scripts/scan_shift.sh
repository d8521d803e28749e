#!/bin/sh
# ============================================================================
# scan_shift.sh : scan shift simulation of a netlist
# ============================================================================

# Usage: scripts/scan_shift.sh NETLIST.v [WORK]
# The chains are traced from the netlist itself, then shifted in Icarus with
# the kit's cell models. WORK defaults to build/scan_shift/NETLIST.

fail() {
    echo "scan_shift: FAIL $*"
    exit 1
}

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: $0 NETLIST.v [WORK]" >&2
    exit 2
fi

ROOT=$(cd "$(dirname "$0")/.." && pwd)
NETLIST=$1
WORK=${2:-$ROOT/build/scan_shift/$(basename "$NETLIST" .v)}

# ----------------------------------------------------------------------------
# Tools and files
# ----------------------------------------------------------------------------

for tool in python3 iverilog vvp; do
    command -v $tool >/dev/null 2>&1 || fail "$tool is not installed"
done
[ -n "$FLOW_HOME" ] || fail "FLOW_HOME is not set"
KIT=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -d "$KIT" ] || fail "no kit cell models in $KIT"
[ -f "$NETLIST" ] || fail "no netlist $NETLIST"

MODELS="$ROOT/models/fakeregfile_128x64.sv $ROOT/models/fakeregfile_64x64.sv"
for model in $MODELS; do
    [ -f "$model" ] || fail "no macro model $model"
done

# ----------------------------------------------------------------------------
# Chain trace and testbench
# ----------------------------------------------------------------------------

rm -rf "$WORK"
mkdir -p "$WORK" || fail "cannot create $WORK"

# Two simulations share the chains, one thread each
JOBS=${SCAN_SHIFT_JOBS:-2}

python3 "$ROOT/scripts/scan_shift.py" "$NETLIST" "$WORK" --kit "$KIT" --groups "$JOBS" \
    $(for model in $MODELS; do echo --model "$model"; done) || exit 1

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# The kit's asynchronous flops carry an ifnone edge path that Icarus
# declines with a "sorry", which is harmless here because none is used
for group in "$WORK"/group*; do
    iverilog -g2012 -o "$group/shift.vvp" -s scan_shift_tb \
        "$group/shift_tb.v" "$group/shift_cells.v" "$group/shift_netlist.v" \
        "$KIT/asap7sc7p5t_AO_RVT_TT_201020.v" \
        "$KIT/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
        "$KIT/asap7sc7p5t_OA_RVT_TT_201020.v" \
        "$KIT/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
        "$KIT/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
        $MODELS > "$group/compile.log" 2>&1 || fail "iverilog failed, see $group/compile.log"
done

pids=""
for group in "$WORK"/group*; do
    vvp -n "$group/shift.vvp" > "$group/shift.log" 2>&1 &
    pids="$pids $!"
done
stopped=0
for pid in $pids; do
    wait "$pid" || stopped=1
done
for group in "$WORK"/group*; do
    grep -v "cycle .* of" "$group/shift.log"
done
[ $stopped -eq 0 ] || fail "vvp stopped with an error"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

chains=0
bits=0
for group in "$WORK"/group*; do
    line=$(sed -n 's/^scan_shift: SIM PASS \([0-9]*\) chains, \([0-9]*\) bits checked$/\1 \2/p' "$group/shift.log")
    [ -n "$line" ] || fail "shift mismatch, see $group/shift.log"
    set -- $line
    chains=$((chains + $1))
    bits=$((bits + $2))
done
echo "scan_shift: PASS $chains chains, $bits bits checked"
exit 0
