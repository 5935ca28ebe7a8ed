# VERIFICATION
# Model checks, the generated vectors, the RTL benches under signoff and the own latency bench.
PYTHON ?= /usr/bin/python3
VERILATOR ?= verilator
SIGNOFF_CORES ?= 4
ALL_RTL = $(wildcard rtl/common/*.v rtl/head/*.v rtl/lane/*.v rtl/top/*.v)
SIM_MODELS = $(wildcard tb/models/*.v)

.PHONY: model-check cases-check bench latency verify white-box white-box-fault

model-check:
	$(PYTHON) model/test_model.py

# The committed vectors must be what the generator writes now.
cases-check:
	@rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	$(PYTHON) model/gen_cases.py --out $(BUILD)/cases
	diff -r tests/cases/workload $(BUILD)/cases/workload
	diff -r tests/cases/edges $(BUILD)/cases/edges
	diff -r tests/cases/saturate $(BUILD)/cases/saturate
	diff -r tests/cases/update $(BUILD)/cases/update

# lock, design and bench at every level; mutants at the top
bench:
	signoff lock
	signoff run signoff/slough_nrx.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/slough_nrx.bench
	signoff run signoff/nrx_head.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/nrx_head.bench
	signoff run signoff/nrx_lane.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/nrx_lane.bench

# Head read, halo write and broadcast latencies on the RTL, from the bench's stalls run.
$(BUILD)/latency/obj/latency_sim: $(ALL_RTL) $(SIM_MODELS) tb/nrx_tb.sv tests/latency/nrx_latency_tb.sv
	@mkdir -p $(BUILD)/latency
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module nrx_latency_tb \
	    -Mdir $(BUILD)/latency/obj -o latency_sim -j 4 $(ALL_RTL) $(SIM_MODELS) tb/nrx_tb.sv \
	    tests/latency/nrx_latency_tb.sv > $(BUILD)/latency/build.log 2>&1

latency: $(BUILD)/latency/obj/latency_sim
	$(BUILD)/latency/obj/latency_sim +test=stalls +period_ns=0.8889 > $(BUILD)/latency/stalls.log 2>&1
	grep -E '^FIGURE' $(BUILD)/latency/stalls.log
	grep -q '^BENCH PASS' $(BUILD)/latency/stalls.log
	grep -q '^LATENCY PASS' $(BUILD)/latency/stalls.log

# WHITE-BOX CHECKS
# The bench's checks on registers inside the head and the lanes, which sign-off's bench may not
# reach, built with WHITE_BOX. The fault target applies each mutant that survived a mutant run of
# the top or a partition to a copy of the RTL, and must see the bench fail in the run that exposes
# it: by a white-box check, or by a check at the ports where a port shows the mutant.
WHITE_BOX_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	+define+WHITE_BOX --top-module nrx_tb -j 2
WHITE_BOX_RUNS = registers saturate edges commit framing powerup
WHITE_BOX_MUTANTS = m1:saturate m2:registers m3:edges m4:commit m5:framing m6:powerup m7:edges m8:registers

white-box:
	@rm -rf $(BUILD)/white_box/rtl && mkdir -p $(BUILD)/white_box
	$(VERILATOR) $(WHITE_BOX_FLAGS) -Mdir $(BUILD)/white_box/rtl -o bench $(ALL_RTL) $(SIM_MODELS) tb/nrx_tb.sv \
	    > $(BUILD)/white_box/rtl.log 2>&1
	@for run in $(WHITE_BOX_RUNS); do \
	    $(BUILD)/white_box/rtl/bench +verilator+seed+1 +test=$$run +period_ns=0.8889 > $(BUILD)/white_box/rtl_$$run.log 2>&1; \
	    grep -q '^BENCH PASS' $(BUILD)/white_box/rtl_$$run.log && ! grep -q '^BENCH FAIL' $(BUILD)/white_box/rtl_$$run.log \
	        || { echo "white-box: $$run failed"; exit 1; }; \
	    echo "white-box: $$run passes"; \
	done

white-box-fault:
	@for entry in $(WHITE_BOX_MUTANTS); do \
	    mutant=$${entry%%:*}; run=$${entry#*:}; work=$(BUILD)/white_box/$$mutant; \
	    rm -rf $$work && mkdir -p $$work && cp -r rtl $$work/rtl && \
	    patch -s -p1 -d $$work < tests/cases/white_box/$$mutant.patch || exit 1; \
	    $(VERILATOR) $(WHITE_BOX_FLAGS) -Mdir $$work/obj -o bench $$(ls $$work/rtl/common/*.v $$work/rtl/head/*.v \
	        $$work/rtl/lane/*.v $$work/rtl/top/*.v) $(SIM_MODELS) tb/nrx_tb.sv > $$work/build.log 2>&1 || exit 1; \
	    $$work/obj/bench +verilator+seed+1 +test=$$run +period_ns=0.8889 > $$work/$$run.log 2>&1; \
	    grep -m1 '^BENCH FAIL' $$work/$$run.log || { echo "white-box-fault: $$mutant not caught in $$run"; exit 1; }; \
	done; echo "white-box-fault: all $(words $(WHITE_BOX_MUTANTS)) mutants caught"

verify: model-check cases-check bench latency white-box
