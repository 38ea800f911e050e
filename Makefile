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
include eco/alarm.mk
include eco/power.mk
include eco/mend.mk
include eco/fast.mk
include eco/hif8.mk

# SIGN-OFF CHECKS
bench: hif4-sources hif8-sources
	signoff run signoff/hif_power.toml --only lock,design,bench --out $(BUILD)/signoff/hif_power_bench
	signoff run signoff/hif8.toml --only lock,design,bench --out $(BUILD)/signoff/hif8_bench

early: $(RESULTS)/3_place.def
	signoff run signoff/hif.toml --early $<

# VT MIX
# MAX_SLVT tightens the specification's 25% for a level that must not raise its share.
check-vt:
	$(PYTHON) scripts/check_vt.py $(NETLIST) $(if $(MAX_SLVT),--max-slvt $(MAX_SLVT))

# SENSOR SUPPLY
# The sign-off IR analysis leaves the voltage at every supply pin in its ir folder.
IR ?= $(BUILD)/signoff/hif/ir

check-sensor-supply:
	$(PYTHON) scripts/check_sensor_supply.py --ir $(IR)

ci:
	bash scripts/ci_checks.sh

# FULL SIGN-OFF
# From a clean checkout: synthesis, the flow to GDS, the hand-off views, the whole sign-off (which
# compares the committed views with them), and the project's own checks on each final layout, for
# the three products, then the testbenches at every core period. Every step runs, and the target
# fails if any of them failed. The three layouts run side by side from the start, but at most two
# sign-off runs do: three at once exceed the build machine's 47 GB. The derivative's sign-off starts
# when release 1.5's has ended, beside the testbenches. The grade and the derivative write their own
# logs, which the target prints at the end. The flows keep their pinned thread count, and each
# sign-off run takes SIGNOFF_THREADS cores.
SIGNOFF_THREADS ?= 5
# SIGNOFF_FLAGS adds options to each product's sign-off run, such as --record

signoff:
	mkdir -p $(BUILD)
	$(MAKE) signoff-fast SIGNOFF_JOBS=$(SIGNOFF_THREADS) > $(BUILD)/signoff_fast.log 2>&1 & grade=$$!; \
	$(MAKE) hif8 > $(BUILD)/signoff_hif8.log 2>&1 & layout=$$!; \
	status=0; \
	$(MAKE) signoff-power SIGNOFF_JOBS=$(SIGNOFF_THREADS) || status=1; \
	wait $$layout || status=1; \
	$(MAKE) signoff-hif8 SIGNOFF_JOBS=$(SIGNOFF_THREADS) >> $(BUILD)/signoff_hif8.log 2>&1 & derivative=$$!; \
	$(MAKE) bench-all-periods THREADS=$(SIGNOFF_THREADS) || status=1; \
	wait $$grade || status=1; \
	wait $$derivative || status=1; \
	cat $(BUILD)/signoff_fast.log $(BUILD)/signoff_hif8.log; \
	exit $$status

# TESTBENCH AT EVERY CORE PERIOD
# The products' benches at core periods from 0.80 to 1.0 ns (the four-class one serves releases 1.5
# and 2.2), and the planted faults that release 1.2's bench must catch.
.PHONY: bench-all-periods

bench-all-periods: hif4-sources hif8-sources alarm-sources
	status=0; \
	for design in eco/hif4_design.json eco/hif8_design.json; do \
		$(MAKE) bench-periods BENCH_DESIGN=$$design || status=1; \
	done; \
	$(MAKE) bench-faults || status=1; \
	exit $$status

# RELEASES 1.0 TO 1.2 AND THE SPARE-CELL LEVEL
# ECO levels that the products no longer build on. Their targets stay as they were, outside make
# signoff and CI, and they run as released at commit 8e33b1f.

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

# SPARE CELLS (hif_spares)
# The spare clusters on release 1.1's final layout, and the same project checks on that layout.
# The run starts from release 1.1's sign-off parasitics, so signoff-fmask comes first.
SPARES_RUN_VARS = RUN=spares NETLIST=$(CURDIR)/build/eco/synth/hif_synth.v HANDOFF=$(CURDIR)/build/spares/handoff
SPARES_FINAL    = build/flow/spares/results/asap7/hif/base/6_final

