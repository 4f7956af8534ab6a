# scan shift through every chain of the layout netlist, and the control outputs after reset in four states
.PHONY: scan-shift reset-xcheck

SCAN_DIR := build/scan
SCAN_CPUS ?= 12-14
SCAN_SEED ?= 1
SCAN_RUN := taskset -c $(SCAN_CPUS)
SCAN_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(SRAM_MODELS)

# the flow's routed netlist where it has written one, else one written here from the latest layout;
# LAYOUT=eco1 takes the ECO's
LAYOUT ?= final
LAYOUT_NETLIST_OUT = $(SCAN_DIR)/layout/$(TOP).v
LAYOUTS = $(FLOW_DIR)/$(LAYOUT).odb $(FLOW_DIR)/4_place.odb

define layout_netlist
mkdir -p $(SCAN_DIR)/layout
@if [ -f $(FLOW_DIR)/$(LAYOUT).v ]; then \
  cp $(FLOW_DIR)/$(LAYOUT).v $(LAYOUT_NETLIST_OUT); \
  echo "layout netlist: $(FLOW_DIR)/$(LAYOUT).v"; \
else \
  layout=; \
  for candidate in $(LAYOUTS); do \
    if [ -z "$$layout" ] && [ -f $$candidate ]; then layout=$$candidate; fi; \
  done; \
  if [ -z "$$layout" ]; then echo "layout netlist: none of $(LAYOUTS)"; exit 1; fi; \
  LAYOUT_DB=$$layout LAYOUT_NETLIST=$(LAYOUT_NETLIST_OUT) $(SCAN_RUN) $(PNR) -no_init -exit -threads $(SIM_THREADS) \
    scripts/layout_netlist.tcl > $(SCAN_DIR)/layout/write.log 2>&1; \
  echo "layout netlist: written from $$layout"; \
fi
endef

# a wrong expectation, to see the check fail: make scan-shift SCAN_FORCE=3=1704
SCAN_FORCE ?=

scan-shift:
	rm -rf $(SCAN_DIR)/shift
	$(layout_netlist)
	$(SCAN_RUN) $(PYTHON) scripts/scan_shift.py --netlist $(LAYOUT_NETLIST_OUT) --bench tb/scan_shift_tb.sv \
	  --models $(SCAN_MODELS) $(addprefix --force-length ,$(SCAN_FORCE)) \
	  --simulate "$(call simulate_netlist,{files},scan_shift_tb,$(SCAN_SEED))" --out $(SCAN_DIR)/shift

# the RTL, the synthesized netlist and, once there is a layout, its netlist
RESET_RTL ?= $(RTL_LIST)

RESET_LAYOUT = $(if $(wildcard $(FLOW_DIR)/$(LAYOUT).v $(LAYOUTS)),layout=$(LAYOUT_NETLIST_OUT))

reset-xcheck:
	rm -rf $(SCAN_DIR)/reset
	$(if $(RESET_LAYOUT),$(layout_netlist))
	$(SCAN_RUN) $(PYTHON) scripts/reset_xcheck.py --bench tb/reset_x_tb.sv --models $(SCAN_MODELS) \
	  --rtl $(RESET_RTL) --rtl-simulate "$(call simulate_ranked,{files},reset_x_tb,$(SCAN_SEED))" \
	  --netlist synth=$(NETLIST) $(addprefix --netlist ,$(RESET_LAYOUT)) \
	  --netlist-simulate "$(call simulate_netlist,{files},reset_x_tb,$(SCAN_SEED))" --out $(SCAN_DIR)/reset
