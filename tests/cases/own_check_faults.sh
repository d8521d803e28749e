#!/bin/sh
# ============================================================================
# own_check_faults.sh : each own check run on its faulty input
# ============================================================================

# Usage: tests/cases/own_check_faults.sh TREE.odb FLOORPLAN.odb NETLIST.v [WORK_DIR]
# TREE.odb holds a clock tree (after the tree or routed). Every check must
# fail on its faulty input with a FAIL line under each of its keys.

if [ $# -lt 3 ]; then
    echo "usage: $0 TREE.odb FLOORPLAN.odb NETLIST.v [WORK_DIR]" >&2
    exit 2
fi

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
TREE=$1
FLOORPLAN=$2
NETLIST=$3
WORK=${4:-$ROOT/build/own_checks/faults}
mkdir -p "$WORK"

unexpected=0

# Expects a nonzero exit and a FAIL line for every key named
expect_fail() {
    name=$1
    keys=$2
    shift 2
    "$@" > "$WORK/$name.out" 2>&1
    status=$?
    cat "$WORK/$name.out"
    missing=
    for key in $keys; do
        grep -q "^FAIL $key  " "$WORK/$name.out" || missing="$missing $key"
    done
    if [ $status -eq 0 ] || [ -n "$missing" ]; then
        echo "UNEXPECTED $name  status $status, no FAIL for$missing"
        unexpected=1
    else
        echo "EXPECTED $name  failed as it must"
    fi
}

make_fault() {
    CASE_IN=$2 CASE_OUT=$WORK/$1.odb CASE_FAULT=$1 \
        openroad -threads 2 -no_init -no_splash -exit "$ROOT/tests/cases/own_check_faults.tcl" \
        > "$WORK/$1_fault.log" 2>&1 || echo "fault $1 not written (log $WORK/$1_fault.log)"
}

# ----------------------------------------------------------------------------
# Missing input
# ----------------------------------------------------------------------------

expect_fail missing "clock_skew clock_offsets clock_insertion" \
    "$ROOT/scripts/own_check.sh" clock "$WORK/no_such.odb"

expect_fail unparsed "clock_skew clock_offsets clock_insertion" \
    "$ROOT/scripts/own_check.sh" clock "$TREE" \
    SCHEDULE="$ROOT/tests/cases/skew_schedule_unparsed.rst" LOG="$WORK/unparsed.log"

# ----------------------------------------------------------------------------
# Faulty databases
# ----------------------------------------------------------------------------

make_fault clock "$TREE"
expect_fail clock "clock_skew clock_offsets clock_insertion" \
    "$ROOT/scripts/own_check.sh" clock "$WORK/clock.odb" \
    SCHEDULE="$ROOT/tests/cases/skew_schedule_bad.rst" LOG="$WORK/clock.log"

expect_fail offsets "clock_offsets" \
    "$ROOT/scripts/own_check.sh" clock "$TREE" \
    SCHEDULE="$ROOT/tests/cases/skew_schedule_off.rst" LOG="$WORK/offsets.log"

make_fault gray "$TREE"
expect_fail gray "gray_skew gray_delay" \
    "$ROOT/scripts/own_check.sh" gray "$WORK/gray.odb" LOG="$WORK/gray.log"

make_fault cells "$TREE"
expect_fail cells "hold_buffer_share slvt_share" \
    "$ROOT/scripts/own_check.sh" cells "$WORK/cells.odb" LOG="$WORK/cells.log"

make_fault utilization "$FLOORPLAN"
expect_fail utilization "start_utilization" \
    "$ROOT/scripts/own_check.sh" utilization "$WORK/utilization.odb" LOG="$WORK/utilization.log"

# ----------------------------------------------------------------------------
# Faulty netlist
# ----------------------------------------------------------------------------

"$ROOT/tests/cases/reset_sim_fault.sh" "$NETLIST" "$WORK/reset_fault.v"
expect_fail reset "reset_sim" \
    "$ROOT/scripts/reset_sim.sh" "$WORK/reset_fault.v" "$WORK/reset_sim"

exit $unexpected
