ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME   ?= /opt/orfs/flow
LAYPNR      ?= /usr/local/bin/laypnr
OPENROAD    ?= openroad
KLAYOUT     ?= klayout
PYTHON      ?= python3

RUN         ?= main
WORK        ?= $(ROOT)/build/flow/$(RUN)
NETLIST     ?= $(ROOT)/build/synth/hif_synth.v
SDC         ?= $(ROOT)/constraints/hif.sdc
VIEWS       ?= $(ROOT)/views
OUTLINE_MK  ?= $(ROOT)/flow/outline.mk
# A grade's settings include the base ones (flow/fast_config.mk)
FLOW_CONFIG ?= $(ROOT)/flow/config.mk

# The layout that sign-off reads: the router's DEF and the merged GDS, copied from the run
SIGNOFF_LAYOUT ?= $(ROOT)/build/flow/final

RESULTS     := $(WORK)/results/asap7/hif/base
REPORTS     := $(WORK)/reports/asap7/hif/base
LOGS        := $(WORK)/logs/asap7/hif/base
PLATFORM    := $(FLOW_HOME)/platforms/asap7

# The netlist and constraints are copied in as the flow's synthesis results, and make is told
# that they are current, so the synthesis stage is never run.
# FLOW_VT widens the flavours that the run loads, for a layout that holds RVT cells too.
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(WORK) \
	OPENROAD_EXE=$(LAYPNR) \
	HIF_NETLIST=$(NETLIST) HIF_SDC=$(SDC) HIF_VIEWS=$(VIEWS) HIF_OUTLINE=$(OUTLINE_MK) \
	$(if $(FLOW_VT),ASAP7_USE_VT='$(FLOW_VT)') \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place cts route final gds pictures overview outline place-def place-netlist place-report place-check check-floorplan clock-report handoff check-handoff-sdc check-test-top update-handoff clean-run leakage-report

# The flow never remakes a stage whose results exist, so a netlist or constraints file whose
# content differs from the run's copy drops every result of the run before it is copied in.
$(RESULTS)/1_2_yosys.v: FORCE
	mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	if ! cmp -s $(NETLIST) $@; then rm -f $(RESULTS)/1_synth.* $(RESULTS)/[2-6]_*; cp $(NETLIST) $@; fi

$(RESULTS)/1_2_yosys.sdc: FORCE
	mkdir -p $(RESULTS)
	if ! cmp -s $(SDC) $@; then rm -f $(RESULTS)/1_synth.* $(RESULTS)/[2-6]_*; cp $(SDC) $@; fi

FORCE:

SYNTH_RESULTS = $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc

# Each stage starts from the databases that the run folder holds. After a change to a hook,
# FROM=3_3 (say) drops the results of that step and of all after it, so they are made again.
ifdef FROM
DROPPED := $(shell for result in $(RESULTS)/[2-6]_*; do \
	step=$$(basename $$result | cut -c1-3); \
	if [ "$$step" \> "$(FROM)" ] || [ "$$step" = "$(FROM)" ]; then rm -f $$result; echo $$result; fi; done)
$(info Dropped $(words $(DROPPED)) results from step $(FROM) on)
endif

# STAGES
floorplan: $(SYNTH_RESULTS)
	$(ORFS) floorplan

place: $(SYNTH_RESULTS)
	$(ORFS) place

cts: $(SYNTH_RESULTS)
	$(ORFS) cts

route: $(SYNTH_RESULTS)
	$(ORFS) route

final: $(SYNTH_RESULTS)
	$(ORFS) finish
	mkdir -p $(SIGNOFF_LAYOUT)
	cp $(RESULTS)/6_final.def $(SIGNOFF_LAYOUT)/hif_final.def
	cp $(RESULTS)/6_final.gds $(SIGNOFF_LAYOUT)/hif_final.gds

gds: $(SYNTH_RESULTS)
	$(ORFS) gds
	mkdir -p $(SIGNOFF_LAYOUT)
	cp $(RESULTS)/6_final.gds $(SIGNOFF_LAYOUT)/hif_final.gds

# VIEWS
LEFS = $(foreach flavor,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_64x256,$(PLATFORM)/lef/$(macro).lef) \
	$(VIEWS)/hif_sensor.lef

# OUTLINE
outline:
	$(PYTHON) $(ROOT)/flow/outline.py --netlist $(NETLIST) --config $(ROOT)/flow/config.mk \
		--lef $(LEFS) --write $(OUTLINE_MK)

# PLACED DEF AND PICTURE
# The open tools cannot read laypnr's database, so the layout leaves it as DEF.
$(RESULTS)/3_place.def: $(RESULTS)/3_place.odb
	echo 'read_db $<; write_def $@' > $(WORK)/write_place_def.tcl
	$(LAYPNR) -exit $(WORK)/write_place_def.tcl > $(LOGS)/3_place_def.log

