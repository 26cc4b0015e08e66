# Metal-only ECO 5 (release 2.2): the synchronizers of the core's levels in STATUS kept out of
# hresetn, and ID 0x46422002, made on release 2.1's filled database. Release 2.1's patches stay as
# they are; this release's patches are applied after them to a copy of the sources.

ECO5_BUILD = build/eco5
ECO5_SRC = $(ECO5_BUILD)/src
ECO5_FLOW = $(ECO5_BUILD)/flow
ECO5_PATCHES = $(ECO4_PATCHES) eco/status_id_rtl.patch eco/status_rtl.patch eco/status_tb.patch eco/status_model.patch

.PHONY: eco5-src

# The patched copy, made aside and synchronized by content as for the earlier releases. Each call
# works in a folder of its own, so that two calls at once do not meet.
eco5-src:
	@work=$(ECO5_SRC).new.$$$$ && rm -rf $$work && mkdir -p $$work $(ECO5_SRC) && \
	cp -r rtl tb tests model design.json $$work/ && \
	for patch in $(ECO5_PATCHES); do [ -f $$patch ] || { echo "FAIL no $$patch"; exit 1; }; \
		patch -s -p1 -d $$work < $$patch || { echo "FAIL $$patch does not apply"; exit 1; }; done && \
	for list in files_ihp.f files_sky130.f; do sed 's|^rtl/|$(ECO5_SRC)/rtl/|' rtl/$$list > $$work/$$list; done && \
	rsync -a --delete --checksum $$work/ $(ECO5_SRC)/ && rm -rf $$work
	@echo "eco5-src: $(ECO5_PATCHES) applied to a copy in $(ECO5_SRC)"

