# Release 2.2: the bench, model and gate-level register tests on the copy with the status mend.
# The top Makefile includes this file after eco/id_bench.mk and eco/eco5.mk, whose macros it calls.

ifeq ($(and $(value ECO3_GATE_RUN),$(value ECO5_SRC)),)
$(error eco/eco5_bench.mk must be included after eco/id_bench.mk and eco/eco5.mk)
endif

ECO5_TB = $(ECO5_BUILD)/tb
ECO5_BENCH_OUT ?= $(ECO5_BUILD)/signoff/bench
ECO5_BENCH_133_OUT ?= $(ECO5_BUILD)/signoff/bench-133

.PHONY: eco5-bench eco5-bench-133 eco5-selftest eco5-gate-registers eco5-gate-registers-bad eco5-tree xcheck-eco5

# Bench, coverage and mutants through the sign-off command, then the model's own tests
eco5-bench: eco5-src
	@failed=""; \
	signoff run signoff/$(DESIGN)_eco5.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out $(ECO5_BENCH_OUT) || failed="$$failed sign-off"; \
	mkdir -p $(ECO5_BENCH_OUT); \
	python3 $(ECO5_SRC)/model/test_model.py > $(ECO5_BENCH_OUT)/model.log 2>&1 || failed="$$failed model"; \
	tail -n 1 $(ECO5_BENCH_OUT)/model.log; grep '^FAIL' $(ECO5_BENCH_OUT)/model.log; \
	[ -z "$$failed" ] || { echo "eco5-bench failed:$$failed"; exit 1; }; \
	echo "eco5-bench: bench, coverage, mutants and model passed, report in $(ECO5_BENCH_OUT)/report.json"

# The bench again with the core clock at the 133 MHz grade's 7.5 ns
eco5-bench-133: eco5-src
	signoff run signoff/$(DESIGN)_eco5_133.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(ECO5_BENCH_133_OUT)

# The bench's own self-test on the patched copy, which the sign-off bench does not run
eco5-selftest: eco5-src
	$(MAKE) --no-print-directory -C $(ECO5_SRC) -f tb/Makefile.inc tb-selftest TB_BUILD=$(CURDIR)/$(ECO5_TB)/selftest

# The resets test before the mend
# A copy with every patch of the release but the RTL mend reads ID 0x46422002, so the resets test
# must run up to the STATUS reads after hresetn alone and fail first at the read in the first
# cycle. The copy is synchronized by content, so the bench is only built again when it changes.
.PHONY: eco5-before-src eco5-status-before eco5-status-before-bad

ECO5_BEFORE = $(ECO5_BUILD)/bench-before
ECO5_BEFORE_PATCHES = $(filter-out eco/status_rtl.patch,$(ECO5_PATCHES))
ECO5_STATUS_FIRST_ERROR = : STATUS read 1 after hresetn alone in frame 1 of 3: gave 0x00000001, expected 0x00000022$$

eco5-before-src:
	@work=$(ECO5_BEFORE)/src.new.$$$$ && rm -rf $$work && mkdir -p $$work $(ECO5_BEFORE)/src && \
	cp -r rtl tb tests model design.json $$work/ && \
	for patch in $(ECO5_BEFORE_PATCHES); do [ -f $$patch ] || { echo "FAIL no $$patch"; exit 1; }; \
		patch -s -p1 -d $$work < $$patch || { echo "FAIL $$patch does not apply"; exit 1; }; done && \
	rsync -a --delete --checksum $$work/ $(ECO5_BEFORE)/src/ && rm -rf $$work
	@echo "eco5-before-src: $(ECO5_BEFORE_PATCHES) applied to a copy in $(ECO5_BEFORE)/src"

# $(call ECO5_STATUS_BEFORE,source copy,bench folder): passes only when the resets test fails and
# its first error is the first STATUS read after hresetn alone
ECO5_STATUS_BEFORE = log=$(2)/run.test=resets.log && mkdir -p $(2) && rm -f $$log && \
	if $(MAKE) --no-print-directory -C $(1) -f tb/Makefile.inc tb-run RUNS=+test=resets TB_BUILD=$(CURDIR)/$(2); then \
		echo "FAIL the resets test passed on $(1)"; false; \
	elif [ ! -f $$log ]; then \
		echo "FAIL the resets test did not run on $(1)"; false; \
	elif grep -m 1 '^ERROR' $$log | grep -q '$(ECO5_STATUS_FIRST_ERROR)'; then \
		grep '^ERROR' $$log; \
		echo "the resets test fails on $(1) at the first STATUS read after hresetn alone, as it should"; \
	else \
		echo "FAIL the resets test failed on $(1) for another reason:"; grep -m 5 '^ERROR' $$log; tail -n 2 $$log; false; \
	fi

eco5-status-before: eco5-before-src
	@$(call ECO5_STATUS_BEFORE,$(ECO5_BEFORE)/src,$(ECO5_BEFORE)/tb)

