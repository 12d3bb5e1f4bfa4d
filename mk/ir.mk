# Bump sources and the floorplan IR estimate

IR_BUILD := build/ir

.PHONY: power-sources ir-estimate

# Regenerate the sign-off sources from the grid's outline
power-sources:
	@test -f build/flow/pdn.odb || { echo "ir: build/flow/pdn.odb is missing (make floorplan)"; exit 1; }
	mkdir -p $(IR_BUILD)
	BUMP_DIR=$(IR_BUILD) BUMP_TOML=signoff/power_sources.toml \
	  openroad -exit -threads 4 -log $(IR_BUILD)/bumps.log flow/bumps.tcl

# Estimate the static drop on the placed design; the drop maps need offscreen rendering
ir-estimate:
	@test -f build/flow/placed.odb || { echo "ir: build/flow/placed.odb is missing (make place)"; exit 1; }
	mkdir -p $(IR_BUILD)
	QT_QPA_PLATFORM=offscreen openroad -exit -threads 4 -log $(IR_BUILD)/ir_estimate.log flow/ir_estimate.tcl

# Write the hand-off IR report and its drop maps from one sign-off run, such as make ir-report IR_RUN=025 IR_COMMIT=<commit>
IR_SIGNOFF ?= $(BUILD)/signoff/waitara_rme
IR_RUN ?=
IR_COMMIT ?=

.PHONY: ir-report
ir-report:
	@test -n "$(IR_RUN)" -a -n "$(IR_COMMIT)" || { echo "ir-report: give IR_RUN=<run> IR_COMMIT=<commit>"; exit 1; }
	@git cat-file -e "$(IR_COMMIT)^{commit}" 2>/dev/null || { echo "ir-report: $(IR_COMMIT) is no commit of this repository"; exit 1; }
	python3 scripts/ir_report.py --signoff $(IR_SIGNOFF) --run $(IR_RUN) --commit $(IR_COMMIT) \
	  --doc doc/ir_report.rst --images doc/img
