# release 1.3's bench and model: patched copies of the locked bench and of the model, the ECO's cases,
# and the bench's new runs on an RTL list or a netlist
.PHONY: eco2-tb eco2-model eco2-cases eco2-cases-check bench-eco2-new bench-eco2-netlist

ECO2_TB := build/eco2/tb/slc_tb.sv
ECO2_MODEL := build/eco2/model/slc_model.py
ECO2_BENCH_DIR := build/eco2_bench
ECO2_BENCH_RTL ?= build/eco2/rtl/slc_eco2.f
ECO2_BENCH_NETLIST ?= $(ECO2_LAYOUT_DIR)/eco2.v
ECO2_BENCH_CPUS ?= 12-13
ECO2_BENCH_JOBS ?= 2
ECO2_BENCH_SEED ?= 1
ECO2_BENCH_TIMEOUT ?= 300
ECO2_NETLIST_TIMEOUT ?= 3600
ECO2_RUNS := gaps tuser_last
ECO2_CASES := tests/eco2
ECO2_PERIOD := $(shell jq -r '.clocks[0].period_ns' designs/slc_lp.json 2>/dev/null)

# patched copies
eco2-tb: $(ECO2_TB)

$(ECO2_TB): tb/slc_tb.sv eco/eco2_tb.patch
	rm -rf build/eco2/tb
	mkdir -p build/eco2/tb
	cp tb/slc_tb.sv $@
	patch -s -p1 -d build/eco2 < eco/eco2_tb.patch

eco2-model: $(ECO2_MODEL)

$(ECO2_MODEL): model/slc_model.py eco/eco2_model.patch
	rm -rf build/eco2/model
	mkdir -p build/eco2/model
	cp model/slc_model.py $@
	patch -s -p1 -d build/eco2 < eco/eco2_model.patch
	$(PYTHON) $@ --selftest > build/eco2/model/selftest.log

