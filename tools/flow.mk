# TOOLS
SYNTH_EXE ?= gatesyn
PNR_EXE   ?= laypnr
SIM_EXE   ?= poppy
EQUIV_EXE ?= eqcheck

TOOL_FILES := tools/flow.mk tools/synth.tcl tools/lane_stub.py

# SYNTHESIS
# High effort maps the lane into 2% less area than the default, which keeps
# its outline at 52% starting utilization inside the die-area goal.
SYNTH_EFFORT_vpu_lane := high

# $(call synthesize,TOP,FILE_LIST,SDC,OUT,MACRO_LIBS,BLACKBOX,PARAMETERS)
# Output does not depend on the thread count, so THREADS stays out of the
# content stamps.
define synthesize
	@mkdir -p $(4)
	env SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
	    SYNTH_MACRO_LIBS='$(5)' SYNTH_BLACKBOX='$(6)' SYNTH_PARAMETERS='$(7)' \
	    SYNTH_EFFORT='$(SYNTH_EFFORT_$(1))' \
	    KIT_DIR='$(KIT_DIR)' THREADS='$(THREADS)' EDA_NO_STAMP=1 \
	    $(SYNTH_EXE) tools/synth.tcl > $(4)/synth.log 2>&1 \
	    || { tail -30 $(4)/synth.log; exit 1; }
	@grep -E 'FLOW-040|synth.tcl:' $(4)/synth.log
endef

# Port list of a hardened block, written as a module with ports alone.
# $(call block_stub,TOP,RTL_FILE,STUB)
define block_stub
	@mkdir -p $(dir $(3))
	$(SYNTH_EXE) ports --top $(1) -o $(3).json $(2) > $(3).log 2>&1 || { cat $(3).log; exit 1; }
	python3 tools/lane_stub.py $(1) $(3).json $(3)
endef

# PLACE AND ROUTE
# The layout scripts read the router's own options from PNR_OPTIONS.
PNR_OPTIONS := tools/pnr_options.tcl
PNR = env FLOW_TOOL_OPTIONS=$(PNR_OPTIONS) $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit

# Netlist of a saved database, for the equivalence check.
# $(call export_netlist,ODB,NETLIST)
define export_netlist
	env PNR_DB='$(1)' PNR_NETLIST='$(2)' $(PNR) tools/export_netlist.tcl > $(2).log 2>&1 \
	    || { tail -20 $(2).log; exit 1; }
endef

# SIMULATION
# Four-state runs: $(SIM) -f FILES.f --top TOP --seed N
SIM = $(SIM_EXE) sim

# EQUIVALENCE
# $(call prove_equal,TOP,RTL_FILES,NETLIST,FOLDER,MACRO_LIBS,HINTS)
define prove_equal
	env KIT_DIR='$(KIT_DIR)' THREADS='$(THREADS)' EQUIV_HINTS='$(6)' \
	    SYNTH_EXE='$(SYNTH_EXE)' EQUIV_EXE='$(EQUIV_EXE)' \
	    tools/equiv.sh '$(1)' '$(2)' '$(3)' '$(4)' '$(5)'
endef

# SIMULATION
# Four-state run of a file list: $(call four_state,FILE_LIST,TOP,SEED)
four_state = $(SIM_EXE) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS)

# Two-state build of a testbench through the simulator's Verilator interface:
# $(call two_state_build,FILES,TOP,FOLDER,DEFINES)
two_state_build = $(SIM_EXE) verilate --binary --timing --x-assign unique -O1 -Wno-fatal -Wno-lint -Wno-style \
    $(4) --top-module $(2) --Mdir $(3) -o bench -j $(THREADS) $(1)
