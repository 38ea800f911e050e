# SYNTHESIS
THREADS ?= 8
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/hif_synth.v
SYNTH_INPUTS := tools/synth.tcl constraints/hif.sdc views/hif_sensor.lib $(wildcard rtl/*.sv)

.PHONY: synth equivalence

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_INPUTS)
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(THREADS) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/vt.rpt

# EQUIVALENCE
# NETLIST is the flow's latest netlist; the synthesized one by default.
NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_DIR ?= build/eqcheck

equivalence: $(SYNTH_NETLIST)
	python3 tools/eqcheck/run.py --netlist $(NETLIST) --stages $(SYNTH_DIR)/stages --work $(EQCHECK_DIR) --threads $(THREADS)

# FUNCTION-MASK ECO: synthesis of the patched RTL, for the ECO's equivalence checks
ECO_SYNTH_DIR ?= build/eco/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/hif_synth.v

.PHONY: eco-synth eco-equivalence

eco-synth: eco-sources
	mkdir -p $(ECO_SYNTH_DIR)
	stamp=$$(cat tools/synth.tcl constraints/hif.sdc views/hif_sensor.lib $$(ls build/eco/src/rtl/*.sv | sort) | md5sum | cut -c1-32); \
	if [ -f $(ECO_SYNTH_NETLIST) ] && [ "$$(cat $(ECO_SYNTH_DIR)/inputs.md5 2>/dev/null)" = "$$stamp" ]; then \
		echo "$(ECO_SYNTH_NETLIST) is current"; exit 0; fi; \
	rm -f $(ECO_SYNTH_DIR)/inputs.md5; \
	gatesyn tools/synth.tcl $(ECO_SYNTH_DIR) $(THREADS) $$(ls build/eco/src/rtl/*.sv | sort) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }; \
	echo $$stamp > $(ECO_SYNTH_DIR)/inputs.md5

ECO_NETLIST ?= build/flow/eco/results/asap7/hif/base/6_final.v
ECO_EQCHECK_DIR ?= build/eco/eqcheck

eco-equivalence:
	python3 tools/eqcheck/run.py --netlist $(ECO_NETLIST) --stages $(ECO_SYNTH_DIR)/stages --work $(ECO_EQCHECK_DIR) \
		--threads $(THREADS) --sources $$(ls build/eco/src/rtl/*.sv | sort)

# SENSOR ALARM ENABLE: synthesis of the patched RTL, for the metal-only change's equivalence checks
ALARM_SYNTH_DIR ?= build/alarm/synth
ALARM_SYNTH_NETLIST := $(ALARM_SYNTH_DIR)/hif_synth.v
ALARM_FINAL_NETLIST ?= build/flow/alarm/results/asap7/hif/base/6_final.v
ALARM_EQCHECK_DIR ?= build/alarm/eqcheck

.PHONY: alarm-synth alarm-equivalence

alarm-synth: alarm-sources
	mkdir -p $(ALARM_SYNTH_DIR)
	stamp=$$(cat tools/synth.tcl constraints/hif.sdc views/hif_sensor.lib $$(ls build/alarm/src/rtl/*.sv | sort) | md5sum | cut -c1-32); \
	if [ -f $(ALARM_SYNTH_NETLIST) ] && [ "$$(cat $(ALARM_SYNTH_DIR)/inputs.md5 2>/dev/null)" = "$$stamp" ]; then \
		echo "$(ALARM_SYNTH_NETLIST) is current"; exit 0; fi; \
	rm -f $(ALARM_SYNTH_DIR)/inputs.md5; \
	gatesyn tools/synth.tcl $(ALARM_SYNTH_DIR) $(THREADS) $$(ls build/alarm/src/rtl/*.sv | sort) > $(ALARM_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(ALARM_SYNTH_DIR)/synth.log; exit 1; }; \
	echo $$stamp > $(ALARM_SYNTH_DIR)/inputs.md5

# The layout's report names the spare flop that holds each new register
ALARM_ECO_REPORT ?= build/flow/alarm/reports/asap7/hif/base/eco_alarm_enable.rpt

alarm-equivalence:
	registers=$$(awk '$$1 == "register" {printf " --register %s=%s", $$2, $$3}' $(ALARM_ECO_REPORT)); \
	[ -n "$$registers" ] || { echo "$(ALARM_ECO_REPORT) names no register"; exit 1; }; \
	python3 tools/eqcheck/run.py --netlist $(ALARM_FINAL_NETLIST) --stages $(ALARM_SYNTH_DIR)/stages --work $(ALARM_EQCHECK_DIR) \
		--threads $(THREADS) --sources $$(ls build/alarm/src/rtl/*.sv | sort) $$registers

# THRESHOLD RECOVERY: release 1.3 changes no logic, so its netlist is proved against release 1.2's
# RTL with release 1.2's synthesis hints and the same register names
POWER_FINAL_NETLIST ?= build/flow/power/results/asap7/hif/base/6_final.v

.PHONY: power-equivalence

power-equivalence:
	$(MAKE) alarm-equivalence ALARM_FINAL_NETLIST=$(POWER_FINAL_NETLIST) ALARM_EQCHECK_DIR=build/power/eqcheck
