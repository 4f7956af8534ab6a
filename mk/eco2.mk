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

# the rules of a repair ECO that runs one round of the three sessions on the routed database of the
# release before it: $(1) its name and $(2) its variable prefix, $(3) and $(4) those of the release
# before it. The ECO's change list is $(2)_CHANGE, made by $(2)_DIFF; repair reads the release before's
# extracted wiring for the kept nets from the start
define eco_repair_rules
.PHONY: $(1)-change $(1)-change-check $(1) $(1)-route-diff ci-$(1)-layout

$(1)-change:
	$$(MAKE) $(1)-synth
	$$(MAKE) $(3)
	mkdir -p $$($(2)_DIR)
	$$($(2)_DIFF) --json $$($(2)_DIR)/change.json --tcl $$($(2)_CHANGE) | tee $$($(2)_DIR)/change.log

$(1)-change-check:
	$$(MAKE) $(1)-synth
	$$(MAKE) $(3)
	mkdir -p $$($(2)_DIR)
	$$($(2)_DIFF) --json $$($(2)_DIR)/change.json --tcl $$($(2)_DIR)/$(1)_netlist.tcl > $$($(2)_DIR)/change.log
	diff $$($(2)_CHANGE) $$($(2)_DIR)/$(1)_netlist.tcl

$(2)_DB := $$($(2)_LAYOUT_DIR)/$(1).odb
$(2)_ENV = BUILD_DIR=$$($(2)_LAYOUT_DIR) FLOW_VARIANT=lp ECO_SETUP_MARGIN=0.1 ECO_PINS=$$(LP_DIR)/reports/9_eco1_pins.rpt \
           ECO_NAME=$(1) ECO_START=$$($(4)_DB) ECO_CHANGE=$$($(2)_CHANGE) ECO_REPAIR_SPEF=$$($(4)_LAYOUT_DIR)/$(3).spef

$(1): $$($(2)_DB)

$$($(2)_DB): $$(call hashed,$$(ECO2_SCRIPTS) $$($(2)_CHANGE) flow/settings.tcl flow/lp/settings.tcl flow/clocks.tcl $$(SDC_FILES)) $$($(4)_DB)
	$$(call eco_round,$$($(2)_ENV),$(1),$$($(2)_LAYOUT_DIR))

$(1)-route-diff: $$($(2)_DB)
	$$(PYTHON) scripts/route_diff.py $$($(4)_LAYOUT_DIR)/$(3).def $$($(2)_LAYOUT_DIR)/$(1).def \
	  --touched $$($(2)_LAYOUT_DIR)/$(1)_routed_nets.txt --list $$($(2)_LAYOUT_DIR)/reports/9_$(1)_nets.rpt

# CI: the ECO with its route, notch and equivalence checks and the new bench runs on its layout netlist
ci-$(1)-layout:
	$$(MAKE) lp-eco1
	$$(MAKE) $(3)
	$$(MAKE) $(1)-gds
	$$(MAKE) -k $(1)-route-check $(1)-notch-check $(1)-equivalence-layout bench-$(1)-netlist
endef

# the layout rules that every functional ECO shares: $(1) its name, $(2) its variable prefix, $(3) its
# cells report and $(4) its routed nets list in the layout folder, $(5) its routing rounds, whose
# router reports the route check reads, and $(6) the picture's title. The GDS is streamed as release
# 1.2's; the picture marks the cells that the ECO added and the nets that it routed. Equivalence
# proves the ECO's netlist equal to its RTL and the layout netlist equal to that netlist, with the scan
# outputs off both sides. The floorplan check reads release 1.2's floorplan and the ECO's layout as
# they stand and builds neither: asked of make, the floorplan would be rebuilt from the ECO's netlist
# over release 1.2's stages
define eco_layout_rules
$(2)_GDS := $$($(2)_LAYOUT_DIR)/$(1).gds
$(2)_PICTURE := doc/layout/slc_$(1)_routed.png
$(2)_EQ_LAYOUT_DIR := build/eq_layout_$(1)

.PHONY: $(1)-gds $(1)-picture $(1)-route-check $(1)-notch-check $(1)-equivalence $(1)-equivalence-layout \
        $(1)-floorplan-check

