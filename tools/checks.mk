# Tool commands of the project's own sign-off checks

SIM ?= poppy
PNR ?= laypnr
CHECKS_THREADS ?= 4

# Gate-level run of a harness. The exit status goes to the log's .status file, and a run that
# outlasts the wall time ends with status 124.
CHECK_SIM_WALL ?= 1800
# $(call CHECK_SIM_RUN,file list,top,log,plusargs)
CHECK_SIM_RUN = status=0; timeout $(CHECK_SIM_WALL) $(SIM) sim -f $(1) --top $(2) --timescale 1ns/1ps -nospecify \
	--threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) --seed 1 $(4) > $(3) 2>&1 \
	|| status=$$?; echo $$status > $(basename $(3)).status

# DEF of a layout database, which OpenROAD cannot read in the router's own format
# $(call CHECK_DEF_RUN,database,DEF,log)
CHECK_DEF_RUN = LAYOUT_DB=$(1) LAYOUT_DEF=$(2) $(PNR) -exit -no_splash -threads $(CHECKS_THREADS) -log $(3) \
	checks/layout_def.tcl > /dev/null 2>&1
