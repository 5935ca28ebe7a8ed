# OWN SIMULATIONS
# Four-state reset run of the whole block and scan shift through the partitions' chains, and at
# sign-off through all 24 chains of the top.
# Each has a fault target that plants one defect in a scratch copy and must see it caught.
OWN_SIMS := $(BUILD)/own_sims
SCAN_LEVELS := nrx_lane nrx_head
# The placed databases in CI, the routed ones (SCAN_STAGE=6_final) at sign-off
SCAN_STAGE ?= 5_3_detail
# The top links the partitions' final netlists and shifts all 24 chains in one run of about half
# an hour, which is too long for CI, so scan-shift runs it only with SCAN_STAGE=6_final.
SCAN_FINAL_LEVELS := slough_nrx
SCAN_RUN_LEVELS = $(SCAN_LEVELS) $(if $(filter 6_final,$(SCAN_STAGE)),$(SCAN_FINAL_LEVELS))

.PHONY: four-state four-state-fault four-state-netlist scan-shift scan-shift-fault

four-state:
	scripts/four_state/run_four_state.sh rtl
	grep -q '^FOUR-STATE PASS' $(OWN_SIMS)/four_state/rtl.log

four-state-fault:
	scripts/four_state/run_four_state.sh fault

four-state-netlist:
	scripts/four_state/run_four_state.sh netlist
	grep -q '^FOUR-STATE PASS' $(OWN_SIMS)/four_state/netlist.log

scan-shift:
	@for level in $(SCAN_RUN_LEVELS); do \
	    SCAN_DB=$(BUILD)/$$level/$(SCAN_STAGE).odb scripts/scan_shift/run_scan.sh $$level clean && \
	    grep -q "^SCAN PASS $$level " $(OWN_SIMS)/scan_shift/$$level/clean/sim.log || exit 1; \
	done

scan-shift-fault:
	@for level in $(SCAN_LEVELS) $(SCAN_FINAL_LEVELS); do \
	    scripts/scan_shift/run_scan.sh $$level fault || exit 1; \
	done
