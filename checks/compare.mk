# Port checks between the sky130 reference and the IHP netlists: macro map and frame comparison.
# The top Makefile includes tools/sky130.mk ahead of this file.

COMPARE_BUILD = $(SKY130_BUILD)/compare
IHP_SYNTH_NETLIST ?= build/flow/synth/fusion_blender.v
IHP_NETLIST ?= build/flow/detail_place.v

# IHP views as the flow reads them, at the typical corner
IHP_CELL_LIB := $(shell echo 'source flow/settings.tcl; puts [dict get $$cell_libs typ]' | tclsh)
IHP_MACRO_LIBS := $(shell echo 'source flow/settings.tcl; puts [dict get $$macro_libs typ]' | tclsh)

.PHONY: macro-map macro-map-bad frame-compare frame-compare-bad

# Map of memories and clock gates. The ten memories hold 262,144 bits on either kit.
MACRO_MAP = python3 checks/macro_map.py --sky130-liberty $(SKY130_LIBS) --ihp-liberty $(IHP_CELL_LIB) $(IHP_MACRO_LIBS) \
	--bits 262144

macro-map: $(SKY130_NETLIST)
	@[ -f $(IHP_SYNTH_NETLIST) ] || { echo "no IHP netlist at $(IHP_SYNTH_NETLIST): run the synthesis first"; exit 1; }
	@$(MACRO_MAP) --sky130 $(SKY130_NETLIST) --ihp $(IHP_SYNTH_NETLIST) --out doc/macro_map.rst

# The map of a reference netlist that lacks one macro must fail on its bits
macro-map-bad: $(SKY130_NETLIST)
	@mkdir -p $(COMPARE_BUILD)
	@sed -f tests/cases/macro_map_bad.sed $(SKY130_NETLIST) > $(COMPARE_BUILD)/macro_map_bad.v
	@if $(MACRO_MAP) --sky130 $(COMPARE_BUILD)/macro_map_bad.v --ihp $(IHP_SYNTH_NETLIST) \
		--out $(COMPARE_BUILD)/macro_map_bad.rst > $(COMPARE_BUILD)/macro_map_bad.log 2>&1; then \
		echo "the map accepted a netlist without u_delay_ram_2.u_macro_high"; exit 1; fi
	@grep -q '^FAIL memory u_pixel_delay.u_delay_ram_2: 16384 bits on sky130 against 32768 on IHP' \
		$(COMPARE_BUILD)/macro_map_bad.log || { echo "the map failed for another reason:"; \
		cat $(COMPARE_BUILD)/macro_map_bad.log; exit 1; }
	@grep '^FAIL' $(COMPARE_BUILD)/macro_map_bad.log
	@echo "the map of the spoiled netlist fails as it should"

# Frame comparison
COMPARE_CASE = frame256x64
COMPARE_CASE_DIR = tests/cases/$(COMPARE_CASE)
COMPARE_BENCH = tb/fusion_blender_tb_pkg.sv tb/ahb_master.sv tb/frame_store_model.sv tb/sv_source.sv \
	tests/frame_compare_tb.sv
SKY130_SIM_MODELS = $(SKY130_KIT)/sky130_fd_sc_hd/verilog/primitives.v $(SKY130_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
	$(COMPARE_BUILD)/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
IHP_SRAM_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
	RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v)
IHP_SIM_MODELS = $(COMPARE_BUILD)/models/sg13g2_cells.v tb/sg13g2_slgcp_1.sv $(IHP_SRAM_MODELS)

# The sky130 flops get a unit delay, so that the SRAM model, which samples its inputs at the
# clock edge, and the flops behind clock gates see the values from before the edge.
SKY130_SIM_DEFINES = -DFUNCTIONAL '-DUNIT_DELAY=\#1'
IHP_SIM_DEFINES = -DFUNCTIONAL
COMPARE_PLUSARGS = +case_dir=$(COMPARE_CASE_DIR) +image_base=$$(python3 -c 'import json, sys; \
	print(next(c["source"]["base"] for c in json.load(open("tests/cases/cases.json"))["cases"] \
	if c["name"] == sys.argv[1]))' $(COMPARE_CASE))

