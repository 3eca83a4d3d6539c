# HAND-OFF VIEWS
# Every view comes from the final database of its level: the lane's final
# stage and the top's clock balance stage.
HANDOFF        := $(BUILD)/handoff
HANDOFF_LEVELS := vpu_lane vpu_top
HANDOFF_MODES  := func shift
HANDOFF_CORNERS := SS TT FF
PYTHON_EXE     ?= python3

$(eval $(call layout_stage,vpu_lane,netlists,views/vpu_lane_pwr.v,6_final.odb,flow/vpu_lane/setup.tcl))
$(eval $(call layout_stage,vpu_lane,views_spef,views/vpu_lane_FF.spef,6_final.odb,flow/vpu_lane/setup.tcl))
$(eval $(call layout_stage,vpu_top,netlists,views/vpu_top_pwr.v,8_balance.odb,flow/vpu_top/setup.tcl))
$(eval $(call layout_stage,vpu_top,views_spef,views/vpu_top_FF.spef,8_balance.odb,flow/vpu_top/setup.tcl))

$(LANE_VIEWS)/vpu_lane.v: $(LANE_VIEWS)/vpu_lane_pwr.v
	@[ -s $@ ] || { echo "$< was written without $@" >&2; exit 1; }
$(TOP)/views/vpu_top.v: $(TOP)/views/vpu_top_pwr.v
	@[ -s $@ ] || { echo "$< was written without $@" >&2; exit 1; }
$(LANE_VIEWS)/vpu_lane_SS.spef $(LANE_VIEWS)/vpu_lane_TT.spef: $(LANE_VIEWS)/vpu_lane_FF.spef
	@[ -s $@ ] || { echo "$< was written without $@" >&2; exit 1; }
$(TOP)/views/vpu_top_SS.spef $(TOP)/views/vpu_top_TT.spef: $(TOP)/views/vpu_top_FF.spef
	@[ -s $@ ] || { echo "$< was written without $@" >&2; exit 1; }
$(TOP)/views/vpu_top_SS.lib $(TOP)/views/vpu_top_TT.lib $(TOP)/views/vpu_top_FF.lib: $(TOP)/views/vpu_top.lef
	@[ -s $@ ] || { echo "the top's views were written without $@" >&2; exit 1; }

# SOURCES BY LEVEL
handoff_gds_vpu_lane := $(LANE)/6_final.gds
handoff_gds_vpu_top  := $(TOP)/8_balance.gds
handoff_views_vpu_lane := $(LANE_VIEWS)
handoff_views_vpu_top  := $(TOP)/views

handoff_sources = $(handoff_gds_$(1)) \
    $(handoff_views_$(1))/$(1).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(handoff_views_$(1))/$(1)_$(corner).lib $(handoff_views_$(1))/$(1)_$(corner).spef) \
    $(handoff_views_$(1))/$(1).v $(handoff_views_$(1))/$(1)_pwr.v \
    $(foreach mode,$(HANDOFF_MODES),constraints/$(1)_$(mode).sdc)

handoff_files = $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
    $(1).v $(1)_pwr.v $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc))

# The lane's LEF and Liberty are the ones that the top was built with, so
# they are copied as they stand and never rewritten here.
handoff-views: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_sources,$(level)))
	@rm -rf $(HANDOFF)
	@mkdir -p $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS))
	@$(foreach level,$(HANDOFF_LEVELS),cp $(filter-out $(handoff_gds_$(level)),$(call handoff_sources,$(level))) $(HANDOFF)/$(level)/ && \
	    cp $(handoff_gds_$(level)) $(HANDOFF)/$(level)/$(level).gds &&) true
	$(PYTHON_EXE) flow/vpu_top/views_gds.py --gds $(HANDOFF)/vpu_top/vpu_top.gds --top vpu_top \
	    --block vpu_lane=$(HANDOFF)/vpu_lane/vpu_lane.gds --instances 4
	@status=0; \
	for level in $(HANDOFF_LEVELS); do \
	    folder=$(HANDOFF)/$$level; \
	    grep -q "^MACRO $$level\$$" $$folder/$$level.lef || { echo "$$level.lef has no macro $$level" >&2; status=1; }; \
	    grep -q "USE POWER" $$folder/$$level.lef || { echo "$$level.lef has no power pin" >&2; status=1; }; \
	    grep -q "USE GROUND" $$folder/$$level.lef || { echo "$$level.lef has no ground pin" >&2; status=1; }; \
	    grep -q "^  OBS" $$folder/$$level.lef || { echo "$$level.lef has no obstructions" >&2; status=1; }; \
	    for pair in SS:0.63 TT:0.70 FF:0.77; do \
	        corner=$${pair%%:*}; voltage=$${pair#*:}; \
	        grep -q "^library ($${level}_$$corner)" $$folder/$${level}_$$corner.lib \
	            || { echo "$${level}_$$corner.lib is not the library $${level}_$$corner" >&2; status=1; }; \
	        grep -q "nom_voltage : $$voltage;" $$folder/$${level}_$$corner.lib \
	            || { echo "$${level}_$$corner.lib is not at $$voltage V" >&2; status=1; }; \
	        head -3 $$folder/$${level}_$$corner.spef | grep -q "^\*DESIGN \"$$level\"" \
	            || { echo "$${level}_$$corner.spef is not of $$level" >&2; status=1; }; \
	    done; \
	    grep -qE "^module $$level\b" $$folder/$$level.v || { echo "$$level.v has no module $$level" >&2; status=1; }; \
	    grep -qE "\.VDD\(VDD\)" $$folder/$${level}_pwr.v || { echo "$${level}_pwr.v has no supply pins" >&2; status=1; }; \
	    ! grep -qE "\.VDD\(" $$folder/$$level.v || { echo "$$level.v has supply pins" >&2; status=1; }; \
	done; \
	for file in $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level))); do \
	    [ -s "$$file" ] || { echo "hand-off view $$file is missing or empty" >&2; status=1; }; \
	done; \
	exit $$status
	@ls -l $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS))

.PHONY: handoff-views
