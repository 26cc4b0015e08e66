# Masks of a metal-only change: release 1.4 against release 1.3, layer by layer

MASK_BEFORE ?= build/eco2/flow/$(DESIGN).gds
MASK_AFTER ?= build/eco3/flow/$(DESIGN).gds
MASK_REPORT ?= build/eco3/checks/masks.txt
MASK_RELEASE_12 = build/eco1/flow/$(DESIGN).gds
MASK_LAYERS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASK_BAD = build/eco3/masks

.PHONY: mask-compare mask-compare-bad

# $(call MASK_COMPARE,before,after,report,log[,top])
MASK_COMPARE = $(PYTHON_EXE) checks/mask_compare.py --before $(1) --after $(2) --top $(or $(5),$(DESIGN)) \
	--out $(3) --layers $(MASK_LAYERS) > $(4) 2>&1
MASK_FILES = [ -n "$(PYTHON_EXE)" ] || { echo "FAIL PYTHON_EXE, a Python with the klayout module, is not set"; exit 1; }; \
	for file in $(MASK_LAYERS) $(1); do [ -f $$file ] || { echo "FAIL no $$file"; exit 1; }; done

mask-compare:
	@$(call MASK_FILES,$(MASK_BEFORE) $(MASK_AFTER))
	@mkdir -p $(dir $(MASK_REPORT))
	@$(call MASK_COMPARE,$(MASK_BEFORE),$(MASK_AFTER),$(MASK_REPORT),$(basename $(MASK_REPORT)).log); status=$$?; \
	cat $(basename $(MASK_REPORT)).log; exit $$status

# Each case must end as $(4) says (pass or fail) and its log must pass the test in $(5).
# $(call mask_case,case,before,after,pass or fail,test of $$log[,top])
mask_case = log=$(MASK_BAD)/$(1).log; \
	if $(call MASK_COMPARE,$(2),$(3),$(MASK_BAD)/$(1).txt,$$log,$(6)); then status=pass; else status=fail; fi; \
	if [ $$status = $(4) ] && $(5); then grep '^FAIL\|^PASS\|^masks:\|^labels only:\|^report' $$log | sed 's/^/$(1): /'; \
	else echo "$(1): the comparison gave $$status, not as expected:"; tail -n 40 $$log; failed="$$failed $(1)"; fi;

# Release 1.2 against 1.3, which placed the spare cells, and spoiled copies of release 1.3: an Activ
# square in the top with a standard cell's GatPoly moved, a layer that the kit lacks, a file that is
# no GDS and a top cell that is not there. Release 1.3 against itself, and a copy with one Metal2
# square and one Metal3 label moved, must pass.
mask-compare-bad:
	@$(call MASK_FILES,$(MASK_BEFORE) $(MASK_RELEASE_12))
	@mkdir -p $(MASK_BAD)
	@for kind in base metal layer; do \
		$(PYTHON_EXE) tests/cases/masks/spoil.py $$kind --gds $(MASK_BEFORE) --top $(DESIGN) \
			--out $(MASK_BAD)/$$kind.gds --record $(MASK_BAD)/$$kind.record || exit 1; done
	@echo "not a layout" > $(MASK_BAD)/unreadable.gds
	@failed=""; . $(MASK_BAD)/base.record; . $(MASK_BAD)/metal.record; \
	$(call mask_case,release-1.2,$(MASK_RELEASE_12),$(MASK_BEFORE),fail, \
		grep -q '^FAIL instances in the top differ: [1-9][0-9]* only before$(comma) [1-9][0-9]* only after$$' $$log && \
		grep -q '^FAIL Activ.drawing (1/0) is below Metal1 and differs: ' $$log && \
		grep -q '^FAIL GatPoly.drawing (5/0) is below Metal1 and differs: ' $$log) \
	$(call mask_case,spoiled-base,$(MASK_BEFORE),$(MASK_BAD)/base.gds,fail, \
		grep -qxF 'FAIL Activ.drawing (1/0) is below Metal1 and differs: 1.000 um2 in 1 shapes$(comma) 0 texts' $$log && \
		grep -qxF "    at $$activ" $$log && \
		grep -qxF "FAIL cell $$cell: contents differ on 5/0" $$log && \
		grep -q '^FAIL GatPoly.drawing (5/0) is below Metal1 and differs: ' $$log && \
		grep -qx 'masks: 2 to be made again: Activ$(comma) GatPoly' $$log && \
		[ $$(grep -c '^FAIL' $$log) = 4 ]) \
	$(call mask_case,unknown-layer,$(MASK_BEFORE),$(MASK_BAD)/layer.gds,fail, \
		grep -qxF "FAIL $(MASK_BAD)/layer.gds: layer 255/255 is not in the kit's layer list" $$log) \
	$(call mask_case,unreadable,$(MASK_BEFORE),$(MASK_BAD)/unreadable.gds,fail, \
		grep -q '^FAIL $(MASK_BAD)/unreadable.gds cannot be read: ' $$log) \
	$(call mask_case,no-top,$(MASK_BEFORE),$(MASK_BEFORE),fail, \
		grep -q '^FAIL $(MASK_BEFORE): no top cell $(DESIGN)_missing$(comma) only $(DESIGN)$$' $$log,$(DESIGN)_missing) \
	$(call mask_case,release-1.3,$(MASK_BEFORE),$(MASK_BEFORE),pass, \
		grep -qx 'masks: 0 to be made again: none' $$log && grep -qx 'labels only: none' $$log) \
	$(call mask_case,metal-only,$(MASK_BEFORE),$(MASK_BAD)/metal.gds,pass, \
		grep -Eqx 'Metal2\.drawing +10/0 +metal +1\.000 +1 +0 +mask again' $$log && \
		grep -Eqx 'Metal3\.text +30/25 +metal +0\.000 +0 +2 +labels only' $$log && \
		grep -qx 'masks: 1 to be made again: Metal2' $$log && grep -qx 'labels only: Metal3.text' $$log) \
	[ -z "$$failed" ] || { echo "mask-compare-bad: not as expected:$$failed"; exit 1; }; \
	echo "mask-compare-bad: release 1.2 and the spoiled copies fail, release 1.3 and the metal-only copy pass"
