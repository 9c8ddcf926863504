# Functional ECO on a routed top, for a change after tapeout
#
# The change is a patch in eco/ against the released RTL, model, bench and
# specifications, named by ECO_PATCH_FILE. It is applied to a copy of the
# checkout under build/eco/src, so that the release's files stay as they are
# and make still rebuilds its databases. The patched top is synthesized by the
# flow's own synthesis into the ECO variant, eco_cones.py finds what changed
# against the release's netlist, and functional_eco.tcl makes the change on
# the routed top. ECO_RELEASE names the release's routed top variant, for
# example r20_eco. Release 1.1 was made this way from commit ee8af0b, with
# signoff/mcc_top_eco.toml as its sign-off configuration.

ECO_PATCH_FILE ?=
ECO_NAME ?= $(basename $(notdir $(ECO_PATCH_FILE)))
ECO_BUILD = $(FLOW_PROJECT)/build/eco
ECO_SOURCE = $(ECO_BUILD)/src
ECO_RELEASE ?= $(VARIANT)_eco
ECO_VARIANT = $(ECO_RELEASE)_$(ECO_NAME)
ECO_RELEASE_RESULTS = $(FLOW_BUILD)/mcc_top/results/ihp-sg13g2/mcc_top/$(ECO_RELEASE)
ECO_RESULTS = $(FLOW_BUILD)/mcc_top/results/ihp-sg13g2/mcc_top/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_BUILD)/mcc_top/logs/ihp-sg13g2/mcc_top/$(ECO_VARIANT)
ECO_STDCELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
FUNCTIONAL_ECO_SETUP_MARGIN ?= 0.3
FUNCTIONAL_ECO_HOLD_MARGIN ?= 0.05
# Target density of the new cells' global placement, above the spine's
# routed utilization of about 58% around the changed modules
FUNCTIONAL_ECO_DENSITY ?= 0.7
# The ECO runs alone in make signoff, and most of it is detailed routing
ECO_THREADS ?= 14

.PHONY: eco-source eco-synth eco-cones top-functional-eco eco-top

# The patched copy. The cases are written again by the patched model and
# must come out as the patched copy has them, so that a patch that changes a
# case carries the change itself. build/eco/design.json names the copy's
# files from the project's root, where sign-off runs.
eco-source:
	@test -f "$(ECO_PATCH_FILE)" || { echo "eco-source: ECO_PATCH_FILE names no patch"; exit 1; }
	rm -rf $(ECO_SOURCE) $(ECO_BUILD)/cases_patched
	mkdir -p $(ECO_SOURCE)
	cd $(FLOW_PROJECT) && cp -r rtl tb model doc tests design.json $(ECO_SOURCE)/
	patch -p1 --forward --quiet -d $(ECO_SOURCE) < $(ECO_PATCH_FILE)
	cp -r $(ECO_SOURCE)/tests/cases $(ECO_BUILD)/cases_patched
	cd $(ECO_SOURCE) && python3 model/generate_cases.py > $(ECO_BUILD)/generate_cases.log
	cd $(ECO_BUILD)/cases_patched && for file in *.hex; do \
	  cmp -s $$file $(ECO_SOURCE)/tests/cases/$$file || { echo "eco-source: $$file differs under the patched model"; exit 1; }; \
	done
	python3 $(FLOW_PROJECT)/flow/scripts/eco_design.py --design $(ECO_SOURCE)/design.json \
	  --prefix build/eco/src --output $(ECO_BUILD)/design.json
	sed -e 's|//.*||' -e '/^[[:space:]]*$$/d' -e 's|^[[:space:]]*|$(ECO_SOURCE)/|' $(ECO_SOURCE)/rtl/files.f \
	  > $(ECO_BUILD)/files.f

# The patched top through the flow's synthesis, into the ECO variant. Its
# netlist is also sign-off's files.synth for the ECO.
eco-synth:
	rm -rf $(FLOW_BUILD)/mcc_top/*/ihp-sg13g2/mcc_top/$(ECO_VARIANT)
	$(ORFS_TOP) FLOW_VARIANT=$(ECO_VARIANT) CHANNEL_VARIANT=$(CHANNEL_VARIANT) \
	  RTL_FILE_LIST=$(ECO_BUILD)/files.f synth

# Cones to copy, with the patch's cell count ahead of the ECO
eco-cones:
	python3 $(FLOW_PROJECT)/flow/scripts/eco_cones.py --old $(ECO_RELEASE_RESULTS)/1_2_yosys.v \
	  --new $(ECO_RESULTS)/1_2_yosys.v --stdcell-lib $(ECO_STDCELL_LIB) \
	  --macro-lib $(CHANNEL_RESULTS)/mcc_channel_typ.lib --work $(ECO_BUILD)/cones \
	  --output $(ECO_BUILD)/cones.tcl --summary $(ECO_BUILD)/cones.txt

# The change on the routed top, then the flow's final report and GDS
top-functional-eco:
	cp $(ECO_RELEASE_RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_in.odb
	cp $(ECO_RELEASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_eco_in.sdc
	$(ORFS_TOP) FLOW_VARIANT=$(ECO_VARIANT) CHANNEL_VARIANT=$(CHANNEL_VARIANT) NUM_CORES=$(ECO_THREADS) run \
	  RUN_SCRIPT=$(FLOW_PROJECT)/flow/scripts/functional_eco.tcl RUN_LOG_NAME_STEM=6_functional_eco \
	  ECO_PATCH=$(ECO_BUILD)/cones.tcl FUNCTIONAL_ECO_SETUP_MARGIN=$(FUNCTIONAL_ECO_SETUP_MARGIN) \
	  FUNCTIONAL_ECO_HOLD_MARGIN=$(FUNCTIONAL_ECO_HOLD_MARGIN) FUNCTIONAL_ECO_DENSITY=$(FUNCTIONAL_ECO_DENSITY)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_TOP) FLOW_VARIANT=$(ECO_VARIANT) CHANNEL_VARIANT=$(CHANNEL_VARIANT) do-6_report do-gds
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-except-check

# The cells that the ECO removed must be exactly the ones that the ECO's
# sign-off configuration excepts from frozen placement. eco-except writes the
# list for the configuration after a change to the patch.
ECO_REMOVED = $(FLOW_BUILD)/mcc_top/reports/ihp-sg13g2/mcc_top/$(ECO_VARIANT)/functional_eco_removed.txt
.PHONY: eco-except eco-except-check
eco-except:
	python3 $(FLOW_PROJECT)/flow/scripts/eco_except.py --removed $(ECO_REMOVED) --write $(ECO_BUILD)/except.toml
	@echo "eco-except: $(ECO_BUILD)/except.toml"

eco-except-check:
	python3 $(FLOW_PROJECT)/flow/scripts/eco_except.py --removed $(ECO_REMOVED) \
	  --config $(FLOW_PROJECT)/signoff/mcc_top_eco.toml

# The whole ECO from the release's routed top: patched copy, synthesis,
# cones, the change, then the level's own timing ECO stage and antenna ECO
# on the result (variant ECO_VARIANT_eco), and the top's views. In release
# 1.1's run r16, without the timing stage, the rerouting left flat shift hold
# at +0.018 ns; its shift hold repair keeps 0.03 ns.
eco-top:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-source
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-synth
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-cones
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-functional-eco
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-eco TOP_VARIANT=$(ECO_VARIANT) \
	  ANTENNA_ECO_PREFIX=eco_$(ECO_NAME)_antenna_
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-abstract TOP_VARIANT=$(ECO_VARIANT)_eco
