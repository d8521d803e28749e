#!/bin/sh
# ============================================================================
# scan_broken_chain.sh : the shift check must fail on broken chains
# ============================================================================

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
WORK=$ROOT/build/scan_cases
CASES=$ROOT/tests/cases
CHECK=$ROOT/scripts/scan_shift.sh
passed=0
failed=0

result() {
    if [ "$2" = yes ]; then
        echo "scan_broken_chain: $1 as expected"
        passed=$((passed + 1))
    else
        echo "scan_broken_chain: $1 NOT as expected"
        failed=$((failed + 1))
    fi
}

rm -rf "$WORK"
mkdir -p "$WORK"

# ----------------------------------------------------------------------------
# Committed netlist matches its generator
# ----------------------------------------------------------------------------

python3 "$CASES/scan_broken_chain.py" "$WORK/scan_broken_chain.v"
if cmp -s "$WORK/scan_broken_chain.v" "$CASES/scan_broken_chain.v"; then
    result "generated netlist unchanged" yes
else
    result "generated netlist unchanged" no
fi

# ----------------------------------------------------------------------------
# Intact chains pass
# ----------------------------------------------------------------------------

python3 "$CASES/scan_broken_chain.py" --good "$WORK/scan_good_chain.v"
if "$CHECK" "$WORK/scan_good_chain.v" "$WORK/good" > "$WORK/good.out" 2>&1 \
    && grep -q "^scan_shift: PASS" "$WORK/good.out"; then
    result "intact chains pass" yes
else
    result "intact chains pass" no
fi

# ----------------------------------------------------------------------------
# Dead scan enable fails in simulation
# ----------------------------------------------------------------------------

if "$CHECK" "$CASES/scan_broken_chain.v" "$WORK/broken" > "$WORK/broken.out" 2>&1; then
    result "dead scan enable fails" no
elif grep -q "^scan_shift: FAIL shift mismatch" "$WORK/broken.out" \
    && grep -q "^scan_shift: chain 4 length 8 checked 48 errors 48" "$WORK/broken.out"; then
    result "dead scan enable fails" yes
else
    result "dead scan enable fails" no
fi

# ----------------------------------------------------------------------------
# Skipped flop fails in the trace
# ----------------------------------------------------------------------------

# Chain 5 skips its flop 1, which is then on no chain
sed 's/\.SI(chain5_q1)/.SI(chain5_q0)/' "$WORK/scan_good_chain.v" > "$WORK/scan_skipped_flop.v"
if "$CHECK" "$WORK/scan_skipped_flop.v" "$WORK/skipped" > "$WORK/skipped.out" 2>&1; then
    result "skipped flop fails" no
elif grep -q "^scan_shift: FAIL 1 scan flops are on no chain" "$WORK/skipped.out"; then
    result "skipped flop fails" yes
else
    result "skipped flop fails" no
fi

# ----------------------------------------------------------------------------
# Missing netlist fails
# ----------------------------------------------------------------------------

if "$CHECK" "$WORK/no_such_netlist.v" "$WORK/missing" > "$WORK/missing.out" 2>&1; then
    result "missing netlist fails" no
elif grep -q "^scan_shift: FAIL no netlist" "$WORK/missing.out"; then
    result "missing netlist fails" yes
else
    result "missing netlist fails" no
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
