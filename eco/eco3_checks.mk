# ECO 3 (release 1.4): checks of the patch before the layout run, and the release's own checks
# on its layout. The top Makefile includes this file after eco/eco3.mk, eco/id_bench.mk,
# checks/masks.mk and checks/spares.mk.

ECO3_TREE = $(ECO3_BUILD)/tree
ECO3_IN_TREE = -C $(ECO3_TREE) -o route -o handoff -o synth
ECO3_CHECKS = $(ECO3_BUILD)/checks
ECO3_BAD = $(ECO3_CHECKS)/bad

.PHONY: eco3-access eco3-access-bad eco3-patch-bad eco3-tree eco3-islands eco3-islands-bad eco3-wiring eco3-wiring-bad \
	eco3-model eco3-own-checks eco3-em

# Pin access of the chosen spares on release 1.3's layout: held Metal1, Via1 and Metal2 over a
# used pin fail, the nets that the change routes again are free
eco3-access: eco3-patch
	@mkdir -p $(ECO3_CHECKS)
	@$(call SPARE_CHECK,$(ECO3_PATCH)/islands.json,$(ECO3_START_DEF) --planned,$(ECO3_CHECKS)/access.log); status=$$?; \
	tail -n 2 $(ECO3_CHECKS)/access.log; exit $$status

# A held net's Metal2 over the first used spare must fail the access check
eco3-access-bad: eco3-patch
	@mkdir -p $(ECO3_BAD)
	@python3 tests/cases/spares/spoil.py cover-pin --islands $(ECO3_PATCH)/islands.json --final $(ECO3_START_DEF) \
		--out $(ECO3_BAD)/cover-pin.def --record $(ECO3_BAD)/cover-pin.record
	@if $(call SPARE_CHECK,$(ECO3_PATCH)/islands.json,$(ECO3_BAD)/cover-pin.def --planned,$(ECO3_BAD)/cover-pin.log); then \
		echo "the access check passed a covered pin"; exit 1; fi
	@set -- $$(cat $(ECO3_BAD)/cover-pin.record); \
	grep -q "^    $$1/[A-Z0-9_]* has no point clear of $$2 on Metal2$$" $(ECO3_BAD)/cover-pin.log || \
		{ echo "the access check failed for another reason:"; tail -n 20 $(ECO3_BAD)/cover-pin.log; exit 1; }
	@grep '^FAIL\|^    ' $(ECO3_BAD)/cover-pin.log
	@echo "a covered pin of a used spare fails the access check, as it should"

# A tap moved to a net that already has 8 loads must stop the derivation
eco3-patch-bad: eco3-patch
	@rm -rf $(ECO3_BAD)/patch && mkdir -p $(ECO3_BAD)/patch
	@cp $(ECO3_PATCH)/mapped.v $(ECO3_BAD)/patch/
	@python3 tests/cases/eco3/full_tap.py --signals $(ECO3_PATCH)/signals.json --netlist $(ECO3_START_NETLIST) \
		--out $(ECO3_BAD)/patch/signals.json --record $(ECO3_BAD)/full-tap.record
	@if python3 eco/id_patch.py place --mapped $(ECO3_BAD)/patch/mapped.v --netlist $(ECO3_START_NETLIST) \
		--def $(ECO3_START_DEF) --islands $(ECO3_ISLANDS) --tech-lef $(ECO3_TECH_LEF) --cell-lef $(ECO3_CELL_LEF) \
		--out $(ECO3_BAD)/patch > $(ECO3_BAD)/full-tap.log 2>&1; then \
		echo "the derivation took a tap over the fanout limit"; exit 1; fi
	@grep -q "^place: FAIL $$(cat $(ECO3_BAD)/full-tap.record) has 9 loads after the patch (8 before), over the limit of 8$$" \
		$(ECO3_BAD)/full-tap.log || { echo "the derivation failed for another reason:"; tail -n 20 $(ECO3_BAD)/full-tap.log; exit 1; }
	@grep '^place: FAIL' $(ECO3_BAD)/full-tap.log
	@echo "a tap over 8 loads stops the derivation, as it should"

