# release 1.1: the first metal-only ECO, a script on release 1.0's routed database, which the frozen
# flow still builds; its layout files stand beside the final ones
ECO := eco1
ECO_DB := $(FLOW_DIR)/$(ECO).odb
ECO_GDS := $(FLOW_DIR)/$(ECO).gds
ECO_MAP := $(PLATFORM_DIR)/sg13g2.map

.PHONY: eco1 eco1-gds eco1-route-check eco1-notch-check

eco1: $(ECO_DB)
eco1-gds: $(ECO_GDS)

$(ECO_DB): $(call hashed,eco/eco1.tcl $(STAGE_SETTINGS) flow/clocks.tcl $(SDC_FILES)) $(FLOW_DIR)/final.odb
	$(RUN_STAGE) eco/eco1.tcl > $(FLOW_DIR)/9_$(ECO).log 2>&1
	grep '^eco:' $(FLOW_DIR)/9_$(ECO).log

$(ECO_GDS): $(call hashed,flow/gds.py) $(ECO_DB)
	$(PYTHON_EXE) flow/gds.py --def $(FLOW_DIR)/$(ECO).def --top slc --tech $(PLATFORM_DIR)/sg13g2.lyt \
	  --map $(ECO_MAP) $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_LAYOUTS)) \
	  --out $@ > $(FLOW_DIR)/9_$(ECO)_gds.log 2>&1

# the ECO routes nothing, so the router's markers are those of the database it starts from; its
# slack is that of its own extraction. ECO_LEVEL names the level whose pending rows apply
ECO_LEVEL ?= slc_$(ECO)
eco1-route-check: $(ECO_DB)
	$(PYTHON) scripts/check_route.py --level $(ECO_LEVEL) --drc $(FLOW_DIR)/reports/8_eco_drc.rpt \
	  --slack $(FLOW_DIR)/reports/9_$(ECO).rpt --pending signoff/pending

# no shape of the macro inside the notch, and every output pin ending on the notch edge it faces
eco1-notch-check: $(ECO_GDS)
	$(PYTHON_EXE) scripts/check_notch.py $(ECO_GDS) --def $(FLOW_DIR)/$(ECO).def --pins 'out_*' --map $(ECO_MAP)
