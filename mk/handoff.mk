HANDOFF_DIR := build/handoff
HANDOFF_MODES := func shift

.PHONY: handoff

# the views follow the routed block here, so that a clean checkout builds the flow first; views and
# views-check alone never start it
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
$(VIEW_SPEFS): $(BLOCK_DIR)/final.odb
endif

# the macro as chip integration takes it: layout, abstract, the checked models, the routed netlist,
# parasitics at each corner, each mode's constraints written out in full, and the pin order
handoff: views-check $(BLOCK_DIR)/final.gds $(BLOCK_VIEWS) $(BLOCK_LEF) $(VIEW_SPEFS) \
  scripts/handoff_sdc.tcl scripts/pin_table.py
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/reports
	cp $(BLOCK_DIR)/final.gds $(HANDOFF_DIR)/slc.gds
	cp $(BLOCK_LEF) $(HANDOFF_DIR)/slc.lef
	cp $(BLOCK_DIR)/final.v $(HANDOFF_DIR)/slc.v
	for corner in $(VIEW_CORNERS); do \
	  cp $(BLOCK_DIR)/slc_$$corner.lib $(VIEW_DIR)/slc_$$corner.spef $(HANDOFF_DIR)/; \
	  cp $(VIEW_DIR)/$$corner/check/compare.txt $(HANDOFF_DIR)/reports/views_$$corner.txt; \
	done
	for mode in $(HANDOFF_MODES); do \
	  rm -f $(HANDOFF_DIR)/reports/sdc_$$mode.status; \
	  ( status=0; \
	    for side in source written; do \
	      HANDOFF_MODE=$$mode HANDOFF_SIDE=$$side HANDOFF_DIR=$(HANDOFF_DIR) BUILD_DIR=$(BLOCK_DIR) \
	        HANDOFF_PARASITICS=$(VIEW_DIR) $(VIEW_RUN) scripts/handoff_sdc.tcl \
	        > $(HANDOFF_DIR)/reports/sdc_$${mode}_$$side.log 2>&1 || { status=1; break; }; \
	    done; \
	    echo $$status > $(HANDOFF_DIR)/reports/sdc_$$mode.status ) & \
	done; \
	wait; \
	failed=0; \
	for mode in $(HANDOFF_MODES); do \
	  grep -h -A10 '^handoff:' $(HANDOFF_DIR)/reports/sdc_$${mode}_*.log || true; \
	  test "$$(cat $(HANDOFF_DIR)/reports/sdc_$$mode.status 2>/dev/null)" = 0 || failed=1; \
	done; \
	test $$failed -eq 0
	$(PYTHON) scripts/pin_table.py --out $(HANDOFF_DIR)/slc_pins.csv $(BLOCK_DIR)/final.def
	{ \
	  echo "commit $$(git rev-parse --short HEAD)$$(git status --porcelain --untracked-files=no | grep -q . && echo ', with changes')"; \
	  echo "layout $$(date -u -r $(BLOCK_DIR)/final.odb '+%Y-%m-%d %H:%M') UTC"; \
	  cd $(HANDOFF_DIR) && sha256sum slc.gds slc.lef slc.v slc_*.lib slc_*.spef slc_*.sdc slc_pins.csv; \
	} > $(HANDOFF_DIR)/MANIFEST
	cat $(HANDOFF_DIR)/MANIFEST