.PHONY: spares signoff-spares

spares: eco-synth spares-layout

signoff-spares:
	$(MAKE) spares
	status=0; \
	$(MAKE) handoff $(SPARES_RUN_VARS) || status=1; \
	signoff run signoff/hif_spares.toml || status=1; \
	$(MAKE) scan-shift NETLIST=$(SPARES_FINAL).v SIM_DIR=build/spares/sim || status=1; \
	$(MAKE) reset-xcheck NETLIST=$(SPARES_FINAL).v SIM_DIR=build/spares/sim || status=1; \
	$(MAKE) check-vt NETLIST=$(SPARES_FINAL).v || status=1; \
	$(MAKE) check-floorplan FLOORPLAN_DEF=$(SPARES_FINAL).def || status=1; \
	$(MAKE) clock-report $(SPARES_RUN_VARS) || status=1; \
	$(MAKE) check-sensor-supply IR=build/signoff/hif_spares/ir || status=1; \
	$(MAKE) check-handoff-sdc $(SPARES_RUN_VARS) || status=1; \
	$(MAKE) check-test-top $(SPARES_RUN_VARS) || status=1; \
	exit $$status

# RELEASE 1.2 (hif_alarm_enable)
# The metal-only change on hif_spares' final layout, its hand-off views, its sign-off, the same
# project checks, the check that sensor_alarm stays a pclk register, and the project's own
# equivalence proof against the patched RTL.
ALARM_RUN_VARS = RUN=alarm NETLIST=$(CURDIR)/build/alarm/synth/hif_synth.v HANDOFF=$(CURDIR)/build/alarm/handoff
ALARM_FINAL    = build/flow/alarm/results/asap7/hif/base/6_final

.PHONY: alarm signoff-alarm check-port-register update-alarm-handoff

alarm: alarm-synth alarm-layout

check-port-register:
	$(PYTHON) scripts/check_port_register.py --netlist $(NETLIST) --port sensor_alarm=pclk

signoff-alarm:
	$(MAKE) alarm
	status=0; \
	$(MAKE) handoff $(ALARM_RUN_VARS) || status=1; \
	signoff run signoff/hif_alarm_enable.toml || status=1; \
	$(MAKE) scan-shift NETLIST=$(ALARM_FINAL).v SIM_DIR=build/alarm/sim || status=1; \
	$(MAKE) reset-xcheck NETLIST=$(ALARM_FINAL).v SIM_DIR=build/alarm/sim || status=1; \
	$(MAKE) check-vt NETLIST=$(ALARM_FINAL).v || status=1; \
	$(MAKE) check-floorplan FLOORPLAN_DEF=$(ALARM_FINAL).def || status=1; \
	$(MAKE) clock-report $(ALARM_RUN_VARS) || status=1; \
	$(MAKE) check-sensor-supply IR=build/signoff/hif_alarm_enable/ir || status=1; \
	$(MAKE) check-handoff-sdc $(ALARM_RUN_VARS) || status=1; \
	$(MAKE) check-test-top $(ALARM_RUN_VARS) || status=1; \
	$(MAKE) check-port-register NETLIST=$(ALARM_FINAL).v || status=1; \
	$(MAKE) alarm-equivalence ALARM_FINAL_NETLIST=$(ALARM_FINAL).v || status=1; \
	exit $$status

update-alarm-handoff:
	$(MAKE) update-handoff $(ALARM_RUN_VARS) COMMITTED_VIEWS=$(CURDIR)/handoff/release_1.2

# RELEASE 1.5 (hif_power)
# A new base layout of the mended four-class RTL at 1.0 GHz on release 1.0's outline and pins, with
# release 2.0's settings (flow/fast_config.mk). Its last stage raises thresholds as release 1.3
# did, timed with sign-off's parasitics of the base layout, which the sign-off command extracts
# from the base layout first.
HIF4_RUN ?= hif4
HIF4_RUN_VARS = RUN=$(HIF4_RUN) NETLIST=$(CURDIR)/build/hif4/synth/hif_synth.v \
	HANDOFF=$(CURDIR)/build/hif4/handoff SIGNOFF_LAYOUT=$(CURDIR)/build/$(HIF4_RUN)/layout \
	FLOW_CONFIG=$(CURDIR)/flow/fast_config.mk
