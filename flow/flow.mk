# Layout flow stages. The top Makefile includes tools/tools.mk ahead of this file.

DESIGN = fusion_blender
FLOW_BUILD ?= build/flow
RTL_LIST ?= rtl/files_ihp.f
export BUILD_DIR := $(FLOW_BUILD)
export RTL_LIST

FLOW_COMMON = flow/settings.tcl flow/common.tcl
FLOW_SDC = constraints/func.sdc constraints/shift.sdc
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
# The feed points stand in the part that both speed grades share
POWER_CONFIG = signoff/$(DESIGN).common.toml
PLACED_DEF = $(FLOW_BUILD)/detail_place.def
# Parasitics for the ECO stage: its own extraction, unless set to a folder of sign-off's
ECO_SPEF_DIR ?=
export ECO_SPEF_DIR

.PHONY: synth floorplan scan_swap pdn global_place scan_stitch detail_place place \
	cts repair global_route fill detail_route route \
	ci-flow ci-checks ci-flow-bad-sdc image image-routed gds views timing-shift timing-corners slack-classes eco power-sources ir-drop \
	early equiv equiv-rtl equiv-bad check-floorplan check-floorplan-bad check-routed

# A stage runs again only when the contents of its inputs differ from those of its last
# successful run, or its output is gone. $(call stage,name,inputs,output,command,versions)
define stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/stamps
	@sum=$$( { cat $(2) | sha256sum; echo '$(5)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(3) ] && [ "$$(cat $(FLOW_BUILD)/stamps/$(1) 2>/dev/null)" = "$$sum" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		echo "$(1): running, log in $(FLOW_BUILD)/logs/$(1).log"; \
		rm -f $(FLOW_BUILD)/stamps/$(1); \
		if $(4); then echo "$$sum" > $(FLOW_BUILD)/stamps/$(1); \
		else tail -n 30 $(FLOW_BUILD)/logs/$(1).log; echo "$(1) failed"; exit 1; fi; \
	fi
endef

# Core clock period that synthesis and layout work to: the 133 MHz grade, which meets 120 MHz too.
# The functional SDC reads it from CLK_PERIOD_NS, and each stage's key counts it in.
FLOW_PERIOD ?= 7.5

# $(call layout_stage,name,previous stage output)
layout_stage = $(call stage,$(1),flow/$(1).tcl $(FLOW_COMMON) $(FLOW_SDC) $(wildcard $(FLOW_HOOKS)/$(1).tcl) $(2),$(FLOW_BUILD)/$(1).odb,CLK_PERIOD_NS=$(FLOW_PERIOD) $(call PNR_RUN,flow/$(1).tcl,$(FLOW_BUILD)/logs/$(1).log),$(PNR_VERSION) clk $(FLOW_PERIOD))

synth:
	$(call stage,synth,$(SYNTH_SCRIPT) flow/settings.tcl $(FLOW_SDC) $(RTL_LIST) $$(grep -v '^\s*\(#\|//\|$$\)' $(RTL_LIST)),$(FLOW_BUILD)/synth/$(DESIGN).v,CLK_PERIOD_NS=$(FLOW_PERIOD) $(call SYNTH_RUN,$(FLOW_BUILD)/logs/synth.log),$(SYNTH_VERSION) clk $(FLOW_PERIOD))

floorplan: synth
	$(call layout_stage,floorplan,$(FLOW_BUILD)/synth/$(DESIGN).v)

scan_swap: floorplan
	$(call layout_stage,scan_swap,$(FLOW_BUILD)/floorplan.odb)

pdn: scan_swap
	$(call layout_stage,pdn,$(FLOW_BUILD)/scan_swap.odb)

global_place: pdn
	$(call layout_stage,global_place,$(FLOW_BUILD)/pdn.odb)

scan_stitch: global_place
	$(call layout_stage,scan_stitch,$(FLOW_BUILD)/global_place.odb)

detail_place: scan_stitch
	$(call layout_stage,detail_place,$(FLOW_BUILD)/scan_stitch.odb)

place: detail_place

cts: detail_place
	$(call layout_stage,cts,$(FLOW_BUILD)/detail_place.odb)

repair: cts
	$(call layout_stage,repair,$(FLOW_BUILD)/cts.odb)

global_route: repair
	$(call layout_stage,global_route,$(FLOW_BUILD)/repair.odb)

detail_route: global_route
	$(call layout_stage,detail_route,$(FLOW_BUILD)/global_route.odb)

# Last repairs on the routed block
eco: detail_route
	$(call layout_stage,eco,$(FLOW_BUILD)/detail_route.odb $(wildcard $(ECO_SPEF_DIR)/*.spef))

# The filled block is the one handed off and signed off
fill: eco
	$(call layout_stage,fill,$(FLOW_BUILD)/eco.odb)

route: fill

# Synthesis through global placement and stitching, with the constraint, macro and supply checks
ci-flow: ci-checks

ci-checks: scan_stitch
	@for mode in func shift; do \
		log=$(FLOW_BUILD)/logs/ci_checks_$$mode.log; \
		CHECK_SDC=constraints/$$mode.sdc $(call PNR_RUN,flow/ci_checks.tcl,$$log); status=$$?; \
		grep -E '^(constraints|PASS|FAIL|    |ci checks)' $$log | head -n 60; \
		[ $$status -eq 0 ] || exit 1; \
	done

# The same checks on a spoiled copy of the functional constraints, which must fail
ci-flow-bad-sdc: scan_stitch
	sed -f tests/cases/func_bad_sdc.sed constraints/func.sdc > $(FLOW_BUILD)/func_bad.sdc
	@if CHECK_SDC=$(FLOW_BUILD)/func_bad.sdc $(call PNR_RUN,flow/ci_checks.tcl,$(FLOW_BUILD)/logs/ci_checks_bad.log); then \
		echo "the ci checks passed spoiled constraints"; exit 1; fi
	@grep -q "^FAIL constraint queries that match nothing" $(FLOW_BUILD)/logs/ci_checks_bad.log && \
		grep -q "^FAIL unconstrained endpoints" $(FLOW_BUILD)/logs/ci_checks_bad.log || \
		{ echo "the ci checks failed for another reason:"; tail -n 20 $(FLOW_BUILD)/logs/ci_checks_bad.log; exit 1; }
	@grep -A3 "^FAIL" $(FLOW_BUILD)/logs/ci_checks_bad.log
	@echo "the spoiled constraints fail as they should"

# Layout pictures from the placed and the routed DEF
IMAGE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl

image: place
	IMAGE_STAGE=detail_place $(IMAGE) > $(FLOW_BUILD)/logs/image.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/logs/image.log; exit 1; }
	@echo "image: $(FLOW_BUILD)/$(DESIGN)_detail_place.png"

image-routed: route
	IMAGE_STAGE=fill $(IMAGE) > $(FLOW_BUILD)/logs/image_routed.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/logs/image_routed.log; exit 1; }
	@echo "image: $(FLOW_BUILD)/$(DESIGN)_fill.png"

# Kit files, from the settings
kit_files = $(shell echo 'source flow/settings.tcl; puts $(1)' | tclsh)
SLOW_LIBS = $(call kit_files,[concat [dict get $$cell_libs slow] [dict get $$macro_libs slow]])
LAYOUT_LEFS = $(call kit_files,[concat $$tech_lef $$cell_lef $$macro_lefs])
LAYOUT_GDS = $(call kit_files,[concat $$cell_gds $$macro_gds])
LAYER_TECH = $(call kit_files,$$layer_tech)
LAYER_MAP = $(call kit_files,$$layer_map)

# GDS: the routed DEF merged with the cells' layouts
ROUTED_DEF = $(FLOW_BUILD)/fill.def
GDS = $(FLOW_BUILD)/$(DESIGN).gds
KLAYOUT ?= klayout

gds: route
	$(call stage,gds,flow/gds.py $(ROUTED_DEF) $(LAYOUT_LEFS) $(LAYOUT_GDS) $(LAYER_TECH) $(LAYER_MAP),$(GDS),\
		$(KLAYOUT) -zz -r flow/gds.py -rd design=$(DESIGN) -rd def_file=$(ROUTED_DEF) -rd out_file=$(GDS) \
		-rd tech_file=$(LAYER_TECH) -rd layer_map=$(LAYER_MAP) -rd lef_files="$(LAYOUT_LEFS)" \
		-rd gds_files="$(LAYOUT_GDS)" > $(FLOW_BUILD)/logs/gds.log 2>&1,$$($(KLAYOUT) -v))
	@tail -n 1 $(FLOW_BUILD)/logs/gds.log

# Views for the next level: LEF, netlist and parasitics, then the constraints of each mode and
# one timing model a corner, each in a session of its own
VIEW_MODES = func shift
HANDOFF = build/handoff
VIEW_CORNERS = slow typ fast

# Speed grades: the specified 120 MHz, whose views keep the plain names, and 133 MHz, whose
# functional constraints and timing models carry the grade (fusion_blender_func_133.sdc,
# fusion_blender_133_slow.lib). Both periods count in the stage's key.
SPEC_PERIOD = 8.333
GRADE_133_PERIOD = 7.5

# $(call view_run,mode,corner,grade,period,log suffix)
# Every variable that views.tcl reads is set, so the caller's environment changes no view. The
# stage shows the end of the first session's log on a failure, and each later session its own.
view_run = VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_GRADE=$(3) CLK_PERIOD_NS=$(4) \
	$(call PNR_RUN,flow/views.tcl,$(FLOW_BUILD)/logs/views$(5).log) $(if $(5),|| { tail -n 30 $(FLOW_BUILD)/logs/views$(5).log; false; })

views: route
	$(call stage,views,flow/views.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_BUILD)/fill.odb,$(FLOW_BUILD)/views/$(DESIGN)_133_fast.lib,\
		rm -rf $(FLOW_BUILD)/views && \
		{ $(call view_run,,,,$(SPEC_PERIOD),); } && \
		{ $(call view_run,func,,,$(SPEC_PERIOD),_func); } && \
		{ $(call view_run,func,,133,$(GRADE_133_PERIOD),_func_133); } && \
		{ $(call view_run,shift,,,$(SPEC_PERIOD),_shift); } && \
		$(foreach corner,$(VIEW_CORNERS),{ $(call view_run,,$(corner),,$(SPEC_PERIOD),_$(corner)); } && \
			{ $(call view_run,,$(corner),133,$(GRADE_133_PERIOD),_133_$(corner)); } &&) true,$(PNR_VERSION) clk $(SPEC_PERIOD) $(GRADE_133_PERIOD))
	@ls $(FLOW_BUILD)/views

# Timing of the routed block in scan shift, which the flow's own reports leave out
timing-shift: route
	$(call PNR_RUN,flow/shift_timing.tcl,$(FLOW_BUILD)/logs/shift_timing.log) || { tail -n 20 $(FLOW_BUILD)/logs/shift_timing.log; exit 1; }
	@cat $(FLOW_BUILD)/reports/shift.summary.txt

# Functional timing and clock trees of the routed block at each corner
TIMING_CORNERS = slow typ fast

timing-corners: route
	@$(foreach corner,$(TIMING_CORNERS),TIMING_CORNER=$(corner) $(call PNR_RUN,flow/corner_timing.tcl,$(FLOW_BUILD)/logs/corner_timing_$(corner).log) || { tail -n 20 $(FLOW_BUILD)/logs/corner_timing_$(corner).log; exit 1; };)
	@for corner in $(TIMING_CORNERS); do echo "corner $$corner"; cat $(FLOW_BUILD)/reports/corner_$$corner.summary.txt; done

# Setup slack of the routed block by endpoint at the slow corner, with the failing paths by class.
# SLACK_SPEF may name sign-off's slow parasitics in place of the flow's own.
SLACK_PERIOD ?= $(FLOW_PERIOD)
SLACK_SPEF ?= $(FLOW_BUILD)/eco.spef
SLACK_TABLE = $(FLOW_BUILD)/reports/slack_classes_$(SLACK_PERIOD).tsv

slack-classes: route
	CLK_PERIOD_NS=$(SLACK_PERIOD) SLACK_SPEF=$(SLACK_SPEF) SLACK_OUT=$(SLACK_TABLE) $(call PNR_RUN,flow/slack_classes.tcl,$(FLOW_BUILD)/logs/slack_classes.log) || { tail -n 20 $(FLOW_BUILD)/logs/slack_classes.log; exit 1; }
	python3 flow/slack_classes.py $(SLACK_TABLE) | tee $(FLOW_BUILD)/reports/slack_classes_$(SLACK_PERIOD).txt

# Feed points of the chip's straps for the drop analysis. They replace the end of the sign-off
# configuration, from the line that names this target, which must stay last.
power-sources: route
	$(call PNR_RUN,flow/power_sources.tcl,$(FLOW_BUILD)/logs/power_sources.log) || { tail -n 20 $(FLOW_BUILD)/logs/power_sources.log; exit 1; }
	@grep -q '^# Sources written by flow/power_sources.tcl' $(POWER_CONFIG) || { echo "$(POWER_CONFIG) has no sources line"; exit 1; }
	{ sed '/^# Sources written by flow\/power_sources.tcl/,$$d' $(POWER_CONFIG); cat $(FLOW_BUILD)/power_sources.toml; } > $(FLOW_BUILD)/signoff.toml
	cp $(FLOW_BUILD)/signoff.toml $(POWER_CONFIG) && signoff validate $(SIGNOFF_CONFIG)

# Drop estimate at a flat toggle rate, from the same feed points
ir-drop: power-sources
	$(call PNR_RUN,flow/ir_drop.tcl,$(FLOW_BUILD)/logs/ir_drop.log) || { tail -n 20 $(FLOW_BUILD)/logs/ir_drop.log; exit 1; }
	@grep -iE "net|worst|average|drop" $(FLOW_BUILD)/reports/ir.summary.txt

# Equivalence in two steps: the synthesized netlist against the RTL, which is slow and runs
# again only when either changes, then the hand-off netlist, scan held off, against the
# synthesized one
SYNTH_NETLIST = $(FLOW_BUILD)/synth/$(DESIGN).v
FUNC_NETLIST = $(FLOW_BUILD)/func/$(DESIGN).v

equiv-rtl: synth
	$(call stage,equiv_rtl,$(SYNTH_NETLIST) $(RTL_LIST) $$(grep -v '^\s*\(#\|//\|$$\)' $(RTL_LIST)) $(EQUIV_RTL_TEMPLATE),$(FLOW_BUILD)/equiv_rtl/run.log,{ $(call EQUIV_RTL,$(SYNTH_NETLIST),$(FLOW_BUILD)/synth/stages,$(FLOW_BUILD)/equiv_rtl,$(SLOW_LIBS)); } > $(FLOW_BUILD)/logs/equiv_rtl.log 2>&1,$(SYNTH_VERSION))
	@$(call EQUIV_VERDICT,$(FLOW_BUILD)/equiv_rtl)

# The hand-off netlist with its scan outputs tied low, as the RTL has them
HANDOFF_NETLIST = $(HANDOFF)/$(DESIGN).v
SCAN_CHAIN_COUNT = $(call kit_files,[dict size $$scan_chains])

$(FUNC_NETLIST): handoff
	@mkdir -p $(dir $@)
	python3 checks/tie_scan_outputs.py --netlist $(HANDOFF_NETLIST) --out $@ --chains $(SCAN_CHAIN_COUNT)

equiv: equiv-rtl $(FUNC_NETLIST)
	$(call EQUIV_LAYOUT,$(SYNTH_NETLIST),$(FUNC_NETLIST),$(FLOW_BUILD)/equiv,$(SLOW_LIBS))

# The layout step on a netlist with one inverter made a buffer, which must fail
equiv-bad: $(FUNC_NETLIST)
	sed -f tests/cases/netlist_bad.sed $(FUNC_NETLIST) > $(FLOW_BUILD)/func/$(DESIGN)_bad.v
	@if $(call EQUIV_LAYOUT,$(SYNTH_NETLIST),$(FLOW_BUILD)/func/$(DESIGN)_bad.v,$(FLOW_BUILD)/equiv_bad,$(SLOW_LIBS)); then \
		echo "the equivalence check passed a spoiled netlist"; exit 1; fi
	@$(call EQUIV_DIFFERS,$(FLOW_BUILD)/equiv_bad) || { echo "the spoiled netlist was not judged"; exit 1; }
	@echo "the spoiled netlist fails as it should"

# Constraints and taps against the specification, on the placed DEF
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(FLOW_BUILD)/early

# Floorplan and scan targets, and the same check on a spoiled copy, which must fail
FLOORPLAN_CHECK = openroad -no_splash -exit checks/floorplan_check.tcl

check-floorplan: place
	CHECK_STAGE=floorplan CHECK_DEF=$(FLOW_BUILD)/scan_swap.def $(FLOORPLAN_CHECK)
	CHECK_STAGE=placed CHECK_DEF=$(PLACED_DEF) $(FLOORPLAN_CHECK)

check-routed: route
	CHECK_STAGE=routed CHECK_DEF=$(ROUTED_DEF) $(FLOORPLAN_CHECK)

check-floorplan-bad: place
	sed -f tests/cases/floorplan_bad.sed $(PLACED_DEF) > $(FLOW_BUILD)/floorplan_bad.def
	@if CHECK_STAGE=placed CHECK_DEF=$(FLOW_BUILD)/floorplan_bad.def $(FLOORPLAN_CHECK) \
		> $(FLOW_BUILD)/logs/floorplan_bad.log 2>&1; then \
		echo "the floorplan check passed a spoiled placement"; exit 1; fi
	@grep -q "^FAIL macro orientation" $(FLOW_BUILD)/logs/floorplan_bad.log && \
		grep -q "^FAIL pin side" $(FLOW_BUILD)/logs/floorplan_bad.log && \
		grep -q "^FAIL die width to height 3:2" $(FLOW_BUILD)/logs/floorplan_bad.log || \
		{ echo "the floorplan check failed for another reason:"; tail -n 20 $(FLOW_BUILD)/logs/floorplan_bad.log; exit 1; }
	@grep "^FAIL" $(FLOW_BUILD)/logs/floorplan_bad.log
	@echo "the spoiled placement fails as it should"
