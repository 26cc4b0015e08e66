# ECO 2 tap trial: the spare flops of the ECO 2 layout joined to their clock, reset and scan_en
# taps in a copy, then routed, extracted, checked and timed. It is never released.

TRIAL_BUILD = build/eco2/trial
TRIAL_START = build/eco2/flow
TRIAL_TAPS ?= $(TRIAL_START)/reports/taps.txt
TRIAL_SYNTH = build/eco1/flow/synth/$(DESIGN).v

.PHONY: eco2-trial-layout eco2-trial-route eco2-trial-final eco2-trial-checks eco2-trial-summary eco2-trial eco2-trial-bad

# $(call trial_stage,name,inputs,output,command,versions): as flow.mk's stage, in the trial's folder
define trial_stage
	@mkdir -p $(TRIAL_BUILD)/logs $(TRIAL_BUILD)/stamps
	@sum=$$( { cat $(2) | sha256sum; echo '$(5)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(3) ] && [ "$$(cat $(TRIAL_BUILD)/stamps/$(1) 2>/dev/null)" = "$$sum" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		echo "$(1): running, log in $(TRIAL_BUILD)/logs/$(1).log"; \
		rm -f $(TRIAL_BUILD)/stamps/$(1); \
		if $(4); then echo "$$sum" > $(TRIAL_BUILD)/stamps/$(1); \
		else tail -n 30 $(TRIAL_BUILD)/logs/$(1).log; echo "$(1) failed"; exit 1; fi; \
	fi
endef

# $(call trial_run,script,folder,taps,log): one layout run on the ECO 2 database
trial_run = BUILD_DIR=$(2) ECO_START_DB=$(TRIAL_START)/fill.odb TRIAL_TAPS=$(3) CLK_PERIOD_NS=$(FLOW_PERIOD) \
	$(call PNR_RUN,$(1),$(4))

# $(call trial_layout,name,script,inputs,output)
trial_layout = $(call trial_stage,$(1),$(2) $(FLOW_COMMON) $(FLOW_SDC) $(3),$(4),\
	$(call trial_run,$(2),$(TRIAL_BUILD),$(TRIAL_TAPS),$(TRIAL_BUILD)/logs/$(1).log),\
	$(PNR_VERSION) clk $(FLOW_PERIOD))

# ECO 2 layout
eco2-trial-layout:
	@for file in $(TRIAL_START)/fill.odb $(TRIAL_START)/fill.def $(TRIAL_TAPS) $(TRIAL_SYNTH); do [ -f $$file ] || \
		{ echo "FAIL no $$file: the ECO 2 layout is not built"; exit 1; }; done

# Joins and the scratch routing, then the splice of the changed nets into the joined layout
eco2-trial-route: eco2-trial-layout
	$(call trial_layout,trial_route,eco/eco2_trial.tcl,$(TRIAL_START)/fill.odb $(TRIAL_TAPS),$(TRIAL_BUILD)/trial_route_scratch.def)
	@grep "^trial:" $(TRIAL_BUILD)/logs/trial_route.log
	$(call trial_stage,splice,eco/splice_routes.py $(TRIAL_BUILD)/trial_join.def $(TRIAL_BUILD)/trial_route_scratch.def \
			$(TRIAL_BUILD)/reports/trial_nets.txt,\
		$(TRIAL_BUILD)/trial_route.def,\
		python3 eco/splice_routes.py --placed $(TRIAL_BUILD)/trial_join.def --scratch $(TRIAL_BUILD)/trial_route_scratch.def \
			--names $(TRIAL_BUILD)/reports/trial_nets.txt --out $(TRIAL_BUILD)/trial_route.def > $(TRIAL_BUILD)/logs/splice.log 2>&1,)
	@cat $(TRIAL_BUILD)/logs/splice.log

# The spliced layout read back, checked and extracted. Sign-off's files name the synthesized
# netlist under the trial's folder, so release 1.2's is copied there.
eco2-trial-final: eco2-trial-route
	$(call trial_layout,fill,eco/eco2_trial_final.tcl,$(TRIAL_BUILD)/trial_route.def $(TRIAL_TAPS),$(TRIAL_BUILD)/fill.odb)
	@grep "^trial:" $(TRIAL_BUILD)/logs/fill.log
	@mkdir -p $(TRIAL_BUILD)/synth && cp $(TRIAL_SYNTH) $(TRIAL_BUILD)/synth/

# Clock tree and sign-off
# Every check runs, and the target names the ones that failed. These sign-off checks read the
# DEF, the constraints and the design file alone, so no GDS is made for the trial.
TRIAL_CHECKS = slack,clocks,electrical,crossings
# $(call trial_step,name,command)
trial_step = echo "trial: $(1)"; { $(2); } || failed="$$failed $(1)";
# $(call trial_signoff,configuration,folder)
trial_signoff = signoff run signoff/$(1).toml -D flow_build=$(TRIAL_BUILD) --only $(TRIAL_CHECKS) -j $(SIGNOFF_JOBS) --out $(2) > $(2).log 2>&1; \
	status=$$?; grep "^SIGNOFF" $(2).log; [ $$status -eq 0 ]

eco2-trial-checks: eco2-trial-final
	@failed=""; \
	$(call trial_step,clock-tree,$(MAKE) --no-print-directory clock-tree CHECKS_BUILD=$(TRIAL_BUILD)/checks \
		CLOCK_TREE_DEF=$(TRIAL_BUILD)/fill.def CLOCK_TREE_SPEF=$(TRIAL_BUILD)/fill.spef) \
	$(call trial_step,signoff 120 MHz,$(call trial_signoff,$(DESIGN)_eco2_trial,$(TRIAL_BUILD)/signoff_120)) \
	$(call trial_step,signoff 133 MHz,$(call trial_signoff,$(DESIGN)_eco2_trial_133,$(TRIAL_BUILD)/signoff_133)) \
	[ -z "$$failed" ] || { echo "eco2-trial failed:$$failed"; exit 1; }; \
	echo "eco2-trial: every check passed"

# Summary beside release 1.2
# Release 1.2's figures: its own clock-tree check (clock, corner, earliest and latest arrival,
# skew in ns) and sign-off's worst hold at the fast corner and setup at the slow one
TRIAL_RELEASE_TREE = clk slow 1.343 1.871 0.528, clk typ 0.862 1.199 0.338, clk fast 0.586 0.833 0.247, \
	hclk slow 0.923 1.011 0.088, hclk typ 0.599 0.660 0.061, hclk fast 0.405 0.448 0.043
TRIAL_RELEASE_HOLD = +0.061
TRIAL_RELEASE_SETUP_120 = +1.013
TRIAL_RELEASE_SETUP_133 = +0.180
TRIAL_SUMMARY = $(TRIAL_BUILD)/summary.txt

# $(call trial_slack,folder,kind,corner): the worst slack of that kind (setup, hold, recovery) over
# the modes at that corner, or at every corner for "any", from sign-off's slack items
trial_slack = python3 -c 'import json, sys; items = json.load(open(sys.argv[1]))["checks"]["slack"]["items"]; \
	print("%+.3f" % min(float(item["text"].split()[0]) for item in items if item["name"].split("/")[0] == sys.argv[2] \
		and (sys.argv[3] == "any" or item["name"].split("/")[2].startswith(sys.argv[3] + "_"))))' $(1)/report.json $(2) $(3)

eco2-trial-summary:
	@tree=$(TRIAL_BUILD)/checks/clock_tree/check.log; \
	hold_120=$$($(call trial_slack,$(TRIAL_BUILD)/signoff_120,hold,fast)) && \
	hold_133=$$($(call trial_slack,$(TRIAL_BUILD)/signoff_133,hold,fast)) && \
	hold_any_120=$$($(call trial_slack,$(TRIAL_BUILD)/signoff_120,hold,any)) && \
	hold_any_133=$$($(call trial_slack,$(TRIAL_BUILD)/signoff_133,hold,any)) && \
	setup_120=$$($(call trial_slack,$(TRIAL_BUILD)/signoff_120,setup,slow)) && \
	setup_133=$$($(call trial_slack,$(TRIAL_BUILD)/signoff_133,setup,slow)) && \
	recovery_120=$$($(call trial_slack,$(TRIAL_BUILD)/signoff_120,recovery,slow)) && \
	recovery_133=$$($(call trial_slack,$(TRIAL_BUILD)/signoff_133,recovery,slow)) && \
	widest=$$(sort -k3,3n $(TRIAL_BUILD)/reports/trial_fanout.txt | tail -n 1) && [ -n "$$widest" ] || \
		{ echo "FAIL the trial's sign-off reports or fanout table are missing"; exit 1; }; \
	{ echo "ECO 2 tap trial on $(TRIAL_START)/fill.odb, beside release 1.2"; echo; \
	  echo "$$(grep -c '^tap ' $(TRIAL_TAPS)) spare flops joined to $$(( $$(wc -l < $(TRIAL_BUILD)/reports/trial_fanout.txt) - 1 )) tap nets"; \
	  echo "largest tap fanout after the joins: $$(echo $$widest | awk '{ print $$3 " (" $$1 ", " $$2 ")" }'), limit 8"; echo; \
	  echo "Clock tree, own check, worst of func and shift (ns)"; \
	  awk -v release="$(TRIAL_RELEASE_TREE)" ' \
		$$1 ~ /^(slow|typ|fast)$$/ && $$2 ~ /^(func|shift)$$/ && NF >= 8 { \
			key = $$3 " " $$1; if (!(key in skew) || $$7 > skew[key]) { skew[key] = $$7; span[key] = $$5 "-" $$6 } } \
		END { \
			printf "%-6s %-7s %-12s %6s   %-12s %6s\n", "clock", "corner", "trial", "skew", "release 1.2", "skew"; \
			count = split(release, rows, ","); \
			for (row = 1; row <= count; row++) { split(rows[row], field, " "); key = field[1] " " field[2]; \
				if (!(key in skew)) { print "FAIL no clock-tree line for " key; failed = 1; continue } \
				printf "%-6s %-7s %-12s %6.3f   %-12s %6.3f\n", field[1], field[2], span[key], skew[key], field[3] "-" field[4], field[5] } \
			exit failed }' $$tree || exit 1; echo; \
	  echo "Sign-off slack, worst of func and shift (ns)"; \
	  echo "check     corner  grade    trial   release 1.2"; \
	  echo "hold      fast    120 MHz  $$hold_120  $(TRIAL_RELEASE_HOLD)"; \
	  echo "hold      fast    133 MHz  $$hold_133  $(TRIAL_RELEASE_HOLD)"; \
	  echo "hold      any     120 MHz  $$hold_any_120  $(TRIAL_RELEASE_HOLD)"; \
	  echo "hold      any     133 MHz  $$hold_any_133  $(TRIAL_RELEASE_HOLD)"; \
	  echo "setup     slow    120 MHz  $$setup_120  $(TRIAL_RELEASE_SETUP_120)"; \
	  echo "setup     slow    133 MHz  $$setup_133  $(TRIAL_RELEASE_SETUP_133)"; \
	  echo "recovery  slow    120 MHz  $$recovery_120"; \
	  echo "recovery  slow    133 MHz  $$recovery_133"; \
	  for grade in 120 133; do echo; echo "Sign-off at $$grade MHz"; \
		grep -E "^(PASS|FAIL|ERROR|SIGNOFF) " $(TRIAL_BUILD)/signoff_$$grade.log; done; \
	} > $(TRIAL_SUMMARY).new && mv $(TRIAL_SUMMARY).new $(TRIAL_SUMMARY)
	@cat $(TRIAL_SUMMARY)

# The summary is written whether or not the checks passed, and the target fails if one of them did
eco2-trial: eco2-trial-final
	@status=0; $(MAKE) --no-print-directory eco2-trial-checks || status=1; \
	$(MAKE) --no-print-directory eco2-trial-summary || status=1; exit $$status

# The tap checks on spoiled taps files. In the first, every spare flop of the domain with the
# most of them takes the clock tap of the first of them, which crowds that net past the fanout
# limit. In the second, the first flop's reset tap names a net that does not exist. Neither run
# gets as far as the joins.
TRIAL_BAD = $(TRIAL_BUILD)/bad

eco2-trial-bad: eco2-trial-layout
	@rm -rf $(TRIAL_BAD) && mkdir -p $(TRIAL_BAD)
	@domain=$$(awk '$$1 == "tap" { print $$3 }' $(TRIAL_TAPS) | sort | uniq -c | sort -k1,1nr | awk 'NR == 1 { print $$2 }'); \
	net=$$(awk -v domain=$$domain '$$1 == "tap" && $$3 == domain && $$4 != "-" { print $$4; exit }' $(TRIAL_TAPS)); \
	[ -n "$$net" ] || { echo "no tap line in $(TRIAL_TAPS)"; exit 1; }; \
	awk -v domain=$$domain -v net=$$net '$$1 == "tap" && $$3 == domain { $$4 = net } { print }' $(TRIAL_TAPS) > $(TRIAL_BAD)/crowded_taps.txt; \
	awk '$$1 == "tap" && !done { $$5 = "trial_no_such_net"; done = 1 } { print }' $(TRIAL_TAPS) > $(TRIAL_BAD)/unknown_taps.txt; \
	echo "$$net" > $(TRIAL_BAD)/crowded_net.txt
	@for case in crowded unknown; do \
		if $(call trial_run,eco/eco2_trial.tcl,$(TRIAL_BAD)/$$case,$(TRIAL_BAD)/$${case}_taps.txt,$(TRIAL_BAD)/$$case.log); then \
			echo "the trial took the $$case taps file"; exit 1; fi; \
		[ ! -f $(TRIAL_BAD)/$$case/trial_join.def ] || { echo "the $$case taps file got as far as the joins"; exit 1; }; \
	done
	@grep -q "^    tap net $$(cat $(TRIAL_BAD)/crowded_net.txt) would have .*, over the fanout limit of 8$$" $(TRIAL_BAD)/crowded.log && \
		grep -q "^trial: FAIL [0-9]* problems with the taps$$" $(TRIAL_BAD)/crowded.log || \
		{ echo "the crowded net failed for another reason:"; tail -n 20 $(TRIAL_BAD)/crowded.log; exit 1; }
	@grep -q "^    .*: no net trial_no_such_net for its reset tap" $(TRIAL_BAD)/unknown.log && \
		grep -q "^trial: FAIL [0-9]* problems with the taps$$" $(TRIAL_BAD)/unknown.log || \
		{ echo "the unknown net failed for another reason:"; tail -n 20 $(TRIAL_BAD)/unknown.log; exit 1; }
	@grep -h "^trial: FAIL\|over the fanout limit\|trial_no_such_net" $(TRIAL_BAD)/crowded.log $(TRIAL_BAD)/unknown.log
	@echo "a crowded tap net and an unknown one fail as they should"
