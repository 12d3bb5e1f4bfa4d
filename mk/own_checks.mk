# Scan shift, threshold-voltage share, utilization and clock tree checks

FINAL_NETLIST ?= $(BUILD)/flow/final/waitara_rme.v
FINAL_DB ?= $(BUILD)/flow/final/waitara_rme.odb
FLOORPLAN_DB ?= $(BUILD)/flow/floorplan.odb
CLOCK_SPEF_SLOW ?=
CLOCK_SPEF_FAST ?=
OWN_CHECKS_BUILD ?= $(BUILD)/own_checks

.PHONY: scan-sim slvt-share utilization clock-tree own-checks

scan-sim:
	SCAN_SIM_WORK=$(OWN_CHECKS_BUILD)/scan_sim bash scripts/scan_shift_sim.sh $(FINAL_NETLIST)

slvt-share:
	python3 scripts/check_vt_share.py $(FINAL_NETLIST)

utilization:
	@mkdir -p $(OWN_CHECKS_BUILD)
	set -o pipefail; FLOORPLAN_DB=$(FLOORPLAN_DB) openroad -exit -no_init -threads 4 scripts/check_utilization.tcl 2>&1 \
	  | tee $(OWN_CHECKS_BUILD)/utilization.log | grep -E -v '^(\[INFO|OpenROAD|Features|This program|Components)'

clock-tree:
	CLOCK_TREE_WORK=$(OWN_CHECKS_BUILD)/clock_tree bash scripts/check_clock_tree.sh $(FINAL_DB) $(CLOCK_SPEF_SLOW) \
	  $(CLOCK_SPEF_FAST)

# Run all four and report every failure at the end
own-checks:
	@failed=""; \
	for check in scan-sim slvt-share utilization clock-tree; do \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$check; then echo "own-checks: $$check passed in $$((SECONDS - start)) s"; \
	  else echo "own-checks: $$check FAILED in $$((SECONDS - start)) s"; failed="$$failed $$check"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: all four passed"
