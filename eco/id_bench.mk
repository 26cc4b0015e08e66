# ECO 3 (release 1.4): the patched bench and model, and the bench's register and ID checks on a
# routed netlist. The top Makefile includes this file after eco/eco3.mk and checks/compare.mk.

ECO3_TB = $(ECO3_BUILD)/tb
ECO3_BENCH_OUT ?= $(ECO3_BUILD)/signoff/bench

.PHONY: eco3-bench eco3-gate-registers eco3-gate-registers-bad

# Bench, coverage and mutants through the sign-off command, then the model's own tests
eco3-bench: eco3-src
	@failed=""; \
	signoff run signoff/$(DESIGN)_eco3.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out $(ECO3_BENCH_OUT) || failed="$$failed sign-off"; \
	mkdir -p $(ECO3_BENCH_OUT); \
	python3 $(ECO3_SRC)/model/test_model.py > $(ECO3_BENCH_OUT)/model.log 2>&1 || failed="$$failed model"; \
	tail -n 1 $(ECO3_BENCH_OUT)/model.log; grep '^FAIL' $(ECO3_BENCH_OUT)/model.log; \
	[ -z "$$failed" ] || { echo "eco3-bench failed:$$failed"; exit 1; }; \
	echo "eco3-bench: bench, coverage, mutants and model passed, report in $(ECO3_BENCH_OUT)/report.json"

# Gate-level runs
# The netlist runs with the kit's cell models from X, as in the frame comparison. The runs are the
# register test, which holds every ID part, and the reset test for ID while frames run.
ECO3_GATE_NETLIST ?= $(ECO3_FLOW)/fill.v
ECO3_GATE_BAD_NETLIST = build/eco2/flow/fill.v
ECO3_GATE_TESTS = registers resets
ECO3_GATE_MODELS = $(ECO3_TB)/models/sg13g2_cells.v $(ECO3_SRC)/tb/sg13g2_slgcp_1.sv $(IHP_SRAM_MODELS)
ECO3_GATE_BENCH = $(addprefix $(ECO3_SRC)/tb/,fusion_blender_tb_pkg.sv ahb_master.sv frame_store_model.sv \
	sv_source.sv out_sink.sv port_monitor.sv fusion_blender_harness.sv fusion_blender_tb.sv)

# A run of a few seconds that goes on for ten minutes has hung
eco3-gate-registers eco3-gate-registers-bad: CHECK_SIM_WALL = 600

$(ECO3_TB)/models/sg13g2_cells.v: $(IHP_CELL_LIB)
	@mkdir -p $(dir $@)
	@$(call CELL_MODELS_RUN,$(IHP_CELL_LIB),$@)

# $(call ECO3_GATE_RUN,netlist,folder): each test's log is folder/TEST.log, and a test passes on
# exit 0 with a last line of BENCH PASS
ECO3_GATE_RUN = { [ -f $(1) ] || { echo "FAIL no netlist at $(1)"; false; }; } && \
	rm -rf $(2) && mkdir -p $(2) && printf '%s\n' $(ECO3_GATE_MODELS) $(1) $(ECO3_GATE_BENCH) > $(2)/files.f && { \
	failed=""; $(foreach test,$(ECO3_GATE_TESTS),\
	start=$$(date +%s); $(call CHECK_SIM_RUN,$(2)/files.f,fusion_blender_tb,$(2)/$(test).log,-DFUNCTIONAL +test=$(test)); \
	verdict=$$(grep -v '^$$' $(2)/$(test).log | tail -n 1); \
	echo "+test=$(test) on $(1): $$(( $$(date +%s) - start )) s, exit $$(cat $(2)/$(test).status)," \
		"$$(grep -m 1 '^BENCH' $(2)/$(test).log || echo 'no verdict')"; \
	if [ "$$(cat $(2)/$(test).status)" != 0 ] || [ "$$verdict" != "BENCH PASS" ]; then \
		failed="$$failed $(test)"; grep -m 5 '^ERROR' $(2)/$(test).log; fi;) \
	[ -z "$$failed" ] || { echo "FAIL gate-level tests:$$failed"; false; }; }

eco3-gate-registers: $(ECO3_TB)/models/sg13g2_cells.v eco3-src
	@$(call ECO3_GATE_RUN,$(ECO3_GATE_NETLIST),$(ECO3_TB)/gate)

# Release 1.3's netlist has no ID, so both tests must fail on their first ID check, the register
# test right after reset
eco3-gate-registers-bad: $(ECO3_TB)/models/sg13g2_cells.v eco3-src
	@mkdir -p $(ECO3_TB)
	@if ( $(call ECO3_GATE_RUN,$(ECO3_GATE_BAD_NETLIST),$(ECO3_TB)/gate_bad) ) > $(ECO3_TB)/gate_bad.log 2>&1; then \
		cat $(ECO3_TB)/gate_bad.log; echo "the gate-level tests passed on a netlist without ID"; exit 1; fi
	@grep -q '^FAIL gate-level tests: registers resets$$' $(ECO3_TB)/gate_bad.log && \
		grep -q '^BENCH FAIL' $(ECO3_TB)/gate_bad/registers.log && grep -q '^BENCH FAIL' $(ECO3_TB)/gate_bad/resets.log && \
		grep -q ': ID after reset: read 0x008 gave 0x00000000, expected 0x46421301' $(ECO3_TB)/gate_bad/registers.log && \
		grep -q ': ID read in the first cycle after hresetn: RESPONSE_ERROR with 0x00000000' $(ECO3_TB)/gate_bad/resets.log || \
		{ echo "the tests failed for another reason:"; cat $(ECO3_TB)/gate_bad.log; exit 1; }
	@grep -h -m 1 ': ID ' $(ECO3_TB)/gate_bad/registers.log $(ECO3_TB)/gate_bad/resets.log
	@echo "release 1.3's netlist fails the ID checks, as it should"
