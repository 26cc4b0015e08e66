# fusion_blender: test cases, simulation, synthesis, layout, hand-off views and sign-off
# Tool commands and their options are in tools/; see tools/README.rst.

SHELL := /bin/bash

include tools/tools.mk
include flow/flow.mk
include flow/unit_area.mk
include tools/sky130.mk
include checks/compare.mk
include tb/Makefile.inc
include checks/checks.mk
include checks/handoff.mk
include checks/activity.mk
include checks/em.mk
include eco/eco.mk
include eco/checks.mk
include eco/eco2.mk
include checks/spares.mk
include eco/eco2_checks.mk
include eco/trial.mk
include eco/eco3.mk
include eco/id_bench.mk
include checks/masks.mk
include eco/eco3_checks.mk
include checks/eco.mk
include rev2/rev2.mk
include rev2/bench.mk
include checks/rev2.mk
include eco/eco4.mk
include eco/eco4_bench.mk
include eco/eco4_checks.mk
include eco/held_mutants.mk
include eco/eco5.mk
include eco/eco5_bench.mk
include eco/eco5_checks.mk

SIGNOFF_RUN = signoff run signoff/$(DESIGN).toml
# Release 2.2, STATUS after hresetn alone by metal alone on release 2.1's layout, signs off at the
# specified 120 MHz and at the 133 MHz grade. Releases 1.1 to 2.1 keep their configurations, run
# by signoff-1.2 to signoff-2.1.
SIGNOFF_GRADES = $(DESIGN)_eco5 $(DESIGN)_eco5_133
SIGNOFF_GRADES_21 = $(DESIGN)_eco4 $(DESIGN)_eco4_133
SIGNOFF_GRADES_20 = $(DESIGN)_rev2 $(DESIGN)_rev2_133
SIGNOFF_GRADES_14 = $(DESIGN)_eco3 $(DESIGN)_eco3_133
SIGNOFF_GRADES_13 = $(DESIGN)_eco2 $(DESIGN)_eco2_133
SIGNOFF_GRADES_12 = $(DESIGN) $(DESIGN)_133 $(DESIGN)_eco1 $(DESIGN)_eco1_133
SIGNOFF_JOBS ?= 8

.PHONY: help test ci model-test cases cases-check grade-design-check grade-design-check-bad bench bench-133 xcheck xcheck-bad xcheck-rev2

help:
	@echo "make test        the CI run: model, cases, release 2.2's bench with coverage and mutants, the STATUS test before the mend, release 2.0's flow through placement with its checks, logs in build/ci"
	@echo "make signoff     release 2.0, ECO 4 and ECO 5 from RTL to GDS, the sign-off command at 120 and 133 MHz on release 2.2, and its own checks"
	@echo "make signoff-2.1 release 2.1 signed off in its two configurations, with its own checks"
	@echo "make signoff-2.0 release 2.0 signed off in its two configurations, with its own checks"
	@echo "make signoff-1.4 release 1.4 signed off in its two configurations, with its own checks"
	@echo "make signoff-1.3 release 1.3 signed off in its two configurations, with its own checks"
	@echo "make signoff-1.2 releases 1.1 and 1.2 signed off in their four configurations, with their own checks"
	@echo "make eco1        functional ECO 1 on release 1.1's filled layout, in build/eco1; make eco1-handoff for its views"
	@echo "make eco2        ECO 2, the spare-cell islands, on release 1.2's filled layout, in build/eco2; make eco2-handoff for its views"
	@echo "make eco2-trial  the tap trial: a copy of release 1.3 with every spare flop joined to its taps, checked and not released"
	@echo "make eco3        ECO 3, the read-only ID register from spare cells, on release 1.3's filled layout, in build/eco3"
	@echo "make rev2        release 2.0, new base layers with the spare islands placed before placement, in build/rev2"
	@echo "make eco4        ECO 4, the OUTPUT_HELD flag from spare cells, on release 2.0's filled layout, in build/eco4"
	@echo "make eco5        ECO 5, STATUS after hresetn alone and ID 0x46422002, on release 2.1's filled layout, in build/eco5"
	@echo "make handoff     the final layout's GDS and views in build/handoff, with their manifest"
	@echo "make eco-loop    the ECO stage on sign-off's parasitics, then make signoff again"
	@echo "make em          power by corner, feed-point currents and electromigration of the final layout"
	@echo "make place       synthesis to detailed placement; make image for the picture"

