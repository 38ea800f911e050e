# STATUS CLEAR, CLASS WEIGHTS AND FULL RATE
# The mends are patches on release 1.2's sources, and every product applies them after its own
# patches. The rate mend keeps one beat per cycle at small weights and after a controller pause.
# The first testbench patch holds the tests of the STATUS clear and the weights and the
# eight-class directed cases, the second those of the rate mend.
MEND_PATCHES := eco/status_clear_rtl.patch eco/weights_rtl.patch eco/rate_rtl.patch eco/mend_tb.patch \
	eco/rate_tb.patch

# RELEASE 1.5 (hif_power): four classes at 1.0 GHz, a new base layout on release 1.0's outline
# and pins. hif4-sources brings build/hif4/src up to release 1.2's sources with the mends.
HIF4_BUILD   ?= $(BUILD)/hif4
HIF4_SRC     := $(HIF4_BUILD)/src
HIF4_PATCHES := $(ALARM_PATCHES) $(MEND_PATCHES)

.PHONY: hif4-sources

hif4-sources:
	$(call patched-sources,$(HIF4_BUILD),$(HIF4_PATCHES))
