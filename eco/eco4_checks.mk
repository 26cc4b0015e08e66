# ECO 4 (release 2.1): the release's own checks on its layout, and the spoiled inputs that must fail
# them. The top Makefile includes this file after eco/eco4.mk and eco/eco4_bench.mk, whose tree the
# checks of release 2.0 run in.

ECO4_CHECKS = $(ECO4_BUILD)/checks
ECO4_BAD = $(ECO4_CHECKS)/bad
ECO4_LIST = $(ECO4_FLOW)/reports/islands.json
ECO4_DEF = $(ECO4_FLOW)/fill.def
ECO4_NETLIST = $(ECO4_FLOW)/fill.v
ECO4_NAMED = $(ECO4_FLOW)/reports/eco_nets.txt
ECO4_GDS = $(ECO4_FLOW)/$(DESIGN).gds
ECO4_START_GDS = $(ECO4_START_FLOW)/$(DESIGN).gds
ECO4_FILES = for file in $(1); do [ -f $$file ] || { echo "FAIL no $$file: run make eco4 first"; exit 1; }; done

.PHONY: eco4-wiring eco4-wiring-bad eco4-islands eco4-islands-bad eco4-chains eco4-chains-bad eco4-masks eco4-masks-bad \
	eco4-model eco4-em eco4-own-checks eco4-own-checks-bad

# Every spoiled input must fail on its own line. The record names what was spoiled and is split
# into $$1, $$2 ... for the test in $(3), which reads $$log.
# $(call eco4_bad,case,check command,expected)
eco4_bad = log=$(ECO4_BAD)/$(1).log; set -- $$(cat $(ECO4_BAD)/$(1).record); \
	if $(2) > $$log 2>&1; then echo "$(1): the check passed"; failed="$$failed $(1)"; \
	elif $(3); then echo "$(1): $$*"; awk '/^FAIL/ { shown = 1; print; next } !/^    / { shown = 0 } shown' $$log | \
		grep -F -e FAIL -e "$$1" | head -n 6 | sed 's/^/    /'; \
	else echo "$(1): the check failed for another reason:"; tail -n 40 $$log; failed="$$failed $(1)"; fi;

# Wiring
# Every net that ECO 4 does not name keeps release 2.0's wiring, with the clk and hclk trees
# counted. The named list must be the patch's own, so that the final stage cannot widen it.
# $(call ECO4_NAMED_CHECK,named list)
ECO4_NAMED_CHECK = python3 -c 'import json, sys; \
	named = {line.strip() for line in open(sys.argv[1]) if line.strip() and not line.startswith("\#")}; \
	patch = set(json.load(open(sys.argv[2]))["rerouted"]); \
	extra, missing = sorted(named - patch), sorted(patch - named); \
	print("named nets: %d, the patch routes %d; only named: %s; only in the patch: %s" % ( \
		len(named), len(patch), " ".join(extra) or "none", " ".join(missing) or "none")); \
	sys.exit(1 if extra or missing or not named else 0)' $(1) $(ECO4_PATCH)/patch.json

eco4-wiring:
	@$(call ECO4_FILES,$(ECO4_START_DEF) $(ECO4_DEF) $(ECO4_NAMED) $(ECO4_PATCH)/patch.json)
	@mkdir -p $(ECO4_CHECKS)
	@status=0; $(call ECO4_NAMED_CHECK,$(ECO4_NAMED)) || status=1; \
	for port in clk hclk; do \
		python3 checks/eco_wiring.py --start $(ECO4_START_DEF) --eco $(ECO4_DEF) --named $(ECO4_NAMED) --clock-port $$port \
			--summary $(ECO4_CHECKS)/wiring_$$port.txt > $(ECO4_CHECKS)/wiring_$$port.log 2>&1 || status=1; \
		cat $(ECO4_CHECKS)/wiring_$$port.log; \
	done; exit $$status

# A clk segment moved as for ECO 1, and a named list that holds a net the patch does not route
eco4-wiring-bad:
	$(MAKE) --no-print-directory eco-wiring-bad ECO_START_DEF=$(ECO4_START_DEF) ECO_DEF=$(ECO4_DEF) ECO_NETS=$(ECO4_NAMED) \
		ECO_CHECKS_BUILD=$(ECO4_CHECKS)
	@mkdir -p $(ECO4_BAD)
	@net=$$(awk '$$1 == "-" && $$2 ~ /^clknet_leaf_[0-9]+_hclk$$/ { print $$2; exit }' $(ECO4_DEF)); \
	[ -n "$$net" ] || { echo "no hclk leaf net in $(ECO4_DEF)"; exit 1; }; \
	{ cat $(ECO4_NAMED); echo "$$net"; } > $(ECO4_BAD)/named.txt; echo "$$net" > $(ECO4_BAD)/named.record
	@failed=""; \
	$(call eco4_bad,named,$(call ECO4_NAMED_CHECK,$(ECO4_BAD)/named.txt), \
		grep -q "^named nets: [0-9]*$(comma) the patch routes [0-9]*; only named: $$1; only in the patch: none$$" $$log) \
	[ -z "$$failed" ] || { echo "eco4-wiring-bad: not failed as expected:$$failed"; exit 1; }; \
	cat $(ECO4_BAD)/named.log; echo "eco4-wiring-bad: the moved segment and the widened list fail as they should"

