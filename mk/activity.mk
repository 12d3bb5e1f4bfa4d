# Power-virus switching activity of the final netlist

ACTIVITY_BUILD ?= $(BUILD)/activity
ACTIVITY_NETLIST ?= $(BUILD)/flow/final/waitara_rme.v

.PHONY: virus-activity virus-activity-test

virus-activity: final
	ACTIVITY_WORK=$(ACTIVITY_BUILD) bash scripts/virus_activity.sh $(ACTIVITY_NETLIST)

# Checks of the SAIF step on small made-up inputs
virus-activity-test:
	python3 tests/activity/saif_check_test.py
