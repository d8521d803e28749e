#!/bin/sh
# ============================================================================
# check_floorplan.sh : floorplan rules on a placed database
# ============================================================================

# Usage: scripts/check_floorplan.sh PLACED.odb CONFIG.mk [NAME=VALUE ...]
# A NAME=VALUE word replaces a flow setting or a rule limit for this run.

if [ $# -lt 2 ]; then
    echo "usage: $0 PLACED.odb CONFIG.mk [NAME=VALUE ...]" >&2
    exit 2
fi
if [ ! -f "$1" ] || [ ! -f "$2" ]; then
    echo "FAIL inputs: $1 or $2 is missing"
    exit 1
fi

CHECK_ODB=$1
CHECK_CONFIG=$2
shift 2
CHECK_SET="$*"
export CHECK_ODB CHECK_CONFIG CHECK_SET

exec openroad -no_init -no_splash -exit "$(dirname "$0")/check_floorplan.tcl"
