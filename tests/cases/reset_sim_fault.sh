#!/bin/sh
# ============================================================================
# reset_sim_fault.sh : netlist with a floating control output
# ============================================================================

# Usage: tests/cases/reset_sim_fault.sh NETLIST.v FAULTY.v
# The driver of seg0_cpl_stop is moved onto a net of its own, so the port
# floats and the reset simulation must fail.

if [ $# -ne 2 ] || [ ! -f "$1" ]; then
    echo "usage: $0 NETLIST.v FAULTY.v" >&2
    exit 2
fi

sed -E 's/\.([A-Za-z0-9_]+)\(seg0_cpl_stop\)/.\1(reset_fault_cut)/' "$1" > "$2"
if cmp -s "$1" "$2"; then
    echo "no connection of seg0_cpl_stop found in $1" >&2
    exit 1
fi
