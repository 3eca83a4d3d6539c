include tools/flow.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

THREADS ?= 4
BUILD   := build
KIT_DIR := $(BUILD)/kit/asap7
LIB_DIR := $(KIT_DIR)/lib/NLDM

SIGNOFF       ?= signoff
SIGNOFF_CORES ?= 4

LANE := $(BUILD)/vpu_lane
TOP  := $(BUILD)/vpu_top

.PHONY: handoff pictures check-floorplan-top proof-cycles proof-cycles-case check-floorplan-case check-floorplan-top-case power-sources check-power-sources mutants own-checks own-check-cases check-slvt check-slvt-case check-reset-x check-reset-x-netlist check-reset-x-case check-scan check-scan-lane check-scan-case flat-timing paths \
        all lane top setup synth-lane synth-top floorplan-lane place-lane clock-lane route-lane \
        floorplan-top place-top clock-top route-top \
        lane-views collector-sizes check-floorplan check-withdrawn check-withdrawn-case check-model equiv-lane \
        bench bench-lane bench-top bench-fullrate bench-fullrate-case check-transpose-buffer check-transpose-buffer-case early early-lane early-top early-placed lock design ci coverage ci-flow signoff clean FORCE

all: lane top

# SOURCES
design_list = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d$(2)))' $(1))

LANE_RTL := $(call design_list,designs/vpu_lane.json,["files"])
TOP_RTL  := $(call design_list,designs/vpu_top.json,["files"])
LANE_ONLY_RTL := $(filter rtl/vpu_lane.v rtl/lane_%,$(TOP_RTL))
TOP_OWN_RTL   := $(filter-out $(LANE_ONLY_RTL),$(TOP_RTL))

SHARED_FLOW = $(filter-out flow/vpu_lane/% flow/vpu_top/%,$(sort $(shell find flow -type f -name '*.tcl' 2>/dev/null)))

# CONTENT STAMPS
# A stamp holds the sum of its inputs' contents and is rewritten only when
# that sum changes, so a stage reruns on new content and never on a new date.
# Stamps are refreshed in a dry run too (the + lines), so that make -n lists
# only the stages whose inputs really changed.
# $(call content_stamp,STAMP,FILES,WORDS)
define content_stamp
	+@mkdir -p $(dir $(1))
	+@for file in $(2); do [ -e "$$file" ] || { echo "missing input: $$file" >&2; exit 1; }; done
	+@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	+@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi
endef

# KIT
$(BUILD)/kit/asap7.sum: FORCE
	+@mkdir -p $(@D)
	+@[ -d $(KIT_DIR) ] || rm -f $@
	+@{ sha256sum scripts/setup_kit.sh; \
	   cd $(FLOW_HOME)/platforms/asap7 && find -L . -type f | LC_ALL=C sort | xargs sha256sum; } | sha256sum > $@.new
	+@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(BUILD)/kit/asap7.done: $(BUILD)/kit/asap7.sum
	scripts/setup_kit.sh $(KIT_DIR)
	touch $@

setup: $(BUILD)/kit/asap7.done

KIT_SUM := $(BUILD)/kit/asap7.sum

# SYNTHESIS OF THE LANE
$(LANE)/synth.sum: FORCE $(KIT_SUM)
	$(call content_stamp,$@,$(LANE_RTL) constraints/vpu_lane_func.sdc $(TOOL_FILES) $(KIT_SUM))

$(LANE)/synth.v: $(LANE)/synth.sum $(BUILD)/kit/asap7.done
	@mkdir -p $(@D)
	printf '%s\n' $(LANE_RTL) > $(LANE)/synth_files.txt
	$(call synthesize,vpu_lane,$(LANE)/synth_files.txt,constraints/vpu_lane_func.sdc,$(LANE),$(LIB_DIR)/fakeram_256x64.lib,,)
	scripts/check_withdrawn.sh $@

synth-lane: $(LANE)/synth.v

# The default of COLLECTOR_ENTRIES stays in the RTL. These builds only size it.
ENTRY_COUNTS := 1 2 3 4

$(LANE)/sizing/entries_%/synth.sum: FORCE $(KIT_SUM)
	$(call content_stamp,$@,$(LANE_RTL) constraints/vpu_lane_func.sdc $(TOOL_FILES) $(KIT_SUM),$*)

