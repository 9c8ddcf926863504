# Turracher-MCC

PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: help cases model-test bench ci signoff handoff

help:
	@echo "targets: cases model-test bench ci channel-place channel-final top-place top-final check-floorplan signoff handoff check-handoff block-picture"
	@echo "own checks: check-scan check-xprop check-static (check-flat-timing check-clocks check-floorplan-routed check-hold-share), skew-schedule, check-antenna"
	@echo "functional ECO after tapeout: eco-source eco-synth eco-cones top-functional-eco eco-top eco-except (ECO_PATCH_FILE=)"

include flow/flow.mk
include flow/eco.mk
include checks/sim.mk
include checks/static.mk

# Model and vectors
cases:
	$(PYTHON) model/generate_cases.py

model-test:
	$(PYTHON) model/selftest.py

# Function
bench:
	$(SIGNOFF) run signoff/mcc_top.toml --only lock,design,bench

# Continuous integration
ci:
	bash .ci/checks

# Every level from a clean checkout to GDS through its timing ECO stage,
# sign-off of both levels whole and at the release bars, the project's own
# checks and the hand-off set. The routed channel goes through the timing ECO
# stage (variant VARIANT_eco), and the top is built on that channel's views.
# A release run reads the figures that the whole run of its level has just
# recorded, so it starts after that one. At most 14 threads run at once, and
# the top's release run has the machine to itself, because the mutant proofs
# have a time budget and a loaded machine left one undecided in release 1.0's
# run r13; both configurations also triple the budget (patience). The antenna check reads the top's routed GDS. A failing
# step after the flow doesn't stop the later ones; the target fails at the end.
VARIANT ?= base
SIGNOFF_OUT ?= build/signoff
SIGNED = $(VARIANT)_eco
CHANNEL_FINAL = build/flow/mcc_channel/results/ihp-sg13g2/mcc_channel/$(SIGNED)
TOP_FINAL = build/flow/mcc_top/results/ihp-sg13g2/mcc_top/$(SIGNED)
CHANNEL_SIGNOFF_VARS = -D variant=$(SIGNED)
TOP_SIGNOFF_VARS = -D variant=$(SIGNED) -D channel=$(CHANNEL_FINAL) \
  -D channel_report=$(SIGNOFF_OUT)/mcc_channel/report.json

.PHONY: levels

levels:
	$(MAKE) channel-final CHANNEL_VARIANT=$(VARIANT)
	$(MAKE) channel-eco CHANNEL_VARIANT=$(VARIANT)
	$(MAKE) channel-abstract CHANNEL_VARIANT=$(SIGNED)
	$(MAKE) -o channel-abstract top-final TOP_VARIANT=$(VARIANT) CHANNEL_VARIANT=$(SIGNED)
	$(MAKE) top-eco TOP_VARIANT=$(VARIANT) CHANNEL_VARIANT=$(SIGNED)
	$(MAKE) top-abstract TOP_VARIANT=$(SIGNED) CHANNEL_VARIANT=$(SIGNED)

signoff:
	$(MAKE) levels VARIANT=$(VARIANT)
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	$(SIGNOFF) run signoff/mcc_channel.toml $(CHANNEL_SIGNOFF_VARS) -j 8 --record \
	  --out $(SIGNOFF_OUT)/mcc_channel || status=1; \
	$(SIGNOFF) run signoff/mcc_channel.toml $(CHANNEL_SIGNOFF_VARS) -j 6 --release \
	  --out $(SIGNOFF_OUT)/mcc_channel_release > $(SIGNOFF_OUT)/mcc_channel_release.log 2>&1 & \
	channel_release=$$!; \
	$(SIGNOFF) run signoff/mcc_top.toml $(TOP_SIGNOFF_VARS) -j 8 --record \
	  --out $(SIGNOFF_OUT)/mcc_top || status=1; \
	wait $$channel_release || status=1; \
	cat $(SIGNOFF_OUT)/mcc_channel_release.log; \
	$(SIGNOFF) run signoff/mcc_top.toml $(TOP_SIGNOFF_VARS) -j 8 --release \
	  --out $(SIGNOFF_OUT)/mcc_top_release || status=1; \
	$(MAKE) check-antenna ANTENNA_GDS=$(TOP_FINAL)/6_final.gds || status=1; \
	$(MAKE) -k check-scan check-xprop check-static CHANNEL_VARIANT=$(SIGNED) TOP_VARIANT=$(SIGNED) RUN=$(VARIANT) \
	  SIGNOFF_CHANNEL_OUT=$(abspath $(SIGNOFF_OUT))/mcc_channel SIGNOFF_TOP_OUT=$(abspath $(SIGNOFF_OUT))/mcc_top || status=1; \
	$(MAKE) handoff check-handoff VARIANT=$(VARIANT) SIGNOFF_OUT=$(SIGNOFF_OUT) SKEW_SCHEDULE_REQUIRED=1 || status=1; \
	$(MAKE) spare-list VARIANT=$(VARIANT) || status=1; \
	$(MAKE) power-breakdown SIGNOFF_OUT=$(SIGNOFF_OUT) || status=1; \
	exit $$status