HIF4_BASE     = build/flow/hif4/results/asap7/hif/base
HIF4_LAYOUT   = build/hif4/final
HIF4_RECOVERY_VARS = POWER_WORK=$(CURDIR)/build/flow/hif4_power POWER_START_RESULTS=$(CURDIR)/$(HIF4_BASE) \
	POWER_NETLIST=$(CURDIR)/build/hif4/synth/hif_synth.v POWER_ROUTE_SDC=$(CURDIR)/$(HIF4_BASE)/5_route.sdc \
	POWER_SPEF_DIR=$(CURDIR)/build/signoff/hif_power_base/parasitics POWER_LAYOUT=$(CURDIR)/$(HIF4_LAYOUT) \
	POWER_LAYOUT_NAME=hif_power_final
HIF4_FINAL_RUN_VARS = RUN=hif4_power FLOW_VT="LVT SLVT RVT" NETLIST=$(CURDIR)/build/hif4/synth/hif_synth.v \
	HANDOFF=$(CURDIR)/build/hif4/handoff FLOW_CONFIG=$(CURDIR)/flow/fast_config.mk
HIF4_FINAL    = build/flow/hif4_power/results/asap7/hif/base/6_final
HIF4_REPORTS  = build/flow/hif4_power/reports/asap7/hif/base
# Release 1.3's target: cell leakage at SS 40% below release 1.2's 1,103 uW
POWER_MAX_LEAKAGE_SS = 660

.PHONY: hif4 hif4-place hif4-layout hif4-recovery hif4-early

hif4-place: hif4-synth
	$(MAKE) place place-def $(HIF4_RUN_VARS)

hif4-early: hif4-place
	signoff run signoff/hif_power.toml --early build/flow/$(HIF4_RUN)/results/asap7/hif/base/3_place.def

hif4: hif4-synth
	$(MAKE) hif4-layout
	$(MAKE) hif4-recovery

hif4-layout:
	$(MAKE) final $(HIF4_RUN_VARS)

# The base layout stands in the sign-off files while its parasitics are extracted, and the
# recovered layout then takes its place.
hif4-recovery:
	mkdir -p $(HIF4_LAYOUT)
	if [ ! -f build/signoff/hif_power_base/parasitics/SS.spef ] || ! cmp -s $(HIF4_BASE)/6_final.def build/signoff/hif_power_base/base.def; then \
		cp $(HIF4_BASE)/6_final.def $(HIF4_LAYOUT)/hif_power_final.def; \
		cp $(HIF4_BASE)/6_final.gds $(HIF4_LAYOUT)/hif_power_final.gds; \
		signoff run signoff/hif_power.toml --only parasitics --out build/signoff/hif_power_base || exit 1; \
		cp $(HIF4_BASE)/6_final.def build/signoff/hif_power_base/base.def; \
	fi
	$(MAKE) power-layout $(HIF4_RECOVERY_VARS)

# The level's sign-off: the layout and its recovery, its hand-off views, the whole sign-off, and
# the project's checks on its layout, with its own equivalence proof against its RTL, its
# hold-cell report, the synchronizers' MTBF, its power breakdown and its cell leakage at SS.
HIF4_SIGNOFF_VARS = $(HIF4_FINAL_RUN_VARS)
HIF4_MAX_SLVT = 25

.PHONY: signoff-power hif4-handoff update-power-handoff hif4-mtbf