# The same check on the mended copy must fail, because the test passes there
eco5-status-before-bad: eco5-src
	@mkdir -p $(ECO5_TB)
	@if ( $(call ECO5_STATUS_BEFORE,$(ECO5_SRC),$(ECO5_TB)/rtl) ) > $(ECO5_TB)/status_before_bad.log 2>&1; then \
		cat $(ECO5_TB)/status_before_bad.log; echo "the check passed on the mended copy"; exit 1; fi
	@grep -q '^FAIL the resets test passed on $(ECO5_SRC)$$' $(ECO5_TB)/status_before_bad.log || \
		{ echo "the check failed for another reason:"; cat $(ECO5_TB)/status_before_bad.log; exit 1; }
	@grep '^FAIL' $(ECO5_TB)/status_before_bad.log
	@echo "the check of the copy before the mend fails on the mended copy, as it should"

# Gate-level runs
# ECO 3's macro runs release 2.2's bench against a routed netlist, as for release 2.1
ECO5_GATE_NETLIST ?= $(ECO5_FLOW)/fill.v
ECO5_GATE_BAD_NETLIST = $(ECO4_FLOW)/fill.v

eco5-gate-registers eco5-gate-registers-bad: CHECK_SIM_WALL = 600
eco5-gate-registers eco5-gate-registers-bad: ECO3_GATE_TESTS = registers resets output_held
eco5-gate-registers eco5-gate-registers-bad: ECO3_GATE_MODELS := $(subst $(ECO3_BUILD)/,$(ECO5_BUILD)/,$(ECO3_GATE_MODELS))
eco5-gate-registers eco5-gate-registers-bad: ECO3_GATE_BENCH := $(subst $(ECO3_BUILD)/,$(ECO5_BUILD)/,$(ECO3_GATE_BENCH))

$(ECO5_TB)/models/sg13g2_cells.v: $(IHP_CELL_LIB)
	@mkdir -p $(dir $@)
	@$(call CELL_MODELS_RUN,$(IHP_CELL_LIB),$@)

eco5-gate-registers: $(ECO5_TB)/models/sg13g2_cells.v eco5-src
	@$(call ECO3_GATE_RUN,$(ECO5_GATE_NETLIST),$(ECO5_TB)/gate)

# Release 2.1's netlist reads 0x46422001 and resets the synchronizers of STATUS with hresetn. The
# register test must fail first at its ID read after reset, the reset test at the ID read after
# hresetn and next at the first STATUS read after hresetn alone, and the held test at its first
# STATUS read after hresetn, which shows CORE_RESET
eco5-gate-registers-bad: $(ECO5_TB)/models/sg13g2_cells.v eco5-src
	@mkdir -p $(ECO5_TB)
	@if ( $(call ECO3_GATE_RUN,$(ECO5_GATE_BAD_NETLIST),$(ECO5_TB)/gate_bad) ) > $(ECO5_TB)/gate_bad.log 2>&1; then \
		cat $(ECO5_TB)/gate_bad.log; echo "the gate-level tests passed on release 2.1's netlist"; exit 1; fi
	@grep -q '^FAIL gate-level tests: registers resets output_held$$' $(ECO5_TB)/gate_bad.log && \
		grep -q '^BENCH FAIL' $(ECO5_TB)/gate_bad/registers.log && grep -q '^BENCH FAIL' $(ECO5_TB)/gate_bad/resets.log && \
		grep -q '^BENCH FAIL' $(ECO5_TB)/gate_bad/output_held.log && \
		grep -m 1 '^ERROR' $(ECO5_TB)/gate_bad/registers.log | \
		grep -q ': ID after reset: read 0x008 gave 0x46422001, expected 0x46422002' && \
		grep -m 1 '^ERROR' $(ECO5_TB)/gate_bad/resets.log | \
		grep -q ': ID read in the first cycle after hresetn: RESPONSE_OKAY with 0x46422001' && \
		grep '^ERROR' $(ECO5_TB)/gate_bad/resets.log | sed -n 2p | grep -q '$(ECO5_STATUS_FIRST_ERROR)' && \
		grep -m 1 '^ERROR' $(ECO5_TB)/gate_bad/output_held.log | \
		grep -q ': output held, hresetn with held 1: read 1 after hresetn got RESPONSE_OKAY with STATUS 0x00000001, expected 0x00000020' || \
		{ echo "the tests failed for another reason:"; cat $(ECO5_TB)/gate_bad.log; exit 1; }
	@grep -h -m 2 '^ERROR' $(ECO5_TB)/gate_bad/registers.log $(ECO5_TB)/gate_bad/resets.log $(ECO5_TB)/gate_bad/output_held.log
	@echo "release 2.1's netlist fails the ID and STATUS checks of release 2.2, as it should"

# The release's checks run in a tree whose sources are release 2.2's copy, as for release 2.1
ECO5_TREE = $(ECO5_BUILD)/tree

eco5-tree: eco5-src
	$(MAKE) --no-print-directory eco1-tree ECO1_BUILD=$(ECO5_BUILD) ECO1_SRC=$(ECO5_SRC)

# Four-state run on release 2.2's RTL and bench
xcheck-eco5: eco5-tree
	$(MAKE) -C $(ECO5_TREE) xcheck