$(LANE)/sizing/entries_%/synth.v: $(LANE)/sizing/entries_%/synth.sum $(BUILD)/kit/asap7.done
	printf '%s\n' $(LANE_RTL) > $(@D)/synth_files.txt
	$(call synthesize,vpu_lane,$(@D)/synth_files.txt,constraints/vpu_lane_func.sdc,$(@D),$(LIB_DIR)/fakeram_256x64.lib,,COLLECTOR_ENTRIES=$*)

collector-sizes: $(foreach n,$(ENTRY_COUNTS),$(LANE)/sizing/entries_$(n)/synth.v)
	@printf '%-18s %8s %10s %7s\n' COLLECTOR_ENTRIES cells area slvt_pct
	@for n in $(ENTRY_COUNTS); do \
	    folder=$(LANE)/sizing/entries_$$n; \
	    cells=$$(awk '$$1 == "cells" {print $$2}' $$folder/synth_results.txt); \
	    area=$$(awk '$$1 == "area" {print $$2}' $$folder/synth_results.txt); \
	    slvt=$$(awk '$$1 == "slvt_pct" {print $$2}' $$folder/synth_vt.txt); \
	    printf '%-18s %8s %10s %7s\n' $$n $$cells $$area $$slvt; \
	done

# SYNTHESIS OF THE TOP
# The lane is a hardened block here. Its slow Liberty view is used once the
# lane's layout has written it; before that a port-only module stands in.
LANE_VIEWS   := $(LANE)/views
LANE_LEF     := $(LANE_VIEWS)/vpu_lane.lef
LANE_LIB_SS  := $(LANE_VIEWS)/vpu_lane_SS.lib
LANE_VIEW_FILES = $(LANE_LEF) $(LANE_VIEWS)/vpu_lane_SS.lib $(LANE_VIEWS)/vpu_lane_TT.lib $(LANE_VIEWS)/vpu_lane_FF.lib \
    $(LANE_VIEWS)/vpu_lane_SS_clock.txt $(LANE_VIEWS)/vpu_lane_FF_clock.txt

$(TOP)/synth.sum: FORCE $(KIT_SUM)
	+@unlisted="$(filter-out $(TOP_RTL),$(wildcard rtl/*.v))"; \
	    if [ -n "$$unlisted" ]; then echo "designs/vpu_top.json does not list $$unlisted" >&2; exit 1; fi
	$(call content_stamp,$@,$(TOP_OWN_RTL) rtl/vpu_lane.v constraints/vpu_top_func.sdc $(TOOL_FILES) $(KIT_SUM) $(wildcard $(LANE_LIB_SS)))

$(TOP)/synth.v: $(TOP)/synth.sum $(BUILD)/kit/asap7.done
	@mkdir -p $(@D)
	printf '%s\n' $(TOP_OWN_RTL) > $(TOP)/synth_files.txt
	$(if $(wildcard $(LANE_LIB_SS)),,$(call block_stub,vpu_lane,rtl/vpu_lane.v,$(TOP)/vpu_lane_stub.v))
	$(if $(wildcard $(LANE_LIB_SS)),,echo $(TOP)/vpu_lane_stub.v >> $(TOP)/synth_files.txt)
	$(call synthesize,vpu_top,$(TOP)/synth_files.txt,constraints/vpu_top_func.sdc,$(TOP),$(LIB_DIR)/fakeram7_64x256.lib $(wildcard $(LANE_LIB_SS)),$(if $(wildcard $(LANE_LIB_SS)),,vpu_lane),)
	@lanes=$$(grep -cE '^\s*vpu_lane\s' $@); \
	    if [ "$$lanes" -ne 4 ]; then echo "$@ holds $$lanes lanes, not 4" >&2; exit 1; fi
	scripts/check_withdrawn.sh $@

synth-top: $(TOP)/synth.v

# LAYOUT
# Each stage runs one of the layout scripts from the project's root. Its
# stamp covers the script, the level's settings, the shared flow files, the
# constraints, the kit and the tool make include; EXTRA_INPUTS names what else
# the script reads or runs.
# $(call layout_stage,DESIGN,SCRIPT,OUTPUT,INPUT,EXTRA_INPUTS)
STAGE_FILES = $(SHARED_FLOW) tools/flow.mk $(PNR_OPTIONS) $(KIT_SUM)
PICTURE_FILES := scripts/picture.tcl
GDS_FILES := scripts/merge_gds.py

