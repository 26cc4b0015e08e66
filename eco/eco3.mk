# Metal-only ECO 3 (release 1.4): the read-only ID register at 0x008, made from the spare cells of
# release 1.3's islands on its filled database. Release 1.2's patches stay as they are; the ID
# patches are applied after them to a copy of the sources.

ECO3_BUILD = build/eco3
ECO3_SRC = $(ECO3_BUILD)/src
ECO3_FLOW = $(ECO3_BUILD)/flow
ECO3_PATCHES = eco/rtl.patch eco/tb.patch eco/id_rtl.patch eco/id_tb.patch eco/id_model.patch

.PHONY: eco3-src

# The patched copy: RTL, bench, cases, model and design file, with lists of the copy's sources,
# made aside and synchronized by content as for ECO 1
eco3-src:
	@rm -rf $(ECO3_SRC).new && mkdir -p $(ECO3_SRC).new $(ECO3_SRC)
	@cp -r rtl tb tests model design.json $(ECO3_SRC).new/
	@for patch in $(ECO3_PATCHES); do [ -f $$patch ] || { echo "FAIL no $$patch"; exit 1; }; \
		patch -s -p1 -d $(ECO3_SRC).new < $$patch || { echo "FAIL $$patch does not apply"; exit 1; }; done
	@for list in files_ihp.f files_sky130.f; do sed 's|^rtl/|$(ECO3_SRC)/rtl/|' rtl/$$list > $(ECO3_SRC).new/$$list; done
	@rsync -a --delete --checksum $(ECO3_SRC).new/ $(ECO3_SRC)/ && rm -rf $(ECO3_SRC).new
	@echo "eco3-src: $(ECO3_PATCHES) applied to a copy in $(ECO3_SRC)"

