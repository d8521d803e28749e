# ============================================================================
# Makefile : weft_rco build, bench, flow and sign-off targets
# ============================================================================

SIGNOFF_CONFIG := signoff/weft_rco.toml
SIGNOFF_JOBS   ?= 8

.PHONY: all lint bench mutants coverage early check-floorplan signoff views clean-signoff

all: bench

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

lint:
	verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD scripts/lint.vlt -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Irtl --top-module weft_rco \
	    -v $(KIT_CELL_MODELS) -v models/fakeregfile_128x64.sv -v models/fakeregfile_64x64.sv \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_JOBS)

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants -j $(SIGNOFF_JOBS)

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage -j $(SIGNOFF_JOBS)

# One-line RTL faults, each put into a copy of the RTL, that a named bench
# run must fail (tests/cases/bench_faults.sh); about three minutes a fault
.PHONY: bench-faults ci-bench-faults
bench-faults:
	tests/cases/bench_faults.sh build/bench-faults

include model/model.mk

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

include flow/flow.mk
include flow/handoff.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED_ODB) --out build/signoff/early -j $(SIGNOFF_JOBS)

# Rebuilds the block to GDS, then runs the sign-off command and the own
# checks; every step runs, so one miss does not hide the others. The own
# checks extract the block themselves, so they run beside the sign-off
# command (20 minutes of own-4 off the wall time) and print when it ends.
STEP_TIME = /usr/bin/time -f 'Elapsed time: %E[h:]min:sec. CPU time: user %U sys %S (%P). Peak memory: %MKB.' -o

# The own checks are called through another name for make, because a recipe
# line that names $(MAKE) runs even under make -n, and this one also starts
# the sign-off command (run so-4b)
SUBMAKE = $(MAKE)

signoff: final
	@mkdir -p build/times; failed=0; \
	$(STEP_TIME) build/times/8_own_checks.time $(SUBMAKE) --no-print-directory own-checks > build/times/own_checks.log 2>&1 & \
	own=$$!; \
	$(STEP_TIME) build/times/7_signoff.time signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || failed=1; \
	wait $$own || failed=1; \
	cat build/times/own_checks.log; \
	scripts/stage_times.py $(FLOW_LOGS) build/times || failed=1; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

OWN_RESULTS   ?= $(FLOW_RESULTS)
OWN_ODB       ?= $(OWN_RESULTS)/6_final.odb
OWN_FLOORPLAN ?= $(OWN_RESULTS)/2_1_floorplan.odb
OWN_NETLIST   ?= $(OWN_RESULTS)/6_final.v
OWN_SPEF      ?=

.PHONY: own-checks test-own-checks

own-checks:
	@failed=0; \
	for check in clock gray cells; do \
	  scripts/own_check.sh $$check $(OWN_ODB) SPEF=$(OWN_SPEF) || failed=1; \
	done; \
	scripts/own_check.sh utilization $(OWN_FLOORPLAN) || failed=1; \
	scripts/reset_sim.sh $(OWN_NETLIST) || failed=1; \
	scripts/scan_shift.sh $(OWN_NETLIST) || failed=1; \
	test $$failed -eq 0

test-own-checks:
	tests/cases/own_check_faults.sh $(OWN_ODB) $(OWN_FLOORPLAN) $(OWN_NETLIST)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_STEPS := ci-bench ci-coverage ci-mutants ci-bench-faults ci-scan-cases ci-place ci-early ci-floorplan

.PHONY: ci $(CI_STEPS)

# Every step runs, so one failure does not hide the others
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "CI step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/ci-bench -j $(SIGNOFF_JOBS)

ci-coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/ci-coverage -j $(SIGNOFF_JOBS)

ci-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/ci-mutants -j $(SIGNOFF_JOBS)

ci-bench-faults: bench-faults

ci-scan-cases:
	tests/cases/scan_broken_chain.sh

# Global placement, repair and detailed placement: the floorplan rules hold
# for legal positions, which global placement alone does not give
ci-place: place

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED_ODB) --out build/signoff/ci-early -j $(SIGNOFF_JOBS)

ci-floorplan:
	scripts/check_floorplan.sh $(FLOW_PLACED_ODB) flow/config.mk
