# Spare-cell islands of ECO 2: the island list against the final layout, and the scan checks with it

SPARE_FLOW ?= build/eco2/flow
SPARE_ISLANDS ?= $(SPARE_FLOW)/reports/islands.json
SPARE_DEF ?= $(SPARE_FLOW)/fill.def
SPARE_NETLIST ?= $(SPARE_FLOW)/fill.v
SPARE_CHAINS ?= $(SPARE_FLOW)/reports/scan_chains.txt
SPARE_START_DEF ?= build/eco1/flow/fill.def
SPARE_BUILD ?= build/eco2/checks
SPARE_BAD = $(SPARE_BUILD)/bad

.PHONY: spare-islands spare-islands-bad spare-scan spare-scan-bad

# $(call SPARE_CHECK,island list,final DEF,log)
SPARE_CHECK = python3 checks/spare_islands.py --islands $(1) --final $(2) --start $(SPARE_START_DEF) \
	--tech-lef $(call CHECKS_SETTING,$$tech_lef) --cell-lef $(call CHECKS_SETTING,$$cell_lef) \
	--macro-lef $(call CHECKS_SETTING,$$macro_lefs) --fill 'sg13g2_fill_*' > $(3) 2>&1
SPOIL = python3 tests/cases/spares/spoil.py --islands $(SPARE_ISLANDS) --final $(SPARE_DEF) --netlist $(SPARE_NETLIST) \
	--cell-lef $(call CHECKS_SETTING,$$cell_lef)
SPARE_FILES = for file in $(1); do [ -f $$file ] || { echo "FAIL no $$file: run the ECO 2 stages first"; exit 1; }; done

# Rows of signoff/pending for this check turn its failures into open items
SPARE_PENDING = $(if $(wildcard signoff/pending),--pending signoff/pending)

spare-islands:
	@$(call SPARE_FILES,$(SPARE_ISLANDS) $(SPARE_DEF) $(SPARE_START_DEF))
	@mkdir -p $(SPARE_BUILD)
	@$(call SPARE_CHECK,$(SPARE_ISLANDS),$(SPARE_DEF) $(SPARE_PENDING),$(SPARE_BUILD)/spare_islands.log); status=$$?; \
	cat $(SPARE_BUILD)/spare_islands.log; exit $$status

# Every spoiled copy must fail on its own line. The record file names what was spoiled, and
# $(4) tests the log with it in $$record.
# $(call spare_bad,case,island list,final DEF,expected)
spare_bad = log=$(SPARE_BAD)/$(1).log; record=$$(cat $(SPARE_BAD)/$(1).record); \
	if $(call SPARE_CHECK,$(2),$(3),$$log); then \
		echo "$(1): the island check passed"; failed="$$failed $(1)"; \
	elif $(4); then grep '^FAIL' $$log | sed 's/^/$(1): /'; \
	else echo "$(1): the island check failed for another reason:"; tail -n 40 $$log; failed="$$failed $(1)"; fi;

spare-islands-bad:
	@$(call SPARE_FILES,$(SPARE_ISLANDS) $(SPARE_DEF) $(SPARE_START_DEF))
	@mkdir -p $(SPARE_BAD)
	@$(SPOIL) drop-flop --out $(SPARE_BAD)/drop-flop.json --record $(SPARE_BAD)/drop-flop.record
	@$(SPOIL) move-centre --out $(SPARE_BAD)/move-centre.json --record $(SPARE_BAD)/move-centre.record
	@$(SPOIL) move-input --out $(SPARE_BAD)/move-input.def --record $(SPARE_BAD)/move-input.record
	@$(SPOIL) join-output --out $(SPARE_BAD)/join-output.def --record $(SPARE_BAD)/join-output.record
	@$(SPOIL) cross-footprint --out $(SPARE_BAD)/cross-footprint.def --record $(SPARE_BAD)/cross-footprint.record
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["radius_um"] = 400.0; json.dump(d, open(sys.argv[2], "w"))' \
		$(SPARE_ISLANDS) $(SPARE_BAD)/pending-unused.json
	@printf '%s\n' 'spare_islands:distance  a row kept after its item passes' > $(SPARE_BAD)/pending
	@echo "spare_islands:distance" > $(SPARE_BAD)/pending-unused.record
	@failed=""; \
	$(call spare_bad,pending-unused,$(SPARE_BAD)/pending-unused.json,$(SPARE_DEF) --pending $(SPARE_BAD)/pending, \
		grep -qF "the pending row $$record stands$(comma) but nothing fails under it" $$log) \
	$(call spare_bad,drop-flop,$(SPARE_BAD)/drop-flop.json,$(SPARE_DEF), \
		grep -q '^FAIL spare_\* cells in the DEF that the list lacks: 1$$' $$log && grep -q "^    $$record " $$log) \
	$(call spare_bad,move-centre,$(SPARE_BAD)/move-centre.json,$(SPARE_DEF), \
		grep -q '^FAIL largest distance from a functional flop to an island centre$(comma) within [0-9.]* um: ' $$log && \
		grep -q '^FAIL the list.s summary agrees with the layout' $$log && grep -qF "    $${record%% *}: listed centre" $$log) \
	$(call spare_bad,move-input,$(SPARE_ISLANDS),$(SPARE_BAD)/move-input.def, \
		grep -q '^FAIL spare inputs on a tie net of their island (.*): 1$$' $$log && \
		grep -qF "    $$(echo $$record | cut -d ' ' -f 1) is on $$(echo $$record | cut -d ' ' -f 3)$(comma) which no tie" $$log) \
	$(call spare_bad,join-output,$(SPARE_ISLANDS),$(SPARE_BAD)/join-output.def, \
		grep -q '^FAIL spare outputs open: 1$$' $$log && grep -qxF "    $${record% *} is on $${record#* }" $$log) \
	$(call spare_bad,cross-footprint,$(SPARE_ISLANDS),$(SPARE_BAD)/cross-footprint.def, \
		grep -q '^FAIL footprints widened by [0-9.]* um clear of held nets' $$log && \
		grep -qxF "    $${record% *}: $${record#* } on Metal2" $$log) \
	[ -z "$$failed" ] || { echo "spare-islands-bad: not failed as expected:$$failed"; exit 1; }; \
	echo "spare-islands-bad: every spoiled copy fails as it should"

