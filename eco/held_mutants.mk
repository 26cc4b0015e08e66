# Release 2.1: targeted mutants of the held flag, OUTPUT_HELD and ID, each caught by the bench.
# The top Makefile includes this file after eco/eco4.mk and checks/checks.mk, whose macros it calls.

HELD_MUTANTS_WORK ?= $(ECO4_BUILD)/tb_work/held_mutants
HELD_MUTANTS_OPTIONS ?=
HELD_MUTANTS_MODELS = $(ECO4_SRC)/tb/sg13g2_slgcp_1.sv $(IHP_SRAM_MODELS)
HELD_MUTANTS_BENCH = $(addprefix $(ECO4_SRC)/tb/,fusion_blender_tb_pkg.sv ahb_master.sv frame_store_model.sv \
	sv_source.sv out_sink.sv port_monitor.sv fusion_blender_harness.sv held_checks.sv fusion_blender_tb.sv)

.PHONY: eco4-held-mutants eco4-held-mutants-bad

# Runs of a few seconds; one that goes on for five minutes has hung, and a hang counts as caught
eco4-held-mutants eco4-held-mutants-bad: CHECK_SIM_WALL = 300

# The bound checks of the held flag are part of every run (HELD_CHECKS), and the cases come from
# the patched copy
eco4-held-mutants: eco4-src
	@python3 eco/held_mutants.py prepare --src $(ECO4_SRC) --work $(HELD_MUTANTS_WORK) $(HELD_MUTANTS_OPTIONS) \
		--models $(HELD_MUTANTS_MODELS) --bench $(HELD_MUTANTS_BENCH)
	@for copy in $$(cat $(HELD_MUTANTS_WORK)/copies); do \
		for test in $$(cat $(HELD_MUTANTS_WORK)/$$copy/tests); do \
			$(call CHECK_SIM_RUN,$(HELD_MUTANTS_WORK)/$$copy/files.f,fusion_blender_tb,$(HELD_MUTANTS_WORK)/$$copy/$$test.log,-DFUNCTIONAL -DHELD_CHECKS +test=$$test +cases=$(ECO4_SRC)/tests/cases); \
		done; \
	done
	@python3 eco/held_mutants.py judge --work $(HELD_MUTANTS_WORK)

# With a mutant that changes a comment alone, which must survive and fail the run
eco4-held-mutants-bad:
	@mkdir -p $(dir $(HELD_MUTANTS_WORK))
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco4-held-mutants HELD_MUTANTS_OPTIONS=--with-noop \
		HELD_MUTANTS_WORK=$(HELD_MUTANTS_WORK)_bad > $(HELD_MUTANTS_WORK)_bad.log 2>&1; then \
		cat $(HELD_MUTANTS_WORK)_bad.log; echo "the mutant run passed with a mutant that changes nothing"; exit 1; fi
	@grep -q '^SURVIVED  comment_only ' $(HELD_MUTANTS_WORK)_bad.log && \
		grep -q '^FAIL 1 of 15 copies survived' $(HELD_MUTANTS_WORK)_bad.log || \
		{ echo "the mutant run failed for another reason:"; cat $(HELD_MUTANTS_WORK)_bad.log; exit 1; }
	@grep '^SURVIVED\|^FAIL' $(HELD_MUTANTS_WORK)_bad.log
	@echo "the mutant run fails on a mutant that no test can catch, as it should"