# $(call eco5_stage,name,inputs,output,command,versions): as flow.mk's stage, in ECO 5's folder
define eco5_stage
	@mkdir -p $(ECO5_FLOW)/logs $(ECO5_FLOW)/stamps $(ECO5_FLOW)/reports
	@sum=$$( { cat $(2) | sha256sum; echo '$(5)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(3) ] && [ "$$(cat $(ECO5_FLOW)/stamps/$(1) 2>/dev/null)" = "$$sum" ]; then \
		echo "eco5 $(1): inputs unchanged"; \
	else \
		echo "eco5 $(1): running, log in $(ECO5_FLOW)/logs/$(1).log"; \
		rm -f $(ECO5_FLOW)/stamps/$(1); \
		if $(4); then echo "$$sum" > $(ECO5_FLOW)/stamps/$(1); \
		else tail -n 30 $(ECO5_FLOW)/logs/$(1).log; echo "eco5 $(1) failed"; exit 1; fi; \
	fi
endef

.PHONY: eco5-synth eco5-diff eco5-patch eco5-proof eco5-connect eco5-route eco5-final eco5

# The patched RTL synthesized with release 2.0's script and settings. It is the netlist that
# sign-off's equivalence check compares the layout with.
eco5-synth: eco5-src
	$(call eco5_stage,synth,$(SYNTH_SCRIPT) flow/settings.tcl $(FLOW_SDC) $(ECO5_SRC)/files_ihp.f $$(cat $(ECO5_SRC)/files_ihp.f),\
		$(ECO5_FLOW)/synth/$(DESIGN).v,\
		BUILD_DIR=$(ECO5_FLOW) RTL_LIST=$(ECO5_SRC)/files_ihp.f CLK_PERIOD_NS=$(FLOW_PERIOD) $(call SYNTH_RUN,$(ECO5_FLOW)/logs/synth.log),\
		$(SYNTH_VERSION) clk $(FLOW_PERIOD))

# What changed: release 2.1's synthesized netlist against the patched one. Only a found difference
# passes; a proof of equality or an undecided run stops the ECO. The points are read from the
# job's report, whose list is whole where its log shortens it.
ECO5_DIFF = $(ECO5_BUILD)/diff

eco5-diff: eco5-synth eco4-synth
	$(call eco5_stage,diff,$(ECO4_FLOW)/synth/$(DESIGN).v $(ECO5_FLOW)/synth/$(DESIGN).v $(EQUIV_LAYOUT_TEMPLATE),\
		$(ECO5_BUILD)/diff/run.log,\
		{ ( $(call EQUIV_LAYOUT,$(ECO4_FLOW)/synth/$(DESIGN).v,$(ECO5_FLOW)/synth/$(DESIGN).v,$(ECO5_DIFF),$(SLOW_LIBS)) ) \
			> $(ECO5_FLOW)/logs/diff.log 2>&1; $(call EQUIV_DIFFERS,$(ECO5_DIFF)); },\
		$(EQUIV_VERSION))
	@$(call EQUIV_POINTS,$(ECO5_DIFF)) > $(ECO5_DIFF)/changed.txt
	@echo "diff: $$(wc -l < $(ECO5_DIFF)/changed.txt) points differ, in $(ECO5_DIFF)/changed.txt"

# The patch, derived before any layout run from release 2.1's filled layout and netlist
ECO5_START_FLOW = $(ECO4_FLOW)
ECO5_START = $(ECO5_START_FLOW)/fill.odb
ECO5_START_DEF = $(ECO5_START_FLOW)/fill.def
ECO5_PATCH = $(ECO5_FLOW)/patch

eco5-patch: eco5-diff eco4
	$(call eco5_stage,patch,eco/status_patch.py $(ECO5_DIFF)/changed.txt $(ECO5_START_FLOW)/fill.v $(ECO5_START_DEF) \
		$(ECO5_START_FLOW)/reports/islands.json,$(ECO5_PATCH)/patch.tcl,\
		python3 eco/status_patch.py --changed $(ECO5_DIFF)/changed.txt --netlist $(ECO5_START_FLOW)/fill.v \
			--def $(ECO5_START_DEF) --islands $(ECO5_START_FLOW)/reports/islands.json --out $(ECO5_PATCH) \
			> $(ECO5_FLOW)/logs/patch.log 2>&1,)
	@grep "^derive: " $(ECO5_FLOW)/logs/patch.log

# $(call eco5_layout,name,script,inputs,output,settings): a layout stage on the patch. Release
# 2.1's common procedures and its routing script serve, given this patch.
eco5_layout = $(call eco5_stage,$(1),$(2) eco/eco4_common.tcl $(FLOW_COMMON) $(FLOW_SDC) $(ECO5_PATCH)/patch.tcl $(3),$(4),\
	BUILD_DIR=$(ECO5_FLOW) ECO_START_DB=$(ECO5_START) ECO4_PATCH_TCL=$(ECO5_PATCH)/patch.tcl $(5) \
	CLK_PERIOD_NS=$(FLOW_PERIOD) $(call PNR_RUN,$(2),$(ECO5_FLOW)/logs/$(1).log),\
	$(PNR_VERSION) clk $(FLOW_PERIOD) $(5))

eco5-connect: eco5-patch
	$(call eco5_layout,eco5_connect,eco/eco5_connect.tcl,$(ECO5_START),$(ECO5_FLOW)/eco5_connect.odb)

# The patched netlist before layout, scan outputs tied low as the RTL has them, proved equal to
# the patched RTL's synthesized netlist. An undecided or failed proof stops the ECO.
ECO5_PROOF = $(ECO5_BUILD)/proof

eco5-proof: eco5-connect eco5-synth
	$(call eco5_stage,proof,$(ECO5_FLOW)/eco5_connect.v $(ECO5_FLOW)/synth/$(DESIGN).v $(EQUIV_LAYOUT_SPARES_TEMPLATE),\
		$(ECO5_PROOF)/run.log,\
		{ python3 checks/tie_scan_outputs.py --netlist $(ECO5_FLOW)/eco5_connect.v --out $(ECO5_PATCH)/patched_func.v \
			--chains $(SCAN_CHAIN_COUNT) && \
		  rm -rf $(ECO5_PROOF) && mkdir -p $(ECO5_PROOF)/in && cp $(ECO5_FLOW)/synth/$(DESIGN).v $(ECO5_PROOF)/in/golden.v && \
		  cp $(ECO5_PATCH)/patched_func.v $(ECO5_PROOF)/in/netlist.v && \
		  $(call EQUIV_JOB,$(EQUIV_LAYOUT_SPARES_TEMPLATE),$(ECO5_PROOF),$(SLOW_LIBS)); } \
			> $(ECO5_FLOW)/logs/proof.log 2>&1,\
		$(EQUIV_VERSION))
	@$(call EQUIV_VERDICT,$(ECO5_PROOF))

# Routing as for ECO 4, with its script: a scratch routing of the named nets with release 2.0's
# keep-out over the islands and the splice of its routes, a repair pass for named nets left in a
# violation, and an antenna pass for named nets that the open router's antenna check flags. A pass
# that names no net leaves the layout as it was (its list file must exist, so a pass that did not
# run fails).
# $(call eco5_route_pass,pass,start DEF,output DEF,settings,extra inputs)
define eco5_route_pass
$(call eco5_layout,eco5_route_$(1),eco/eco4_route.tcl,rev2/settings.tcl $(2) $(5),\
	$(ECO5_FLOW)/eco4_route_$(1)_scratch.def,ECO4_ROUTE_PASS=$(1) ECO4_ROUTE_START=$(2) $(4))
$(call eco5_stage,splice_$(1),eco/splice_routes.py $(2) $(ECO5_FLOW)/eco4_route_$(1)_scratch.def \
	$(ECO5_FLOW)/reports/eco4_route_$(1)_nets.txt,$(3),\
	{ if grep -q "^net " $(ECO5_FLOW)/reports/eco4_route_$(1)_nets.txt; then \
		python3 eco/splice_routes.py --placed $(2) --scratch $(ECO5_FLOW)/eco4_route_$(1)_scratch.def \
			--names $(ECO5_FLOW)/reports/eco4_route_$(1)_nets.txt --out $(3); \
	else [ -f $(ECO5_FLOW)/reports/eco4_route_$(1)_nets.txt ] && cp $(2) $(3) && \
		echo "splice: the $(1) pass named no net and the layout stays as it was"; fi; } > $(ECO5_FLOW)/logs/splice_$(1).log 2>&1,)
	@cat $(ECO5_FLOW)/logs/splice_$(1).log
endef

eco5-route: eco5-connect eco5-proof
	$(call eco5_route_pass,first,$(ECO5_FLOW)/eco5_connect.def,$(ECO5_FLOW)/eco5_route_first.def,)
	$(call eco5_route_pass,repair,$(ECO5_FLOW)/eco5_route_first.def,$(ECO5_FLOW)/eco5_route_repaired.def,)
	$(call eco5_stage,antennas_repaired,eco/eco4_antennas.tcl $(ECO5_FLOW)/eco5_route_repaired.def,\
		$(ECO5_FLOW)/reports/eco5_antennas_repaired.rpt,$(call ECO4_ANTENNAS,$(ECO5_FLOW)/eco5_route_repaired.def,\
		$(ECO5_FLOW)/reports/eco5_antennas_repaired.rpt,$(ECO5_FLOW)/logs/antennas_repaired.log),)
	@grep "ANT-0002" $(ECO5_FLOW)/logs/antennas_repaired.log
	$(call eco5_route_pass,antenna,$(ECO5_FLOW)/eco5_route_repaired.def,$(ECO5_FLOW)/eco5_route.def,\
		ECO4_ANTENNA_REPORT=$(ECO5_FLOW)/reports/eco5_antennas_repaired.rpt,$(ECO5_FLOW)/reports/eco5_antennas_repaired.rpt)

# The spliced layout read back, checked and timed: release 2.2's filled layout. Its antenna check
# in the open router must find nothing, and no named net may carry a wiring fault.
eco5-final: eco5-route
	$(call eco5_layout,fill,eco/eco5_final.tcl,$(ECO5_FLOW)/eco5_route.def,$(ECO5_FLOW)/fill.odb)
	$(call eco5_stage,antennas,eco/eco4_antennas.tcl $(ECO5_FLOW)/fill.def,$(ECO5_FLOW)/reports/eco5_antennas.rpt,\
		$(call ECO4_ANTENNAS,$(ECO5_FLOW)/fill.def,$(ECO5_FLOW)/reports/eco5_antennas.rpt,$(ECO5_FLOW)/logs/antennas.log),)
	@grep -q "Found 0 net violations" $(ECO5_FLOW)/logs/antennas.log || \
		{ grep "ANT-000\|^Net:" $(ECO5_FLOW)/logs/antennas.log $(ECO5_FLOW)/reports/eco5_antennas.rpt; \
		echo "FAIL antenna violations in release 2.2's layout"; exit 1; }
	@sed -n 's/^[A-Z][A-Za-z]* \([^ ]*\) [A-Z][A-Za-z0-9]* (.*/\1/p' $(ECO5_FLOW)/logs/fill.log | tr -d '\\' | sort -u \
		> $(ECO5_FLOW)/reports/eco5_wiring_fault_nets.txt
	@if grep -qxF -f $(ECO5_PATCH)/rerouted.txt $(ECO5_FLOW)/reports/eco5_wiring_fault_nets.txt; then \
		echo "FAIL wiring faults on nets that the patch routes:"; grep -xF -f $(ECO5_PATCH)/rerouted.txt \
		$(ECO5_FLOW)/reports/eco5_wiring_fault_nets.txt; exit 1; fi
	@cp $(ECO5_PATCH)/islands.json $(ECO5_FLOW)/reports/islands.json
	@grep "^eco5:" $(ECO5_FLOW)/logs/fill.log

eco5: eco5-final

# Hand-off of release 2.2: the GDS and views made from the ECO's layout. Make must never remake
# route, handoff or synth in the ECO's folder, so every call names them with -o.
ECO5_HANDOFF = $(ECO5_BUILD)/handoff
ECO5_ON_LAYOUT = FLOW_BUILD=$(ECO5_FLOW) HANDOFF=$(ECO5_HANDOFF) -o route
ECO5_LAYOUT_FILES = fill.def fill.odb fill.v fill.spef synth/$(DESIGN).v reports/scan_chains.txt reports/islands.json

.PHONY: eco5-layout eco5-handoff eco5-image

eco5-layout: eco5
	@for file in $(ECO5_LAYOUT_FILES); do [ -f $(ECO5_FLOW)/$$file ] || \
		{ echo "FAIL no $(ECO5_FLOW)/$$file: run the ECO stage first"; exit 1; }; done

eco5-handoff: eco5-layout
	$(MAKE) $(ECO5_ON_LAYOUT) handoff

# Picture of the layout with the islands marked and the spares in use in blue
eco5-image: eco5-handoff
	$(PYTHON_EXE) eco/island_image.py $(ECO5_FLOW)/$(DESIGN).gds $(ECO5_FLOW)/reports/islands.json $(ECO5_FLOW)/$(DESIGN)_islands.png
