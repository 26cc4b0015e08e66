# Layout flow stages. The top Makefile includes tools/tools.mk ahead of this file.

DESIGN = fusion_blender
FLOW_BUILD ?= build/flow
RTL_LIST ?= rtl/files_ihp.f
export BUILD_DIR := $(FLOW_BUILD)
export RTL_LIST

FLOW_COMMON = flow/settings.tcl flow/common.tcl
FLOW_SDC = constraints/func.sdc constraints/shift.sdc
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
PLACED_DEF = $(FLOW_BUILD)/detail_place.def

.PHONY: synth floorplan scan_swap pdn global_place scan_stitch detail_place place \
	ci-flow ci-checks image early eqcheck eqcheck-rtl eqcheck-bad \
	check-floorplan check-floorplan-bad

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

# $(call layout_stage,name,previous stage output)
layout_stage = $(call stage,$(1),flow/$(1).tcl $(FLOW_COMMON) $(FLOW_SDC) $(wildcard $(FLOW_HOOKS)/$(1).tcl) $(2),$(FLOW_BUILD)/$(1).odb,$(call PNR_RUN,flow/$(1).tcl,$(FLOW_BUILD)/logs/$(1).log),$(PNR_VERSION))

synth:
	$(call stage,synth,$(SYNTH_SCRIPT) $(FLOW_COMMON) $(FLOW_SDC) $(RTL_LIST) $$(grep -v '^\s*\(#\|//\|$$\)' $(RTL_LIST)),$(FLOW_BUILD)/synth/$(DESIGN).v,$(call SYNTH_RUN,$(FLOW_BUILD)/logs/synth.log),$(SYNTH_VERSION))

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

# Synthesis through global placement and stitching, with the constraint, macro and supply checks
ci-flow: ci-checks

ci-checks: scan_stitch
	@for mode in func shift; do \
		log=$(FLOW_BUILD)/logs/ci_checks_$$mode.log; \
		CHECK_SDC=constraints/$$mode.sdc $(call PNR_RUN,flow/ci_checks.tcl,$$log); status=$$?; \
		grep -E '^(constraints|PASS|FAIL|    |ci checks)' $$log | head -n 60; \
		[ $$status -eq 0 ] || exit 1; \
	done

# Layout picture from the placed DEF
image: place
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(FLOW_BUILD)/logs/image.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/logs/image.log; exit 1; }
	@echo "image: $(FLOW_BUILD)/$(DESIGN).png"

# Equivalence in two steps: the synthesized netlist against the RTL, which is slow and runs
# again only when either changes, then the placed netlist, scan held off, against the synthesized one
SLOW_LIBS = $(shell echo 'source flow/settings.tcl; puts [concat [dict get $$cell_libs slow] [dict get $$macro_libs slow]]' | tclsh)
SYNTH_NETLIST = $(FLOW_BUILD)/synth/$(DESIGN).v

eqcheck-rtl: synth
	$(call stage,eqcheck_rtl,$(SYNTH_NETLIST) $(RTL_LIST) $$(grep -v '^\s*\(#\|//\|$$\)' $(RTL_LIST)) tools/eqcheck_rtl.yaml,$(FLOW_BUILD)/eqcheck_rtl/run.log,{ $(call EQUIV_RTL,$(SYNTH_NETLIST),$(FLOW_BUILD)/synth/stages,$(FLOW_BUILD)/eqcheck_rtl,$(SLOW_LIBS)); } > $(FLOW_BUILD)/logs/eqcheck_rtl.log 2>&1,$(SYNTH_VERSION))
	@grep Verdict $(FLOW_BUILD)/eqcheck_rtl/run.log | cut -c1-240

eqcheck: eqcheck-rtl place
	$(call PNR_RUN,flow/func_netlist.tcl,$(FLOW_BUILD)/logs/func_netlist.log)
	$(call EQUIV_LAYOUT,$(SYNTH_NETLIST),$(FLOW_BUILD)/func/$(DESIGN).v,$(FLOW_BUILD)/eqcheck,$(SLOW_LIBS))

# The layout step on a netlist with one inverter made a buffer, which must fail
eqcheck-bad: place
	$(call PNR_RUN,flow/func_netlist.tcl,$(FLOW_BUILD)/logs/func_netlist.log)
	sed -f tests/cases/netlist_bad.sed $(FLOW_BUILD)/func/$(DESIGN).v > $(FLOW_BUILD)/func/$(DESIGN)_bad.v
	@if $(call EQUIV_LAYOUT,$(SYNTH_NETLIST),$(FLOW_BUILD)/func/$(DESIGN)_bad.v,$(FLOW_BUILD)/eqcheck_bad,$(SLOW_LIBS)); then \
		echo "the equivalence check passed a spoiled netlist"; exit 1; fi
	@$(call EQUIV_DIFFERS,$(FLOW_BUILD)/eqcheck_bad) || { echo "the spoiled netlist was not judged"; exit 1; }
	@echo "the spoiled netlist fails as it should"

# Constraints and taps against the specification, on the placed DEF
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(FLOW_BUILD)/early

# Floorplan and scan targets, and the same check on a spoiled copy, which must fail
FLOORPLAN_CHECK = openroad -no_splash -exit checks/floorplan_check.tcl

check-floorplan: place
	CHECK_STAGE=floorplan CHECK_DEF=$(FLOW_BUILD)/scan_swap.def $(FLOORPLAN_CHECK)
	CHECK_STAGE=placed CHECK_DEF=$(PLACED_DEF) $(FLOORPLAN_CHECK)

check-floorplan-bad: place
	sed -f tests/cases/floorplan_bad.sed $(PLACED_DEF) > $(FLOW_BUILD)/floorplan_bad.def
	@if CHECK_STAGE=placed CHECK_DEF=$(FLOW_BUILD)/floorplan_bad.def $(FLOORPLAN_CHECK) \
		> $(FLOW_BUILD)/logs/floorplan_bad.log 2>&1; then \
		echo "the floorplan check passed a spoiled placement"; exit 1; fi
	@grep -q "^FAIL macro orientation" $(FLOW_BUILD)/logs/floorplan_bad.log && \
		grep -q "^FAIL pin side" $(FLOW_BUILD)/logs/floorplan_bad.log || \
		{ echo "the floorplan check failed for another reason:"; tail -n 20 $(FLOW_BUILD)/logs/floorplan_bad.log; exit 1; }
	@grep "^FAIL" $(FLOW_BUILD)/logs/floorplan_bad.log
	@echo "the spoiled placement fails as it should"