# The SRAM model prints every access unless VERBOSE is 0
$(COMPARE_BUILD)/models/sky130_sram_2kbyte_1rw1r_32x512_8.v: $(SKY130_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
	@mkdir -p $(dir $@)
	@sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@.part
	@grep -q 'parameter VERBOSE = 0 ;' $@.part && mv $@.part $@

$(COMPARE_BUILD)/models/sg13g2_cells.v: $(IHP_CELL_LIB)
	@mkdir -p $(dir $@)
	@$(call CELL_MODELS_RUN,$(IHP_CELL_LIB),$@)

# $(call frame_run,name,netlist,models,defines)
define frame_run
	@[ -f $(2) ] || { echo "no netlist at $(2)"; exit 1; }
	@printf '%s\n' $(3) $(2) $(COMPARE_BENCH) > $(COMPARE_BUILD)/$(1).f
	@rm -f $(COMPARE_BUILD)/$(1).hex $(COMPARE_BUILD)/$(1).status
	@start=$$(date +%s); $(call GATE_SIM_RUN,$(COMPARE_BUILD)/$(1).f,$(COMPARE_BUILD)/$(1).log,$(4) \
		$(COMPARE_PLUSARGS) +stream=$(COMPARE_BUILD)/$(1).hex); \
		echo "$(1): $(2), $$(( $$(date +%s) - start )) s, exit $$(cat $(COMPARE_BUILD)/$(1).status)"
endef

frame-compare: $(SKY130_NETLIST) $(COMPARE_BUILD)/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $(COMPARE_BUILD)/models/sg13g2_cells.v
	$(call frame_run,sky130,$(SKY130_NETLIST),$(SKY130_SIM_MODELS),$(SKY130_SIM_DEFINES))
	$(call frame_run,ihp,$(IHP_NETLIST),$(IHP_SIM_MODELS),$(IHP_SIM_DEFINES))
	@python3 checks/frame_compare.py --expected $(COMPARE_CASE_DIR)/out.hex \
		--run sky130 $(COMPARE_BUILD)/sky130.hex $(COMPARE_BUILD)/sky130.log \
		--run ihp $(COMPARE_BUILD)/ihp.hex $(COMPARE_BUILD)/ihp.log

# A reference netlist with one gate changed must give another frame
frame-compare-bad: frame-compare
	@sed -f tests/cases/sky130_equiv_bad.sed $(SKY130_NETLIST) > $(COMPARE_BUILD)/spoiled.v
	$(call frame_run,spoiled,$(COMPARE_BUILD)/spoiled.v,$(SKY130_SIM_MODELS),$(SKY130_SIM_DEFINES))
	@if python3 checks/frame_compare.py --expected $(COMPARE_CASE_DIR)/out.hex \
		--run ihp $(COMPARE_BUILD)/ihp.hex $(COMPARE_BUILD)/ihp.log \
		--run spoiled $(COMPARE_BUILD)/spoiled.hex $(COMPARE_BUILD)/spoiled.log > $(COMPARE_BUILD)/spoiled.compare 2>&1; then \
		cat $(COMPARE_BUILD)/spoiled.compare; echo "the spoiled netlist gave the same frame"; exit 1; fi
	@grep -q '^FAIL ihp and spoiled differ' $(COMPARE_BUILD)/spoiled.compare || \
		{ echo "the comparison failed for another reason:"; cat $(COMPARE_BUILD)/spoiled.compare; exit 1; }
	@grep '^FAIL' $(COMPARE_BUILD)/spoiled.compare
	@echo "the spoiled netlist's frame is told apart, as it should be"
