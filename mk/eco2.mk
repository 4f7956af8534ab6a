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
            --substitute 'u_lead_intake.fault$$_DFF_PP0_/Q=u_lead_intake.frame_fault$$_DFF_PP0_/Q'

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
ECO2_RUN = mkdir -p $(ECO2_LAYOUT_DIR) && $(ECO2_ENV) taskset -c $(THREAD_CPUS) $(PNR) -no_init -exit -threads $(THREADS)

eco2: $(ECO2_DB)

build/slc_lp/eco1.odb:
	$(MAKE) lp-eco1

$(ECO2_DB): $(call hashed,eco/eco2.tcl $(ECO2_CHANGE) flow/settings.tcl flow/lp/settings.tcl flow/clocks.tcl $(SDC_FILES)) build/slc_lp/eco1.odb
	$(ECO2_RUN) eco/eco2.tcl > $(ECO2_LAYOUT_DIR)/9_eco2.log 2>&1
	grep '^eco:' $(ECO2_LAYOUT_DIR)/9_eco2.log