# Scan checks with the island list, in the way that the release's own checks call them
SPARE_SCAN_FLUSH = $(MAKE) --no-print-directory scan-flush SCAN_FLUSH_CHAINS=$(SPARE_CHAINS)
SPARE_FLOORPLAN = CHECK_STAGE=routed openroad -no_splash -exit checks/floorplan_check.tcl

spare-scan:
	@$(call SPARE_FILES,$(SPARE_ISLANDS) $(SPARE_DEF) $(SPARE_NETLIST) $(SPARE_CHAINS))
	@mkdir -p $(SPARE_BUILD)
	@failed=""; \
	$(MAKE) --no-print-directory -o route check-routed FLOW_BUILD=$(SPARE_FLOW) SPARE_LIST=$(SPARE_ISLANDS) \
		> $(SPARE_BUILD)/floorplan.log 2>&1 || failed="$$failed check-routed"; \
	grep '^PASS\|^FAIL\|^chain\|^island\|^    ' $(SPARE_BUILD)/floorplan.log; \
	$(SPARE_SCAN_FLUSH) CHECKS_BUILD=$(SPARE_BUILD) SCAN_FLUSH_NETLIST=$(SPARE_NETLIST) SPARE_LIST=$(SPARE_ISLANDS) \
		|| failed="$$failed scan-flush"; \
	[ -z "$$failed" ] || { echo "spare-scan failed:$$failed"; exit 1; }; \
	echo "spare-scan: both scan checks pass with the island list"

# $(call spare_scan_bad,case,command,expected)
spare_scan_bad = log=$(SPARE_BAD)/$(1).log; \
	if ( $(2) ) > $$log 2>&1; then echo "$(1): the check passed"; failed="$$failed $(1)"; \
	elif $(3); then grep '^FAIL\|^spare flop\|^    ' $$log | sed 's/^/$(1): /'; \
	else echo "$(1): the check failed for another reason:"; tail -n 30 $$log; failed="$$failed $(1)"; fi;

# A list that leaves one spare flop off, and a spare flop spliced into a chain
spare-scan-bad:
	@$(call SPARE_FILES,$(SPARE_ISLANDS) $(SPARE_DEF) $(SPARE_NETLIST) $(SPARE_CHAINS))
	@mkdir -p $(SPARE_BAD)
	@$(SPOIL) drop-flop --out $(SPARE_BAD)/drop-flop.json --record $(SPARE_BAD)/drop-flop.record
	@$(SPOIL) splice-def --out $(SPARE_BAD)/splice.def --record $(SPARE_BAD)/splice-def.record
	@$(SPOIL) splice-netlist --out $(SPARE_BAD)/splice.v --record $(SPARE_BAD)/splice-netlist.record
	@failed=""; \
	flop=$$(cat $(SPARE_BAD)/drop-flop.record); \
	spliced=$$(cut -d ' ' -f 1 $(SPARE_BAD)/splice-def.record); \
	$(call spare_scan_bad,floorplan-dropped,SPARE_LIST=$(SPARE_BAD)/drop-flop.json CHECK_DEF=$(SPARE_DEF) $(SPARE_FLOORPLAN), \
		grep -q '^FAIL eight scan chains' $$log && grep -qxF "    $$flop is in no chain" $$log) \
	$(call spare_scan_bad,scan-flush-dropped,$(SPARE_SCAN_FLUSH) CHECKS_BUILD=$(SPARE_BAD)/scan_dropped \
		SCAN_FLUSH_NETLIST=$(SPARE_NETLIST) SPARE_LIST=$(SPARE_BAD)/drop-flop.json, \
		grep -q '^FAIL the chains hold [0-9]* flops$(comma) the netlist has [0-9]* scan flops besides the listed spares$$' $$log) \
	$(call spare_scan_bad,floorplan-spliced,SPARE_LIST=$(SPARE_ISLANDS) CHECK_DEF=$(SPARE_BAD)/splice.def $(SPARE_FLOORPLAN), \
		grep -q '^FAIL [0-9]* spare flops off the chains' $$log && grep -q "^    $$spliced is on chain [0-9]$$" $$log) \
	$(call spare_scan_bad,scan-flush-spliced,$(SPARE_SCAN_FLUSH) CHECKS_BUILD=$(SPARE_BAD)/scan_spliced \
		SCAN_FLUSH_NETLIST=$(SPARE_BAD)/splice.v SPARE_LIST=$(SPARE_ISLANDS), \
		grep -q "^spare flop $$spliced is on a chain: its SCD is driven by " $$log && grep -q '^FAIL [0-9]* problems with' $$log) \
	[ -z "$$failed" ] || { echo "spare-scan-bad: not failed as expected:$$failed"; exit 1; }; \
	echo "spare-scan-bad: the short list and the spliced flop fail as they should"
