# Project checks of the routed design, for what signoff does not measure

STATIC_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
STATIC_SCRIPTS := $(STATIC_PROJECT)/checks/static
STATIC_BUILD ?= $(STATIC_PROJECT)/build/checks/static
STATIC_TIMEOUT ?= 2h
PDK_ROOT ?= /opt/pdk

# Limits from the specification
SLACK_LIMIT ?= 0.0
CHANNEL_SKEW_LIMIT ?= 0.6
BLOCK_SKEW_LIMIT ?= 0.8
CHANNEL_INSERTION_LIMIT ?= 2.7
BLOCK_INSERTION_LIMIT ?= 5.1
CHANNEL_PIN_MATCH_LIMIT ?= 0.150
SCHEDULE_TOLERANCE ?= 0.150
UTILIZATION_GOAL ?= 52
# The outline is set from the routed utilization, so only a figure outside
# this band fails.
UTILIZATION_BAND ?= 50 54
PLAIN_CHANNEL_LIMIT ?= 40
HOLD_SHARE_LIMIT ?= 8

# Flat session inputs: each level's layout and parasitics from signoff, or
# with FLAT_FROM=flow the routed ORFS databases and their single SPEF, which
# then serves both corners
FLAT_FROM ?= signoff
SIGNOFF_CHANNEL_OUT ?= $(STATIC_PROJECT)/build/signoff/mcc_channel
SIGNOFF_TOP_OUT ?= $(STATIC_PROJECT)/build/signoff/mcc_top
ifeq ($(FLAT_FROM),flow)
CHANNEL_NETLIST ?= $(STATIC_BUILD)/netlist/mcc_channel.v
CHANNEL_SPEF_SLOW ?= $(CHANNEL_RESULTS)/6_final.spef
CHANNEL_SPEF_FAST ?= $(CHANNEL_RESULTS)/6_final.spef
TOP_NETLIST ?= $(STATIC_BUILD)/netlist/mcc_top.v
TOP_SPEF_SLOW ?= $(TOP_RESULTS)/6_final.spef
TOP_SPEF_FAST ?= $(TOP_RESULTS)/6_final.spef
FLAT_NETLISTS = flat-netlists
else
CHANNEL_NETLIST ?= $(SIGNOFF_CHANNEL_OUT)/layout/final.v
CHANNEL_SPEF_SLOW ?= $(SIGNOFF_CHANNEL_OUT)/parasitics/slow_1p08V_125C.spef
CHANNEL_SPEF_FAST ?= $(SIGNOFF_CHANNEL_OUT)/parasitics/fast_1p32V_m40C.spef
TOP_NETLIST ?= $(SIGNOFF_TOP_OUT)/layout/final.v
TOP_SPEF_SLOW ?= $(SIGNOFF_TOP_OUT)/parasitics/slow_1p08V_125C.spef
TOP_SPEF_FAST ?= $(SIGNOFF_TOP_OUT)/parasitics/fast_1p32V_m40C.spef
endif

CELL_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIBERTY ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist
FLAT_SLOW_LIBS ?= $(CELL_LIBERTY)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIBERTY)_slow_1p08V_125C.lib
FLAT_FAST_LIBS ?= $(CELL_LIBERTY)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIBERTY)_fast_1p32V_m55C.lib

# Routed databases of both levels
CHANNEL_ROUTED_DB ?= $(CHANNEL_RESULTS)/6_final.odb
TOP_ROUTED_DB ?= $(TOP_RESULTS)/6_final.odb

FLAT_ENV = STATIC_BUILD=$(STATIC_BUILD) \
  CHANNEL_NETLIST=$(CHANNEL_NETLIST) CHANNEL_SPEF_SLOW=$(CHANNEL_SPEF_SLOW) CHANNEL_SPEF_FAST=$(CHANNEL_SPEF_FAST) \
  TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF_SLOW=$(TOP_SPEF_SLOW) TOP_SPEF_FAST=$(TOP_SPEF_FAST) \
  FLAT_SLOW_LIBS="$(FLAT_SLOW_LIBS)" FLAT_FAST_LIBS="$(FLAT_FAST_LIBS)"