signoff-power:
	$(MAKE) hif4
	status=0; \
	$(MAKE) handoff $(HIF4_SIGNOFF_VARS) || status=1; \
	signoff run signoff/hif_power.toml $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) scan-shift NETLIST=$(HIF4_FINAL).v SIM_DIR=build/hif4/sim || status=1; \
	$(MAKE) reset-xcheck NETLIST=$(HIF4_FINAL).v SIM_DIR=build/hif4/sim || status=1; \
	$(MAKE) check-vt NETLIST=$(HIF4_FINAL).v MAX_SLVT=$(HIF4_MAX_SLVT) || status=1; \
	$(MAKE) check-floorplan FLOORPLAN_DEF=$(HIF4_FINAL).def NETLIST=$(CURDIR)/build/hif4/synth/hif_synth.v || status=1; \
	$(MAKE) clock-report $(HIF4_SIGNOFF_VARS) || status=1; \
	$(MAKE) check-sensor-supply IR=build/signoff/hif_power/ir || status=1; \
	$(MAKE) check-handoff-sdc $(HIF4_SIGNOFF_VARS) || status=1; \
	$(MAKE) check-test-top $(HIF4_SIGNOFF_VARS) || status=1; \
	$(MAKE) check-port-register NETLIST=$(HIF4_FINAL).v || status=1; \
	$(MAKE) hif4-equivalence HIF4_FINAL_NETLIST=$(HIF4_FINAL).v || status=1; \
	$(MAKE) hold-report $(HIF4_SIGNOFF_VARS) || status=1; \
	$(MAKE) hif4-mtbf || status=1; \
	$(MAKE) power-breakdown LEVEL=hif_power BREAKDOWN_MAX_LEAKAGE_SS=$(POWER_MAX_LEAKAGE_SS) || status=1; \
	exit $$status

# The flow gave the core side's weight request synchronizer an SDFHx2, whose Liberty tables start at
# 1.44 fF, so every first stage is characterized at that load.
hif4-mtbf:
	$(MAKE) synchronizer-slack $(HIF4_SIGNOFF_VARS)
	$(PYTHON) scripts/synchronizer_mtbf.py build/hif4/mtbf --slack $(HIF4_REPORTS)/synchronizer_slack.csv \
		--clock-period clk=1000 --clock-period pclk=10000 --load-ff 1.44

hif4-handoff:
	$(MAKE) handoff $(HIF4_SIGNOFF_VARS)

update-power-handoff:
	$(MAKE) update-handoff $(HIF4_SIGNOFF_VARS) COMMITTED_VIEWS=$(CURDIR)/handoff/release_1.5

# RELEASE 2.2 (hif_fast): the 1.2 GHz grade
# A new base layout of the mended four-class RTL at 833 ps on release 1.0's outline and pins, with
# the grade's settings in flow/fast_config.mk. Its last stage raises thresholds as release 1.3
# did, timed with sign-off's parasitics of the base layout, which the sign-off command extracts
# from the base layout first.
FAST_RUN ?= fast
FAST_RUN_VARS = RUN=$(FAST_RUN) NETLIST=$(CURDIR)/build/fast/synth/hif_synth.v SDC=$(CURDIR)/constraints/hif_fast.sdc \
	HANDOFF=$(CURDIR)/build/fast/handoff SIGNOFF_LAYOUT=$(CURDIR)/build/$(FAST_RUN)/layout \
	FLOW_CONFIG=$(CURDIR)/flow/fast_config.mk
FAST_BASE     = build/flow/fast/results/asap7/hif/base
FAST_LAYOUT   = build/fast/final
FAST_RECOVERY_VARS = POWER_WORK=$(CURDIR)/build/flow/fast_power POWER_START_RESULTS=$(CURDIR)/$(FAST_BASE) \
	POWER_NETLIST=$(CURDIR)/build/fast/synth/hif_synth.v POWER_ROUTE_SDC=$(CURDIR)/$(FAST_BASE)/5_route.sdc \
	POWER_SPEF_DIR=$(CURDIR)/build/signoff/hif_fast_base/parasitics POWER_LAYOUT=$(CURDIR)/$(FAST_LAYOUT) \
	POWER_LAYOUT_NAME=hif_fast_final SDC=$(CURDIR)/constraints/hif_fast.sdc
