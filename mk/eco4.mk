# release 1.5: the fourth ECO, a functional repair on release 1.4's routed database. Its RTL, bench and
# model are release 1.4's patched copies with the repair's patches applied in copies of their own
ECO4_DIR := build/eco4
ECO4_RTL_LIST := $(ECO4_DIR)/rtl/slc_eco4.f
ECO4_RTL_PATCH := eco/eco4_rtl.patch
ECO4_SYNTH_DIR := build/synth_eco4
ECO4_LAYOUT_DIR := build/slc_eco4

.PHONY: eco4-rtl eco4-synth eco4-tb eco4-model

eco4-rtl: $(ECO4_RTL_LIST)

$(ECO4_RTL_LIST): $(call hashed,$(ECO4_RTL_PATCH)) $(ECO3_RTL_LIST)
	rm -rf $(ECO4_DIR)/rtl
	mkdir -p $(ECO4_DIR)
	cd $(ECO3_DIR) && cp --parents $$(sed 's|^$(ECO3_DIR)/||' $(CURDIR)/$(ECO3_RTL_LIST)) $(CURDIR)/$(ECO4_DIR)
	patch -p1 -s -d $(ECO4_DIR) --no-backup-if-mismatch < $(ECO4_RTL_PATCH)
	sed 's|^$(ECO3_DIR)/|$(ECO4_DIR)/|' $(ECO3_RTL_LIST) > $@.part
	mv $@.part $@

eco4-synth: $(ECO4_RTL_LIST)
	$(MAKE) synth RTL_LIST=$(ECO4_RTL_LIST) SYNTH_DIR=$(ECO4_SYNTH_DIR)

# the bench and model: release 1.4's copies with the repair's patches
ECO4_TB := $(ECO4_DIR)/tb/slc_tb.sv
ECO4_MODEL := $(ECO4_DIR)/model/slc_model.py

eco4-tb: $(ECO4_TB)

$(ECO4_TB): $(ECO3_TB) eco/eco4_tb.patch
	rm -rf $(ECO4_DIR)/tb
	mkdir -p $(ECO4_DIR)/tb
	cp $(ECO3_TB) $@
	patch -s -p1 -d $(ECO4_DIR) --no-backup-if-mismatch < eco/eco4_tb.patch

eco4-model: $(ECO4_MODEL)

$(ECO4_MODEL): $(ECO3_MODEL) $(wildcard eco/eco4_model.patch)
	rm -rf $(ECO4_DIR)/model
	mkdir -p $(ECO4_DIR)/model
	cp $(ECO3_MODEL) $@
	if [ -f eco/eco4_model.patch ]; then patch -s -p1 -d $(ECO4_DIR) --no-backup-if-mismatch < eco/eco4_model.patch; fi
	$(PYTHON) $@ --selftest > $(ECO4_DIR)/model/selftest.log

# the netlist change: the repaired RTL's netlist against release 1.4's layout netlist. The active
# scale's registers take their new load condition whole, since the vectors seldom meet a fit that ends
# after a row 0 has started
ECO4_CHANGE := eco/eco4_netlist.tcl
ECO4_DIFF = $(PYTHON) scripts/eco_diff.py --old $(ECO3_LAYOUT_DIR)/eco3.v --new $(ECO4_SYNTH_DIR)/$(TOP).v \
            --liberty $(ECO2_LIBERTY) --hold scan_en_w=0 --hold scan_mode_w=0 --prefix eco4_ \
            --reuse --reuse-inputs 22 --strict-rebuild $(addprefix --rebuild ,$(ECO4_REBUILD))
ECO4_REBUILD := 'u_engine.u_sequencer.active_scale*'

.PHONY: eco4-change eco4-change-check eco4 eco4-gds

eco4-change:
	$(MAKE) eco4-synth
	$(MAKE) eco3
	mkdir -p $(ECO4_DIR)
	$(ECO4_DIFF) --json $(ECO4_DIR)/change.json --tcl $(ECO4_CHANGE) | tee $(ECO4_DIR)/change.log

eco4-change-check:
	$(MAKE) eco4-synth
	$(MAKE) eco3
	mkdir -p $(ECO4_DIR)
	$(ECO4_DIFF) --json $(ECO4_DIR)/change.json --tcl $(ECO4_DIR)/eco4_netlist.tcl > $(ECO4_DIR)/change.log
	diff $(ECO4_CHANGE) $(ECO4_DIR)/eco4_netlist.tcl

