# ECO 2 (release 1.3): the release's own checks on its layout, and the wiring check against
# release 1.2. The top Makefile includes this file after eco/eco2.mk and checks/spares.mk.

ECO2_TREE = $(ECO2_BUILD)/tree
ECO2_IN_TREE = -C $(ECO2_TREE) -o route -o handoff -o synth
ECO2_ISLANDS = $(ECO2_FLOW)/reports/islands.json

.PHONY: eco2-tree eco2-own-checks eco2-wiring eco2-em

# The tree of the patched design, as for ECO 1, with release 1.3's build folders
eco2-tree:
	$(MAKE) --no-print-directory eco1-tree ECO1_BUILD=$(ECO2_BUILD) ECO1_SRC=$(ECO1_SRC)

# Every net that ECO 2 does not name keeps release 1.2's wiring; the clk and hclk trees are counted
eco2-wiring:
	@mkdir -p $(ECO2_BUILD)/checks
	@for port in clk hclk; do \
		python3 checks/eco_wiring.py --start $(ECO2_START_DEF) --eco $(ECO2_FLOW)/fill.def \
			--named $(ECO2_FLOW)/reports/eco_nets.txt --clock-port $$port \
			--summary $(ECO2_BUILD)/checks/wiring_$$port.txt > $(ECO2_BUILD)/checks/wiring_$$port.log 2>&1; \
		status=$$?; tail -n 4 $(ECO2_BUILD)/checks/wiring_$$port.log; [ $$status -eq 0 ] || exit 1; \
	done

# Own checks
# As for release 1.2, run on release 1.3's layout in its tree. The scan flush and the floorplan
# check take the island list and leave exactly its spare flops off the chains.
eco2-own-checks: eco2-handoff eco2-tree
	@failed=""; \
	$(call eco1_step,spare-islands,$(MAKE) spare-islands) \
	$(call eco1_step,eco2-wiring,$(MAKE) eco2-wiring) \
	$(call eco1_step,scan-flush,$(MAKE) $(ECO2_IN_TREE) scan-flush SCAN_FLUSH_NETLIST=build/handoff/$(DESIGN).v \
		SPARE_LIST=$(CURDIR)/$(ECO2_ISLANDS)) \
	$(call eco1_step,clock-tree,$(MAKE) $(ECO2_IN_TREE) clock-tree CLOCK_TREE_DEF=build/flow/fill.def \
		CLOCK_TREE_SPEF=build/handoff/$(DESIGN).spef) \
	$(call eco1_step,top-metal,$(MAKE) $(ECO2_IN_TREE) top-metal) \
	$(call eco1_step,check-routed,$(MAKE) $(ECO2_IN_TREE) check-routed SPARE_LIST=$(CURDIR)/$(ECO2_ISLANDS)) \
	$(call eco1_step,sky130-equiv,$(MAKE) $(ECO2_IN_TREE) sky130-equiv) \
	$(call eco1_step,macro-map,$(MAKE) $(ECO2_IN_TREE) macro-map) \
	$(call eco1_step,frame-compare,$(MAKE) $(ECO2_IN_TREE) frame-compare IHP_NETLIST=build/handoff/$(DESIGN).v) \
	$(call eco1_step,xcheck,$(MAKE) $(ECO2_IN_TREE) xcheck) \
	$(call eco1_step,tb-ring,$(MAKE) $(ECO2_IN_TREE) tb-ring) \
	$(call eco1_step,equiv,rm -f $(ECO2_FLOW)/func/$(DESIGN).v && \
		$(MAKE) $(ECO2_ON_LAYOUT) equiv RTL_LIST=$(ECO1_SRC)/files_ihp.f -o handoff -o synth) \
	$(call eco1_step,handoff-lef,$(MAKE) $(ECO2_IN_TREE) handoff-lef) \
	$(call eco1_step,handoff-sdc,$(MAKE) $(ECO2_IN_TREE) handoff-sdc) \
	$(call eco1_step,handoff-liberty,$(MAKE) $(ECO2_IN_TREE) handoff-liberty HANDOFF_CHECK_OUTPUTS="$(HANDOFF_CHECK_OUTPUTS) hreadyout hresp") \
	$(call eco1_step,em,$(MAKE) $(ECO2_IN_TREE) em-results && $(MAKE) eco2-em) \
	[ -z "$$failed" ] || { echo "eco2-own-checks failed:$$failed"; exit 1; }; \
	echo "eco2-own-checks: every check passed"

eco2-em: EM_BUILD = $(ECO2_BUILD)/em
eco2-em:
	$(EM_CHECK) --report $(EM_BUILD)/em_report.txt --tables $(EM_BUILD)/power_em.rst
	@diff $(EM_TABLES) $(EM_BUILD)/power_em.rst || true
	@echo "em: $(EM_BUILD)/em_report.txt"
