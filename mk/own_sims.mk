# OWN SIMULATIONS
# Four-state reset run of the whole block and scan shift through the partitions' chains, and at
# sign-off through all 24 chains of the top.
# Each has a fault target that plants one defect in a scratch copy and must see it caught; the
# scan shift has two, a chain link moved and one scan flop's SE tied low.
OWN_SIMS := $(BUILD)/own_sims
SCAN_LEVELS := nrx_lane nrx_head
# The placed databases in CI, the routed ones (SCAN_STAGE=6_final) at sign-off
SCAN_STAGE ?= 5_3_detail
# The top links the partitions' final netlists, which CI does not build, so scan-shift shifts its
# 24 chains only with SCAN_STAGE=6_final.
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
	@for level in $(SCAN_LEVELS) $(SCAN_FINAL_LEVELS); do for mode in fault enable; do \
	    scripts/scan_shift/run_scan.sh $$level $$mode || exit 1; \
	done; done

# The shift cone on a toy level and partition (tests/cases/scan_cone): the instances it keeps
# must be those listed there, with the gates that feed only D pins left out.
SCAN_CONE_CASE := tests/cases/scan_cone
.PHONY: scan-cone-case
scan-cone-case:
	@mkdir -p $(OWN_SIMS)/scan_cone
	python3 scripts/scan_shift/make_cells.py --scan-enable-check --out $(OWN_SIMS)/scan_cone/cells.v \
	    $(SCAN_CONE_CASE)/top.v $(SCAN_CONE_CASE)/part.v
	python3 scripts/scan_shift/scan_cone.py --models $(OWN_SIMS)/scan_cone/cells.v \
	    --partition $(SCAN_CONE_CASE)/part.v=$(OWN_SIMS)/scan_cone/part.v --list $(OWN_SIMS)/scan_cone/kept.txt \
	    $(SCAN_CONE_CASE)/top.v $(OWN_SIMS)/scan_cone/top.v
	diff $(SCAN_CONE_CASE)/kept.txt $(OWN_SIMS)/scan_cone/kept.txt
