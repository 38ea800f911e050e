# Mirfak-HIF block build
SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
PYTHON ?= python3

.PHONY: all bench early check-vt check-sensor-supply ci signoff clean

all: place

include tools/*.mk
-include model/model.mk
include eco/eco.mk

# SIGN-OFF CHECKS
bench:
	signoff run signoff/hif.toml --only lock,design,bench

early: $(RESULTS)/3_place.def
	signoff run signoff/hif.toml --early $<

# VT MIX
check-vt:
	$(PYTHON) scripts/check_vt.py $(NETLIST)

# SENSOR SUPPLY
# The sign-off IR analysis leaves the voltage at every supply pin in its ir folder.
IR ?= $(BUILD)/signoff/hif/ir

check-sensor-supply:
	$(PYTHON) scripts/check_sensor_supply.py --ir $(IR)

ci:
	bash scripts/ci_checks.sh

# FULL SIGN-OFF
# From a clean checkout: synthesis, the flow to GDS, the hand-off views in build/handoff, the
# whole sign-off (which compares the committed views with them), and the project's own checks on
# the final layout and the views. Every step runs, and the target fails if any of them failed.
signoff:
	$(MAKE) synth final
	status=0; \
	$(MAKE) handoff || status=1; \
	signoff run signoff/hif.toml || status=1; \
	$(MAKE) scan-shift NETLIST=$(RESULTS)/6_final.v || status=1; \
	$(MAKE) reset-xcheck NETLIST=$(RESULTS)/6_final.v || status=1; \
	$(MAKE) check-vt NETLIST=$(RESULTS)/6_final.v || status=1; \
	$(MAKE) check-floorplan FLOORPLAN_DEF=$(RESULTS)/6_final.def || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) check-sensor-supply || status=1; \
	$(MAKE) check-handoff-sdc || status=1; \
	$(MAKE) check-test-top || status=1; \
	$(MAKE) signoff-fmask || status=1; \
	exit $$status

# RELEASE 1.1
# The function-mask ECO on release 1.0's final layout, its hand-off views, its sign-off and the
# same project checks on its layout, with the project's own equivalence proof against the patched
# RTL. The ECO's run folder takes the patched synthesis as its netlist.
ECO_RUN_VARS = RUN=eco NETLIST=$(CURDIR)/build/eco/synth/hif_synth.v HANDOFF=$(CURDIR)/build/eco/handoff
ECO_FINAL    = build/flow/eco/results/asap7/hif/base/6_final

.PHONY: eco signoff-fmask update-eco-handoff

eco: eco-synth eco-layout

signoff-fmask:
	$(MAKE) eco
	status=0; \
	$(MAKE) handoff $(ECO_RUN_VARS) || status=1; \
	signoff run signoff/hif_fmask.toml || status=1; \
	$(MAKE) scan-shift NETLIST=$(ECO_FINAL).v SIM_DIR=build/eco/sim || status=1; \
	$(MAKE) reset-xcheck NETLIST=$(ECO_FINAL).v SIM_DIR=build/eco/sim || status=1; \
	$(MAKE) check-vt NETLIST=$(ECO_FINAL).v || status=1; \
	$(MAKE) check-floorplan FLOORPLAN_DEF=$(ECO_FINAL).def || status=1; \
	$(MAKE) clock-report $(ECO_RUN_VARS) || status=1; \
	$(MAKE) check-sensor-supply IR=build/signoff/hif_fmask/ir || status=1; \
	$(MAKE) check-handoff-sdc $(ECO_RUN_VARS) || status=1; \
	$(MAKE) check-test-top $(ECO_RUN_VARS) || status=1; \
	$(MAKE) eco-equivalence ECO_NETLIST=$(ECO_FINAL).v || status=1; \
	exit $$status

update-eco-handoff:
	$(MAKE) update-handoff $(ECO_RUN_VARS) COMMITTED_VIEWS=$(CURDIR)/handoff/release_1.1
