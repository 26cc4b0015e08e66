# Hand-off views against the routed layout

DESIGN ?= fusion_blender
FLOW_BUILD ?= build/flow

# Inputs
# HANDOFF_VIEWS and HANDOFF_NETLIST already name the hand-off target's file list and netlist, so
# the checks' own variables carry CHECK.
HANDOFF_CHECK_VIEWS ?= $(HANDOFF)
HANDOFF_CHECK_DEF ?= $(FLOW_BUILD)/fill.def
HANDOFF_CHECK_SPEF ?= $(HANDOFF_CHECK_VIEWS)/$(DESIGN).spef
HANDOFF_CHECK_LEF ?= $(HANDOFF_CHECK_VIEWS)/$(DESIGN).lef
HANDOFF_CHECK_NETLIST ?= $(HANDOFF_CHECK_VIEWS)/$(DESIGN).v
HANDOFF_CHECK_FUNC_SDC ?= $(HANDOFF_CHECK_VIEWS)/$(DESIGN)_func.sdc
HANDOFF_CHECK_FUNC_133_SDC ?= $(HANDOFF_CHECK_VIEWS)/$(DESIGN)_func_133.sdc
HANDOFF_CHECK_SHIFT_SDC ?= $(HANDOFF_CHECK_VIEWS)/$(DESIGN)_shift.sdc
HANDOFF_CHECK_MODEL_SDC ?= constraints/func.sdc
HANDOFF_CHECK_CORNERS ?= slow typ fast
HANDOFF_CHECK_THREADS ?= 4
HANDOFF_CHECK_BUILD ?= build/handoff_checks
HANDOFF_CHECK_SETTING = $(shell echo 'source flow/settings.tcl; puts $(1)' | tclsh)

# Core clock of each grade's views, and of scan shift at the tester
HANDOFF_CHECK_PERIOD ?= $(SPEC_PERIOD)
HANDOFF_CHECK_133_PERIOD ?= $(GRADE_133_PERIOD)
HANDOFF_CHECK_SHIFT_PERIOD ?= 40.0

.PHONY: handoff-checks handoff-lef handoff-lef-bad handoff-sdc handoff-sdc-bad handoff-liberty handoff-liberty-bad

handoff-checks:
	@status=0; for target in handoff-lef handoff-sdc handoff-liberty handoff-lef-bad handoff-sdc-bad handoff-liberty-bad; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || { echo "$$target failed"; status=1; }; \
	done; exit $$status

# LEF outline and pins
HANDOFF_CHECK_LEF_RUN = python3 checks/lef_pins.py --def $(HANDOFF_CHECK_DEF)

handoff-lef:
	@$(HANDOFF_CHECK_LEF_RUN) --lef $(HANDOFF_CHECK_LEF)

# fetch_req_valid moved and sv_valid on another layer
handoff-lef-bad:
	@mkdir -p $(HANDOFF_CHECK_BUILD)/lef
	@sed -f tests/cases/handoff_lef_bad.sed $(HANDOFF_CHECK_LEF) > $(HANDOFF_CHECK_BUILD)/lef/bad.lef
	@[ "$$(diff $(HANDOFF_CHECK_LEF) $(HANDOFF_CHECK_BUILD)/lef/bad.lef | grep -c '^>')" = 2 ] || \
		{ echo "the spoiling script did not change both pins"; exit 1; }
	@if $(HANDOFF_CHECK_LEF_RUN) --lef $(HANDOFF_CHECK_BUILD)/lef/bad.lef > $(HANDOFF_CHECK_BUILD)/lef/bad.log 2>&1; then \
		cat $(HANDOFF_CHECK_BUILD)/lef/bad.log; echo "the LEF check passed a spoiled LEF"; exit 1; fi
	@grep -A1 '^FAIL signal pin rectangles: 1$$' $(HANDOFF_CHECK_BUILD)/lef/bad.log | grep -q '^    fetch_req_valid: ' && \
		grep -A1 '^FAIL signal pin layers: 1$$' $(HANDOFF_CHECK_BUILD)/lef/bad.log | grep -q '^    sv_valid: LEF Metal2, DEF Metal3$$' && \
		[ "$$(grep -c '^FAIL' $(HANDOFF_CHECK_BUILD)/lef/bad.log)" = 2 ] || \
		{ echo "the LEF check failed for another reason:"; cat $(HANDOFF_CHECK_BUILD)/lef/bad.log; exit 1; }
	@grep -A1 '^FAIL' $(HANDOFF_CHECK_BUILD)/lef/bad.log
	@echo "the spoiled LEF fails as it should"

