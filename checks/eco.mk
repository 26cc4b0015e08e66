# Wiring and new-flop clock checks of functional ECO 1 against release 1.1's filled layout

ECO_START_DEF ?= build/flow/fill.def
ECO_DEF ?= build/eco1/flow/fill.def
ECO_NETS ?= build/eco1/flow/reports/eco_nets.txt
ECO_NEW_FLOPS ?= build/eco1/flow/reports/eco_new_flops.txt
ECO_NETLIST ?= build/eco1/flow/fill.v
ECO_SYNTH ?= build/eco1/flow/synth/fusion_blender.v
ECO_CHECKS_BUILD = build/eco1/checks
ECO_FLOP_PORT = hclk

.PHONY: eco-wiring eco-wiring-bad eco-clock-trace eco-clock-trace-bad

# $(call ECO_WIRING,layout,name): log and figures go to $(ECO_CHECKS_BUILD)/name.log and name.txt
ECO_WIRING = python3 checks/eco_wiring.py --start $(ECO_START_DEF) --eco $(1) --named $(ECO_NETS) \
	--clock-port clk --summary $(ECO_CHECKS_BUILD)/$(2).txt > $(ECO_CHECKS_BUILD)/$(2).log 2>&1

eco-wiring:
	@mkdir -p $(ECO_CHECKS_BUILD)
	@$(call ECO_WIRING,$(ECO_DEF),wiring); status=$$?; cat $(ECO_CHECKS_BUILD)/wiring.log; exit $$status

# One segment of a clk leaf net that the ECO does not name is moved by one track
eco-wiring-bad:
	@mkdir -p $(ECO_CHECKS_BUILD)
	@[ -f $(ECO_DEF) ] || { echo "FAIL no layout at $(ECO_DEF)"; exit 1; }
	@rm -f $(ECO_CHECKS_BUILD)/wiring_bad.net
	@awk -v named=$(ECO_NETS) -v record=$(ECO_CHECKS_BUILD)/wiring_bad.net ' \
		BEGIN { while ((getline line < named) > 0) skip[line] = 1 } \
		/^NETS / { nets = 1 } \
		nets && $$1 == "-" { candidate = !moved && $$2 ~ /^clknet_leaf_[0-9]+_clk_root_out$$/ && !($$2 in skip); name = $$2 } \
		candidate && !moved && $$1 == "NEW" && $$3 == "(" && $$4 ~ /^[0-9]+$$/ && $$7 == "(" && $$8 == "*" { \
			$$4 += 480; moved = 1; print name > record } \
		{ print }' $(ECO_DEF) > $(ECO_CHECKS_BUILD)/wiring_bad.def
	@[ -s $(ECO_CHECKS_BUILD)/wiring_bad.net ] && \
		[ "$$(diff $(ECO_DEF) $(ECO_CHECKS_BUILD)/wiring_bad.def | grep -c '^>')" = 1 ] || \
		{ echo "the spoiling script moved no clk segment"; exit 1; }
	@if $(call ECO_WIRING,$(ECO_CHECKS_BUILD)/wiring_bad.def,wiring_bad); then \
		cat $(ECO_CHECKS_BUILD)/wiring_bad.log; echo "the wiring check passed a moved clk segment"; exit 1; fi
	@net=$$(cat $(ECO_CHECKS_BUILD)/wiring_bad.net); \
	grep -qF "DIFFER $$net: wiring (1 shapes only in start, 1 only in ECO) [clk tree]" $(ECO_CHECKS_BUILD)/wiring_bad.log && \
		grep -q '^FAIL [0-9]* nets that are not named differ from the start, [1-9][0-9]* of them on the clk tree' \
		$(ECO_CHECKS_BUILD)/wiring_bad.log || \
		{ echo "the spoiled layout failed for another reason:"; tail -n 30 $(ECO_CHECKS_BUILD)/wiring_bad.log; exit 1; }
	@grep '^FAIL\|^DIFFER' $(ECO_CHECKS_BUILD)/wiring_bad.log
	@echo "the moved segment of $$(cat $(ECO_CHECKS_BUILD)/wiring_bad.net) fails as it should"

