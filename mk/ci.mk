# CONTINUOUS INTEGRATION
# The README's test command. The RTL checks run beside the flow, and the flow's results are
# held to the constraints (signoff --early) and to the floorplan and scan targets. The lane's
# flow is the longest chain, so it is asked for first, and the top's mutants, the longest
# check, get eight cores.
CI_JOBS := 4

.PHONY: test ci early floorplan-check ci-scan

test:
	$(MAKE) --no-print-directory -j$(CI_JOBS) --output-sync=target SIGNOFF_CORES=8 \
	    ci early floorplan-check ci-scan verify four-state
	@echo "test: all checks passed"

# FLOW
# The lane is placed in full, because the keep-out and SLVT checks judge the legal placement
# after Vt recovery. Its guards then run in a make of their own, which finds the global
# placement's database that the full placement wrote on its way.
ci: $(BUILD)/nrx_lane/5_3_detail.odb $(BUILD)/nrx_head/1_synth.v $(BUILD)/slough_nrx/1_synth_blackbox.v
	$(MAKE) --no-print-directory nrx_lane-guards

# TOP ON BLACK BOXES
# The top's own synthesis reads the partitions' views, which CI does not build. Here the
# partitions are black boxes with the ports of their RTL, and the SRAMs inside them come
# from the platform's Liberty for the hierarchy check. ORFS stops at the netlist, because
# its database step would link the partitions' LEF.
TOP_BLACKBOX_RTL = $(sort $(TOP_RTL) $(LANE_RTL) $(HEAD_RTL))
TOP_BLACKBOX := SYNTH_BLACKBOXES="nrx_lane nrx_head" \
	ADDITIONAL_LIBS="$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x128.lib fakeram_256x64.lib)"
TOP_BLACKBOX_WORK := $(abspath $(BUILD))/slough_nrx/orfs_blackbox

$(eval $(call stamp,$(BUILD)/slough_nrx/stamps/1_synth_blackbox.v,$(BUILD)/slough_nrx/1_synth_blackbox.v,\
	flow/slough_nrx/config.mk flow/synth.mk constraints/slough_nrx_func.sdc $(TOP_BLACKBOX_RTL),\
	$(DONT_USE) $(TOP_BLACKBOX),$(STAMP_TOOLS)))

$(BUILD)/slough_nrx/1_synth_blackbox.v: $(BUILD)/slough_nrx/stamps/1_synth_blackbox.v
	@mkdir -p $(BUILD)/slough_nrx/logs
	$(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/slough_nrx/config.mk \
	    WORK_HOME=$(TOP_BLACKBOX_WORK) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" \
	    NRX_RTL=$(abspath $(RTL_DIR)) $(TOP_BLACKBOX) VERILOG_FILES="$(abspath $(TOP_BLACKBOX_RTL))" \
	    clean_synth $(TOP_BLACKBOX_WORK)/results/asap7/slough_nrx/base/1_2_yosys.v \
	    > $(BUILD)/slough_nrx/logs/1_synth_blackbox.log 2>&1
	cp $(TOP_BLACKBOX_WORK)/results/asap7/slough_nrx/base/1_2_yosys.v $@

# SIGNOFF EARLY
# $(call early_rule,LEVEL,DATABASE OR NETLIST)
define early_rule
.PHONY: early-$(1)
early: early-$(1)
early-$(1): $(2)
	signoff run signoff/$(1).toml --early $(2) -j $$(SIGNOFF_CORES) > $(BUILD)/$(1)/early.log 2>&1 \
	    || { cat $(BUILD)/$(1)/early.log; exit 1; }
	tail -1 $(BUILD)/$(1)/early.log
	tail -1 $(BUILD)/$(1)/early.log | grep -q '^SIGNOFF PARTIAL'
endef

$(eval $(call early_rule,nrx_lane,$(BUILD)/nrx_lane/5_3_detail.odb))
$(eval $(call early_rule,nrx_head,$(BUILD)/nrx_head/1_synth.v))
$(eval $(call early_rule,slough_nrx,$(BUILD)/slough_nrx/1_synth_blackbox.v))

# FLOORPLAN AND SCAN
floorplan-check: $(BUILD)/nrx_lane/5_3_detail.odb
	NRX_LEVEL=nrx_lane NRX_ODB=$< NRX_CONFIG=flow/nrx_lane/config.mk \
	    openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl > $(BUILD)/nrx_lane/floorplan_check.log 2>&1 \
	    || { cat $(BUILD)/nrx_lane/floorplan_check.log; exit 1; }
	grep -E '^(PASS|FAIL|SKIP|N/A)' $(BUILD)/nrx_lane/floorplan_check.log

ci-scan: $(BUILD)/nrx_lane/5_3_detail.odb
	$(MAKE) --no-print-directory scan-cone-case
	$(MAKE) --no-print-directory scan-shift SCAN_LEVELS=nrx_lane
