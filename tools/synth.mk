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