# Constraints of each mode and grade read back on the netlist, with the slow corner's cells and SRAMs
HANDOFF_CHECK_SDC_LIBS = $(call HANDOFF_CHECK_SETTING,[concat [dict get $$cell_libs slow] [dict get $$macro_libs slow]])
# $(call HANDOFF_CHECK_SDC_RUN,mode,SDC,clk period,log)
HANDOFF_CHECK_SDC_RUN = SDC_MODE=$(1) SDC_FILE=$(2) SDC_CLK_PERIOD=$(3) SDC_NETLIST=$(HANDOFF_CHECK_NETLIST) \
	SDC_LIBS="$(HANDOFF_CHECK_SDC_LIBS)" DESIGN=$(DESIGN) \
	sta -no_splash -threads $(HANDOFF_CHECK_THREADS) -exit checks/sdc_readback.tcl > $(4) 2>&1

handoff-sdc:
	@mkdir -p $(HANDOFF_CHECK_BUILD)/sdc
	@status=0; \
	$(call HANDOFF_CHECK_SDC_RUN,func,$(HANDOFF_CHECK_FUNC_SDC),$(HANDOFF_CHECK_PERIOD),$(HANDOFF_CHECK_BUILD)/sdc/func.log) || status=1; \
	cat $(HANDOFF_CHECK_BUILD)/sdc/func.log; \
	$(call HANDOFF_CHECK_SDC_RUN,func_133,$(HANDOFF_CHECK_FUNC_133_SDC),$(HANDOFF_CHECK_133_PERIOD),$(HANDOFF_CHECK_BUILD)/sdc/func_133.log) || status=1; \
	cat $(HANDOFF_CHECK_BUILD)/sdc/func_133.log; \
	$(call HANDOFF_CHECK_SDC_RUN,shift,$(HANDOFF_CHECK_SHIFT_SDC),$(HANDOFF_CHECK_SHIFT_PERIOD),$(HANDOFF_CHECK_BUILD)/sdc/shift.log) || status=1; \
	cat $(HANDOFF_CHECK_BUILD)/sdc/shift.log; \
	exit $$status

# A source line added and out_data[5] misnamed in the functional constraints of each grade
# $(call HANDOFF_CHECK_SDC_SPOILED,mode,SDC,clk period)
define HANDOFF_CHECK_SDC_SPOILED
	@sed -f tests/cases/handoff_sdc_bad.sed $(2) > $(HANDOFF_CHECK_BUILD)/sdc/bad_$(1).sdc
	@grep -q '^source ' $(HANDOFF_CHECK_BUILD)/sdc/bad_$(1).sdc && grep -q 'out_bits\[5\]' $(HANDOFF_CHECK_BUILD)/sdc/bad_$(1).sdc || \
		{ echo "the spoiling script missed the constraints"; exit 1; }
	@if $(call HANDOFF_CHECK_SDC_RUN,$(1),$(HANDOFF_CHECK_BUILD)/sdc/bad_$(1).sdc,$(3),$(HANDOFF_CHECK_BUILD)/sdc/bad_$(1).log); then \
		cat $(HANDOFF_CHECK_BUILD)/sdc/bad_$(1).log; echo "the SDC check passed spoiled constraints"; exit 1; fi
	@grep -q '^FAIL $(1): no source line: 1$$' $(HANDOFF_CHECK_BUILD)/sdc/bad_$(1).log && \
		grep -A3 '^FAIL $(1): read without warnings' $(HANDOFF_CHECK_BUILD)/sdc/bad_$(1).log | grep -q "port 'out_bits\[5\]' not found" && \
		! grep '^FAIL' $(HANDOFF_CHECK_BUILD)/sdc/bad_$(1).log | grep -v -q 'no source line\|read without warnings\|no unconstrained endpoint' || \
		{ echo "the SDC check failed for another reason:"; cat $(HANDOFF_CHECK_BUILD)/sdc/bad_$(1).log; exit 1; }
	@grep -A4 '^FAIL' $(HANDOFF_CHECK_BUILD)/sdc/bad_$(1).log
