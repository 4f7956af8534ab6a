# the router named in tools/tools.mk takes OpenROAD's command line and Tcl
PNR ?= openroad
THREADS ?= 8
THREAD_CPUS ?= 0-7
BUILD_DIR ?= build/slc
NETLIST ?= build/synth/slc.v
SDC ?= constraints/slc_func.sdc
PICTURE ?= doc/layout/slc_placed.png

# a variant of the flow (FLOW_VARIANT=lp) adds the settings of flow/VARIANT to every stage
FLOW_VARIANT ?=
STAGE_SETTINGS = flow/settings.tcl $(if $(FLOW_VARIANT),flow/$(FLOW_VARIANT)/settings.tcl)

FLOW_ENV = BUILD_DIR=$(BUILD_DIR) NETLIST=$(NETLIST) SDC=$(SDC) FLOW_VARIANT=$(FLOW_VARIANT)
RUN_STAGE = mkdir -p $(BUILD_DIR) && $(FLOW_ENV) taskset -c $(THREAD_CPUS) $(PNR) -no_init -exit -threads $(THREADS)
SDC_FILES = $(filter-out $(dir $(SDC))slc_pair%,$(wildcard $(dir $(SDC))*.sdc))

.PHONY: floorplan scan pdn place groute cts route eco gds picture picture-routed check_floorplan notch-check

floorplan: $(BUILD_DIR)/1_floorplan.odb
scan: $(BUILD_DIR)/2_scan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb
groute: $(BUILD_DIR)/5_groute.odb
cts: $(BUILD_DIR)/6_cts.odb
route: $(BUILD_DIR)/7_route.odb
eco: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/1_floorplan.odb: $(call hashed,flow/floorplan.tcl $(STAGE_SETTINGS)) $(NETLIST)
	$(RUN_STAGE) flow/floorplan.tcl > $(BUILD_DIR)/1_floorplan.log 2>&1

$(BUILD_DIR)/2_scan.odb: $(call hashed,flow/scan_swap.tcl $(STAGE_SETTINGS)) $(BUILD_DIR)/1_floorplan.odb
	$(RUN_STAGE) flow/scan_swap.tcl > $(BUILD_DIR)/2_scan.log 2>&1

$(BUILD_DIR)/3_pdn.odb: $(call hashed,flow/pdn.tcl $(STAGE_SETTINGS)) $(BUILD_DIR)/2_scan.odb
	$(RUN_STAGE) flow/pdn.tcl > $(BUILD_DIR)/3_pdn.log 2>&1

$(BUILD_DIR)/4_place.odb: $(call hashed,flow/place.tcl flow/capture.tcl flow/scan_stitch.tcl $(STAGE_SETTINGS) $(SDC_FILES)) $(BUILD_DIR)/3_pdn.odb
	$(RUN_STAGE) flow/place.tcl > $(BUILD_DIR)/4_place.log 2>&1

$(BUILD_DIR)/5_groute.odb: $(call hashed,flow/groute.tcl $(STAGE_SETTINGS)) $(BUILD_DIR)/4_place.odb
	$(RUN_STAGE) flow/groute.tcl > $(BUILD_DIR)/5_groute.log 2>&1

$(BUILD_DIR)/6_cts.odb: $(call hashed,flow/cts.tcl flow/clocks.tcl $(STAGE_SETTINGS) $(SDC_FILES)) $(BUILD_DIR)/5_groute.odb
	$(RUN_STAGE) flow/cts.tcl > $(BUILD_DIR)/6_cts.log 2>&1

$(BUILD_DIR)/7_route.odb: $(call hashed,flow/route.tcl flow/clocks.tcl $(STAGE_SETTINGS) $(SDC_FILES)) $(BUILD_DIR)/6_cts.odb
	$(RUN_STAGE) flow/route.tcl > $(BUILD_DIR)/7_route.log 2>&1

# repair of what the routed layout still misses, on the routed database; with nothing to mend the
# routed layout is the final one. The stage's copies keep the route stage's times in whole seconds,
# which left them older than the route stage's database and the stage run again at every call, so
# the final files are dated when the stage ends
$(BUILD_DIR)/final.odb: $(call hashed,flow/eco.tcl flow/clocks.tcl $(STAGE_SETTINGS) $(SDC_FILES)) $(BUILD_DIR)/7_route.odb
	$(RUN_STAGE) flow/eco.tcl > $(BUILD_DIR)/8_eco.log 2>&1
	touch $(BUILD_DIR)/final.v $(BUILD_DIR)/final.def $(BUILD_DIR)/final.spef $(BUILD_DIR)/final.odb

# the layout stream, merged with the cells' and memories' drawn layouts in KLayout's Python
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
GDS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAMS:%=$(SRAM_DIR)/lef/%.lef)
GDS_LAYOUTS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)

$(BUILD_DIR)/final.gds: $(call hashed,flow/gds.py) $(BUILD_DIR)/final.odb
	$(PYTHON_EXE) flow/gds.py --def $(BUILD_DIR)/final.def --top slc --tech $(PLATFORM_DIR)/sg13g2.lyt \
	  --map $(PLATFORM_DIR)/sg13g2.map $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_LAYOUTS)) \
	  --out $@ > $(BUILD_DIR)/8_gds.log 2>&1

# the picture is drawn by OpenROAD itself, which reads the DEF, and shrunk in KLayout's Python
PYTHON_EXE ?= python3
picture: $(BUILD_DIR)/4_place.odb flow/picture.tcl flow/picture_shrink.py
	PICTURE_DEF=$(BUILD_DIR)/4_place.def PICTURE_PNG=$(BUILD_DIR)/slc_placed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1
	$(PYTHON_EXE) flow/picture_shrink.py $(BUILD_DIR)/slc_placed_full.png $(PICTURE) 2

ROUTED_PICTURE ?= doc/layout/slc_routed.png
picture-routed: $(BUILD_DIR)/final.odb flow/picture.tcl flow/picture_shrink.py
	PICTURE_DEF=$(BUILD_DIR)/final.def PICTURE_PNG=$(BUILD_DIR)/slc_routed_full.png PICTURE_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit flow/picture.tcl > $(BUILD_DIR)/picture_routed.log 2>&1
	$(PYTHON_EXE) flow/picture_shrink.py $(BUILD_DIR)/slc_routed_full.png $(ROUTED_PICTURE) 1 routed

# a kept outline has the utilization that the netlist gives it, stated by FLOORPLAN_UTILIZATION
check_floorplan: $(BUILD_DIR)/4_place.odb
	python3 scripts/check_floorplan.py --floorplan $(BUILD_DIR)/1_floorplan.def $(BUILD_DIR)/4_place.def \
	  $(if $(FLOORPLAN_UTILIZATION),--utilization $(FLOORPLAN_UTILIZATION))

# no drawn shape of the macro inside its notch, which belongs to the neighbour
notch-check: $(BUILD_DIR)/final.gds
	$(PYTHON_EXE) scripts/check_notch.py $(BUILD_DIR)/final.gds --def $(BUILD_DIR)/final.def