# expected files of an ECO's cases, from its model, and their check: $(1) the ECO's name, $(2) its
# variable prefix
define eco_cases_rules
$(1)-cases: $$($(2)_MODEL)
	$$(PYTHON) $$($(2)_MODEL) --rank $$(RANK) --out $$($(2)_CASES)/expected $$($(2)_CASES)/*.case

$(1)-cases-check: $$($(2)_MODEL)
	rm -rf $$($(2)_BENCH_DIR)/cases
	mkdir -p $$($(2)_BENCH_DIR)/cases
	$$(PYTHON) $$($(2)_MODEL) --rank $$(RANK) --out $$($(2)_BENCH_DIR)/cases/expected $$($(2)_CASES)/*.case \
	  > $$($(2)_BENCH_DIR)/cases/model.log
	diff -r $$($(2)_CASES)/expected $$($(2)_BENCH_DIR)/cases/expected
endef

$(eval $(call eco_cases_rules,eco2,ECO2))

# eco2_runs LOG_DIR, SIMULATE, EXPECTED[, RUNS, CASE_DIR]: every run (ECO2_RUNS by default) must end with
# EXPECTED (PASS or FAIL). A pass is judged as the sign-off bench's runs are, from the last line; a fail
# must name its check, and a crash, a time-out or a missing verdict fails either way. A run whose case
# is in the case folder (tests/eco2 by default) takes its cases there
define eco2_runs
mkdir -p $(1)
@failed=0; \
for run in $(or $(4),$(ECO2_RUNS)); do \
  plusargs="+test=$$run +period_ns=$(ECO2_PERIOD)"; \
  if [ -f $(or $(5),tests/eco2)/$$run.case ]; then plusargs="$$plusargs +cases=$(or $(5),tests/eco2)"; fi; \
  log=$(1)/$$run.log; \
  start=$$(date +%s.%N); \
  status=0; $(2) $$plusargs > $$log 2>&1 || status=$$?; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
  last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -n 1); \
  reason=$$(grep -m1 '^BENCH FAIL' $$log || true); \
  first=$$(grep -m1 '^MISMATCH\|^DEFECT' $$log || true); \
  if [ $(3) = PASS ]; then \
    good=$$(test "$$last" = "BENCH PASS" && ! grep -q 'BENCH FAIL\|%Error' $$log && echo 1 || true); \
  else \
    good=$$(test -n "$$reason" -a $$status -ne 124 && echo 1 || true); \
  fi; \
  if [ -n "$$good" ]; then \
    printf 'pass  %-12s %s, %.1f s\n' "$$run" "$${reason:-$$last}" $$seconds | cut -c1-200; \
    if [ -n "$$reason" -a -n "$$first" ]; then printf '      %s\n' "$$first" | cut -c1-200; fi; \
  else \
    failed=$$((failed + 1)); \
    printf 'FAIL  %-12s expected BENCH $(3), last line "%s", exit %d, %.1f s, see %s\n' "$$run" "$$last" $$status \
      $$seconds $$log | cut -c1-240; \
  fi; \
done; \
test $$failed -eq 0
endef

# the bench in the sign-off simulator on an RTL list: eco2_build_rtl DIR, RTL_LIST[, BENCH, OPTIONS], OPTIONS
# such as an include folder and a define
ECO2_RTL_RUN = taskset -c $(ECO2_BENCH_CPUS) timeout $(ECO2_BENCH_TIMEOUT) $(1)/obj/bench

define eco2_build_rtl
rm -rf $(1)
mkdir -p $(1)
test -f $(2)
taskset -c $(ECO2_BENCH_CPUS) $(VERILATOR) --binary --timing -Wno-fatal -j $(ECO2_BENCH_JOBS) +define+FUNCTIONAL --Mdir $(1)/obj \
  -o bench --top-module slc_tb $(CELL_MODELS) $(SRAM_MODELS) $$(cat $(2)) tb/slc_scene_pkg.sv $(or $(3),$(ECO2_TB))$(if $(4), $(4)) \
  > $(1)/build.log 2>&1
endef

bench-eco2-new: $(ECO2_TB) $(if $(filter build/eco2/rtl/slc_eco2.f,$(ECO2_BENCH_RTL)),eco2-rtl)
	$(call eco2_build_rtl,$(ECO2_BENCH_DIR)/rtl,$(ECO2_BENCH_RTL))
	$(call eco2_runs,$(ECO2_BENCH_DIR)/rtl/runs,$(call ECO2_RTL_RUN,$(ECO2_BENCH_DIR)/rtl),PASS)

# the bench on a netlist with the kit's cell models, in the four-state simulator as the scan and reset
# checks run; ECO2_BENCH_NETLIST names the netlist. eco2_netlist_list DIR, NETLIST[, BENCH, OPTIONS] puts
# OPTIONS at the head of the file list
bench-eco2-netlist: SIM_THREADS := $(ECO2_BENCH_JOBS)

ECO2_NETLIST_RUN = taskset -c $(ECO2_BENCH_CPUS) timeout $(ECO2_NETLIST_TIMEOUT) \
                   $(call simulate_netlist,$(1)/files.f,slc_tb,$(ECO2_BENCH_SEED))

define eco2_netlist_list
rm -rf $(1)
mkdir -p $(1)
test -f $(2)
printf '%s\n' $(if $(4),$(4) )$(SCAN_MODELS) $(2) tb/slc_scene_pkg.sv $(or $(3),$(ECO2_TB)) > $(1)/files.f
endef

bench-eco2-netlist: $(ECO2_TB)
	$(call eco2_netlist_list,$(ECO2_BENCH_DIR)/netlist,$(ECO2_BENCH_NETLIST))
	$(call eco2_runs,$(ECO2_BENCH_DIR)/netlist/runs,$(call ECO2_NETLIST_RUN,$(ECO2_BENCH_DIR)/netlist),PASS)

# an ECO's new runs must fail on the release before it, on its RTL and on its layout netlist, each
# naming the failed check: $(1) the ECO's name, $(2) its variable prefix, $(3) the release before it,
# $(4) that release's RTL target, if it has one, and any other prerequisite, $(5) its RTL list and $(6) its
# layout netlist, and $(7) and $(8) the bench's options on the RTL and on the netlist, if it needs any
define eco_seen_to_fail_rules
.PHONY: $(1)-bench-seen-to-fail $(1)-judge

$(1)-bench-seen-to-fail: SIM_THREADS := $$(ECO2_BENCH_JOBS)

$(1)-bench-seen-to-fail: $$($(2)_TB) $(4)
	$$(call eco2_build_rtl,$$($(2)_BENCH_DIR)/fail_rtl,$(5),$$($(2)_TB),$(7))
	$$(call eco2_netlist_list,$$($(2)_BENCH_DIR)/fail_netlist,$(6),$$($(2)_TB),$(8))
	status=0; \
	echo "release $(3), RTL $(5)"; \
	$$(MAKE) --no-print-directory $(1)-judge $(2)_JUDGE_DIR=$$($(2)_BENCH_DIR)/fail_rtl/runs \
	  $(2)_JUDGE_RUN="$$(call ECO2_RTL_RUN,$$($(2)_BENCH_DIR)/fail_rtl)" || status=1; \
	echo "release $(3), netlist $(6)"; \
	$$(MAKE) --no-print-directory $(1)-judge $(2)_JUDGE_DIR=$$($(2)_BENCH_DIR)/fail_netlist/runs \
	  $(2)_JUDGE_RUN="$$(call ECO2_NETLIST_RUN,$$($(2)_BENCH_DIR)/fail_netlist)" || status=1; \
	exit $$$$status

$(1)-judge:
	$$(call eco2_runs,$$($(2)_JUDGE_DIR),$$($(2)_JUDGE_RUN),FAIL,$$($(2)_RUNS),$$($(2)_CASES))
endef

# every new run must fail on release 1.2's RTL and on its layout netlist. Release 1.2's paths are
# named unexpanded, since its rules are read after this file
ECO2_RELEASE_RTL = $(LP_RTL_LIST)
ECO2_RELEASE_NETLIST = $(LP_DIR)/eco1.v

$(eval $(call eco_seen_to_fail_rules,eco2,ECO2,1.2,,$$(ECO2_RELEASE_RTL),$$(ECO2_RELEASE_NETLIST)))

# the seven locked runs of release 1.2's design list, with the locked bench on an ECO's RTL list; the
# list's own file entries are replaced by the patched copy, and each run is judged as the bench rule does.
# eco_locked_runs DIR, RTL_LIST
define eco_locked_runs
rm -rf $(1)
mkdir -p $(1)
jq --rawfile files $(2) '.files = ($$files | split("\n") | map(select(length > 0)))' \
  designs/slc_lp.json > $(1)/design.json
taskset -c $(ECO2_BENCH_CPUS) $(VERILATOR) --binary --timing -Wno-fatal -j $(ECO2_BENCH_JOBS) +define+FUNCTIONAL \
  --Mdir $(1)/obj -o bench --top-module $$(jq -r .bench.top $(1)/design.json) \
  $(CELL_MODELS) $(SRAM_MODELS) $$(jq -r '.files[], .bench.files[]' $(1)/design.json) \
  > $(1)/build.log 2>&1
period=$$(jq -r '.clocks[0].period_ns' $(1)/design.json); \
failed=0; passed=0; \
while read -r plusargs; do \
  log=$(1)/$$(echo "$$plusargs" | tr -d '+' | tr ' =' ',-').log; \
  taskset -c $(ECO2_BENCH_CPUS) timeout $(ECO2_BENCH_TIMEOUT) $(1)/obj/bench $$plusargs \
    +period_ns=$$period > $$log 2>&1 || true; \
  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
    passed=$$((passed + 1)); echo "pass  $$plusargs"; \
  else \
    failed=$$((failed + 1)); echo "FAIL  $$plusargs: $$(grep -m1 '^BENCH FAIL' $$log || tail -n 1 $$log)"; \
  fi; \
done < <(jq -r '.bench.plusargs[]' $(1)/design.json); \
echo "locked runs on $(2): $$passed passed, $$failed failed"; \
test $$failed -eq 0 -a $$passed -eq $$(jq '.bench.plusargs | length' $(1)/design.json)
endef

.PHONY: bench-eco2-locked
bench-eco2-locked: eco2-rtl
	$(call eco_locked_runs,$(ECO2_BENCH_DIR)/locked,$(ECO2_RTL_LIST))