# The tree of the ID patch's design, as for ECO 1, with release 1.4's build folders
eco3-tree:
	$(MAKE) --no-print-directory eco1-tree ECO1_BUILD=$(ECO3_BUILD) ECO1_SRC=$(ECO3_SRC)

# The island list with the used spares, against release 1.4's layout
eco3-islands:
	@$(call SPARE_FILES,$(ECO3_FLOW)/reports/islands.json $(ECO3_FLOW)/fill.def)
	@mkdir -p $(ECO3_CHECKS)
	@$(call SPARE_CHECK,$(ECO3_FLOW)/reports/islands.json,$(ECO3_FLOW)/fill.def $(SPARE_PENDING),$(ECO3_CHECKS)/spare_islands.log); \
	status=$$?; cat $(ECO3_CHECKS)/spare_islands.log; exit $$status

# A used spare's pin listed on another net must fail the island check
eco3-islands-bad:
	@$(call SPARE_FILES,$(ECO3_FLOW)/reports/islands.json $(ECO3_FLOW)/fill.def)
	@mkdir -p $(ECO3_BAD)
	@python3 -c 'import json, sys; islands = json.load(open(sys.argv[1])); \
		cell = next(cell for island in islands["islands"] for cell in island["cells"] if "used" in cell); \
		pin = sorted(cell["used"])[0]; cell["used"][pin] = "eco3_not_a_net"; \
		json.dump(islands, open(sys.argv[2], "w")); print(cell["name"] + "/" + pin)' \
		$(ECO3_FLOW)/reports/islands.json $(ECO3_BAD)/wrong-net.json > $(ECO3_BAD)/wrong-net.record
	@if $(call SPARE_CHECK,$(ECO3_BAD)/wrong-net.json,$(ECO3_FLOW)/fill.def $(SPARE_PENDING),$(ECO3_BAD)/wrong-net.log); then \
		echo "the island check passed a used pin on the wrong net"; exit 1; fi
	@grep -q "^    $$(cat $(ECO3_BAD)/wrong-net.record) is on [^ ]*, the list gives eco3_not_a_net$$" $(ECO3_BAD)/wrong-net.log || \
		{ echo "the island check failed for another reason:"; grep '^FAIL\|^    ' $(ECO3_BAD)/wrong-net.log | head -20; exit 1; }
	@grep -A1 '^FAIL pins of the' $(ECO3_BAD)/wrong-net.log
	@echo "a used pin listed on the wrong net fails the island check, as it should"

# Every net that ECO 3 does not name keeps release 1.3's wiring; the clk and hclk trees are counted
ECO3_WIRING = ECO_START_DEF=$(ECO3_START_DEF) ECO_DEF=$(ECO3_FLOW)/fill.def ECO_NETS=$(ECO3_FLOW)/reports/eco_nets.txt \
	ECO_CHECKS_BUILD=$(ECO3_CHECKS)

eco3-wiring:
	@mkdir -p $(ECO3_CHECKS)
	@for port in clk hclk; do \
		python3 checks/eco_wiring.py --start $(ECO3_START_DEF) --eco $(ECO3_FLOW)/fill.def \
			--named $(ECO3_FLOW)/reports/eco_nets.txt --clock-port $$port \
			--summary $(ECO3_CHECKS)/wiring_$$port.txt > $(ECO3_CHECKS)/wiring_$$port.log 2>&1; \
		status=$$?; tail -n 4 $(ECO3_CHECKS)/wiring_$$port.log; [ $$status -eq 0 ] || exit 1; \
	done

eco3-wiring-bad:
	$(MAKE) --no-print-directory eco-wiring-bad $(ECO3_WIRING)

# The patched model's own tests
eco3-model: eco3-src
	python3 $(ECO3_SRC)/model/test_model.py > $(ECO3_CHECKS)/model.log 2>&1; status=$$?; tail -n 1 $(ECO3_CHECKS)/model.log; exit $$status