# Islands
# Release 2.0's island check on release 2.1's layout: each used pin on the net that the list gives,
# every unused spare as release 2.0 left it. No pending rows apply.
eco4-islands:
	@$(call ECO4_FILES,$(ECO4_LIST) $(ECO4_DEF))
	@mkdir -p $(ECO4_CHECKS)
	@$(call REV2_ISLANDS_CHECK,$(ECO4_LIST),$(ECO4_DEF)) > $(ECO4_CHECKS)/islands.log 2>&1; \
	status=$$?; cat $(ECO4_CHECKS)/islands.log; exit $$status

# A used pin listed on another net, and the first tied input of an unused gate beside used spares
# on a net of its own
eco4-islands-bad:
	@$(call ECO4_FILES,$(ECO4_LIST) $(ECO4_DEF))
	@mkdir -p $(ECO4_BAD)
	@python3 -c 'import json, sys; islands = json.load(open(sys.argv[1])); \
		cell = next(cell for island in islands["islands"] for cell in island["cells"] if "used" in cell); \
		pin = sorted(cell["used"])[0]; net = cell["used"][pin]; cell["used"][pin] = "eco4_not_a_net"; \
		json.dump(islands, open(sys.argv[2], "w")); print(cell["name"] + "/" + pin, net)' \
		$(ECO4_LIST) $(ECO4_BAD)/wrong-net.json > $(ECO4_BAD)/wrong-net.record
	@python3 tests/cases/eco4/spoil.py untie --islands $(ECO4_LIST) --final $(ECO4_DEF) --out $(ECO4_BAD)/untied.def \
		--record $(ECO4_BAD)/untied.record
	@failed=""; \
	$(call eco4_bad,wrong-net,$(call REV2_ISLANDS_CHECK,$(ECO4_BAD)/wrong-net.json,$(ECO4_DEF)), \
		grep -q "^FAIL pins of the [0-9]* used spares on the nets that the list gives: " $$log && \
		grep -qxF "    $$1 is on $$2$(comma) the list gives eco4_not_a_net" $$log) \
	$(call eco4_bad,untied,$(call REV2_ISLANDS_CHECK,$(ECO4_LIST),$(ECO4_BAD)/untied.def), \
		grep -q "^FAIL spare gate inputs tied by a tie of their own island" $$log && \
		grep -qxF "    $$1 is on eco4_spoil_untied$(comma) which no tie of $$3 drives alone" $$log) \
	[ -z "$$failed" ] || { echo "eco4-islands-bad: not failed as expected:$$failed"; exit 1; }; \
	echo "eco4-islands-bad: the used pin on a wrong net and the untied spare fail as they should"

# Scan chains
# Chains 0 to 6 keep release 2.0's order and chain 7 changes only where the patch moves the
# synchronizer's second stage up behind its first
# $(call ECO4_CHAIN_ORDER,start netlist,ECO netlist)
ECO4_CHAIN_ORDER = python3 checks/chain_order.py --start $(1) --eco $(2) --chains $(SCAN_CHAIN_COUNT) \
	--patch $(ECO4_PATCH)/patch.json
ECO4_SPOIL_CHAINS = python3 tests/cases/eco4/spoil.py $(1) --chains $(SCAN_CHAIN_COUNT) --out $(ECO4_BAD)/$(2).v \
	--record $(ECO4_BAD)/$(2).record

eco4-chains:
	@$(call ECO4_FILES,$(ECO4_START_FLOW)/fill.v $(ECO4_NETLIST) $(ECO4_PATCH)/patch.json)
	@mkdir -p $(ECO4_CHECKS)
	@$(call ECO4_CHAIN_ORDER,$(ECO4_START_FLOW)/fill.v,$(ECO4_NETLIST)) > $(ECO4_CHECKS)/chains.log 2>&1; \
	status=$$?; cat $(ECO4_CHECKS)/chains.log; exit $$status

