# release 1.3: the second ECO, a functional change on release 1.2's routed database. Its RTL is
# release 1.2's list with eco/eco2_rtl.patch applied in a copy; release 1.2's files stay as they are
ECO2_DIR := build/eco2
ECO2_RTL_LIST := $(ECO2_DIR)/rtl/slc_eco2.f
ECO2_RTL_PATCH := eco/eco2_rtl.patch
ECO2_SYNTH_DIR := build/synth_eco2
ECO2_LAYOUT_DIR := build/slc_eco2

.PHONY: eco2-rtl eco2-synth eco2-diff

eco2-rtl: $(ECO2_RTL_LIST)

$(ECO2_RTL_LIST): $(call hashed,$(ECO2_RTL_PATCH) rtl/slc_lp.f $(shell cat rtl/slc_lp.f))
	rm -rf $(ECO2_DIR)/rtl
	mkdir -p $(ECO2_DIR)
	cp --parents $$(cat $(LP_RTL_LIST)) $(ECO2_DIR)
	patch -p1 -s -d $(ECO2_DIR) --no-backup-if-mismatch < $(ECO2_RTL_PATCH)
	sed 's|^|$(ECO2_DIR)/|' $(LP_RTL_LIST) > $@.part
	mv $@.part $@

# the patched RTL through release 1.2's synthesis script and settings
eco2-synth: $(ECO2_RTL_LIST)
	$(MAKE) synth RTL_LIST=$(ECO2_RTL_LIST) SYNTH_DIR=$(ECO2_SYNTH_DIR)

# the netlist change: the patched RTL's netlist against release 1.2's layout netlist, as a change list
# for the ECO script. The sequencer's lead-fault loads take the new frame fault, as the RTL change
# rewires them; every other changed register gets its new next-state cone, built from the patched
# netlist where the layout has no net of the same function
ECO2_CHANGE := eco/eco2_netlist.tcl
ECO2_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO2_DIFF = $(PYTHON) scripts/eco_diff.py --old $(LP_DIR)/eco1.v --new $(ECO2_SYNTH_DIR)/$(TOP).v \
            --liberty $(ECO2_LIBERTY) --hold scan_en_w=0 --hold scan_mode_w=0 \
            --substitute 'u_lead_intake.fault$$_DFF_PP0_/Q=u_lead_intake.frame_fault$$_DFF_PP0_/Q' \
            $(addprefix --rebuild ,$(ECO2_REBUILD))

# the correction's registers that read a signal the RTL change redefines (the idle limit, the pairing
# strobe and the line-end and fetch conditions built on them) take their new next-state cones whole,
# since a difference that needs several rare conditions at once can escape the vectors
ECO2_REBUILD := 'u_correction.idle_count*' 'u_correction.in_line*' 'u_correction.fetch_*' \
                'u_correction.start_state*' 'u_correction.request_*' 'u_correction.lead_paired*' \
                'u_correction.lag_paired*' 'u_correction.lag_unpaired*' 'u_correction.a_correct*' \
                'u_correction.row_missing*'

.PHONY: eco2-change eco2-change-check eco2 eco2-gds

eco2-change:
	$(MAKE) eco2-synth
	mkdir -p $(ECO2_DIR)
	$(ECO2_DIFF) --json $(ECO2_DIR)/change.json --tcl $(ECO2_CHANGE) | tee $(ECO2_DIR)/change.log

# the committed change list is what the patched netlist gives now
eco2-change-check:
	$(MAKE) eco2-synth
	mkdir -p $(ECO2_DIR)
	$(ECO2_DIFF) --json $(ECO2_DIR)/change.json --tcl $(ECO2_DIR)/eco2_netlist.tcl > $(ECO2_DIR)/change.log
	diff $(ECO2_CHANGE) $(ECO2_DIR)/eco2_netlist.tcl

