# Release 2.0 island and reset-tree checks on the final layout, and the spoiled copies that must fail them

REV2_CHECKS ?= $(REV2_BUILD)/checks
REV2_BAD ?= $(REV2_CHECKS)/bad
REV2_LIST ?= $(REV2_FLOW)/reports/islands.json
REV2_FINAL_DEF ?= $(REV2_FLOW)/fill.def
REV2_RADIUS ?= $(call rev2_setting,$$island_radius)
REV2_FANOUT ?= $(call rev2_setting,$$reset_tree_fanout)
REV2_LEFS = --tech-lef $(call CHECKS_SETTING,$$tech_lef) --cell-lef $(call CHECKS_SETTING,$$cell_lef) \
	--macro-lef $(call CHECKS_SETTING,$$macro_lefs)

# $(call REV2_ISLANDS_CHECK,island list,final DEF and options)
REV2_ISLANDS_CHECK = python3 checks/islands_rev2.py --islands $(1) --final $(2) $(REV2_LEFS) --radius $(REV2_RADIUS)
# $(call REV2_RESET_CHECK,final DEF)
REV2_RESET_CHECK = python3 checks/reset_tree.py --final $(1) $(REV2_LEFS) --fanout $(REV2_FANOUT)
REV2_SPOIL = python3 tests/cases/rev2/spoil.py --islands $(REV2_BAD_LIST) --final $(REV2_BAD_DEF) $(REV2_LEFS) \
	--radius $(REV2_RADIUS) --fanout $(REV2_FANOUT)
REV2_FILES = for file in $(1); do [ -f $$file ] || { echo "FAIL no $$file: run the release 2.0 flow first"; exit 1; }; done

# The spoiled cases start from copies, so that a rerun of the flow meanwhile cannot mix the inputs.
# Each copy is renamed into place because both bad targets make them.
REV2_BAD_LIST = $(REV2_BAD)/islands.json
REV2_BAD_DEF = $(REV2_BAD)/fill.def
REV2_COPY = cp $(REV2_LIST) $(REV2_BAD_LIST).$$$$ && mv $(REV2_BAD_LIST).$$$$ $(REV2_BAD_LIST) && \
	cp $(REV2_FINAL_DEF) $(REV2_BAD_DEF).$$$$ && mv $(REV2_BAD_DEF).$$$$ $(REV2_BAD_DEF)

# Release 2.0 reads only its own rows of the pending list
REV2_PENDING = $(if $(wildcard signoff/pending),--pending signoff/pending)

.PHONY: rev2-islands-check rev2-islands-check-bad rev2-reset-tree rev2-reset-tree-bad

rev2-islands-check:
	@$(call REV2_FILES,$(REV2_LIST) $(REV2_FINAL_DEF))
	@mkdir -p $(REV2_CHECKS)
	@$(call REV2_ISLANDS_CHECK,$(REV2_LIST),$(REV2_FINAL_DEF) $(REV2_PENDING)) > $(REV2_CHECKS)/islands.log 2>&1; \
	status=$$?; cat $(REV2_CHECKS)/islands.log; exit $$status

rev2-reset-tree:
	@$(call REV2_FILES,$(REV2_FINAL_DEF))
	@mkdir -p $(REV2_CHECKS)
	@$(call REV2_RESET_CHECK,$(REV2_FINAL_DEF)) > $(REV2_CHECKS)/reset_tree.log 2>&1; \
	status=$$?; cat $(REV2_CHECKS)/reset_tree.log; exit $$status

# Every spoiled copy must fail on its own line. The record names what was spoiled and is split
# into $$1, $$2 ... for the test in $(3), which reads $$log.
# $(call rev2_bad,case,check command,expected)
rev2_bad = log=$(REV2_BAD)/$(1).log; set -- $$(cat $(REV2_BAD)/$(1).record); \
	if $(2) > $$log 2>&1; then echo "$(1): the check passed"; failed="$$failed $(1)"; \
	elif $(3); then echo "$(1): $$*"; grep -A 3 '^FAIL' $$log | grep -F -e FAIL -e "$$1" | sed 's/^/    /'; \
	else echo "$(1): the check failed for another reason:"; tail -n 40 $$log; failed="$$failed $(1)"; fi;

