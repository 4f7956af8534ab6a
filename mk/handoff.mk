HANDOFF_DIR := build/handoff$(VARIANT_SUFFIX)
HANDOFF_MODES := func shift

# the level handed off and the sign-off configuration that judged it; HANDOFF_LAYOUT=final gives
# release 1.0, PAIR_VARIANT=lp the low-power revision after its pin stage, PAIR_VARIANT=eco2 release
# 1.3's ECO of it, PAIR_VARIANT=eco3 release 1.4's, PAIR_VARIANT=eco4 release 1.5's and PAIR_VARIANT=eco5
# release 1.6's
HANDOFF_LAYOUT ?= $(BLOCK_LAYOUT)
HANDOFF_CONFIG_eco1 := $(if $(PAIR_VARIANT),signoff/slc_$(PAIR_VARIANT).toml,signoff/slc_eco1.toml)
HANDOFF_CONFIG_eco2 := signoff/slc_eco2.toml
HANDOFF_CONFIG_eco3 := signoff/slc_eco3.toml
HANDOFF_CONFIG_eco4 := signoff/slc_eco4.toml
HANDOFF_CONFIG_eco5 := signoff/slc_eco5.toml
HANDOFF_CONFIG_final := signoff/slc.toml
HANDOFF_CONFIG ?= $(HANDOFF_CONFIG_$(HANDOFF_LAYOUT))
HANDOFF_REPORT ?= $(SIGNOFF_DIR)/$(basename $(notdir $(HANDOFF_CONFIG)))/report.json
HANDOFF_BASE := $(BLOCK_DIR)/$(HANDOFF_LAYOUT)

.PHONY: handoff gds-xor

ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifneq ($(VIEW_DB),$(HANDOFF_BASE).odb)
$(error handoff: the views are written from $(VIEW_DB), but the hand-off is of $(HANDOFF_BASE).odb)
endif
endif

# the macro as chip integration takes it: layout, abstract, the checked models, the routed netlist,
# parasitics at each corner, each mode's constraints written out in full, and the pin order.
# The layout is never a prerequisite. The GDS must be the very file that sign-off read, and any make
# run that reached the writer again would stream a new one with new time stamps, so the layout and
# its sign-off run come first
handoff: views-check $(BLOCK_VIEWS) $(BLOCK_LEF) $(VIEW_SPEFS) scripts/handoff_sdc.tcl scripts/pin_table.py
	test -f $(HANDOFF_CONFIG) || { echo "handoff: no sign-off configuration for layout $(HANDOFF_LAYOUT)"; exit 1; }
	read -r gds def < <($(PYTHON) -c 'import string, sys, tomllib; config = tomllib.load(open(sys.argv[1], "rb")); print(*(string.Template(config["files"][key]).substitute(config.get("vars", {})) for key in ("gds", "def")))' $(HANDOFF_CONFIG)); \
	test "$$gds $$def" = "$(HANDOFF_BASE).gds $(HANDOFF_BASE).def" || \
	  { echo "handoff: $(HANDOFF_CONFIG) signs off $$gds and $$def, not $(HANDOFF_BASE).gds and .def"; exit 1; }
	for file in $(HANDOFF_BASE).gds $(HANDOFF_BASE).def $(HANDOFF_BASE).odb $(HANDOFF_BASE).v; do \
	  test -f $$file || { echo "handoff: $$file is not built"; exit 1; }; \
	done

