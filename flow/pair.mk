# the hardened block's views and the test top that abuts two instances of it
# PAIR_VARIANT=lp builds the same top on the block's low-power revision, PAIR_VARIANT=eco2 on release
# 1.3's ECO of it, PAIR_VARIANT=eco3 on release 1.4's, PAIR_VARIANT=eco4 on release 1.5's and
# PAIR_VARIANT=eco5 on release 1.6's, each in folders of its own
PAIR_VARIANT ?=
PAIR_VARIANTS := lp eco2 eco3 eco4 eco5
ifneq ($(filter-out $(PAIR_VARIANTS),$(PAIR_VARIANT)),)
$(error PAIR_VARIANT=$(PAIR_VARIANT): give none, or one of $(PAIR_VARIANTS))
endif
VARIANT_SUFFIX := $(if $(PAIR_VARIANT),_$(PAIR_VARIANT))

PAIR := slc_pair
PAIR_LEVEL := $(PAIR)$(VARIANT_SUFFIX)
PAIR_DIR := build/$(PAIR_LEVEL)
PAIR_THREADS ?= 4
PAIR_CPUS ?= 4-7
PAIR_SYNTH_DIR := build/synth$(VARIANT_SUFFIX)
PAIR_NETLIST := $(PAIR_SYNTH_DIR)/$(PAIR).v
PAIR_SDC := constraints/$(PAIR_LEVEL)_func.sdc
PAIR_INSERTION := constraints/$(PAIR_LEVEL)_insertion.sdc

# the block's layout; BLOCK_DIR=FOLDER builds the top on a copy of it elsewhere. Release 1.1's ECO
# and the revision's pin stage write eco1.*, the functional ECOs eco2.* to eco5.*
BLOCK_DIR := build/slc$(VARIANT_SUFFIX)
BLOCK_LAYOUT := $(if $(filter eco2 eco3 eco4 eco5,$(PAIR_VARIANT)),$(PAIR_VARIANT),eco1)
BLOCK_VIEWS := $(BLOCK_DIR)/slc_slow.lib $(BLOCK_DIR)/slc_typ.lib $(BLOCK_DIR)/slc_fast.lib
BLOCK_LEF := $(BLOCK_DIR)/slc.lef

.PHONY: views pair-synth

# views of the block, one router session for each corner with only that corner's libraries and
# parasitics; the database of the block's last ECO by default, or VIEW_DB=...6_cts.odb
# VIEW_PARASITICS=placement.
# the database is no prerequisite, so that these targets never start the block's own flow; a
# database newer than any view marks the views out of date instead
VIEW_DIR := build/views$(VARIANT_SUFFIX)
VIEW_CORNERS := slow typ fast
VIEW_CPUS ?= 8-11
VIEW_THREADS ?= 4
VIEW_DB ?= $(BLOCK_DIR)/$(BLOCK_LAYOUT).odb
VIEW_SPEF ?= $(BLOCK_DIR)/$(BLOCK_LAYOUT).spef
VIEW_SPEFS := $(VIEW_CORNERS:%=$(VIEW_DIR)/slc_%.spef)
VIEW_ENV = BUILD_DIR=$(BLOCK_DIR) VIEW_DB=$(VIEW_DB) VIEW_DIR=$(VIEW_DIR) $(if $(VIEW_PARASITICS),VIEW_PARASITICS=$(VIEW_PARASITICS))
VIEW_RUN = taskset -c $(VIEW_CPUS) $(PNR) -no_init -exit -threads $(VIEW_THREADS)
VIEW_STALE := $(sort $(foreach view,$(BLOCK_VIEWS) $(VIEW_SPEFS),$(shell test -f $(VIEW_DB) && test $(VIEW_DB) -nt $(view) && echo views-stale)))

.PHONY: views-stale
views: $(BLOCK_VIEWS) $(BLOCK_LEF)

# wire capacitance of the route stage's extraction, 12% over nominal at the slow corner and 12%
# under at the fast one, the RC corners that sign-off extracts at
VIEW_CAPACITANCE_slow := 1.12
VIEW_CAPACITANCE_typ := 1
VIEW_CAPACITANCE_fast := 0.88

$(VIEW_DIR)/slc_%.spef: $(VIEW_STALE)
	test -f $(VIEW_SPEF) || { echo "views: $(VIEW_SPEF) is not built"; exit 1; }
	mkdir -p $(VIEW_DIR)
	sed '1,40s/^\*C_UNIT 1 PF$$/*C_UNIT $(VIEW_CAPACITANCE_$*) PF/' $(VIEW_SPEF) > $@.part
	head -n 40 $@.part | grep -q '^\*C_UNIT $(VIEW_CAPACITANCE_$*) PF$$' || { echo "views: no capacitance unit in $(VIEW_SPEF)"; exit 1; }
	mv $@.part $@

