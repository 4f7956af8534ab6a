# the low-power revision: its own RTL list, synthesis, layout and pin stage, each in folders of its
# own, made by release 1.0's rules with the revision's folders and the layout settings of flow/lp;
# make lp-TARGET runs TARGET for the revision (lp-synth, lp-eco1, lp-eco1-gds, lp-equivalence, ...)
LP_DIR := build/slc_lp
LP_SYNTH_DIR := build/synth_lp
LP_RTL_LIST := rtl/slc_lp.f

# release 1.1's outline with the revision's smaller netlist: 1,184,217 um2 of synthesized cells over
# the rows that release 1.0's 1,229,682 um2 filled to 63%
LP_UTILIZATION := 0.60
LP_VARS := RTL_LIST=$(LP_RTL_LIST) SYNTH_DIR=$(LP_SYNTH_DIR) FLOW_DIR=$(LP_DIR) BUILD_DIR=$(LP_DIR) FLOW_VARIANT=lp \
           EQ_DIR=build/eq_lp EQ_LAYOUT_DIR=build/eq_layout_lp DESIGN_JSON=designs/slc_lp.json \
           PICTURE=doc/layout/slc_lp_placed.png ROUTED_PICTURE=doc/layout/slc_lp_routed.png \
           FLOORPLAN_UTILIZATION=$(LP_UTILIZATION)

lp-%:
	$(MAKE) $* $(LP_VARS)

# the revision's design file is release 1.0's with the revision's RTL list: the same bench, cases
# and plusargs
.PHONY: lp-design-check
lp-design-check:
	diff <(jq -S 'del(.files)' designs/slc.json) <(jq -S 'del(.files)' designs/slc_lp.json)
	diff <(jq -r '.files[]' designs/slc_lp.json) $(LP_RTL_LIST)

# the revision's synthesized netlist against release 1.1's RTL, whose registers load in the same
# cycles; the gated clocks stand against the release's enables
EQ_LP_RELEASE_DIR := build/eq_lp_release

.PHONY: lp-equivalence-release
lp-equivalence-release:
	$(MAKE) lp-synth
	rm -rf $(EQ_LP_RELEASE_DIR)
	mkdir -p $(EQ_LP_RELEASE_DIR)/in
	cp $(LP_SYNTH_DIR)/$(TOP).v $(EQ_LP_RELEASE_DIR)/in/$(TOP).v
	$(call equiv_reference,$(TOP),rtl/slc.f,$(EQ_LP_RELEASE_DIR)/in/ref.v)
	$(call equiv_job_netlists,$(TOP),$(EQ_LP_RELEASE_DIR)/$(TOP).job)
	$(call equivalence,$(EQ_LP_RELEASE_DIR),$(EQ_LP_RELEASE_DIR)/$(TOP).job)

# where the placer put each unit of release 1.1 and of the revision, and each clock gate against its
# registers
.PHONY: unit-places
unit-places:
	$(PYTHON) scripts/unit_places.py $(FLOW_DIR)/eco1.def $(LP_DIR)/eco1.def

# the revision's LEF abstract against release 1.1's: the same SIZE, pins and OVERLAP footprint, so
# that it drops into the chip's floorplan in release 1.1's place
.PHONY: lp-abstract-check
lp-abstract-check:
	$(MAKE) views
	$(MAKE) views PAIR_VARIANT=lp
	$(PYTHON) scripts/abstract_compare.py $(FLOW_DIR)/slc.lef $(LP_DIR)/slc.lef