$(1)-gds: $$($(2)_GDS)

$$($(2)_GDS): $$(call hashed,flow/gds.py) $$($(2)_DB)
	$$(PYTHON_EXE) flow/gds.py --def $$($(2)_LAYOUT_DIR)/$(1).def --top slc --tech $$(PLATFORM_DIR)/sg13g2.lyt \
	  --map $$(PLATFORM_DIR)/sg13g2.map $$(addprefix --lef ,$$(GDS_LEFS)) $$(addprefix --gds ,$$(GDS_LAYOUTS)) \
	  --out $$@ > $$($(2)_LAYOUT_DIR)/9_$(1)_gds.log 2>&1

$(1)-picture: $$($(2)_DB) flow/picture.tcl flow/picture_shrink.py
	grep '^added ' $$($(2)_LAYOUT_DIR)/reports/$(3) | cut -d ' ' -f 2 > $$($(2)_LAYOUT_DIR)/added_cells.txt
	PICTURE_DEF=$$($(2)_LAYOUT_DIR)/$(1).def PICTURE_PNG=$$($(2)_LAYOUT_DIR)/slc_$(1)_routed_full.png PICTURE_UNITS=0 \
	  PICTURE_MARK=$$($(2)_LAYOUT_DIR)/added_cells.txt PICTURE_MARK_NETS=$$($(2)_LAYOUT_DIR)/$(4) \
	  PICTURE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit flow/picture.tcl > $$($(2)_LAYOUT_DIR)/picture.log 2>&1
	$$(PYTHON_EXE) flow/picture_shrink.py $$($(2)_LAYOUT_DIR)/slc_$(1)_routed_full.png $$($(2)_PICTURE) 1 '$(6)'

$(1)-route-check: $$($(2)_DB)
	$$(PYTHON) scripts/check_route.py --level slc_$(1) \
	  $(foreach round,$(5),--drc $$($(2)_LAYOUT_DIR)/reports/9_$(round)_drc.rpt) \
	  --slack $$($(2)_LAYOUT_DIR)/reports/9_$(1).rpt --pending signoff/pending

$(1)-notch-check: $$($(2)_GDS)
	$$(PYTHON_EXE) scripts/check_notch.py $$($(2)_GDS) --def $$($(2)_LAYOUT_DIR)/$(1).def --pins 'out_*' \
	  --map $$(PLATFORM_DIR)/sg13g2.map

$(1)-equivalence: $(1)-synth
	$$(MAKE) equivalence RTL_LIST=$$($(2)_RTL_LIST) SYNTH_DIR=$$($(2)_SYNTH_DIR) EQ_DIR=build/eq_$(1)

$(1)-equivalence-layout: $$($(2)_DB) $(1)-synth
	rm -rf $$($(2)_EQ_LAYOUT_DIR)
	mkdir -p $$($(2)_EQ_LAYOUT_DIR)/in
	$$(PYTHON) scripts/drop_outputs.py --top $$(TOP) --port scan_out_e $$($(2)_LAYOUT_DIR)/$(1).v \
	  > $$($(2)_EQ_LAYOUT_DIR)/in/$$(TOP).v
	cp $$($(2)_SYNTH_DIR)/$$(TOP).v $$($(2)_EQ_LAYOUT_DIR)/in/synth.v
	$$(call equiv_netlist_reference,$$(TOP),$$($(2)_EQ_LAYOUT_DIR)/in/synth.v,$$($(2)_EQ_LAYOUT_DIR)/in/ref.v,scan_out_e)
	$$(call equiv_job_netlists,$$(TOP),$$($(2)_EQ_LAYOUT_DIR)/$$(TOP).job)
	$$(call equivalence,$$($(2)_EQ_LAYOUT_DIR),$$($(2)_EQ_LAYOUT_DIR)/$$(TOP).job)

$(1)-floorplan-check:
	for file in $$(LP_DIR)/1_floorplan.def $$($(2)_LAYOUT_DIR)/$(1).def; do \
	  test -f $$$$file || { echo "$(1)-floorplan-check: $$$$file is not built"; exit 1; }; \
	done
	FLOW_VARIANT=lp python3 scripts/check_floorplan.py --floorplan $$(LP_DIR)/1_floorplan.def \
	  $$($(2)_LAYOUT_DIR)/$(1).def --utilization $$(LP_UTILIZATION)
