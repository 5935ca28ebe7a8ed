# GATE-LEVEL LATENCY
# The latency bench on the final netlists of the top and of both partitions, stalls run only.
# LATENCY_TOP_RTL=yes takes the top from rtl/top while its netlist does not exist.
LATENCY_TOP_NETLIST ?= $(BUILD)/slough_nrx/6_final.v
LATENCY_HEAD_NETLIST ?= $(BUILD)/nrx_head/6_final.v
LATENCY_LANE_NETLIST ?= $(BUILD)/nrx_lane/6_final.v
LATENCY_TOP_RTL ?= no
LATENCY_WORK ?= $(BUILD)/latency_netlist
LATENCY_READ_LIMIT ?= 8
LATENCY_HALO_LIMIT ?= 5
LATENCY_BROADCAST_LIMIT ?= 0
LATENCY_TIMEOUT ?= 3600
LATENCY_JOBS ?= 2

LATENCY_NETLIST_ENV = LATENCY_TOP_NETLIST=$(LATENCY_TOP_NETLIST) LATENCY_HEAD_NETLIST=$(LATENCY_HEAD_NETLIST) \
	LATENCY_LANE_NETLIST=$(LATENCY_LANE_NETLIST) LATENCY_TOP_RTL=$(LATENCY_TOP_RTL) LATENCY_WORK=$(LATENCY_WORK) \
	LATENCY_READ_LIMIT=$(LATENCY_READ_LIMIT) LATENCY_HALO_LIMIT=$(LATENCY_HALO_LIMIT) \
	LATENCY_BROADCAST_LIMIT=$(LATENCY_BROADCAST_LIMIT) LATENCY_TIMEOUT=$(LATENCY_TIMEOUT) \
	LATENCY_JOBS=$(LATENCY_JOBS) VERILATOR=$(VERILATOR) PYTHON=$(PYTHON)

.PHONY: latency-netlist latency-netlist-fault

latency-netlist:
	$(LATENCY_NETLIST_ENV) scripts/latency/run_latency_netlist.sh clean

# Passes only when a tighter read limit, a missing figure and a bypassed broadcast stage all fail.
latency-netlist-fault:
	$(LATENCY_NETLIST_ENV) scripts/latency/run_latency_netlist.sh fault
