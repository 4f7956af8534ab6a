# release 1.3: the second ECO, a functional change on release 1.2's routed database. Its RTL is
# release 1.2's list with eco/eco2_rtl.patch applied in a copy; release 1.2's files stay as they are
ECO2_DIR := build/eco2
ECO2_RTL_LIST := $(ECO2_DIR)/rtl/slc_eco2.f
ECO2_RTL_PATCH := eco/eco2_rtl.patch
ECO2_SYNTH_DIR := build/synth_eco2
ECO2_LAYOUT_DIR := build/slc_eco2

.PHONY: eco2-rtl eco2-synth eco2-diff

eco2-rtl: $(ECO2_RTL_LIST)

$(ECO2_RTL_LIST): $(call hashed,$(ECO2_RTL_PATCH) $(LP_RTL_LIST) $(shell cat $(LP_RTL_LIST)))
	rm -rf $(ECO2_DIR)/rtl
	mkdir -p $(ECO2_DIR)
	cp --parents $$(cat $(LP_RTL_LIST)) $(ECO2_DIR)
	patch -p1 -s -d $(ECO2_DIR) --no-backup-if-mismatch < $(ECO2_RTL_PATCH)
	sed 's|^|$(ECO2_DIR)/|' $(LP_RTL_LIST) > $@.part
	mv $@.part $@

# the patched RTL through release 1.2's synthesis script and settings
eco2-synth: $(ECO2_RTL_LIST)
	$(MAKE) synth RTL_LIST=$(ECO2_RTL_LIST) SYNTH_DIR=$(ECO2_SYNTH_DIR)