STATIC_STA = timeout $(STATIC_TIMEOUT) sta -threads 2 -no_init -no_splash -exit
STATIC_OPENROAD = timeout $(STATIC_TIMEOUT) openroad -threads 2 -no_init -no_splash -exit

# Skew schedule report for chip integration, written by check-clocks from
# its table and check-hold-share's
RUN ?= $(VARIANT)
SKEW_SCHEDULE ?= $(STATIC_BUILD)/skew_schedule.rst
SKEW_OVERRIDES = STATIC_SCRIPTS CHANNEL_SKEW_LIMIT BLOCK_SKEW_LIMIT CHANNEL_INSERTION_LIMIT BLOCK_INSERTION_LIMIT \
  CHANNEL_PIN_MATCH_LIMIT SCHEDULE_TOLERANCE HOLD_SHARE_LIMIT CHANNEL_ROUTED_DB TOP_ROUTED_DB \
  CHANNEL_NETLIST TOP_NETLIST CHANNEL_SPEF_SLOW CHANNEL_SPEF_FAST TOP_SPEF_SLOW TOP_SPEF_FAST
SKEW_COMMAND = make skew-schedule RUN=$(RUN) CHANNEL_VARIANT=$(CHANNEL_VARIANT) TOP_VARIANT=$(TOP_VARIANT) \
  FLAT_FROM=$(FLAT_FROM) SIGNOFF_CHANNEL_OUT=$(SIGNOFF_CHANNEL_OUT) SIGNOFF_TOP_OUT=$(SIGNOFF_TOP_OUT) \
  $(foreach name,$(SKEW_OVERRIDES),$(if $(filter command line environment,$(origin $(name))),$(name)=$($(name))))

.PHONY: check-static check-flat-timing check-clocks check-floorplan-routed check-hold-share flat-netlists skew-schedule

check-static: check-floorplan-routed check-hold-share check-clocks check-flat-timing

check-static check-flat-timing check-clocks check-floorplan-routed check-hold-share flat-netlists skew-schedule: SHELL := /bin/bash

# ORFS's 6_final.v lacks the antenna diodes that its SPEF names, so the flat
# session reads netlists written afresh from the databases.
flat-netlists:
	@mkdir -p $(STATIC_BUILD)
	@set -o pipefail; \
	ROUTED_DB=$(CHANNEL_ROUTED_DB) NETLIST=$(CHANNEL_NETLIST) \
	  $(STATIC_OPENROAD) $(STATIC_SCRIPTS)/routed_netlist.tcl 2>&1 | tee $(STATIC_BUILD)/netlist_channel.log && \
	ROUTED_DB=$(TOP_ROUTED_DB) NETLIST=$(TOP_NETLIST) \
	  $(STATIC_OPENROAD) $(STATIC_SCRIPTS)/routed_netlist.tcl 2>&1 | tee $(STATIC_BUILD)/netlist_top.log

# One session a mode, both run before the verdict
check-flat-timing: $(FLAT_NETLISTS)
	@mkdir -p $(STATIC_BUILD)
	@set -o pipefail; status=0; \
	for mode in func shift; do \
	  $(FLAT_ENV) FLAT_MODE=$$mode FLAT_SDC=$(STATIC_PROJECT)/constraints/mcc_top.$$mode.sdc SLACK_LIMIT=$(SLACK_LIMIT) \
	    $(STATIC_STA) $(STATIC_SCRIPTS)/flat_timing.tcl 2>&1 | tee $(STATIC_BUILD)/flat_timing_$$mode.log || status=1; \
	done; \
	exit $$status