define layout_stage
$(BUILD)/$(1)/$(3).sum: FORCE $(KIT_SUM) $(BUILD)/$(1)/$(4)
	$$(call content_stamp,$$@,$(BUILD)/$(1)/$(4) flow/$(1)/$(2).tcl flow/$(1)/setup.tcl $$(STAGE_FILES) constraints/$(1)_func.sdc $(5))

$(BUILD)/$(1)/$(3): $(BUILD)/$(1)/$(3).sum $(BUILD)/kit/asap7.done
	env DESIGN=$(1) KIT_DIR=$(KIT_DIR) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) \
	    $$(PNR) flow/$(1)/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/$(2).log
	@[ -s $$@ ] || { echo "flow/$(1)/$(2).tcl did not write $$@" >&2; exit 1; }
endef

# Every top stage reads the lane's views through the top's settings.
TOP_STAGE_FILES = $(LANE_VIEW_FILES)

$(eval $(call layout_stage,vpu_lane,floorplan,2_floorplan.odb,synth.v,))
$(eval $(call layout_stage,vpu_lane,place,3_place.odb,2_floorplan.odb,$(PICTURE_FILES)))
$(eval $(call layout_stage,vpu_lane,clock,4_cts.odb,3_place.odb,))
$(eval $(call layout_stage,vpu_lane,route,5_route.odb,4_cts.odb,))
$(eval $(call layout_stage,vpu_lane,final,6_final.odb,5_route.odb,$(PICTURE_FILES) $(GDS_FILES)))
$(eval $(call layout_stage,vpu_lane,views,views/vpu_lane.lef,6_final.odb,))

$(eval $(call layout_stage,vpu_top,floorplan,2_floorplan.odb,synth.v,$(TOP_STAGE_FILES) flow/vpu_top/grid.tcl))
$(eval $(call layout_stage,vpu_top,place,3_place.odb,2_floorplan.odb,$(TOP_STAGE_FILES) flow/vpu_top/ports.tcl $(LANE)/scan_chains.txt $(PICTURE_FILES)))
$(eval $(call layout_stage,vpu_top,clock,4_cts.odb,3_place.odb,$(TOP_STAGE_FILES)))
$(eval $(call layout_stage,vpu_top,route,5_route.odb,4_cts.odb,$(TOP_STAGE_FILES)))
$(eval $(call layout_stage,vpu_top,final,6_final.odb,5_route.odb,$(TOP_STAGE_FILES) $(LANE)/6_final.gds $(PICTURE_FILES) $(GDS_FILES)))
$(eval $(call layout_stage,vpu_lane,eco,7_eco.odb,6_final.odb,$(GDS_FILES)))
$(eval $(call layout_stage,vpu_top,views,views/vpu_top.lef,8_balance.odb,$(TOP_STAGE_FILES)))
$(eval $(call layout_stage,vpu_top,eco,7_eco.odb,6_final.odb,$(TOP_STAGE_FILES) $(LANE)/6_final.gds $(GDS_FILES)))
$(eval $(call layout_stage,vpu_top,balance,8_balance.odb,7_eco.odb,$(TOP_STAGE_FILES) $(LANE)/6_final.gds $(GDS_FILES)))

# The place stage also writes its DEF, and the final stage its DEF and GDS.
$(LANE)/3_place.def $(TOP)/3_place.def: %/3_place.def: %/3_place.odb
	@[ -s $@ ] || { echo "$< was written without $@" >&2; exit 1; }
$(LANE)/6_final.def $(LANE)/6_final.gds: $(LANE)/6_final.odb
	@[ -s $@ ] || { echo "$< was written without $@" >&2; exit 1; }
$(TOP)/6_final.def $(TOP)/6_final.gds: $(TOP)/6_final.odb
	@[ -s $@ ] || { echo "$< was written without $@" >&2; exit 1; }
$(TOP)/7_eco.def $(TOP)/7_eco.gds $(TOP)/7_eco.v: $(TOP)/7_eco.odb
	@[ -s $@ ] || { echo "$< was written without $@" >&2; exit 1; }
$(TOP)/8_balance.def $(TOP)/8_balance.gds $(TOP)/8_balance.v: $(TOP)/8_balance.odb
	@[ -s $@ ] || { echo "$< was written without $@" >&2; exit 1; }
