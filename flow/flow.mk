# ============================================================================
# flow.mk : ORFS stages through placement, restarted by content
# ============================================================================

FLOW_DIR        ?= build/flow
FLOW_RESULTS    := $(FLOW_DIR)/results/asap7/weft_rco/base
FLOW_STAMPS     := $(FLOW_DIR)/stamps
FLOW_CORES      := 8
# Global route runs with five threads, so that three layer settings can
# be judged side by side on the 15-core machine with the same figures that
# the build gives. Detailed routing and the ECO stage load the whole block
# and run alone on the 47 GB machine at eight threads. On the current RTL
# the router gives the same violation counts at 8 and 12 threads (drt-18,
# drt-19) and fills the machine's memory at either, with about 16 GB of
# swap in use at 8 and 17 GB at 12.
FLOW_GRT_CORES   := 5
FLOW_ROUTE_CORES := 8
# The ECO stage repairs on its own extraction of the routed block
FLOW_ECO_REPAIR  := 1

FLOW_SYNTH_V       := $(FLOW_DIR)/synth.v
FLOW_FLOORPLAN_ODB := $(FLOW_DIR)/floorplan.odb
FLOW_PLACED_ODB    := $(FLOW_DIR)/placed.odb
FLOW_GLOBAL_ODB    := $(FLOW_DIR)/global_placed.odb
FLOW_CTS_SETUP_ODB := $(FLOW_DIR)/cts_setup.odb
FLOW_CTS_ODB       := $(FLOW_DIR)/cts.odb
FLOW_GRT_RAW_ODB   := $(FLOW_DIR)/global_routed_unrepaired.odb
FLOW_GRT_ODB       := $(FLOW_DIR)/global_routed.odb
FLOW_ROUTED_ODB    := $(FLOW_DIR)/routed.odb
FLOW_ECO_ODB       := $(FLOW_DIR)/routed_eco.odb
FLOW_FINAL_ODB     := $(FLOW_DIR)/final.odb
FLOW_FINAL_GDS     := $(FLOW_DIR)/final.gds

# The platform overwrites DONT_USE_CELLS, so it is passed on the command
# line. Every flop must have a scan twin: DFFHQN maps to SDFH later.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* \
                 ASYNC_DFFH* DHLx* DLLx*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
       NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"

# Own steps get the same time and memory line as the platform's steps
FLOW_LOGS = $(FLOW_DIR)/logs/asap7/weft_rco/base
ORFS_RUN  = mkdir -p $(FLOW_LOGS) && /usr/bin/time -o $(FLOW_LOGS)/$(2).time \
            -f 'Elapsed time: %E[h:]min:sec. CPU time: user %U sys %S (%P). Peak memory: %MKB.' \
            $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(2)

.PHONY: synth floorplan global-place place place-report check-floorplan flow-force \
        cts global-route route eco final final-picture

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the checksums of a stage's inputs and is rewritten only when
# they differ, so a stage restarts on a change of content, never of time
define content_stamp
	@mkdir -p $(@D)
	@md5sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

