# PICTURES
# Standard cells by threshold flavour on release 1.3's final layout, to show where the Vt swap
# moved cells to RVT and LVT.
POWER_FLOW_DIR  := $(BUILD)/flow/power
POWER_CELL_LEFS := $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

.PHONY: power-picture

power-picture:
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -nc -rx -r scripts/flavour_picture.py \
		-rd def_file=$(POWER_FLOW_DIR)/results/asap7/hif/base/6_final.def \
		-rd lef_files="$(ECO_MACRO_LEFS)" -rd cell_lef_files="$(POWER_CELL_LEFS)" \
		-rd title="Release 1.3 Vt swap: standard cells by threshold flavour" \
		-rd image_file=$(POWER_FLOW_DIR)/reports/asap7/hif/base/6_flavours.png