$(LANE_VIEWS)/vpu_lane_SS.lib $(LANE_VIEWS)/vpu_lane_TT.lib $(LANE_VIEWS)/vpu_lane_FF.lib $(LANE_VIEWS)/vpu_lane_SS_clock.txt $(LANE_VIEWS)/vpu_lane_FF_clock.txt: $(LANE_LEF)
	@[ -s $@ ] || { echo "the lane's views were written without $@" >&2; exit 1; }

floorplan-lane: $(LANE)/2_floorplan.odb
place-lane: $(LANE)/3_place.odb $(LANE)/3_place.def
clock-lane: $(LANE)/4_cts.odb
route-lane: $(LANE)/5_route.odb
lane-views: $(LANE_VIEW_FILES)
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb $(TOP)/3_place.def
clock-top: $(TOP)/4_cts.odb
route-top: $(TOP)/5_route.odb

lane: $(LANE)/6_final.def $(LANE)/6_final.gds lane-views

# The top's synthesis must see the lane's finished views, so it waits for them.
top: lane
	$(MAKE) --no-print-directory $(TOP)/8_balance.def $(TOP)/8_balance.gds

# CHECKS
# Every netlist that the flow writes at both levels and every one that is
# handed off, named one by one: a missing one fails the check. make signoff
# and CI run it after the hand-off views, the last netlists written.
NETLISTS = $(addprefix $(LANE)/,synth.v 2_floorplan.v 6_final.v views/vpu_lane.v views/vpu_lane_pwr.v) \
    $(addprefix $(TOP)/,synth.v 2_floorplan.v 6_final.v 7_eco.v 8_balance.v views/vpu_top.v views/vpu_top_pwr.v) \
    $(foreach level,vpu_lane vpu_top,$(BUILD)/handoff/$(level)/$(level).v $(BUILD)/handoff/$(level)/$(level)_pwr.v)

check-withdrawn: check-withdrawn-case
	scripts/check_withdrawn.sh $(NETLISTS)

# The known-bad netlist must be refused with status 1, not merely fail to run.
check-withdrawn-case:
	@scripts/check_withdrawn.sh tests/cases/withdrawn/bank_256x128.v; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "check-withdrawn-case: expected status 1, got $$status" >&2; exit 1; fi; \
	    echo "check-withdrawn-case: the withdrawn shape was caught"

check-model:
	python3 model/check.py
	python3 model/check.py --bad tests/cases/model

# Equivalence of the placed lane, scan included, with its RTL.
$(LANE)/equiv/3_place.v: $(LANE)/3_place.odb
	@mkdir -p $(@D)
	$(call export_netlist,$<,$@)

equiv-lane: $(LANE)/equiv/3_place.v
	$(call prove_equal,vpu_lane,$(LANE_RTL),$<,$(LANE)/equiv,$(LIB_DIR)/fakeram_256x64.lib,$(LANE)/synth_stages)

# SIGN-OFF
signoff_run = $(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/$(1).toml

lock:
	$(SIGNOFF) lock

design:
	$(call signoff_run,vpu_top) --only lock,design --out $(BUILD)/signoff/vpu_top.design

bench-lane:
	$(call signoff_run,vpu_lane) --only lock,design,bench --out $(BUILD)/signoff/vpu_lane.bench

bench-top:
	$(call signoff_run,vpu_top) --only lock,design,bench --out $(BUILD)/signoff/vpu_top.bench

# The top's bench reaches every module, so coverage and mutants are judged there.
mutants:
	$(call signoff_run,vpu_top) --only coverage,mutants --out $(BUILD)/signoff/vpu_top.mutants

coverage:
	$(call signoff_run,vpu_top) --only coverage --out $(BUILD)/signoff/vpu_top.coverage

bench: bench-lane bench-top

MACRO_MODELS := tb/macros/fakeram_256x64.v tb/macros/fakeram7_64x256.v

# Full-rate run: the bench reads the lanes' control ports, which the sign-off's
# bench may not do, so it is built here with the taps compiled in. The bad run
# drops one slice from a beat of every pass and must fail.
FULLRATE := $(BUILD)/tb/fullrate

$(FULLRATE)/bench: $(TOP_RTL) tb/vpu_tb.sv $(MACRO_MODELS) tb/macros/icg_cells.v
	@mkdir -p $(@D)
	$(call two_state_build,$(MACRO_MODELS) tb/macros/icg_cells.v $(TOP_RTL) tb/vpu_tb.sv,vpu_tb,$(@D),-DVPU_TB_LANE_TAPS) > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }

bench-fullrate: $(FULLRATE)/bench
	$< +test=fullrate +period_ns=0.943 | tee $(FULLRATE)/fullrate.log | tail -3
	@grep -qx 'BENCH PASS' $(FULLRATE)/fullrate.log && ! grep -q 'BENCH FAIL' $(FULLRATE)/fullrate.log

bench-fullrate-case: $(FULLRATE)/bench
	@$< +test=fullrate +fullrate_miscount +period_ns=0.943 > $(FULLRATE)/fullrate_bad.log 2>&1; \
	    if grep -qx 'BENCH PASS' $(FULLRATE)/fullrate_bad.log; then \
	        echo "bench-fullrate-case: the run with a slice dropped passed" >&2; exit 1; fi; \
	    grep -m1 'moves 3 slices' $(FULLRATE)/fullrate_bad.log; echo "bench-fullrate-case: the dropped slice was caught"

early-lane: $(LANE)/synth.v
	$(call signoff_run,vpu_lane) --early $< --out $(BUILD)/signoff/vpu_lane.early

early-top: $(TOP)/synth.v
	$(call signoff_run,vpu_top) --early $< --out $(BUILD)/signoff/vpu_top.early

early: early-lane early-top

# The lane through global placement, with taps judged.
early-placed: $(LANE)/3_place.def
	$(call signoff_run,vpu_lane) --early $< --out $(BUILD)/signoff/vpu_lane.early_placed

check-floorplan: $(LANE)/3_place.odb
	env DESIGN=vpu_lane KIT_DIR=$(KIT_DIR) BUILD_DIR=$(LANE) THREADS=$(THREADS) \
	    $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(LANE)/check_floorplan.log

check-floorplan-top: $(TOP)/3_place.odb
	env DESIGN=vpu_top KIT_DIR=$(KIT_DIR) BUILD_DIR=$(TOP) THREADS=$(THREADS) \
	    $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(TOP)/check_floorplan.log

# The bad lane must fail the check.
check-floorplan-case: $(LANE)/3_place.odb
	env DESIGN=vpu_lane KIT_DIR=$(KIT_DIR) BUILD_DIR=$(LANE) BAD_DIR=$(BUILD)/floorplan_bad THREADS=$(THREADS) \
	    $(PNR) tests/cases/floorplan/bad_lane.tcl > $(BUILD)/floorplan_bad.log 2>&1
	@env DESIGN=vpu_lane KIT_DIR=$(KIT_DIR) BUILD_DIR=$(BUILD)/floorplan_bad THREADS=$(THREADS) \
	    $(PNR) scripts/check_floorplan.tcl > $(BUILD)/floorplan_bad/check_floorplan.log 2>&1; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "check-floorplan-case: expected status 1, got $$status" >&2; exit 1; fi

# The sign-off's feed points are the ones that the top's grid script wrote.
# make power-sources copies them into the committed configuration, and
# check-power-sources fails where the two differ.
POWER_SOURCES_HEADER := \# Generated by make power-sources from build/vpu_top/power_sources.toml, which the grid script of the top (flow/vpu_top/grid.tcl) writes: the bump feed points of each rail on its M9 straps.
power-sources: $(TOP)/2_floorplan.odb
	{ echo '$(POWER_SOURCES_HEADER)'; cat $(TOP)/power_sources.toml; } > signoff/vpu_top_power.toml

check-power-sources: $(TOP)/2_floorplan.odb
	@tail -n +2 signoff/vpu_top_power.toml | cmp -s - $(TOP)/power_sources.toml \
	    || { echo "signoff/vpu_top_power.toml differs from $(TOP)/power_sources.toml: run make power-sources" >&2; exit 1; }
	@echo "PASS check-power-sources"

# HAND-OFF VIEWS
include scripts/handoff.mk

# Proof of the cycle count, and its bad case.
include tests/formal/cycle_count.mk

# Proofs that the mutant survivors change nothing (not in CI, up to 40 minutes)
include tests/mutants/proofs.mk

handoff: top
	$(MAKE) --no-print-directory handoff-views