# the model, then its checks that carry a bound without clock latency raised by that latency
$(BLOCK_DIR)/slc_%.lib: flow/views.tcl flow/settings.tcl scripts/raise_checks.py $(VIEW_STALE) \
  $(if $(VIEW_PARASITICS),,$(VIEW_DIR)/slc_%.spef)
	test -f $(VIEW_DB) || { echo "views: $(VIEW_DB) is not built"; exit 1; }
	mkdir -p $(VIEW_DIR)/$*
	$(VIEW_ENV) VIEW_CORNER=$* $(VIEW_RUN) flow/views.tcl > $(VIEW_DIR)/$*/views.log 2>&1
	$(PYTHON) scripts/raise_checks.py --offsets $(VIEW_DIR)/$*/slc_$*.offsets --out $@ $(VIEW_DIR)/$*/slc_$*.raw.lib

$(BLOCK_LEF): $(BLOCK_DIR)/slc_slow.lib

# each model against the routed block at every port, clock and check, corner by corner, the three
# corners side by side; VIEW_MODELS=DIR checks the models in another folder
VIEW_MODELS ?= $(BLOCK_DIR)
VIEW_CHECK = $(VIEW_ENV) VIEW_CORNER=$$corner VIEW_MODEL=$(VIEW_MODELS)/slc_$$corner.lib $(VIEW_RUN) flow/views_check.tcl

.PHONY: views-check
views-check: $(BLOCK_VIEWS) $(VIEW_SPEFS) flow/views_check.tcl
	for corner in $(VIEW_CORNERS); do \
	  mkdir -p $(VIEW_DIR)/$$corner; \
	  rm -f $(VIEW_DIR)/$$corner/check.status $(VIEW_DIR)/$$corner/check_block.log $(VIEW_DIR)/$$corner/check.log; \
	  ( set +e; \
	    VIEW_SIDE=block $(VIEW_CHECK) > $(VIEW_DIR)/$$corner/check_block.log 2>&1 && \
	    VIEW_SIDE=model $(VIEW_CHECK) > $(VIEW_DIR)/$$corner/check.log 2>&1; \
	    echo $$? > $(VIEW_DIR)/$$corner/check.status ) & \
	done; \
	wait; \
	failed=0; \
	for corner in $(VIEW_CORNERS); do \
	  grep -h -A20 '^views:' $(VIEW_DIR)/$$corner/check_block.log $(VIEW_DIR)/$$corner/check.log || true; \
	  test "$$(cat $(VIEW_DIR)/$$corner/check.status 2>/dev/null)" = 0 || failed=1; \
	done; \
	test $$failed -eq 0

# synthesis of the top with the block as a black box of its slow view
pair-synth: $(PAIR_NETLIST)

$(PAIR_NETLIST): SYNTH_THREADS = $(PAIR_THREADS)
$(PAIR_NETLIST): rtl/slc_pair.sv $(PAIR_SDC) constraints/slc_pair_func.sdc constraints/slc_pair_io.sdc \
  constraints/slc_pair_exceptions.sdc constraints/slc_clocks.sdc tools/synth.tcl $(BLOCK_DIR)/slc_slow.lib $(BLOCK_LEF)
	mkdir -p $(PAIR_SYNTH_DIR)/$(PAIR)
	echo rtl/slc_pair.sv > $(PAIR_SYNTH_DIR)/$(PAIR)/files.f
	taskset -c $(PAIR_CPUS) $(call synthesize,$(PAIR),$(PAIR_SYNTH_DIR)/$(PAIR)/files.f,$(PAIR_SDC),$(PAIR_SYNTH_DIR)/$(PAIR),$(BLOCK_DIR)/slc_slow.lib,$(BLOCK_LEF))
	cp $(PAIR_SYNTH_DIR)/$(PAIR)/$(PAIR).v $@

# layout of the top, stage by stage; each stage's wall time goes beside its log
PAIR_ENV = BUILD_DIR=$(PAIR_DIR) NETLIST=$(PAIR_NETLIST) SDC=$(PAIR_SDC) BLOCK_DIR=$(BLOCK_DIR)
PAIR_RUN = mkdir -p $(PAIR_DIR) && $(PAIR_ENV) /usr/bin/time -f '%e s' -o $(PAIR_DIR)/$(1).time \
           taskset -c $(PAIR_CPUS) $(PNR) -no_init -exit -threads $(PAIR_THREADS) flow/pair/$(2).tcl > $(PAIR_DIR)/$(1).log 2>&1