# The report is written once the session has finished, with failing figures
# too, so it shows which pins failed. A session that stops writes none.
check-clocks: $(FLAT_NETLISTS) check-hold-share
	@mkdir -p $(STATIC_BUILD)
	@rm -f $(STATIC_BUILD)/clocks.tsv $(SKEW_SCHEDULE)
	@set -o pipefail; status=0; \
	$(FLAT_ENV) FLAT_MODE=func FLAT_SDC=$(STATIC_PROJECT)/constraints/mcc_top.func.sdc \
	  CHANNEL_SKEW_LIMIT=$(CHANNEL_SKEW_LIMIT) BLOCK_SKEW_LIMIT=$(BLOCK_SKEW_LIMIT) \
	  CHANNEL_INSERTION_LIMIT=$(CHANNEL_INSERTION_LIMIT) BLOCK_INSERTION_LIMIT=$(BLOCK_INSERTION_LIMIT) \
	  CHANNEL_PIN_MATCH_LIMIT=$(CHANNEL_PIN_MATCH_LIMIT) SCHEDULE_TOLERANCE=$(SCHEDULE_TOLERANCE) \
	  $(STATIC_STA) $(STATIC_SCRIPTS)/clocks.tcl 2>&1 | tee $(STATIC_BUILD)/clocks.log || status=$$?; \
	if [ $$status -le 1 ]; then \
	  $(PYTHON) $(STATIC_SCRIPTS)/skew_schedule.py --clocks $(STATIC_BUILD)/clocks.tsv \
	    --hold $(STATIC_BUILD)/hold_share.tsv --project $(STATIC_PROJECT) --run "$(RUN)" \
	    --command "$(strip $(SKEW_COMMAND))" \
	    --output $(SKEW_SCHEDULE) || status=1; \
	fi; \
	exit $$status

skew-schedule: check-clocks

check-floorplan-routed:
	@mkdir -p $(STATIC_BUILD)
	@set -o pipefail; \
	CHANNEL_ROUTED_DB=$(CHANNEL_ROUTED_DB) TOP_ROUTED_DB=$(TOP_ROUTED_DB) \
	  UTILIZATION_GOAL=$(UTILIZATION_GOAL) UTILIZATION_BAND="$(UTILIZATION_BAND)" PLAIN_CHANNEL_LIMIT=$(PLAIN_CHANNEL_LIMIT) \
	  $(STATIC_OPENROAD) $(STATIC_SCRIPTS)/floorplan_routed.tcl 2>&1 | tee $(STATIC_BUILD)/floorplan_routed.log

check-hold-share:
	@mkdir -p $(STATIC_BUILD)
	@rm -f $(STATIC_BUILD)/hold_share.tsv $(SKEW_SCHEDULE)
	@set -o pipefail; \
	STATIC_BUILD=$(STATIC_BUILD) CHANNEL_ROUTED_DB=$(CHANNEL_ROUTED_DB) TOP_ROUTED_DB=$(TOP_ROUTED_DB) \
	  HOLD_SHARE_LIMIT=$(HOLD_SHARE_LIMIT) \
	  $(STATIC_OPENROAD) $(STATIC_SCRIPTS)/hold_share.tcl 2>&1 | tee $(STATIC_BUILD)/hold_share.log

# Antennas in the top's GDS with the four channels merged, by the kit's deck
# with a diode counted only by its own area
ANTENNA_BUILD ?= $(STATIC_PROJECT)/build/checks/antenna
ANTENNA_GDS ?= $(STATIC_PROJECT)/build/handoff/mcc_top/mcc_top.gds
ANTENNA_DECK ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_THREADS ?= 4

.PHONY: check-antenna
check-antenna:
	rm -rf $(ANTENNA_BUILD)
	mkdir -p $(ANTENNA_BUILD)
	@test -f $(ANTENNA_GDS) || { echo "FAIL antenna: no GDS $(ANTENNA_GDS)"; exit 1; }
	$(PYTHON) $(STATIC_SCRIPTS)/antenna_strict.py deck --source $(ANTENNA_DECK) --output $(ANTENNA_BUILD)/strict.drc
	timeout $(STATIC_TIMEOUT) klayout -b -r $(ANTENNA_BUILD)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) \
	  -rd topcell=mcc_top -rd report=$(ANTENNA_BUILD)/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) \
	  > $(ANTENNA_BUILD)/antenna.log 2>&1 || { tail -5 $(ANTENNA_BUILD)/antenna.log; echo "FAIL antenna: KLayout stopped"; exit 1; }
	$(PYTHON) $(STATIC_SCRIPTS)/antenna_strict.py report --report $(ANTENNA_BUILD)/antenna.lyrdb --log $(ANTENNA_BUILD)/antenna.log