# The top's chain order, broken on the placed top (not in CI, which does not
# place the top).
check-floorplan-top-case: $(TOP)/3_place.odb
	env DESIGN=vpu_top KIT_DIR=$(KIT_DIR) BUILD_DIR=$(TOP) BAD_DIR=$(BUILD)/floorplan_bad_top THREADS=$(THREADS) \
	    $(PNR) tests/cases/floorplan/bad_top_chain.tcl > $(BUILD)/floorplan_bad_top.log 2>&1
	@env DESIGN=vpu_top KIT_DIR=$(KIT_DIR) BUILD_DIR=$(BUILD)/floorplan_bad_top THREADS=$(THREADS) \
	    $(PNR) scripts/check_floorplan.tcl > $(BUILD)/floorplan_bad_top/check_floorplan.log 2>&1; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "check-floorplan-top-case: expected status 1, got $$status" >&2; exit 1; fi

# The sign-off's coverage and mutant checks run beside the flow. They take
# about 36 minutes on this design, most of it one single-threaded proof step.
CI_FLOW := setup bench bench-fullrate check-transpose-buffer proof-cycles proof-cycles-case place-lane equiv-lane early-placed early-top check-floorplan own-check-cases check-reset-x handoff check-withdrawn

ci:
	$(MAKE) --no-print-directory -k -j 2 mutants ci-flow

ci-flow:
	$(MAKE) --no-print-directory -j 1 -k $(CI_FLOW)

# The whole flow at both levels, then sign-off, the lane first.
# OWN CHECKS
CHECKS := $(BUILD)/checks
SIGNOFF_OUT := $(BUILD)/signoff

check-slvt:
	scripts/check_slvt.py $(LANE)/synth.v $(TOP)/synth.v $(wildcard $(LANE)/6_final.def $(TOP)/8_balance.def)

check-slvt-case:
	@scripts/check_slvt.py tests/cases/slvt/slvt_heavy.v; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "check-slvt-case: expected status 1, got $$status" >&2; exit 1; fi

RESET_X_SOURCES ?= $(TOP_RTL) $(MACRO_MODELS) tb/macros/icg_cells.v
# Lane transpose buffer and block shuffle against the specification's formulas.
TRANSPOSE_BUFFER_SOURCES = $(LANE_RTL) tb/macros/fakeram_256x64.v tb/macros/icg_cells.v

check-transpose-buffer:
	tests/transpose_buffer/run.sh $(CHECKS)/transpose_buffer '$(call four_state,$(CHECKS)/transpose_buffer/files.f,transpose_buffer_tb,1)' $(TRANSPOSE_BUFFER_SOURCES)

check-transpose-buffer-case:
	tests/transpose_buffer/run.sh --bad $(CHECKS)/transpose_buffer_case '$(call four_state,$(CHECKS)/transpose_buffer_case/files.f,transpose_buffer_tb,1)' $(TRANSPOSE_BUFFER_SOURCES)

check-reset-x:
	scripts/check_reset_x.sh $(CHECKS)/reset_x '$(call four_state,$(CHECKS)/reset_x/files.f,reset_x_tb,1)' $(RESET_X_SOURCES)

check-reset-x-netlist: check-scan
	scripts/check_reset_x.sh $(CHECKS)/reset_x_netlist '$(call four_state,$(CHECKS)/reset_x_netlist/files.f,reset_x_tb,1)' \
	    $(CHECKS)/vpu_top_final.v $(CHECKS)/vpu_lane_final.v $(CHECKS)/scan_top/cells.v $(MACRO_MODELS)

check-reset-x-case:
	@mkdir -p $(CHECKS)/reset_x_case
	cp rtl/vpu_issue.v $(CHECKS)/reset_x_case/vpu_issue.v
	patch -s $(CHECKS)/reset_x_case/vpu_issue.v tests/cases/reset_x/issue_count_no_reset.patch
	@scripts/check_reset_x.sh $(CHECKS)/reset_x_case '$(call four_state,$(CHECKS)/reset_x_case/files.f,reset_x_tb,1)' \
	    $(patsubst rtl/vpu_issue.v,$(CHECKS)/reset_x_case/vpu_issue.v,$(TOP_RTL)) $(MACRO_MODELS) tb/macros/icg_cells.v; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "check-reset-x-case: expected status 1, got $$status" >&2; exit 1; fi

