# STATUS CLEAR AND CLASS WEIGHTS (releases 1.4, 2.1 and 3.1)
# Both mends are patches on release 1.2's sources, and every product applies them after its own
# patches. The testbench patch holds the tests of both faults and the eight-class directed cases.
MEND_PATCHES := eco/status_clear_rtl.patch eco/weights_rtl.patch eco/mend_tb.patch

# RELEASE 1.4 (hif_power): four classes at 1.0 GHz, a new base layout on release 1.0's outline
# and pins. hif4-sources brings build/hif4/src up to release 1.2's sources with the mends.
HIF4_BUILD   ?= $(BUILD)/hif4
HIF4_SRC     := $(HIF4_BUILD)/src
HIF4_PATCHES := $(ALARM_PATCHES) $(MEND_PATCHES)

.PHONY: hif4-sources

hif4-sources:
	$(call patched-sources,$(HIF4_BUILD),$(HIF4_PATCHES))
