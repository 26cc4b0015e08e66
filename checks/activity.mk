# Switching activity of the hand-off netlist over the workload test, as SAIF for the power analysis

# The top Makefile includes this file after checks/compare.mk and tb/Makefile.inc, which give
# IHP_CELL_LIB, CELL_MODELS_RUN and the testbench's file lists and Verilator flags.
include tools/activity.mk

# Core clock rates, each with its period in ns: as specified, and the 133 MHz grade. The folder
# of each rate's results carries its name.
CLOCK_RATES = 120mhz 133mhz
CLOCK_PERIOD_120mhz = 8.333
CLOCK_PERIOD_133mhz = 7.5

ACTIVITY_BUILD ?= build/em/activity
ACTIVITY_NETLIST ?= $(HANDOFF)/$(DESIGN).v
ACTIVITY_SPEF ?= $(HANDOFF)/$(DESIGN).spef
ACTIVITY_SCOPE = activity_tb/u_tb/dut
ACTIVITY_MODELS = $(ACTIVITY_BUILD)/models/sg13g2_cells.v
ACTIVITY_BENCH = $(ACTIVITY_BUILD)/bench/bench
ACTIVITY_WALL ?= 3600
ACTIVITY_SAIFS = $(foreach rate,$(CLOCK_RATES),$(ACTIVITY_BUILD)/$(rate)/workload.saif)
ACTIVITY_CHECKS = $(addprefix workload-activity-check-,$(CLOCK_RATES))
ACTIVITY_BADS = $(addprefix workload-activity-bad-,$(CLOCK_RATES))

.PHONY: workload-activity workload-activity-check workload-activity-bad $(ACTIVITY_CHECKS) $(ACTIVITY_BADS) FORCE

$(ACTIVITY_MODELS): $(IHP_CELL_LIB)
	@mkdir -p $(dir $@)
	@$(call CELL_MODELS_RUN,$(IHP_CELL_LIB),$@)

# Rebuild when another netlist is named
$(ACTIVITY_BUILD)/netlist.txt: FORCE
	@mkdir -p $(dir $@)
	@echo $(abspath $(ACTIVITY_NETLIST)) | cmp -s - $@ || echo $(abspath $(ACTIVITY_NETLIST)) > $@

# Gate-level bench, which serves every rate
# The dump needs --trace-underscore, or Verilator leaves out every name with a leading underscore.
# The testbench file goes first, because the tracing rules at its end only reach files read after it.
$(ACTIVITY_BENCH): checks/activity_tb.sv $(ACTIVITY_BUILD)/netlist.txt $(ACTIVITY_NETLIST) $(ACTIVITY_MODELS) \
		$(MODEL_FILES) $(TB_FILES) tb/fusion_blender_tb.sv
	@[ -f $(ACTIVITY_NETLIST) ] || { echo "no netlist at $(ACTIVITY_NETLIST)"; exit 1; }
	@mkdir -p $(dir $@)
	@start=$$(date +%s); \
	verilator $(VERILATOR_FLAGS) --trace-saif --trace-underscore --top-module activity_tb -Mdir $(dir $@) -o bench \
		checks/activity_tb.sv $(ACTIVITY_MODELS) $(MODEL_FILES) $(ACTIVITY_NETLIST) $(TB_FILES) tb/fusion_blender_tb.sv \
		> $(dir $@)build.log 2>&1 || { grep -m5 '%Error' $(dir $@)build.log || tail -n 20 $(dir $@)build.log; exit 1; }; \
	echo "bench build: $$(( $$(date +%s) - start )) s"

# Workload run at each rate's clock period, whose SAIF is kept only when the run passes
$(ACTIVITY_SAIFS): $(ACTIVITY_BUILD)/%/workload.saif: $(ACTIVITY_BENCH)
	@[ -n "$(CLOCK_PERIOD_$*)" ] || { echo "no clock period for the rate $*"; exit 1; }
	@mkdir -p $(dir $@)
	@rm -f $@ $@.part
	@start=$$(date +%s); status=0; \
	timeout $(ACTIVITY_WALL) $(ACTIVITY_BENCH) +test=workload +period_ns=$(CLOCK_PERIOD_$*) +saif=$@.part \
		> $(dir $@)workload.log 2>&1 || status=$$?; \
	verdict=$$(grep -v '^- \|^FIGURE\|^$$' $(dir $@)workload.log | tail -1); \
	echo "workload run at $(CLOCK_PERIOD_$*) ns: $$(( $$(date +%s) - start )) s, exit $$status, $$verdict"; \
	[ $$status = 0 ] && [ "$$verdict" = "BENCH PASS" ] || { tail -n 20 $(dir $@)workload.log; exit 1; }
	@[ -s $@.part ] || { echo "the run wrote no SAIF"; exit 1; }
	@mv $@.part $@

workload-activity: $(ACTIVITY_SAIFS)
	@$(foreach rate,$(CLOCK_RATES),echo "$(rate): $$(grep '^workload:' $(ACTIVITY_BUILD)/$(rate)/workload.log)"; \
		echo "$(ACTIVITY_BUILD)/$(rate)/workload.saif: $$(du -h $(ACTIVITY_BUILD)/$(rate)/workload.saif | cut -f1)";)

# $(call activity_check_run,period,SAIF,log,power report): the check reads the functional
# constraints with the core clock at that period
activity_check_run = CLK_PERIOD_NS=$(1) ACTIVITY_SPEF=$(ACTIVITY_SPEF) $(call ACTIVITY_CHECK_RUN,$(2),$(ACTIVITY_SCOPE),$(3),$(4))

# Annotation on the final layout, toggle rates and power at typ, at each rate
workload-activity-check: $(ACTIVITY_CHECKS)

$(ACTIVITY_CHECKS): workload-activity-check-%: $(ACTIVITY_BUILD)/%/workload.saif
	@echo "activity at $* ($(CLOCK_PERIOD_$*) ns)"
	@status=0; $(call activity_check_run,$(CLOCK_PERIOD_$*),$<,$(ACTIVITY_BUILD)/$*/check.log,$(ACTIVITY_BUILD)/$*/workload.power.txt) \
		|| status=$$?; \
	sed -n '/^saif /,/^PASS\|^FAIL [0-9]* problems/p' $(ACTIVITY_BUILD)/$*/check.log; \
	[ $$status = 0 ] && tail -n 1 $(ACTIVITY_BUILD)/$*/check.log | grep -q '^PASS' || \
		{ echo "the activity check at $* failed (exit $$status), see $(ACTIVITY_BUILD)/$*/check.log"; exit 1; }

# The check must fail on a file whose scope is renamed, on one whose flops, which carry the
# netlist's escaped names, are renamed, and on a rate's own file read at another rate's period
ACTIVITY_SPOIL_SCOPE = s/^\( *\)(INSTANCE dut$$/\1(INSTANCE dut_spoiled/
ACTIVITY_SPOIL_FLOPS = /(INSTANCE /s/\$$_DFF/_spoiled_DFF/

# $(call activity_bad,rate,name,sed script,message that must show)
define activity_bad
	@sed '$(3)' $(ACTIVITY_BUILD)/$(1)/workload.saif > $(ACTIVITY_BUILD)/$(1)/bad/$(2).saif
	@! cmp -s $(ACTIVITY_BUILD)/$(1)/workload.saif $(ACTIVITY_BUILD)/$(1)/bad/$(2).saif || \
		{ echo "$(1) $(2): the spoiling script changed nothing"; exit 1; }
	@if $(call activity_check_run,$(CLOCK_PERIOD_$(1)),$(ACTIVITY_BUILD)/$(1)/bad/$(2).saif,$(ACTIVITY_BUILD)/$(1)/bad/$(2).log,$(ACTIVITY_BUILD)/$(1)/bad/$(2).power.txt); then \
		echo "$(1) $(2): the activity check passed a spoiled SAIF"; exit 1; fi
	@grep -q '^FAIL.*$(4)' $(ACTIVITY_BUILD)/$(1)/bad/$(2).log || \
		{ echo "$(1) $(2): the activity check failed for another reason:"; tail -n 5 $(ACTIVITY_BUILD)/$(1)/bad/$(2).log; exit 1; }
	@grep '^FAIL' $(ACTIVITY_BUILD)/$(1)/bad/$(2).log | sed 's/^/$(1) $(2): /'
endef

# $(call other_period,rate): the period of the next rate in the list
other_period = $(CLOCK_PERIOD_$(firstword $(filter-out $(1),$(CLOCK_RATES)) $(CLOCK_RATES)))

workload-activity-bad: $(ACTIVITY_BADS)
	@echo "spoiled files and files at another period fail as they should at every rate"

$(ACTIVITY_BADS): workload-activity-bad-%: $(ACTIVITY_BUILD)/%/workload.saif
	@mkdir -p $(ACTIVITY_BUILD)/$*/bad
	$(call activity_bad,$*,scope,$(ACTIVITY_SPOIL_SCOPE),the SAIF does not read)
	$(call activity_bad,$*,flops,$(ACTIVITY_SPOIL_FLOPS),of the register outputs are annotated)
	@if $(call activity_check_run,$(call other_period,$*),$<,$(ACTIVITY_BUILD)/$*/bad/period.log,$(ACTIVITY_BUILD)/$*/bad/period.power.txt); then \
		echo "$* period: the activity check passed the file at $(call other_period,$*) ns"; exit 1; fi
	@grep -q '^FAIL the clk port does not toggle twice per period' $(ACTIVITY_BUILD)/$*/bad/period.log || \
		{ echo "$* period: the activity check failed for another reason:"; tail -n 5 $(ACTIVITY_BUILD)/$*/bad/period.log; exit 1; }
	@grep '^FAIL' $(ACTIVITY_BUILD)/$*/bad/period.log | sed 's/^/$* at $(call other_period,$*) ns: /'
