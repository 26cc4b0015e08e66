# Functional ECO 1: hand-off, sky130 reference and the release's own checks on the ECO layout
# The top Makefile includes this file after eco/eco.mk, whose folder names it shares.

ECO1_BUILD ?= build/eco1
ECO1_SRC ?= $(ECO1_BUILD)/src
ECO1_FLOW ?= $(ECO1_BUILD)/flow
ECO1_HANDOFF = $(ECO1_BUILD)/handoff
ECO1_CONFIG = signoff/$(DESIGN)_eco1.toml

.PHONY: eco1-layout eco1-tree eco1-bad eco1-handoff eco1-sky130 eco1-own-checks eco1-em eco1-ci

# ECO layout
ECO1_LAYOUT_FILES = fill.def fill.odb synth/$(DESIGN).v reports/scan_chains.txt

eco1-layout: eco1
	@for file in $(ECO1_LAYOUT_FILES); do [ -f $(ECO1_FLOW)/$$file ] || \
		{ echo "FAIL no $(ECO1_FLOW)/$$file: run the ECO stage first"; exit 1; }; done

# Hand-off
# The ECO stage writes the filled layout itself. Make must never remake route, handoff or synth in
# the ECO's folder, or it would run the release's flow there and overwrite the ECO, so every call
# names them with -o. Sub-makes do not inherit -o.
ECO1_ON_LAYOUT = FLOW_BUILD=$(ECO1_FLOW) HANDOFF=$(ECO1_HANDOFF) -o route

eco1-handoff: eco1-layout
	$(MAKE) $(ECO1_ON_LAYOUT) handoff

# Tree of the patched design
# Several checks read rtl/, tb/ and tests/ by those names (the sky130 synthesis script, the
# four-state run, the ring and activity benches), so they run in a tree of links to the project
# whose rtl, tb and tests folders and design.json are the patched copy's. Its build folder maps
# the release's folder names to the ECO's (build/flow to the ECO's flow, and so on), and anything
# else that a check writes lands in the tree, never in a release folder. Its doc folder is its own
# too, because the macro map writes doc/macro_map.rst.
ECO1_TREE = $(ECO1_BUILD)/tree
ECO1_PATCHED = rtl tb tests design.json
ECO1_MAPPED = flow handoff sky130 em checks handoff_checks tb
ECO1_LINKED = $(filter-out $(ECO1_PATCHED) build doc,$(wildcard *))
ECO1_IN_TREE = -C $(ECO1_TREE) -o route -o handoff -o synth

# Links are replaced in place, so that a run already inside the tree is left undisturbed
eco1-tree:
	@for item in $(ECO1_PATCHED); do [ -e $(ECO1_SRC)/$$item ] || \
		{ echo "FAIL no $(ECO1_SRC)/$$item: run make eco1-src"; exit 1; }; done
	@! diff -rq rtl $(ECO1_SRC)/rtl > /dev/null || { echo "FAIL $(ECO1_SRC)/rtl is the release's RTL"; exit 1; }
	@mkdir -p $(ECO1_TREE)/build $(ECO1_TREE)/doc $(addprefix $(ECO1_BUILD)/,$(ECO1_MAPPED))
	@build=$$(realpath $(ECO1_BUILD)); source=$$(realpath $(ECO1_SRC)); \
	for item in $(ECO1_LINKED); do ln -sfn $(CURDIR)/$$item $(ECO1_TREE)/$$item; done; \
	for item in $(ECO1_PATCHED); do ln -sfn $$source/$$item $(ECO1_TREE)/$$item; done; \
	for item in $(ECO1_MAPPED); do ln -sfn $$build/$$item $(ECO1_TREE)/build/$$item; done

# The tree must refuse the release's own sources, and the checks a folder without the ECO layout.
# The ECO itself is not run for the second case, so that its folder stays empty.
eco1-bad:
	@mkdir -p $(ECO1_BUILD)/bad
	@if $(MAKE) --no-print-directory eco1-tree ECO1_SRC=. ECO1_BUILD=$(ECO1_BUILD)/bad > $(ECO1_BUILD)/bad/tree.log 2>&1; then \
		echo "the tree took the release's RTL as the patched copy"; exit 1; fi
	@grep -q '^FAIL \./rtl is the release.s RTL$$' $(ECO1_BUILD)/bad/tree.log || \
		{ echo "the tree failed for another reason:"; cat $(ECO1_BUILD)/bad/tree.log; exit 1; }
	@if $(MAKE) --no-print-directory -o eco1 eco1-own-checks ECO1_BUILD=$(ECO1_BUILD)/bad > $(ECO1_BUILD)/bad/layout.log 2>&1; then \
		echo "the checks ran without an ECO layout"; exit 1; fi
	@grep -q '^FAIL no $(ECO1_BUILD)/bad/flow/fill.def: run the ECO stage first$$' $(ECO1_BUILD)/bad/layout.log || \
		{ echo "the checks failed for another reason:"; cat $(ECO1_BUILD)/bad/layout.log; exit 1; }
	@grep -h '^FAIL' $(ECO1_BUILD)/bad/tree.log $(ECO1_BUILD)/bad/layout.log
	@echo "the release's sources and a folder without the ECO layout fail as they should"

