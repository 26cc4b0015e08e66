# ECO 2 (release 1.3): islands of spare cells in free sites of release 1.2's filled layout, for
# later metal-only changes. The RTL and the synthesized netlist are release 1.2's.

ECO2_BUILD = build/eco2
ECO2_FLOW = $(ECO2_BUILD)/flow
# The start: release 1.2's filled database and its extraction
ECO2_START = $(ECO1_FLOW)/fill.odb
ECO2_START_DEF = $(ECO1_FLOW)/fill.def
ECO2_START_SPEF = $(ECO1_FLOW)/fill.spef
ECO2_CELL_LEF = $(call kit_files,$$cell_lef)

.PHONY: eco2-survey eco2-plan eco2-spares eco2-route eco2-final eco2

# $(call eco2_stage,name,inputs,output,command,versions): as flow.mk's stage, in ECO 2's folder
define eco2_stage
	@mkdir -p $(ECO2_FLOW)/logs $(ECO2_FLOW)/stamps $(ECO2_FLOW)/reports
	@sum=$$( { cat $(2) | sha256sum; echo '$(5)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(3) ] && [ "$$(cat $(ECO2_FLOW)/stamps/$(1) 2>/dev/null)" = "$$sum" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		echo "$(1): running, log in $(ECO2_FLOW)/logs/$(1).log"; \
		rm -f $(ECO2_FLOW)/stamps/$(1); \
		if $(4); then echo "$$sum" > $(ECO2_FLOW)/stamps/$(1); \
		else tail -n 30 $(ECO2_FLOW)/logs/$(1).log; echo "$(1) failed"; exit 1; fi; \
	fi
endef

# $(call eco2_layout,name,script,inputs,output)
eco2_layout = $(call eco2_stage,$(1),$(2) eco/eco2_common.tcl $(FLOW_COMMON) $(FLOW_SDC) $(3),$(4),\
	BUILD_DIR=$(ECO2_FLOW) ECO_START_DB=$(ECO2_START) ECO_START_DEF=$(ECO2_START_DEF) ECO_START_SPEF=$(ECO2_START_SPEF) \
	CLK_PERIOD_NS=$(FLOW_PERIOD) $(call PNR_RUN,$(2),$(ECO2_FLOW)/logs/$(1).log),\
	$(PNR_VERSION) clk $(FLOW_PERIOD))

# Free sites, flip-flops, clock nets and tap nets of release 1.2's layout
eco2-survey: eco1-final
	$(call eco2_layout,survey,eco/eco2_survey.tcl,$(ECO2_START_DEF) $(ECO2_START_SPEF),$(ECO2_FLOW)/survey/leaves.txt)

# The island plan, and the targets derived from it before the layout run
eco2-plan: eco2-survey
	$(call eco2_stage,plan,eco/islands.py $(ECO2_FLOW)/survey/rows.txt $(ECO2_FLOW)/survey/flops.txt \
		$(ECO2_FLOW)/survey/leaves.txt $(ECO2_FLOW)/survey/taps.txt $(ECO1_FLOW)/synth/$(DESIGN).v,\
		$(ECO2_FLOW)/reports/islands.tcl,\
		python3 eco/islands.py --survey $(ECO2_FLOW)/survey --lef $(ECO2_CELL_LEF) --netlist $(ECO1_FLOW)/synth/$(DESIGN).v \
			--def $(ECO2_START_DEF) --out $(ECO2_FLOW)/reports > $(ECO2_FLOW)/logs/plan.log 2>&1,)
	@grep "^islands: \(islands\|spare_cells\|tie_cells\|tie_nets\|max_distance\|north_channel_max\|targets\)" $(ECO2_FLOW)/logs/plan.log

eco2-spares: eco2-plan
	$(call eco2_layout,eco2_spares,eco/eco2_spares.tcl,$(ECO2_FLOW)/reports/islands.tcl $(ECO2_START),$(ECO2_FLOW)/eco2_spares.odb)

# The scratch routing of the tie nets, then the splice of their routes into the placed layout
eco2-route: eco2-spares
	$(call eco2_layout,eco2_route,eco/eco2_route.tcl,$(ECO2_FLOW)/eco2_spares.odb,$(ECO2_FLOW)/eco2_route_scratch.def)
	$(call eco2_stage,splice,eco/splice_routes.py $(ECO2_FLOW)/eco2_spares.def $(ECO2_FLOW)/eco2_route_scratch.def,\
		$(ECO2_FLOW)/eco2_route.def,\
		python3 eco/splice_routes.py --placed $(ECO2_FLOW)/eco2_spares.def --scratch $(ECO2_FLOW)/eco2_route_scratch.def \
			--names $(ECO2_FLOW)/reports/eco2_spares.txt --out $(ECO2_FLOW)/eco2_route.def > $(ECO2_FLOW)/logs/splice.log 2>&1,)
	@cat $(ECO2_FLOW)/logs/splice.log

# The spliced layout read back, checked and timed; release 1.3's filled layout. Its synthesized
# netlist is release 1.2's, since the RTL does not change.
eco2-final: eco2-route
	$(call eco2_layout,fill,eco/eco2_final.tcl,$(ECO2_FLOW)/eco2_route.def $(ECO2_FLOW)/reports/islands.tcl,$(ECO2_FLOW)/fill.odb)
	@mkdir -p $(ECO2_FLOW)/synth
	@rsync -a --checksum $(ECO1_FLOW)/synth/ $(ECO2_FLOW)/synth/
	@grep "^eco2:" $(ECO2_FLOW)/logs/fill.log

eco2: eco2-final

# Hand-off of release 1.3: the release's GDS and views made from the ECO's layout. Make must never
# remake route, handoff or synth in the ECO's folder, so every call names them with -o.
ECO2_HANDOFF = $(ECO2_BUILD)/handoff
ECO2_ON_LAYOUT = FLOW_BUILD=$(ECO2_FLOW) HANDOFF=$(ECO2_HANDOFF) -o route
ECO2_LAYOUT_FILES = fill.def fill.odb fill.v fill.spef synth/$(DESIGN).v reports/scan_chains.txt reports/islands.json

.PHONY: eco2-layout eco2-handoff eco2-image

eco2-layout: eco2
	@for file in $(ECO2_LAYOUT_FILES); do [ -f $(ECO2_FLOW)/$$file ] || \
		{ echo "FAIL no $(ECO2_FLOW)/$$file: run the ECO stage first"; exit 1; }; done

eco2-handoff: eco2-layout
	$(MAKE) $(ECO2_ON_LAYOUT) handoff

# Picture of the layout with the islands marked
eco2-image: eco2-handoff
	$(PYTHON_EXE) eco/island_image.py $(ECO2_FLOW)/$(DESIGN).gds $(ECO2_FLOW)/reports/islands.json $(ECO2_FLOW)/$(DESIGN)_islands.png
