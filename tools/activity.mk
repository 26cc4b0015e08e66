# Layout tool command of the switching activity check

PNR ?= laypnr
CHECKS_THREADS ?= 4
ACTIVITY_CHECK_WALL ?= 600

# $(call ACTIVITY_CHECK_RUN,SAIF,scope,log,power report): a run that outlasts the wall time ends
# with status 124
ACTIVITY_CHECK_RUN = ACTIVITY_SAIF=$(1) ACTIVITY_SCOPE=$(2) ACTIVITY_POWER_REPORT=$(4) timeout $(ACTIVITY_CHECK_WALL) \
	$(PNR) -exit -no_splash -threads $(CHECKS_THREADS) -log $(3) checks/activity_check.tcl > /dev/null 2>&1