rev2-islands-check-bad:
	@$(call REV2_FILES,$(REV2_LIST) $(REV2_FINAL_DEF))
	@mkdir -p $(REV2_BAD)
	@$(REV2_COPY)
	@$(REV2_SPOIL) cross-footprint --out $(REV2_BAD)/cross-footprint.def --record $(REV2_BAD)/cross-footprint.record
	@$(REV2_SPOIL) clock-on-tie --out $(REV2_BAD)/clock-on-tie.def --record $(REV2_BAD)/clock-on-tie.record
	@$(REV2_SPOIL) far-flop --out $(REV2_BAD)/far-flop.def --record $(REV2_BAD)/far-flop.record
	@$(REV2_SPOIL) q-second-load --out $(REV2_BAD)/q-second-load.def --record $(REV2_BAD)/q-second-load.record
	@$(REV2_SPOIL) scd-shared-net --out $(REV2_BAD)/scd-shared-net.def --record $(REV2_BAD)/scd-shared-net.record
	@$(REV2_SPOIL) chain-loop --out $(REV2_BAD)/chain-loop.def --record $(REV2_BAD)/chain-loop.record
	@printf '%s\n' 'islands_rev2:list  a row kept after its item passes' > $(REV2_BAD)/pending
	@echo "islands_rev2:list" > $(REV2_BAD)/pending-passed.record
	@failed=""; \
	$(call rev2_bad,cross-footprint,$(call REV2_ISLANDS_CHECK,$(REV2_BAD_LIST),$(REV2_BAD)/cross-footprint.def), \
		grep -q '^FAIL spare footprints widened by' $$log && grep -qF "    $$1: $$2 on Metal2 at" $$log) \
	$(call rev2_bad,clock-on-tie,$(call REV2_ISLANDS_CHECK,$(REV2_BAD_LIST),$(REV2_BAD)/clock-on-tie.def), \
		grep -q "^FAIL spare flop CLK on its domain.s clock port" $$log && \
		grep -qF "    $$1/CLK is on $$2$(comma) which leads to" $$log) \
	$(call rev2_bad,far-flop,$(call REV2_ISLANDS_CHECK,$(REV2_BAD_LIST),$(REV2_BAD)/far-flop.def), \
		grep -q '^FAIL hclk flops within [0-9.]* um of an island with a hclk spare flop: .* 1 over' $$log && \
		grep -qF "    $$1 at " $$log) \
	$(call rev2_bad,q-second-load,$(call REV2_ISLANDS_CHECK,$(REV2_BAD_LIST),$(REV2_BAD)/q-second-load.def), \
		grep -q "^FAIL spare flop Q drives exactly one load" $$log && \
		grep -F "    $$1/Q drives 2 loads (" $$log | grep -F "$$2/D" | grep -qF ") on $$3") \
	$(call rev2_bad,scd-shared-net,$(call REV2_ISLANDS_CHECK,$(REV2_BAD_LIST),$(REV2_BAD)/scd-shared-net.def), \
		grep -q "^FAIL spare flop SCD from a scan flop.s Q or a scan-in port" $$log && \
		grep -F "    $$1/SCD leads up to $$2 between $$4 " $$log | grep -qF "has 2 loads") \
	$(call rev2_bad,chain-loop,$(call REV2_ISLANDS_CHECK,$(REV2_BAD_LIST),$(REV2_BAD)/chain-loop.def), \
		grep -q "^FAIL every spare flop on exactly one chain" $$log && \
		grep -F ": $$4 feeds 0 scan inputs" $$log | grep -q '^    chain [0-9]*: ') \
	$(call rev2_bad,pending-passed,$(call REV2_ISLANDS_CHECK,$(REV2_BAD_LIST),$(REV2_BAD_DEF) --pending $(REV2_BAD)/pending), \
		grep -q "^FAIL .*: the pending row $$1 stands$(comma) but nothing fails under it" $$log) \
	[ -z "$$failed" ] || { echo "rev2-islands-check-bad: not failed as expected:$$failed"; exit 1; }; \
	echo "rev2-islands-check-bad: every spoiled copy fails as it should"

rev2-reset-tree-bad:
	@$(call REV2_FILES,$(REV2_LIST) $(REV2_FINAL_DEF))
	@mkdir -p $(REV2_BAD)
	@$(REV2_COPY)
	@$(REV2_SPOIL) ninth-load --out $(REV2_BAD)/ninth-load.def --record $(REV2_BAD)/ninth-load.record
	@$(REV2_SPOIL) off-tree --out $(REV2_BAD)/off-tree.def --record $(REV2_BAD)/off-tree.record
	@failed=""; \
	$(call rev2_bad,ninth-load,$(call REV2_RESET_CHECK,$(REV2_BAD)/ninth-load.def), \
		grep -q '^FAIL reset tree nets with at most [0-9]* loads: 1 over' $$log && \
		grep -F "    $$1 " $$log | grep -q "^    [^ ]* .clk$(comma) level [0-9]*. has $$2 loads$$") \
	$(call rev2_bad,off-tree,$(call REV2_RESET_CHECK,$(REV2_BAD)/off-tree.def), \
		grep -q "^FAIL reset flops under their own domain.s tree: 1 not" $$log && \
		grep -qF "    $$1 (clk) has RESET_B on $$2$(comma) under no driver$(comma) not under" $$log) \
	[ -z "$$failed" ] || { echo "rev2-reset-tree-bad: not failed as expected:$$failed"; exit 1; }; \
	echo "rev2-reset-tree-bad: the overloaded leaf and the flop off the tree fail as they should"
