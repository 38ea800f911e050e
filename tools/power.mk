# POWER BREAKDOWN
# Per-cell power of a level's final layout under the sign-off workload's activity at TT, an idle
# estimate at TT, leakage at SS, TT and FF, and each cell's worst setup slack at SS, all in function
# mode. The tables go to build/power_analysis/LEVEL and scripts/power_breakdown.py reads them into
# breakdown.txt there. LEVEL picks the layout's run folder and the sign-off outputs, so release
# 1.5 is made by make power-breakdown LEVEL=hif_power BREAKDOWN_RUN=NAME. BREAKDOWN_MAX_LEAKAGE_SS
# bounds the cell leakage at SS with the timer's default activity, in uW.
LEVEL ?= hif_power

BREAKDOWN_FLOW_RUN_hif_alarm_enable = alarm
BREAKDOWN_RUN_hif_alarm_enable      = pa1
BREAKDOWN_FLOW_RUN_hif_power        = hif4_power
BREAKDOWN_RUN_hif_power             = m4pw1
BREAKDOWN_FLOW_RUN_hif_fast         = fast_power
BREAKDOWN_RUN_hif_fast              = mfpw1
BREAKDOWN_FLOW_RUN_hif8             = hif8_power
BREAKDOWN_RUN_hif8                  = m8pw1

BREAKDOWN_RUN      ?= $(or $(BREAKDOWN_RUN_$(LEVEL)),$(LEVEL))
BREAKDOWN_DB       ?= $(ROOT)/build/flow/$(BREAKDOWN_FLOW_RUN_$(LEVEL))/results/asap7/hif/base/6_final.odb
BREAKDOWN_SIGNOFF  ?= $(ROOT)/build/signoff/$(LEVEL)
BREAKDOWN_SPEF_DIR ?= $(BREAKDOWN_SIGNOFF)/parasitics
BREAKDOWN_ACTIVITY ?= $(BREAKDOWN_SIGNOFF)/activity/activity.tcl
BREAKDOWN_REPORT   ?= $(BREAKDOWN_SIGNOFF)/report.json
BREAKDOWN_LIMITS   ?= $(ROOT)/signoff/$(LEVEL).limits.toml
BREAKDOWN_OUT      ?= $(ROOT)/build/power_analysis/$(LEVEL)

BREAKDOWN_ENV = BREAKDOWN_DB=$(BREAKDOWN_DB) BREAKDOWN_SPEF_DIR=$(BREAKDOWN_SPEF_DIR) \
	BREAKDOWN_OUT=$(BREAKDOWN_OUT) BREAKDOWN_PLATFORM=$(PLATFORM) BREAKDOWN_VIEWS=$(VIEWS) \
	BREAKDOWN_SDC=$(SDC)
BREAKDOWN_SCRIPT = $(PYTHON) $(ROOT)/scripts/power_breakdown.py

.PHONY: power-breakdown

# The three workload corners and the default-activity run are independent and run side by side,
# one thread each. The idle activity needs the TT run's clock network, so it follows them.
power-breakdown:
	rm -rf $(BREAKDOWN_OUT)
	mkdir -p $(BREAKDOWN_OUT)
	$(BREAKDOWN_SCRIPT) activity --activity $(BREAKDOWN_ACTIVITY) --out $(BREAKDOWN_OUT)/activity_workload.tcl
	status=0; \
	for run in TT:workload:$(BREAKDOWN_OUT)/activity_workload.tcl SS:workload:$(BREAKDOWN_OUT)/activity_workload.tcl \
		FF:workload:$(BREAKDOWN_OUT)/activity_workload.tcl SS:default:; do \
		corner=$${run%%:*}; rest=$${run#*:}; case=$${rest%%:*}; activity=$${rest#*:}; \
		$(BREAKDOWN_ENV) BREAKDOWN_CORNER=$$corner BREAKDOWN_CASE=$$case BREAKDOWN_ACTIVITY=$$activity \
			$(LAYPNR) -threads 1 -exit $(ROOT)/flow/power_breakdown.tcl > $(BREAKDOWN_OUT)/$${corner}_$$case.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	if [ $$status -ne 0 ]; then tail -n 5 $(BREAKDOWN_OUT)/*.log; exit 1; fi
	$(BREAKDOWN_SCRIPT) idle --activity $(BREAKDOWN_ACTIVITY) --pins $(BREAKDOWN_OUT)/pins_TT_workload.tsv \
		--cells $(BREAKDOWN_OUT)/cells_TT_workload.tsv --limits $(BREAKDOWN_LIMITS) \
		--out $(BREAKDOWN_OUT)/activity_idle.tcl
	$(BREAKDOWN_ENV) BREAKDOWN_CORNER=TT BREAKDOWN_CASE=idle BREAKDOWN_ACTIVITY=$(BREAKDOWN_OUT)/activity_idle.tcl \
		$(LAYPNR) -threads 1 -exit $(ROOT)/flow/power_breakdown.tcl > $(BREAKDOWN_OUT)/TT_idle.log 2>&1 \
		|| { tail -n 5 $(BREAKDOWN_OUT)/TT_idle.log; exit 1; }
	$(BREAKDOWN_SCRIPT) report --folder $(BREAKDOWN_OUT) --activity $(BREAKDOWN_ACTIVITY) --limits $(BREAKDOWN_LIMITS) \
		--signoff-report $(BREAKDOWN_REPORT) --level $(LEVEL) --run $(BREAKDOWN_RUN) --out $(BREAKDOWN_OUT) \
		$(if $(BREAKDOWN_MAX_LEAKAGE_SS),--max-leakage-ss $(BREAKDOWN_MAX_LEAKAGE_SS))