PAIR_MODES := func shift
PAIR_SDC_FILES = $(sort $(PAIR_MODES:%=constraints/$(PAIR_LEVEL)_%.sdc) $(PAIR_MODES:%=constraints/slc_pair_%.sdc) \
  constraints/slc_pair_io.sdc constraints/slc_pair_exceptions.sdc $(PAIR_INSERTION) constraints/slc_clocks.sdc)
PAIR_BLOCK_VIEWS = $(BLOCK_LEF) $(BLOCK_DIR)/slc_slow.lib $(BLOCK_DIR)/slc_fast.lib

.PHONY: pair-floorplan pair-pdn pair-place pair-cts pair-route pair-timing pair-gds pair-notch-picture

# the block's insertion behind its clock pins, which the port budgets add, is written from the routed
# block by make pair-insertion and committed, so a variant stops here until it has its own
$(PAIR_INSERTION):
	@echo "$@ is not written: make pair-insertion$(if $(PAIR_VARIANT), PAIR_VARIANT=$(PAIR_VARIANT)) writes it from $(BLOCK_DIR)/$(BLOCK_LAYOUT).odb"; exit 1

pair-floorplan: $(PAIR_DIR)/1_floorplan.odb
pair-pdn: $(PAIR_DIR)/2_pdn.odb
pair-place: $(PAIR_DIR)/3_place.odb
pair-cts: $(PAIR_DIR)/4_cts.odb
pair-route: $(PAIR_DIR)/final.odb

$(PAIR_DIR)/1_floorplan.odb: flow/pair/floorplan.tcl flow/pair/notch.tcl flow/pair/settings.tcl $(PAIR_NETLIST) $(PAIR_BLOCK_VIEWS)
	$(call PAIR_RUN,1_floorplan,floorplan)

$(PAIR_DIR)/2_pdn.odb: flow/pair/pdn.tcl flow/pair/settings.tcl $(PAIR_DIR)/1_floorplan.odb
	$(call PAIR_RUN,2_pdn,pdn)

$(PAIR_DIR)/3_place.odb: flow/pair/place.tcl flow/pair/notch.tcl flow/pair/settings.tcl $(PAIR_SDC_FILES) $(PAIR_DIR)/2_pdn.odb
	$(call PAIR_RUN,3_place,place)

$(PAIR_DIR)/4_cts.odb: flow/pair/cts.tcl flow/pair/notch.tcl flow/pair/settings.tcl $(PAIR_SDC_FILES) $(PAIR_DIR)/3_place.odb
	$(call PAIR_RUN,4_cts,cts)

$(PAIR_DIR)/final.odb: flow/pair/route.tcl flow/pair/notch.tcl flow/pair/settings.tcl $(PAIR_SDC_FILES) $(PAIR_DIR)/4_cts.odb
	$(call PAIR_RUN,5_route,route)
	grep -E '^(antenna diodes|antenna violations|router violations)' $(PAIR_DIR)/5_route.log

# slack of each mode at the slow and the fast corner, one corner in each session
pair-timing: $(PAIR_DIR)/final.odb flow/pair/timing.tcl
	for corner in slow fast; do \
	  for mode in $(PAIR_MODES); do \
	    $(PAIR_ENV) PAIR_CORNER=$$corner PAIR_SDC=constraints/$(PAIR_LEVEL)_$$mode.sdc taskset -c $(PAIR_CPUS) \
	      $(PNR) -no_init -exit -threads $(PAIR_THREADS) flow/pair/timing.tcl > $(PAIR_DIR)/7_timing_$${mode}_$$corner.log 2>&1; \
	    grep '^timing' $(PAIR_DIR)/7_timing_$${mode}_$$corner.log; \
	  done; \
	done

# the layout stream, with the block's own GDS merged in beside the cells'; the reader takes relative
# LEF and layout paths from the DEF's folder, so every path is given whole
pair-gds: $(PAIR_DIR)/final.gds

BLOCK_GDS ?= $(BLOCK_DIR)/$(BLOCK_LAYOUT).gds