SYNTH_INPUTS     = $(sort $(wildcard rtl/*.sv))
FLOORPLAN_INPUTS = $(FLOW_SYNTH_V) flow/config.mk flow/flow.sdc constraints/func.sdc \
                   flow/floorplan.tcl flow/macros.tcl flow/pdn.tcl flow/scan_insert.tcl
PLACE_INPUTS     = $(FLOW_STAMPS)/floorplan.md5 flow/pins.tcl flow/connect_supplies.tcl \
                   flow/global_place.tcl flow/scan_stitch.tcl
CTS_INPUTS       = $(FLOW_STAMPS)/place.md5 flow/cts.tcl flow/scan_ports.tcl flow/flow.sdc constraints/func.sdc
CTS_HOLD_INPUTS  = $(FLOW_STAMPS)/cts_setup.md5 flow/cts_hold.tcl flow/scan_reorder.tcl flow/connect_supplies.tcl
GRT_INPUTS       = $(FLOW_STAMPS)/cts.md5 flow/global_route.tcl
REPAIR_INPUTS    = $(FLOW_STAMPS)/grt.md5 flow/grt_repair.tcl
ECO_INPUTS       = $(FLOW_STAMPS)/route.md5 flow/eco.tcl flow/eco_vt.tcl flow/eco_names.tcl flow/eco_apply.tcl
FINAL_INPUTS     = $(FLOW_STAMPS)/eco.md5 flow/final_report.tcl

# Synthesis reads the settings above the floorplan section and the cell list
$(FLOW_STAMPS)/synth.md5: $(FLOW_STAMPS)/synth.settings flow-force
	$(call content_stamp,$(SYNTH_INPUTS) $(FLOW_STAMPS)/synth.settings)

$(FLOW_STAMPS)/synth.settings: flow-force
	@mkdir -p $(@D)
	@{ sed '/^# Floorplan$$/,$$d' flow/config.mk; echo '$(FLOW_DONT_USE)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_STAMPS)/floorplan.md5: $(FLOW_SYNTH_V) flow-force
	$(call content_stamp,$(FLOORPLAN_INPUTS))

$(FLOW_STAMPS)/place.md5: $(FLOW_FLOORPLAN_ODB) flow-force
	$(call content_stamp,$(PLACE_INPUTS))

$(FLOW_STAMPS)/cts_setup.md5: $(FLOW_PLACED_ODB) flow-force
	$(call content_stamp,$(CTS_INPUTS))

$(FLOW_STAMPS)/cts.md5: $(FLOW_CTS_SETUP_ODB) flow-force
	$(call content_stamp,$(CTS_HOLD_INPUTS))

$(FLOW_STAMPS)/grt.md5: $(FLOW_CTS_ODB) flow-force
	$(call content_stamp,$(GRT_INPUTS))

$(FLOW_STAMPS)/route.md5: $(FLOW_GRT_RAW_ODB) flow-force
	$(call content_stamp,$(REPAIR_INPUTS))

$(FLOW_STAMPS)/eco.md5: $(FLOW_ROUTED_ODB) flow-force
	$(call content_stamp,$(ECO_INPUTS))

$(FLOW_STAMPS)/final.md5: $(FLOW_ECO_ODB) flow-force
	$(call content_stamp,$(FINAL_INPUTS))

flow-force:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(FLOW_SYNTH_V)

$(FLOW_SYNTH_V): $(FLOW_STAMPS)/synth.md5
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $@
	cp $(FLOW_RESULTS)/1_synth.odb $(FLOW_DIR)/synth.odb
	$(call ORFS_RUN,report_units,1_3_units)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

floorplan: $(FLOW_FLOORPLAN_ODB)

# The synthesis database is rebuilt first, so that a changed SDC is read
# The scan swap rebuilds every flop, which empties the pin lists of the
# crossing exceptions in the floorplan's own write_sdc, leaving blanket
# max-delay and hold false paths from each clock. The source SDC replaces it.
$(FLOW_FLOORPLAN_ODB): $(FLOW_STAMPS)/floorplan.md5
	cp flow/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(ORFS) do-floorplan
	cp flow/flow.sdc $(FLOW_RESULTS)/2_floorplan.sdc
	cp $(FLOW_RESULTS)/2_floorplan.odb $@

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global-place: $(FLOW_GLOBAL_ODB)

# Global placement, then repair and detailed placement from it: the stages
# of ORFS's own place step, split so that each database is kept
$(FLOW_GLOBAL_ODB): $(FLOW_STAMPS)/place.md5
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(FLOW_RESULTS)/3_3_place_gp.odb $@

place: $(FLOW_PLACED_ODB)

$(FLOW_PLACED_ODB): $(FLOW_GLOBAL_ODB)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(FLOW_RESULTS)/3_place.odb $@

KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
FLOW_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(KIT_LEF)/fakeregfile_128x64.lef $(KIT_LEF)/fakeregfile_64x64.lef

# Timing, area, a trial global route and a picture of the placed block
place-report: $(FLOW_PLACED_ODB)
	$(call ORFS_RUN,report_place,3_6_report)
	$(call ORFS_RUN,trial_route,3_7_trial_route)
	klayout -b -r flow/placed_image.py -rd layout=$(FLOW_RESULTS)/3_place.def \
	  -rd image=$(FLOW_DIR)/placed.png -rd width=800 -rd lefs="$(FLOW_LEFS)"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

cts: $(FLOW_CTS_ODB)

# The project's own tree and its setup repair, then in a second step the
# scan chains' order by leaf clock net, hold repair and legalization, each
# step with its database. Setup repair after the tree works on the worst 5%
# of the failing endpoints: over all 3,546 of place-8 it had not ended
# after 40 minutes
$(FLOW_CTS_SETUP_ODB): $(FLOW_STAMPS)/cts_setup.md5
	cp flow/flow.sdc $(FLOW_RESULTS)/3_place.sdc
	$(call ORFS_RUN,cts,4_1_cts) TNS_END_PERCENT=5
	cp $(FLOW_RESULTS)/4_cts_setup.odb $@

$(FLOW_CTS_ODB): $(FLOW_STAMPS)/cts.md5
	cp $(FLOW_CTS_SETUP_ODB) $(FLOW_RESULTS)/4_cts_setup.odb
	$(call ORFS_RUN,cts_hold,4_2_cts_hold) TNS_END_PERCENT=5
	cp $(FLOW_RESULTS)/4_cts.odb $@

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

global-route: $(FLOW_GRT_ODB)

# The stock stage's incremental repair works on every failing endpoint,
# so the route is taken without it, and the project's own script repairs
# on its wires. The route and the repair are two stages with a database
# each, so that a change of the repair does not route again.
$(FLOW_GRT_RAW_ODB): $(FLOW_STAMPS)/grt.md5
	$(ORFS) do-5_1_grt SKIP_INCREMENTAL_REPAIR=1 NUM_CORES=$(FLOW_GRT_CORES)
	cp $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt_unrepaired.odb
	cp $(FLOW_RESULTS)/5_1_grt.odb $@

$(FLOW_GRT_ODB): $(FLOW_STAMPS)/route.md5
	cp $(FLOW_GRT_RAW_ODB) $(FLOW_RESULTS)/5_1_grt_unrepaired.odb
	$(call ORFS_RUN,grt_repair,5_1_grt_repair)
	cp $(FLOW_RESULTS)/5_1_grt.odb $@

route: $(FLOW_ROUTED_ODB)

# Detailed routing is bounded at 20 iterations and two rounds of antenna
# repair, each of which reruns the router; what is left shows in the
# routing, antenna and drc checks of sign-off
$(FLOW_ROUTED_ODB): $(FLOW_GRT_ODB)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  DETAILED_ROUTE_END_ITERATION=20 MAX_REPAIR_ANTENNAS_ITER_DRT=2 NUM_CORES=$(FLOW_ROUTE_CORES)
	cp $(FLOW_RESULTS)/5_route.odb $@

eco: $(FLOW_ECO_ODB)

# Net names, and setup and hold repaired by threshold-voltage swaps on the
# block's own extraction (flow/eco.tcl, flow/eco_vt.tcl), so that nothing
# is routed again; rerouting the router's last violations is off
# (ECO_REROUTE). The extraction rewrites the wires that it reads, so the
# swaps are applied to the routed database in a session of their own
# (flow/eco_apply.tcl).
$(FLOW_ECO_ODB): $(FLOW_STAMPS)/eco.md5
	cp $(FLOW_ROUTED_ODB) $(FLOW_RESULTS)/5_route_pre_eco.odb
	$(call ORFS_RUN,eco,5_4_eco) ECO_THREADS=$(FLOW_ROUTE_CORES) ECO_REROUTE=0 ECO_REPAIR=$(FLOW_ECO_REPAIR)
	$(if $(filter 1,$(FLOW_ECO_REPAIR)),$(call ORFS_RUN,eco_apply,5_4_eco_apply))
	cp $(FLOW_RESULTS)/5_route.odb $@

# ----------------------------------------------------------------------------
# Fill, final report and GDS
# ----------------------------------------------------------------------------

final: $(FLOW_FINAL_GDS)

$(FLOW_FINAL_GDS): $(FLOW_STAMPS)/final.md5
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_FINAL_ODB)
	cp $(FLOW_RESULTS)/6_final.gds $@

# Picture of the final database: signal layers M4 to M7, the supply straps
# above them and the pins; cell outlines are left out, since the filled
# rows would cover the wires
final-picture: $(FLOW_FINAL_GDS)
	klayout -b -r flow/placed_image.py -rd layout=$(FLOW_RESULTS)/6_final.def \
	  -rd image=$(FLOW_DIR)/final.png -rd width=800 -rd lefs="$(FLOW_LEFS)" \
	  -rd layers="M4 M5 M6 M7 M8 M9"

# ----------------------------------------------------------------------------
# Floorplan rules
# ----------------------------------------------------------------------------

check-floorplan: $(FLOW_PLACED_ODB)
	scripts/check_floorplan.sh $(FLOW_PLACED_ODB) flow/config.mk
