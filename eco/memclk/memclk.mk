# Release 1.1: memory clock gates by a functional ECO on the ECO's layout,
# included by the Makefile

MEMCLK_DIR := $(BUILD_DIR)/memclk
MEMCLK_RTL_DIR := $(MEMCLK_DIR)/rtl
MEMCLK_STAMP_DIR := $(MEMCLK_DIR)/stamps
MEMCLK_RTL_FILES := $(addprefix $(MEMCLK_RTL_DIR)/,$(notdir $(wildcard rtl/*.sv)))

.PHONY: memclk-rtl
memclk-rtl: $(MEMCLK_RTL_FILES)

# RTL of release 1.1
# The release 1.0 RTL with the patch applied, in a copy of its own.
$(MEMCLK_STAMP_DIR)/rtl.sha: $(wildcard rtl/*.sv) eco/memclk/rtl.patch FORCE
	$(stamp)
$(MEMCLK_RTL_FILES) &: $(MEMCLK_STAMP_DIR)/rtl.sha
	rm -rf $(MEMCLK_DIR)/rtl_patched
	mkdir -p $(MEMCLK_DIR)/rtl_patched
	cp -r rtl $(MEMCLK_DIR)/rtl_patched/
	patch -s -d $(MEMCLK_DIR)/rtl_patched -p1 < eco/memclk/rtl.patch
	rm -rf $(MEMCLK_RTL_DIR)
	mv $(MEMCLK_DIR)/rtl_patched/rtl $(MEMCLK_RTL_DIR)
	rmdir $(MEMCLK_DIR)/rtl_patched