# Power by unit and group from sign-off's power step, both levels
POWER_BREAKDOWN = build/checks/power
.PHONY: power-breakdown
power-breakdown:
	mkdir -p $(POWER_BREAKDOWN)
	$(PYTHON) checks/static/power_breakdown.py $(SIGNOFF_OUT)/mcc_channel/power > $(POWER_BREAKDOWN)/mcc_channel.rst
	$(PYTHON) checks/static/power_breakdown.py $(SIGNOFF_OUT)/mcc_top/power \
	  --partition mcc_channel=$(SIGNOFF_OUT)/mcc_channel > $(POWER_BREAKDOWN)/mcc_top.rst

# Worst setup and hold paths of both levels at global route (the flow's own
# timing, flow/scripts/worst_paths.tcl), routed before the timing ECO stage
# (sign-off's slack run that the ECO stage reads) and at sign-off, after
# make signoff with the same VARIANT and SIGNOFF_OUT
WORST_PATHS = build/checks/worst_paths
.PHONY: worst-paths
worst-paths:
	mkdir -p $(WORST_PATHS)
	$(ORFS_CHANNEL) FLOW_VARIANT=$(VARIANT) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/scripts/worst_paths.tcl \
	  RUN_LOG_NAME_STEM=worst_paths_grt WORST_PATHS_ODB=5_1_grt.odb
	$(ORFS_TOP) FLOW_VARIANT=$(VARIANT) CHANNEL_VARIANT=$(SIGNED) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/scripts/worst_paths.tcl \
	  RUN_LOG_NAME_STEM=worst_paths_grt WORST_PATHS_ODB=5_1_grt.odb
	$(PYTHON) checks/static/worst_paths.py --level mcc_channel \
	  --grt-log build/flow/mcc_channel/logs/ihp-sg13g2/mcc_channel/$(VARIANT)/worst_paths_grt.log \
	  --routed build/signoff/mcc_channel_$(VARIANT)_parasitics --signoff $(SIGNOFF_OUT)/mcc_channel \
	  > $(WORST_PATHS)/mcc_channel.rst
	$(PYTHON) checks/static/worst_paths.py --level mcc_top \
	  --grt-log build/flow/mcc_top/logs/ihp-sg13g2/mcc_top/$(VARIANT)/worst_paths_grt.log \
	  --routed build/signoff/mcc_top_$(VARIANT)_parasitics --signoff $(SIGNOFF_OUT)/mcc_top \
	  > $(WORST_PATHS)/mcc_top.rst

# Spare cells of both routed levels, by cluster, for the integration notes
SPARE_LIST = build/checks/spares
.PHONY: spare-list
spare-list:
	mkdir -p $(SPARE_LIST)
	ROUTED_DB=$(CHANNEL_FINAL)/6_final.odb OUTPUT=$(SPARE_LIST)/mcc_channel.rst \
	  openroad -threads 1 -no_init -no_splash -exit flow/scripts/spare_list.tcl
	ROUTED_DB=$(TOP_FINAL)/6_final.odb OUTPUT=$(SPARE_LIST)/mcc_top.rst \
	  openroad -threads 1 -no_init -no_splash -exit flow/scripts/spare_list.tcl

# Views for chip integration, from the release databases and sign-off's
# parasitics, with a manifest. The set is checked by check-handoff.
HANDOFF = build/handoff
HANDOFF_LOGS = build/handoff_logs
HANDOFF_CHECK = build/checks/handoff
HANDOFF_CHANNEL_SIGNOFF ?= $(SIGNOFF_OUT)/mcc_channel
HANDOFF_TOP_SIGNOFF ?= $(SIGNOFF_OUT)/mcc_top
SKEW_SCHEDULE_REQUIRED ?= 0
HANDOFF_JOBS ?= 2
HANDOFF_TIMEOUT ?= 30m
HANDOFF_SLACK_TOLERANCE ?= 0.005
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SDC_HELPER ?= /opt/signoff/sdc.tcl

# Corners by role, and the Liberty of the kit's cells and SRAM at each
HANDOFF_ROLES = slow typ fast
CORNER_slow = slow_1p08V_125C
CORNER_typ = typ_1p20V_25C
CORNER_fast = fast_1p32V_m40C
SRAM_CORNER_slow = slow_1p08V_125C
SRAM_CORNER_typ = typ_1p20V_25C
SRAM_CORNER_fast = fast_1p32V_m55C
handoff_libs = $(CELL_LIBERTY)/sg13g2_stdcell_$(CORNER_$(1)).lib $(SRAM_LIBERTY)_$(SRAM_CORNER_$(1)).lib