# Own checks
# $(call eco3_step,name,command)
eco3_step = echo "eco3: $(1)"; { $(2); } || failed="$$failed $(1)";

# Those of release 1.3, run on release 1.4's layout in its tree, with the new ones of the change
# first. The proofs run in the project itself, on the ID patch's file list.
eco3-own-checks: eco3-handoff eco3-tree
	@mkdir -p $(ECO3_CHECKS)
	@failed=""; \
	$(call eco3_step,access,$(MAKE) eco3-access) \
	$(call eco3_step,spare-islands,$(MAKE) eco3-islands) \
	$(call eco3_step,eco3-wiring,$(MAKE) eco3-wiring) \
	$(call eco3_step,mask-compare,$(MAKE) mask-compare) \
	$(call eco3_step,gate-registers,$(MAKE) eco3-gate-registers) \
	$(call eco3_step,model,$(MAKE) eco3-model) \
	$(call eco3_step,scan-flush,$(MAKE) $(ECO3_IN_TREE) scan-flush SCAN_FLUSH_NETLIST=build/handoff/$(DESIGN).v \
		SPARE_LIST=$(CURDIR)/$(ECO3_FLOW)/reports/islands.json) \
	$(call eco3_step,clock-tree,$(MAKE) $(ECO3_IN_TREE) clock-tree CLOCK_TREE_DEF=build/flow/fill.def \
		CLOCK_TREE_SPEF=build/handoff/$(DESIGN).spef) \
	$(call eco3_step,top-metal,$(MAKE) $(ECO3_IN_TREE) top-metal) \
	$(call eco3_step,check-routed,$(MAKE) $(ECO3_IN_TREE) check-routed SPARE_LIST=$(CURDIR)/$(ECO3_FLOW)/reports/islands.json) \
	$(call eco3_step,sky130-equiv,$(MAKE) $(ECO3_IN_TREE) sky130-equiv) \
	$(call eco3_step,macro-map,$(MAKE) $(ECO3_IN_TREE) macro-map) \
	$(call eco3_step,frame-compare,$(MAKE) $(ECO3_IN_TREE) frame-compare IHP_NETLIST=build/handoff/$(DESIGN).v) \
	$(call eco3_step,xcheck,$(MAKE) $(ECO3_IN_TREE) xcheck) \
	$(call eco3_step,tb-ring,$(MAKE) $(ECO3_IN_TREE) tb-ring) \
	$(call eco3_step,equiv,rm -f $(ECO3_FLOW)/func/$(DESIGN).v && \
		$(MAKE) $(ECO3_ON_LAYOUT) equiv RTL_LIST=$(ECO3_SRC)/files_ihp.f -o handoff -o synth) \
	$(call eco3_step,handoff-lef,$(MAKE) $(ECO3_IN_TREE) handoff-lef) \
	$(call eco3_step,handoff-sdc,$(MAKE) $(ECO3_IN_TREE) handoff-sdc) \
	$(call eco3_step,handoff-liberty,$(MAKE) $(ECO3_IN_TREE) handoff-liberty HANDOFF_CHECK_OUTPUTS="$(HANDOFF_CHECK_OUTPUTS) hreadyout hresp") \
	$(call eco3_step,em,$(MAKE) $(ECO3_IN_TREE) em-results && $(MAKE) eco3-em) \
	[ -z "$$failed" ] || { echo "eco3-own-checks failed:$$failed"; exit 1; }; \
	echo "eco3-own-checks: every check passed"

eco3-em: EM_BUILD = $(ECO3_BUILD)/em
eco3-em:
	$(EM_CHECK) --report $(EM_BUILD)/em_report.txt --tables $(EM_BUILD)/power_em.rst
	@diff $(EM_TABLES) $(EM_BUILD)/power_em.rst || true
	@echo "em: $(EM_BUILD)/em_report.txt"