# sky130 reference of the patched RTL and its proof
eco1-sky130: eco1-tree
	$(MAKE) $(ECO1_IN_TREE) sky130-equiv

# Own checks
# Every check runs, and the target names the ones that failed. The proofs run in the project
# itself, on the patched file list, as the ECO's synthesis does. hreadyout and hresp now change,
# so the timing models' check takes their arcs as well.
# $(call eco1_step,name,command)
eco1_step = echo "eco1: $(1)"; { $(2); } || failed="$$failed $(1)";

eco1-own-checks: eco1-handoff eco1-tree
	@failed=""; \
	$(call eco1_step,scan-flush,$(MAKE) $(ECO1_IN_TREE) scan-flush SCAN_FLUSH_NETLIST=build/handoff/$(DESIGN).v) \
	$(call eco1_step,clock-tree,$(MAKE) $(ECO1_IN_TREE) clock-tree CLOCK_TREE_DEF=build/flow/fill.def \
		CLOCK_TREE_SPEF=build/handoff/$(DESIGN).spef) \
	$(call eco1_step,top-metal,$(MAKE) $(ECO1_IN_TREE) top-metal) \
	$(call eco1_step,check-routed,$(MAKE) $(ECO1_IN_TREE) check-routed) \
	$(call eco1_step,sky130-equiv,$(MAKE) $(ECO1_IN_TREE) sky130-equiv) \
	$(call eco1_step,macro-map,$(MAKE) $(ECO1_IN_TREE) macro-map) \
	$(call eco1_step,frame-compare,$(MAKE) $(ECO1_IN_TREE) frame-compare IHP_NETLIST=build/handoff/$(DESIGN).v) \
	$(call eco1_step,xcheck,$(MAKE) $(ECO1_IN_TREE) xcheck) \
	$(call eco1_step,tb-ring,$(MAKE) $(ECO1_IN_TREE) tb-ring) \
	$(call eco1_step,equiv,rm -f $(ECO1_FLOW)/func/$(DESIGN).v && \
		$(MAKE) $(ECO1_ON_LAYOUT) equiv RTL_LIST=$(ECO1_SRC)/files_ihp.f -o handoff -o synth) \
	$(call eco1_step,handoff-lef,$(MAKE) $(ECO1_IN_TREE) handoff-lef) \
	$(call eco1_step,handoff-sdc,$(MAKE) $(ECO1_IN_TREE) handoff-sdc) \
	$(call eco1_step,handoff-liberty,$(MAKE) $(ECO1_IN_TREE) handoff-liberty HANDOFF_CHECK_OUTPUTS="$(HANDOFF_CHECK_OUTPUTS) hreadyout hresp") \
	$(call eco1_step,em,$(MAKE) $(ECO1_IN_TREE) em-results && $(MAKE) eco1-em) \
	[ -z "$$failed" ] || { echo "eco1-own-checks failed:$$failed"; exit 1; }; \
	echo "eco1-own-checks: every check passed"

# The table of cells by unit is not made for the ECO: it pairs layout cells with the synthesized
# netlist by name, and the patched netlist numbers its gates anew, while the layout keeps release
# 1.1's names. The ECO's own cells are listed by the netlist step instead.

# Power and electromigration
# The judgement of em on the results that em-results wrote in the tree. The committed tables are
# release 1.1's, so the ECO's are compared with them only to show its change.
eco1-em: EM_BUILD = $(ECO1_BUILD)/em
eco1-em:
	$(EM_CHECK) --report $(EM_BUILD)/em_report.txt --tables $(EM_BUILD)/power_em.rst
	@diff $(EM_TABLES) $(EM_BUILD)/power_em.rst || true
	@echo "em: $(EM_BUILD)/em_report.txt"

# CI: the patched copy, its bench, its synthesis and the proof of that against the patched RTL
eco1-ci:
	$(MAKE) eco1-src
	@failed=""; \
	$(call eco1_step,bench,signoff run $(ECO1_CONFIG) --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants \
		-j $(SIGNOFF_JOBS) --out $(ECO1_BUILD)/signoff/ci-bench) \
	$(call eco1_step,synthesis and equiv-rtl,$(MAKE) eco1-synth && \
		$(MAKE) equiv-rtl FLOW_BUILD=$(ECO1_FLOW) RTL_LIST=$(ECO1_SRC)/files_ihp.f -o synth) \
	[ -z "$$failed" ] || { echo "eco1-ci failed:$$failed"; exit 1; }; \
	echo "eco1-ci: all steps passed"