endef

# Both grades' spoiled constraints, then the 120 MHz constraints read back as the grade's, which
# must fail on the clock period alone
handoff-sdc-bad:
	@mkdir -p $(HANDOFF_CHECK_BUILD)/sdc
	$(call HANDOFF_CHECK_SDC_SPOILED,func,$(HANDOFF_CHECK_FUNC_SDC),$(HANDOFF_CHECK_PERIOD))
	$(call HANDOFF_CHECK_SDC_SPOILED,func_133,$(HANDOFF_CHECK_FUNC_133_SDC),$(HANDOFF_CHECK_133_PERIOD))
	@echo "the spoiled constraints fail as they should"
	@if $(call HANDOFF_CHECK_SDC_RUN,func_133,$(HANDOFF_CHECK_FUNC_SDC),$(HANDOFF_CHECK_133_PERIOD),$(HANDOFF_CHECK_BUILD)/sdc/bad_period.log); then \
		cat $(HANDOFF_CHECK_BUILD)/sdc/bad_period.log; echo "the SDC check passed the 120 MHz constraints as the grade's"; exit 1; fi
	@grep -q '^FAIL func_133: clk period $(HANDOFF_CHECK_133_PERIOD) ns: 1$$' $(HANDOFF_CHECK_BUILD)/sdc/bad_period.log && \
		[ "$$(grep -c '^FAIL' $(HANDOFF_CHECK_BUILD)/sdc/bad_period.log)" = 1 ] || \
		{ echo "the SDC check failed for another reason:"; cat $(HANDOFF_CHECK_BUILD)/sdc/bad_period.log; exit 1; }
	@grep -A1 '^FAIL' $(HANDOFF_CHECK_BUILD)/sdc/bad_period.log
	@echo "the 120 MHz constraints fail as the grade's, as they should"

# Timing models against the routed layout, one corner and grade a session
# One input and one output of each interface, from the Ports table of Fusion blender ports
HANDOFF_CHECK_INPUTS ?= fetch_rsp_valid sv_data[0] out_ready haddr[2]
HANDOFF_CHECK_OUTPUTS ?= fetch_req_valid sv_ready out_data[3] hrdata[0]
HANDOFF_CHECK_REPORT = $(HANDOFF_CHECK_BUILD)/liberty/report.txt
# A view is a model's name without the design, such as slow or 133_slow
# $(call HANDOFF_CHECK_OWN_TIMING,view,corner,clk period)
HANDOFF_CHECK_OWN_TIMING = LIBERTY_CORNER=$(2) CLK_PERIOD_NS=$(3) LIBERTY_DEF=$(HANDOFF_CHECK_DEF) LIBERTY_SPEF=$(HANDOFF_CHECK_SPEF) \
	LIBERTY_SDC=$(HANDOFF_CHECK_MODEL_SDC) LIBERTY_INPUTS="$(HANDOFF_CHECK_INPUTS)" LIBERTY_OUTPUTS="$(HANDOFF_CHECK_OUTPUTS)" \
	LIBERTY_TABLE=$(HANDOFF_CHECK_BUILD)/liberty/own_$(1).txt \
	openroad -no_splash -threads $(HANDOFF_CHECK_THREADS) -exit checks/liberty_arcs.tcl > $(HANDOFF_CHECK_BUILD)/liberty/own_$(1).log 2>&1 \
	|| { grep -v '^\[INFO' $(HANDOFF_CHECK_BUILD)/liberty/own_$(1).log | tail -n 15; false; }
# $(call HANDOFF_CHECK_ARCS,view,model,log): a model against the view's own timing table, to the
# report if no log is given
HANDOFF_CHECK_ARCS = python3 checks/liberty_arcs.py --lib $(2) --library $(DESIGN)_$(1) --corner $(1) \
	--own $(HANDOFF_CHECK_BUILD)/liberty/own_$(1).txt $(if $(3),> $(3) 2>&1,--report $(HANDOFF_CHECK_REPORT))
