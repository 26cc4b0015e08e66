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

# Endpoints under each timing exception, release 1.4 against release 2.0. Sign-off's exceptions
# check gives each layout's total, and the timer lists the endpoints of each exception on that
# run's own netlist, parasitics and constraints; the lists must add up to the totals.
REV2_EXCEPTED ?= $(REV2_CHECKS)/excepted
REV2_EXCEPTED_JOBS ?= 4
REV2_EXCEPTED_MODES = func shift
REV2_EXCEPTED_LAYOUTS = eco3 rev2
REV2_EXCEPTED_TABLES = $(foreach layout,$(REV2_EXCEPTED_LAYOUTS),$(foreach mode,$(REV2_EXCEPTED_MODES),\
	$(REV2_EXCEPTED)/$(layout)_$(mode).tsv))
# $(call REV2_EXCEPTED_COMPARE,report of 1.4,tables of 1.4,report of 2.0,tables of 2.0,table out)
REV2_EXCEPTED_COMPARE = python3 checks/excepted_endpoints.py --layout 1.4 $(1) $(2) --layout 2.0 $(3) $(4) \
	--islands $(ECO3_ISLANDS) $(REV2_LIST) --out $(5)

# Each run is marked done only once sign-off has passed, because it empties and refills its folder.
$(REV2_EXCEPTED)/eco3.done: $(ECO3_FLOW)/fill.def signoff/$(DESIGN)_eco3.toml
$(REV2_EXCEPTED)/rev2.done: $(REV2_FLOW)/fill.def signoff/$(DESIGN)_rev2.toml
$(REV2_EXCEPTED)/%.done: constraints/func.sdc constraints/shift.sdc
	@for file in $(filter %.def,$^); do [ -f $$file ] || { echo "FAIL no $$file: build that layout first"; exit 1; }; done
	@mkdir -p $(REV2_EXCEPTED)
	@rm -f $@
	@signoff run signoff/$(DESIGN)_$*.toml --only exceptions -j $(REV2_EXCEPTED_JOBS) --out $(REV2_EXCEPTED)/$* \
		> $(REV2_EXCEPTED)/$*.log 2>&1 || { tail -n 20 $(REV2_EXCEPTED)/$*.log; echo "FAIL sign-off's exceptions check on $*"; exit 1; }
	@grep '^figures:' $(REV2_EXCEPTED)/$*.log
	@touch $@

define rev2_excepted_table
$(REV2_EXCEPTED)/$(1)_$(2).tsv: $(REV2_EXCEPTED)/$(1).done checks/excepted_endpoints.tcl flow/settings.tcl
	@rm -f $$@
	@EXCEPTED_RUN=$(REV2_EXCEPTED)/$(1) EXCEPTED_MODE=$(2) EXCEPTED_OUT=$$@ \
		openroad -no_splash -threads 1 -exit checks/excepted_endpoints.tcl > $(REV2_EXCEPTED)/$(1)_$(2).log 2>&1; \
		[ -f $$@ ] || { tail -n 20 $(REV2_EXCEPTED)/$(1)_$(2).log; echo "FAIL no endpoint list for $(1) in $(2)"; exit 1; }
endef
$(foreach layout,$(REV2_EXCEPTED_LAYOUTS),$(foreach mode,$(REV2_EXCEPTED_MODES),\
	$(eval $(call rev2_excepted_table,$(layout),$(mode)))))

.PHONY: rev2-excepted rev2-excepted-bad

rev2-excepted: $(REV2_EXCEPTED_TABLES)
	@$(call REV2_EXCEPTED_COMPARE,$(REV2_EXCEPTED)/eco3/report.json,$(filter %/eco3_func.tsv %/eco3_shift.tsv,$^),\
		$(REV2_EXCEPTED)/rev2/report.json,$(filter %/rev2_func.tsv %/rev2_shift.tsv,$^),$(REV2_EXCEPTED)/table.rst)

# A total that sign-off did not report, a missing endpoint list, and a functional flop that only
# release 2.0 lists: it is taken out of release 1.4's shift list, whose total is lowered to match.
# Each spoiled report sits in a folder of its own, beside a link to its run's layout, so that the
# lists still match their run.
REV2_EXCEPTED_BAD = $(REV2_EXCEPTED)/bad
# $(call rev2_excepted_spoil,layout,folder,change of the total)
rev2_excepted_spoil = mkdir -p $(REV2_EXCEPTED_BAD)/$(2) && ln -s $(abspath $(REV2_EXCEPTED))/$(1)/layout $(REV2_EXCEPTED_BAD)/$(2)/layout && \
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["excepted_endpoints"] += $(3); \
		json.dump(report, open(sys.argv[2], "w"))' $(REV2_EXCEPTED)/$(1)/report.json $(REV2_EXCEPTED_BAD)/$(2)/report.json