endef

# the copies that a functional ECO after release 1.3 starts from: the RTL, bench and model of the ECO
# before it, with its own patches applied. $(1) its name, $(2) its variable prefix, $(3) the variable
# prefix of the ECO before it
define eco_copy_rules
$(2)_TB := $$($(2)_DIR)/tb/slc_tb.sv
$(2)_MODEL := $$($(2)_DIR)/model/slc_model.py

.PHONY: $(1)-rtl $(1)-synth $(1)-tb $(1)-model

$(1)-rtl: $$($(2)_RTL_LIST)

$$($(2)_RTL_LIST): $$(call hashed,$$($(2)_RTL_PATCH)) $$($(3)_RTL_LIST)
	rm -rf $$($(2)_DIR)/rtl
	mkdir -p $$($(2)_DIR)
	cd $$($(3)_DIR) && cp --parents $$$$(sed 's|^$$($(3)_DIR)/||' $$(CURDIR)/$$($(3)_RTL_LIST)) $$(CURDIR)/$$($(2)_DIR)
	patch -p1 -s -d $$($(2)_DIR) --no-backup-if-mismatch < $$($(2)_RTL_PATCH)
	sed 's|^$$($(3)_DIR)/|$$($(2)_DIR)/|' $$($(3)_RTL_LIST) > $$@.part
	mv $$@.part $$@

$(1)-synth: $$($(2)_RTL_LIST)
	$$(MAKE) synth RTL_LIST=$$($(2)_RTL_LIST) SYNTH_DIR=$$($(2)_SYNTH_DIR)

$(1)-tb: $$($(2)_TB)

$$($(2)_TB): $$($(3)_TB) eco/$(1)_tb.patch
	rm -rf $$($(2)_DIR)/tb
	mkdir -p $$($(2)_DIR)/tb
	cp $$($(3)_TB) $$@
	patch -s -p1 -d $$($(2)_DIR) --no-backup-if-mismatch < eco/$(1)_tb.patch

$(1)-model: $$($(2)_MODEL)

$$($(2)_MODEL): $$($(3)_MODEL) $$(wildcard eco/$(1)_model.patch)
	rm -rf $$($(2)_DIR)/model
	mkdir -p $$($(2)_DIR)/model
	cp $$($(3)_MODEL) $$@
	if [ -f eco/$(1)_model.patch ]; then patch -s -p1 -d $$($(2)_DIR) --no-backup-if-mismatch < eco/$(1)_model.patch; fi
	$$(PYTHON) $$@ --selftest > $$($(2)_DIR)/model/selftest.log
endef

$(ECO2_DB): $(call hashed,$(ECO2_SCRIPTS) $(ECO2_CHANGE) flow/settings.tcl flow/lp/settings.tcl flow/clocks.tcl $(SDC_FILES)) build/slc_lp/eco1.odb
	$(call eco_round,$(ECO2_ENV),eco2,$(ECO2_LAYOUT_DIR))

# the nets whose wiring differs between release 1.2's layout and the ECO's, each with its class
# (gone, new or rewired; routed by the ECO or changed by the router beside it), for the run record
.PHONY: eco2-route-diff
eco2-route-diff: $(ECO2_DB)
	$(PYTHON) scripts/route_diff.py $(LP_DIR)/eco1.def $(ECO2_LAYOUT_DIR)/eco2.def \
	  --touched $(ECO2_LAYOUT_DIR)/eco2_routed_nets.txt --list $(ECO2_LAYOUT_DIR)/reports/9_eco2_nets.rpt

# the ECO's GDS, picture, route and notch checks, equivalence and floorplan check
$(eval $(call eco_layout_rules,eco2,ECO2,9_eco2_cells.rpt,eco2_routed_nets.txt,eco2,ECO (added cells and routed nets marked)))

# release 1.2's layout netlist against the patched netlist, which must differ with a counterexample and
# not end without an answer
.PHONY: eco2-equivalence-release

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
