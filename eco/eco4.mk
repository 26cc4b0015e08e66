# Metal-only ECO 4 (release 2.1): the OUTPUT_HELD flag and ID 0x46422001, made from the spare cells
# of release 2.0's islands on its filled database. Release 2.0's patches stay as they are; the flag's
# patches are applied after them to a copy of the sources.

ECO4_BUILD = build/eco4
ECO4_SRC = $(ECO4_BUILD)/src
ECO4_FLOW = $(ECO4_BUILD)/flow
ECO4_PATCHES = $(REV2_PATCHES) eco/held_rtl.patch eco/held_tb.patch eco/held_model.patch

.PHONY: eco4-src

# The patched copy, made aside and synchronized by content as for the earlier releases
# Each call works in a folder of its own, so that two calls at once do not meet.
eco4-src:
	@work=$(ECO4_SRC).new.$$$$ && rm -rf $$work && mkdir -p $$work $(ECO4_SRC) && \
	cp -r rtl tb tests model design.json $$work/ && \
	for patch in $(ECO4_PATCHES); do [ -f $$patch ] || { echo "FAIL no $$patch"; exit 1; }; \
		patch -s -p1 -d $$work < $$patch || { echo "FAIL $$patch does not apply"; exit 1; }; done && \
	for list in files_ihp.f files_sky130.f; do sed 's|^rtl/|$(ECO4_SRC)/rtl/|' rtl/$$list > $$work/$$list; done && \
	rsync -a --delete --checksum $$work/ $(ECO4_SRC)/ && rm -rf $$work
	@echo "eco4-src: $(ECO4_PATCHES) applied to a copy in $(ECO4_SRC)"