# $(call eco3_stage,name,inputs,output,command,versions): as flow.mk's stage, in ECO 3's folder
define eco3_stage
	@mkdir -p $(ECO3_FLOW)/logs $(ECO3_FLOW)/stamps $(ECO3_FLOW)/reports
	@sum=$$( { cat $(2) | sha256sum; echo '$(5)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(3) ] && [ "$$(cat $(ECO3_FLOW)/stamps/$(1) 2>/dev/null)" = "$$sum" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		echo "$(1): running, log in $(ECO3_FLOW)/logs/$(1).log"; \
		rm -f $(ECO3_FLOW)/stamps/$(1); \
		if $(4); then echo "$$sum" > $(ECO3_FLOW)/stamps/$(1); \
		else tail -n 30 $(ECO3_FLOW)/logs/$(1).log; echo "$(1) failed"; exit 1; fi; \
	fi
endef

.PHONY: eco3-synth eco3-diff

# The patched RTL synthesized with the release's script, at the flow's period. It is the netlist
# that sign-off's equivalence check compares the layout with.
eco3-synth: eco3-src
	$(call eco3_stage,synth,$(SYNTH_SCRIPT) flow/settings.tcl $(FLOW_SDC) $(ECO3_SRC)/files_ihp.f $$(cat $(ECO3_SRC)/files_ihp.f),\
		$(ECO3_FLOW)/synth/$(DESIGN).v,\
		BUILD_DIR=$(ECO3_FLOW) RTL_LIST=$(ECO3_SRC)/files_ihp.f CLK_PERIOD_NS=$(FLOW_PERIOD) $(call SYNTH_RUN,$(ECO3_FLOW)/logs/synth.log),\
		$(SYNTH_VERSION) clk $(FLOW_PERIOD))

# What changed: release 1.2's synthesized netlist against the patched one. Only a found difference
# passes; a proof of equality or an undecided run stops the ECO.
ECO3_DIFF = $(ECO3_BUILD)/diff

eco3-diff: eco3-synth eco1-synth
	$(call eco3_stage,diff,$(ECO1_FLOW)/synth/$(DESIGN).v $(ECO3_FLOW)/synth/$(DESIGN).v $(EQUIV_LAYOUT_TEMPLATE),\
		$(ECO3_BUILD)/diff/run.log,\
		{ ( $(call EQUIV_LAYOUT,$(ECO1_FLOW)/synth/$(DESIGN).v,$(ECO3_FLOW)/synth/$(DESIGN).v,$(ECO3_DIFF),$(SLOW_LIBS)) ) \
			> $(ECO3_FLOW)/logs/diff.log 2>&1; $(call EQUIV_DIFFERS,$(ECO3_DIFF)); },\
		$(EQUIV_VERSION))
	@$(call EQUIV_CHANGED,$(ECO3_DIFF)) > $(ECO3_DIFF)/changed.txt
	@echo "diff: $$(wc -l < $(ECO3_DIFF)/changed.txt) registers whose next state changed, in $(ECO3_DIFF)/changed.txt"

# The patch, derived before any layout run: the select and the nets that it taps, the module
# mapped onto the islands' kinds, and the spares, loads, tie nets and targets
ECO3_START_FLOW = $(ECO2_FLOW)
ECO3_START_DEF = $(ECO3_START_FLOW)/fill.def
ECO3_START_NETLIST = $(ECO3_START_FLOW)/fill.v
ECO3_ISLANDS = $(ECO3_START_FLOW)/reports/islands.json
ECO3_PATCH = $(ECO3_FLOW)/patch
ECO3_SLOW_LIB = $(call kit_files,[dict get $$cell_libs slow])
ECO3_TECH_LEF = $(call kit_files,$$tech_lef)
ECO3_CELL_LEF = $(call kit_files,$$cell_lef)
# The read-only ID: part number 0x4642, base-layer revision 0x13, metal revision 0x01
ECO3_ID = 0x46421301
# The combinational kinds of the islands
ECO3_KINDS = sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 \
	sg13g2_xnor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_inv_2 sg13g2_buf_2 sg13g2_buf_4

.PHONY: eco3-patch

eco3-patch: eco3-diff eco2-final
	$(call eco3_stage,select,eco/id_patch.py $(ECO3_DIFF)/changed.txt $(ECO3_START_NETLIST) $(ECO3_FLOW)/synth/$(DESIGN).v $(ECO3_ISLANDS),\
		$(ECO3_PATCH)/id_patch.v,\
		python3 eco/id_patch.py select --changed $(ECO3_DIFF)/changed.txt --netlist $(ECO3_START_NETLIST) \
			--new-netlist $(ECO3_FLOW)/synth/$(DESIGN).v --liberty $(ECO3_SLOW_LIB) --def $(ECO3_START_DEF) \
			--islands $(ECO3_ISLANDS) --id $(ECO3_ID) --out $(ECO3_PATCH) > $(ECO3_FLOW)/logs/select.log 2>&1,)
	@grep "^select:" $(ECO3_FLOW)/logs/select.log
	$(call eco3_stage,map,$(ECO3_PATCH)/id_patch.v,$(ECO3_PATCH)/mapped.v,\
		$(call PATCH_SYNTH_RUN,$(ECO3_PATCH)/id_patch.v,id_patch,$(ECO3_SLOW_LIB),$(ECO3_KINDS),$(ECO3_PATCH)/mapped.v,$(ECO3_FLOW)/logs/map.log),\
		$(SYNTH_VERSION) $(ECO3_KINDS))
	$(call eco3_stage,place,eco/id_patch.py $(ECO3_PATCH)/mapped.v $(ECO3_PATCH)/signals.json $(ECO3_START_DEF) $(ECO3_ISLANDS),\
		$(ECO3_PATCH)/patch.tcl,\
		python3 eco/id_patch.py place --mapped $(ECO3_PATCH)/mapped.v --netlist $(ECO3_START_NETLIST) --def $(ECO3_START_DEF) \
			--islands $(ECO3_ISLANDS) --tech-lef $(ECO3_TECH_LEF) --cell-lef $(ECO3_CELL_LEF) --out $(ECO3_PATCH) \
			> $(ECO3_FLOW)/logs/place.log 2>&1,)
	@grep "^place:" $(ECO3_FLOW)/logs/place.log

# The patched netlist before layout, scan outputs tied low as the RTL has them, proved equal to
# the patched RTL's synthesized netlist. An undecided or failed proof stops the ECO.
ECO3_PROOF = $(ECO3_BUILD)/proof

eco3-proof: eco3-patch
	$(call eco3_stage,proof,$(ECO3_PATCH)/patched.v $(ECO3_FLOW)/synth/$(DESIGN).v $(EQUIV_LAYOUT_TEMPLATE),\
		$(ECO3_PROOF)/run.log,\
		{ python3 checks/tie_scan_outputs.py --netlist $(ECO3_PATCH)/patched.v --out $(ECO3_PATCH)/patched_func.v \
			--chains $(SCAN_CHAIN_COUNT) && \
		  $(call EQUIV_LAYOUT,$(ECO3_FLOW)/synth/$(DESIGN).v,$(ECO3_PATCH)/patched_func.v,$(ECO3_PROOF),$(SLOW_LIBS)); } \
			> $(ECO3_FLOW)/logs/proof.log 2>&1,\
		$(EQUIV_VERSION))
	@$(call EQUIV_VERDICT,$(ECO3_PROOF))

# Layout: release 1.3's filled database, the spare pins joined, only the named nets routed
ECO3_START = $(ECO3_START_FLOW)/fill.odb

# $(call eco3_layout,name,script,inputs,output,settings)
eco3_layout = $(call eco3_stage,$(1),$(2) eco/eco3_common.tcl $(FLOW_COMMON) $(FLOW_SDC) $(ECO3_PATCH)/patch.tcl $(3),$(4),\
	BUILD_DIR=$(ECO3_FLOW) ECO_START_DB=$(ECO3_START) ECO3_PATCH_TCL=$(ECO3_PATCH)/patch.tcl $(5) \
	CLK_PERIOD_NS=$(FLOW_PERIOD) $(call PNR_RUN,$(2),$(ECO3_FLOW)/logs/$(1).log),\
	$(PNR_VERSION) clk $(FLOW_PERIOD) $(5))

.PHONY: eco3-proof eco3-connect eco3-route eco3-final eco3

eco3-connect: eco3-proof eco3-access
	$(call eco3_layout,eco3_connect,eco/eco3_connect.tcl,$(ECO3_START),$(ECO3_FLOW)/eco3_connect.odb)

# Two passes, each a scratch routing and the splice of its nets: the patch's nets, with the unused
# spares barred, then the tie nets that lose a load or cross a used spare
eco3-route: eco3-connect
	@grep -v '^spare_i[0-9]*_lo_' $(ECO3_PATCH)/rerouted.txt | sed 's/^/net /' > $(ECO3_FLOW)/reports/eco3_patch_nets.txt
	@grep '^spare_i[0-9]*_lo_' $(ECO3_PATCH)/rerouted.txt | sed 's/^/net /' > $(ECO3_FLOW)/reports/eco3_tie_nets.txt
	$(call eco3_layout,eco3_route_patch,eco/eco3_route.tcl,$(ECO3_FLOW)/eco3_connect.def,$(ECO3_FLOW)/eco3_route_patch_scratch.def,\
		ECO3_ROUTE_GROUP=patch ECO3_ROUTE_START=$(ECO3_FLOW)/eco3_connect.def)
	$(call eco3_stage,splice_patch,eco/splice_routes.py $(ECO3_FLOW)/eco3_connect.def $(ECO3_FLOW)/eco3_route_patch_scratch.def,\
		$(ECO3_FLOW)/eco3_route_patch.def,\
		python3 eco/splice_routes.py --placed $(ECO3_FLOW)/eco3_connect.def --scratch $(ECO3_FLOW)/eco3_route_patch_scratch.def \
			--names $(ECO3_FLOW)/reports/eco3_patch_nets.txt --out $(ECO3_FLOW)/eco3_route_patch.def > $(ECO3_FLOW)/logs/splice_patch.log 2>&1,)
	@cat $(ECO3_FLOW)/logs/splice_patch.log
	$(call eco3_layout,eco3_route_ties,eco/eco3_route.tcl,$(ECO3_FLOW)/eco3_route_patch.def,$(ECO3_FLOW)/eco3_route_ties_scratch.def,\
		ECO3_ROUTE_GROUP=ties ECO3_ROUTE_START=$(ECO3_FLOW)/eco3_route_patch.def)
	$(call eco3_stage,splice_ties,eco/splice_routes.py $(ECO3_FLOW)/eco3_route_patch.def $(ECO3_FLOW)/eco3_route_ties_scratch.def,\
		$(ECO3_FLOW)/eco3_route.def,\
		python3 eco/splice_routes.py --placed $(ECO3_FLOW)/eco3_route_patch.def --scratch $(ECO3_FLOW)/eco3_route_ties_scratch.def \
			--names $(ECO3_FLOW)/reports/eco3_tie_nets.txt --out $(ECO3_FLOW)/eco3_route.def > $(ECO3_FLOW)/logs/splice_ties.log 2>&1,)
	@cat $(ECO3_FLOW)/logs/splice_ties.log

# The spliced layout read back, checked and timed; release 1.4's filled layout. Its synthesized
# netlist is the patched RTL's.
eco3-final: eco3-route
	$(call eco3_layout,fill,eco/eco3_final.tcl,$(ECO3_FLOW)/eco3_route.def,$(ECO3_FLOW)/fill.odb)
	@cp $(ECO3_PATCH)/islands.json $(ECO3_FLOW)/reports/islands.json
	@grep "^eco3:" $(ECO3_FLOW)/logs/fill.log

eco3: eco3-final

# Hand-off of release 1.4: the release's GDS and views made from the ECO's layout. Make must never
# remake route, handoff or synth in the ECO's folder, so every call names them with -o.
ECO3_HANDOFF = $(ECO3_BUILD)/handoff
ECO3_ON_LAYOUT = FLOW_BUILD=$(ECO3_FLOW) HANDOFF=$(ECO3_HANDOFF) -o route
ECO3_LAYOUT_FILES = fill.def fill.odb fill.v fill.spef synth/$(DESIGN).v reports/scan_chains.txt reports/islands.json

.PHONY: eco3-layout eco3-handoff

eco3-layout: eco3
	@for file in $(ECO3_LAYOUT_FILES); do [ -f $(ECO3_FLOW)/$$file ] || \
		{ echo "FAIL no $(ECO3_FLOW)/$$file: run the ECO stage first"; exit 1; }; done

eco3-handoff: eco3-layout
	$(MAKE) $(ECO3_ON_LAYOUT) handoff

# Picture of the layout with the islands marked, and the spares used in blue
.PHONY: eco3-image

eco3-image: eco3-handoff
	$(PYTHON_EXE) eco/island_image.py $(ECO3_FLOW)/$(DESIGN).gds $(ECO3_FLOW)/reports/islands.json $(ECO3_FLOW)/$(DESIGN)_islands.png
