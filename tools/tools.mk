# kit views at the slow corner
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB_SLOW := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS_SLOW := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

SYNTH_THREADS ?= 8
EQUIV_THREADS ?= 4

TOOL_VERSIONS := gatesyn laypnr poppy eqcheck

# synthesis: $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR[,BLOCK_LIBS,BLOCK_LEFS]), the hardened blocks of a top
# by their slow Liberty and LEF views
synthesize = gatesyn --run-record $(4)/$(1).run.json tools/synth.tcl top=$(1) rank=$(RANK) list=$(2) sdc=$(3) \
             out=$(4) threads=$(SYNTH_THREADS) $(if $(5),libs=$(subst $(space),$(comma),$(strip $(5)))) \
             $(if $(6),lefs=$(subst $(space),$(comma),$(strip $(6)))) 2>&1 | tee $(4)/$(1).log

comma := ,
space := $(subst ,, )

# reference for equivalence, less the outputs that the netlist lacks:
# $(call equiv_reference,TOP,FILE_LIST,OUT_FILE[,REMOVED_PORTS])
equiv_reference = gatesyn ref --top $(1) -G RANK=$(RANK) $(addprefix --lib ,$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)) \
                  $(addprefix --remove-port ,$(4)) --findings $(3).findings -o $(3) -f $(2)

# equivalence job from the template: $(call equiv_job,TOP,JOB_FILE)
equiv_libs = $(subst $(space),$(comma) ,$(foreach lib,$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW),'$(lib)'))
equiv_job = sed -e 's|@TOP@|$(1)|g' -e "s|@LIBS@|$(equiv_libs)|g" -e 's|@THREADS@|$(EQUIV_THREADS)|g' \
            tools/eqcheck.job > $(2)

# equivalence job of two netlists, which has no synthesis hints: $(call equiv_job_netlists,TOP,JOB_FILE)
equiv_job_netlists = $(call equiv_job,$(1),$(2)) && sed -i '/^hints:/d' $(2)

# reference from a synthesized netlist: $(call equiv_netlist_reference,TOP,NETLIST,OUT_FILE[,REMOVED_PORTS])
equiv_netlist_reference = gatesyn ref --top $(1) $(addprefix --lib ,$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)) \
                          $(addprefix --remove-port ,$(4)) --findings $(3).findings -o $(3) $(2)

# equivalence, run in the real folder of the job with the inputs in in/: $(call equivalence,DIR,JOB_FILE)
equivalence = cd "$$(realpath $(1))" && eqcheck --config $(notdir $(2))

# place and route: runs the OpenROAD Tcl stages of flow/flow.mk
PNR := laypnr

# static timing: the clock report and flat timing of mk/timing.mk, in OpenROAD's Tcl
TIMER := laypnr

SIM_THREADS ?= 3

# four-state simulation: $(call simulate,FILE_LIST,TOP,SEED)
simulate = poppy sim --threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(3)

# the same, with the macro's rank given to the bench: $(call simulate_ranked,FILE_LIST,TOP,SEED)
simulate_ranked = $(call simulate,$(1),$(2),$(3)) -G RANK=$(RANK)

# four-state simulation of a netlist on the kit's cell models, whose delay paths and timing checks
# stay off: $(call simulate_netlist,FILE_LIST,TOP,SEED)
simulate_netlist = poppy sim -nospecify --threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(3)

# elaboration check: $(call elaborate,FILE_LIST,TOP)
elaborate = poppy elab -f $(1) --top $(2) -G RANK=$(RANK)

# tool versions, one a line
tool_versions = for tool in $(TOOL_VERSIONS); do echo "$$tool: $$($$tool --version 2>&1 | head -1)"; done