# Two flops of chain 7 away from the synchronizer trade places, and a flop leaves chain 2, both in
# copies of release 2.1's netlist. The patch's own moves on release 2.0's netlist must pass.
eco4-chains-bad:
	@$(call ECO4_FILES,$(ECO4_START_FLOW)/fill.v $(ECO4_NETLIST) $(ECO4_PATCH)/patch.json)
	@mkdir -p $(ECO4_BAD)
	@moved=$$(python3 -c 'import json, sys; move = json.load(open(sys.argv[1]))["chain_7"]; \
		print(move["first_stage"], move["second_stage"])' $(ECO4_PATCH)/patch.json) && \
	$(call ECO4_SPOIL_CHAINS,swap,swap) --netlist $(ECO4_NETLIST) --chain 7 --keep $$moved
	@$(call ECO4_SPOIL_CHAINS,shorten,shorten) --netlist $(ECO4_NETLIST) --chain 2
	@$(call ECO4_SPOIL_CHAINS,moves,patch-moves) --netlist $(ECO4_START_FLOW)/fill.v --patch $(ECO4_PATCH)/patch.json
	@failed=""; \
	$(call eco4_bad,swap,$(call ECO4_CHAIN_ORDER,$(ECO4_START_FLOW)/fill.v,$(ECO4_BAD)/swap.v), \
		grep -q "^FAIL chain 7: 2 positions differ from the start.s order with " $$log && \
		grep -qF "$(comma) first at $$2: $$5 where $$4 was expected" $$log && [ $$(grep -c '^FAIL' $$log) = 1 ]) \
	$(call eco4_bad,shorten,$(call ECO4_CHAIN_ORDER,$(ECO4_START_FLOW)/fill.v,$(ECO4_BAD)/shorten.v), \
		grep -qxF "FAIL chain 2 has $$3 flops in the ECO netlist$(comma) $$2 in the start" $$log) \
	log=$(ECO4_BAD)/patch-moves.log; \
	if $(call ECO4_CHAIN_ORDER,$(ECO4_START_FLOW)/fill.v,$(ECO4_BAD)/patch-moves.v) > $$log 2>&1; then \
		echo "patch-moves: $$(cat $(ECO4_BAD)/patch-moves.record), passes"; \
	else echo "patch-moves: the patch's own moves failed:"; tail -n 20 $$log; failed="$$failed patch-moves"; fi; \
	[ -z "$$failed" ] || { echo "eco4-chains-bad: not as expected:$$failed"; exit 1; }; \
	echo "eco4-chains-bad: the swapped and the shortened chains fail, the patch's moves pass"

# Masks
# Release 2.1 against release 2.0 with the mask comparison, which fails on any layer below Metal1
eco4-masks:
	$(MAKE) --no-print-directory mask-compare MASK_BEFORE=$(ECO4_START_GDS) MASK_AFTER=$(ECO4_GDS) \
		MASK_REPORT=$(ECO4_CHECKS)/masks.txt

# Release 2.0's GDS with an Activ square in the top and a standard cell's GatPoly moved, as for
# release 1.4, against release 2.1
eco4-masks-bad:
	@$(call MASK_FILES,$(ECO4_START_GDS) $(ECO4_GDS))
	@mkdir -p $(ECO4_BAD)
	@$(PYTHON_EXE) tests/cases/masks/spoil.py base --gds $(ECO4_START_GDS) --top $(DESIGN) --out $(ECO4_BAD)/base.gds \
		--record $(ECO4_BAD)/base.record
	@. $(ECO4_BAD)/base.record; log=$(ECO4_BAD)/masks.log; \
	if $(MAKE) --no-print-directory mask-compare MASK_BEFORE=$(ECO4_BAD)/base.gds MASK_AFTER=$(ECO4_GDS) \
		MASK_REPORT=$(ECO4_BAD)/masks.txt > $(ECO4_BAD)/masks.make.log 2>&1; then \
		echo "the mask comparison passed an Activ change"; exit 1; fi; \
	grep -qxF 'FAIL Activ.drawing (1/0) is below Metal1 and differs: 1.000 um2 in 1 shapes, 0 texts' $$log && \
	grep -qxF "    at $$activ" $$log && grep -qxF "FAIL cell $$cell: contents differ on 5/0" $$log && \
	grep -q '^FAIL GatPoly.drawing (5/0) is below Metal1 and differs: ' $$log || \
		{ echo "the mask comparison failed for another reason:"; tail -n 40 $$log; exit 1; }; \
	grep '^FAIL\|^masks:' $$log; echo "eco4-masks-bad: the Activ square and the moved GatPoly fail as they should"