$(REPORTS)/3_place.png: $(RESULTS)/3_place.def
	QT_QPA_PLATFORM=offscreen HIF_DEF=$< HIF_IMAGE=$@ HIF_VIEWS=$(VIEWS) PLATFORM_DIR=$(PLATFORM) \
		$(OPENROAD) -no_init -exit $(ROOT)/flow/picture.tcl > $(LOGS)/3_place_picture.log

place-def: $(RESULTS)/3_place.def $(REPORTS)/3_place.png

# ROUTED PICTURE AND CONGESTION MAP
# The map shows the overflow left after the last global route of the run.
MACRO_LEFS = $(filter-out $(PLATFORM)/lef/asap7sc7p5t%,$(LEFS))

$(REPORTS)/6_final.png: $(RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen HIF_DEF=$< HIF_IMAGE=$@ HIF_VIEWS=$(VIEWS) PLATFORM_DIR=$(PLATFORM) \
		$(OPENROAD) -no_init -exit $(ROOT)/flow/picture.tcl > $(LOGS)/6_final_picture.log

$(REPORTS)/5_1_congestion.png: $(RESULTS)/6_final.def
	$(PYTHON) $(ROOT)/scripts/congestion_map.py --report $(REPORTS)/congestion_post_shift_hold.rpt \
		--def $< --lef $(MACRO_LEFS) --out $@

# LAYOUT OVERVIEW
# Macros by unit, the sensor's keep-out and the pins of each bus, over a shade of cell density.
$(REPORTS)/6_overview.png: $(RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -nc -rx -r $(ROOT)/scripts/overview_picture.py \
		-rd def_file=$< -rd lef_files="$(LEFS)" -rd image_file=$@ > $(LOGS)/6_overview_picture.log

overview: $(REPORTS)/6_overview.png

pictures: $(REPORTS)/6_final.png $(REPORTS)/5_1_congestion.png $(REPORTS)/6_overview.png

# PLACED NETLIST, for the equivalence check
$(RESULTS)/3_place.v: $(RESULTS)/3_place.odb
	echo 'read_db $<; write_verilog $@' > $(WORK)/write_place_netlist.tcl
	$(LAYPNR) -exit $(WORK)/write_place_netlist.tcl > $(LOGS)/3_place_netlist.log

place-netlist: $(RESULTS)/3_place.v

# PLACED DESIGN CHECKS
place-check: $(RESULTS)/3_place.odb
	HIF_PLACED_DB=$< $(LAYPNR) -exit $(ROOT)/flow/check_place.tcl > $(LOGS)/3_place_check.log 2>&1 || { tail -20 $(LOGS)/3_place_check.log; exit 1; }
	tail -1 $(LOGS)/3_place_check.log

# FLOORPLAN AND SCAN TARGETS
# FLOORPLAN_DEF=... checks another layout of the run, such as the final one.
FLOORPLAN_DEF ?= $(RESULTS)/3_place.def

check-floorplan: $(FLOORPLAN_DEF)
	$(PYTHON) $(ROOT)/scripts/check_floorplan.py --def $< --config $(ROOT)/flow/config.mk \
		--outline $(OUTLINE_MK) --netlist $(NETLIST) --lef $(LEFS)

# PLACED TIMING AND CONGESTION
place-report: $(SYNTH_RESULTS)
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_report

# CLOCK TREES ON THE FINAL LAYOUT
# Insertion delay, skew and clock pin slew for each clock, sign-off mode and corner.
CLOCK_MODES   ?= func shift
CLOCK_CORNERS ?= slow typical fast

clock-report: $(SYNTH_RESULTS)
	rm -f $(REPORTS)/clock_trees.rpt
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
		$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/clock_tree_report.tcl RUN_LOG_NAME_STEM=6_clocks_$${mode}_$${corner} \
			CORNERS=$$corner HIF_CLOCK_MODE=$$mode > /dev/null || { tail -20 $(LOGS)/6_clocks_$${mode}_$${corner}.log; exit 1; }; \
		grep -h 'FLW-097[56]' $(LOGS)/6_clocks_$${mode}_$${corner}.log >> $(REPORTS)/clock_trees.rpt; \
	done; done
	cat $(REPORTS)/clock_trees.rpt

# HAND-OFF VIEWS
# GDS, netlist and parasitics of the final layout; its abstract; stand-alone constraints and a
# timing model for each mode and corner, each written in a session of its own.
# HANDOFF_DRIVER=1 writes the models with the inputs' driving cells left in, and HANDOFF_SOURCE
# names an earlier database of the run to write them from (4_cts, say).
HANDOFF         ?= $(ROOT)/build/handoff
HANDOFF_WORK     = $(HANDOFF)/work
HANDOFF_MODES   ?= func shift
HANDOFF_CORNERS ?= slow typical fast
HANDOFF_DRIVER  ?= 0
HANDOFF_SOURCE  ?= 6_final
HANDOFF_RUN      = $(ORFS) run HIF_HANDOFF_DIR=$(HANDOFF) HIF_HANDOFF_WORK=$(HANDOFF_WORK) \
	HIF_HANDOFF_DRIVER=$(HANDOFF_DRIVER) HIF_HANDOFF_SOURCE=$(HANDOFF_SOURCE)
COMMITTED_VIEWS ?= $(ROOT)/handoff

handoff: $(SYNTH_RESULTS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_WORK)
	for mode in $(HANDOFF_MODES); do \
		for corner in $(HANDOFF_CORNERS); do \
			$(HANDOFF_RUN) RUN_SCRIPT=$(ROOT)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=6_handoff_$${mode}_$${corner}_sdc \
				HIF_HANDOFF_MODE=$$mode CORNERS=$$corner > /dev/null || { tail -20 $(LOGS)/6_handoff_$${mode}_$${corner}_sdc.log; exit 1; }; \
			$(PYTHON) $(ROOT)/scripts/handoff_views.py sdc --raw $(HANDOFF_WORK)/hif_$${mode}_$$corner.sdc --source $(SDC) \
				--mode $$mode --corner $$corner --out $(HANDOFF)/hif_$${mode}_$$corner.sdc || exit 1; \
			$(HANDOFF_RUN) RUN_SCRIPT=$(ROOT)/flow/handoff.tcl RUN_LOG_NAME_STEM=6_handoff_$${mode}_$$corner HIF_HANDOFF_MODE=$$mode \
				CORNERS=$$corner > /dev/null || { tail -20 $(LOGS)/6_handoff_$${mode}_$$corner.log; exit 1; }; \
			$(PYTHON) $(ROOT)/scripts/handoff_views.py lib --raw $(HANDOFF_WORK)/hif_$${mode}_$$corner.lib \
				--out $(HANDOFF)/hif_$${mode}_$$corner.lib || exit 1; \
			cat $(HANDOFF_WORK)/latency_$${mode}_$$corner.txt >> $(HANDOFF)/hif_port_latency.txt; \
		done; \
	done
	$(PYTHON) $(ROOT)/scripts/handoff_views.py lef --raw $(HANDOFF_WORK)/hif.lef --out $(HANDOFF)/hif.lef \
		--config $(ROOT)/flow/config.mk
	cp $(RESULTS)/6_final.gds $(HANDOFF)/hif.gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/hif.v
	cp $(RESULTS)/6_final.spef $(HANDOFF)/hif.spef
	cp $(VIEWS)/hif_sensor.lef $(VIEWS)/hif_sensor.lib $(ROOT)/flow/pins/* $(HANDOFF)/
	cat $(HANDOFF)/hif_port_latency.txt
	ls $(HANDOFF)

# HAND-OFF CONSTRAINTS READ BACK
# The final netlist and parasitics at SS and FF, under the project's constraints and under the
# hand-off file of each mode and corner: the same warnings, and worst slack within 1 ps. The
# project's constraints take the register nearest each corner's mean clock arrival as the
# reference pin of the port delays, and each hand-off file keeps the one of its corner.
SDC_CHECK_CORNERS ?= slow fast

check-handoff-sdc:
	for mode in $(HANDOFF_MODES); do for corner in $(SDC_CHECK_CORNERS); do for constraints in project handoff; do \
		$(HANDOFF_RUN) RUN_SCRIPT=$(ROOT)/flow/check_handoff_sdc.tcl RUN_LOG_NAME_STEM=6_handoff_check_$${mode}_$${corner}_$$constraints \
			HIF_HANDOFF_MODE=$$mode HIF_CHECK_CONSTRAINTS=$$constraints CORNERS=$$corner > /dev/null \
			|| { tail -20 $(LOGS)/6_handoff_check_$${mode}_$${corner}_$$constraints.log; exit 1; }; \
	done; done; done
	$(PYTHON) $(ROOT)/scripts/check_handoff.py sdc --folder $(HANDOFF_WORK) --modes $(HANDOFF_MODES) \
		--corners $(SDC_CHECK_CORNERS) --tolerance 1.0

# TEST TOP
# Registers on both sides of every port group, timed at SS, TT and FF in each mode with the block as
# its model and abstract, then as its netlist and parasitics. Slack at each group must agree.
TEST_TOP_CORNERS   ?= slow typical fast
TEST_TOP_TOLERANCE ?= 3.0

check-test-top:
	$(PYTHON) $(ROOT)/scripts/test_top.py --netlist $(RESULTS)/6_final.v --out $(HANDOFF_WORK)/test_top.v \
		--spef $(HANDOFF_WORK)/test_top.spef
	for mode in $(HANDOFF_MODES); do for corner in $(TEST_TOP_CORNERS); do for view in netlist model; do \
		$(HANDOFF_RUN) RUN_SCRIPT=$(ROOT)/flow/test_top.tcl RUN_LOG_NAME_STEM=6_test_top_$${mode}_$${corner}_$$view \
			HIF_HANDOFF_MODE=$$mode HIF_TOP_VIEW=$$view HIF_TOP_MODELS=$(HANDOFF) \
			HIF_TOP_LATENCY=$(HANDOFF)/hif_port_latency.txt CORNERS=$$corner > /dev/null \
			|| { tail -20 $(LOGS)/6_test_top_$${mode}_$${corner}_$$view.log; exit 1; }; \
	done; done; done
	$(PYTHON) $(ROOT)/scripts/check_handoff.py top --folder $(HANDOFF_WORK) --modes $(HANDOFF_MODES) \
		--corners $(TEST_TOP_CORNERS) --tolerance $(TEST_TOP_TOLERANCE)

# The abstract, models and constraints are committed, and sign-off checks them against a rebuild.
update-handoff:
	mkdir -p $(COMMITTED_VIEWS)
	cp $(HANDOFF)/hif.lef $(HANDOFF)/hif_*_*.sdc $(HANDOFF)/hif_*_*.lib $(COMMITTED_VIEWS)/

clean-run:
	rm -rf $(WORK)

# FUNCTION-MASK ECO (release 1.1)
# flow/eco_function_mask.tcl edits release 1.0's final database of the main run, and the flow's
# final report and GDS merge finish it in a run of its own. The run is made again when the start
# layout, the script or a hook that it reads changes in content.
ECO_WORK    = $(ROOT)/build/flow/eco
ECO_RESULTS = $(ECO_WORK)/results/asap7/hif/base
ECO_REPORTS = $(ECO_WORK)/reports/asap7/hif/base
ECO_LOGS    = $(ECO_WORK)/logs/asap7/hif/base
ECO_LAYOUT ?= $(ROOT)/build/eco/final
ECO_SPEF_DIR ?= $(ROOT)/build/signoff/hif/parasitics
ECO_INPUTS  = $(RESULTS)/6_final.def $(RESULTS)/6_final.sdc $(ROOT)/flow/eco_function_mask.tcl \
	$(ECO_SPEF_DIR)/SS.spef $(ECO_SPEF_DIR)/FF.spef \
	$(ROOT)/flow/grt_layers.tcl $(ROOT)/flow/final_rc.tcl $(ROOT)/flow/config.mk
ECO_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(ECO_WORK) \
	OPENROAD_EXE=$(LAYPNR) \
	HIF_NETLIST=$(ROOT)/build/eco/synth/hif_synth.v HIF_SDC=$(SDC) HIF_VIEWS=$(VIEWS) HIF_OUTLINE=$(OUTLINE_MK) \
	-o $(ECO_RESULTS)/1_2_yosys.v -o $(ECO_RESULTS)/1_2_yosys.sdc

.PHONY: eco-layout

eco-layout:
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) $(ECO_LAYOUT)
	stamp=$$(cat $(ECO_INPUTS) | md5sum | cut -c1-32); \
	if [ -f $(ECO_RESULTS)/6_final.gds ] && [ "$$(cat $(ECO_RESULTS)/eco_inputs.md5 2>/dev/null)" = "$$stamp" ]; then \
		echo "the ECO layout is current"; \
	else \
		rm -f $(ECO_RESULTS)/* $(ECO_REPORTS)/*; \
		cp $(ROOT)/build/eco/synth/hif_synth.v $(ECO_RESULTS)/1_2_yosys.v; \
		cp $(SDC) $(ECO_RESULTS)/1_2_yosys.sdc; \
		cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc; \
		$(ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_function_mask.tcl RUN_LOG_NAME_STEM=5_4_eco \
			HIF_ECO_START=$(RESULTS)/6_final.odb HIF_ECO_SDC=$(RESULTS)/6_final.sdc \
			HIF_ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
			HIF_ECO_REPORT=$(ECO_REPORTS)/eco_function_mask.rpt > /dev/null \
			|| { tail -30 $(ECO_LOGS)/5_4_eco.log; exit 1; }; \
		$(ECO_ORFS) do-6_final.sdc do-6_report do-gds > $(ECO_LOGS)/6_eco_finish.log 2>&1 \
			|| { tail -30 $(ECO_LOGS)/6_eco_finish.log; exit 1; }; \
		echo $$stamp > $(ECO_RESULTS)/eco_inputs.md5; \
	fi
	cp $(ECO_RESULTS)/6_final.def $(ECO_LAYOUT)/hif_fmask_final.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_LAYOUT)/hif_fmask_final.gds
	cat $(ECO_REPORTS)/eco_function_mask.rpt | grep -v '^rerouted '

# SPARE CELLS (hif_spares)
# flow/eco_spares.tcl adds the spare clusters to release 1.1's final database in a run folder of
# its own, which the flow's final report and GDS merge then finish. The run is made again when
# the start layout, the script or a hook that it reads changes in content.
SPARES_WORK    = $(ROOT)/build/flow/spares
SPARES_RESULTS = $(SPARES_WORK)/results/asap7/hif/base
SPARES_REPORTS = $(SPARES_WORK)/reports/asap7/hif/base
SPARES_LOGS    = $(SPARES_WORK)/logs/asap7/hif/base
SPARES_LAYOUT ?= $(ROOT)/build/spares/final
SPARES_SPEF_DIR ?= $(ROOT)/build/signoff/hif_fmask/parasitics
SPARES_INPUTS  = $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.sdc $(ROOT)/flow/eco_spares.tcl $(ROOT)/flow/eco_common.tcl \
	$(SPARES_SPEF_DIR)/SS.spef $(SPARES_SPEF_DIR)/FF.spef \
	$(ROOT)/flow/grt_layers.tcl $(ROOT)/flow/final_rc.tcl $(ROOT)/flow/config.mk
SPARES_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(SPARES_WORK) \
	OPENROAD_EXE=$(LAYPNR) \
	HIF_NETLIST=$(ROOT)/build/eco/synth/hif_synth.v HIF_SDC=$(SDC) HIF_VIEWS=$(VIEWS) HIF_OUTLINE=$(OUTLINE_MK) \
	-o $(SPARES_RESULTS)/1_2_yosys.v -o $(SPARES_RESULTS)/1_2_yosys.sdc

.PHONY: spares-layout

spares-layout:
	mkdir -p $(SPARES_RESULTS) $(SPARES_REPORTS) $(SPARES_LOGS) $(SPARES_LAYOUT)
	stamp=$$(cat $(SPARES_INPUTS) | md5sum | cut -c1-32); \
	if [ -f $(SPARES_RESULTS)/6_final.gds ] && [ "$$(cat $(SPARES_RESULTS)/eco_inputs.md5 2>/dev/null)" = "$$stamp" ]; then \
		echo "the spare-cell layout is current"; \
	else \
		rm -f $(SPARES_RESULTS)/* $(SPARES_REPORTS)/*; \
		cp $(ROOT)/build/eco/synth/hif_synth.v $(SPARES_RESULTS)/1_2_yosys.v; \
		cp $(SDC) $(SPARES_RESULTS)/1_2_yosys.sdc; \
		cp $(RESULTS)/5_route.sdc $(SPARES_RESULTS)/5_route.sdc; \
		$(SPARES_ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_spares.tcl RUN_LOG_NAME_STEM=5_4_eco \
			HIF_ECO_START=$(ECO_RESULTS)/6_final.odb HIF_ECO_SDC=$(ECO_RESULTS)/6_final.sdc \
			HIF_ECO_SPEF_DIR=$(SPARES_SPEF_DIR) \
			HIF_ECO_REPORT=$(SPARES_REPORTS)/eco_spares.rpt > /dev/null \
			|| { tail -30 $(SPARES_LOGS)/5_4_eco.log; exit 1; }; \
		$(SPARES_ORFS) do-6_final.sdc do-6_report do-gds > $(SPARES_LOGS)/6_eco_finish.log 2>&1 \
			|| { tail -30 $(SPARES_LOGS)/6_eco_finish.log; exit 1; }; \
		echo $$stamp > $(SPARES_RESULTS)/eco_inputs.md5; \
	fi
	cp $(SPARES_RESULTS)/6_final.def $(SPARES_LAYOUT)/hif_spares_final.def
	cp $(SPARES_RESULTS)/6_final.gds $(SPARES_LAYOUT)/hif_spares_final.gds
	grep -v '^rerouted \|^cell ' $(SPARES_REPORTS)/eco_spares.rpt

# SENSOR ALARM ENABLE (hif_alarm_enable)
# The metal-only change on hif_spares' final database: flow/eco_alarm_enable.tcl rewires spares
# and writes the rewired DEF, flow/eco_held_route.tcl routes only the changed nets in a scratch
# database with every other wire held, scripts/splice_routes.py puts those wires into the rewired
# DEF, and flow/eco_read_def.tcl reads it back for the flow's final report and GDS merge.
ALARM_WORK    = $(ROOT)/build/flow/alarm
ALARM_RESULTS = $(ALARM_WORK)/results/asap7/hif/base
ALARM_REPORTS = $(ALARM_WORK)/reports/asap7/hif/base
ALARM_LOGS    = $(ALARM_WORK)/logs/asap7/hif/base
ALARM_LAYOUT ?= $(ROOT)/build/alarm/final
ALARM_NETLIST ?= $(ROOT)/build/alarm/synth/hif_synth.v
ALARM_INPUTS  = $(SPARES_RESULTS)/6_final.def $(SPARES_RESULTS)/6_final.sdc $(ROOT)/flow/eco_alarm_enable.tcl \
	$(ROOT)/flow/eco_held_route.tcl $(ROOT)/flow/eco_read_def.tcl $(ROOT)/flow/eco_common.tcl $(ROOT)/scripts/splice_routes.py \
	$(ROOT)/flow/grt_layers.tcl $(ROOT)/flow/final_rc.tcl $(ROOT)/flow/config.mk
ALARM_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(ALARM_WORK) \
	OPENROAD_EXE=$(LAYPNR) \
	HIF_NETLIST=$(ALARM_NETLIST) HIF_SDC=$(SDC) HIF_VIEWS=$(VIEWS) HIF_OUTLINE=$(OUTLINE_MK) \
	-o $(ALARM_RESULTS)/1_2_yosys.v -o $(ALARM_RESULTS)/1_2_yosys.sdc

.PHONY: alarm-layout

alarm-layout:
	mkdir -p $(ALARM_RESULTS) $(ALARM_REPORTS) $(ALARM_LOGS) $(ALARM_LAYOUT)
	stamp=$$(cat $(ALARM_INPUTS) | md5sum | cut -c1-32); \
	if [ -f $(ALARM_RESULTS)/6_final.gds ] && [ "$$(cat $(ALARM_RESULTS)/eco_inputs.md5 2>/dev/null)" = "$$stamp" ]; then \
		echo "the alarm-enable layout is current"; \
	else \
		rm -f $(ALARM_RESULTS)/* $(ALARM_REPORTS)/*; \
		cp $(ALARM_NETLIST) $(ALARM_RESULTS)/1_2_yosys.v; \
		cp $(SDC) $(ALARM_RESULTS)/1_2_yosys.sdc; \
		cp $(RESULTS)/5_route.sdc $(ALARM_RESULTS)/5_route.sdc; \
		$(ALARM_ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_alarm_enable.tcl RUN_LOG_NAME_STEM=5_5_rewire \
			HIF_ECO_NETS=$(ALARM_RESULTS)/5_5_nets.txt HIF_ECO_REPORT=$(ALARM_REPORTS)/eco_alarm_enable.rpt \
			HIF_ECO_START=$(SPARES_RESULTS)/6_final.odb HIF_ECO_DEF=$(ALARM_RESULTS)/5_5_rewired.def > /dev/null \
			|| { tail -30 $(ALARM_LOGS)/5_5_rewire.log; exit 1; }; \
		$(MAKE) --no-print-directory held-route HELD_WORK=$(ALARM_WORK) HELD_NETLIST=$(ALARM_NETLIST) \
			HELD_SDC=$(SPARES_RESULTS)/6_final.sdc || exit 1; \
		echo $$stamp > $(ALARM_RESULTS)/eco_inputs.md5; \
	fi
	cp $(ALARM_RESULTS)/6_final.def $(ALARM_LAYOUT)/hif_alarm_enable_final.def
	cp $(ALARM_RESULTS)/6_final.gds $(ALARM_LAYOUT)/hif_alarm_enable_final.gds
	grep -v "^routed " $(ALARM_REPORTS)/eco_alarm_enable.rpt

# THRESHOLD RECOVERY (hif_power)
# flow/eco_power.tcl raises cell thresholds on release 1.2's final database in a run folder of
# its own, timed with release 1.2's sign-off parasitics and with the flow's own extraction that the
# hand-off views are written from, and the flow's final report and GDS merge finish it. The run loads RVT as well, so that the merge takes the RVT layouts. It is made again
# when the start layout, the script, the constraints or a setting that it reads changes in content.
# The release 2.0 grade runs the same stage on its own routed database, with the variables below
# set from its make target.
POWER_WORK    ?= $(ROOT)/build/flow/power
POWER_RESULTS = $(POWER_WORK)/results/asap7/hif/base
POWER_REPORTS = $(POWER_WORK)/reports/asap7/hif/base
POWER_LOGS    = $(POWER_WORK)/logs/asap7/hif/base
POWER_LAYOUT ?= $(ROOT)/build/power/final
POWER_LAYOUT_NAME ?= hif_power_final
POWER_START_RESULTS ?= $(ALARM_RESULTS)
POWER_NETLIST ?= $(ALARM_NETLIST)
POWER_ROUTE_SDC ?= $(RESULTS)/5_route.sdc
POWER_VT      = LVT SLVT RVT
POWER_SPEF_DIR ?= $(ROOT)/build/signoff/hif_alarm_enable/parasitics
POWER_SETUP_FLOOR ?= 22
POWER_HOLD_FLOOR  ?= 6.9
POWER_THRESHOLDS  ?= 400 200 120 80 60 45 35 28 24
POWER_INPUTS  = $(POWER_START_RESULTS)/6_final.def $(POWER_START_RESULTS)/6_final.sdc $(POWER_START_RESULTS)/6_final.spef \
	$(ROOT)/flow/eco_power.tcl $(SDC) \
	$(POWER_SPEF_DIR)/SS.spef $(POWER_SPEF_DIR)/FF.spef \
	$(ROOT)/flow/final_rc.tcl $(ROOT)/flow/config.mk
POWER_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(POWER_WORK) \
	OPENROAD_EXE=$(LAYPNR) \
	HIF_NETLIST=$(POWER_NETLIST) HIF_SDC=$(SDC) HIF_VIEWS=$(VIEWS) HIF_OUTLINE=$(OUTLINE_MK) \
	ASAP7_USE_VT='$(POWER_VT)' \
	-o $(POWER_RESULTS)/1_2_yosys.v -o $(POWER_RESULTS)/1_2_yosys.sdc

.PHONY: power-layout

power-layout:
	mkdir -p $(POWER_RESULTS) $(POWER_REPORTS) $(POWER_LOGS) $(POWER_LAYOUT)
	stamp=$$(echo "$(POWER_SETUP_FLOOR) $(POWER_HOLD_FLOOR) $(POWER_THRESHOLDS)" | cat - $(POWER_INPUTS) | md5sum | cut -c1-32); \
	if [ -f $(POWER_RESULTS)/6_final.gds ] && [ "$$(cat $(POWER_RESULTS)/eco_inputs.md5 2>/dev/null)" = "$$stamp" ]; then \
		echo "the threshold recovery layout is current"; \
	else \
		rm -f $(POWER_RESULTS)/* $(POWER_REPORTS)/*; \
		cp $(POWER_NETLIST) $(POWER_RESULTS)/1_2_yosys.v; \
		cp $(SDC) $(POWER_RESULTS)/1_2_yosys.sdc; \
		cp $(POWER_ROUTE_SDC) $(POWER_RESULTS)/5_route.sdc; \
		$(POWER_ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_power.tcl RUN_LOG_NAME_STEM=5_4_eco \
			HIF_ECO_START=$(POWER_START_RESULTS)/6_final.odb HIF_ECO_SDC=$(POWER_START_RESULTS)/6_final.sdc \
			HIF_ECO_SPEF_DIR=$(POWER_SPEF_DIR) HIF_ECO_VIEWS_SPEF=$(POWER_START_RESULTS)/6_final.spef \
			HIF_ECO_REPORT=$(POWER_REPORTS)/eco_power.rpt \
			HIF_POWER_SETUP_FLOOR='$(POWER_SETUP_FLOOR)' HIF_POWER_HOLD_FLOOR='$(POWER_HOLD_FLOOR)' \
			HIF_POWER_THRESHOLDS='$(POWER_THRESHOLDS)' > /dev/null \
			|| { tail -30 $(POWER_LOGS)/5_4_eco.log; exit 1; }; \
		$(POWER_ORFS) do-6_final.sdc do-6_report do-gds > $(POWER_LOGS)/6_eco_finish.log 2>&1 \
			|| { tail -30 $(POWER_LOGS)/6_eco_finish.log; exit 1; }; \
		echo $$stamp > $(POWER_RESULTS)/eco_inputs.md5; \
	fi
	cp $(POWER_RESULTS)/6_final.def $(POWER_LAYOUT)/$(POWER_LAYOUT_NAME).def
	cp $(POWER_RESULTS)/6_final.gds $(POWER_LAYOUT)/$(POWER_LAYOUT_NAME).gds
	grep -v '^swapped ' $(POWER_REPORTS)/eco_power.rpt

# LEAKAGE
# The final layout's power report at each corner, for the leakage figures of the ECO records
leakage-report: $(SYNTH_RESULTS)
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/leakage_report.tcl RUN_LOG_NAME_STEM=6_leakage > /dev/null \
		|| { tail -20 $(LOGS)/6_leakage.log; exit 1; }
	grep -E '^(Corner|Group|Sequential|Combinational|Clock|Macro|Total)' $(LOGS)/6_leakage.log

# HELD-WIRE ROUTING
# The ECO levels' last steps: the nets that the ECO script listed are routed in a scratch database
# with every other wire held (flow/eco_held_route.tcl), their wires are spliced into the script's
# DEF (scripts/splice_routes.py), and the result is read back (flow/eco_read_def.tcl) for the
# flow's final report and GDS merge.
HELD_RESULTS = $(HELD_WORK)/results/asap7/hif/base
HELD_REPORTS = $(HELD_WORK)/reports/asap7/hif/base
HELD_LOGS    = $(HELD_WORK)/logs/asap7/hif/base
HELD_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(HELD_WORK) \
	OPENROAD_EXE=$(LAYPNR) \
	HIF_NETLIST=$(HELD_NETLIST) HIF_SDC=$(SDC) HIF_VIEWS=$(VIEWS) HIF_OUTLINE=$(OUTLINE_MK) \
	-o $(HELD_RESULTS)/1_2_yosys.v -o $(HELD_RESULTS)/1_2_yosys.sdc

.PHONY: held-route

held-route:
	$(HELD_ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_held_route.tcl RUN_LOG_NAME_STEM=5_6_held_route \
		HIF_ECO_NETS=$(HELD_RESULTS)/5_5_nets.txt HIF_ECO_DEF=$(HELD_RESULTS)/5_5_rewired.def \
		HIF_ECO_ROUTED_DEF=$(HELD_RESULTS)/5_6_routed.def \
		HIF_ECO_REPORT=$(HELD_REPORTS)/5_6_held_route.rpt > /dev/null \
		|| { tail -30 $(HELD_LOGS)/5_6_held_route.log; exit 1; }
	$(PYTHON) $(ROOT)/scripts/splice_routes.py --rewired $(HELD_RESULTS)/5_5_rewired.def \
		--routed $(HELD_RESULTS)/5_6_routed.def --nets $(HELD_RESULTS)/5_5_nets.txt \
		--out $(HELD_RESULTS)/5_7_spliced.def
	$(HELD_ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_read_def.tcl RUN_LOG_NAME_STEM=5_8_read_def \
		HIF_ECO_DEF=$(HELD_RESULTS)/5_7_spliced.def HIF_ECO_SDC=$(HELD_SDC) > /dev/null \
		|| { tail -30 $(HELD_LOGS)/5_8_read_def.log; exit 1; }
	$(HELD_ORFS) do-6_final.sdc do-6_report do-gds > $(HELD_LOGS)/6_eco_finish.log 2>&1 \
		|| { tail -30 $(HELD_LOGS)/6_eco_finish.log; exit 1; }

# HOLD CELLS ON THE FINAL LAYOUT
# What the cells of hold repair serve and why, by class of pin, with a sample timed in each
# sign-off mode and corner. The last session writes the report.
HOLD_MODES   ?= func shift
HOLD_CORNERS ?= slow fast

.PHONY: hold-report

hold-report: $(SYNTH_RESULTS)
	rm -f $(REPORTS)/hold_buffers*
	for mode in $(HOLD_MODES); do for corner in $(HOLD_CORNERS); do \
		$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/hold_report.tcl RUN_LOG_NAME_STEM=6_hold_$${mode}_$${corner} \
			CORNERS=$$corner HIF_HOLD_MODE=$$mode HIF_HOLD_MODES='$(HOLD_MODES)' HIF_HOLD_CORNERS='$(HOLD_CORNERS)' > /dev/null \
			|| { tail -20 $(LOGS)/6_hold_$${mode}_$${corner}.log; exit 1; }; \
	done; done
	sed -n '/^SUMMARY/,$$p' $(REPORTS)/hold_buffers.rpt

# SYNCHRONIZER RESOLUTION TIME
# Setup slack from each synchronizer's first stage at every corner, for the MTBF estimate.
SYNC_CORNERS ?= slow typical fast

.PHONY: synchronizer-slack

synchronizer-slack: $(SYNTH_RESULTS)
	echo "synchronizer,first_cell,clock,corner,period_ps,slack_ps" > $(REPORTS)/synchronizer_slack.csv
	for corner in $(SYNC_CORNERS); do \
		$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/synchronizer_slack.tcl RUN_LOG_NAME_STEM=6_sync_slack_$$corner \
			CORNERS=$$corner HIF_SYNC_SLACK=$(REPORTS)/synchronizer_slack.csv > /dev/null \
			|| { tail -20 $(LOGS)/6_sync_slack_$$corner.log; exit 1; }; \
	done
	cat $(REPORTS)/synchronizer_slack.csv