# $(call HANDOFF_CHECK_MODEL,view,corner,clk period)
HANDOFF_CHECK_MODEL = { $(call HANDOFF_CHECK_OWN_TIMING,$(1),$(2),$(3)) && \
	$(call HANDOFF_CHECK_ARCS,$(1),$(HANDOFF_CHECK_VIEWS)/$(DESIGN)_$(1).lib); } || status=1;

handoff-liberty:
	@mkdir -p $(HANDOFF_CHECK_BUILD)/liberty
	@rm -f $(HANDOFF_CHECK_REPORT)
	@status=0; \
	$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(call HANDOFF_CHECK_MODEL,$(corner),$(corner),$(HANDOFF_CHECK_PERIOD)) \
		$(call HANDOFF_CHECK_MODEL,133_$(corner),$(corner),$(HANDOFF_CHECK_133_PERIOD))) \
	echo "report: $(HANDOFF_CHECK_REPORT)"; exit $$status

# The slow model's clock to output of out_data[3] made half as long again, in each grade
# $(call HANDOFF_CHECK_LIBERTY_SPOILED,view,clk period)
define HANDOFF_CHECK_LIBERTY_SPOILED
	@python3 tests/cases/handoff_liberty_bad.py --lib $(HANDOFF_CHECK_VIEWS)/$(DESIGN)_$(1).lib --out $(HANDOFF_CHECK_BUILD)/liberty/bad_$(1).lib
	@$(call HANDOFF_CHECK_OWN_TIMING,$(1),slow,$(2))
	@if $(call HANDOFF_CHECK_ARCS,$(1),$(HANDOFF_CHECK_BUILD)/liberty/bad_$(1).lib,$(HANDOFF_CHECK_BUILD)/liberty/bad_$(1).log); then \
		cat $(HANDOFF_CHECK_BUILD)/liberty/bad_$(1).log; echo "the Liberty check passed a spoiled model"; exit 1; fi
	@[ "$$(grep -c '^FAIL $(1) out_data\[3\] clock_to_output_m[ai][xn] [a-z]* (clk): ' $(HANDOFF_CHECK_BUILD)/liberty/bad_$(1).log)" = 4 ] && \
		[ "$$(grep -c '^FAIL' $(HANDOFF_CHECK_BUILD)/liberty/bad_$(1).log)" = 4 ] || \
		{ echo "the Liberty check failed for another reason:"; cat $(HANDOFF_CHECK_BUILD)/liberty/bad_$(1).log; exit 1; }
	@grep '^FAIL' $(HANDOFF_CHECK_BUILD)/liberty/bad_$(1).log
endef

# Both grades' spoiled slow models, then the 120 MHz slow model offered as the grade's, which
# must fail on its library name alone
handoff-liberty-bad:
	@mkdir -p $(HANDOFF_CHECK_BUILD)/liberty
	$(call HANDOFF_CHECK_LIBERTY_SPOILED,slow,$(HANDOFF_CHECK_PERIOD))
	$(call HANDOFF_CHECK_LIBERTY_SPOILED,133_slow,$(HANDOFF_CHECK_133_PERIOD))
	@echo "the spoiled models fail on out_data[3] only, as they should"
	@if $(call HANDOFF_CHECK_ARCS,133_slow,$(HANDOFF_CHECK_VIEWS)/$(DESIGN)_slow.lib,$(HANDOFF_CHECK_BUILD)/liberty/bad_name.log); then \
		cat $(HANDOFF_CHECK_BUILD)/liberty/bad_name.log; echo "the Liberty check passed the 120 MHz model as the grade's"; exit 1; fi
	@grep -q '^FAIL 133_slow library name: $(DESIGN)_slow, expected $(DESIGN)_133_slow$$' $(HANDOFF_CHECK_BUILD)/liberty/bad_name.log && \
		[ "$$(grep -c '^FAIL' $(HANDOFF_CHECK_BUILD)/liberty/bad_name.log)" = 1 ] || \
		{ echo "the Liberty check failed for another reason:"; cat $(HANDOFF_CHECK_BUILD)/liberty/bad_name.log; exit 1; }
	@grep '^FAIL' $(HANDOFF_CHECK_BUILD)/liberty/bad_name.log
	@echo "the 120 MHz model fails as the grade's on its name, as it should"
