# FUNCTION-MASK ECO (release 1.1)
# The change is kept as patches against the release 1.0 sources. eco-sources applies them, with no
# fuzz, to a fresh copy of rtl/, tb/ and model/ and then brings build/eco/src up to that copy by
# content, so a file keeps its date (and its results) while its content stays the same. A patch
# that no longer applies stops the build.
ECO_BUILD   ?= $(BUILD)/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := eco/function_mask_rtl.patch eco/function_mask_model.patch eco/function_mask_tb.patch

# $(call apply-patches,FOLDER,PATCHES): each patch in turn with no fuzz, and no rejects left
define apply-patches
for p in $(2); do \
	echo "applying $$p"; \
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(1) < $$p \
		|| { echo "$$p does not apply"; exit 1; }; \
done
if find $(1) -name '*.rej' -o -name '*.orig' | grep -q .; then \
	echo "a patch left rejects"; exit 1; fi
endef

# $(call patched-sources,BUILD,PATCHES): a fresh copy of rtl/, tb/ and model/ with PATCHES applied,
# and BUILD/src brought up to it by content
define patched-sources
rm -rf $(1)/src.new
mkdir -p $(1)/src.new
cp -r rtl tb model $(1)/src.new/
$(call apply-patches,$(1)/src.new,$(2))
mkdir -p $(1)/src
rsync -rc --delete $(1)/src.new/ $(1)/src/
rm -rf $(1)/src.new
endef

.PHONY: eco-sources

eco-sources:
	$(call patched-sources,$(ECO_BUILD),$(ECO_PATCHES))

# RELEASE 1.1 MESSAGES MODEL
# The patched model is built once eco-sources has brought its copy up to date.
ECO_MODEL_BUILD := $(ECO_BUILD)/model

.PHONY: model-fmask

model: model-fmask

$(ECO_MODEL_BUILD)/messages.c: $(ECO_SRC)/model/messages.m
	@command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	mkdir -p $(ECO_MODEL_BUILD)
	$(RUMUR) --deadlock-detection stuck --output $@ $<

$(ECO_MODEL_BUILD)/messages: $(ECO_MODEL_BUILD)/messages.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

model-fmask: eco-sources
	$(MAKE) --no-print-directory $(ECO_MODEL_BUILD)/messages
	@echo "model messages, release 1.1"
	@$(ECO_MODEL_BUILD)/messages > $(ECO_MODEL_BUILD)/messages.log 2>&1; status=$$?; \
	  grep -v '^	 ' $(ECO_MODEL_BUILD)/messages.log | tail -n 8; exit $$status

# ECO PICTURE
# The ECO's cells by group over the rerouted nets' wires, from the ECO run's DEF and report.
ECO_REPORTS_DIR := $(BUILD)/flow/eco/reports/asap7/hif/base
ECO_MACRO_LEFS  := $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) \
	views/hif_sensor.lef

.PHONY: eco-picture

eco-picture:
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -nc -rx -r scripts/eco_picture.py \
		-rd def_file=$(BUILD)/flow/eco/results/asap7/hif/base/6_final.def \
		-rd report_file=$(ECO_REPORTS_DIR)/eco_function_mask.rpt \
		-rd lef_files="$(ECO_MACRO_LEFS)" -rd image_file=$(ECO_REPORTS_DIR)/6_eco.png
