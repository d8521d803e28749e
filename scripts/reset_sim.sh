#!/bin/sh
# ============================================================================
# reset_sim.sh : four-state reset simulation of the gate-level netlist
# ============================================================================

# Usage: scripts/reset_sim.sh NETLIST.v|DATABASE.odb [WORK_DIR]

if [ $# -lt 1 ]; then
    echo "usage: $0 NETLIST.v|DATABASE.odb [WORK_DIR]" >&2
    exit 2
fi

ROOT=$(cd "$(dirname "$0")/.." && pwd)
INPUT=$1
WORK=${2:-$ROOT/build/own_checks/reset_sim}
KIT_MODELS=$FLOW_HOME/platforms/asap7/verilog/stdcell
TIME_LIMIT=1800

fail() {
    echo "FAIL reset_sim  $*"
    exit 1
}

[ -f "$INPUT" ] || fail "missing $INPUT"
for tool in iverilog vvp tclsh; do
    command -v $tool >/dev/null 2>&1 || fail "missing $tool"
done
mkdir -p "$WORK" || fail "cannot make $WORK"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

case $INPUT in
    *.odb)
        command -v openroad >/dev/null 2>&1 || fail "missing openroad"
        cat > "$WORK/write_netlist.tcl" <<EOF
read_db $INPUT
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [\$lib getMasters] {
        if {[\$master isFiller] || [\$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
            || [string match DECAP* [\$master getName]] || [string match TAPCELL* [\$master getName]]} {
            lappend physical [\$master getName]
        }
    }
}
write_verilog -remove_cells \$physical $WORK/netlist.v
EOF
        timeout $TIME_LIMIT openroad -threads 2 -no_init -no_splash -exit "$WORK/write_netlist.tcl" \
            > "$WORK/write_netlist.log" 2>&1 || fail "write_verilog from $INPUT failed (log $WORK/write_netlist.log)"
        NETLIST=$WORK/netlist.v
        ;;
    *)
        NETLIST=$INPUT
        ;;
esac

# The kit's models name RVT cells only, and the LVT and SLVT twins share
# their function, so the flavour suffix is mapped to RVT
sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' "$NETLIST" > "$WORK/mapped.v" || fail "cannot map $NETLIST"

tclsh "$ROOT/scripts/reset_sim_tb.tcl" "$WORK/mapped.v" "$WORK/reset_sim_tb.sv" \
    > "$WORK/testbench.log" 2>&1 || fail "no testbench: $(head -n 1 "$WORK/testbench.log")"

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

iverilog -g2012 -o "$WORK/reset_sim.vvp" -s reset_sim_tb \
    "$WORK/reset_sim_tb.sv" "$WORK/mapped.v" \
    "$KIT_MODELS"/asap7sc7p5t_AO_RVT_TT_201020.v \
    "$KIT_MODELS"/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    "$KIT_MODELS"/asap7sc7p5t_OA_RVT_TT_201020.v \
    "$KIT_MODELS"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    "$KIT_MODELS"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
    "$ROOT/models/fakeregfile_128x64.sv" \
    "$ROOT/models/fakeregfile_64x64.sv" \
    > "$WORK/compile.log" 2>&1 || fail "iverilog failed: $(grep -m1 -i error "$WORK/compile.log")"

timeout $TIME_LIMIT vvp -n "$WORK/reset_sim.vvp" > "$WORK/run.log" 2>&1
status=$?
grep '^unknown ' "$WORK/run.log" | head -n 8

line=$(grep -E '^(PASS|FAIL) reset_sim  ' "$WORK/run.log" | tail -n 1)
if [ -z "$line" ]; then
    fail "no result, vvp ended with status $status (log $WORK/run.log)"
fi
echo "$line"
case $line in
    PASS*) [ $status -eq 0 ] || fail "vvp ended with status $status after its result" ;;
    *)     exit 1 ;;
esac
