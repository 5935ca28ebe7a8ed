# SIGN-OFF
# Every level from the RTL to GDS, then the signoff command at every level, the hand-off views
# and the own scripts on the final databases. The steps overlap where their inputs allow: each
# partition's signoff run starts once the partition is built, while the other partition or the
# top is still being built; the top's run waits for both partitions' runs, because its levels
# check reads their reports; the hand-off and the own scripts run beside the top's run.
# A step that fails does not stop the others. Each step leaves its exit status in
# build/signoff_status; the target fails at the end if any step failed or left no status (a
# step whose build failed never ran).
# SIGNOFF_FLAGS=--release applies the release bars in every signoff run.
SIGNOFF_LEVELS := nrx_lane nrx_head slough_nrx
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 4
# The top's run ends the make. Its DRC windows took the last hour of r33's run at 8 cores,
# with the machine's other cores mostly idle once the own scripts had ended.
SIGNOFF_TOP_CORES ?= 12
SIGNOFF_STATUS := $(BUILD)/signoff_status
SIGNOFF_STEPS := $(addprefix signoff-,$(SIGNOFF_LEVELS)) signoff-own
OWN_CHECKS := handoff final-check bumps-check scan-shift four-state-netlist flat-timing latency-netlist

.PHONY: signoff signoff-runs final-check $(SIGNOFF_STEPS)

signoff:
	@rm -rf $(SIGNOFF_STATUS) && mkdir -p $(SIGNOFF_STATUS)
	@$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) $(SIGNOFF_STEPS); \
	status=0; \
	for step in $(SIGNOFF_LEVELS) $(OWN_CHECKS); do \
	    if [ ! -f $(SIGNOFF_STATUS)/$$step ]; then echo "$$step: did not run"; status=1; \
	    elif [ "$$(cat $(SIGNOFF_STATUS)/$$step)" != 0 ]; then echo "$$step: failed"; status=1; \
	    else echo "$$step: passed"; fi; \
	done; \
	[ $$status -eq 0 ] && echo "signoff: every step passed" || { echo "signoff: some steps failed"; exit 1; }

# The signoff run of one level; its log is build/signoff_LEVEL.log.
# $(call signoff_step,LEVEL,CORES)
define signoff_step
	@mkdir -p $(SIGNOFF_STATUS)
	@signoff run signoff/$(1).toml $(SIGNOFF_FLAGS) -j $(2) > $(BUILD)/signoff_$(1).log 2>&1; \
	echo $$? > $(SIGNOFF_STATUS)/$(1); echo "$(1): $$(tail -1 $(BUILD)/signoff_$(1).log)"
endef

signoff-nrx_lane: lane
	$(call signoff_step,nrx_lane,$(SIGNOFF_CORES))
signoff-nrx_head: head
	$(call signoff_step,nrx_head,$(SIGNOFF_CORES))
signoff-slough_nrx: top | signoff-nrx_lane signoff-nrx_head
	$(call signoff_step,slough_nrx,$(SIGNOFF_TOP_CORES))

# The hand-off views and the own scripts, each with its status. The short ones run first, one
# after another; the long ones then run side by side, each in its work folder, about six cores
# in all, beside the top's signoff run. In r36 flat timing took 25 minutes, the latency bench
# 15, scan shift 10 for all three levels and the four-state run 1.
OWN_CHECKS_FIRST := handoff final-check bumps-check
OWN_CHECKS_BESIDE := $(filter-out $(OWN_CHECKS_FIRST),$(OWN_CHECKS))
# $(call own_check,CHECK) runs one check into its log and leaves its status.
own_check = extra=$$([ $(1) = scan-shift ] && echo SCAN_STAGE=6_final); \
	    $(MAKE) --no-print-directory $(1) $$extra > $(BUILD)/signoff_own_$(1).log 2>&1; \
	    echo $$? > $(SIGNOFF_STATUS)/$(1); \
	    echo "$(1): exit $$(cat $(SIGNOFF_STATUS)/$(1))"
signoff-own: lane head top
	@mkdir -p $(SIGNOFF_STATUS)
	@$(foreach check,$(OWN_CHECKS_FIRST),$(call own_check,$(check));)
	@$(foreach check,$(OWN_CHECKS_BESIDE),( $(call own_check,$(check)) ) & ) wait

# The three signoff runs one after another on levels already built, partitions first.
signoff-runs:
	@status=0; for level in $(SIGNOFF_LEVELS); do \
	    signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) > $(BUILD)/signoff_$$level.log 2>&1 || status=1; \
	    tail -1 $(BUILD)/signoff_$$level.log; \
	done; exit $$status

# Floorplan and scan targets on the routed databases, every level even after a failure
final-check:
	@status=0; for level in $(SIGNOFF_LEVELS); do \
	    NRX_LEVEL=$$level NRX_ODB=$(BUILD)/$$level/6_final.odb NRX_CONFIG=flow/$$level/config.mk \
	        openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl > $(BUILD)/$$level/final_check.log 2>&1 \
	        || status=1; \
	    echo "$$level:"; grep -E '^(PASS|FAIL|SKIP|N/A)' $(BUILD)/$$level/final_check.log || { tail -5 $(BUILD)/$$level/final_check.log; status=1; }; \
	done; exit $$status

# BUMPS
# The committed feed points must match the top's power grid as built.
.PHONY: bumps bumps-check
bumps: $(BUILD)/slough_nrx/4_power.odb scripts/bumps/bumps.tcl
	NRX_ODB=$< NRX_OUT=signoff/slough_nrx.bumps.toml openroad -exit -no_init scripts/bumps/bumps.tcl

bumps-check: $(BUILD)/slough_nrx/4_power.odb scripts/bumps/bumps.tcl
	NRX_ODB=$< NRX_OUT=$(BUILD)/slough_nrx/bumps.toml openroad -exit -no_init scripts/bumps/bumps.tcl > $(BUILD)/slough_nrx/bumps.log 2>&1
	diff signoff/slough_nrx.bumps.toml $(BUILD)/slough_nrx/bumps.toml