$(CHECKS)/vpu_lane_final.v: $(LANE)/6_final.odb
	@mkdir -p $(@D)
	$(call export_netlist,$<,$@)
$(CHECKS)/vpu_top_final.v: $(TOP)/8_balance.odb
	@mkdir -p $(@D)
	$(call export_netlist,$<,$@)

check-scan-lane: $(CHECKS)/vpu_lane_final.v
	scripts/check_scan.py --top vpu_lane --chains $(LANE)/scan_chains.txt --work $(CHECKS)/scan_lane \
	    --models tb/macros/fakeram_256x64.v --threads $(THREADS) $(CHECKS)/vpu_lane_final.v

check-scan: check-scan-lane $(CHECKS)/vpu_top_final.v
	scripts/check_scan.py --top vpu_top --chains $(TOP)/scan_chains.txt --work $(CHECKS)/scan_top \
	    --models $(MACRO_MODELS) --threads $(THREADS) $(CHECKS)/vpu_top_final.v $(CHECKS)/vpu_lane_final.v

check-scan-case:
	@scripts/check_scan.py --top skipped_flop --chains tests/cases/scan/skipped_flop_chains.txt \
	    --work $(CHECKS)/scan_case tests/cases/scan/skipped_flop.v; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "check-scan-case: expected status 1, got $$status" >&2; exit 1; fi

flat-timing:
	@mkdir -p $(CHECKS)/flat_timing
	@status=0; for mode in func shift; do for corner in SS FF; do \
	    env KIT_DIR=$(KIT_DIR) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	        TOP_NETLIST=$(SIGNOFF_OUT)/vpu_top/layout/final.v LANE_NETLIST=$(SIGNOFF_OUT)/vpu_lane/layout/final.v \
	        TOP_SPEF=$(SIGNOFF_OUT)/vpu_top/parasitics/$$corner.spef LANE_SPEF=$(SIGNOFF_OUT)/vpu_lane/parasitics/$$corner.spef \
	        FLAT_REPORT=$(CHECKS)/flat_timing/$${mode}_$$corner.rpt \
	        $(PNR) scripts/flat_timing.tcl > $(CHECKS)/flat_timing/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL)' $(CHECKS)/flat_timing/$${mode}_$$corner.log; done; done; exit $$status

own-checks: check-power-sources check-floorplan-top check-slvt check-reset-x check-reset-x-netlist check-scan flat-timing bench-fullrate check-transpose-buffer proof-cycles proof-cycles-case

# Worst setup and hold paths of both levels' last sign-off runs. The truncated
# report must be refused first.
paths:
	@python3 scripts/path_excerpts.py tests/cases/paths/truncated 2>/dev/null; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "paths: the truncated report gave status $$status, not 1" >&2; exit 1; fi
	python3 scripts/path_excerpts.py $(SIGNOFF_OUT)/vpu_lane $(SIGNOFF_OUT)/vpu_top

# The committed pictures are the lane's final stage and the top as shipped,
# its clock balance stage.
$(TOP)/pictures/8_balance.png: $(TOP)/8_balance.odb scripts/picture_balance.tcl
	env DESIGN=vpu_top KIT_DIR=$(KIT_DIR) BUILD_DIR=$(TOP) THREADS=$(THREADS) \
	    $(PNR) scripts/picture_balance.tcl > $(TOP)/picture.log 2>&1 || { tail -20 $(TOP)/picture.log; exit 1; }

pictures: $(LANE)/6_final.odb $(TOP)/pictures/8_balance.png
	cp $(LANE)/pictures/6_final.png doc/pictures/vpu_lane.png
	cp $(TOP)/pictures/8_balance.png doc/pictures/vpu_top.png

own-check-cases: check-slvt-case check-reset-x-case check-scan-case check-floorplan-case bench-fullrate-case check-transpose-buffer-case

# Every run goes on after a failed one, so that one call gives every verdict.
signoff: all
	@status=0; \
	    { $(MAKE) --no-print-directory handoff && $(MAKE) --no-print-directory check-withdrawn; } || status=1; \
	    $(call signoff_run,vpu_lane) || status=1; \
	    $(call signoff_run,vpu_top) || status=1; \
	    $(MAKE) --no-print-directory -k own-checks || status=1; \
	    exit $$status

clean:
	rm -rf $(LANE) $(TOP) $(BUILD)/kit $(BUILD)/signoff

FORCE:
