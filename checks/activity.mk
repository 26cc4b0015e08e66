# Switching activity of the hand-off netlist over the workload test, as SAIF for the power analysis

# The top Makefile includes this file after checks/compare.mk and tb/Makefile.inc, which give
# IHP_CELL_LIB, CELL_MODELS_RUN and the testbench's file lists and Verilator flags.
include tools/activity.mk

ACTIVITY_BUILD = build/em/activity
ACTIVITY_NETLIST ?= build/handoff/fusion_blender.v
ACTIVITY_SAIF = $(ACTIVITY_BUILD)/workload.saif
ACTIVITY_SCOPE = activity_tb/u_tb/dut
ACTIVITY_MODELS = $(ACTIVITY_BUILD)/models/sg13g2_cells.v
ACTIVITY_BENCH = $(ACTIVITY_BUILD)/bench/bench
ACTIVITY_WALL ?= 3600

.PHONY: workload-activity workload-activity-check workload-activity-bad FORCE

$(ACTIVITY_MODELS): $(IHP_CELL_LIB)
	@mkdir -p $(dir $@)
	@$(call CELL_MODELS_RUN,$(IHP_CELL_LIB),$@)

# Rebuild when another netlist is named
$(ACTIVITY_BUILD)/netlist.txt: FORCE
	@mkdir -p $(dir $@)
	@echo $(abspath $(ACTIVITY_NETLIST)) | cmp -s - $@ || echo $(abspath $(ACTIVITY_NETLIST)) > $@

# Gate-level bench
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

# Workload run, whose SAIF is kept only when the run passes
$(ACTIVITY_SAIF): $(ACTIVITY_BENCH)
	@rm -f $@ $@.part
	@start=$$(date +%s); status=0; \
	timeout $(ACTIVITY_WALL) $(ACTIVITY_BENCH) +test=workload +period_ns=8.333 +saif=$@.part \
		> $(ACTIVITY_BUILD)/workload.log 2>&1 || status=$$?; \
	verdict=$$(grep -v '^- \|^FIGURE\|^$$' $(ACTIVITY_BUILD)/workload.log | tail -1); \
	echo "workload run: $$(( $$(date +%s) - start )) s, exit $$status, $$verdict"; \
	[ $$status = 0 ] && [ "$$verdict" = "BENCH PASS" ] || { tail -n 20 $(ACTIVITY_BUILD)/workload.log; exit 1; }
	@[ -s $@.part ] || { echo "the run wrote no SAIF"; exit 1; }
	@mv $@.part $@

workload-activity: $(ACTIVITY_SAIF)
	@grep '^workload:' $(ACTIVITY_BUILD)/workload.log
	@echo "$(ACTIVITY_SAIF): $$(du -h $(ACTIVITY_SAIF) | cut -f1)"

# Annotation on the final layout, toggle rates and power at typ
workload-activity-check: $(ACTIVITY_SAIF)
	@status=0; $(call ACTIVITY_CHECK_RUN,$(ACTIVITY_SAIF),$(ACTIVITY_SCOPE),$(ACTIVITY_BUILD)/check.log,$(ACTIVITY_BUILD)/workload.power.txt) \
		|| status=$$?; \
	sed -n '/^saif /,/^PASS\|^FAIL [0-9]* problems/p' $(ACTIVITY_BUILD)/check.log; \
	[ $$status = 0 ] && tail -n 1 $(ACTIVITY_BUILD)/check.log | grep -q '^PASS' || \
		{ echo "the activity check failed (exit $$status), see $(ACTIVITY_BUILD)/check.log"; exit 1; }

# The check must fail on a file whose scope is renamed, and on one whose flops, which carry the
# netlist's escaped names, are renamed
ACTIVITY_SPOIL_SCOPE = s/^\( *\)(INSTANCE dut$$/\1(INSTANCE dut_spoiled/
ACTIVITY_SPOIL_FLOPS = /(INSTANCE /s/\$$_DFF/_spoiled_DFF/

# $(call activity_bad,name,sed script,message that must show)
define activity_bad
	@sed '$(2)' $(ACTIVITY_SAIF) > $(ACTIVITY_BUILD)/bad/$(1).saif
	@! cmp -s $(ACTIVITY_SAIF) $(ACTIVITY_BUILD)/bad/$(1).saif || { echo "$(1): the spoiling script changed nothing"; exit 1; }
	@if $(call ACTIVITY_CHECK_RUN,$(ACTIVITY_BUILD)/bad/$(1).saif,$(ACTIVITY_SCOPE),$(ACTIVITY_BUILD)/bad/$(1).log,$(ACTIVITY_BUILD)/bad/$(1).power.txt); then \
		echo "$(1): the activity check passed a spoiled SAIF"; exit 1; fi
	@grep -q '^FAIL.*$(3)' $(ACTIVITY_BUILD)/bad/$(1).log || \
		{ echo "$(1): the activity check failed for another reason:"; tail -n 5 $(ACTIVITY_BUILD)/bad/$(1).log; exit 1; }
	@grep '^FAIL' $(ACTIVITY_BUILD)/bad/$(1).log | sed 's/^/$(1): /'
endef

workload-activity-bad: $(ACTIVITY_SAIF)
	@mkdir -p $(ACTIVITY_BUILD)/bad
	$(call activity_bad,scope,$(ACTIVITY_SPOIL_SCOPE),the SAIF does not read)
	$(call activity_bad,flops,$(ACTIVITY_SPOIL_FLOPS),of the register outputs are annotated)
	@echo "both spoiled files fail as they should"
