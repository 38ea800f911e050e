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

# $(call patched-synth,FOLDER,SOURCES,SDC,ENVIRONMENT): synthesis of a patched copy of the RTL,
# redone only when the script, the constraints, the sensor's view, the sources or the settings
# in ENVIRONMENT change in content
define patched-synth
mkdir -p $(1)
stamp=$$( (cat tools/synth.tcl $(3) views/hif_sensor.lib $$(ls $(2)/*.sv | sort); echo "$(4)") | md5sum | cut -c1-32); \
if [ -f $(1)/hif_synth.v ] && [ "$$(cat $(1)/inputs.md5 2>/dev/null)" = "$$stamp" ]; then \
	echo "$(1)/hif_synth.v is current"; exit 0; fi; \
rm -f $(1)/inputs.md5; \
env HIF_SYNTH_SDC=$(3) $(4) gatesyn tools/synth.tcl $(1) $(THREADS) $$(ls $(2)/*.sv | sort) > $(1)/synth.log 2>&1 \
	|| { tail -20 $(1)/synth.log; exit 1; }; \
echo $$stamp > $(1)/inputs.md5
endef

# FUNCTION-MASK ECO: synthesis of the patched RTL, for the ECO's equivalence checks
ECO_SYNTH_DIR ?= build/eco/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/hif_synth.v

.PHONY: eco-synth eco-equivalence

eco-synth: eco-sources
	$(call patched-synth,$(ECO_SYNTH_DIR),build/eco/src/rtl,constraints/hif.sdc,)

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
	$(call patched-synth,$(ALARM_SYNTH_DIR),build/alarm/src/rtl,constraints/hif.sdc,)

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

# RELEASE 2.2: synthesis of the grade's RTL at 833 ps, with SLVT priced for the grade's
# specification share (25%) rather than for the 1.0 GHz releases' few percent
FAST_SYNTH_DIR ?= build/fast/synth
FAST_SYNTH_NETLIST := $(FAST_SYNTH_DIR)/hif_synth.v
FAST_SYNTH_ENV ?= HIF_SYNTH_LEAK_PRICE=0.5

.PHONY: fast-synth

fast-synth: fast-sources
	$(call patched-synth,$(FAST_SYNTH_DIR),build/fast/src/rtl,constraints/hif_fast.sdc,$(FAST_SYNTH_ENV))

# The grade's final netlist against the grade's RTL, with its own synthesis hints
FAST_FINAL_NETLIST ?= build/flow/fast_power/results/asap7/hif/base/6_final.v
FAST_EQCHECK_DIR ?= build/fast/eqcheck

.PHONY: fast-equivalence

fast-equivalence:
	python3 tools/eqcheck/run.py --netlist $(FAST_FINAL_NETLIST) --stages $(FAST_SYNTH_DIR)/stages --work $(FAST_EQCHECK_DIR) \
		--threads $(THREADS) --sources $$(ls build/fast/src/rtl/*.sv | sort)

# RELEASE 3.2: synthesis of the eight-class derivative's RTL at 1.0 GHz, with release 1.2's settings
HIF8_SYNTH_DIR ?= build/hif8/synth
HIF8_SYNTH_NETLIST := $(HIF8_SYNTH_DIR)/hif_synth.v

.PHONY: hif8-synth

hif8-synth: hif8-sources
	$(call patched-synth,$(HIF8_SYNTH_DIR),build/hif8/src/rtl,constraints/hif.sdc,)

# The derivative's final netlist against the derivative's RTL, with its own synthesis hints
HIF8_FINAL_NETLIST ?= build/flow/hif8_power/results/asap7/hif/base/6_final.v
HIF8_EQCHECK_DIR ?= build/hif8/eqcheck

.PHONY: hif8-equivalence

hif8-equivalence:
	python3 tools/eqcheck/run.py --netlist $(HIF8_FINAL_NETLIST) --stages $(HIF8_SYNTH_DIR)/stages --work $(HIF8_EQCHECK_DIR) \
		--threads $(THREADS) --sources $$(ls build/hif8/src/rtl/*.sv | sort)

# RELEASE 1.5: synthesis of the mended four-class RTL at 1.0 GHz, with release 1.2's settings
HIF4_SYNTH_DIR ?= build/hif4/synth
HIF4_SYNTH_NETLIST := $(HIF4_SYNTH_DIR)/hif_synth.v

.PHONY: hif4-synth

hif4-synth: hif4-sources
	$(call patched-synth,$(HIF4_SYNTH_DIR),build/hif4/src/rtl,constraints/hif.sdc,)

# The four-class base layout's final netlist against its RTL, with its own synthesis hints
HIF4_FINAL_NETLIST ?= build/flow/hif4_power/results/asap7/hif/base/6_final.v
HIF4_EQCHECK_DIR ?= build/hif4/eqcheck

.PHONY: hif4-equivalence

hif4-equivalence:
	python3 tools/eqcheck/run.py --netlist $(HIF4_FINAL_NETLIST) --stages $(HIF4_SYNTH_DIR)/stages --work $(HIF4_EQCHECK_DIR) \
		--threads $(THREADS) --sources $$(ls build/hif4/src/rtl/*.sv | sort)
