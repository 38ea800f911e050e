# RELEASE 2.2 (hif_fast): THE 1.2 GHZ GRADE
# A new base layout of the mended four-class RTL at 833 ps. Its sources are release 1.2's (release
# 1.1's and 1.2's patches on rtl/, tb/ and model/) with the mends applied after them, so that rtl/
# and every earlier release stay as released. fast-sources brings build/fast/src up to that copy
# by content, and the grade's design file runs its testbench at 833 ps.
FAST_BUILD   ?= $(BUILD)/fast
FAST_SRC     := $(FAST_BUILD)/src
FAST_RTL_PATCHES := $(MEND_PATCHES)
FAST_PATCHES := $(ALARM_PATCHES) $(FAST_RTL_PATCHES)

.PHONY: fast-sources

fast-sources:
	$(call patched-sources,$(FAST_BUILD),$(FAST_PATCHES))
