# Release 2.1: the bench, model and gate-level register tests on the copy patched with the held flag.
# The top Makefile includes this file after eco/id_bench.mk and eco/eco4.mk, whose macros it calls.

ifeq ($(and $(value ECO3_GATE_RUN),$(value ECO4_SRC)),)
$(error eco/eco4_bench.mk must be included after eco/id_bench.mk and eco/eco4.mk)
endif

ECO4_TB = $(ECO4_BUILD)/tb
ECO4_BENCH_OUT ?= $(ECO4_BUILD)/signoff/bench
ECO4_BENCH_133_OUT ?= $(ECO4_BUILD)/signoff/bench-133

.PHONY: eco4-bench eco4-bench-133 eco4-selftest eco4-gate-registers eco4-gate-registers-bad eco4-tree xcheck-eco4

# Bench, coverage and mutants through the sign-off command, then the model's own tests
eco4-bench: eco4-src
	@failed=""; \
	signoff run signoff/$(DESIGN)_eco4.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out $(ECO4_BENCH_OUT) || failed="$$failed sign-off"; \
	mkdir -p $(ECO4_BENCH_OUT); \
	python3 $(ECO4_SRC)/model/test_model.py > $(ECO4_BENCH_OUT)/model.log 2>&1 || failed="$$failed model"; \
	tail -n 1 $(ECO4_BENCH_OUT)/model.log; grep '^FAIL' $(ECO4_BENCH_OUT)/model.log; \
	[ -z "$$failed" ] || { echo "eco4-bench failed:$$failed"; exit 1; }; \
	echo "eco4-bench: bench, coverage, mutants and model passed, report in $(ECO4_BENCH_OUT)/report.json"

# The bench again with the core clock at the 133 MHz grade's 7.5 ns
eco4-bench-133: eco4-src
	signoff run signoff/$(DESIGN)_eco4_133.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(ECO4_BENCH_133_OUT)

# The bench's own self-test on the patched copy, which the sign-off bench does not run
eco4-selftest: eco4-src
	$(MAKE) --no-print-directory -C $(ECO4_SRC) -f tb/Makefile.inc tb-selftest TB_BUILD=$(CURDIR)/$(ECO4_TB)/selftest

# Gate-level runs
# ECO 3's macro runs release 2.1's bench against a routed netlist, with the held flag's test
# added. The flag's bound checks reach into the RTL's hierarchy, so held_checks.sv stays out of
# the list, and the test then reports that no checks are bound.
ECO4_GATE_NETLIST ?= $(ECO4_FLOW)/fill.v
ECO4_GATE_BAD_NETLIST = $(REV2_FLOW)/fill.v

eco4-gate-registers eco4-gate-registers-bad: CHECK_SIM_WALL = 600
eco4-gate-registers eco4-gate-registers-bad: ECO3_GATE_TESTS = registers resets output_held
eco4-gate-registers eco4-gate-registers-bad: ECO3_GATE_MODELS := $(subst $(ECO3_BUILD)/,$(ECO4_BUILD)/,$(ECO3_GATE_MODELS))
eco4-gate-registers eco4-gate-registers-bad: ECO3_GATE_BENCH := $(subst $(ECO3_BUILD)/,$(ECO4_BUILD)/,$(ECO3_GATE_BENCH))

$(ECO4_TB)/models/sg13g2_cells.v: $(IHP_CELL_LIB)
	@mkdir -p $(dir $@)
	@$(call CELL_MODELS_RUN,$(IHP_CELL_LIB),$@)

eco4-gate-registers: $(ECO4_TB)/models/sg13g2_cells.v eco4-src
	@$(call ECO3_GATE_RUN,$(ECO4_GATE_NETLIST),$(ECO4_TB)/gate)

# Release 2.0's netlist reads 0x46422000 and has no held flag, so the first error of each test
# must be its first check of the ID or the flag: the register test right after reset, the reset
# test at the read after hresetn, and the held test at the status read after a held frame
eco4-gate-registers-bad: $(ECO4_TB)/models/sg13g2_cells.v eco4-src
	@mkdir -p $(ECO4_TB)
	@if ( $(call ECO3_GATE_RUN,$(ECO4_GATE_BAD_NETLIST),$(ECO4_TB)/gate_bad) ) > $(ECO4_TB)/gate_bad.log 2>&1; then \
		cat $(ECO4_TB)/gate_bad.log; echo "the gate-level tests passed on release 2.0's netlist"; exit 1; fi
	@grep -q '^FAIL gate-level tests: registers resets output_held$$' $(ECO4_TB)/gate_bad.log && \
		grep -q '^BENCH FAIL' $(ECO4_TB)/gate_bad/registers.log && grep -q '^BENCH FAIL' $(ECO4_TB)/gate_bad/resets.log && \
		grep -q '^BENCH FAIL' $(ECO4_TB)/gate_bad/output_held.log && \
		grep -m 1 '^ERROR' $(ECO4_TB)/gate_bad/registers.log | \
		grep -q ': ID after reset: read 0x008 gave 0x46422000, expected 0x46422001' && \
		grep -m 1 '^ERROR' $(ECO4_TB)/gate_bad/resets.log | \
		grep -q ': ID read in the first cycle after hresetn: RESPONSE_OKAY with 0x46422000' && \
		grep -m 1 '^ERROR' $(ECO4_TB)/gate_bad/output_held.log | \
		grep -q ': output held, after a held frame: read 0x004 gave 0x00000020, expected 0x000000a0' || \
		{ echo "the tests failed for another reason:"; cat $(ECO4_TB)/gate_bad.log; exit 1; }
	@grep -h -m 1 '^ERROR' $(ECO4_TB)/gate_bad/registers.log $(ECO4_TB)/gate_bad/resets.log $(ECO4_TB)/gate_bad/output_held.log
	@echo "release 2.0's netlist fails the ID and held flag checks of release 2.1, as it should"

# The release's checks run in a tree whose sources are release 2.1's copy, as for release 2.0
ECO4_TREE = $(ECO4_BUILD)/tree

eco4-tree: eco4-src
	$(MAKE) --no-print-directory eco1-tree ECO1_BUILD=$(ECO4_BUILD) ECO1_SRC=$(ECO4_SRC)

# Four-state run on release 2.1's RTL and bench
xcheck-eco4: eco4-tree
	$(MAKE) -C $(ECO4_TREE) xcheck
