# ============================================================================
# handoff.mk : hand-off views of the final database
# ============================================================================

HANDOFF_ODB     ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS     ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_NETLIST ?= $(FLOW_RESULTS)/6_final.v
HANDOFF_DIR     ?= build/handoff
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_THREADS := 2

HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift

# The port budgets of the hand-off SDC are resolved on the setup corner
HANDOFF_SDC_CORNER := SS

HANDOFF_VIEWS := $(HANDOFF_DIR)/weft_rco.gds $(HANDOFF_DIR)/weft_rco.v $(HANDOFF_DIR)/weft_rco.lef \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/weft_rco_$(corner).spef) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/weft_rco_$(mode).sdc) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/weft_rco_$(corner).lib)

HANDOFF_OPENROAD = openroad -threads $(HANDOFF_THREADS) -no_init -no_splash -exit
handoff_timed    = /usr/bin/time -f '%e s %M kB' -o $(HANDOFF_WORK)/$(1).time
kit_corner       = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

HANDOFF_ENV = WEFT_ROOT=$(CURDIR) HANDOFF_ODB=$(abspath $(HANDOFF_ODB))

.PHONY: handoff handoff-check test-handoff-check

handoff: $(HANDOFF_VIEWS)
	@cat $(HANDOFF_WORK)/source.md5
	@for file in $(HANDOFF_WORK)/*.time; do \
	  printf '%-16s %s\n' "$$(basename $$file .time)" "$$(tail -n 1 $$file)"; \
	done

# ----------------------------------------------------------------------------
# Source database
# ----------------------------------------------------------------------------

# A content stamp, so that another database, newer or older, rebuilds
# every view
$(HANDOFF_WORK)/source.md5: flow-force
	$(call content_stamp,$(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_NETLIST))

# ----------------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/weft_rco.gds: $(HANDOFF_WORK)/source.md5
	$(call handoff_timed,gds) cp $(HANDOFF_GDS) $@

$(HANDOFF_DIR)/weft_rco.v: $(HANDOFF_WORK)/source.md5
	$(call handoff_timed,netlist) cp $(HANDOFF_NETLIST) $@

# write_abstract_lef gives the die's box, so the outline step cuts the
# obstructions to the L and opens a window at each signal pin
$(HANDOFF_DIR)/weft_rco.lef: $(HANDOFF_WORK)/source.md5 flow/handoff_lef.tcl flow/handoff_lef.py
	$(HANDOFF_ENV) HANDOFF_RAW_LEF=$(HANDOFF_WORK)/abstract.lef HANDOFF_OUTLINE=$(HANDOFF_WORK)/outline.txt \
	  $(call handoff_timed,lef) $(HANDOFF_OPENROAD) flow/handoff_lef.tcl > $(HANDOFF_WORK)/lef.log 2>&1
	python3 flow/handoff_lef.py $(HANDOFF_WORK)/abstract.lef $(HANDOFF_WORK)/outline.txt $@

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit's RCX rules hold one process corner, so one extraction serves
# SS, TT and FF
$(HANDOFF_WORK)/extracted.spef: $(HANDOFF_WORK)/source.md5 flow/handoff_spef.tcl
	$(HANDOFF_ENV) HANDOFF_SPEF=$(abspath $@) \
	  $(call handoff_timed,spef) $(HANDOFF_OPENROAD) flow/handoff_spef.tcl > $(HANDOFF_WORK)/spef.log 2>&1

$(HANDOFF_DIR)/weft_rco_%.spef: $(HANDOFF_WORK)/extracted.spef
	cp $< $@

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/weft_rco_%.sdc: constraints/%.sdc $(HANDOFF_WORK)/extracted.spef flow/handoff_sdc.tcl flow/handoff_views.tcl
	$(HANDOFF_ENV) HANDOFF_CORNER=$(HANDOFF_SDC_CORNER) HANDOFF_SPEF=$(abspath $(HANDOFF_WORK)/extracted.spef) \
	  HANDOFF_SDC_SOURCE=$(abspath $<) HANDOFF_SDC=$(abspath $@) \
	  $(call handoff_timed,sdc_$*) $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1

# write_timing_model adds the delay of a port's driving cell to every arc
# that starts at the port, the clock ports' too, so the model's SDC has none
$(HANDOFF_WORK)/model.sdc: $(HANDOFF_DIR)/weft_rco_func.sdc
	grep -v '^set_driving_cell ' $< > $@

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# One corner per session: with several loaded, the fast model would get
# the slow corner's clock-to-output
$(HANDOFF_DIR)/weft_rco_%.lib: $(HANDOFF_WORK)/model.sdc $(HANDOFF_WORK)/extracted.spef \
                               flow/handoff_liberty.tcl flow/handoff_views.tcl
	$(HANDOFF_ENV) HANDOFF_CORNER=$(call kit_corner,$*) HANDOFF_SPEF=$(abspath $(HANDOFF_WORK)/extracted.spef) \
	  HANDOFF_MODEL_SDC=$(abspath $(HANDOFF_WORK)/model.sdc) HANDOFF_LIBERTY=$(abspath $@) \
	  $(call handoff_timed,liberty_$*) $(HANDOFF_OPENROAD) flow/handoff_liberty.tcl > $(HANDOFF_WORK)/liberty_$*.log 2>&1

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

handoff-check:
	scripts/handoff_check.sh $(HANDOFF_DIR)

test-handoff-check:
	tests/cases/handoff_damaged.sh $(HANDOFF_DIR)
