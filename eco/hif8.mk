# RELEASE 3.2 (hif8): THE EIGHT-CLASS DERIVATIVE
# The mended RTL (release 1.2's, with the function mask, the alarm enable and the mends) at
# NUM_CLASSES = 8, laid out anew in an outline of its own. Its sources are release 1.2's (release
# 1.1's and 1.2's patches on rtl/, tb/ and model/) with the derivative's patches applied after
# them, the first of which sets the class count at the top, so that rtl/ and every earlier
# release stay as released. hif8-sources brings build/hif8/src up to that copy by content.
HIF8_BUILD   ?= $(BUILD)/hif8
HIF8_SRC     := $(HIF8_BUILD)/src
HIF8_RTL_PATCHES := eco/hif8_rtl.patch
HIF8_PATCHES := $(ALARM_PATCHES) $(HIF8_RTL_PATCHES) $(MEND_PATCHES)

.PHONY: hif8-sources

hif8-sources:
	$(call patched-sources,$(HIF8_BUILD),$(HIF8_PATCHES))
