# Power by corner, feed-point currents and electromigration of the final layout, at each clock rate
# The top Makefile includes tools/tools.mk and checks/activity.mk ahead of this file.

EM_BUILD ?= build/em
EM_SPEF ?= $(HANDOFF)/$(DESIGN).spef
EM_LIMITS = checks/em_limits.toml
EM_TABLES = doc/power_em.rst

# Data nets of the vectorless bound toggle in half of the core clock periods, as uncorrelated
# pixel data does; glitches are left out.
EM_BOUND_RATE = 0.5
EM_CORNERS = slow typ fast

# The sessions open the final layout through a link in a folder of their own, so that the feed
# points are written there and the layout's folder is only read.
EM_LAYOUT = $(EM_BUILD)/layout
EM_RESULTS = $(addprefix em-results-,$(CLOCK_RATES))

.PHONY: em em-results em-feeds em-bad em-tables $(EM_RESULTS)

# $(call em_session,script,corner,activity,folder,rate)
em_session = CLK_PERIOD_NS=$(CLOCK_PERIOD_$(5)) BUILD_DIR=$(EM_LAYOUT) \
	EM_CORNER=$(2) EM_ACTIVITY=$(3) EM_OUT=$(4) EM_SPEF=$(EM_SPEF) EM_BOUND_RATE=$(EM_BOUND_RATE) \
	EM_SAIF=$(ACTIVITY_BUILD)/$(5)/workload.saif EM_SAIF_SCOPE=$(ACTIVITY_SCOPE) \
	$(call PNR_RUN,checks/$(1).tcl,$(4)/$(1)_$(2)_$(3).log) || { tail -n 20 $(4)/$(1)_$(2)_$(3).log; exit 1; }

EM_CHECK = python3 checks/em_check.py --limits $(EM_LIMITS) --bound-rate $(EM_BOUND_RATE) \
	$(foreach rate,$(CLOCK_RATES),--rate $(EM_BUILD)/$(rate) $(CLOCK_PERIOD_$(rate)))

# Feed points of the chip's straps, the same at every rate
em-feeds:
	@[ -f $(FLOW_BUILD)/fill.odb ] && [ -f $(EM_SPEF) ] || { echo "FAIL no final layout or parasitics: run make handoff"; exit 1; }
	rm -rf $(EM_LAYOUT)
	mkdir -p $(EM_LAYOUT)
	ln -s $(abspath $(FLOW_BUILD)/fill.odb) $(EM_LAYOUT)/fill.odb
	BUILD_DIR=$(EM_LAYOUT) $(call PNR_RUN,flow/power_sources.tcl,$(EM_BUILD)/power_sources.log) || \
		{ tail -n 20 $(EM_BUILD)/power_sources.log; exit 1; }

em-results: $(EM_RESULTS)

# Power at each corner with both activities, then the grid at the corner of most current, and the
# clock nets at the highest supply, with the core clock at the rate's period
$(EM_RESULTS): em-results-%: workload-activity-check-% em-feeds
	rm -rf $(EM_BUILD)/$*
	mkdir -p $(EM_BUILD)/$*/power $(EM_BUILD)/$*/grid_bound $(EM_BUILD)/$*/grid_workload $(EM_BUILD)/$*/clock
	@$(foreach corner,$(EM_CORNERS),$(foreach activity,workload bound,\
		$(call em_session,power_corner,$(corner),$(activity),$(EM_BUILD)/$*/power,$*);))
	corner=$$(python3 checks/em_check.py --pick-corner --power $(EM_BUILD)/$*/power) || { echo "$$corner"; exit 1; }; \
	echo "$*: most current at the $$corner corner"; \
	$(call em_session,grid_em,$${corner},bound,$(EM_BUILD)/$*/grid_bound,$*); \
	$(call em_session,grid_em,$${corner},workload,$(EM_BUILD)/$*/grid_workload,$*)
	$(call em_session,clock_em,fast,bound,$(EM_BUILD)/$*/clock,$*)

# The judgement at every rate, and the tables of the integration notes, which must be what it
# writes today
em: em-results
	$(EM_CHECK) --report $(EM_BUILD)/em_report.txt --tables $(EM_BUILD)/power_em.rst
	@diff -q $(EM_TABLES) $(EM_BUILD)/power_em.rst > /dev/null || { diff $(EM_TABLES) $(EM_BUILD)/power_em.rst | head -n 20; \
		echo "FAIL $(EM_TABLES) differs from what the check writes: make em-tables"; exit 1; }
	@echo "em: $(EM_TABLES) matches the results"

em-tables:
	cp $(EM_BUILD)/power_em.rst $(EM_TABLES)

# Limits cut to a third must fail on the same results, at every rate. So must one rate's results
# judged at another rate's period, and a rate without results.
# $(call em_failure,rate): the start of the check's failure lines at that rate
em_failure = ^FAIL [0-9]* MHz ($(CLOCK_PERIOD_$(1)) ns)

em-bad:
	@$(foreach rate,$(CLOCK_RATES),[ -f $(EM_BUILD)/$(rate)/grid_bound/shapes.csv ] || \
		{ echo "no results at $(rate): run make em first"; exit 1; };)
	@if $(EM_CHECK) --limit-scale 0.33 --report $(EM_BUILD)/em_bad_report.txt --tables $(EM_BUILD)/em_bad_tables.rst \
		> $(EM_BUILD)/em_bad.log 2>&1; then echo "the check passed limits cut to a third"; exit 1; fi
	@$(foreach rate,$(CLOCK_RATES),grep -q '$(call em_failure,$(rate)) .*over the derated' $(EM_BUILD)/em_bad.log || \
		{ echo "the check failed at $(rate) for another reason:"; tail -n 5 $(EM_BUILD)/em_bad.log; exit 1; };)
	@$(foreach rate,$(CLOCK_RATES),grep '$(call em_failure,$(rate)) ' $(EM_BUILD)/em_bad.log | head -n 3;)
	@echo "limits cut to a third fail at every rate, as they should"
	@if python3 checks/em_check.py --limits $(EM_LIMITS) --bound-rate $(EM_BOUND_RATE) \
		--rate $(EM_BUILD)/$(firstword $(CLOCK_RATES)) $(CLOCK_PERIOD_$(lastword $(CLOCK_RATES))) --rate $(EM_BUILD)/no_results 10 \
		--report $(EM_BUILD)/em_bad_rates_report.txt --tables $(EM_BUILD)/em_bad_rates_tables.rst > $(EM_BUILD)/em_bad_rates.log 2>&1; then \
		echo "the check passed results of another period and a rate without results"; exit 1; fi
	@grep -q '^FAIL .*the session ran with clk at' $(EM_BUILD)/em_bad_rates.log && \
		grep -q '^FAIL 100 MHz (10 ns): no file' $(EM_BUILD)/em_bad_rates.log || \
		{ echo "the check failed for another reason:"; cat $(EM_BUILD)/em_bad_rates.log; exit 1; }
	@cat $(EM_BUILD)/em_bad_rates.log
	@echo "results of another period and a rate without results fail, as they should"