FAST_FINAL_RUN_VARS = RUN=fast_power FLOW_VT="LVT SLVT RVT" NETLIST=$(CURDIR)/build/fast/synth/hif_synth.v \
	SDC=$(CURDIR)/constraints/hif_fast.sdc HANDOFF=$(CURDIR)/build/fast/handoff FLOW_CONFIG=$(CURDIR)/flow/fast_config.mk
FAST_FINAL    = build/flow/fast_power/results/asap7/hif/base/6_final
FAST_REPORTS  = build/flow/fast_power/reports/asap7/hif/base

.PHONY: fast fast-place fast-layout fast-recovery

fast-place: fast-synth
	$(MAKE) place place-def $(FAST_RUN_VARS)

fast: fast-synth
	$(MAKE) fast-layout
	$(MAKE) fast-recovery

fast-layout:
	$(MAKE) final $(FAST_RUN_VARS)

# The base layout stands in the sign-off files while its parasitics are extracted, and the
# recovered layout then takes its place.
fast-recovery:
	mkdir -p $(FAST_LAYOUT)
	if [ ! -f build/signoff/hif_fast_base/parasitics/SS.spef ] || ! cmp -s $(FAST_BASE)/6_final.def build/signoff/hif_fast_base/base.def; then \
		cp $(FAST_BASE)/6_final.def $(FAST_LAYOUT)/hif_fast_final.def; \
		cp $(FAST_BASE)/6_final.gds $(FAST_LAYOUT)/hif_fast_final.gds; \
		signoff run signoff/hif_fast.toml --only parasitics --out build/signoff/hif_fast_base || exit 1; \
		cp $(FAST_BASE)/6_final.def build/signoff/hif_fast_base/base.def; \
	fi
	$(MAKE) power-layout $(FAST_RECOVERY_VARS)

# The grade's sign-off: the layout and its recovery, its hand-off views, the whole sign-off, and
# the project's checks on its layout, with its own equivalence proof against the grade's RTL, its
# hold-cell report and its power breakdown.
FAST_SIGNOFF_VARS = $(FAST_FINAL_RUN_VARS)
FAST_MAX_SLVT = 25

.PHONY: signoff-fast fast-handoff update-fast-handoff synchronizer-mtbf

signoff-fast:
	$(MAKE) fast
	status=0; \
	$(MAKE) handoff $(FAST_SIGNOFF_VARS) || status=1; \
	signoff run signoff/hif_fast.toml $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) scan-shift NETLIST=$(FAST_FINAL).v SIM_DIR=build/fast/sim || status=1; \
	$(MAKE) reset-xcheck NETLIST=$(FAST_FINAL).v SIM_DIR=build/fast/sim || status=1; \
	$(MAKE) check-vt NETLIST=$(FAST_FINAL).v MAX_SLVT=$(FAST_MAX_SLVT) || status=1; \
	$(MAKE) check-floorplan FLOORPLAN_DEF=$(FAST_FINAL).def NETLIST=$(CURDIR)/build/fast/synth/hif_synth.v || status=1; \
	$(MAKE) clock-report $(FAST_SIGNOFF_VARS) || status=1; \
	$(MAKE) check-sensor-supply IR=build/signoff/hif_fast/ir || status=1; \
	$(MAKE) check-handoff-sdc $(FAST_SIGNOFF_VARS) || status=1; \
	$(MAKE) check-test-top $(FAST_SIGNOFF_VARS) || status=1; \
	$(MAKE) check-port-register NETLIST=$(FAST_FINAL).v || status=1; \
	$(MAKE) fast-equivalence FAST_FINAL_NETLIST=$(FAST_FINAL).v || status=1; \
	$(MAKE) hold-report $(FAST_SIGNOFF_VARS) || status=1; \
	$(MAKE) synchronizer-mtbf || status=1; \
	$(MAKE) power-breakdown LEVEL=hif_fast SDC=$(CURDIR)/constraints/hif_fast.sdc || status=1; \
	exit $$status

