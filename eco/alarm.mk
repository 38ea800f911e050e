# SENSOR ALARM ENABLE (release 1.2)
# The change is kept as patches on top of release 1.1's. alarm-sources applies release 1.1's
# patches and then these, with no fuzz, to a fresh copy of rtl/, tb/ and model/, and brings
# build/alarm/src up to that copy by content. A patch that no longer applies stops the build.
ALARM_BUILD   ?= $(BUILD)/alarm
ALARM_SRC     := $(ALARM_BUILD)/src
ALARM_PATCHES := $(ECO_PATCHES) eco/alarm_enable_rtl.patch eco/alarm_enable_model.patch eco/alarm_enable_tb.patch

.PHONY: alarm-sources

alarm-sources:
	$(call patched-sources,$(ALARM_BUILD),$(ALARM_PATCHES))

# PICTURES
# The spare clusters over the floorplan, and the spares that release 1.2 uses with the wires that
# it routes, from each run's DEF and report.
SPARES_FLOW_DIR := $(BUILD)/flow/spares
ALARM_FLOW_DIR  := $(BUILD)/flow/alarm

.PHONY: spares-picture alarm-picture

spares-picture:
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -nc -rx -r scripts/eco_picture.py -rd groups=spares \
		-rd def_file=$(SPARES_FLOW_DIR)/results/asap7/hif/base/6_final.def \
		-rd report_file=$(SPARES_FLOW_DIR)/reports/asap7/hif/base/eco_spares.rpt \
		-rd lef_files="$(ECO_MACRO_LEFS)" -rd image_file=$(SPARES_FLOW_DIR)/reports/asap7/hif/base/6_spares.png

alarm-picture:
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -nc -rx -r scripts/eco_picture.py -rd groups=alarm_enable \
		-rd def_file=$(ALARM_FLOW_DIR)/results/asap7/hif/base/6_final.def \
		-rd report_file=$(ALARM_FLOW_DIR)/reports/asap7/hif/base/eco_alarm_enable.rpt \
		-rd lef_files="$(ECO_MACRO_LEFS)" -rd image_file=$(ALARM_FLOW_DIR)/reports/asap7/hif/base/6_alarm_enable.png