test: ci

# CI
# Release 2.2's bench at both rates carries every earlier test. The targeted mutants of the held
# flag run its cases with the bench's bound checks, which the sign-off bench leaves out. The STATUS
# test after hresetn alone runs on a copy without the mend, where it must fail. Release 2.0's flow
# runs through detailed placement with the islands and the reset trees, as releases 2.1 and 2.2
# change only metal.
CI_LOGS = build/ci
CI_SOURCES = rev2-src eco4-src eco5-src
CI_BENCH_LANE = eco5-bench
CI_CHECK_LANE = model-test cases-check grade-design-check grade-design-check-bad xcheck-bad xcheck-eco5 eco4-held-mutants rev2-ci eco5-bench-133
CI_STATUS_LANE = eco5-status-before

# Three lanes run side by side, 14 threads in all, which leaves 1 of the machine's 15 cores free.
# The sign-off command builds the bench three times for the bench, coverage and mutants, each
# build mostly one compiler process of 10 to 17 minutes, and at -j 9 it runs the three at once.
# The second lane takes 3 threads, with the 133 MHz bench last, and the third builds the bench
# once more, without the mend, on 2.
CI_BENCH_SETTINGS = SIGNOFF_JOBS=9
CI_CHECK_SETTINGS = SIGNOFF_JOBS=3 SYNTH_THREADS=3 PNR_THREADS=3 EQUIV_THREADS=3
CI_STATUS_SETTINGS = SIGNOFF_JOBS=2 TB_THREADS=2

# $(call ci_step,name,settings): the step in a make of its own, with its exit status and time
# written beside its log. The sources are made once beforehand, so that no step remakes them
# under another, and -j 1 keeps a step from taking a free slot of the lanes' make.
ci_step = start=$$(date +%s); \
	$(MAKE) -j 1 --no-print-directory $(addprefix -o ,$(CI_SOURCES)) $(2) $(1) > $(CI_LOGS)/$(1).log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); echo "$$status $$seconds" > $(CI_LOGS)/$(1).status; \
	echo "ci: $(1) $$([ $$status -eq 0 ] && echo passed || echo FAILED) in $$seconds s"

.PHONY: ci-lane-bench ci-lane-checks ci-lane-status

# Every step runs, whatever failed before it. A step without a status did not run, and fails.
ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@start=$$(date +%s); $(MAKE) --no-print-directory $(CI_SOURCES) > $(CI_LOGS)/sources.log 2>&1 || \
		{ tail -n 20 $(CI_LOGS)/sources.log; echo "ci: FAILED, the sources could not be made"; exit 1; }; \
	echo "ci: sources made in $$(( $$(date +%s) - start )) s"
	@$(MAKE) --no-print-directory -j 3 ci-lane-bench ci-lane-checks ci-lane-status || echo "ci: a lane ended early"
	@failed=""; \
	for step in $(CI_BENCH_LANE) $(CI_CHECK_LANE) $(CI_STATUS_LANE); do \
		read status seconds 2> /dev/null < $(CI_LOGS)/$$step.status || status=none; \
		if [ "$$status" = 0 ]; then printf 'ci: %-24s passed in %s s\n' $$step $$seconds; \
		elif [ "$$status" = none ]; then printf 'ci: %-24s did not run\n' $$step; failed="$$failed $$step"; \
		else printf 'ci: %-24s FAILED in %s s, log in %s\n' $$step $$seconds $(CI_LOGS)/$$step.log; failed="$$failed $$step"; fi; \
	done; \
	for step in $$failed; do [ -f $(CI_LOGS)/$$step.log ] || continue; \
		echo "ci: the end of $(CI_LOGS)/$$step.log"; tail -n 40 $(CI_LOGS)/$$step.log; done; \
	[ -z "$$failed" ] || { echo "ci: FAILED:$$failed"; exit 1; }; \
	echo "ci: all steps passed, logs in $(CI_LOGS)"

ci-lane-bench:
	@$(call ci_step,$(CI_BENCH_LANE),$(CI_BENCH_SETTINGS))

