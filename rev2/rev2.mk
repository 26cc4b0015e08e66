# Release 2.0: new base layers for release 1.4's function, built from RTL in build/rev2 with the
# spare islands placed before global placement and a designed reset tree. Release 1.1's scripts
# serve the stages that stay as they were; the stages that change have scripts in rev2/.

REV2_BUILD = build/rev2
REV2_SRC = $(REV2_BUILD)/src
REV2_FLOW = $(REV2_BUILD)/flow
REV2_PATCHES = $(ECO3_PATCHES) rev2/id_rtl.patch rev2/id_tb.patch rev2/id_model.patch

.PHONY: rev2-src

# The patched copy, made aside and synchronized by content as for the ECOs
rev2-src:
	@rm -rf $(REV2_SRC).new && mkdir -p $(REV2_SRC).new $(REV2_SRC)
	@cp -r rtl tb tests model design.json $(REV2_SRC).new/
	@for patch in $(REV2_PATCHES); do [ -f $$patch ] || { echo "FAIL no $$patch"; exit 1; }; \
		patch -s -p1 -d $(REV2_SRC).new < $$patch || { echo "FAIL $$patch does not apply"; exit 1; }; done
	@for list in files_ihp.f files_sky130.f; do sed 's|^rtl/|$(REV2_SRC)/rtl/|' rtl/$$list > $(REV2_SRC).new/$$list; done
	@rsync -a --delete --checksum $(REV2_SRC).new/ $(REV2_SRC)/ && rm -rf $(REV2_SRC).new
	@echo "rev2-src: $(REV2_PATCHES) applied to a copy in $(REV2_SRC)"

