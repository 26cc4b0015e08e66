# ECO 5 (release 2.2): the release's own checks on its layout, and the spoiled inputs that must fail
# them. Release 2.1's island, wiring and mask checks serve on release 2.2's files: they are called
# with release 2.2's folder and release 2.1's layout as the start. The top Makefile includes this
# file after eco/eco4_checks.mk, eco/eco5.mk and eco/eco5_bench.mk.

ECO5_CHECKS = $(ECO5_BUILD)/checks
ECO5_BAD = $(ECO5_CHECKS)/bad
ECO5_DEF = $(ECO5_FLOW)/fill.def
ECO5_NETLIST = $(ECO5_FLOW)/fill.v
ECO5_FILES = for file in $(1); do [ -f $$file ] || { echo "FAIL no $$file: run make eco5 first"; exit 1; }; done
# Release 2.1's checks with release 2.2's folder, started from release 2.1's layout
ECO5_AS_ECO4 = --no-print-directory ECO4_BUILD=$(ECO5_BUILD) ECO4_START_FLOW=$(ECO4_FLOW)

.PHONY: eco5-wiring eco5-wiring-bad eco5-islands eco5-islands-bad eco5-chains eco5-chains-bad eco5-masks eco5-masks-bad \
	eco5-reset-tree eco5-model eco5-em eco5-own-checks eco5-own-checks-bad

# Every net that ECO 5 does not name keeps release 2.1's wiring, with the clk and hclk trees
# counted; the named list is the patch's own
eco5-wiring:
	@$(MAKE) $(ECO5_AS_ECO4) eco4-wiring

eco5-wiring-bad:
	@$(MAKE) $(ECO5_AS_ECO4) eco4-wiring-bad

# Each used spare pin on the net that the list gives (the or2 on its new nets), every unused
# spare as release 2.0 left it
eco5-islands:
	@$(MAKE) $(ECO5_AS_ECO4) eco4-islands

eco5-islands-bad:
	@$(MAKE) $(ECO5_AS_ECO4) eco4-islands-bad

# Every chain keeps release 2.1's order: the patch moves no scan pin
# $(call ECO5_CHAIN_ORDER,ECO netlist)
ECO5_CHAIN_ORDER = python3 checks/chain_order.py --start $(ECO4_FLOW)/fill.v --eco $(1) --chains $(SCAN_CHAIN_COUNT) --unchanged

eco5-chains:
	@$(call ECO5_FILES,$(ECO4_FLOW)/fill.v $(ECO5_NETLIST))
	@mkdir -p $(ECO5_CHECKS)
	@$(call ECO5_CHAIN_ORDER,$(ECO5_NETLIST)) > $(ECO5_CHECKS)/chains.log 2>&1; \
	status=$$?; cat $(ECO5_CHECKS)/chains.log; exit $$status

# Two flops of chain 3 trade places, and a flop leaves chain 5, in copies of release 2.2's netlist
eco5-chains-bad:
	@$(call ECO5_FILES,$(ECO4_FLOW)/fill.v $(ECO5_NETLIST))
	@mkdir -p $(ECO5_BAD)
	@python3 tests/cases/eco4/spoil.py swap --netlist $(ECO5_NETLIST) --chains $(SCAN_CHAIN_COUNT) --chain 3 \
		--out $(ECO5_BAD)/swap.v --record $(ECO5_BAD)/swap.record
	@python3 tests/cases/eco4/spoil.py shorten --netlist $(ECO5_NETLIST) --chains $(SCAN_CHAIN_COUNT) --chain 5 \
		--out $(ECO5_BAD)/shorten.v --record $(ECO5_BAD)/shorten.record
	@failed=""; \
	for case in swap shorten; do log=$(ECO5_BAD)/$$case.log; set -- $$(cat $(ECO5_BAD)/$$case.record); \
		if $(call ECO5_CHAIN_ORDER,$(ECO5_BAD)/$$case.v) > $$log 2>&1; then echo "$$case: the check passed"; failed="$$failed $$case"; \
		elif [ $$case = swap ] && grep -qxF "FAIL chain $$1: 2 positions differ from the start's order, first at $$2: $$5 where $$4 was expected" $$log; then \
			echo "swap: $$*"; grep '^FAIL' $$log | sed 's/^/    /'; \
		elif [ $$case = shorten ] && grep -qxF "FAIL chain $$1 has $$3 flops in the ECO netlist, $$2 in the start" $$log; then \
			echo "shorten: $$*"; grep '^FAIL' $$log | sed 's/^/    /'; \
		else echo "$$case: the check failed for another reason:"; tail -n 20 $$log; failed="$$failed $$case"; fi; \
	done; \
	[ -z "$$failed" ] || { echo "eco5-chains-bad: not failed as expected:$$failed"; exit 1; }; \
	echo "eco5-chains-bad: the swapped and the shortened chains fail as they should"

# Release 2.2 against release 2.1 with the mask comparison, which fails on any layer below Metal1
eco5-masks:
	@$(MAKE) $(ECO5_AS_ECO4) eco4-masks

eco5-masks-bad:
	@$(MAKE) $(ECO5_AS_ECO4) eco4-masks-bad