# the GDS's sum against the one that the sign-off report recorded when it read the file;
# HANDOFF_REPORT= leaves this out, and the MANIFEST says so
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/reports
	source=$$(sha256sum < $(HANDOFF_BASE).gds | cut -d ' ' -f 1); \
	if [ -n "$(HANDOFF_REPORT)" ]; then \
	  test -f $(HANDOFF_REPORT) || { echo "handoff: no sign-off report $(HANDOFF_REPORT)"; exit 1; }; \
	  signed=$$(jq -r --arg gds $(HANDOFF_BASE).gds '.inputs[$$gds] // "none"' $(HANDOFF_REPORT)); \
	  test "$$signed" = "$$source" || \
	    { echo "handoff: $(HANDOFF_BASE).gds has sum $$source, $(HANDOFF_REPORT) read $$signed"; exit 1; }; \
	  echo "gds $(HANDOFF_BASE).gds $$source, read by $(HANDOFF_REPORT)" > $(HANDOFF_DIR)/reports/gds_source.txt; \
	else \
	  echo "gds $(HANDOFF_BASE).gds $$source, not compared with a sign-off report" > $(HANDOFF_DIR)/reports/gds_source.txt; \
	fi
	cp $(HANDOFF_BASE).gds $(HANDOFF_DIR)/slc.gds
	test "$$(sha256sum < $(HANDOFF_DIR)/slc.gds)" = "$$(sha256sum < $(HANDOFF_BASE).gds)" || \
	  { echo "handoff: $(HANDOFF_DIR)/slc.gds differs from $(HANDOFF_BASE).gds"; exit 1; }
	cat $(HANDOFF_DIR)/reports/gds_source.txt

	cp $(BLOCK_LEF) $(HANDOFF_DIR)/slc.lef
	cp $(HANDOFF_BASE).v $(HANDOFF_DIR)/slc.v
	for corner in $(VIEW_CORNERS); do \
	  cp $(BLOCK_DIR)/slc_$$corner.lib $(VIEW_DIR)/slc_$$corner.spef $(HANDOFF_DIR)/; \
	  cp $(VIEW_DIR)/$$corner/check/compare.txt $(HANDOFF_DIR)/reports/views_$$corner.txt; \
	done

	for mode in $(HANDOFF_MODES); do \
	  rm -f $(HANDOFF_DIR)/reports/sdc_$$mode.status; \
	  ( status=0; \
	    for side in source written; do \
	      HANDOFF_MODE=$$mode HANDOFF_SIDE=$$side HANDOFF_DIR=$(HANDOFF_DIR) BUILD_DIR=$(BLOCK_DIR) \
	        VIEW_DB=$(HANDOFF_BASE).odb HANDOFF_PARASITICS=$(VIEW_DIR) $(VIEW_RUN) scripts/handoff_sdc.tcl \
	        > $(HANDOFF_DIR)/reports/sdc_$${mode}_$$side.log 2>&1 || { status=1; break; }; \
	    done; \
	    echo $$status > $(HANDOFF_DIR)/reports/sdc_$$mode.status ) & \
	done; \
	wait; \
	failed=0; \
	for mode in $(HANDOFF_MODES); do \
	  grep -h -A10 '^handoff:' $(HANDOFF_DIR)/reports/sdc_$${mode}_*.log || true; \
	  test "$$(cat $(HANDOFF_DIR)/reports/sdc_$$mode.status 2>/dev/null)" = 0 || failed=1; \
	done; \
	test $$failed -eq 0
	$(PYTHON) scripts/pin_table.py --out $(HANDOFF_DIR)/slc_pins.csv $(HANDOFF_BASE).def

	{ \
	  echo "commit $$(git rev-parse --short HEAD)$$(git status --porcelain --untracked-files=no | grep -q . && echo ', with changes')"; \
	  echo "layout $(HANDOFF_LAYOUT), $$(date -u -r $(HANDOFF_BASE).odb '+%Y-%m-%d %H:%M') UTC"; \
	  cat $(HANDOFF_DIR)/reports/gds_source.txt; \
	  cd $(HANDOFF_DIR) && sha256sum slc.gds slc.lef slc.v slc_*.lib slc_*.spef slc_*.sdc slc_pins.csv; \
	} > $(HANDOFF_DIR)/MANIFEST
	cat $(HANDOFF_DIR)/MANIFEST

# the signed GDS against a new stream of its own DEF, written into a scratch folder: two streams of
# one DEF differ in their time stamps alone, which the XOR does not see
GDS_XOR_DIR := build/gds_check/rebuild
GDS_XOR_CPUS ?= 12-14
GDS_XOR_THREADS ?= 3

gds-xor:
	test -f $(HANDOFF_BASE).gds || { echo "gds-xor: $(HANDOFF_BASE).gds is not built"; exit 1; }
	rm -rf $(GDS_XOR_DIR)
	mkdir -p $(GDS_XOR_DIR)
	taskset -c $(GDS_XOR_CPUS) $(PYTHON_EXE) flow/gds.py --def $(HANDOFF_BASE).def --top slc --tech $(PLATFORM_DIR)/sg13g2.lyt \
	  --map $(PLATFORM_DIR)/sg13g2.map $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_LAYOUTS)) \
	  --out $(GDS_XOR_DIR)/slc.gds > $(GDS_XOR_DIR)/gds.log 2>&1
	sha256sum $(HANDOFF_BASE).gds $(GDS_XOR_DIR)/slc.gds
	taskset -c $(GDS_XOR_CPUS) $(PYTHON_EXE) scripts/gds_xor.py --threads $(GDS_XOR_THREADS) \
	  $(HANDOFF_BASE).gds $(GDS_XOR_DIR)/slc.gds | tee $(GDS_XOR_DIR)/xor.txt