# the ECO on release 1.4's signed-off database by release 1.3's sessions, into a folder of its own.
# Repair reads release 1.4's extracted wiring for the kept nets from the start (eco3-002)
ECO4_DB := $(ECO4_LAYOUT_DIR)/eco4.odb
ECO4_ENV = BUILD_DIR=$(ECO4_LAYOUT_DIR) FLOW_VARIANT=lp ECO_SETUP_MARGIN=0.1 ECO_PINS=$(LP_DIR)/reports/9_eco1_pins.rpt \
           ECO_NAME=eco4 ECO_START=$(ECO3_DB) ECO_CHANGE=$(ECO4_CHANGE) ECO_REPAIR_SPEF=$(ECO3_LAYOUT_DIR)/eco3.spef

eco4: $(ECO4_DB)

$(ECO4_DB): $(call hashed,$(ECO2_SCRIPTS) $(ECO4_CHANGE) flow/settings.tcl flow/lp/settings.tcl flow/clocks.tcl $(SDC_FILES)) $(ECO3_DB)
	$(call eco_round,$(ECO4_ENV),eco4,$(ECO4_LAYOUT_DIR))

.PHONY: eco4-route-diff
eco4-route-diff: $(ECO4_DB)
	$(PYTHON) scripts/route_diff.py $(ECO3_LAYOUT_DIR)/eco3.def $(ECO4_LAYOUT_DIR)/eco4.def \
	  --touched $(ECO4_LAYOUT_DIR)/eco4_routed_nets.txt --list $(ECO4_LAYOUT_DIR)/reports/9_eco4_nets.rpt

# GDS, picture, notch and route checks, as release 1.3's
ECO4_GDS := $(ECO4_LAYOUT_DIR)/eco4.gds

eco4-gds: $(ECO4_GDS)

$(ECO4_GDS): $(call hashed,flow/gds.py) $(ECO4_DB)
	$(PYTHON_EXE) flow/gds.py --def $(ECO4_LAYOUT_DIR)/eco4.def --top slc --tech $(PLATFORM_DIR)/sg13g2.lyt \
	  --map $(PLATFORM_DIR)/sg13g2.map $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_LAYOUTS)) \
	  --out $@ > $(ECO4_LAYOUT_DIR)/9_eco4_gds.log 2>&1

ECO4_PICTURE := doc/layout/slc_eco4_routed.png
.PHONY: eco4-picture
eco4-picture: $(ECO4_DB) flow/picture.tcl flow/picture_shrink.py
	grep '^added ' $(ECO4_LAYOUT_DIR)/reports/9_eco4_cells.rpt | cut -d ' ' -f 2 > $(ECO4_LAYOUT_DIR)/added_cells.txt
	PICTURE_DEF=$(ECO4_LAYOUT_DIR)/eco4.def PICTURE_PNG=$(ECO4_LAYOUT_DIR)/slc_eco4_routed_full.png PICTURE_UNITS=0 \
	  PICTURE_MARK=$(ECO4_LAYOUT_DIR)/added_cells.txt PICTURE_MARK_NETS=$(ECO4_LAYOUT_DIR)/eco4_routed_nets.txt \
	  PICTURE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit flow/picture.tcl > $(ECO4_LAYOUT_DIR)/picture.log 2>&1
	$(PYTHON_EXE) flow/picture_shrink.py $(ECO4_LAYOUT_DIR)/slc_eco4_routed_full.png $(ECO4_PICTURE) 1 'ECO 4 (added cells and routed nets marked)'

.PHONY: eco4-route-check eco4-notch-check

eco4-route-check: $(ECO4_DB)
	$(PYTHON) scripts/check_route.py --level slc_eco4 --drc $(ECO4_LAYOUT_DIR)/reports/9_eco4_drc.rpt \
	  --slack $(ECO4_LAYOUT_DIR)/reports/9_eco4.rpt --pending signoff/pending

eco4-notch-check: $(ECO4_GDS)
	$(PYTHON_EXE) scripts/check_notch.py $(ECO4_GDS) --def $(ECO4_LAYOUT_DIR)/eco4.def --pins 'out_*' \
	  --map $(PLATFORM_DIR)/sg13g2.map

