# Mirfak-HIF block build
SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
PYTHON ?= python3

.PHONY: all bench early check-vt ci clean

all: place

include tools/*.mk
-include model/model.mk

# SIGN-OFF CHECKS
bench:
	signoff run signoff/hif.toml --only lock,design,bench

early: $(RESULTS)/3_place.def
	signoff run signoff/hif.toml --early $<

# VT MIX
check-vt:
	$(PYTHON) scripts/check_vt.py $(NETLIST)

ci:
	bash scripts/ci_checks.sh

clean:
	rm -rf $(BUILD)/*