# the ECO on release 1.2's signed-off database, into a folder of its own
ECO2_DB := $(ECO2_LAYOUT_DIR)/eco2.odb
ECO2_ENV = BUILD_DIR=$(ECO2_LAYOUT_DIR) FLOW_VARIANT=lp ECO_START=$(LP_DIR)/eco1.odb ECO_CHANGE=$(ECO2_CHANGE)

eco2: $(ECO2_DB)

# three sessions: the change, placement and global route on release 1.2's database; the changed
# nets' detailed route from its DEF with every other net held as special wiring; and the routed nets'
# wiring read into the placed database, whose DEF must equal the spliced one byte for byte
ECO2_SCRIPTS := eco/eco2.tcl eco/eco2_route.tcl eco/eco2_finish.tcl eco/eco_spef.tcl scripts/def_splice.py

# one round of the three sessions, for this ECO and later ones: $(1) its settings, $(2) its name,
# $(3) its folder
define eco_round
	mkdir -p $(3)
	$(1) taskset -c $(THREAD_CPUS) $(PNR) -no_init -exit -threads $(THREADS) eco/eco2.tcl > $(3)/9_$(2).log 2>&1
	$(1) taskset -c $(THREAD_CPUS) $(PNR) -no_init -exit -threads $(THREADS) eco/eco2_route.tcl > $(3)/9_$(2)_route.log 2>&1
	$(PYTHON) scripts/def_splice.py --placed $(3)/$(2)_placed.def \
	  --routed $(3)/$(2)_routed.def --nets $(3)/$(2)_routed_nets.txt \
	  --released $(3)/$(2)_released_nets.txt \
	  --out $(3)/$(2)_spliced.def --entries $(3)/$(2)_routed_entries.def
	$(1) taskset -c $(THREAD_CPUS) $(PNR) -no_init -exit -threads $(THREADS) eco/eco2_finish.tcl > $(3)/9_$(2)_finish.log 2>&1
	cmp $(3)/$(2).def $(3)/$(2)_spliced.def
	grep -h '^eco:' $(3)/9_$(2).log $(3)/9_$(2)_route.log $(3)/9_$(2)_finish.log
endef

$(ECO2_DB): $(call hashed,$(ECO2_SCRIPTS) $(ECO2_CHANGE) flow/settings.tcl flow/lp/settings.tcl flow/clocks.tcl $(SDC_FILES)) build/slc_lp/eco1.odb
	$(call eco_round,$(ECO2_ENV),eco2,$(ECO2_LAYOUT_DIR))

# the nets whose wiring differs between release 1.2's layout and the ECO's, each with its class
# (gone, new or rewired; routed by the ECO or changed by the router beside it), for the run record
.PHONY: eco2-route-diff
eco2-route-diff: $(ECO2_DB)
	$(PYTHON) scripts/route_diff.py $(LP_DIR)/eco1.def $(ECO2_LAYOUT_DIR)/eco2.def \
	  --touched $(ECO2_LAYOUT_DIR)/eco2_routed_nets.txt --list $(ECO2_LAYOUT_DIR)/reports/9_eco2_nets.rpt

# the ECO's GDS, streamed as release 1.2's, and its notch and route checks
ECO2_GDS := $(ECO2_LAYOUT_DIR)/eco2.gds

eco2-gds: $(ECO2_GDS)

$(ECO2_GDS): $(call hashed,flow/gds.py) $(ECO2_DB)
	$(PYTHON_EXE) flow/gds.py --def $(ECO2_LAYOUT_DIR)/eco2.def --top slc --tech $(PLATFORM_DIR)/sg13g2.lyt \
	  --map $(PLATFORM_DIR)/sg13g2.map $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_LAYOUTS)) \
	  --out $@ > $(ECO2_LAYOUT_DIR)/9_eco2_gds.log 2>&1

