# GATE-LEVEL SIMULATION CHECKS
SIM_DIR     ?= $(ROOT)/build/sim
SIM_TIMEOUT ?= 900
SCAN_CHAINS ?= 20

# scan-shift takes the placed netlist of RUN unless NETLIST is given
SCAN_NETLIST = $(if $(filter command% environment%,$(origin NETLIST)),$(NETLIST),$(RESULTS)/3_place.v)

.PHONY: scan-shift reset-xcheck bench-sim bench-gates bench-periods bench-faults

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
# The same twelve runs of BENCH_DESIGN's bench as sign-off's Verilator build, in the four-state
# simulator.
bench-sim:
	$(PYTHON) $(ROOT)/tools/bench_sim/run.py --design $(abspath $(BENCH_DESIGN)) --work $(SIM_DIR)/bench --timeout $(SIM_TIMEOUT)

# TESTBENCH ON A NETLIST
# Runs of BENCH_DESIGN's bench with NETLIST in place of the RTL, in the four-state simulator with
# the kit's cell models, whose flops switch 10 ps after the clock.
BENCH_GATE_TESTS ?= apb

bench-gates:
	$(PYTHON) $(ROOT)/tools/bench_sim/run.py --design $(abspath $(BENCH_DESIGN)) --netlist $(NETLIST) \
		--tests $(BENCH_GATE_TESTS) --work $(SIM_DIR)/bench_gates --timeout $(SIM_TIMEOUT)

# TESTBENCH AT SEVERAL CLOCK PERIODS
# One build of BENCH_DESIGN's bench in the simulator's Verilator mode, then every run at each
# period. The reset run takes each of BENCH_SEEDS as its bench seed and its random start state.
BENCH_DESIGN  ?= design.json
BENCH_PERIODS ?= 0.80 0.82 0.833 0.85 0.90 0.95 1.0
BENCH_SEEDS   ?= 7 8 9

bench-periods:
	$(PYTHON) $(ROOT)/tools/bench_periods/run.py --design $(abspath $(BENCH_DESIGN)) \
		--periods $(BENCH_PERIODS) --reset-seeds $(BENCH_SEEDS) --jobs $(THREADS) --timeout $(SIM_TIMEOUT) \
		--work $(SIM_DIR)/bench_periods/$(subst /,_,$(basename $(BENCH_DESIGN)))

# DESIGN FAULTS THE TESTBENCH MUST CATCH
# Each patch in BENCH_FAULTS goes onto its own copy of release 1.2's sources, and its runs must fail
# with the listed message while the same runs on an unpatched copy pass.
BENCH_FAULTS ?= tests/faults/faults.json

bench-faults: alarm-sources
	$(PYTHON) $(ROOT)/tools/bench_faults/run.py --faults $(abspath $(BENCH_FAULTS)) \
		--design $(ROOT)/eco/alarm_design.json --sources $(abspath $(ALARM_SRC)) \
		--jobs $(THREADS) --timeout $(SIM_TIMEOUT) --work $(SIM_DIR)/bench_faults
