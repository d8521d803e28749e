#!/usr/bin/env bash
# ============================================================================
# handoff_damaged.sh : each hand-off read-back on a damaged copy
# ============================================================================

# Usage: tests/cases/handoff_damaged.sh [FOLDER]   (default build/handoff)
# Each case copies one view of FOLDER with a fault, beside links to the
# other views, and runs only the checks that read it. Each named check must
# fail.

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
FOLDER=$(cd "${1:-build/handoff}" && pwd) || exit 2
WORK=$(dirname "$FOLDER")/handoff_damaged
VIEWS="weft_rco.gds weft_rco.lef weft_rco.v weft_rco_ss.spef weft_rco_tt.spef weft_rco_ff.spef
       weft_rco_func.sdc weft_rco_shift.sdc weft_rco_ss.lib weft_rco_tt.lib weft_rco_ff.lib"

for view in $VIEWS; do
    if [ ! -f "$FOLDER/$view" ]; then
        echo "UNEXPECTED setup  $FOLDER/$view is missing; run make handoff first"
        exit 1
    fi
done
rm -rf "$WORK"

# Links every view of FOLDER into the case's folder, then the case's
# damage replaces its own view by a changed copy
case_folder() {
    local folder=$WORK/$1 view
    mkdir -p "$folder/work"
    for view in $VIEWS; do
        ln -s "$FOLDER/$view" "$folder/$view"
    done
    cp "$FOLDER"/work/sdc_*.log "$folder/work/"
    echo "$folder"
}

replace() {
    local folder=$1 view=$2
    shift 2
    rm "$folder/$view"
    "$@" < "$FOLDER/$view" > "$folder/$view"
}

# ----------------------------------------------------------------------------
# Damages
# ----------------------------------------------------------------------------

# GDS cut short
folder=$(case_folder gds_truncated)
replace "$folder" weft_rco.gds head -c 100000000

# The abstract as write_abstract_lef gives it: a square with the notch obstructed
folder=$(case_folder lef_square)
rm "$folder/weft_rco.lef"
cp "$FOLDER/work/abstract.lef" "$folder/weft_rco.lef"

# Netlist without one port
folder=$(case_folder netlist_port)
replace "$folder" weft_rco.v sed '/^ input clk_d2d;$/d'

# SPEF without the parasitics of its first net, cut short, and with a
# line that is no SPEF
folder=$(case_folder spef_net)
replace "$folder" weft_rco_ss.spef awk '/^\*D_NET/ && !done { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip'
folder=$(case_folder spef_truncated)
replace "$folder" weft_rco_tt.spef head -c 150000000
folder=$(case_folder spef_garbage)
replace "$folder" weft_rco_ff.spef sed '20a this line is not SPEF'

# SDC with a reference pin that the netlist lacks, and SDC without its
# case analysis
folder=$(case_folder sdc_pin)
replace "$folder" weft_rco_func.sdc sed '0,/-reference_pin \[get_pins {[^}]*}\]/s//-reference_pin [get_pins {no_such_register\/CLK}]/'
folder=$(case_folder sdc_case)
replace "$folder" weft_rco_shift.sdc sed '/^set_case_analysis/d'

# Liberty cut short, without one pin, and the fast model replaced by the
# slow one, as several corners in one session would give
folder=$(case_folder liberty_truncated)
replace "$folder" weft_rco_ss.lib head -c 200000
folder=$(case_folder liberty_pin)
replace "$folder" weft_rco_tt.lib awk '/^    pin\("?clk_d2d"?\)/ { skip = 1; depth = 0 } skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth <= 0 && /\}/) skip = 0; next } 1'
folder=$(case_folder liberty_slow_fast)
rm "$folder/weft_rco_ff.lib"
sed 's/weft_rco_ss/weft_rco_ff/' "$FOLDER/weft_rco_ss.lib" > "$folder/weft_rco_ff.lib"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

CASES="gds_truncated:gds lef_square:lef netlist_port:netlist spef_net:spef_ss spef_truncated:spef_tt
       spef_garbage:spef_ff sdc_pin:sdc_func sdc_case:sdc_shift liberty_truncated:liberty_ss
       liberty_pin:liberty_tt liberty_slow_fast:liberty_compare_ff"

unexpected=0
for entry in $CASES; do
    name=${entry%%:*}
    check=${entry#*:}
    "$ROOT/scripts/handoff_check.sh" "$WORK/$name" $check > "$WORK/$name.out" 2>&1
    status=$?
    line=$(grep -E "^(PASS|FAIL) $check  " "$WORK/$name.out" | tail -n 1)
    echo "$name: ${line:-no result line}"
    if [ $status -eq 0 ] || [[ $line != FAIL* ]]; then
        echo "UNEXPECTED $name  status $status"
        unexpected=1
    else
        echo "EXPECTED $name  failed as it must"
    fi
done

exit $unexpected