# $(call rev2_stage,name,inputs,output,command,versions): as flow.mk's stage, in release 2.0's folder
define rev2_stage
	@mkdir -p $(REV2_FLOW)/logs $(REV2_FLOW)/stamps $(REV2_FLOW)/reports
	@sum=$$( { cat $(2) | sha256sum; echo '$(5)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(3) ] && [ "$$(cat $(REV2_FLOW)/stamps/$(1) 2>/dev/null)" = "$$sum" ]; then \
		echo "rev2 $(1): inputs unchanged"; \
	else \
		echo "rev2 $(1): running, log in $(REV2_FLOW)/logs/$(1).log"; \
		rm -f $(REV2_FLOW)/stamps/$(1); \
		if $(4); then echo "$$sum" > $(REV2_FLOW)/stamps/$(1); \
		else tail -n 30 $(REV2_FLOW)/logs/$(1).log; echo "rev2 $(1) failed"; exit 1; fi; \
	fi
endef

# $(call rev2_layout,name,script,previous stage output,extra inputs): a layout stage that writes name.odb
rev2_layout = $(call rev2_stage,$(1),$(2) $(FLOW_COMMON) $(FLOW_SDC) $(wildcard $(FLOW_HOOKS)/$(1).tcl) $(3) $(4),$(REV2_FLOW)/$(1).odb,\
	BUILD_DIR=$(REV2_FLOW) CLK_PERIOD_NS=$(FLOW_PERIOD) $(call PNR_RUN,$(2),$(REV2_FLOW)/logs/$(1).log),$(PNR_VERSION) clk $(FLOW_PERIOD))

.PHONY: rev2-synth rev2-floorplan rev2-scan_swap rev2-pdn rev2-islands rev2-global_place rev2-scan_stitch \
	rev2-detail_place rev2-cts rev2-repair rev2-global_route rev2-detail_route rev2-eco rev2-fill rev2-place rev2

# Synthesis of the patched RTL with the release's script, at the flow's period
rev2-synth: rev2-src
	$(call rev2_stage,synth,$(SYNTH_SCRIPT) flow/settings.tcl $(FLOW_SDC) $(REV2_SRC)/files_ihp.f $$(cat $(REV2_SRC)/files_ihp.f),\
		$(REV2_FLOW)/synth/$(DESIGN).v,\
		BUILD_DIR=$(REV2_FLOW) RTL_LIST=$(REV2_SRC)/files_ihp.f CLK_PERIOD_NS=$(FLOW_PERIOD) $(call SYNTH_RUN,$(REV2_FLOW)/logs/synth.log),\
		$(SYNTH_VERSION) clk $(FLOW_PERIOD))

# Floorplan, scan flops and power grid: release 1.1's scripts
rev2-floorplan: rev2-synth
	$(call rev2_layout,floorplan,flow/floorplan.tcl,$(REV2_FLOW)/synth/$(DESIGN).v)

rev2-scan_swap: rev2-floorplan
	$(call rev2_layout,scan_swap,flow/scan_swap.tcl,$(REV2_FLOW)/floorplan.odb)

rev2-pdn: rev2-scan_swap
	$(call rev2_layout,pdn,flow/pdn.tcl,$(REV2_FLOW)/scan_swap.odb)

# Island plan
# A trial global placement gives the functional flops' places; islands are planned to cover them
# within the plan radius, fixed, and judged against the full radius after a check placement
# round them. Flops that miss get islands of their own before the next round.
rev2_setting = $(shell echo 'source rev2/settings.tcl; puts $(1)' | tclsh)
REV2_REPORTS = $(REV2_FLOW)/reports
REV2_ISLAND_SCRIPTS = rev2/island_trial.tcl rev2/islands.tcl rev2/islands_common.tcl rev2/islands.py rev2/settings.tcl rev2/pins.tsv
REV2_PNR = BUILD_DIR=$(REV2_FLOW) CLK_PERIOD_NS=$(FLOW_PERIOD) $(call PNR_RUN,$(1),$(REV2_FLOW)/logs/$(2).log)
REV2_PLAN = python3 rev2/islands.py plan --rows $(REV2_REPORTS)/islands_rows.tsv --straps $(REV2_REPORTS)/islands_straps.tsv \
	--cell-lef $(ECO3_CELL_LEF) --radius $(call rev2_setting,$$island_plan_radius) \
	--row-sites $(call rev2_setting,$$island_width_sites) --margin $(call rev2_setting,$$island_blockage_margin)
REV2_MEASURE = python3 rev2/islands.py measure --plan $(REV2_REPORTS)/islands_plan.json --radius $(call rev2_setting,$$island_radius)

rev2-islands: rev2-pdn
	$(call rev2_stage,islands,$(REV2_ISLAND_SCRIPTS) $(FLOW_COMMON) $(FLOW_SDC) $(REV2_FLOW)/pdn.odb,$(REV2_FLOW)/islands.odb,\
		$(MAKE) --no-print-directory rev2-island-rounds > $(REV2_FLOW)/logs/islands.log 2>&1,$(PNR_VERSION) clk $(FLOW_PERIOD))
	@grep '^islands:' $(REV2_FLOW)/logs/islands.log

.PHONY: rev2-island-rounds
rev2-island-rounds:
	@rm -f $(REV2_FLOW)/islands.odb $(REV2_REPORTS)/islands.json $(REV2_REPORTS)/islands_*round_*
	$(call REV2_PNR,rev2/island_trial.tcl,island_trial) || { echo "islands: FAIL trial placement"; exit 1; }
	$(REV2_PLAN) --flops $(REV2_REPORTS)/islands_trial_flops.tsv --out $(REV2_REPORTS)/islands_plan.json
	@for round in $$(seq 1 $(call rev2_setting,$$island_rounds)); do \
		echo "islands: round $$round"; \
		$(call REV2_PNR,rev2/islands.tcl,islands_round_$$round) || { echo "islands: FAIL island placement"; exit 1; }; \
		grep '^islands:' $(REV2_FLOW)/logs/islands_round_$$round.log; \
		$(REV2_MEASURE) --flops $(REV2_REPORTS)/islands_check_flops.tsv --misses $(REV2_REPORTS)/islands_misses.tsv; status=$$?; \
		if [ $$status -eq 0 ]; then cp $(REV2_REPORTS)/islands_plan.json $(REV2_REPORTS)/islands.json; exit 0; fi; \
		[ $$status -eq 3 ] || exit 1; \
		cp $(REV2_REPORTS)/islands_plan.json $(REV2_REPORTS)/islands_plan_round_$$round.json; \
		cp $(REV2_REPORTS)/islands_check_flops.tsv $(REV2_REPORTS)/islands_check_flops_round_$$round.tsv; \
		$(REV2_PLAN) --flops $(REV2_REPORTS)/islands_trial_flops.tsv --keep $(REV2_REPORTS)/islands_plan_round_$$round.json \
			--extra $$(seq -f "$(REV2_REPORTS)/islands_check_flops_round_%g.tsv" 1 $$round) --out $(REV2_REPORTS)/islands_plan.json || exit 1; \
	done; echo "islands: FAIL flops still over the radius after $(call rev2_setting,$$island_rounds) rounds"; exit 1

# Placement round the islands: release 1.1's scripts but for the start and the reset trees
rev2-global_place: rev2-islands
	$(call rev2_layout,global_place,rev2/global_place.tcl,$(REV2_FLOW)/islands.odb)

rev2-scan_stitch: rev2-global_place
	$(call rev2_layout,scan_stitch,flow/scan_stitch.tcl,$(REV2_FLOW)/global_place.odb)

# The islands are judged again at the full radius once the flops are legal
rev2-detail_place: rev2-scan_stitch
	$(call rev2_layout,detail_place,rev2/detail_place.tcl,$(REV2_FLOW)/scan_stitch.odb,rev2/reset_tree.tcl rev2/islands_common.tcl rev2/settings.tcl)
	@cat $(REV2_REPORTS)/reset_tree.txt
	@$(REV2_MEASURE) --flops $(REV2_REPORTS)/detail_place_flops.tsv --misses $(REV2_REPORTS)/detail_place_misses.tsv

rev2-place: rev2-detail_place

# Clock trees, repair and routing: release 1.1's scripts. The clock drivers are spread after the
# trees, and the last repairs set the SRAM clock leads again first.
rev2-cts: rev2-detail_place
	$(call rev2_layout,cts,rev2/cts.tcl,$(REV2_FLOW)/detail_place.odb,flow/cts.tcl rev2/settings.tcl)

rev2-repair: rev2-cts
	$(call rev2_layout,repair,flow/repair.tcl,$(REV2_FLOW)/cts.odb)

rev2-global_route: rev2-repair
	$(call rev2_layout,global_route,flow/global_route.tcl,$(REV2_FLOW)/repair.odb)

rev2-detail_route: rev2-global_route
	$(call rev2_layout,detail_route,flow/detail_route.tcl,$(REV2_FLOW)/global_route.odb)

rev2-eco: rev2-detail_route
	$(call rev2_layout,eco,rev2/eco.tcl,$(REV2_FLOW)/detail_route.odb $(wildcard $(ECO_SPEF_DIR)/*.spef),rev2/settings.tcl)
	@cat $(REV2_REPORTS)/eco.sram_clocks.txt

rev2-fill: rev2-eco
	$(call rev2_layout,fill,rev2/fill.tcl,$(REV2_FLOW)/eco.odb)
	@grep '^fill:' $(REV2_FLOW)/logs/fill.log

rev2: rev2-fill

# Hand-off of release 2.0: GDS and views from its own layout. Make must never remake route,
# handoff or synth in release 2.0's folder, so every call names them with -o.
REV2_HANDOFF = $(REV2_BUILD)/handoff
REV2_ON_LAYOUT = FLOW_BUILD=$(REV2_FLOW) HANDOFF=$(REV2_HANDOFF) -o route
REV2_LAYOUT_FILES = fill.def fill.odb fill.v synth/$(DESIGN).v reports/scan_chains.txt reports/islands.json reports/reset_tree.txt

.PHONY: rev2-layout rev2-handoff rev2-image rev2-tree rev2-model rev2-em rev2-own-checks

rev2-layout: rev2
	@for file in $(REV2_LAYOUT_FILES); do [ -f $(REV2_FLOW)/$$file ] || \
		{ echo "FAIL no $(REV2_FLOW)/$$file: run make rev2 first"; exit 1; }; done

rev2-handoff: rev2-layout
	$(MAKE) $(REV2_ON_LAYOUT) handoff

# Picture of the layout with the islands marked
rev2-image: rev2-handoff
	$(PYTHON_EXE) eco/island_image.py $(REV2_FLOW)/$(DESIGN).gds $(REV2_FLOW)/reports/islands.json $(REV2_FLOW)/$(DESIGN)_islands.png

# The checks of release 1.1 run in a tree whose sources are release 2.0's copy, as for the ECOs
REV2_TREE = $(REV2_BUILD)/tree
REV2_IN_TREE = -C $(REV2_TREE) -o route -o handoff -o synth
REV2_CHECKS = $(REV2_BUILD)/checks

rev2-tree: rev2-src
	$(MAKE) --no-print-directory eco1-tree ECO1_BUILD=$(REV2_BUILD) ECO1_SRC=$(REV2_SRC)

rev2-model: rev2-src
	@mkdir -p $(REV2_CHECKS)
	python3 $(REV2_SRC)/model/test_model.py > $(REV2_CHECKS)/model.log 2>&1; status=$$?; tail -n 1 $(REV2_CHECKS)/model.log; exit $$status

rev2-em: EM_BUILD = $(REV2_BUILD)/em
rev2-em:
	$(EM_CHECK) --report $(EM_BUILD)/em_report.txt --tables $(EM_BUILD)/power_em.rst
	@diff $(EM_TABLES) $(EM_BUILD)/power_em.rst || true
	@echo "em: $(EM_BUILD)/em_report.txt"

# The layout's proof with its spare flops, on a netlist with one inverter made a buffer, must fail
.PHONY: rev2-equiv-bad
rev2-equiv-bad:
	$(MAKE) --no-print-directory $(REV2_ON_LAYOUT) equiv-bad RTL_LIST=$(REV2_SRC)/files_ihp.f \
		EQUIV_LAYOUT_TEMPLATE=$(EQUIV_LAYOUT_SPARES_TEMPLATE) -o handoff -o synth

# Own checks
# $(call rev2_step,name,command)
rev2_step = echo "rev2: $(1)"; { $(2); } || failed="$$failed $(1)";

# The new ones of release 2.0 first, then those of release 1.4 that apply to a new layout. Every
# scan flop, the spares included, is on a chain, so no island list goes to the scan checks.
rev2-own-checks: rev2-handoff rev2-tree
	@mkdir -p $(REV2_CHECKS)
	@failed=""; \
	$(call rev2_step,islands,$(MAKE) rev2-islands-check) \
	$(call rev2_step,reset-tree,$(MAKE) rev2-reset-tree) \
	$(call rev2_step,north-channel,$(MAKE) rev2-north-channel) \
	$(call rev2_step,pins,$(MAKE) rev2-pins-check) \
	$(call rev2_step,island-distance,$(REV2_MEASURE) --flops $(REV2_REPORTS)/detail_place_flops.tsv \
		--misses $(REV2_CHECKS)/detail_place_misses.tsv) \
	$(call rev2_step,gate-registers,$(MAKE) rev2-gate-registers) \
	$(call rev2_step,model,$(MAKE) rev2-model) \
	$(call rev2_step,scan-flush,$(MAKE) $(REV2_IN_TREE) scan-flush SCAN_FLUSH_NETLIST=build/handoff/$(DESIGN).v) \
	$(call rev2_step,clock-tree,$(MAKE) $(REV2_IN_TREE) clock-tree CLOCK_TREE_DEF=build/flow/fill.def \
		CLOCK_TREE_SPEF=build/handoff/$(DESIGN).spef) \
	$(call rev2_step,top-metal,$(MAKE) $(REV2_IN_TREE) top-metal) \
	$(call rev2_step,check-routed,$(MAKE) $(REV2_IN_TREE) check-routed) \
	$(call rev2_step,sky130-equiv,$(MAKE) $(REV2_IN_TREE) sky130-equiv) \
	$(call rev2_step,macro-map,$(MAKE) $(REV2_IN_TREE) macro-map) \
	$(call rev2_step,frame-compare,$(MAKE) $(REV2_IN_TREE) frame-compare IHP_NETLIST=build/handoff/$(DESIGN).v) \
	$(call rev2_step,xcheck,$(MAKE) $(REV2_IN_TREE) xcheck) \
	$(call rev2_step,tb-ring,$(MAKE) $(REV2_IN_TREE) tb-ring) \
	$(call rev2_step,equiv,rm -f $(REV2_FLOW)/func/$(DESIGN).v && \
		$(MAKE) $(REV2_ON_LAYOUT) equiv RTL_LIST=$(REV2_SRC)/files_ihp.f EQUIV_LAYOUT_TEMPLATE=$(EQUIV_LAYOUT_SPARES_TEMPLATE) \
			-o handoff -o synth) \
	$(call rev2_step,handoff-lef,$(MAKE) $(REV2_IN_TREE) handoff-lef) \
	$(call rev2_step,handoff-sdc,$(MAKE) $(REV2_IN_TREE) handoff-sdc) \
	$(call rev2_step,handoff-liberty,$(MAKE) $(REV2_IN_TREE) handoff-liberty HANDOFF_CHECK_OUTPUTS="$(HANDOFF_CHECK_OUTPUTS) hreadyout hresp") \
	$(call rev2_step,em,$(MAKE) $(REV2_IN_TREE) em-results && $(MAKE) rev2-em) \
	[ -z "$$failed" ] || { echo "rev2-own-checks failed:$$failed"; exit 1; }; \
	echo "rev2-own-checks: every check passed"

# CI: release 2.0's flow through detailed placement, with the island measurement, the constraint
# and floorplan checks, and the proof of its synthesized netlist against its RTL
REV2_ON_PLACEMENT = FLOW_BUILD=$(REV2_FLOW) -o place -o scan_stitch -o synth

.PHONY: rev2-ci-flow rev2-ci-flow-bad-sdc rev2-equiv-rtl rev2-early rev2-check-floorplan rev2-check-floorplan-bad rev2-ci

rev2-ci-flow: rev2-place
	$(MAKE) --no-print-directory $(REV2_ON_PLACEMENT) ci-checks

rev2-ci-flow-bad-sdc: rev2-place
	$(MAKE) --no-print-directory $(REV2_ON_PLACEMENT) ci-flow-bad-sdc

rev2-equiv-rtl: rev2-synth
	$(MAKE) --no-print-directory equiv-rtl FLOW_BUILD=$(REV2_FLOW) RTL_LIST=$(REV2_SRC)/files_ihp.f -o synth

rev2-early: rev2-place
	signoff run signoff/$(DESIGN)_rev2.toml --early $(REV2_FLOW)/detail_place.def --out $(REV2_FLOW)/early

rev2-check-floorplan: rev2-place
	$(MAKE) --no-print-directory $(REV2_ON_PLACEMENT) check-floorplan

rev2-check-floorplan-bad: rev2-place
	$(MAKE) --no-print-directory $(REV2_ON_PLACEMENT) check-floorplan-bad

rev2-ci: rev2-ci-flow rev2-ci-flow-bad-sdc rev2-equiv-rtl rev2-early rev2-check-floorplan rev2-check-floorplan-bad

# Congestion at global route in the north channel, where the islands meet the memories' pins
REV2_NORTH_CHANNEL = python3 checks/north_channel.py --def $(REV2_FLOW)/detail_place.def \
	--macro-lef $(call kit_files,$$macro_lefs) --islands $(REV2_REPORTS)/islands.json

.PHONY: rev2-north-channel rev2-north-channel-bad

rev2-north-channel:
	@mkdir -p $(REV2_CHECKS)
	@$(REV2_NORTH_CHANNEL) --congestion $(REV2_REPORTS)/global_route.congestion.rpt

# One gcell over capacity in the channel's middle must fail
rev2-north-channel-bad:
	@mkdir -p $(REV2_CHECKS)/bad
	@python3 tests/cases/north_channel/spoil.py $(REV2_REPORTS)/global_route.congestion.rpt \
		$(REV2_CHECKS)/bad/congestion.rpt 1430
	@if $(REV2_NORTH_CHANNEL) --congestion $(REV2_CHECKS)/bad/congestion.rpt > $(REV2_CHECKS)/bad/north_channel.log 2>&1; then \
		cat $(REV2_CHECKS)/bad/north_channel.log; echo "the channel check passed a congested channel"; exit 1; fi
	@grep -q '^FAIL congestion in the north channel: 1 gcells$$' $(REV2_CHECKS)/bad/north_channel.log && \
		grep -q '^    Vertical congestion at (1706.4, 1426.4)' $(REV2_CHECKS)/bad/north_channel.log || \
		{ echo "the channel check failed for another reason:"; cat $(REV2_CHECKS)/bad/north_channel.log; exit 1; }
	@grep -A1 '^FAIL' $(REV2_CHECKS)/bad/north_channel.log
	@echo "a gcell over capacity in the north channel fails, as it should"

# The pin list that release 2.0's floorplan takes must be release 1.4's
REV2_PINS ?= rev2/pins.tsv
.PHONY: rev2-pins-check rev2-pins-check-bad
rev2-pins-check:
	@[ -f $(ECO3_FLOW)/fill.def ] || { echo "FAIL no $(ECO3_FLOW)/fill.def: run make eco3 first"; exit 1; }
	@python3 rev2/pins.py $(ECO3_FLOW)/fill.def | diff - $(REV2_PINS) > /dev/null || \
		{ echo "FAIL $(REV2_PINS) differs from release 1.4's pins: python3 rev2/pins.py $(ECO3_FLOW)/fill.def"; exit 1; }
	@echo "pins: $(REV2_PINS) holds release 1.4's $$(grep -vc '^#\|^name' $(REV2_PINS)) signal pins"

# A list with clk moved by one track must fail
rev2-pins-check-bad:
	@mkdir -p $(REV2_CHECKS)/bad
	@sed 's/^clk\tMetal2\t44.54\t0.0\t44.74/clk\tMetal2\t45.02\t0.0\t45.22/' rev2/pins.tsv > $(REV2_CHECKS)/bad/pins.tsv
	@! cmp -s rev2/pins.tsv $(REV2_CHECKS)/bad/pins.tsv || { echo "the spoiling missed the clk pin"; exit 1; }
	@if $(MAKE) --no-print-directory rev2-pins-check REV2_PINS=$(REV2_CHECKS)/bad/pins.tsv > $(REV2_CHECKS)/bad/pins.log 2>&1; then \
		echo "the pin check passed a moved pin"; exit 1; fi
	@grep -q '^FAIL $(REV2_CHECKS)/bad/pins.tsv differs from release 1.4.s pins' $(REV2_CHECKS)/bad/pins.log || \
		{ echo "the pin check failed for another reason:"; cat $(REV2_CHECKS)/bad/pins.log; exit 1; }
	@cat $(REV2_CHECKS)/bad/pins.log | grep FAIL
	@echo "a moved pin fails the pin check, as it should"
