# Netlist simulations: scan shift and the four-state reset run

SIM_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_WORK ?= $(SIM_PROJECT)/build/checks/sim
SIM_FLOW_RESULTS = $(SIM_PROJECT)/build/flow

# A netlist can be Verilog or a placed or routed database. checks/static.mk
# gives CHANNEL_NETLIST and TOP_NETLIST defaults of its own, so these names
# count here only when set on the command line or in the environment.
SIM_CHANNEL_DEFAULT = $(SIM_FLOW_RESULTS)/mcc_channel/results/ihp-sg13g2/mcc_channel/$(CHANNEL_VARIANT)/6_final.v
SIM_TOP_DEFAULT = $(SIM_FLOW_RESULTS)/mcc_top/results/ihp-sg13g2/mcc_top/$(TOP_VARIANT)/6_final.v
sim_given = $(filter command line environment,$(origin $(1)))
SIM_CHANNEL_NETLIST = $(if $(call sim_given,CHANNEL_NETLIST),$(CHANNEL_NETLIST),$(SIM_CHANNEL_DEFAULT))
SIM_TOP_NETLIST = $(if $(call sim_given,TOP_NETLIST),$(TOP_NETLIST),$(SIM_TOP_DEFAULT))

# Core cycles of reset, then of checking after it
XPROP_RESET_CYCLES ?= 16
XPROP_CHECK_CYCLES ?= 400

SIM_ENV = CHANNEL_NETLIST=$(abspath $(SIM_CHANNEL_NETLIST)) TOP_NETLIST=$(abspath $(SIM_TOP_NETLIST)) SIM_WORK=$(SIM_WORK)

.PHONY: check-scan check-xprop

check-scan:
	$(SIM_ENV) bash $(SIM_PROJECT)/checks/sim/scan_shift.sh

check-xprop:
	$(SIM_ENV) XPROP_ARGS="+reset_cycles=$(XPROP_RESET_CYCLES) +check_cycles=$(XPROP_CHECK_CYCLES)" \
	  bash $(SIM_PROJECT)/checks/sim/xprop.sh
