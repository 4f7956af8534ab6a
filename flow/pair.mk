# the hardened block's views and the test top that abuts two instances of it
PAIR := slc_pair
PAIR_DIR := build/slc_pair
PAIR_THREADS ?= 4
PAIR_CPUS ?= 4-7
PAIR_NETLIST := build/synth/$(PAIR).v
PAIR_SDC := constraints/slc_pair_func.sdc

BLOCK_DIR := build/slc
BLOCK_VIEWS := $(BLOCK_DIR)/slc_slow.lib $(BLOCK_DIR)/slc_typ.lib $(BLOCK_DIR)/slc_fast.lib
BLOCK_LEF := $(BLOCK_DIR)/slc.lef

.PHONY: views pair-synth

# views of the block, one router session for each corner with only that corner's libraries; the
# routed database and its parasitics by default, or VIEW_DB=...6_cts.odb VIEW_PARASITICS=placement.
# the database is no prerequisite, so that these targets never start the block's own flow
VIEW_DB ?= $(BLOCK_DIR)/final.odb
VIEW_PARASITICS ?= $(BLOCK_DIR)/final.spef
VIEW_ENV = BUILD_DIR=$(BLOCK_DIR) VIEW_DB=$(VIEW_DB) VIEW_PARASITICS=$(VIEW_PARASITICS) VIEW_DIR=build/views

views: $(BLOCK_VIEWS) $(BLOCK_LEF)

$(BLOCK_DIR)/slc_%.lib: flow/views.tcl flow/views_check.tcl flow/settings.tcl
	test -f $(VIEW_DB) || { echo "views: $(VIEW_DB) is not built"; exit 1; }
	mkdir -p build/views/$*
	$(VIEW_ENV) VIEW_CORNER=$* taskset -c $(PAIR_CPUS) $(PNR) -no_init -exit -threads $(PAIR_THREADS) \
	  flow/views.tcl > build/views/$*/views.log 2>&1
	$(VIEW_ENV) VIEW_CORNER=$* taskset -c $(PAIR_CPUS) $(PNR) -no_init -exit -threads $(PAIR_THREADS) \
	  flow/views_check.tcl > build/views/$*/check.log 2>&1
	grep '^views:' build/views/$*/check.log

$(BLOCK_LEF): $(BLOCK_DIR)/slc_slow.lib

# synthesis of the top with the block as a black box of its slow view
pair-synth: $(PAIR_NETLIST)

$(PAIR_NETLIST): SYNTH_THREADS = $(PAIR_THREADS)
$(PAIR_NETLIST): rtl/slc_pair.sv $(PAIR_SDC) constraints/slc_pair_io.sdc constraints/slc_pair_exceptions.sdc \
  constraints/slc_clocks.sdc tools/synth.tcl $(BLOCK_DIR)/slc_slow.lib $(BLOCK_LEF)
	mkdir -p build/synth/$(PAIR)
	echo rtl/slc_pair.sv > build/synth/$(PAIR)/files.f
	taskset -c $(PAIR_CPUS) $(call synthesize,$(PAIR),build/synth/$(PAIR)/files.f,$(PAIR_SDC),build/synth/$(PAIR),$(BLOCK_DIR)/slc_slow.lib,$(BLOCK_LEF))
	cp build/synth/$(PAIR)/$(PAIR).v $@
