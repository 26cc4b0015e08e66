# fusion_blender: test cases, simulation, synthesis, layout, hand-off views and sign-off
# Tool commands and their options are in tools/; see tools/README.rst.

SHELL := /bin/bash

include tools/tools.mk
include flow/flow.mk
include tools/sky130.mk
include checks/compare.mk
include tb/Makefile.inc
include checks/checks.mk

SIGNOFF_RUN = signoff run signoff/$(DESIGN).toml
SIGNOFF_JOBS ?= 8

.PHONY: help test ci model-test cases cases-check bench xcheck xcheck-bad

help:
	@echo "make test        the CI run: model, cases, bench, coverage and mutants, flow through placement with its checks"
	@echo "make signoff     every level from RTL to GDS, the sign-off command and the own checks"
	@echo "make place       synthesis to detailed placement; make image for the picture"

test: ci

ci: model-test cases-check bench ci-flow ci-flow-bad-sdc equiv early check-floorplan check-floorplan-bad xcheck xcheck-bad
	@echo "ci: all steps passed"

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

# RTL, bench and mutants through the sign-off command
# Coverage joins at RTL freeze
bench:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-bench

# Four-state run: no control output unknown after reset
xcheck:
	tools/four_state_check.sh

xcheck-bad:
	tools/four_state_check.sh --bad

# Hand-off views: GDS, LEF, Liberty by corner, netlist, SPEF and SDC
.PHONY: handoff signoff signoff-run own-checks
handoff: gds views
	@ls -l $(FLOW_BUILD)/$(DESIGN).gds $(FLOW_BUILD)/views

# Whole sign-off from a clean checkout: layout to GDS, the command, the ECO stage on its
# parasitics, and the own checks. Every step runs, and the target fails if any of them did.
signoff: handoff
	@status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) eco || status=1; \
	$(MAKE) own-checks || status=1; \
	echo "signoff: verdict in build/signoff/$(DESIGN)/report.json"; exit $$status

signoff-run:
	$(SIGNOFF_RUN) -j $(SIGNOFF_JOBS)

FINAL_NETLIST = $(FLOW_BUILD)/views/$(DESIGN).v

own-checks: handoff
	$(MAKE) scan-flush SCAN_FLUSH_NETLIST=$(FINAL_NETLIST)
	$(MAKE) clock-tree top-metal check-routed
	$(MAKE) sky130-equiv macro-map
	$(MAKE) frame-compare IHP_NETLIST=$(FINAL_NETLIST)
	$(MAKE) xcheck tb-ring
