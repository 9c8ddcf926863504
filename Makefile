# Turracher-MCC

PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: help cases model-test bench ci signoff handoff

help:
	@echo "targets: cases model-test bench ci channel-place channel-final top-place top-final check-floorplan signoff handoff"
	@echo "own checks: check-scan check-xprop check-static (check-flat-timing check-clocks check-floorplan-routed check-hold-share)"

include flow/flow.mk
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

# Every level from a clean checkout to GDS, then sign-off at both levels and
# the project's own checks. Each routed level goes through the ECO stage
# (variant VARIANT_eco), and the top is built on the channel's. A failing step
# after the flow doesn't stop the later ones; the target fails at the end.
VARIANT ?= base
SIGNOFF_OUT ?= build/signoff
SIGNED = $(VARIANT)_eco
CHANNEL_FINAL = build/flow/mcc_channel/results/ihp-sg13g2/mcc_channel/$(SIGNED)
TOP_FINAL = build/flow/mcc_top/results/ihp-sg13g2/mcc_top/$(SIGNED)

signoff:
	$(MAKE) channel-final CHANNEL_VARIANT=$(VARIANT)
	$(MAKE) channel-eco CHANNEL_VARIANT=$(VARIANT)
	$(MAKE) channel-abstract CHANNEL_VARIANT=$(SIGNED)
	$(MAKE) -o channel-abstract top-final TOP_VARIANT=$(VARIANT) CHANNEL_VARIANT=$(SIGNED)
	$(MAKE) top-eco TOP_VARIANT=$(VARIANT) CHANNEL_VARIANT=$(SIGNED)
	$(MAKE) top-abstract TOP_VARIANT=$(SIGNED) CHANNEL_VARIANT=$(SIGNED)
	status=0; \
	$(SIGNOFF) run signoff/mcc_channel.toml -D variant=$(SIGNED) -j 8 --record \
	  --out $(SIGNOFF_OUT)/mcc_channel || status=1; \
	$(SIGNOFF) run signoff/mcc_top.toml -D variant=$(SIGNED) -D channel=$(CHANNEL_FINAL) \
	  -D channel_report=$(SIGNOFF_OUT)/mcc_channel/report.json -j 8 --record \
	  --out $(SIGNOFF_OUT)/mcc_top || status=1; \
	$(MAKE) check-scan check-xprop check-static CHANNEL_VARIANT=$(SIGNED) TOP_VARIANT=$(SIGNED) \
	  SIGNOFF_CHANNEL_OUT=$(abspath $(SIGNOFF_OUT))/mcc_channel SIGNOFF_TOP_OUT=$(abspath $(SIGNOFF_OUT))/mcc_top || status=1; \
	exit $$status

# Views for chip integration
HANDOFF = build/handoff
handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/mcc_channel $(HANDOFF)/mcc_top
	for level in mcc_channel mcc_top; do \
	  results=$$( [ $$level = mcc_channel ] && echo $(CHANNEL_FINAL) || echo $(TOP_FINAL) ); \
	  cp $$results/6_final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp $$results/6_final.v $(HANDOFF)/$$level/$$level.v; \
	  cp $$results/6_final.spef $(HANDOFF)/$$level/$$level.spef; \
	  cp $$results/$$level.lef $$results/$${level}_slow.lib $$results/$${level}_typ.lib $$results/$${level}_fast.lib $(HANDOFF)/$$level/; \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/$$level/; \
	done
