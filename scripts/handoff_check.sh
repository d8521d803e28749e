#!/usr/bin/env bash
# ============================================================================
# handoff_check.sh : read-back of the hand-off views by their consumers
# ============================================================================

# Usage: scripts/handoff_check.sh [FOLDER [CHECK ...]]
# Checks: gds lef netlist spef_ss spef_tt spef_ff sdc_func sdc_shift
# liberty_ss liberty_tt liberty_ff liberty_compare_ss liberty_compare_ff (default all)

FOLDER=${1:-build/handoff}
[ $# -gt 0 ] && shift
CHECKS="$*"
ROOT=$(cd "$(dirname "$0")/.." && pwd)
FOLDER=$(cd "$FOLDER" 2>/dev/null && pwd) || { echo "FAIL handoff  no folder ${FOLDER}"; exit 1; }
WORK=$FOLDER/check
PARALLEL=3
TOLERANCE=5
PYTHON=${PYTHON_EXE:-python3}
: "${FLOW_HOME:?FLOW_HOME must name the flow scripts}"

# The die is the square of the floorplan, and the notch its northeast quarter
DIE_SIZE=$(awk '$2 == "DIE_AREA" { print $6 }' "$ROOT/flow/config.mk")

rm -rf "$WORK"
mkdir -p "$WORK"
export CHECK_ROOT=$ROOT CHECK_DIR=$FOLDER CHECK_WORK=$WORK CHECK_DIE_SIZE=$DIE_SIZE

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

NAMES=()

wanted() {
    [ -z "$CHECKS" ] || [[ " $CHECKS " == *" $1 "* ]]
}

start() {
    local name=$1
    shift
    NAMES+=("$name")
    while [ "$(jobs -rp | wc -l)" -ge $PARALLEL ]; do
        wait -n
    done
    ( env CHECK_NAME="$name" "$@" > "$WORK/$name.log" 2>&1; echo $? > "$WORK/$name.status" ) &
}

sta_view() {
    local name=$1 view=$2 corner=$3 mode=$4
    start "$name" env CHECK_VIEW="$view" CHECK_CORNER="$corner" CHECK_MODE="$mode" \
        /usr/bin/time -f 'time %e s %M kB' sta -no_init -no_splash -exit "$ROOT/scripts/handoff_timing.tcl"
}

wanted gds && start gds /usr/bin/time -f 'time %e s %M kB' \
    "$PYTHON" "$ROOT/scripts/handoff_gds.py" "$FOLDER/weft_rco.gds" "$FOLDER/weft_rco.v" "$DIE_SIZE"
wanted lef && start lef /usr/bin/time -f 'time %e s %M kB' \
    openroad -no_init -no_splash -exit "$ROOT/scripts/handoff_lef.tcl"
wanted netlist && sta_view netlist netlist SS -
for corner in SS TT FF; do
    wanted "spef_${corner,,}" && sta_view "spef_${corner,,}" spef $corner -
    wanted "liberty_${corner,,}" && sta_view "liberty_${corner,,}" liberty $corner -
done
for mode in func shift; do
    wanted "sdc_$mode" && sta_view "sdc_$mode" sdc SS $mode
done
COMPARED=()
for corner in ss ff; do
    if wanted "liberty_compare_$corner"; then
        COMPARED+=($corner)
        sta_view "block_$corner" block ${corner^^} -
        sta_view "model_$corner" model ${corner^^} -
    fi
done
wait

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

# A view fails without its own PASS line, on a non-zero exit and on any
# warning or error that does not come from the kit's own files
failed=0
verdict() {
    local name=$1 log=$WORK/$1.log line status trouble
    line=$(grep -E "^(PASS|FAIL) $name  " "$log" | tail -n 1)
    status=$(cat "$WORK/$name.status" 2>/dev/null || echo none)
    trouble=$(grep -iE '(^|\[)(warning|error)' "$log" | grep -v "$FLOW_HOME/" | head -n 1)
    if [ -z "$line" ]; then
        line="FAIL $name  no result, exit $status: $(grep -m1 -iE 'error' "$log")"
    elif [ "$status" != 0 ]; then
        line="FAIL $name  exit $status after: ${line#* }"
    elif [ -n "$trouble" ]; then
        line="FAIL $name  unread or doubtful input: $trouble"
    fi
    echo "$line"
    case $line in PASS*) ;; *) failed=1 ;; esac
}

for name in "${NAMES[@]}"; do
    case $name in block_*|model_*) continue ;; esac
    verdict "$name"
done

for corner in "${COMPARED[@]}"; do
    for side in block model; do
        if ! grep -q "^PASS ${side}_$corner  " "$WORK/${side}_$corner.log"; then
            echo "FAIL liberty_compare_$corner  the $side session failed (log $WORK/${side}_$corner.log)"
            failed=1
            continue 2
        fi
    done
    "$PYTHON" "$ROOT/scripts/handoff_compare.py" $corner "$WORK/block_$corner.log" "$WORK/model_$corner.log" \
        $TOLERANCE > "$WORK/compare_$corner.txt"
    tail -n 1 "$WORK/compare_$corner.txt"
    grep -q "^PASS" <(tail -n 1 "$WORK/compare_$corner.txt") || failed=1
done

exit $failed