# $(call ECO_CLOCK_TRACE,netlist,name)
ECO_CLOCK_TRACE = python3 checks/eco_clock_trace.py --netlist $(1) --synth $(ECO_SYNTH) --flops $(ECO_NEW_FLOPS) \
	--port $(ECO_FLOP_PORT) > $(ECO_CHECKS_BUILD)/$(2).log 2>&1

eco-clock-trace:
	@mkdir -p $(ECO_CHECKS_BUILD)
	@$(call ECO_CLOCK_TRACE,$(ECO_NETLIST),clock_trace); status=$$?; cat $(ECO_CHECKS_BUILD)/clock_trace.log; exit $$status

# The first new flop is clocked from the register file's gated net, the one that its clock gate drives
eco-clock-trace-bad:
	@mkdir -p $(ECO_CHECKS_BUILD)
	@[ -f $(ECO_NETLIST) ] && [ -f $(ECO_NEW_FLOPS) ] || { echo "FAIL no netlist or list of new flops"; exit 1; }
	@flop=$$(grep -v '^ *#' $(ECO_NEW_FLOPS) | grep -m 1 '[^ ]' | tr -d ' '); \
	gate=$$(awk '$$1 ~ /^sg13g2_s?lgcp_/ && index($$2, "\\u_ahb_regs.u_register_gate") == 1 { inside = 1; gate = substr($$2, 2) } \
		inside && match($$0, /\.GCLK\([^)]*\)/) { print gate "\t" substr($$0, RSTART + 6, RLENGTH - 7); exit } \
		inside && /;/ { inside = 0 }' $(ECO_NETLIST)); \
	[ -n "$$flop" ] && [ -n "$$gate" ] || { echo "no new flop or no register file clock gate in $(ECO_NETLIST)"; exit 1; }; \
	printf '%s\t%s\n' "$$flop" "$$gate" > $(ECO_CHECKS_BUILD)/clock_trace_bad.spoil; \
	FLOP="$$flop" NET="$$(printf '%s\n' "$$gate" | cut -f 2)" awk '$$1 ~ /^sg13g2_/ && $$2 == "\\" ENVIRON["FLOP"] { inside = 1 } \
		inside && match($$0, /\.CLK\([^)]*\)/) { \
			$$0 = substr($$0, 1, RSTART - 1) ".CLK(" ENVIRON["NET"] ")" substr($$0, RSTART + RLENGTH); inside = 0; moved = 1 } \
		inside && /;/ { inside = 0 } \
		{ print } \
		END { exit !moved }' $(ECO_NETLIST) > $(ECO_CHECKS_BUILD)/clock_trace_bad.v && \
	[ "$$(diff $(ECO_NETLIST) $(ECO_CHECKS_BUILD)/clock_trace_bad.v | grep -c '^>')" = 1 ] || \
		{ echo "the spoiling script did not move the clock pin of $$flop"; exit 1; }
	@if $(call ECO_CLOCK_TRACE,$(ECO_CHECKS_BUILD)/clock_trace_bad.v,clock_trace_bad); then \
		cat $(ECO_CHECKS_BUILD)/clock_trace_bad.log; echo "the clock trace passed a flop on the gated branch"; exit 1; fi
	@flop=$$(cut -f 1 $(ECO_CHECKS_BUILD)/clock_trace_bad.spoil); gate=$$(cut -f 2 $(ECO_CHECKS_BUILD)/clock_trace_bad.spoil); \
	grep -qF "FAIL $$flop: clock gates differ, layout $$gate against synthesis none" $(ECO_CHECKS_BUILD)/clock_trace_bad.log || \
		{ echo "the spoiled netlist failed for another reason:"; tail -n 20 $(ECO_CHECKS_BUILD)/clock_trace_bad.log; exit 1; }; \
	grep '^FAIL' $(ECO_CHECKS_BUILD)/clock_trace_bad.log; \
	echo "$$flop on the net of $$gate fails as it should"
