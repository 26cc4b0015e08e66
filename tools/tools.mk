# Synthesis, layout, simulation and equivalence tools

# Synthesis
SYNTH ?= gatesyn
SYNTH_THREADS ?= 8
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_VERSION = $(shell $(SYNTH) --version)
# $(call SYNTH_RUN,log)
SYNTH_RUN = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) $(SYNTH_SCRIPT) > $(1) 2>&1

# Place and route; it reads OpenROAD scripts
PNR ?= laypnr
PNR_THREADS ?= 8
PNR_VERSION = $(shell $(PNR) --version)
# $(call PNR_RUN,script,log)
PNR_RUN = $(PNR) -exit -no_splash -threads $(PNR_THREADS) -log $(2) $(1) > /dev/null 2>&1
export FLOW_HOOKS := tools/hooks

# Simulation
SIM ?= poppy

# Equivalence: the RTL against the synthesized netlist, then that against the layout's
EQUIV ?= eqcheck
EQUIV_THREADS ?= 8
EQUIV_WALL ?= 3600
EQUIV_VERSION = $(shell $(EQUIV) --version)
EQUIV_RTL_TEMPLATE = tools/eqcheck_rtl.yaml
EQUIV_LAYOUT_TEMPLATE = tools/eqcheck_layout.yaml
# A layout with spare flops that the synthesized netlist lacks, compared from the reset
EQUIV_LAYOUT_SPARES_TEMPLATE = tools/eqcheck_layout_spares.yaml

# Each is one shell command. The checker refuses linked paths and inputs in its own folder, so
# a job runs in the real folder with its inputs one level down.
# $(call EQUIV_JOB,template,folder,liberty files)
EQUIV_JOB = cp $(3) $(2)/in/ && \
	sed -e "s|@TOP@|$(DESIGN)|" -e "s|@WALL@|$(EQUIV_WALL)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
		-e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(foreach lib,$(3),'in/$(notdir $(lib))'))|" $(1) > $(2)/job.yaml && \
	( cd $$(realpath $(2)) && $(EQUIV) --config job.yaml > run.log 2>&1 ); status=$$?; \
	grep Verdict $(2)/run.log | cut -c1-240; [ $$status -eq 0 ]

# $(call EQUIV_RTL,netlist,stages,folder,liberty files)
EQUIV_RTL = rm -rf $(3) && mkdir -p $(3)/in && cp $(1) $(3)/in/netlist.v && cp -r $(2) $(3)/in/stages && \
	$(SYNTH) ref --top $(DESIGN) $(foreach lib,$(4),--lib $(lib)) --findings $(3)/findings.txt \
		-o $(3)/in/reference.v -f $(RTL_LIST) > $(3)/reference.log 2>&1 && \
	$(call EQUIV_JOB,$(EQUIV_RTL_TEMPLATE),$(3),$(4))

# $(call EQUIV_LAYOUT,synthesized netlist,layout netlist,folder,liberty files)
EQUIV_LAYOUT = rm -rf $(3) && mkdir -p $(3)/in && cp $(1) $(3)/in/golden.v && cp $(2) $(3)/in/netlist.v && \
	$(call EQUIV_JOB,$(EQUIV_LAYOUT_TEMPLATE),$(3),$(4))

# $(call EQUIV_VERDICT,folder)
EQUIV_VERDICT = grep Verdict $(1)/run.log | cut -c1-240

# $(call EQUIV_DIFFERS,folder): true only if the job found a difference, not if it could not decide
EQUIV_DIFFERS = grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(1)/run.log

comma := ,
empty :=
space := $(empty) $(empty)

# A patch of spare cells: the module mapped onto the given cells alone, with no port buffers
# $(call PATCH_SYNTH_RUN,source,top,liberty,cells,netlist,log)
PATCH_SYNTH_RUN = $(SYNTH) --top $(2) --lib $(3) --no-port-buffers \
	$$(for cell in $$(sed -n 's/^\s*cell\s*(\s*"\{0,1\}\([A-Za-z0-9_]*\).*/\1/p' $(3)); do \
		case " $(4) " in *" $$cell "*) ;; *) echo --dont-use $$cell;; esac; done) -o $(5) $(1) > $(6) 2>&1

# $(call EQUIV_CHANGED,folder): the registers whose next state differs, one a line
EQUIV_CHANGED = sed -n 's/.*Found difference for PO: \(.*\):data (index [0-9]*)$$/\1/p' $(1)/run.log

# $(call EQUIV_CHANGED_POINTS,folder): the registers whose next state differs, and those that only
# one of the netlists has, one a line
EQUIV_CHANGED_POINTS = sed -n -e 's/.*points that differ[^:]*: //p' -e 's/.*registers without partner[^:]*: //p' \
	$(1)/eqcheck.log | tr ',' '\n' | sed -e 's/^ *//' -e 's/^candidate //' -e 's/:data$$//' | grep -v '^$$'

# $(call EQUIV_POINTS,folder): every point that differs, from the job's report, as "register kind"
# (data, clear, ...), and "register unpaired-DESIGN" for one that only one netlist has
EQUIV_POINTS = python3 tools/equiv_points.py $(1)/report.json