# $(call eco4_stage,name,inputs,output,command,versions): as flow.mk's stage, in ECO 4's folder
define eco4_stage
	@mkdir -p $(ECO4_FLOW)/logs $(ECO4_FLOW)/stamps $(ECO4_FLOW)/reports
	@sum=$$( { cat $(2) | sha256sum; echo '$(5)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(3) ] && [ "$$(cat $(ECO4_FLOW)/stamps/$(1) 2>/dev/null)" = "$$sum" ]; then \
		echo "eco4 $(1): inputs unchanged"; \
	else \
		echo "eco4 $(1): running, log in $(ECO4_FLOW)/logs/$(1).log"; \
		rm -f $(ECO4_FLOW)/stamps/$(1); \
		if $(4); then echo "$$sum" > $(ECO4_FLOW)/stamps/$(1); \
		else tail -n 30 $(ECO4_FLOW)/logs/$(1).log; echo "eco4 $(1) failed"; exit 1; fi; \
	fi
endef

.PHONY: eco4-synth eco4-diff eco4-patch eco4-proof eco4-connect eco4-route eco4-final eco4

# The patched RTL synthesized with release 2.0's script and settings. It is the netlist that
# sign-off's equivalence check compares the layout with.
eco4-synth: eco4-src
	$(call eco4_stage,synth,$(SYNTH_SCRIPT) flow/settings.tcl $(FLOW_SDC) $(ECO4_SRC)/files_ihp.f $$(cat $(ECO4_SRC)/files_ihp.f),\
		$(ECO4_FLOW)/synth/$(DESIGN).v,\
		BUILD_DIR=$(ECO4_FLOW) RTL_LIST=$(ECO4_SRC)/files_ihp.f CLK_PERIOD_NS=$(FLOW_PERIOD) $(call SYNTH_RUN,$(ECO4_FLOW)/logs/synth.log),\
		$(SYNTH_VERSION) clk $(FLOW_PERIOD))

# What changed: release 2.0's synthesized netlist against the patched one. Only a found difference
# passes; a proof of equality or an undecided run stops the ECO.
ECO4_DIFF = $(ECO4_BUILD)/diff

eco4-diff: eco4-synth rev2-synth
	$(call eco4_stage,diff,$(REV2_FLOW)/synth/$(DESIGN).v $(ECO4_FLOW)/synth/$(DESIGN).v $(EQUIV_LAYOUT_TEMPLATE),\
		$(ECO4_BUILD)/diff/run.log,\
		{ ( $(call EQUIV_LAYOUT,$(REV2_FLOW)/synth/$(DESIGN).v,$(ECO4_FLOW)/synth/$(DESIGN).v,$(ECO4_DIFF),$(SLOW_LIBS)) ) \
			> $(ECO4_FLOW)/logs/diff.log 2>&1; $(call EQUIV_DIFFERS,$(ECO4_DIFF)); },\
		$(EQUIV_VERSION))
	@$(call EQUIV_CHANGED_POINTS,$(ECO4_DIFF)) > $(ECO4_DIFF)/changed.txt
	@echo "diff: $$(wc -l < $(ECO4_DIFF)/changed.txt) registers changed or new, in $(ECO4_DIFF)/changed.txt"

# $(call ECO4_ANTENNAS,DEF,report,log): the open router's antenna check, which sign-off runs too
ECO4_ANTENNAS = ANTENNA_DEF=$(strip $(1)) ANTENNA_REPORT=$(strip $(2)) openroad -no_splash -threads 4 -exit eco/eco4_antennas.tcl > $(strip $(3)) 2>&1

# The patch, derived before any layout run from release 2.0's filled layout and netlist, which
# are made first
ECO4_START_FLOW = $(REV2_FLOW)
ECO4_START = $(ECO4_START_FLOW)/fill.odb
ECO4_START_DEF = $(ECO4_START_FLOW)/fill.def
ECO4_PATCH = $(ECO4_FLOW)/patch

eco4-patch: eco4-diff rev2
	$(call eco4_stage,patch,eco/held_patch.py eco/id_patch.py $(ECO4_DIFF)/changed.txt $(ECO4_START_FLOW)/fill.v $(ECO4_START_DEF) $(ECO4_START_FLOW)/reports/islands.json,\
		$(ECO4_PATCH)/patch.tcl,\
		python3 eco/held_patch.py --changed $(ECO4_DIFF)/changed.txt --netlist $(ECO4_START_FLOW)/fill.v --def $(ECO4_START_DEF) \
			--islands $(ECO4_START_FLOW)/reports/islands.json --liberty $(ECO3_SLOW_LIB) --tech-lef $(ECO3_TECH_LEF) \
			--cell-lef $(ECO3_CELL_LEF) --out $(ECO4_PATCH) > $(ECO4_FLOW)/logs/patch.log 2>&1,)
	@grep "^derive: [0-9]" $(ECO4_FLOW)/logs/patch.log

# $(call eco4_layout,name,script,inputs,output,settings)
eco4_layout = $(call eco4_stage,$(1),$(2) eco/eco4_common.tcl $(FLOW_COMMON) $(FLOW_SDC) $(ECO4_PATCH)/patch.tcl $(3),$(4),\
	BUILD_DIR=$(ECO4_FLOW) ECO_START_DB=$(ECO4_START) ECO4_PATCH_TCL=$(ECO4_PATCH)/patch.tcl $(5) \
	CLK_PERIOD_NS=$(FLOW_PERIOD) $(call PNR_RUN,$(2),$(ECO4_FLOW)/logs/$(1).log),\
	$(PNR_VERSION) clk $(FLOW_PERIOD) $(5))

eco4-connect: eco4-patch
	$(call eco4_layout,eco4_connect,eco/eco4_connect.tcl,$(ECO4_START),$(ECO4_FLOW)/eco4_connect.odb)

# The new paths at the slow corner in both grades, on wires estimated from the placement, before
# any routing
.PHONY: eco4-estimate

# $(call eco4_estimate,period)
eco4_estimate = $(call eco4_stage,estimate_$(1),eco/eco4_estimate.tcl eco/eco4_common.tcl $(FLOW_COMMON) $(FLOW_SDC) \
	$(ECO4_PATCH)/patch.tcl $(ECO4_FLOW)/eco4_connect.odb,$(ECO4_FLOW)/reports/eco4_estimate_$(1).txt,\
	BUILD_DIR=$(ECO4_FLOW) ECO4_PATCH_TCL=$(ECO4_PATCH)/patch.tcl CLK_PERIOD_NS=$(1) \
	$(call PNR_RUN,eco/eco4_estimate.tcl,$(ECO4_FLOW)/logs/estimate_$(1).log),$(PNR_VERSION))

eco4-estimate: eco4-connect
	$(call eco4_estimate,8.333)
	$(call eco4_estimate,7.5)
	@grep -H "slack" $(ECO4_FLOW)/reports/eco4_estimate_*.txt

# The patched netlist before layout, scan outputs tied low as the RTL has them, proved equal to
# the patched RTL's synthesized netlist from the reset, since four spare flops now hold the new
# registers under other names. An undecided or failed proof stops the ECO.
ECO4_PROOF = $(ECO4_BUILD)/proof

eco4-proof: eco4-connect eco4-synth
	$(call eco4_stage,proof,$(ECO4_FLOW)/eco4_connect.v $(ECO4_FLOW)/synth/$(DESIGN).v $(EQUIV_LAYOUT_SPARES_TEMPLATE),\
		$(ECO4_PROOF)/run.log,\
		{ python3 checks/tie_scan_outputs.py --netlist $(ECO4_FLOW)/eco4_connect.v --out $(ECO4_PATCH)/patched_func.v \
			--chains $(SCAN_CHAIN_COUNT) && \
		  rm -rf $(ECO4_PROOF) && mkdir -p $(ECO4_PROOF)/in && cp $(ECO4_FLOW)/synth/$(DESIGN).v $(ECO4_PROOF)/in/golden.v && \
		  cp $(ECO4_PATCH)/patched_func.v $(ECO4_PROOF)/in/netlist.v && \
		  $(call EQUIV_JOB,$(EQUIV_LAYOUT_SPARES_TEMPLATE),$(ECO4_PROOF),$(SLOW_LIBS)); } \
			> $(ECO4_FLOW)/logs/proof.log 2>&1,\
		$(EQUIV_VERSION))
	@$(call EQUIV_VERDICT,$(ECO4_PROOF))

# A scratch routing of every named net, with release 2.0's keep-out over the islands, and the
# splice of its routes; then a repair pass that routes again, in a new scratch copy, the named
# nets that are left in a violation, with everything else held. Each pass writes the names it
# routed as the layout writes them, with brackets escaped, for the splice.
eco4-route: eco4-connect
	$(call eco4_layout,eco4_route_first,eco/eco4_route.tcl,rev2/settings.tcl $(ECO4_FLOW)/eco4_connect.def,\
		$(ECO4_FLOW)/eco4_route_first_scratch.def,ECO4_ROUTE_PASS=first ECO4_ROUTE_START=$(ECO4_FLOW)/eco4_connect.def)
	$(call eco4_stage,splice_first,eco/splice_routes.py $(ECO4_FLOW)/eco4_connect.def $(ECO4_FLOW)/eco4_route_first_scratch.def \
		$(ECO4_FLOW)/reports/eco4_route_first_nets.txt,$(ECO4_FLOW)/eco4_route_first.def,\
		python3 eco/splice_routes.py --placed $(ECO4_FLOW)/eco4_connect.def --scratch $(ECO4_FLOW)/eco4_route_first_scratch.def \
			--names $(ECO4_FLOW)/reports/eco4_route_first_nets.txt --out $(ECO4_FLOW)/eco4_route_first.def \
			> $(ECO4_FLOW)/logs/splice_first.log 2>&1,)
	@cat $(ECO4_FLOW)/logs/splice_first.log
	$(call eco4_layout,eco4_route_repair,eco/eco4_route.tcl,rev2/settings.tcl $(ECO4_FLOW)/eco4_route_first.def,\
		$(ECO4_FLOW)/eco4_route_repair_scratch.def,ECO4_ROUTE_PASS=repair ECO4_ROUTE_START=$(ECO4_FLOW)/eco4_route_first.def)
	$(call eco4_stage,splice_repair,eco/splice_routes.py $(ECO4_FLOW)/eco4_route_first.def $(ECO4_FLOW)/eco4_route_repair_scratch.def \
		$(ECO4_FLOW)/reports/eco4_route_repair_nets.txt,$(ECO4_FLOW)/eco4_route_repaired.def,\
		python3 eco/splice_routes.py --placed $(ECO4_FLOW)/eco4_route_first.def --scratch $(ECO4_FLOW)/eco4_route_repair_scratch.def \
			--names $(ECO4_FLOW)/reports/eco4_route_repair_nets.txt --out $(ECO4_FLOW)/eco4_route_repaired.def \
			> $(ECO4_FLOW)/logs/splice_repair.log 2>&1,)
	@cat $(ECO4_FLOW)/logs/splice_repair.log
	$(call eco4_stage,antennas_repaired,eco/eco4_antennas.tcl $(ECO4_FLOW)/eco4_route_repaired.def,\
		$(ECO4_FLOW)/reports/eco4_antennas_repaired.rpt,$(call ECO4_ANTENNAS,$(ECO4_FLOW)/eco4_route_repaired.def,\
		$(ECO4_FLOW)/reports/eco4_antennas_repaired.rpt,$(ECO4_FLOW)/logs/antennas_repaired.log),)
	@grep "ANT-0002" $(ECO4_FLOW)/logs/antennas_repaired.log
	$(call eco4_layout,eco4_route_antenna,eco/eco4_route.tcl,rev2/settings.tcl $(ECO4_FLOW)/eco4_route_repaired.def \
		$(ECO4_FLOW)/reports/eco4_antennas_repaired.rpt,$(ECO4_FLOW)/eco4_route_antenna_scratch.def,\
		ECO4_ROUTE_PASS=antenna ECO4_ROUTE_START=$(ECO4_FLOW)/eco4_route_repaired.def \
		ECO4_ANTENNA_REPORT=$(ECO4_FLOW)/reports/eco4_antennas_repaired.rpt)
	$(call eco4_stage,splice_antenna,eco/splice_routes.py $(ECO4_FLOW)/eco4_route_repaired.def $(ECO4_FLOW)/eco4_route_antenna_scratch.def \
		$(ECO4_FLOW)/reports/eco4_route_antenna_nets.txt,$(ECO4_FLOW)/eco4_route.def,\
		python3 eco/splice_routes.py --placed $(ECO4_FLOW)/eco4_route_repaired.def --scratch $(ECO4_FLOW)/eco4_route_antenna_scratch.def \
			--names $(ECO4_FLOW)/reports/eco4_route_antenna_nets.txt --out $(ECO4_FLOW)/eco4_route.def \
			> $(ECO4_FLOW)/logs/splice_antenna.log 2>&1,)
	@cat $(ECO4_FLOW)/logs/splice_antenna.log

# The spliced layout read back, checked and timed: release 2.1's filled layout. Its antenna check
# in the open router must find nothing.
eco4-final: eco4-route
	$(call eco4_layout,fill,eco/eco4_final.tcl,$(ECO4_FLOW)/eco4_route.def,$(ECO4_FLOW)/fill.odb)
	$(call eco4_stage,antennas,eco/eco4_antennas.tcl $(ECO4_FLOW)/fill.def,$(ECO4_FLOW)/reports/eco4_antennas.rpt,\
		$(call ECO4_ANTENNAS,$(ECO4_FLOW)/fill.def,$(ECO4_FLOW)/reports/eco4_antennas.rpt,$(ECO4_FLOW)/logs/antennas.log),)
	@grep -q "Found 0 net violations" $(ECO4_FLOW)/logs/antennas.log || \
		{ grep "ANT-000\|^Net:" $(ECO4_FLOW)/logs/antennas.log $(ECO4_FLOW)/reports/eco4_antennas.rpt; \
		echo "FAIL antenna violations in release 2.1's layout"; exit 1; }
	@sed -n 's/^[A-Z][A-Za-z]* \([^ ]*\) [A-Z][A-Za-z0-9]* (.*/\1/p' $(ECO4_FLOW)/logs/fill.log | tr -d '\\' | sort -u \
		> $(ECO4_FLOW)/reports/eco4_wiring_fault_nets.txt
	@if grep -qxF -f $(ECO4_PATCH)/rerouted.txt $(ECO4_FLOW)/reports/eco4_wiring_fault_nets.txt; then \
		echo "FAIL wiring faults on nets that the patch routes:"; grep -xF -f $(ECO4_PATCH)/rerouted.txt \
		$(ECO4_FLOW)/reports/eco4_wiring_fault_nets.txt; exit 1; fi
	@cp $(ECO4_PATCH)/islands.json $(ECO4_FLOW)/reports/islands.json
	@grep "^eco4:" $(ECO4_FLOW)/logs/fill.log

eco4: eco4-final

# Hand-off of release 2.1: the GDS and views made from the ECO's layout. Make must never remake
# route, handoff or synth in the ECO's folder, so every call names them with -o.
ECO4_HANDOFF = $(ECO4_BUILD)/handoff
ECO4_ON_LAYOUT = FLOW_BUILD=$(ECO4_FLOW) HANDOFF=$(ECO4_HANDOFF) -o route
ECO4_LAYOUT_FILES = fill.def fill.odb fill.v fill.spef synth/$(DESIGN).v reports/scan_chains.txt reports/islands.json

.PHONY: eco4-layout eco4-handoff eco4-image

eco4-layout: eco4
	@for file in $(ECO4_LAYOUT_FILES); do [ -f $(ECO4_FLOW)/$$file ] || \
		{ echo "FAIL no $(ECO4_FLOW)/$$file: run the ECO stage first"; exit 1; }; done

eco4-handoff: eco4-layout
	$(MAKE) $(ECO4_ON_LAYOUT) handoff

# Picture of the layout with the islands marked, and the spares used in blue
eco4-image: eco4-handoff
	$(PYTHON_EXE) eco/island_image.py $(ECO4_FLOW)/$(DESIGN).gds $(ECO4_FLOW)/reports/islands.json $(ECO4_FLOW)/$(DESIGN)_islands.png

# Trial before the layout run: the chosen spare flops joined and chain 7 stitched again on a copy of
# release 2.0's database, not yet routed, and sign-off's crossing check with setup and hold in every
# mode at both rates. The new links carry no wire there, which only makes their hold harder.
ECO4_TRIAL = $(ECO4_BUILD)/trial
ECO4_TRIAL_JOBS ?= 3

.PHONY: eco4-trial

eco4-trial: eco4-connect
	@rm -rf $(ECO4_TRIAL) && mkdir -p $(ECO4_TRIAL)/synth
	@cp $(ECO4_FLOW)/eco4_connect.def $(ECO4_TRIAL)/fill.def
	@cp $(ECO4_FLOW)/synth/$(DESIGN).v $(ECO4_TRIAL)/synth/
	@status=0; for grade in eco4 eco4_133; do \
		signoff run signoff/$(DESIGN)_$$grade.toml -D flow_build=$(ECO4_TRIAL) --only crossings,slack \
			-j $(ECO4_TRIAL_JOBS) --out $(ECO4_TRIAL)/$$grade > $(ECO4_TRIAL)/$$grade.log 2>&1 || status=1; \
		tail -n 1 $(ECO4_TRIAL)/$$grade.log; done; exit $$status
