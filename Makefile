SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := ci

RANK ?= 2
PYTHON ?= python3
VERILATOR ?= verilator
SIGNOFF ?= signoff
JOBS ?= 8

include tools/tools.mk

# a stage is redone when its inputs' content changes, not their dates: each source stands for a
# checksum file that is rewritten only when the source's content differs from the last one seen
HASH_DIR := build/hash
hashed = $(addprefix $(HASH_DIR)/,$(addsuffix .sha256,$(1)))

.PHONY: content-check
$(HASH_DIR)/%.sha256: % content-check
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

TOP := slc
RTL_LIST := rtl/slc.f
FUNC_SDC := constraints/slc_func.sdc
DESIGN_JSON := designs/slc.json

SYNTH_DIR := build/synth
EQ_DIR := build/eq
BENCH_DIR := build/bench
FLOW_DIR := build/slc
SIGNOFF_DIR := build/signoff

NETLIST := $(SYNTH_DIR)/$(TOP).v

SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_MODELS := tb/models/sg13g2_cells.sv

.PHONY: lint bench cases cases-check synth equivalence equivalence-layout route-check pair-route-check signoff-design signoff-early ci signoff versions

# placement and routing stages: floorplan, scan, pdn, place, groute, picture, check_floorplan
-include flow/flow.mk

