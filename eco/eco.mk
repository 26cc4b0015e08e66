# Functional ECO 1 (release 1.2): the AHB error response, as a change to release 1.1's filled
# database. rtl/ and tb/ stay as released; the patches here are applied to a copy.

ECO1_BUILD = build/eco1
ECO1_SRC = $(ECO1_BUILD)/src
ECO1_FLOW = $(ECO1_BUILD)/flow
ECO1_PATCHES = eco/rtl.patch eco/tb.patch
# The start: release 1.1's filled database, the one its sign-off reads
ECO1_START = $(FLOW_BUILD)/fill.odb
ECO1_START_DEF = $(FLOW_BUILD)/fill.def
ECO1_CELL_LIB = $(call kit_files,[dict get $$cell_libs slow])

.PHONY: eco1-src eco1-synth eco1-diff eco1-netlist eco1-place eco1-route eco1-final eco1

# $(call eco1_stage,name,inputs,output,command,versions): as flow.mk's stage, in the ECO's folder
define eco1_stage
	@mkdir -p $(ECO1_FLOW)/logs $(ECO1_FLOW)/stamps
	@sum=$$( { cat $(2) | sha256sum; echo '$(5)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(3) ] && [ "$$(cat $(ECO1_FLOW)/stamps/$(1) 2>/dev/null)" = "$$sum" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		echo "$(1): running, log in $(ECO1_FLOW)/logs/$(1).log"; \
		rm -f $(ECO1_FLOW)/stamps/$(1); \
		if $(4); then echo "$$sum" > $(ECO1_FLOW)/stamps/$(1); \
		else tail -n 30 $(ECO1_FLOW)/logs/$(1).log; echo "$(1) failed"; exit 1; fi; \
	fi
endef

# $(call eco1_layout,name,script,inputs,output)
eco1_layout = $(call eco1_stage,$(1),$(2) eco/eco1_common.tcl $(FLOW_COMMON) $(FLOW_SDC) $(3),$(4),\
	BUILD_DIR=$(ECO1_FLOW) ECO_START_DB=$(ECO1_START) CLK_PERIOD_NS=$(FLOW_PERIOD) $(call PNR_RUN,$(2),$(ECO1_FLOW)/logs/$(1).log),\
	$(PNR_VERSION) clk $(FLOW_PERIOD))

# The patched copy: RTL, bench, cases and design file, with lists of the copy's sources. It is
# made aside and synchronized by content, so that files which stay the same are not rewritten
# under a run that reads them.
eco1-src:
	@rm -rf $(ECO1_SRC).new && mkdir -p $(ECO1_SRC).new $(ECO1_SRC)
	@cp -r rtl tb tests design.json $(ECO1_SRC).new/
	@for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC).new < $$patch || exit 1; done
	@for list in files_ihp.f files_sky130.f; do sed 's|^rtl/|$(ECO1_SRC)/rtl/|' rtl/$$list > $(ECO1_SRC).new/$$list; done
	@rsync -a --delete --checksum $(ECO1_SRC).new/ $(ECO1_SRC)/ && rm -rf $(ECO1_SRC).new
	@echo "eco1-src: $(ECO1_PATCHES) applied to a copy in $(ECO1_SRC)"

# The patched RTL synthesized with the release's script, at the flow's period
eco1-synth: eco1-src
	$(call eco1_stage,synth,$(SYNTH_SCRIPT) flow/settings.tcl $(FLOW_SDC) $(ECO1_SRC)/files_ihp.f $$(cat $(ECO1_SRC)/files_ihp.f),\
		$(ECO1_FLOW)/synth/$(DESIGN).v,\
		BUILD_DIR=$(ECO1_FLOW) RTL_LIST=$(ECO1_SRC)/files_ihp.f CLK_PERIOD_NS=$(FLOW_PERIOD) $(call SYNTH_RUN,$(ECO1_FLOW)/logs/synth.log),\
		$(SYNTH_VERSION) clk $(FLOW_PERIOD))

# What changed: the equivalence checker compares release 1.1's synthesized netlist with the
# patched one and names the registers whose next state differs and those without a partner.
# Only a found difference passes; a proof of equality or an undecided run stops the ECO.
ECO1_DIFF = $(ECO1_BUILD)/diff
ECO1_DIFF_LIBS = $(SLOW_LIBS)

eco1-diff: eco1-synth synth
	$(call eco1_stage,diff,eco/cones.py $(FLOW_BUILD)/synth/$(DESIGN).v $(ECO1_FLOW)/synth/$(DESIGN).v $(EQUIV_LAYOUT_TEMPLATE),\
		$(ECO1_FLOW)/cones.tcl,\
		{ rm -f $(ECO1_FLOW)/cones.tcl; \
		  ( $(call EQUIV_LAYOUT,$(FLOW_BUILD)/synth/$(DESIGN).v,$(ECO1_FLOW)/synth/$(DESIGN).v,$(ECO1_DIFF),$(ECO1_DIFF_LIBS)) ) \
			> $(ECO1_FLOW)/logs/diff.log 2>&1; \
		  $(call EQUIV_DIFFERS,$(ECO1_DIFF)) && \
		  python3 eco/cones.py --netlist $(ECO1_FLOW)/synth/$(DESIGN).v --liberty $(ECO1_CELL_LIB) \
			--diff $(ECO1_DIFF)/run.log --out $(ECO1_FLOW)/cones.tcl >> $(ECO1_FLOW)/logs/diff.log 2>&1; },\
		$(EQUIV_VERSION))
	@grep -h "diagnosis: points\|diagnosis: registers without\|^cones:" $(ECO1_DIFF)/run.log $(ECO1_FLOW)/logs/diff.log | cut -c1-240

eco1-netlist: eco1-diff fill
	$(call eco1_layout,eco1_netlist,eco/eco1_netlist.tcl,$(ECO1_FLOW)/cones.tcl $(ECO1_START),$(ECO1_FLOW)/eco1_netlist.odb)

eco1-place: eco1-netlist
	$(call eco1_layout,eco1_place,eco/eco1_place.tcl,$(ECO1_FLOW)/eco1_netlist.odb,$(ECO1_FLOW)/eco1_place.odb)

# The scratch routing, then the splice of its named nets into the placed layout
eco1-route: eco1-place
	$(call eco1_layout,eco1_route,eco/eco1_route.tcl,$(ECO1_FLOW)/eco1_place.odb,$(ECO1_FLOW)/eco1_route_scratch.def)
	$(call eco1_stage,splice,eco/splice_routes.py $(ECO1_FLOW)/eco1_place.def $(ECO1_FLOW)/eco1_route_scratch.def,\
		$(ECO1_FLOW)/eco1_route.def,\
		python3 eco/splice_routes.py --placed $(ECO1_FLOW)/eco1_place.def --scratch $(ECO1_FLOW)/eco1_route_scratch.def \
			--names $(ECO1_FLOW)/reports/eco1_netlist.txt --out $(ECO1_FLOW)/eco1_route.def > $(ECO1_FLOW)/logs/splice.log 2>&1,)
	@cat $(ECO1_FLOW)/logs/splice.log

# The spliced layout read back, checked and timed; it is the ECO's filled layout
eco1-final: eco1-route
	$(call eco1_layout,fill,eco/eco1_final.tcl,$(ECO1_FLOW)/eco1_route.def,$(ECO1_FLOW)/fill.odb)
	@grep "^eco1:" $(ECO1_FLOW)/logs/fill.log

eco1: eco1-final