# Release 2.0's reset tree check on release 2.2's layout: the hresetn tree within the fanout limit
# and every flop on it of the hclk domain, with the six synchronizer flops no longer on it
eco5-reset-tree:
	@$(call ECO5_FILES,$(ECO5_DEF))
	@mkdir -p $(ECO5_CHECKS)
	@$(call REV2_RESET_CHECK,$(ECO5_DEF)) > $(ECO5_CHECKS)/reset_tree.log 2>&1; \
	status=$$?; cat $(ECO5_CHECKS)/reset_tree.log; exit $$status

# Model and electromigration
eco5-model: eco5-src
	@mkdir -p $(ECO5_CHECKS)
	python3 $(ECO5_SRC)/model/test_model.py > $(ECO5_CHECKS)/model.log 2>&1; status=$$?; tail -n 1 $(ECO5_CHECKS)/model.log; exit $$status

eco5-em: EM_BUILD = $(ECO5_BUILD)/em
eco5-em:
	$(EM_CHECK) --report $(EM_BUILD)/em_report.txt --tables $(EM_BUILD)/power_em.rst
	@diff $(EM_TABLES) $(EM_BUILD)/power_em.rst || true
	@echo "em: $(EM_BUILD)/em_report.txt"

# Own checks
ECO5_IN_TREE = -C $(ECO5_TREE) -o route -o handoff -o synth

# $(call eco5_step,name,command)
eco5_step = echo "eco5: $(1)"; { $(2); } || failed="$$failed $(1)";

# The new ones of release 2.2 first, then those of release 2.1 that apply to a metal-only change,
# in the tree of its sources
eco5-own-checks: eco5-handoff eco5-tree
	@mkdir -p $(ECO5_CHECKS)
	@failed=""; \
	$(call eco5_step,status-before,$(MAKE) eco5-status-before) \
	$(call eco5_step,gate-registers,$(MAKE) eco5-gate-registers) \
	$(call eco5_step,reset-tree,$(MAKE) eco5-reset-tree) \
	$(call eco5_step,islands,$(MAKE) eco5-islands) \
	$(call eco5_step,wiring,$(MAKE) eco5-wiring) \
	$(call eco5_step,chains,$(MAKE) eco5-chains) \
	$(call eco5_step,masks,$(MAKE) eco5-masks) \
	$(call eco5_step,model,$(MAKE) eco5-model) \
	$(call eco5_step,scan-flush,$(MAKE) $(ECO5_IN_TREE) scan-flush SCAN_FLUSH_NETLIST=build/handoff/$(DESIGN).v) \
	$(call eco5_step,clock-tree,$(MAKE) $(ECO5_IN_TREE) clock-tree CLOCK_TREE_DEF=build/flow/fill.def \
		CLOCK_TREE_SPEF=build/handoff/$(DESIGN).spef) \
	$(call eco5_step,top-metal,$(MAKE) $(ECO5_IN_TREE) top-metal) \
	$(call eco5_step,check-routed,$(MAKE) $(ECO5_IN_TREE) check-routed) \
	$(call eco5_step,sky130-equiv,$(MAKE) $(ECO5_IN_TREE) sky130-equiv) \
	$(call eco5_step,macro-map,$(MAKE) $(ECO5_IN_TREE) macro-map) \
	$(call eco5_step,frame-compare,$(MAKE) $(ECO5_IN_TREE) frame-compare IHP_NETLIST=build/handoff/$(DESIGN).v) \
	$(call eco5_step,xcheck,$(MAKE) $(ECO5_IN_TREE) xcheck) \
	$(call eco5_step,tb-ring,$(MAKE) $(ECO5_IN_TREE) tb-ring) \
	$(call eco5_step,equiv,rm -f $(ECO5_FLOW)/func/$(DESIGN).v && \
		$(MAKE) $(ECO5_ON_LAYOUT) equiv RTL_LIST=$(ECO5_SRC)/files_ihp.f EQUIV_LAYOUT_TEMPLATE=$(EQUIV_LAYOUT_SPARES_TEMPLATE) \
			-o handoff -o synth) \
	$(call eco5_step,handoff-lef,$(MAKE) $(ECO5_IN_TREE) handoff-lef) \
	$(call eco5_step,handoff-sdc,$(MAKE) $(ECO5_IN_TREE) handoff-sdc) \
	$(call eco5_step,handoff-liberty,$(MAKE) $(ECO5_IN_TREE) handoff-liberty HANDOFF_CHECK_OUTPUTS="$(HANDOFF_CHECK_OUTPUTS) hreadyout hresp") \
	$(call eco5_step,em,$(MAKE) $(ECO5_IN_TREE) em-results && $(MAKE) eco5-em) \
	[ -z "$$failed" ] || { echo "eco5-own-checks failed:$$failed"; exit 1; }; \
	echo "eco5-own-checks: every check passed"

eco5-own-checks-bad:
	@failed=""; \
	$(call eco5_step,wiring-bad,$(MAKE) eco5-wiring-bad) \
	$(call eco5_step,islands-bad,$(MAKE) eco5-islands-bad) \
	$(call eco5_step,chains-bad,$(MAKE) eco5-chains-bad) \
	$(call eco5_step,masks-bad,$(MAKE) eco5-masks-bad) \
	$(call eco5_step,gate-registers-bad,$(MAKE) eco5-gate-registers-bad) \
	$(call eco5_step,status-before-bad,$(MAKE) eco5-status-before-bad) \
	[ -z "$$failed" ] || { echo "eco5-own-checks-bad: not failed as expected:$$failed"; exit 1; }; \
	echo "eco5-own-checks-bad: every spoiled input fails as it should"