$(PAIR_DIR)/final.gds: flow/gds.py $(PAIR_DIR)/final.odb
	test -f $(BLOCK_GDS) || { echo "pair-gds: $(BLOCK_GDS) is not built"; exit 1; }
	$(PYTHON_EXE) flow/gds.py --def $(PAIR_DIR)/final.def --top $(PAIR) --tech $(PLATFORM_DIR)/sg13g2.lyt \
	  --map $(PLATFORM_DIR)/sg13g2.map --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --lef $(abspath $(BLOCK_LEF)) --gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  --gds $(abspath $(BLOCK_GDS)) --out $@ > $(PAIR_DIR)/8_gds.log 2>&1

# picture of the routed top, drawn as the macro's is
PAIR_PICTURE ?= doc/layout/$(PAIR_LEVEL)_routed.png
pair-picture: $(PAIR_DIR)/final.odb flow/picture.tcl flow/picture_shrink.py
	PICTURE_DEF=$(PAIR_DIR)/final.def PICTURE_PNG=$(PAIR_DIR)/$(PAIR_LEVEL)_routed_full.png PICTURE_ROUTED=1 \
	  PICTURE_EXTRA_LEFS=$(BLOCK_LEF) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit flow/picture.tcl > $(PAIR_DIR)/picture.log 2>&1
	$(PYTHON_EXE) flow/picture_shrink.py $(PAIR_DIR)/$(PAIR_LEVEL)_routed_full.png $(PAIR_PICTURE) 1 routed

# the inner corner of the west block's notch, with the top's cells that its out_* pins drive
PAIR_NOTCH_PICTURE ?= doc/layout/$(PAIR_LEVEL)_notch.png
pair-notch-picture: $(PAIR_DIR)/final.odb flow/pair/notch_picture.tcl flow/pair/notch.tcl
	BUILD_DIR=$(PAIR_DIR) BLOCK_DIR=$(BLOCK_DIR) PICTURE_DEF=$(PAIR_DIR)/final.def PICTURE_PNG=$(PAIR_NOTCH_PICTURE) \
	  QT_QPA_PLATFORM=offscreen taskset -c $(PAIR_CPUS) openroad -no_init -gui -exit flow/pair/notch_picture.tcl \
	  > $(PAIR_DIR)/notch_picture.log 2>&1
	tail -n 1 $(PAIR_DIR)/notch_picture.log

# the test top's design file on the low-power revision is release 1.1's, with the revision's RTL list
# and its own constraints
.PHONY: pair-design-check
pair-design-check:
	diff <(jq -S 'del(.files, .flow.sdc)' designs/slc_pair.json) <(jq -S 'del(.files, .flow.sdc)' designs/slc_pair_lp.json)
	diff <(jq -r '.files[]' designs/slc_pair_lp.json) <(cat rtl/slc_lp.f; echo rtl/slc_pair.sv)
	diff <(jq -r '.flow.sdc[]' designs/slc_pair_lp.json) <(echo constraints/slc_pair_lp_func.sdc)

# the test top on a functional ECO takes the revision's design file, with the ECO's copy of the RTL
# list and its own constraints
define pair_eco_design_check
.PHONY: pair-$(1)-design-check
pair-$(1)-design-check: build/$(1)/rtl/slc_$(1).f
	diff <(jq -S 'del(.files, .flow.sdc)' designs/slc_pair_lp.json) <(jq -S 'del(.files, .flow.sdc)' designs/slc_pair_$(1).json)
	diff <(jq -r '.files[]' designs/slc_pair_$(1).json) <(cat build/$(1)/rtl/slc_$(1).f; echo rtl/slc_pair.sv)
	diff <(jq -r '.flow.sdc[]' designs/slc_pair_$(1).json) <(echo constraints/slc_pair_$(1)_func.sdc)
endef

$(foreach eco,eco2 eco3 eco4 eco5,$(eval $(call pair_eco_design_check,$(eco))))

# an ECO's LEF abstract against that of the release before it: the same SIZE, pins and OVERLAP
# footprint, so that it takes that release's place in the chip's floorplan. $(1) the ECO, $(2) the
# layout before it
define eco_abstract_check
.PHONY: $(1)-abstract-check
$(1)-abstract-check:
	$$(MAKE) views PAIR_VARIANT=$(2)
	$$(MAKE) views PAIR_VARIANT=$(1)
	$$(PYTHON) scripts/abstract_compare.py build/slc_$(2)/slc.lef build/slc_$(1)/slc.lef
endef

$(eval $(call eco_abstract_check,eco2,lp))
$(eval $(call eco_abstract_check,eco3,eco2))
$(eval $(call eco_abstract_check,eco4,eco3))
$(eval $(call eco_abstract_check,eco5,eco4))
