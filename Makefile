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
	exit $$status
