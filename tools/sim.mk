# GATE-LEVEL SIMULATION CHECKS
SIM_DIR     ?= $(ROOT)/build/sim
SIM_TIMEOUT ?= 900
SCAN_CHAINS ?= 20

# scan-shift takes the placed netlist of RUN unless NETLIST is given
SCAN_NETLIST = $(if $(filter command% environment%,$(origin NETLIST)),$(NETLIST),$(RESULTS)/3_place.v)

.PHONY: scan-shift reset-xcheck bench-sim

# SCAN SHIFT
# CUT_CHAIN=N runs on a copy with chain N cut in its middle, which must fail.
scan-shift:
	$(PYTHON) $(ROOT)/tools/scan_shift/run.py --netlist $(SCAN_NETLIST) \
		--work $(SIM_DIR)/scan_shift$(if $(CUT_CHAIN),_cut) --chains $(SCAN_CHAINS) --timeout $(SIM_TIMEOUT) \
		$(if $(CUT_CHAIN),--cut-chain $(CUT_CHAIN))

# RESET X CHECK
# DROP_RESET=PORT runs on a copy whose register behind PORT has lost its reset. With apb_pready
# or tx_valid it must fail: those registers hold their state, so they stay X.
reset-xcheck:
	$(PYTHON) $(ROOT)/tools/reset_xcheck/run.py --netlist $(NETLIST) \
		--work $(SIM_DIR)/reset_xcheck$(if $(DROP_RESET),_dropped) --timeout $(SIM_TIMEOUT) \
		$(if $(DROP_RESET),--drop-reset $(DROP_RESET))

# TESTBENCH IN THE SIMULATOR
# The same twelve runs as sign-off's Verilator build, in the four-state simulator.
bench-sim:
	$(PYTHON) $(ROOT)/tools/bench_sim/run.py --work $(SIM_DIR)/bench --timeout $(SIM_TIMEOUT)