# equivalence: the repaired RTL's netlist against that RTL, and the ECO's layout netlist against that
# netlist. Release 1.4's layout netlist lacks the fit's done register, so its registers can't be paired
# with the repaired netlist's, and a proof against it ends without an answer (eco4-001); the new run's
# failure on it shows the difference instead
.PHONY: eco4-equivalence eco4-equivalence-layout

eco4-equivalence: eco4-synth
	$(MAKE) equivalence RTL_LIST=$(ECO4_RTL_LIST) SYNTH_DIR=$(ECO4_SYNTH_DIR) EQ_DIR=build/eq_eco4

ECO4_EQ_LAYOUT_DIR := build/eq_layout_eco4

eco4-equivalence-layout: $(ECO4_DB) eco4-synth
	rm -rf $(ECO4_EQ_LAYOUT_DIR)
	mkdir -p $(ECO4_EQ_LAYOUT_DIR)/in
	$(PYTHON) scripts/drop_outputs.py --top $(TOP) --port scan_out_e $(ECO4_LAYOUT_DIR)/eco4.v > $(ECO4_EQ_LAYOUT_DIR)/in/$(TOP).v
	cp $(ECO4_SYNTH_DIR)/$(TOP).v $(ECO4_EQ_LAYOUT_DIR)/in/synth.v
	$(call equiv_netlist_reference,$(TOP),$(ECO4_EQ_LAYOUT_DIR)/in/synth.v,$(ECO4_EQ_LAYOUT_DIR)/in/ref.v,scan_out_e)
	$(call equiv_job_netlists,$(TOP),$(ECO4_EQ_LAYOUT_DIR)/$(TOP).job)
	$(call equivalence,$(ECO4_EQ_LAYOUT_DIR),$(ECO4_EQ_LAYOUT_DIR)/$(TOP).job)

# the ECO's sign-off level: release 1.4's rules with the ECO's folders
ECO4_VARS = RTL_LIST=$(ECO4_RTL_LIST) SYNTH_DIR=$(ECO4_SYNTH_DIR) NETLIST=$(ECO4_SYNTH_DIR)/$(TOP).v \
            FLOW_DIR=$(ECO4_LAYOUT_DIR) BUILD_DIR=$(ECO4_LAYOUT_DIR) FLOW_VARIANT=lp DESIGN_JSON=designs/slc_eco4.json
OWN_CHECKS_slc_eco4 := scan-shift reset-xcheck clock-report eco4-floorplan-check eco4-notch-check eco4-route-check \
                       eco4-equivalence-layout views-check
OWN_SETTINGS_slc_eco4 = $(ECO4_VARS) $(CLOCK_BOUNDS) LAYOUT=eco4 SCAN_DIR=build/scan/eco4 CLOCK_DIR=build/clocks/eco4 \
                        CLOCK_LAYOUT=eco4 CLOCK_SIGNOFF_NAME=slc_eco4 PAIR_VARIANT=eco4
LEVEL_INPUTS_slc_eco4 := eco4-rtl eco4-tb eco4-model eco4-synth lp-eco1 eco4-gds

# the floorplan check on the ECO's layout as it stands, with release 1.2's floorplan, which every ECO
# keeps
.PHONY: eco4-floorplan-check
eco4-floorplan-check:
	for file in $(LP_DIR)/1_floorplan.def $(ECO4_LAYOUT_DIR)/eco4.def; do \
	  test -f $$file || { echo "eco4-floorplan-check: $$file is not built"; exit 1; }; \
	done
	FLOW_VARIANT=lp python3 scripts/check_floorplan.py --floorplan $(LP_DIR)/1_floorplan.def \
	  $(ECO4_LAYOUT_DIR)/eco4.def --utilization $(LP_UTILIZATION)

SOURCE_CHECKS_slc_eco4 := lock,design,bench
signoff-design-slc_eco4: eco4-rtl eco4-tb eco4-model

# CI: the ECO on release 1.4's routed database, with its route, notch and equivalence checks and the
# new bench run on its layout netlist
.PHONY: ci-eco4-layout
ci-eco4-layout:
	$(MAKE) lp-eco1
	$(MAKE) eco3
	$(MAKE) eco4-gds
	$(MAKE) -k eco4-route-check eco4-notch-check eco4-equivalence-layout bench-eco4-netlist