# Resolution time from the layout's slack, and the flops' time constant from the kit's
# transistor models at each corner. The flow gave the weight request synchronizer an SDFHx2, whose
# Liberty tables start at 1.44 fF, so every first stage is characterized at that load. The core
# reset state's synchronizer got an SDFHx4, whose tables start at 2.88 fF, and takes that load.
synchronizer-mtbf:
	$(MAKE) synchronizer-slack $(FAST_SIGNOFF_VARS)
	$(PYTHON) scripts/synchronizer_mtbf.py build/fast/mtbf --slack $(FAST_REPORTS)/synchronizer_slack.csv \
		--clock-period clk=833 --clock-period pclk=10000 --load-ff 1.44 --cell-load SDFHx4_ASAP7_75t_SL=2.88

fast-handoff:
	$(MAKE) handoff $(FAST_SIGNOFF_VARS)

update-fast-handoff:
	$(MAKE) update-handoff $(FAST_SIGNOFF_VARS) COMMITTED_VIEWS=$(CURDIR)/handoff/release_2.2

# RELEASE 3.2 (hif8): the eight-class derivative
# A new base layout of the mended RTL at NUM_CLASSES = 8 and 1.0 GHz, in the outline that
# the outline script drew from its frozen netlist, with the settings of flow/hif8_config.mk. Its
# last stage raises thresholds as release 1.3 did, timed with sign-off's parasitics of the base
# layout, which the sign-off command extracts from the base layout first.
HIF8_RUN ?= hif8
HIF8_OUTLINE = $(CURDIR)/flow/hif8_outline.mk
HIF8_RUN_VARS = RUN=$(HIF8_RUN) NETLIST=$(CURDIR)/build/hif8/synth/hif_synth.v OUTLINE_MK=$(HIF8_OUTLINE) \
	HANDOFF=$(CURDIR)/build/hif8/handoff SIGNOFF_LAYOUT=$(CURDIR)/build/$(HIF8_RUN)/layout \
	FLOW_CONFIG=$(CURDIR)/flow/hif8_config.mk
HIF8_BASE     = build/flow/hif8/results/asap7/hif/base
HIF8_LAYOUT   = build/hif8/final
HIF8_RECOVERY_VARS = POWER_WORK=$(CURDIR)/build/flow/hif8_power POWER_START_RESULTS=$(CURDIR)/$(HIF8_BASE) \
	POWER_NETLIST=$(CURDIR)/build/hif8/synth/hif_synth.v POWER_ROUTE_SDC=$(CURDIR)/$(HIF8_BASE)/5_route.sdc \
	POWER_SPEF_DIR=$(CURDIR)/build/signoff/hif8_base/parasitics POWER_LAYOUT=$(CURDIR)/$(HIF8_LAYOUT) \
	POWER_LAYOUT_NAME=hif8_final OUTLINE_MK=$(HIF8_OUTLINE)
HIF8_FINAL_RUN_VARS = RUN=hif8_power FLOW_VT="LVT SLVT RVT" NETLIST=$(CURDIR)/build/hif8/synth/hif_synth.v \
	OUTLINE_MK=$(HIF8_OUTLINE) HANDOFF=$(CURDIR)/build/hif8/handoff FLOW_CONFIG=$(CURDIR)/flow/hif8_config.mk
HIF8_FINAL    = build/flow/hif8_power/results/asap7/hif/base/6_final
HIF8_REPORTS  = build/flow/hif8_power/reports/asap7/hif/base

.PHONY: hif8 hif8-place hif8-layout hif8-recovery hif8-early

hif8-place: hif8-synth
	$(MAKE) place place-def $(HIF8_RUN_VARS)

hif8-early: hif8-place
	signoff run signoff/hif8.toml --early build/flow/$(HIF8_RUN)/results/asap7/hif/base/3_place.def

hif8: hif8-synth
	$(MAKE) hif8-layout
	$(MAKE) hif8-recovery

hif8-layout:
	$(MAKE) final $(HIF8_RUN_VARS)

