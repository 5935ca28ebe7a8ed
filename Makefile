# SETTINGS
FLOW_HOME ?= /opt/orfs/flow
THREADS := 8
RTL_DIR ?= rtl
BUILD := build
OPENROAD := openroad -exit -no_init -threads $(THREADS)

# The platform bars the sub-x1 cells, scan flops and gates from synthesis. DFFHQx4 joins them
# because it has no scan twin, and the list must be given here since the platform overwrites it.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

export FLOW_HOME
export NRX_ROOT := $(CURDIR)

# A stage that fails leaves no database behind for the next one.
.DELETE_ON_ERROR:

include mk/stamps.mk

.PHONY: all lane head top clean-lane clean-head clean-top
all: lane head top
lane: nrx_lane-gds nrx_lane-report nrx_lane-views
head: nrx_head-gds nrx_head-report nrx_head-views
top: slough_nrx-gds slough_nrx-report

# SYNTHESIS
# ORFS runs yosys in its own work folder; its netlist is copied out as the stage's result.
# ORFS takes its goals in order (-j1), because a parallel make would clean the results that
# it has just judged current.
# $(call synth_rule,LEVEL,RTL,STAMPS BEFORE)
define synth_rule
$(call stamp,$(BUILD)/$(1)/stamps/1_synth.v,$(BUILD)/$(1)/1_synth.v,flow/$(1)/config.mk flow/synth.mk constraints/$(1)_func.sdc $(2),$(DONT_USE),$(STAMP_TOOLS) $(3))
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/1_synth.v
	@mkdir -p $(BUILD)/$(1)/logs
	$(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	    WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/orfs NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" \
	    NRX_RTL=$(abspath $(RTL_DIR)) clean_synth synth > $(BUILD)/$(1)/logs/1_synth.log 2>&1
	cp $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
	cp $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(BUILD)/$(1)/1_synth_stat.txt
.PHONY: $(1)-synth
$(1)-synth: $(BUILD)/$(1)/1_synth.v
endef

LANE_RTL = $(sort $(wildcard $(RTL_DIR)/common/*.v $(RTL_DIR)/lane/*.v))
HEAD_RTL = $(sort $(wildcard $(RTL_DIR)/common/*.v $(RTL_DIR)/head/*.v))
TOP_RTL = $(sort $(wildcard $(RTL_DIR)/common/*.v $(RTL_DIR)/top/*.v))
PARTITION_VIEWS = $(BUILD)/nrx_lane/views/nrx_lane.lef $(BUILD)/nrx_head/views/nrx_head.lef
PARTITION_VIEW_STAMPS = $(BUILD)/nrx_lane/stamps/views $(BUILD)/nrx_head/stamps/views

$(eval $(call synth_rule,nrx_lane,$(LANE_RTL)))
$(eval $(call synth_rule,nrx_head,$(HEAD_RTL)))
$(eval $(call synth_rule,slough_nrx,$(TOP_RTL),$(PARTITION_VIEW_STAMPS)))
$(BUILD)/slough_nrx/1_synth.v: | $(PARTITION_VIEWS)

# OWN STAGES
# Each stage reads the previous database and writes the next; its log lands in build/LEVEL/logs.
STAGE_SCRIPTS := flow/setup.tcl flow/checks.tcl
RUN = @mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports && \
	NRX_LEVEL=$(1) $(2) $(OPENROAD) $(3) > $(BUILD)/$(1)/logs/$(4).log 2>&1 || \
	(tail -5 $(BUILD)/$(1)/logs/$(4).log; exit 1)

# The database before is only ordered: its stamp, not its date, stands in this stage's stamp.
# $(call stage,LEVEL,DATABASE,DATABASE BEFORE,SCRIPT,SETTINGS,LOG,OTHER INPUTS)
define stage
$(call stamp,$(BUILD)/$(1)/stamps/$(2),$(BUILD)/$(1)/$(2),$(4) $(7) $(STAGE_SCRIPTS),$(5),$(BUILD)/$(1)/stamps/$(3))
$(BUILD)/$(1)/$(2): $(BUILD)/$(1)/stamps/$(2) | $(BUILD)/$(1)/$(3)
	$$(call RUN,$(1),$(5),$(4),$(6))
endef

# $(call stage_rules,LEVEL,PARTITION VIEWS,PARTITION GDS,STAMPS OF BOTH)
define stage_rules
$(call stage,$(1),2_floorplan.odb,1_synth.v,flow/$(1)/floorplan.tcl,,2_floorplan,flow/tracks.tcl flow/straps.tcl)
$(BUILD)/$(1)/2_floorplan.odb: | $(2)
$(call stage,$(1),3_scan.odb,2_floorplan.odb,flow/scan.tcl,,3_scan)
$(call stage,$(1),4_power.odb,3_scan.odb,$(firstword $(wildcard flow/$(1)/power.tcl) flow/power.tcl),,4_power,flow/straps.tcl)
$(call stage,$(1),5_1_stitched.odb,4_power.odb,flow/place.tcl,NRX_STOP=global,5_1_global,flow/stitch.tcl constraints/$(1)_func.sdc)
$(call stage,$(1),5_3_detail.odb,4_power.odb,flow/place.tcl,,5_place,flow/stitch.tcl flow/picture.py constraints/$(1)_func.sdc)
# The whole placement writes the global one's database on its way, so it answers for that stamp too.
$(BUILD)/$(1)/5_3_detail.odb: | $(BUILD)/$(1)/stamps/5_1_stitched.odb

$(call stage,$(1),6_1_cts.odb,5_3_detail.odb,$(firstword $(wildcard flow/$(1)/cts.tcl) flow/cts.tcl),NRX_CORNERS="SS FF",6_1_cts,flow/clock_leaves.tcl constraints/$(1)_func.sdc)
$(call stage,$(1),6_2_grt.odb,6_1_cts.odb,flow/global_route.tcl,NRX_CORNERS="SS FF",6_2_grt,constraints/$(1)_func.sdc)
$(call stage,$(1),6_3_route.odb,6_2_grt.odb,flow/detail_route.tcl,,6_3_route,constraints/$(1)_func.sdc)
$(call stage,$(1),6_4_eco.odb,6_3_route.odb,flow/eco.tcl,NRX_CORNERS="SS FF",6_4_eco,flow/eco_clock.tcl constraints/$(1)_func.sdc constraints/$(1)_shift.sdc)
# The top's own repair runs the shared one first, and keeps its log as 6_5_fix.log.
$(call stage,$(1),6_5_fix.odb,6_4_eco.odb,$(firstword $(wildcard flow/$(1)/route_fix.tcl) flow/route_fix.tcl),,$(if $(wildcard flow/$(1)/route_fix.tcl),6_5_grid,6_5_fix),$(if $(wildcard flow/$(1)/route_fix.tcl),flow/route_fix.tcl))
$(call stage,$(1),6_final.odb,6_5_fix.odb,flow/finish.tcl,,6_final)

$(call stamp,$(BUILD)/$(1)/stamps/6_final_slow.txt,$(BUILD)/$(1)/reports/6_final_slow.txt,flow/final_report.tcl constraints/$(1)_func.sdc $(STAGE_SCRIPTS),NRX_CORNER=FF NRX_CORNER=SS,$(BUILD)/$(1)/stamps/6_final.odb)
$(BUILD)/$(1)/reports/6_final_slow.txt: $(BUILD)/$(1)/stamps/6_final_slow.txt | $(BUILD)/$(1)/6_final.odb
	$$(call RUN,$(1),NRX_CORNER=FF,flow/final_report.tcl,6_report_fast)
	$$(call RUN,$(1),NRX_CORNER=SS,flow/final_report.tcl,6_report_slow)
$(call stamp,$(BUILD)/$(1)/stamps/6_final.gds,$(BUILD)/$(1)/6_final.gds,flow/gds.sh,,$(BUILD)/$(1)/stamps/6_final.odb $(4))
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/stamps/6_final.gds | $(BUILD)/$(1)/6_final.odb $(2) $(3)
	flow/gds.sh $(1) $(BUILD)/$(1) > $(BUILD)/$(1)/logs/6_gds.log 2>&1 || (tail -5 $(BUILD)/$(1)/logs/6_gds.log; exit 1)

.PHONY: $(1)-floorplan $(1)-scan $(1)-power $(1)-global $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-fix $(1)-final $(1)-gds $(1)-report
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1)-scan: $(BUILD)/$(1)/3_scan.odb
$(1)-power: $(BUILD)/$(1)/4_power.odb
$(1)-global: $(BUILD)/$(1)/5_1_stitched.odb
$(1)-place: $(BUILD)/$(1)/5_3_detail.odb
$(1)-cts: $(BUILD)/$(1)/6_1_cts.odb
$(1)-grt: $(BUILD)/$(1)/6_2_grt.odb
$(1)-route: $(BUILD)/$(1)/6_3_route.odb
$(1)-eco: $(BUILD)/$(1)/6_4_eco.odb
$(1)-fix: $(BUILD)/$(1)/6_5_fix.odb
$(1)-final: $(BUILD)/$(1)/6_final.odb
$(1)-gds: $(BUILD)/$(1)/6_final.gds
$(1)-report: $(BUILD)/$(1)/reports/6_final_slow.txt
endef

$(eval $(call stage_rules,nrx_lane))
$(eval $(call stage_rules,nrx_head))
$(eval $(call stage_rules,slough_nrx,$(PARTITION_VIEWS),$(BUILD)/nrx_lane/6_final.gds $(BUILD)/nrx_head/6_final.gds,$(PARTITION_VIEW_STAMPS) $(BUILD)/nrx_lane/stamps/6_final.gds $(BUILD)/nrx_head/stamps/6_final.gds))

# TIMING VIEWS
# A partition's abstract: its LEF and one Liberty file per corner (slow, typical and fast),
# each written in a session of its own so that no corner's clock-to-output leaks into another's.
# The LEF comes last, with the slow view, and stands for the set.
# CI builds the top on views of the placed partitions (VIEW_STAGE=place), and the top can start
# on views of the partitions after their tree (VIEW_STAGE=cts) or global routing (VIEW_STAGE=grt);
# all three are estimates.
VIEW_STAGE ?= final
VIEW_SOURCE := $(if $(filter place,$(VIEW_STAGE)),5_3_detail.odb,$(if $(filter cts,$(VIEW_STAGE)),6_1_cts.odb,$(if $(filter grt,$(VIEW_STAGE)),6_2_grt.odb,6_final.odb)))
define view_rules
$(call stamp,$(BUILD)/$(1)/stamps/views,$(BUILD)/$(1)/views/$(1).lef,flow/views.tcl constraints/$(1)_func.sdc $(STAGE_SCRIPTS),NRX_VIEW_STAGE=$(VIEW_STAGE),$(BUILD)/$(1)/stamps/$(VIEW_SOURCE))
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/stamps/views | $(BUILD)/$(1)/$(VIEW_SOURCE)
	@mkdir -p $(BUILD)/$(1)/views
	$$(call RUN,$(1),NRX_CORNER=FF NRX_VIEW_STAGE=$(VIEW_STAGE),flow/views.tcl,6_views_fast)
	$$(call RUN,$(1),NRX_CORNER=TT NRX_VIEW_STAGE=$(VIEW_STAGE),flow/views.tcl,6_views_typical)
	$$(call RUN,$(1),NRX_CORNER=SS NRX_VIEW_STAGE=$(VIEW_STAGE),flow/views.tcl,6_views_slow)
.PHONY: $(1)-views
$(1)-views: $(BUILD)/$(1)/views/$(1).lef
endef

$(eval $(call view_rules,nrx_lane))
$(eval $(call view_rules,nrx_head))

# GUARDS
# Each case runs one stage check on a copy of the lane's inputs, clean and then with one fault
# planted: a constraint that matches nothing, an unconstrained endpoint, an illegal macro and
# an unconnected supply. The check must pass the first and catch the second.
GUARDS := unmatched unconstrained macro supply
.PHONY: nrx_lane-guards
nrx_lane-guards: $(BUILD)/nrx_lane/5_1_stitched.odb flow/guards.tcl $(STAGE_SCRIPTS)
	@for guard in $(GUARDS); do for plant in clean fault; do \
	    log=$(BUILD)/nrx_lane/logs/guard_$${guard}_$$plant.log; \
	    NRX_LEVEL=nrx_lane NRX_GUARD=$$guard NRX_PLANT=$$plant $(OPENROAD) flow/guards.tcl > $$log 2>&1; \
	    status=$$?; grep "^GUARD" $$log || tail -3 $$log; \
	    [ $$status -eq 0 ] || exit 1; \
	done; done

# OTHER UNITS
# Checks that other parts of the project keep in mk/ join here.
-include $(filter-out mk/stamps.mk,$(wildcard mk/*.mk))

# CLEAN
clean-lane:
	rm -rf $(BUILD)/nrx_lane
clean-head:
	rm -rf $(BUILD)/nrx_head
clean-top:
	rm -rf $(BUILD)/slough_nrx