ci-lane-checks:
	@$(foreach step,$(CI_CHECK_LANE),$(call ci_step,$(step),$(CI_CHECK_SETTINGS));)

ci-lane-status:
	@$(foreach step,$(CI_STATUS_LANE),$(call ci_step,$(step),$(CI_STATUS_SETTINGS));)

# Reference model and generated cases
model-test:
	python3 model/test_model.py

cases:
	python3 model/make_cases.py

# The committed cases must be what the generator writes today
cases-check:
	rm -rf build/cases && mkdir -p build/cases
	python3 model/make_cases.py --cases tests/cases/cases.json --out build/cases > build/cases.log
	for case in $$(ls build/cases); do diff -r -q tests/cases/$$case build/cases/$$case || exit 1; done
	@echo "cases: the committed files match the generator"

# The 133 MHz grade's design file is design.json with the core clock at 7.5 ns
grade-design-check:
	python3 signoff/grade_design.py --period 7.5 --out signoff/design_133.json --check
	python3 signoff/grade_design.py --design eco/design.json --period 7.5 --out eco/design_133.json --check
	python3 signoff/grade_design.py --design eco/design_eco3.json --period 7.5 --out eco/design_eco3_133.json --check
	python3 signoff/grade_design.py --design rev2/design.json --period 7.5 --out rev2/design_133.json --check
	python3 signoff/grade_design.py --design eco/design_eco4.json --period 7.5 --out eco/design_eco4_133.json --check
	python3 signoff/grade_design.py --design eco/design_eco5.json --period 7.5 --out eco/design_eco5_133.json --check

grade-design-check-bad:
	@if python3 signoff/grade_design.py --period 7.4 --out signoff/design_133.json --check; then \
		echo "the grade's design file passed against another period"; exit 1; fi

# RTL, bench and mutants through the sign-off command
# Coverage joins at RTL freeze
bench:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-bench

# The bench again with the core clock at the 133 MHz grade's period
bench-133:
	signoff run signoff/$(DESIGN)_133.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci-bench-133

# Four-state run: no control output unknown after reset
xcheck:
	tools/four_state_check.sh

xcheck-bad:
	tools/four_state_check.sh --bad

# The same run on release 2.0's RTL and bench
xcheck-rev2: rev2-tree
	$(MAKE) -C $(REV2_TREE) xcheck

# Hand-off views: GDS, LEF, Liberty by corner, netlist, SPEF and SDC
.PHONY: handoff signoff signoff-1.2 signoff-1.3 signoff-1.4 signoff-2.0 signoff-run own-checks eco-loop
# Each view names the commit it was built from and the run, given as HANDOFF_RUN. The commit is
# read once, when make starts, and passed to every sub-make, so that a run record written by the
# sign-off step does not mark later views as built from a changed tree.
HANDOFF_RUN ?= no run number
ifndef HANDOFF_COMMIT
HANDOFF_COMMIT := $(shell git describe --always --dirty --abbrev=12)
endif
export HANDOFF_COMMIT
# The 133 MHz grade has functional constraints and timing models of its own, and shares the rest
HANDOFF_VIEWS = $(DESIGN).lef $(DESIGN).v $(DESIGN).spef $(foreach mode,$(VIEW_MODES),$(DESIGN)_$(mode).sdc) \
	$(DESIGN)_func_133.sdc $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_133_$(corner).lib)

handoff: gds views
	python3 flow/handoff.py --views $(FLOW_BUILD)/views --gds $(GDS) --out $(HANDOFF) \
		--commit "$(HANDOFF_COMMIT)" --run "$(HANDOFF_RUN)" --expect $(HANDOFF_VIEWS)
	@cat $(HANDOFF)/MANIFEST.txt

# Whole sign-off from a clean checkout: layout to GDS and views, the command on what is handed
# off, and the own checks. Every step runs, and the target fails if any of them did. Release 2.2
# starts from release 2.1's layout, which starts from release 2.0's; releases 1.1 to 1.4 are not
# needed for it.
signoff: rev2-handoff eco4-handoff eco5-handoff
	@status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) eco5-own-checks || status=1; \
	echo "signoff: verdicts in $(foreach grade,$(SIGNOFF_GRADES),build/signoff/$(grade)/report.json)"; exit $$status

