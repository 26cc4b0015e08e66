# Power by corner, feed-point currents and electromigration of the final layout.
# The top Makefile includes tools/tools.mk and checks/activity.mk ahead of this file.

EM_BUILD = build/em
EM_SPEF = $(HANDOFF)/$(DESIGN).spef
EM_LIMITS = checks/em_limits.toml
EM_TABLES = doc/power_em.rst

# Data nets of the vectorless bound toggle in half of the core clock periods, as uncorrelated
# pixel data does; glitches are left out.
EM_BOUND_RATE = 0.5
EM_CORNERS = slow typ fast

.PHONY: em em-results em-bad em-tables

# $(call em_session,script,corner,activity,folder)
em_session = EM_CORNER=$(2) EM_ACTIVITY=$(3) EM_OUT=$(4) EM_SPEF=$(EM_SPEF) EM_BOUND_RATE=$(EM_BOUND_RATE) \
	EM_SAIF=$(ACTIVITY_SAIF) EM_SAIF_SCOPE=$(ACTIVITY_SCOPE) \
	$(call PNR_RUN,checks/$(1).tcl,$(4)/$(1)_$(2)_$(3).log) || { tail -n 20 $(4)/$(1)_$(2)_$(3).log; exit 1; }

EM_CHECK = python3 checks/em_check.py --limits $(EM_LIMITS) --power $(EM_BUILD)/power --grid $(EM_BUILD)/grid_bound \
	--grid-workload $(EM_BUILD)/grid_workload --clock $(EM_BUILD)/clock/clock_nets.csv --bound-rate $(EM_BOUND_RATE)

# Power at each corner with both activities, then the grid at the corner of most current, and the
# clock nets at the highest supply
em-results: workload-activity-check
	@[ -f $(FLOW_BUILD)/fill.odb ] && [ -f $(EM_SPEF) ] || { echo "FAIL no final layout or parasitics: run make handoff"; exit 1; }
	rm -rf $(EM_BUILD)/power $(EM_BUILD)/grid_bound $(EM_BUILD)/grid_workload $(EM_BUILD)/clock
	mkdir -p $(EM_BUILD)/power $(EM_BUILD)/grid_bound $(EM_BUILD)/grid_workload $(EM_BUILD)/clock
	$(call PNR_RUN,flow/power_sources.tcl,$(EM_BUILD)/power_sources.log) || { tail -n 20 $(EM_BUILD)/power_sources.log; exit 1; }
	@$(foreach corner,$(EM_CORNERS),$(foreach activity,workload bound,\
		$(call em_session,power_corner,$(corner),$(activity),$(EM_BUILD)/power);))
	corner=$$($(EM_CHECK) --pick-corner) || { echo "$$corner"; exit 1; }; echo "most current at the $$corner corner"; \
	$(call em_session,grid_em,$$corner,bound,$(EM_BUILD)/grid_bound); \
	$(call em_session,grid_em,$$corner,workload,$(EM_BUILD)/grid_workload)
	$(call em_session,clock_em,fast,bound,$(EM_BUILD)/clock)

# The judgement, and the tables of the integration notes, which must be what it writes today
em: em-results
	$(EM_CHECK) --report $(EM_BUILD)/em_report.txt --tables $(EM_BUILD)/power_em.rst
	@diff -q $(EM_TABLES) $(EM_BUILD)/power_em.rst > /dev/null || { diff $(EM_TABLES) $(EM_BUILD)/power_em.rst | head -n 20; \
		echo "FAIL $(EM_TABLES) differs from what the check writes: make em-tables"; exit 1; }
	@echo "em: $(EM_TABLES) matches the results"

em-tables:
	cp $(EM_BUILD)/power_em.rst $(EM_TABLES)

# Limits cut to a third must fail on the same results
em-bad:
	@[ -f $(EM_BUILD)/grid_bound/shapes.csv ] || { echo "no results: run make em first"; exit 1; }
	@if $(EM_CHECK) --limit-scale 0.33 --report $(EM_BUILD)/em_bad_report.txt --tables $(EM_BUILD)/em_bad_tables.rst \
		> $(EM_BUILD)/em_bad.log 2>&1; then echo "the check passed limits cut to a third"; exit 1; fi
	@grep -q '^FAIL .*over the derated' $(EM_BUILD)/em_bad.log || { echo "the check failed for another reason:"; \
		tail -n 5 $(EM_BUILD)/em_bad.log; exit 1; }
	@grep '^FAIL' $(EM_BUILD)/em_bad.log | head -n 5
	@echo "limits cut to a third fail, as they should"
