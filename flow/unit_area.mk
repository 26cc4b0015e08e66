# Cells and area by unit, from the synthesized netlist and the final layout.
# The top Makefile includes flow/flow.mk ahead of this file.

UNIT_AREA_BUILD = build/unit_area
UNIT_AREA_NETLIST ?= $(SYNTH_NETLIST)
UNIT_AREA_DEF ?= $(ROUTED_DEF)
UNIT_AREA_LAYOUT ?= route
UNIT_AREA = python3 flow/unit_area.py --layout $(UNIT_AREA_DEF) \
	--cell-liberty $(call kit_files,[dict get $$cell_libs slow]) \
	--macro-liberty $(call kit_files,[dict get $$macro_libs slow]) \
	--scan-twins "$(call kit_files,[concat $$scan_twins])"

.PHONY: unit-area unit-area-update unit-area-bad

# The committed table must be what the generator writes today
unit-area: $(UNIT_AREA_LAYOUT)
	@mkdir -p $(UNIT_AREA_BUILD) && rm -f $(UNIT_AREA_BUILD)/unit_area.rst
	@$(UNIT_AREA) --synth $(UNIT_AREA_NETLIST) --out $(UNIT_AREA_BUILD)/unit_area.rst
	@diff doc/unit_area.rst $(UNIT_AREA_BUILD)/unit_area.rst || \
		{ echo "doc/unit_area.rst is not what the generator writes today (make unit-area-update)"; exit 1; }
	@echo "unit area: the committed table matches the generator"

unit-area-update: $(UNIT_AREA_LAYOUT)
	@$(UNIT_AREA) --synth $(UNIT_AREA_NETLIST) --out doc/unit_area.rst

# A netlist with one instance outside every unit must fail on that instance
unit-area-bad: $(UNIT_AREA_LAYOUT)
	@mkdir -p $(UNIT_AREA_BUILD)
	@sed -f tests/cases/unit_area_bad.sed $(UNIT_AREA_NETLIST) > $(UNIT_AREA_BUILD)/spoiled.v
	@if cmp -s $(UNIT_AREA_NETLIST) $(UNIT_AREA_BUILD)/spoiled.v; then echo "the spoiling changed nothing"; exit 1; fi
	@if $(UNIT_AREA) --synth $(UNIT_AREA_BUILD)/spoiled.v --out $(UNIT_AREA_BUILD)/spoiled.rst \
		> $(UNIT_AREA_BUILD)/spoiled.log 2>&1; then \
		echo "the generator accepted a netlist with an instance outside every unit"; exit 1; fi
	@grep -q '^FAIL synthesized instance u_spare\.[^ ]* falls in no unit$$' $(UNIT_AREA_BUILD)/spoiled.log || \
		{ echo "the generator failed for another reason:"; cat $(UNIT_AREA_BUILD)/spoiled.log; exit 1; }
	@grep '^FAIL' $(UNIT_AREA_BUILD)/spoiled.log
	@echo "the spoiled netlist fails as it should"