# Model and electromigration
eco4-model: eco4-src
	@mkdir -p $(ECO4_CHECKS)
	python3 $(ECO4_SRC)/model/test_model.py > $(ECO4_CHECKS)/model.log 2>&1; status=$$?; tail -n 1 $(ECO4_CHECKS)/model.log; exit $$status

eco4-em: EM_BUILD = $(ECO4_BUILD)/em
eco4-em:
	$(EM_CHECK) --report $(EM_BUILD)/em_report.txt --tables $(EM_BUILD)/power_em.rst
	@diff $(EM_TABLES) $(EM_BUILD)/power_em.rst || true
	@echo "em: $(EM_BUILD)/em_report.txt"

# Own checks
ECO4_IN_TREE = -C $(ECO4_TREE) -o route -o handoff -o synth

# $(call eco4_step,name,command)
eco4_step = echo "eco4: $(1)"; { $(2); } || failed="$$failed $(1)";

# The new ones of release 2.1 first, then those of release 2.0 that apply to a metal-only change,
# in the tree of its sources. Every spare flop, used or not, stays on a chain, so no island list
# goes to the scan checks.
eco4-own-checks: eco4-handoff eco4-tree
	@mkdir -p $(ECO4_CHECKS)
	@failed=""; \
	$(call eco4_step,islands,$(MAKE) eco4-islands) \
	$(call eco4_step,wiring,$(MAKE) eco4-wiring) \
	$(call eco4_step,chains,$(MAKE) eco4-chains) \
	$(call eco4_step,masks,$(MAKE) eco4-masks) \
	$(call eco4_step,gate-registers,$(MAKE) eco4-gate-registers) \
	$(call eco4_step,model,$(MAKE) eco4-model) \
	$(call eco4_step,scan-flush,$(MAKE) $(ECO4_IN_TREE) scan-flush SCAN_FLUSH_NETLIST=build/handoff/$(DESIGN).v) \
	$(call eco4_step,clock-tree,$(MAKE) $(ECO4_IN_TREE) clock-tree CLOCK_TREE_DEF=build/flow/fill.def \
		CLOCK_TREE_SPEF=build/handoff/$(DESIGN).spef) \
	$(call eco4_step,top-metal,$(MAKE) $(ECO4_IN_TREE) top-metal) \
	$(call eco4_step,check-routed,$(MAKE) $(ECO4_IN_TREE) check-routed) \
	$(call eco4_step,sky130-equiv,$(MAKE) $(ECO4_IN_TREE) sky130-equiv) \
	$(call eco4_step,macro-map,$(MAKE) $(ECO4_IN_TREE) macro-map) \
	$(call eco4_step,frame-compare,$(MAKE) $(ECO4_IN_TREE) frame-compare IHP_NETLIST=build/handoff/$(DESIGN).v) \
	$(call eco4_step,xcheck,$(MAKE) $(ECO4_IN_TREE) xcheck) \
	$(call eco4_step,tb-ring,$(MAKE) $(ECO4_IN_TREE) tb-ring) \
	$(call eco4_step,equiv,rm -f $(ECO4_FLOW)/func/$(DESIGN).v && \
		$(MAKE) $(ECO4_ON_LAYOUT) equiv RTL_LIST=$(ECO4_SRC)/files_ihp.f EQUIV_LAYOUT_TEMPLATE=$(EQUIV_LAYOUT_SPARES_TEMPLATE) \
			-o handoff -o synth) \
	$(call eco4_step,handoff-lef,$(MAKE) $(ECO4_IN_TREE) handoff-lef) \
	$(call eco4_step,handoff-sdc,$(MAKE) $(ECO4_IN_TREE) handoff-sdc) \
	$(call eco4_step,handoff-liberty,$(MAKE) $(ECO4_IN_TREE) handoff-liberty HANDOFF_CHECK_OUTPUTS="$(HANDOFF_CHECK_OUTPUTS) hreadyout hresp") \
	$(call eco4_step,em,$(MAKE) $(ECO4_IN_TREE) em-results && $(MAKE) eco4-em) \
	[ -z "$$failed" ] || { echo "eco4-own-checks failed:$$failed"; exit 1; }; \
	echo "eco4-own-checks: every check passed"

eco4-own-checks-bad:
	@failed=""; \
	$(call eco4_step,wiring-bad,$(MAKE) eco4-wiring-bad) \
	$(call eco4_step,islands-bad,$(MAKE) eco4-islands-bad) \
	$(call eco4_step,chains-bad,$(MAKE) eco4-chains-bad) \
	$(call eco4_step,masks-bad,$(MAKE) eco4-masks-bad) \
	[ -z "$$failed" ] || { echo "eco4-own-checks-bad: not failed as expected:$$failed"; exit 1; }; \
	echo "eco4-own-checks-bad: every spoiled input fails as it should"