# the test top's layout, and the checks that have make files of their own
-include flow/pair.mk
-include $(wildcard mk/*.mk)

# lint
lint:
	$(VERILATOR) --lint-only -Wall -Wno-fatal --top-module $(TOP) -GRANK=$(RANK) \
	  -f $(RTL_LIST) $(CELL_MODELS) $(SRAM_MODELS)
	$(call elaborate,$(RTL_LIST),$(TOP)) $(CELL_MODELS) $(SRAM_MODELS)

# benches in the simulator that sign-off uses, every run of each design's list; the simulator's own
# report lines after the bench's last line are left out
BENCH_DESIGNS := slc slc_pair

bench: $(addprefix bench-,$(BENCH_DESIGNS))

bench-%: designs/%.json
	rm -rf $(BENCH_DIR)/$*
	mkdir -p $(BENCH_DIR)/$*
	$(VERILATOR) --binary --timing -Wno-fatal -j $(JOBS) +define+FUNCTIONAL --Mdir $(BENCH_DIR)/$*/obj -o bench \
	  --top-module $$(jq -r .bench.top $<) $(CELL_MODELS) $(SRAM_MODELS) \
	  $$(jq -r '.files[], .bench.files[]' $<) > $(BENCH_DIR)/$*/build.log 2>&1
	period=$$(jq -r '.clocks[0].period_ns' $<); \
	failed=0; passed=0; \
	while read -r plusargs; do \
	  log=$(BENCH_DIR)/$*/$$(echo "$$plusargs" | tr -d '+' | tr ' =' ',-').log; \
	  $(BENCH_DIR)/$*/obj/bench $$plusargs +period_ns=$$period > $$log 2>&1 || true; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    passed=$$((passed + 1)); echo "pass  $* $$plusargs"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $* $$plusargs, see $$log"; \
	  fi; \
	done < <(jq -r '.bench.plusargs[]' $<); \
	echo "bench $*: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

# expected results and taps from the reference model
cases:
	$(PYTHON) model/slc_model.py --rank $(RANK) tests/cases/*.case
	$(PYTHON) model/slc_model.py --taps-hex tests/cases/*.taps

# the committed expected files and taps are what the model writes now, their source line aside
cases-check:
	rm -rf build/cases
	mkdir -p build/cases/expected
	cp tests/cases/*.taps build/cases/
	$(PYTHON) model/slc_model.py --rank $(RANK) --out build/cases/expected tests/cases/*.case > build/cases/model.log
	$(PYTHON) model/slc_model.py --taps-hex build/cases/*.taps >> build/cases/model.log
	diff -r tests/cases/expected build/cases/expected
	for taps in build/cases/*.taps.hex; do \
	  diff <(tail -n +2 tests/cases/$$(basename $$taps)) <(tail -n +2 $$taps); \
	done

# synthesis at the slow corner
synth: $(NETLIST)

SYNTH_SDC_FILES := $(filter-out constraints/slc_pair%,$(wildcard constraints/*.sdc))

$(NETLIST): $(call hashed,$(RTL_LIST) $(shell cat $(RTL_LIST) 2>/dev/null) $(SYNTH_SDC_FILES) tools/synth.tcl)
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(TOP),$(RTL_LIST),$(FUNC_SDC),$(SYNTH_DIR))
	cat $(SYNTH_DIR)/$(TOP).units.txt

# synthesized netlist against the RTL
equivalence: $(NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp $(NETLIST) $(EQ_DIR)/in/$(TOP).v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	$(call equiv_reference,$(TOP),$(RTL_LIST),$(EQ_DIR)/in/ref.v)
	$(call equiv_job,$(TOP),$(EQ_DIR)/$(TOP).job)
	$(call equivalence,$(EQ_DIR),$(EQ_DIR)/$(TOP).job)

# routed netlist against the synthesized one, which equivalence proves against the RTL: repair
# restructures the arithmetic, and against the RTL 430 of its cones were undecided after 30 minutes.
# The scan outputs, which the stitched chains drive and the RTL holds low, leave both sides, and the
# job holds scan_en_w and scan_mode_w at 0
LAYOUT_NETLIST := $(FLOW_DIR)/final.v
EQ_LAYOUT_DIR := build/eq_layout

equivalence-layout: $(FLOW_DIR)/final.odb $(NETLIST)
	rm -rf $(EQ_LAYOUT_DIR)
	mkdir -p $(EQ_LAYOUT_DIR)/in
	$(PYTHON) scripts/drop_outputs.py --top $(TOP) --port scan_out_e $(LAYOUT_NETLIST) > $(EQ_LAYOUT_DIR)/in/$(TOP).v
	cp $(NETLIST) $(EQ_LAYOUT_DIR)/in/synth.v
	$(call equiv_netlist_reference,$(TOP),$(EQ_LAYOUT_DIR)/in/synth.v,$(EQ_LAYOUT_DIR)/in/ref.v,scan_out_e)
	$(call equiv_job_netlists,$(TOP),$(EQ_LAYOUT_DIR)/$(TOP).job)
	$(call equivalence,$(EQ_LAYOUT_DIR),$(EQ_LAYOUT_DIR)/$(TOP).job)

# sign-off checks that need only the sources, with mutants where the bench passes
SOURCE_CHECKS_slc := lock,design,bench,mutants
SOURCE_CHECKS_slc_eco1 := lock,design,bench
SOURCE_CHECKS_slc_pair := lock,design,bench
SOURCE_CHECKS_slc_lp := lock,design,bench
SOURCE_CHECKS_slc_pair_lp := lock,design,bench

signoff-design: signoff-design-slc signoff-design-slc_eco1 signoff-design-slc_pair signoff-design-slc_lp \
  signoff-design-slc_pair_lp signoff-design-slc_eco2 signoff-design-slc_eco3 signoff-design-slc_eco4 \
  signoff-design-slc_eco5

signoff-design-%:
	$(SIGNOFF) run signoff/$*.toml --only $(SOURCE_CHECKS_$*) --out $(SIGNOFF_DIR)/$*.design

# constraints and taps before routing, on the placed design where there is one
signoff-early: $(NETLIST)
	input=$(NETLIST); \
	if [ -f $(FLOW_DIR)/4_place.def ]; then input=$(FLOW_DIR)/4_place.def; fi; \
	$(SIGNOFF) run signoff/slc.toml --early $$input

# the routed macro: router markers and negative slack fail unless the pending list names them
route-check: $(FLOW_DIR)/final.odb
	$(PYTHON) scripts/check_route.py --level $(TOP) --drc $(FLOW_DIR)/reports/8_eco_drc.rpt \
	  --slack $(FLOW_DIR)/reports/8_eco.rpt --pending signoff/pending

# the routed test top: router markers and negative slack of either mode at the slow and fast corners
pair-route-check: pair-timing
	$(PYTHON) scripts/check_route.py --level $(PAIR_LEVEL) --drc $(PAIR_DIR)/reports/6_route_drc.rpt \
	  $$(for log in $(PAIR_DIR)/7_timing_*.log; do echo --timing $$log; done) --pending signoff/pending

# CI: release 1.0's flow to its routed database and release 1.1's ECO on it, which the revision's
# frozen pins and the test tops start from; the low-power revision at full size through detailed
# routing with its sign-off level's own checks, its equivalence proofs and gate benches; its test top
# through detailed routing with flat timing. Release 1.0's layout checks (GDS, notch, floorplan,
# routed netlist's equivalence, clock report, scan shift, four-state reset) and the default test top
# are left to make signoff, which rebuilds and checks every level; their layouts are frozen
ifneq ($(wildcard flow/flow.mk),)
CI_LAYOUT := route-check
CI_ECO := eco1 eco1-route-check eco1-notch-check
CI_LP := lp-design-check unit-lp-gates unit-lp-gates-fail lp-equivalence ci-lp-layout lp-equivalence-layout \
  lp-abstract-check
endif
ifneq ($(wildcard flow/pair.mk),)
CI_PAIR := bench-iface bench-pair-apb pair-design-check ci-pair-lp
endif
CI_ECO2 := eco2-cases-check eco2-change-check eco2-equivalence bench-eco2-new eco2-bench-seen-to-fail ci-eco2-layout
CI_ECO3 := eco3-cases-check eco3-change-check eco3-equivalence bench-eco3-locked bench-eco3-new eco3-bench-seen-to-fail \
  pair-eco3-design-check ci-eco3-layout
CI_ECO4 := eco4-change-check eco4-equivalence bench-eco4-locked bench-eco4-new eco4-bench-seen-to-fail \
  pair-eco4-design-check ci-eco4-layout
CI_ECO5 := eco5-cases-check eco5-change-check eco5-equivalence bench-eco5-locked bench-eco5-new eco5-bench-seen-to-fail \
  pair-eco5-design-check ci-eco5-layout

.PHONY: ci-lp-layout ci-pair-lp
ci-lp-layout:
	$(MAKE) lp-eco1-gds
	$(MAKE) -k $(OWN_CHECKS_slc_lp) $(OWN_SETTINGS_slc_lp)

ci-pair-lp:
	$(MAKE) lp-eco1
	$(MAKE) -k pair-gds $(OWN_CHECKS_slc_pair_lp) $(OWN_SETTINGS_slc_pair_lp)

# the stray-row engine's unit bench, with the lanes' clock-gate enable checked in every cycle
.PHONY: unit-engine
unit-engine:
	RANK=$(RANK) BUILD_DIR=build/unit taskset -c 12-14 sh tests/unit/run_stray_engine.sh stray_engine_tb

# the stream units' benches (intake, binning, scale, fit, correction) against the model's cases; the
# fit's bench counts the saturation events, which the sign-off bench does not
.PHONY: unit-streams
unit-streams:
	taskset -c 12-14 bash tests/unit/run.sh all

# from RTL freeze on
CI_COVERAGE := coverage unit-engine unit-streams

ci: lint cases-check signoff-design synth equivalence $(CI_COVERAGE) $(CI_LAYOUT) $(CI_ECO) $(CI_LP) $(CI_PAIR) \
  $(CI_ECO2) $(CI_ECO3) $(CI_ECO4) $(CI_ECO5) signoff-early

# whole sign-off runs from a clean checkout: release 1.0's macro, its ECO, the test top on the ECO's
# views, the low-power revision, the functional ECOs of releases 1.3 to 1.6 and their test tops, each
# level built first and each run followed by the project's own checks on the layout that it signed.
# Every run and check is made before the verdict; one that fails, or a verdict other than SIGNOFF
# PASS, fails the target. SIGNOFF_FLAGS=--record renews runs/signoff.csv, --release
# applies the release bars
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS ?= slc slc_eco1 slc_pair slc_lp slc_pair_lp slc_eco2 slc_pair_eco2 slc_eco3 slc_pair_eco3 slc_eco4 \
  slc_pair_eco4 slc_eco5 slc_pair_eco5
CLOCK_BOUNDS := CLOCK_INSERTION_LIMIT=3.0 CLOCK_SKEW_LIMIT=0.6

OWN_CHECKS_slc := scan-shift reset-xcheck clock-report check_floorplan notch-check route-check
OWN_CHECKS_slc_eco1 := scan-shift reset-xcheck clock-report check_floorplan eco1-notch-check eco1-route-check views-check
OWN_CHECKS_slc_pair := flat-timing pair-route-check
OWN_SETTINGS_slc := $(CLOCK_BOUNDS)
OWN_SETTINGS_slc_eco1 := $(CLOCK_BOUNDS) LAYOUT=eco1 SCAN_DIR=build/scan/eco1 CLOCK_DIR=build/clocks/eco1 \
                         CLOCK_LAYOUT=eco1 CLOCK_SIGNOFF_NAME=slc_eco1
OWN_SETTINGS_slc_pair :=
OWN_CHECKS_slc_lp := scan-shift reset-xcheck clock-report check_floorplan eco1-notch-check eco1-route-check views-check
OWN_SETTINGS_slc_lp := $(LP_VARS) $(CLOCK_BOUNDS) LAYOUT=eco1 SCAN_DIR=build/scan/lp CLOCK_DIR=build/clocks/lp \
                       CLOCK_LAYOUT=eco1 CLOCK_SIGNOFF_NAME=slc_lp ECO_LEVEL=slc_lp PAIR_VARIANT=lp
OWN_CHECKS_slc_pair_lp := flat-timing pair-route-check
OWN_SETTINGS_slc_pair_lp := PAIR_VARIANT=lp
OWN_CHECKS_slc_pair_eco2 := flat-timing pair-route-check
OWN_SETTINGS_slc_pair_eco2 := PAIR_VARIANT=eco2
OWN_CHECKS_slc_pair_eco3 := flat-timing pair-route-check
OWN_SETTINGS_slc_pair_eco3 := PAIR_VARIANT=eco3
OWN_CHECKS_slc_pair_eco4 := flat-timing pair-route-check
OWN_SETTINGS_slc_pair_eco4 := PAIR_VARIANT=eco4
OWN_CHECKS_slc_pair_eco5 := flat-timing pair-route-check
OWN_SETTINGS_slc_pair_eco5 := PAIR_VARIANT=eco5

LEVEL_INPUTS_slc := $(NETLIST) $(FLOW_DIR)/final.gds
LEVEL_INPUTS_slc_eco1 := $(NETLIST) $(ECO_GDS)
LEVEL_INPUTS_slc_pair := $(PAIR_DIR)/final.gds $(BLOCK_VIEWS) $(BLOCK_LEF)
LEVEL_INPUTS_slc_lp := lp-synth lp-eco1-gds eco1
LEVEL_INPUTS_slc_pair_lp := pair-gds views PAIR_VARIANT=lp
LEVEL_INPUTS_slc_pair_eco2 := eco2-rtl pair-gds views PAIR_VARIANT=eco2
LEVEL_INPUTS_slc_pair_eco3 := eco3-rtl pair-gds views PAIR_VARIANT=eco3
LEVEL_INPUTS_slc_pair_eco4 := eco4-rtl pair-gds views PAIR_VARIANT=eco4
LEVEL_INPUTS_slc_pair_eco5 := eco5-rtl pair-gds views PAIR_VARIANT=eco5

.PHONY: $(SIGNOFF_LEVELS:%=signoff-%)

signoff:
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(MAKE) signoff-$$level || status=1; \
	done; \
	echo "signoff: $$(for level in $(SIGNOFF_LEVELS); do echo "$$level $$(tail -n 1 $(SIGNOFF_DIR)/$$level.verdict 2>/dev/null)"; done | paste -sd ';')"; \
	exit $$status

$(SIGNOFF_LEVELS:%=signoff-%): signoff-%:
	$(MAKE) $(LEVEL_INPUTS_$*)
	mkdir -p $(SIGNOFF_DIR)
	status=0; \
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_DIR)/$*.log || status=1; \
	grep '^SIGNOFF ' $(SIGNOFF_DIR)/$*.log | tail -n 1 > $(SIGNOFF_DIR)/$*.verdict || true; \
	grep -q '^SIGNOFF PASS' $(SIGNOFF_DIR)/$*.verdict || status=1; \
	$(MAKE) -k $(OWN_CHECKS_$*) $(OWN_SETTINGS_$*) 2>&1 | tee $(SIGNOFF_DIR)/$*.own.log || status=1; \
	echo "own checks $*: $$(test $$status = 0 && echo passed || echo 'failed, or the verdict is not SIGNOFF PASS')"; \
	exit $$status

versions:
	@$(tool_versions)