# the ECO macro with the cells that it added and the nets that it routed marked, over the macros and
# the outline, for its document
ECO2_PICTURE := doc/layout/slc_eco2_routed.png
.PHONY: eco2-picture
eco2-picture: $(ECO2_DB) flow/picture.tcl flow/picture_shrink.py
	grep '^added ' $(ECO2_LAYOUT_DIR)/reports/9_eco2_cells.rpt | cut -d ' ' -f 2 > $(ECO2_LAYOUT_DIR)/added_cells.txt
	PICTURE_DEF=$(ECO2_LAYOUT_DIR)/eco2.def PICTURE_PNG=$(ECO2_LAYOUT_DIR)/slc_eco2_routed_full.png PICTURE_UNITS=0 \
	  PICTURE_MARK=$(ECO2_LAYOUT_DIR)/added_cells.txt PICTURE_MARK_NETS=$(ECO2_LAYOUT_DIR)/eco2_routed_nets.txt \
	  PICTURE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit flow/picture.tcl > $(ECO2_LAYOUT_DIR)/picture.log 2>&1
	$(PYTHON_EXE) flow/picture_shrink.py $(ECO2_LAYOUT_DIR)/slc_eco2_routed_full.png $(ECO2_PICTURE) 1 'ECO (added cells and routed nets marked)'

.PHONY: eco2-route-check eco2-notch-check

eco2-route-check: $(ECO2_DB)
	$(PYTHON) scripts/check_route.py --level slc_eco2 --drc $(ECO2_LAYOUT_DIR)/reports/9_eco2_drc.rpt \
	  --slack $(ECO2_LAYOUT_DIR)/reports/9_eco2.rpt --pending signoff/pending

eco2-notch-check: $(ECO2_GDS)
	$(PYTHON_EXE) scripts/check_notch.py $(ECO2_GDS) --def $(ECO2_LAYOUT_DIR)/eco2.def --pins 'out_*' \
	  --map $(PLATFORM_DIR)/sg13g2.map

# equivalence: the patched RTL's netlist against the patched RTL, the ECO's layout netlist against
# that netlist, with the scan outputs off both sides, and release 1.2's layout netlist against the
# patched netlist, which must differ with a counterexample and not end without an answer
.PHONY: eco2-equivalence eco2-equivalence-layout eco2-equivalence-release

eco2-equivalence: eco2-synth
	$(MAKE) equivalence RTL_LIST=$(ECO2_RTL_LIST) SYNTH_DIR=$(ECO2_SYNTH_DIR) EQ_DIR=build/eq_eco2

ECO2_EQ_LAYOUT_DIR := build/eq_layout_eco2

eco2-equivalence-layout: $(ECO2_DB) eco2-synth
	rm -rf $(ECO2_EQ_LAYOUT_DIR)
	mkdir -p $(ECO2_EQ_LAYOUT_DIR)/in
	$(PYTHON) scripts/drop_outputs.py --top $(TOP) --port scan_out_e $(ECO2_LAYOUT_DIR)/eco2.v > $(ECO2_EQ_LAYOUT_DIR)/in/$(TOP).v
	cp $(ECO2_SYNTH_DIR)/$(TOP).v $(ECO2_EQ_LAYOUT_DIR)/in/synth.v
	$(call equiv_netlist_reference,$(TOP),$(ECO2_EQ_LAYOUT_DIR)/in/synth.v,$(ECO2_EQ_LAYOUT_DIR)/in/ref.v,scan_out_e)
	$(call equiv_job_netlists,$(TOP),$(ECO2_EQ_LAYOUT_DIR)/$(TOP).job)
	$(call equivalence,$(ECO2_EQ_LAYOUT_DIR),$(ECO2_EQ_LAYOUT_DIR)/$(TOP).job)

ECO2_EQ_RELEASE_DIR := build/eq_release_eco2

