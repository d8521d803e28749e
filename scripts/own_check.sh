#!/bin/sh
# ============================================================================
# own_check.sh : one own layout check in openroad
# ============================================================================

# Usage: scripts/own_check.sh clock|gray|cells|utilization DATABASE.odb [NAME=VALUE ...]
# Names: SDC, SPEF, SCHEDULE, LOG, TIME_LIMIT (seconds).

if [ $# -lt 2 ]; then
    echo "usage: $0 clock|gray|cells|utilization DATABASE.odb [NAME=VALUE ...]" >&2
    exit 2
fi

CHECK=$1
CHECK_ODB=$2
shift 2

case $CHECK in
    clock)       KEYS="clock_skew clock_offsets clock_insertion" ;;
    gray)        KEYS="gray_skew gray_delay" ;;
    cells)       KEYS="hold_buffer_share slvt_share" ;;
    utilization) KEYS="start_utilization" ;;
    *)           echo "unknown check $CHECK" >&2; exit 2 ;;
esac

ROOT=$(cd "$(dirname "$0")/.." && pwd)
SDC=$ROOT/constraints/func.sdc
SPEF=
SCHEDULE=$ROOT/doc/skew_schedule.rst
LOG=$ROOT/build/own_checks/$CHECK.log
TIME_LIMIT=3600

for word in "$@"; do
    case $word in
        SDC=*|SPEF=*|SCHEDULE=*|LOG=*|TIME_LIMIT=*) eval "${word%%=*}=\${word#*=}" ;;
        *) echo "unknown setting $word" >&2; exit 2 ;;
    esac
done

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

missing=
for file in "$CHECK_ODB" "$SDC" ${SPEF:+"$SPEF"}; do
    [ -f "$file" ] || missing="$missing $file"
done
if [ "$CHECK" = clock ] && [ ! -f "$SCHEDULE" ]; then
    missing="$missing $SCHEDULE"
fi
if ! command -v openroad >/dev/null 2>&1; then
    missing="$missing openroad"
fi
if [ -n "$missing" ]; then
    for key in $KEYS; do
        echo "FAIL $key  missing$missing"
    done
    exit 1
fi

mkdir -p "$(dirname "$LOG")"
CHECK_SCHEDULE=$SCHEDULE CHECK_SDC=$SDC CHECK_SPEF=$SPEF CHECK_WORK=$(dirname "$LOG")
export CHECK_SCHEDULE CHECK_SDC CHECK_SPEF CHECK_WORK CHECK_ODB

timeout "$TIME_LIMIT" openroad -threads 2 -no_init -no_splash -exit \
    "$ROOT/scripts/check_$CHECK.tcl" > "$LOG" 2>&1
status=$?

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# A key without its own line failed, whether openroad stopped on an error,
# crashed or ran out of time
case $status in
    0)   ending="openroad ended normally" ;;
    124) ending="time limit of $TIME_LIMIT s reached" ;;
    *)   ending="openroad ended with status $status, $(grep -m1 -E '^(Error|\[ERROR)' "$LOG")" ;;
esac

failed=0
for key in $KEYS; do
    line=$(grep -E "^(PASS|FAIL) $key  " "$LOG" | tail -n 1)
    if [ -z "$line" ]; then
        echo "FAIL $key  no result, $ending (log $LOG)"
        failed=1
    else
        echo "$line"
        case $line in PASS*) ;; *) failed=1 ;; esac
    fi
done
if [ $status -ne 0 ] && [ $failed -eq 0 ]; then
    echo "FAIL $CHECK  $ending after every result passed (log $LOG)"
    failed=1
fi
exit $failed