# Density of the hand-off GDS against the kit's density rules, for chip
# integration: the block carries no fill, so this is a report and not a
# sign-off item. It fails only when the deck can't run or its report can't
# be read. DENSITY_RUN names the run in the report's title.
DENSITY_BUILD ?= $(STATIC_PROJECT)/build/checks/density
DENSITY_GDS ?= $(STATIC_PROJECT)/build/handoff/mcc_top/mcc_top.gds
DENSITY_DECK ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc
DENSITY_THREADS ?= 2
DENSITY_RUN ?= $(notdir $(abspath $(DENSITY_GDS)))

.PHONY: density-report
density-report:
	rm -rf $(DENSITY_BUILD)
	mkdir -p $(DENSITY_BUILD)
	@test -f $(DENSITY_GDS) || { echo "FAIL density: no GDS $(DENSITY_GDS)"; exit 1; }
	timeout $(STATIC_TIMEOUT) klayout -b -r $(DENSITY_DECK) -rd input=$(abspath $(DENSITY_GDS)) \
	  -rd topcell=mcc_top -rd report=$(DENSITY_BUILD)/density.lyrdb -rd threads=$(DENSITY_THREADS) \
	  > $(DENSITY_BUILD)/density.log 2>&1 || { tail -5 $(DENSITY_BUILD)/density.log; echo "FAIL density: KLayout stopped"; exit 1; }
	$(PYTHON) $(STATIC_SCRIPTS)/density_report.py --report $(DENSITY_BUILD)/density.lyrdb \
	  --log $(DENSITY_BUILD)/density.log --output $(DENSITY_BUILD)/density.rst \
	  --title "Density of the block's GDS, $(DENSITY_RUN)"

# The kit's full DRC, main and extra rules (density aside), on one level's
# hand-off GDS: DRC_EXTRA_LEVEL=mcc_channel or mcc_top. Sign-off leaves the
# extra rules out, as at a release of over 10,000 cells, so this is a report
# for chip integration, with each rule's markers and those inside the kit's
# SRAMs. It fails only when the run can't end or its report can't be read.
# The channel took 44 minutes, mostly on one thread.
DRC_EXTRA_LEVEL ?= mcc_channel
DRC_EXTRA_BUILD ?= $(STATIC_PROJECT)/build/checks/drc_extra/$(DRC_EXTRA_LEVEL)
DRC_EXTRA_GDS ?= $(STATIC_PROJECT)/build/handoff/$(DRC_EXTRA_LEVEL)/$(DRC_EXTRA_LEVEL).gds
DRC_EXTRA_RUN_DRC ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DRC_EXTRA_PARTS ?= 4
DRC_EXTRA_TIMEOUT ?= 5h
DRC_EXTRA_RUN ?= $(notdir $(abspath $(DRC_EXTRA_GDS)))

.PHONY: drc-extra
drc-extra:
	rm -rf $(DRC_EXTRA_BUILD)
	mkdir -p $(DRC_EXTRA_BUILD)
	@test -f $(DRC_EXTRA_GDS) || { echo "FAIL drc-extra: no GDS $(DRC_EXTRA_GDS)"; exit 1; }
	timeout $(DRC_EXTRA_TIMEOUT) $(KLAYOUT_PYTHON) $(DRC_EXTRA_RUN_DRC) --path=$(abspath $(DRC_EXTRA_GDS)) \
	  --topcell=$(DRC_EXTRA_LEVEL) --mp=$(DRC_EXTRA_PARTS) --no_density --run_dir=$(DRC_EXTRA_BUILD)/run \
	  > $(DRC_EXTRA_BUILD)/drc.log 2>&1; \
	  status=$$?; if [ $$status -gt 1 ]; then tail -5 $(DRC_EXTRA_BUILD)/drc.log; echo "FAIL drc-extra: run_drc.py stopped ($$status)"; exit 1; fi
	$(KLAYOUT_PYTHON) $(STATIC_SCRIPTS)/drc_extra_report.py --run-dir $(DRC_EXTRA_BUILD)/run \
	  --log $(DRC_EXTRA_BUILD)/drc.log --gds $(DRC_EXTRA_GDS) --top $(DRC_EXTRA_LEVEL) \
	  --output $(DRC_EXTRA_BUILD)/drc_extra.rst --title "Kit's full DRC of $(DRC_EXTRA_LEVEL), $(DRC_EXTRA_RUN)"