# The base layout stands in the sign-off files while its parasitics are extracted, and the
# recovered layout then takes its place.
hif8-recovery:
	mkdir -p $(HIF8_LAYOUT)
	if [ ! -f build/signoff/hif8_base/parasitics/SS.spef ] || ! cmp -s $(HIF8_BASE)/6_final.def build/signoff/hif8_base/base.def; then \
		cp $(HIF8_BASE)/6_final.def $(HIF8_LAYOUT)/hif8_final.def; \
		cp $(HIF8_BASE)/6_final.gds $(HIF8_LAYOUT)/hif8_final.gds; \
		signoff run signoff/hif8.toml --only parasitics --out build/signoff/hif8_base || exit 1; \
		cp $(HIF8_BASE)/6_final.def build/signoff/hif8_base/base.def; \
	fi
	$(MAKE) power-layout $(HIF8_RECOVERY_VARS)

# The derivative's sign-off: the layout and its recovery, its hand-off views, the whole sign-off,
# and the project's checks on its layout, with its own equivalence proof against the derivative's
# RTL, its hold-cell report, the synchronizers' MTBF and its power breakdown. The APB run of the
# bench on the synthesized netlist, in the four-state simulator, stands in for sign-off's gate-level
# run of that netlist, which signoff/pending holds.
HIF8_SIGNOFF_VARS = $(HIF8_FINAL_RUN_VARS)
HIF8_MAX_SLVT = 25

.PHONY: signoff-hif8 hif8-handoff update-hif8-handoff hif8-mtbf

signoff-hif8:
	$(MAKE) hif8
	status=0; \
	$(MAKE) handoff $(HIF8_SIGNOFF_VARS) || status=1; \
	signoff run signoff/hif8.toml $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) scan-shift NETLIST=$(HIF8_FINAL).v SIM_DIR=build/hif8/sim || status=1; \
	$(MAKE) reset-xcheck NETLIST=$(HIF8_FINAL).v SIM_DIR=build/hif8/sim || status=1; \
	$(MAKE) bench-gates BENCH_DESIGN=eco/hif8_design.json NETLIST=$(CURDIR)/build/hif8/synth/hif_synth.v \
		SIM_DIR=build/hif8/sim || status=1; \
	$(MAKE) check-vt NETLIST=$(HIF8_FINAL).v MAX_SLVT=$(HIF8_MAX_SLVT) || status=1; \
	$(MAKE) check-floorplan FLOORPLAN_DEF=$(HIF8_FINAL).def NETLIST=$(CURDIR)/build/hif8/synth/hif_synth.v OUTLINE_MK=$(HIF8_OUTLINE) || status=1; \
	$(MAKE) clock-report $(HIF8_SIGNOFF_VARS) || status=1; \
	$(MAKE) check-sensor-supply IR=build/signoff/hif8/ir || status=1; \
	$(MAKE) check-handoff-sdc $(HIF8_SIGNOFF_VARS) || status=1; \
	$(MAKE) check-test-top $(HIF8_SIGNOFF_VARS) || status=1; \
	$(MAKE) check-port-register NETLIST=$(HIF8_FINAL).v || status=1; \
	$(MAKE) hif8-equivalence HIF8_FINAL_NETLIST=$(HIF8_FINAL).v || status=1; \
	$(MAKE) hold-report $(HIF8_SIGNOFF_VARS) || status=1; \
	$(MAKE) hif8-mtbf || status=1; \
	$(MAKE) power-breakdown LEVEL=hif8 || status=1; \
	exit $$status

# The flow gave the APB side's reset synchronizer an SDFHx3, whose Liberty tables start at 1.44 fF,
# so every first stage is characterized at that load.
hif8-mtbf:
	$(MAKE) synchronizer-slack $(HIF8_SIGNOFF_VARS)
	$(PYTHON) scripts/synchronizer_mtbf.py build/hif8/mtbf --slack $(HIF8_REPORTS)/synchronizer_slack.csv \
		--clock-period clk=1000 --clock-period pclk=10000 --load-ff 1.44

hif8-handoff:
	$(MAKE) handoff $(HIF8_SIGNOFF_VARS)

update-hif8-handoff:
	$(MAKE) update-handoff $(HIF8_SIGNOFF_VARS) COMMITTED_VIEWS=$(CURDIR)/handoff/release_3.2
