# Release 2.0: the bench, model and gate-level register tests on the copy patched with 2.0's ID.
# The top Makefile includes this file after rev2/rev2.mk and eco/id_bench.mk, whose macros it calls.

ifeq ($(and $(value ECO3_GATE_RUN),$(value REV2_SRC)),)
$(error rev2/bench.mk must be included after eco/id_bench.mk and rev2/rev2.mk)
endif

REV2_TB = $(REV2_BUILD)/tb
REV2_BENCH_OUT ?= $(REV2_BUILD)/signoff/bench
REV2_BENCH_133_OUT ?= $(REV2_BUILD)/signoff/bench-133

.PHONY: rev2-bench rev2-bench-133 rev2-selftest rev2-gate-registers rev2-gate-registers-bad

# Bench, coverage and mutants through the sign-off command, then the model's own tests
rev2-bench: rev2-src
	@failed=""; \
	signoff run signoff/$(DESIGN)_rev2.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out $(REV2_BENCH_OUT) || failed="$$failed sign-off"; \
	mkdir -p $(REV2_BENCH_OUT); \
	python3 $(REV2_SRC)/model/test_model.py > $(REV2_BENCH_OUT)/model.log 2>&1 || failed="$$failed model"; \
	tail -n 1 $(REV2_BENCH_OUT)/model.log; grep '^FAIL' $(REV2_BENCH_OUT)/model.log; \
	[ -z "$$failed" ] || { echo "rev2-bench failed:$$failed"; exit 1; }; \
	echo "rev2-bench: bench, coverage, mutants and model passed, report in $(REV2_BENCH_OUT)/report.json"

# The bench again with the core clock at the 133 MHz grade's 7.5 ns
rev2-bench-133: rev2-src
	signoff run signoff/$(DESIGN)_rev2_133.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(REV2_BENCH_133_OUT)

# The bench's own self-test on the patched copy. The sign-off bench does not run it, and it is
# the only run that shows the check of the ID word failing on a corrupted read.
rev2-selftest: rev2-src
	$(MAKE) --no-print-directory -C $(REV2_SRC) -f tb/Makefile.inc tb-selftest TB_BUILD=$(CURDIR)/$(REV2_TB)/selftest

# Gate-level runs
# ECO 3's macro runs release 2.0's bench against a routed netlist: its model and bench lists are
# taken over with the release folder changed.
REV2_GATE_NETLIST ?= $(REV2_FLOW)/fill.v
REV2_GATE_BAD_NETLIST = $(ECO3_FLOW)/fill.v

rev2-gate-registers rev2-gate-registers-bad: CHECK_SIM_WALL = 600
rev2-gate-registers rev2-gate-registers-bad: ECO3_GATE_MODELS := $(subst $(ECO3_BUILD)/,$(REV2_BUILD)/,$(ECO3_GATE_MODELS))
rev2-gate-registers rev2-gate-registers-bad: ECO3_GATE_BENCH := $(subst $(ECO3_BUILD)/,$(REV2_BUILD)/,$(ECO3_GATE_BENCH))

$(REV2_TB)/models/sg13g2_cells.v: $(IHP_CELL_LIB)
	@mkdir -p $(dir $@)
	@$(call CELL_MODELS_RUN,$(IHP_CELL_LIB),$@)

rev2-gate-registers: $(REV2_TB)/models/sg13g2_cells.v rev2-src
	@$(call ECO3_GATE_RUN,$(REV2_GATE_NETLIST),$(REV2_TB)/gate)

# Release 1.4's netlist reads 0x46421301, so the first error of each test must be its first ID
# check: the register test right after reset, the reset test at the read after hresetn
rev2-gate-registers-bad: $(REV2_TB)/models/sg13g2_cells.v rev2-src
	@mkdir -p $(REV2_TB)
	@if ( $(call ECO3_GATE_RUN,$(REV2_GATE_BAD_NETLIST),$(REV2_TB)/gate_bad) ) > $(REV2_TB)/gate_bad.log 2>&1; then \
		cat $(REV2_TB)/gate_bad.log; echo "the gate-level tests passed on release 1.4's netlist"; exit 1; fi
	@grep -q '^FAIL gate-level tests: registers resets$$' $(REV2_TB)/gate_bad.log && \
		grep -q '^BENCH FAIL' $(REV2_TB)/gate_bad/registers.log && grep -q '^BENCH FAIL' $(REV2_TB)/gate_bad/resets.log && \
		grep -m 1 '^ERROR' $(REV2_TB)/gate_bad/registers.log | \
		grep -q ': ID after reset: read 0x008 gave 0x46421301, expected 0x46422000' && \
		grep -m 1 '^ERROR' $(REV2_TB)/gate_bad/resets.log | \
		grep -q ': ID read in the first cycle after hresetn: RESPONSE_OKAY with 0x46421301' || \
		{ echo "the tests failed for another reason:"; cat $(REV2_TB)/gate_bad.log; exit 1; }
	@grep -h -m 1 '^ERROR' $(REV2_TB)/gate_bad/registers.log $(REV2_TB)/gate_bad/resets.log
	@echo "release 1.4's netlist fails the ID checks of release 2.0, as it should"
