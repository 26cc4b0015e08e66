# sky130 reference: synthesis, equivalence with the RTL, cell models and gate-level simulation

SYNTH ?= gatesyn
EQUIV ?= eqcheck
SIM ?= poppy

SKY130_BUILD ?= build/sky130
SKY130_THREADS ?= 4
SKY130_RTL_LIST = rtl/files_sky130.f
SKY130_SCRIPT = tools/synth_sky130.tcl
SKY130_NETLIST = $(SKY130_BUILD)/synth/fusion_blender.v

# The views that the synthesis script reads
SKY130_KIT = $(PDK_ROOT)/sky130A/libs.ref
SKY130_LIBS = $(SKY130_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	$(SKY130_KIT)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

.PHONY: sky130-synth sky130-equiv sky130-equiv-bad

# Synthesis
$(SKY130_NETLIST): $(SKY130_SCRIPT) $(SKY130_RTL_LIST) $(shell cat $(SKY130_RTL_LIST)) constraints/func.sdc
	@mkdir -p $(SKY130_BUILD)/logs
	@rm -f $@
	@SKY130_BUILD=$(SKY130_BUILD) SYNTH_THREADS=$(SKY130_THREADS) $(SYNTH) $(SKY130_SCRIPT) \
		> $(SKY130_BUILD)/logs/synth.log 2>&1 || { tail -n 20 $(SKY130_BUILD)/logs/synth.log; exit 1; }
	@grep '\[FLOW-040\]' $(SKY130_BUILD)/logs/synth.log

sky130-synth: $(SKY130_NETLIST)

# Equivalence with the RTL
SKY130_EQUIV_WALL ?= 3600
SKY130_EQUIV_JOB = tools/eqcheck_sky130.yaml

# $(call SKY130_EQUIV_RUN,netlist,folder): the checker's exit status goes to folder/status. It
# refuses linked paths and inputs in its own folder, so it runs in the real folder with its
# inputs one level down.
define SKY130_EQUIV_RUN
	@rm -rf $(2) && mkdir -p $(2)/in
	@cp $(SKY130_LIBS) $(2)/in/
	@cp $(1) $(2)/in/netlist.v
	@cp -r $(SKY130_BUILD)/synth/stages $(2)/in/stages
	@$(SYNTH) ref --top fusion_blender $(foreach lib,$(SKY130_LIBS),--lib $(lib)) --findings $(2)/findings.txt \
		-o $(2)/in/reference.v -f $(SKY130_RTL_LIST) > $(2)/reference.log 2>&1 \
		|| { tail -n 20 $(2)/reference.log; exit 1; }
	@libs=$$(for lib in $(notdir $(SKY130_LIBS)); do printf "'in/%s', " $$lib; done); \
	sed -e "s|@TOP@|fusion_blender|" -e "s|@WALL@|$(SKY130_EQUIV_WALL)|" -e "s|@THREADS@|$(SKY130_THREADS)|" \
		-e "s|@LIBERTY@|$${libs%, }|" $(SKY130_EQUIV_JOB) > $(2)/job.yaml
	@cd $$(realpath $(2)) && { $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > status; }
	@grep -m1 'Verdict' $(2)/run.log || tail -n 5 $(2)/run.log
endef

sky130-equiv: $(SKY130_NETLIST)
	$(call SKY130_EQUIV_RUN,$(SKY130_NETLIST),$(SKY130_BUILD)/equiv)
	@[ "$$(cat $(SKY130_BUILD)/equiv/status)" = 0 ] || \
		{ echo "equivalence not proved (exit $$(cat $(SKY130_BUILD)/equiv/status))"; exit 1; }

# The same check on a netlist with one gate changed must find a difference (exit 1)
sky130-equiv-bad: $(SKY130_NETLIST)
	@mkdir -p $(SKY130_BUILD)/equiv_bad
	@sed -f tests/cases/sky130_equiv_bad.sed $(SKY130_NETLIST) > $(SKY130_BUILD)/equiv_bad/spoiled.v
	@! cmp -s $(SKY130_NETLIST) $(SKY130_BUILD)/equiv_bad/spoiled.v || { echo "the spoiling script changed nothing"; exit 1; }
	$(call SKY130_EQUIV_RUN,$(SKY130_BUILD)/equiv_bad/spoiled.v,$(SKY130_BUILD)/equiv_bad/run)
	@[ "$$(cat $(SKY130_BUILD)/equiv_bad/run/status)" = 1 ] || \
		{ echo "the spoiled netlist was not found different (exit $$(cat $(SKY130_BUILD)/equiv_bad/run/status))"; exit 1; }
	@echo "the spoiled netlist is found different, as it should be"

# Zero-delay models of a kit's cells, for the frame comparison. Clock gates get none.
# $(call CELL_MODELS_RUN,liberty,output)
CELL_MODELS_RUN = $(SYNTH) models --lib $(1) -o $(2) > $(2).log 2>&1 || { cat $(2).log; exit 1; }

# Gate-level run of the frame comparison bench. The exit status goes to the log's .status file,
# and a run that outlasts the wall time ends with status 124.
GATE_SIM_WALL ?= 1800
# $(call GATE_SIM_RUN,file list,log,defines and plusargs)
GATE_SIM_RUN = status=0; timeout $(GATE_SIM_WALL) $(SIM) sim -f $(1) --top frame_compare_tb --timescale 1ns/1ps \
	-nospecify --threads $(SKY130_THREADS) --build-threads $(SKY130_THREADS) --seed 1 $(3) > $(2) 2>&1 \
	|| status=$$?; echo $$status > $(basename $(2)).status