rev2-excepted-bad: $(REV2_EXCEPTED_TABLES)
	@rm -rf $(REV2_EXCEPTED_BAD) && mkdir -p $(REV2_EXCEPTED_BAD)
	@$(call rev2_excepted_spoil,rev2,total,1)
	@$(call rev2_excepted_spoil,eco3,functional,-1)
	@awk -F '\t' '!done && $$1 == "endpoint" && $$4 !~ /^spare_/ && $$6 == "register" { print $$4 > "$(REV2_EXCEPTED_BAD)/functional.record"; \
		done = 1; next } { print }' $(REV2_EXCEPTED)/eco3_shift.tsv > $(REV2_EXCEPTED_BAD)/eco3_shift.tsv
	@failed=""; \
	if $(call REV2_EXCEPTED_COMPARE,$(REV2_EXCEPTED)/eco3/report.json,$(filter %/eco3_func.tsv %/eco3_shift.tsv,$^),\
		$(REV2_EXCEPTED_BAD)/total/report.json,$(filter %/rev2_func.tsv %/rev2_shift.tsv,$^),$(REV2_EXCEPTED_BAD)/total.rst) \
		> $(REV2_EXCEPTED_BAD)/total.log 2>&1; then echo "total: the check passed"; failed="$$failed total"; \
	elif grep -q '^FAIL 2.0: the exceptions cover [0-9]* endpoints here, and sign-off reports [0-9]* in ' $(REV2_EXCEPTED_BAD)/total.log; \
	then echo "total: the reported total raised by one"; sed 's/^/    /' $(REV2_EXCEPTED_BAD)/total.log; \
	else echo "total: the check failed for another reason:"; cat $(REV2_EXCEPTED_BAD)/total.log; failed="$$failed total"; fi; \
	if $(call REV2_EXCEPTED_COMPARE,$(REV2_EXCEPTED)/eco3/report.json,$(filter %/eco3_func.tsv %/eco3_shift.tsv,$^),\
		$(REV2_EXCEPTED)/rev2/report.json,$(REV2_EXCEPTED)/rev2_func.tsv $(REV2_EXCEPTED_BAD)/rev2_shift.tsv,\
		$(REV2_EXCEPTED_BAD)/missing.rst) > $(REV2_EXCEPTED_BAD)/missing.log 2>&1; \
	then echo "missing: the check passed"; failed="$$failed missing"; \
	elif grep -qF 'FAIL 2.0: no $(REV2_EXCEPTED_BAD)/rev2_shift.tsv' $(REV2_EXCEPTED_BAD)/missing.log; \
	then echo "missing: the shift list of release 2.0 left out"; sed 's/^/    /' $(REV2_EXCEPTED_BAD)/missing.log; \
	else echo "missing: the check failed for another reason:"; cat $(REV2_EXCEPTED_BAD)/missing.log; failed="$$failed missing"; fi; \
	pin=$$(cat $(REV2_EXCEPTED_BAD)/functional.record); \
	if $(call REV2_EXCEPTED_COMPARE,$(REV2_EXCEPTED_BAD)/functional/report.json,\
		$(REV2_EXCEPTED)/eco3_func.tsv $(REV2_EXCEPTED_BAD)/eco3_shift.tsv,$(REV2_EXCEPTED)/rev2/report.json,\
		$(filter %/rev2_func.tsv %/rev2_shift.tsv,$^),$(REV2_EXCEPTED_BAD)/functional.rst) > $(REV2_EXCEPTED_BAD)/functional.log 2>&1; \
	then echo "functional: the check passed"; failed="$$failed functional"; \
	elif grep -q '^FAIL endpoints newly covered outside the spare cells: 1$$' $(REV2_EXCEPTED_BAD)/functional.log && \
		grep -qF "now covers $$pin (register" $(REV2_EXCEPTED_BAD)/functional.log; \
	then echo "functional: $$pin left out of release 1.4's list"; grep -A 1 '^FAIL' $(REV2_EXCEPTED_BAD)/functional.log | sed 's/^/    /'; \
	else echo "functional: the check failed for another reason:"; cat $(REV2_EXCEPTED_BAD)/functional.log; failed="$$failed functional"; fi; \
	[ -z "$$failed" ] || { echo "rev2-excepted-bad: not failed as expected:$$failed"; exit 1; }; \
	echo "rev2-excepted-bad: the wrong total, the missing list and the functional flop fail as they should"
