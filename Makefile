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

.PHONY: all ci lane head top clean-lane clean-head clean-top
all: lane head top
lane: nrx_lane-gds nrx_lane-report nrx_lane-views
head: nrx_head-gds nrx_head-report nrx_head-views
top: slough_nrx-gds slough_nrx-report

# CI takes the lane through global placement and proves that the stage checks catch faults
ci: nrx_lane-global nrx_lane-guards

# SYNTHESIS
# ORFS runs yosys in its own work folder; its netlist is copied out as the stage's result.
define synth_rule
$(BUILD)/$(1)/1_synth.v: flow/$(1)/config.mk flow/synth.mk constraints/$(1)_func.sdc $(2)
	@mkdir -p $(BUILD)/$(1)/logs
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	    WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/orfs NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" \
	    NRX_RTL=$(abspath $(RTL_DIR)) clean_synth synth > $(BUILD)/$(1)/logs/1_synth.log 2>&1
	cp $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
	cp $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(BUILD)/$(1)/1_synth_stat.txt
.PHONY: $(1)-synth
$(1)-synth: $(BUILD)/$(1)/1_synth.v
endef

LANE_RTL = $(wildcard $(RTL_DIR)/common/*.v $(RTL_DIR)/lane/*.v)
HEAD_RTL = $(wildcard $(RTL_DIR)/common/*.v $(RTL_DIR)/head/*.v)
TOP_RTL = $(wildcard $(RTL_DIR)/common/*.v $(RTL_DIR)/top/*.v)

$(eval $(call synth_rule,nrx_lane,$(LANE_RTL)))
$(eval $(call synth_rule,nrx_head,$(HEAD_RTL)))
$(eval $(call synth_rule,slough_nrx,$(TOP_RTL) $(BUILD)/nrx_lane/views/nrx_lane.lef $(BUILD)/nrx_head/views/nrx_head.lef))

# OWN STAGES
# Each stage reads the previous database and writes the next; its log lands in build/LEVEL/logs.
STAGE_SCRIPTS := flow/setup.tcl flow/checks.tcl
RUN = @mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports && \
	NRX_LEVEL=$(1) $(2) $(OPENROAD) $(3) > $(BUILD)/$(1)/logs/$(4).log 2>&1 || \
	(tail -5 $(BUILD)/$(1)/logs/$(4).log; exit 1)

define stage_rules
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/1_synth.v flow/$(1)/floorplan.tcl $(STAGE_SCRIPTS) $(2)
	$$(call RUN,$(1),,flow/$(1)/floorplan.tcl,2_floorplan)
$(BUILD)/$(1)/3_scan.odb: $(BUILD)/$(1)/2_floorplan.odb flow/scan.tcl $(STAGE_SCRIPTS)
	$$(call RUN,$(1),,flow/scan.tcl,3_scan)
$(BUILD)/$(1)/4_power.odb: $(BUILD)/$(1)/3_scan.odb flow/power.tcl $(STAGE_SCRIPTS)
	$$(call RUN,$(1),,flow/power.tcl,4_power)
$(BUILD)/$(1)/5_1_stitched.odb: $(BUILD)/$(1)/4_power.odb flow/place.tcl flow/stitch.tcl constraints/$(1)_func.sdc $(STAGE_SCRIPTS)
	$$(call RUN,$(1),NRX_STOP=global,flow/place.tcl,5_1_global)
$(BUILD)/$(1)/5_3_detail.odb: $(BUILD)/$(1)/4_power.odb flow/place.tcl flow/stitch.tcl flow/picture.py constraints/$(1)_func.sdc $(STAGE_SCRIPTS)
	$$(call RUN,$(1),,flow/place.tcl,5_place)

$(BUILD)/$(1)/6_1_cts.odb: $(BUILD)/$(1)/5_3_detail.odb $(firstword $(wildcard flow/$(1)/cts.tcl) flow/cts.tcl) constraints/$(1)_func.sdc $(STAGE_SCRIPTS)
	$$(call RUN,$(1),NRX_CORNERS="SS FF",$(firstword $(wildcard flow/$(1)/cts.tcl) flow/cts.tcl),6_1_cts)
$(BUILD)/$(1)/6_2_grt.odb: $(BUILD)/$(1)/6_1_cts.odb flow/global_route.tcl constraints/$(1)_func.sdc $(STAGE_SCRIPTS)
	$$(call RUN,$(1),NRX_CORNERS="SS FF",flow/global_route.tcl,6_2_grt)
$(BUILD)/$(1)/6_3_route.odb: $(BUILD)/$(1)/6_2_grt.odb flow/detail_route.tcl $(STAGE_SCRIPTS)
	$$(call RUN,$(1),,flow/detail_route.tcl,6_3_route)
$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/6_3_route.odb flow/finish.tcl $(STAGE_SCRIPTS)
	$$(call RUN,$(1),,flow/finish.tcl,6_final)
$(BUILD)/$(1)/reports/6_final_slow.txt: $(BUILD)/$(1)/6_final.odb flow/final_report.tcl constraints/$(1)_func.sdc
	$$(call RUN,$(1),NRX_CORNER=FF,flow/final_report.tcl,6_report_fast)
	$$(call RUN,$(1),NRX_CORNER=SS,flow/final_report.tcl,6_report_slow)
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.odb flow/gds.sh $(2)
	flow/gds.sh $(1) $(BUILD)/$(1) > $(BUILD)/$(1)/logs/6_gds.log 2>&1 || (tail -5 $(BUILD)/$(1)/logs/6_gds.log; exit 1)

.PHONY: $(1)-floorplan $(1)-scan $(1)-power $(1)-global $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-gds $(1)-report
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1)-scan: $(BUILD)/$(1)/3_scan.odb
$(1)-power: $(BUILD)/$(1)/4_power.odb
$(1)-global: $(BUILD)/$(1)/5_1_stitched.odb
$(1)-place: $(BUILD)/$(1)/5_3_detail.odb
$(1)-cts: $(BUILD)/$(1)/6_1_cts.odb
$(1)-grt: $(BUILD)/$(1)/6_2_grt.odb
$(1)-route: $(BUILD)/$(1)/6_3_route.odb
$(1)-final: $(BUILD)/$(1)/6_final.odb
$(1)-gds: $(BUILD)/$(1)/6_final.gds
$(1)-report: $(BUILD)/$(1)/reports/6_final_slow.txt
endef

$(eval $(call stage_rules,nrx_lane))
$(eval $(call stage_rules,nrx_head))
$(eval $(call stage_rules,slough_nrx,$(BUILD)/nrx_lane/views/nrx_lane.lef $(BUILD)/nrx_head/views/nrx_head.lef))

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
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/$(VIEW_SOURCE) flow/views.tcl constraints/$(1)_func.sdc $(STAGE_SCRIPTS)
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
-include $(wildcard mk/*.mk)

# CLEAN
clean-lane:
	rm -rf $(BUILD)/nrx_lane
clean-head:
	rm -rf $(BUILD)/nrx_head
clean-top:
	rm -rf $(BUILD)/slough_nrx