# The commit gets -dirty when a file that shapes the set differs from it.
HANDOFF_COMMIT = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain -- Makefile flow checks constraints),-dirty)
HANDOFF_OPENROAD = timeout $(HANDOFF_TIMEOUT) openroad -threads 2 -no_init -no_splash -exit
HANDOFF_ARGS = --out $(HANDOFF) --channel-final $(CHANNEL_FINAL) --top-final $(TOP_FINAL) \
  --channel-signoff $(HANDOFF_CHANNEL_SIGNOFF) --top-signoff $(HANDOFF_TOP_SIGNOFF) \
  $(foreach role,$(HANDOFF_ROLES),--corner $(role)=$(CORNER_$(role))) \
  --schedule $(SKEW_SCHEDULE) --schedule-required $(SKEW_SCHEDULE_REQUIRED)

.PHONY: handoff handoff-sdc check-handoff
handoff handoff-sdc check-handoff: SHELL := /bin/bash

handoff:
	rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF)/mcc_channel $(HANDOFF)/mcc_top $(HANDOFF_LOGS)
	$(PYTHON) flow/scripts/handoff.py collect $(HANDOFF_ARGS)
	$(KLAYOUT_PYTHON) flow/scripts/handoff_gds.py --top $(TOP_FINAL)/6_final.gds \
	  --channel $(CHANNEL_FINAL)/6_final.gds --output $(HANDOFF)/mcc_top/mcc_top.gds
	set -o pipefail; for level in mcc_channel mcc_top; do \
	  results=$$( [ $$level = mcc_channel ] && echo $(CHANNEL_FINAL) || echo $(TOP_FINAL) ); \
	  ROUTED_DB=$$results/6_final.odb NETLIST=$(abspath $(HANDOFF))/$$level/$$level.v \
	    $(HANDOFF_OPENROAD) checks/static/routed_netlist.tcl 2>&1 | tee $(HANDOFF_LOGS)/netlist_$$level.log || exit 1; \
	done
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-sdc HANDOFF_COMMIT=$(HANDOFF_COMMIT)
	$(PYTHON) flow/scripts/handoff.py manifest $(HANDOFF_ARGS) --run $(RUN) --commit $(HANDOFF_COMMIT)

# Stand-alone SDC for each level, mode and corner, evaluated on the release
# database with that corner's parasitics
HANDOFF_SDCS = $(foreach level,mcc_channel mcc_top,$(foreach mode,func shift,$(foreach role,$(HANDOFF_ROLES),\
  $(HANDOFF)/$(level)/$(level).$(mode).$(role).sdc)))
sdc_field = $(word $(1),$(subst ., ,$(notdir $@)))
sdc_level = $(call sdc_field,1)
sdc_mode = $(call sdc_field,2)
sdc_role = $(call sdc_field,3)
sdc_final = $(if $(filter mcc_top,$(sdc_level)),$(TOP_FINAL),$(CHANNEL_FINAL))
sdc_channel_lib = $(if $(filter mcc_top,$(sdc_level)),$(abspath $(HANDOFF))/mcc_channel/mcc_channel_$(sdc_role).lib)
sdc_log = $(HANDOFF_LOGS)/sdc_$(sdc_level).$(sdc_mode).$(sdc_role).log

handoff-sdc: $(HANDOFF_SDCS)

$(HANDOFF_SDCS):
	@PROJECT_ROOT=$(CURDIR) LEVEL=$(sdc_level) MODE=$(sdc_mode) ROLE=$(sdc_role) CORNER=$(CORNER_$(sdc_role)) \
	  ROUTED_DB=$(abspath $(sdc_final))/6_final.odb SPEF=$(abspath $(HANDOFF))/$(sdc_level)/$(sdc_level).$(sdc_role).spef \
	  SOURCE_SDC=$(CURDIR)/constraints/$(sdc_level).$(sdc_mode).sdc LIBS="$(call handoff_libs,$(sdc_role)) $(sdc_channel_lib)" \
	  SDC_HELPER=$(SDC_HELPER) OUTPUT=$(abspath $@) RUN=$(RUN) COMMIT=$(HANDOFF_COMMIT) \
	  $(HANDOFF_OPENROAD) flow/scripts/standalone_sdc.tcl > $(sdc_log) 2>&1 || \
	  { tail -5 $(sdc_log); echo "FAIL handoff: $@, see $(sdc_log)"; exit 1; }
	@grep '^standalone sdc:' $(sdc_log)

# Each level, mode and corner of the set in a fresh OpenSTA session, against
# sign-off's worst slacks of the same run
check-handoff:
	$(PYTHON) checks/handoff/check_handoff.py --handoff $(HANDOFF) --work $(HANDOFF_CHECK) \
	  --channel-report $(HANDOFF_CHANNEL_SIGNOFF)/report.json --top-report $(HANDOFF_TOP_SIGNOFF)/report.json \
	  $(foreach role,$(HANDOFF_ROLES),--corner $(role)=$(CORNER_$(role)) --libs $(role)="$(call handoff_libs,$(role))") \
	  --tolerance $(HANDOFF_SLACK_TOLERANCE) --jobs $(HANDOFF_JOBS) --timeout $(HANDOFF_TIMEOUT) \
	  --schedule-required $(SKEW_SCHEDULE_REQUIRED)