# Release 2.1 as it was signed off, but for its build order: release 2.0's layout comes first
signoff-2.1: rev2-handoff eco4-handoff
	@status=0; \
	$(MAKE) signoff-run SIGNOFF_GRADES="$(SIGNOFF_GRADES_21)" || status=1; \
	$(MAKE) eco4-own-checks || status=1; \
	echo "signoff-2.1: verdicts in $(foreach grade,$(SIGNOFF_GRADES_21),build/signoff/$(grade)/report.json)"; exit $$status

# Release 2.0 as it was signed off
signoff-2.0: eco3 rev2-handoff
	@status=0; \
	$(MAKE) signoff-run SIGNOFF_GRADES="$(SIGNOFF_GRADES_20)" || status=1; \
	$(MAKE) rev2-own-checks || status=1; \
	echo "signoff-2.0: verdicts in $(foreach grade,$(SIGNOFF_GRADES_20),build/signoff/$(grade)/report.json)"; exit $$status

# Release 1.4 as it was signed off
signoff-1.4: handoff eco1-handoff eco2-handoff eco3-handoff
	@status=0; \
	$(MAKE) signoff-run SIGNOFF_GRADES="$(SIGNOFF_GRADES_14)" || status=1; \
	$(MAKE) eco3-own-checks || status=1; \
	echo "signoff-1.4: verdicts in $(foreach grade,$(SIGNOFF_GRADES_14),build/signoff/$(grade)/report.json)"; exit $$status

# Release 1.3 as it was signed off
signoff-1.3: handoff eco1-handoff eco2-handoff
	@status=0; \
	$(MAKE) signoff-run SIGNOFF_GRADES="$(SIGNOFF_GRADES_13)" || status=1; \
	$(MAKE) eco2-own-checks || status=1; \
	echo "signoff-1.3: verdicts in $(foreach grade,$(SIGNOFF_GRADES_13),build/signoff/$(grade)/report.json)"; exit $$status

# Releases 1.1 and 1.2 as they were signed off
signoff-1.2: handoff eco1-handoff
	@status=0; \
	$(MAKE) signoff-run SIGNOFF_GRADES="$(SIGNOFF_GRADES_12)" || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) eco1-own-checks eco-wiring eco-clock-trace || status=1; \
	echo "signoff-1.2: verdicts in $(foreach grade,$(SIGNOFF_GRADES_12),build/signoff/$(grade)/report.json)"; exit $$status

# Where sign-off's parasitics show a miss that the flow's extraction did not, the ECO stage
# runs again on a copy of them, and the block is signed off again
ECO_LOOP_SPEF = $(FLOW_BUILD)/signoff_parasitics

eco-loop:
	@ls build/signoff/$(DESIGN)/parasitics/*.spef > /dev/null || { echo "no sign-off parasitics to repair on"; exit 1; }
	rm -rf $(ECO_LOOP_SPEF) && mkdir -p $(ECO_LOOP_SPEF)
	cp build/signoff/$(DESIGN)/parasitics/*.spef $(ECO_LOOP_SPEF)/
	$(MAKE) signoff ECO_SPEF_DIR=$(ECO_LOOP_SPEF)

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv. Every grade is signed off,
# and the target fails if any of them did not pass.
signoff-run:
	@status=0; for grade in $(SIGNOFF_GRADES); do \
		signoff run signoff/$$grade.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	done; exit $$status

FINAL_NETLIST = $(HANDOFF)/$(DESIGN).v

own-checks: handoff
	$(MAKE) scan-flush SCAN_FLUSH_NETLIST=$(FINAL_NETLIST)
	$(MAKE) clock-tree CLOCK_TREE_DEF=$(ROUTED_DEF) CLOCK_TREE_SPEF=$(HANDOFF)/$(DESIGN).spef
	$(MAKE) top-metal check-routed
	$(MAKE) sky130-equiv macro-map
	$(MAKE) frame-compare IHP_NETLIST=$(FINAL_NETLIST)
	$(MAKE) xcheck tb-ring
	$(MAKE) equiv handoff-lef handoff-sdc handoff-liberty unit-area
	$(MAKE) em