eco2-equivalence-release: eco2-synth
	rm -rf $(ECO2_EQ_RELEASE_DIR)
	mkdir -p $(ECO2_EQ_RELEASE_DIR)/in
	$(PYTHON) scripts/drop_outputs.py --top $(TOP) --port scan_out_e $(LP_DIR)/eco1.v > $(ECO2_EQ_RELEASE_DIR)/in/$(TOP).v
	cp $(ECO2_SYNTH_DIR)/$(TOP).v $(ECO2_EQ_RELEASE_DIR)/in/synth.v
	$(call equiv_netlist_reference,$(TOP),$(ECO2_EQ_RELEASE_DIR)/in/synth.v,$(ECO2_EQ_RELEASE_DIR)/in/ref.v,scan_out_e)
	$(call equiv_job_netlists,$(TOP),$(ECO2_EQ_RELEASE_DIR)/$(TOP).job)
	status=0; ($(call equivalence,$(ECO2_EQ_RELEASE_DIR),$(ECO2_EQ_RELEASE_DIR)/$(TOP).job)) > $(ECO2_EQ_RELEASE_DIR)/run.log 2>&1 || status=$$?; \
	tail -n 20 $(ECO2_EQ_RELEASE_DIR)/run.log; \
	if [ $$status -ne 1 ]; then echo "release 1.2 against the ECO: exit $$status, not a difference with a counterexample"; exit 1; fi; \
	echo "release 1.2 differs from the ECO's netlist (exit 1), as it must"

# the ECO's sign-off level: release 1.2's rules with the ECO's folders
ECO2_VARS = RTL_LIST=$(ECO2_RTL_LIST) SYNTH_DIR=$(ECO2_SYNTH_DIR) NETLIST=$(ECO2_SYNTH_DIR)/$(TOP).v \
            FLOW_DIR=$(ECO2_LAYOUT_DIR) BUILD_DIR=$(ECO2_LAYOUT_DIR) FLOW_VARIANT=lp DESIGN_JSON=designs/slc_eco2.json
OWN_CHECKS_slc_eco2 := scan-shift reset-xcheck clock-report eco2-floorplan-check eco2-notch-check eco2-route-check \
                       eco2-equivalence-layout views-check
OWN_SETTINGS_slc_eco2 = $(ECO2_VARS) $(CLOCK_BOUNDS) LAYOUT=eco2 SCAN_DIR=build/scan/eco2 CLOCK_DIR=build/clocks/eco2 \
                        CLOCK_LAYOUT=eco2 CLOCK_SIGNOFF_NAME=slc_eco2 PAIR_VARIANT=eco2
LEVEL_INPUTS_slc_eco2 := eco2-rtl eco2-tb eco2-model eco2-synth eco2-gds

# the floorplan check on the ECO's layout itself: release 1.2's outline, macros and rows with the
# ECO's cells and scan chains, the starting utilization from release 1.2's floorplan, which the ECO
# keeps. It reads both files as they stand and builds neither: asked of make, the floorplan would be
# rebuilt from the ECO's netlist over release 1.2's stages, since the level's settings name that
# netlist
.PHONY: eco2-floorplan-check
eco2-floorplan-check:
	for file in $(LP_DIR)/1_floorplan.def $(ECO2_LAYOUT_DIR)/eco2.def; do \
	  test -f $$file || { echo "eco2-floorplan-check: $$file is not built"; exit 1; }; \
	done
	FLOW_VARIANT=lp python3 scripts/check_floorplan.py --floorplan $(LP_DIR)/1_floorplan.def \
	  $(ECO2_LAYOUT_DIR)/eco2.def --utilization $(LP_UTILIZATION)

# the ECO's source checks need its patched copies
SOURCE_CHECKS_slc_eco2 := lock,design,bench
signoff-design-slc_eco2: eco2-rtl eco2-tb eco2-model

# CI: the ECO on release 1.2's routed database at full size, with its route, notch and equivalence
# checks and the new bench runs on its layout netlist
.PHONY: ci-eco2-layout
ci-eco2-layout:
	$(MAKE) lp-eco1
	$(MAKE) eco2-gds
	$(MAKE) -k eco2-route-check eco2-notch-check eco2-equivalence-layout bench-eco2-netlist
